Reset tree crosstalk
====================

Each unit reset reaches its pins through a buffer tree that the layout builds
beside the repeater's bypass multiplexer (Four-lane derivative, Resets). The
repair's crosstalk estimate judges every net ahead of set or reset pins by
the share of the supply that switching neighbours could move it by. The tree
nets are held with dont_touch, so the repair only reports them. On release
2.0 it named 6 to 13 nets at up to 0.77 of the supply, and sign-off has no
noise check. The compact level needs trees that the estimate does not name
once routed, within the same bound of levels, and the cure is a setting of
the tree builder for it.

Every run below is a four-lane build to GDS (``make lane4_gds``) with 4
threads on cores 6-9. The base rebuilt release 2.0's routed DEF byte for byte
(sha256 ``d02d581065c32f9e...``), so it stands for run ``lane4_r2``. A trial
run again at 3 threads gave its routed DEF byte for byte too. The trials
changed the settings alone, on a copy of the settings file in their build
folder.

What the estimate reads
-----------------------

The estimate was probed on a small layout of one driver and a straight net
to reset pins, and on single nets of the base build changed and routed again
one at a time. The full table is kept with the tool notes (Tools, Crosstalk
estimate of the repair). In short:

- It looks at nets whose loads are set or reset pins, directly or through
  buffers, inverters or gates, tree nets at every level among them.
- Its main term is the net's own wire capacitance, so length, layer and
  width count through it. Load pins lower it.
- The driver counts little on estimated wires and much on routed ones,
  where the resistance of the wire and its vias counts too. At 2,000 um of
  routed Metal3 a ``sg13g2_buf_4`` read 0.62 and a ``sg13g2_buf_8`` was not
  named.
- Coupling to the neighbours that are there, their drivers and the spacing
  rule are not read beyond what they add to the net's capacitance. The
  envelope's 2,300 um net, routed again at single spacing, at double spacing
  and at fourfold spacing, read 0.65 each time. Held to Metal4-Metal5 it read
  0.66, and it ran on those layers already.
- Nets at 0.62 of the supply and above are named, and nothing under 0.62 was
  ever printed.

The double width and spacing of the release 2.0 trees so gives no margin
against the estimate, and a stronger driver alone did not clear the long
nets either. Rerouted with ``sg13g2_buf_16`` drivers on the base build, the
ingest's leaf net read 0.66, the envelope's 0.65, the signature's root net
0.64, lane 0's 0.66 and the ingest's second-level net 0.69.

Cause
-----

The builder splits the pins by count before place. The ingest's 59 pins fit
one second-level part of 64, so the root buffer at the middle of the box
drove one ``sg13g2_buf_8`` at the pins' median, 986 um away, and that buffer
drove eight leaves spread over 2.6 mm. At a fanout of 8 the leaf parts had
to be nearly full, and one ``sg13g2_buf_4`` leaf took the beat valid register
in the west, the beat last register in the east and the align error
register between them, 2,014 um apart. The signature's six pins lie in two
groups 1.5 mm apart under one ``sg13g2_buf_8`` root. The tree nets that the
estimate named on the base build:

===============================================  ==========  ======  ========  ======================  ===============================
Net                                              Driver      Fanout  Routed    Layers, routed          Placed / tree / global / routed
===============================================  ==========  ======  ========  ======================  ===============================
``reset_tree_u_ingest_reset_0_1_net``            ``buf_4``   3       2,112 um  Metal5 69%, Metal4 16%  0.77 / 0.77 / 0.74 / 0.76
``reset_tree_u_ingest_reset_0_net``              ``buf_8``   8       2,795 um  Metal5 71%, Metal4 24%  0.77 / 0.76 / 0.73 / 0.75
``reset_tree_g_lane_reset0_u_lane_reset_0_net``  ``buf_8``   3       1,807 um  Metal5 76%, Metal4 17%  0.76 / 0.76 / 0.67 / 0.74
``reset_tree_u_signature_reset_net``             ``buf_8``   2       2,011 um  Metal5 77%, Metal4 21%  0.74 / 0.74 / 0.71 / 0.71
``reset_tree_u_envelope_reset_0_net``            ``buf_16``  4       2,299 um  Metal5 66%, Metal4 20%  0.72 / 0.72 / 0.66 / 0.73
``reset_tree_u_ingest_reset_net``                ``buf_16``  1       1,011 um  Metal5 84%, Metal4 16%  0.67 / 0.67 / - / -
``reset_tree_g_lane_reset2_u_lane_reset_0_net``  ``buf_8``   3       1,083 um  Metal5 53%, Metal4 44%  0.66 / 0.66 / - / 0.67
``reset_tree_u_cluster_reset_0_net``             ``buf_16``  5       1,458 um  Metal5 74%, Metal4 24%  0.63 / 0.63 / - / -
``reset_tree_u_registers_reset_0_net``           ``buf_16``  4       1,345 um  Metal4 67%, Metal5 31%  0.63 / 0.63 / - / -
``reset_tree_g_lane_reset1_u_lane_reset_0_net``  ``buf_8``   3       833 um    Metal5 57%, Metal4 30%  0.63 / 0.63 / - / -
``reset_tree_u_envelope_reset_net``              ``buf_16``  1       880 um    Metal5 70%, Metal4 29%  0.63 / 0.63 / - / -
===============================================  ==========  ======  ========  ======================  ===============================

Cells are ``sg13g2_``; a dash is a net not named. The list is that of
``make lane4_reset_crosstalk_list``, which frees each named net and looks
again until none is named. The stage logs name the first of these nets at
every stage, with 11 nets over the threshold at detailed placement, 10 to 13
in the tree stage, 6 and 7 at global route and 6 in the ECO stage. A net of
repair buffers outside the trees (below) stood at 0.63 among them at
placement and at 0.74 after the tree. Routed, the list reads the extracted
final database with the vias at the technology LEF's resistance, as the ECO
stage sets them, and agrees with the routed repair's own look (6 nets, worst
0.76).

Change
------

``reset_tree_reach`` (um, unset by default) keeps the tree nets short:

- Parts are split to at most half the reach across, on top of
  ``reset_tree_spans``.
- A part whose median lies farther than the reach from the buffer above gets
  its buffer at the reach, on the straight way from that buffer, so the wire
  is shared between the two nets.
- The root becomes several buffers side by side on the multiplexer's net.
  The farthest part left starts a buffer, which takes the nearest other parts
  while its net stays within the reach. At most 8 parts leave at most 8 root
  buffers on the multiplexer.

A root net stays within the reach. A net below can span more, since its
buffer may be drawn towards the one above while its parts stay at their
medians: the largest placed box of a tree net in ``t4`` was 727 um. The
levels stay those of the bound, and the depth can only fall. Unset, the
builder makes the same calls in the same order, and the base rebuilt release
2.0's routed DEF byte for byte with the change in place.

Trials
------

Every trial set ``reset_tree_cells`` to ``sg13g2_buf_4 sg13g2_buf_16
sg13g2_buf_16``, so that every buffer above the leaves drives its long net
with the strongest cell. Tree nets named are those of ``make
lane4_reset_crosstalk_list`` at each stage. On the routed database the
routed repair's own look (``make lane4_reset_crosstalk``) named the same
worst net in every run, and so did the ECO stage's log. Buffers are those of
the trees. Setup and hold are the finish stage's worst slacks, slow and fast,
and overflow is the global router's final table.

====  ==============  =======  ===============================  ======  ======  ========
Run   Change          Buffers  Tree nets named                  Setup   Hold    Overflow
                               placed / tree / global / routed  (ns)    (ns)
====  ==============  =======  ===============================  ======  ======  ========
base  release 2.0     266      11 / 11 / 5 / 6, worst 0.77      +0.176  +0.091  0
t1    reach 1,000 um  284      6 / 6 / 0 / 3, worst 0.68        +0.204  +0.097  0
t3    reach 800 um    288      0 / 0 / 0 / 1, 0.67              +0.161  +0.097  0
t2    reach 700 um    293      0 / 0 / 0 / 0                    +0.170  +0.092  0
t6    reach 650 um    298      0 / 0 / 0 / 0                    +0.176  +0.086  0
t4    reach 600 um    304      0 / 0 / 0 / 0                    +0.186  +0.098  0
t7    reach 500 um    319      1 / 1 / 0 / 0, 0.65              +0.194  +0.096  0
====  ==============  =======  ===============================  ======  ======  ========

