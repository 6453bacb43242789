.. Written by scripts/power_breakdown.py from the sign-off run signoff-full and the layout nechako.

Power of signoff-full on nechako
================================

Power by class
--------------

=====================  ================  =====================
Class                  report.json (mW)  Sum of instances (mW)
=====================  ================  =====================
total                            91.165                 91.165
internal                         49.268                 49.268
switching                         6.752                  6.752
leakage                           2.345                  2.345
clock tree and gates              5.679                  5.679
sequential                        9.950                  9.950
combinational                     3.593                  3.593
macro                            71.943                 71.943
macro, estimated load                                   32.800
macro, Liberty                                          39.143
=====================  ================  =====================

Every class matches report.json within 0.001 mW. The estimated macro load is 14 x 2 mW (fakeregfile_128x64) and 4 x 1.2 mW (fakeregfile_64x64), 32.800 mW in all, and is added to the total and the macro class only. Internal, switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, and combinational the rest.

Power by unit
-------------

========================  ======  ========  =========  =======  ==========  ======  ===============
Unit                      Cells   Internal  Switching  Leakage  Macro load  Total   Flop clock pins
========================  ======  ========  =========  =======  ==========  ======  ===============
lane 0 input                 396     0.241      0.019    0.000       0.000   0.259            0.208
lane 0 remap and lookup     1544     3.658      0.153    0.129       1.200   5.140            0.467
lane 0 vertex pipeline       790     0.513      0.053    0.000       0.000   0.566            0.452
lane 0 staging              1589     3.994      0.121    0.388       6.000  10.503            0.064
lane 0 slot queue            363     0.130      0.058    0.000       0.000   0.189            0.117
lane 0 packer               6760     0.559      0.203    0.003       0.000   0.764            0.394
lane 0 output chain          388     0.260      0.200    0.000       0.000   0.460            0.181
lane 1 input                 388     0.236      0.016    0.000       0.000   0.251            0.208
lane 1 remap and lookup     1575     3.608      0.163    0.129       1.200   5.100            0.467
lane 1 vertex pipeline       721     0.506      0.048    0.000       0.000   0.554            0.451
lane 1 staging              1551     4.073      0.099    0.388       6.000  10.560            0.065
lane 1 slot queue            354     0.128      0.034    0.000       0.000   0.162            0.117
lane 1 packer               6690     0.561      0.202    0.003       0.000   0.765            0.391
lane 1 output chain          380     0.253      0.220    0.000       0.000   0.473            0.182
lane 2 input                 382     0.238      0.017    0.000       0.000   0.256            0.208
lane 2 remap and lookup     1570     3.724      0.179    0.129       1.200   5.232            0.467
lane 2 vertex pipeline       811     0.511      0.045    0.000       0.000   0.556            0.452
lane 2 staging              1615     4.376      0.114    0.388       6.000  10.878            0.068
lane 2 slot queue            334     0.126      0.025    0.000       0.000   0.151            0.117
lane 2 packer               6688     0.585      0.214    0.002       0.000   0.802            0.405
lane 2 output chain          397     0.224      0.121    0.000       0.000   0.345            0.181
lane 3 input                 380     0.238      0.016    0.000       0.000   0.255            0.208
lane 3 remap and lookup     1573     3.756      0.164    0.129       1.200   5.249            0.467
lane 3 vertex pipeline       705     0.506      0.046    0.000       0.000   0.552            0.451
lane 3 staging              1559     4.570      0.121    0.388       6.000  11.079            0.071
lane 3 slot queue            327     0.125      0.012    0.000       0.000   0.137            0.117
lane 3 packer               6701     0.604      0.245    0.003       0.000   0.852            0.404
lane 3 output chain          305     0.189      0.022    0.000       0.000   0.211            0.181
writer                      6057     0.844      0.228    0.002       0.000   1.075            0.671
output FIFO                  259     7.476      0.156    0.258       4.000  11.889            0.000
registers and reset         1392     0.198      0.024    0.000       0.000   0.223            0.189
clock tree and gates        1382     2.258      3.417    0.004       0.000   5.679            0.000
spares and unattributed     1816     0.000      0.000    0.000       0.000   0.000            0.000
fill, tap and edge cells  422699     0.000      0.000    0.000       0.000   0.000            0.000
total                     480441    49.268      6.752    2.345      32.800  91.165            8.419
========================  ======  ========  =========  =======  ==========  ======  ===============

Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has fewer than three such) and scaled by each flop's clock activity.

===================================  =====  ==========
Repair cells (inside the unit rows)  Cells  Total (mW)
===================================  =====  ==========
hold buffers                          1242       0.063
rebuffers                             3358       1.240
slew and port buffers                   95       0.008
restructured logic                     946       0.087
===================================  =====  ==========

Flop census
-----------

