# Cotabato-GRS

Cotabato-GRS (`garble_resolver`) is the 16-channel Mode A/C garble resolver of
the remote receiver ASIC of an airport surface multilateration station. It
detects pulses in the array samples, forms a spatial signature for each pulse,
clusters the pulses by direction of arrival in four comparator lanes, which
track sixteen directions, and decodes Mode A/C replies from the pulses of one
cluster. Each reply leaves as a 64-bit AXI4-Stream word. The block is one flat
hard macro in IHP SG13G2, 2,899.20 x 1,821.96 um, with eleven SRAM macros,
closed at 160 MHz.

Release 2.3 is the released design and the block at the size of the
specification. It is built as the level `garble_resolver_4lane`, and its top
module keeps the name `garble_resolver`, so its views carry the cell name of
the three-lane releases and a chip takes one block or the other. It is
release 2.0 with the RTL repairs of `derivative/repairs.patch`. Release 2.1
mended three faults (`runs/repairs.rst`): the bracket decoder takes every
decided pulse within the specification's 32 cycles of its decision, STATUS
bit 0 and counter reads are right from the first `pclk` cycle after
`presetn` alone, and `presetn` no longer changes the configuration that the
`clk` side may be capturing. Release 2.2 locates each pulse's framing window
before the pulse is decided, so that a pulse whose window lies far back in a
lagging issue queue is still taken within those 32 cycles
(`runs/decoder_lag.rst`). Release 2.3 keeps the code fields of the last 68
decoded entries in registers, so that a bracket's code positions are found
within the take bound and a bracket settles as soon as the specification's
rule lets it, also in a lagging queue: on the decoder's lag testbench the
reply leaves 24 to 27 cycles after F2's decision, against 116 to 143 in
release 2.2, and no bracket is lost (`runs/decoder_history.rst`). Its ID
register reads 0x4752_0423. It was laid out anew with release 2.0's outline,
SRAM places and pin offsets (`doc/pin_order_4lane.csv`,
`runs/release_2_3_layout.rst`). The history's cells fill the frozen core to
67.2%, above the outline check's band, which `signoff/pending` lists.

The layout of record of release 2.3 is run `lane4_r13`, whose sign-off run
(`signoff run signoff/garble_resolver_4lane.toml --record`,
`runs/lane4_r13_signoff.txt`) printed `SIGNOFF PASS garble_resolver_4lane: 29
passed`. Setup is met by +0.446 ns at the slow corner and hold by +0.098 ns
at the fast corner, and the routed netlist is proved equal to the RTL (`make
lane4_equivalence`). The own checks printed `OWN CHECKS PASS: 11 checks`.
One `make -j3 signoff` on a clean clone of commit `c53a314` (run
`release_2_3`, 145 min 2 s) rebuilt every level from the sources, with release
2.3's routed DEF equal to run `lane4_r13`'s and the compact level's to run
`compact_r21`'s. It printed SIGNOFF PASS for `garble_resolver` (31 checks)
and `garble_resolver_4lane` (29 checks), and SIGNOFF OPEN for
`garble_resolver_compact` (28 checks passed, its cell-area goal missed and
listed), so the make itself ended in an error (`runs/release_2_3_signoff.txt`).
Release 2.2 is commit `ffeb56f`, release 2.1 commit `58db67a` and release
2.0 commit `c1490c4`, and each is rebuilt from its commit. The
three-lane releases 1.0 to 1.2 have a section of their own below. They keep
the faults that releases 2.1 to 2.3 mend and are not to be integrated.

![Routed layout of release 2.3](doc/lane4_routed.png)

*Release 2.3 routed, from the routed DEF of run `lane4_r13` (`make
lane4_pictures`, which writes `build/lane4/flow/reports/routed.png`). The six
signature SRAMs stand upright in three facing pairs along the south edge, the
SRAMs of lanes 0 to 2 lie in a row along the north edge, lane 3's SRAM lies
on the south edge and the attribute SRAM stands on the east edge. The
placement by unit and the use of each gcell after global routing, of the
same run, are `doc/lane4_placed.png` and `doc/lane4_congestion.png`
(`doc/derivative.rst`, Pictures).*

## Targets and results