At 1,000 um three root nets stay named routed (signature, envelope and
lane 0), and at 800 um one (signature). In ``t1`` the signature's 1,061 um
root net into one ``sg13g2_buf_4`` leaf read 0.68, read 0.67 behind a
``sg13g2_buf_8`` leaf and was not named behind a ``sg13g2_buf_16`` leaf, so
a long net into a single small load is the estimate's worst case. In ``t3`` the other root net
of the signature, 897 um routed, read 0.67. From 700 um down no tree net is
named routed. At 500 um the signature, whose tree has two levels, keeps
500 um for its root nets and leaves the rest to a ``sg13g2_buf_4`` leaf,
whose 502 um net read 0.65 placed. The longest routed tree net of ``t4`` is
834 um (``reset_tree_u_ingest_reset_2_net``, ``sg13g2_buf_16``), against
2,795 um in the base.

The worst setup paths of every run are lane paths from ``current_slice_q``
or ``cycle_q``, and the worst hold paths run from the event inputs. No reset
tree reaches them. They move by up to 0.028 ns in setup and 0.007 ns in hold
with the placement that the other trees change, so setup fell short of the
base at 700 and 800 um and hold at 650 um. ``t4`` is the one reach at which
no tree net is named at any stage and setup and hold are no worse than the
base's.

Trial ``t4`` is the setting kept for the compact level::

    set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_16}
    set reset_tree_reach 600

Its routed trees pass ``scripts/check_reset_trees.py`` (``reset trees PASS:
17 repeaters``), and the routed cell area grows from 2,462,603 to
2,474,578 um2. The depth falls from 3 to 2 at lane 0 and lane 3, and every
other depth stays at its bound. Insertion at the latest pin falls at the
ingest from 1.627 to 0.789 ns, at the envelope from 1.526 to 0.981 ns and at
lane 0 from 0.981 to 0.484 ns. Recovery worsens most at the bracket, from
2.276 to 1.901 ns, and improves most at lane 2, from 1.523 to 4.566 ns.
Removal stays at or above 0.315 ns (lane 3).

Other nets
----------

At placement, tree and global route the lists of ``t1`` to ``t7`` also name
nets outside the trees, at 0.62 to 0.75: nets of one load, 600 to 1,100 um
long, driven by a buffer that repair put in and not held. The one traced,
in the tree database of ``t4`` (1,055 um), lies on the core reset's way from
its synchronizer's bypass multiplexer to the 17 repeater registers; the
others were not traced. Each repair buffers such nets anew, and none is
named routed. Release 2.0 has the same kind of net.

Unchecked
---------

- The compact level itself was not built here. Its floorplan differs, so its
  own build must show the routed look clean (``make lane4_reset_crosstalk``
  with ``LANE4_CROSSTALK_ARGS="--clean final"`` on its targets) and its own
  setup and hold.
- Setup and hold move between reaches by more than the reach explains, so
  the table ranks the estimate, not timing.
- The estimate's threshold and terms were read from its outputs, not from a
  description of it.
- Sign-off has no noise check, so no sign-off figure covers any of this, and
  no own check stands in for one. No sign-off run was made on any trial.

On the compact level
--------------------

On the compact floorplan the reach of 600 um left one root net of the
signature's reset tree at 0.62 of the supply routed (run ``compact_r4``),
and 500 um one of its leaf nets at 0.63 with ``sg13g2_buf_4`` leaves
(``compact_r5``). The signature's six pins lie in two groups far apart under
a tree of two levels, so a longer net cannot be split further within the
bound. With a reach of 500 um and ``sg13g2_buf_8`` leaves, ``make
compact_reset_crosstalk`` named no tree net at any stage of runs
``compact_r6`` and ``compact_r7`` after the tree, and ``make
compact_reset_trees`` passed all 17 trees within their bound. The placed
look of ``compact_r7`` named a repair buffer's net (0.74) as the worst, so
tree nets below it were not seen there.
