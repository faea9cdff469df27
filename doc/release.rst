Releases
========

Release 2.3
-----------

Release 2.3 is ``garble_resolver_4lane`` with the RTL repairs of
``derivative/repairs.patch``: those of releases 2.1 and 2.2, and a bracket
decoder that keeps the code fields of the last 68 decoded entries in
registers and reads a bracket's code positions from them when the bracket
opens, so that the bracket settles as the specification's rule and the take
bound give (``runs/decoder_history.rst``). On the decoder's lag testbench a
bracket with 66 entries between F1 and F2 leaves 24 to 25 cycles after F2's
decision, against 136 to 143 in release 2.2, and four such brackets settling
together leave 24 to 27 cycles after the fourth decision with none lost. The
ID register reads 0x4752_0423. The level was laid out anew with release
2.0's outline, SRAM places and pin offsets (``runs/release_2_3_layout.rst``).
Its layout of record is run ``lane4_r13``, routed DEF sha256
``7cd4f54aa345b6db445531d766b20ed4c33d1d73066c87797b1ac38f9a23ce93``.

The sign-off run of run ``lane4_r13`` with ``--record``
(``runs/lane4_r13_signoff.txt``) printed::

   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.446 ns at the slow corner, hold +0.098 ns at the fast corner,
2,649,019 um2 of standard cells, 109.0 mW on the workload and 8.94 m of wire.
Its routed netlist is proved equal to the RTL, 3,590 compare points with none
open (``make lane4_equivalence``), and its own checks printed ``OWN CHECKS
PASS: 11 checks``, with the routed utilization of 67.20% reported as listed
(``garble_resolver_4lane_outline_utilization`` in ``signoff/pending``).
The release bars, run on the same build from the checkout beside the lock
(``signoff run signoff/garble_resolver_4lane.toml --release``,
``runs/lane4_r13_bars.txt``), printed::

   SIGNOFF PASS garble_resolver_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock, goals and record checks passed there.

