Verdict of the final sign-off run
=================================

Every miss of run ``final_signoff`` stood in ``signoff/pending`` when that
run was recorded, yet the command printed::

   SIGNOFF FAIL garble_resolver (not signed off): 25 passed; failed: drc, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The command reads ``signoff/pending`` when it starts. The run
(``build/signoff/full_3``) wrote its report at 05:09:24, and the rows for
setup, recovery, slew, capacitance, port buffers, clock slew and M1.e were
committed at 05:14:53, with the record of that run. When the run started, the
list held only the two rows of the project's own scripts
(``flow_setup_slack`` and ``stage_balance_routed``), which no check of the
command reads. Every failing item was therefore unlisted, and ``report.json``
shows no item as pending.

The keys themselves follow the command's form ``NAME:CHECK:ITEM``, with the
item as ``report.json`` names it (for example
``garble_resolver:slack:setup/func/slow_1p08V_125C`` for item
``setup/func/slow_1p08V_125C`` of check ``slack``).

From now on a row is written when the miss is first seen, ahead of the next
full run, and a row under which nothing fails is removed before it.

The full run on ``closure_r3`` started with the rows written beforehand. It
printed SIGNOFF FAIL for two kinds of cause. The design, rtl and record
checks failed on items that no row named, and the drc check failed on the
M1.e row itself, since no marker was left under it::

   fail pending/rule/M1.e: nothing fails under the pending row
        garble_resolver:drc:rule/M1.e: remove the row

A listed miss that has been mended therefore fails the run as surely as an
unlisted one. The row was removed, the three other checks were dealt with at
their causes (``runs/closure_classes.rst``), and the release run started with
``signoff/pending`` holding only the project's own row
``flow_route_overflow``, which no check of the command reads.

The release run (``doc/release.rst``) started so and printed SIGNOFF PASS,
with no row of the command's keys left in the list.
