Area of the four-lane block before recovery
============================================

Release 2.0 (level ``garble_resolver_4lane``) synthesizes to 141,193 cells
and 2,807,831.5 um2, of which 831,889.6 um2 are the eleven SRAM macros. The
four comparator lanes take 103,706 of the cells and 1,524,507 um2 with their
memories (54.3%), or 66.9% of the standard cell area. One lane synthesized
alone gives 25,346 cells against the 17,500 of the plan, 7,846 (44.8%) over.
Stages 2 and 4 of the lane, the products of the signature and the squares and
threshold products, hold 16,422 of those cells and 151,703 um2 of logic, and
the layout adds 17.3% to the synthesized area, half of it by the scan swap.

Runs
----

Three inputs were measured, all read where the build left them:

* the flat netlist of the synthesis of release 2.0's source at commit
  ``3bb1855`` (``build/lane4/synth/garble_resolver.v``), which layout run
  ``lane4_r2`` placed and routed;
* one lane synthesized alone from the same source copy with
  ``tools/synth.tcl`` (top ``comparator_lane`` with ``clock_gate``,
  ``leading_one_normalizer``, ``log2_table`` and ``sram_64x64``), under a
  clock of 6.25 ns on ``clk`` and zero input and output delays; it gives
  25,346 cells, 2,126 registers and 375,894.851 um2, and
  ``tools/synth_estimate.tcl`` rebuilt the same netlist byte for byte and
  added the operator list (``tools/estimate_comparator_lane.txt``);
* ``placed.def`` and ``final.def`` of run ``lane4_r2``, each against the flat
  netlist.

The tables were printed by ``scripts/area_breakdown.py --format rst`` with the
slow-corner Liberty of the standard cells and of the three SRAM types
(64x64, 256x64, 256x48), and for the layout also with the platform's LEF of
the standard cells and the three SRAMs (``--lef``). For example::

   python3 scripts/area_breakdown.py build/lane4/synth/garble_resolver.v \
       --liberty $LIB/sg13g2_stdcell_slow_1p08V_125C.lib \
       --liberty $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib ... \
       [--single-lane] [--layout flow/final.def --lef ...] --format rst

Each run took under 10 s and 0.4 GB. A register goes to the unit named by its
instance path, and a register of a lane to the stage that its name belongs to
in the comparator lane's RTL. A logic cell goes to the group whose registers
and clock gates it reaches most when its fan-out is followed forward to the
first registers. A cell that reaches no register goes to the memory it feeds,
or to ``outputs`` if it feeds only ports. Areas of the netlist tables are
Liberty areas, as in the synthesis report.

Units
-----

