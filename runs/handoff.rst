Hand-off views of the routed block
==================================

The hand-off views were built by ``make handoff`` from the routed database of
run ``closure_r1`` and read back by ``make handoff_check``, and both were
repeated on run ``closure_r3``, whose pins, SRAMs and supply straps are those
of ``closure_r1``. The shift-mode views were added on the database of
release 1.0, whose routed DEF is that of ``closure_r3``, and both targets
were run again there. Every functional figure of that run equals the one of
``closure_r3``. The figures are those of ``closure_r3`` unless another run is
named. The check reads the abstract and the Liberty views as the chip team
reads them, in a top that holds nothing of the block but those two files, and
compares that top with flat timing of the routed block at every corner and in
both modes.

Views
-----

The views were built one target at a time on cores 0-7 with 8 threads, in
80 s from the first stamp to the last view. Times are those of the session
logs, or of the file times where a step writes no log.

============================  ================  ==============================================
View                          Time (s)          Made by
============================  ================  ==============================================
GDS                           0.2               copy of the merged stream
SDC, both modes               0.01              ``flow/handoff.tcl``, constraints step
LEF, netlists, typical SPEF   9.5               ``flow/handoff.tcl``, one session
slow and fast SPEF            14.6, 17.6        scaled from the typical SPEF
Liberty slow, typical, fast   13.3, 10.4, 14.0  ``flow/handoff_liberty.tcl``, a session each
shift Liberty, same corners   25.5, 26.7, 34.7  ``flow/handoff_liberty.tcl``, a session each
pin order                     0.6               ``scripts/pin_order.py``
============================  ================  ==============================================

The shift views were built on the release database on cores 12-14 with 3
threads, where the functional views took 29.1, 29.7 and 33.5 s. Each
functional view of that run matched the release's byte for byte.

The typical wires are extracted with the platform's rules after the
technology LEF's via resistances are put back, and the slow and fast files
scale only their capacitance, by 1.12 and 0.88, as sign-off does. Each Liberty
view is written in a session of its own with propagated clocks, its corner's
SPEF and its mode's SDC without ``set_driving_cell`` (``func_model.sdc`` or
``shift_model.sdc``). The pin order of this run is the committed
``doc/pin_order.csv``, byte for byte.

Read-back check
---------------

``make handoff_check`` runs ``flow/handoff_check.tcl`` in thirteen sessions
and writes its reports to ``build/handoff/check`` and its logs to
``build/handoff/logs``:

* The abstract session reads the technology LEF and the block's LEF, prints
  the abstract's facts and compares every pin and supply strap with the pin
  order by edge, offset, layer and width.
* The flat session of each corner and mode times the routed database with
  that corner's hand-off SPEF and ``func.sdc`` or ``shift.sdc``. It records the worst setup and
  hold slack of each port group, and the late and early clock arrival of the
  reference register that the SDC helper picks for ``clk`` and ``pclk``.
* The top session of each corner and mode reads the technology LEF, the
  block's LEF and its Liberty for that corner and mode (and the cell Liberty
  for the input
  drivers), writes ``chip_top`` with the block as ``u_resolver`` and every
  port wired through, and times it with propagated clocks.

At the top the budgets of the mode's SDC count from the block's clock pin, so
the reference register's arrival from flat timing is added to each port
delay. The late arrival goes to input setup and output hold, the early one to
input hold and output setup, as flat timing takes them. The 5% cell derates
are set on the instance, because the view's checks carry the derates and its
delay arcs do not. The translated SDC is kept as ``top_<corner>.sdc`` and
``top_shift_<corner>.sdc``.

Shift mode times the functional ports too, because the scan flops keep the
checks of their data pins with ``scan_en`` at 1, and function times
``scan_in`` with the 2.5 ns budget of the ``clk`` inputs. ``scan_en`` and
``test_mode`` are held by case analysis in both modes, and ``scan_out`` is
held at 0 in function through its gate with ``scan_en``. Such a held group
must show no timed path, at the top or in flat timing.

The target fails when a view cannot be read, when a port group has no port
or no timed path at either side, when a held group has a timed path, when a
corner report is missing, or when the abstract and the pin order disagree. It
does not fail on a difference in slack.

For run ``closure_r1`` the views and the flow folder were read in place, and
each view file and ``final.odb`` was given to make with ``-o``, because their
stamps live in those folders and make would otherwise rewrite them::

   make handoff_check HANDOFF_DIR=<closure_r1>/handoff FLOW_DIR=<closure_r1>/flow \
       CPUS=12-14 THREADS=3 -o <view> ...

