Cotabato-GRS specification
==========================

Cotabato-GRS (``garble_resolver``) is the garble resolver of the remote
receiver ASIC of an airport surface multilateration station. It takes the
16-channel array samples, detects pulses, forms a spatial signature for each
pulse, clusters pulses by direction of arrival in comparator lanes and decodes
Mode A/C replies from the pulses of one cluster. Each reply leaves as a 64-bit
word on an AXI4-Stream port. The block is one flat hard macro in IHP SG13G2
with ten SRAM macros (six for signatures, one for attributes and one for each
of the three lanes), closed at 160 MHz.

The ports, registers, resets and every ordering rule seen from outside are in
the Cotabato-GRS interface document. This document defines the
function, bit for bit, and the timing of every event that decides a result.
The reference model in ``model/`` implements it.

Clocks and timing of events
---------------------------

All logic except the APB slave runs on ``clk`` (6.25 ns). The APB slave and
the configuration registers run on ``pclk`` (20 ns), asynchronous to ``clk``.
A *cycle* below is a ``clk`` cycle, counted from the first cycle after the
synchronized release of ``rst_n``.

Samples and the sample counter
------------------------------

A beat is accepted in a cycle with ``sample_valid`` high. Beat k of a sample
carries channels 2k and 2k+1. Within ``sample_data``, bits 11:0 are I of
channel 2k, bits 23:12 its Q, bits 35:24 I of channel 2k+1 and bits 47:36 its
Q, all two's complement.

Alignment follows these rules:

* An accepted beat with ``sample_first`` high is beat 0 of a new sample. A
  partial sample in progress is discarded and counted as an alignment error.
* An accepted beat with ``sample_first`` low is the next beat of the sample in
  progress. With no sample in progress (before the first ``sample_first``
  after reset, or after beat 7) the beat is discarded; such beats are not
  counted.
* The sample is complete when its beat 7 is accepted. Gaps (cycles with
  ``sample_valid`` low) may fall anywhere and change nothing but timing.

The sample counter ``now`` (24 bits, wrapping) is the number of complete
samples since reset. It increments in the cycle after the cycle that accepts
beat 7. The time stamp of a sample is the value of ``now`` before that
increment, so the first sample after reset has time stamp 0. All times below
are in samples (50 ns at 20 MS/s) unless they say cycles.

Envelope and pulse detection
----------------------------

For sample n, the envelope is

    E[n] = sum over the 16 channels of (I^2 + Q^2)

as a 28-bit unsigned value (its maximum, 2^27, fits). E[-1] is 0 after reset.

Sample n is a leading edge when all of these hold:

* E[n] >= DET_THRESHOLD (the active value, see Configuration),
* E[n] >= 2 E[n-1],
* no leading edge lies in n-5 to n-1.

A pulse is formed for every leading edge n from samples n+2 to n+5 (the flat
top). Its attributes are:

* time stamp ``ts`` = n;
* amplitude = E[n+2] / 2^17, rounded to nearest even and saturated to 11 bits;
* overlap flag, set when some m in n+2 to n+5 has E[m] >= 2 E[m-1] or
  2 E[m] < E[m-1] (a second pulse starts or one ends inside the flat top);
* signature: for each channel c and component (I, Q), the element

      s = sat12( rne( (x[n+2] + x[n+3] + x[n+4] + x[n+5]) / 4 ) )

  where rne is rounding to nearest with ties to even, and sat12 saturates to
  -2048 to 2047.

A second leading edge cannot occur inside the flat top, because of the
five-sample blanking; a pulse that starts there marks the earlier pulse as
overlapped and is not detected on its own. The blanking limits detection to
one pulse every six samples (48 cycles), just above the issue rate of one
pulse every 50 cycles, so pulses wait only in dense trains. The edge test of
sample n uses the DET_THRESHOLD active four cycles after the cycle in which
``now`` increments for sample n.

The signature is 16 complex elements of 12-bit I and Q, 384 bits. Element e
occupies bits 24e+11 to 24e (I) and 24e+23 to 24e+12 (Q). Element pair p
(p = 0 to 7) is elements 2p and 2p+1, bits 48p+47 to 48p.

