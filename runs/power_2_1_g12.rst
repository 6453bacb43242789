.. Written by scripts/power_breakdown.py from the sign-off run rec-g12 and the layout nechako.

Power of rec-g12 on nechako
===========================

Power by class
--------------

=====================  ================  =====================
Class                  report.json (mW)  Sum of instances (mW)
=====================  ================  =====================
total                            96.458                 96.458
internal                         53.713                 53.713
switching                         7.591                  7.591
leakage                           2.354                  2.354
clock tree and gates              8.872                  8.872
sequential                       10.740                 10.740
combinational                     3.720                  3.720
macro                            73.126                 73.126
macro, estimated load                                   32.800
macro, Liberty                                          40.326
=====================  ================  =====================

Every class matches report.json within 0.001 mW. The estimated macro load is 14 x 2 mW (fakeregfile_128x64) and 4 x 1.2 mW (fakeregfile_64x64), 32.800 mW in all, and is added to the total and the macro class only. Internal, switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, and combinational the rest.

Power by unit
-------------

========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
Unit                      Cells   Internal  Switching  Leakage  Macro load  Total   Flop clock pins  SLVT cells
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
lane 0 input                 398     0.264      0.020    0.000       0.000   0.284            0.229    0 (0.0%)
lane 0 remap and lookup     1551     3.935      0.176    0.129       1.200   5.439            0.514    8 (0.5%)
lane 0 vertex pipeline       699     0.565      0.057    0.000       0.000   0.622            0.496    0 (0.0%)
lane 0 staging              1546     4.235      0.138    0.388       6.000  10.762            0.068   64 (4.1%)
lane 0 slot queue            367     0.142      0.047    0.000       0.000   0.188            0.129    5 (1.4%)
lane 0 packer               6727     0.601      0.209    0.004       0.000   0.814            0.423  107 (1.6%)
lane 0 output chain          362     0.281      0.203    0.000       0.000   0.485            0.199    0 (0.0%)
lane 1 input                 552     0.263      0.019    0.000       0.000   0.282            0.229    0 (0.0%)
lane 1 remap and lookup     1595     3.723      0.166    0.129       1.200   5.219            0.514    5 (0.3%)
lane 1 vertex pipeline       709     0.547      0.047    0.000       0.000   0.594            0.496    1 (0.1%)
lane 1 staging              1555     4.163      0.098    0.388       6.000  10.649            0.069   46 (3.0%)
lane 1 slot queue            346     0.140      0.036    0.000       0.000   0.176            0.129    2 (0.6%)
lane 1 packer               6601     0.576      0.198    0.004       0.000   0.777            0.404  102 (1.5%)
lane 1 output chain          430     0.273      0.234    0.000       0.000   0.507            0.199    1 (0.2%)
lane 2 input                 418     0.260      0.016    0.000       0.000   0.277            0.229    0 (0.0%)
lane 2 remap and lookup     1558     3.839      0.153    0.129       1.200   5.321            0.514    9 (0.6%)
lane 2 vertex pipeline       720     0.549      0.041    0.000       0.000   0.590            0.496    2 (0.3%)
lane 2 staging              1571     4.471      0.141    0.388       6.000  11.001            0.072   69 (4.4%)
lane 2 slot queue            335     0.139      0.027    0.000       0.000   0.166            0.129    2 (0.6%)
lane 2 packer               6736     0.606      0.223    0.004       0.000   0.833            0.419   96 (1.4%)
lane 2 output chain          426     0.248      0.118    0.000       0.000   0.367            0.199    1 (0.2%)
lane 3 input                 400     0.258      0.019    0.000       0.000   0.278            0.229    1 (0.2%)
lane 3 remap and lookup     1565     3.862      0.174    0.129       1.200   5.366            0.514    4 (0.3%)
lane 3 vertex pipeline       703     0.552      0.043    0.000       0.000   0.595            0.496    0 (0.0%)
lane 3 staging              1555     4.670      0.119    0.388       6.000  11.176            0.075   55 (3.5%)
lane 3 slot queue            337     0.137      0.018    0.000       0.000   0.155            0.129    2 (0.6%)
lane 3 packer               6749     0.615      0.250    0.004       0.000   0.869            0.416   92 (1.4%)
lane 3 output chain          268     0.209      0.028    0.000       0.000   0.237            0.199    1 (0.4%)
writer                      6051     0.921      0.230    0.003       0.000   1.154            0.731  116 (1.9%)
output FIFO                  260     7.735      0.161    0.258       4.000  12.153            0.000    0 (0.0%)
registers and reset         1399     0.219      0.031    0.001       0.000   0.250            0.206   40 (2.9%)
clock tree and gates        2206     4.715      4.151    0.006       0.000   8.872            0.000    0 (0.0%)
spares and unattributed     1816     0.000      0.000    0.000       0.000   0.000            0.000    0 (0.0%)
fill, tap and edge cells  418855     0.000      0.000    0.000       0.000   0.000            0.000           -
total                     477366    53.713      7.591    2.354      32.800  96.458            9.151  831 (1.4%)
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========

Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has fewer than three such) and scaled by each flop's clock activity. SLVT cells counts the unit's cells of the SLVT flavour and their share of the unit's cells, fill, tap and edge cells aside.

