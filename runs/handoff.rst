Hand-off views of the routed block
==================================

The hand-off views of run ``closure_r1`` were built by ``make handoff`` from
that run's routed database and read back by ``make handoff_check``. The check
reads the abstract and the Liberty views as the chip team reads them, in a top
that holds nothing of the block but those two files, and compares that top
with flat timing of the routed block at every corner.

Views
-----

The views were built one target at a time on cores 0-7 with 8 threads, in
71 s from the first stamp to the last view. Times are those of the session
logs, or of the file times where a step writes no log.

============================  ================  ==============================================
View                          Time (s)          Made by
============================  ================  ==============================================
GDS                           0.1               copy of the merged stream
SDC, both modes               0.02              ``flow/handoff.tcl``, constraints step
LEF, netlists, typical SPEF   9.0               ``flow/handoff.tcl``, one session
slow and fast SPEF            14.0, 13.7        scaled from the typical SPEF
Liberty slow, typical, fast   11.7, 9.6, 12.3   ``flow/handoff_liberty.tcl``, a session each
pin order                     0.5               ``scripts/pin_order.py``
============================  ================  ==============================================

The typical wires are extracted with the platform's rules after the
technology LEF's via resistances are put back, and the slow and fast files
scale only their capacitance, by 1.12 and 0.88, as sign-off does. Each Liberty
view is written in a session of its own with propagated clocks, its corner's
SPEF and the functional SDC without ``set_driving_cell``. The pin order of
this run is the committed ``doc/pin_order.csv``, byte for byte.

Read-back check
---------------

``make handoff_check`` runs ``flow/handoff_check.tcl`` in seven sessions and
writes its reports to ``build/handoff/check`` and its logs to
``build/handoff/logs``:

* The abstract session reads the technology LEF and the block's LEF, prints
  the abstract's facts and compares every pin and supply strap with the pin
  order by edge, offset, layer and width.
* The flat session of each corner times the routed database with that
  corner's hand-off SPEF and ``func.sdc``. It records the worst setup and
  hold slack of each port group, and the late and early clock arrival of the
  reference register that the SDC helper picks for ``clk`` and ``pclk``.
* The top session of each corner reads the technology LEF, the block's LEF
  and its Liberty for that corner (and the cell Liberty for the input
  drivers), writes ``chip_top`` with the block as ``u_resolver`` and every
  port wired through, and times it with propagated clocks.

At the top the budgets of ``func.sdc`` count from the block's clock pin, so
the reference register's arrival from flat timing is added to each port
delay. The late arrival goes to input setup and output hold, the early one to
input hold and output setup, as flat timing takes them. The 5% cell derates
are set on the instance, because the view's checks carry the derates and its
delay arcs do not. The translated SDC is kept as ``top_<corner>.sdc``.

The target fails when a view cannot be read, when a port group has no port
or no timed path at either side, when a corner report is missing, or when the
abstract and the pin order disagree. It does not fail on a difference in
slack.

For run ``closure_r1`` the views and the flow folder were read in place, and
each view file and ``final.odb`` was given to make with ``-o``, because their
stamps live in those folders and make would otherwise rewrite them::

   make handoff_check HANDOFF_DIR=<closure_r1>/handoff FLOW_DIR=<closure_r1>/flow \
       CPUS=12-14 THREADS=3 -o <view> ...

The target took 48.4 s and 63.3 s in two runs on cores 12-14 with 3
threads. Each flat session took 15 to 16 s at a peak of up to 1.6 GB, and
the abstract and top sessions 0.1 s or less.

Abstract
--------

==========================  ==============================================
Fact, as read back          Value
==========================  ==============================================
size                        2,659.200 x 1,670.760 um, class BLOCK
pins                        477: 240 inputs, 235 outputs, VDD and VSS
obstructions                one rectangle over the footprint on each of
                            Metal1 to Metal5
supply pins                 VDD 161 and VSS 157 shapes, all on TopMetal1
pin edges                   178 west, 103 north, 194 east, 0 south
supply straps               108
==========================  ==============================================

All 583 rows of the pin order match the abstract. The Liberty view of each
corner holds the same 475 signal pins, and the top links with 475 ports.

Top against flat timing
-----------------------

Worst slack in ns, top with the view against flat timing of the routed block:

