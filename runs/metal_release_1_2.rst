Release 1.2: the release in the ID register, metal only
=======================================================

Release 1.2 changes bits 7:0 of the ID register from 0x01 to 0x12
(``eco/release_id.patch``, reviewed before it was built, rows F1 to F7 of
the design review). It is built on release 1.1's routed database with no
cell added, removed, moved or resized: the new logic is made of spare cells
of release 1.1, rewired in metal. The same change moves five clock pins that
release 1.1 hung far from their leaves.

The change and its tests
------------------------

The bench compares the whole ID word with the model's, which the case
generator writes to ``identity.hex`` (review row F1). With the lane field
of the RTL raised by one, the bench failed as it should::

   [349000] FAIL ID against the model: got 0x47520412, expected 0x47520312

``tests/id_mutants/run.sh`` (``make metal_mutants``) applies five wrong ID
words to a copy of the changed tree and runs the register file's unit bench
and the top-level test ``corner_values`` on each. All five were caught by
both benches in run ``release_1_2``. A list with one mutant that changes
nothing made the script fail (``no_change SURVIVED``, ``id mutants: FAIL``).

The patch
---------

``scripts/eco_metal.py`` simulates release 1.1's routed netlist and the
synthesized netlist of the RTL with both patches on the same 8,192 random
patterns. A quarter of each input's patterns is set with probability 1/2,
and the others with 1/8, 7/8 and 1/64, so that a ten-bit address decode is
hit often. Three register inputs differ, those of
``u_apb.response_data_q[0]``, ``[1]`` and ``[4]``, which take the read data
of the APB access. No output and no other register changes.

No single gate over the old input and one routed net gives any of the three,
so the script searches gates over two nets of the old inputs' fan-in (92
distinct signatures within five gates) and finds one that serves all three:
the nor of ``_002035_`` and ``_002049_`` is high exactly when a read of
offset 0x000 is taken. Each new input is then one gate over the old input
and that net:

=============================  =============================================  =====================================
Net                            Function                                       Spare cells (run ``release_1_2``)
=============================  =============================================  =====================================
``metal_net_shared``           or(``_002035_``, ``_002049_``), low on a read  ``spare_apb_1_inv_0``, ``_inv_1``,
                               of offset 0x000                                ``_nand2_2``
``response_data_q[0]`` D       and(old input, shared)                         ``spare_apb_1_nand2_3``,
                                                                              ``spare_apb_0_inv_0``
``response_data_q[1]`` D       xnor(old input, shared)                        ``spare_apb_1_xor2_11``,
                                                                              ``spare_apb_0_inv_1``
``response_data_q[4]`` D       xnor(old input, shared)                        ``spare_apb_0_xor2_11``,
                                                                              ``spare_counters_1_inv_0``
=============================  =============================================  =====================================

The xnor sets bits 1 and 4 on a read of offset 0x000, since release 1.1's
read data has them low then; the equivalence check and the sign-off's equiv
and rtl checks prove the result against the new RTL. The mapping took nine
cells where a mix with a free or2 and mux2 would have taken four: in the
groups nearest the registers those cells' tie wires could not be cut back
from the inputs that the patch needs (below), and the two or2 cells that
could were left out after the router's markers beside them in rounds 1
and 2.

The logic is mapped onto the free spare cells of the groups nearest the
registers (the two groups of the APB unit), with the fewest cells. Unused
inputs stay on their tie net. Two filters, both measured on release 1.1's
DEF, keep cells out:

* a cell whose tie wire cannot be cut back from one of its inputs without
  cutting off another tied pin (471 of 1,095 cells, mostly those whose
  inputs share one Metal1 jog), since the whole tie net would have to be
  routed again;
* a pair of cells of the patch whose common tie net cannot be cut back from
  both at once.

Cells whose pins are covered by other nets' Metal2 on every access track
(365 of 1,095) are taken last. Where the patch uses one, the nets whose
Metal2 crosses the cell or passes within 1 um of it are freed, so that the
router may move them.

The layout stage
----------------

``make metal`` runs it on the rebuilt release 1.1, whose routed DEF is first
held to ``eco/release_1_1.sha256``:

1. ``flow/metal_patch.tcl`` reads release 1.1's database, lifts
   ``dont_touch`` from the cells and tie nets of the patch, applies the
   connections with the procedure of release 1.1's ECO, and writes the
   patched DEF with every wire still in place, the list of changed nets, the
   pins that each of them lost and kept, and the nets that gained a pin.