======================  =========  ===========  ======  ========  ============  ======  ============  ========  =========  ==========  =========  =====
unit                    registers  clock gates  logic   memories  shared logic  cells   register um2  gate um2  logic um2  memory um2  area um2   %
======================  =========  ===========  ======  ========  ============  ======  ============  ========  =========  ==========  =========  =====
u_pulse_list                 1163            2    1574         6            48    2745       56975.8      61.7    13107.8    559083.2   629228.5   22.4
u_cluster.g_lane[0]          2126           23   23790         1             6   25940      104360.7     709.4   226031.7     50489.1   381590.9   13.6
u_cluster.g_lane[1]          2126           23   23826         1             5   25976      104342.5     709.4   225940.4     50489.1   381481.5   13.6
u_cluster.g_lane[3]          2126           23   23827         1           212   25977      104326.2     709.4   225747.8     50489.1   381272.5   13.6
u_cluster.g_lane[2]          2126           23   23663         1            40   25813      104360.7     709.4   224602.9     50489.1   380162.1   13.5
u_bracket                    1634            0    8748         0           156   10382       80056.8       0.0    81372.0         0.0   161428.8    5.7
u_cluster.u_issue            1106            7    8059         0            93    9172       54203.4     215.9    79651.6         0.0   134070.9    4.8
u_signature                  1286           10    3185         0            96    4481       63003.2     308.4    31931.2         0.0    95242.8    3.4
u_attribute                    70            0     256         1             4     327        3429.2       0.0     2277.5     70849.9    76556.6    2.7
u_envelope                    395            0    2145         0            14    2540       19354.2       0.0    20704.5         0.0    40058.7    1.4
u_reply                       522            0    1426         0            25    1948       25575.8       0.0    12049.9         0.0    37625.7    1.3
u_cluster.u_assignment        313            0    2208         0           115    2521       15335.3       0.0    20650.1         0.0    35985.4    1.3
u_apb                         381            0    1138         0            35    1519       18668.4       0.0    10824.0         0.0    29492.3    1.1
u_counters                    256            0     605         0             9     861       12541.1       0.0     6426.5         0.0    18967.7    0.7
u_event                       256            0       0         0             0     256       12541.1       0.0        0.0         0.0    12541.1    0.4
u_sample_ingest               107            0     156         0             9     263        5247.2       0.0     1405.3         0.0     6652.5    0.2
outputs                         0            0     450         0             0     450           0.0       0.0     4426.5         0.0     4426.5    0.2
reset synchronizers            21            0       1         0             0      22        1028.8       0.0       18.1         0.0     1046.9    0.0
total                       16014          111  125057        11           867  141193      785350.3    3423.8  1187167.8    831889.6  2807831.5  100.0
======================  =========  ===========  ======  ========  ============  ======  ============  ========  =========  ==========  =========  =====

Of the logic, 867 cells reach registers of more than one unit. No cell reaches
nothing. The pulse list is the largest unit by area only through its six
256x64 SRAMs. Without the memories the four lanes lead by far, then the
bracket decoder and the issue unit.

Lane stages
-----------

One lane synthesized alone:

=================  =============  ===========  ===========  ============  =====  ============  ========  =========  ==========  ========
stage              register bits  clock gates  logic cells  shared logic  cells  register um2  gate um2  logic um2  memory um2  area um2
=================  =============  ===========  ===========  ============  =====  ============  ========  =========  ==========  ========
cycle and control              6            0           13             2     19         299.4       0.0      110.7         0.0     410.1
window copies                 58            1           27             4     86        2841.4      30.8      271.9         0.0    3144.1
read and slice               164            2          283             0    449        8094.0      61.7     2642.4         0.0   10798.2
stage1 centroid              128            1          890            10   1019        6357.7      30.8     8474.8         0.0   14863.3
write-back buffer            576            9          504            27   1089       28217.5     277.6     5082.7         0.0   33577.9
stage2                       169            1         9685           128   9855        8279.1      30.8    92660.0         0.0  100970.0
stage3                       120            2         1152            19   1274        5885.9      61.7    11037.9         0.0   16985.5
stage4                       343            2         6222             9   6567       16805.0      61.7    59043.1         0.0   75909.8
stage5                       155            1            1             1    157        7593.3      30.8       10.9         0.0    7635.0
stage6                       173            1         2046          1869   2220        8475.1      30.8    19431.7         0.0   27937.6
stage7                        52            1          633             0    686        2551.0      30.8     5413.5         0.0    7995.3
stage8                        92            1         1170             0   1263        4507.0      30.8    10780.3         0.0   15318.1
stage9                        42            1          173             0    216        2057.5      30.8     1748.8         0.0    3837.2
stage10                       48            0          384             4    432        2351.5       0.0     3568.8         0.0    5920.3
memory port                    0            0           13             0     14           0.0       0.0      103.4     50489.1   50592.6
lane total                  2126           23        23196          2073  25346      104315.3     709.4   220381.0     50489.1  375894.9
=================  =============  ===========  ===========  ============  =====  ============  ========  =========  ==========  ========