=====================================  =====  ==============  =========  ============  ==========  ===============  =============
Flops                                  Count  Gates or banks  Mean duty  Highest duty  Power (mW)  Clock pins (mW)  Per flop (uW)
=====================================  =====  ==============  =========  ============  ==========  ===============  =============
gated by flat-named gates               4860             178      0.255         0.966       0.969            0.620          0.199
gated by u_lane.u_packer.u_clock_gate   2192               4      0.364         0.370       1.279            1.066          0.583
gated by u_lane.u_stage.u_bounds_gate    384               4      0.251         0.278       0.132            0.128          0.344
gated by u_lane.u_stage.u_counts_gate     60               4      0.010         0.011       0.003            0.001          0.052
gated by u_lane.u_stage.u_packed_gate    956               4      0.010         0.011       0.021            0.013          0.022
gated by u_writer.u_wdata.u_data_gate    129               1      0.721         0.721       0.192            0.124          1.486
clk, enable, bank of 1                   192             192      0.173         1.000       0.248            0.256          1.293
clk, enable, bank of 2 to 3               41              17      0.244         0.967       0.057            0.055          1.388
clk, enable, bank of 4 to 7               80              14      0.457         0.933       0.123            0.106          1.535
clk, enable, bank of 8 to 15             301              37      0.180         0.840       0.428            0.401          1.424
clk, enable, bank of 16 to 31             18               1      0.631         0.631       0.030            0.024          1.644
clk, enable, bank of 32 to 63             45               1      0.011         0.011       0.058            0.060          1.291
clk, enable, bank of 64 or more          471               4      0.010         0.011       0.603            0.627          1.280
clk, enable not traced                   316              42                                0.425            0.421          1.344
clk, load every cycle                   3378                                                5.371            4.506          1.590
pclk, enable                              76                                                0.009            0.009          0.123
pclk, load every cycle                    21                                                0.003            0.003          0.123
spares, clock tied off                   228                                                0.000            0.000          0.000
=====================================  =====  ==============  =========  ============  ==========  ===============  =============

A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D cone that sees the flop's own output. Its duty is the share of the workload that this net spends at its load value, which must be at least the rate at which the flop changes. Flops whose enable could not be traced are counted in banks by register name, and their duty is not measured. For gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over gates or banks.

=============  =====  =====  ==========  =============
Generic kind   Flops  Gated  Power (mW)  Per flop (uW)
=============  =====  =====  ==========  =============
$_DFFE_PP_      6325   5915       2.178          0.344
$_DFF_P_        4077   1020       4.931          1.209
$_DFF_PN1_         4      0       0.003          0.751
$_SDFFE_PP0P_   2754   1630       2.361          0.857
$_SDFFE_PP1P_      6      0       0.004          0.696
$_SDFF_PP0_      345     16       0.462          1.340
$_SDFF_PP1_        9      0       0.011          1.263
=============  =====  =====  ==========  =============

Clock gates and bank width
--------------------------

============================  =================  =====  ==============  ===========  ==============  =====================
Clock gate                    Cell               Gates  Flops per gate  Enable duty  Own power (uW)  Output switching (uW)
============================  =================  =====  ==============  ===========  ==============  =====================
flat-named gates              ICGx1_ASAP7_75t_R    178         27.3034        0.255           0.344                  0.067
u_lane.u_packer.u_clock_gate  ICGx1_ASAP7_75t_R      4             548        0.364           0.814                  0.190
u_lane.u_stage.u_bounds_gate  ICGx1_ASAP7_75t_R      4              96        0.251           0.924                  0.135
u_lane.u_stage.u_counts_gate  ICGx1_ASAP7_75t_R      4              15        0.010           0.396                  0.006
u_lane.u_stage.u_packed_gate  ICGx1_ASAP7_75t_R      4             239        0.010           0.394                  0.006
u_writer.u_wdata.u_data_gate  ICGx1_ASAP7_75t_R      1             129        0.721           1.059                  0.438
============================  =================  =====  ==============  ===========  ==============  =====================

A gate's own power is its internal and leakage power, which over these gates fits 0.312 uW plus 0.235 uW times the enable duty. Its output switching is left out, because without the gate a tree buffer drives the same net. The clock pin of an ungated SDFHx1_ASAP7_75t_R on clk costs 1.331 uW, which a gate saves in every cycle its enable is low. An enable bank already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it makes redundant are not counted as a saving. The smallest bank worth a gate is own power / (clock pin power x (1 - duty)).

============================  ===============  ====================  =============
Enable duty                   Gate power (uW)  Saving per flop (uW)  Smallest bank
============================  ===============  ====================  =============
0.130 (mean of traced flops)            0.343                 1.157              1
0.250                                   0.371                 0.998              1
0.500                                   0.430                 0.665              1
0.750                                   0.488                 0.333              2
0.900                                   0.524                 0.133              4
============================  ===============  ====================  =============

===================  =====  =====  ===========
Smallest bank gated  Gates  Flops  Saving (mW)
===================  =====  =====  ===========
1                      266   1148        1.233
2                       74    956        1.090
4                       57    915        1.053
8                       43    835        1.002
16                       6    534        0.686
===================  =====  =====  ===========

