# Cotabato-GRS

Cotabato-GRS (`garble_resolver`) is the 16-channel Mode A/C garble resolver of
the remote receiver ASIC of an airport surface multilateration station. It
detects pulses in the array samples, forms a spatial signature for each pulse,
clusters the pulses by direction of arrival in three comparator lanes and
decodes Mode A/C replies from the pulses of one cluster. Each reply leaves as
a 64-bit AXI4-Stream word. The block is one flat hard macro in IHP SG13G2,
2,659.20 x 1,670.76 um, with ten SRAM macros, closed at 160 MHz.

The design is **signed off**. Release 1.0 (commit `a1b65bb`) was rebuilt by
one `make signoff` on a clean checkout, and the sign-off command printed
SIGNOFF PASS with 31 checks passed and the own checks passing; the release
bars (`signoff run --release`) passed on the same build (`doc/release.rst`). Setup is met by +0.078 ns at the slow corner and hold by
+0.100 ns at the fast corner. What is still open lies outside the command's
checks and is listed under Closed and open.

![Placed layout](doc/layout_placed.png)

*Placement of run `closure_r3` (`scripts/placement_picture.py`, `make
pictures`): SRAMs dark grey, registers coloured by unit (lane 0 red, lane 1
green, lane 2 blue, issue and assignment orange, pulse list violet, front end
brown, back end cyan), other cells light grey. The lane SRAMs lie in a row
along the north edge above their lanes, the six signature SRAMs stand in
three facing pairs in the south-west, and the attribute SRAM is at the east
edge. The routed layout is `doc/layout_routed.png`.*

## Targets and results

Each figure names the run that measured it; the runs are listed in
`runs/README.rst`. Run `closure_r3` was built at commit `fb70dac`, and release 1.0 (commit `a1b65bb`) rebuilt the same routed DEF byte for byte from a clean checkout, so every `closure_r3` figure is also the release's (`doc/release.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 160 MHz (6.25 ns), 190 ps setup uncertainty | +0.440 ns placed, +0.248 ns after the tree, +0.007 ns routed on the flow's slow wires, +0.078 ns at sign-off | `closure_r3` |
| Hold, slow and fast corners | 50 ps uncertainty, slack >= 0 | +0.100 ns fast, +0.177 ns slow | `closure_r3` |
| APB clock | 50 MHz, asynchronous | met within the slack figures above; 237 crossings between the clocks, each through a listed synchronizer or handshake | `closure_r3` |
| Port budgets | samples 2.5 ns in, replies 3.1 ns out, APB 9 ns | narrowest output setup +0.396 ns (`reply_tdata[54]`), output hold +0.248 ns | `closure_r3` |
| Event bus pass-through | two register stages, pins at matching offsets, 2.8 ns each edge | 128 bits, each at one height on the west and east edges | `closure_r3`, `make handoff` |
| Scan | 8 chains within 10%, shift at 25 MHz | 8 chains of 1,703 to 1,710 flops, each shifted through in simulation of the routed netlist; shift setup +17.349 ns, hold +0.100 ns | `closure_r3` |
| Outline | 1.6:1, 62% utilization at freeze, die 4,435,000 to 4,450,000 um2 | 1.601, 63.9% routed, 4,442,885 um2 | `closure_r3` |
| Pin edges | west samples and bus in, east bus out and replies, north APB, clocks, scan | 178 west, 194 east, 103 north, 0 south | `closure_r3` |
| Layers | Metal1 to Metal5 signals, Metal5 and TopMetal1 grid | no signal above Metal5, no supply above TopMetal1 | `closure_r3` |
| Static IR drop | 3% per rail | 0.094% VDD, 0.244% VSS (2.93 mV) at 92.4 mW of workload power | `closure_r3` |
| Decision latency | constant, at most 50 cycles | 48 cycles for all 336 decisions, RTL and routed netlist | `closure_r3`, `make own_checks` |
| Throughput | one pulse per 50 cycles | 50 cycles a pulse on the workload run | `closure_r3` |
| Lane stage balance | worst slacks within 0.6 ns | 0.179 ns placed, 0.247 ns after the tree, 0.219 ns routed | `closure_r3` |
| Lane count | 2 to 5, nearest 105,000 instances | 3 (106,016 cells at the sizing run, 112,625 synthesized) | `first_synthesis`, `closure_r3` |
| SRAM clock lead | 0.8 to 1.2 ns slow, at least 0.2 ns fast | 1.122 to 1.177 ns slow, 0.433 ns fast, routed | `closure_r3` |
| Routing | no overflow, no DRC | 0 router markers, 0 DRC markers, 0 antenna nets, LVS clean; global route overflows by 1,509 tracks at capacity cuts of 0.15 | `closure_r3` |
| Coverage | 90% lines and branches | 99.4% lines, 98.5% branches | `closure_r3` |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 control (95%); the two survivors are caught by unit testbenches | release 1.0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, frozen, levels and faults not applicable | release 1.0 |

## Hand-off