===================================  =====  ==========
Repair cells (inside the unit rows)  Cells  Total (mW)
===================================  =====  ==========
hold buffers                          1193       0.069
rebuffers                             3480       1.258
slew and port buffers                  108       0.012
restructured logic                     261       0.043
===================================  =====  ==========

Flop census
-----------

=====================================  =====  ==============  =========  ============  ==========  ===============  =============
Flops                                  Count  Gates or banks  Mean duty  Highest duty  Power (mW)  Clock pins (mW)  Per flop (uW)
=====================================  =====  ==============  =========  ============  ==========  ===============  =============
gated by flat-named gates               4861             178      0.258         0.968       1.004            0.648          0.207
gated by u_lane.u_packer.u_clock_gate   2192               4      0.344         0.360       1.333            1.112          0.608
gated by u_lane.u_stage.u_bounds_gate    384               4      0.237         0.261       0.136            0.134          0.353
gated by u_lane.u_stage.u_counts_gate     60               4      0.010         0.011       0.003            0.001          0.054
gated by u_lane.u_stage.u_packed_gate    956               4      0.010         0.011       0.021            0.015          0.022
gated by u_writer.u_wdata.u_data_gate    129               1      0.688         0.688       0.200            0.130          1.553
clk, enable, bank of 1                   182             182      0.202         0.994       0.260            0.267          1.428
clk, enable, bank of 2 to 3               43              18      0.205         0.968       0.066            0.063          1.524
clk, enable, bank of 4 to 7               78              13      0.488         0.935       0.130            0.114          1.666
clk, enable, bank of 8 to 15             320              39      0.162         0.825       0.495            0.469          1.547
clk, enable, bank of 16 to 31             17               1      0.599         0.599       0.031            0.025          1.805
clk, enable, bank of 32 to 63             62               1      0.004         0.004       0.092            0.091          1.484
clk, enable, bank of 64 or more          345               3      0.010         0.011       0.488            0.505          1.416
clk, enable not traced                   417              46                                0.606            0.611          1.454
clk, load every cycle                   3378                                                5.862            4.954          1.735
pclk, enable                              76                                                0.009            0.009          0.122
pclk, load every cycle                    21                                                0.003            0.003          0.123
spares, clock tied off                   228                                                0.000            0.000          0.000
=====================================  =====  ==============  =========  ============  ==========  ===============  =============

A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D cone that sees the flop's own output. Its duty is the share of the workload that this net spends at its load value, which must be at least the rate at which the flop changes. Flops whose enable could not be traced are counted in banks by register name, and their duty is not measured. For gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over gates or banks.

=============  =====  =====  ==========  =============
Generic kind   Flops  Gated  Power (mW)  Per flop (uW)
=============  =====  =====  ==========  =============
$_DFFE_PP_      6325   5915       2.291          0.362
$_DFF_P_        4077   1020       5.370          1.317
$_DFF_PN1_         4      0       0.003          0.817
$_SDFFE_PP0P_   2755   1631       2.544          0.924
$_SDFFE_PP1P_      6      0       0.005          0.766
$_SDFF_PP0_      345     16       0.513          1.488
$_SDFF_PP1_        9      0       0.012          1.380
=============  =====  =====  ==========  =============

Clock gates and bank width
--------------------------

============================  =================  =====  ==============  ===========  ==============  =====================
Clock gate                    Cell               Gates  Flops per gate  Enable duty  Own power (uW)  Output switching (uW)
============================  =================  =====  ==============  ===========  ==============  =====================
flat-named gates              ICGx1_ASAP7_75t_R    178          27.309        0.258           0.362                  0.074
u_lane.u_packer.u_clock_gate  ICGx1_ASAP7_75t_R      4             548        0.344           0.870                  0.279
u_lane.u_stage.u_bounds_gate  ICGx1_ASAP7_75t_R      4              96        0.237           0.979                  0.214
u_lane.u_stage.u_counts_gate  ICGx1_ASAP7_75t_R      4              15        0.010           0.437                  0.006
u_lane.u_stage.u_packed_gate  ICGx1_ASAP7_75t_R      4             239        0.010           0.433                  0.008
u_writer.u_wdata.u_data_gate  ICGx1_ASAP7_75t_R      1             129        0.688           1.144                  0.445
============================  =================  =====  ==============  ===========  ==============  =====================

A gate's own power is its internal and leakage power, which over these gates fits 0.334 uW plus 0.230 uW times the enable duty. Its output switching is left out, because without the gate a tree buffer drives the same net. The clock pin of an ungated SDFHx1_ASAP7_75t_R on clk costs 1.465 uW, which a gate saves in every cycle its enable is low. An enable bank already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it makes redundant are not counted as a saving. The smallest bank worth a gate is own power / (clock pin power x (1 - duty)).

============================  ===============  ====================  =============
Enable duty                   Gate power (uW)  Saving per flop (uW)  Smallest bank
============================  ===============  ====================  =============
0.141 (mean of traced flops)            0.366                 1.259              1
0.250                                   0.391                 1.099              1
0.500                                   0.449                 0.733              1
0.750                                   0.506                 0.366              2
0.900                                   0.541                 0.147              4
============================  ===============  ====================  =============

===================  =====  =====  ===========
Smallest bank gated  Gates  Flops  Saving (mW)
===================  =====  =====  ===========
1                      257   1047        1.220
2                       75    865        1.076
4                       57    822        1.032
8                       44    744        0.979
16                       5    424        0.599
===================  =====  =====  ===========

