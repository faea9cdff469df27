Cotabato-GRS interface
======================

This document gives what is seen at the ports and registers of
``garble_resolver``, fully enough to verify the block from. The function
behind it is in the Cotabato-GRS specification.

Ports
-----

==========================  ===  =====  =========================================
Port                        Dir  Clock  Function
==========================  ===  =====  =========================================
``clk``                     in   -      core clock, 160 MHz
``pclk``                    in   -      APB clock, 50 MHz, asynchronous to clk
``rst_n``                   in   -      core reset, active low
``presetn``                 in   -      APB reset, active low
``sample_valid``            in   clk    beat valid (no ready)
``sample_first``            in   clk    beat 0 of a sample
``sample_data[47:0]``       in   clk    two channels of 12-bit I and Q
``event_in[127:0]``         in   clk    event bus from the front end
``event_out[127:0]``        out  clk    event bus to the Mode S decoder
``reply_tvalid``            out  clk    AXI4-Stream reply valid
``reply_tready``            in   clk    AXI4-Stream reply ready
``reply_tdata[63:0]``       out  clk    reply word
``apb_paddr[11:0]``         in   pclk   byte address
``apb_psel``                in   pclk
``apb_penable``             in   pclk
``apb_pwrite``              in   pclk
``apb_pwdata[31:0]``        in   pclk
``apb_prdata[31:0]``        out  pclk
``apb_pready``              out  pclk
``apb_pslverr``             out  pclk
``scan_en``                 in   -      scan shift enable, 0 in function
``test_mode``               in   -      test mode, 0 in function
``scan_in[7:0]``            in   -      scan chain inputs
``scan_out[7:0]``           out  -      scan chain outputs
==========================  ===  =====  =========================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. The scan
chains are stitched in the layout, and each chain's last flop reaches its
``scan_out`` through an AND gate with ``scan_en``. ``scan_out`` is therefore 0
whenever ``scan_en`` is 0, in the RTL and in the layout.

Event bus
---------

``event_out`` equals ``event_in`` delayed by exactly two ``clk`` cycles. The
two stages have no reset, so the bus passes through whatever ``rst_n`` and
``presetn`` do. After power-up the first two words are unknown.

Sample stream
-------------

The stream has no ready. A beat is taken in every cycle with
``sample_valid`` high, beat k carrying channels 2k and 2k+1 (I of channel 2k
in bits 11:0, its Q in 23:12, I of channel 2k+1 in 35:24, its Q in 47:36).
``sample_first`` marks beat 0. Alignment, gaps and errors follow the
specification (Samples and the sample counter). While ``rst_n`` or its
synchronized release is active, beats are dropped; the first beat with
``sample_first`` after the release starts the first sample, even in the first
cycle after the release.

Replies
-------

Each reply is one 64-bit word (specification, Bracket decoder) in an
AXI4-Stream transfer: ``reply_tdata`` is stable while ``reply_tvalid`` is
high and ``reply_tready`` low, and ``reply_tvalid`` stays high until the
transfer. Replies leave in bracket opening order. The reply FIFO holds 8
words and four more brackets can wait behind it; a bracket found while four
are held is lost and counted, so under long backpressure the replies that
arrive are an in-order subsequence of those expected, and the count of lost
ones is REPLIES_LOST. ``reply_tvalid`` is 0 while ``rst_n`` is active and in
the first cycle after its synchronized release.

Release 1.1 adds bit 57, amp_mismatch, to the reply word. Release 1.0 sends 0
there. In functional operation (``scan_en`` and ``test_mode`` low) every other
bit and every other output of the two releases is equal, cycle for cycle.
Release 1.2 changes only bits 7:0 of the ID register (see Release
identification below).

APB
---

The slave follows APB (AMBA 3 with ``pready`` and ``pslverr``). Addresses are
byte addresses; bits 1:0 are ignored. Every access completes with
``apb_pready`` high in the first access cycle, except a counter read while the
core is out of reset, which holds ``apb_pready`` low until the value arrives
from the ``clk`` domain (at most 12 ``pclk`` cycles).

=======  ==================  ====  ===========  ========================================
Offset   Name                Type  Reset        Function
=======  ==================  ====  ===========  ========================================
0x000    ID                  RO    see below    0x4752, LANE_COUNT and the release
0x004    DET_THRESHOLD       RW    0x0100000    bits 27:0, envelope threshold
0x008    MATCH_FRACTION      RW    0xE666       bits 15:0, T in units of 2^-16
0x00C    OVERLAP_FRACTION    RW    0x8000       bits 15:0, T_ov in units of 2^-16
0x010    AGING_LIMIT         RW    0x040        bits 9:0, 64-sample units; writes
                                                below 16 store 16
0x014    TOLERANCE           RW    0x1          bits 1:0, samples
0x018    STATUS              RO    0            bit 0: core out of reset; bit 1:
                                                configuration load in progress
0x100    SAMPLES             RC    0            ``now``, 24 bits
0x104    PULSES_DETECTED     RC    0            leading edges
0x108    PULSES_DROPPED      RC    0            pulses lost to a full ring
0x10C    PULSES_DECIDED      RC    0            decisions
0x110    PULSES_UNASSIGNED   RC    0            decisions with cl0 = 31
0x114    OVERLAP_CLAIMS      RC    0            overlapped pulses that claimed a slot
0x118    REPLIES_SENT        RC    0            reply transfers
0x11C    REPLIES_LOST        RC    0            brackets lost to a full table
0x120    ALIGN_ERRORS        RC    0            partial samples discarded
=======  ==================  ====  ===========  ========================================