Three lanes were chosen. Synthesis of the same RTL with 2, 3 and 5 lanes gave
79,125, 106,016 and 161,852 cells, and three lie nearest the 105,000
instances of the plan (`runs/first_synthesis.rst`). They track 12 directions.

| Area | Figure | Run |
|---|---|---|
| die | 2,659.20 x 1,670.76 um (4,442,885 um2) | frozen outline |
| core | 2,639.04 x 1,648.08 um (4,349,349 um2) | frozen outline |
| standard cells | 1,998,899 um2, 134,453 cells without fill | `closure_r3`, routed |
| macros | 781,400 um2, ten SRAMs | |
| utilization | 63.9% (62% at the freeze) | `closure_r3`, routed |

The lane stage balance is the spread of the worst slacks of lane stages 1
to 10 at the slow corner, at most 0.6 ns: 0.179 ns placed, 0.247 ns after
the clock tree and 0.219 ns routed on the extracted slow wires (run
`closure_r3`, `make stage_balance stage_balance_tree stage_balance_routed`).

`make handoff` builds the views into `build/handoff/`: the merged GDS, the
LEF abstract, Liberty at the slow, typical and fast corners, the routed
netlist with and without supplies, SPEF per corner, the SDC of each mode and
the pin order. The pin order is committed as `doc/pin_order.csv`. `make
handoff_check` reads the abstract and the Liberty back and times a small top
against flat timing of the block. `doc/integration.rst` is the chip team's
reference, and `runs/handoff.rst` records the check.

## Closed and open

Closed at sign-off (run `closure_r3`, and again by the release run): setup,
hold, recovery and removal in both modes at every corner, slew, load,
fanout and clock slew, port budgets and skew, output buffers, crossings,
equivalence, gate-level simulation, routing, antennas, IR drop, DRC and
LVS. The findings of the closure review are each answered in a run record:
routing and setup in `runs/closure_floorplan.rst`, recovery, electrical,
clock slew and Metal1 spacing in `runs/closure_classes.rst`, correlation of
the flow with sign-off in `runs/correlation.rst`, the verdict of the pending
rows in `runs/closure_verdict.rst` and the surviving mutants in
`runs/closure_mutants.rst`.

Still open, each with its record:

- Global routing overflows by 1,509 tracks at the flow's capacity cuts of
  0.15 and by 130,313 at the heavier cuts that shorten detailed routing on
  this kit, because the vertical layers carry 1.45 to 1.6 times the
  horizontal demand (`signoff/pending`, row `flow_route_overflow`).
  Detailed routing closes with no marker.
- Two mutants survive the top-level bench, which cannot see them at the
  ports: the inverted clock of signature SRAM 4 and the record sweep stuck
  at 0. Unit testbenches catch both.
- The rtl check compares the bracket decoder and the reply-lost counter by
  random runs (`[[retimed]]`), since 427 of their next states differ from
  the RTL in start states that reset does not reach; the cause was not
  found.
- The pulse list's reset still reaches the command registers of signature
  SRAM pair 0 through 13 slew buffers, with recovery met.
- The timing views read hold on long input nets up to 26 ps optimistic, and
  outputs up to 89 ps pessimistic, against flat timing (`runs/handoff.rst`).

## Building and signing off

The tools that the project needs are the installed synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
Python 3 with pytest, KLayout's Python module, OpenROAD for pictures, the
IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`,
whose verdict is the project's sign-off. Build results go to `build/`, which
is best a link to a folder outside the checkout.

The test command, which continuous integration runs, is

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis and the layout flow through
placement, the floorplan and stage balance checks with their failing cases,
`signoff run --early` on the placed DEF, the clock tree, routing, ECO and
finish stages with `scripts/check_flow.py` (which fails on any miss that
`signoff/pending` does not list), the project's own checks (`make
own_checks`), the stage balance on routed timing, the equivalence check of
the routed netlist against the RTL, and the pin order against its committed
copy. A dry run from a clean clone with an empty HOME took about 27 minutes on eight cores, in two parts around a fix of the floorplan check.

    make signoff

builds the layout to GDS, runs the own checks, the stage balance at each
stage, the flow check, the hand-off views and their check, and the full
`signoff run signoff/garble_resolver.toml` (both modes, every group).
The release run took 55 minutes on a clean checkout, 39 of them in the sign-off command. `make` alone rebuilds the model tests, the testbench runs and
the placed layout.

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

The block is one level, so flat timing across a hierarchy does not apply.
The tools are named only in `tools/`, which holds their command lines,
versions, hooks and the synthesis script (`tools/README.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, plan review, release record, pictures, pin order |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests, the case generator |
| `tests/` | generated cases, unit testbenches, tests of the own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages (Tcl), their settings and the hand-off views |
| `scripts/` | floorplan plan, own checks, pin order, placement picture |
| `signoff/` | sign-off configuration, locked limits, power feed points, pending items |
| `runs/` | runs table and records |
| `tools/` | synthesis script, hooks, tool command lines and versions |