The stage groups follow the register names of the comparator lane. Cycle and
control is ``cycle_q``. The window copies are ``move_q``, ``claim_q``,
``cluster_q``, ``quadrant_q``, ``slot_valid_q``, ``weighted_norm_q`` and
``signature_nonzero_q``. Read and slice is ``read_data_q``,
``rotated_slice_q`` and ``current_slice_q``. The write-back buffer is
``g_buffer`` (512 bits) and ``write_data_q`` (64 bits). Stage 4 includes
``second_pass_q``, and each clock gate stands with the registers it clocks.

Stages 5 and 6 share the two adders of P and Q (66 and 80 bits), which feed
both stage registers. The adders count under stage 6, which takes more bits
from them, so stage 5 shows almost no logic, and 1,869 of the 2,073 lane cells
that reach several stages are these. In the flat netlist every lane gives the
same picture. Lane totals lie between 25,813 and 25,977 cells and the logic
of stage 2 within 2%, while small stages move more with the logic around
them (read and slice has 185 to 355 logic cells).

The operator list of the lane synthesis, as planned before mapping, puts the
logic of the large stages in these operators:

=====  ========================================================  ==========
Stage  Operators                                                 Area (um2)
=====  ========================================================  ==========
2      four 24-bit sums of four 16 x 6 products (real and         60,362.0
       imaginary, high and low signature halves)
2      four norm sums of two or four 8 x 8 products               21,947.7
4      three 44 x 6 threshold products                            28,075.5
4      six 11 x 11 square pieces                                  19,398.8
4      35-bit norm shift                                           1,758.7
5, 6   80-bit and 66-bit sums of four rows                        15,719.9
3      36-bit sum of five rows, two 33-bit sums of three rows      9,351.4
8      four 7 x 6 interpolation products                           6,941.6
1      four 19-bit sums of three rows (centroid move)              5,276.4
7      65-bit shift (power normalizer)                             2,616.1
=====  ========================================================  ==========

Cell classes
------------

The whole block:

=====================  ======  =========  =====
class                  cells   area um2   %
=====================  ======  =========  =====
registers               16014   785350.3   28.0
clock gates               111     3423.8    0.1
inverters and buffers   18472   117939.6    4.2
muxes and AOI/OAI       44366   453747.4   16.2
adders and xor/xnor     16064   233172.2    8.3
other logic             46155   382308.6   13.6
memories                   11   831889.6   29.6
total                  141193  2807831.5  100.0
=====================  ======  =========  =====

The standard cell library has no full or half adder cell, so the adder class
holds only xor and xnor gates. For one lane alone the shares are 27.8%
registers, 22.7% muxes and AOI/OAI, 19.4% other logic, 12.4% xor and xnor,
4.2% inverters and buffers and 13.4% its SRAM.

Layout additions
----------------

What the layout of run ``lane4_r2`` adds to the synthesized netlist, measured
by LEF sizes. The groups follow the instance names the layout gives
(``rebuffer``, ``fanout``, ``load_slew`` and ``max_cap`` as repair buffers,
``clkbuf`` and ``clk_`` as the clock tree, ``hold``, ``remap``,
``reset_tree``, ``input`` and ``output``, ``spare``) and the masters for
ties, antenna diodes and fill. The library has no tap cell.

======================  =========  ============  =========  ============
Group                   Placed     Placed        Routed     Routed
                        cells      area (um2)    cells      area (um2)
======================  =========  ============  =========  ============
repair buffers             18,162     135,109.3     21,744     178,524.3
clock tree                      0           0.0      5,158      52,011.6
spare cells                 4,982      45,773.7      4,982      45,773.7
restructured logic          2,661      26,570.1      2,653      26,267.1
tie cells                   1,368       9,928.4      1,368       9,928.4
hold buffers                    0           0.0        735       9,039.3
reset trees                   266       4,902.5        266       4,902.5
port buffers                  395       3,088.1        346       2,712.5
antenna diodes                  0           0.0         68         370.1
scan logic                     10         108.9         10         108.9
added, without fill        27,844     225,480.9     37,330     329,638.4
scan swap                  16,014     234,005.0     16,014     234,110.2
other resizing              4,259       3,119.0      3,712          -3.6
netlist cells removed       8,932     -75,386.5      9,289     -77,658.1
growth                              387,218.4                486,086.8
                                    (13.8%)                  (17.3%)
