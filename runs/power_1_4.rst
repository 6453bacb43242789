.. Written by scripts/power_breakdown.py from the sign-off run signoff-record and the layout nechako_1_4.

Power of signoff-record on nechako_1_4
======================================

Power by class
--------------

=====================  ================  =====================
Class                  report.json (mW)  Sum of instances (mW)
=====================  ================  =====================
total                            94.314                 94.314
internal                         51.708                 51.708
switching                         7.459                  7.459
leakage                           2.346                  2.346
clock tree and gates              6.016                  6.016
sequential                       12.410                 12.410
combinational                     3.939                  3.939
macro                            71.949                 71.949
macro, estimated load                                   32.800
macro, Liberty                                          39.149
=====================  ================  =====================

Every class matches report.json within 0.001 mW. The estimated macro load is 14 x 2 mW (fakeregfile_128x64) and 4 x 1.2 mW (fakeregfile_64x64), 32.800 mW in all, and is added to the total and the macro class only. Internal, switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, and combinational the rest.

Power by unit
-------------

========================  ======  ========  =========  =======  ==========  ======  ===============
Unit                      Cells   Internal  Switching  Leakage  Macro load  Total   Flop clock pins
========================  ======  ========  =========  =======  ==========  ======  ===============
lane 0 input                 529     0.243      0.021    0.000       0.000   0.264            0.208
lane 0 remap and lookup     1579     3.669      0.155    0.129       1.200   5.153            0.467
lane 0 vertex pipeline       724     0.509      0.054    0.000       0.000   0.563            0.451
lane 0 staging              1718     4.015      0.128    0.388       6.000  10.531            0.093
lane 0 slot queue            379     0.130      0.053    0.000       0.000   0.183            0.117
lane 0 packer               7691     0.778      0.241    0.003       0.000   1.022            0.620
lane 0 output chain          360     0.260      0.181    0.000       0.000   0.441            0.181
lane 1 input                 445     0.238      0.017    0.000       0.000   0.254            0.208
lane 1 remap and lookup     1603     3.611      0.156    0.129       1.200   5.096            0.467
lane 1 vertex pipeline       792     0.507      0.050    0.000       0.000   0.558            0.451
lane 1 staging              1694     4.095      0.101    0.388       6.000  10.585            0.096
lane 1 slot queue            365     0.128      0.035    0.000       0.000   0.164            0.117
lane 1 packer               7700     0.773      0.247    0.003       0.000   1.024            0.606
lane 1 output chain          405     0.258      0.225    0.000       0.000   0.483            0.181
lane 2 input                 423     0.239      0.020    0.000       0.000   0.259            0.208
lane 2 remap and lookup     1565     3.725      0.167    0.129       1.200   5.221            0.467
lane 2 vertex pipeline       807     0.509      0.047    0.000       0.000   0.557            0.451
lane 2 staging              1668     4.397      0.126    0.388       6.000  10.911            0.103
lane 2 slot queue            360     0.127      0.027    0.000       0.000   0.154            0.117
lane 2 packer               7793     0.794      0.268    0.003       0.000   1.065            0.617
lane 2 output chain          363     0.223      0.121    0.000       0.000   0.344            0.181
lane 3 input                 424     0.237      0.018    0.000       0.000   0.255            0.208
lane 3 remap and lookup     1572     3.751      0.151    0.129       1.200   5.232            0.467
lane 3 vertex pipeline       738     0.506      0.047    0.000       0.000   0.553            0.451
lane 3 staging              1725     4.601      0.141    0.388       6.000  11.131            0.108
lane 3 slot queue            332     0.126      0.015    0.000       0.000   0.141            0.117
lane 3 packer               7889     0.787      0.299    0.003       0.000   1.089            0.597
lane 3 output chain          200     0.188      0.023    0.000       0.000   0.210            0.181
writer                      8024     2.365      0.232    0.003       0.000   2.600            2.275
output FIFO                  263     7.476      0.160    0.258       4.000  11.894            0.000
registers and reset         1571     0.337      0.025    0.000       0.000   0.362            0.327
clock tree and gates         664     2.106      3.907    0.003       0.000   6.016            0.000
spares and unattributed     1818     0.000      0.000    0.000       0.000   0.000            0.000
fill, tap and edge cells  402039     0.000      0.000    0.000       0.000   0.000            0.000
total                     466222    51.708      7.459    2.346      32.800  94.314           11.137
========================  ======  ========  =========  =======  ==========  ======  ===============

Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has fewer than three such) and scaled by each flop's clock activity.

===================================  =====  ==========
Repair cells (inside the unit rows)  Cells  Total (mW)
===================================  =====  ==========
hold buffers                          1372       0.076
rebuffers                             4067       1.449
slew and port buffers                  110       0.006
restructured logic                    2380       0.144
===================================  =====  ==========

Flop census
-----------