2. ``scripts/eco_metal_def.py hold`` cuts the wires of each net that lost a
   pin back from that pin (the pieces over the lost pin go, then every piece
   that no longer joins two others, the cell's LEF shapes giving the pins),
   and checks that each kept pin is still reached. It writes every net that
   is neither changed nor freed as special wiring with the same shapes, so
   that the router takes it as fixed. A net that only lost pins is held as
   it was cut. A one-off KLayout comparison (its script is not kept in the tree) of
   release 1.1's DEF with all its nets so converted gave no difference on
   any metal layer and the same 1,376,988 vias (trial ``metal_hold``).
3. ``flow/metal_route.tcl`` reads that DEF, routes the open nets globally and
   in detail on Metal1 to Metal5 without timing, curing antennas with metal
   bridges only, and checks the result. ``scripts/eco_metal_markers.py``
   reads the router's markers. A marker beside a spare cell of the patch
   leaves that cell out of the next round, one between a changed net and a
   held one frees the held net, and one between a freed net and a supply
   wire holds that net again. Up to six rounds run.
4. ``scripts/eco_metal_def.py splice`` replaces the entries of the changed
   and freed nets in the patched DEF with the routed ones, and
   ``flow/metal_load.tcl`` reads the result into a database, which the
   finish stage of the flow then takes as it takes every release.

In run ``release_1_2`` (and in the development build, with the same DEF)
the stage took three rounds:

=====  ===================================================  ========  =======================
Round  Markers and what the next round changed               Route     Result
=====  ===================================================  ========  =======================
1      3, beside ``spare_apb_1_or2_10``: cell left out      3 min 51  patch of 9 cells
2      4: one beside ``spare_counters_1_or2_10`` (left      6 min 15
       out), one where ``net2638`` stood in the way of
       ``_002049_`` (freed), one where a freed lane net
       met VSS (held again)
3      none                                                 0 min 25  86 nets routed, 0 overflow
=====  ===================================================  ========  =======================

Round 3 routed 19 changed nets that gained pins and 67 unchanged freed nets
(the record first counted 12 and 74: seven of the freed nets are tie nets of
the patch's own spare cells, so changed nets), 39.6 mm
of wire in all (most of it the freed nets' own), and held the 12 changed
nets that only lost pins as they were cut back::

   eco_metal_def hold: 135708 nets held as special wiring, 12 of them changed nets cut back, 86 nets left to the router
   Total          2305257           258            0.01%             0 /  0 /  0
   eco_metal_markers: no marker

The finish stage then placed no filler (``Placed 0 filler instances``) and
found 0 antenna nets and 0 router markers, with setup +0.006 ns and hold
+0.102 ns on the flow's extraction (release 1.1: +0.006 and +0.104 ns).

``make metal_pictures`` draws the area of the patch in both releases,
x 1,980 to 2,300 um and y 600 to 780 um (``scripts/changed_nets_picture.py``,
``reports/patch_area.png`` and ``reports/patch_area_before.png``). The
changed nets are drawn bright red, the unchanged nets that the router routed
again blue, and every other wire is dimmed to pale grey, with the nine spare
cells of the patch outlined in yellow. Release 1.2's picture, from this
run's DEF, is the one in the README. The area starts at x 1,980 um so that
the two inverters of ``spare_apb_0`` at x 1,990 um are in it. Of the 31
changed nets, 21 have wires in the area, and the ten clock leaf nets lie
outside it, at x 2,310 to 2,510 um and y 240 to 370 um. Seven of the 74
freed nets are tie nets of the patch, and so changed nets drawn red. With
``net2638`` freed and one lane net held again in round 2, 67 are drawn
blue::

   changed nets with wires in the area: 21 of 31
   unchanged nets routed again with wires in the area: 67 of 67

Layers
------

The changed nets keep the wires that serve their other pins, and five of
them are clock leaves whose wires run on Metal3 to Metal5. A route limited
to a lower layer than the wires that a net keeps is routed again from
scratch, so the range is Metal1 to Metal5. Metal2 and Metal3 near the
register file are close to full (trials below), so the upper layers also
carry the long connections. TopMetal1, TopMetal2 and their vias carry only
the supply grid and are held by the sign-off's frozen check
(``layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]``). The
configuration was read as the help defines it: a trial on release 1.0
against 1.1 with ``layers = ["Metal2"]`` failed with 2,849 changes on
Metal2 and passed with ``["TopMetal2"]``.

Mask change list
----------------

``make metal_masks`` (``scripts/mask_changes.py``) compares the merged
stream of release 1.2 with release 1.1's layer by layer, with the
hierarchical XOR of KLayout's Python, and fails if a layer outside Metal1 to
Metal5 and Via1 to Via4 differs or a cell instance other than a via is added
or removed. Run ``release_1_2``:

=========  ========  ========  ===========  ===============================
Layer      GDS       Differs   Polygons     Top-cell shapes removed / added
=========  ========  ========  ===========  ===============================
Metal1     8/0       yes       266          37 / 65
Via1       19/0      yes       229          via cells
Metal2     10/0      yes       4,092        353 / 604
Via2       29/0      yes       2,379        via cells
Metal3     30/0      yes       2,241        277 / 631
Via3       49/0      yes       466          via cells
Metal4     50/0      yes       1,405        108 / 133
Via4       66/0      yes       284          via cells
Metal5     67/0      yes       402          53 / 198
TopVia1,   125/0,    no        0
TopMetal1  126/0
all base   Activ,    no        0
layers     GatPoly,
           Cont,
           pSD,
           NWell ...
=========  ========  ========  ===========  ===============================

Nine masks change, Metal1 to Metal5 and Via1 to Via4; every base layer and
the top metals are unchanged. Via instances: 832 added and 420 removed
(Via1 78 / 41, Via2 520 / 210, Via3 117 / 118, Via4 117 / 51). The same
comparison of release 1.0's stream with release 1.1's, where the functional
ECO added cells, failed as it should, on every base layer and on the new
instances (``sg13g2_a21oi_1``, ``sg13g2_buf_4`` and fill), in 17 min 38 s.

Trials
------

All trials ran on the rebuilt release 1.1 (DEF sha256 ``e1f8826e...``),
cores 0-7.

===========  ==================================================  =========================================
Trial        Change                                              Router markers left
===========  ==================================================  =========================================
metal_t1     APB group 1, every changed net routed again,        stopped: 12 spare pins without an access
             Metal2 to Metal3                                    point (DRT-0073)
metal_t2     the same on Metal1 to Metal3                        306, "more nets than tracks" over the
                                                                 spare group
metal_t3     Metal1 to Metal4                                    173, same place
metal_t4     nets that lost a pin cut back, not routed again     191; nets with Metal5 wires were routed
                                                                 again for the Metal4 bound
metal_t5     APB group 0, Metal1 to Metal5                       4, each at a spare pin under held Metal2
metal_t6     cut-back nets held as cut; pins from cell shapes    8 to 14 over several groups
metal_t7     nets crossing the patch's spare cells freed         3, one tie net against ``_002035_``
===========  ==================================================  =========================================

In ``metal_t4`` and ``metal_t6`` the first cutting-back rules left short
stubs (a via whose upper wire was cut, a 45 nm segment inside a via landing),
which the router flagged as minimum-area markers. The rule that a piece must
join two other pieces, patches not counting, removed them.

Clock pins
----------

Release 1.1 hung its 16 new registers on existing leaves, chosen before
legalization moved the registers; five of them ended 117 to 213 um from
their leaf buffer, where the tree's sinks lie 17 um from theirs at the
median and 99 um at the 99th percentile. ``scripts/eco_metal.py`` moves every
new sink of release 1.1 that lies more than 100 um from its leaf buffer to
the nearest leaf of the same branch (the same clock gates and inversions up
to the root) that has fewer than seven sinks, if that leaf is nearer by
half. The old leaf is cut back from the pin and the new one routed to it.

``make metal_clock_sinks`` (``flow/clock_sinks.tcl``) times both releases
on their extracted wires. Arrival and slew are the worst over the slow and
fast corners, slacks in ns:

==========================  =================  =============  ===========  ==============  ==============
Register                    Leaf, 1.1 to 1.2   Arrival (ns)   Slew (ps)    Setup to/from   Hold to/from
                                                                           (slow)          (fast)
==========================  =================  =============  ===========  ==============  ==============
``pulse_amplitude_q[9]``    653 to 685         2.356, 2.351   208 to 111   1.515 / 3.043   0.453 / 0.253
``pulse_amplitude_q[10]``   649 to 683         2.334, 2.344   178 to 102   1.387 / 3.240   0.447 / 0.220
``pulse_amplitude_q[0]``    681 to 703         2.404, 2.348   194 to 124   1.433 / 0.984   0.370 / 0.256
``pulse_amplitude_q[8]``    651 to 676         2.308, 2.362   150 to 132   1.505 / 2.695   0.436 / 0.245
``pulse_amplitude_q[7]``    647 to 711         2.299, 2.344   139 to 103   1.227 / 2.466   0.429 / 0.235
==========================  =================  =============  ===========  ==============  ==============

The flow's extraction reads these slews higher than the sign-off's, which
gave 123 ps at ``pulse_amplitude_q[9]`` in release 1.1; the sign-off figure
of release 1.2 is in the release record. Arrivals move by 56 ps at most,
and every slack through the five registers stays above 0.98 ns for setup
and 0.22 ns for hold.

Not checked
-----------

* The change reaches further than the patch: 67 unchanged nets that cross
  the spare cells of the patch were routed again, because the held wires
  left some spare pins no access point. Their connectivity is unchanged,
  which the sign-off's LVS and equivalence checks judge.
* The tie filter leaves out 471 of 1,095 spare cells, those whose tie wire
  joins two of their inputs by Metal1; a later metal fix can use them only
  with its tie net routed again.
* One reader was missed by the change before it was built: the top-level
  smoke unit bench still expected 0x4752_0301, and the unit run of the first
  release build failed on it. The patch now sets it to 0x4752_0312; the
  reviewer had not seen that file, which the change did not touch.
* Clock arrival and slew of the moved pins were read from the flow's
  extraction with both corners loaded, not per corner.
* Mask data preparation and fill were not run; the fill cells are release
  1.1's and no metal fill exists in either release.
