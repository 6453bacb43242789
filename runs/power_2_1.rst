.. Written by scripts/power_breakdown.py from the sign-off run rec-a and the layout nechako.

Power of rec-a on nechako
=========================

Power by class
--------------

=====================  ================  =====================
Class                  report.json (mW)  Sum of instances (mW)
=====================  ================  =====================
total                            91.659                 91.659
internal                         49.519                 49.519
switching                         6.986                  6.986
leakage                           2.354                  2.354
clock tree and gates              8.142                  8.142
sequential                        9.867                  9.867
combinational                     3.436                  3.436
macro                            70.214                 70.214
macro, estimated load                                   32.800
macro, Liberty                                          37.414
=====================  ================  =====================

Every class matches report.json within 0.001 mW. The estimated macro load is 14 x 2 mW (fakeregfile_128x64) and 4 x 1.2 mW (fakeregfile_64x64), 32.800 mW in all, and is added to the total and the macro class only. Internal, switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, and combinational the rest.

Power by unit
-------------

========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
Unit                      Cells   Internal  Switching  Leakage  Macro load  Total   Flop clock pins  SLVT cells
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
lane 0 input                 398     0.242      0.018    0.000       0.000   0.260            0.209    0 (0.0%)
lane 0 remap and lookup     1551     3.630      0.162    0.129       1.200   5.121            0.471    8 (0.5%)
lane 0 vertex pipeline       699     0.518      0.053    0.000       0.000   0.571            0.455    0 (0.0%)
lane 0 staging              1546     3.910      0.128    0.388       6.000  10.426            0.062   64 (4.1%)
lane 0 slot queue            367     0.130      0.043    0.000       0.000   0.173            0.118    5 (1.4%)
lane 0 packer               6727     0.555      0.193    0.004       0.000   0.752            0.390  107 (1.6%)
lane 0 output chain          362     0.259      0.188    0.000       0.000   0.447            0.183    0 (0.0%)
lane 1 input                 552     0.242      0.017    0.000       0.000   0.259            0.209    0 (0.0%)
lane 1 remap and lookup     1595     3.435      0.153    0.129       1.200   4.917            0.471    5 (0.3%)
lane 1 vertex pipeline       709     0.502      0.043    0.000       0.000   0.545            0.454    1 (0.1%)
lane 1 staging              1555     3.843      0.091    0.388       6.000  10.322            0.063   46 (3.0%)
lane 1 slot queue            346     0.128      0.033    0.000       0.000   0.161            0.118    2 (0.6%)
lane 1 packer               6601     0.531      0.182    0.004       0.000   0.717            0.372  102 (1.5%)
lane 1 output chain          430     0.251      0.216    0.000       0.000   0.467            0.183    1 (0.2%)
lane 2 input                 418     0.239      0.015    0.000       0.000   0.254            0.209    0 (0.0%)
lane 2 remap and lookup     1558     3.541      0.141    0.129       1.200   5.012            0.471    9 (0.6%)
lane 2 vertex pipeline       720     0.503      0.038    0.000       0.000   0.541            0.455    2 (0.3%)
lane 2 staging              1571     4.128      0.130    0.388       6.000  10.647            0.066   69 (4.4%)
lane 2 slot queue            335     0.127      0.025    0.000       0.000   0.153            0.118    2 (0.6%)
lane 2 packer               6736     0.559      0.206    0.004       0.000   0.769            0.386   96 (1.4%)
lane 2 output chain          426     0.228      0.109    0.000       0.000   0.337            0.183    1 (0.2%)
lane 3 input                 400     0.237      0.018    0.000       0.000   0.255            0.209    1 (0.2%)
lane 3 remap and lookup     1565     3.563      0.161    0.129       1.200   5.053            0.471    4 (0.3%)
lane 3 vertex pipeline       703     0.507      0.039    0.000       0.000   0.546            0.454    0 (0.0%)
lane 3 staging              1555     4.312      0.109    0.388       6.000  10.809            0.068   55 (3.5%)
lane 3 slot queue            337     0.125      0.017    0.000       0.000   0.142            0.118    2 (0.6%)
lane 3 packer               6749     0.568      0.231    0.004       0.000   0.802            0.384   92 (1.4%)
lane 3 output chain          268     0.192      0.026    0.000       0.000   0.218            0.183    1 (0.4%)
writer                      6051     0.846      0.212    0.003       0.000   1.062            0.671  116 (1.9%)
output FIFO                  260     7.142      0.148    0.258       4.000  11.548            0.000    0 (0.0%)
registers and reset         1399     0.202      0.029    0.001       0.000   0.231            0.190   40 (2.9%)
clock tree and gates        2206     4.326      3.810    0.006       0.000   8.142            0.000    0 (0.0%)
spares and unattributed     1816     0.000      0.000    0.000       0.000   0.000            0.000    0 (0.0%)
fill, tap and edge cells  418855     0.000      0.000    0.000       0.000   0.000            0.000           -
total                     477366    49.519      6.986    2.354      32.800  91.659            8.397  831 (1.4%)
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========

Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has fewer than three such) and scaled by each flop's clock activity. SLVT cells counts the unit's cells of the SLVT flavour and their share of the unit's cells, fill, tap and edge cells aside.

