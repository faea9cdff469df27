Bracket decoder code positions from a history, release 2.3
==========================================================

Release 2.2's decoder read the entries between F1 and F2 for the code
positions after a bracket opened, one at a time through the single port of
the attribute SRAM, on the cycles that the decoder, the window search and the
tail reader left free. A bracket could not settle before that read had passed
its F2, and the entry the read still had to reach could not retire. While the
queue keeps up, the settling time falls about 90 samples after F2 and hides
the read. In a lagging queue it did not: a bracket with 66 entries between F1
and F2 left about 140 cycles after its F2 was decided, and four such brackets
stayed held long enough for a fifth one to be lost.

Fix
---

The decoder now keeps the code fields of the last 68 entries it has taken in
registers: ts bits 8:0, both clusters and the overlap flag, 21 bits an entry.
Each take shifts the history by one. Blanking keeps detected pulses six
samples apart, so at most 67 entries lie between F1 and F2 (ts from t1 + 6 to
t1 + 402 for t2 up to t1 + 409), and these are always the newest entries of
the history when F2 is the head. At an opening the sequencer stays in OPEN
while the history is read in groups of 17 entries a cycle, at most four groups
a bracket. Each group's offsets from F1 and cluster matches are registered,
and the code positions are formed from them a cycle later, so the reading adds
no long path. The incomplete flag of the entries between F1 and F2 comes from
a count of takes since the last flagged entry. The code scan, its port
requests, its restart and its hold on retirement are gone, so retirement
follows the specification's rule alone.

Results
-------

Decoder lag testbench (``tests/unit/bracket_decoder_lag_tb.sv``), seeds 1 to 3,
Verilator and the four-state simulator alike, cycles after the F2 decision that
lets the bracket settle. Case c is the four brackets settling together with a
fifth 50 cycles after them. The rows before release 2.3 are from the run
records of release 2.2 and from case c run on release 2.2's source.

.. list-table::
   :header-rows: 1

   * - Decoder
     - Case a, reply
     - Case b, reply
     - Case c, four replies
     - Case c, fifth bracket
   * - release 2.2
     - 136 to 143
     - 20
     - 116 to 120
     - lost, REPLIES_LOST 1
   * - release 2.3
     - 24 to 25
     - 20
     - 24 to 27
     - opens, reply 1 cycle after it settles

Every reply word matched the testbench's reference. The take of F2 is 18 to 19
cycles in cases a and c and 14 in case b. On the decoder take testbench (1,797
pulses, tolerance 2 and 3, ts widths 24 and 12, seeds 1 to 4) the longest take
is 24 cycles against 16 before, because a pulse that opens two brackets with 67
entries between F1 and F2 waits eight cycles in OPEN. Every reply there equals
the reference.

Cost
----

Synthesis of the four-lane source (``make lane4_synth``):

=====================  ===========  ===========  ==========
Source                 Cells        Registers    Area (um2)
=====================  ===========  ===========  ==========
release 2.2            141,995      15,967       2,819,070
release 2.3            150,222      17,410       2,948,704
=====================  ===========  ===========  ==========

The area includes the SRAMs. A first version formed the code positions in the
cycle of the read. Its code-overlap register ended the synthesis estimate's
worst path (-1.457 ns against -1.27 ns for the lane stages, 27 levels), and the
compact layout of that netlist (run ``compact_r15``) missed setup by 0.236 ns
in a lane. The registered read costs 193 registers and 10,562 um2 more, and the
decoder left the estimate's twenty worst paths.

The four-lane outline grows by the history's area, so that utilization stays
near that of release 2.2 (``runs/release_2_3_layout.rst``). The compact level
takes the same history and misses its cell-area goal of 2,100,000 um2, which
``signoff/pending`` lists.

Not run
-------

Case c was not run on release 1.2's source, whose decoder already misses the
take bound in cases a and b.
