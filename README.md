# Cotabato-GRS

Cotabato-GRS (`garble_resolver`) is the 16-channel Mode A/C garble resolver of
the remote receiver ASIC of an airport surface multilateration station. It
detects pulses in the array samples, forms a spatial signature for each pulse,
clusters the pulses by direction of arrival in three comparator lanes and
decodes Mode A/C replies from the pulses of one cluster. Each reply leaves as
a 64-bit AXI4-Stream word. The block is one flat hard macro in IHP SG13G2 with
ten SRAM macros, closed at 160 MHz.

![Routed layout](doc/layout_routed.png)

*The routed block (`make pictures`, run `final_signoff`): six upright signature SRAMs in facing pairs with 180 um channels in the south-west, the three lane SRAMs upright and staggered, the attribute SRAM at the east edge; TopMetal1 straps run north to south.*

The design is **not signed off**. It routes with no router marker, antenna or
wiring fault, and the full `signoff run` passes 25 of its groups, with LVS,
routing, IR drop, power, equivalence and gate-level simulation among them.
Setup misses by 1.694 ns at the slow corner, and slew, clock slew, output
buffers and eight Metal1 spacing markers are open; `signoff/pending` lists
each with its figure, and `runs/final_signoff.rst` gives the verdict.

The RTL is frozen. With the placed cell area of the frozen RTL (1,917,403
um2) and 781,401 um2 of macros at 62% and 1.6:1, the core is 2,639.04 x
1,648.08 um and the die 2,659.20 x 1,670.76 um (4,442,885 um2); see the
specification, Floorplan.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 6.25 ns, WNS >= -0.31 ns at placement, >= 0 signed off | +0.043 ns placed, -0.183 ns after the tree, -1.694 ns at sign-off (564 endpoints, TNS -142.2) | `runs/final_signoff.rst` |
| Hold | >= 0 at the slow and fast corners | +0.073 ns fast, +0.305 ns slow at sign-off | `runs/final_signoff.rst` |
| SRAM clock lead | 0.8 to 1.2 ns slow, >= 0.2 ns fast | 1.00 to 1.10 ns slow, 0.35 to 0.40 ns fast, routed | `runs/final_signoff.rst` |
| Throughput | at most 50 cycles a pulse | 50 (`FIGURE cycles_per_pulse`) | bench run `workload` |
| Decision latency | constant, at most 50 cycles | 48 for all 336 pulses, RTL and routed netlist | `make own_checks` |
| Lane stage balance | within 0.6 ns | 0.297 ns placed, 0.881 ns routed (listed in pending) | `runs/final_signoff.rst` |
| Lane count | 2 to 5, nearest 105,000 instances | 3 (106,016 cells at the sizing run, 112,804 frozen) | `runs/first_synthesis.rst` |
| Utilization | 62% | 61.9% placed | `runs/final_signoff.rst` |
| Aspect ratio | 1.6:1 | 1.601 | `make check_floorplan` |
| Scan chains | 8, within 10% | 8 of 1,704 flops each, shifted through in simulation of the routed netlist | `make own_checks` |
| Routing | no overflow, no DRC | 0 router markers, 0 antenna nets, 0 wiring faults (global route overflow 39,621 tracks) | `runs/final_signoff.rst` |
| Static IR drop | 3% per rail | 0.21% (2.48 mV) at 81.3 mW of workload power, fed at the assumed TopMetal2 crossings | `runs/final_signoff.rst` |
| Coverage | 90% lines and branches | 98.9% and 97.9% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 (2 set aside), 16 of 20 | `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 groups pass; setup, recovery, electrical, clock slew and 8 M1.e markers listed in pending | `runs/final_signoff.rst` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, plan review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests, the case generator |
| `tests/` | generated cases, unit testbenches, tests of the own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout stages (Tcl) and their settings |
| `scripts/` | own checks: reset, latency, scan shift, outline, floorplan, stage balance, routed database |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | runs table and records |
| `tools/` | synthesis script, tool command lines and versions |

## Building and testing

The tools that the project needs are the installed synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed
sign-off command `signoff`, whose verdict is the project's sign-off.

The test command, which continuous integration runs, is

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, synthesis and the layout flow through
placement, the floorplan and stage balance checks with their failing cases,
`signoff run --early` on the placed DEF, the clock tree, routing, ECO and
finish stages with `scripts/check_flow.py` (which fails on any miss that
`signoff/pending` does not list), the project's own checks (`make
own_checks`), the stage balance on routed timing, and the equivalence check
of the final routed netlist against the RTL. It takes about 50 minutes on
eight cores.

    make signoff

builds the layout to GDS, runs the own checks and the full `signoff run
signoff/garble_resolver.toml` (both modes, every group; about 35 minutes and
14 GB). `make` alone rebuilds the model tests, the testbench runs and the
placed layout. Build results go to `build/`, which is best a link to a folder
outside the checkout.

The project's own checks stand where the sign-off command has no check of
its own; each is shown failing once on a bad input by its self-test:

| Check | Script | Self-test |
|---|---|---|
| no unknown control output after reset, four-state, RTL and routed netlist | `scripts/check_reset_x.sh` | a copy of the RTL with one reset removed |
| decision latency constant and at most 50 cycles, RTL and routed netlist | `scripts/check_latency.sh` | a bound of 47 cycles |
| scan shift through every chain of the routed netlist | `scripts/check_scan_shift.sh` | copies with chain 3 broken three ways |
| utilization, aspect ratio, margins, SRAM clock lead | `scripts/check_outline.py` | a DEF with a wider die |
| lane stage balance, placed and routed | `scripts/check_stage_balance.py` | `tests/stage_balance/run.sh` |
| floorplan and scan targets | `scripts/check_floorplan.py` | a west pin moved east |
| routed database against `signoff/pending` | `scripts/check_flow.py` | `tests/check_flow/run.sh` |

The tools are named only in `tools/`, which holds their command lines,
versions and the synthesis script (`tools/README.rst`).

The block is one level, so flat timing across a hierarchy does not apply.
