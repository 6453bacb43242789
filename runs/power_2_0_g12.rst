.. Written by scripts/power_breakdown.py from the sign-off run rec-g12 and the layout nechako.

Power of rec-g12 on nechako
===========================

Power by class
--------------

=====================  ================  =====================
Class                  report.json (mW)  Sum of instances (mW)
=====================  ================  =====================
total                            95.754                 95.754
internal                         53.404                 53.404
switching                         7.202                  7.202
leakage                           2.348                  2.348
clock tree and gates              6.068                  6.068
sequential                       10.791                 10.791
combinational                     3.901                  3.901
macro                            74.994                 74.994
macro, estimated load                                   32.800
macro, Liberty                                          42.194
=====================  ================  =====================

Every class matches report.json within 0.001 mW. The estimated macro load is 14 x 2 mW (fakeregfile_128x64) and 4 x 1.2 mW (fakeregfile_64x64), 32.800 mW in all, and is added to the total and the macro class only. Internal, switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, and combinational the rest.

Power by unit
-------------

========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
Unit                      Cells   Internal  Switching  Leakage  Macro load  Total   Flop clock pins  SLVT cells
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
lane 0 input                 438     0.262      0.024    0.000       0.000   0.286            0.226    0 (0.0%)
lane 0 remap and lookup     1566     3.966      0.169    0.129       1.200   5.465            0.510    2 (0.1%)
lane 0 vertex pipeline       789     0.558      0.051    0.000       0.000   0.609            0.492    0 (0.0%)
lane 0 staging              1659     4.327      0.131    0.388       6.000  10.846            0.069   42 (2.5%)
lane 0 slot queue            378     0.140      0.046    0.000       0.000   0.185            0.128    1 (0.3%)
lane 0 packer               6723     0.606      0.210    0.003       0.000   0.820            0.428   83 (1.2%)
lane 0 output chain          386     0.284      0.221    0.000       0.000   0.504            0.197    0 (0.0%)
lane 1 input                 546     0.262      0.019    0.000       0.000   0.281            0.226    2 (0.4%)
lane 1 remap and lookup     1693     3.922      0.156    0.129       1.200   5.408            0.510    2 (0.1%)
lane 1 vertex pipeline       705     0.549      0.041    0.000       0.000   0.590            0.492    0 (0.0%)
lane 1 staging              1610     4.415      0.133    0.388       6.000  10.936            0.071   30 (1.9%)
lane 1 slot queue            353     0.139      0.037    0.000       0.000   0.176            0.128    2 (0.6%)
lane 1 packer               6655     0.605      0.208    0.003       0.000   0.816            0.424   81 (1.2%)
lane 1 output chain          432     0.274      0.239    0.000       0.000   0.512            0.198    1 (0.2%)
lane 2 input                 415     0.261      0.019    0.000       0.000   0.280            0.226    0 (0.0%)
lane 2 remap and lookup     1546     4.041      0.173    0.129       1.200   5.543            0.510    6 (0.4%)
lane 2 vertex pipeline       729     0.552      0.041    0.000       0.000   0.593            0.492    0 (0.0%)
lane 2 staging              1708     4.747      0.153    0.388       6.000  11.288            0.074   35 (2.0%)
lane 2 slot queue            347     0.138      0.029    0.000       0.000   0.167            0.128    1 (0.3%)
lane 2 packer               6746     0.637      0.236    0.003       0.000   0.875            0.440   68 (1.0%)
lane 2 output chain          352     0.243      0.126    0.000       0.000   0.369            0.198    1 (0.3%)
lane 3 input                 387     0.259      0.018    0.000       0.000   0.277            0.226    0 (0.0%)
lane 3 remap and lookup     1645     4.064      0.166    0.129       1.200   5.558            0.510    0 (0.0%)
lane 3 vertex pipeline       705     0.551      0.044    0.000       0.000   0.596            0.493    3 (0.4%)
lane 3 staging              1579     4.948      0.137    0.388       6.000  11.473            0.077   16 (1.0%)
lane 3 slot queue            331     0.136      0.016    0.000       0.000   0.152            0.128    1 (0.3%)
lane 3 packer               6711     0.647      0.255    0.004       0.000   0.906            0.440   94 (1.4%)
lane 3 output chain          320     0.206      0.026    0.000       0.000   0.232            0.198    0 (0.0%)
writer                      6178     0.924      0.252    0.003       0.000   1.178            0.730   83 (1.3%)
output FIFO                  261     8.094      0.164    0.258       4.000  12.517            0.000    0 (0.0%)
registers and reset         1413     0.215      0.032    0.000       0.000   0.247            0.205   27 (1.9%)
clock tree and gates        1319     2.434      3.630    0.004       0.000   6.068            0.000    0 (0.0%)
spares and unattributed     1815     0.000      0.000    0.000       0.000   0.000            0.000    0 (0.0%)
fill, tap and edge cells  421152     0.000      0.000    0.000       0.000   0.000            0.000           -
total                     479592    53.404      7.202    2.348      32.800  95.754            9.173  581 (1.0%)
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========

Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has fewer than three such) and scaled by each flop's clock activity. SLVT cells counts the unit's cells of the SLVT flavour and their share of the unit's cells, fill, tap and edge cells aside.

