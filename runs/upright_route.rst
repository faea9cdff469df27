Route on the upright-SRAM floorplan
===================================

The upright-SRAM floorplan went through the clock tree, global and detailed
routing, finish, the IR estimate, the GDS merge and the pictures
(``make finish ir_drop gds pictures``, cores 0-7, 8 threads).

::

   Total          3928605       2155824           54.88%             8 / 10 / 47315
   [INFO DRT-0199]   Number of violations = 11062.
   [WARNING DRT-9910] 11062 violations are left after 4 rounds; the router was stopped.
   [INFO DRT-9984] Why: it was stopped (28311 to 10489 in 16 passes).

=================================  ===============  ===============  ======
Figure                             First floorplan  Upright SRAMs    Change
=================================  ===============  ===============  ======
global route overflow (tracks)     182,175          47,315           -74%
router markers at the 900 s bound  2,709,992        11,062           -99.6%
wiring faults                      77               1,497
antenna nets                       1,118            1,231
setup WNS / TNS, extracted (ns)    -2.167 / -287.1  -5.741 / -404.5
hold WNS, fast, extracted (ns)     -0.976           +0.070
=================================  ===============  ===============  ======

After the clock tree the SRAM clock lead is 0.94 to 1.03 ns at the slow
corner and 0.30 to 0.39 ns at the fast corner (``reports/clock_lead.rpt``).

Detailed routing was still converging when its bound stopped it, so this
floorplan may route with more router time; the remaining global overflow at
the channel mouths sets how far. Setup on extracted wires is dominated by
wires that detour round the crowded channel mouths (-6.8 ns already at the
global route estimate), so it is a routing figure, not a logic one. Hold at
the fast corner is met on the unfinished route.

The flow's IR estimate, at an assumed 214.5 mW (typical Liberty, data
activity 0.1), is 26.8 mV (2.23%) on VDD and 39.4 mV (3.28%) on VSS, worst at
clock leaf buffers at (196, 775) um, near the mouth of the first pulse-list
channel. The first floorplan gave 0.59% and 1.12%: the channels are now
upright and their rails are fed only from the channel ends. VSS is over the
3% limit in this estimate; sign-off has not measured power or drop.

The GDS merge replaced every cell by its layout; KLayout DRC and LVS were not
run, because the route is not finished.

A further router call of 1,500 s on this result (a scratch run, not part of
the flow) took the markers to 4,889 and stopped on its own::

   [WARNING DRT-9910] 4889 violations are left after 8 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (8929 to 6331 in 16 passes). Cure: fewer wires over blocks (most over u_pulse_list.g_signature_sram\[5\].u_signature_sram.u_macro)

So more router time alone does not close this floorplan. The next changes
are at the pulse list: wider channels or a turn of the outer pair so that its
buses go round it, and fewer TopMetal1 straps over the signature SRAMs.
