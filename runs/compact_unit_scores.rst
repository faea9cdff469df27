Lane results in the cluster engine unit testbench
=================================================

Sign-off's mutation run on the compact level left the mutant
``log2_table.sv:9: u_cluster.g_lane[1].u_lane.u_table.step[4] stuck at 1``,
which sits in the one logarithm table that a compact lane shares between
L(\|c'\|^2) and L(P) (Area-recovered lanes, in the specification). An error
of a few LSB in a score seldom changes a decision, so the top-level testbench,
which sees only the ports, does not catch it. The cluster engine unit
testbench now compares every lane's stage 10 results with the reference model
as well as the decisions.

The check
---------

``tests/unit/golden_lanes.py`` replays each vector file of
``model/tests/golden_cluster.py`` through the model's own slots
(``grs_model.assignment.Slots``) in the cycles of the testbench: the issue
cycles of the vector file, the decision 48 cycles later and the aging ticks.
Each window applies the pending move or claim with the model's ``move`` and
``claim`` and compares every slot with its ``compare``, which forms Re z,
Im z, P, \|c'\|^2, Q, the match, the score L(P) - L(\|c'\|^2) and the
quadrant. For each lane and each slot k, the expected best and second are the
first two of the model's ``ranking`` over the lane's slots 0 to k, so a tie
goes to the lower slot as in the lane. The script also compares the model's
decisions with those of the vector file and stops with an error on the first
difference.

The testbench reads the lane results with ``+lanes=`` and compares the lane
outputs inside ``cluster_engine`` (``lane_best_valid`` to
``lane_second_slot``) in window cycles 19, 27, 35 and 43, one cycle after
stage 10 of each slot loads. Four-lane and compact RTL keep these lane ports,
so the same testbench runs on the tree and on both copies.

==================  ==================================================
Compared            When
==================  ==================================================
best valid          after each slot, every lane
best score, slot    while best is valid
and quadrant
second valid        after each slot, every lane
second score        while second is valid
and slot
==================  ==================================================

A lane result with an unknown bit counts as wrong. A run also fails unless it
compared exactly 4 x lanes x pulses results.

A new case, ``boundary``, takes the pulses of the random case and, before
each window, sets the pulse's fraction from the model's state so that one
valid slot, picked at random, lies on its match threshold: T is
floor(P 2^16 / (\|s\|^2 \|c'\|^2)), or one more, at most 0xFFFF. That slot
then matches by less than \|s\|^2 \|c'\|^2 in Q, or misses by at most that,
so an error in the upper bits of Q changes its match. Its vectors are written
by ``golden_lanes.py --boundary`` with the decisions of ``golden_cluster.py``.
The boundary case gives 2,210 to 4,917 slot matches in 600 windows, against
80 to 3,894 in the other cases.

The default set of ``tests/unit/run_cluster_engine.sh`` is 2, 4 and 5 lanes,
cases ``random``, ``extremes``, ``claims`` and ``boundary``, seeds 1 and 2,
600 pulses, in Verilator and the four-state simulator: 48 runs and 422,400
lane results. Verilator now builds with ``-j 1``, as in the other unit
testbenches.

Results
-------

The sources are those of commit ``c586cfc``: the tree, and the copies of
``make lane4_source`` and ``make compact_source``. Every run was on one core.

=======================  ===========  ==============  =========  ==========
Source                   Runs passed  Lane results    Wrong      Wall time
=======================  ===========  ==============  =========  ==========
tree (release RTL)       48 of 48     422,400         0          76 s
four-lane copy           48 of 48     422,400         0          77 s
compact copy             48 of 48     422,400         0          71 s
=======================  ===========  ==============  =========  ==========

Three Verilator builds take 49 s of the compact run. ``make lane4_units`` and
``make compact_units`` passed in full (48 and 74 runs each) in 3 min 24 s and
3 min 16 s, with a peak of 298 MB.

Mutants
-------

Each mutant was applied to its own copy of the compact source in the build
folder by an edit of ``rtl/comparator_lane.sv`` and run through the default
set. Sign-off's mutant was made by taking the shared table's ``step`` through
``table_step_raw | 7'b001_0000`` when ``LANE_INDEX == 1``, and in a second
copy in every lane.

==================  ====================================  ===========  ==========  ==============
Mutant              Change                                Runs failed  Wrong lane  Runs with a
                                                                       results     wrong decision
==================  ====================================  ===========  ==========  ==============
table_step4_lane1   ``step[4]`` of lane 1's table         48 of 48     23,878      4
                    stuck at 1
table_step4_all     the same in every lane                48 of 48     85,090      14
round_tie_up        interpolation ties rounded up,        24 of 48     158         0
                    ``round_up = interpolation[11]``
product_low_bit0    bit 0 of ``stage8_product_low_q``     2 of 48      6           0
                    stuck at 0
move_round_half_up  centroid move rounded half up         42 of 48     88,348      14
                    (``+ 20'sd4``)
threshold_bit40     bit 40 of ``stage6_threshold_q``      48 of 48     115,024     48
                    stuck at 0
threshold_bit52     bit 52 of ``stage6_threshold_q``      48 of 48     119,708     48
                    stuck at 0
q_read_bit48        bit 48 of Q stuck at 0 where stage 7  28 of 48     58,856      26
                    reads it
q_read_bit40        bit 40, the same                      8 of 48      1,506       4
q_read_bit32        bit 32, the same                      0 of 48      0           0
==================  ====================================  ===========  ==========  ==============

Every mutant but ``q_read_bit32`` makes the script exit 1. Sign-off's mutant
fails every run. The first wrong result of ``random`` seed 1 at four lanes,
in Verilator::

   FAIL cycle 547: pulse 9 lane 1 after slot 1: best 1 96659 slot 1 quadrant 3, second 0 0 slot 0,
        expected best 1 96650 slot 1 quadrant 3, second 0 0 slot 0
   41327 passed, 143 failed, 143 of 9600 lane results wrong

Of its 23,878 wrong results, 23,526 are in lane 1. The rest are in lanes 0 and
3 after a decision has moved a centroid elsewhere. The decision checks alone
see it in 4 runs (``random`` seed 2 at four lanes and ``extremes`` seed 1 at
five, in both simulators), with 10 wrong decisions. ``round_tie_up`` and
``product_low_bit0`` change no decision in any run and are seen only through
the scores. ``product_low_bit0`` fails only ``extremes`` seed 2 at five lanes,
with 3 wrong results in each simulator. ``q_read_bit40`` fails only boundary
runs. The two stuck bits of ``stage6_threshold_q`` also reach the later passes
of Q, which read the register, so they are large errors.

Not checked
-----------

* Q is seen only through the match. A Q bit below about 2^40 changes no match
  in the default set (``q_read_bit32`` survives), and P is seen only through
  the match and L(P).
* Rounding ties of L(x) are rare. Of 70,992 logarithms that reach a compared
  score in the 24 vector files of the default set, 67 are exact ties, so ``round_tie_up`` is seen in
  half of the runs and ``product_low_bit0`` in two.
* The score of a slot that is third or fourth in its lane when it leaves
  stage 10 never reaches a lane port and is not compared.
* Scores, slots and the quadrant while their valid bit is low, and lane
  outputs in the cycles between the four compared ones.
* Lane counts other than 2, 4 and 5, scan, and a reset inside a window. The
  compact lockstep compares the compact lanes with the four-lane lanes under
  resets.
* The mutants were not run through sign-off, and the top-level testbench was
  not run on them. Sign-off's mutation run uses the top-level testbench, so it
  will still list ``step[4]`` of lane 1 as surviving there.