===================================  =====  ==========
Repair cells (inside the unit rows)  Cells  Total (mW)
===================================  =====  ==========
hold buffers                          1608       0.083
rebuffers                             3619       1.356
slew and port buffers                  110       0.010
restructured logic                     825       0.086
===================================  =====  ==========

Flop census
-----------

=====================================  =====  ==============  =========  ============  ==========  ===============  =============
Flops                                  Count  Gates or banks  Mean duty  Highest duty  Power (mW)  Clock pins (mW)  Per flop (uW)
=====================================  =====  ==============  =========  ============  ==========  ===============  =============
gated by flat-named gates               4860             178      0.255         0.966       1.047            0.674          0.215
gated by u_lane.u_packer.u_clock_gate   2192               4      0.361         0.367       1.389            1.159          0.634
gated by u_lane.u_stage.u_bounds_gate    384               4      0.250         0.277       0.143            0.140          0.372
gated by u_lane.u_stage.u_counts_gate     60               4      0.011         0.011       0.003            0.001          0.057
gated by u_lane.u_stage.u_packed_gate    956               4      0.011         0.011       0.022            0.015          0.023
gated by u_writer.u_wdata.u_data_gate    129               1      0.716         0.716       0.213            0.134          1.648
clk, enable, bank of 1                   207             207      0.162         0.993       0.291            0.301          1.407
clk, enable, bank of 2 to 3               40              17      0.211         0.967       0.060            0.058          1.503
clk, enable, bank of 4 to 7               78              13      0.496         0.934       0.128            0.113          1.641
clk, enable, bank of 8 to 15             313              38      0.174         0.833       0.482            0.455          1.539
clk, enable, bank of 16 to 31             76               3      0.214         0.626       0.113            0.110          1.491
clk, enable, bank of 32 to 63            104               2      0.004         0.004       0.151            0.151          1.451
clk, enable, bank of 64 or more          204               2      0.011         0.011       0.285            0.296          1.395
clk, enable not traced                   442              46                                0.636            0.642          1.438
clk, load every cycle                   3378                                                5.817            4.912          1.722
pclk, enable                              76                                                0.009            0.009          0.123
pclk, load every cycle                    21                                                0.003            0.003          0.123
spares, clock tied off                   228                                                0.000            0.000          0.000
=====================================  =====  ==============  =========  ============  ==========  ===============  =============

A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D cone that sees the flop's own output. Its duty is the share of the workload that this net spends at its load value, which must be at least the rate at which the flop changes. Flops whose enable could not be traced are counted in banks by register name, and their duty is not measured. For gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over gates or banks.

=============  =====  =====  ==========  =============
Generic kind   Flops  Gated  Power (mW)  Per flop (uW)
=============  =====  =====  ==========  =============
$_DFFE_PP_      6325   5915       2.357          0.373
$_DFF_P_        4077   1020       5.339          1.310
$_DFF_PN1_         4      0       0.003          0.813
$_SDFFE_PP0P_   2754   1630       2.574          0.934
$_SDFFE_PP1P_      6      0       0.005          0.755
$_SDFF_PP0_      345     16       0.501          1.452
$_SDFF_PP1_        9      0       0.012          1.376
=============  =====  =====  ==========  =============

Clock gates and bank width
--------------------------

============================  =================  =====  ==============  ===========  ==============  =====================
Clock gate                    Cell               Gates  Flops per gate  Enable duty  Own power (uW)  Output switching (uW)
============================  =================  =====  ==============  ===========  ==============  =====================
flat-named gates              ICGx1_ASAP7_75t_R    178         27.3034        0.255           0.373                  0.075
u_lane.u_packer.u_clock_gate  ICGx1_ASAP7_75t_R      4             548        0.361           0.885                  0.234
u_lane.u_stage.u_bounds_gate  ICGx1_ASAP7_75t_R      4              96        0.250           1.009                  0.188
u_lane.u_stage.u_counts_gate  ICGx1_ASAP7_75t_R      4              15        0.011           0.432                  0.005
u_lane.u_stage.u_packed_gate  ICGx1_ASAP7_75t_R      4             239        0.011           0.431                  0.007
u_writer.u_wdata.u_data_gate  ICGx1_ASAP7_75t_R      1             129        0.716           1.154                  0.482
============================  =================  =====  ==============  ===========  ==============  =====================

A gate's own power is its internal and leakage power, which over these gates fits 0.340 uW plus 0.253 uW times the enable duty. Its output switching is left out, because without the gate a tree buffer drives the same net. The clock pin of an ungated SDFHx1_ASAP7_75t_R on clk costs 1.452 uW, which a gate saves in every cycle its enable is low. An enable bank already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it makes redundant are not counted as a saving. The smallest bank worth a gate is own power / (clock pin power x (1 - duty)).

============================  ===============  ====================  =============
Enable duty                   Gate power (uW)  Saving per flop (uW)  Smallest bank
============================  ===============  ====================  =============
0.144 (mean of traced flops)            0.377                 1.242              1
0.250                                   0.403                 1.089              1
0.500                                   0.467                 0.726              1
0.750                                   0.530                 0.363              2
0.900                                   0.568                 0.145              4
============================  ===============  ====================  =============

===================  =====  =====  ===========
Smallest bank gated  Gates  Flops  Saving (mW)
===================  =====  =====  ===========
1                      282   1022        1.161
2                       75    815        0.988
4                       58    775        0.948
8                       45    697        0.897
16                       7    384        0.534
===================  =====  =====  ===========

