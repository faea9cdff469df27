Floorplan plan in Python
========================

The outline, the memory places and orientations, the exclusive channel
regions with their member cells, the halos and the Metal1 lining of each
memory's pin edge, the event bus pin places, the edge ranges of the other pin
groups and the region boxes of the density report were computed in the Tcl
stages. They are now computed by ``scripts/floorplan_plan.py``, which reads
the synthesized netlist, the memories' LEF and Liberty views and
``flow/settings.tcl``, and writes one plan file a stage under
``build/flow/plan`` (``make plan``). The floorplan, macro, pin and detailed
placement stages read their file and apply it with ``initialize_floorplan``,
``place_macro``, the odb region, group, box and obstruction calls,
``place_pin`` and ``set_io_pin_constraint``. The pin placer still places the
ranged pin groups, and ``cut_rows`` still cuts the rows. Every plan file is an
input of the content stamp of the stage that reads it.

Equal results need the same doubles and the same order of creation, so the
script keeps the stages' order of operations and reads lengths back from
whole database units as the stages did. Three facts of the database had to
be followed, each found by dumping the release databases:

* Instances are held sorted by name, and each net lists its pins by instance
  and pin name in falling order. The channel groups keep the order in which
  their members were added, so the members are listed in that order.
* Tcl's ``round()`` rounds half away from zero, and so do the database's
  micrometre conversions. The script uses the same rule throughout.
* The memories' ``A_CLK`` and ``A_BIST_CLK`` pins are ``USE SIGNAL`` in the
  LEF, but the database takes them as clock pins from the Liberty, so the pin
  edge lining had no gap at them. The first plan gave them a gap and had 3,378
  blockages where the release has 3,358. The script now reads the clock pins
  from the Liberty and gives the same lining.

Comparison
----------

The released netlist (the release 1.0 synthesis folder with its
``synth.sum``) was copied into ``build/synth`` and the stages were run in this
worktree on cores 8 to 14::

   make pins CPUS=8-14 THREADS=8
   make compare_stages REFERENCE=<release 1.0 build> \
        COMPARE_STAGES="floorplan macros pins detail_place" CPUS=8-14 THREADS=8
   make detail_place CPUS=8-14 THREADS=8
   cmp build/flow/placed.def <release 1.0 build>/flow/placed.def
   make finish CPUS=8-14 THREADS=8
   sha256sum build/flow/final.def <release 1.0 build>/flow/final.def

The router runs seven threads on seven cores whatever ``-threads`` asks for,
where release 1.0 ran eight on cores 0 to 7. The unchanged Tcl stages were
run the same way first, and their floorplan, macro, pin and placed results
were byte-identical to the release's, so the thread count does not move
these stages.

==============================================  ===========================
Result against release 1.0                      Python plan
==============================================  ===========================
floorplan DEF (die, rows, tracks)               same
macros DEF (places, halos, blockages, regions,  same
groups with member order)
pins DEF (name, layer, shape, place)            same
detail_place DEF, ``placed.def``                same (``cmp``)
region boxes of ``regions.rpt``                 same to the last bit
``reports/regions.rpt``                         same
``final.def``                                   same (sha256)
stage databases floorplan to final (``.odb``)   same (``cmp``)
==============================================  ===========================

The region boxes were compared as 17-digit numbers against the boxes that
the earlier ``flow/regions.tcl`` computes from the release's
``detail_place.odb``. ``regions.tcl`` makes no database region; the channel
regions and groups come from the macro stage and are in every DEF above.

Both ``final.def`` files have the sha256 sum
``9ae72af8667e84e1ebba94e1a997bacfd2ab28edb59d5a1511f4aa2f5eb2afe2``.
The finished layout reads as the release's: worst setup slack +0.007 ns and
hold +0.103 ns on the flow's extraction, global route overflow 1,509 tracks,
0 router markers, and 1,998,900 um2 of standard cells (the finish stage's
design area of 2,780,300 um2, rounded, less 781,400 um2 of memories). The
release row's 1,998,899 um2 is the same layout.

Times
-----

=====================================  ===========  ======================
Step                                   Wall time    Release 1.0, cores 0-7
=====================================  ===========  ======================
plan script                            5.3 s        \-
floorplan, macros, pins                3.7 s        2.9 s
``make pins``, plan and three stages   9.7 s        \-
scan to detail_place                   1 min 31 s   57 s
clock tree to finish                   13 min 23 s  8 min 37 s
=====================================  ===========  ======================

``make compare_stages`` took 5.3 s for four stages, and
``make compare_stages_test`` shows it failing on a macro database given as
the reference floorplan::

   differs  floorplan: build/flow/compare/floorplan.def build/flow/compare/floorplan_reference.def differ: byte 153, line 7

Not compared
------------

The GDS, pictures, supply drop, hand-off views, stage balance, equivalence
and sign-off were not run on this build. ``make check_floorplan`` and
``make check_floorplan_test`` were run on the placed DEF and passed. The plan
was checked on the released netlist only.
