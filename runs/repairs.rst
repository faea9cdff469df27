RTL repairs of release 2.1 and the compact level
================================================

Three faults of the RTL of release 2.0, which the compact level and the
three-lane releases share, are mended by ``derivative/repairs.patch``. The
patch is applied after the lane changes at release 2.0's level and therefore
at the compact level too. The three-lane releases keep the faults.

Bracket decoder take bound
--------------------------

The specification's rule is that the decoder takes a decided pulse within 32
cycles of its decision. Release 2.0's decoder scanned the ring entries between
F1 and F2 through the single read port of the attribute memory, one entry a
cycle, each time a bracket opened, and read each F1 candidate in three to four
cycles. Nothing else advanced meanwhile, so openings on consecutive decisions
put the decoder hundreds of cycles behind.

The repaired decoder opens a bracket in the cycle after its framing search,
with the code positions clear, and a scan behind the decoder reads the entries
between F1 and F2 on cycles that neither the decoder nor the reader of the
oldest entry uses. One read serves every bracket that waits for that entry. A
bracket opened with its F1 at or before the scan pointer moves the pointer
back, which reads some entries twice for older brackets, and the results are
ORed, so this changes nothing. A bracket settles only once the scan has read
the entry before its F2. The oldest entry stays while the scan has still to
read it, so that a new pulse cannot take its place in a full ring. The framing
search issues a read every cycle and leaves at the first entry above the
window, and the decoder skips the opening states when the search found
nothing.

The decoder take testbench (``tests/unit/bracket_decoder_take_tb.sv``, 1,797
pulses: the densest train of four directions, overlapped pairs that each open
two brackets, runs of sixteen openings and a random part, with reply stalls)
measured the take latency of every decided entry. ``make repair_units_before``
runs it on release 1.2, whose decoder is release 2.0's, and ``make
lane4_repair_units`` on the repaired one:

.. list-table::
   :header-rows: 1

   * - Run (time stamps of 24 bits, tolerance 3, Verilator)
     - Longest take (cycles)
     - Entries over 32 cycles
     - Replies, mismatched
     - Brackets lost
   * - release 1.2 (release 2.0's decoder)
     - 290
     - 309 of 1,797
     - 141, 0
     - 81
   * - repaired decoder
     - 16
     - 0 of 1,797
     - 141, 0
     - 81

The same holds at tolerance 2 and with 12-bit time stamps, in Verilator and
in the four-state simulator (8 runs each). On a copy of the repaired decoder
with a count added, run on the same bench, the scan never held the oldest
entry back (0 cycles in the four Verilator runs), and the longest scan ended
230 cycles after its bracket opened.

The first version of the repair kept the framing search until every read in
flight had returned. The top-level testbench then failed its case
``ring_gap``: the decoder stayed out of its idle state four cycles longer than
release 2.0's in each decision of the dense train, entries retired up to 31 ns
later, and the ring filled one pulse early, so the F2 of the case's only reply
was dropped. Leaving the search at the first entry above the window and
skipping the opening states made each of the 636 retirements compared in that
case earlier than release 2.0's (by 6 to 506 ns, mostly 12 ns), and all 15
runs of the top-level testbench pass.

STATUS and counter reads after ``presetn`` alone
------------------------------------------------

The ``pclk`` synchronizer of the core-ready level was cleared by ``presetn``,
so after ``presetn`` alone STATUS bit 0 read 0 and counter reads failed for
two ``pclk`` cycles, and the rising level then read as a release of
``rst_n``. The level is now synchronized by two stages without a reset, and
its edge flag has none either, so ``presetn`` alone changes neither. With both
resets asserted at power-up the stages settle to 0 within two ``pclk`` edges.

The presetn testbench (``tests/unit/apb_presetn_tb.sv``) reads STATUS and
SAMPLES in the first four ``pclk`` cycles after the synchronized release of
``presetn`` alone, with the core running, and checks the configuration that
the core sees in every ``clk`` cycle:

.. list-table::
   :header-rows: 1

   * - Run (3 seeds, Verilator and four-state)
     - STATUS read in cycle 0 or 1
     - SAMPLES read in cycle 0 or 1
     - Result
   * - release 1.2 (release 2.0's APB block)
     - 0x0000_0002, bit 0 clear
     - 0, ``apb_pslverr`` high
     - 6 of 6 runs fail
   * - repaired APB block
     - 0x0000_0003
     - the count, no error
     - 6 of 6 runs pass

On release 1.2 the testbench also saw the core load and apply the reset values
while ``presetn`` was still low, in the trials in which the load handshake's
acknowledge stood at 1 when ``presetn`` asserted: clearing ``load_request_q``
reads as a new load request on the ``clk`` side.

Configuration transfer across ``presetn``
-----------------------------------------

The transfer registers that the ``clk`` side captures into the shadow were
cleared asynchronously by ``presetn``. An assertion of ``presetn`` within the
setup and hold window of the capturing ``clk`` edge could then load a mix of
written and reset values, or a metastable level, and apply it. The transfer
registers now have no reset. A load that ``presetn`` starts by clearing
``load_request_q`` captures the last transferred set, which is whole, and the
first load after the release copies the reset values into the transfer
registers before it toggles. Two-state simulation cannot show the mix, so no
testbench covers this repair. The reason of the crossing entry in the sign-off
configurations of both levels says why the data is stable across ``presetn``.
