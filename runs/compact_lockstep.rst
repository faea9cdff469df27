Lockstep of the compact lanes
=============================

The compact RTL runs beside the four-lane RTL of release 2.0 in one
simulation, and both are compared in every clock cycle. Both are source
copies made as ``flow/derivative.mk`` makes the four-lane copy: the tracked
files less ``doc``, ``runs``, ``eco`` and ``derivative``, with the two ECO
patches, ``derivative/lanes.patch`` and ``derivative/bench.patch`` applied,
and ``derivative/compact.patch`` after them for the compact copy. Every
module that the compact copy's ``design.json`` lists is renamed with the
prefix ``compact_`` (``tests/compact_lockstep/rename_modules.py``), so both
tops, ``garble_resolver`` and ``compact_garble_resolver``, compile together.
The memory models and standard cell models are shared. The cases are those
of the four-lane copy's model.

``tests/compact_lockstep/run.sh BUILD_DIR`` (``make compact_lockstep``)
builds both copies and runs two locksteps, each in Verilator and in the
four-state simulator, and then again on three broken compact copies, which
must fail. It exits non-zero on any mismatch, failed bench check, missed
coverage bin, time-out or build failure.

Run ``lockstep_r1`` is ``make CPUS=0-1 THREADS=2 compact_lockstep`` on a
clean clone of commit ``0004081``. It printed ``LOCKSTEP PASS`` with all 42 runs
as expected (32 passing, 10 broken-copy runs failing), in 4 min 29 s wall
time on two cores, with a peak of 749 MB.

Top-level lockstep
------------------

The testbench is generated in the build folder from the four-lane copy's
``tb/tb_garble_resolver.sv`` (``tests/compact_lockstep/lockstep_bench.py``),
so the bench itself is unchanged. A second block, ``compact``, takes the same
inputs as ``dut``, and its outputs go to wires of their own. The bench's own
checks still run against ``dut``. Comparison starts once both resets have
been seen and three clk edges have passed, and the first mismatch ends the
run with its domain, cycle, time, signal and both values.

================================  ======================================  ==========================
Compared                          Through                                 When
================================  ======================================  ==========================
every output port                 ports                                   each clk and pclk edge
best and second valid             ``comparator_lane`` ports, each lane    each clk edge
best score, slot and quadrant     ``comparator_lane`` ports, each lane    while best is valid
second score and slot             ``comparator_lane`` ports, each lane    while second is valid
enable and write                  each lane SRAM, the six signature       each clk edge
                                  SRAMs and the attribute SRAM
address                           the same eleven memories                while enabled
write data (and mask)             the same eleven memories                while enabled and writing
================================  ======================================  ==========================

``reply_tdata`` is read from a FIFO word that has no reset. The Verilator
run of ``reset_both`` starts both copies from random register values, so
there it is compared only while ``reply_tvalid`` is high. Every other run
compares it in every cycle.

The tests are those of ``design.json`` and the bench script, with the same
plusargs. The figures are those of Verilator.

=============  ==========  ==========  ===========  =======================  ==========
Test           clk cycles  pclk        Values       Lane SRAM writes,        Signature
                           cycles      compared     lanes 0 to 3             SRAM writes
=============  ==========  ==========  ===========  =======================  ==========
workload       37,227      11,633      1,696,492    2,072 / 608 / 0 / 0      2,016
reset_core     51,706      16,157      2,359,187    2,464 / 696 / 0 / 0      2,382
reset_apb      38,515      12,036      1,773,682    560 / 0 / 0 / 0          426
reset_both     38,988      12,182      1,711,063    544 / 0 / 0 / 0          420
backpressure   141,156     44,110      6,497,591    2,176 / 0 / 0 / 0        1,656
ring_full      508,828     159,004     22,853,708   78,696 / 16 / 0 / 0      59,046
aging          38,515      12,036      1,773,682    560 / 0 / 0 / 0          426
overlap        71,492      22,341      3,284,057    616 / 88 / 0 / 0         540
stream_errors  28,940      9,044       1,331,345    696 / 0 / 0 / 0          528
config_change  40,593      12,685      1,869,184    376 / 0 / 0 / 0          288
codes          39,973      12,491      1,813,496    592 / 64 / 64 / 64       618
corner_values  92,315      28,848      4,256,739    496 / 168 / 120 / 64     660
amp_check      37,074      11,585      1,697,921    288 / 88 / 0 / 0         288
total          1,165,322   364,152     52,918,147
=============  ==========  ==========  ===========  =======================  ==========

