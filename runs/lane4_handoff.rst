Hand-off views of the four-lane derivative
==========================================

The views of ``garble_resolver_4lane`` were built by ``make lane4_handoff``
from the routed database of run ``lane4_r1`` (routed DEF sha256
``e86876959c5b79d1...``) and read back by ``make lane4_handoff_check``, on
cores 10-12 with 3 threads at commit ``a70bbe4`` (run ``lane4_views``). The
targets run the rules of ``flow/handoff.mk`` in a recursive make with the
derivative's database, its settings (``FLOW_SETTINGS``) and the source
copy's constraints. Those constraints equal the tree's ``constraints/`` byte
for byte, so the derivative's ``func.sdc`` and ``shift.sdc`` differ from
release 1.2's in their first line only.

The build's stamps of global and detailed placement were written before
commit ``5dc365c`` added the reset repeater and reset tree scripts to their
inputs. With the older input list both stamps match, but make would have laid
the block out again from global placement. The targets were therefore run
with the routed database, the stream and the source copy marked old, so that
run ``lane4_r1`` was used as it stands::

   make CPUS=10-12 THREADS=3 -o build/lane4/flow/final.gds -o build/lane4/flow/final.odb \
       -o build/lane4/design.json lane4_handoff lane4_handoff_check

Views
-----

``make lane4_handoff`` took 1 min 55 s. Each session peaked under 1.5 GB.

============================  ==================  ==============================================
View                          Time (s)            Made by
============================  ==================  ==============================================
SDC, both modes               0.01                ``flow/handoff.tcl``, constraints step
LEF, netlists, typical SPEF   9.4                 ``flow/handoff.tcl``, one session
Liberty slow, typical, fast   17.0, 15.8, 16.3    ``flow/handoff_liberty.tcl``, a session each
shift Liberty, same corners   14.1, 15.1, 12.5    ``flow/handoff_liberty.tcl``, a session each
============================  ==================  ==============================================

The abstract is 2,899.20 x 1,821.96 um with 475 signal pins (240 inputs, 235
outputs) and 117 supply straps. The pin order is committed as
``doc/pin_order_4lane.csv``. Its 128 event bus bits each stand at one height
on both edges, and ``make lane4_handoff_current`` passed on it. With the
``clk`` pin of that copy moved, the target failed as it should.

Read-back check
---------------

``make lane4_handoff_check`` took 26 s. The abstract matched the pin order in
all 592 rows, and every input and output port read less or equal slack at
the top than in flat timing, at every corner and in both modes. Top less
flat, per port, in ps:

=============  ==============  ===============  ===============  ===============
Corner, mode   Input setup     Input hold       Output setup     Output hold
=============  ==============  ===============  ===============  ===============
slow           -70.2 to -10.1  -325.5 to -6.0   -126.6 to -33.7  -144.3 to -40.0
typical        -52.9 to -6.5   -201.1 to -4.3   -71.3 to -21.9   -81.0 to -25.3
fast           -36.5 to -4.6   -135.7 to -3.0   -78.6 to -15.2   -83.0 to -17.4
shift slow     -70.2 to -10.1  -325.5 to -6.0   -126.6 to -6.0   -144.3 to -10.6
shift typical  -52.9 to -6.5   -201.1 to -4.3   -71.2 to -4.3    -81.0 to -6.5
shift fast     -36.5 to -4.6   -135.7 to -3.0   -78.6 to -3.4    -83.0 to -4.5
=============  ==============  ===============  ===============  ===============

The inputs lie further from flat timing than release 1.2's (setup -20.5 to
-2.5 ps and hold -52.8 to -4.9 ps at the slow corner). Release 1.1's ECO put a
buffer at each input whose first cell stood more than 100 um from its pin,
and the derivative's flow puts none. On run ``lane4_r1`` 69 of the 128
``event_in`` bits, ``apb_paddr[3]``, ``rst_n``, ``sample_valid`` and
``test_mode`` have their first cell more than 100 um away, and the longest
``event_in`` wire is 924 um (``flow/input_wires.tcl`` on the typical
wires). A view's early side sees none of that wire, so hold reads low at the
top, the most on ``event_in[67]`` (slow: +0.508 ns at the top, +0.834 ns
flat). The narrowest slack at the top is the hold of ``event_in`` at the
fast corner, +0.043 ns against +0.105 ns flat.

The check now compares every output port on its own as well. On release
1.2's views (``make metal_handoff``) every output reads less slack at the
top, by 19.4 to 104.1 ps in function and 0.9 to 144.8 ps in shift across
the corners, and every input figure equals that release's check report. With
the flat setup slack of ``reply_tdata[63]`` lowered by 0.5 ns the check
failed (``reply_tdata[63] setup +0.4112 ns at the top``), and with one output
line taken out of the flat report it stopped with an error.

Three-lane views
----------------

``flow/handoff.tcl``, ``flow/handoff_liberty.tcl`` and
``flow/handoff_check.tcl`` read ``FLOW_SETTINGS`` where it is set and
``flow/settings.tcl`` otherwise, and ``flow/handoff.tcl`` reads
``HANDOFF_SDC_DIR`` in place of ``constraints``. ``flow/clock_lead.tcl``
reads no settings file and is unchanged. On release 1.2's database, with
both variables unset, the scripts wrote the four SDC files, the abstract,
both netlists, the typical SPEF and the typical and shift slow Liberty views
byte for byte as ``make metal_handoff`` had, and so did the SDC files and the
fast Liberty view with ``FLOW_SETTINGS=flow/settings.tcl`` and
``HANDOFF_SDC_DIR=constraints`` set. The slow, shift typical and shift fast
views were not written again. The three-lane stamps take in the changed
scripts, so the next ``make metal_handoff`` writes every view again.

Not done
--------

The views were not used at a chip level beyond the small top of the check.
The layout will be built again for release 2.0, and the views, the pin order
and the figures above are then to be made again with ``make lane4_handoff
lane4_handoff_check lane4_pin_order_doc``. ``lane4_handoff_current`` is not a
step of ``make ci``, whose four-lane steps stop at placement.
