Plan review
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again from the plan and requirements alone in
a second pass. Each row gives the failing case, its severity, the fix taken
into the specification (or the reason for none) and the test or run that
covers it. A row whose test or run does not exist yet says *open*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Two equal-power replies overlap with steering vectors of
       cross-correlation 0.1; the mixture correlates 0.34 to 0.66 with
       either centroid and matches neither at T = 0.9.
     - high
     - Second fraction T_ov for pulses with the overlap flag; an overlapped
       pulse joins the best and the second match; overlapped claims are
       counted.
     - bench run ``overlap``. At 0, 30, 60, 300 and 330 degrees of carrier
       phase both replies decode with the shared bit. At 180 degrees the
       envelope does not double at the second onset, the overlap flag stays
       clear and both replies lose the shared bit; this weakness stands.
   * - O2
     - One bracket open at a time for 680 cycles while replies complete every
       400 cycles; the decoder falls behind and the ring overflows.
     - high
     - Four brackets held in opening order; the search goes on while they
       wait.
     - bench run ``workload`` checks every expected reply
   * - O3
     - A six-bit logarithm ranked \|c_B\|^2 = 55,115,156,331 (correlation 0.95)
       above \|c_A\|^2 = 65,568,857,409 (0.99).
     - medium
     - Score L(P) - L(\|c\|^2) with a 12-bit fraction (see also S5).
     - model unit test ``test_design_review_score_ranking``
   * - O4
     - C2 and SPI lie 406 samples apart and framed a phantom reply.
     - medium
     - A new F1 of a cluster must lie after the previous bracket's SPI
       window.
     - bench run ``codes``; model unit test ``test_c2_and_spi_frame_no_second_reply``
   * - O5
     - Detection wrote three fields, so a wrapped entry showed its former
       occupant's clusters and decided flag.
     - medium
     - Detection writes the whole attribute word, clusters 31, decided
       clear.
     - bench run ``workload`` (over 256 pulses)
   * - L1
     - Time stamps compared across the 24-bit wrap after a long reply stall
       or quiet gap.
     - high
     - Per-slot age counters; SPI settled from the sample counter and the
       oldest undecided entry; entries retired by time; the decoder never
       waits for the reply port.
     - bracket decoder unit test with a 12-bit time stamp; bench runs
       ``backpressure`` and ``aging``; model unit test
       ``test_time_stamps_wrap``
   * - L2
     - Dropped pulses gave wrong codes with no flag.
     - medium
     - Gap flag on the first pulse after a drop; incomplete flag in the
       reply.
     - bench run ``ring_full``
   * - L3
     - A write of T from 0x7FFF to 0x8000 could be captured as any mix of
       bits.
     - medium
     - Shadow loaded by one toggle handshake and applied at an apply point.
     - bench runs ``config_change`` and ``reset_both``
   * - L4
     - A core reset cut the event bus and lost the first ``sample_first``.
     - medium
     - Event stages without reset; the first ``sample_first`` after the
       release starts the first sample.
     - bench run ``reset_core``
   * - L5
     - A zero signature matched every slot; T = 0 ranked by raw P.
     - medium
     - Zero norms neither match nor claim; the score does not use T.
     - bench run ``corner_values``; model unit tests
   * - B1
     - Regions did not follow the unit areas (back end 92% full).
     - high
     - Region widths from the unit areas.
     - region density report of every placement; on the upright-SRAM
       floorplan the regions hold 58.7 to 60.6% (run ``floorplan_rework``)
   * - B2
     - 50 um SRAM register channels held 93 of 278 flops.
     - medium
     - 90 um channels between facing pin edges.
     - first placement run (legal with one fenced channel a pair); the
       channels are now vertical, between upright pairs
   * - B3
     - A fixed multiply-accumulate split left 3 ns of slack in some lane
       stages and none in the score stage.
     - high
     - Stage cuts set from synthesis stage delays, D kept at 48.
     - ``make stage_balance`` on placed timing: 0.79 ns on the first
       three-lane placement, 0.335 ns after the stage revision, 0.297 ns
       on the frozen floorplan; ``make stage_balance_routed`` on extracted
       routed timing: 0.881 ns, over the limit and listed in
       ``signoff/pending`` (run ``final_signoff``)
   * - B4
     - The cell ceiling is twice the plan.
     - medium
     - Not adopted: the ceiling allows for synthesis settings. LANE_COUNT set
       nearest 105,000 instances at the first synthesis.
     - first synthesis run; full sign-off runs took 28 min 11 s at a
       peak of 14.3 GB (run ``first_signoff``) and 31 min 32 s at a peak of 13.4 GB (run
       ``final_signoff``), on seven cores with the kit's extra DRC rules left
       out
   * - B5
     - SRAM input hold fails at the slow corner with a 0.5 ns early clock.
     - medium
     - SRAM clock pins 1.0 ns ahead of the register tree.
     - ``reports/memory_hold_cts.rpt`` and ``memory_hold_final.rpt`` give
       the worst hold of every SRAM data, mask, address and control pin group
       at the slow and the fast corner (mask pins tied high are
       unconstrained). After the tree the worst is
       +0.300 ns slow and +0.099 ns fast, with the SRAM clock lead at 0.95 to
       1.00 ns slow and 0.29 to 0.37 ns fast. On the routed, extracted
       design it is +0.314 ns slow and +0.105 ns fast, with the lead at 1.00 to
       1.10 ns slow and 0.35 to 0.40 ns fast (run ``final_signoff``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A threshold raised to mute the block is never lowered again, because
       configuration applied only at cycle 0 of a window.
     - high
     - A loaded shadow also applies at a sample boundary while no window is
       open.
     - bench run ``config_change``; model unit test
       ``test_apply_at_sample_boundary_with_no_window_open``
   * - S2
     - The centroid update ignored carrier phase, so replies of opposite
       phase cancelled their own centroid.
     - high
     - The quadrant of the winning inner product rotates the previous
       signature before the update.
     - bench run ``backpressure`` (case ``phase``); model unit tests
       ``test_opposite_carrier_phase_keeps_centroid`` and
       ``test_quarter_turn_carrier_phase_keeps_centroid``
   * - S3
     - SPI settled before its pulse could be in the ring or decided.
     - high
     - Settle only once the sample counter has passed the SPI window plus
       DET_LAG and no undecided entry lies at or before it.
     - model unit test ``test_spi_settling``; bench run ``codes``
   * - S4
     - In quiet traffic 256 entries span more than 2^23 samples and the
       framing search compares across the wrap.
     - high
     - Entries and previous-bracket records retired by time, even without
       new pulses.
     - bracket decoder unit test with a 12-bit time stamp; model unit test
       ``test_time_stamps_wrap``
   * - S5
     - A 64-entry table without interpolation has 0.0035 of error and picks
       the wrong best match.
     - medium
     - 65 entries with linear interpolation; error below 0.0003.
     - model unit test ``test_mantissa_correction_ranking``
   * - S6
     - After ``presetn`` alone the core's configuration depended on the
       toggle state.
     - medium
     - The shadow is loaded after every release of ``presetn``, starting
       from the synchronized acknowledge.
     - bench run ``reset_apb``; model unit test
       ``test_presetn_restores_reset_values_in_the_core``

Review of the changes after freeze
----------------------------------

Three changes after the RTL freeze were reviewed from the requirements and
the plan alone: the lane SRAMs in a row along the north edge, the signature
SRAM command registered beside each pair (issue from W+5) with the lanes'
word-0 read from cycle 50, and the core reset's repeater registers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 0.43 mm2 of cells a lane and 62% density, lanes 0 and 1 do not fit
       the area under their SRAMs once the front end's logic shares it, so
       the placer would split them again.
     - high
     - None in the plan. The placer keeps each lane under or beside its
       SRAM: lane 1 takes a column in the middle under its SRAM, down to
       the south edge, and the front end's logic stays north of the pulse
       list. Measured as the spread of each lane's registers.
     - run ``closure_floorplan``: 90% of each lane's registers within
       1,236 x 488 um (lane 0), 532 x 1,440 um (lane 1) and 771 x 744 um
       (lane 2), against 1,706 x 1,478 um for lane 0 before
   * - F2
     - A flat lane SRAM's VDDARRAY! bars cover only its top 18.9 um; Metal5
       straps at a 20 um pitch can miss them and leave the array supply
       open.
     - medium
     - The text gives the strap over the bars; the grid stage checks that
       every supply shape is connected.
     - grid stage (``PSM-0040`` on VDD and VSS); sign-off ``lvs`` and
       ``grid``
   * - F3
     - With pulses waiting, a prefetch decided late in the window and
       delayed by a detection write would issue at 51.
     - low
     - None needed. The prefetch follows the issue within a few cycles, and
       two ring writes are at least 48 cycles apart, so the signature is
       back long before cycle 50.
     - bench run ``workload`` (50 cycles a pulse); ``ring_gap`` case
   * - F4
     - "Third edge after ``rst_n`` rises" is ambiguous when ``rst_n`` rises
       close to an edge, and a repeater cleared only on an edge would let a
       port accept a transfer while ``rst_n`` is low.
     - low
     - The release is counted from the first edge that samples ``rst_n``
       high; the repeaters are cleared asynchronously by the synchronizer's
       output; the Test section names the repeaters.
     - bench run ``reset_core`` (first access in the first cycle after the
       release, and one edge early or late fails); four-state reset run
   * - F5
     - The power-grid figures (feed points, IR drop) predate the change.
     - low
     - Feed points and drop rebuilt from the new layout.
     - ``make power_sources``; sign-off ``ir``
   * - F6
     - Pins and row: 2,473 um of row, 18 scan pins in the first gap, 83
       APB pins east of the row, 128 event bits in the band.
     - \-
     - None needed; checked and holds.
     - ``make check_floorplan``
   * - F7
     - Timing of the longer hops: lane read path, issue strobe, broadcast to
       lane 2, lane 0 to the assignment unit.
     - \-
     - None needed; each long hop is register to register.
     - flow timing at placement, after the tree and routed
   * - F8
     - Issue from W+5, read-after-write order, full and empty ring, word-0
       reads from cycle 50.
     - \-
     - None needed; checked and holds.
     - bench runs ``workload``, ``ring_full``, ``codes``
   * - F9
     - Reset rules after the change, shadow reload before the first issue,
       ``test_mode`` bypass.
     - \-
     - None needed; checked and holds.
     - bench runs ``reset_core``, ``reset_apb``, ``reset_both``

Release 1.1: the amplitude-consistency flag
-------------------------------------------

The change of function of release 1.1 was reviewed before it was built by a
reviewer who had only the requirements, the specification with the change,
and the change itself (specification, interface notes and the RTL of the
bracket decoder). The comparison was simulated for all 2048 x 2048 pairs of
amp fields against the specification's integer form, with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change edited the frozen RTL in place, so make would no longer
       rebuild the release 1.0 database that the ECO starts from.
     - high
     - ``rtl/`` stays as released; the change is a patch in ``eco/`` that
       make applies to a copy, with a sign-off configuration of its own.
     - ``make eco_source``; the rebuilt release 1.0 DEF is compared byte for
       byte before the ECO
   * - E2
     - a1 = 300, a2 = 100 sets bit 57, and the model and bench of release
       1.0 expect 0 there. At the ports an amp field cannot pass 1,024
       (E <= 2^27), so 1,025 to 2,047 are reachable only at unit level.
     - medium
     - Model, cases and bench gain the flag and the boundary pairs; the
       unit bench of the decoder drives the full 11-bit range.
     - bench case ``amplitude``; ``tests/unit/bracket_decoder_tb.sv``
   * - E3
     - Bits 57 of the eight reply FIFO words might be absent from the
       routed netlist, and the new registers must join the scan chains.
     - medium
     - None needed for the FIFO: the routed netlist keeps all eight bit-57
       registers (registers are kept by name), and only their inputs
       change. The 15 new registers are scan flops stitched into chain 7.
     - ``build/eco/patch.rpt``; scan shift simulation of the routed netlist
   * - E4
     - "Every other output equal, cycle for cycle" fails in shift mode,
       because the new scan flops lengthen one chain.
     - medium
     - The interface notes limit the statement to functional operation.
     - text
   * - E5
     - A reader could skip the record update for a flagged bracket and then
       accept an F1 that the RTL rejects.
     - low
     - The specification states that nothing else of the decoder depends
       on the flag.
     - bench case ``amplitude`` (flagged and clear brackets in one cluster)
   * - E6
     - The new paragraph split the text on settling.
     - low
     - Moved after the code-overlap paragraph.
     - text
   * - E7
     - A clear bit 57 from release 1.0 means "not checked", from 1.1 "within
       2:1", and the ID register does not tell them apart.
     - low
     - None possible without changing another output; the interface notes
       say that the host must know the release.
     - text

Release 1.2: the release in the ID register
-------------------------------------------

The change of function of release 1.2 was reviewed before it was built by a
reviewer who had only the requirements, the specification and interface
document with the change, and the change itself (RTL, model, bench and unit
tests). Its simulation of the new ID expression gave 0x4752_0212 to
0x4752_0512 for two to five lanes, and the expression lints clean.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The bench took the expected lane count from the ID word that it had
       just read, so 0x4752_0412 would have passed.
     - medium
     - The bench compares the whole word with the model's, which the case
       generator writes to ``identity.hex``.
     - top-level bench; mutant of the lane field (Release 1.2 run record)
   * - F2
     - The interface document gave bits 7:0 as two BCD digits, which reads
       release 1.0 and 1.1 (0x01) as "0.1".
     - medium
     - The table gives bits 7:0 of each release, and the text says that the
       BCD coding starts at 1.2.
     - text
   * - F3
     - "A host that reads 0x4752_0312 has release 1.2" ties the release to
       the lane count.
     - low
     - The host decodes the release from bits 7:0 alone.
     - text
   * - F4
     - "A reply with bit 57 set shows release 1.1" is false on release 1.2.
     - low
     - Limited to a block whose bits 7:0 read 0x01.
     - text
   * - F5
     - "A clear bit 57 as a checked pair" was unclear.
     - low
     - Says that the F1 and F2 amplitudes are within 2:1.
     - text
   * - F6
     - "Release 1.2 changes only the ID register" is broader than the change.
     - low
     - Says bits 7:0 of the ID register.
     - text
   * - F7
     - The model's ID was read only by its own unit test, so RTL, bench and
       model held three separate constants.
     - low
     - The bench reads the model's value (F1).
     - ``test_committed_identity_is_current``

Review of the four-lane floorplan
---------------------------------

The floorplan of the four-lane derivative (``doc/derivative.rst``) was
reviewed from the requirements and the plan alone before its first recorded
placement.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan keeps the three-lane arrangement, whose global route carried
       1.60 times the horizontal demand on the vertical layers (Metal4 71.8%
       and Metal2 60.3% used, Metal3 and Metal5 about 33%) and overflowed by
       1,509 tracks; it sets no figure to pass.
     - high
     - The pass figure is no overflow on any layer at cuts of 0.15. The cause
       of the vertical demand was found in the scan stitch, which ordered
       stripes and bands by x alone, so that the links of each band ran the
       height of the core: on release 1.0's placement the scan links are
       5.31 m of the 8.33 m of vertical net length. The derivative stitches
       horizontal stripes of row bands read west to east.
     - run ``lane4_scan``: overflow 5,657 to 36 tracks, vertical to
       horizontal demand 1.73 to 0.90
   * - D2
     - TopMetal1 straps every 25 um take a via stack to the rails at every
       row, about 5 tracks a strap on Metal2 and Metal4, some 10% of the
       vertical tracks; the drop (0.244%) leaves room for a wider pitch.
     - medium
     - A 100 um pitch was tried and failed the grid's connectivity check:
       the VDDARRAY! bars of the turned signature SRAMs lose their strap,
       with straps of their own, with Metal5 straps added and with a ring.
       The pitch stays at 50 um; after the scan fix the vertical layers are
       26% and 34% used.
     - run ``lane4_scan`` (per-layer demand); grid stage logs of the trials
   * - D3
     - Channels of 180 um are sized from one layer (291 tracks against about
       270 signals); over both layers a channel needs about 110 um, and its
       rows are 15% used.
     - medium
     - Not taken. After the scan change the overflow left lay inside the top
       30 um of channels 0 and 1, where every wire of a pair leaves, at 117%
       of what detailed routing can fill. Rows 40 um deep north of each
       channel are kept free in global placement, which left 3 tracks, and
       channels of 220 um left none.
     - runs ``lane4_mouth`` and ``lane4_channel``
   * - D4
     - Lanes 0 and 1 cannot fit under their SRAMs: the rows above the pairs
       hold about 769,000 um2 at the mean density, against about 913,000 um2
       of lane 0, two thirds of lane 1 and the front end; lanes 2 and 3 share
       one column.
     - medium
     - No fence, as in the three-lane block, where fencing the lanes made
       the route worse. Each lane gathers by its own SRAM
       (``doc/lane4_placed.png``); the lane regions read 49.3% to 64.5%
       density, and the route has no overflow.
     - run ``lane4_r1``, region report and placement picture
   * - D5
     - The spare budget of 34,000 um2 buys 0.84% of the cells with a tie cell
       for each input (431.8 um2 a group of 15); the channel fences admit
       only cells wired to a pair's pins, so they shut spares out.
     - low
     - Each channel's group joins the channel's group. The spare cells take
       more area than the sizing allowed, and the placed design stays at
       61.8%, inside the outline check's band, so the outline stays.
     - run ``lane4_r1``: 1,590 spare cells, 3,392 ties, 0 inputs that
       cannot be freed alone (``scripts/check_spares.py``); outline check
   * - D6
     - The reset figure has no pass bound; the pulse-list repeater drives 139
       reset pins, so with a fanout of 8 any tree has two levels.
     - low
     - The bound is the levels that a tree of fanout 8 needs for the
       repeater's pins, plus one (``scripts/check_reset_trees.py``). The
       channels' command registers have repeaters of their own (1 buffer
       each); the pulse list's own tree is 6 deep against a bound of 4, and
       12 of 17 repeaters miss, the ingest's by 19 against 3.
     - ``make lane4_reset_trees``; open, ``signoff/pending``

