Long wires behind the input pins
================================

The block's inputs enter on the west (samples, ``event_in``), the east
(``reply_tready``) and the north (APB, test, clocks and resets), and most of
them reach a cell within 45 um of their pin. On the routed database of
release 1.0, whose routed DEF is that of run ``closure_r3``, 91 of the 128
``event_in`` bits, ``apb_pwdata[0]`` to ``apb_pwdata[15]`` and
``apb_paddr[2]`` and ``apb_paddr[3]`` reach their first cell only 0.46 to
1.27 mm in, over 0.10 to 0.26 pF of wire at the typical corner. The hand-off
views give that wire as the pin's capacitance, which the input driver at the
top sees as one lump, so the views read hold 18 to 26 ps optimistic on
``event_in`` and 14 ps on the APB inputs at the fast corner (Hand-off views
of the routed block, Top against flat timing).

Wires and first cells
---------------------

``make input_wires`` runs ``flow/input_wires.tcl`` on the routed database
and the typical extraction of ``make handoff`` (the slow and fast wires are
that capacitance times 1.12 and 0.88). It lists every input port with the
routed length of its net, the net's wire capacitance, its nearest load other
than an antenna diode, that load's Manhattan distance from the pin, and the
cells that the input reaches past buffers and inverters. The list of the
release database is ``runs/input_wires.csv``, made in a build folder that
held a copy of the release's ``flow`` and ``handoff`` folders. On the four
nets compared, the release's ``final.def`` gives the same lengths within
1.3 um (``event_in[60]``: 986.2 um in the DEF, 986.7 um in the database).

=============================================  =====  ===============  ================  ===============  ===========
Ports                                          Count  Wire (um)        Wire (pF)         First cell (um)  Over 100 um
=============================================  =====  ===============  ================  ===============  ===========
``sample_*``                                   50     10.5 to 45.1     0.0011 to 0.0066  10.6 to 45.1     0
``event_in``                                   128    10.4 to 1,305.3  0.0010 to 0.2074  10.2 to 1,269.4  91
``reply_tready``                               1      17.2             0.0037            17.2             0
``apb_paddr`` (2 bits unused)                  12     30.7 to 605.5    0.0034 to 0.1260  30.8 to 593.4    2
``apb_pwdata`` (4 bits unused)                 32     15.9 to 1,191.6  0.0022 to 0.2570  16.0 to 1,047.0  16
``apb_psel``, ``apb_penable``, ``apb_pwrite``  3      14.0 to 33.0     0.0017 to 0.0055  14.0 to 32.7     0
``scan_in``                                    8      20.2 to 36.4     0.0022 to 0.0046  19.2 to 36.5     0
``scan_en``                                    1      37.0             0.0035            37.1             0
``test_mode``                                  1      424.0            0.0660            420.1            1
``rst_n``                                      1      168.4            0.0185            167.5            1
``presetn``                                    1      158.9            0.0228            157.3            1
``clk``, ``pclk``                              2      70.9, 13.1       0.0067, 0.0014    44.0, 13.9       0
=============================================  =====  ===============  ================  ===============  ===========

Cause
-----

The event pass-through (``u_event``) is two register stages, and each bit
enters and leaves at one height on the west and east edges. Both stages were
placed in the east half: ``event_stage1_q`` at x 1,775 to 2,042 um and
``event_stage2_q`` at x 1,856 to 2,164 um. Each bit therefore runs 1.79 to
2.06 mm from its pin to its first register, about 80 um to the second and
0.5 to 0.8 mm on to ``event_out``. Global placement put them there (the first
stage at x 1,773 to 2,041 um in ``global_place.odb``). A bit's chain of pin,
two registers and pin has the same wire length wherever the registers stand
between the pins, and its budgets are the same 2.8 ns on both sides, so
nothing draws the first stage to the west edge.

The repair within timing-driven global placement then split those input nets
with a buffer or an inverter (the ``rebuffer`` cells) 0.5 to 1 mm in, which
leaves the first part of the wire to the budgets' driver, sg13g2_buf_4. The
repair stage's ``buffer_ports`` gave a port buffer only to a port whose load
was not already a buffer::

   [INFO RSZ-0027] Inserted 120 sg13g2_buf_1 input buffers.