===================================  =====  ==========
Repair cells (inside the unit rows)  Cells  Total (mW)
===================================  =====  ==========
hold buffers                          1193       0.064
rebuffers                             3480       1.162
slew and port buffers                  108       0.011
restructured logic                     261       0.040
===================================  =====  ==========

Flop census
-----------

=====================================  =====  ==============  =========  ============  ==========  ===============  =============
Flops                                  Count  Gates or banks  Mean duty  Highest duty  Power (mW)  Clock pins (mW)  Per flop (uW)
=====================================  =====  ==============  =========  ============  ==========  ===============  =============
gated by flat-named gates               4861             178      0.258         0.968       0.926            0.597          0.190
gated by u_lane.u_packer.u_clock_gate   2192               4      0.346         0.362       1.229            1.025          0.561
gated by u_lane.u_stage.u_bounds_gate    384               4      0.239         0.262       0.125            0.123          0.325
gated by u_lane.u_stage.u_counts_gate     60               4      0.010         0.010       0.003            0.001          0.049
gated by u_lane.u_stage.u_packed_gate    956               4      0.010         0.010       0.019            0.013          0.020
gated by u_writer.u_wdata.u_data_gate    129               1      0.692         0.692       0.185            0.120          1.433
clk, enable, bank of 1                   182             182      0.202         0.994       0.238            0.245          1.310
clk, enable, bank of 2 to 3               43              18      0.206         0.968       0.060            0.058          1.397
clk, enable, bank of 4 to 7               78              13      0.489         0.935       0.119            0.105          1.528
clk, enable, bank of 8 to 15             320              39      0.163         0.832       0.454            0.430          1.419
clk, enable, bank of 16 to 31             17               1      0.603         0.603       0.028            0.023          1.657
clk, enable, bank of 32 to 63             62               1      0.004         0.004       0.084            0.083          1.360
clk, enable, bank of 64 or more          345               3      0.010         0.010       0.448            0.463          1.297
clk, enable not traced                   417              46                                0.556            0.560          1.333
clk, load every cycle                   3378                                                5.380            4.540          1.593
pclk, enable                              76                                                0.009            0.009          0.122
pclk, load every cycle                    21                                                0.003            0.003          0.123
spares, clock tied off                   228                                                0.000            0.000          0.000
=====================================  =====  ==============  =========  ============  ==========  ===============  =============

A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D cone that sees the flop's own output. Its duty is the share of the workload that this net spends at its load value, which must be at least the rate at which the flop changes. Flops whose enable could not be traced are counted in banks by register name, and their duty is not measured. For gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over gates or banks.

=============  =====  =====  ==========  =============
Generic kind   Flops  Gated  Power (mW)  Per flop (uW)
=============  =====  =====  ==========  =============
$_DFFE_PP_      6325   5915       2.110          0.334
$_DFF_P_        4077   1020       4.929          1.209
$_DFF_PN1_         4      0       0.003          0.755
$_SDFFE_PP0P_   2755   1631       2.339          0.849
$_SDFFE_PP1P_      6      0       0.004          0.707
$_SDFF_PP0_      345     16       0.471          1.365
$_SDFF_PP1_        9      0       0.011          1.267
=============  =====  =====  ==========  =============

Clock gates and bank width
--------------------------

============================  =================  =====  ==============  ===========  ==============  =====================
Clock gate                    Cell               Gates  Flops per gate  Enable duty  Own power (uW)  Output switching (uW)
============================  =================  =====  ==============  ===========  ==============  =====================
flat-named gates              ICGx1_ASAP7_75t_R    178          27.309        0.258           0.333                  0.068
u_lane.u_packer.u_clock_gate  ICGx1_ASAP7_75t_R      4             548        0.346           0.799                  0.257
u_lane.u_stage.u_bounds_gate  ICGx1_ASAP7_75t_R      4              96        0.239           0.900                  0.198
u_lane.u_stage.u_counts_gate  ICGx1_ASAP7_75t_R      4              15        0.010           0.400                  0.005
u_lane.u_stage.u_packed_gate  ICGx1_ASAP7_75t_R      4             239        0.010           0.396                  0.007
u_writer.u_wdata.u_data_gate  ICGx1_ASAP7_75t_R      1             129        0.692           1.050                  0.411
============================  =================  =====  ==============  ===========  ==============  =====================

A gate's own power is its internal and leakage power, which over these gates fits 0.307 uW plus 0.213 uW times the enable duty. Its output switching is left out, because without the gate a tree buffer drives the same net. The clock pin of an ungated SDFHx1_ASAP7_75t_R on clk costs 1.343 uW, which a gate saves in every cycle its enable is low. An enable bank already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it makes redundant are not counted as a saving. The smallest bank worth a gate is own power / (clock pin power x (1 - duty)).

============================  ===============  ====================  =============
Enable duty                   Gate power (uW)  Saving per flop (uW)  Smallest bank
============================  ===============  ====================  =============
0.141 (mean of traced flops)            0.337                 1.153              1
0.250                                   0.360                 1.007              1
0.500                                   0.413                 0.671              1
0.750                                   0.467                 0.336              2
0.900                                   0.499                 0.134              4
============================  ===============  ====================  =============

===================  =====  =====  ===========
Smallest bank gated  Gates  Flops  Saving (mW)
===================  =====  =====  ===========
1                      257   1047        1.117
2                       75    865        0.985
4                       57    822        0.945
8                       44    744        0.897
16                       5    424        0.549
===================  =====  =====  ===========

