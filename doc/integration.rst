Cotabato-GRS integration
========================

``garble_resolver`` is delivered as one hard block in IHP SG13G2, 2,659.20 x
1,670.76 um, with its ten SRAMs, clock trees, scan chains and power grid up to
TopMetal1 inside. It runs on ``clk`` at 160 MHz and ``pclk`` at 50 MHz, fed
from a single 1.2 V supply. Release 1.2 is the one to integrate. It is
release 1.1, which added reply bit 57 (amp_mismatch) to release 1.0 by a
functional ECO that moved no cell, with the release number in bits 7:0 of
the ID register (the interface document, Release identification). Release
1.2 is a metal-only change: its cells, their places and the fill are release
1.1's, nine spare cells are rewired, and five clock pins of release 1.1 hang
on nearer leaves of the same tree. Its outline, pins, pin order, SRAM
places, supply grid and base layers are release 1.1's (the release record).
Figures below are those of release 1.0 (run ``closure_r3``) where neither
ECO changes them, and of the release runs where they do; the views are to
be built from release 1.2 with ``make metal_handoff``, into
``build/metal/handoff/``.

Views
-----

``make handoff`` builds the views from the routed database into
``build/handoff/``. Each view is rebuilt only when the database or its script
changes.

=============================================  ==================================================
File                                           Content
=============================================  ==================================================
``garble_resolver.gds``                        merged stream, as sign-off reads it
``garble_resolver.lef``                        abstract with size, pins, obstructions and supply
                                               pins
``garble_resolver_slow.lib``                   timing view, slow_1p08V_125C (SRAMs the same)
``garble_resolver_typical.lib``                timing view, typ_1p20V_25C
``garble_resolver_fast.lib``                   timing view, fast_1p32V_m40C (SRAMs m55C)
``garble_resolver_shift_slow.lib``             timing view of shift mode, slow_1p08V_125C
``garble_resolver_shift_typical.lib``          timing view of shift mode, typ_1p20V_25C
``garble_resolver_shift_fast.lib``             timing view of shift mode, fast_1p32V_m40C
``garble_resolver.v``                          routed netlist
``garble_resolver_supplies.v``                 routed netlist with VDD and VSS
``garble_resolver_{slow,typical,fast}.spef``   routed parasitics of each corner
``func.sdc``, ``shift.sdc``                    constraints of each mode
``pin_order.csv``                              every port with its edge, offset, layer and width
=============================================  ==================================================

The pin order is also committed as ``doc/pin_order.csv``. ``make
handoff_current`` fails when the committed copy differs from the one just
built, and ``make pin_order`` copies the new one in.

The stream's cell ``garble_resolver`` is the block. The stream also holds 110
unreferenced top cells of the kit's SRAM and cell layouts, which the chip can
drop. Both netlists hold the 152,787 fill cells.

Placement and orientation
-------------------------

The block is placed in R0 only. Its pin sides follow the data flow from west
to east, and its supply analysis assumed the chip's TopMetal2 straps at fixed
heights above its south edge (see Power). The core stands 10.08 um inside the
die on the east and west and 11.34 um on the north and south, and that
margin holds only pin wires and the supply straps, so the block needs no
halo of its own.

The abstract obstructs Metal1 to Metal5 over the whole footprint. TopMetal1
holds the block's supply straps and nothing else, so the abstract leaves it
open between them. Chip wiring there would couple into the block's Metal5,
which the block's timing does not include, so it is best kept to quiet nets.
TopMetal2 belongs to the chip.

Pins
----

Every signal pin is 0.20 um wide and 0.72 um deep, on Metal3 on the west and
east edges and on Metal2 on the north edge. The south edge has none. Offsets
are from the die's south-west corner.

=====================================================  =====  ==================================
Ports                                                  Edge   Offset (um)
=====================================================  =====  ==================================
``sample_data``, ``sample_first``, ``sample_valid``    west   y 816.06 to 892.50
``event_in[127:0]``                                    west   y 1,391.46 to 1,551.48
``reply_tdata[63:0]``                                  east   y 627.90 to 704.34
``reply_tready``, ``reply_tvalid``                     east   y 655.62 and 656.46
``event_out[127:0]``                                   east   y 1,391.46 to 1,551.48
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  north  x 819.36 to 854.88
``clk``, ``rst_n``                                     north  x 1,693.92 and 1,699.68
APB ports, ``pclk``, ``presetn``                       north  x 2,484.96 to 2,638.56
=====================================================  =====  ==================================