All 111 ports whose only load after global placement was a buffer got none
(91 ``event_in`` bits, ``apb_pwdata[0]`` to ``apb_pwdata[15]``,
``apb_paddr[2]``, ``apb_paddr[3]``, ``rst_n`` and ``presetn``), and every
other loaded data input got one. The other 37 ``event_in`` bits,
whose first load was an inverter, have their port buffer 10 to 22 um from the
pin and at most 2.6 fF on the port, with the long wire behind that buffer.
Later repairs resized or replaced some of the far cells but left them far
(``apb_pwdata[7]`` now meets an sg13g2_inv_1 1,047 um in).

The APB write data goes to the configuration registers of ``u_apb``, whose
write multiplexers stand 1.20 to 1.37 mm from the APB pins at the north-east
corner, and the two address bits reach their logic 1.15 mm in. The same
sequence left ``apb_pwdata[0]`` to ``apb_pwdata[15]`` with their first cell
0.46 to 1.05 mm in and ``apb_paddr[2]`` and ``apb_paddr[3]`` 533 and 593 um
in.

The view writing is not at fault. The fast view gives ``event_in[60]`` a
capacitance of 0.1336 pF, the 0.1298 pF of wire and 0.0039 pF of pins that
flat timing reads on that net, and a Liberty pin has no other means to carry
a wire. The error follows the wire: in the same views the input groups whose
ports see at most 7 fF read hold 1 to 4 ps pessimistic, and so does
``event_in`` once its ports are buffered (below).

Fix
---

``flow/input_buffers.tcl`` is sourced by a later ECO stage on the routed
database. For every input that is not a clock, a reset or a test control and
whose nearest load stands more than 100 um from its pin, it inserts an
sg13g2_buf_4 with ``insert_buffer``. Data inputs reach their first cell
within 45 um or beyond 457 um, so the bound is not a fine one. The resets
read within 1 ps in the views and the test controls are held in both modes,
so neither needs a buffer. sg13g2_buf_4 is the driver that the budgets
assume, so the long wire keeps the drive that it was closed with, whereas an
sg13g2_buf_1 would stand at its 0.3 pF limit on ``apb_pwdata[7]`` (0.29 pF
at the slow corner).

==========  ===============================================================
Item        Value
==========  ===============================================================
expects     the routed database with its LEF and Liberty loaded, fillers
            removed
creates     ``input_buffer_<port>``, sg13g2_buf_4, PLACED just inside the
            core beside the pin, on the row and site grid
nets        the port keeps its net, now pin and buffer input only, and
            ``input_buffered_<port>`` takes the old loads; neither net keeps
            a wire
names       brackets and other non-word characters become ``_``
            (``event_in[60]`` gives ``input_buffer_event_in_60``)
leaves      ``input_buffers``, a list of port, instance and net; one line a
            buffer and a summary on the log
settings    ``input_buffer_cell``, ``input_buffer_reach`` and
            ``input_buffer_skip`` at the head of the script
==========  ===============================================================

Trial
-----

``make input_buffers_trial TRIAL_FLOW=... TRIAL_HANDOFF=... TRIAL_WORK=...`` tries the
script on a copy of a routed block. It reads the database, removes the
fillers, sources the script, locks the old cells, runs
``detailed_placement`` and ``check_placement``, and writes the database. On
the release database, with the copy of the release folders named above::

   input buffers: 109 sg13g2_buf_4 inserted, ports left as they were: 6 no load, 119 first cell within 100.0 um, 6 not a data input
   [WARNING DPL-9537] On the routed layout 40 cell(s) moved over 12 rows, input_buffer_apb_pwdata_14 by 81.2 um, since no place was free nearer. Check the timing after the route.
   legalized 109 buffers, moved 40.7 um on average and 81.2 um at most

``check_placement`` passed. The core edge beside the pins is full, so the
buffer inputs stand 13.9 to 94.9 um from their pins, 53.9 um on average.

The timing rests on the release's typical extraction with the wires moved
onto the buffers, not on routed wires. The wire of each buffered port becomes
the buffer's output net, with a stub from the buffer output back to the old
pin node, and each port gets a short net to the buffer input. Stub and short
net are priced from their Manhattan length at 0.15 fF and 1 ohm a micron plus
40 ohm of vias, the upper end of the routed Metal3 pin wires (0.10 to
0.15 fF a micron). The slow and fast files scale that capacitance as ``make
handoff`` does. Flat timing with ``func.sdc`` then gives each buffered port,
in ``runs/input_buffers.csv``, the capacitance that it drives (pins and
wire) and its worst setup and hold slack, before and after. Worst of each
group, in pF and ns:

