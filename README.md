# Cotabato-GRS

Cotabato-GRS (`garble_resolver`) is the 16-channel Mode A/C garble resolver of
the remote receiver ASIC of an airport surface multilateration station. It
detects pulses in the array samples, forms a spatial signature for each pulse,
clusters the pulses by direction of arrival in three comparator lanes and
decodes Mode A/C replies from the pulses of one cluster. Each reply leaves as
a 64-bit AXI4-Stream word. The block is one flat hard macro in IHP SG13G2,
2,659.20 x 1,670.76 um, with ten SRAM macros, closed at 160 MHz. Its
four-lane derivative, `garble_resolver_4lane`, printed SIGNOFF PASS on its
first full pass, with one own check open and no release yet (Four-lane
derivative, below).

Release 1.2 is the released design. It puts the release number in bits 7:0
of the ID register (0x4752_0312) as a metal-only ECO on the routed release
1.1: nine spare cells of release 1.1 are rewired, five clock pins that
release 1.1 hung far from their leaves move to nearer leaves, and no cell is
added, removed, moved or resized. Release 1.1 added the amplitude-consistency
flag, reply bit 57, as a functional ECO on the routed release 1.0. Each
change of RTL is a patch in `eco/`, and `make` rebuilds release 1.0, then 1.1,
then 1.2, holding each earlier routed DEF to its hash. One `make -j3 signoff` on a clean clone of commit `04decb4` (run
`release_1_2`) rebuilt releases 1.0 and 1.1 byte for byte, applied the
metal-only ECO and printed SIGNOFF PASS with 31 checks passed and OWN CHECKS
PASS (`doc/release.rst`); run `release_1_2_r2`, the same on a clean clone of
`733e9b3` after the four-lane derivative's changes to the shared layout
scripts, again rebuilt releases 1.0 and 1.1 byte for byte and printed SIGNOFF
PASS with the same routed DEF. Setup is met by +0.077 ns at the slow corner and
hold by +0.097 ns at the fast corner. What is
still open is listed under Closed and open.

![Register file of release 1.2](doc/layout_metal.png)

*The register file and its spare groups in release 1.2's routed layout, x
1,980 to 2,300 um and y 600 to 780 um (`make metal_pictures`,
`scripts/changed_nets_picture.py`, from the routed DEF of run `release_1_2`).
The nets that the metal-only ECO changed are drawn bright red, the
unchanged nets that its router routed again blue, and every other wire is
dimmed to pale grey. The nine spare cells of the patch are outlined in yellow,
and vias are not drawn. The five moved clock pins and their leaf nets lie
outside the picture, at x 2,310 to 2,510 um and y 240 to 370 um. Release
1.1's placement is `doc/layout_eco.png`, release 1.0's placement
`doc/layout_placed.png` and its routed layout `doc/layout_routed.png`.*

## Targets and results

