Four-lane derivative
====================

``garble_resolver_4lane`` is the block with four comparator lanes, the
planned size of the specification: sixteen tracked directions and eleven
SRAMs (six 256x64 for signatures, one 256x48 for attributes and one 64x64 for
each lane). Its function is that of release 1.2, with the amplitude flag in
reply bit 57 and the ID register holding the lane count and the release. Its
first release is numbered 2.0, so the ID reads 0x4752_0420. Release 2.1
mends three faults of its RTL (``runs/repairs.rst``) and keeps that ID.
Release 2.2 locates each pulse's framing window ahead of its decision
(``runs/decoder_lag.rst``) and reads 0x4752_0422. Release 2.3 finds a
bracket's code positions in a history of the last 68 decoded entries
(``runs/decoder_history.rst``) and reads 0x4752_0423. Ports, clocks,
modes, port budgets, pin edges and limits are those of the three-lane block
(``signoff/garble_resolver_4lane.limits.toml``). The top module keeps the
name ``garble_resolver``, so the derivative's views carry the same cell name
as the three-lane block's and a chip takes one or the other.

The RTL and the outline below are frozen after the first full pass (run
``lane4_r1``). Its closure and release follow.

Source
------

The derivative is built from a copy of the tree in ``build/lane4/src``, with
five patches applied in order: ``eco/amp_mismatch.patch`` and
``eco/release_id.patch`` (the function of releases 1.1 and 1.2),
``derivative/lanes.patch`` (the derivative's RTL), ``derivative/repairs.patch``
(the bracket decoder and APB repairs of releases 2.1 to 2.3, and the release
byte 0x23, ``runs/repairs.rst``, ``runs/decoder_lag.rst`` and
``runs/decoder_history.rst``) and
``derivative/bench.patch`` (model, generated cases and testbenches at four
lanes). The model's cases are generated again in the copy. The tree itself
stays the three-lane release 1.0, so releases 1.0 to 1.2 rebuild byte for
byte.

``derivative/lanes.patch`` sets ``LANE_COUNT`` to 4 and the release byte to
0x20 of release 2.0, and gives some register groups a reset repeater of their own
(``rtl/reset_repeater.sv``), released in the same cycle as every other:

=====================================  ====================================================
Repeater                               Registers
=====================================  ====================================================
``g_command_reset[0..2]``              the SRAM command registers of signature pair 0 to 2,
                                       which stand in that pair's channel
``g_lane_reset[0..3]``                 the reset registers of lane 0 to 3
=====================================  ====================================================

==========================  =====================================================
Target                      What it builds
==========================  =====================================================
``lane4_source``            the source copy and its cases
``lane4_model_test``        the model's tests at four lanes
``lane4_bench``             the top-level testbench runs
``lane4_units``             the unit testbenches
``lane4_latency_rtl``       the decision latency on the RTL
``lane4_function``          ``signoff run --only lock,design,bench,coverage,mutants``
``lane4_synth``             synthesis of the copy
``lane4_place``             floorplan to detailed placement, ``build/lane4/flow``
``lane4_check_floorplan``   the floorplan and scan targets of the placed design
``lane4_check_spares``      the spare cells of the placed design
``lane4_early``             ``signoff run --early`` on the placed DEF
``lane4_finish``            clock tree, routing and the final database
``lane4_gds``               the merged GDS
``lane4_stage_balance*``    the lane stage balance placed, after the tree and routed
``lane4_reset_trees``       the buffers between each reset repeater and its pins
``lane4_reset_spacing``     the longest wire each tree buffer drives within the slew limit
``lane4_pin_order``         the pin order, with the event bus held to one height
``lane4_handoff``           the hand-off views, ``build/lane4/handoff``
``lane4_handoff_check``     the views read back against flat timing of the block
``lane4_pin_order_doc``     the built pin order copied to ``doc/pin_order_4lane.csv``
``lane4_handoff_current``   fails where that copy differs from the pin order built
``lane4_own_checks``        reset, latency, scan shift and outline on the routed netlist
``lane4_check_flow``        the routed database against its targets
``lane4_equivalence``       the routed netlist proved equal to the copy's RTL
``lane4_pictures``          placement by unit, the route's use of each gcell and the layout
``lane4_picture_test``      the traced placement picture of a small DEF, and unreadable DEFs
``lane4_signoff``           the whole sign-off run of the derivative
==========================  =====================================================

Size
----

Synthesis of the copy gives 141,193 cells, 16,014 registers and
1,975,941 um2 of standard cells (run ``lane4_r1``). The plan estimated
105,000 instances with four lanes, and the first synthesis of the whole block
gave 134,622 (``runs/first_synthesis.rst``). Against the first synthesis the
count is 4.9% higher, from registers that synthesis now keeps by name (16,014
against 15,153), the SRAM commands registered beside each pair, the retire
pointer's copy in the pulse list and the lane stage cuts that the stage
balance set. Against the plan the difference is the lanes: release 1.2
synthesizes to 112,974 cells with three lanes, so one lane is about 28,000
cells against the 17,500 of the plan.

Floorplan
---------

The outline is a rectangle of 1.6:1, east to west, at 62% utilization.
Utilization is the standard cell area plus the SRAM area over the core area,
the definition that ``scripts/check_outline.py`` holds a layout to (62% plus
or minus 3 points; the core's aspect within 1%). The standard cell area that
sizes the core is the synthesized area of the first four-lane netlist
(1,978,177 um2) times 1.186, the growth from synthesis to placement of the
three-lane block, plus 34,000 um2 for the spare cells and their ties:

    cell area = 1,978,177 x 1.186 + 34,000 = 2,380,000 um2
    core area = (2,380,000 + 831,890) / 0.62 = 5,180,467 um2
    width = sqrt(1.6 x 5,180,467) = 2,879 um, height = 1,799 um

On the site and row grid the core is 2,879.04 x 1,799.28 um (5,998 sites by
476 rows, aspect 1.600), and the die adds a margin of 10.08 um east and west
and 11.34 um north and south: 2,899.20 x 1,821.96 um (5,282,227 um2). The
placed design of run ``lane4_r1`` has 2,311,371 um2 of cells, 61.8% with the
SRAMs.

The outline stays frozen in the releases that follow, as the limits hold the
die to it. Release 2.3's decoder history adds about 130,000 um2 of
synthesized cells (``runs/decoder_history.rst``), so its routed cells and
SRAMs fill 67.19% of the core (run ``lane4_r12``), above the band of the
outline check. ``signoff/pending`` lists that as
``garble_resolver_4lane_outline_utilization``, and the check reports the
figure as listed.

SRAMs block Metal1 to Metal4, and only Metal5 crosses them, horizontally.
An SRAM whose long side lies east to west inside the core is therefore a
wall for the vertical layers. Every SRAM stands at a core edge or upright:

=====================  ======  ===========================  =======  ==============================
SRAM                   Master  Lower left (um)              Facing   Pins face
=====================  ======  ===========================  =======  ==============================
signature 0, 2, 4      256x64  x 10.08, 507.84, 1,005.60;   R90      east, into the pair's channel
                               y 11.34
signature 1, 3, 5      256x64  x 348.96, 846.72, 1,344.48;  R270     west, into the pair's channel
                               y 11.34
attribute              256x48  2,770.08, 11.34              R270     west
lane 0, 1, 2           64x64   x 10.08, 854.88, 1,699.68;   R0       south
                               y 1,742.58
lane 3                 64x64   1,724.64, 11.34              MX       north
=====================  ======  ===========================  =======  ==============================

The signature SRAMs stand upright in three facing pairs from the west edge
along the south edge, each pair sharing a 220 um channel between its pin
edges. A channel holds only the pair's read registers, the last gates before
its inputs, the pair's command registers and their reset repeater, and a
spare group; every wire of the pair leaves north through the channel's
mouth. At 180 um, the three-lane width, the global route overflowed at the
north end of channels 0 and 1; at 220 um it did not (run ``lane4_channel``).
The rows 40 um deep north of each channel are kept free of cells in global
placement, so that the pair's wires fan out over them.

The attribute SRAM stands upright on the east edge, pins west. Lanes 0 to 2
have their SRAMs flat in a row along the north edge, as in the three-lane
block, with 60 um gaps for the north pins. A fourth SRAM leaves no room in
that row for the APB pins east of it, so lane 3's SRAM lies flat on the
south edge, pins north, centred between the pulse list and the attribute
SRAM. Nothing lies beyond an edge SRAM, so none of them is a wall. Each lane
gathers under (lanes 0 to 2) or above (lane 3) its own SRAM without a fence,
pulled there by the SRAM's 64 data outputs and the lane's read register.

==========  ==========  ===============================================
Region      Width       Content
==========  ==========  ===============================================
front end   51.5%       the signature pairs in the south; ingest,
                        envelope, signature builder, pulse list and issue
                        unit above them
lanes       33.5%       lane 3 above its SRAM in the south, the lower
                        parts of lanes 1 and 2 in the north
back end    15.0%       assignment, attribute SRAM, bracket decoder,
                        reply FIFO, counters and APB
==========  ==========  ===============================================

Pins are placed as in the three-lane block: samples on the west edge above
the pulse list, replies on the east edge above the attribute SRAM, the event
bus at matching heights on both edges in a 200 um band under the north row,
scan in the first gap of the north row, ``clk`` and ``rst_n`` in the second
and APB east of the row. From release 2.1 every pin is placed at its offset in
``doc/pin_order_4lane.csv``, the pin order of release 2.0 (``pin_positions``),
so that a chip's wiring to the block holds for a new layout.

Scan chains are horizontal stripes of the core flops, south to north, each a
serpentine of row bands read west to east (``scan_stripe_axis`` and
``scan_band_axis`` in ``flow/settings_4lane.tcl``). The three-lane block's
frozen stitch orders both by x, so its stripes run north to south and each
band is read west to east at random heights; on release 1.0's placement its
scan links make 5.31 m of the 8.33 m of vertical net length, and they are
the cause of its vertical routing demand.

Power grid
----------

The grid is the three-lane block's: Metal1 rails fed from TopMetal1 straps
2.2 um wide at a 50 um pitch, VDD and VSS alternating, with vias from Metal1
to TopMetal1 at every crossing; Metal5 straps 2.2 um wide at a 20 um pitch
over each flat SRAM; the TopMetal1 straps cross the supply bars of the
turned SRAMs. Metal5 carries no core strap, so that it stays free for the
horizontal signal routes that cross the SRAMs. The block's supply pins are
its TopMetal1 straps, and TopMetal2 belongs to the chip. A pitch of 100 um
failed the grid stage's connectivity check: the VDDARRAY! bars of the turned
signature SRAMs then lack a strap, also with TopMetal1 straps of their own,
with Metal5 straps added and with a ring (runs ``lane4_t4``).

Spare cells
-----------

Each unit of 100 cells or more gets about 1% of its cells as spare groups of
15 (two inverters, two NAND2, two NOR2, NAND3, AOI21, OAI21, AND2, OR2, XOR2,
MUX2, BUF4 and a flop), and each signature channel one group of its own
inside the channel (``flow/spare_cells.tcl``). Every spare input has a tie
cell and a net of its own, placed beside it, so that a later metal-only
change rewires a spare with its own nets alone. The spare cells are placed
before the last legalization and held fixed with a site of padding.

Resets
------

Each unit reset leaves its repeater register through the test bypass
multiplexer and reaches its reset pins through a buffer tree that the layout
builds (``flow/reset_repeaters.tcl``). The repeater and its multiplexer move to
the middle of the box of their pins before the last legalization. The buffers
that placement repair put behind the repeater are taken out, and the tree is
built by place:

- The pins are halved across the longer side of their box, at the widest gap
  that leaves each half within its share of the parts, until every part fits
  one buffer of the level below. A level has at most 8 parts and a leaf at
  most 8 pins, the fanout limit of the library.
- Each part gets a buffer at the median of its pins. Leaves are
  ``sg13g2_buf_4``, the level above ``sg13g2_buf_8``, higher levels
  ``sg13g2_buf_16``. One buffer stands beside the multiplexer, so the weak
  multiplexer drives a short wire alone.
- A leaf spans at most 100 um and the level above 400 um, where the pin count
  leaves room for it.
- The tree's nets are routed at double width and spacing, and the tree is held
  with dont_touch. Later repair would otherwise string buffers behind its
  buffers, as it did in run ``lane4_r1``.

A tree so needs ceil(log8 N) levels for N pins, plus the buffer at the
multiplexer, and that is the bound that ``scripts/check_reset_trees.py``
holds every routed tree to.

The synchronized core reset reaches the 17 repeaters, which stand all over
the die. Its net is split at the synchronizer's multiplexer into one branch
per repeater, each starting with an ``sg13g2_buf_8`` there, and repair
buffers every branch along its own path. As one net, repair had buffered it
along the net's tree, and in run ``compact_r18`` the string of 55 buffers to
a command repeater toured the die and missed recovery by 0.66 ns. With the
branches it is met by +0.470 ns in run ``lane4_r13`` and by +0.144 ns in run
``compact_r21``, where it is the level's worst path, at the slow corner on
the flow's wires.

The bound has no term for distance. The longest wire that a tree buffer drives
to a repeater input within the slow corner's slew limit less the repair's 20%
margin (2.507 ns x 0.8 = 2.006 ns) is 2,500 um for ``sg13g2_buf_4`` and
2,600 um for ``sg13g2_buf_8`` and ``sg13g2_buf_16``, on the placer's wire
estimate (``make lane4_reset_spacing``, which writes
``reports/reset_spacing.rpt``). No reset pin of the derivative lies farther
than about 1,400 um from its repeater, so no tree needs a repeater on its
trunk. The check fails any pin beyond 2,500 um of its repeater, because the
bound would then need that term.

The router's repair estimates that switching neighbours could still move some
tree nets by up to 0.77 of the supply, and would cure that with buffers in
series. Sign-off has no noise check. The wide, widely spaced nets are the
mitigation used here, and the estimate is listed as open in the run record.

That estimate reads each net's wire capacitance and, once routed, its
driver, but not the spacing rule (run record Reset tree crosstalk, What the
estimate reads). A level can keep every tree net short with
``reset_tree_reach`` (um). Parts are then split to half the reach, a part
farther than the reach from its buffer gets its own buffer at the reach on
the way, and the root becomes several buffers side by side on the
multiplexer's net, so the levels stay within the bound. Release 2.0 leaves
it unset. With a reach of 600 um and ``sg13g2_buf_16`` above the leaves the
four-lane build routed no tree net that the estimate names (run ``t4`` of
that record).

The reset pins are off their nets during global placement, so that a reset
net of hundreds of pins does not pull its registers towards the synchronizer.
The ingest's time stamp registers (``now_q``, ``sample_ts_q``, 48 of its 59
reset pins) stand in the east with the registers that read them in the
bracket decoder, counters and envelope detector, and its beat registers in
the west by the sample inputs. Its reset pins so spread
over 2 mm. That placement follows the data and is kept; the tree is built for
it.

Results of the first pass
-------------------------

Figures of run ``lane4_r1`` (``runs/lane4_first_pass.rst``):

====================================  ============================  =============================================
Figure                                Target                        Measured
====================================  ============================  =============================================
global route overflow, cuts of 0.15   none                          0 tracks; Metal2 25.7%, Metal3 23.6%,
                                                                    Metal4 34.6%, Metal5 25.5% used; vertical to
                                                                    horizontal demand 0.91
setup, slow corner, placed            within 5% of the period       +0.420 ns
lane stage balance                    within 0.6 ns                 0.221 ns placed, 0.552 ns after the tree,
                                                                    0.477 ns routed
spare cells that cannot be freed      0                             0 of 1,590 (3,392 inputs, one tie each)
one input at a time
SRAM clock lead                       0.8 to 1.2 ns slow,           0.928 to 1.135 ns slow, 0.369 to 0.467 ns
                                      at least 0.2 ns fast          fast, routed, all eleven
buffers in series, pulse-list reset   no string of slew buffers     6 from the pulse list's repeater and 1 from
                                      (13 in the three-lane block)  each channel's, routed; open (12 of 17
                                                                    repeaters over their bound)
