Release 1.0
===========

Release 1.0 of ``garble_resolver`` is commit ``a1b65bb``, built by one
``make signoff`` on a clean checkout with an empty ``build/`` (cores 0-7, 8
threads, started 11:39 UTC on 2026-12-23). The run rebuilt synthesis, the
layout to GDS, the own checks, the lane stage balance at each stage, the flow
check, the hand-off views and their check, and then ran the whole sign-off
command (``build/signoff/garble_resolver``). Its routed DEF is byte for byte
the one of run ``closure_r3``, so the figures of ``closure_r3`` in the
README and in ``runs/`` are the release's.

Verdict
-------

The whole run took 54 min 37 s of wall time and ended with exit 0. The
sign-off command passed every check it ran::

   SIGNOFF PASS garble_resolver: 31 passed; not applicable: frozen, levels, faults

``frozen`` is not applicable because the configuration freezes nothing,
``levels`` because the block holds no hardened sub-block, and ``faults``
because no project fault is listed. The lock check compared the limits with
the locked copy and passed. Main figures of the run (``runs/signoff.csv``):

================================  ==============================================
Figure                            Value
================================  ==============================================
setup slack, slow corner          +0.078 ns
hold slack, fast corner           +0.100 ns
power on the workload, typical    92.4 mW
IR drop                           0.244% VSS (2.93 mV), 0.094% VDD
wire                              13.00 m, 1,272,317 vias
cells                             134,453 placed, 1,998,899 um2, 63.9%
coverage                          99.4% lines, 98.5% branches
mutants                           29 of 30, 19 of 20 control
================================  ==============================================

The release bars were then run once on the same build, with nothing open::

   signoff run signoff/garble_resolver.toml --release --out build/signoff/release
   SIGNOFF PASS garble_resolver: 31 passed; not applicable: frozen, levels, faults

That run took 36 min 17 s and noted, as the first, that the kit's extra DRC
rules are not run for a release of over 10,000 cells.

Steps of ``make signoff`` before the sign-off command:

==============================  ======================================================
Step                            Result
==============================  ======================================================
own checks                      OWN CHECKS PASS, 11 checks
stage balance                   0.179 ns placed, 0.247 ns after the tree, 0.219 ns
                                routed (limit 0.6 ns)
flow check                      setup +0.007 ns, hold +0.103 ns, 0 router markers, 0
                                wiring faults, 0 antenna nets; global route overflow
                                1,509 tracks, open under its pending row
hand-off views and check        every view built; abstract and pin order agree;
                                top and flat timing printed per port group and corner
pin order                       equal to ``doc/pin_order.csv``
power feed points               equal to ``signoff/power_sources.toml``
==============================  ======================================================

Open and pending
----------------

``signoff/pending`` holds one row, the project's own ``flow_route_overflow``,
which no check of the sign-off command reads. Global routing overflows by
1,509 tracks at the flow's capacity cuts of 0.15, and by 130,313 at the cuts
of 0.65, 0.5 and 0.15 that shorten detailed routing on this kit, because the
vertical layers carry 1.45 to 1.6 times the horizontal demand and the frozen
outline gives no more. Detailed routing closes with no marker.

Two mutants survive the sign-off mutation check: the inverted clock of
signature SRAM 4 and the record sweep stuck at 0. The top-level testbench
cannot see either at the ports, and each is caught by a unit testbench
(``runs/closure_mutants.rst``).

The rtl check compares the bracket decoder and the reply-lost counter by
random runs, not register by register, as ``[[retimed]]`` in the sign-off
configuration gives with its reason (``runs/closure_classes.rst``). The
cause of the 427 differing next states was not found.

Not run or left out
-------------------

* The kit's extra DRC rules (``decks.extra_rules`` is false for a die over
  4 mm2) and the density rules, which the run notes as not checked.
* The SRAM macros are black boxes in DRC and LVS, checked at their edges only.
* The rtl check proves 1,791 compare points of the lane multipliers by 20,000
  random cycles only.
* Shift mode has no timing view, and the hand-off views were not used at a
  chip level beyond the small top of ``make handoff_check``; no chip-level
  DRC or LVS was run.
* Fault simulation or ATPG of the scan chains was not run; the chains are
  shifted through in simulation of the routed netlist.
