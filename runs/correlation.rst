Correlation of the flow with sign-off
=====================================

The finish stage times the routed block on its own extraction, and the IR
stage estimates the supply drop from an assumed activity. On the layout of
``final_signoff`` the flow read a worst setup slack of -1.356 ns where the
sign-off run ``build/signoff/full_3`` read -1.694 ns, on the same path from
``u_pulse_list.write_pointer_q[0]`` to ``A_ADDR[5]`` of signature SRAM 0. The
flow's VSS drop was 1.69% at 209.9 mW, against 0.21% at 81.3 mW in sign-off.
The 3.02% VSS figure in ``congestion`` belongs to the 130 um channel layout,
and the 214.5 mW in ``upright_route`` to the upright layout before it.

Every figure below comes from scratch sessions outside the repository, on
``build/flow/final.odb`` and the files of ``full_3``, with one input changed
at a time. Neither the flow nor sign-off was changed.

Setup
-----

Derates (1.05 late and 0.95 early, on cells and nets), clock uncertainty
(0.19 ns) and reconvergence pessimism (0 on this path) are the same on both
sides. Loading the fast corner beside the slow one moves no slack. Three
inputs differ:

- Liberty. The flow reads the kit's standard-cell views (revision 0.1.4),
  while sign-off reads the platform's copy (revision 0.1.3). The later tables
  are 2 to 9% slower on the path's gates (buffers within 1.5%), so the flow
  is 0.206 ns pessimistic here.
- Via resistance. The platform's ``setRC.tcl`` gives the via layers 2 ohm
  (TopVia1 0.4, TopVia2 0.22) for estimates, a tenth of the technology LEF's
  20 ohm. The value lands in the database, and extraction reads it there. The
  median net over 50 ohm has 16% of the resistance in the flow's SPEF that it
  has in sign-off's, and the path's wire delay is 0.259 ns against 0.520 ns on
  sign-off's typical SPEF. With the LEF's values put back, the flow's
  extraction comes within 1% of sign-off's resistance.
- Corner capacitance. Sign-off extracts once and scales the capacitance by
  1.12 at the slow corner (``*C_UNIT 1.12 PF``) and by 0.88 at the fast
  corner. The flow times both corners on the unscaled extraction.

Once these three are aligned, one difference remains. The flow's extraction
reads 1.4% more capacitance in total than sign-off's OpenRCX run (5% more on
the median net, mostly on nets under 5 fF), which costs 0.08 ns on this path.

The last stage of the path shows the wire part (flow, then sign-off)::

   4    0.244    0.106    0.267    8.816 ^ wire39534/X (sg13g2_buf_16)
                 0.257    0.084    8.900 ^ ...u_macro/A_ADDR[5] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   4  267.5728    0.1012    0.3701    9.1413 ^ wire39534/X (sg13g2_buf_16)
                   0.3864    0.1407    9.2820 ^ ...u_macro/A_ADDR[5] (RM_IHPSG13_1P_256x64_c2_bm_bist)

The path splits as follows. The capture clock reaches the SRAM over the memory
tree, whose wires are also slower in sign-off, which returns part of the loss.
The slower edge at ``A_ADDR[5]`` (0.386 against 0.257 ns) shrinks the SRAM's
negative setup time.

==============================  =========  =========  ===============
Part of the path (ns)           Flow       Sign-off   Slack change
==============================  =========  =========  ===============
launch clock latency            2.011      2.162      -0.151
logic cells                     6.627      6.549      +0.078
wires                           0.261      0.571      -0.309
capture clock latency           0.886      1.027      +0.142
SRAM setup time                 -0.598     -0.500     -0.098
uncertainty                     0.190      0.190      0
slack                           -1.356     -1.694     -0.338
==============================  =========  =========  ===============

Changing one input at a time from the flow's set-up to sign-off's accounts for
the whole gap:

=====================================================  ==========  ==========
Timing set-up                                          Slack (ns)  Change
=====================================================  ==========  ==========
flow as run: kit Liberty, flow SPEF, slow and fast     -1.356
slow corner alone                                      -1.356      0.000
platform Liberty                                       -1.150      +0.206
sign-off's typical SPEF (vias 20 ohm, its engine)      -1.333      -0.183
sign-off's slow SPEF (capacitance x1.12)               -1.698      -0.365
sign-off's own OpenROAD session                        -1.694      +0.003
=====================================================  ==========  ==========

