Four-lane derivative, first full pass
=====================================

The four-lane derivative (``doc/derivative.rst``) went from its own synthesis
through the floorplan, placement, clock tree, routing, GDS and a whole
sign-off run. Each trial ran from the floorplan or from synthesis to global
route in ``build/lane4`` or a copy of it, on cores 0-7 with 8 threads or 4-7
with 4, and was judged there: overflow at the flow's capacity cuts of 0.15 on
Metal2 to Metal5, the demand of each layer, and the slow-corner setup slack
on the global routes. Run ``lane4_r1`` is the pass of record (``make
build/lane4/flow/final.gds build/lane4/flow/reports/ir_drop.rpt``, then
``signoff run signoff/garble_resolver_4lane.toml``).

Routing demand
--------------

The first trial kept the three-lane floorplan's rules and overflowed like
the three-lane block, on the vertical layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          931084        587139           63.06%             0 /  2 / 1340
   Metal3         1170017        365717           31.26%             1 /  0 /  3
   Metal4         1103244        817031           74.06%             0 /  4 / 3862
   Metal5         1313726        443040           33.72%             1 /  0 / 15
   Total          4775944       2240817           46.92%             2 /  6 / 5220

The overflow lay in a band from 500 to 1,000 um high across the lanes and
the back end, and in lines along the top of the signature channels
(``doc/lane4_congestion_trial.png``). The placed net lengths showed why. Over
all nets the vertical length was 2.31 times the horizontal, and the nets of
registers alone up to 11 times. The scan stitch (``flow/scan_stitch.tcl``)
sorts its stripes and the bands within them by x, both: a band is a column of
about 50 um, read in order of x, so consecutive flops lie anywhere in the
core's height. On release 1.0's placement the scan links make 5.31 m of the
8.33 m of vertical net length, and without them the two directions are
balanced (3.02 m against 2.88 m). This is the cause of the three-lane
block's 1.45 to 1.6 times vertical demand; release 1.0's stitch stays as
frozen. The derivative stitches horizontal stripes, each a serpentine of row
bands read west to east.

=================  ==========================================================  ==========  ========  ================
Run                Change                                                      Overflow    V / H     WNS (ns), global
                                                                               (tracks)    demand    route
=================  ==========================================================  ==========  ========  ================
``lane4_t1``       three-lane rules                                            5,220       1.74      -0.281
``lane4_t2``       reset repeaters moved to their pins                         5,657       1.73      -0.125
``lane4_t3``       as t2, routability-driven global placement                  5,402       1.73      -0.138
``lane4_t4``       as t2, TopMetal1 pitch 100 um                               grid stage failed (PSM-0069)
``lane4_scan``     as t2, scan stripes horizontal                              36          0.90      +0.011
``lane4_mouth``    as scan, channel mouths kept free 40 um deep                3           0.90      -0.095
``lane4_channel``  as mouth, 220 um channels                                   0           0.90      -0.038
``lane4_r1``       as channel, reset repeaters of the command registers and    0           0.91      -0.047
                   lanes, reset pins off their nets in global placement,
                   spare cells
=================  ==========================================================  ==========  ========  ================

The routability-driven placement of ``lane4_t3`` did not swell any cell: the
placer's own route estimate stayed under its target (``top 1% at 0.923 of the
target``). ``lane4_t4`` would have freed about 5% of the vertical tracks, but
with straps every 50 um the VDDARRAY! bars of the turned signature SRAMs
lose their strap; TopMetal1 straps of their own, Metal5 straps added and a
ring round each turned SRAM each left the SRAM's supplies cut off from the
grid. After the scan change the 36 tracks left lay inside the top 30 um of
channels 0 and 1 (the tightest gcell at 117% of what detailed routing can
fill), where every wire of a pair leaves; the channel mouths and then the
wider channels took them out. Overflow is the router's final table of the
first route. In ``lane4_r1`` the repair's incremental route first left 147
tracks and its rerouting left none.

Demand of each layer in run ``lane4_r1``::

   Metal1          250861         15099            6.02%             0 /  0 /  0
   Metal2          931189        238990           25.67%             0 /  0 /  0
   Metal3         1171214        275977           23.56%             0 /  0 /  0
   Metal4          928881        320905           34.55%             0 /  0 /  0
   Metal5         1314518        334964           25.48%             0 /  0 /  0
   Total          4596663       1185935           25.80%             0 /  0 /  0

Resets
------

In ``lane4_t1`` the pulse list's release to ``memory_address_q`` of
signature pair 0 missed recovery by 0.392 ns after the tree, through more
than 20 buffers. The pulse list's reset pins lie in two places: 30 command
registers in the three channels, and 109 control registers near the
attribute SRAM in the east. One repeater cannot be near both, so each
channel's command registers have their own (``derivative/lanes.patch``), and
so has each lane. The repeaters move to the middle of their pins before the
last legalization, and repair builds their trees again. Longest string of
buffers from each repeater, routed (``make lane4_reset_trees``)::

   repeater                   pins  buffers  depth
   g_command_reset\[0\].u_command_reset     10        1      1
   g_lane_reset\[0\].u_lane_reset     11       23     12
   u_cluster_reset             228       69     19
   u_envelope_reset            138       67     17
   u_ingest_reset               59       40     19
   u_pulse_list_reset          109       33      7

(rows of ``lane4_r1``'s routed database before the last reset report change;
the figures of the run of record are in the table below). After detailed
placement the pulse list's tree was 4 deep and the longest 9. The routing
stages string more slew buffers on the long branches: the units whose reset
pins spread over the die (the ingest's 59 pins over 2 mm, the issue and
assignment's 228) end at 15 to 19. A trial that held the trees with
``dont_touch`` after placement kept them at 15 at most, but removed the
channel repeaters' only buffer, which left a fanout of 10 on an
unrepairable net, and was not kept.

Pass of record
--------------

==========================================  =====================================
Figure                                      ``lane4_r1``
==========================================  =====================================
synthesis                                   141,193 cells, 16,014 registers,
                                            1,975,941 um2
placed                                      2,311,371 um2, 61.8%, setup +0.420 ns,
                                            TNS 0
after the tree (flow)                       setup -0.024 ns, hold +0.097 ns
global route                                0 tracks over, setup -0.047 ns
routed (flow, corner-scaled wires)          setup +0.180 ns, hold +0.095 ns,
                                            0 router markers, 0 antenna nets
detailed route, ECO, finish                 35 s, 28 s, 14 s
lane stage balance                          0.228 ns placed, 0.456 ns after the
                                            tree, 0.392 ns routed
SRAM clock lead, routed                     0.953 to 1.073 ns slow, 0.364 to
                                            0.422 ns fast
static drop (flow, activity 0.1)            0.58% VDD, 0.31% VSS at 207.2 mW
spare cells                                 1,590 in 106 groups, 3,392 ties, 0
                                            that cannot be freed one input at a
                                            time
scan                                        8 chains of 2,000 to 2,002 flops
==========================================  =====================================

The placed report's worst paths are the issue unit's norm
(``window_cycle_q`` to ``norm_cross_q``, +0.420 ns). No path of the global
selection or the broadcast comes near it, so the fourth lane needed no RTL
change for timing.