================  ===============  ===============  ===============
Setup             slow             typical          fast
================  ===============  ===============  ===============
samples in        +0.553 / +0.550  +1.692 / +1.689  +2.377 / +2.376
``event_in``      +0.517 / +0.513  +1.656 / +1.653  +2.324 / +2.322
``reply_tready``  +0.623 / +0.620  +1.528 / +1.526  +2.072 / +2.070
APB in            +5.463 / +5.461  +7.613 / +7.612  +8.813 / +8.813
resets            +1.761 / +1.761  +2.448 / +2.448  +2.871 / +2.870
``event_out``     +0.807 / +0.897  +1.839 / +1.897  +2.373 / +2.414
reply outputs     -0.007 / +0.083  +1.183 / +1.241  +1.813 / +1.871
APB outputs       +7.138 / +7.178  +8.626 / +8.652  +9.467 / +9.486
================  ===============  ===============  ===============

================  ===============  ===============  ===============
Hold              slow             typical          fast
================  ===============  ===============  ===============
samples in        +0.532 / +0.536  +0.311 / +0.315  +0.145 / +0.147
``event_in``      +0.756 / +0.731  +0.432 / +0.410  +0.210 / +0.193
``reply_tready``  +0.469 / +0.473  +0.282 / +0.285  +0.128 / +0.130
APB in            +1.041 / +1.043  +0.628 / +0.629  +0.401 / +0.386
resets            +1.134 / +1.135  +0.670 / +0.671  +0.380 / +0.381
``event_out``     +0.518 / +0.599  +0.281 / +0.332  +0.198 / +0.234
reply outputs     +0.463 / +0.546  +0.252 / +0.305  +0.185 / +0.239
APB outputs       +1.413 / +1.448  +0.841 / +0.865  +0.535 / +0.553
================  ===============  ===============  ===============

Resets are ``rst_n`` and ``presetn``. Inputs agree within 4 ps, except hold
on long input nets. ``event_in[60]`` carries 0.169 pF of wire, which the view
gives as the pin's capacitance. The input driver sees that as one lump at the
top, where flat timing sees the routed wire, so its delay is 0.166 ns against
0.138 and the view reads hold 17 to 26 ps optimistic on ``event_in``. The
same holds for ``apb_pwdata[14]`` at the fast corner (0.045 ns against
0.029, 15 ps).

Every output reads less slack at the top, by 0.036 to 0.089 ns on ``clk`` and
0.018 to 0.040 ns on ``pclk``. Flat timing credits the clock path that the
launching register shares with the reference register, which the view cannot
know::

   Startpoint: u_event.event_stage2_q[0]$_DFF_P_
   Endpoint: event_out[0] (output port clocked by clk)
      0.085    8.271   clock reconvergence pessimism
      0.897   slack (MET)

The view is therefore pessimistic on outputs by that credit. The reply
outputs miss setup by 7 ps at the slow corner at the top and meet by 83 ps
in flat timing. On the router's timer, flat worst slack is -0.088 ns setup at
the slow corner, inside the block, and +0.104 ns hold at the fast corner.

Failures on bad input
---------------------

The target was run three times on a copy of the views with one fault each,
and it failed every time:

=========================================  ===================================================
Fault                                      Result
=========================================  ===================================================
``event_out[5]`` moved one track up in     abstract session exit 1, both rows listed, make
the pin order (1,397.760 to 1,398.600 um)  stopped on ``abstract.rpt``
typical Liberty view removed               typical top session stopped at the Liberty read,
                                           make stopped on ``compare_typical.rpt``
APB output budgets removed from            slow flat session stopped, make stopped on
``func.sdc``                               ``flat_slow.rpt``
=========================================  ===================================================

::

   fault: abstract pin event_out[5],output,east,1397.760,Metal3,0.200 is not in the pin order
   fault: pin order row event_out[5],output,east,1398.600,Metal3,0.200 is not in the abstract
   abstract FAIL: 2 faults

   port group APB outputs: no timed setup path

Make does not notice a missing view that is named with ``-o``, so there the
session's read is what fails.

Not checked
-----------

No chip-level DRC or LVS was run, and the GDS and the two netlists were not
read back in this run. The abstract was compared with the pin order, not with
the stream. The shift mode has no timing view and was not timed. In
functional mode ``scan_en`` and ``test_mode`` are held at 0 and the scan
ports carry no timed path, so they are in no port group. The top has no
wires and no chip-level clock tree, and it was not timed with ideal clocks.
The reference arrivals that the top adds come from the flat session of the
same corner, so the top is not independent of the routed database. The
scaled slow and fast wires were not compared with sign-off's, and sign-off
was not run on these views.
