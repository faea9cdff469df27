Port cells beside their pins
============================

Every port of ``garble_resolver_compact`` keeps the edge and order that it
has in release 2.0. The event bus enters on the west edge and leaves at the
same heights on the east edge through two register stages of
``u_event`` (``event_stage1_q`` and ``event_stage2_q``, no reset), and every
other data port enters or leaves through logic of the front end, the back end
or the APB registers. A timing view gives the wire between a pin and its
first or last cell as one lump of pin capacitance, so the early side of the
view sees none of that wire. The compact level must have every input's first
cell and every output's last cell within 100 um of its pin, the first event
stage beside the west pins and the second beside the east pins.

All runs below were made on release 2.0's netlist and outline, in
``build/lane4`` and a separate folder beside it, on cores 10-13 with 4
threads. Run ``floor_base`` is ``make lane4_gds`` with
``flow/settings_4lane.tcl`` unchanged. It rebuilt release 2.0 from the
floorplan to GDS with the routed DEF of run ``lane4_r2`` byte for byte
(sha256 ``d02d5810...``).

Cause
-----

Global placement put both event stages in the middle of the die
(``event_stage1_q`` at x 615 to 1,578 um, ``event_stage2_q`` at x 785 to
1,606 um). A bit's chain of pin, two registers and pin has the same wire
length wherever the registers stand between the pins, so nothing draws the
first stage west, as in release 1.0 (Long wires behind the input pins,
Cause). The repair within timing-driven global placement then split the long
input nets with buffers and inverters far in. The repair stage's
``buffer_ports`` inserted 160 input and 235 output buffers of sg13g2_buf_1,
but placed none at its pin: the far ``event_in`` bits meet a ``rebuffer``
cell first (``event_in[81]``, ``rebuffer17446`` 902 um in), and the output
buffers of the replies were legalized up to 190 um in on the crowded east
edge.

``scripts/check_port_reach.py`` reads a placed or routed DEF and the cell
views, and measures from the centre of each signal pin to the centre of
each cell pin on the port's net (Manhattan distance). An input is held to
all the cells on its net, antenna diodes aside, and an output to the cell
that drives it. On the routed DEF of ``floor_base`` it failed::

   PORT REACH FAIL: 91 of 475 ports have a cell beyond 100 um
   far  apb_paddr[3]       input  rebuffer19140/A 707.3 um, wire 712.0 um
   far  reply_tdata[19]    output output22563/X 190.0 um, wire 188.9 um

