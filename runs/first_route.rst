First route
===========

The stage-balance revision went through the new clock tree, routing and
finish stages (``make finish ir_drop gds pictures``, cores 0-7, 8 threads).

Clock tree
----------

The tree builder ignores latencies set on pins, so the SRAM clock lead is
built by construction: the ten SRAM clock pins come off the clock net, get a
tree of their own from the port on strong buffers, and one buffer at a time
goes in front of the SRAM root or the register root until the lead is within
0.075 ns of 1.0 ns. Both trees are then held against repair.

In the first trees the leaf buffers of the pulse-list channel registers and
strings of 7 to 14 repair buffers were legalized outside the fenced channels
and across an SRAM, and the read path failed by 1.34 ns. The tree stage now
opens the channel fences to their own buffers, removes the detour strings
(334 buffers), moves every SRAM read register to its data pin (384 of 384)
and legalizes channel leaf buffers into their channel. After that the read
path passes.

::

   registers 13513, mean clock arrival 2.011 ns slow, 0.826 ns fast
   u_pulse_list.g_signature_sram[0].u_signature_sram.u_macro/A_CLK  1.138  0.873  0.508  0.318  within

================================  ====================  =============
Point                             Setup WNS / TNS (ns)  Hold WNS (ns)
================================  ====================  =============
after the tree, placement wires   -0.138 / -19.0        +0.093
after global route                -1.044 / -265.7       -1.558
final, extracted                  -2.167 / -287.1       -0.976
================================  ====================  =============

The SRAM clock lead after the tree is 1.007 to 1.016 ns at the slow corner and
0.40 to 0.44 ns at the fast corner, inside the plan's window (review finding
B5). Every setup miss after the tree is ``scan_en`` into the pclk flops, a path
that only the flow's own constraints time.

Routing
-------

Global routing overflows whatever the layer adjustments:

=================================  =================  ==============  ============
Adjustments                        Overflow (tracks)  Die over 100%   Worst gcell
=================================  =================  ==============  ============
Metal2 0.65, Metal3 0.5, 0.15 up   335,654            43%             2350%
0.15 on every layer                139,233            45%             1925%
0.15, last revision                182,175            50%             2339%
=================================  =================  ==============  ============

::

   Metal2          759480        555257           73.11%             0 / 12 / 66760
   Metal4          897356        732447           81.62%             0 / 22 / 85048

The overflow is on the vertical layers, at SRAM edges. Only Metal5 crosses an
SRAM, and it runs horizontally, so each SRAM row is a wall for vertical
wires. The six pulse-list SRAMs fill the south-west of the front end from
y = 0 to about 1,075 um and leave a 190 um corridor for the front end's
vertical nets, and the lane SRAMs line up with them to wall off 63% of the
core width with one 210 um gap. Detailed routing on this was stopped by its
900 s bound with 2,709,992 markers (1,781,211 in an identical earlier run),
77 wiring faults and 1,118 antenna nets, so the final figures say nothing
about the design's timing. The cure is a macro floorplan without such walls.

Power
-----

With an assumed 227.5 mW at the typical corner (data activity 0.1, until the
sign-off workload measures it) the static drop is 0.59% on VDD and 1.12% on
VSS with TopMetal1 straps at a 50 um pitch, fed where assumed chip TopMetal2
straps at a 200 um pitch cross them. The drop lies in the Metal1 rails and
via stacks: a 100 um TopMetal2 pitch changed it by under 0.05 points. This is
an estimate.

Run times: clock tree 1:20, global route 1:01, detailed route 16:32 (5.0 GB),
finish 0:31, GDS merge 0:54.
