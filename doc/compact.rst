Compact four-lane block
=======================

``garble_resolver_compact`` is the four-lane block with area-recovered lanes
and a smaller outline. Its function, ports, clocks, modes, port budgets, pin
edges, pin order and limits are those of release 2.3
(``garble_resolver_4lane``), whose RTL repairs it shares, and its ID register
reads 0x4752_0423.
The lanes share one write-back buffer, form P and Q straight into their
registers and use one logarithm unit, and the pulse list has no prefetch
register (the specification, Area-recovered lanes). The die is 4.85 mm2
against release 2.3's 5.28 mm2. Release 2.3 stays the release to integrate
until this level is released with its own ID.

The RTL and the outline below are frozen (see Freeze).

Source
------

The level is built in ``build/compact`` from a copy of the tree in
``build/compact/src``. The copy takes release 2.3's five patches in order,
then ``derivative/compact.patch``, the area-recovered lanes. The level is
judged by release 2.0's testbench, model and cases, so the compact patch
must not change ``tb/``, ``model/`` or ``tests/cases/``, and make refuses
such a patch before the copy is made (``scripts/check_patch_paths.py``).
The rules are those of release 2.0 (``flow/derivative_rules.mk``, read once
for each level) with the level's own settings (``flow/settings_compact.tcl``)
and sign-off configuration (``signoff/garble_resolver_compact.toml``), and a
stage runs again when the content of one of its inputs changes.

===========================  =========================================================
Target                       What it builds
===========================  =========================================================
``compact_source``           the source copy and its cases
``compact_model_test``       the model's tests at four lanes
``compact_bench``            the top-level testbench runs
``compact_units``            the unit testbenches
``compact_lockstep``         the lockstep simulation beside release 2.0's RTL
``compact_latency_rtl``      the decision latency on the RTL
``compact_function``         ``signoff run --only lock,design,bench,coverage,mutants``
``compact_synth``            synthesis of the copy
``compact_area``             the synthesized cells by unit, lane stage and class
``compact_outline``          the outline derived from a netlist
``compact_place``            floorplan to detailed placement
``compact_check_floorplan``  the floorplan and scan targets of the placed design
``compact_check_spares``     the spare cells of the placed design
``compact_early``            ``signoff run --early`` on the placed DEF
``compact_route``            clock tree and routing
``compact_finish``           the final database
``compact_gds``              the merged GDS
``compact_stage_balance*``   the lane stage balance placed, after the tree and routed
``compact_reset_trees``      the buffers between each reset repeater and its pins
``compact_port_reach``       every port's cells within 100 um of its pin
``compact_channel_demand``   the wires that leave each signature pair
``compact_event_timing``     the event bus stages' setup and hold, routed
``compact_pictures``         placement by unit, gcell use and the routed layout
``compact_own_checks``       the project's own checks on the routed level
``compact_check_flow``       the routed database against its targets
``compact_equivalence``      the routed netlist proved equal to the copy's RTL
``compact_signoff``          the whole sign-off run, both modes
===========================  =========================================================

Outline
-------

The outline is a rectangle of 1.6:1, east to west, at 62% utilization,
sized from the synthesis of the compact RTL with release 2.3's decoder
(135,293 cells, 1,808,417 um2 of standard cells, ``make compact_outline``).
The standard cell area that sizes the core is that synthesized area grown as
release 2.0 grew from synthesis to placement, without its spare cells, plus
the spare cells (106 groups and 3,392 ties, 45,774 um2). Release 2.0
synthesized to 1,975,941 um2 and placed 2,311,371 um2 in run ``lane4_r1``:

::

   growth    = (2,311,371 - 45,774) / 1,975,941 = 1.1466
   cell area = 1,808,417 x 1.1466 + 45,774 = 2,119,000 um2
   core area = (2,119,000 + 831,890) / 0.62 = 4,759,500 um2
   width     = sqrt(1.6 x 4,759,500) = 2,760 um, height = 1,725 um

