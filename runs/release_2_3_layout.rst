Layout of release 2.3 and the compact level
===========================================

Release 2.3's RTL (``runs/decoder_history.rst``) was laid out anew at release
2.0's level and at the compact level, 8 threads a run. The runs below are in
the order in which they were made.

Outline
-------

The first run, ``lane4_r9``, sized the four-lane core for the decoder's
history (cell area 2,517,000 um2, die 2,960.16 x 1,859.76 um), and ``lane4_r10``
did the same with the registered history read (2,529,000 um2). Run
``lane4_r10`` routed with setup +0.178 ns and hold +0.093 ns on the flow's
wires and 63.74% utilization, but its sign-off run failed the goals check of
the locked limits:

::

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2/max: 5.5262e+06 (at most 5.29e+06)

The limits hold the die to release 2.0's outline, so the four-lane level went
back to it (cell area 2,380,000 um2, die 2,899.20 x 1,821.96 um), and its
routed cells and SRAMs fill 67.2% of the core. That is above the outline
check's band of 62% plus or minus 3 points, and ``signoff/pending`` lists it
as ``garble_resolver_4lane_outline_utilization``. The outline check reports a
listed utilization as LISTED and passes on it, and its self-test shows a
utilization outside the band failing without a row and listed with one.

The compact level has no die limit and its outline is its own, so it takes
the history's area: ``make compact_outline`` on the compact netlist with the
history gives a cell area of 2,119,000 um2 and a die of 2,779.68 x
1,746.36 um. At 2,074,000 um2, the four-lane increment added to the old
setting, run ``compact_r16`` routed 65.27% against the bound of 65%.

Timing path of the history read
-------------------------------

In run ``compact_r15`` (the first history, positions formed in the cycle of
the read) setup missed by 0.236 ns in lane 0, stage 3 to stage 6. The path is
logic-bound (5.4 ns of cells) with 0.233 ns of clock skew against it, and the
decoder's code-overlap register ended the synthesis estimate's worst path of
the whole netlist (-1.457 ns, against -1.27 ns for the lane stages). The
history read was registered before the code positions are formed
(``runs/decoder_history.rst``), which took the decoder off the estimate's
twenty worst paths, and the compact level met setup from run ``compact_r16``
on.

SRAM clock lead
---------------

Run ``compact_r17`` met setup (+0.355 ns) at 64.27% utilization, but the
own check read the lane SRAMs' clock lead at up to 1.218 ns at the slow
corner, against the specification's 0.8 to 1.2 ns. The tree stage had
built a mean lead of 1.008 ns, and routing raised it by 0.13 ns. The compact
settings now aim the tree stage at 0.91 ns, which the lead buffers reach in
one step fewer.

Core reset to the repeaters
---------------------------

With that lead, run ``compact_r18`` missed recovery by 0.662 ns on the path
from the core reset synchronizer to the command repeater of signature pair 1.
The synchronized reset drives the 17 repeaters all over the die on one net,
and repair had buffered it along the net's tree: 55 buffers in series, 6.8 ns
after the tree stage, touring the die. The repair at the routed stage then set
the end aside as out of reach:

::

   [INFO RCX-0998] The ends that miss most now count as met where they stand, also in the figures below, and rounds are made for the others (set_opt_config -close_reachable).

Run ``compact_r19``, the same with the four-lane pin order of release 2.2
back in place, gave the same path at the tree stage and after global routing.
Taking out the buffers that repair had placed before the repeaters moved (a
first try of run ``compact_r20``, stopped after placement) removed only two,
so the string was the repair's buffering of the moved net. The
layout now splits the net at the synchronizer's multiplexer into one branch
per repeater, each starting with a buffer there (``flow/reset_repeaters.tcl``),
so repair buffers each branch along its own path. The path is then the worst
of both levels, met: +0.157 ns in run ``lane4_r12`` and +0.144 ns in runs
``compact_r20`` and ``compact_r21`` on the flow's wires, against +0.056 ns at the compact
level's tree stage.

Routing
-------

Run ``compact_r20`` left one router marker, a Metal2 spacing between the net
of signature SRAM 0's ``A_DOUT[35]`` and a tie net beside the pin, and one
track of global-route overflow. Routing that net again from scratch in a copy
of the ECO database cleared the marker, so the ECO stage now routes the nets
that the settings name again (``eco_reroute_nets``), and the compact settings
name that one. Run ``compact_r21`` routed with no marker, setup +0.144 ns and
hold +0.100 ns on the flow's wires. The track of global-route overflow
remains, and detailed routing closes with none, so ``signoff/pending`` lists
it for the level's flow check, with the two rings of Metal1 that the route
finish does not move.

Run ``lane4_r12``, the four-lane layout at the frozen outline, routed with
setup +0.157 ns and hold +0.101 ns, but its routed lane stages spread 0.664
ns (stage 2 at +0.193 ns, stage 9 at +0.857 ns). Its ECO stage repaired to
0.3 ns over zero on its own extraction, against the 0.5 ns that the compact
level uses for the same reason, so the four-lane settings now use 0.5 ns.
Run ``lane4_r13`` spread 0.462 ns with setup +0.395 ns and hold +0.101 ns,
and its core reset path to the command repeater reads +0.470 ns.
One ring of Metal1 remains on a signal net, listed for the level's flow check.

=================  ===========  ==========  ======  =======================================
Run                Setup (ns)   Hold (ns)   Rings   Result
=================  ===========  ==========  ======  =======================================
``lane4_r9``       +0.159       +0.106      2       larger outline, first history
``compact_r15``    -0.236       +0.097      0       lane 0 stage 3 to 6
``lane4_r10``      +0.178       +0.093      1       die over the locked limit
``compact_r16``    +0.289       +0.092      0       utilization 65.27%
``compact_r17``    +0.355       +0.090      0       SRAM clock lead 1.218 ns
``compact_r18``    -0.662       +0.092      0       core reset recovery
``compact_r19``    \-           \-          \-      as ``compact_r18`` after global route
``lane4_r12``      +0.157       +0.101      1       lane stage spread 0.664 ns routed
``compact_r20``    +0.144       +0.100      2       one router marker
``lane4_r13``      +0.395       +0.101      1       release 2.3's layout
``compact_r21``    +0.144       +0.100      2       the compact level's layout
=================  ===========  ==========  ======  =======================================

Setup and hold are the flow's figures on its own extraction.