Every test printed ``BENCH PASS`` in both simulators with no mismatch. The
four-state runs compared 1,165,330 clk and 364,158 pclk cycles.

Cluster-engine lockstep
-----------------------

``tests/compact_lockstep/cluster_lockstep_tb.sv`` drives both
``cluster_engine`` modules with four lanes from one stimulus. It compares
each clk edge the decision outputs, ``slot_valid`` and the pending update,
and each lane's results and SRAM commands under the rules of the table above.

A pulse is a turned copy of one of 24 base signatures with up to 40 LSB of
noise (half of them), the same with 400 LSB (12%), a random signature (15%),
a signature of extreme components, mostly -2048 and at times all -2048
(15%), or zero (8%). A base is replaced now and then. Match and overlap
fractions are 0, 0xFFFF, 0xE666 or random, and a quarter of the pulses carry
the overlap flag. Aging limits (0 to 1023) and tick rates change between
resets. A pulse is offered from window cycle 50 plus a gap of 0 (65%), 1 to 5,
6 to 40 or 41 to 151 cycles. In cycles where the issue unit does not read
them, the pulse inputs are random. Every 10 to 160 pulses ``rst_n`` and the
lane resets fall together at a random point of a random window cycle and rise
1 to 3 edges later just after an edge, as the reset repeaters release them;
a third of the resets aim at cycles 31 to 39 of a window with a pending
update.

Coverage is taken from the lanes' window copy of the pending update at cycle
40, after its write-back, so a window cut by a reset does not count. A run
fails if any of the 81 bins is empty (none, a claim in each lane and slot,
and a move with each quadrant in each lane and slot), or if it had no reset,
no window exactly 50 cycles after the one before, or no gap.

=======  ========  ==========  ====  ========  =======  ===========  ========================
Seed     Cycles    Values      Bins  Fewest    Windows  Windows      Resets (in cycles
         compared  compared    hit   in a bin  of 50    after a gap  31 to 39 with an update)
=======  ========  ==========  ====  ========  =======  ===========  ========================
1        858,821   29,485,260  81    18        9,550    5,250        172 (70)
2        857,213   29,436,873  81    13        9,449    5,341        181 (83)
3        855,188   29,353,744  81    17        9,562    5,224        173 (67)
4        855,895   29,276,665  81    20        9,529    5,257        172 (62)
5, 4-st  853,145   29,012,946  81    16        9,587    5,201        180 (68)
6, 4-st  859,545   29,545,256  81    14        9,569    5,232        172 (66)
=======  ========  ==========  ====  ========  =======  ===========  ========================

Each seed ran 15,000 pulses. Seeds 5 and 6 ran in the four-state simulator
(4-st). A window of 50 is an issue exactly 50 cycles after the one before.
The four Verilator seeds compared 3,427,117 cycles and 117,552,542 values,
the two four-state seeds 1,712,690 cycles and 58,558,202 values.
Seed 1 issued 2,972 pulses at fraction 0, 2,932 at 0xFFFF, 4,948 with a
component of -2048 and 1,205 of zero, and made 14,733 decisions, 587 of them
with a second cluster, 1,769 overlap claims and 3,653 unassigned. Its resets
fell in 47 distinct window cycles, among them cycle 63 after a long gap.

Windows by pending update, seeds 1 to 4 of Verilator summed, with 14,551
windows without an update. The fewest in a bin is 87 (lane 3, move q=1,
slot 3).

