Hand-off views of the routed block
==================================

The hand-off views were built from the routed database of run
``final_signoff`` (``make handoff`` with the flow folder read only, cores
8-11, 4 threads) and each was read back once as the chip team would read it.
A build from an empty ``build/handoff`` took 65 s one target at a time and
36 s with ``-j4``, at a peak of 1.8 GB a session.

============================  ===============  ==============================================
View                          Time (s)         Made by
============================  ===============  ==============================================
GDS                           0.3              copy of the merged stream
SDC, both modes               0.2              ``flow/handoff.tcl``, constraints step
LEF, netlists, typical SPEF   13.7             ``flow/handoff.tcl``, one session
slow and fast SPEF            9.1, 8.9         scaled from the typical SPEF
Liberty slow, typical, fast   12.0, 9.6, 10.4  ``flow/handoff_liberty.tcl``, a session each
pin order                     0.5              ``scripts/pin_order.py``
============================  ===============  ==============================================

First build
-----------

The first timing views read a worst hold slack of -1.414 ns at the slow
corner, on the reset and sample inputs::

   Startpoint: rst_n (input port clocked by clk)
      0.000    0.000   clock network delay (propagated)
      0.000    0.000 ^ input external delay
             -1.158   slack (VIOLATED)

The sign-off helper that places the port budgets at the mean register
arrival gives only ``-clock clk`` until ``::clock_tree_built`` is set, so the
inputs were timed from the clock port, 2.1 ns ahead of the registers. The
hand-off SDC files now set the flag at their top. The Liberty written before
and after this fix is the same file, so the views do not depend on the port
budgets, only the logged slack does.

That build also read the kit's Liberty and extracted with the via
resistance that the database holds, 2 ohm where the technology LEF gives 20,
and scaled resistance and capacitance of the slow and fast wires together.
Sign-off reads the platform's Liberty copies, extracts with the LEF's vias
and scales only the capacitance, by 1.12 and 0.88 (``*C_UNIT 1.12 PF`` in its
slow SPEF). The views now do the same:

====================  =================  =================  =================
Worst slack (ns)      First build        Hand-off views     Sign-off
====================  =================  =================  =================
slow, setup / hold    -1.712 / +0.018    -1.770 / +0.296    -1.694 / +0.305
typical               +1.026 / +0.168    +1.106 / +0.194    +1.183 / +0.194
fast                  +1.753 / +0.099    +1.805 / +0.083    +1.824 / +0.073
====================  =================  =================  =================

Sign-off's figures are from run ``final_signoff``. The hand-off sessions run
on the router's timer, so their slack is a log of what the views carry, not
a sign-off figure.

Parasitics
----------

The typical wires are extracted with the platform's rules, as in the flow,
after the LEF's layer resistances are put back. Against sign-off's SPEF
files of run ``final_signoff``, the total resistance of the typical file is
35.61 Mohm against 35.86 (-0.7%), and the total wire capacitance is 1.4%
higher at each corner (3,191.8, 2,849.8 and 2,507.9 pF against 3,147.8,
2,810.6 and 2,473.3).

Timing views
------------

Each corner was loaded alone, with propagated clocks, its own SPEF and the
functional SDC without ``set_driving_cell``. The sessions log what the views
carry:

================================  ===============  ===============  ===============
Figure (ns)                       slow             typical          fast
================================  ===============  ===============  ===============
mean ``clk`` register arrival     2.159, late      1.375, late      0.839, early
mean ``pclk`` register arrival    0.433, late      0.285, late      0.183, early
SRAM clock lead                   0.998 to 1.124   0.592 to 0.690   0.321 to 0.401
================================  ===============  ===============  ===============

A tiny top (``chip_top``, the block as its only instance, every port wired
through) was built in a scratch folder and timed with each view, LEF and
Liberty read back, clocks propagated and the functional budgets moved to the
block's clock pin by the arrival of the sign-off helper's reference
register. The flat block was timed with the same port delays. With the
block's 5% cell derates set on the instance at the top, the two agree within
2 ps on every port group at all three corners, except the APB outputs:

================  ===============  ===============  ===============
Slow corner (ns)  Flat block       Top, view        Top, no derate
================  ===============  ===============  ===============
samples in        +0.517 / +0.473  +0.517 / +0.473  +0.517 / +0.473
``event_in``      +1.170 / +0.539  +1.170 / +0.539  +1.170 / +0.539
``reply_tready``  +0.076 / +0.626  +0.076 / +0.626  +0.076 / +0.626
APB in            +7.024 / +0.614  +7.023 / +0.614  +7.023 / +0.614
``event_out``     +0.519 / +0.761  +0.520 / +0.760  +0.744 / +0.917
reply outputs     -0.173 / +0.451  -0.172 / +0.449  +0.070 / +0.589
APB outputs       +8.526 / +0.627  +7.270 / +0.626  +7.457 / +0.684
================  ===============  ===============  ===============

Setup and hold slack per group. The input checks of a view already carry
the derates, but its delay arcs do not, so outputs read 5% fast without the
instance derate. The APB outputs read up to 1.26 ns late in the view, which
also holds the path from the APB reset synchronizer through the registers'
asynchronous clear to the outputs (4.21 ns in flat timing with preset and
clear arcs on). Flat timing does not follow that path by
default. The reply output figure is on the router's timer with this
mean-arrival convention. Sign-off measured +0.057 ns at ``reply_tdata[17]``
(run ``final_signoff``).

Abstract, stream and netlists
-----------------------------

Read back in the router, the abstract is a 2,659.200 x 1,670.760 um BLOCK
with 477 pins, one obstruction on each of Metal1 to Metal5, and VDD and VSS
with 159 and 157 TopMetal1 shapes. The power grid generator at a tiny top
placed 844 vias from TopMetal2 straps at a 200 um pitch to those pins, the
same count as on an abstract that also obstructs TopMetal1.

The GDS is the merged stream that sign-off reads, byte for byte. Its cell
``garble_resolver`` spans exactly the abstract's size and has no TopMetal2.
The stream also holds 110 unreferenced top cells from the kit's SRAM and
cell layouts, which the merge leaves in.

Both netlists link in the router against the kit's Liberty: 285,222
instances (151,385 of them fill), 475 ports, and 477 with the supplies. The
netlist without supplies is the one that the finish stage writes, byte for
byte.

Pin order
---------

::

   178 west, 103 north, 194 east, 0 south, 106 strap rows
   pin order PASS: 128 event bus bits, each at one height on the west and east edges

``sh tests/pin_order/run.sh`` passes its 6 cases: a bit one track off, a
bit without its partner, a pin a micron inside the edge, an unplaced pin and
a missing file all fail, and the routed excerpt passes. ``make
handoff_current`` failed with no committed pin order and with one row moved,
and passed after ``make pin_order``. The proposed ``[[rebuilt]]`` entry for
the pin order passed ``signoff run --only rebuilt`` on a copy of the
configuration.

Not checked
-----------

The views were not run on the database that the closure work will rebuild.
No chip-level DRC, LVS or abstract-against-stream comparison was run beyond
the size and pin count. The shift mode has no timing view, and the views
were not tried with ideal clocks at the top. The scaled slow and fast wires
match sign-off in total only, not net by net.
