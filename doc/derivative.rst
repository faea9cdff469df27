Four-lane derivative
====================

``garble_resolver_4lane`` is the block with four comparator lanes, the
planned size of the specification: sixteen tracked directions and eleven
SRAMs (six 256x64 for signatures, one 256x48 for attributes and one 64x64 for
each lane). Its function is that of release 1.2, with the amplitude flag in
reply bit 57 and the ID register holding the lane count and the release. Its
first release is numbered 2.0, so the ID reads 0x4752_0420. Ports, clocks,
modes, port budgets, pin edges and limits are those of the three-lane block
(``signoff/garble_resolver_4lane.limits.toml``). The top module keeps the
name ``garble_resolver``, so the derivative's views carry the same cell name
as the three-lane block's and a chip takes one or the other.

Source
------

The derivative is built from a copy of the tree in ``build/lane4/src``, with
four patches applied in order: ``eco/amp_mismatch.patch`` and
``eco/release_id.patch`` (the function of releases 1.1 and 1.2),
``derivative/lanes.patch`` (``LANE_COUNT`` 4 and release byte 0x20) and
``derivative/bench.patch`` (model, generated cases and testbenches at four
lanes). The model's cases are generated again in the copy. The tree itself
stays the three-lane release 1.0, so releases 1.0 to 1.2 rebuild byte for
byte.

==========================  =====================================================
Target                      What it builds
==========================  =====================================================
``lane4_source``            the source copy and its cases
``lane4_model_test``        the model's tests at four lanes
``lane4_bench``             the top-level testbench runs
``lane4_units``             the unit testbenches
``lane4_function``          ``signoff run --only lock,design,bench,coverage,mutants``
``lane4_synth``             synthesis of the copy
``lane4_place``             floorplan to detailed placement, ``build/lane4/flow``
``lane4_check_floorplan``   the floorplan and scan targets of the placed design
``lane4_finish``            clock tree, routing and the final database
``lane4_gds``               the merged GDS
``lane4_signoff``           the whole sign-off run of the derivative
==========================  =====================================================

Size
----

Synthesis of the copy gives 140,767 cells, 16,007 registers and
1,978,177 um2 of standard cells. The plan estimated 105,000 instances with
four lanes, and the first synthesis of the whole block gave 134,622
(``runs/first_synthesis.rst``). Against the first synthesis the count is
4.6% higher, from registers that synthesis now keeps by name (16,007 against
15,153), the SRAM commands registered beside each pair, the retire pointer's
copy in the pulse list and the lane stage cuts that the stage balance set.
Against the plan the difference is the lanes: release 1.2 synthesizes to
112,974 cells with three lanes, so one lane is 27,793 cells against the
17,500 of the plan.

Floorplan
---------

