.. Written by scripts/power_breakdown.py from the sign-off run rec-a and the layout nechako.

Power of rec-a on nechako
=========================

Power by class
--------------

=====================  ================  =====================
Class                  report.json (mW)  Sum of instances (mW)
=====================  ================  =====================
total                            91.039                 91.039
internal                         49.260                 49.260
switching                         6.632                  6.632
leakage                           2.348                  2.348
clock tree and gates              5.573                  5.573
sequential                        9.916                  9.916
combinational                     3.604                  3.604
macro                            71.947                 71.947
macro, estimated load                                   32.800
macro, Liberty                                          39.147
=====================  ================  =====================

Every class matches report.json within 0.001 mW. The estimated macro load is 14 x 2 mW (fakeregfile_128x64) and 4 x 1.2 mW (fakeregfile_64x64), 32.800 mW in all, and is added to the total and the macro class only. Internal, switching and leakage are plain sums of the instances' Liberty power. Clock is the clock group of clocks.log (tree buffers and clock gates), sequential its sequential group less the macros, and combinational the rest.

Power by unit
-------------

========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
Unit                      Cells   Internal  Switching  Leakage  Macro load  Total   Flop clock pins  SLVT cells
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========
lane 0 input                 438     0.241      0.022    0.000       0.000   0.263            0.208    0 (0.0%)
lane 0 remap and lookup     1566     3.660      0.157    0.129       1.200   5.145            0.467    2 (0.1%)
lane 0 vertex pipeline       789     0.512      0.047    0.000       0.000   0.559            0.451    0 (0.0%)
lane 0 staging              1659     3.996      0.121    0.388       6.000  10.505            0.063   42 (2.5%)
lane 0 slot queue            378     0.128      0.042    0.000       0.000   0.170            0.117    1 (0.3%)
lane 0 packer               6723     0.559      0.194    0.003       0.000   0.757            0.394   83 (1.2%)
lane 0 output chain          386     0.261      0.204    0.000       0.000   0.464            0.181    0 (0.0%)
lane 1 input                 546     0.240      0.017    0.000       0.000   0.258            0.208    2 (0.4%)
lane 1 remap and lookup     1693     3.619      0.145    0.129       1.200   5.093            0.467    2 (0.1%)
lane 1 vertex pipeline       705     0.504      0.038    0.000       0.000   0.542            0.451    0 (0.0%)
lane 1 staging              1610     4.077      0.123    0.388       6.000  10.588            0.065   30 (1.9%)
lane 1 slot queue            353     0.127      0.034    0.000       0.000   0.161            0.117    2 (0.6%)
lane 1 packer               6655     0.558      0.192    0.003       0.000   0.754            0.391   81 (1.2%)
lane 1 output chain          432     0.251      0.220    0.000       0.000   0.472            0.181    1 (0.2%)
lane 2 input                 415     0.240      0.018    0.000       0.000   0.257            0.208    0 (0.0%)
lane 2 remap and lookup     1546     3.729      0.160    0.129       1.200   5.218            0.467    6 (0.4%)
lane 2 vertex pipeline       729     0.507      0.038    0.000       0.000   0.544            0.451    0 (0.0%)
lane 2 staging              1708     4.384      0.141    0.388       6.000  10.913            0.068   35 (2.0%)
lane 2 slot queue            347     0.126      0.027    0.000       0.000   0.153            0.117    1 (0.3%)
lane 2 packer               6746     0.587      0.218    0.003       0.000   0.808            0.406   68 (1.0%)
lane 2 output chain          352     0.223      0.117    0.000       0.000   0.339            0.181    1 (0.3%)
lane 3 input                 387     0.238      0.016    0.000       0.000   0.254            0.208    0 (0.0%)
lane 3 remap and lookup     1645     3.750      0.153    0.129       1.200   5.232            0.467    0 (0.0%)
lane 3 vertex pipeline       705     0.506      0.041    0.000       0.000   0.547            0.451    3 (0.4%)
lane 3 staging              1579     4.570      0.127    0.388       6.000  11.084            0.071   16 (1.0%)
lane 3 slot queue            331     0.125      0.014    0.000       0.000   0.139            0.117    1 (0.3%)
lane 3 packer               6711     0.597      0.235    0.004       0.000   0.836            0.406   94 (1.4%)
lane 3 output chain          320     0.189      0.024    0.000       0.000   0.213            0.181    0 (0.0%)
writer                      6178     0.849      0.232    0.003       0.000   1.084            0.670   83 (1.3%)
output FIFO                  261     7.476      0.152    0.258       4.000  11.885            0.000    0 (0.0%)
registers and reset         1413     0.198      0.030    0.000       0.000   0.228            0.189   27 (1.9%)
clock tree and gates        1319     2.236      3.333    0.004       0.000   5.573            0.000    0 (0.0%)
spares and unattributed     1815     0.000      0.000    0.000       0.000   0.000            0.000    0 (0.0%)
fill, tap and edge cells  421152     0.000      0.000    0.000       0.000   0.000            0.000           -
total                     479592    49.260      6.632    2.348      32.800  91.039            8.418  581 (1.0%)
========================  ======  ========  =========  =======  ==========  ======  ===============  ==========

