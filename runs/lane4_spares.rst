Spare cells of the four-lane derivative
=======================================

The four-lane block gets its spare cells in the detailed placement stage.
``flow/spare_cells.tcl``, which the four-lane settings name in
``placement_additions``, adds them to the repaired database before its first
legalization. In release 1.1 a tie net held up to eight spare inputs, so the
metal-only change of release 1.2 could not take one input off its tie without
routing that tie net again (Release 1.2: the release in the ID register,
metal only, section The layout stage). In the derivative every spare input has
a tie cell and a net of its own, and the tie stands beside the input.

Units and groups
----------------

Synthesis keeps unit names on the registers alone, about 18,000 of the
157,887 cells. Each unnamed cell takes the unit of the nearest named cell that
it feeds, and a cell that feeds none takes the unit of its nearest labelled
neighbour. The four lanes then count 28,060 to 28,471 cells each. When the
labels spread through any pin from the start, the lanes counted 23,703 to
33,472, because shared logic went to whichever lane reached it first. The pulse list
channels are units of their own, since only their group's cells may stand in
them.

A unit gets 1% of its cells in whole groups of 15 (the mix of release 1.1)
and one group at least. The count is rounded, so the share lies between
0.90% and 1.13% in the units with more than one group, and a unit of under
2,250 cells gets one group. Every ``u_*`` instance counts, also the twelve
reset synchronizers of 2 to 10 cells, which take 12 groups (180 cells, 384
ties, 5,182 um2). Every input is tied low, so the spare flop sits in reset
with its clock low, and no spare cell is in a scan chain.

The unit's cells are ordered in a serpentine over bands, and each group
starts at the middle cell of its share of that order. Each gate and the ties
of its inputs, half on either side, take the free span nearest that cell in
the rows of the global placement, with a site of padding on either side of
every cell. The spare cells are placed FIRM, so legalization places the
other cells round them, and the padding keeps those cells a site away. The
tree and global route stages set the same padding. Gates and ties are
``dont_touch``, and so are the tie nets. The flops are not, because a
``dont_touch`` flop stops the tree builder.

Run ``spares_r1`` is the detailed placement stage on the four-lane
``repair.odb`` with three threads. Run ``spares_base`` is the same stage on
the same database without the spare cells::

   spare cells: 1830 in 122 groups over 30 units (1.16% of 157887 cells), 3904 tie cells; 0 cells of no unit

Where a row holds several units, it lists each unit's cells, and the
groups, spare cells and ties of each one.

======================================  ========  ======  ===========  =====
Unit                                    Cells     Groups  Spare cells  Ties
======================================  ========  ======  ===========  =====
lanes 0 to 3 (``u_cluster.g_lane[N]``)  28,130    19      285          608
                                        28,060
                                        28,416
                                        28,471
cluster engine (``u_cluster``)          12,763    9       135          288
bracket decoder                         11,623    8       120          256
signature builder                       4,991     3       45           96
pulse list                              3,343     2       30           64
envelope                                2,870     2       30           64
reply output                            2,651     2       30           64
APB                                     1,899     1       15           32
counters                                967       1       15           32
event pipeline                          717       1       15           32
sample ingest                           419       1       15           32
attribute                               404       1       15           32
channels 0, 1 and 2                     711       1       15           32
                                        714
                                        687
reset synchronizers (12)                2 to 10   1       15           32
======================================  ========  ======  ===========  =====

The lanes' groups lie where the lanes' cells do, and every lane band has
groups (lane 0: 20, lane 1: 30, lane 2: 49, lane 3: 29, counted at each
group's centre; the lane 3 band lies inside lane 2's). The lanes' named
cells reach past their bands too, for example 1,056 of lane 2's 2,284. All
47 cells of each channel's group lie inside the channel's box and are
members of its group.

Results
-------

``scripts/check_spares.py`` on the placed DEF of ``spares_r1``::

   spare cells 1830, inputs 3904, spare tie cells 3904 (0 driving no spare input)
   space between a spare cell and its ties (um): median 0.96, largest 3.84
   SPARES PASS

``tests/spares/run.sh`` passes that DEF. It fails copies in which one spare
input joins another spare input's tie net (2 cells), one input is left open (1
cell), no cell is named as a spare, or a connection is garbled.

==========================================  ===============  ===============
Stage figure                                ``spares_base``  ``spares_r1``
==========================================  ===============  ===============
spare cells, ties                           0, 0             1,830, 3,904
spare and tie area (um2)                    0                52,683
cell area by ``check_floorplan.py`` (um2)   2,345,157        2,394,251
utilization against 62%                     61.3%            62.3%
first legalization, total displacement      439,297 um       446,035 um
first legalization, largest displacement    692.2 um         692.2 um
legalized wire length                       13,686,970 um    13,712,341 um
``check_placement``                         no faults        no faults
setup WNS, TNS at placement (ns)            +0.010, 0.000    +0.312, 0.000
hold worst at placement (ns)                +0.087           +0.087
stage wall time                             27.6 s           32.8 s
after the clock tree: setup WNS, TNS (ns)   -0.392, -2.376   -0.084, -0.168
after the clock tree: hold worst (ns)       +0.097           +0.099
==========================================  ===============  ===============

The input database reads +0.354 ns setup and +0.087 ns hold with the same
placement estimate. The setup difference between the two runs comes from the
setup repair after the first legalization. In ``spares_base`` it was taken
back, and in ``spares_r1`` it was kept::

   spares_base: [INFO RSZ-9930] The repair is taken back (WNS -0.307, TNS -1.8, area +0.3%): timed in full, it ended worse than it began.

Trial versions of the script that placed or labelled the spare cells
differently (runs not kept) ended the stage at +0.031, +0.095 and +0.414 ns,
so the difference is the repair's and not a gain from the spare cells. The
spare script itself takes 1.2 s.

The tree stage (``flow/cts.tcl``) ran after both runs. It built the tree with
the spare flops free, and left every spare cell where it stood and
``check_spares.py`` passing. Before the tree stage set the padding, 381 spare
cells had a tree or repair cell abutting them after the tree; with it, none
had.

Not checked
-----------

* Routing, antennas, the finish stage and sign-off did not run on the spare
  cells. No metal-only change was tried on them.
* The global route stage's padding did not run.
* The spare and tie area, 52,683 um2, is over the 34,000 um2 that the
  four-lane settings allowed for spare cells when the core was sized. The
  check of the floorplan still passes at 62.3% against 62%.
* ``make lane4_check_spares`` and ``lane4_check_spares_test`` need the
  four-lane placement and are not part of ``make ci``.
* The check counts spare cells by their names (``spare_<unit>_<n>_<kind>_<m>``)
  and takes its tie cells from the LEF, as the cells with no input and one
  output. A spare input that a later change wires into the logic also counts
  as one that cannot be freed.

In the flow
-----------

After these runs, units of under 100 cells (the reset synchronizers and
repeaters) get no group, since one group is many times their size. In run
``lane4_r1`` (``runs/lane4_first_pass.rst``) the stage added 1,590 spare
cells in 106 groups (1.03% of 154,289 cells) and 3,392 ties, and the spare
cells went through the tree, routing, finish and sign-off stages. On the
placed DEF of that run ``check_spares.py`` counts 0 inputs that cannot be
freed alone, every tie 0.96 um from its input at the median and 3.84 um at
most. ``make lane4_check_spares`` and ``lane4_check_spares_test`` are part
of ``make ci``. No metal-only change has been tried on them.
