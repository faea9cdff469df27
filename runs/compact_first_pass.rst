Compact level, first pass
=========================

The compact level (Compact four-lane block) went from the synthesis of its
frozen RTL through the floorplan, placement, clock tree, routing, GDS and a
whole sign-off run. Every run below is ``make compact_finish`` and its checks
in ``build/compact`` with 8 threads on cores 0-7, the thread count that
``make`` uses by default, each starting from the stage that its change
touched. Timing is the finish stage's, at the slow corner for setup and the
fast corner for hold. Areas are standard cells without the SRAMs.

==============  =====================================  =========  =========  ======  ======  =====================  ==================  =============
Run             Change                                 Placed     Routed     Setup   Hold    Lane stages placed,    Router markers,     Tree nets
                                                       (um2)      (um2)      (ns)    (ns)    tree, routed (ns)      loops               named, routed
==============  =====================================  =========  =========  ======  ======  =====================  ==================  =============
``compact_r1``  outline from the frozen netlist, pair  1,953,076  2,033,755  +0.356  +0.097  0.459, 0.559, 0.439    2 markers, 3 loops  not run
                channels, port cells
``compact_r2``  as r1 with reset tree reach 600 um,    1,955,809  2,041,902  +0.284  +0.086  0.470, 0.403, 0.367    3 markers, 3 loops  0
                ties of held memory pins in pairs
``compact_r3``  as r2 with the two BIST pins on one    1,955,850  2,029,780  +0.365  +0.094  0.681 (fails), 0.370,  0, 8 loops          not run
                held tie                                                                     0.288
``compact_r4``  as r3, placement repaired to 0.3 ns    1,980,776  2,036,988  +0.192  +0.076  0.561, 0.502, 0.401    0, 1 loop           1 (0.62)
``compact_r5``  as r4, reach 500 um                    1,981,168  2,041,726  +0.369  +0.098  0.565, 0.511, 0.395    0, 0                1 (0.63)
``compact_r6``  as r5, buf_8 leaves                    1,982,948  2,057,898  +0.373  +0.098  0.580, 0.570, 0.428    0, 0                0
``compact_r7``  as r6, release 2.0's pin order kept,   1,969,092  2,031,197  +0.350  +0.098  0.354, 0.423, 0.256    0, 2 loops          0
                port nets keep the port names
==============  =====================================  =========  =========  ======  ======  =====================  ==================  =============

Each row answers what the run before it showed:

* Two signature SRAMs facing east kept a Metal2 spacing marker between the
  ties of A_BIST_CLK and A_BIST_MEN, whose pins lie 0.51 um apart. Ties in
  pairs did not help, because repair splits a tie that drives two pins
  again. The two pins now share one tie that is held against repair.
* The P and Q stage then stood 0.681 ns below the logarithm stage at
  placement, where repair aimed at zero. Placement is now repaired to
  0.3 ns, the margin of the tree stage.
* With release 2.0's reset settings and the reach of 600 um, one root net
  of the signature's reset tree read 0.62 of the supply routed, and at
  500 um one of its leaf nets read 0.63. The leaves are now sg13g2_buf_8.
* A sign-off run on ``compact_r6`` stopped at the structure check with 235
  combinational loops and 235 nets with fighting drivers, all at output
  ports. The output port buffers had left the port's name on the inner net,
  which the netlist writer renames but SPEF and SDC keep, so the port's
  own net read as both. The port net now keeps the name. The same run
  showed the pins out of release 2.0's order on three edges, since the pin
  placer orders them by connection; each edge range is now an ordered group
  in the reference order.

Run ``compact_r7`` is the pass of record. Global route ends with no
overflow (tightest gcell 103% of what detailed routing can fill), and the
router leaves no marker. The wiring check finds two rings of Metal1 on
signal nets (``_008931_`` and ``_076733_``), which the finish stage does
not count as violations; release 2.0 had none. Both are closed by a driver
and a load in neighbouring rows, which the ring mend of the route finish
(two abutting loads in one row) does not move.

Checks of run ``compact_r7``::

   pass  utilization 63.0% against 62% (floorplan check, 0 failed)
   stage balance PASS: spread 0.354 ns (limit 0.600 ns)      placed
   stage balance PASS: spread 0.423 ns (limit 0.600 ns)      after the tree
   stage balance PASS: spread 0.256 ns (limit 0.600 ns)      routed
   PORT REACH PASS: 475 ports within 100 um
   reset trees PASS: 17 repeaters
   final           0 nets over the threshold; reset tree nets named: 0
   PIN ORDER PASS: 475 pins keep the edges and order of doc/pin_order_4lane.csv, 128 event bits at one height each
