Area of the compact block
=========================

The frozen compact RTL (source of this commit's ``derivative/compact.patch``)
synthesizes to 123,443 cells, 11,746 registers and 2,471,122.8 um2, of which
831,889.6 um2 are the eleven SRAMs. Each lane takes 21,107 to 21,371 cells in
the flat netlist (release 2.0: 25,813 to 25,977) against the planned 17,500,
and 20,778 cells synthesized alone. The rest of the block takes 38,399 cells
(release 2.0: 37,487), the shared write-back buffer's 1,332 among them.

==========================================  ==============  ==============
Figure                                      Release 2.0     Compact
==========================================  ==============  ==============
cells, synthesized                          141,193         123,443
registers                                   16,014          11,746
standard cells synthesized (um2)            1,975,941       1,639,233
cells of one lane, flat netlist             25,813-25,977   21,107-21,371
cells of one lane, synthesized alone        25,346          20,778
cells of the rest                           37,487          38,399
standard cells placed (um2)                 2,311,371       1,969,092
standard cells routed, flow (um2)           2,462,603       2,031,197
die (um2)                                   5,282,227       4,540,995
==========================================  ==============  ==============

Release 2.0's placed figure is that of run ``lane4_r1`` and its routed one
sign-off's ``cell_area_um2`` of run ``release_2_0``; the compact figures are
those of run ``compact_r7`` (the flow's design area less the SRAMs). The
tables below were printed by ``scripts/area_breakdown.py --format rst``
(``make compact_area`` prints the first) on the compact netlist, on the
compact lane synthesized alone (run ``compact_lane_s5``) and on the routed
DEF of run ``compact_r7``, as the run record Area of the four-lane block before
recovery describes.

Units
-----

======================  =========  ===========  ======  ========  ============  ======  ============  ========  =========  ==========  =========  =====
unit                    registers  clock gates  logic   memories  shared logic  cells   register um2  gate um2  logic um2  memory um2  area um2   %
======================  =========  ===========  ======  ========  ============  ======  ============  ========  =========  ==========  =========  =====
u_pulse_list                  779            1    1577         6            59    2363       38171.3      30.8    13078.6    559083.2   610364.0   24.7
u_cluster.g_lane[1]          1008           14   20348         1            59   21371       49669.2     431.8   193243.8     50489.1   293833.9   11.9
u_cluster.g_lane[3]          1008           14   20314         1           246   21337       49632.9     431.8   191998.1     50489.1   292552.0   11.8
u_cluster.g_lane[0]          1008           14   20206         1            61   21229       49627.5     431.8   191673.6     50489.1   292222.1   11.8
u_cluster.g_lane[2]          1008           14   20084         1            54   21107       49569.4     431.8   190625.3     50489.1   291115.7   11.8
u_bracket                    1634            0    8650         0           161   10284       80058.6       0.0    80241.6         0.0   160300.2    6.5
u_cluster.u_issue            1106            7    8171         0            91    9284       54203.4     215.9    81605.9         0.0   136025.2    5.5
u_signature                  1286           10    3172         0            97    4468       63003.2     308.4    31860.2         0.0    95171.9    3.9
u_attribute                    70            0     256         1             0     327        3431.0       0.0     2281.7     70849.9    76562.6    3.1
u_envelope                    395            0    2165         0            27    2560       19350.6       0.0    20829.6         0.0    40180.2    1.6
u_reply                       522            0    1413         0            28    1935       25577.6       0.0    11909.8         0.0    37487.4    1.5
u_cluster.u_writeback         588            9     735         0            17    1332       28805.4     277.6     7364.9         0.0    36447.9    1.5
u_cluster.u_assignment        313            0    2214         0           135    2527       15335.3       0.0    20670.4         0.0    36005.7    1.5
u_apb                         381            0    1136         0            34    1517       18668.4       0.0    10772.1         0.0    29440.4    1.2
u_counters                    256            0     576         0            11     832       12541.1       0.0     6326.7         0.0    18867.9    0.8
u_event                       256            0       0         0             0     256       12541.1       0.0        0.0         0.0    12541.1    0.5
u_sample_ingest               107            0     136         0             4     243        5261.8       0.0     1229.4         0.0     6491.2    0.3
outputs                         0            0     449         0             0     449           0.0       0.0     4466.4         0.0     4466.4    0.2
reset synchronizers            21            0       1         0             0      22        1028.8       0.0       18.1         0.0     1046.9    0.0
total                       11746           83  111603        11          1084  123443      576476.6    2560.1  1060196.4    831889.6  2471122.8  100.0
======================  =========  ===========  ======  ========  ============  ======  ============  ========  =========  ==========  =========  =====

logic cells reaching several units: 1084; reaching no register, memory or port: 0


Lane stages
-----------

One compact lane synthesized alone. Stage 5 has no registers, and the P and Q
registers count in stage 6.

====  =================  =============  ===========  ===========  ============  =====  ============  ========  =========  ==========  ========
lane  stage              register bits  clock gates  logic cells  shared logic  cells  register um2  gate um2  logic um2  memory um2  area um2
====  =================  =============  ===========  ===========  ============  =====  ============  ========  =========  ==========  ========
lane  cycle and control              6            0           14             1     20         299.4       0.0      125.2         0.0     424.5
lane  window copies                 58            1           28             3     87        2841.4      30.8      266.4         0.0    3138.6
lane  read and slice               164            2          288             3    454        8092.2      61.7     2673.4         0.0   10827.3
lane  stage1 centroid              128            1          886             6   1015        6334.1      30.8     8460.1         0.0   14825.0
lane  stage2                       169            1         9620             1   9790        8279.1      30.8    91606.5         0.0   99916.5
lane  stage3                       171            1         1211            14   1383        8402.5      30.8    11896.1         0.0   20329.4
lane  stage4                        28            1          562            10    591        1373.5      30.8     5136.3         0.0    6540.7
lane  stage6                       146            0         5384            18   5530        7152.4       0.0    50240.4         0.0   57392.7
lane  stage7                        26            1          633             4    660        1273.7      30.8     5417.5         0.0    6722.0
lane  stage8                        38            1          634             3    673        1861.6      30.8     5864.9         0.0    7757.3
lane  stage9                        26            1           91             0    118        1273.7      30.8      894.4         0.0    2198.9
lane  stage10                       48            0          385             5    433        2351.5       0.0     3514.6         0.0    5866.1
lane  memory port                    0            0           13             0     14           0.0       0.0      108.9     50489.1   50598.0
lane  unmatched                      0            4            6             3     10           0.0     123.4       49.0         0.0     172.4
lane  lane total                  1008           14        19755            71  20778       49534.9     431.8   186253.6     50489.1  286709.5
====  =================  =============  ===========  ===========  ============  =====  ============  ========  =========  ==========  ========

lane logic cells reaching several stages: 71

Cells and area by class
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ========  =====
class                  cells  area um2  %
=====================  =====  ========  =====
registers               1008   49534.9   17.3
clock gates               14     431.8    0.2
inverters and buffers   2168   12572.0    4.4
muxes and AOI/OAI       7162   71592.6   25.0
adders and xor/xnor     2667   38712.0   13.5
other logic             7758   63377.0   22.1
memories                   1   50489.1   17.6
total                  20778  286709.5  100.0
=====================  =====  ========  =====

Layout
------


=========================  ======  =========  ===================================================================================
group                      cells   area um2   masters
=========================  ======  =========  ===================================================================================
repair buffers              17798   142695.3  buf_1 6178, inv_1 5136, buf_2 2475, inv_2 1891, buf_4 797, inv_4 735
restructured logic           7536    72519.8  nand2_1 1308, xnor2_1 896, inv_1 714, a21oi_1 619, nor2_1 603, o21ai_1 504
spare cells                  4512    41455.4  tielo 3072, inv_2 192, nand2_2 192, nor2_2 192, and2_1 96, a21oi_1 96
clock tree                   3381    34676.8  inv_2 1221, buf_2 699, inv_4 496, inv_1 428, inv_8 183, buf_8 171
reset trees                   320    10465.5  buf_8 186, buf_16 134
tie cells                    1357     9848.6  tiehi 1313, tielo 44
hold buffers                  603     8213.8  dlygate4sd3_1 362, buf_1 152, dlygate4sd1_1 42, dlygate4sd2_1 28, buf_2 17, buf_4 2
other                         467     6778.6  buf_4 467
scan logic                     10      112.5  and2_1 6, and2_2 2, dllrq_1 1, tiehi 1
fill and decap (excluded)  149921  1278651.2  fill_8 65347, fill_1 32076, fill_2 30060, fill_4 22438
added, without fill         35984   326766.2
=========================  ======  =========  ===================================================================================

Changes to synthesized cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  =====  ===============
change                               cells  area change um2
===================================  =====  ===============
sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1  10307         149608.2
sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_2    858          14010.8
sg13g2_dfrbpq_2 to sg13g2_sdfrbpq_1    289           3670.5
sg13g2_dfrbpq_2 to sg13g2_sdfrbpq_2    292           4238.4
scan swap total                      11746         171527.9
other resized cells                   2819          -1132.2
removed inverters and buffers         6210         -43970.2
removed muxes and AOI/OAI             1884         -21081.5
removed adders and xor/xnor            759         -11017.0
removed other logic                   3078         -29634.6
===================================  =====  ===============

Cell area, netlist and layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ======  ========================
design                         cells   area um2
=============================  ======  ========================
synthesized netlist            123443                 2471628.2
layout without fill and decap  147496                 2863086.8
growth                                 391458.6 (15.8 %)
die                                    4540995.0 (cells 63.0 %)
=============================  ======  ========================
