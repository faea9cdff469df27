Placement, three lanes
======================

With ``LANE_COUNT`` at 3 the core was sized from an estimate of 1,938,275 um2
(the four-lane placed area less one lane band), and the region shares were
set from each region's cells and macros at about 60% density: 37.0%, 47.5%
and 15.5% of the width.

::

   [INFO DPL-0007] Movable instances area: 1899513.50 um^2
   [INFO DPL-0009] Utilization: 61.6%
   worst slack max -0.174
   tns max -0.854

=========  ==========  =======
Region     Width (um)  Density
=========  ==========  =======
front end  980.2       56.5%
lanes      1,258.3     57.7%
back end   410.6       59.9%
=========  ==========  =======

The placed cell area, 1,899,514 um2, is now the figure that sizes the core.
Worst slack meets the placement target of -0.31 ns. The worst endpoints are
the signature SRAM read registers (-0.174 ns, with 0.06 pF capacitance misses
on the SRAM read data pins) and a lane stage 6 register (-0.088 ns). Hold at
placement is +0.115 ns.

Worst slack of each lane stage (``flow/stages.tcl``):

=====  ======
Stage  Slack
=====  ======
1      0.249
2      0.094
3      0.456
4      0.034
5      0.703
6      -0.088
7      0.370
8      0.281
9      0.298
10     0.509
=====  ======

The spread is 0.79 ns, over the 0.6 ns that the requirements allow (review
finding B3). Stage 5 has 0.7 ns spare and stage 6 misses, so logic moves from
stage 6 to stage 5 in the next RTL revision, and the signature read data
gets a register of fan-out one at the pins.