Each figure names the run that measured it; the runs are listed in
`runs/README.rst`. Run `release_1_2` is `make -j3 signoff` on a clean clone
of commit `04decb4`, with release 1.2's layout (routed DEF sha256
`0224cdb1...`). Figures that neither ECO changes come from run
`closure_r3`, whose routed DEF release 1.0 (commit `a1b65bb`) and every
later release run rebuilt byte for byte.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 160 MHz (6.25 ns), 190 ps setup uncertainty | +0.077 ns at sign-off, +0.006 ns on the flow's slow wires; release 1.0: +0.440 ns placed, +0.248 ns after the tree | `release_1_2`, `closure_r3` |
| Hold, slow and fast corners | 50 ps uncertainty, slack >= 0 | +0.097 ns fast, +0.174 ns slow | `release_1_2` |
| APB clock | 50 MHz, asynchronous | met within the slack figures above; 237 crossings between the clocks, each through a listed synchronizer or handshake | `release_1_2` |
| Port budgets | samples 2.5 ns in, replies 3.1 ns out, APB 9 ns | narrowest output setup +0.384 ns (`reply_tdata[46]`), output hold +0.254 ns | `release_1_2` |
| Port skew | 0.5 ns `clk`, 0.6 ns `pclk` | 0.112 ns `clk`, 0.008 ns `pclk` | `release_1_2` |
| Clock pin slew | 150 ps | 102.8 ps (123 ps in release 1.1, 83.5 ps in release 1.0); five clock pins of release 1.1 moved to nearer leaves | `release_1_2` |
| Event bus pass-through | two register stages, pins at matching offsets, 2.8 ns each edge | 128 bits, each at one height on the west and east edges | `release_1_2`, `make metal_handoff` |
| Scan | 8 chains within 10%, shift at 25 MHz | 8 chains of 1,710 to 1,719 flops, each shifted through in simulation of the routed netlist; shift setup +17.353 ns, hold +0.097 ns | `release_1_2` |
| Outline | 1.6:1, 62% utilization at freeze, die 4,435,000 to 4,450,000 um2 | 1.601, 64.4% routed, 4,442,885 um2, unchanged from release 1.0 | `release_1_2` |
| Pin edges | west samples and bus in, east bus out and replies, north APB, clocks, scan | 178 west, 194 east, 103 north, 0 south; pins and pin order unchanged | `release_1_2` |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | no signal above Metal5, no supply above TopMetal1 | `release_1_2` |
| Static IR drop | 3% per rail | 0.118% VDD, 0.244% VSS (2.93 mV) at 93.6 mW of workload power | `release_1_2` |
| Decision latency | constant, at most 50 cycles | 48 cycles for all 336 decisions, RTL and routed netlist | `release_1_2`, `make metal_own_checks` |
| Throughput | one pulse per 50 cycles | 50 cycles a pulse on the workload run | `release_1_2` |
| Lane stage balance | worst slacks within 0.6 ns | 0.179 ns placed, 0.247 ns after the tree, 0.219 ns routed (the lanes are release 1.0's) | `release_1_2` on release 1.0 |
| Lane count | 2 to 5, nearest 105,000 instances | 3 (106,016 cells at the sizing run, 112,964 synthesized for release 1.2) | `first_synthesis`, `release_1_2` |
| SRAM clock lead | 0.8 to 1.2 ns slow, at least 0.2 ns fast | 1.122 to 1.180 ns slow, 0.434 ns fast, routed (flow extraction) | `release_1_2` |
| Routing | no overflow, no DRC | 0 router markers, 0 DRC markers, 0 antenna nets, LVS clean; the metal-only route ends with no overflow, release 1.0's global route overflows by 1,509 tracks at capacity cuts of 0.15 and release 1.1's incremental route by 113 | `release_1_2` |
| Coverage | 90% lines and branches | 99.3% lines, 98.3% branches | `release_1_2` |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 control (95%); the two survivors are caught by unit testbenches; 5 of 5 ID mutants caught | `release_1_2` |
| Frozen layout | metal only: no cell added, removed, moved or resized, fill included; ports, pins, pin order, outline kept | 0 added, 0 removed, 0 moved, 0 resized; base layers, TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged; 67 nets rerouted | `release_1_2` |
| Masks | only named metal and via layers change | Metal1 to Metal5 and Via1 to Via4 differ, no base layer and no top metal | `release_1_2` (`make metal_masks`) |
| Spare cells | about 1% of the cells, near every unit | 1,387 (1.03%) in 73 groups over 13 units; 9 used by release 1.2 (5 inv_2, 2 nand2_2, 2 xor2_1 in the APB and counter groups) | `release_1_2` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (lock not applicable in the clean clone) | `release_1_2` |

## Hand-off

Three lanes were chosen. Synthesis of the same RTL with 2, 3 and 5 lanes gave
79,125, 106,016 and 161,852 cells, and three lie nearest the 105,000
instances of the plan (`runs/first_synthesis.rst`). They track 12 directions.

| Area | Figure | Run |
|---|---|---|
| die | 2,659.20 x 1,670.76 um (4,442,885 um2) | frozen outline |
| core | 2,639.04 x 1,648.08 um (4,349,349 um2) | frozen outline |
| standard cells | 2,018,946 um2, 136,112 cells without fill, the same cells as release 1.1 (release 1.0: 1,998,899 um2, 134,453 cells) | `release_1_2`, routed |
| macros | 781,400 um2, ten SRAMs | |
| utilization | 64.4% (62% at the freeze) | `release_1_2`, routed |

The lane stage balance is the spread of the worst slacks of lane stages 1
to 10 at the slow corner, at most 0.6 ns: 0.179 ns placed, 0.247 ns after
the clock tree and 0.219 ns routed on the extracted slow wires (run
`closure_r3`, `make stage_balance stage_balance_tree stage_balance_routed`).

`make metal_handoff` builds the views of release 1.2 into
`build/metal/handoff/` (`make eco_handoff` those of release 1.1 and `make
handoff` those of release 1.0): the merged GDS, the LEF abstract, Liberty of
the functional and the shift mode at the slow, typical and fast corners, the
routed netlist with and without supplies, SPEF per corner, the SDC of each
mode and the pin order. The pin order is committed as `doc/pin_order.csv`.
`make metal_handoff_check` reads the abstract and the Liberty back and times
a small top against flat timing of the block in both modes, and fails if any
input or output reads more slack at the top than flat. `doc/integration.rst` is the
chip team's reference, and `runs/handoff.rst` and
`runs/view_input_setup.rst` record the check.

## Four-lane derivative

`garble_resolver_4lane` is the block at the plan's size: four lanes, sixteen
tracked directions and eleven SRAMs, with release 1.2's function and the ID
0x4752_0420 (release 2.0). Its plan, sources and make targets are in
`doc/derivative.rst`; it is built in `build/lane4` from a copy of the tree
with both ECO patches and the derivative's own patches in `derivative/`, so
releases 1.0 to 1.2 rebuild as before. Its first full pass is run
`lane4_r1` (`runs/lane4_first_pass.rst`), and its RTL and outline are frozen
with it: die 2,899.20 x 1,821.96 um (5,282,227 um2), core 2,879.04 x
1,799.28 um, sized from 2,380,000 um2 of cells at 62%.

![Placement of the four-lane derivative](doc/lane4_placed.png)

*Run `lane4_r1` placed (`make lane4_pictures`): lanes 0 to 3 in red, green,
blue and pink, issue and assignment orange, front end brown, pulse list
purple, back end cyan, spare cells black, SRAMs dark grey. 22,505 cells are
coloured by the unit that their instance name gives (registers, SRAMs, reset
repeaters, spare cells). The other 136,444 are gates and buffers whose names
give no unit (synthesis names its gates by number), and each is traced to the
unit held by most of the named registers and SRAMs that its output reaches
within 20 levels of logic.
1,296 stay grey, 961 that reach only output ports, 332 that reach no register
within 20 levels, and the scan lock-up latch with the 2 gates that reach only
it. The key under the die counts each colour both ways and each grey kind.
`doc/lane4_congestion.png` shows the same run's use of each gcell after
global routing, vertical and horizontal layers apart (most used 100.0%
vertical, in the tops of the signature channels, and 98.1% horizontal, none
over 100%), and `doc/derivative.rst` describes both. `doc/lane4_congestion_trial.png`
is the overflow map of the first trial, run `lane4_t1`, with the three-lane
scan stitch, drawn by the earlier overflow-only map.*

| Figure | Target | Measured (run `lane4_r1`) |
|---|---|---|
| Cells | plan 105,000; first synthesis 134,622 | 141,193 synthesized (16,014 registers), 1,975,941 um2; 154,289 placed with 1,590 spare cells and 3,392 ties |
| Setup, placed, slow corner with scan, gates, OCV and uncertainty | within 5% of the period | +0.420 ns |
| Setup and hold, routed (flow extraction) | not negative | +0.180 ns, +0.095 ns |
| Lane stage balance | within 0.6 ns | 0.221 ns placed, 0.552 ns after the tree, 0.477 ns routed |
| (a) Global route overflow at cuts of 0.15 | none | 0 tracks; Metal2 25.7%, Metal3 23.6%, Metal4 34.6%, Metal5 25.5% used, vertical to horizontal demand 0.91 (1.74 in trial `lane4_t1`) |
| (b) Spare cells that cannot be freed one input at a time | 0 | 0 of 1,590 |
| (c) Buffers in series behind the pulse-list reset | no string of slew buffers (13 in release 1.0) | 6 from the pulse list's repeater, 1 from each channel's; 12 of 17 repeaters over the bound of `scripts/check_reset_trees.py` |
| (d) SRAM clock lead, routed | 0.8 to 1.2 ns slow, at least 0.2 ns fast | 0.928 to 1.135 ns slow, 0.369 to 0.467 ns fast, all eleven |
| Decision latency | constant, at most 50 cycles | 48 cycles, RTL and routed netlist |
| Throughput | at most 50 cycles a pulse | 50 |
| Scan | 8 chains within 10% | 2,000 to 2,002 flops |
| Static IR drop (flow, activity 0.1) | 3% | 0.58% VDD, 0.31% VSS at 207.2 mW |
| Coverage, mutants | 90%; 85% and 70% | 99.3% lines, 98.3% branches; 29 of 30, 19 of 20 |

`signoff run signoff/garble_resolver_4lane.toml --record` on the build of
run `lane4_r1` printed SIGNOFF PASS with 29 checks passed, both modes at every
corner (`runs/lane4_r1_signoff.txt`): setup +0.255 ns and hold +0.097 ns at
sign-off, recovery +0.266 ns, output setup +0.493 ns, clock pin slew 86.3 ps,
port skew 0.126 ns on `clk`, static drop 0.102% VDD and 0.115% VSS at
97.1 mW of workload power, DRC and LVS clean, 8.74 m of wire (13.0 m in
release 1.2). The derivative's own checks pass (`make lane4_own_checks`,
`lane4_check_floorplan`, `lane4_check_spares`, the stage balance and the pin
order), except the reset trees, which stay open in `signoff/pending` (row
`garble_resolver_4lane_reset_trees`). The first sign-off run of the same
build failed gatesim on two runs of the synthesized netlist, which ran while
another make wrote the source copy's cases again; the second run, alone,
passed all 24 (`runs/lane4_first_pass.rst`).