Sign-off figures are those of run `lane4_r13`'s sign-off run. The flow's
figures are those of run `lane4_r13`, the layout of record of release 2.3
(routed DEF sha256 `7cd4f54a...`). The outline and the SRAM places were
frozen with run `lane4_r1`. The runs are listed in `runs/README.rst`, and the
releases are recorded in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 160 MHz (6.25 ns), 190 ps setup uncertainty | +0.446 ns at sign-off, +0.395 ns on the flow's wires, +0.248 ns placed, +0.299 ns after the tree | `lane4_r13` |
| Hold, slow and fast corners | 50 ps uncertainty, slack >= 0 | +0.098 ns fast, +0.237 ns slow | `lane4_r13` |
| Reset recovery and removal | slack >= 0 | recovery +0.512 ns, removal +0.135 ns | `lane4_r13` |
| APB clock | 50 MHz, asynchronous | met within the slacks above, 237 crossings between the clocks, each through a listed synchronizer or handshake | `lane4_r13` |
| Port budgets | samples 2.5 ns in, replies 3.1 ns out, APB 9 ns, event bus 2.8 ns | output setup +0.745 ns (`reply_tdata[29]`), output hold +0.219 ns (`reply_tdata[57]`) | `lane4_r13` |
| Port skew | 0.5 ns `clk`, 0.6 ns `pclk` | 0.118 ns `clk`, 0.010 ns `pclk` | `lane4_r13` |
| Clock pin slew | 150 ps | 76.3 ps at the typical corner | `lane4_r13` |
| Event bus pass-through | two register stages, pins at matching offsets | 128 bits, bit i at y = 1,542.66 + 1.26 i um on both the west and the east edge | `lane4_r1`, kept in `lane4_r13` |
| Pin edges | west samples and bus in, east bus out and replies, north APB, clocks, scan | 178 west, 194 east, 103 north, 0 south, every pin at its offset in `doc/pin_order_4lane.csv` (`make lane4_handoff_current`: equal) | `lane4_r13` |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | no signal net above Metal5, no supply above TopMetal1 | `lane4_r13` |
| Scan | 8 chains within 10%, shift at 25 MHz | 8 chains of 2,171 to 2,177 flops, each shifted through in simulation of the routed netlist, shift setup +17.531 ns | `lane4_r13` |
| Outline | 1.6:1, 62% utilization at freeze, die 5,275,000 to 5,290,000 um2 | core aspect 1.600, die 5,282,227 um2, 64.6% placed, 67.2% routed (listed, over the check's 65%) | `lane4_r1`, `lane4_r13` |
| Static IR drop | 3% per rail | 0.116% VDD, 0.092% VSS at 109.0 mW of workload power | `lane4_r13` |
| Decision latency | constant, at most 50 cycles | 48 cycles on the RTL and on the routed netlist | `lane4_r13` (`make lane4_own_checks`) |
| Throughput | one pulse per 50 cycles | 50 cycles a pulse on the workload run | `lane4_r13` |
| Decoder take | a decided pulse within 32 cycles of its decision | at most 24 cycles on the decoder's take testbench, 14 to 19 on its lag testbench (`make lane4_repair_units`) | `runs/decoder_history.rst` |
| Decoder reply in a lagging queue | within the take bound and twelve cycles (44 cycles) of F2's decision when the bracket can settle then | 20 cycles with nothing between F1 and F2, 24 to 25 with 66 entries between them, 24 to 27 for four brackets settling together, none lost | `runs/decoder_history.rst` |
| Lane stage balance | worst slacks within 0.6 ns | 0.537 ns placed, 0.340 ns after the tree, 0.462 ns routed | `lane4_r13` |
| Lane count | 2 to 5, planned 4 | 4, sixteen directions, 150,211 cells synthesized (134,622 at the first synthesis) | `first_synthesis`, `lane4_r13` |
| SRAM clock lead | 0.8 to 1.2 ns slow, at least 0.2 ns fast | 0.891 to 1.136 ns slow, 0.333 ns fast, all eleven, routed (flow extraction) | `lane4_r13` |
| Routing | no overflow, no DRC | 0 tracks of global route overflow at cuts of 0.15, 0 router markers, 0 antenna nets, one Metal1 ring that sign-off's routing check passes (listed for the flow check) | `lane4_r13` |
| DRC and LVS | clean, no waiver | DRC clean (590 rules), LVS clean (349,282 instances, 180,587 nets, 477 ports) | `lane4_r13` |
| Equivalence | routed netlist equal to the RTL | proved, 3,590 compare points, none open (`make lane4_equivalence`) | `lane4_r13` |
| Wire | none, kept in `runs/signoff.csv` | 8.94 m (8.78 m in release 2.2, 13.05 m in release 1.2) | `lane4_r13` |
| Coverage | 90% lines and branches | 99.3% lines, 98.4% branches | `lane4_r13` |
| Mutants | 85% of all, 70% of control | 27 of 30 (1 proved equivalent, 1 set aside), 19 of 20 control | `lane4_r13` |
| Reset trees | buffers in series at most the levels of a fanout-8 tree plus one, no pin beyond 2,500 um | all 17 within their bound | `lane4_r13` (`make lane4_reset_trees`) |
| Spare cells | about 1% of the cells, near every unit, every input freed alone | 1,680, 0 inputs that cannot be freed one at a time | `lane4_r13` (`make lane4_check_spares`) |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS garble_resolver_4lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` | `lane4_r13` |

The derivation of the outline, the SRAM places, the grid, the spare cells and
the reset trees is in `doc/derivative.rst`, and the first full pass, run
`lane4_r1`, in `runs/lane4_first_pass.rst`.

## Hand-off

Release 2.3 has four lanes, the count that the specification plans. The first
synthesis with four lanes gave 134,622 cells, 28% over the 105,000 instances
estimated, because each lane synthesized to about 25,500 cells against 17,500
planned (`runs/first_synthesis.rst`). The lane stage balance is the spread of
the worst slacks of lane stages 1 to 10 at the slow corner, at most 0.6 ns
(`make lane4_stage_balance lane4_stage_balance_tree
lane4_stage_balance_routed`, routed on the extracted slow wires).

| Figure | Value | Run |
|---|---|---|
| lanes | 4, sixteen directions | frozen RTL, `lane4_r1` |
| die | 2,899.20 x 1,821.96 um (5,282,227 um2) | frozen outline, `lane4_r1` |
| core | 2,879.04 x 1,799.28 um (5,180,199 um2) | frozen outline, `lane4_r1` |
| standard cells | 2,649,019 um2, 179,746 cells without fill | `lane4_r13`, routed |
| macros | 831,890 um2, eleven SRAMs (six 256x64, one 256x48, four 64x64) | `doc/derivative.rst`, Floorplan |
| utilization | 67.2% (62% at the freeze, 64.3% in release 2.2) | `lane4_r13`, routed |
| stage balance, placed | 0.537 ns (0.366 ns in release 2.0) | `lane4_r13` |
| stage balance, after the tree | 0.340 ns (0.318 ns in release 2.0) | `lane4_r13` |
| stage balance, routed | 0.462 ns (0.478 ns in release 2.0) | `lane4_r13` |

`make lane4_handoff` builds the views of release 2.3 into
`build/lane4/handoff/`: the merged GDS, the LEF abstract, Liberty of the
functional and the shift mode at the slow, typical and fast corners, the
routed netlist with and without supplies, SPEF per corner, the SDC of each
mode and the pin order. The pin order is committed as
`doc/pin_order_4lane.csv`, and `make lane4_handoff_current` fails where it
differs from the one built. `make lane4_handoff_check` reads the abstract and
the Liberty back, times a small top against flat timing of the block in both
modes at every corner, and fails if any port reads more slack at the top than
flat. On run `release_2_0` no port read more slack at the top than in flat timing, at any corner in either mode. `doc/integration.rst`
is the chip team's reference, and its section Four-lane derivative gives what
differs from the three-lane block: pin offsets, supply straps and feed points,
power, clock arrivals and the views' read-back figures.

## Closed and open

Closed at the sign-off of release 2.3 (run `lane4_r13`): setup, hold, recovery
and removal in both modes at every corner, slew, load, fanout and clock slew,
port budgets and skew, crossings, equivalence with the synthesized netlist
and with the RTL, gate-level simulation, routing, antennas, IR drop, DRC and
LVS. The routed netlist is proved equal to the RTL with every compare point
decided (`make lane4_equivalence`, `runs/level_equivalence.rst`). The own
checks printed `OWN CHECKS PASS: 11 checks`. The release bars (`signoff run
signoff/garble_resolver_4lane.toml --release`, on the same layout from the
checkout beside the lock) gave `SIGNOFF PASS garble_resolver_4lane: 30
passed; not applicable: frozen, rebuilt, levels, faults`, with the lock, goals
and record checks passed (`runs/lane4_r13_bars.txt`).

### Open in release 2.3

- The routed cells and SRAMs fill 67.2% of the core, above the outline
  check's band of 62% plus or minus 3 points. The locked limits hold the die
  to release 2.0's outline, and the decoder's history adds about 130,000 um2
  of synthesized cells (`runs/decoder_history.rst`). `signoff/pending` lists
  it as `garble_resolver_4lane_outline_utilization`, and the outline check
  reports the figure as listed. Setup, hold, routing and the lane stage
  balance are met at that utilization.
- The history's 1,443 registers are clocked in every cycle, though they
  shift only when the decoder takes a pulse. Workload power is 109.0 mW
  against release 2.2's 98.7 mW. No clock gate was tried on them.
- The router left one ring of Metal1 on a signal net that the route finish
  does not mend. Sign-off's routing check passes it, and `signoff/pending`
  lists it for the flow check.
- `scripts/check_flow.py` excuses a figure once the level's pending row
  exists, without checking the count against the row.
- The router's repair estimates that switching neighbours could move some
  reset tree nets by up to 0.77 of the supply. Sign-off has no noise check,
  and the trees are routed at double width and spacing to avoid it
  (`doc/derivative.rst`, Resets).
- The views have no buffer at the far inputs, so their early side sees none
  of the input wire, up to 924 um on `event_in`. On release 2.0 the views
  read up to 0.312 ns of input hold at the slow corner below flat timing
  (`runs/lane4_handoff.rst`). A chip that cannot close `event_in` hold
  against the views can time the block flat with its netlist and SPEF.
- No metal-only change has been tried on the spare cells.
- In the mutant draw of run `lane4_r13`, four mutants survive the top-level
  testbench: the inverted clock of signature SRAM 4 and the record sweep's
  stale flag stuck at 0, which unit testbenches catch, a wrong group stride
  in the history read, which counts entries before F1 as lying between F1
  and F2 and which case d of the decoder's lag testbench catches, and
  `sweep_index_delay_q` without its reset, which no test catches. Amplitudes above 1,024 cannot
  reach the amplitude check from the ports, so its boundary pairs up to
  2,047 are tested by the decoder's unit bench only.

### Open in releases 1.0 to 1.2

- Global routing of release 1.0 overflows by 1,509 tracks at the flow's
  capacity cuts of 0.15, and release 1.1's incremental route leaves 113
  tracks over the adjusted capacity (`signoff/pending`, row
  `flow_route_overflow`). Detailed routing closes with no marker, and the
  metal-only route of release 1.2 has no overflow. The cause is the frozen
  scan stitch, which orders its stripes and bands by x alone, and whose
  links make 5.31 m of the 8.33 m of vertical net length
  (`runs/lane4_first_pass.rst`).
- The metal-only change of release 1.2 routed again 67 unchanged nets that
  cross the spare cells of its patch, and 471 of 1,095 spare cells cannot
  leave their tie net without it being routed again
  (`runs/metal_release_1_2.rst`).
- On release 1.0's build the rtl check reads 427 next states of the bracket
  decoder and the reply-lost counter as different from the RTL, so
  `signoff/release_1_0.toml` lists them under `[[retimed]]`. The cause was
  not found. Releases 1.1 and 1.2 need no such entry.
- The pulse list's reset reaches the command registers of signature SRAM
  pair 0 through 13 slew buffers, with recovery met.
- The timing views read every input pessimistic against flat timing, by up
  to 21 ps of setup on the `clk` inputs at the slow corner
  (`runs/view_input_setup.rst`).
- The clean clone of run `release_1_2` had no lock folder beside it, so its
  lock check was not applicable. The run with the release bars from a
  checkout beside the lock is in `doc/release.rst`.

### Not run at either level

- The kit's extra DRC rules, which the sign-off configurations leave out for
  a die over 4 mm2, and the density rules.
- DRC and LVS inside the SRAM macros, which are checked at their edges only.
- Fault simulation or ATPG of the scan chains. The chains are shifted
  through in simulation of the routed netlist.
- Use of the views at a chip level beyond the small top of the read-back
  check, and chip-level DRC or LVS.

## Compact level `garble_resolver_compact`

The compact level is release 2.3's block with area-recovered lanes and a
smaller outline, not yet released. Its function, RTL repairs, ports, pin
edges and order, limits and ID register (0x4752_0423) are release 2.3's. The
lanes share one write-back buffer, form P and Q straight into their
registers and use one logarithm unit, and the pulse list has no prefetch
register (`doc/specification.rst`, Area-recovered lanes). A lockstep
simulation beside release 2.3's RTL compares the ports, each lane's results
and every SRAM write in every cycle of the testbench's runs and of random
cluster-engine runs (`make compact_lockstep`). Its RTL and its outline,
2,779.68 x 1,746.36 um, derived again for release 2.3's decoder, are frozen
(`doc/compact.rst`). Release 2.3 stays the block to integrate until the
compact level is released with its own ID.

![Routed layout of the compact level](doc/compact_routed.png)

*The compact level routed, run `compact_r21` (`make compact_pictures`). The
placement by unit and the gcell use map of the same run are
`doc/compact_placed.png` and `doc/compact_congestion.png`.*

Run `compact_r21`, the layout of release 2.3's RTL at this level, printed
`SIGNOFF OPEN garble_resolver_compact (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record` in its sign-off run with `--record`
(`runs/compact_r21_signoff.txt`). Every check but the goals passed, and its
cell area misses the level's goal of at most 2,100,000 um2, which
`signoff/pending` lists. Its own checks printed OWN CHECKS PASS with 11
checks, and its routed netlist is proved equal to its RTL, 3,506 compare
points with none open (`make compact_equivalence`).

| Figure | Target | `compact_r21` | `compact_r14` | Release 2.3 |
|---|---|---|---|---|
| cell area routed (um2) | at most 2,100,000 | 2,237,100 (missed, listed) | 2,055,193 | 2,649,019 |
| die (um2) | 1.6:1 at 62% | 4,854,322 | 4,540,995 | 5,282,227 |
| routed utilization (cells and SRAMs) | within 3 points of 62% | 64.52% | 64.93% | 67.20% (listed) |
| synthesized cells | none | 135,293 | 125,119 | 150,211 |
| setup / hold (ns) | met | +0.142 / +0.104 | +0.387 / +0.098 | +0.446 / +0.098 |
| power (mW) | reported | 107.6 | 96.6 | 109.0 |
| lane stage spread placed, tree, routed (ns) | 0.6 at most | 0.497, 0.544, 0.607 (listed) | 0.575, 0.363, 0.467 | 0.537, 0.340, 0.462 |

Closed: setup, hold, scan in 8 chains of 1,641 to 1,643 flops, routing with
no router marker, the proof of the routed netlist and every sign-off check
but the goals. Open: the cell-area goal, missed by release 2.3's decoder
history, the routed lane stage spread of 0.607 ns, 7 ps over its bound, one
track of global-route overflow with detailed routing clean, two rings of
Metal1 on signal nets, which sign-off passes, the placed area of run
`compact_r7`, 3.6% over 1.9 mm2 after three attempts at the lanes
(`runs/compact_area_attempts.rst`), the surviving mutants of release 2.3, and
the release itself (its own ID). `signoff/pending` lists the first four for
the level's checks. The pins keep release 2.0's order, and
`doc/pin_order_compact.csv` is that of run `compact_r21`.

## Three-lane releases 1.0 to 1.2

The three-lane block has the function, ports and pin edges of release 2.0
with ten SRAMs. Three lanes were chosen at the first synthesis by cell count. Synthesis of the same RTL with 2, 3, 4 and 5 lanes
gave 79,125, 106,016, 134,622 and 161,852 cells, and three lie nearest the
105,000 instances of the plan (`runs/first_synthesis.rst`,
`runs/three_lanes.rst`). They track 12 directions.

| Release | Commit | ID | Change | Run |
|---|---|---|---|---|
| 1.0 | `a1b65bb` | 0x4752_0301 | the frozen design | `make signoff` on a clean checkout, routed DEF of `closure_r3` |
| 1.1 | `5f2e265` | 0x4752_0301 | amplitude-consistency flag in reply bit 57, a functional ECO on the routed release 1.0 with buffers at far inputs and 1,387 spare cells | `relcheck_1_1` |
| 1.2 | `04decb4` | 0x4752_0312 | release number in ID bits 7:0, a metal-only ECO on the routed release 1.1 that rewires nine spare cells and moves five clock pins to nearer leaves | `release_1_2`, `release_1_2_r2` |

The three-lane releases keep the faults of the RTL that releases 2.1 to 2.3
mend: their decoder falls up to 290 cycles behind its decisions when
brackets open on consecutive decisions and up to 253 cycles behind a pulse
whose framing window lies far back in a lagging queue, STATUS bit 0 and
counter reads fail for two `pclk` cycles after `presetn` alone, and
`presetn` clears the configuration transfer registers that the `clk` side
may be capturing. `make repair_units_before` shows the testbenches of the
decoder and of `presetn` failing on release 1.2. The three-lane releases are
therefore not to be integrated.

One `make -j3 signoff`
on a clean clone of commit `04decb4` (run `release_1_2`) rebuilt releases
1.0 and 1.1 byte for byte, applied the metal-only ECO and printed SIGNOFF
PASS with 31 checks passed and OWN CHECKS PASS. Run `release_1_2_r2`, the
same on a clean clone of `733e9b3` after the four-lane changes to the shared
layout scripts, gave the same routed DEF (sha256 `0224cdb1...`) and SIGNOFF
PASS. Run `release_2_0` built release 1.2 again with routed DEF
sha256 `0224cdb1...`, its release hash. The release record is `doc/release.rst`.
Figures that neither ECO changes come from run `closure_r3`, whose routed DEF
every later release run rebuilt byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 160 MHz (6.25 ns), 190 ps setup uncertainty | +0.077 ns at sign-off, +0.006 ns on the flow's slow wires, release 1.0 +0.440 ns placed and +0.248 ns after the tree | `release_1_2`, `closure_r3` |
| Hold, slow and fast corners | 50 ps uncertainty, slack >= 0 | +0.097 ns fast, +0.174 ns slow | `release_1_2` |
| APB clock | 50 MHz, asynchronous | met within the slacks above, 237 crossings between the clocks, each through a listed synchronizer or handshake | `release_1_2` |
| Port budgets | samples 2.5 ns in, replies 3.1 ns out, APB 9 ns | output setup +0.384 ns (`reply_tdata[46]`), output hold +0.254 ns | `release_1_2` |
| Port skew | 0.5 ns `clk`, 0.6 ns `pclk` | 0.112 ns `clk`, 0.008 ns `pclk` | `release_1_2` |
| Clock pin slew | 150 ps | 102.8 ps (123 ps in release 1.1, 83.5 ps in release 1.0) | `release_1_2` |
| Event bus pass-through | two register stages, pins at matching offsets, 2.8 ns each edge | 128 bits, each at one height on the west and east edges | `release_1_2`, `make metal_handoff` |
| Scan | 8 chains within 10%, shift at 25 MHz | 8 chains of 1,710 to 1,719 flops, each shifted through in simulation of the routed netlist, shift setup +17.353 ns, hold +0.097 ns | `release_1_2` |
| Outline | 1.6:1, 62% utilization at freeze, die 4,435,000 to 4,450,000 um2 | 1.601, 64.4% routed, 4,442,885 um2, unchanged from release 1.0 | `release_1_2` |
| Pin edges | as for release 2.0 | 178 west, 194 east, 103 north, 0 south, pins and pin order unchanged | `release_1_2` |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | no signal above Metal5, no supply above TopMetal1 | `release_1_2` |
| Static IR drop | 3% per rail | 0.118% VDD, 0.244% VSS (2.93 mV) at 93.6 mW of workload power | `release_1_2` |
| Decision latency | constant, at most 50 cycles | 48 cycles for all 336 decisions, RTL and routed netlist | `release_1_2`, `make metal_own_checks` |
| Throughput | one pulse per 50 cycles | 50 cycles a pulse on the workload run | `release_1_2` |
| Lane stage balance | worst slacks within 0.6 ns | 0.179 ns placed, 0.247 ns after the tree, 0.219 ns routed (the lanes are release 1.0's) | `release_1_2` on release 1.0 |
| SRAM clock lead | 0.8 to 1.2 ns slow, at least 0.2 ns fast | 1.122 to 1.180 ns slow, 0.434 ns fast, routed (flow extraction) | `release_1_2` |
| Routing | no overflow, no DRC | 0 router markers, 0 DRC markers, 0 antenna nets, LVS clean, global route overflow as under Open in releases 1.0 to 1.2 | `release_1_2` |
| Coverage | 90% lines and branches | 99.3% lines, 98.3% branches | `release_1_2` |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 control (95%), 5 of 5 ID mutants | `release_1_2` |
| Frozen layout | metal only, ports, pins, pin order, outline kept | 0 cells added, removed, moved or resized, base layers, TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged, 67 nets rerouted | `release_1_2` |
| Masks | only named metal and via layers change | Metal1 to Metal5 and Via1 to Via4 differ | `release_1_2` (`make metal_masks`) |
| Spare cells | about 1% of the cells, near every unit | 1,387 (1.03%) in 73 groups over 13 units, 9 used by release 1.2 | `release_1_2` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (lock not applicable in the clean clone) | `release_1_2` |

The die is 2,659.20 x 1,670.76 um and the core 2,639.04 x 1,648.08 um
(4,349,349 um2). Release 1.2 has 2,018,946 um2 of standard cells in 136,112
cells without fill and 781,400 um2 of SRAMs, 64.4% routed (run
`release_1_2`). The pictures are `doc/layout_metal.png` (the register file
with the nets that the metal-only ECO changed, run `release_1_2`),
`doc/layout_eco.png` (release 1.1 placed), `doc/layout_placed.png` and
`doc/layout_routed.png` (release 1.0).

Release 1.0 is built from the tree itself (`rtl/`, `tb/`, `tests/`,
`model/`, `flow/`), and `make release_check` holds its routed DEF to
`eco/release_1_0.sha256`. Release 1.1 applies `eco/amp_mismatch.patch` to a
copy in `build/eco/src` and its ECO to release 1.0's routed database, and
`make release_1_1_check` holds the result to `eco/release_1_1.sha256`.
Release 1.2 adds `eco/release_id.patch` in `build/metal/src`, and `make
metal` runs the metal-only ECO on release 1.1's database. `make
metal_handoff` builds the views of release 1.2 (`make eco_handoff` and `make
handoff` those of releases 1.1 and 1.0), `make metal_handoff_check` reads
them back, and the pin order is committed as `doc/pin_order.csv`
(`runs/handoff.rst`, `runs/view_input_setup.rst`). `signoff/release_1_1.toml`
and `signoff/release_1_0.toml` are the earlier releases' own configurations.

## Building and signing off

The tools that the project needs are the installed synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
Python 3 with pytest, KLayout's Python module, OpenROAD for pictures, the
IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`.
Only its verdict SIGNOFF PASS signs a level off. Build results go to
`build/`, which is best a link to a folder outside the checkout. Everything
is built from the checkout, and no earlier commit is needed.

Release 2.3 is built in `build/lane4` from a copy of the tree in
`build/lane4/src` with five patches applied in order: both ECO patches of
the three-lane releases, `derivative/lanes.patch` (the RTL at four lanes),
`derivative/repairs.patch` (the decoder and APB repairs and the release
byte) and
`derivative/bench.patch` (model, cases and testbenches). `make lane4_gds
lane4_signoff` builds it from synthesis to GDS and runs its whole sign-off.
Its targets are listed in `doc/derivative.rst`.

The compact level is built in `build/compact` the same way, with
`derivative/compact.patch` applied after release 2.3's patches (make refuses
a compact patch that touches `tb/`, `model/` or `tests/cases/`). `make
compact_gds compact_signoff compact_own_checks` builds it from synthesis to
GDS and signs it off, and its targets are listed in `doc/compact.rst`. CI
takes it through the finish stage, with its function groups, `--early` run,
floorplan and flow checks, equivalence check and lockstep simulation.

The test command, which continuous integration runs, is

    make ci

For every level it runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis and the flow through
placement with the floorplan checks and their failing cases, and `signoff
run --early` on the placed DEF. Every level then goes on through the clock
tree, routing, ECO and finish stages at full size. `scripts/check_flow.py`
holds each routed database to its targets and fails on any miss that
`signoff/pending` does not list, under the level's own key for release 2.0
and the compact level (`make lane4_check_flow`, `make compact_check_flow`).
Release 2.3's decoder take, decoder lag and `presetn` testbenches run on its
source, and fail on release 1.2 for the faults that they test (`make
lane4_repair_units repair_units_before`).
The equivalence check then proves the last netlist of each level's flow, the
routed netlist of the finish stage, equal to the RTL of that level's source
(`make metal_equivalence`, `make lane4_equivalence`, `make
compact_equivalence`), and fails unless every compare point is proved. The
three-lane releases add the byte comparisons with releases 1.0 and 1.1, the
metal-only ECO, the own checks and the pin order of release 1.2. Release 2.3
adds the spare cell check and the tests of the reset tree check and of the
placement picture, and the compact level its lockstep simulation.

A dry run of `.ci/run` from a clean clone of commit `cec196b`, with an empty
HOME, passed in 91 min 41 s on cores 8 to 14 with 8 threads, beside
sign-off runs on the other cores. It took every level through the finish
stage and proved all three routed netlists. Its build inputs are those of
release 2.1, and `make ci` has not been run again since, on releases 2.2 and
2.3, which add the decoder's lag testbench and its cases. The time
is under the 180 minutes allowed and three times the 30 minutes that the
requirements aim at, because the flow of every level now runs through the
finish stage with its proof.

    make signoff

rebuilds every level. Releases 1.0 and 1.1 are rebuilt and held to their
hashes, and release 1.2 is built again by its metal-only ECO to GDS, its
routed DEF held to `eco/release_1_2.sha256`, with its
mask change list, stage balance, flow checks, own checks, ID mutants, unit
benches, equivalence check, clock pin report and hand-off views with their
check, and the testbenches of the repairs are shown failing on it. Release
2.3 and the compact level are built from synthesis to GDS with their
pictures, floorplan, stage balance, reset tree, flow and own checks, the
testbenches of the repairs, their equivalence checks, their feed points and
their hand-off views with their check, and release 2.3 with its spare cell
check. `scripts/signoff_levels.sh` then runs `signoff run` on
`garble_resolver`, `garble_resolver_4lane` and `garble_resolver_compact` one
after the other, because one whole run takes about 30 GB. It prints each
level's verdict and fails unless every level prints SIGNOFF PASS, so it
fails while the compact level's cell-area goal stays missed (SIGNOFF OPEN).
On a clean clone of commit `c53a314` with an empty `build/` (run
`release_2_3`), `make -j3 signoff` ran in 145 min 2 s: SIGNOFF PASS with 31
checks for `garble_resolver` and 29 for `garble_resolver_4lane`, SIGNOFF
OPEN for `garble_resolver_compact` (28 passed, the goals open), OWN CHECKS
PASS at every level, the three routed netlists proved equal to their RTL, the
routed DEFs of releases 1.0 to 1.2 held to their hashes, and those of release
2.3 and the compact level equal to runs `lane4_r13` and `compact_r21`
(`runs/release_2_3_signoff.txt`). The lock check is not applicable in a clean
clone. Later commits change only documents and run records.

`make compare_stages REFERENCE=FOLDER` compares the floorplan, macro and pin
databases of this build with those of the build in FOLDER byte for byte, and
`make compare_stages_test` shows it failing on a wrong database.

The project's own checks stand where the sign-off command has no check of
its own. Each is shown failing once on a bad input:

| Check | Script | Shown failing by |
|---|---|---|
| no unknown control output after reset, four-state, RTL and routed netlist | `scripts/check_reset_x.sh` | a copy of the RTL with one reset removed |
| decision latency constant and at most 50 cycles, RTL and routed netlist | `scripts/check_latency.sh` | a bound of 47 cycles |
| scan shift through every chain of the routed netlist | `scripts/check_scan_shift.sh` | copies with chain 3 broken three ways |
| utilization, aspect ratio, margins, SRAM clock lead | `scripts/check_outline.py` | a DEF with a wider die |
| lane stage balance, placed, after the tree and routed | `scripts/check_stage_balance.py` | `tests/stage_balance/run.sh` |
| floorplan and scan targets | `scripts/check_floorplan.py` | a west pin moved east |
| spare cells, each input on a tie net of its own | `scripts/check_spares.py` | `tests/spares/run.sh` |
| reset trees, buffers in series and reach | `scripts/check_reset_trees.py` | `tests/reset_trees/run.sh` |
| routed database against `signoff/pending` | `scripts/check_flow.py` | `tests/check_flow/run.sh` |
| pin order, event bus bits at one height on both edges | `scripts/pin_order.py` | `tests/pin_order/run.sh` |
| hand-off views read back | `flow/handoff_check.tcl` | a moved pin, a missing Liberty, a missing port group (`runs/handoff.rst`), an output's flat setup lowered (`runs/lane4_handoff.rst`) |
| mutants of the amplitude check caught by the benches | `tests/eco_mutants/run.sh` | a mutant that changes nothing, and release 1.0's RTL |
| rebuilt releases 1.0, 1.1 and 1.2 equal to the released ones | `make release_check`, `make release_1_1_check`, `make release_1_2_check` (sha256) | any other DEF |
| ID mutants caught by the unit and top-level benches | `tests/id_mutants/run.sh` | a mutant that changes nothing |
| mask change list, only Metal1 to Metal5 and their vias | `scripts/mask_changes.py` | release 1.0's stream against 1.1's |

Each level is one flat block, so flat timing across a hierarchy does not
apply. The tools are named only in `tools/`, which holds their command lines,
versions, hooks and the synthesis script (`tools/README.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, plan review, release record, the four-lane plan, the compact level, pictures, pin orders (`pin_order.csv`, `pin_order_4lane.csv`, `pin_order_compact.csv`) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests, the case generator |
| `tests/` | generated cases, unit testbenches, tests of the own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages (Tcl), their settings (`settings.tcl`, `settings_4lane.tcl`, `settings_compact.tcl`), reset tree spacing (`reset_spacing.tcl`), gcell use after global routing (`gcell_usage.tcl`), the hand-off views, the make includes of the four-lane and compact levels |
| `scripts/` | floorplan plan, ECO patches, spare cells, DEF steps of the metal-only ECO, mask list, own checks, pin order, pictures, spare cell and reset tree checks, the sign-off run of each level (`signoff_levels.sh`) |
| `signoff/` | sign-off configurations of `garble_resolver` (release 1.2, and 1.1 and 1.0) of `garble_resolver_4lane` and of `garble_resolver_compact`, locked limits, power feed points, pending items |
| `eco/` | the changes of releases 1.1 and 1.2 as patches, the hashes of the routed DEFs of releases 1.0, 1.1 and 1.2 |
| `derivative/` | the RTL and bench changes of release 2.0 and the compact RTL as patches |
| `runs/` | runs table and records |
| `tools/` | synthesis script, hooks, tool command lines and versions |