sign-off                              SIGNOFF PASS                  SIGNOFF PASS, 29 checks, setup +0.255 ns,
                                                                    hold +0.097 ns
====================================  ============================  =============================================

Release 2.0 closed the reset trees (all 17 within their bound in run
``lane4_r2``, ``runs/lane4_reset_trees.rst``) and narrowed the spread after
the tree to 0.318 ns (``runs/lane4_stage_balance.rst``). Its figures and
verdicts are in the release record.

Pictures
--------

``make lane4_pictures`` draws both pictures below from the stage databases.
Those in the repository are from run ``lane4_r2``, the layout of record of
release 2.0. ``PICTURE_RUN`` names the
run on the congestion map.

.. figure:: lane4_placed.png
   :width: 100%

   Run ``lane4_r2`` placed. Lanes 0 to 3 are red, green, blue and pink,
   issue and assignment orange, front end brown, pulse list purple, back end
   cyan, spare cells black and SRAMs dark grey. A cell takes its colour in
   one of two ways, and the key under the die gives both counts for each
   colour. 22,505 cells are coloured by name, because their instance name
   gives the unit (registers, SRAMs, reset repeaters and spare cells), and a
   unit's reset repeater goes with the unit. Synthesis names its gates by
   number (``_233998_``) and repair names its buffers by kind
   (``load_slew``, ``fanout``), so the other 136,306 cells are traced. Such a
   cell takes the unit held by most of the named registers and SRAMs that
   its output reaches. The walk goes forward through gates and buffers for
   at most 20 levels and stops at each register or SRAM pin, and a register
   is told by its clock or latch enable pin in the LEF. 1,294 of 160,105 cells
   stay grey: 960 reach only output ports (235 of them port buffers), 331
   reach no register within 20 levels, and the scan lock-up latch, whose name
   gives no unit, is grey with the 2 gates that reach only it. The make
   rule prints the grey count and writes the group of every cell and how it
   was found to ``reports/placed_units.tsv``.