A pulse is ready for the ring in the third cycle after the cycle that accepts
beat 7 of sample n+5 (cycle A+3 for acceptance in cycle A). Its signature is
written in that cycle W = A+3 and its attribute word in W+3 (a cycle later
when the assignment write takes the port); the pulse cannot issue before its
attribute word is written. Neither the signature nor the amplitude needs
saturation logic, because four rounded 12-bit samples divided by 4 and
E <= 2^27 stay within range. Every pulse of
time stamp n is therefore in the ring, or dropped, before ``now`` reaches n+7.
This bound is called DET_LAG = 7.

Pulse ring
----------

The ring holds 256 pulses in arrival order. Entry i holds the signature of a
pulse in address i of the six 256x64 signature SRAMs (SRAM j holds element
pairs bits 64j+63 to 64j of the 384-bit signature) and its attribute word in
address i of the 256x48 attribute SRAM.

Attribute word:

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
23:0       ts        time stamp
34:24      amp       amplitude
35         ovl       overlap flag
36         gap       first pulse stored after one or more dropped pulses
41:37      cl0       first cluster, 31 for none
46:42      cl1       second cluster, 31 for none
47         decided   the assignment has written cl0 and cl1
=========  ========  =========================================================

Detection writes the whole word with cl0 = cl1 = 31 and ``decided`` clear.
The assignment writes bits 47:37 alone, with the SRAM's bit mask.

Pointers (8-bit index, 9-bit count): the write pointer, the issue pointer,
the decoder pointer and the retire pointer, in that order from newest to
oldest. The ring is full when it holds 256 entries, counting from the retire
pointer. A pulse that finds the ring full is dropped and counted
(PULSES_DROPPED), and the next stored pulse has ``gap`` set.

Issue windows
-------------

The issue unit takes pulses in ring order. A stored pulse can issue from the
fifth cycle after its ring write (the write in cycle W, the issue no earlier
than W+5), and no earlier than 50 cycles after the previous issue. The SRAM
command of each signature pair is registered beside the pair, so a write or
prefetch decided in cycle C reaches the SRAM pins in C+1, and the prefetched
signature reaches the issue unit in C+4. When both
hold it issues at once, so with pulses waiting one issues every 50 cycles.

The issue cycle is cycle 0 of the pulse's window. In cycles 0 to 31 every
lane reads its centroid SRAM, beat b reading word 8(b/8) + (b mod 8), which is
element pair b mod 8 of slot b/8. In cycles 32 to 39 the lane that holds the
pending update (below) writes its eight words. Cycles 40 to 49 are idle on the
lane port. From cycle 50 until the next issue each lane reads word 0 in every
cycle, so that the read of the issue cycle does not wait for the issue strobe,
which comes from across the block.

The issue unit broadcasts two 48-bit slices each beat: element pair b mod 8
of the current pulse's signature and of the previous issued pulse's
signature (zero before the first issue after reset).

The decision of the pulse is registered in cycle D = 48 of its window,
exactly, for every pulse. The next window cannot open before cycle 50.

Centroids and the pending update
--------------------------------

Each lane holds four slots (centroids), slot k of lane l being cluster
4l + k. A centroid element is 16-bit I and 16-bit Q, two's complement,
representing 16 times a signature element. A 64-bit SRAM word holds two
elements: bits 15:0 I and 31:16 Q of the even element, bits 47:32 and 63:48
of the odd one.

A pending update, left by the decision of the previous pulse, names one slot
and is one of:

* *move*: c' = c + rne((16 r - c) / 8), saturated to 16 bits, per component,
  where r is the previous pulse's signature rotated by q quarter turns, q
  being the quadrant kept with the update;
* *claim*: c' = 16 s of the previous pulse's signature (no rotation), in place
  of the read data;
* none.

Rotation by q quarter turns maps (I, Q) to (I, Q), (-Q, I), (-I, -Q) and
(Q, -I) for q = 0, 1, 2, 3. The product 16 r is formed exactly (a negated
-2048 is 2048) before the difference.

During the window, every slot is compared as c' (the read data with the
pending update applied to its slot, or unchanged for other slots). The lane
that owns the pending slot holds the eight words of c' and writes them back
in cycles 32 to 39.

Comparison
----------

For the current pulse's signature s and a slot's c', over the 16 elements:

* inner product z = sum of conj(s) c', so Re z = sum (sI cI + sQ cQ) and
  Im z = sum (sI cQ - sQ cI), exact in 33 bits each;
