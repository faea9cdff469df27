Upright SRAMs
=============

The first route showed that every SRAM row walls off the vertical layers
(Metal2 and Metal4): only Metal5 crosses an SRAM, and it runs horizontally.
The macro placement was redesigned from that and judged at global route.

=====  ==================================================  =========  ========  ===========  ================
Trial  Arrangement                                         Overflow   Die over  Worst gcell  Placed WNS / TNS
=====  ==================================================  =========  ========  ===========  ================
base   signature pairs flat, stacked from the south-west;  182,175    48.9%     2289%        -0.748 / -11.66
       lane SRAMs flat at each band's west end
1      signature pairs upright with vertical channels;     75,571     36.9%     1948%        -0.313 / -1.01
       lane SRAMs flat and staggered
2      as 1, lanes as columns with upright SRAMs,          58,631     34.9%     480%         -0.706 / -3.97
       staggered south, north and middle
3      as 2, routability-driven global placement           stopped    \-        \-           placement unchanged
4      as 2, signature pairs at mid-height                 130,886    47.0%     2774%        -1.125 / -14.83
2      as 2, retire pointer registered in the pulse list   47,315     37.1%     444%         +0.181 / 0.000
=====  ==================================================  =========  ========  ===========  ================

Trial 2 removes every gcell over a wall. Trial 3 changed nothing because the
placer's own routing estimate stayed under its target. Trial 4 forced the
signature builder's SRAM input wires and the front end's own north-south nets
through the channels and was reverted. The worst placed path of trial 2 was
the back end's retire pointer to the address pins of signature SRAMs 4 and 5,
across the whole lane column, through the ring-full compare. A local copy of
the retire pointer in the pulse list removed it; the ring then looks full one
cycle longer after a retirement, and all bench runs pass with the same
counters.

Trial 2 on the final RTL (``make place stage_balance global_route``):

::

   [INFO DPL-0009] Utilization: 62.6%
   worst slack max 0.181
   tns max 0.000
   stage balance PASS: spread 0.362 ns (limit 0.600 ns)

=========  ===========  =======
Region     Width (um)   Density
=========  ===========  =======
front end  1,078.5      58.7%
lane 0     385.8        60.6%
lane 1     385.8        59.0%
lane 2     385.8        60.1%
back end   394.6        59.8%
=========  ===========  =======

After the clock tree setup is -0.109 ns (TNS -0.94 ns) in the flow's own
constraints, hold +0.096 ns and the SRAM clock lead 0.983 ns. The remaining
overflow is all vertical, at the mouths of the three pulse-list channels
(signature data to the SRAM inputs and read data leave through them) and in
the middle of the lane columns (the lanes' write-back buffers and stage
registers). Timing at the global route estimate is -6.8 ns, from wires that
detour round the crowded channel mouths, so it says little until the
overflow is gone. Not tried yet: wider TopMetal1 strap pitch to free vertical
tracks, and fencing each lane into its column.
