Input setup of the timing views
===============================

The hand-off check times a top that holds the block's abstract and Liberty
view against flat timing of the routed block, with the budgets' driver
(sg13g2_buf_4) on every input at the top and in flat timing alike. On the
routed database of release 1.1 the views read input setup 1 to 3 ps
optimistic and hold 1 to 4 ps pessimistic, on buffered and unbuffered ports
and in both modes (run ``eco_r1``, the record Long wires behind the input
pins, On the routed ECO). This record traces that difference to the clock
pins and changes how the views are written, so that every input reads equal
or pessimistic at the top.

Runs
----

Every run used release 1.1's routed database (``build/eco/flow``) unless
named otherwise, on cores 8-14 with 4 threads and ``make -j2``.

=====================  ==============================================================  =========
Run                    Content                                                         Wall time
=====================  ==============================================================  =========
``views_old``          ``make handoff handoff_check`` with the release's scripts,      91 s
                       whose six Liberty views equal those of ``eco_r1`` byte for
                       byte
``views_new``          the same with the views written as below                        91 s
``checks_old``         ``make handoff_check`` with ``HANDOFF_CHECK_BUILD`` empty and   21 s
                       the per-port comparison, on the views of ``views_old``
``checks_new``         the same on the views of ``views_new``                          16 s
``views_new_1_0``      ``make handoff`` and the check on release 1.0's database,       85 s, 22 s
                       whose far inputs have no buffer (its stream step stopped,
                       since the copy of that build holds no GDS)
``trial_new``          ``make input_buffers_trial`` on release 1.0 with the views of   205 s
                       ``views_new_1_0``
=====================  ==============================================================  =========

The paths below were taken apart in sessions of their own: flat timing with
``func.sdc``, the view's session with ``func_model.sdc`` and
``set_input_transition`` at the slews that the top gives, and the top.

Cause
-----

The worst port of each clock was compared arc by arc at the slow corner in
function, ``sample_data[25]`` into a ``clk`` register and ``apb_pwdata[20]``
into a ``pclk`` register (``views_old``):

===================================  ===============  ===============  ================  ================
Item (ps)                            sample_data[25]  sample_data[25]  apb_pwdata[20]    apb_pwdata[20]
                                     flat             top and view     flat              top and view
===================================  ===============  ===============  ================  ================
clock pin drive, early               27.6             28.8             27.8              28.0
clock pin slew                       61.2             63.3             60.2              62.3
wire from clock pin to root          3.1              2.1              0.5               0.4
slew at the root buffer              61.5             67.8             60.2              63.1
capture clock at the register        2,012.9          2,016.6          581.6             583.2
data pin drive                       4.2              4.2              6.5               6.5
data from pin to register            787.4            787.5            1,492.8           1,492.8
setup slack                          2,043.8          2,047.2          8,869.7           8,871.2
===================================  ===============  ===============  ================  ================

The capture clock reaches the register 3.7 ps later at the top on ``clk``
and 1.6 ps later on ``pclk``. The data side differs by 0.1 ps, and the
view's setup table at the top's slews differs from the view's own session
by 0.2 ps at most. Those three terms add up to the setup difference
that the check reports (+3.4 and +1.5 ps). The same late clock makes hold
read pessimistic. At the typical and fast corners the clock term is +3.0 and
+2.2 ps on ``clk`` and +1.1 and +0.8 ps on ``pclk``.

The late clock comes from the clock pin's own net, which a Liberty pin can
carry only as a capacitance:

* The top drives the pin with that capacitance lumped. Flat timing drives the
  routed net, and its driver calculation then gives a 3.4% faster slew (61.2
  against 63.3 ps) and 1.2 ps less delay on ``clk``. With the resistance of
  the input nets set to 0, flat timing gives the top's 63.3 ps and 28.8 ps
  exactly, and with a tenth of it already 61.2 ps, so the step comes from
  the driver calculation on a resistive net and not from the wire's size.
