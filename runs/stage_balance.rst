Stage balance and the signature read register
=============================================

The three-lane placement had a lane stage spread of 0.79 ns: stage 6 missed
by 0.088 ns while stage 5 had 0.70 ns to spare. Stage 6 ran a full carry chain
for P and for Q and then added on top of it. The RTL revision shares one adder
each for P and Q over stages 5 and 6, splits the stage 2 cross term into even
and odd halves, gives the norm products their own copy of the centroid
register (about 0.6 ns of each stage 2 path had been spent buffering its
load) and moves the pass multiplexer of stage 4 into a stage 3 register. The
signature SRAM read data now lands in a register of fan-out one at the pins.
The test-mode reset bypass became a kept kit multiplexer, after one synthesis
had folded it into NAND gates that the ``test_mode`` case analysis could not
cut, which timed the ``rst_n`` port into 174 reset pins.

Placement of the committed tree from a clean checkout
(``make place stage_balance``):

=====  ==============  =============
Stage  Before (ns)     After (ns)
=====  ==============  =============
1      0.249           0.419
2      0.094           0.249
3      0.456           0.452
4      0.034           0.286
5      0.703           0.549
6      -0.088          0.442
7      0.370           0.398
8      0.281           0.214
9      0.298           0.409
10     0.509           0.522
=====  ==============  =============

::

   stage balance PASS: spread 0.335 ns (limit 0.600 ns)
   [INFO DPL-0007] Movable instances area: 1943955.42 um^2
   [INFO DPL-0009] Utilization: 63.5%
   worst slack max -0.748
   tns max -11.658

The balance now holds with 0.27 ns of margin at placement. Worst slack got
worse: every failing endpoint is a signature read register
(``u_pulse_list.read_data_q``, worst -0.748 ns). The placer still pulls the
register towards its only load, repair then buffers the SRAM read data net
for its 0.064 pF pin limit, and legalization keeps those buffers out of the
fenced channel, so the wire detours round the SRAM stack. The register has to
be placed at its pin by the flow, not by the placer; that is the next change.
Hold at placement is +0.097 ns. Cells rose to 112,650 (the 384-bit pin
register and the lane copies), and utilization to 63.5%.