RO and RW registers are in the ``pclk`` domain. RC (read, core) registers are
32-bit wrapping counters in the ``clk`` domain, cleared by ``rst_n``; a read
returns the value at some cycle between the start of the access and its
completion. A counter includes its event from the cycle after it: the reply
transfer, the decision in cycle D, the cycle W in which a dropped pulse meets
the full ring, the lost bracket's opening. ALIGN_ERRORS includes a discarded
partial sample from the second cycle after the beat that discards it, and
PULSES_DETECTED a leading edge from the seventh cycle after the ``now``
increment of its sample. Unused bits read 0.

Errors, each with ``apb_pslverr`` high in the completing cycle and no effect:

* a write to an RO or RC register, or to an unmapped address (reads of an
  unmapped address return 0 without an error);
* a read of an RC register while the core is in reset, or when ``rst_n``
  asserts before the value arrives (``apb_prdata`` is then 0).

STATUS bit 0 and these errors follow ``rst_n`` through a two-stage ``pclk``
synchronizer. An access that starts within three ``pclk`` cycles after
``rst_n`` asserts, or within five after its release, may see either state.

Release identification
----------------------

The ID register reads 0x4752 in bits 31:16 and LANE_COUNT in bits 15:8
(three in releases 1.x, four in the four-lane derivative). Bits 7:0 give the
release.

=======  =========  ===========  ======================================
Release  Bits 7:0   ID           Reply bit 57
=======  =========  ===========  ======================================
1.0      0x01       0x4752_0301  always 0
1.1      0x01       0x4752_0301  amp_mismatch
1.2      0x12       0x4752_0312  amp_mismatch
2.0      0x20       0x4752_0420  amp_mismatch (four lanes)
2.1      0x20       0x4752_0420  amp_mismatch (four lanes)
2.2      0x22       0x4752_0422  amp_mismatch (four lanes)
2.3      0x23       0x4752_0423  amp_mismatch (four lanes)
=======  =========  ===========  ======================================

From release 1.2 on, bits 7:0 hold the release as two BCD digits, and a
host decodes the release from them alone, except that release 2.1 reads
0x20 as release 2.0 does. Releases 1.0 and 1.1 both put 0x01 there. On a block that reads 0x01, a reply with bit 57 set shows
release 1.1, but until one arrives a clear bit 57 must be taken as
unchecked, because release 1.0 sends the same word. On release 1.2 a clear
bit 57 means that the F1 and F2 amplitudes are within 2:1.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Where requests meet
     - Outcome
   * - APB write to a configuration register while a shadow load is in
       progress
     - The shadow is loaded again after the load in progress; the last
       written value wins.
   * - Counter read against the counter's update in the same cycle
     - The read returns the value before or after the update; either is
       correct.
   * - Attribute SRAM: detection write, assignment write and decoder read in
       one cycle
     - One access a cycle; the assignment write goes first, then the
       detection write, then the decoder read. They address different
       entries, so the order does not change a result.
   * - Signature SRAMs: detection write and issue prefetch
     - The write goes first; the prefetch reads another entry a cycle later.
       Both reach the SRAMs a cycle after they are decided, through the
       command register of each SRAM pair, in the order decided.
   * - Lane SRAM port
     - Reads in cycles 0 to 31 of a window, the pending write in 32 to 39;
       never both. From cycle 50 until the next issue every lane reads word
       0 in each cycle.
   * - Bracket table: a bracket leaves for the FIFO in the cycle in which
       another opens
     - The leaving bracket still counts as held, so with four held the new
       one is lost.
   * - APB write of TOLERANCE while brackets are open or decided pulses wait
       for the decoder
     - Which value applies to entries not yet taken and to brackets not yet
       settled is free, and the steps of one bracket may use different
       values.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. The ``clk`` domain's release then
passes one repeater register beside each unit, so every unit of that domain
leaves reset together at the third ``clk`` edge that samples ``rst_n`` high,
and the first cycle after the release is the cycle that follows that edge.
The repeaters are cleared asynchronously by the synchronizer's output, so an
assertion of ``rst_n`` reaches every unit without waiting for an edge.
``test_mode`` bypasses the synchronizers and the repeaters.

=================  ==================================================================
Reset              Effect
=================  ==================================================================
``rst_n`` alone    Clears the ``clk`` domain: sample alignment, ring, slots and
                   centroid pointers, brackets, reply FIFO, counters and the active
                   and shadow configuration. Centroid SRAM contents are not cleared;
                   every slot is free after reset, so no old centroid is used. The
                   event pipeline runs on. APB configuration accesses complete as
                   usual; counter reads fail with ``apb_pslverr``. After the release
                   the shadow is loaded from the configuration registers before the
                   first pulse can issue. While ``presetn`` is held low, the core
                   runs on the reset values until the load that follows the release
                   of ``presetn`` applies.
``presetn`` alone  Clears the configuration registers and the APB slave. An access
                   in progress is abandoned (the master must not rely on it). After
                   the release the shadow is loaded with the reset values, whatever
                   the state of the handshake was. The core runs on with its active
                   values until that load applies.
both               Both of the above.
=================  ==================================================================

Minimum lengths: ``rst_n`` must stay low for at least 4 ``pclk`` periods
(80 ns), and ``presetn`` for at least 4 ``pclk`` periods (80 ns). These cover
the two-stage synchronizers of each domain and the two-stage
synchronization of each handshake toggle on the far side, with one period of
margin. No port accepts a transfer while the logic behind it is in reset: the
sample port drops beats, the reply port holds ``reply_tvalid`` low, and APB
counter reads fail. An APB access in the first ``pclk`` cycle after the
synchronized release of ``presetn`` completes normally.