fill and decap                  0           0.0    191,129   1,584,165.3
======================  =========  ============  =========  ============

The routed layout in detail:

=========================  ======  =========  ====================================================================================
group                      cells   area um2   masters
=========================  ======  =========  ====================================================================================
repair buffers              21744   178524.3  buf_1 7580, inv_1 5857, buf_2 3405, inv_2 2138, inv_4 1070, buf_4 887
clock tree                   5158    52011.6  inv_2 2051, inv_4 887, inv_1 839, buf_4 378, buf_2 316, inv_8 235
spare cells                  4982    45773.7  tielo 3392, inv_2 212, nand2_2 212, nor2_2 212, and2_1 106, a21oi_1 106
restructured logic           2653    26267.1  nand2_1 410, xnor2_1 240, o21ai_1 214, a21oi_1 209, inv_1 185, nor2_1 179
tie cells                    1368     9928.4  tiehi 1313, tielo 55
hold buffers                  735     9039.3  dlygate4sd3_1 292, buf_1 280, dlygate4sd1_1 113, buf_2 25, dlygate4sd2_1 17, buf_4 7
reset trees                   266     4902.5  buf_4 204, buf_8 40, buf_16 22
port buffers                  346     2712.5  buf_1 278, buf_2 61, buf_4 5, buf_8 1, buf_16 1
antenna diodes                 68      370.1  antennanp 68
scan logic                     10      108.9  and2_1 8, dllrq_1 1, tiehi 1
fill and decap (excluded)  191129  1584165.3  fill_8 78468, fill_1 41361, fill_2 40599, fill_4 30701
added, without fill         37330   329638.4
=========================  ======  =========  ====================================================================================

===================================  =====  ===============
change                               cells  area change um2
===================================  =====  ===============
sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1  14408         209135.0
sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_2   1141          18632.1
sg13g2_dfrbpq_2 to sg13g2_sdfrbpq_1    224           2845.0
sg13g2_dfrbpq_2 to sg13g2_sdfrbpq_2    241           3498.2
scan swap total                      16014         234110.2
other resized cells                   3712             -3.6
removed inverters and buffers         6705         -50300.6
removed muxes and AOI/OAI              669          -7655.0
removed adders and xor/xnor            273          -3962.6
removed other logic                   1642         -15739.9
===================================  =====  ===============

Every one of the 16,014 registers is swapped for a scan flop, 14.5 um2 more
each at the same drive, and 1,382 of them end at drive 2. The swap alone is
234,110 um2, 8.3% of the synthesized area and half of the layout's growth.
Repair buffers come next, then the clock tree and the spare cells with their
3,392 tie cells. The 2,653 restructured cells (``remap``) stand in for part of
the 2,584 logic cells that repair removed. On the die of 5,282,226 um2 the
routed cells without fill take 62.4%.

Where the area is
-----------------

The lanes are the block's area. Stage 2 is 42% of a lane's logic and stage 4
27%, then the shared adders of stages 5 and 6 with 9%. The write-back buffer
is the largest register group (576 of the lane's 2,126 bits, 28,218 um2 before
the scan swap, about 36,600 um2 after it). Stages 2, 4 and 6 and the
write-back buffer hold 73% of a lane's area outside its SRAM.

Not checked
-----------

The attribution of logic to stages is a rule of fan-out, not the RTL's own
cones, so logic shared between stages counts once, in the stage that takes
most of it. The operator areas are the synthesis plan before mapping, and the
mapped logic of a stage can differ from them. The cells that the layout adds
are grouped by name and master only, not by the unit that they drive. The
Liberty area of ``sg13g2_sdfrbpq_2`` is 72.576 um2 against its LEF footprint
of 65.318 um2, and ``sg13g2_a22oi_1`` differs by 0.038 um2, so the netlist
tables (Liberty) and the layout tables (LEF) differ by 574.8 um2 on the same
netlist.
