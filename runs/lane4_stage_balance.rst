Four-lane stage balance after the tree
======================================

In run ``lane4_r1`` the lane stage spread was 0.221 ns placed and 0.552 ns
after the tree stage, 0.33 ns more. Each trial below reran the tree stage
(``flow/cts.tcl``) and global route on the placed database of ``lane4_r1``
in a copy of its build, with 2 threads on cores 13-14. The base and the
kept trial ``c`` also went through detailed route, ECO and finish. At 2
threads the base gave the tree and global route databases and the routed
DEF of ``lane4_r1`` byte for byte (routed DEF sha256
``e86876959c5b79d1...``), so the thread count moves none of the figures in
the "before" column. The placement stages were not run again. Lane stage
slacks were read per lane with the timing set-up of ``flow/stages.tcl``: on
placement estimates after the tree, as ``make lane4_stage_balance_tree``
reads them, and on the global-routing estimates at global route.

Cause
-----

Lane clock latency is not the cause. The mean clock arrival of each lane's
2,149 registers after the tree is 2.286, 2.284, 2.286 and 2.290 ns for
lanes 0 to 3 (slow corner, late), so lane 3 in the south lies within 6 ps
of the northern lanes. Neither is the SRAM clock lead. Its buffers stand
ahead of the register tree, on the common part of every lane path, where
clock reconvergence pessimism removal gives their derate back.

Every stage has a clock gate of its own, so the launching and capturing
registers of a stage path sit under different gates. Behind the tree,
every worst lane path is charged 0.16 to 0.29 ns of late-against-early
derate and skew below the point where its two clock paths part, less 0.08
to 0.17 ns of reconvergence pessimism. Each stage lost 0.06 to 0.22 ns by
this, and the tree alone moved the spread from 0.221 to 0.296 ns. The rest
comes from the repair behind the tree. The lane stage slacks after each
step of the tree stage:

==================================  ===========  ===========  ==========
Step of the tree stage              Spread (ns)  Worst lane   WNS (ns)
                                                 stage (ns)
==================================  ===========  ===========  ==========
placed (detailed placement)         0.221        +0.452       +0.420
tree, memory tree and lead          0.296        +0.298       +0.273
slew mend                           0.437        +0.157       +0.040
setup repair                        0.339        +0.294       +0.289
hold repair                         0.339        +0.294       +0.289
second slew mend                    0.559        +0.074       -0.033
second hold repair, legalization    0.552        +0.083       -0.024
==================================  ===========  ===========  ==========

The second slew mend, after hold repair, causes most of the rise. It
fixed 500 slew and 190 fanout violations with 684 buffers, and no setup
repair follows it. The first mend had left no miss, so these came from
setup repair, which rebuilt 508 cones of logic and sized 20,918 cells, and
from the 507 buffers of hold repair (which of the two left which was not
sorted out). The mend buffers without regard to timing, and its buffers
fell on lane paths that setup repair had already passed. The worst
of them runs from lane 2's ``stage3_threshold_operand_q[2]`` through six
buffers to ``stage4_threshold_part_q[0][49]``. The data delay to that
endpoint grew from 5.157 to 5.563 ns, while its clock latencies moved by
under 0.015 ns. Lane 1's stage 2 (+0.370 ns of data delay) and lane 0's
stage 10 (+0.236 ns) show the same pattern.

The global route stage ends in the same way. In trial ``c`` its routes left
a spread of 0.398 ns and a WNS of +0.510 ns. Setup repair removed 1,641
buffers there, the slew mend behind hold repair then found 2,548 fanout
violations, and its buffers took the figures to 0.755 ns and +0.104 ns.

Trials
------

========  ================================================  ==========  ==========  ==========  ==========
Trial     Change in the tree stage                          Spread,     WNS, tree   Spread,     WNS, global
                                                            tree (ns)   (ns)        global      route (ns)
                                                                                    route (ns)
========  ================================================  ==========  ==========  ==========  ==========
base      ``lane4_r1``                                      0.552       -0.024      0.812       -0.047
``a``     setup repair at 0 ns margin behind the second     0.454       +0.094      \-          \-
          mend
``b``     as ``a`` at 0.5 ns margin                         0.099       +0.592      \-          \-
``c``     as ``b``, and a third mend                        0.220       +0.516      0.764       +0.104
``g``     setup repair takes out no buffers                 0.358       -0.032      0.871       -0.142
          (``-skip_buffer_removal``)
``h``     ``c`` and ``g``                                   0.134       +0.190      0.749       +0.120
========  ================================================  ==========  ==========  ==========  ==========

``a`` and ``b`` left 29 and 60 pins over their slew limit, nearly all of
them data inputs of the signature SRAMs, which the third mend of ``c``
clears but for one. In ``g`` the second mend found 21 fanout violations in
place of 190 and left the lane stages as setup repair had them, but setup
repair reached less, and the paths outside the lanes lost more in the mend.
``h`` ended global route with 6 tracks of overflow and a hold WNS of
+0.086 ns. ``c`` is the change kept. A further trial on top of ``c``
repaired setup at 0.5 ns once more behind the slew mend of the global route
stage, with a mend after it. Global route then ended at a spread of
0.691 ns and a WNS of +0.267 ns. That is a change of
``flow/global_route.tcl`` and was not kept here.