==============  =======  ===============  ===============  ===============
Ports           Corner   Port load        Setup            Hold
==============  =======  ===============  ===============  ===============
``event_in``    slow     0.236 / 0.019    +1.344 / +1.153  +0.731 / +0.857
(91 bits)       typical  0.211 / 0.018    +2.102 / +1.978  +0.409 / +0.484
\               fast     0.186 / 0.016    +2.572 / +2.487  +0.193 / +0.244
``apb_pwdata``  slow     0.291 / 0.020    +7.787 / +7.630  +1.116 / +1.244
(16 bits)       typical  0.260 / 0.018    +8.972 / +8.853  +0.631 / +0.715
\               fast     0.229 / 0.017    +9.611 / +9.539  +0.386 / +0.444
``apb_paddr``   slow     0.144 / 0.015    +6.707 / +6.535  +1.100 / +1.234
(2 bits)        typical  0.129 / 0.014    +8.363 / +8.256  +0.640 / +0.726
\               fast     0.114 / 0.013    +9.290 / +9.217  +0.391 / +0.451
==============  =======  ===============  ===============  ===============

Port load is the largest before and after, and each slack pair is before /
after. The buffer costs each port 0.14 to 0.20 ns of setup at the slow
corner and 0.06 to 0.09 ns at the fast one, and adds 0.10 to 0.15 ns and
0.05 to 0.07 ns of hold. ``event_in`` keeps its worst setup of +0.525 ns at
the slow corner on the bits that had a port buffer, which the script leaves
alone. The block's worst slack is the same before and after at every corner
(+0.007 ns setup at slow, +0.103 ns hold at fast).

The trial also writes the six timing views of the trial database on these
wires and runs ``make handoff_check`` on them with ``HANDOFF_CHECK_BUILD``
empty. Hold, top less flat, in ns:

===================  ========  ========  ========
Port group           slow      typical   fast
===================  ========  ========  ========
``event_in`` before  +0.026    +0.022    +0.018
``event_in`` after   -0.003    -0.003    -0.002
APB in before        -0.001    -0.001    +0.014
APB in after         -0.001    -0.001    -0.001
===================  ========  ========  ========

Shift mode reads the same, and no other group moved. The fast view gives
``event_in[60]`` 0.0108 pF, against 0.1336 pF before. The trial took 4 min
36 s on cores 12-14 with 3 threads, of which the script took 2.7 s and
``detailed_placement`` 0.8 s in the trial session. Run on its own result, which has no far input
left, it stops with ``no input buffer inserted`` and exit 1.

Not checked
-----------

The new nets were neither routed nor extracted. The figures after the buffers
are estimates on the old wires, and the router may take another path,
including from a buffer that legalization put 95 um from its pin. Antennas,
router DRC, sign-off, equivalence, power and supply drop were not run on the
trial. Buffer sizes other than sg13g2_buf_4 were not tried. The first stage
of the event pass-through was not moved to the west pins, which would shorten
the wire instead of putting it behind a buffer, and the 37 ``event_in`` bits
with a port buffer still drive 1.8 mm behind an sg13g2_buf_1 or
sg13g2_buf_2. The top-against-flat comparison on the routed layout of the ECO is
below.

On the routed ECO
-----------------

The ECO stage of release 1.1 (``flow/eco_function.tcl``) sources the script
on the routed release 1.0, with the same 109 buffers, and routes and extracts
the new nets. ``make eco_handoff eco_handoff_check`` then built the views of
run ``eco_r1`` and read them back, and the release 1.1 run
(``doc/release.rst``) printed the same table. Top less flat, in ns:

===================  ================  ================  ================
Port group           slow setup/hold   typical           fast
===================  ================  ================  ================
``event_in``         +0.003 / -0.003   +0.003 / -0.003   +0.002 / -0.002
APB in               +0.001 / -0.001   +0.001 / -0.001   +0.001 / -0.001
samples in           +0.003 / -0.004   +0.002 / -0.003   +0.002 / -0.002
===================  ================  ================  ================

Hold at every input group now reads pessimistic by 1 to 4 ps, in both modes.
Setup at the inputs reads 1 to 3 ps optimistic at the top, on buffered and
unbuffered ports alike, as it did in release 1.0 (+0.549 against +0.546 ns on
the samples). The difference came from the clock pins, whose capture clock
reached the registers 0.7 to 4.1 ps late through the view, and not from the input
wires. A later comparison port by port also found ``presetn`` hold 0.4 to
1.1 ps optimistic behind its group. The views are now written so that every
input reads pessimistic at the top, and the check fails on any port that does
not (the record Input setup of the timing views).