====  ==========  ======  ======  ======  ======
Lane  Update      Slot 0  Slot 1  Slot 2  Slot 3
====  ==========  ======  ======  ======  ======
0     claim       13,552  4,645   2,067   1,419
0     move q=0    678     612     422     385
0     move q=1    605     499     324     275
0     move q=2    628     495     349     240
0     move q=3    608     463     314     249
1     claim       1,071   922     808     728
1     move q=0    326     287     258     239
1     move q=1    227     209     211     191
1     move q=2    238     224     208     204
1     move q=3    259     239     235     202
2     claim       668     585     535     482
2     move q=0    177     168     170     194
2     move q=1    168     143     135     160
2     move q=2    176     132     151     142
2     move q=3    136     157     141     124
3     claim       454     417     405     391
3     move q=0    165     128     152     158
3     move q=1    108     88      103     87
3     move q=2    128     125     91      108
3     move q=3    112     118     106     105
====  ==========  ======  ======  ======  ======

Broken copies
-------------

``tests/compact_lockstep/broken.tsv`` lists one change each to the renamed
compact copy in the build folder. Each broken copy is built again and must
give a mismatch in each lockstep that it names, in both simulators. The top
level runs ``workload``, the cluster engine seed 1. All 10 runs reported a
mismatch.

===============  ==========================================  =================================================
Copy             Change                                      First mismatch
===============  ==========================================  =================================================
write_window     write data register of                      top: clk cycle 698 (4,378 ns), lane 0 SRAM write
                 ``centroid_writeback`` loads in cycles 32   data, four-lane 0xf680d520d5500940, compact 0x0;
                 to 38, not 31 to 38                         cluster: cycle 220, window cycle 32, lane 0 SRAM
                                                             write data, 0x8000800080008000 against 0x0
threshold_shift  Q passes shift by 11 bits, not 12           top: clk cycle 19,663 (122,909 ns), lane 0
                                                             best_valid, 0 against 1; cluster: cycle 257, window cycle 19,
                                                             lane 0 best_valid, 0 against 1
read_register    pulse list read register loads with         top: clk cycle 603 (3,784 ns), attribute SRAM
                 ``prefetch_read_q``, a cycle early          write data, 0xfc0000000000 (claim of cluster 0)
                 (top level only)                            against 0xffe000000000 (unassigned)
===============  ==========================================  =================================================

In the four-state simulator each broken copy fails on the same kind of
signal, a cycle later at the top level and at other cycles in the cluster
engine, whose random draws differ there. The compact write data of
``write_window`` is then unknown. The write of word 0 in cycle 32 takes a
register that did not load, the smaller threshold makes a slot match in
stage 7 that should not, and the early read register gives the first pulse
the memory's output from before its first read, so the pulse is left
unassigned instead of claiming cluster 0.

The script itself was run once on a clone whose ``derivative/compact.patch``
carried the ``write_window`` change, with one seed in each simulator. All 28
runs that must pass reported a mismatch, the broken copy could not be made
since its text was gone, and the script printed ``LOCKSTEP FAIL`` with exit
status 1. A change to the compact RTL that touches a line of
``broken.tsv`` must update that line.

Not compared
------------

* Internal nets other than those in the table. The pulse list's
  ``next_signature`` is loaded a cycle earlier in the compact block, while
  ``next_valid`` is still low, and is seen only through the lanes, the
  decisions and the ports. The cluster-engine lockstep adds ``slot_valid``
  and the pending update.
* The score, slot and quadrant of a result that is not valid, a memory's
  address while disabled and its data while not writing, and ``reply_tdata``
  without ``reply_tvalid`` in ``reset_both``.
* Values between clock edges. Both locksteps sample at the rising edge only.
* In the four-state simulator, a value unknown in both copies counts as equal.
* Scan: ``scan_en`` and ``test_mode`` are held low in both locksteps.
* Lane resets released in different cycles, which the block never does, and
  lane counts other than four, which the cluster engine's unit testbench
  runs against the model (not run here).
* At the top level, lanes 2 and 3 write back only in ``codes`` and
  ``corner_values`` (64 to 120 writes). The cluster-engine lockstep writes
  back every slot of both, as its coverage table shows.
* Random register start values are used only in ``reset_both``, as in the
  testbench.
* The netlist. The locksteps run on RTL only.