On the site and row grid the core is 2,759.52 x 1,723.68 um (5,749 sites by
456 rows), and the die adds 10.08 um east and west and 11.34 um north and
south: 2,779.68 x 1,746.36 um (4,854,322 um2), 119.52 um narrower and
75.60 um lower than release 2.3's. Release 2.2's compact RTL, without the
history, was sized the same way from 1,639,233 um2 to a die of
2,687.52 x 1,689.66 um.

Floorplan
---------

The compact block keeps release 2.0's floorplan and shrinks it. Samples and
the event bus enter on the west edge, replies and the event bus leave on the
east edge, and the APB, clocks, resets and scan enter on the north edge. The
front end, the lanes and the back end stand as columns from west to east
(51.5%, 33.5% and 15% of the core width), and each SRAM stands by the unit
that reads it. SRAMs block Metal1 to Metal4 and only Metal5 crosses them, so
every SRAM stands at a core edge or upright.

=================  ======  ======================================  ======  ==================
SRAM               Master  Lower left (um)                         Facing  Pins face
=================  ======  ======================================  ======  ==================
signature 0, 2, 4  256x64  x 10.08, 577.92, 1,160.64; y 11.34      R90     east, into the
                                                                           pair's channel
signature 1, 3, 5  256x64  x 419.04, 1,001.76, 1,474.56; y 11.34   R270    west, into the
                                                                           pair's channel
attribute          256x48  2,650.56, 79.38                         R270    west
lane 0, 1, 2       64x64   x 10.08, 854.88, 1,699.68; y 1,666.98   R0      south
lane 3             64x64   1,729.92, 11.34                         MX      north
=================  ======  ======================================  ======  ==================

The pulse list writes each signature into the six signature SRAMs, from
which the issue unit reads it for the lanes, so the signature pairs stand
upright under the front end along the south edge, each pair with its pin
edges facing across its own channel and every wire of the pair leaving north
through the channel's mouth. Each lane reads its centroid SRAM in every
comparison and gathers at it. Lanes 0 to 2 have their SRAMs flat in a row
along the north edge, pins south, with 60 um gaps for the north pins; a
fourth would not fit the edge, so lane 3's SRAM lies flat on the south edge,
pins north. The shared write-back buffer takes c' from the owning lane and
drives all four lane SRAMs, and the placer puts it between them.

The assignment unit and the bracket decoder read the attribute SRAM and
hand the replies to the reply FIFO, whose pins are on the east edge, so the
attribute SRAM stands upright on the east edge with its pins facing west. On
the narrower core, lane 3's SRAM would end less than a channel's width from
the attribute SRAM's pin edge, so the attribute SRAM stands on the first row
above lane 3's SRAM (y 79.38 um), its pins facing open core, and the reply
pins start above its halo. The plan makes that move only where a south lane
SRAM comes that close, which release 2.0's does not.

Signature channels
~~~~~~~~~~~~~~~~~~

The channels take the width that the wires leaving each pair need, not a
share of the smaller die. All of a pair's wires leave north on Metal2 and
Metal4, whose tracks lie 0.48 um apart, so at the global route's capacity
cuts of 0.15 a micron of channel gives 2 x (1 - 0.15) / 0.48 = 3.542
vertical tracks. The leaving wires were counted on release 2.0's routed
layout (run ``lane4_r2``) and on a dry run of the compact outline (run
``floor_dry1``) as the Metal2 and Metal4 wires that cross the channel at
the SRAMs' north end (``make lane4_channel_demand``). Each channel is sized
for its larger count at 60% of its tracks, width = wires / (3.542 x 0.60),
which puts the top of a channel near 78% on the gcell map, between release
2.0's channels 1 and 2:

=======  ======  ===========  =======  ===========
Channel  Wires   Width at     Planned  Release 2.0
                 60%
=======  ======  ===========  =======  ===========
0        608     286.1 um     290 um   220 um
1        646     304.0 um     305 um   220 um
2        411     193.4 um     195 um   220 um
=======  ======  ===========  =======  ===========