Make now builds the views first only through ``HANDOFF_CHECK_BUILD``. Set
empty, it takes the views and the database where ``HANDOFF_DIR`` and
``FLOW_DIR`` point as they stand, which does what that list of ``-o`` did::

   make handoff_check HANDOFF_DIR=<views> FLOW_DIR=<flow> HANDOFF_CHECK_BUILD= \
       CPUS=12-14 THREADS=3

The target took 48.4 s and 63.3 s in two runs on cores 12-14 with 3
threads, and each flat session 15 to 16 s. On the release database, with
both modes, it took 68 s there, each flat session 9.3 to 12.6 s at a peak of
up to 1.6 GB. For run ``closure_r3`` it ran in
the build right after ``make handoff``, on cores 0-7 with 8 threads, and
took 20 s. Each flat session took 5.1 to 7.7 s at a peak of up to 1.6 GB,
and the abstract and top sessions 0.1 s or less.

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
samples in        +0.549 / +0.546  +1.691 / +1.688  +2.377 / +2.375
``event_in``      +0.528 / +0.525  +1.664 / +1.661  +2.328 / +2.326
``reply_tready``  +0.624 / +0.621  +1.530 / +1.527  +2.071 / +2.069
APB in            +5.459 / +5.458  +7.611 / +7.610  +8.812 / +8.811
resets            +1.763 / +1.762  +2.450 / +2.450  +2.871 / +2.870
``scan_in``       +0.647 / +0.644  +1.862 / +1.859  +2.554 / +2.551
``event_out``     +0.839 / +0.928  +1.849 / +1.907  +2.380 / +2.421
reply outputs     +0.173 / +0.263  +1.304 / +1.362  +1.869 / +1.927
APB outputs       +7.148 / +7.188  +8.632 / +8.658  +9.470 / +9.490
================  ===============  ===============  ===============

================  ===============  ===============  ===============
Hold              slow             typical          fast
================  ===============  ===============  ===============
samples in        +0.532 / +0.536  +0.310 / +0.314  +0.145 / +0.147
``event_in``      +0.756 / +0.731  +0.431 / +0.409  +0.210 / +0.193
``reply_tready``  +0.471 / +0.475  +0.282 / +0.285  +0.129 / +0.131
APB in            +1.036 / +1.038  +0.625 / +0.626  +0.400 / +0.386
resets            +1.131 / +1.133  +0.667 / +0.669  +0.379 / +0.380
``scan_in``       +0.502 / +0.506  +0.268 / +0.271  +0.103 / +0.105
``event_out``     +0.512 / +0.594  +0.279 / +0.330  +0.196 / +0.232
reply outputs     +0.463 / +0.546  +0.253 / +0.306  +0.185 / +0.239
APB outputs       +1.404 / +1.439  +0.835 / +0.859  +0.532 / +0.549
================  ===============  ===============  ===============

Resets are ``rst_n`` and ``presetn``. The ``scan_in`` rows come from the
release database. Inputs agree within 4 ps, except hold
on long input nets, where the view reads 18 to 26 ps optimistic on
``event_in`` and 14 ps on the APB inputs at the fast corner. In run
``closure_r1``, ``event_in[60]`` carried 0.169 pF of wire, which the view
gives as the pin's capacitance. The input driver sees that as one lump at the
top, where flat timing sees the routed wire, so its delay was 0.166 ns against
0.138. The same held for ``apb_pwdata[14]`` at the fast corner (0.045 ns
against 0.029). The cause of those long nets, and buffers at the pins that
take them off the ports, are recorded in Long wires behind the input pins.

Every output reads less slack at the top, by 0.036 to 0.089 ns on ``clk`` and
0.017 to 0.040 ns on ``pclk``. Flat timing credits the clock path that the
launching register shares with the reference register, which the view cannot
know (run ``closure_r1``)::

   Startpoint: u_event.event_stage2_q[0]$_DFF_P_
   Endpoint: event_out[0] (output port clocked by clk)
      0.085    8.271   clock reconvergence pessimism
      0.897   slack (MET)

The view is therefore pessimistic on outputs by that credit. The reply
outputs meet setup at the slow corner by 0.173 ns at the top and by 0.263 ns
in flat timing. In run ``closure_r1`` they missed by 7 ps at the top. On the
router's timer, flat worst slack is +0.007 ns setup at the slow corner,
inside the block, and +0.103 ns hold at the fast corner.

