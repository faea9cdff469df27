Closure: routing capacity, lane placement and setup
===================================================

Run ``final_signoff`` routed clean, but by detour: global routing overflowed
by 39,621 tracks at capacity cuts of 0.15, the routed wire was 14.46 m, and
setup missed by 1.694 ns at sign-off (564 endpoints). The worst path ran from
the pulse-list write pointer to ``A_ADDR[5]`` of signature SRAM 0 through
3.9 ns of logic and a 1.3 mm wire, and lane stages 1 to 4 missed by up to
0.87 ns on routed wires, against +0.18 ns at placement. The routed lane stage
spread was 0.881 ns.

Each trial below went from synthesis or the floorplan to global routing, and
the kept ones to the routed database, in a build folder of its own on cores
0-7 (8 threads) or 8-11 (4 threads). WNS is the slow corner; at global route
it is the estimate on the routes, and routed it is the finish stage on its
extraction, from ``closure_c1`` on with sign-off's corner scale
(``runs/correlation.rst``).

Causes and fixes
----------------

The write pointer path was the SRAM command decided in the cycle in which it
reached the pins. The command is now registered beside each pair, so the pin
is one short hop from a register (RTL change after freeze, issue from W+5).
The same was done for the lane SRAMs, whose enable waited for the issue
strobe from the pulse list; they now read word 0 in every cycle in which an
issue may come. Decision latency stays at 48 cycles (own check), the bench
passes bit-exact and equivalence holds.

Most of the remaining loss was the lanes. They are 59% of the cell area
(1.12 mm2 placed), and their 33.5% column held 1.2 mm2 of free rows beside
three upright lane SRAMs, which also stood as walls across Metal1 to Metal4.
The placer therefore split each lane: lane 0's registers spread over
1,706 x 1,478 um, from the north-west corner to its SRAM in the south. In
the new floorplan the lane SRAMs lie flat in a row along the north edge, pins
south. Nothing lies beyond them, so they block no route, and each lane's
logic gathers under its own SRAM without a fence:

===========  ==========================  ==========================
Lane         ``final_signoff`` (90% box)  ``closure_c2`` (90% box)
===========  ==========================  ==========================
lane 0       1,706 x 1,478 um            1,236 x 488 um
lane 1       1,307 x 696 um              532 x 1,440 um
lane 2       751 x 1,040 um              771 x 744 um
===========  ==========================  ==========================

Lane 1 takes a column down the middle of the die, under and beside its SRAM.
The routed wire fell from 14.46 m to 12.8 m, and detailed routing from about
30 minutes to 8.

Repair at global route was added for setup (it had repaired hold only). On
its default price of area it stopped at -0.624 ns, taking the rest as out of
reach; the repair policy of the layout stages now spends area on setup and
closes every end within reach (``tools/repair_policy.tcl``). The outline has
1.3 mm2 of free rows, so the area is there.

Trials
------

=====================================  ==========  =========  =========  =========  ==========  =======
Trial                                  GR over-    WNS after  WNS at GR  WNS routed TNS routed  Router
                                       flow        the tree                                     markers
=====================================  ==========  =========  =========  =========  ==========  =======
``final_signoff`` (before)             39,621      -0.183     \-         -1.356     -153.9      0
``closure_t2``: RTL changes, memory    34,988      -0.142     -0.560     \-         \-          \-
ties, setup repair at GR
``closure_v2a``: lane SRAM row         8,971       +0.052     -0.259     \-         \-          \-
``closure_c1``: row, flow timing as    5,410       -0.094     -0.407     -0.286     -27.3       7
sign-off's
``closure_c2``: as c1, repair policy   6,167       +0.087     +0.128     -0.104     -0.37       9
``closure_c3``: as c2, memory views    \-          -0.163     -0.205     -0.089     -1.36       0
from the kit, ECO margin
``closure_c4``: memory ties, Metal1    3,291       +0.185     +0.039     -0.085     -0.557      0
strips, port buffers
``closure_r1``: clean rebuild, leaf    1,509       +0.248     +0.065     -0.088     -0.281      0
buffers at their sinks
``closure_r2``: ring mending, exact    1,509       +0.248     +0.065     -0.091     -0.252      0
extraction in the routed repair
``closure_r3``: routed repair aims     1,509       +0.248     +0.065     +0.007     0.000       0
at 0.3 ns
=====================================  ==========  =========  =========  =========  ==========  =======