Their mouths stay free of cells 40 um deep, as in release 2.0.

Pins and port cells
~~~~~~~~~~~~~~~~~~~

Pins stand as in release 2.0, in the order of ``doc/pin_order_4lane.csv``,
with the event bus at matching heights on the west and east edges. A timing
view gives the wire between a pin and its first or last cell as one lump of
pin capacitance, which its early side does not see, so every port's cells
stand beside its pin:

- the first event stage (``u_event.event_stage1_q``) stands beside the west
  pins and the last (``event_stage2_q``) beside the east pins, each bit's
  register on the free site nearest its pin, held from global placement on;
- every data port has an sg13g2_buf_4 at its pin, the driver that the port
  budgets assume, held with dont_touch on the buffer and its port net;
- the cells that ``clk`` and ``pclk`` drive, the roots of their trees, are
  held beside their pins.

No cell on a port's net may stand more than 100 um from its pin
(``port_reach``, ``scripts/check_port_reach.py``). The event bus crosses
the die in one cycle from the first stage to the second, about 2.6 mm,
through repeaters.

Resets
------

The reset trees keep release 2.0's design and bound: each unit's repeater
drives a place-aware tree of fanout 8 with ceil(log8 N) + 1 levels, every pin
within the 2,500 um repeater spacing, nets at double width and spacing, held
with dont_touch (Four-lane derivative, Resets). The compact level adds a
reach of 500 um: the builder splits each tree's pins into parts no wider than
half the reach, puts a part's buffer at the reach on the way from a far
buffer above, and roots a tree in buffers side by side on the repeater's
multiplexer net. Leaves are sg13g2_buf_8 and the levels above sg13g2_buf_16.

The repair's crosstalk estimate reads a net ahead of set or reset pins by
its own wire capacitance and its driver, and names it at 0.62 of the supply
and above (the run record Reset tree crosstalk). Spacing and coupling to the
neighbours that are there do not enter it, so release 2.0's double spacing
gave no margin, and its trees had 6 to 13 nets named, at up to 0.77. The
reach keeps every tree net short and the buf_8 leaves drive the longest of
them, so no tree net is named once routed (``make compact_reset_crosstalk``
fails a named one). The signature unit's six reset pins lie in two groups far
apart under a tree of two levels, which set the reach and the leaf cell: at a
reach of 600 um one of its root nets read 0.62, and at 500 um with buf_4
leaves one of its leaf nets read 0.63 (runs ``compact_r4`` and ``compact_r5``).

Closure settings
----------------

The compact level keeps release 2.0's settings except where a routed result
asked otherwise:

==========================  =============  ==============  =============================================
Setting                     Release 2.0    Compact         Why
==========================  =============  ==============  =============================================
``placement_setup_margin``  (0.0 ns)       0.3 ns          the P and Q stage stood 0.681 ns below the
                                                           logarithm stage placed (``compact_r3``)
``tree_setup_margin``       0.5 ns         0.3 ns          0.5 ns resized 54,577 cells on placement
                                                           estimates and left the routed lane stages
                                                           0.755 ns apart (``compact_ct1``)
``eco_setup_margin``        0.3 ns         0.5 ns          lifts the stages that routing slows, stages 2
                                                           and 6 (``compact_ct2``)
``memory_tie_pairs``        none           A_BIST_CLK,     the two pins lie 0.51 um apart, and separate
                                           A_BIST_MEN      ties left Metal2 markers at three signature
                                                           SRAMs (``compact_r1``, ``compact_r2``)
``reset_tree_reach``        none           500 um          Resets, above
``reset_tree_cells``        buf_4, buf_8,  buf_8, buf_16,  Resets, above
                            buf_16         buf_16
``pin_order_reference``     none           release 2.0's   the pins keep release 2.0's order
                                           order
==========================  =============  ==============  =============================================

No sign-off margin, uncertainty or derate differs from release 2.0's.

First pass
----------

