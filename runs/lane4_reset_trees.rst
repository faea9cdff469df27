Four-lane reset trees
=====================

In run ``lane4_r1`` 12 of the 17 unit reset repeaters reached their pins
through more buffers in series than the bound of
``scripts/check_reset_trees.py`` (the levels that a tree of fanout 8 needs
for the pin count, plus one). The ingest's 59 reset pins sat behind 40
buffers, 19 in series, and the issue and assignment unit's 228 pins behind
69, 17 in series.

Cause
-----

The ingest's pins are spread over 2 mm for a reason that stands. 48 of them
are the time stamp registers ``now_q`` and ``sample_ts_q``, placed in the
east at x 2,355 to 2,628 um beside the registers of the bracket decoder,
counters and envelope detector that read them. Nine beat registers stand in
the west at x 565 to 627 um by the sample inputs, and ``align_error_q`` at
x 1,970 um. The registers follow their data, so the tree has to reach them.

The strings come from repair. The placement stage moved each repeater to the
middle of its pins and took out its buffers, and ``repair_design`` then
buffered the long reset net again. Repair judges a net ahead of set or reset
pins by the glitch that switching neighbours could put on it (RSZ-9970), and
cuts such nets short, about every 100 to 200 um. Each later stage (tree,
global route, ECO) found the weak buffers of the stage before too slow or
too exposed and put another buffer right behind them instead of resizing
them. The routed ingest tree of ``lane4_r1`` shows both: a buffer every 90 to
120 um westward from the repeater at x 1,604 um, and pairs such as
``sg13g2_buf_1`` at x 1,346 um followed by ``sg13g2_buf_4`` at x 1,348 um.

Attempts
--------

Each attempt ran the layout from detailed placement on a copy of the build
of ``lane4_r1``, 8 threads on cores 0-7, and counted the trees with
``flow/reset_report.tcl``.

=====  ==============================================  =======================================
Trial  Change                                          Result
=====  ==============================================  =======================================
1      tree built by place (groups of equal count,     detailed placement: 13 of 17 over the
       a buffer at each median), left to repair        bound, ingest 18 against 3; repair put
                                                       506 buffers in 350 nets, 82 for glitch
2      groups split at the widest gap, tree nets       14 of 17 over, ingest 27 against 3;
       at double spacing                               the placement estimate does not read
                                                       the rule
3      as 2, tree cells and nets held with             all 17 within the bound, routed; setup
       dont_touch                                      +0.188 ns, hold +0.092 ns; the router
                                                       stopped on two rings of wire in its
                                                       marker hook, which paired their names
                                                       wrongly (mended)
4      as 3, tree nets also at double width            all 17 within the bound, routed setup
                                                       +0.203 ns, hold +0.089 ns, no pin over
                                                       a limit
=====  ==============================================  =======================================

Trial 4 is the change kept (``flow/reset_repeaters.tcl``, Resets of the
four-lane derivative's specification). Before that run the specification
took the repeater spacing from the slow corner's slew limit: 2,500 um for
``sg13g2_buf_4`` and 2,600 um for ``sg13g2_buf_8`` and ``sg13g2_buf_16``
against 2.006 ns (``make lane4_reset_spacing``). Every reach is under
1,400 um, so the bound keeps no term for distance, and the check now fails a
pin beyond 2,500 um.

Result
------

Run ``lane4_r2`` built release 2.0 from its floorplan with the kept change
and the tree stage's setup repair of ``runs/lane4_stage_balance.rst``.
``make lane4_reset_trees`` printed ``reset trees PASS: 17 repeaters``.
Recovery and removal are read routed on the corner extractions; insertion is
the latest rise at a reset pin after the multiplexer's output, slow corner.

=======================  ====  ===============  ===============  ===============  ===============  ===============
Repeater                 Pins  Buffers          Depth (bound)    Insertion (ns)   Recovery (ns)    Removal (ns)
                               r1 / r2          r1 / r2          r1 / r2          r1 / r2          r1 / r2
=======================  ====  ===============  ===============  ===============  ===============  ===============
command, channel 0       10    1 / 5            1 / 3 (3)        0.341 / 0.467    4.688 / 4.666    0.291 / 0.393
command, channel 1       10    1 / 4            1 / 3 (3)        0.350 / 0.459    4.694 / 4.701    0.287 / 0.400
command, channel 2       10    1 / 4            1 / 3 (3)        0.307 / 0.445    4.723 / 4.776    0.322 / 0.393
lane 0                   11    23 / 5           12 / 3 (3)       2.285 / 0.981    2.704 / 4.115    0.397 / 0.482
lane 1                   11    9 / 5            6 / 3 (3)        0.893 / 0.624    4.263 / 4.390    0.383 / 0.398
lane 2                   11    11 / 5           6 / 3 (3)        1.331 / 0.699    1.332 / 1.523    1.341 / 1.383
lane 3                   11    7 / 4            5 / 3 (3)        0.784 / 0.590    4.395 / 4.474    0.235 / 0.426
attribute                22    10 / 6           4 / 3 (3)        1.093 / 0.596    3.924 / 4.471    0.306 / 0.393
bracket                  325   80 / 57          8 / 4 (4)        1.675 / 0.816    2.584 / 2.276    0.325 / 0.435
issue and assignment     228   69 / 37          17 / 4 (4)       3.047 / 0.819    2.185 / 4.267    0.690 / 0.505
counters                 256   44 / 39          4 / 4 (4)        1.062 / 0.674    4.033 / 4.413    0.459 / 0.391
envelope                 138   63 / 27          16 / 4 (4)       3.087 / 1.526    2.043 / 3.511    0.437 / 0.546
ingest                   59    40 / 10          19 / 3 (3)       3.918 / 1.627    1.167 / 3.310    0.593 / 0.446
pulse list               109   30 / 24          6 / 4 (4)        1.309 / 0.736    3.690 / 4.363    0.313 / 0.417
registers                152   42 / 27          10 / 4 (4)       1.664 / 0.797    3.368 / 4.291    0.493 / 0.462
reply                    10    2 / 4            1 / 3 (3)        0.341 / 0.472    4.765 / 4.709    0.278 / 0.391
signature                6     18 / 3           9 / 2 (2)        1.613 / 0.631    3.558 / 4.544    0.671 / 0.396
=======================  ====  ===============  ===============  ===============  ===============  ===============

The ``lane4_r1`` column is the report of the new ``flow/reset_report.tcl``
read on the routed database of ``lane4_r1``. The trees use 266 buffers
against 451. The three command repeaters and the reply repeater now have a
buffer beside the multiplexer and a level of leaves, one level more than
before and within the bound. Recovery worsens at the bracket (2.584 to
2.276 ns) and at the command repeater of channel 0, and removal at the
issue and assignment unit, ingest, counters and registers, all by under
0.31 ns, with at least 1.5 ns of recovery and 0.39 ns of removal left.

Open
----

Repair still estimates that switching neighbours could move some tree nets
by up to 0.77 of the supply: 10 to 13 nets in the placement and tree stages
of ``lane4_r2``, 6 to 7 at global route and 6 in the ECO stage, the worst
``reset_tree_u_ingest_reset_0_1_net`` (RSZ-9971). The nets are held, so
repair only reports them. Its own cure is the string of buffers that the
bound forbids. The tree nets are routed at double width and spacing, which
the estimate does not read. Sign-off has no noise check, so no figure at
sign-off covers this, and no own check stands in for one.
