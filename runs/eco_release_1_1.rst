Release 1.1: the amplitude flag as a functional ECO
===================================================

Release 1.1 adds reply bit 57, amp_mismatch, to the routed release 1.0
without moving or removing any of its cells. The RTL and benches of release
1.0 stay in the tree as they were frozen; the change is
``eco/amp_mismatch.patch``, which ``make eco_source`` applies to a copy of the
tree in ``build/eco/src``. That copy is the reference of the ECO, and sign-off
reads its RTL, benches and cases through ``build/eco/design.json``.

The figures below are those of the build that ``make eco_finish`` made from
commit ``06d72d9`` (run ``eco_r1``), unless a trial or run ``release_1_1`` is
named. The trials ran
the same scripts by hand in a scratch folder as they were written.

How the patch is found
----------------------

``scripts/eco_patch.py`` reads the routed netlist of release 1.0, the
synthesized netlist of the changed RTL and the cells' functions from the slow
Liberty. Registers, memory outputs and input ports are matched by name, and
every net of both netlists gets a 4,096-bit signature by simulating both with
the same random values on those points. A register whose input signatures
differ, or which only the new netlist has, gets the fan-in cone of the new
netlist, copied back to the first nets that the routed netlist already has
with the same signature on the same set of points.

::

   registers: 16 new, 8 inputs changed, 0 not in the new netlist
   outputs changed: 0
   patch: 140 cells, 140 nets, 9 pins of routed cells reconnected, 33 nets of the routed design reused

The 16 new registers are ``pulse_amplitude_q[10:0]``, ``build_mismatch_q``
and ``slot_mismatch_q[3:0]`` of the bracket decoder. The eight changed ones
are bit 57 of the eight reply FIFO words, which release 1.0 keeps as
registers held at 0 and which now load ``push_data[57]``. No output changes
its function: ``reply_tdata[57]`` already reads those registers.

The script also places each new cell at the middle of what it connects to,
picks for each new register the nearest clock leaf that stays at six sinks or
fewer, with two new ones at most, stitches the new registers into the shortest scan chain
(chain 7, 1,704 to 1,720 flops, so the eight chains stay within 1%) next to
the decoder register nearest them, takes their scan enables from nets with
room below the fanout limit of 8, and puts a buffer behind any routed net
that the patch would load past that limit (14 nets).

Layout stage
------------

``flow/eco_function.tcl`` reads the routed release 1.0 database and, with
every cell of the release locked, removes the fill, applies the patch, puts a
buffer at each far input (``runs/input_wires.rst``), legalizes the new cells,
then adds the spare cells (``scripts/eco_spares.py``) and legalizes them with
a site of padding. Setup, hold, slew and load are then repaired while every
cell and routed net of the release is held by ``set_dont_touch``, first on
the placer's estimate and then on extracted wires, so only new cells and the
nets that gained pins are sized or buffered. Global and detailed routing are
incremental, and only the touched nets lose their wires. The stage took 2 min
21 s on eight threads and the finish stage 24 s.

Release 1.0 rebuilt
-------------------

``make release_check`` holds the routed DEF that the tree builds for release
1.0 to the hash in ``eco/release_1_0.sha256``, that of the release's DEF. A
copy with one coordinate of ``DIEAREA`` changed failed it::

   final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

Trials
------

==========  =================================================  ==========  ========  ==============================
Trial       Change                                             WNS (ns)    Hold      Seen
==========  =================================================  ==========  ========  ==============================
eco_t1      patch only, no repair                              -1.806      +0.005    11-level comparison and slot
                                                                                     write in one cycle, unsized
                                                                                     cells; a ring of wire on a
                                                                                     rerouted neighbour
eco_t2      repair of new cells on the placer's estimate       -0.176      +0.083    the same path
eco_t3      and routed repair, rings routed again              -0.127      +0.083    the routed repair read +0.169
                                                                                     on unscaled wires
eco_t4      comparison registered a cycle early (RTL)          +0.007      +0.096    met
eco_t5      spare cells legalized with the patch               -0.116      +0.094    new registers 130 um from
                                                                                     their logic, clock pin slew
                                                                                     0.506 ns; a ring on a spare
                                                                                     tie net that rerouting kept
eco_t6      patch legalized first, clock leaves from the       +0.006      +0.104    nine build_amplitude_q nets
            settled places, a site round each spare                                  at fanout 9
eco_t7      buffer behind nets loaded past 8                   +0.004      +0.104    met
eco_r1      input buffers, ``make eco_finish``                 +0.006      +0.104    met
==========  =================================================  ==========  ========  ==============================

WNS and hold are the finish stage's, on the extracted wires with the slow
corner's capacitance scaled by 1.12. The decisive step was eco_t4. The
synthesized comparison is a ripple of eleven ``a221oi`` cells, and release
1.0's decoder is dense round the bracket registers, so the new cells land up
to 175 um from their first places. The amplitudes of F1 and F2 hold from the
cycle in which a bracket opens to its slot write, and at least one scan cycle
lies between the two, so the flag is registered one cycle early in
``build_mismatch_q`` and the slot write copies it. The comparison then has a
whole cycle, and nothing visible changes.

Sign-off
--------

Run ``release_1_1`` (``doc/release.rst``) built the same ECO DEF from a clean
checkout and ran the whole sign-off command with ``[frozen]`` against release
1.0's DEF. Every design check passed; the record check failed on the new
bench figure, which was then recorded::

   frozen       5 of 5 items passed
   cells_added 1659, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 3054

================================  ==========================  ==========================
Figure                            release 1.0                 release 1.1
================================  ==========================  ==========================
setup, slow corner                +0.078 ns                   +0.077 ns
hold, fast corner                 +0.100 ns                   +0.100 ns
clock pin slew                    83.5 ps                     123 ps
cells, area                       134,453, 1,998,899 um2      136,112, 2,018,946 um2
utilization                       63.9%                       64.4%
wire                              13.00 m                     13.04 m
workload power                    92.4 mW                     93.6 mW
================================  ==========================  ==========================

The clock pin slew rose at ``pulse_amplitude_q[9]``, which legalization put
far from the leaf buffer chosen at its first place; it stays under the limit
of 150 ps.

Not checked
-----------

The signatures find changed registers by simulation, so a difference that
random values miss would go unpatched. The equivalence of the routed netlist
with the changed RTL (``make eco_equivalence``, EQUIVALENT) and sign-off's
equiv and rtl checks close that gap. The spare cells were not used in any
trial of a metal-only change.