The 91 ports are 69 ``event_in`` bits (first cell up to 902 um in, routed
wire up to 924 um), ``apb_paddr[3]``, ``rst_n`` (167 um), ``test_mode``
(520 um) and 19 ``reply_tdata`` bits (101 to 190 um). ``sample_valid``
reads 74.9 um on this DEF. It stood beyond 100 um on run ``lane4_r1``
(Hand-off views of the four-lane derivative, Read-back check), not on
release 2.0. ``make lane4_port_wires`` (``flow/input_wires.tcl`` on the
views' typical wires) gives the same 72 inputs beyond 100 um and the same
19 outputs.

Fix
---

Three settings add the port cells. None is set in ``flow/settings.tcl`` or
``flow/settings_4lane.tcl``, so every release builds as before.

======================  ===================================================================
Setting                 Effect
======================  ===================================================================
``port_registers``      buses whose registers stand beside their pins (``event_in``,
                        ``event_out``): global placement starts with the flop that each bit
                        reaches straight held FIRM on the free site nearest its pin
``port_buffer_cell``    a buffer of this cell at every signal port but the clocks, held FIRM
                        on the free site nearest the pin, buffer and port net with
                        dont_touch; the repair stage inserts them in place of
                        ``buffer_ports``, and the tree stage holds the cells that a clock
                        port drives beside its pin in the same way
``port_reach``          the distance that ``scripts/check_port_reach.py`` holds every port
                        to, 100 um where unset
======================  ===================================================================

``flow/port_cells.tcl`` holds the steps. Free sites are the rows less the
cells already held, and each cell keeps one site free on its right, so that
repair may size a register up in place. Where port buffers are to come, the
event bus's buffer sites are taken first and its registers placed one buffer
further in. The flops are not held with dont_touch, which stops the clock
tree builder. sg13g2_buf_4 is the driver that the port budgets assume.

The first trial (``floor_ports1``) held the event registers beside their pins
and put no buffer on the event bus. Hold repair then put its delay cells on
the port nets themselves, which legalization placed where the edge had room,
and the check failed on 67 event ports (``hold37642/A 161.9 um``). The
second (``floor_ports2``) buffered every port, and the event bus's buffers
and registers took sites bit by bit, so the bits drifted off their rows and
``event_in[127]`` had its buffer 98.0 um from its pin. It also showed the
clock roots pushed out by the port buffers round the pins
(``clk_register_delay`` 98.6 um from ``clk``, ``clkbuf_0_pclk`` 92.7 um from
``pclk``). The third, run ``floor_ports``, takes the bus's buffer sites
first and holds the clock roots, and is the one below.

Results
-------

Run ``floor_ports`` is ``make LANE4_SETTINGS=... LANE4_FLOW=... lane4_gds``
with a copy of ``flow/settings_4lane.tcl`` that adds ``port_registers
{event_in event_out}`` and ``port_buffer_cell sg13g2_buf_4``, in its own
flow folder, on the source copy and netlist of ``floor_base``. The timing
figures are the finish stage's, on the corner-scaled extraction.

========================================  =======================  ========================
Figure                                    ``floor_base``           ``floor_ports``
ports with a cell beyond 100 um           91 of 475                0 of 475
farthest cell, inputs                     902.3 um (``event_in``)  56.9 um (``test_mode``)
farthest cell, outputs                    190.0 um                 50.7 um (``apb_prdata``)
longest ``event_in`` wire                 924.2 um                 26.2 um
``event_stage1_q``                        x 615 to 1,578 um        x 10 to 75 um
``event_stage2_q``                        x 785 to 1,606 um        x 2,824 to 2,872 um
setup, slow corner, routed                +0.176 ns                +0.175 ns
hold, fast corner, routed                 +0.091 ns                +0.094 ns
global route overflow, cuts of 0.15       0                        0
router markers, antenna nets              0, 0                     0, 0
hold buffers (``hold*``)                  682                      1,174
========================================  =======================  ========================
standard cells, routed                    2,462,603 um2            2,490,340 um2
========================================  =======================  ========================

``make lane4_event_timing`` (``flow/event_timing.tcl``) times the bus stage
by stage on the routed wires. The path across the die from the first stage
to the second runs through four inverters that repair put on it, 3.93 ns
from the clock pin of ``event_stage1_q[111]`` to the data pin of
``event_stage2_q[111]``, and the clock reaches the second stage 0.29 ns
before the first:

==========================  ===================  ===================
Segment                     Setup, slow (ns)     Hold, fast (ns)
pins to first stage         +2.120               +0.103
first to second stage       +1.412               +0.680
==========================  ===================  ===================
second stage to pins        +2.103               +0.108
==========================  ===================  ===================

``make lane4_handoff lane4_handoff_check`` built and read back the views of
both runs. Every input and output read less slack at the top than in flat
timing at every corner and in both modes, and the abstract matched the pin
order, in both runs. Input hold, top less flat, over all input ports, in ns:

============  ==================  ==================
Corner        ``floor_base``      ``floor_ports``
slow          -0.3122 to -0.0052  -0.0174 to -0.0053
typical       -0.1840 to -0.0035  -0.0104 to -0.0040
fast          -0.1227 to -0.0023  -0.0061 to -0.0027
============  ==================  ==================
shift slow    -0.3122 to -0.0052  -0.0237 to -0.0053
============  ==================  ==================

Worst hold of a port group at the top, fast corner, in ns:

=============  ==============  ===============
Group          ``floor_base``  ``floor_ports``
=============  ==============  ===============
``event_in``   +0.047          +0.124
APB in         +0.190          +0.192
``event_out``  +0.305          +0.034
reply out      +0.103          +0.083
=============  ==============  ===============

The event bus now leaves through a short wire from a register at the edge,
so its output hold at the fast corner fell from +0.305 to +0.034 ns at the
top (+0.072 ns flat), under the flow's hold margin of 0.1 ns but met. Of the
1,174 hold buffers, 306 stand on port paths: 185 behind input port buffers,
129 of them into the first event stage, whose registers at the edge see the
clock later than its mean arrival, to which the port budgets refer, and 121
between the second stage and its port buffers. The other 868 (682 in
``floor_base``) come with the changed placement.

The own checks of the derivative (``make lane4_own_checks``) passed on
``floor_ports``: reset, decision latency 48 cycles on the RTL and the routed
netlist, scan shift through all eight chains (2,000 to 2,002 flops each, no
mismatch) and the outline, ``OWN CHECKS PASS: 11 checks``. With the committed
scripts, ``floor_ports`` was built again from global placement to the same
routed DEF byte for byte (sha256 ``4ac44eac...``), and ``floor_base`` to
release 2.0's.

On the compact outline
----------------------

The compact netlist did not exist, so the same settings were tried on a dry
run of the compact outline: release 2.0's netlist in a core sized for
1,950,000 um2 of cells (die 2,699.52 x 1,697.22 um), with the compact
block's SRAM places and channels and ``placement_density`` raised to 0.74
for the larger netlist (run ``floor_dry3``). It routed at 73% utilization
with setup +0.031 ns and hold +0.086 ns, no global route overflow and one
router marker left, and every port passed::

   PORT REACH PASS: 475 ports within 100 um

The farthest port cell stands 54.4 um from its pin (``apb_pslverr``). The
first stage stands at x 10 to 75 um and the second at x 2,625 to 2,672 um,
and the path between them met setup by +1.973 ns at the slow corner through
three repeaters and hold by +0.602 ns at the fast corner.

Not checked
-----------

The compact netlist did not exist, so every figure above is of release 2.0's
netlist, and the dry run's utilization is 9 points over the target. The views
of the dry run were not built. Sign-off, equivalence, IR drop, DRC and LVS
were not run on ``floor_ports`` or the dry run, nor the spare cell, reset
tree and stage balance checks. The three-lane releases were not rebuilt.
Their settings set none of the new variables, and their floorplan plan,
made again with the changed script, is the same byte for byte. The output
hold of ``event_out`` at the fast corner (+0.034 ns at the top) is met but
thin, and no margin was added for it.

On the compact level
--------------------

Run ``compact_r7`` (Compact level, first pass) built the compact netlist on
its own outline with these settings. ``make compact_port_reach`` printed
``PORT REACH PASS: 475 ports within 100 um``: the farthest cell of an input
stands 42.3 um from its pin (``clk``), of an output 32.7 um
(``reply_tdata[56]``), and the longest ``event_in`` wire is 28.1 um. The
views of the level (``make compact_handoff_check``) read the inputs' hold at
the top at most 0.014, 0.009 and 0.005 ns below flat timing at the slow,
typical and fast corners in the functional mode, and at most 0.030 ns in the
shift mode, against release 2.0's 0.312, 0.184 and 0.123 ns, and no port
with more slack at the top than flat. A first sign-off run found that an
output's buffer had left the port's name on the inner net, which SPEF and
SDC read as the port's own net; the port net now keeps the name.