The -0.183 ns step is the vias (-0.249 ns with the flow's own extraction and
the LEF's values) less the flow engine's extra capacitance (+0.066 ns, since
sign-off's typical SPEF has less).

Fix
---

The flow should read the platform's Liberty views, put the technology LEF's
layer resistances back before it extracts, and time each corner on a copy of
the SPEF with sign-off's capacitance scale. The finish stage was run again
with these changes on ``eco.odb``, in a scratch build folder:

================================  ==============  ==============  ==============
Figure                            Flow as run     Flow, changed   Sign-off
================================  ==============  ==============  ==============
setup WNS, slow (ns)              -1.356          -1.776          -1.694
setup and recovery TNS (ns)       -153.9          -179.9          -143.3
recovery, core reset (ns)         -0.684          -1.084          -1.046
hold WNS, fast (ns)               +0.101          +0.083          +0.073
================================  ==============  ==============  ==============

The changed flow is now 0.08 ns pessimistic on the worst path instead of
0.34 ns optimistic. Its TNS carries the extra capacitance over many paths near
the limit. Sign-off's TNS also leaves out the shift path to ``scan_out[7]``
(-0.56 ns), which the flow times because it leaves ``scan_en`` free.

Supply drop
-----------

Sign-off feeds the grid at the same 477 VDD and 420 VSS points
(``signoff/power_sources.toml`` matches the IR stage's output). Two inputs
differ:

- Layer resistance. ``ir_drop.tcl`` reads ``final.odb``, which still holds
  the values that ``setRC.tcl`` gave. Metal1 has 1.367 ohm a square against
  the LEF's 0.135, Metal2 0.507 against 0.103, Metal3 0.309 against 0.103, and
  the vias 2 ohm against 20. Sign-off's ir check uses the kit's values,
  whatever the flow has set.
- Power. A data activity of 0.1 runs every gated clock branch and every SRAM
  at the full clock rate. On the workload those are nearly idle:

===============================  ===============  ===============
Instances (mW)                   Flow, 0.1        Sign-off
===============================  ===============  ===============
registers                        79.7             42.6
logic and repair buffers         36.0             20.6
SRAMs                            42.9             2.3
clock buffers, gated branches    37.2             2.4
clock buffers, free-running      13.3             13.2
clock gates                      0.7              0.3
total                            209.9            81.3
===============================  ===============  ===============

The flow's worst VSS pin is the leaf buffer of a gated branch
(``clkbuf_leaf_72__000752_``, at (1066.9, 789.6)). On the workload, that
buffer draws 0.2 uW, and the worst pin moves to the input buffers at the west
edge, as in sign-off (``input19314`` at (11.0, 1538.3)).

============================================  =======  ===============  ===============
Drop analysis                                 Power    VDD              VSS
============================================  =======  ===============  ===============
flow as run                                   209.9    14.96 mV, 1.25%  20.33 mV, 1.69%
kit resistances                               209.9    8.06 mV, 0.67%   10.72 mV, 0.89%
workload power, database resistances          81.3     5.70 mV, 0.48%   11.38 mV, 0.95%
kit resistances and workload power            81.3     1.87 mV, 0.16%   2.56 mV, 0.21%
sign-off ``full_3``                           81.3     1.74 mV, 0.14%   2.48 mV, 0.21%
============================================  =======  ===============  ===============

Power is in mW. The IR stage should put back the LEF's resistances after it
reads the database. Until the flow has an activity dump of its own, it should
take each instance's power from the per-instance table of the last sign-off
power run, and use the assumed activity only for instances missing from it.
The last two rows differ by 0.08 and 0.13 mV. The most likely cause is the
shape of the feed points (2 um squares in the flow, the strap pieces in
sign-off), but this was not checked.

Memory views
------------

With the platform's views in every stage, the first layout built with them
(run ``closure_c2``) showed 624 memory output pins over their load limit in
the flow and one in sign-off. The platform's memory Liberty gives
``max_capacitance : "6.4e-14"`` on the data outputs, a limit of about zero
in its pF unit, and the ECO stage undid its rounds because they could not
mend those pins. Sign-off times with a run-time copy of the platform's view
in which that line reads 0.064 pF, which is exactly the kit's own view. The
flow now reads the platform's cell views and the kit's memory views.

Not checked
-----------

The cause of the flow engine's extra capacitance was not found. The
extraction in the ECO stage's repair also read the low via resistance, so
its rounds repaired against optimistic wires; the ECO stage now puts the
LEF's values back first. That repair still extracts without the corner
scale, so it aims at a setup margin of its own (``eco_setup_margin``). Whether the placement-stage estimates change once the
database holds the LEF's vias was not tested, so the resistances are put
back only ahead of extraction and drop analysis. Synthesis still reads the
kit's Liberty. Hold was compared only by its worst figure, and the shift mode
not at all. Power from an activity dump of the workload on the final netlist
was not tried.