Shift mode
----------

Worst slack in ns in shift mode, top with the shift view against flat timing
of the routed block (release 1.0):

================  =================  =================  =================
Setup             slow               typical            fast
================  =================  =================  =================
samples in        +26.799 / +26.796  +27.941 / +27.938  +28.627 / +28.625
``event_in``      +27.078 / +27.075  +28.214 / +28.211  +28.878 / +28.876
``reply_tready``  +27.474 / +27.471  +28.380 / +28.377  +28.921 / +28.919
APB in            +24.446 / +24.458  +26.602 / +26.610  +27.806 / +27.811
resets            +23.357 / +23.357  +25.869 / +25.869  +27.336 / +27.335
``scan_in``       +26.897 / +26.894  +28.112 / +28.109  +28.804 / +28.802
``event_out``     +27.389 / +27.478  +28.399 / +28.457  +28.930 / +28.971
reply outputs     +27.023 / +27.113  +28.154 / +28.212  +28.719 / +28.777
APB outputs       +26.148 / +26.188  +27.632 / +27.658  +28.470 / +28.489
``scan_out``      +26.498 / +26.591  +27.796 / +27.854  +28.482 / +28.539
================  =================  =================  =================

================  =================  =================  =================
Hold              slow               typical            fast
================  =================  =================  =================
samples in        +0.532 / +0.536    +0.310 / +0.314    +0.145 / +0.147
``event_in``      +0.756 / +0.731    +0.431 / +0.409    +0.210 / +0.193
``reply_tready``  +0.471 / +0.475    +0.282 / +0.285    +0.129 / +0.131
APB in            +1.036 / +1.038    +0.625 / +0.626    +0.400 / +0.386
resets            +1.097 / +1.098    +0.648 / +0.650    +0.366 / +0.367
``scan_in``       +0.502 / +0.506    +0.268 / +0.271    +0.103 / +0.105
``event_out``     +0.512 / +0.594    +0.278 / +0.330    +0.196 / +0.232
reply outputs     +0.463 / +0.546    +0.253 / +0.306    +0.185 / +0.239
APB outputs       +1.404 / +1.439    +0.835 / +0.859    +0.532 / +0.549
``scan_out``      +0.627 / +0.752    +0.323 / +0.374    +0.212 / +0.249
================  =================  =================  =================

Hold budgets are 0.0 ns in both modes, so the input hold figures repeat those
of function, and so does the optimism on long input nets. The resets, whose
synchronizers are bypassed in shift, agree within 1 ps. The APB inputs read
5 to 12 ps less setup slack at the top than in flat timing, and every other
input within 3 ps. The outputs, ``scan_out`` among them, read less slack at
the top by the shared clock path, up to 94 ps setup and 125 ps hold on
``scan_out`` at the slow corner.

Failures on bad input
---------------------

The target was run three times on a copy of the views of run ``closure_r1``
with one fault each, and it failed every time:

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

Three faults of the mode handling were tried on the release views, each in a
folder of links to those views with the one file changed, and with
``HANDOFF_CHECK_BUILD`` empty. Each failed:

=========================================  ===================================================
Fault                                      Result
=========================================  ===================================================
shift Liberty view of the slow corner      shift top session stopped at the Liberty read,
removed                                    make stopped on ``compare_shift_slow.rpt``
``scan_out`` left out of the budgets of    slow shift flat session stopped, make stopped on
``shift.sdc``                              ``flat_shift_slow.rpt``
case analysis on ``scan_en`` taken out     slow flat session stopped, make stopped on
of ``func.sdc``                            ``flat_slow.rpt``
=========================================  ===================================================

::

   [ERROR STA-1000] build/fault_a/garble_resolver_shift_slow.lib can't be read: No such file or directory (os error 2)
   port group scan_out: no timed setup path
   port group test controls: held, but a setup path is timed

Make does not notice a missing view that is named with ``-o``, or any view
with ``HANDOFF_CHECK_BUILD`` empty, so there the session's read is what
fails.

Not checked
-----------

No chip-level DRC or LVS was run, and the GDS and the two netlists were not
read back in this run. The abstract was compared with the pin order, not with
the stream. The top has no
wires and no chip-level clock tree, and it was not timed with ideal clocks.
The reference arrivals that the top adds come from the flat session of the
same corner, so the top is not independent of the routed database. The
scaled slow and fast wires were not compared with sign-off's, and sign-off
was not run on these views.