Run ``compact_r7`` is the first full pass of record (the run record Compact
level, first pass): ``make compact_finish`` and its checks with 8 threads,
then ``signoff run signoff/garble_resolver_compact.toml --record``, which
printed SIGNOFF PASS with 29 checks in both modes, and
``make compact_own_checks``, which printed OWN CHECKS PASS with 11 checks
(decision latency 48 on the RTL and the routed netlist, a shift through each
of the 8 scan chains of 1,463 to 1,469 flops).

=====================================  ===============  ===================  ====================
Figure                                 Target           ``compact_r7``       Release 2.0
=====================================  ===============  ===================  ====================
cell area routed, sign-off (um2)       2,100,000 most   2,031,200            2,462,603
cell area placed (um2)                 about 1,900,000  1,969,092            2,311,371
die (um)                               1.6:1, 62%       2,687.52 x 1,689.66  2,899.20 x 1,821.96
synthesized cells, each lane           17,500 planned   21,107 to 21,371     25,813 to 25,977
synthesized cells, the rest            (none)           38,399               37,487
setup, slow corner (ns)                met              +0.408               +0.251
hold, fast corner (ns)                 met              +0.098               +0.084
power (mW)                             reported         96.2                 98.3
wire (m)                               (none)           7.64                 8.75
lane stage spread placed, tree,        0.6 most         0.354, 0.423, 0.256  0.366, 0.318, 0.478
routed (ns)
cycles a pulse, decision latency       50, 48           50, 48               50, 48
ports with a cell beyond 100 um        none             none (42.3 um most)  91
views' input hold, top less flat (ns)  (none)           0.030 most           0.312 most
reset tree nets named, routed          none             none                 6
=====================================  ===============  ===================  ====================

Global route ends with no overflow and the router with no marker. The
wiring check finds two rings of Metal1 on signal nets, which sign-off's
routing check passes and ``signoff/pending`` lists under
``garble_resolver_compact_flow_wiring`` for the level's flow check. The
views of the level (``make compact_handoff_check``) read no port with more
slack at the top than in flat timing, at any corner in either mode.
Pictures of the pass: ``doc/compact_placed.png`` (placement by unit),
``doc/compact_congestion.png`` (use of each gcell after global routing: 60
vertical gcells at 100%, none over, against 218 on release 2.0) and
``doc/compact_routed.png``.

Freeze
------