* The view times the net behind the pin from an ideal ramp. Over the 71 um
  ``clk`` pin wire that adds 4.5 ps of slew (63.3 to 67.8 ps), where flat
  timing adds 0.3 ps. The root buffer (``clk_register_delay37560``,
  sg13g2_buf_8) then takes 3.3 ps longer.

The other candidates were measured and ruled out. The input wire is in the
view's arcs: the data from pin to register equals flat timing within 0.2 ps
on both bits at every corner. The derates are counted once: the
view's tables equal the derated session within 0.3 ps, and the top derates
only the instance's delay arcs. The data pin's slew at the top is within
0.1 ps of flat timing. The driving cell plays no part. Views written with
``set_driving_cell`` on every input (``func.sdc`` as it stands) or on the
clock pins alone, and one with a source latency on ``clk``, were
byte-identical to the release's, since the router's ``write_timing_model``
sets each pin's slew itself and leaves both out.

The group table hid one port. ``presetn``, whose first cell stands 159 um
from its pin, read hold 0.4 to 1.1 ps optimistic at every corner in both
modes, behind the worst port of its group, ``rst_n``.

Fix
---

``flow/handoff_liberty.tcl`` reads the corner's SPEF and then, with
``read_spef -min``, the nets of the input ports with their wire taken out
(``flow/early_input_nets.awk``): each of their capacitances and resistances
is 0, so that only the pins of their loads remain. Early arrivals behind an
input pin thus see no wire, and late ones keep the routed wire.
``write_timing_model`` takes each pin's capacitance range from the two, so
the range runs from the loads' pins to the whole net (``clk`` 0.0163 to
0.0239 pF on the rise, ``presetn`` 0.0022 to 0.0281 pF at the slow corner),
and the top drives the pin with the lower value on its early side. A wire
can only load and delay a signal, so the early side is a bound, and the
late side keeps both of the slow effects above. The SPEF step takes about
6 s of each Liberty session, whose peak stays at 1.6 GB.

Removing only the resistance on the early side was tried first. The views
then read ``clk`` inputs 1 to 5 ps pessimistic, but APB inputs up to 0.8 ps
optimistic at the slow corner and 0.2 ps at the typical one, because the
``pclk`` pin wire (0.5 ps, 26 ohm) is shorter than the drive effect. Those
views differ from the ones of ``views_new`` only in the 240 capacitance
ranges, so they show what a top reads that ignores the ranges.

``flow/handoff_check.tcl`` now compares every input port on its own as well
and fails where an input reads more setup or hold slack at the top than in
flat timing, or is timed on one side only. On the old views it failed at
every corner in both modes (``checks_old``, slow)::

   inputs: 236 ports, 12 untimed checks, top less flat setup -0.0015 to +0.0034 ns, hold -0.0039 to +0.0011 ns
   fault: sample_data[25] setup +0.0034 ns at the top against flat timing
   inputs FAIL: 229 checks read more slack at the top than in flat timing, or are timed on one side only

and the new views pass (``checks_new``, slow)::

   inputs: 236 ports, 12 untimed checks, top less flat setup -0.0205 to -0.0025 ns, hold -0.0528 to -0.0048 ns
   inputs PASS: no input reads more slack at the top than in flat timing

The twelve untimed checks are those of ``apb_paddr[1:0]`` and
``apb_pwdata[31:28]``, which reach no register.

Top against flat
----------------

Worst slack of each input group, top less flat in ns, old views / new views
(``views_old``, ``views_new``). Function:

