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
buffers from each repeater, routed (``make lane4_reset_trees`` on run
``lane4_r1``), against the levels that a tree of fanout 8 needs for the
pins, plus one (``scripts/check_reset_trees.py``)::

   miss  u_cluster_reset                            228 pins    69 buffers  depth  17  bound 4
   miss  u_envelope_reset                           138 pins    63 buffers  depth  16  bound 4
   miss  u_ingest_reset                              59 pins    40 buffers  depth  19  bound 3
   miss  u_pulse_list_reset                         109 pins    30 buffers  depth   6  bound 4
   pass  u_counters_reset                           256 pins    44 buffers  depth   4  bound 4
   reset trees listed in pending: 12 of 17 over the bound

Each channel's repeater reaches its 10 pins through one buffer. After
detailed placement the pulse list's own tree was 4 deep. The routing stages
string slew buffers on the long branches, and the units whose reset pins
spread over the die end deepest: the ingest's 59 pins over 2 mm, the issue
and assignment's 228. A trial that held the trees with ``dont_touch`` after
placement kept them at 15 at most, but the tree stage then took out the
channel repeaters' only buffer, which left a fanout of 10 on a net that no
repair could touch, and it was not kept. Recovery and removal are met at
sign-off (+0.266 ns and +0.110 ns). The misses stand in ``signoff/pending``.

Pass of record
--------------

==========================================  =====================================
Figure                                      ``lane4_r1``
==========================================  =====================================
outline, frozen with this pass              die 2,899.20 x 1,821.96 um
                                            (5,282,227 um2), core 2,879.04 x
                                            1,799.28 um, aspect 1.600
synthesis                                   141,193 cells, 16,014 registers,
                                            1,975,941 um2
placed                                      2,311,371 um2, 61.8%, setup +0.420 ns,
                                            TNS 0
after the tree (flow)                       setup -0.024 ns, hold +0.097 ns
global route                                0 tracks over, setup -0.047 ns
routed (flow, corner-scaled wires)          setup +0.180 ns, hold +0.095 ns,
                                            0 router markers, 0 antenna nets
detailed route, ECO, finish                 35 s, 28 s, 14 s
lane stage balance                          0.221 ns placed, 0.552 ns after the
                                            tree, 0.477 ns routed
SRAM clock lead, routed                     0.928 to 1.135 ns slow, 0.369 to
                                            0.467 ns fast
static drop (flow, activity 0.1)            0.58% VDD, 0.31% VSS at 207.2 mW
spare cells                                 1,590 in 106 groups, 3,392 ties, 0
                                            that cannot be freed one input at a
                                            time
scan                                        8 chains of 2,000 to 2,002 flops
==========================================  =====================================

A rebuild from synthesis in an empty folder (``make LANE4_DIR=build/lane4_rb
build/lane4_rb/flow/final.gds``, commit ``5dc365c``, 8 threads on cores 0-7)
gave the same netlist and the same placed and routed DEF byte for byte
(routed DEF sha256 ``e86876959c5b79d1...``).

The placed report's worst paths are the issue unit's norm
(``window_cycle_q`` to ``norm_cross_q``, +0.420 ns). No path of the global
selection or the broadcast comes near it, so the fourth lane needed no RTL
change for timing.

Sign-off
--------

The first ``signoff run signoff/garble_resolver_4lane.toml`` on this build
passed 28 checks and failed two::

   FAIL  gatesim      22 of 24 items passed, 1579 s
         fail synth/test=codes,case_root=cases: fails from seed3: BENCH FAIL ...
         fail synth/test=corner_values,case_root=cases: fails from ones: BENCH FAIL ...
         error run: runs/signoff.csv has no row for garble_resolver_4lane: run once with --record, and commit it
   SIGNOFF FAIL garble_resolver_4lane (not signed off): 28 passed; failed: gatesim, record

The two simulations ended at 16:04:59 and 16:05:12, while ``make
lane4_source`` wrote the copy's cases again (files dated 16:04:59 to
16:05:00): ``corner_values`` did not find ``ranking_lanes``, and ``codes``
read every expected reply with bit 45 set where the netlist gave it clear.
The same runs on the routed netlist passed. The second run, with
``--record`` and nothing else touching the build, passed all 24 simulations
and wrote the derivative's row of ``runs/signoff.csv``
(``runs/lane4_r1_signoff.txt``)::

   PASS  gatesim      24 of 24 items passed, 1156 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================================  ======================================
Figure (second sign-off run)                  Measured
============================================  ======================================
setup, slow corner, func                      +0.255 ns (issue unit's norm)
hold, fast corner                             +0.097 ns
recovery, removal                             +0.266 ns, +0.110 ns
output setup, output hold                     +0.493 ns, +0.222 ns
shift mode setup, hold                        +17.357 ns, +0.097 ns
clock pin slew                                86.3 ps (limit 150)
port skew                                     0.126 ns ``clk``, 0.007 ns ``pclk``
static drop                                   0.102% VDD, 0.115% VSS at 97.1 mW
coverage                                      99.3% lines, 98.3% branches
mutants                                       29 of 30, 19 of 20 control
cells (sign-off's count)                      2,447,230 um2; 141,182 synthesized
wire                                          8.74 m
DRC, LVS, antennas, routing                   clean
============================================  ======================================

The two surviving mutants are those of the three-lane block: the inverted
clock of signature SRAM 4 and the record sweep stuck at 0, which the unit
benches of the pulse list and the bracket decoder catch. The derivative's
own checks pass on the routed netlist (``make lane4_own_checks``: reset,
latency 48 cycles on RTL and netlist, scan shift through all eight chains,
outline), and so do the floorplan, spare cell, stage balance and pin order
checks. The reset trees are open. Not run for the derivative: its hand-off
views, a release run from a clean clone and ``signoff run --release``.