The compact RTL (``derivative/compact.patch`` on release 2.3's source) and
the outline above, a die of 2,779.68 x 1,746.36 um with a core of
2,759.52 x 1,723.68 um, are frozen. The outline was derived again for release
2.3's decoder, whose history the frozen outline of release 2.2's compact RTL
(2,687.52 x 1,689.66 um) could not hold within the outline check's band. The
release, with the level's own ID, follows.

Repaired RTL
------------

With the RTL repairs of releases 2.1 and 2.2 (``runs/repairs.rst``,
``runs/decoder_lag.rst``) and the rest of release 2.2's source, the level was
laid out again with the outline of that RTL (``runs/release_2_2_layout.rst``).
Run ``compact_r14`` was that RTL's layout of record. Its sign-off run in the clean clone of run ``release_2_2`` (``runs/release_2_2_signoff.txt``) printed SIGNOFF PASS with 29 checks. Its own checks
printed OWN CHECKS PASS with 11 checks (8 scan chains of 1,458 to 1,463
flops), and its routed netlist is proved equal to its RTL (``make
compact_equivalence``).

=====================================  ===============  ===================  ===================
Figure                                 Target           ``compact_r14``      ``compact_r11``
=====================================  ===============  ===================  ===================
cell area routed, sign-off (um2)       2,100,000 most   2,055,193            2,056,753
routed utilization, own check          59 to 65%        64.93%               64.97%
synthesized cells                      (none)           125,119              124,879
setup, slow corner (ns)                met              +0.387               +0.342
hold, fast corner (ns)                 met              +0.098               +0.089
power (mW)                             reported         96.6                 97.1
lane stage spread placed, tree,        0.6 most         0.575, 0.363, 0.467  0.649, 0.495, 0.256
routed (ns)
ports with a cell beyond 100 um        none             none                 none
reset tree nets named, routed          none             none                 none
=====================================  ===============  ===================  ===================

Run ``compact_r11`` needed a larger driver for one tie net, named in the
settings (``eco_resize_cells``), because sign-off read 2.62 ns of slew at its
reset pins against 2.51 ns in run ``compact_r10``. The name belongs to
another buffer in the new layout, so the settings no longer give it, and
commit ``58db67a`` holds it for run ``compact_r11``. The decoder of release
2.2 took 146 registers off, which brought the routed utilization under the
outline check's 65% again (run ``compact_r13`` had 65.17% without it). The
pins keep release 2.0's order, but 217 of them moved along their edges with
the new netlist. The placed stage spread of 0.575 ns is within its bound.

The level takes release 2.3's decoder (``runs/decoder_history.rst``) and was
laid out again in the outline derived for it (``runs/release_2_3_layout.rst``).
Run ``compact_r21`` is the layout of record. Its sign-off run with
``--record`` (``runs/compact_r21_signoff.txt``) printed::

   SIGNOFF OPEN garble_resolver_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check but the goals passed. The goal of at most 2,100,000 um2 of cells
is missed and listed in ``signoff/pending``. Its own checks printed OWN
CHECKS PASS with 11 checks (8 scan chains of 1,641 to 1,643 flops), and its
routed netlist is proved equal to its RTL, 3,506 compare points with none
open (``make compact_equivalence``).

=====================================  ===============  ===================  ===================
Figure                                 Target           ``compact_r21``      ``compact_r14``
=====================================  ===============  ===================  ===================
cell area routed, sign-off (um2)       2,100,000 most   2,237,100            2,055,193
routed utilization, own check          59 to 65%        64.52%               64.93%
synthesized cells                      (none)           135,293              125,119
setup, slow corner (ns)                met              +0.142               +0.387
hold, fast corner (ns)                 met              +0.104               +0.098
power (mW)                             reported         107.6                96.6
lane stage spread placed, tree,        0.6 most         0.497, 0.544, 0.607  0.575, 0.363, 0.467
routed (ns)
=====================================  ===============  ===================  ===================

The routed stage spread is 7 ps over its bound, and one track of global-route
overflow remains with detailed routing clean, both listed for the level's
checks. ``doc/pin_order_compact.csv`` is that of run ``compact_r21``.

Open
----

- The placed area is 1,969,092 um2, 3.6% over the specification's 1.9 mm2.
  Three attempts at the lanes were made (the run record Area of the compact
  lanes); what is left is the lanes' arithmetic of stages 2 and 6, which
  the function needs exactly, and each lane still takes 21,107 to 21,371
  cells against the planned 17,500.
- Five mutants survive the top-level testbench on run ``compact_r21``: the
  table step of lane 1's logarithm unit (the lane result check of the
  cluster engine's unit testbench kills it), the inverted clock of a
  signature SRAM and the record sweep stuck at 0 (unit testbenches catch
  both, as in release 2.0), a wrong group stride in the decoder's history
  read (case d of the decoder's lag testbench catches it), and the decoder's
  ``sweep_index_delay_q`` without its reset, for which no test was written.
- The cell area misses the goal of at most 2,100,000 um2, because of release
  2.3's decoder history, and the outline grew with it.
- The routed lane stages spread 0.607 ns against 0.6 ns, and global routing
  leaves one track over capacity (run ``compact_r21``).
- Two rings of Metal1 remain on signal nets, which sign-off's routing check
  passes and ``signoff/pending`` lists for the level's flow check.
- A Q bit at 2^32 changes no lane result that a port or the lane result
  check sees.
- The placed look of the crosstalk estimate names only the worst net, a
  repair buffer's, so tree nets below it are not seen there.