`make lane4_handoff` builds the derivative's views into
`build/lane4/handoff/` by the three-lane rules, with its own settings and the
source copy's constraints, and `make lane4_handoff_check` reads them back. On
run `lane4_r1` no port read more slack at the top than flat timing, at any
corner in either mode; without buffers at the far inputs the views read
`event_in` hold up to 0.326 ns low (run `lane4_views`,
`runs/lane4_handoff.rst`). The pin order is committed as
`doc/pin_order_4lane.csv`, and `doc/integration.rst` has a section on what
differs for a chip. Not yet built for the derivative: a release run from a
clean clone and `signoff run --release`.

## Closed and open

Closed at sign-off of release 1.2 (run `release_1_2`): setup, hold, recovery
and removal in both modes at every corner, slew, load, fanout and clock
slew, port budgets and skew, output buffers, crossings, equivalence with the
netlist of the RTL with both patches, the rtl check with no `[[retimed]]`
entry, the frozen base layers, top metals, pins, pin order, outline and
ports of release 1.1, gate-level simulation, routing, antennas, IR drop, DRC
and LVS. The metal-only ECO is recorded in `runs/metal_release_1_2.rst`, and
its change of function was reviewed before it was built
(`doc/design_review.rst`, rows F1 to F7). The review findings of release 1.1
are answered in run records: the `[[retimed]]` entry (R1) in
`runs/retimed_bracket.rst`, the optimistic input setup of the timing views
(R2) in `runs/view_input_setup.rst`, and the commit of release 1.1 (R3) in
`doc/release.rst`, which names `5f2e265` and keeps the failed run of
`b80c0ee`.

