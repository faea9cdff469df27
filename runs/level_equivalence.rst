Equivalence of release 2.0 and the compact level
================================================

Release 1.2 had its routed netlist proved equal to its RTL in CI and in
``make signoff``. Release 2.0 and the compact level had no such proof, and CI
took release 2.0 only through placement. Both levels now run the equivalence
step in their source copy, on the netlist that the finish stage writes and
with the copy's synthesis stages (``make lane4_equivalence``, ``make
compact_equivalence``). CI takes release 2.0 through the clock tree,
routing, ECO and finish stages as it does the compact level, and holds both
routed databases to their targets with the flow check under each level's
own pending key (``make lane4_check_flow``, ``make compact_check_flow``).

Builds
------

Both levels were built from commit ``28e8842`` in a build folder of their
own, with 4 threads on cores 8 to 11, one after the other.

=========================  ============================  ============================
Figure                     Release 2.0 (``lane4_eqv``)   Compact (``compact_eqv``)
=========================  ============================  ============================
make target                ``lane4_finish``              ``compact_finish``
wall, source to final      6 min 28 s                    7 min 18 s
peak memory of a stage     3.3 GB (ECO)                  3.2 GB (detailed route)
routed DEF sha256          ``d02d5810...``               ``9bfdd918...``
netlist sha256             ``aceb68d4...``               ``173c5c19...``
setup / hold (flow)        +0.176 / +0.091 ns            +0.350 / +0.098 ns
standard cells, no fill    169,223                       147,485
=========================  ============================  ============================

The routed DEF of release 2.0 is that of record (run ``lane4_r2``), and the
compact level's flow figures are those of run ``compact_r7``.

Proofs
------

===========================  ===================  ===================
Figure                       Release 2.0          Compact
===========================  ===================  ===================
verdict                      EQUIVALENT (exit 0)  EQUIVALENT (exit 0)
compare points decided       3,590 of 3,590       3,506 of 3,506
outputs, SRAM pins           235, 3,022           235, 3,022
wall of the proof            4 min 14 s           5 min 49 s
wall of the make target      4 min 35 s           5 min 52 s
peak memory                  1.9 GB               1.7 GB
wall budget                  3,600 s              3,600 s
===========================  ===================  ===================

Each proof holds in functional mode (``scan_en`` and ``test_mode`` at 0), with
registers free rather than paired, every power-up of the netlist matched by
one of the RTL, the eleven SRAMs compared at their pins and glitches on clocks
and resets not looked for. Each pass came with a certificate that was checked
before the verdict.

No compare point stayed undecided at either level. The sign-off's own RTL
check of release 2.0 leaves 2,185 of 51,288 compare points, the lane products
``u_cluster.g_lane[*].u_lane.stage2_*``, resting on 20,000 random cycles
(1,237 of 38,484 at the compact level). Those registers are free in this
proof, which covers them through every output and SRAM pin that they reach,
for every power-up of the netlist. The report notes 4,513 points that the
search along the synthesis stages left open within its share of the time.
Those stages only guide the search, and the verdict covers every point.

The same proof of release 2.0 with a 60 s budget (run ``lane4_eqv_wall_60``)
ended with no answer, 24,489 inner points undecided, and the target failed.
The report check also fails edited copies of the report with open points or
a difference (``make equivalence_report_test``).

Flow check
----------

The compact level's flow check reads two wiring faults, the rings of Metal1
on ``_008931_`` and ``_076733_`` that run ``compact_r7`` found. They are
listed in ``signoff/pending`` as ``garble_resolver_compact_flow_wiring``.
Release 2.0 passes every figure with no row.

Repaired RTL
------------

The proofs above are of commit ``28e8842``, before the RTL repairs. On the
repaired RTL the routed netlist of run ``lane4_r5`` gave no answer:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The sign-off run of the same layout read 45 next states of the decoder's F1
registers as different from the synthesized netlist
(``runs/release_2_1_layout.rst``). Once the decoder loaded those registers
outside its reset process, both proofs passed with every compare point
decided, run in the level's source copy by ``make lane4_equivalence`` and
``make compact_equivalence`` with 3 threads on cores 12-14, beside other
runs:

===========================  ===================  ===================
Figure                       Release 2.1          Compact
===========================  ===================  ===================
layout                       ``lane4_r6``         ``compact_r11``
verdict                      EQUIVALENT (exit 0)  EQUIVALENT (exit 0)
wall of the proof            10 min 14 s          7 min 4 s
peak memory                  1.6 GB               1.6 GB
===========================  ===================  ===================

The compact level's flow check on run ``compact_r11`` reads one wiring fault,
the Metal1 ring on ``_056089_``, which ``signoff/pending`` lists under the
level's key. Release 2.1 passes every figure with no row.

Cause in the layout
-------------------

The same failure came back on a build of commit ``4d15cc9`` (run
``lane4_eqv_r2``, no answer after 3 min 32 s). The synthesized netlist of that
build passed against the RTL in 55 s. A check of the routed netlist against
the synthesized one, with registers paired by name, named the 45 data inputs
of ``u_bracket.f1_ts_q[1]`` and one gate ahead of them, a NAND with one
inverted input (``_221351_``) that read the decoder's unit reset. Synthesis
had fed that input through an inverter on the reset, so that the gate took the
reset true. It was the only reset pin of the level behind an odd number of
inverters. The reset tree built at detailed placement gathers every pin behind
a repeater through buffers and inverters alike and connects each to its true
tree, and so it turned that pin round. With an inverter put back ahead of the
pin by hand, the routed netlist passed against the RTL in 4 min 8 s.

The decoder no longer holds the F1 registers on its reset (commit
``146681b``), so the repaired RTL has no such pin. The tree builder now also
leaves a pin behind an odd number of inverters on its inverter, and reports it
in the detailed placement log. A build of ``4d15cc9`` with that change was
proved equal to its RTL in 4 min 31 s, 1.9 GB (run ``lane4_eqv_r3``, setup
+0.176 ns, hold +0.094 ns on the flow's wires), and the compact level, which
has no such pin, routed to the same DEF as without it (sha256
``e9ff2101...``).

With the change, a CI dry run from a clean clone whose build inputs are those
of commit ``11ee62d`` rebuilt release 2.1's routed DEF of record byte for byte
(``c43450d8...``, run ``lane4_r6``) and proved the routed netlists of releases
1.2 and 2.1 and of the compact level in 2 min 36 s, 3 min 42 s and 3 min 51 s
(1.6, 1.9 and 1.6 GB), every compare point decided. The dry run passed in 1 h
35 min 18 s with 4 threads on cores 8 to 11.
