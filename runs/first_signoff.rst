First full sign-off run
=======================

The routed layout of the upright-SRAM floorplan (run ``upright_route``,
detailed routing stopped at its 900 s bound with 11,062 router markers) went
through the whole sign-off command, both modes and every group::

   signoff run signoff/garble_resolver.toml --out build/signoff/full_1

The configuration named the routed DEF and GDS, the synthesized netlist, the
feed points of the IR stage (``signoff/power_sources.toml``) and
``[decks] extra_rules = false``, since the die is 4.4 mm2. The run used cores
8 to 14 and took 28 min 11 s of wall time, with a peak resident memory of
14.3 GB (``/usr/bin/time -v``).

Verdict
-------

::

   SIGNOFF FAIL garble_resolver (not signed off): 15 passed; failed: gatesim, rtl,
   crossings, routing, antenna, power, ir, drc, lvs, parasitics, slack, clocks,
   electrical, exceptions, record; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, bench, coverage, placement, structure, grid,
equiv, macros, corners, constrained, sdc, mutants and goals.

Misses and their causes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Report line
     - Cause and fix
   * - gatesim, power, ir
     - ``FAIL scan_out not 0 in functional mode`` in all twelve tests on the
       final netlist; power and ir could not run the workload
     - The stitch fed each chain's last flop straight to ``scan_out``. An AND
       gate with ``scan_en`` now ends every chain, so ``scan_out`` is 0 in
       functional operation, as in the RTL.
   * - crossings
     - ``u_apb.threshold_q[27] (pclk) to scan_out[7] (clk)`` unlisted
     - The chain order by location had put another pclk flop last. The AND
       gate removes the path in the functional mode, and the crossing entry
       for the chain end is dropped.
   * - rtl
     - ``144 of 13807 registers' next states differ from the RTL:
       u_bracket.slot_position_q[0][10] ...``, and four netlist registers
       ``slot_position_q[*][13]`` without a partner
     - The array element was declared ``[13:1]``, and the names of its bits
       differ between synthesis and the RTL reader. It is now zero-based.
       The equiv check had proved the netlist equal to the synthesized one.
   * - slack (shift)
     - ``hold/shift/slow_1p08V_125C: -1.0258 ns``, 77 endpoints from
       ``u_apb.load_request_q`` and other pclk flops into clk synchronizers;
       ``output_hold/shift: -0.478 ns`` at ``scan_out[7]``
     - The flow's constraints kept no hold check between clk and pclk, which
       the shift mode runs in phase. The flow now keeps it (only the
       functional mode declares the hold false), so repair covers it.
   * - slack (func)
     - ``setup/func/slow_1p08V_125C: -6.9614 ns``, 991 endpoints;
       ``recovery: -0.025 ns`` into ``u_pulse_list.prefetch_read_q``
     - Detours round the crowded pulse-list channel mouths and open nets of
       the unfinished route.
   * - routing, drc, lvs, parasitics, antenna, electrical, clocks
     - 24 open nets and 518 shorts; deck markers M2.b 521, M3.b 598, M4.b
       539, M5.b 202; 1,192 antenna nets; 1,755 slew and 727 capacitance
       pins over at the slow corner; clock pin slew 671 ps at typical on 89
       pins
     - The unfinished route. The floorplan work that followed is in
       ``congestion``.
   * - exceptions
     - ``2 of 8 exceptions match no path in any mode: set_false_path at
       constraints/func.sdc:89, set_max_delay at constraints/func.sdc:91``
     - A timing report with those constraints shows paths from pclk to clk
       under the named ``set_max_delay`` (for example into
       ``u_apb.counter_snapshot_q``). The check passed in the next two full
       runs, after the scan_out gate and the rearranged crossing constraints;
       which of the two changes cleared it was not isolated.
   * - record
     - ``runs/signoff.csv has no row for garble_resolver``
     - Recorded once the layout is final.

Not checked: the kit's extra DRC rules and the density rules.