Review of the four-lane first pass
----------------------------------

Main at the first pass of the four-lane derivative (run ``lane4_r1``) was
reviewed from its repository alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - 12 of 17 reset repeaters exceed their bound; the ingest's 59 pins sit
       behind 40 buffers, 19 in series, and the issue and assignment unit's
       228 pins behind 69, 17 in series. Repair strings buffers along the
       long branches: a string of repeaters, not a tree.
     - medium
     - The ingest's pins spread over 2 mm because its time stamp registers
       stand beside their readers in the east, which is kept. Repair cut
       reset nets every 100 to 200 um against glitches and put a buffer
       behind each weak one at every later stage. Each tree is now built by
       place with at most 8 loads a buffer, the fewest levels plus one, at
       double width and spacing, and held with dont_touch. The bound needs
       no distance term: the slow-corner repeater spacing of 2,500 um exceeds
       every reach (under 1,400 um), and the check fails a pin beyond it.
     - ``make lane4_reset_trees``, run ``lane4_r2``: all 17 within the
       bound, deepest 4 against 4, ingest 3 against 3 and 1.627 ns of
       insertion (3.918 ns before); ``runs/lane4_reset_trees.rst``; pending
       row removed. Repair's glitch estimate on up to 13 tree nets stays
       open there.
   * - R7
     - ``doc/lane4_congestion.png`` shows only overflowing gcells, so with
       no overflow it is blank.
     - low
     - The map draws each gcell's use against its capacity from the
       router's gcell grid, vertical and horizontal layers apart
       (``flow/gcell_usage.tcl``, ``scripts/congestion_map.py``).
     - ``make lane4_pictures``, run ``lane4_r2``: the tops of the signature
       channels show full vertical gcells, 218 at 100% and none over
   * - R8
     - Most cells in ``doc/lane4_placed.png`` are pale grey, and the caption
       does not say what grey is.
     - low
     - Synthesis names its gates by number, so a cell whose name gives no
       unit takes the unit of most named registers and SRAMs that its output
       reaches within 20 levels; the key counts both kinds and the grey
       cells by reason.
     - ``make lane4_pictures``, ``make lane4_picture_test``; run
       ``lane4_r2``: 1,294 of 160,105 cells grey, 960 of them reaching only
       output ports
   * - R9
     - The lane stage spread is 0.552 ns after the tree, against 0.221 ns
       placed and the 0.6 ns bound.
     - medium
     - Lane clock latency is not the cause: the lanes' mean register clock
       arrivals lie within 6 ps, lane 3 in the south too. The tree itself
       adds 0.075 ns, through the stage clock gates. The rest came from the
       slew mend after hold repair, which no setup repair followed. The tree
       stage now repairs setup once more behind it, at a margin of 0.5 ns.
     - ``make lane4_stage_balance_tree``, run ``lane4_r2``: 0.318 ns after
       the tree, 0.478 ns routed (0.477 before), setup +0.176 ns routed;
       ``runs/lane4_stage_balance.rst``. Global route's own slew mend sets
       the routed spread and is left as it is.
   * - R10
     - The first sign-off run failed two gate-level simulations because
       ``make lane4_source`` rewrote the source copy's cases while they ran.
     - medium
     - The copy is made beside the old one and synchronized by content, so
       a file is written only when its content changes; stamps are written
       only when their hash changes, with no temporary file.
     - A second ``make lane4_source`` on a built tree wrote no file and no
       stamp. After changes to five files of the tree, the rebuild of the
       copy wrote those five and no other (``build/lane4/source_sync.log``:
       5 files written, 0 deleted), and the generated cases were left as
       they were.

