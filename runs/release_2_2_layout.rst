Layout of release 2.2 and the compact level
===========================================

Release 2.2's RTL (``runs/decoder_lag.rst``) was laid out anew at release
2.0's level and at the compact level, with the frozen outlines, SRAM places,
pin offsets and settings of both, 8 threads a run. The runs below are in the
order in which they were made.

First layout of the window location
-----------------------------------

Run ``lane4_r7`` routed with no marker and no ring (setup +0.151 ns and hold
+0.097 ns on the flow's wires), and its routed netlist was proved equal to
the RTL, 3,590 compare points with none open. Its sign-off run failed the rtl
check alone (28 checks passed):

::

   FAIL  rtl          4 of 6 items passed, 1923 s
           fail registers: 1607 of 16098 registers' next states differ from the RTL: u_attribute.read_issued_q, u_bracket.apply_valid_q[0], ...
           fail macros: 2 of 3022 macro inputs differ from the RTL: u_attribute.u_attribute_sram.u_macro/A_MEN, u_attribute.u_attribute_sram.u_macro/A_REN

The equiv check against the synthesized netlist passed, all 227 outputs were
proved equal to the RTL, and the list covered the window pointer and both
ends of the binary search. Outside a search, the search's lower end moved
with every retirement exactly as the window pointer does, so that the two
registers held the same value nearly all the time, which is the likeliest
reason why the check paired or merged them wrongly. A run of the rtl check
alone on the same layout with the state machine's encoding held
(``fsm_encoding`` set to none on the state register) failed in the same way,
so the encoding was not the cause, and that change was not kept.

The next RTL change made the ends of the search hold while no search runs,
and took 146 registers with constant upper bits or copies off the decoder:
the five offsets that depend on the tolerance are 10 bits wide (all below
1,024), the search's limit is formed from the head's time stamp, and the
head's offset from each held bracket keeps 10 bits and a flag for the rest.
These registers served no function, and the compact level needed the area
(below). With both, the rtl check passed (run ``lane4_r8``). Which of the two
cleared it was not separated.

Release 2.2's level
-------------------

Run ``lane4_r8`` routed with no marker (setup +0.188 ns and hold +0.097 ns on
the flow's wires), lane stage spreads of 0.239 ns placed, 0.313 ns after the
tree and 0.542 ns routed, and its routed netlist was proved equal to the RTL
(3,590 compare points, none open, 3 min 48 s). The rtl check alone passed on
it (7 of 7 items, 909 s). The router left two rings of Metal1 on signal nets
(``u_bracket.apply_offset_q[0][9]`` and ``net39382``), which the route
finish does not mend, so the level's flow check lists them in
``signoff/pending``.

Compact level
-------------

Run ``compact_r12`` kept the ECO stage's resize of ``rebuffer2097``, named in
the compact settings for run ``compact_r11``'s layout. In the new layout that
name belongs to a buffer of fanout 8, so the resize no longer served, and the
settings no longer name it. Commit ``58db67a`` holds it, for run
``compact_r11``. Run ``compact_r13``, without it, had setup +0.366 ns and hold
+0.094 ns on the flow's wires, but its routed cells and SRAMs took 65.17% of
the core against the outline check's bound of 65.0% (2,066,003 um2 of
cells, the window location's registers and the repair's own spread on top of
run ``compact_r11``'s 2,056,753). Run ``compact_r14``, with the trimmed
decoder, took 64.93% (2,055,193 um2), with setup +0.318 ns and hold +0.098
ns on the flow's wires and lane stage spreads of 0.575 ns placed, 0.363 ns
after the tree and 0.467 ns routed. The placed spread is within 0.6 ns for
the first time since run ``compact_r7``, so its pending row went. Its routed
netlist was proved equal to the RTL (3,506 compare points, none open). Two
rings of Metal1 remain on signal nets, listed for the level's flow check.

=================  ===========  ==========  =========  =======================
Run                Setup (ns)   Hold (ns)   Rings      Result
=================  ===========  ==========  =========  =======================
``lane4_r7``       +0.151       +0.097      0          sign-off rtl failed
``lane4_r8``       +0.188       +0.097      2          see below
``compact_r12``    +0.366       +0.094      1          stale resize
``compact_r13``    +0.366       +0.094      1          utilization 65.17%
``compact_r14``    +0.318       +0.098      2          see below
=================  ===========  ==========  =========  =======================

Setup and hold here are the flow's figures on its own extraction.
