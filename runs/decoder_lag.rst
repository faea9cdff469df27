Bracket decoder in a lagging queue, release 2.2
===============================================

When pulses come faster than one issue every 50 cycles, the decided pulses
reach the decoder long after their time stamps, and a bracket can meet its
settling time and horizon at the moment its F2 is decided. The specification
then gives the reply within the take bound of 32 cycles and the twelve cycles
to the port. Release 2.1's decoder missed that in two ways, and release 2.2
mends one of them.

The cases
---------

The decoder's lag testbench (``tests/unit/bracket_decoder_lag_tb.sv``,
``tests/unit/run_decoder_lag.sh``) drives the decoder and the attribute store
with a train of four directions, one pulse every six samples in turn, at
tolerance 0, so that the train opens no bracket of its own and the queue of
undecided pulses grows by one every 25 pulses. A fifth cluster sends one F1
and its F2 406 samples later. It checks that F2 is taken within 32 cycles of
its decision, that the reply word is on the decoder's output within 44 cycles
of that decision when the settling conditions already hold, and every word
against a reference computed from the specification.

- Case a: after 400 to 460 train pulses (17 to 19 undecided), F1 takes the
  place of a train pulse, the train leaves its slots empty from F1 + 401 to
  F1 + 498 to 534 and then resumes. 66 train entries lie between F1 and F2.
  Six brackets.
- Case b: after 2,300 to 2,400 train pulses (93 to 97 undecided), F1 follows
  the last train pulse and F2 comes with nothing between them. About 67
  entries lie in the 406 samples before F1. Four brackets.

Results (cycles after F2's decision, seed 1, Verilator and the four-state
simulator alike):

.. list-table::
   :header-rows: 1

   * - Decoder
     - Case a, take
     - Case a, reply
     - Case b, take
     - Case b, reply
   * - release 1.2 (release 2.0's decoder)
     - 91 to 92
     - 97 to 98
     - 249 to 253
     - 256 to 259
   * - release 2.1
     - 14 to 15
     - 126 to 135
     - 74 to 75
     - 80 to 81
   * - release 2.2
     - 14 to 15
     - 136 to 143
     - 14
     - 20

Every reply word matched the reference and no bracket was lost, in every run.
The release 1.2 row comes from the RTL of the tree with the two ECO patches
applied, which ``make repair_units_before`` runs as release 1.2's source.

Case b: framing search from far back
------------------------------------

The framing search read every ring entry from the window pointer onwards, one
a cycle, and the window pointer moved only during searches and when the
oldest entry retired while the decoder was idle. After F1's own search the
pointer sat at F1's window, 406 samples before F1, and F2's search had to read
the 58 entries from there up to F1 before it found F1. The take of F2 then
came 74 cycles after its decision.

As soon as the attribute word of the next pulse to take is in the ring, the
decoder now finds the first entry with a time stamp at or above t - 409 by a
binary search between the window pointer and the pulse, one read at a time on
cycles that the decoder itself leaves free, ahead of the oldest entry's reader
and the code read. The ring holds at most 256 entries in time-stamp order, so
the search ends after at most eight reads. The limit allows for the widest
tolerance, so that a change of TOLERANCE leaves at most one entry below the
window, and an entry that retires during the search moves its lower end. The
framing search then reads at most four entries. The decision waits only if
the binary search has not ended, which in the cases above it always had.

On the decoder take testbench (1,797 pulses, the densest train, overlapped
pulses that open two brackets and runs of sixteen openings), the longest take
stayed at 16 cycles with every reply word matching, at tolerance 3 and 2, with
24- and 12-bit time stamps, in both simulators and in seeds 2 to 4. The
decoder, sweep, APB and smoke unit testbenches (62 runs) and the top-level
testbench (15 runs) pass on release 2.2's source.

Case a: code positions read after the opening
---------------------------------------------

A bracket with entries between F1 and F2 settles only once the decoder has
read them for the code positions, which it does after the opening on cycles
of the attribute port that nothing else takes. The 66 entries of case a take
about two cycles each, because the head reads, the writes of the detection
and the assignment, the binary search and the oldest entry's reader come
first, so the reply leaves 136 to 143 cycles after F2's decision, against 44.
Release 2.2 reads slightly later than release 2.1 because the binary search
now takes some of those cycles.

This is not mended. The attribute SRAM has one port, and up to 68 entries lie
between F1 and F2 (pulses are at least six samples apart and F2 lies at most
409 samples after F1), so a bracket that can settle at its opening needs up to
68 reads within the 32-cycle take bound. Reading ahead of the decision does
not serve every case either: F2's cluster, and so the bracket's F1, is known
only at the decision, and in a dense train every pulse can have a candidate F1
whose read costs up to 68 reads against the 50 cycles between decisions. A
bound in every case needs the code fields of the last 68 taken entries in
registers (ten bits of time stamp, both clusters and the overlap flag, 21 bits
each and 1,428 bits in all, about 90,000 um2 as scan flops of 63.5 um2), with
their evaluation. The compact level has 43,247 um2 left under its cell-area
goal of 2,100,000 um2 (run ``compact_r11``), so that change is left for a
decision between the two. The oldest entry also still stays while the code
read has to read it, which the specification now states.

Case a stands in ``signoff/pending`` under
``garble_resolver_4lane_decoder_code_read`` and
``garble_resolver_compact_decoder_code_read``. ``make lane4_repair_units`` and
``make compact_repair_units`` run case b, which must pass, and case a through
``scripts/listed_miss.py``, which passes a failing test only while its row is
listed and fails a passing test whose row is still there (``make
listed_miss_test`` shows both).