Still open, each with its record:

- Global routing of release 1.0 overflows by 1,509 tracks at the flow's
  capacity cuts of 0.15 and by 130,313 at the heavier cuts that shorten
  detailed routing on this kit, because the vertical layers carry 1.45 to
  1.6 times the horizontal demand; release 1.1's incremental route leaves 113
  tracks over the adjusted capacity (`signoff/pending`, row
  `flow_route_overflow`). Detailed routing closes with no marker, and the
  metal-only route of release 1.2 has no overflow. The cause, found on the
  four-lane derivative, is the scan stitch, which orders its stripes and
  bands by x alone: on release 1.0's placement the scan links make 5.31 m of
  the 8.33 m of vertical net length (`runs/lane4_first_pass.rst`). The
  frozen releases keep it.
- The metal-only change reaches past its own nets: 67 unchanged nets that
  cross the spare cells of the patch were routed again (74 freed nets, of
  which 7 are tie nets of the patch's own spare cells), because the held
  wires left some spare pins no access point, and 471 of 1,095 spare cells
  cannot leave their tie net without it being routed again
  (`runs/metal_release_1_2.rst`).
- Two mutants survive the top-level bench, which cannot see them at the
  ports: the inverted clock of signature SRAM 4 and the record sweep stuck
  at 0. Unit testbenches catch both.
- On release 1.0's build the rtl check reads 427 next states of the bracket
  decoder and the reply-lost counter as different from the RTL, so
  `signoff/release_1_0.toml` still lists them under `[[retimed]]`; the cause
  was not found. Releases 1.1 and 1.2 need no such entry.
- The pulse list's reset still reaches the command registers of signature
  SRAM pair 0 through 13 slew buffers, with recovery met.
- The timing views read every input pessimistic against flat timing, by up
  to 21 ps of setup on the `clk` inputs at the slow corner, and rely on the
  top reading the low end of each input pin's capacitance range
  (`runs/view_input_setup.rst`).
- Amplitudes above 1,024 cannot reach the amplitude check from the ports, so
  its boundary pairs up to 2,047 are tested by the decoder's unit bench only.
- The clean clone of the release run had no lock folder beside it, so its
  lock check was not applicable; the release-bars run from a checkout beside
  the lock is in `doc/release.rst`.

## Building and signing off

The tools that the project needs are the installed synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
Python 3 with pytest, KLayout's Python module, OpenROAD for pictures, the
IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`,
whose verdict is the project's sign-off. Build results go to `build/`, which
is best a link to a folder outside the checkout.

Release 1.0 is the frozen design. Its RTL, benches, cases and flow are the
tree's own (`rtl/`, `tb/`, `tests/`, `model/`, `flow/`), and `make` rebuilds
its database from them; `make release_check` then holds the routed DEF to the
release's hash in `eco/release_1_0.sha256`, byte for byte. Release 1.1 is built
on top: `make eco_source` copies the tree to `build/eco/src` and applies
`eco/amp_mismatch.patch`, synthesis of that copy is the ECO's reference,
`scripts/eco_patch.py` and `scripts/eco_spares.py` write the patch and the
spare cells, and `flow/eco_function.tcl` applies them to release 1.0's
routed database (`build/eco/flow`); `make release_1_1_check` holds its
routed DEF to `eco/release_1_1.sha256`. Release 1.2 applies
`eco/release_id.patch` on top of the amplitude patch in `build/metal/src`,
and `make metal` runs the metal-only ECO on release 1.1's database
(`build/metal/flow`, `runs/metal_release_1_2.rst`). Everything is built from
the checkout; no earlier commit is needed.

The test command, which continuous integration runs, is

    make ci

It runs the model's unit tests for the frozen tree and for release 1.2,
`signoff run --only lock,design,bench,coverage,mutants` on release 1.2,
synthesis and the layout flow of release 1.0 through placement, the
floorplan and stage balance checks with their failing cases, `signoff run
--early` on the placed DEF, the clock tree, routing, ECO and finish stages
with `scripts/check_flow.py` (which fails on any miss that `signoff/pending`
does not list), the byte comparisons with releases 1.0 and 1.1, the flow
checks of releases 1.1 and 1.2, the metal-only ECO, the own checks on
release 1.2, the equivalence check of its routed netlist against its RTL,
and the pin order against its committed copy. For the four-lane derivative
it runs the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis and the flow through
placement with the floorplan and spare cell checks and their failing cases,
the reset tree check's test, and `signoff run --early` on its placed DEF.
A dry run of `.ci/run` from a clean clone of commit `dbac410` with an empty
HOME passed in 50 min 33 s on cores 8 to 14 with 7 threads (exit 0).

    make signoff

rebuilds releases 1.0 and 1.1 with their hash checks, builds release 1.2 to
GDS, writes its mask change list against release 1.1, runs the own checks,
the stage balance at each stage of release 1.0, the flow checks, the ID
mutants, the register file's unit benches, the equivalence check, the clock
pin report, the hand-off views of release 1.2 and their check, and the full
`signoff run signoff/garble_resolver.toml` (both modes, every group, with
`[frozen]` against release 1.1). The run `release_1_2` took 52 min 18 s with `make -j3`, about 25 minutes of
it in the sign-off command. `make` alone rebuilds the model
tests, the testbench runs and the placed layout of release 1.0.
`signoff/release_1_1.toml` and `signoff/release_1_0.toml` are the earlier
releases' own configurations.

    make lane4_finish lane4_gds lane4_power_sources_current lane4_signoff
    make lane4_stage_balance lane4_stage_balance_tree lane4_stage_balance_routed
    make lane4_check_floorplan lane4_check_spares lane4_reset_trees lane4_pin_order lane4_own_checks

build the four-lane derivative to GDS, run its whole sign-off and its own
checks (`doc/derivative.rst`). `make signoff` does not build the derivative.

    make compare_stages REFERENCE=FOLDER

writes the floorplan, macro and pin databases of this build and of the build
in FOLDER as DEF and compares them byte for byte (`COMPARE_STAGES` names other
stages). `make compare_stages_test` shows it failing on a wrong database.

The project's own checks stand where the sign-off command has no check of
its own; each is shown failing once on a bad input:

| Check | Script | Shown failing by |
|---|---|---|
| no unknown control output after reset, four-state, RTL and routed netlist | `scripts/check_reset_x.sh` | a copy of the RTL with one reset removed |
| decision latency constant and at most 50 cycles, RTL and routed netlist | `scripts/check_latency.sh` | a bound of 47 cycles |
| scan shift through every chain of the routed netlist | `scripts/check_scan_shift.sh` | copies with chain 3 broken three ways |
| utilization, aspect ratio, margins, SRAM clock lead | `scripts/check_outline.py` | a DEF with a wider die |
| lane stage balance, placed, after the tree and routed | `scripts/check_stage_balance.py` | `tests/stage_balance/run.sh` |
| floorplan and scan targets | `scripts/check_floorplan.py` | a west pin moved east |
| routed database against `signoff/pending` | `scripts/check_flow.py` | `tests/check_flow/run.sh` |
| pin order, event bus bits at one height on both edges | `scripts/pin_order.py` | `tests/pin_order/run.sh` |
| hand-off views read back | `flow/handoff_check.tcl` | a moved pin, a missing Liberty, a missing port group (`runs/handoff.rst`) |
| mutants of the amplitude check caught by the benches | `tests/eco_mutants/run.sh` | a mutant that changes nothing, and release 1.0's RTL (`tests/eco_mutants/README.rst`) |
| rebuilt release 1.0 equal to the released one | `make release_check` (sha256) | any other DEF |
| rebuilt release 1.1 equal to the released one | `make release_1_1_check` (sha256) | any other DEF |
| ID mutants caught by the unit and top-level benches | `tests/id_mutants/run.sh` | a mutant that changes nothing (`runs/metal_release_1_2.rst`) |
| mask change list: only Metal1 to Metal5 and their vias differ, no cell instance | `scripts/mask_changes.py` | release 1.0's stream against 1.1's (`runs/metal_release_1_2.rst`) |

The block is one level, so flat timing across a hierarchy does not apply.
The tools are named only in `tools/`, which holds their command lines,
versions, hooks and the synthesis script (`tools/README.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, plan review, release record, the four-lane derivative's plan, pictures, pin order |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests, the case generator |
| `tests/` | generated cases, unit testbenches, tests of the own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages (Tcl), their settings (`settings.tcl`, and `settings_4lane.tcl` for the derivative), the hand-off views, the derivative's make include |
| `scripts/` | floorplan plan, ECO patches, spare cells, DEF steps of the metal-only ECO, mask list, own checks, pin order, placement picture, picture of the metal change, route overflow map, spare cell and reset tree checks |
| `signoff/` | sign-off configurations of releases 1.2, 1.1 and 1.0 and of the four-lane derivative, locked limits, power feed points, pending items |
| `eco/` | the changes of releases 1.1 and 1.2 as patches, the hashes of release 1.0's and 1.1's routed DEFs |
| `derivative/` | the four-lane derivative's RTL and bench changes as patches |
| `runs/` | runs table and records |
| `tools/` | synthesis script, hooks, tool command lines and versions |
