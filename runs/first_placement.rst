First placement, four lanes
===========================

The first placement ran on the four-lane netlist with the core sized from
that layout's placed cell area (2,298,885 um2) at 62% and 1.6:1, giving a core
of 2,842.6 x 1,776.6 um.

Region density (``reports/regions.rpt``), which answers review finding B1:

=========  ==========  =======
Region     Width (um)  Density
=========  ==========  =======
front end  899.1       59.8%
lanes      1,583.9     57.9%
back end   359.6       60.3%
=========  ==========  =======

Placed timing was -0.847 ns WNS and -25.8 ns TNS over 67 endpoints. The
worst endpoints were the signature SRAM read registers
(``u_pulse_list.next_signature_q``): they also feed the issue unit, so the
placer pulled them out of the 90 um channel. With one fenced region for all
three channels WNS was -1.8 ns; without fences the placer filled the channels
with signature logic and WNS after legalization was -4.2 ns. One fenced region
per SRAM pair, holding only the cells wired to that pair's pins, gave the
figures above and a legal placement (review finding B2). The synchronized
core reset missed recovery by 0.65 ns through a long buffer string, and lane
control registers missed by 0.2 to 0.4 ns.

Nothing was routed. The four-lane layout was not taken further, because the
cell count set the lane count to three.