=====================================  =====  ==============  =========  ============  ==========  ===============  =============
Flops                                  Count  Gates or banks  Mean duty  Highest duty  Power (mW)  Clock pins (mW)  Per flop (uW)
=====================================  =====  ==============  =========  ============  ==========  ===============  =============
gated by u_lane.u_packer.u_clock_gate   5028               4      0.364         0.370       2.801            2.440          0.557
gated by u_lane.u_stage.u_bounds_gate    896               4      0.251         0.278       0.307            0.300          0.342
gated by u_lane.u_stage.u_counts_gate     60               4      0.010         0.011       0.003            0.001          0.052
gated by u_lane.u_stage.u_packed_gate    956               4      0.010         0.011       0.020            0.013          0.021
gated by u_writer.u_wdata.u_data_gate    387               1      0.721         0.721       0.437            0.371          1.130
clk, enable, bank of 1                   283             283      0.140         0.994       0.367            0.377          1.297
clk, enable, bank of 2 to 3               52              21      0.326         0.967       0.076            0.069          1.465
clk, enable, bank of 4 to 7               94              16      0.368         0.933       0.138            0.125          1.465
clk, enable, bank of 8 to 15             314              38      0.177         0.840       0.454            0.418          1.445
clk, enable, bank of 16 to 31            185               8      0.092         0.631       0.250            0.246          1.351
clk, enable, bank of 32 to 63            307               7      0.139         0.954       0.409            0.409          1.332
clk, enable, bank of 64 or more          950               8      0.006         0.017       1.225            1.264          1.289
clk, enable not traced                   434              48                                0.559            0.578          1.289
clk, load every cycle                   3378                                                5.340            4.501          1.581
pclk, enable                             175                                                0.021            0.021          0.121
pclk, load every cycle                    21                                                0.003            0.003          0.122
spares, clock tied off                   228                                                0.000            0.000          0.000
=====================================  =====  ==============  =========  ============  ==========  ===============  =============

A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D cone that sees the flop's own output. Its duty is the share of the workload that this net spends at its load value, which must be at least the rate at which the flop changes. Flops whose enable could not be traced are counted in banks by register name, and their duty is not measured. For gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over gates or banks.

=============  =====  =====  ==========  =============
Generic kind   Flops  Gated  Power (mW)  Per flop (uW)
=============  =====  =====  ==========  =============
$_DFFE_PP_      6325   4910       4.432          0.701
$_DFF_P_        4077   1020       4.899          1.202
$_DFF_PN1_         4      0       0.003          0.749
$_SDFFE_PP0P_   2754   1381       2.598          0.943
$_SDFFE_PP1P_      6      0       0.004          0.697
$_SDFF_PP0_      345     16       0.463          1.342
$_SDFF_PP1_        9      0       0.011          1.263
=============  =====  =====  ==========  =============

Clock gates and bank width
--------------------------

============================  =================  =====  ==============  ===========  ==============  =====================
Clock gate                    Cell               Gates  Flops per gate  Enable duty  Own power (uW)  Output switching (uW)
============================  =================  =====  ==============  ===========  ==============  =====================
u_lane.u_packer.u_clock_gate  ICGx1_ASAP7_75t_R      4            1257        0.364           0.816                  0.407
u_lane.u_stage.u_bounds_gate  ICGx1_ASAP7_75t_R      4             224        0.251           0.926                  0.173
u_lane.u_stage.u_counts_gate  ICGx1_ASAP7_75t_R      4              15        0.010           0.395                  0.008
u_lane.u_stage.u_packed_gate  ICGx1_ASAP7_75t_R      4             239        0.010           0.396                  0.013
u_writer.u_wdata.u_data_gate  ICGx1_ASAP7_75t_R      1             387        0.721           1.063                  0.955
============================  =================  =====  ==============  ===========  ==============  =====================

A gate's own power is its internal and leakage power, which over these gates fits 0.440 uW plus 1.139 uW times the enable duty. Its output switching is left out, because without the gate a tree buffer drives the same net. The clock pin of an ungated SDFHx1_ASAP7_75t_R on clk costs 1.331 uW, which a gate saves in every cycle its enable is low. An enable bank already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it makes redundant are not counted as a saving. The smallest bank worth a gate is own power / (clock pin power x (1 - duty)).

============================  ===============  ====================  =============
Enable duty                   Gate power (uW)  Saving per flop (uW)  Smallest bank
============================  ===============  ====================  =============
0.090 (mean of traced flops)            0.542                 1.211              1
0.250                                   0.725                 0.998              1
0.500                                   1.010                 0.665              2
0.750                                   1.294                 0.333              4
0.900                                   1.465                 0.133             12
============================  ===============  ====================  =============

===================  =====  =====  ===========
Smallest bank gated  Gates  Flops  Saving (mW)
===================  =====  =====  ===========
1                      381   2185        2.409
2                       98   1902        2.255
4                       77   1850        2.223
8                       61   1756        2.158
16                      23   1442        1.837
===================  =====  =====  ===========

