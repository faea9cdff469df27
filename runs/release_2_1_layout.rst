Layout of the repaired RTL
==========================

The repaired RTL (``runs/repairs.rst``) was laid out anew at release 2.0's
level and at the compact level, with the frozen outlines, SRAM places and
settings of both, 8 threads a run. The runs below are in the order in which
they were made.

Release 2.0's level
-------------------

Run ``lane4_r3`` took the repaired netlist (142,085 cells, 16,058 registers)
through release 2.0's flow. It closed timing on the flow's wires (setup
+0.189 ns, hold +0.099 ns), but the router left one Metal2 spacing marker
between the tie nets of ``A_BIST_CLK`` and ``A_BIST_MEN`` at signature memory
0, the pins that lie 0.51 um apart and that the compact level already ties
together:

::

   violation type: Metal Spacing
       srcs: net:u_pulse_list.g_signature_sram\[0\].u_signature_sram.u_macro_tie_0_0_net
             net:u_pulse_list.g_signature_sram\[0\].u_signature_sram.u_macro_tie_0_1_net
       bbox = (129.0200, 396.5800) - (129.2200, 396.7800) on Layer Metal2

``memory_tie_pairs`` of ``flow/settings_4lane.tcl`` now gives both pins one
held tie. Run ``lane4_r4`` routed with no marker (setup +0.205 ns, hold
+0.100 ns), but the pin order that its views wrote differed from
``doc/pin_order_4lane.csv`` in 184 pins: the pin placer, which takes the
netlist's order, had moved the APB, reply and sample pins along their edges.
A chip wired to release 2.0 would then have to be routed again, so
``pin_positions`` now places every pin at its offset in that file, and the
pin stage follows the file's content.

Run ``lane4_r5`` kept every pin and routed with no marker (setup +0.184 ns,
hold +0.098 ns). Its sign-off run failed the equiv check, and the equivalence
proof of its routed netlist ended without an answer:

::

   FAIL  equiv        5 of 6 items passed, 934 s
         fail registers: 45 of 16058 registers' next states differ from the synthesised
         netlist: u_bracket.f1_amplitude_q[1][0], u_bracket.f1_amplitude_q[1][10], ...

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The 45 are ``f1_pointer_q[1]``, ``f1_ts_q[1]``, ``f1_amplitude_q[1]`` and
``f1_overlap_q[1]``. The decoder assigned the F1 registers in its
sequencer's reset process without a reset value, so synthesis held them by
gates that read the unit's reset as data, as ``runs/retimed_bracket.rst``
found on release 1.1. One such gate read the reset through an inverter, and
the reset tree built at detailed placement connected it to the true tree, so
the routed netlist held ``f1_*[1]`` on the wrong level of the reset
(``runs/level_equivalence.rst``, Cause in the layout). The decoder now loads
the F1 registers in a process of their own, so no reset pin of the level
reads the reset inverted, and the unit benches and the 15 runs of the
top-level testbench pass as before. The tree builder now also leaves such a
pin on its inverter.
That run was stopped after the equiv check. Run ``lane4_r6`` is the layout
of the committed RTL and settings.

Compact level
-------------

Run ``compact_r8`` routed the repaired compact netlist with no marker (setup
+0.272 ns, hold +0.093 ns), and its sign-off run passed every check but one:

::

   FAIL  routing      5 of 6 items passed, 1237 s
         fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt:
         u_envelope.energy_sum_q[1] at 2186.677 1068.900 um

The error lies on the router's Metal1 patches at the Q pin of
``u_envelope.energy_sum_q[1]$_DFFE_PN0P_``, which the router's own check
passes. Run ``compact_r9`` routed that net again from new guides in the ECO
stage. The router drew the same wires, and sign-off's routing check read the
same error, so the reroute was taken out again.

Run ``compact_r10`` took the committed RTL, with the F1 registers' change,
and routed with no marker (setup +0.284 ns, hold +0.090 ns). Sign-off's
routing check passed it, but its electrical check did not:

::

   FAIL  electrical   17 of 19 items passed, 432 s
         fail slew/func/slow_1p08V_125C: 8 pins over; worst
         u_envelope.beat_energy_q[13]$_DFF_P_/RESET_B 2.622 ns (at most 2.507), ...

The eight pins lie on one net, a tie net for the reset pins of flops without
a reset that the placement repair had buffered: ``rebuffer2097``, a
``sg13g2_buf_1`` at x = 2,223 um, drives the reset pins of flops of the
envelope detector 1.5 mm to the west. The flow's own check at the finish
stage read no slew over its limit there. ``eco_resize_cells`` in
``flow/settings_compact.tcl`` now gives that driver a ``sg13g2_buf_4`` in the
ECO stage, placed again with every other cell locked and its nets routed
again. Run ``compact_r11`` is the layout of the committed RTL and settings:
no router marker, setup +0.284 ns and hold +0.090 ns on the flow's wires,
and one Metal1 ring, as in run ``compact_r10``, which ``signoff/pending``
lists.
