# Cotabato-GRS

Cotabato-GRS (`garble_resolver`) is the 16-channel Mode A/C garble resolver of
the remote receiver ASIC of an airport surface multilateration station. It
detects pulses in the array samples, forms a spatial signature for each pulse,
clusters the pulses by direction of arrival in three comparator lanes and
decodes Mode A/C replies from the pulses of one cluster. Each reply leaves as
a 64-bit AXI4-Stream word. The block is one flat hard macro in IHP SG13G2 with
ten SRAM macros, closed at 160 MHz.

![Placed layout](doc/layout_placed.png)

*The placed block (`make pictures`, run `floorplan_rework`): six upright signature SRAMs in facing pairs in the south-west, the three lane SRAMs upright and staggered, the attribute SRAM at the east edge; TopMetal1 straps run north to south.*

The design is **not signed off**. It is placed and its clock tree is built,
but it does not route yet: global routing still overflows by 47,315 tracks on
the vertical layers, and detailed routing stops at its 900 s bound with
11,062 markers, still falling. No full `signoff` run has been made. `signoff/pending` lists each open figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 6.25 ns, WNS >= -0.31 ns at placement | +0.181 ns placed, -0.109 ns after the clock tree | `runs/floorplan_rework.rst` |
| Hold | >= 0 at the slow and fast corners | +0.096 ns after the clock tree, +0.070 ns fast on the unfinished route | `runs/upright_route.rst` |
| SRAM clock lead | 0.8 to 1.2 ns slow, >= 0.2 ns fast | 0.94 to 1.03 ns slow, 0.30 to 0.39 ns fast after the tree | `runs/upright_route.rst` |
| Throughput | at most 50 cycles a pulse | 50 (`FIGURE cycles_per_pulse`) | bench run `workload` |
| Decision latency | constant, at most 50 cycles | 48 for all 336 pulses, RTL and synthesized netlist | `scripts/check_latency.sh` |
| Lane stage balance | within 0.6 ns | 0.362 ns at placement | `runs/floorplan_rework.rst` |
| Lane count | 2 to 5, nearest 105,000 instances | 3 (106,016 cells at the sizing run, 112,761 now) | `runs/first_synthesis.rst` |
| Utilization | 62% | 62.6% | `runs/floorplan_rework.rst` |
| Aspect ratio | 1.6:1 | 1.600 | `make check_floorplan` |
| Scan chains | 8, within 10% | 8, spread 0.1% | `make check_floorplan` |
| Routing | no overflow, no DRC | 47,315 tracks of overflow, 11,062 router markers at the time bound | `runs/upright_route.rst` |
| Static IR drop | 3% per rail | estimate 2.23% VDD, 3.28% VSS at an assumed 214.5 mW (VSS over) | `runs/upright_route.rst` |
| Coverage | 90% lines and branches | 98.9% and 97.9% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | `signoff run --only mutants` |
| Sign-off | SIGNOFF PASS | function groups, crossings, structure and the early run pass; full run not made | `make ci` |

The outline is not frozen yet; it follows from `cell_area` in
`flow/settings.tcl` (see the specification, Floorplan).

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
| `scripts/` | own checks of the floorplan, scan and stage balance |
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
`signoff run --early` on the placed DEF, the clock tree, routing and finish
stages with `scripts/check_flow.py` (which fails on any miss that
`signoff/pending` does not list), and the equivalence check of the
synthesized netlist. `make` alone rebuilds the model tests, the testbench
runs and the placed layout. `scripts/check_latency.sh` measures the decision
latency on the RTL and on a netlist. Build results go to `build/`, which is
best a link to a folder outside the checkout.

The tools are named only in `tools/`, which holds their command lines,
versions and the synthesis script (`tools/README.rst`).

The block is one level, so flat timing across a hierarchy does not apply.