One ``make -j3 signoff`` on a clean clone of commit ``c53a314`` with an
empty ``build/`` (run ``release_2_3``, 145 min 2 s, started 13:38 UTC on
2026-12-26) rebuilt releases 1.0 to 1.2 and held their routed DEFs to their
hashes, built release 2.3 and the compact level from synthesis to GDS with
all their checks and proofs, and ran the sign-off command on each level in
turn (``runs/release_2_3_signoff.txt``)::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN garble_resolver_compact (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Release 2.3's routed DEF in the clone is that of run ``lane4_r13`` and the
compact level's that of run ``compact_r21``. The compact level's verdict is
OPEN for its cell-area goal alone, so ``scripts/signoff_levels.sh`` and the
make ended in an error, as they do for any verdict but PASS.

Release 2.2
-----------

Release 2.2, at commit ``ffeb56f``, is ``garble_resolver_4lane`` with the RTL repairs of
``derivative/repairs.patch``: those of release 2.1, and a bracket decoder
that locates each pulse's framing window by a binary search over the ring
before the pulse is decided, so that its framing search reads at most four
entries however far back the window lies (``runs/decoder_lag.rst``). On the
decoder's lag testbench, a pulse whose F1 lay 58 entries beyond the window
pointer was taken 14 cycles after its decision, against 74 in release 2.1. The ID register reads 0x4752_0422. The patch also takes 146 registers
with constant upper bits or copies off the decoder. The level was laid out
anew with release 2.0's outline, SRAM places and pin offsets
(``runs/release_2_2_layout.rst``). Its layout of record is run ``lane4_r8``,
routed DEF sha256
``73180350f68f465074cd21e3d561a32ec1f76e11901f7f11aacfe87c1945a1a0``.

The sign-off run of run ``lane4_r8`` with ``--record``
(``runs/lane4_r8_signoff.txt``) printed::

   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.262 ns at the slow corner, hold +0.084 ns at the fast corner,
2,496,798 um2 of standard cells, 98.7 mW on the workload and 8.78 m of wire.
Its routed netlist is proved equal to the RTL, 3,590 compare points with none
open (``make lane4_equivalence``), and its own checks printed ``OWN CHECKS
PASS: 11 checks``. The release bars, run on the
same build from the checkout beside the lock
(``signoff run signoff/garble_resolver_4lane.toml --release``,
``runs/lane4_r8_bars.txt``), printed::

   SIGNOFF PASS garble_resolver_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check and the record check passed there.

One ``make -j3 signoff`` on a clean clone of commit ``43e93b5`` with an
empty ``build/`` (run ``release_2_2``, 141 min 15 s, started 06:08 UTC on
2026-12-26) rebuilt releases 1.0 to 1.2 and held their routed DEFs to their
hashes, built release 2.2 and the compact level from synthesis to GDS with
all their checks and proofs, and ran the sign-off command on each level in
turn (``runs/release_2_2_signoff.txt``)::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS garble_resolver_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 2.2's routed DEF in the clone is that of run ``lane4_r8``, sha256
``73180350...``, and the compact level's that of run ``compact_r14``,
``2ff52860...``. The compact level's record check passed against the figures
of run ``compact_r11`` that the clone held, and its sign-off comes from this
run alone (setup +0.387 ns, hold +0.098 ns, 2,055,193 um2 of standard cells
against at most 2,100,000, 96.6 mW).

In a lagging queue, a bracket with entries between F1 and F2 still waits
after its opening for the decoder to read them, so its reply can come later
than the take bound and the port give (136 to 143 cycles after F2's decision
on the lag testbench, against 44). ``signoff/pending`` lists this at both
levels. Release 2.1's ECO stage setting that resized ``rebuffer2097`` of run
``compact_r11`` stays in commit ``58db67a``; the compact level's new layout
no longer needs it.

The three-lane releases keep the faults and are not to be integrated.

Release 2.1
-----------

Release 2.1, at commit ``58db67a``, is ``garble_resolver_4lane`` with the RTL repairs of
``derivative/repairs.patch`` (``runs/repairs.rst``): the bracket decoder takes
every decided pulse within 32 cycles of its decision, STATUS bit 0 and
counter reads are right from the first ``pclk`` cycle after ``presetn``
alone, and ``presetn`` leaves the configuration transfer registers alone. It
is built as release 2.0 is, with that patch applied after
``derivative/lanes.patch``, and laid out anew with release 2.0's outline,
SRAM places and pin offsets (``runs/release_2_1_layout.rst``). Its layout
of record is run ``lane4_r6``, routed DEF sha256
``c43450d8326b904386ff9ea2e299252f4e122a25637ba700311acd113eef27c7``. Its ID
register reads 0x4752_0420, as release 2.0's does, because the top-level
testbench checks that value.

The sign-off run of run ``lane4_r6`` with ``--record``
(``runs/lane4_r6_signoff.txt``) printed::

   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.258 ns at the slow corner, hold +0.092 ns at the fast corner,
2,495,665 um2 of standard cells, 100.3 mW on the workload and 8.68 m of wire.
Its routed netlist is proved equal to the RTL, with every compare point
decided (``make lane4_equivalence``), and its own checks printed ``OWN CHECKS
PASS: 11 checks``. The release bars, run on the
same build from the checkout beside the lock
(``signoff run signoff/garble_resolver_4lane.toml --release``,
``runs/release_2_1_bars.txt``), printed::

   SIGNOFF PASS garble_resolver_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check and the record check passed there.

One ``make -j3 signoff`` on a clean clone of commit ``a607cc4`` with an
empty ``build/`` (run ``release_2_1``, 135 min 44 s, started 23:11 UTC on
2026-12-25) rebuilt releases 1.0 to 1.2 and held their routed DEFs to their
hashes, built release 2.1 and the compact level from synthesis to GDS with
all their checks and proofs, and ran the sign-off command on each level in
turn (``runs/release_2_1_signoff.txt``)::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS garble_resolver_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 2.1's routed DEF in the clone is that of run ``lane4_r6``, sha256
``c43450d8...``, and the compact level's that of run ``compact_r11``,
``768e0c0a...``. The record checks passed at every level, the compact
level's against the figures of run ``compact_r7`` that the clone held.

The reset tree builder of the layout flow now leaves a reset pin that reads
the reset through an odd number of inverters on its inverter
(``runs/level_equivalence.rst``, Cause in the layout). Release 2.1's RTL has
no such pin, and its flow with that change gives the same routed DEF, sha256
``c43450d8...``, as run ``lane4_r6``. The compact level's gives that of run
``compact_r11``, sha256 ``768e0c0a...``.

The three-lane releases keep the three faults and are not to be integrated.

Release 2.0
-----------

Release 2.0 is ``garble_resolver_4lane``, the block with four comparator
lanes, at commit ``c1490c4``. Its function is that of release 1.2, and its ID
register reads 0x4752_0420 (the interface document, Release identification).
It is built from a copy of the tree in ``build/lane4/src`` with
``eco/amp_mismatch.patch``, ``eco/release_id.patch``,
``derivative/lanes.patch`` and ``derivative/bench.patch`` applied, by the
``lane4_*`` targets of ``flow/derivative.mk`` with ``flow/settings_4lane.tcl``
(``doc/derivative.rst``). Its layout of record is run ``lane4_r2``: the
outline and RTL frozen with run ``lane4_r1``, the reset trees of
``runs/lane4_reset_trees.rst`` and the tree stage's setup repair of
``runs/lane4_stage_balance.rst``.

Release 2.0 was built by one ``make -j3 signoff`` on a clean clone of
``c1490c4`` with an empty ``build/`` (run ``release_2_0``, the layout tools on
cores 0-14 with 8 threads, started 22:18 UTC on 2026-12-24). The run built
release 2.0 from synthesis to GDS with its pictures, floorplan, spare cell,
stage balance, reset tree and own checks, its feed points and its views with
their check. It rebuilt releases 1.0 and 1.1 and held their routed DEFs to
their hashes (``final.def: OK``), rebuilt release 1.2 by its metal-only ECO
and held its routed DEF to ``eco/release_1_2.sha256`` (``final.def: OK``),
and ran release 1.2's checks as before. It then ran the sign-off command on
``garble_resolver`` and on ``garble_resolver_4lane``, one after the other.
The build took 50 minutes and the run 102 min 31 s in all, with a dry run
of continuous integration on the same machine for most of it.

Release 2.0's routed DEF in the clone has sha256
``d02d581065c32f9e4d222f5cbe91805fefa7626bb50a95498a559b435a365606``, the
same as run ``lane4_r2``, and release 1.2's has the sha256 of its release,
``0224cdb1...``.

Verdicts of ``release_2_0``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both levels' own checks printed ``OWN CHECKS PASS: 11 checks``. The lock
check had no lock folder beside the clone. The record check passed all 17
figures of ``runs/signoff.csv`` at both levels, those of release 2.0 having
been written by ``signoff run --record`` on run ``lane4_r2``
(``runs/lane4_r2_signoff.txt``). The lines of the run are in
``runs/release_2_0_signoff.txt``. The release bars were run on the build of run ``lane4_r2``, whose routed
DEF is the same, from the checkout beside the lock
(``signoff run signoff/garble_resolver_4lane.toml --release``, run
``release_2_0_bars``, ``runs/release_2_0_bars.txt``)::

   SIGNOFF PASS garble_resolver_4lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed there, and so did the record check.

Main figures of release 2.0 at sign-off:

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack, slow corner          +0.251 ns (shift +17.408 ns)
hold slack, fast corner           +0.084 ns at ``event_in[96]`` (slow +0.153 ns)
recovery, removal                 +1.190 ns, +0.156 ns
output setup, output hold         +0.643 ns (``reply_tdata[42]``), +0.203 ns
port skew                         0.090 ns ``clk``, 0.013 ns ``pclk``
clock pin slew                    80.4 ps at the typical corner (limit 150)
power on the workload, typical    98.3 mW
IR drop                           0.174% VDD (2.09 mV), 0.124% VSS
wire                              8.75 m
cells                             169,223 routed without fill, 2,462,603 um2,
                                  63.6% with the SRAMs
coverage                          99.3% lines, 98.3% branches
mutants                           29 of 30, 19 of 20 control
================================  ==============================================

Steps of ``make signoff`` for release 2.0 before the sign-off command:

==============================  ======================================================
Step                            Result
==============================  ======================================================
flow                            setup +0.317 ns placed, +0.430 ns after the tree,
                                +0.176 ns routed, hold +0.091 ns, 0 overflow, 0
                                router markers, 0 antenna nets
lane stage balance              0.366 ns placed, 0.318 ns after the tree, 0.478 ns
                                routed
reset trees                     17 of 17 within their bound, deepest 4 against 4
spare cells                     1,590 in 106 groups, 0 inputs that cannot be freed
                                alone
floorplan, outline              pass; 63.6% routed, SRAM clock lead 0.922 to
                                1.120 ns slow, 0.380 to 0.477 ns fast
own checks                      OWN CHECKS PASS, 11 checks
hand-off views and check        functional and shift views at three corners; no
                                port reads more slack at the top than flat (input
                                hold up to 312 ps pessimistic at slow)
pin order, power feed points    equal to ``doc/pin_order_4lane.csv`` and
                                ``signoff/power_sources_4lane.toml``
==============================  ======================================================

Open and pending in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds the three-lane row ``flow_route_overflow`` alone.
Repair estimates that switching neighbours could move some reset tree nets by
up to 0.77 of the supply, and sign-off has no noise check
(``runs/lane4_reset_trees.rst``). The views read ``event_in`` hold
pessimistic, because the block has no buffer at its far inputs (the
integration notes, Four-lane derivative). The two surviving mutants are those
of release 1.2.

Not run or left out in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules and the density rules, as in the three-lane
  releases.
* No metal-only change has been tried on the spare cells of release 2.0.
* The views were read back by the small top of the check alone.

Release 1.2
-----------

Release 1.2 of ``garble_resolver`` is commit ``04decb4``. It is release 1.1
with bits 7:0 of the ID register set to 0x12 (the interface document,
Release identification), built as a metal-only ECO on release 1.1's routed
database: the change of RTL is ``eco/release_id.patch``, applied on top of
``eco/amp_mismatch.patch``, and the layout stage rewires spare cells of
release 1.1 and moves five clock pins (``runs/metal_release_1_2.rst``).

Release 1.2 was built by one ``make -j3 signoff`` on a clean clone of
``04decb4`` with an empty ``build/`` (run ``release_1_2``, cores 0-7 for the
layout tools, 8 threads, started 07:44 UTC on 2026-12-24). The run rebuilt
release 1.0 and held its routed DEF to ``eco/release_1_0.sha256``
(``final.def: OK``), rebuilt release 1.1 and held its routed DEF to
``eco/release_1_1.sha256`` (``final.def: OK``), synthesized the tree with
both patches, ran the metal-only ECO in three rounds, the finish stage, the
stream and the mask change list, the own checks, the ID mutants, the
register file's unit benches, the equivalence check, the clock pin report,
the hand-off views with their check, and then the whole sign-off command.
It took 52 min 18 s, about 25 minutes of it in the sign-off command. Its routed DEF has sha256
``0224cdb1e2f79eb2a3fb38999ffacc2659c182e1054fcf16fa38eec7ea7a4fcf``, the same
as the build in which the ECO was developed.

Verdict of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: lock, levels, faults

The clean clone stood where no lock folder lies beside it, so the lock check
had nothing to compare. The same sign-off with the release bars on was run
on that build from a checkout of ``04decb4`` beside the lock
(``signoff run signoff/garble_resolver.toml --release``, run
``release_1_2_bars``): SIGNOFF PASS with 32 checks passed, the lock among them (not applicable:
levels, faults). The record check passed all 17 figures
of ``runs/signoff.csv``, which release 1.2 left within 2% of release 1.1's.
The lines of the run are in ``runs/release_1_2_signoff.txt``.

The rtl check proves the bracket decoder and the event counters register by
register with no ``[[retimed]]`` entry (R1 of the review of release 1.1,
``runs/retimed_bracket.rst``); 1,785 of 44,035 compare points, all in the
lanes and the envelope detector, rest on its random runs.

The frozen check compared the routed DEF with release 1.1's:

================================  ==============================================
Frozen figure                     Value
================================  ==============================================
ports, base layers, pins,         0 changes each
pin order, outline
held layers                       TopMetal1, TopVia1, TopMetal2, TopVia2: 0
                                  changes each
cells added, removed, moved,      0, 0, 0, 0
resized
nets rerouted                     67 (the sign-off's count; the stage routed 86:
                                  19 changed nets and 67 unchanged nets that
                                  cross the patch's spare cells)
================================  ==============================================

Spare cells used (``build/metal/patch.rpt``):

================================  =====  ======================================
Group                             Cells  Types
================================  =====  ======================================
``spare_apb_1``                   5      2 inv_2, 2 nand2_2, 1 xor2_1
``spare_apb_0``                   3      2 inv_2, 1 xor2_1
``spare_counters_1``              1      1 inv_2
================================  =====  ======================================

The mask change list (``build/metal/mask_changes.txt``, ``make
metal_masks``) against release 1.1's stream: Metal1, Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5 differ (266, 229, 4,092, 2,379, 2,241,
466, 1,405, 284 and 402 polygons of difference); every base layer,
TopVia1 and TopMetal1 are unchanged, and no cell instance differs
(``runs/metal_release_1_2.rst``).

Main figures of the run:

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack, slow corner          +0.077 ns (shift +17.353 ns)
hold slack, fast corner           +0.097 ns (slow +0.174 ns)
recovery                          +0.350 ns
output setup, output hold         +0.384 ns (``reply_tdata[46]``), +0.254 ns
port skew                         0.112 ns ``clk``, 0.008 ns ``pclk``
clock pin slew                    102.8 ps at ``pulse_amplitude_q[5]`` (limit
                                  150; 123 ps in release 1.1)
power on the workload, typical    93.6 mW
IR drop                           0.244% VSS (2.93 mV), 0.118% VDD
wire                              13.05 m, 1,284,970 vias
cells                             136,112 placed, 2,018,946 um2, 64.4%
coverage                          99.3% lines, 98.3% branches
mutants                           29 of 30, 19 of 20 control
================================  ==============================================

Steps of ``make signoff`` before the sign-off command:

==============================  ======================================================
Step                            Result
==============================  ======================================================
releases 1.0 and 1.1 rebuilt    routed DEFs equal to their hashes (``final.def: OK``)
flow checks                     release 1.0: setup +0.007 ns, hold +0.103 ns; release
                                1.2: setup +0.006 ns, hold +0.102 ns, 0 router
                                markers, 0 wiring faults, 0 antenna nets, 0 overflow
metal-only ECO                  3 rounds, 9 spare cells, 5 clock pins moved
own checks on release 1.2       OWN CHECKS PASS, 11 checks
ID mutants                      5 of 5 caught by the unit and top-level benches
register file unit benches      12 passed, 0 failed
equivalence                     EQUIVALENT, routed netlist against the RTL with both
                                patches
hand-off views and check        functional and shift views at three corners; no input
                                reads more slack at the top than flat (setup 2.5 to
                                20.5 ps, hold 4.9 to 52.8 ps pessimistic at slow)
mask change list                Metal1 to Metal5 and Via1 to Via4 only
pin order, power feed points    equal to ``doc/pin_order.csv`` and
                                ``signoff/power_sources.toml``
==============================  ======================================================

Release 1.2 after the four-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative changed layout scripts that release 1.0 also runs (the
settings file read through ``FLOW_SETTINGS``, and options of the scan
stitch, global and detailed placement, the macro plan, the tree and the
global route that only the derivative's settings turn on). Run
``release_1_2_r2`` built release 1.2 again on a clean clone of commit
``733e9b3``, in two calls on cores 8 to 14 with 7 threads: ``make -j3`` of
every prerequisite of ``signoff`` (39 min 17 s), then ``make -j3 signoff``
(40 min 3 s, which runs the checks that are always made again and the
sign-off command). Releases 1.0 and 1.1 rebuilt byte for byte
(``final.def: OK``), release 1.2's routed DEF has the same sha256
``0224cdb1...``, both runs of the own checks printed OWN CHECKS PASS, and the
sign-off command printed::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: lock, levels, faults

with setup +0.077 ns, hold +0.097 ns and 93.6 mW, the figures of run
``release_1_2``. Later commits change documents, the derivative's pending
row and its make include, and no input of release 1.2.

Open and pending in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one row, the project's own ``flow_route_overflow``:
1,509 tracks of global route overflow in release 1.0, and 113 over the
adjusted capacity in release 1.1's incremental route. The metal-only route
of release 1.2 ends with no overflow. The two surviving mutants are as in
release 1.0.

Not run or left out in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules and the density rules, as in release 1.0.
* The mask change list was made from the streams of the flow's GDS merge;
  no mask data preparation was run.
* 67 unchanged nets that cross the spare cells of the patch were routed
  again with the changed nets, so the metal change is wider than the patch itself.
* The release 1.1 checks that only the release 1.1 build needs (its own
  checks, equivalence, mutants of the amplitude check, views) were not run
  again; its routed DEF is held to its hash.

Release 1.1
-----------

Release 1.1 of ``garble_resolver`` is commit ``5f2e265``, whose clean-checkout
``make -j3 signoff`` (run ``relcheck_1_1``, 2026-12-24, 37 minutes) printed
SIGNOFF PASS with 32 checks passed and OWN CHECKS PASS, rebuilt release 1.0's
routed DEF to its hash (``final.def: OK``) and gave the figures below (setup
+0.0767 ns, hold +0.0996 ns, 93.612 mW). It is release 1.0
with reply bit 57, amp_mismatch (the specification, Bracket decoder),
added as a functional ECO on release 1.0's routed database, with buffers at
the inputs whose first cell stands far in and 1,387 spare cells. The frozen
design's RTL, benches and flow are the tree's; the change is
``eco/amp_mismatch.patch`` (``runs/eco_release_1_1.rst``).

Commit ``b80c0ee`` was named as the release at first, and its record is kept
here, although its clean-checkout ``make signoff`` failed the record check.
It was built by one ``make -j3 signoff`` on a clean checkout of
``b80c0ee`` with an empty ``build/`` (run ``release_1_1``, cores 0-7 for the
layout tools, 8 threads, started 21:05 UTC on 2026-12-23). The run rebuilt
release 1.0 from the tree, held its routed DEF to ``eco/release_1_0.sha256``
(``final.def: OK``), synthesized the changed copy, derived the patch and the
spare cells, ran the ECO and finish stages, the own checks, the mutants of
the new logic, the decoder's unit benches, the equivalence check, the
hand-off views with their check, and then the whole sign-off command
(``build/signoff/garble_resolver``). It took 1 h 9 min 43 s. The ECO's
routed DEF has sha256 ``e1f8826e7f9b0de34a29fbdc8a46cb235d6c9ca2f8565612ceece7111118df8f``,
the same as the build in which the ECO was developed. Commits after
``b80c0ee`` add the documents, the renewed sign-off record and tool-neutral
names in two make files; a dry run of the changed equivalence target gave
EQUIVALENT again.

Verdict of ``b80c0ee``
~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF FAIL garble_resolver (not signed off): 31 passed; failed: record; not applicable: levels, faults
   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_amp_mismatch_replies

Every check that judges the design passed, ``frozen`` among them. The
record check failed because ``runs/signoff.csv`` held release 1.0's figures
and not the new bench figure of the amplitude case. The figure was written
with ``signoff run signoff/garble_resolver.toml --only bench --record`` on
the same build and committed. The sign-off command was then run once more
on that build, with the record in place and the release bars on::

   signoff run signoff/garble_resolver.toml --release --out build/signoff/release
   SIGNOFF PASS garble_resolver: 32 passed; not applicable: levels, faults

That run's record check passed all 17 figures. A release is a commit whose
clean-checkout ``make signoff`` prints SIGNOFF PASS, so release 1.1 is
``5f2e265``, which holds the renewed record. The same sign-off of the
release 1.1 configuration, run again at the end of a ``make -j3 signoff`` of
``5f2e265`` in the build folder where release 1.2 was developed (run
``rebuild_1_1``, 2026-12-24), also printed SIGNOFF PASS with 32 checks
passed, and the routed DEFs of release 1.0 and 1.1 equalled their hashes.

The frozen check compared the routed DEF with release 1.0's:

================================  ==============================================
Frozen figure                     Value
================================  ==============================================
ports, placement, pins,           0 changes each
pin order, outline
cells added                       1,659 (function patch and its repair, 109
                                  input buffers, 1,387 spare cells)
cells moved, removed, resized     0, 0, 0
nets rerouted                     3,054
================================  ==============================================

Main figures of the run:

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack, slow corner          +0.077 ns (shift +17.348 ns)
hold slack, fast corner           +0.100 ns (slow +0.174 ns)
output setup, output hold         +0.389 ns (``reply_tdata[46]``), +0.252 ns
port skew                         0.110 ns ``clk``, 0.009 ns ``pclk``
clock pin slew                    123 ps at ``pulse_amplitude_q[9]`` (limit 150)
power on the workload, typical    93.6 mW
IR drop                           0.244% VSS (2.93 mV), 0.118% VDD
wire                              13.04 m, 1,284,558 vias
cells                             136,112 placed, 2,018,946 um2, 64.4%
coverage                          99.3% lines, 98.3% branches
mutants                           29 of 30, 19 of 20 control
================================  ==============================================

Steps of ``make signoff`` before the sign-off command:

==============================  ======================================================
Step                            Result
==============================  ======================================================
release 1.0 rebuilt             routed DEF equal to the release's (sha256)
flow checks                     release 1.0: setup +0.007 ns, hold +0.103 ns; release
                                1.1: setup +0.006 ns, hold +0.104 ns; 0 router
                                markers, 0 wiring faults, 0 antenna nets; overflow
                                open under its pending row
own checks on release 1.1       OWN CHECKS PASS, 11 checks; chains of 1,710 to 1,719
                                flops; 48 cycles for all 336 decisions
mutants of the amplitude check  15 of 15 caught, in 891 s
decoder unit benches            50 passed, 0 failed
equivalence                     EQUIVALENT, routed netlist against the changed RTL
stage balance (release 1.0)     0.179, 0.247 and 0.219 ns (limit 0.6 ns)
hand-off views and check        functional and shift views at three corners; the
                                abstract and pin order agree; hold at every input
                                1 to 4 ps pessimistic against flat timing
pin order, power feed points    equal to ``doc/pin_order.csv`` and
                                ``signoff/power_sources.toml``
==============================  ======================================================

Open and pending in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one row, the project's own ``flow_route_overflow``:
1,509 tracks of global route overflow in release 1.0, and 113 over the
adjusted capacity in the ECO's incremental route. The two surviving mutants
are as in release 1.0. The sign-off of release 1.1 ran with release 1.0's
``[[retimed]]`` entry for the bracket decoder and the event counters. The
entry was taken out afterwards, when the rtl and equiv checks alone passed
without it on the release 1.1 build (``runs/retimed_bracket.rst``). The
timing views read setup at the inputs 1 to 3 ps optimistic
(``runs/input_wires.rst``). The release bars passed on the release 1.1 build.

Not run or left out in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules and the density rules, as in release 1.0.
* No metal-only change was tried on the spare cells.
* The lane stage balance was not measured on the ECO's routed database; the
  ECO touches no lane.
* Amplitudes above 1,024 are tested at the decoder's unit bench only.

Release 1.0
-----------

Release 1.0 of ``garble_resolver`` is commit ``a1b65bb``, built by one
``make signoff`` on a clean checkout with an empty ``build/`` (cores 0-7, 8
threads, started 11:39 UTC on 2026-12-23). The run rebuilt synthesis, the
layout to GDS, the own checks, the lane stage balance at each stage, the flow
check, the hand-off views and their check, and then ran the whole sign-off
command (``build/signoff/garble_resolver``), whose configuration is now
``signoff/release_1_0.toml``. Its routed DEF is byte for byte
the one of run ``closure_r3``, so the figures of ``closure_r3`` in the
README and in ``runs/`` are the release's.

Verdict of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The whole run took 54 min 37 s of wall time and ended with exit 0. The
sign-off command passed every check it ran::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: frozen, levels, faults

``frozen`` is not applicable because the configuration freezes nothing,
``levels`` because the block holds no hardened sub-block, and ``faults``
because no project fault is listed. The lock check compared the limits with
the locked copy and passed. Main figures of the run (``runs/signoff.csv``):

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack, slow corner          +0.078 ns
hold slack, fast corner           +0.100 ns
power on the workload, typical    92.4 mW
IR drop                           0.244% VSS (2.93 mV), 0.094% VDD
wire                              13.00 m, 1,272,317 vias
cells                             134,453 placed, 1,998,899 um2, 63.9%
coverage                          99.4% lines, 98.5% branches
mutants                           29 of 30, 19 of 20 control
================================  ==============================================

The release bars were then run once on the same build, with nothing open::

   signoff run signoff/garble_resolver.toml --release --out build/signoff/release
   SIGNOFF PASS garble_resolver: 31 passed; not applicable: frozen, levels, faults

That run took 36 min 17 s and noted, as the first, that the kit's extra DRC
rules are not run for a release of over 10,000 cells.

Steps of ``make signoff`` before the sign-off command:

==============================  ======================================================
Step                            Result
==============================  ======================================================
own checks                      OWN CHECKS PASS, 11 checks
stage balance                   0.179 ns placed, 0.247 ns after the tree, 0.219 ns
                                routed (limit 0.6 ns)
flow check                      setup +0.007 ns, hold +0.103 ns, 0 router markers, 0
                                wiring faults, 0 antenna nets; global route overflow
                                1,509 tracks, open under its pending row
hand-off views and check        every view built; abstract and pin order agree;
                                top and flat timing printed per port group and corner
pin order                       equal to ``doc/pin_order.csv``
power feed points               equal to ``signoff/power_sources.toml``
==============================  ======================================================

Open and pending in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one row, the project's own ``flow_route_overflow``,
which no check of the sign-off command reads. Global routing overflows by
1,509 tracks at the flow's capacity cuts of 0.15, and by 130,313 at the cuts
of 0.65, 0.5 and 0.15 that shorten detailed routing on this kit, because the
vertical layers carry 1.45 to 1.6 times the horizontal demand and the frozen
outline gives no more. Detailed routing closes with no marker.

Two mutants survive the sign-off mutation check: the inverted clock of
signature SRAM 4 and the record sweep stuck at 0. The top-level testbench
cannot see either at the ports, and each is caught by a unit testbench
(``runs/closure_mutants.rst``).

The rtl check compares the bracket decoder and the reply-lost counter by
random runs, not register by register, as ``[[retimed]]`` in the sign-off
configuration gives with its reason (``runs/closure_classes.rst``). The
cause of the 427 differing next states was not found.

Not run or left out in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules (``decks.extra_rules`` is false for a die over
  4 mm2) and the density rules, which the run notes as not checked.
* The SRAM macros are black boxes in DRC and LVS, checked at their edges only.
* The rtl check proves 1,791 compare points of the lane multipliers by 20,000
  random cycles only.
* Shift mode has no timing view, and the hand-off views were not used at a
  chip level beyond the small top of ``make handoff_check``; no chip-level
  DRC or LVS was run.
* Fault simulation or ATPG of the scan chains was not run; the chains are
  shifted through in simulation of the routed netlist.