The ports of a row are interleaved within its range. ``reply_tready`` and
``reply_tvalid`` lie among the ``reply_tdata`` bits, and ``pclk`` (x
2,556.96) and ``presetn`` (x 2,557.92) among the APB ports.

The lane SRAMs lie along the north edge, so the north pins sit where the row
leaves room: the scan and test ports over the 60 um gap between the lane 0
and lane 1 SRAMs (x 794.56 to 854.88), ``clk`` and ``rst_n`` over the gap
between the lane 1 and lane 2 SRAMs (x 1,639.36 to 1,699.68), and the APB
ports, ``pclk`` and ``presetn`` east of the row, which ends at x 2,484.16.

Bit i of ``event_in`` and bit i of ``event_out`` sit at the same height, bit
0 southmost, at a pitch of 1.26 um, so the bus passes straight through the
block between its west and east neighbours in their bit order. It runs in
the 200 um band under the lane SRAM row, which no SRAM enters.
``scripts/pin_order.py`` writes the pin order from the routed DEF and fails
when any event bit is at two heights.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide, running from
north to south, all but three of them the full height:

======  =====  ======================================================
Net     Count  Centre line (um from the west edge)
======  =====  ======================================================
VDD     53     x = 38.37 + 50 k, k = 0 to 52
VSS     52     x = 63.37 + 50 k, k = 0 to 51
VDD     2      x = 822.26 and 1,670.42, from y 1,564.29 to 1,659.64 only
VSS     1      x = 826.82, from y 1,564.70 to 1,660.05 only
======  =====  ======================================================

The three short straps lie over the gaps of the lane SRAM row.

Metal1 rails are fed from these straps at every crossing, and each SRAM
through Metal5 straps or directly. The supply analysis assumed the chip's
TopMetal2 straps run east to west at a 200 um pitch, VDD at y = 50 + 200 k
and VSS at y = 150 + 200 k above the block's south edge (the specification,
Power grid), and fed the block at their 479 VDD and 416 VSS crossings with
the TopMetal1 straps. Two of the VDD points are on the short VDD straps at y
= 1,650, and the short VSS strap meets no VSS strap of the chip. The chip
must place its TopMetal2 grid so, or analyse the drop again with its own
crossings.

The specification allows 3% static drop on each rail across the hierarchy,
36 mV at 1.2 V. The block measured 0.24% (2.93 mV) on VSS and 0.09% (1.13 mV)
on VDD at 92.4 mW of workload power (run ``closure_r3`` sign-off), so 2.76%
(33.1 mV) is left for the chip between its supply and the feed points. The
flow's own analysis, at 196.7 mW with a data activity of 0.10, measured
0.55% (6.66 mV) on VDD and 0.44% (5.25 mV) on VSS.

Clocks
------

``clk`` (6.25 ns) and ``pclk`` (20 ns) are asynchronous. Each enters at one
north pin and drives its own tree inside the block. Port budgets count from
the mean clock arrival at the block's registers, so the chip balances its
neighbours' registers to that arrival, not to the clock pin:

================================  ============  ============  ============
Figure (ns)                       slow          typical       fast
================================  ============  ============  ============
mean ``clk`` register arrival     2.20          1.41          0.97
mean ``pclk`` register arrival    0.61          0.41          0.30
SRAM clock lead                   1.12 to 1.18  0.71 to 0.74  0.43 to 0.45
================================  ============  ============  ============

The arrivals are those of sign-off (run ``closure_r3`` sign-off), which
places the port budgets at them. The timing views put the mean ``clk``
arrival at 2.26, 1.45 and 0.90 ns. The SRAM clock lead is counted from the
mean register arrival of the flow's timer at slow and fast (run
``closure_r3``) and of the timing view at typical. The registers on port
paths lay within 0.112 ns of the mean arrival in function and 0.290 ns in
shift (run ``closure_r3`` sign-off). The SRAM clock pins are clocked ahead
of the register tree by design (the specification, Memories), and the views
carry that lead as built. Clock pin slew is at most 83.5 ps at the typical
corner, against a limit of 150 ps.

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are asserted
asynchronously and released through a two-stage synchronizer in their own
domain. Either can be asserted alone, and each must stay low for at least
80 ns (4 ``pclk`` periods), alone or together (the interface document,
Resets):

