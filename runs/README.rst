Runs
====

One row a run that decided something. Timing is at the slow corner
(slow_1p08V_125C) with 5% derates and 0.19 ns setup uncertainty; at placement
the clocks are ideal and the parasitics are the placer's estimate. Hold is at
the fast corner where a tree exists, else at the corners the flow loads. Area
is standard cells without macros. Overflow and DRC count are those of the
router; a dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis, four lanes
     - synthesis
     - -1.047
     - -822.9
     - \-
     - \-
     - \-
     - 1,889,963
     - ``first_synthesis.rst``
   * - placement, four lanes
     - detailed placement
     - -0.847
     - -25.8
     - +0.086
     - \-
     - \-
     - 2,298,885
     - ``first_placement.rst``
   * - placement, three lanes
     - detailed placement
     - -0.174
     - -0.854
     - +0.115
     - \-
     - \-
     - 1,899,514
     - ``three_lanes.rst``
   * - stage balance revision
     - detailed placement
     - -0.748
     - -11.66
     - +0.097
     - \-
     - \-
     - 1,943,955
     - ``stage_balance.rst``
   * - first route
     - detailed routing, stopped at its time bound
     - -2.167
     - -287.1
     - -0.976
     - 182,175
     - 2,709,992
     - \-
     - ``first_route.rst``
   * - upright SRAMs
     - global route
     - +0.181 (placed)
     - 0.000 (placed)
     - +0.096 (tree)
     - 47,315
     - \-
     - 1,921,246
     - ``floorplan_rework.rst``
   * - upright SRAMs, route
     - detailed routing, stopped at its time bound
     - -5.741
     - -404.5
     - +0.070
     - 47,315
     - 11,062
     - 1,921,246
     - ``upright_route.rst``
   * - first full sign-off run (upright SRAMs)
     - sign-off
     - -6.961
     - -586.1
     - -1.026 (shift)
     - 47,315
     - 11,062
     - 2,000,800
     - ``first_signoff.rst``
   * - congestion trials
     - global route
     - -1.35 to -6.81
     - \-
     - \-
     - 34,728 to 146,066
     - \-
     - \-
     - ``congestion.rst``
   * - 130 um channels, test ports on functional nets
     - finish
     - -6.081
     - -183.2
     - +0.077
     - 37,896
     - 162
     - 1,991,363
     - ``congestion.rst``
   * - frozen outline, 180 um channels
     - sign-off
     - -1.694
     - -142.2
     - +0.073
     - 39,621
     - 0
     - 2,003,974
     - ``final_signoff.rst``
   * - closure trials, lane SRAM row (``closure_t2`` to ``closure_c4``)
     - global route to finish
     - -0.085 to -0.286 (routed)
     - -0.37 to -27.3
     - +0.103 (``closure_c4``)
     - 3,291 to 34,988
     - 0 to 9
     - \-
     - ``closure_floorplan.rst``
   * - clean rebuild (``closure_r1``), sign-off of slack, electrical, clocks
     - sign-off, three groups
     - -0.051
     - -0.051
     - +0.100
     - 1,509
     - 0
     - 1,997,758
     - ``closure_classes.rst``
   * - routed repair at 0.3 ns (``closure_r3``), full sign-off
     - sign-off
     - +0.078
     - 0.000
     - +0.100
     - 1,509
     - 0
     - 1,998,899
     - ``closure_classes.rst``
   * - release 1.0 (commit ``a1b65bb``), ``make signoff`` on a clean checkout
     - SIGNOFF PASS
     - +0.078
     - 0.000
     - +0.100
     - 1,509
     - 0
     - 1,998,899
     - ``doc/release.rst``
   * - floorplan plan in Python, release 1.0 netlist (``final.def`` equal to the release's)
     - finish
     - +0.007 (flow)
     - 0.000
     - +0.103 (flow)
     - 1,509
     - 0
     - 1,998,900
     - ``floorplan_python.rst``
   * - ECO trial ``eco_t1``, the patch alone on the routed release 1.0
     - finish
     - -1.806 (flow)
     - -11.117
     - +0.005 (flow)
     - \-
     - 0
     - \-
     - ``eco_release_1_1.rst``
   * - ECO trial ``eco_t4``, comparison registered a cycle early
     - finish
     - +0.007 (flow)
     - 0.000
     - +0.096 (flow)
     - \-
     - 0
     - \-
     - ``eco_release_1_1.rst``
   * - ECO ``eco_r1``: patch, input buffers and spare cells by ``make eco_finish``
     - finish
     - +0.006 (flow)
     - 0.000
     - +0.104 (flow)
     - 113 (incremental)
     - 0
     - 2,018,947
     - ``eco_release_1_1.rst``
   * - release 1.1 (run ``release_1_1``, commit ``b80c0ee``), ``make signoff`` on a clean checkout, then ``signoff --release``
     - SIGNOFF PASS (32 checks, after the first run failed only on one unrecorded figure)
     - +0.077
     - 0.000
     - +0.100
     - 113 (incremental)
     - 0
     - 2,018,946
     - ``doc/release.rst``
   * - rtl check without ``[[retimed]]`` on release 1.1 (runs ``retimed_r1`` to ``retimed_r4``)
     - rtl and equiv checks only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``retimed_bracket.rst``
   * - timing views with early input wires removed (runs ``views_old``, ``views_new``)
     - hand-off views of release 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``view_input_setup.rst``
   * - release 1.1 again (run ``rebuild_1_1``), ``make -j3 signoff`` of ``5f2e265`` in the development build
     - SIGNOFF PASS (32 checks)
     - +0.077
     - 0.000
     - +0.100
     - 113 (incremental)
     - 0
     - 2,018,946
     - ``doc/release.rst``
   * - metal-only ECO trials ``metal_t1`` to ``metal_t7`` on release 1.1
     - route of the changed nets
     - \-
     - \-
     - \-
     - \-
     - 306 to 3
     - 2,018,946
     - ``metal_release_1_2.rst``
   * - release 1.2 (run ``release_1_2``, commit ``04decb4``), ``make -j3 signoff`` on a clean clone; ``signoff --release`` on its build (``release_1_2_bars``)
     - SIGNOFF PASS (31 checks, lock not applicable in the clone; 32 with the release bars)
     - +0.077
     - 0.000
     - +0.097
     - 0 (metal route)
     - 0
     - 2,018,946
     - ``doc/release.rst``, ``metal_release_1_2.rst``
   * - spare cells, four lanes (``spares_r1``; ``spares_base`` is the same stage without them)
     - detailed placement
     - +0.312
     - 0.000
     - +0.087
     - \-
     - \-
     - 2,394,251
     - ``lane4_spares.rst``
   * - four-lane trials ``lane4_t1`` to ``lane4_channel`` (scan stripes, channel mouths and widths, reset repeaters, grid pitch, routability-driven placement)
     - global route
     - -0.281 to +0.011 (global route)
     - \-
     - \-
     - 5,657 to 0
     - \-
     - 2,345,157 (``lane4_t1``, placed)
     - ``lane4_first_pass.rst``
   * - four-lane first pass (run ``lane4_r1``): flow to GDS, then ``signoff run signoff/garble_resolver_4lane.toml``
     - SIGNOFF PASS (29 checks; the first run failed gatesim on two runs that met a rewrite of the cases, and record with no row)
     - +0.180 (flow), +0.255 (sign-off)
     - 0.000
     - +0.095 (flow), +0.097 (sign-off)
     - 0
     - 0
     - 2,311,371 (placed), 2,447,230 (sign-off)
     - ``lane4_first_pass.rst``
   * - four-lane views (run ``lane4_views``): ``make lane4_handoff lane4_handoff_check`` on the routed database of ``lane4_r1``
     - views and read-back check (all six corners and modes pass)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``lane4_handoff.rst``
   * - four-lane reset tree trials 1 to 4, from detailed placement on a copy of ``lane4_r1``
     - detailed placement (1, 2), routed (3, 4)
     - +0.188 (3), +0.203 (4)
     - 0.000
     - +0.092 (3), +0.089 (4)
     - 0
     - 0
     - \-
     - ``lane4_reset_trees.rst``
   * - four-lane tree stage trials ``a`` to ``h``, from the placement of ``lane4_r1``, 2 threads
     - clock tree, global route (``c``, ``g``, ``h``), routed (``c``)
     - -0.142 to +0.592 (tree and global route), +0.210 (``c``, routed)
     - \-
     - +0.086 to +0.100
     - 0 to 6
     - 0 (``c``)
     - \-
     - ``lane4_stage_balance.rst``
   * - release 2.0 layout of record (run ``lane4_r2``): flow to GDS with the reset trees and the tree stage's setup repair, own and hand-off checks, then ``signoff run --record``
     - SIGNOFF PASS (29 checks)
     - +0.176 (flow), +0.251 (sign-off)
     - 0.000
     - +0.091 (flow), +0.084 (sign-off)
     - 0
     - 0
     - 2,363,735 (placed), 2,462,603 (routed)
     - ``lane4_reset_trees.rst``, ``lane4_stage_balance.rst``
   * - release 1.2 again (run ``release_1_2_r2``, commit ``733e9b3``), clean clone, ``make -j3`` of the prerequisites then ``make -j3 signoff``, cores 8-14
     - SIGNOFF PASS (31 checks, lock not applicable in the clone)
     - +0.077
     - 0.000
     - +0.097
     - 0 (metal route)
     - 0
     - 2,018,946
     - ``doc/release.rst``
   * - release 2.0 (run ``release_2_0``, commit ``c1490c4``), clean clone, one ``make -j3 signoff`` over every level, 102 min 31 s
     - SIGNOFF PASS at both levels (29 checks for ``garble_resolver_4lane``, 31 for ``garble_resolver``), OWN CHECKS PASS at both, releases 1.0 to 1.2 byte for byte, release 2.0's routed DEF equal to ``lane4_r2``'s
     - +0.251 (2.0), +0.077 (1.2)
     - 0.000
     - +0.084 (2.0), +0.097 (1.2)
     - 0
     - 0
     - 2,462,603 (2.0), 2,018,946 (1.2)
     - ``doc/release.rst``, ``release_2_0_signoff.txt``
   * - release 2.0 bars (run ``release_2_0_bars``): ``signoff run signoff/garble_resolver_4lane.toml --release`` on the build of ``lane4_r2``, beside the lock
     - SIGNOFF PASS (30 checks, lock and record among them)
     - +0.251
     - 0.000
     - +0.084
     - 0
     - 0
     - 2,462,603
     - ``release_2_0_bars.txt``
   * - release 2.0 again (run ``floor_base``), ``make lane4_gds`` on cores 10-13 with 4 threads, then its views and their read-back
     - GDS, routed DEF equal to ``lane4_r2``'s
     - +0.176
     - 0.000
     - +0.091
     - 0
     - 0
     - 2,462,603
     - ``compact_ports.rst``
   * - port cells on release 2.0's netlist and outline (run ``floor_ports``): event bus registers beside their pins, a buffer at every data port, clock roots held, then views and their read-back
     - GDS, 0 of 475 ports beyond 100 um (91 in ``floor_base``)
     - +0.175
     - 0.000
     - +0.094
     - 0
     - 0
     - 2,490,340
     - ``compact_ports.rst``
   * - dry run of the compact outline (run ``floor_dry3``): release 2.0's netlist in a core sized for 1,950,000 um2, channels of 290, 305 and 195 um, port cells, placement density 0.74
     - GDS, 73% utilization, 1 router marker left, 0 ports beyond 100 um
     - +0.031
     - 0.000
     - +0.086
     - 0
     - 1
     - 2,456,766
     - ``compact_ports.rst``
   * - reset tree crosstalk trials (``reset_tree_reach`` 1,000, 800, 700, 650, 600 and 500 um), four-lane builds to GDS at 4 threads on cores 6-9; ``t4`` (600 um) kept for the compact level
     - GDS; no tree net named routed from 700 um down, none at any stage at 600 and 650 um
     - +0.186 (``t4``), +0.176 (release 2.0 rebuilt)
     - 0.000
     - +0.098 (``t4``)
     - 0
     - 0
     - 2,363,941 (``t4``, placed), 2,474,578 (``t4``, routed)
     - ``compact_reset_crosstalk.rst``
   * - compact attempt 2 (run ``compact_t2``): the compact lanes on release 2.0's outline and settings, 3 threads
     - placement
     - +0.381
     - 0.000
     - \-
     - \-
     - \-
     - 1,961,308
     - ``compact_area_attempts.rst``
   * - compact level, pass of record (run ``compact_r7``): ``make compact_finish`` and its checks, 8 threads on cores 0-7
     - GDS, stage spread 0.354 / 0.423 / 0.256 ns, 475 ports within 100 um, no reset tree net named
     - +0.350
     - 0.000
     - +0.098
     - 0
     - 0
     - 1,969,092 (placed), 2,031,197 (routed)
     - ``compact_first_pass.rst``
   * - compact level sign-off (``signoff run signoff/garble_resolver_compact.toml --record`` on run ``compact_r7``)
     - SIGNOFF PASS, 29 checks
     - +0.408
     - 0.000
     - +0.098
     - 0
     - 0
     - 2,031,200
     - ``compact_r7_signoff.txt``
   * - CI dry run (``.ci/run`` on a clean clone of ``c1a4a1b``, empty HOME, 8 threads on cores 8-14, beside other runs)
     - ``make ci`` passed in 50 min 14 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release 2.0 rebuilt from commit ``28e8842`` and its routed netlist proved equal to the RTL (run ``lane4_eqv``), 4 threads on cores 8-11
     - final, equivalence passed with every compare point decided (3,590), proof 4 min 14 s, 1.9 GB; routed DEF ``d02d5810...``
     - +0.176
     - 0.000
     - +0.091
     - 0
     - 0
     - \-
     - ``level_equivalence.rst``
   * - the same proof with a 60 s budget (run ``lane4_eqv_wall_60``)
     - no answer, 24,489 points undecided, target failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``level_equivalence.rst``
   * - compact level rebuilt from commit ``28e8842`` and its routed netlist proved equal to the RTL (run ``compact_eqv``), 4 threads on cores 8-11
     - final, equivalence passed with every compare point decided (3,506), proof 5 min 49 s, 1.7 GB; 2 wiring faults listed in ``signoff/pending``
     - +0.350
     - 0.000
     - +0.098
     - 0
     - 0
     - \-
     - ``level_equivalence.rst``
   * - decoder take testbench on release 1.2's decoder and on the repaired one (``make repair_units_before``, ``make lane4_repair_units``)
     - unit testbench; take latency at most 290 cycles before, 16 after, replies equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``repairs.rst``
   * - ``lane4_r3``, release 2.1's RTL, 8 threads
     - final, 1 router marker between two SRAM tie nets
     - +0.189
     - 0.000
     - +0.099
     - 0
     - 1
     - \-
     - ``release_2_1_layout.rst``
   * - ``lane4_r4``, one tie for A_BIST_CLK and A_BIST_MEN
     - final, 184 pins moved along their edges
     - +0.205
     - 0.000
     - +0.100
     - 0
     - 0
     - \-
     - ``release_2_1_layout.rst``
   * - ``lane4_r5``, every pin at release 2.0's offset
     - final; sign-off equiv failed on 45 F1 registers, equivalence proof without an answer
     - +0.184
     - 0.000
     - +0.098
     - 0
     - 0
     - \-
     - ``release_2_1_layout.rst``
   * - ``lane4_r6``, F1 registers loaded outside the reset process (layout of record of release 2.1)
     - sign-off PASS with --record, 29 checks; routed netlist proved equal to the RTL
     - +0.258
     - 0.000
     - +0.092
     - 0
     - 0
     - 2,495,665
     - ``lane4_r6_signoff.txt``
   * - ``compact_r8``, release 2.1's RTL at the compact level
     - sign-off FAIL, routing: one Metal1 spacing error on the router's patches
     - +0.324
     - 0.000
     - +0.078
     - 0
     - 0
     - 2,048,019
     - ``release_2_1_layout.rst``
   * - ``compact_r9``, that net routed again in the ECO stage
     - the same error (sign-off routing check alone)
     - +0.272
     - 0.000
     - +0.093
     - 0
     - 0
     - \-
     - ``release_2_1_layout.rst``
   * - ``compact_r10``, F1 registers loaded outside the reset process
     - sign-off routing passed; electrical failed, slew 2.62 ns on a tie net's reset pins against 2.51
     - +0.284
     - 0.000
     - +0.090
     - 0
     - 0
     - \-
     - ``release_2_1_layout.rst``
   * - release bars of release 2.1 on run ``lane4_r6`` (``--release``, beside the lock)
     - SIGNOFF PASS, 30 checks, lock and record passed
     - +0.258
     - 0.000
     - +0.092
     - 0
     - 0
     - 2,495,665
     - ``release_2_1_bars.txt``
   * - ``compact_r11``, the tie net's driver sized up in the ECO stage (layout of record of the compact level)
     - sign-off PASS with --record, 29 checks; routed netlist proved equal to the RTL; 1 wiring fault listed
     - +0.342
     - 0.000
     - +0.089
     - 0
     - 0
     - 2,056,753
     - ``compact_r11_signoff.txt``
   * - CI dry run (``.ci/run`` on a clean clone of ``cec196b``, empty HOME, 8 threads on cores 8-14, beside other runs)
     - ``make ci`` passed in 91 min 41 s, with every level through the finish stage and three proofs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - release 2.1's RTL before ``146681b``, rebuilt from ``4d15cc9`` (run ``lane4_eqv_r2``), 4 threads on cores 8-11
     - final; equivalence without an answer (exit 2, 3 min 32 s), target failed: one reset pin read inverted turned round by the reset tree
     - +0.184
     - 0.000
     - +0.098
     - 0
     - 0
     - \-
     - ``level_equivalence.rst``
   * - the compact level from the same commit (run ``compact_eqv_r2``)
     - final, equivalence passed (3,506 points, 3 min 32 s), 6 wiring faults
     - +0.272
     - 0.000
     - +0.093
     - 0
     - 0
     - \-
     - ``level_equivalence.rst``
   * - ``lane4_eqv_r2`` with the tree builder leaving inverted reset pins on their inverters (run ``lane4_eqv_r3``)
     - final, equivalence passed (3,590 points, 4 min 31 s); compact DEF unchanged (``e9ff2101...``)
     - +0.176
     - 0.000
     - +0.094
     - 0
     - 0
     - \-
     - ``level_equivalence.rst``
   * - CI dry run (``.ci/run`` on a clean clone with the build inputs of ``11ee62d``, empty HOME, 4 threads on cores 8-11, beside other runs)
     - ``make ci`` passed in 1 h 35 min 18 s; release 2.1's routed DEF rebuilt byte for byte, three routed netlists proved
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``level_equivalence.rst``
   * - ``make -j3 signoff`` on a clean clone of ``a607cc4``, empty ``build/`` (run ``release_2_1``), beside other runs
     - SIGNOFF PASS at all three levels (31, 29, 29 checks), own checks and three proofs passed, in 135 min 44 s; DEFs of releases 1.0 to 1.2 to their hashes, release 2.1 and compact equal to ``lane4_r6`` and ``compact_r11``
     - +0.258
     - 0.000
     - +0.092
     - 0
     - 0
     - 2,495,665
     - ``release_2_1_signoff.txt``
   * - ``lane4_r7``, release 2.2's window location
     - sign-off FAIL, rtl: 1,607 register next states read as different; routed netlist proved equal to the RTL
     - +0.220
     - 0.000
     - +0.096
     - 0
     - 0
     - 2,481,300
     - ``release_2_2_layout.rst``
   * - ``compact_r12``, release 2.2's first RTL at the compact level
     - final, the ECO resize named a buffer of the old layout
     - +0.366
     - 0.000
     - +0.094
     - 0
     - 0
     - \-
     - ``release_2_2_layout.rst``
   * - ``compact_r13``, without the resize
     - final; own checks failed, routed utilization 65.17% against 65.0%
     - +0.366
     - 0.000
     - +0.094
     - 0
     - 0
     - 2,066,003
     - ``release_2_2_layout.rst``
   * - ``lane4_r8``, search ends hold outside a search, 146 decoder registers gone (layout of record of release 2.2)
     - sign-off PASS with --record, 29 checks; routed netlist proved equal to the RTL; 2 wiring faults listed
     - +0.262
     - 0.000
     - +0.084
     - 0
     - 0
     - 2,496,798
     - ``lane4_r8_signoff.txt``
   * - ``compact_r14``, the same RTL at the compact level
     - final; own checks passed, utilization 64.93%; routed netlist proved equal to the RTL; 2 wiring faults listed
     - +0.318
     - 0.000
     - +0.098
     - 0
     - 0
     - 2,055,193
     - ``release_2_2_layout.rst``
   * - ``make -j3 signoff`` on a clean clone of ``43e93b5``, empty ``build/`` (run ``release_2_2``)
     - SIGNOFF PASS at all three levels (31, 29, 29 checks), own checks and three proofs passed, in 141 min 15 s; DEFs of releases 1.0 to 1.2 to their hashes, release 2.2 and compact equal to ``lane4_r8`` and ``compact_r14``
     - +0.262
     - 0.000
     - +0.084
     - 0
     - 0
     - 2,496,798
     - ``release_2_2_signoff.txt``
   * - release bars of release 2.2 on run ``lane4_r8`` (``--release``, beside the lock)
     - SIGNOFF PASS, 30 checks, lock and record passed
     - +0.262
     - 0.000
     - +0.084
     - 0
     - 0
     - 2,496,798
     - ``lane4_r8_bars.txt``
   * - ``lane4_r9``, release 2.3's decoder history, outline sized for it (2,517,000 um2)
     - final; 2 wiring faults
     - +0.159
     - \-
     - +0.106
     - 0
     - 0
     - not kept
     - ``release_2_3_layout.rst``
   * - ``compact_r15``, the same RTL at the compact level (2,062,000 um2)
     - final; setup missed in lane 0, stage 3 to 6
     - -0.236
     - \-
     - +0.097
     - 0
     - 0
     - not kept
     - ``release_2_3_layout.rst``
   * - ``lane4_r10``, history read registered, outline 2,529,000 um2
     - sign-off FAIL: die over the locked limit (goals), 28 passed
     - +0.178
     - \-
     - +0.093
     - 0
     - 0
     - 2,624,107
     - ``release_2_3_layout.rst``
   * - ``compact_r16``, history read registered (2,074,000 um2)
     - final; utilization 65.27% over the outline check's 65%
     - +0.289
     - \-
     - +0.092
     - 0
     - 0
     - 2,228,816
     - ``release_2_3_layout.rst``
   * - ``compact_r17``, outline from the compact netlist (2,119,000 um2)
     - final; utilization 64.27%, SRAM clock lead 1.218 ns over 1.2 ns
     - +0.355
     - \-
     - +0.090
     - 0
     - 0
     - 2,224,928
     - ``release_2_3_layout.rst``
   * - ``compact_r18``, SRAM lead aimed at 0.91 ns
     - final; core reset recovery missed by 0.662 ns
     - -0.662
     - \-
     - +0.092
     - 0
     - 0
     - 2,246,274
     - ``release_2_3_layout.rst``
   * - ``lane4_r12``, release 2.0's outline again, core reset split into branches
     - final; routed lane stages spread 0.664 ns; 1 wiring fault
     - +0.157
     - \-
     - +0.101
     - 0
     - 0
     - not kept
     - ``release_2_3_layout.rst``
   * - ``compact_r20``, core reset split into branches
     - final; 1 router marker, 1 track of global-route overflow
     - +0.144
     - \-
     - +0.100
     - 1
     - 1
     - not kept
     - ``release_2_3_layout.rst``
   * - ``lane4_r13``, ECO repair to 0.5 ns (layout of record of release 2.3)
     - sign-off PASS with --record, 29 checks; routed netlist proved equal to the RTL; utilization 67.20% and 1 wiring fault listed
     - +0.446
     - 0.000
     - +0.098
     - 0
     - 0
     - 2,649,019
     - ``lane4_r13_signoff.txt``
   * - ``compact_r21``, one net routed again in the ECO stage (layout of the compact level)
     - sign-off OPEN with --record, 28 checks passed, the cell-area goal missed and listed; routed netlist proved equal to the RTL; stage spread, overflow and 2 wiring faults listed
     - +0.142
     - 0.000
     - +0.104
     - 1
     - 0
     - 2,237,100
     - ``release_2_3_layout.rst``
   * - release bars of release 2.3 on run ``lane4_r13`` (``--release``, beside the lock)
     - SIGNOFF PASS, 30 checks, lock, goals and record passed
     - +0.446
     - 0.000
     - +0.098
     - 0
     - 0
     - 2,649,019
     - ``lane4_r13_bars.txt``
   * - ``make -j3 signoff`` on a clean clone of ``c53a314``, empty ``build/`` (run ``release_2_3``)
     - SIGNOFF PASS for the three-lane level (31 checks) and release 2.3 (29), OPEN for the compact level (28 passed, goals open), own checks and three proofs passed, in 145 min 2 s; DEFs of releases 1.0 to 1.2 to their hashes, release 2.3 and compact equal to ``lane4_r13`` and ``compact_r21``
     - +0.446
     - 0.000
     - +0.098
     - 0
     - 0
     - 2,649,019
     - ``release_2_3_signoff.txt``