Figures are in mW. Registers, clock gates, macros and tie cells belong to a unit by their instance name. Every other cell (synthesized logic, hold buffers, rebuffers, restructured logic) goes to the unit that owns most of the registers, macros, clock gate enables and output ports that its fan-out reaches before the first register. Cells that reach none of them, such as the scan_out gates, stay with the spares. Flop clock pins is the part of the flops' internal power spent on the clock pin, taken per cell type from the flops whose D and Q never toggle (from all its flops where a type has fewer than three such) and scaled by each flop's clock activity. SLVT cells counts the unit's cells of the SLVT flavour and their share of the unit's cells, fill, tap and edge cells aside.

===================================  =====  ==========
Repair cells (inside the unit rows)  Cells  Total (mW)
===================================  =====  ==========
hold buffers                          1608       0.076
rebuffers                             3619       1.253
slew and port buffers                  110       0.009
restructured logic                     825       0.080
===================================  =====  ==========

Flop census
-----------

=====================================  =====  ==============  =========  ============  ==========  ===============  =============
Flops                                  Count  Gates or banks  Mean duty  Highest duty  Power (mW)  Clock pins (mW)  Per flop (uW)
=====================================  =====  ==============  =========  ============  ==========  ===============  =============
gated by flat-named gates               4860             178      0.255         0.966       0.965            0.621          0.199
gated by u_lane.u_packer.u_clock_gate   2192               4      0.364         0.370       1.281            1.069          0.584
gated by u_lane.u_stage.u_bounds_gate    384               4      0.251         0.278       0.132            0.129          0.343
gated by u_lane.u_stage.u_counts_gate     60               4      0.010         0.011       0.003            0.001          0.052
gated by u_lane.u_stage.u_packed_gate    956               4      0.010         0.011       0.020            0.013          0.021
gated by u_writer.u_wdata.u_data_gate    129               1      0.721         0.721       0.196            0.124          1.521
clk, enable, bank of 1                   207             207      0.162         0.994       0.267            0.276          1.290
clk, enable, bank of 2 to 3               40              17      0.212         0.967       0.055            0.053          1.378
clk, enable, bank of 4 to 7               78              13      0.497         0.933       0.117            0.104          1.506
clk, enable, bank of 8 to 15             313              38      0.175         0.840       0.442            0.417          1.411
clk, enable, bank of 16 to 31             76               3      0.216         0.631       0.104            0.101          1.367
clk, enable, bank of 32 to 63            104               2      0.004         0.004       0.138            0.138          1.330
clk, enable, bank of 64 or more          204               2      0.010         0.011       0.261            0.271          1.279
clk, enable not traced                   442              46                                0.583            0.588          1.318
clk, load every cycle                   3378                                                5.339            4.501          1.580
pclk, enable                              76                                                0.009            0.009          0.123
pclk, load every cycle                    21                                                0.003            0.003          0.123
spares, clock tied off                   228                                                0.000            0.000          0.000
=====================================  =====  ==============  =========  ============  ==========  ===============  =============