``closure_t2`` was stopped in detailed routing once ``closure_v2a`` had
shown the row. ``closure_c3`` ran to global routing on 4 threads, which moved
the tree's result by 0.25 ns against ``closure_c2``; the flow is repeatable
only at a fixed thread count. Sign-off on ``closure_c2`` (``--only
slack,electrical,clocks``) read setup -0.013 ns at one endpoint, recovery
met, every output buffered, and one slew and one load pin over.

From ``closure_r1`` on, WNS after the tree is the worst setup check. The
tree stage's own report reads -1.044 ns there, on recovery into the
pulse-list command registers, because the repair of slew after the tree
strings buffers on that reset net; repair at global route takes it back to
+0.36 ns. ``closure_r1`` and ``closure_r2`` are the same to global routing,
since the flow is repeatable at a fixed thread count.

The routed repair closed setup in its own view and stopped, but its
extraction has no corner scale, and on ``closure_r2`` its last round read
+0.116 ns where the finish stage's slow wires (capacitance x1.12, as
sign-off) read -0.091 ns. Sign-off on ``closure_r1`` read -0.051 ns at one
endpoint against the repair's +0.109 ns. Extracting every net exactly
(``closure_r2``) made no difference, so the repair now aims at 0.3 ns of
setup slack, which covers that gap; ``closure_r3`` then read +0.007 ns at the
finish stage.

Routed WNS lay within 0.241 ns of the figure after the tree on
``closure_r3`` (+0.248 against +0.007), inside the 0.3 ns that the finding
asked for. The lane stage spread, measured by ``make stage_balance``,
``stage_balance_tree`` and ``stage_balance_routed``:

=====================  ==========  ===============  ==========
Run                    Placed      After the tree   Routed
=====================  ==========  ===============  ==========
``final_signoff``      0.297       \-               0.881
``closure_c4``         0.179       0.329            0.484
``closure_r3``         0.179       0.247            0.219
=====================  ==========  ===============  ==========

The routed spread is on the slow wires of the finish stage. The limit is
0.6 ns.

Global route at the cuts that shorten detailed routing on this kit (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) still overflows: by about 270,000 tracks
on the old floorplan, 148,564 on ``closure_v2a`` and 130,313 on the
placement of ``closure_r2`` (a global route alone, ``closure_r2_cuts``). At
those cuts Metal2 is asked for 118% of what is left of it, and the two
vertical layers together for 91%, while the horizontal Metal3 and Metal5
stand at 64% and 36%. The vertical demand is 1.45 times the horizontal. The
routes close at cuts of 0.15 (1,509 tracks over on ``closure_r3``) with no
marker after the router's own passes. No overflow at the heavier cuts would
need the vertical demand cut or moved to horizontal layers by more than this
outline and its pin sides allow; the finding stays open with these figures,
as the pending row ``flow_route_overflow``.

Router markers
--------------

``closure_c1`` and ``closure_c2`` left 7 and 9 Metal2 spacing markers at the
pin edges of the three signature SRAMs placed R90, each between a data output
and the write mask beside it. The mask's tie cell, which the repair had split
off for that pin, stood outside the channel's fence, north of the SRAM, and
its wire came back over the SRAM on Metal5 and down at the pin. The memory
tie script now gives each held pin its own tie cell in the channel, so the
repair has none to split. ``closure_c3``'s ECO routing cleared the markers.

Not checked
-----------

The trials at global route give one draw each; no seeds were compared.
Setup at the fast corner and the shift mode were read only from the flow's
reports.