=============  ======  =================  =================  =================
Group          Check   slow               typical            fast
=============  ======  =================  =================  =================
samples in     setup   +0.003 / -0.017    +0.002 / -0.010    +0.002 / -0.007
\              hold    -0.004 / -0.009    -0.003 / -0.006    -0.002 / -0.004
event_in       setup   +0.003 / -0.016    +0.003 / -0.010    +0.002 / -0.006
\              hold    -0.003 / -0.012    -0.003 / -0.008    -0.002 / -0.005
reply_tready   setup   +0.003 / -0.017    +0.003 / -0.010    +0.002 / -0.007
\              hold    -0.004 / -0.011    -0.003 / -0.007    -0.002 / -0.005
APB in         setup   +0.001 / -0.003    +0.001 / -0.002    +0.001 / -0.001
\              hold    -0.001 / -0.012    -0.001 / -0.007    -0.001 / -0.004
resets         setup   +0.000 / -0.019    +0.001 / -0.012    +0.001 / -0.008
\              hold    -0.001 / -0.046    -0.001 / -0.027    -0.001 / -0.016
scan_in        setup   +0.003 / -0.016    +0.003 / -0.010    +0.002 / -0.006
\              hold    -0.004 / -0.009    -0.003 / -0.006    -0.002 / -0.004
=============  ======  =================  =================  =================

Shift:

=============  ======  =================  =================  =================
Group          Check   slow               typical            fast
=============  ======  =================  =================  =================
samples in     setup   +0.003 / -0.017    +0.002 / -0.010    +0.002 / -0.007
\              hold    -0.004 / -0.009    -0.003 / -0.006    -0.002 / -0.004
event_in       setup   +0.003 / -0.016    +0.003 / -0.010    +0.002 / -0.006
\              hold    -0.003 / -0.012    -0.003 / -0.008    -0.002 / -0.005
reply_tready   setup   +0.003 / -0.017    +0.003 / -0.010    +0.002 / -0.007
\              hold    -0.004 / -0.011    -0.003 / -0.007    -0.002 / -0.005
APB in         setup   -0.012 / -0.016    -0.007 / -0.010    -0.005 / -0.007
\              hold    -0.001 / -0.012    -0.001 / -0.007    -0.001 / -0.004
resets         setup   +0.000 / -0.019    +0.001 / -0.012    +0.001 / -0.008
\              hold    -0.001 / -0.046    -0.001 / -0.027    -0.001 / -0.016
scan_in        setup   +0.003 / -0.016    +0.003 / -0.010    +0.002 / -0.006
\              hold    -0.004 / -0.009    -0.003 / -0.006    -0.002 / -0.004
=============  ======  =================  =================  =================

Per port, the new views read setup 1.0 to 20.5 ps and hold 1.8 to 52.8 ps
pessimistic over both modes and all corners, where the old ones read up to
3.4 ps optimistic on setup and 1.1 ps on hold. The pessimism follows the
wire that the early side leaves out: 16 to 19 ps of setup at the slow corner
on the ``clk`` inputs, whose pin wire is a third of the clock pin's load,
and the most hold on the resets. Hold at the fast corner, where it is
tightest, reads 4 to 16 ps pessimistic. The outputs' setup is unchanged, and
their hold reads 1 to 20 ps more pessimistic than before, because their
early clock no longer carries the clock pin wire.

On release 1.0's database (``views_new_1_0``), whose 111 far inputs had no
buffer and read hold up to 26 ps optimistic with the old views, every input
now reads pessimistic, ``event_in`` hold by 112 ps at the fast corner and
287 ps at the slow one. The input-buffer trial (``trial_new``) reads every
input pessimistic too, and its other bounds hold (327 port corners).

Not checked
-----------

The bound holds at a top that drives its early arrivals with the lower end
of a pin's capacitance range, as the check's top does. A timer that ignores
the ranges reads the views as those of the resistance-only trial above, up
to 0.8 ps optimistic on APB setup. Only the budgets' driver, sg13g2_buf_4,
was tried at the top. In the router's timer the lumped drive alone is worth
about 6% of a pin's load (the 61.2 ps of flat timing is the lumped slew of
0.0224 of the 0.0239 pF on ``clk``), so the early side rests on a pin wire
larger than that. The ``pclk`` pin wire is 7% of its load and leaves
2.5 ps at the slow corner. A clock pin with less wire could read optimistic,
which the per-port check would show. Sign-off does not read the views, and they were not
compared with sign-off's own timer. The comment in ``flow/handoff.tcl`` that
the model would count a driving cell into every arc does not hold for the
router's ``write_timing_model``, which gave the same view with and without
one. The model constraints still leave it out.
