First synthesis
===============

The whole block was synthesized with four lanes as planned, at the slow
corner with the technology LEF for wire estimates, registers kept by name.

::

   cells 134622
   registers 15153
   area 2721819.053
   worst slack -1.0473

The area includes 831,856 um2 of eleven SRAM macros, so the cells take
1.89 mm2, as the requirements estimate. The count is 28% over the planned
105,000 instances because each lane synthesized to about 25,500 cells
against 17,500 planned. The worst slack is by ideal clocks and fan-out wires,
before any repair, on the issue unit's norm (``window_cycle_q`` to
``norm_cross_q``).

Synthesis of the same RTL with ``LANE_COUNT`` set to 2, 3 and 5 gave 79,125,
106,016 and 161,852 cells. Three lanes lie nearest 105,000, so the top's
default became 3 (ten SRAMs, 12 tracked directions). This closes review
finding B4: the count is measured and the sizing parameter set from it. The
peak memory and run time of a full sign-off run are still open.