The outline is a rectangle of 1.6:1, east to west, at 62% utilization.
Utilization is the standard cell area plus the SRAM area over the core area,
the definition that ``scripts/check_outline.py`` holds a layout to
(62% plus or minus 3 points; the core's aspect within 1%). The standard cell
area that sizes the core is the synthesized area times 1.186, the growth
from synthesis to placement of the three-lane block, plus 34,000 um2 for the
spare cells and their ties:

    cell area = 1,978,177 x 1.186 + 34,000 = 2,380,000 um2
    core area = (2,380,000 + 831,890) / 0.62 = 5,180,467 um2
    width = sqrt(1.6 x 5,180,467) = 2,879 um, height = 1,799 um

On the site and row grid the core is 2,879.04 x 1,799.28 um (5,998 sites by
476 rows), and the die adds a margin of 10.08 um east and west and 11.34 um
north and south: 2,899.20 x 1,821.96 um (5,282,227 um2).

SRAMs block Metal1 to Metal4, and only Metal5 crosses them, horizontally.
An SRAM whose long side lies east to west inside the core is therefore a
wall for the vertical layers. Every SRAM stands at a core edge or upright:

=====================  ======  ===========================  =========  ============================
SRAM                   Master  Place (um, lower left)       Facing     Pins face
=====================  ======  ===========================  =========  ============================
signature 0, 2, 4      256x64  10.08, 468.00, 925.92; 11.34  R90        east, into the pair's channel
signature 1, 3, 5      256x64  309.12, 767.04, 1,224.96;     R270       west, into the pair's channel
                               11.34
attribute              256x48  2,770.08, 11.34              R270       west
lane 0, 1, 2           64x64   10.08, 854.88, 1,699.68;      R0         south
                               1,742.58
lane 3                 64x64   1,665.12, 11.34              MX         north
=====================  ======  ===========================  =========  ============================

The signature SRAMs stand upright in three facing pairs from the west edge
along the south edge, each pair sharing a 180 um channel between its pin
edges. A channel carries the pair's read registers and the last gates before
its inputs, about 270 signals a pair, which leave north through its mouth;
140 um of rows between the halos give 291 tracks on each vertical layer. The
attribute SRAM stands upright on the east edge, pins west. Lanes 0 to 2 have
their SRAMs flat in a row along the north edge, as in the three-lane block,
with 60 um gaps for the north pins. A fourth SRAM leaves no room in that row
for the APB pins east of it, so lane 3's SRAM lies flat on the south edge,
pins north, centred between the pulse list and the attribute SRAM. Nothing
lies beyond an edge SRAM, so none of them is a wall. Each lane gathers under
(lanes 0 to 2) or above (lane 3) its own SRAM without a fence, pulled there by
the SRAM's 64 data outputs and the lane's read register.

==========  ==========  ===============================================
Region      Width       Content
==========  ==========  ===============================================
front end   47.0%       the signature pairs in the south; ingest,
                        envelope, signature builder, pulse list and issue
                        unit above them
lanes       38.0%       lane 3 above its SRAM in the south, the lower
                        parts of lanes 1 and 2 in the north
back end    15.0%       assignment, attribute SRAM, bracket decoder,
                        reply FIFO, counters and APB
==========  ==========  ===============================================

Pins are placed as in the three-lane block: samples on the west edge above
the pulse list, replies on the east edge above the attribute SRAM, the event
bus at matching heights on both edges in a 200 um band under the north row,
scan in the first gap of the north row, ``clk`` and ``rst_n`` in the second
and APB east of the row.

Power grid
----------

The grid is the three-lane block's: Metal1 rails fed from TopMetal1 straps
2.2 um wide at a 50 um pitch, VDD and VSS alternating, with vias from Metal1
to TopMetal1 at every crossing; Metal5 straps 2.2 um wide at a 20 um pitch
over each flat SRAM; the TopMetal1 straps cross the supply bars of the
turned SRAMs. Metal5 carries no core strap, so that it stays free for the
horizontal signal routes that cross the SRAMs. The block's supply pins are
its TopMetal1 straps, and TopMetal2 belongs to the chip.

Weaknesses of the three-lane layout
-----------------------------------

Routing demand
    Release 1.0's global route overflows by 1,509 tracks at the flow's
    capacity cuts of 0.15, because the vertical layers carry 1.45 to 1.6
    times the horizontal demand. The derivative keeps every SRAM at an edge
    or upright, and the demand of each layer is recorded at global route.

Spare cells
    About 1% of the cells in every unit, the signature channels and every
    lane band included, with each spare input tied by a tie cell and net of
    its own, so that a later metal-only change rewires a spare with its own
    nets alone (``flow/spare_cells.tcl``, ``scripts/check_spares.py``).

Pulse-list reset
    Each unit's reset repeater is moved to the median of the reset pins that
    it drives, its buffer tree is taken out, and the placement's repair
    builds a new tree from there (``flow/reset_repeaters.tcl``). The figure
    is the longest string of buffers between a repeater and a reset pin
    (``flow/reset_trees.tcl``).

SRAM clock lead
    The memory tree of the three-lane block serves all eleven SRAMs: 0.8 to
    1.2 ns ahead of the register tree at the slow corner and at least 0.2 ns
    at the fast corner, each SRAM reported.