=================  ======================================================
Reset              What the neighbours see
=================  ======================================================
``rst_n`` alone    samples dropped, ``reply_tvalid`` low, APB counter
                   reads fail with ``apb_pslverr``, configuration accesses
                   complete, the event bus runs on
``presetn`` alone  the APB access in progress is abandoned, the core runs
                   on with its active configuration
=================  ======================================================

The release is timed, with the 2.5 ns budget of the ``clk`` inputs on
``rst_n`` and an 8.0 ns budget on ``pclk`` on ``presetn``. ``test_mode`` bypasses both
synchronizers and must be 0 in function.

Scan
----

The block has eight scan chains, stitched by location in the layout. Chains
0 to 6 hold 1,710 flops each. Chain 7 holds 1,520 ``clk`` flops and ends
with the 199 ``pclk`` flops behind a lockup latch (sg13g2_dllrq_1), 1,719 in
all; release 1.1 stitched its 16 new registers into it between two bracket
decoder registers, and release 1.0's chain 7 held 1,703. No chain ends on a synchronizer's first stage. Each chain reaches its
``scan_out`` pin through an AND gate with ``scan_en`` (sg13g2_and2_1) and a
buffer, so ``scan_out`` is 0 whenever ``scan_en`` is 0.

In shift, ``scan_en`` and ``test_mode`` are 1 and the tester drives ``clk``
and ``pclk`` in phase at 40 ns. Every data port then has a budget of 10 ns,
a quarter of the period. In function, ``scan_en`` and ``test_mode`` must be
held at 0. Clock gates on the lane pipeline, signature and pulse-list
registers take ``scan_en`` as their test enable.

The SRAMs' BIST ports are held off inside the block (clock, enable and
strobes tied to 0, address, data and mask on the functional nets, A_DLY
tied to 1), so the chip has no BIST access to the memories.

Spare cells
-----------

Release 1.1 carries 1,387 spare cells (1.03% of the 134,453 logic cells) for
later metal-only fixes, in 73 groups of 19 placed beside the logic of every
unit with more than 100 cells. Each unit gets groups in proportion to its
cells, two at least, each group at the centre of a share of the unit's cells,
outside the memory channels. One group holds the cells that a late fix of a
condition, a selection, a comparison bit, a weak drive or a register bit
needs:

======================================  ======  ==============================
Cell                                    Count   Inputs
======================================  ======  ==============================
``sg13g2_inv_2``                        2       A
``sg13g2_nand2_2``, ``sg13g2_nor2_2``   2 each  A, B
``sg13g2_nand3_1``                      1       A, B, C
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``  1 each  A1, A2, B1
``sg13g2_and2_1``, ``sg13g2_or2_1``     1 each  A, B
``sg13g2_xor2_1``                       1       A, B
``sg13g2_mux2_1``                       1       A0, A1, S
``sg13g2_buf_4``                        1       A
``sg13g2_dfrbpq_1``                     1       D, CLK, RESET_B
``sg13g2_tielo``                        4       none; each ties up to 8 inputs
======================================  ======  ==============================

==================================  =======
Unit                                Groups
==================================  =======
lanes 0, 1 and 2                    11 each
pulse list                          9
bracket decoder                     7
cluster engine (issue, assignment)  6
signature builder                   6
APB, counters, envelope, event
pipeline, reply output, sample
ingest                              2 each
==================================  =======

Every input is tied low, the outputs are open, the spare flop sits in reset
with its clock low, and no spare is in a scan chain. The cells are named
``spare_<unit>_<group>_<kind>_<position>`` and their tie nets
``spare_<unit>_<group>_tie_<n>_low``, held with ``set_dont_touch``, so a
repair leaves them alone. ``build/eco/spares.rpt`` lists each group's place.

Release 1.2 uses nine of them for the ID register's read data. They no
longer hold their tie connections on the inputs that the patch uses, and
the rest of the table stays free:

=================================  =====================  ========================================
Cell                               Inputs used            Drives
=================================  =====================  ========================================
``spare_apb_1_inv_0``, ``_inv_1``  A                      the inputs of ``spare_apb_1_nand2_2``
``spare_apb_1_nand2_2``            A, B                   ``metal_net_shared``, low on a read of
                                                          offset 0x000