Review of the area-recovered lanes
----------------------------------

The plan of the compact block's lanes (the specification, Area-recovered
lanes) was reviewed before its RTL by a reviewer who had only the
requirements and the plan, with the specification's sections on issue
windows, centroids and comparison.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The second and third passes of P and Q read Im z and the norm in
       8k+13 and 8k+14, when stage 3 already holds slot k+1.
     - blocking
     - The plan names the registers that hold them: Im z in its stage 4
       copy, and the norm in the threshold operand register, which grows to
       36 bits and moves the norm up a third each pass.
     - unit testbench of the cluster engine against the model, every slot
       position, two to five lanes; lockstep simulation beside the
       four-lane RTL
   * - A2
     - Write data driven in cycles 31 to 38 against a write in 32 to 39
       would write each word with the next one's data.
     - blocking
     - The plan states that the buffer's write data register loads in 31 to
       38 and the owning lane's registered command writes word j in 32+j,
       as in the four-lane lane.
     - lockstep simulation: every SRAM command and write data compared each
       cycle
   * - A3
     - A 33-bit square plus a 66-bit add, and a 44 x 12 product plus an
       80-bit add, in one cycle may miss timing and break the stage balance.
     - blocking until measured
     - Measured before the RTL was committed: the select stays out of the
       multiplier's path, and the norm is shifted in its register.
     - trial placement ``compact_t2``: stage 6 worst slack +0.382 ns, the
       nine stages within 0.214 ns; the first full pass placed, after the
       tree and routed
   * - A4
     - How the balance is measured when stage 5 has no registers is not
       defined.
     - should fix
     - A table in the plan maps the register groups to stages 1 to 4 and 6
       to 10, over the four lanes, with no timing exception. The stage
       report and check take the level's stage list.
     - the compact level's stage balance targets, placed, after the tree and
       routed
   * - A5
     - With the second copy of c' gone, the centroid register drives the
       products and a tap to the shared buffer.
     - should fix
     - The copy was dropped at first, and stage 2 then read +0.192 ns
       routed, 1.3 ns of it in the buffer tree behind the centroid register
       (run ``compact_c9``). The copy is kept and feeds the norm products and
       the shared buffer.
     - run ``compact_ct2``: stage 2 worst slack +0.514 ns placed, +0.332 ns
       after the tree and +0.347 ns routed
   * - A6
     - The shared buffer adds 320 long nets between the lanes, the engine and
       the lane SRAMs.
     - should fix
     - The floorplan places the lane SRAMs and the buffer from the data
       flow, and the routed paths are read.
     - the compact level's first pass: global route overflow and the worst
       setup and hold slack of the buffer's paths
   * - A7
     - The buffer's own counter and pending copy could drift from the
       lanes', or a reset inside cycles 32 to 39 could leave a different
       partial write.
     - should fix
     - Both take the same issue net, and every reset repeater is released in
       the same cycle, as in the four-lane block.
     - lockstep simulation with resets at random cycles of a window
   * - A8
     - The read register of the pulse list must hold the waiting signature
       through ring writes, and the issue cycle must not move.
     - should fix
     - The plan states that the register loads only in the cycle after a
       prefetch read, behind its own gate, and the prefetch and issue
       control is unchanged.
     - testbench runs ``backpressure`` and ``ring_full``; lockstep
       simulation compares the ports every cycle
   * - A9
     - Clock gates now hold values for several cycles; P's first pass must
       load, not add to an unknown value.
     - should fix
     - The first passes load their products alone.
     - four-state testbench runs; lockstep simulation in the four-state
       simulator; scan shift through every chain of the first pass
   * - A10
     - A signed multiplier reused for the unsigned thirds of the norm would
       read 0x800 as negative.
     - note
     - The threshold product is unsigned in the RTL; only the square is
       signed.
     - unit testbench case ``extremes``; lockstep simulation with extreme
       centroids
   * - A11
     - The shared logarithm unit must keep the norm's fraction until stage 10
       and L(0) = 0.
     - note
     - The norm's fraction has its own register; the non-zero flag is kept.
     - testbench runs ``corner_values`` and ``config_change``; lockstep
       simulation
   * - A12
     - The plan's area table did not match its change list, and figures of
       lanes alone leave out the shared buffer's wires.
     - should fix
     - The table is corrected; the whole block is measured by synthesis,
       placement and routing.
     - run record of the area attempts; the first pass's routed cell area
   * - A13
     - A second hardened level beside the four-lane block would conflict
       with one design.
     - note
     - The compact level succeeds the four-lane block, which stays the
       release to integrate until the compact block is released; a chip
       takes one of them.
     - none needed
   * - A14
     - A testbench that only watches the ports can miss an error that never
       changes a decision.
     - should fix
     - A lockstep simulation beside the four-lane RTL compares each lane's
       stage 10 outputs and every lane SRAM write every cycle.
     - the lockstep simulation
   * - A15
     - The shared buffer assumes one pending update per window.
     - note
     - The specification defines a single pending update, also for an
       overlapped pulse that joins two clusters.
     - testbench run ``overlap``; lockstep simulation

