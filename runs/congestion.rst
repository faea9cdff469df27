Congestion trials after the first sign-off run
=============================================

The upright-SRAM floorplan overflowed global routing by 47,315 tracks, almost
all of it on the vertical layers (Metal2 68%, Metal4 78% used, against Metal3
41% and Metal5 47%). The overflow lay in a band at 600 to 1,000 um height
across the whole die, where the pulse-list channels open and where every
upright SRAM stands. Each trial below went from the floorplan through the tree
to global routing in a worktree of its own, on 2 to 6 cores. Overflow is the
router's final figure, "worst" is the tightest gcell (GRT-9011), and WNS is
the slow corner on global routes.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 14 8 28

   * - Trial
     - Overflow
     - Over 100%
     - Worst gcell
     - WNS (ns)
     - Note
   * - upright pairs, 90 um channels (start)
     - 47,315
     - 37.1%
     - 419% at (43, 763)
     - -6.81
     - run ``upright_route``
   * - pulse list as flat pairs stacked on the west edge
     - 146,066
     - 52.1%
     - 1339% at (43, 1051)
     - -4.06
     - the signature builder sat north of the stack, so its data crossed
       the memories
   * - TopMetal1 pitch 75.6 um
     - \-
     - \-
     - \-
     - \-
     - grid stage failed: no VDD strap crossed the VDDARRAY! bars of
       signature SRAM 0 (PSM-0069)
   * - 130 um channels
     - 43,465
     - 34.7%
     - 416% at (58, 763)
     - -3.35
     -
   * - 130 um channels, SRAM test ports on the functional nets
     - 34,728
     - 30.7%
     - 227% at (101, 763)
     - -5.38
     - kept
   * - as above, placement swelling cells at 0.85 of capacity
     - 40,158
     - 31.3%
     - 250% at (101, 763)
     - -4.02
     -
   * - as above, lanes as bands with flat lane SRAMs
     - 56,972
     - 35.5%
     - 1100% at (1886, 504)
     - -1.44
     - the middle lane's SRAM became a wall
   * - 90 um channels, each lane fenced next to its SRAM
     - 141,074
     - 49.6%
     - 2900% at (1008, 763)
     - -2.50
     - placed wire grew from 5.9 to 6.8 mm
   * - 90 um channels, two lane SRAMs flat on the south edge and under the
       event band, one upright on the east edge
     - 41,257
     - 34.2%
     - 326% at (72, 763)
     - -5.42
     -
   * - one channel for each pulse-list SRAM (90 um)
     - 41,133
     - 32.8%
     - 191% at (634, 763)
     - -2.79
     -
   * - 180 um channels
     - 37,633
     - 28.0%
     - 172% at (763, 763)
     - -1.35
     - needs a front end of 51.5%
   * - flow rerun of the kept trial, with the flow changes of
       ``first_signoff``
     - 37,896
     - \-
     - \-
     - -2.92
     - routed below

Two results decided the floorplan. Tie cells for the SRAM test ports had
taken about 140 connections a macro along each pin edge; with the test
address, data and mask pins on the functional nets beside them, the overflow
fell by a fifth and the worst gcell halved. Fencing the lanes next to their
SRAMs made everything worse: the placer keeps each lane next to the issue
unit, whose broadcast is the widest bus of the design, and lets the 64-bit
SRAM interface run long. The lanes are therefore placed freely.

The kept floorplan routed in detail as follows (``make finish``, cores 0-7,
8 threads, detailed routing bound 2,700 s)::

   [INFO DRT-0199]   Number of violations = 238334.
   [INFO DRT-0199]   Number of violations = 91201.
   ...
   [WARNING DRT-9910] 162 violations are left after 7 rounds; this call does not close the route.
   Elapsed (wall clock) time (h:mm:ss or m:ss): 29:50.06

================================  ===============  ===============
Figure                            Upright, 90 um   Kept floorplan
================================  ===============  ===============
global route overflow (tracks)    47,315           37,896
router markers at the end         11,062           162
antenna nets after finish         1,231            1
wiring faults                     1,497            37
setup WNS / TNS, extracted (ns)   -5.741 / -404.5  -6.081 / -183.2
hold WNS, fast, extracted (ns)    +0.070           +0.077
IR estimate VDD / VSS             2.23% / 3.28%    1.63% / 3.02%
================================  ===============  ===============

The setup miss is electrical, not logical: 757 pins break the slew limit,
the worst where a hold buffer (sg13g2_buf_1) drives 635 fF of routed wire to
``A_DIN[60]`` of signature SRAM 1 at a 3.99 ns slew, which costs 4.4 ns of
SRAM setup. The drivers were sized on estimated wires, so an ECO stage now
repairs slew, load and timing on extracted wires before finish.