Fix
---

Where the settings give ``tree_setup_margin``, the tree stage repairs setup
once more behind its second slew mend, with that margin, and mends slew
after it. Hold repair and legalization then run as before. The four-lane
settings give it 0.5 ns. ``flow/settings.tcl`` does not set it, so the
three-lane tree stage runs the same commands as before. On the three-lane
placed database, the tree stage wrote the same ``cts.odb`` and reports byte
for byte with and without the change (2 threads).

======================================  ================  ================
Figure                                  Before            After (``c``)
======================================  ================  ================
lane stage spread, placed               0.221 ns          0.221 ns
lane stage spread, after the tree       0.552 ns          0.220 ns
worst lane stage, after the tree        +0.083 ns         +0.516 ns
setup WNS, after the tree               -0.024 ns         +0.516 ns
hold WNS, after the tree (fast)         +0.097 ns         +0.095 ns
SRAM clock lead, slow                   0.817 to 1.070    0.816 to 1.069
SRAM clock lead, fast, least            0.276 ns          0.276 ns
clock pins over the slew limit          251               251
other pins over the slew limit          0                 1
design area with SRAMs, after the tree  3,271,935 um2     3,308,930 um2
tree stage time (2 threads)             1 min 51 s        2 min 47 s
lane stage spread, global route         0.812 ns          0.764 ns
worst lane stage, global route          -0.049 ns         +0.096 ns
setup WNS, global route                 -0.047 ns         +0.104 ns
hold WNS, global route                  +0.100 ns         +0.099 ns
overflow, global route                  0                 0
lane stage spread, routed               0.477 ns          0.548 ns
worst lane stage, routed                +0.180 ns         +0.210 ns
setup WNS, routed                       +0.180 ns         +0.210 ns
hold WNS, routed (fast)                 +0.095 ns         +0.092 ns
SRAM clock lead, routed, slow           0.928 to 1.135    0.907 to 1.142
SRAM clock lead, routed, fast, least    0.369 ns          0.365 ns
pins over a limit, routed               0                 0
router markers, routed                  0                 0
design area with SRAMs, routed          3,279,123 um2     3,315,257 um2
======================================  ================  ================

``make lane4_stage_balance_tree``, with the stamps of the placement stages
held (``make -o``), rebuilt only the tree stage, wrote the database of
trial ``c`` byte for byte and printed::

   stage balance PASS: spread 0.220 ns (limit 0.600 ns)

The routed figures are read on the finish stage's corner-scaled slow
extraction, as ``make lane4_stage_balance_routed`` reads them.

The trees are unchanged, since the repair runs behind them: the register
and memory trees, the lead buffers, and the 248 tree buffer pins and three
signature SRAM clock pins over the 0.15 ns clock slew limit after the tree
are those of ``lane4_r1``. The new pin over its limit after the tree is
``A_ADDR[3]`` of signature SRAM 2 (0.69 ns against 0.60 ns).

Open
----

The gain does not survive global route, whose own slew mend undoes it.
Routed, the spread is 0.07 ns wider than before (0.548 against 0.477 ns),
with stage 9 at +0.758 ns (lane 1) against stage 2 at +0.210 ns (lane 3).
Setup and the worst lane stage gain 0.03 ns routed, and hold loses
0.003 ns. The first
detailed route of ``c`` stopped in the router's marker hook, which paired
the wiring check's loop lines wrongly when it named more than one loop
(three here, one in ``lane4_r1``). The hook was mended and the route run
again. The ``A_ADDR[3]`` slew miss after the tree is gone routed.

Not run in the trials: sign-off on the change and a build from the
floorplan with the new settings, both of which run ``lane4_r2`` below did,
and the tree's own options (cluster size,
``-max_skew``, ``repair_clock_tree``). The tree's own share of the spread,
0.075 ns, was left as it is.

Run ``lane4_r2``
----------------

Run ``lane4_r2`` built release 2.0 from its floorplan with this change and
the reset trees of ``runs/lane4_reset_trees.rst``, at 8 threads on cores 0-7.
The reset trees change the detailed placement stage, whose repair no longer
strings buffers on the reset nets, and the placed spread moved with it.

=================================  ==============  ==============
Figure                             ``lane4_r1``    ``lane4_r2``
=================================  ==============  ==============
lane stage spread, placed          0.221 ns        0.366 ns
lane stage spread, after the tree  0.552 ns        0.318 ns
lane stage spread, routed          0.477 ns        0.478 ns
setup WNS, placed                  +0.420 ns       +0.317 ns
setup WNS, after the tree          -0.024 ns       +0.430 ns
setup WNS, global route            -0.047 ns       +0.074 ns
setup WNS, routed                  +0.180 ns       +0.176 ns
hold WNS, routed (fast)            +0.095 ns       +0.091 ns
SRAM clock lead, routed, slow      0.928 to 1.135  0.922 to 1.120
SRAM clock lead, routed, fast      0.369 to 0.467  0.380 to 0.477
=================================  ==============  ==============

The tree stage now narrows the spread rather than widening it. The routed
spread is set after it, by global route's slew mend behind hold repair, and
is the same as before.