Release 2.0 findings answered by the compact level
--------------------------------------------------

Two findings of release 2.0's review are answered in the compact level's
floorplan and flow, and release 2.0 stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - On release 2.0, 69 of the 128 ``event_in`` bits, ``apb_paddr[3]``,
       ``rst_n``, ``sample_valid`` and ``test_mode`` have their first cell
       more than 100 um from the pin, the longest ``event_in`` wire is
       924 um, and the views read up to 0.312 ns less input hold at the top
       than flat timing.
     - medium
     - The first event stage stands beside the west pins and the last beside
       the east pins, each register on the free site nearest its pin; every
       data port has a buffer at its pin, held with dont_touch; the clock
       roots are held beside their pins (Compact four-lane block, Pins and
       port cells).
     - ``make compact_port_reach`` on run ``compact_r7``: 475 of 475 ports
       within 100 um, the farthest cell 42.3 um from its pin (``clk``), the
       longest ``event_in`` wire 28.1 um; ``make port_reach_test``; the
       views' input hold in the hand-off run record of the level
   * - R12
     - On release 2.0 the repair's crosstalk estimate named 6 to 13 reset
       tree nets at up to 0.77 of the supply, and sign-off has no noise
       check.
     - medium
     - The estimate reads a net's own wire capacitance and its driver, not
       spacing. The trees keep their bound and get a reach of 500 um and
       sg13g2_buf_8 leaves (Compact four-lane block, Resets).
     - ``make compact_reset_crosstalk`` on run ``compact_r7``: no reset
       tree net named after the tree, at global route or routed (the
       routed look fails a named one); ``make compact_reset_trees``: 17 of
       17 trees within their bound; ``make lane4_reset_crosstalk_test``