``spare_apb_1_nand2_3``            A, B                   ``spare_apb_0_inv_0``
``spare_apb_0_inv_0``              A                      D of ``u_apb.response_data_q[0]``
``spare_apb_1_xor2_11``            A, B                   ``spare_apb_0_inv_1``
``spare_apb_0_inv_1``              A                      D of ``u_apb.response_data_q[1]``
``spare_apb_0_xor2_11``            A, B                   ``spare_counters_1_inv_0``
``spare_counters_1_inv_0``         A                      D of ``u_apb.response_data_q[4]``
=================================  =====================  ========================================

Of the 1,095 spare gates, 471 have an input joined to another tied pin by
their tie net's Metal1, so a metal fix that uses one of them must route its
tie net again; ``build/metal/patch.rpt`` counts them, and the release 1.2
run record tells how the patch chose its cells.

Port budgets
------------

The functional budgets count from the mean register clock arrival. An
input must arrive at the pin by the maximum after that edge and hold until
the minimum. An output is valid at the pin the maximum before the next edge
and holds until the minimum after it.

===================================================  =====  ===========  ==========
Ports                                                Clock  Max (ns)     Min (ns)
===================================================  =====  ===========  ==========
``sample_valid``, ``sample_first``, ``sample_data``  clk    2.5 in       0.0 in
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``   clk    2.5 in       0.0 in
``event_in``                                         clk    2.8 in       0.0 in
``reply_tready``                                     clk    3.1 in       0.0 in
``event_out``                                        clk    2.8 out      0.0 out
``reply_tvalid``, ``reply_tdata``                    clk    3.1 out      0.0 out
``scan_out``                                         clk    2.5 out      0.0 out
``presetn``                                          pclk   8.0 in       0.0 in
APB inputs                                           pclk   9.0 in       0.0 in
APB outputs                                          pclk   9.0 out      0.0 out
===================================================  =====  ===========  ==========

