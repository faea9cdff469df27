Bracket decoder and reply-lost counter in the rtl check
=======================================================

Every unit of the core leaves reset through a repeater of its own
(``rtl/reset_repeater.sv``): a ``release_q`` register that the synchronized
core reset clears, behind the test-mode bypass multiplexer. The sign-off
configuration of release 1.1 listed the bracket decoder and the event
counters under ``[[retimed]]`` (``u_bracket.*`` and ``u_counters.count_q*``),
which took 1,534 registers of the decoder and all 256 counter bits out of the
register-by-register comparison of the rtl check. What they feed then rested
on the check's random runs only. The entry and its reason came from release
1.0 (``runs/closure_classes.rst``, Results), and the reason did not hold for
release 1.1: the amplitude change altered the decoder's RTL, and the entry
also hid the 16 registers that the change added (``pulse_amplitude_q``,
``build_mismatch_q``, ``slot_mismatch_q``).

Cause
-----

The repeaters are not joined. Each of the ten ``release_q`` registers is
kept in both synthesized netlists and both routed ones, and each unit's reset
pins are reached only from its own bypass multiplexer, as
``scripts/reset_fanout.py`` lists them. On the routed release 1.1:

::

   u_bracket_reset release_q \u_bracket_reset.release_q            2  u_bracket_reset/A0 1, u_pulse_list/SCD 1
   u_bracket_reset bypass    _021162_                            321  remap27193/B 1, remap27232/B 1, u_bracket/RESET_B 319
   u_counters_reset bypass    _020581_                            256  u_counters/RESET_B 256

The second sink of a ``release_q`` is a scan data pin. The two gates behind
the decoder's bypass hold ``f1_pointer_q``, ``f1_ts_q``, ``f1_amplitude_q``
and ``f1_overlap_q`` while the unit is in reset, because the RTL assigns these
registers in the sequencer's reset process without a reset value. Release
1.0's netlists have the same two gates. No other data pin sees a repeater.

Without the entry, the rtl check passes on release 1.1 (``retimed_r1``) and
proves every register of ``u_bracket`` and ``u_counters``, the 16 new ones
among them. None of them is in its ``points.txt``, whose 1,794 points lie in
the cluster engine (1,740) and the envelope detector (54). On release 1.0's
build the same command still fails (``retimed_r2``):

::

   FAIL  rtl          5 of 6 items passed, 302 s
         fail registers: 427 of 13673 registers' next states differ from the RTL: u_bracket.f1_amplitude_q[0][0], ...

The 427 are ``f1_*`` (90), ``record_ts_q`` (288), ``record_valid_q`` (12),
``state_q[0]`` and ``state_q[1]``, ``found_q`` (2), ``open_select_q``,
``sweep_stale_q`` and 31 bits of the reply-lost counter (``count_q[192]`` to
``count_q[223]``, whose bit 197 was undecided). The logic in front of these
registers is the same in both routed netlists. ``scripts/netlist_changes.py``
on release 1.0's and release 1.1's ``final.v`` finds no cell removed, 1,659
added (the frozen check's figure), 186 moved pins that see their old net
through buffers, 14 scan enable and scan data pins, and 8 pins on another
net, the D pins of ``u_reply.fifo_word_q`` that carry reply bit 57. The patch
adds to the RTL and changes none of the 427 registers' assignments. The
difference is therefore not in the layout of release 1.1, and its cause on
release 1.0 was not found. The folder of ``retimed_r2`` also holds a second
reading of the RTL (``read_slang-optimised``), which the release 1.1 runs'
folders lack. The check's own steps were not examined.

Fix
---

The entry is removed from ``signoff/garble_resolver.toml``. Nothing narrower
is needed, because no register of release 1.1 differs. ``retimed_r3`` runs
the committed configuration and passes with the same ``points.txt``, byte
for byte, as ``retimed_r1``:

::

   PASS  rtl          7 of 7 items passed, 789 s
         note: compared only with scan_en = 0
         note: not a full proof: 1794 of 44035 compare points rest on 20000 random cycles (u_cluster.g_lane[0].u_lane.stage10_best_quadrant_q[0], ...)

``signoff/release_1_0.toml`` keeps its entry. Release 1.0's build still shows
the 427, although that entry's reason names joined repeaters, which these
netlists do not have.

==========================================  ================================  ================================
Item                                        Before (entry listed)             After (entry removed)
==========================================  ================================  ================================
``[[retimed]]`` in the release 1.1          ``u_bracket.*``,                  none
configuration                               ``u_counters.count_q*``
decoder and counter registers compared      0 of 1,790                        1,790 of 1,790, all proved
register by register
amplitude flag registers                    random runs only                  proved
rtl verdict on release 1.1                  PASS (run ``release_1_1``)        PASS (``retimed_r1``, ``retimed_r3``)
==========================================  ================================  ================================

Runs
----

Each run is ``signoff run CONFIG --only rtl`` (signoff 1.6d) from the
worktree root on cores 8-14, with its own ``--out`` folder, except
``retimed_r4``, which runs ``--only equiv`` to show that the comparison with
the synthesized netlist also passes without the entry.

================  ==========================  ===============  =======  =========  ===========  ===========
Run               Build and configuration     Verdict          Differ   Random     Check time   Wall time
================  ==========================  ===============  =======  =========  ===========  ===========
``retimed_r1``    release 1.1, scratch copy   PASS, 7 of 7     0        1,794      743 s        12 min 28 s
                  without the entry
``retimed_r2``    release 1.0, scratch copy   FAIL, 5 of 6     427      1,791      302 s        5 min 9 s
                  of ``release_1_0.toml``
                  without the entry
``retimed_r3``    release 1.1, committed      PASS, 7 of 7     0        1,794      789 s        13 min 14 s
                  configuration
``retimed_r4``    release 1.1, committed      PASS, 6 of 6     0        0          53 s         57 s
                  configuration, equiv
================  ==========================  ===============  =======  =========  ===========  ===========

Random is the number of compare points that rest on random cycles, which
the check's note gives as 20,000. Each run took at most 2.2 GB.

Not run or left open
--------------------

* The cause of the 427 differing next states on release 1.0 was not found.
  The repeater explanation of the old reason is refuted, and the same logic
  is proved on release 1.1.
* The whole sign-off was not rerun with the changed configuration. Only
  the rtl and equiv checks, which ``[[retimed]]`` concerns, were run.