* P = (Re z)^2 + (Im z)^2, exact in 66 bits;
* \|s\|^2 = sum (sI^2 + sQ^2), 28 bits; \|c'\|^2 = sum (cI^2 + cQ^2), 36 bits;
* Q = (T \|s\|^2) \|c'\|^2, exact in 80 bits, with T the active MATCH_FRACTION,
  or OVERLAP_FRACTION for a pulse with the overlap flag. T \|s\|^2 is formed
  once per pulse by the issue unit;
* match = slot valid, \|s\|^2 > 0, \|c'\|^2 > 0, and P 2^16 >= Q;
* score = L(P) - L(\|c'\|^2), 20 bits signed.

The logarithm L(x) for x > 0, in units of 2^-12: let e be the position of the
leading one of x, and m18 the 18 bits below it (zeros appended where x has
fewer). With i = m18[17:12] and f = m18[11:0],

    L(x) = 4096 e + G[i] + rne( (G[i+1] - G[i]) f / 4096 )

where G[i] = rne(4096 log2(1 + i/64)) for i = 0 to 64 (G[0] = 0,
G[64] = 4096). The table is in ``model/grs_model/logtable.py`` and
``rtl/log2_table.sv`` and is generated by ``model/gen_logtable.py``. The
error of L is below 0.0003 in log2, so two matching centroids whose
normalized correlations differ by 0.1% rank correctly.

Quadrant of z, kept for a move: q = 0 if \|Re z\| >= \|Im z\| and Re z >= 0;
q = 2 if \|Re z\| >= \|Im z\| and Re z < 0; otherwise q = 1 if Im z > 0, and
q = 3 if Im z < 0. Rotating r by q aligns the update with the carrier phase
of the centroid, so replies of unrelated carrier phase reinforce the centroid.

Decision
--------

The best match is the matching slot with the highest score, the lowest
cluster number on a tie. For a pulse with the overlap flag, the second match
is the best of the remaining matching slots by the same rule.

* With a best match: cl0 = best; cl1 = second match for an overlapped pulse,
  else 31. The pending update for the next window is a move of the best slot
  with the quadrant of its z. The best slot's age and, if any, the second
  slot's age are reset to 0.
* With no match and \|s\|^2 > 0: the pulse claims the lowest free slot: cl0 =
  that slot, cl1 = 31, the pending update is a claim of it, the slot becomes
  claimed with age 0. An overlapped pulse that claims is counted
  (OVERLAP_CLAIMS).
* With no match and no free slot, or with \|s\|^2 = 0: cl0 = cl1 = 31, no
  update, counted (PULSES_UNASSIGNED).

Every decision is counted (PULSES_DECIDED) and written to the pulse's
attribute word, after which the decoder may use it.

Slots and aging: a slot is valid when it has been claimed since reset and its
age is below the active AGING_LIMIT, and free otherwise. Each slot's age
counts the 64-sample ticks (cycles in which ``now`` increments to a multiple
of 64) since it was claimed or joined, saturating at 1023; a reset to 0 and a
tick in the same cycle leave 0. The valid and free states used by a window
are those at the start of its cycle 0, before that cycle's tick and before an
AGING_LIMIT applied in it. L(0) is taken as 0 (it is reached only with
T = 0).

Bracket decoder
---------------

The decoder takes decided pulses in ring order. For a pulse P of time stamp
t, for cl0 and then cl1 of P, where that cluster k is not 31:

1. F1 search. F1 is the earliest ring entry before P that belongs to k (cl0
   or cl1 equal to k), with ts in t - 406 - tol to t - 406 + tol (tol the
   active TOLERANCE) and, where cluster k has a previous-bracket record r,
   ts > r + tol. With no such entry, nothing further happens for k.
2. The record of k becomes r = ts(F1) + 493.
3. A bracket opens with F1, F2 = P and cluster k, if fewer than four brackets
   are held; otherwise it is lost and counted (REPLIES_LOST).
4. Code positions. With t1 = ts(F1), position j (1 to 13) is set when an
   entry strictly between F1 and P belongs to k with ts within tol of
   t1 + 29 j. Positions 1 to 13 are C1, A1, C2, A2, C4, A4, X, B1, D1, B2,
   D2, B4, D4.
5. SPI. The bracket settles when ``now`` - (t1 + 493 + tol) >= DET_LAG and
   no undecided entry has ts <= t1 + 493 + tol. SPI is then set when an entry
   after P belongs to k with ts within tol of t1 + 493.

The incomplete flag is set when an entry after F1 and up to the end of the
SPI window has ``gap`` set or is decided with cl0 = 31. The entries from F1 to
F2 are judged when the bracket opens (they may retire before it settles), the
entries after F2 when it settles. The framing-overlap flag is set when F1 or
F2 has ``ovl``; the code-overlap flag when an entry counted for a code
position or SPI has ``ovl``.

A bracket lost at step 3 still updates the record at step 2. Settled brackets
that wait for the FIFO count as held. The decoder takes a decided pulse within
32 cycles of its decision; the exact cycle changes nothing but the moment an
entry retires, which matters only to a pulse that meets a full ring. As soon
as the attribute word of the next pulse to take is in the ring, before its
decision, a binary search over the ring finds the first entry with ts at or
above t - 409, so the F1 search reads at most four entries however far back
the window lies.

A bracket also waits until the decoder has taken every entry with ts up to
t1 + 493 + tol, which delays settling by the decoder's lag only. The F2
pulse's own ``gap`` flag sets the incomplete flag, and X counts as a code
position for the code-overlap flag.

Amplitude check. Two aircraft on one bearing can fall into one cluster, and
an F1 of one with a pulse of the other 20.3 us later then forms a phantom
bracket. The pulses of one reply have nearly equal amplitudes, so the
amp_mismatch flag is set when the larger of a1 and a2 is more than twice the
smaller, where a1 and a2 are the amp fields of the attribute words of F1 and
F2. In integers the flag is a1 > 2 a2 or a2 > 2 a1. A ratio of exactly 2 leaves
it clear, as do two zero amplitudes, and one zero amplitude with the other
above zero sets it. Nothing else of the decoder depends on the flag: the
record, REPLIES_LOST, settling, retiring and the order of the replies are as
without it.

Brackets leave in the order in which they opened, each as soon as it and all
older ones have settled and the reply FIFO (8 words) has room. A bracket that
can leave has its word on ``reply_tdata``, with ``reply_tvalid`` high, at most
twelve cycles later when the FIFO holds no older word.

Reply word:

=========  ============  ====================================================
Bits       Field         Meaning
=========  ============  ====================================================
23:0       f1_ts         time stamp of F1
35:24      code          A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1, bit 35 first
36         spi           SPI present
37         x             X position present
42:38      cluster       cluster k
43         frame_ovl     F1 or F2 overlapped
44         code_ovl      a code or SPI pulse overlapped
45         incomplete    a gap or unassigned pulse lies inside the bracket
56:46      f1_amp        amplitude of F1
57         amp_mismatch  amplitudes of F1 and F2 differ by more than 2:1
63:58      zero
=========  ============  ====================================================

Retiring entries. The oldest entry is retired when the decoder has passed it,
no unsettled bracket has its F2 at or before it, and its age against the
reference exceeds 406 + tol, where the reference is the time stamp of the
oldest entry that the decoder has not taken, or ``now`` - DET_LAG when there
is none. A sweep over the clusters clears a record once ``now`` - r reaches 2^22
samples. By then no F1 candidate can lie at or before r + tol, so clearing it
changes no result, and no record is compared across the wrap. Because entries and records are
retired by time even without new pulses, and the decoder never waits for the
reply port, every time stamp compared is within 2^22 samples of the other,
and all comparisons are exact modulo 2^24.

Configuration
-------------

The configuration registers live in the ``pclk`` domain. The ``clk`` domain
keeps a shadow copy, loaded as one set through a toggle handshake after every
APB write to a configuration register, after every release of ``rst_n`` and
after every release of ``presetn``. A loaded shadow is applied to the active
copy at the first cycle that is either cycle 0 of a window, or a cycle in
which ``now`` increments while no window is open. A pulse issued in the
applying cycle uses the new fractions. The detection, aging and decoder use
the active values from the cycle after it. "``now`` increments" means the
cycle in which the new value of ``now`` is first visible (A+1 for beat 7
accepted in cycle A); the aging tick uses the same cycle. A release of
``rst_n`` returns the active and shadow copies to the register reset values
until the reload arrives.

While the core is out of reset, a write reaches the shadow within two ``pclk``
cycles after it completes, or within three after the load in progress ends.
STATUS bit 1 reads 0 again at most eight ``pclk`` cycles after the last write,
or fourteen after a release of ``rst_n`` or ``presetn``, whichever is later.

Counter reads use a four-phase handshake (request and acknowledge levels,
each through a two-stage synchronizer); the counter value is captured into a
holding register that is stable while the acknowledge is high. A level that
resets to 0 cannot be faked by a core reset, as a toggle could be.

Units and size
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Planned cells
     - Synthesized cells
   * - ``sample_ingest``
     - alignment and the sample counter
     - 1,000
     - 254
   * - ``envelope_detector``
     - envelope and leading edges
     - 4,000
     - 2,650
   * - ``signature_builder``
     - flat-top sums
     - 5,000
     - 4,479
   * - ``pulse_list``
     - ring pointers and prefetch
     - 4,000
     - 2,254
   * - ``issue_unit``
     - windows, norms, broadcast
     - 5,000
     - 8,194
   * - ``comparator_lane`` (each)
     - one lane
     - 17,500
     - 25,454
   * - ``assignment_unit``
     - slot table and decision
     - 5,000
     - 2,608
   * - ``attribute_store``
     - attribute SRAM and its clients
     - 1,500
     - 381
   * - ``bracket_decoder``
     - framing, codes, replies
     - 5,000
     - 10,749
   * - ``reply_output``
     - reply FIFO and stream
     - 1,000
     - 1,968
   * - ``apb_registers``
     - APB slave and shadow
     - 3,500
     - 1,570
   * - ``core_counters``
     - counters
     - (with APB)
     - 920
   * - ``event_pipeline``
     - event stages
     - 400
     - 256

The synthesized counts come from synthesis of each module alone at the slow
corner (the assignment unit with four lanes); flat synthesis of the whole
block shares some logic, so its totals are lower than the sum. The lane is
45% over the plan, mainly in the per-beat products, the 512-bit write-back
buffer and the P and Q multipliers, which are shared between two passes.

``LANE_COUNT`` is set from the first synthesis of the whole block, to the
value in its range nearest the planned 105,000 instances:

==========  ==========  ==========  ==========================
LANE_COUNT  Cells       Registers   Cell and macro area (um2)
==========  ==========  ==========  ==========================
2           79,125      10,407      1,900,470
3           106,016     12,601      2,295,477
4           134,622     15,153      2,721,819
5           161,852     17,027      3,102,240
==========  ==========  ==========  ==========================

The block is built with three lanes: 12 tracked directions and ten SRAM
macros (6 + 1 + 3). Cluster numbers run from 0 to 11, and the ID register
reads 0x4752_0312 in release 1.2 (the interface document, Release
identification).

Memories
--------

=================================  =====  ================  ===========================
Macro                              Count  Size (um)         Use
=================================  =====  ================  ===========================
RM_IHPSG13_1P_256x64_c2_bm_bist    6      784.48 x 118.78   pulse signatures
RM_IHPSG13_1P_256x48_c2_bm_bist    1      596.48 x 118.78   pulse attributes
RM_IHPSG13_1P_64x64_c2_bm_bist     3      784.48 x 64.36    centroids, one per lane
=================================  =====  ================  ===========================

The ten macros take 781,400 um2. Clock to read data is 5.0 to 5.6 ns at the
slow corner, so every read data pin goes straight into a read register at the
pins, and the SRAM clock pins are clocked 1.0 ns ahead of the register tree
(0.8 to 1.2 ns at the slow corner, at least 0.2 ns at the fast corner). The
lead gives the read path its slack and the data and address pins the 1.05 ns
of hold that they need at the slow corner. Before the tree is built the
constraints model the lead as a latency of -1.0 ns on the SRAM clock pins.
The BIST port is unused: its clock, enable and strobes are tied to 0, and its
address, data and mask inputs take the functional nets, whose pins lie next to
theirs (0.5 to 1.4 um). Tied off instead, they needed about 140 tie
connections a macro along the pin edge, and the channels overflowed more
(run ``congestion``). A_DLY is tied to 1.

Floorplan
---------

The RTL is frozen. The outline follows from the placed cell area of the
frozen RTL and the macro area at 62% utilization and 1.6:1:

    core area = (1,917,403 + 781,401) / 0.62 = 4,352,910 um2
    width = sqrt(1.6 x 4,352,910) = 2,639 um, height = 1,649 um

The placed cell area (scan flops and repair buffers included) is that of the
placement with the frozen RTL (run ``congestion``, kept floorplan). On the
site and row grid the core is 2,639.04 x 1,648.08 um (4,349,349 um2, aspect
1.601), and the die adds a margin of one row and whole sites (10.08 um east
and west, 11.34 um north and south): 2,659.20 x 1,670.76 um (4,442,885 um2).
Data flows from west to east, so the core is split into three
columns, which place the pulse list, the back end and the pins. The lane
SRAMs lie in a row along the north edge, above the logic of their lanes:

==========  ==========  ====================================================
Region      Width       Content
==========  ==========  ====================================================
front end   51.5%       six signature SRAMs upright in three facing pairs
                        from the west edge along the south edge, each pair
                        sharing a 180 um vertical channel between its pin
                        edges for the read registers; ingest, envelope,
                        signature builder, pulse list and issue unit above
lanes       33.5%       lane logic, which also takes the north of the front
                        end and of the back end below the lane SRAM row
back end    15.0%       assignment, attribute SRAM turned so that its pins
                        face west, bracket decoder, reply FIFO, APB
north row   full width  the three 64x64 lane SRAMs flat, west to east in
                        lane order, pins facing south, with 60 um gaps
==========  ==========  ====================================================

SRAMs block Metal1 to Metal4, so only Metal5 crosses them, and it runs
horizontally. An SRAM inside the core would be a wall for the vertical
layers if it lay flat, so the pulse-list SRAMs stand upright: horizontal wires
cross them on Metal5 and vertical wires pass in the channels and in the gaps
between pairs. The lane SRAMs lie flat along the north edge instead, where
nothing lies beyond them, so they block no route, and each faces the logic of
its own lane. Lane l occupies the area under its SRAM (lane 0 in the
north-west, lane 1 in the middle, lane 2 in the north-east), and the placer
keeps it there without a fence because the SRAM's 64 data outputs and the
lane's read register pull it. With the lane SRAMs upright and staggered in a
33.5% column (the floorplan before this one), the lanes did not fit their
column and the placer split them between the column and the front end's
north, which left long wires inside a lane; global routing overflowed by
34,988 tracks, against 8,971 with the row (run ``closure_floorplan``). Each
pulse-list channel is a fenced region that holds only the cells wired to that
pair's pins. Without the fence the placer filled the channels with signature
logic and nets detoured round the pairs. The read register of every SRAM data
output is placed at its pin, since an SRAM output may drive only 64 fF.
Other cells are placed freely.

The gaps of the north row carry the north pins: scan in the first gap (over
the front end), ``clk`` and ``rst_n`` in the second, APB east of the row. The
event bus pins sit at the same height on the west and east edges, in the
neighbours' bit order, in a 200 um band under the north row, which no other
SRAM enters. A turned SRAM has its supply bars across the TopMetal1 straps,
which feed it directly; a flat SRAM gets Metal5 straps across its bars.
Pins: west for samples and event input, east for event output and replies,
north for APB, clocks, resets and test.

Power grid
----------

The cells' Metal1 rails are fed from TopMetal1 straps 2.2 um wide that run
north to south, VDD and VSS alternating, each at a 50 um pitch, with vias
from Metal1 to TopMetal1 at every crossing. A flat SRAM gets Metal5 straps
2.2 um wide at a 20 um pitch across its Metal4 supply bars, which the
TopMetal1 straps cross. The VDDARRAY! bars of a flat lane SRAM cover only its
top 18.9 um. In the north row one VDD strap lies over them (1,645.3 to
1,647.5 um), and the grid stage's connectivity check finds every supply shape
connected. A turned SRAM has its bars across the TopMetal1 straps, which
feed it directly. The block's supply pins are its TopMetal1 straps.
TopMetal2 belongs to the chip. Its straps are assumed to run east to west at
a 200 um pitch, with VDD and VSS alternating at half that pitch and the first
VDD strap 50 um above the die's south edge. The block is fed where they cross
its TopMetal1 straps (479 VDD and 416 VSS points on the frozen outline). The
IR stage writes these points, and sign-off reads them as its power sources
(``signoff/power_sources.toml``). Static drop is at most 3% of the supply on
each rail. Sign-off measured 0.244% (2.93 mV) on VSS and 0.094% on VDD at
92.4 mW of workload power (run ``closure_r3``).

Timing plan
-----------

A register-to-register stage has 6.25 ns less 0.19 ns of uncertainty, the 5%
late derate on cells and nets, the scan flop's clock to output and setup and
the clock gate, which leaves about 5.1 ns of Liberty delay at the slow
corner. The target at placement is worst slack no worse than -0.31 ns (5% of
the period). Every lane arithmetic stage after the SRAM read register (stages
1 to 10 of the lane) must have its worst slack within 0.6 ns of the others'.
Ports are budgeted against the mean clock arrival at the registers: samples
2.5 ns, event bus 2.8 ns each edge, replies 3.1 ns each way, APB 9 ns each
way on pclk. Crossings between clk and pclk are bounded by one clk period
with set_max_delay and have no hold check in functional operation. The shift
mode runs both clocks in phase, so the flow keeps their hold check and repairs
it for that mode.

Test
----

Full scan in eight chains of equal length (within 10%). Flops are swapped for
scan flops after the floorplan and stitched by location after global
placement. The pclk flops sit at the end of chain 7 behind a lockup latch
(sg13g2_dllrq_1). No chain ends on a synchronizer's first stage. Each chain
reaches its ``scan_out`` through an AND gate with ``scan_en`` (sg13g2_and2_1),
which takes the place of the RTL's constant driver, so the port stays at 0 in
functional operation. Clock gates
on the lane pipeline, signature and pulse-list registers take ``scan_en`` as
their test enable, so they are open in shift. ``test_mode`` bypasses both
reset synchronizers and the core reset's repeater registers.

Area-recovered lanes
--------------------

The compact block (level ``garble_resolver_compact``) keeps the function,
ports, pin edges, limits and ID (0x4752_0423) of the four-lane block and
recovers area in the comparator lanes and the pulse list. Its RTL is the
four-lane RTL with the changes below, built as a copy like the four-lane
block's and judged by the same four-lane testbench and cases. The four-lane
block stays as released.

At the four-lane block's synthesis (source of commit ``3bb1855``), a lane
takes 25,346 cells and 2,126 registers against the planned 17,500 cells, and
375,895 um2 with its SRAM. Stage 2 holds 100,970 um2 of it (the signature
products and the centroid norm products), stage 4 75,910 um2 (the squares of
Re z and Im z in six pieces and three 44 x 6 threshold products, with 343
register bits), and the write-back buffer 33,578 um2 in 576 register bits.
The layout adds 17.3% to the synthesized area, half of it by swapping every
register for a scan flop (about 15 um2 each), so each register removed saves
about 64 um2 placed.

.. list-table::
   :header-rows: 1

   * - Change
     - What goes
     - Why the function is unchanged
   * - Shared write-back buffer
     - the eight 64-bit words and the write data register of three lanes
       (1,728 bits), and their selects
     - Only the lane that owns the pending slot writes back (Centroids and
       the pending update). One buffer in the cluster engine
       (``centroid_writeback``) keeps its own window counter and copy of the
       pending update, both loaded by the same issue strobe as the lanes'.
       It takes c' from the owning lane's stage 1 register in cycles 3 to 34
       exactly as the lane's buffer did, and its write data register loads
       the next word in cycles 31 to 38. The owning lane still registers the
       SRAM's address and write enable, so the SRAM writes word j in cycle
       32+j with that word, as before. The other lanes' SRAMs see the same
       data and no write.
   * - Dropped copies in the lane
     - the copies of the quadrant, norm exponent, mantissa and non-zero
       flag, power exponent and match carried from stage 4 and 7 to stage 9
       (112 bits)
     - Stage 4 registers load once a slot, in cycle 8k+12, and stage 7
       registers in 8k+15. Both hold for eight cycles, which covers stage 10
       of the same slot in 8k+18. The second stage 1 register of c' stays:
       it feeds the norm products and the shared buffer, so that the first
       drives only the products of Re z and Im z.
   * - P and Q multiplied into their registers
     - the six square pieces and three threshold products of stage 4 (282
       bits) and the stage 5 registers (128 bits)
     - P = (Re z)^2 + (Im z)^2 is formed by a 33-bit square into a 66-bit
       register, Re z in 8k+12 and Im z added in 8k+13. Q = (T \|s\|^2)
       \|c'\|^2 is formed in three passes of 44 x 12 bits in 8k+12 to
       8k+14, the norm's top third first, each pass shifting the sum up 12
       bits before adding. Two operand registers hold what the passes read,
       so no select stands in front of a multiplier: the square operand
       takes Re z with the last beat's sum in 8k+11 and Im z from stage 3 in
       8k+12, in place of the stage 4 copy of Im z, and the threshold operand
       takes all 36 bits of the norm in 8k+11 and moves them up 12 bits in
       each of the next two cycles (it grows from 18 to 36 bits). Both
       results are exact, P in 66 bits and Q in 80, and stage 7 reads them in
       8k+15 as before.
   * - One logarithm unit
     - a second table, two 7 x 6 interpolation products and their adder,
       and 38 register bits
     - The norm of c' is ready from stage 4. It goes through the table and
       interpolation in cycles 8k+14 and 8k+15 into its own fraction
       register, and P in 8k+16 and 8k+17. L(x) is computed exactly as
       before, including its rounding to nearest even and L(0) = 0.
   * - Prefetch register of the pulse list
     - 384 bits
     - No prefetch read starts while a prefetched signature waits, and the
       read register at the SRAM pins loads only in the cycle after a
       prefetch read, behind its own clock gate, so it holds the signature
       until the issue, through ring writes. The issue unit takes the
       signature from it. The prefetch and issue control is unchanged, so a
       pulse still issues at the later of W+5 and 50 cycles after the
       previous issue.

No operand or result is narrowed, so no rounding or saturation is added or
moved, and no timing exception is added. Each lane's results leave stage 10
in the same cycles as before, so the decision stays in cycle 48, one pulse
every 50 cycles. The clock gates of the lane, signature and pulse-list
registers stay, and each new register group has its own.

The lane arithmetic stages are then 1 to 4 and 6 to 10. No register closes
stage 5, whose work now ends in the stage 6 registers. The stage balance rule
applies to these nine, each taken over the four lanes by register name:

=======  ====================================================  ==============
Stage    Registers                                             Loads (slot k)
=======  ====================================================  ==============
1        ``stage1_centroid_q``                                 every beat
2        ``stage2_*``                                          every beat
3        ``stage3_real_q``, ``stage3_imag_q``,                 every beat;
         ``stage3_norm_q``, ``stage3_square_operand_q``,       8k+11 to 8k+13
         ``stage3_threshold_operand_q``
4        ``stage4_*`` (quadrant, norm exponent, mantissa       8k+12
         and non-zero flag)
6        ``stage6_power_q``, ``stage6_threshold_q``            8k+12 to 8k+14
7        ``stage7_*``                                          8k+15
8        ``stage8_*`` (shared by both logarithms)              8k+14, 8k+16
9        ``stage9_norm_fraction_q``,                           8k+15,
         ``stage9_power_fraction_q``                           8k+17
10       ``stage10_*``                                         8k+18
=======  ====================================================  ==============

By synthesis of each lane alone (runs ``compact_lane_s0`` to
``compact_lane_s5``), the changes take a lane from 375,895 to 286,710 um2 and
from 2,126 to 1,008 registers. The shared buffer adds 588 registers and its
select once, and the pulse list loses 384 registers.

======================================================  ==========  ==========
Lane                                                    Area (um2)  Registers
======================================================  ==========  ==========
four-lane block                                         375,895     2,126
write-back buffer shared, copies dropped                331,903     1,374
stage 5 and 6 registers merged, one logarithm unit      318,997     1,208
P and Q multiplied into their registers                 284,137     944
operand registers, second copy of c' kept               286,710     1,008
======================================================  ==========  ==========

Other candidates were measured and left out. A store of the four slots'
centroid norms would let one shared unit compute the norm of the pending
slot only, since no other slot changes in a window, but the pending slot's
norm is then ready a cycle after its threshold pass needs it. The issue
unit's current signature register (384 bits) could go if prefetch waited for
cycle 33, which moves a rule of the issue windows. Synthesis already builds
the products with radix-4 digits: stage 2's products formed whole rather than
in 6-bit pieces of the signature saved 11,000 um2 a lane in synthesis, but
the placed block grew by 39,000 um2, since repair rebuilt 20,000 cells of the
slower stage 2 (run ``compact_t3``).

Besides the four-lane testbench, the changes are checked by the unit
testbench of the cluster engine against the model at two, four and five
lanes, and by a lockstep simulation of the compact RTL beside the four-lane
RTL that compares, every cycle, the ports, each lane's stage 10 outputs and
every lane SRAM command and write data.