A flop is gated when its clock pin is reached from a clock gating cell through the tree's buffers. The others are sorted by the generic kind in their name: $_DFFE_ and $_SDFFE_ flops hold through a feedback multiplexer, and the rest load every cycle. An enable bank is the set of flops whose hold path is blocked by one net of the layout (after buffers and inverters) at the first gate of the D cone that sees the flop's own output. Its duty is the share of the workload that this net spends at its load value, which must be at least the rate at which the flop changes. Flops whose enable could not be traced are counted in banks by register name, and their duty is not measured. For gated flops the duty is that of the gates' enable pins. Duty columns are means and maxima over gates or banks.

=============  =====  =====  ==========  =============
Generic kind   Flops  Gated  Power (mW)  Per flop (uW)
=============  =====  =====  ==========  =============
$_DFFE_PP_      6325   5915       2.171          0.343
$_DFF_P_        4077   1020       4.901          1.202
$_DFF_PN1_         4      0       0.003          0.751
$_SDFFE_PP0P_   2754   1630       2.366          0.859
$_SDFFE_PP1P_      6      0       0.004          0.697
$_SDFF_PP0_      345     16       0.459          1.332
$_SDFF_PP1_        9      0       0.011          1.263
=============  =====  =====  ==========  =============

Clock gates and bank width
--------------------------

============================  =================  =====  ==============  ===========  ==============  =====================
Clock gate                    Cell               Gates  Flops per gate  Enable duty  Own power (uW)  Output switching (uW)
============================  =================  =====  ==============  ===========  ==============  =====================
flat-named gates              ICGx1_ASAP7_75t_R    178         27.3034        0.255           0.344                  0.069
u_lane.u_packer.u_clock_gate  ICGx1_ASAP7_75t_R      4             548        0.364           0.813                  0.216
u_lane.u_stage.u_bounds_gate  ICGx1_ASAP7_75t_R      4              96        0.251           0.928                  0.174
u_lane.u_stage.u_counts_gate  ICGx1_ASAP7_75t_R      4              15        0.010           0.396                  0.004
u_lane.u_stage.u_packed_gate  ICGx1_ASAP7_75t_R      4             239        0.010           0.394                  0.006
u_writer.u_wdata.u_data_gate  ICGx1_ASAP7_75t_R      1             129        0.721           1.060                  0.445
============================  =================  =====  ==============  ===========  ==============  =====================

A gate's own power is its internal and leakage power, which over these gates fits 0.313 uW plus 0.235 uW times the enable duty. Its output switching is left out, because without the gate a tree buffer drives the same net. The clock pin of an ungated SDFHx1_ASAP7_75t_R on clk costs 1.330 uW, which a gate saves in every cycle its enable is low. An enable bank already has its enable net, so the gate adds no enable logic, and the feedback multiplexers it makes redundant are not counted as a saving. The smallest bank worth a gate is own power / (clock pin power x (1 - duty)).

============================  ===============  ====================  =============
Enable duty                   Gate power (uW)  Saving per flop (uW)  Smallest bank
============================  ===============  ====================  =============
0.145 (mean of traced flops)            0.346                 1.138              1
0.250                                   0.371                 0.998              1
0.500                                   0.430                 0.665              1
0.750                                   0.488                 0.333              2
0.900                                   0.524                 0.133              4
============================  ===============  ====================  =============

===================  =====  =====  ===========
Smallest bank gated  Gates  Flops  Saving (mW)
===================  =====  =====  ===========
1                      282   1022        1.063
2                       75    815        0.904
4                       58    775        0.868
8                       45    697        0.821
16                       7    384        0.489
===================  =====  =====  ===========

