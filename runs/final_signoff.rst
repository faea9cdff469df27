Sign-off of the frozen floorplan
================================

The frozen RTL was laid out on the frozen outline with 180 um pulse-list
channels (``make finish gds pictures ir_drop``, cores 0-7, 8 threads) and went
through the whole sign-off command, both modes and every group::

   signoff run signoff/garble_resolver.toml --record --out build/signoff/full_3

The run used cores 8 to 14 and took 31 min 32 s of wall time at a peak
resident memory of 13.4 GB. ``--record`` wrote ``runs/signoff.csv``. A second
full run on the 130 um channel layout (``build/signoff/full_2``, 33 min 45 s,
14.1 GB) had confirmed the fixes of ``first_signoff``: gatesim, crossings,
rtl, power, ir and exceptions passed there, and shift-mode hold was within
9 ps.

Layout
------

The 130 um channels left 162 router markers and 374 nets that the router had
taken round the channel mouths, up to 4.7 mm of wire for 0.3 to 0.8 mm of
span. With 180 um channels the route closed::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9905] check_wiring: 0 faults.

The ECO stage then took 247 pins over their slew or load limit down to 3,
with the route kept clean, and left the worst setup slack at -1.356 ns on the
flow's extraction, where three rounds had left -1.567 ns.

================================  =================  =================
Figure                            130 um channels    180 um channels
================================  =================  =================
global route overflow (tracks)    37,896             39,621
router markers                    162                0
antenna nets, wiring faults       1, 37              0, 0
setup WNS / TNS, flow (ns)        -6.081 / -183.2    -1.356 / -153.9
hold WNS, fast, flow (ns)         +0.077             +0.101
stage spread placed / routed (ns) \-                 0.297 / 0.881
================================  =================  =================

Verdict
-------

::

   SIGNOFF FAIL garble_resolver (not signed off): 25 passed; failed: drc, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench, coverage, mutants, placement, structure,
grid, crossings, equiv, rtl, gatesim, antenna, parasitics, corners, power, ir,
macros, exceptions, constrained, sdc, routing, lvs and goals. Main figures
(``runs/signoff.csv``): power 81.3 mW on the workload, IR drop 0.21%
(2.48 mV), hold +0.073 ns (fast), clock latency 2.12 ns slow, port skew
0.343 ns, wire 14.46 m, 1,461,391 vias, utilization 64.0% after the tree and
repairs.

Misses, each listed in ``signoff/pending``::

   fail recovery/func/slow_1p08V_125C: -1.0455 ns, u_core_reset.stage2_q$_DFF_PN0_/Q to
        u_pulse_list.prefetch_read_q$_DFF_PN0_/RESET_B; 1 of 1480 endpoints miss
   fail setup/func/slow_1p08V_125C: -1.6943 ns, u_pulse_list.write_pointer_q[0]$_DFFE_PN0P_/Q to
        u_pulse_list.g_signature_sram[0].u_signature_sram.u_macro/A_ADDR[5]; 564 of 27994 endpoints miss
   fail slew/func/slow_1p08V_125C: 75 pins over; worst ...g_signature_sram[1]...u_macro/A_BM[34] 2.322 ns
   fail capacitance/func/slow_1p08V_125C: 13 pins over; worst fanout21897/X 318.3 fF (at most 300)
   fail port_buffers: 41 ports meet logic with no buffer or pad between: apb_prdata[0] ...
   fail slew/func/typ_1p20V_25C: 156.51 ps (at most 150), u_signature.signature_q[103]$_DFF_P_/CLK; 11 of 13633 pins over
   fail rule/M1.e: 8 of '5.16. M1.e ...' at (128.95, 738.99) ... in garble_resolver

The setup miss has two parts. The pulse-list write pointer reaches the
address of the westmost signature SRAM through 3.9 ns of logic and a
1.3 mm wire; registering the address for each SRAM pair would make it one
short hop, and is an RTL change after freeze. The lane stages 1 to 4 miss
by up to 0.87 ns on routed wires, against +0.18 ns or better at placement:
the lanes are placed freely and spread over the front end's north and the
lane columns, which also puts the routed stage spread at 0.881 ns (limit
0.6). The recovery miss is the core reset's buffer string into one pulse-list
register. The slew misses are tie nets of the SRAM write masks along the pin
edge, the port buffer miss is the outputs, which the flow does not buffer,
and the clock slew is 6.5 ps over on 11 registers beside the channel mouths.

Not checked: the kit's extra DRC rules and the density rules (printed by the
run).
