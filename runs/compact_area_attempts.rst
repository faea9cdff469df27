Area of the compact lanes
=========================

Release 2.0's standard cells take 2,311,371 um2 placed (run ``lane4_r1``) and
2,462,603 um2 routed (``cell_area_um2`` of run ``release_2_0``), against the
specification's 1.9 mm2 placed. The compact level aims at 1.9 mm2 placed
and must stay at or under 2,100,000 um2 routed. The area went in three
attempts at the RTL, each judged by synthesis of one lane alone, synthesis
of the block and a placement, and then in closure runs on the compact
outline. The changes and why the function stays are in the specification
(Area-recovered lanes); ``runs/compact_area_before.rst`` has where release
2.0's area went.

Lane synthesis
--------------

Each lane run synthesized ``comparator_lane`` alone with ``tools/synth.tcl``
under a 6.25 ns clock on ``clk`` with zero input and output delays, on
core 14 with one or two threads. Slack is synthesis's own estimate of the
layout.

===================  =============================================  =======  ======  =========  ==========
Run                  Lane                                           Area     Cells   Registers  Slack (ns)
                                                                    (um2)
===================  =============================================  =======  ======  =========  ==========
``compact_lane_s0``  release 2.0's lane                             375,895  25,346  2,126      +0.11
``compact_lane_s1``  write-back buffer shared, copies dropped       331,903  23,959  1,374      +0.07
``compact_lane_s2``  stage 5 and 6 registers merged, one logarithm  318,997  23,297  1,208      +0.08
                     unit
``compact_lane_x1``  as s2, P and Q multiplied into their           303,926  22,552  926        -0.31
                     registers, Q in two passes of 44 x 18
``compact_lane_x2``  as x1, Q in three passes of 44 x 12 with a     305,502  22,758  932        -0.26
                     select before the multiplier
``compact_lane_s3``  as x2, the norm shifted in its register        284,137  20,692  944        +0.13
``compact_lane_w1``  as s3, stage 2's products whole                272,953  19,666  868        +0.05
``compact_lane_w2``  as s3, stage 2's signature products whole,     277,965  20,158  906        +0.08
                     the norm in pieces
``compact_lane_s4``  as s3, square operand register                 284,280  20,747  944        +0.13
``compact_lane_s5``  as s4, second copy of c' kept (frozen)         286,710  20,778  1,008      +0.11
===================  =============================================  =======  ======  =========  ==========

The two missed runs had a multiplier and an 80-bit add in one cycle, with
the multiplier's operand behind a select (x2) or 18 bits wide (x1). Shifting
the norm in its register removed the select and the wider product, and s3
came out 20,000 um2 smaller than x1 and faster than s2.

Attempts
--------

Each attempt synthesized the whole block and placed it on release 2.0's
outline and settings (``make lane4_place`` with the attempt's patch in place
of none, cores 0, 1 and 14, three threads). Placed area is standard cells
without the SRAMs.

==============  ====================================  =======  =========  ===========  =========  ==========  ===========
Run             Attempt                               Cells    Registers  Synthesized  Placed     WNS placed  Lane stages
                                                                          (um2)        (um2)      (ns)        placed (ns)
==============  ====================================  =======  =========  ===========  =========  ==========  ===========
``lane4_r1``    release 2.0                           141,193  16,014     1,975,941    2,311,371  +0.420      0.221
``compact_t1``  1: buffer shared, copies dropped,     134,529  12,546     1,777,743    2,107,628  +0.431      not run
                prefetch register dropped (s1)
``compact_t2``  2: as 1 with P and Q multiplied into  124,563  11,490     1,642,731    1,961,308  +0.381      0.214
                their registers and one logarithm
                unit (s3)
``compact_t3``  3: as 2 with stage 2's products       122,324  11,186     1,624,313    2,000,508  +0.393      0.359
                whole (w1)
==============  ====================================  =======  =========  ===========  =========  ==========  ===========

Attempt 3 saved 18,000 um2 in synthesis and lost 39,000 um2 in placement.
Stage 2 then reached its registers later, and repair rebuilt 20,124 cells
and added 18,726 buffers (155,886 um2) where attempt 2 needed 3,637 and
16,859 (127,467 um2). Attempt 2 was kept.

Closure on the compact outline
------------------------------

Attempt 2 went through the whole flow on the compact outline. Two changes
came from the routed results:

* Run ``compact_f1`` (s3, cell area 1,929,000 um2, four threads) routed
  with setup +0.178 ns, but the lane stages were 0.718 ns apart after the
  tree and 0.703 ns routed. Stage 6's worst path began at the select of the
  square's operand and spent 1.2 ns reaching the squarer. The square
  operand now has its own register (s4).
* Run ``compact_c9`` (s4, six threads) put stage 2 at +0.192 ns routed,
  1.3 ns of it in the buffer tree behind the centroid register, which now
  drove the norm products and the shared buffer too. The second copy of c'
  came back (s5, +64 registers a lane).

Runs ``compact_ct1`` and ``compact_ct2`` (s5, three threads each, side by
side) then differ only in the setup margins of the tree stage and the
routed repair:

=================  ======================  ======================
Figure             ``compact_ct1``         ``compact_ct2``
                   tree 0.5, routed 0.3    tree 0.3, routed 0.5
=================  ======================  ======================
placed (um2)       1,952,891               1,952,891
routed (um2)       2,081,287               2,031,318
routed setup (ns)  +0.181                  +0.302
routed hold (ns)   +0.098                  +0.100
lane stages        0.512 / 0.427 / 0.755   0.512 / 0.291 / 0.364
placed / tree /
routed (ns)
=================  ======================  ======================

At 0.5 ns the tree stage resized 54,577 cells on placement estimates, which
left stages 9 and 10 at +0.9 ns for good, while routing took 0.35 ns off
stages 2 and 6. Repairing to 0.5 ns on the routed wires lifts exactly those,
so the compact settings take 0.3 and 0.5.

Not run
-------

No attempt ran sign-off. The lane syntheses are estimates without wires or
scan. The issue unit's current signature register (384 bits) and a store of
the slots' norms were measured on paper only (the specification, Area-
recovered lanes).