The block was closed with an sg13g2_buf_4 driving each input and 20 fF on
each output. Every port path met its budget at sign-off in both modes and at
every corner (run ``closure_r3`` sign-off). The narrowest were setup at
``reply_tdata[54]`` (+0.396 ns) and ``event_in[28]`` (+0.557 ns) at the slow
corner, and hold at ``scan_in[2]`` (+0.134 ns) and removal at ``rst_n``
(+0.396 ns in shift, +0.411 ns in function) at the fast corner.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` are the block's constraints with the flow's
own branches resolved for a built tree. Left out are the -1.0 ns latency
that stands in for the SRAM clock lead before the tree exists, and the
flow's free ``scan_en``, with its multicycle paths of 6 and 5 core periods
and its 37.5 ns bound into ``pclk``. The files set ``::clock_tree_built``
and source the sign-off installation's ``sdc.tcl``, whose ``at_mean_arrival``
places the budgets at a register clock pin with the mean arrival.

The exceptions, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Exception
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode`` (func)
     - functional mode, scan shift and reset bypass off
   * - ``set_case_analysis 1`` on both (shift)
     - shift mode, resets bypass their synchronizers
   * - ``set_max_delay 6.25 -ignore_clock_latency`` between ``clk`` and
       ``pclk``, both ways
     - every crossing goes through a synchronizer or a handshake whose data
       is stable when sampled
   * - ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
       (func)
     - asynchronous clocks have no hold relation in function

Timing views
------------

Each view was written with one corner loaded, from its mode's constraints
without the driving cell, on propagated clocks and that corner's routed
parasitics. Early arrivals behind an input pin are timed without that pin's
net, on the pins of its first cells alone, and late ones with the routed net,
so each input pin's capacitance range runs from its first cells' pins to the
whole net. The cells and SRAMs are timed with the platform's copies of the
kit's Liberty (revision 0.1.3), which sign-off reads too. ``scan_en`` and
``test_mode`` carry no arcs in either mode, since each mode holds them. The
functional views give ``scan_out`` no arcs either, because it is 0 while
``scan_en`` is 0. The shift views time every data port at the 40 ns shift
period with ``clk`` and ``pclk`` in phase, ``scan_in`` and ``scan_out``
among them. To use them:

* Propagate the clocks at the top. The views carry the block's clock tree
  delays as clock tree path arcs.
* Time early arrivals with the low end of each pin's capacitance range, as
  the read-back check's top does. A timer that takes the whole net on both
  sides reads APB input setup up to 0.8 ps optimistic.
* Derate the block instance's cell delays by 5%, early and late, as the
  block itself was timed. The input checks of a view already include the
  derates, but its output arcs do not. So derated, a small top matched the
  setup slack of flat timing within 3 ps on every input group at every
  corner (run ``closure_r3``). In shift the APB inputs read up to 12 ps less
  setup slack at the top than flat timing (release 1.0).
* A view gives the wire of an input as one lumped pin capacitance. In
  release 1.0 that made hold 18 to 26 ps optimistic on ``event_in`` and 14 ps
  on the APB inputs. Release 1.1 has a buffer (sg13g2_buf_4) at each of the
  109 inputs whose first cell stood more than 100 um from the pin. With the
  early side above, its views read every input port 1.0 to 20.5 ps
  pessimistic on setup and 1.8 to 52.8 ps on hold, in both modes and at
  every corner, and the read-back check fails on any input or output that
  reads more slack at the top than flat timing (run ``views_new``, the record
  Input setup of the timing views).
* Outputs read 0.041 to 0.103 ns less slack at the top than flat timing on
  ``clk`` and 0.019 to 0.040 ns less on ``pclk`` in function (run
  ``views_new``), because flat timing credits the clock path that the
  launching register shares with the reference register, and the early
  clock of the hold side starts without the clock pin's wire. At the slow
  corner the top still shows +0.160 ns of setup slack on the reply outputs
  and +7.148 ns on the APB outputs.
* The ``area`` attribute of the views is not the footprint. The abstract
  gives the footprint.

The typical parasitics are extracted with the platform's rules, as in the
flow, and with the technology LEF's via resistances. The slow and fast files
are the typical one with its capacitance scaled by 1.12 and 0.88, max RC at
slow and min at fast, as sign-off scales its own. Their total wire
capacitance is 1.2% above sign-off's at each corner, and the total
resistance is 0.7% below it (run ``closure_r3`` sign-off).

What the block expects of its neighbours
----------------------------------------

* Samples and the event bus from the front end enter on the west. The Mode
  S decoder takes ``event_out`` on the east at the same heights, and the
  reply sink takes the AXI4-Stream on the east. APB, clocks, resets and test
  come from the north.
* Inputs are driven no weaker than sg13g2_buf_4, and outputs see no more
  than 20 fF. Every output is driven by a buffer at its pin (sg13g2_buf_1 or
  sg13g2_buf_2).
* The neighbours' registers are clocked at the block's mean register
  arrival, within the budgets above.
* ``scan_en`` and ``test_mode`` are 0 in function, and each reset is held
  for at least 80 ns.
* The chip's TopMetal2 straps cross the block as assumed under Power, and
  the chip's own drop stays within 2.76%.

Four-lane derivative
--------------------

``garble_resolver_4lane`` is the block with four comparator lanes. Its first
release is 2.0, whose ID register reads 0x4752_0420 (the interface document,
Release identification). Its function is that of release 1.2. Release 2.1
mends three faults of the RTL (the decoder's take bound, STATUS and counter
reads after ``presetn`` alone, and the configuration transfer across
``presetn``) and reads the same ID. Release 2.2 also takes a pulse whose
framing window lies far back in a lagging queue within the take bound and
reads 0x4752_0422. Release 2.3, the release to integrate, lets a bracket with
entries between F1 and F2 settle within the take bound in a lagging queue,
and its ID register reads 0x4752_0423. Its pins lie at release 2.0's
offsets. Ports, clocks, modes,
port budgets, constraints, pin edges and pin sizes are those of the
three-lane block, and so are the chip's TopMetal2 straps that its supply
analysis assumes. The top module keeps the name ``garble_resolver``, so the
cells of both blocks' views carry that name and a chip takes one block or the
other. The sections above hold for it except where this one differs.

Run ``lane4_r13`` is the layout of record of release 2.3, run ``lane4_r8``
that of release 2.2, run ``lane4_r6`` that of release 2.1 and run
``lane4_r2`` that of release 2.0. The table gives release 2.3's figures from
its sign-off (run ``lane4_r13``). The other figures of this section are those
of release 2.0's sign-off (run ``lane4_r2`` sign-off) and of the views built
from its routed database by ``make lane4_handoff lane4_handoff_check`` (run
``lane4_r2`` views). On release 2.3 the same check found no port that reads
more slack at the top than in flat timing, at any corner in either mode, and
the pin order built equals the committed one. The outline and the SRAM places are those frozen with
run ``lane4_r1``. The same two targets build the views and their check again
from the routed database in ``build/lane4/flow/``, and ``make
lane4_handoff_current`` then compares the committed pin order with the new
one.

=============================  ================================  ================================
Figure                         Three-lane, release 1.2           Four-lane, release 2.3
=============================  ================================  ================================
die                            2,659.20 x 1,670.76 um            2,899.20 x 1,821.96 um
core                           2,639.04 x 1,648.08 um            2,879.04 x 1,799.28 um
SRAMs                          ten                               eleven (six 256x64, one 256x48,
                                                                 four 64x64)
scan chains                    8, 1,710 to 1,719 flops           8, 2,171 to 2,177 flops
spare cells                    1,387 in 73 groups of 19          1,680 in 112 groups of 15
power on the workload          92.4 mW (release 1.0)             109.0 mW
static drop                    0.24% VSS, 0.09% VDD (release     0.092% VSS, 0.116% VDD
                               1.0)
=============================  ================================  ================================

The core margin is that of the three-lane block, 10.08 um east and west and
11.34 um north and south. Lanes 0 to 2 have their SRAMs along the north edge
at the same x as in the three-lane block, and lane 3's SRAM lies on the south
edge (the derivative document, Floorplan). Each spare input has a tie cell
and a net of its own.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make lane4_handoff`` builds the views from the routed database of the
derivative into ``build/lane4/handoff/``, with the file names of the table
under Views, by the three-lane block's rules. They are written with the
derivative's settings (``flow/settings_4lane.tcl``) and the constraints of
its source copy, ``build/lane4/src/constraints``, which equal those of the
tree, so ``func.sdc`` and ``shift.sdc`` differ from the three-lane files only
in their first line. ``make lane4_handoff_check`` reads them back as under
Timing views. The pin order is committed as ``doc/pin_order_4lane.csv``.
``make lane4_handoff_current`` fails when it differs from the one just built,
and ``make lane4_pin_order_doc`` copies the new one in. The committed copy
equals the pin order of run ``lane4_r2``. The stream holds the same 110
unreferenced top cells as the three-lane one, and both netlists hold 191,129
fill cells (run ``lane4_r2`` views).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

=====================================================  =====  ==================================
Ports                                                  Edge   Offset (um)
=====================================================  =====  ==================================
``sample_data``, ``sample_first``, ``sample_valid``    west   y 816.06 to 1,033.62
``event_in[127:0]``                                    west   y 1,542.66 to 1,702.68
``reply_tdata[63:0]``                                  east   y 842.10 to 1,103.34
``reply_tready``, ``reply_tvalid``                     east   y 906.78 and 903.42
``event_out[127:0]``                                   east   y 1,542.66 to 1,702.68
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  north  x 819.36 to 854.88
``clk``, ``rst_n``                                     north  x 1,693.92 and 1,699.68
APB ports, ``pclk``, ``presetn``                       north  x 2,484.96 to 2,878.56
=====================================================  =====  ==================================

``sample_first`` and ``sample_valid`` stand at y 816.06 and 816.90, below the
``sample_data`` bits. ``pclk`` (x 2,556.96) and ``presetn`` (x 2,557.92) lie
among the APB ports, east of the SRAM row, which ends at x 2,484.16 as in
the three-lane block. The scan, test, ``clk`` and ``rst_n`` pins lie within
the three-lane block's ranges.

Bit i of ``event_in`` and of ``event_out`` sits at y = 1,542.66 + 1.26 i, in
the 200 um band under the north SRAM row, which starts at y 1,742.58. The bus
runs 151.20 um higher than in the three-lane block, the reply pins lie higher
and the sample pins reach further north, so the neighbours on the west and
east align to these heights.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

======  =====  ======================================================
Net     Count  Centre line (um from the west edge)
======  =====  ======================================================
VDD     58     x = 28.37 + 50 k, k = 0 to 57
VSS     57     x = 53.37 + 50 k, k = 0 to 56
VSS     2      x = 819.98 and 1,668.14, from y 1,719.27 to 1,811.25 only
======  =====  ======================================================

The full straps run the whole height, and the two short VSS straps lie over
the gaps of the north SRAM row. With the chip's TopMetal2 straps at the
heights under Power, the block is fed at 522 VDD and 515 VSS crossings
(``signoff/power_sources_4lane.toml``), and both short straps meet the VSS
strap at y = 1,750. The block measured 0.174% (2.09 mV) on VDD and 0.124%
(1.49 mV) on VSS at 98.3 mW of workload power at the typical corner (run
``lane4_r2`` sign-off), so 2.826% (33.9 mV) is left for the chip. The flow's
own analysis of run ``lane4_r2``, at 208.6 mW with a data activity of 0.10,
measured 0.55% (6.65 mV) on VDD and 0.32% (3.88 mV) on VSS.

Clocks and timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ============  ============  ============
Figure (ns)                       slow          typical       fast
================================  ============  ============  ============
mean ``clk`` register arrival     2.18          1.40          0.97
mean ``pclk`` register arrival    0.66          0.43          0.30
SRAM clock lead                   0.92 to 1.12  0.59 to 0.73  0.38 to 0.48
================================  ============  ============  ============

The arrivals are those of sign-off (run ``lane4_r2`` sign-off). The timing
views put the mean ``clk`` arrival at 2.23, 1.44 and 0.90 ns (run
``lane4_r2`` views). The SRAM clock lead is counted as for the three-lane
block, from the mean register arrival of the flow's timer at slow and fast
(run ``lane4_r2``) and of the timing view at typical (run ``lane4_r2``
views). The registers on port paths lay within 0.090 ns of the mean ``clk``
arrival and 0.013 ns of the mean ``pclk`` arrival in both modes, and clock
pin slew is at most 80.4 ps at the typical corner (run ``lane4_r2``
sign-off). Every port path met its budget at sign-off in both modes and at
every corner, output setup by +0.643 ns and output hold by +0.203 ns at the
least.

The derivative has no buffer at its far inputs, where release 1.1 has one.
On the routed database of run ``lane4_r2``, 69 of the 128 ``event_in`` bits
reach their first cell over more than 100 um, and so do ``apb_paddr[3]``,
``rst_n`` and ``test_mode``. The longest ``event_in`` wire is 924 um. A
view's early side sees none of that wire, so its hold is pessimistic there:

=============  ==============  ===============  ===============  ===============
Corner, mode   Input setup     Input hold       Output setup     Output hold
=============  ==============  ===============  ===============  ===============
slow           -55.7 to -4.5   -312.2 to -5.2   -120.4 to -36.1  -128.6 to -38.5
typical        -42.9 to -2.9   -184.0 to -3.5   -66.2 to -23.0   -70.5 to -24.2
fast           -32.4 to -1.9   -122.7 to -2.3   -62.3 to -15.7   -64.3 to -16.4
shift slow     -55.7 to -4.5   -312.2 to -5.2   -120.4 to -5.0   -129.3 to -4.5
shift typical  -42.9 to -2.9   -184.0 to -3.5   -66.2 to -3.7    -71.0 to -2.8
shift fast     -32.4 to -1.9   -122.7 to -2.3   -62.3 to -2.2    -64.3 to -1.9
=============  ==============  ===============  ===============  ===============

The table gives the top's slack less flat timing's, in ps, over every port
(run ``lane4_r2`` views). No port reads more slack at the top, and the check
passes at every corner in both modes. The least slack at the top is the hold
of ``event_in`` at the fast corner, +0.047 ns against +0.083 ns flat, where
sign-off finds +0.084 ns on ``event_in[96]``. The widest gap is 312 ps, on
input hold at the slow corner. A chip that cannot close ``event_in`` hold
against the view can time the block flat with its netlist and SPEF.

Open items
----------

Sign-off of release 1.2 passed every check (the release record), so nothing
that the chip team receives is waived. Global routing at the flow's capacity
cuts of 0.15 overflows by 1,509 tracks in release 1.0 (run ``closure_r3``),
and release 1.1's incremental route leaves 113 tracks over the adjusted
capacity; release 1.2's route has none. These are flow figures, not sign-off
items, and detailed routing closes with no marker. The views read every
input pessimistic against flat timing of the block (see Timing views), by up
to 21 ps of setup on the ``clk`` inputs at the slow corner, so a chip that
closes input setup by less than that can time the block flat with its
netlist and SPEF.

Sign-off of release 2.0 (run ``lane4_r2`` sign-off) also passed every check,
and its views read ``event_in`` hold pessimistic against flat timing (see
Four-lane derivative). The router's repair estimates that switching
neighbours could move some reset tree nets of run ``lane4_r2`` by up to 0.77
of the supply, and sign-off has no noise check to confirm or clear that (the
run record Four-lane reset trees, Open).
