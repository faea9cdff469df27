# Cotabato-GRS

Cotabato-GRS (`garble_resolver`) is the 16-channel Mode A/C garble resolver of
the remote receiver ASIC of an airport surface multilateration station. It
detects pulses in the array samples, forms a spatial signature for each pulse,
clusters the pulses by direction of arrival in three comparator lanes and
decodes Mode A/C replies from the pulses of one cluster. Each reply leaves as
a 64-bit AXI4-Stream word. The block is one flat hard macro in IHP SG13G2 with
ten SRAM macros, closed at 160 MHz.

![Placed layout](doc/layout_placed.png)

The design is **not signed off**: the layout has been placed, and the clock
tree, routing and the full sign-off run are open (see *Status*).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 6.25 ns | placed WNS -0.174 ns, TNS -0.854 ns (ideal clocks) | `runs/three_lanes.rst` |
| Placement target | WNS >= -0.31 ns | -0.174 ns | `runs/three_lanes.rst` |
| Hold, fast corner | >= 0 | +0.115 ns at placement | `runs/three_lanes.rst` |
| Throughput | at most 50 cycles a pulse | 50 (`FIGURE cycles_per_pulse`) | bench run `workload` |
| Decision latency | constant, at most 50 cycles | 48, asserted in the unit bench | `tests/unit/cluster_engine_tb.sv` |
| Lane count | 2 to 5, nearest 105,000 instances | 3 (106,016 cells) | `runs/first_synthesis.rst` |
| Utilization | 62% | 61.6% | `runs/three_lanes.rst` |
| Aspect ratio | 1.6:1 | 1.600 | `runs/three_lanes.rst` |
| Lane stage balance | within 0.6 ns | 0.79 ns at placement (open) | `runs/three_lanes.rst` |
| Scan chains | 8, within 10% | 8, spread 0.2% | `make check_floorplan` |
| Static IR drop | 3% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS | function groups and early run pass | `make ci` |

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

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`,
synthesis and the layout flow through detailed placement, the floorplan check
and its failing case, `signoff run --early` on the placed DEF and the
equivalence check of the synthesized netlist. `make` alone rebuilds the model
tests, the testbench runs and the placed layout. Build results go to `build/`.

The block is one level, so flat timing across a hierarchy does not apply.