.. figure:: lane4_congestion.png
   :width: 100%

   Run ``lane4_r2`` after global routing, vertical layers (Metal2 and Metal4)
   above, horizontal layers (Metal1, Metal3 and Metal5) below. A gcell of
   7.2 um is coloured by its use in steps of 5% from 0 to 100%, and blue
   marks use over 100%. Use is read from the gcell grid that the router
   keeps in ``global_route.odb`` (``flow/gcell_usage.tcl``). It counts the
   tracks that routes take and those lost to obstructions and to the layer
   adjustments of 0.15, against every track of the layer, so a gcell reads
   100% exactly where the router has no track left and over 100% where it
   overflows. SRAMs are outlined, and gcells wholly inside one are grey.

The figures of the map leave out gcells that touch an SRAM, which are partly
blocked.

=================  ============================  =================================
Direction          Most used gcell               Gcells at 90% or more (over 100%)
=================  ============================  =================================
vertical           100.0% in 218 gcells          1,493 (0)
horizontal         100.0% in 2 gcells, at x       280 (0)
                   1,145, y 1,058 um
=================  ============================  =================================

The vertical map shows the tops of the signature channels. In run
``lane4_r1``, whose map was read gcell by gcell, of the 236 full vertical
gcells, 189 lie in the channels and 17 within 100 um north of them.
In the top 36 um of channel 0 the vertical layers average 93.1% and 39 of its
120 gcells are full, and in channel 1 86.6% with 28 full. This is where the
180 um channels overflowed at 117%. Another 18 full gcells lie in the row
under the north SRAMs, and 12 elsewhere. Horizontal use is highest between
x 900 and 1,500 um and y 900 and 1,200 um, above the third signature pair
and its channel, where 128 of the 213 gcells at 90% or more lie.
