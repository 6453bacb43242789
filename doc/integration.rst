==========================
Nechako-VTC integration
==========================

Nechako-VTC is the parameter-buffer vertex compactor of the GPU. It takes one
triangle corner per cycle from each of the four geometry pipes on its south
edge, packs the vertices into primitive blocks, writes the blocks to memory
over an AXI4 write master on its west edge and sends a descriptor of each
block to the tiler on its north edge. A slot stream for each lane tells the
attribute packer which slot each corner was given. The block is one flat
level, ``nechako_vtc``, in ASAP7 at 1.1 GHz, with 18 two-port register-file
macros in a row under its north edge. Its ports and registers are given in
Nechako-VTC interface, and its inside in Nechako-VTC specification.

The block comes in two revisions with the same ports, logic and netlist. Rev
A has the slot stream pins on the east edge. Rev B, for the GPU floorplan
that puts the attribute packer beside the tiler, has them in the east third
of the north edge and asks the top for tighter budgets on the vertex and slot
streams. Rev B is an ECO on rev A's routed database, described at the end of
this note.

Release 2.1 mends three faults of release 2.0 (section Release 2.1). One
layout of each revision serves both speed grades: it is signed off with
``clk`` at 833 ps and at 909 ps, with every port budget the same share of
the period. A 1.1 GHz part is the same layout clocked slower. Both
revisions pass sign-off at both grades in the --record runs of release 2.1
(rec-a, rec-g12, rec-revb, rec-g12-revb), and the release run of commit
b64332e rebuilt the same layouts byte for byte and passed again (signoff-20,
signoff-g12-3, signoff-revb-17, signoff-g12-revb-3). The figures below come from those runs unless another run is
named; where a section gives one figure, it is the 1.2 GHz grade's, and
release 2.0's or release 1.5's (release-9, release-revb-9) follows where a
section says so. Release 2.0 added the 1.2 GHz grade. Release 1.5
keeps release 1.4's function, ports and floorplan and takes power out of it
(section Release 1.5). Release 1.4 is a new base with release 1.3's
function (section Metal-only changes) on release 1.2's floorplan, release
1.3 added two register fields in metal alone on release 1.2's base, release
1.2 added spare cell islands to the base, and release 1.1 changed only the
layout flow, so ports, outline and supply straps are as release 1.0 had
them, and so are the pins but for some of rev B's slot pins (see below).

Outline and pins
================

The die is 376.92 x 78.84 um (29,716 um2), with a core of 372.60 x 74.52 um
set 2.16 um inside it (release-9). The block routes its signals and supplies
on M1 to M7, and sign-off found no wire above M7, so the chip can cross the
block on M8 and M9.

Signal pins sit on the die boundary, as 0.084 x 0.024 um shapes on M4 on the
west and east edges and 0.024 x 0.084 um shapes on M5 on the south and north
edges. The table gives the extent of each group's shapes in um from the die's
lower-left corner (x along the south and north edges, y along the west and
east edges), read from the routed DEFs of release-9 (rev A) and
release-revb-9 (rev B). Only the slot streams differ between the revisions.
The groups on the west edge interleave, and so do the four lanes' slot pins,
which follow the west-to-east order of the cells behind them. The place of
each pin is in the LEF abstract. Rev A's pins are where release 1.0 put them,
and since release 1.4 the floorplan places them from a table of release
1.2's pins. Rev B's ECO places the slot pins in the west-to-east order of the
cells behind them, so some of them changed tracks among themselves against
release 1.3 when the new base placed those cells anew, and every group keeps
its extent.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 8 26

   * - interface
     - pins
     - edge
     - layer
     - span (um)
   * - ``vtx0_*``
     - 147
     - south
     - M5
     - x 72.096 to 131.448
   * - ``vtx1_*``
     - 147
     - south
     - M5
     - x 140.928 to 202.776
   * - ``vtx2_*``
     - 147
     - south
     - M5
     - x 216.672 to 272.088
   * - ``vtx3_*``
     - 147
     - south
     - M5
     - x 295.776 to 346.584
   * - ``clk``
     - 1
     - south
     - M5
     - x 185.472 to 185.496
   * - ``rst_n``
     - 1
     - south
     - M5
     - x 191.424 to 191.448
   * - ``desc_*``
     - 156
     - north
     - M5
     - x 25.056 to 58.584
   * - ``slot0_*`` to ``slot3_*``, rev A
     - 40
     - east
     - M4
     - y 36.288 to 40.920
   * - ``slot0_*`` to ``slot3_*``, rev B
     - 40
     - north
     - M5
     - x 359.376 to 374.376
   * - ``axi_*``
     - 185
     - west
     - M4
     - y 3.744 to 41.976
   * - ``apb_*``
     - 77
     - west
     - M4
     - y 3.840 to 28.536
   * - ``pclk``
     - 1
     - west
     - M4
     - y 15.360 to 15.384
   * - ``presetn``
     - 1
     - west
     - M4
     - y 19.680 to 19.704
   * - ``scan_in[15:0]``
     - 16
     - west
     - M4
     - y 2.208 to 3.672
   * - ``scan_out[15:0]``
     - 16
     - west
     - M4
     - y 16.896 to 19.032
   * - ``scan_en``
     - 1
     - west
     - M4
     - y 19.392 to 19.416
   * - ``VDD``, ``VSS``
     - 18 each
     - over the core
     - M7
     - see Supply

Rev B's slot pins stand on M5 tracks 0.384 um apart, directly above the
fence at the north-east corner that holds the slot port registers. Rev A's
stand on the east edge beside the same fence. In both revisions the slot pins
reach their registers over short wires.

Port budgets
============

Every data port is registered at the block's edge. The budget of an
interface is the share of its clock period that the top may use outside the
block, the same share for inputs and outputs. It counts from the mean arrival
of the clock at the block's port registers, given under Clocks. Hold is
closed with minimum input and output delays of 0 from the same reference, so
an input may change from that arrival on, and an output changes no earlier
than it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 18 18 18

   * - interface
     - clock
     - rev A, specification
     - rev B, specification
     - closed in the block, both revisions
     - scan shift, both revisions
   * - vertex streams
     - ``clk``
     - 40% (333.2 ps at 1.2 GHz, 363.6 ps at 1.1 GHz)
     - 50% (416.5 ps, 454.5 ps)
     - 50%
     - 40% (4 ns)
   * - slot streams
     - ``clk``
     - 45% (374.85 ps, 409.05 ps)
     - 55% (458.15 ps, 499.95 ps)
     - 55%
     - 40% (4 ns)
   * - descriptor
     - ``clk``
     - 45% (374.85 ps, 409.05 ps)
     - 45%
     - 45%
     - 40% (4 ns)
   * - AXI
     - ``clk``
     - 50% (416.5 ps, 454.5 ps)
     - 50%
     - 50%
     - 40% (4 ns)
   * - APB
     - ``pclk``
     - 40% (4 ns)
     - 40%
     - 40%
     - 40% (4 ns)
   * - scan chains 0 to 14
     - ``clk``
     - 40% (333.2 ps, 363.6 ps)
     - 40%
     - 40%
     - 40% (4 ns)
   * - scan chain 15
     - ``pclk``
     - 40% (4 ns)
     - 40%
     - 40%
     - 40% (4 ns)

The specification asks the top for 40% on the vertex streams and 45% on the
slot streams in rev A. The block's constraints close both revisions at
rev B's 50% and 55%, because rev B could add no pipeline stage and rev A's
layout had to hold rev B's budgets already. The top can therefore use up to
50% and 55% in either revision. ``scan_en`` is held at 0 in functional mode,
where it is a constant and is not timed. In scan shift both clocks run at
10 ns from one shift clock and all ports have 40% of the period outside,
``scan_en`` included: it switches between shift and capture cycles and is
timed against ``clk`` with 4 ns outside the block both ways, which the
block meets with +1,152.1 ps of setup (SS, to ``scan_out[10]``) and
+54.5 ps of hold (FF).

Inside the block, inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and
outputs as loading 5 fF. The table gives the margins left inside at each
grade, with release 2.0's in parentheses.

.. list-table::
   :header-rows: 1

   * - worst slack
     - rev A, 1.2 GHz / 1.1 GHz
     - rev B, 1.2 GHz / 1.1 GHz
   * - setup, functional, SS
     - +11.2 / +49.2 ps (+30.4 / +64.6 ps)
     - +11.7 / +49.7 ps (+19.0 / +53.2 ps)
   * - setup of the vertex inputs, SS
     - +52.2 / +90.2 ps (+46.9 / +84.9 ps)
     - +52.7 / +90.7 ps (+46.9 / +84.9 ps)
   * - setup of the slot inputs, SS
     - +55.3 / +89.5 ps (+30.4 / +64.6 ps)
     - +45.1 / +79.3 ps (+19.0 / +53.2 ps)
   * - setup of the AXI inputs, SS
     - +11.2 / +49.2 ps (+41.6 / +79.6 ps)
     - +11.7 / +49.7 ps (+41.6 / +79.6 ps)
   * - hold, FF, both modes
     - +10.4 ps (+10.4 ps)
     - +10.4 ps (+10.8 ps)
   * - setup, scan shift, SS
     - +804.5 ps (+240.5 ps)
     - +804.5 ps (+240.5 ps)

In both revisions the worst setup path runs from ``axi_wready`` into the
writer's count of free FIFO entries (``u_writer.u_arbiter.free[7]``), so
the AXI inputs are where the margin is thinnest. The slot inputs' worst
path runs from ``slot0_ready`` and the vertex inputs' from ``vtx3_valid``.
The worst hold path at FF runs between two of lane 3's packer registers in
both revisions (+10.4 ps). In scan shift the worst setup path is the
bound of 833 ps from ``rst_n`` to its synchroniser. The sign-off excerpts (section Port budgets)
give every port class.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 10 24 14

   * - clock
     - pin
     - functional
     - scan shift
     - arrival at the port registers, SS, TT, FF
     - port register skew, SS
   * - ``clk``
     - south, M5, x 185.484
     - 833 ps (1.2 GHz) or 909 ps (1.1 GHz)
     - 10 ns
     - 310.2, 228.2, 182.7 ps (release 2.0: 303.0, 223.2, 178.9 ps)
     - 33.4 ps (40.8 ps)
   * - ``pclk``
     - west, M4, y 15.372
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 121.6, 86.5, 67.2 ps (120.0, 85.1, 65.9 ps)
     - 1.6 ps (1.2 ps)

The arrival is the mean insertion delay from the clock pin to the clock pins
of the port registers (1227 on ``clk`` and 110 on ``pclk`` in functional
mode), on the block's extracted wires, in the release runs.
It is the same at both grades, since they share the layout, the same in both
modes, and rev B's figures agree, since the ECO left the clock tree alone.
The top balances its registers on these interfaces to the same arrival.
Where its registers see the edge earlier or later, the difference comes out
of, or adds to, the shares above. The skew column is the furthest port
register from that mean: the 576 vertex input registers are clocked ahead
of the mean to meet hold from their ports with fewer buffers, and the
furthest, ``g_lane[0].u_lane.u_input.in_z[15]``, lies 40.8 ps before it at
SS (24.0 ps at FF), inside the 5% of the period that sign-off allows
(41.65 ps at 833 ps, 45.45 ps at 909 ps). Across all registers the skew is 52.3 ps at SS,
and the slowest clock pin slew is 34.2 ps.

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks in both
modes, with 5% OCV on cells and wires and 10% on the register files.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. ``clk`` and
``pclk`` are asynchronous, and all paths between them inside the block end
in a synchroniser or in data that a handshake holds still, bounded at one
core period (833 ps at 1.2 GHz, 909 ps at 1.1 GHz, and 833 ps in scan
shift). The top need not relate the two clocks.

Resets
======

Both resets are active low. Each may be asserted at any time, asserts
asynchronously and is released on its own clock through four flops, two that
assert asynchronously and release on the clock and then two plain flops. Every
other flop takes the synchronised reset synchronously, so both clocks must
run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - reset
     - pin
     - domain
     - minimum length
     - what the neighbours must do
   * - ``rst_n``
     - south, M5, x 191.436
     - ``clk``
     - 40 ns
     - The geometry pipes, the tiler, the attribute packer and the AXI
       interconnect on the core's side are reset with it and held in reset
       until no write response of an old burst can arrive.
   * - ``presetn``
     - west, M4, y 19.692
     - ``pclk``
     - 40 ns
     - No APB access completes during the reset. Software writes ``BASE``,
       ``SIZE`` and ``CTRL`` again after it.

The minimum of 40 ns is four ``pclk`` periods. It covers the four flops of
the ``pclk`` synchroniser and lets the other domain's synchroniser see the
reset before it ends (Nechako-VTC specification, section Resets). A domain's
ports go idle at most four cycles of its clock after its reset input falls,
and work from the cycle after the synchronised reset ends, four or five
cycles after the input rises (Nechako-VTC interface, section Clocks and
resets).

A core reset is an event for the whole neighbourhood, not for the block
alone. It loses the write pointer and every block in flight, and the core
can't tell a burst that was cut off from a new one, nor a triangle that was
cut off from a new one. That is why the neighbours listed above go into reset
with it. After the reset each geometry pipe starts on a whole triangle, and
``vtxN_ready`` stays low until the configuration has crossed from the APB
side, within 20 ``pclk`` cycles when ``CTRL.ENABLE`` is 1. An APB reset alone
leaves the core running. The core takes an enable of 0, lets each lane
finish its draw in progress, and keeps its pointer and region. A block that
is waiting for room waits for the next enable rise and takes the pointer
loaded from ``BASE``.

The reset inputs reach only their synchronisers, over paths bounded at
909 ps inside the block (recovery slack +882.7 ps at SS), so the top need not
time them against either clock.

Supply
======

The block has one supply, ``VDD`` and ``VSS``. Inside it, rails on M1 and M2
follow the cell rows, vertical straps on M5 (0.12 um wide, 5.4 um pitch, and
2.7 um over the register files) and horizontal straps on M6 (0.288 um wide,
2.7 um pitch since release 1.5, 5.4 um before) spread the current, and
vertical M7 straps form the supply pins. The chip's grid joins the M7 straps, for example with horizontal M8
straps crossing them. The table is read from the routed DEF of release-1
(release 1.0, whose grid releases 1.1 and 1.2 keep), and rev B's straps are the same.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - width
     - pitch
     - straps
     - first strap (x)
     - last strap (x)
     - extent (y)
   * - ``VSS``
     - M7
     - 0.544 um
     - 21.6 um
     - 18
     - 3.888 to 4.432
     - 371.088 to 371.632
     - 2.151 to 76.689
   * - ``VDD``
     - M7
     - 0.544 um
     - 21.6 um
     - 18
     - 4.560 to 5.104
     - 371.760 to 372.304
     - 2.151 to 76.689

The straps stand in pairs, ``VSS`` to the west of ``VDD`` with 0.128 um
between them.

The static IR drop inside the block was computed with ideal supplies on all
18 straps of each net, at 0.7 V, for the power that the sustained workload
draws at TT: 95.75 mW at 1.2 GHz and 91.04 mW at 1.1 GHz. At 1.2 GHz it is
1.56% (10.9 mV) on ``VDD`` and 1.22% (8.56 mV) on ``VSS``, and at 1.1 GHz
1.44% and 1.13%, worst at the clock buffer of lane 1's register files
(``clk_macro_branch_lane1``, x 188.352, y 74.79) in the top row, which the
M1 and M2 rails feed, and the same in rev B. Both figures are estimates,
because they rest on the register files' power (see below). The
specification allows 2% per rail, and the chip's drop down to the straps
adds to the block's. The top must therefore feed every strap and keep its
drop at the straps within what remains, which is 0.47% (3.3 mV) on ``VDD``
and 0.79% (5.5 mV) on ``VSS`` for a 1.2 GHz part by this estimate (0.44%
and 0.78% in release 2.0). The maps of both rails at 1.2 GHz are
``runs/reva_VDD_drop.png`` and ``runs/reva_VSS_drop.png`` (``make
drop-maps``).

The power of the sustained workload at TT, by class, in the record runs
against release 2.0's release runs:

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 2.1, 1.2 GHz
     - release 2.1, 1.1 GHz
     - release 2.0, 1.2 GHz
     - release 2.0, 1.1 GHz
   * - total
     - 96.46
     - 91.66
     - 95.75
     - 91.04
   * - register files (estimated load + Liberty)
     - 73.13 (32.80 + 40.33)
     - 70.21 (32.80 + 37.41)
     - 74.99 (32.80 + 42.19)
     - 71.95 (32.80 + 39.15)
   * - flops
     - 10.74
     - 9.87
     - 10.79
     - 9.92
   * - clock tree and gates
     - 8.87
     - 8.14
     - 6.07
     - 5.57
   * - other logic
     - 3.72
     - 3.44
     - 3.90
     - 3.60
   * - of the total: leakage
     - 2.35
     - 2.35
     - 2.35
     - 2.35

The clock tree of this layout has 1,920 buffers on ``clk``, against 1,033
in release 2.0 (see the pending row on the tree's size in the README).
The power and its breakdown by unit come from the sign-off's instance power
(``runs/power_2_1_g12.rst`` and ``runs/power_2_1.rst``, written by
``scripts/power_breakdown.py``). Like the drop, they are estimates, since
the register files' figures are.

Register files
==============

The 18 macros are the kit's ``fakeregfile_128x64`` (14 of them, three in each
lane and the two halves of the output FIFO) and ``fakeregfile_64x64`` (4, the
remap table of each lane). The kit gives them a LEF abstract and a typical
Liberty view, and no layout. This has three consequences for the chip:

* Timing. The typical view stands in at every corner, with a 10% derate in
  place of the cells' 5%. Paths through a register file are estimates, and
  so are the arcs of the block's Liberty models that pass through one.
* Layout. The GDS holds the macros as empty cells named
  ``fakeregfile_128x64`` and ``fakeregfile_64x64``, and the chip's GDS must
  merge their layouts in. Sign-off's DRC and LVS took them as black boxes
  with only their LEF pins.
* Power. Their power is what their Liberty view and the specification's
  estimated loads (2.0 mW per 128x64 macro, 1.2 mW per 64x64 macro) give.
  Of the block's 96.5 mW at 1.2 GHz, 73.1 mW is counted in the register
  files (rec-g12), which makes the power and the IR drop estimates.

Scan
====

The block has full scan in 16 chains, stitched by location after the first
placement and cut again in the clock tree's leaf order once the tree is built. All flops are scan flops except the eight of the two reset
synchronisers, and the register files are not on the chains. ``scan_en`` is
the only test control. At 1 it selects shift and opens all clock gates, and in
functional mode the top holds it at 0. ``scan_out[N]`` gives the last flop of
chain N through an AND with ``scan_en``, so it reads 0 in functional mode. The
kit's scan flop has only an inverted output, and each flop in a chain inverts.
A chain with an odd number of flops therefore gives its pattern out inverted.
Note that the register files are clocked while shifting, since their clock
gates open on ``scan_en``, and may be written.

Since release 1.5 synthesis adds 178 clock gates of the kit (``ICGx1``) in
front of register banks of 32 flops or more. Their test enable is
``scan_en``, as for the gates that the RTL instantiates, so ``scan_en`` at 1
opens every gate and every flop shifts on every clock edge. A pattern tool
must therefore treat every gate as transparent in shift. In capture
(``scan_en`` at 0) each gate follows its enable, as in functional mode.

The block is timed for scan with ``clk`` and ``pclk`` driven from one 10 ns
shift clock, in phase, and ``scan_en`` timed against it like any other
input (see Port budgets). Capture must pulse ``clk`` and ``pclk`` in cycles
of their own, because hold from ``pclk`` flops to ``clk`` flops is not
timed in shift: with both clocks pulsed together, 103 such paths missed
hold by up to 135 ps.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 13
     - ``clk``
     - 888
     - true
   * - 14
     - ``clk``
     - 889
     - inverted
   * - 15
     - ``pclk``
     - 192
     - true

That makes 13,513 scan flops, 13,321 on ``clk`` and 192 on ``pclk``, and no
chain mixes clocks. Since release 1.4 every functional flop but the reset
synchronisers' is on a chain, the 19 that release 1.3 built from spare flops
included. The 228 spare flops of the islands are on no chain. The lengths
are those of the stitching stage's report in the build of the release run, and
``scan-flush`` counted them again in the routed netlist of both revisions by
shifting a pattern through every chain, which came out true on all sixteen.
The chain paths carry hold buffers, and setup repair may leave an inverter
pair on a flop's output net, which keeps the chain's polarity.
Chain 0 starts at the west end and each chain takes the next stretch of one
walk through the tree's leaves, so a chain's first flop can lie far from its
``scan_in`` pin on the west edge. The
long wires are on shift paths only, which have over 240 ps of setup slack at
100 MHz.

Hand-off views
==============

Each revision is handed off as a set of views that ``make views`` builds from
its routed database, into ``build/views/nechako/`` for rev A and
``build/views/nechako_revb/`` for rev B. Each file is named ``nechako_vtc``
with the corner or mode appended. The views of releases 2.0 and 2.1 are those of the
1.2 GHz grade: the functional SDC has ``clk`` at 833 ps and the reports are
those of the 1.2 GHz release runs, and a 1.1 GHz part uses the same views at
the longer period. ``commit.txt`` in each folder gives the commit that built
them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - how it is made
   * - database
     - The routed and filled database, as signed off.
   * - GDS
     - The routed layout with the kit's standard-cell layouts merged in. The
       register files stay empty cells.
   * - LEF abstract
     - The outline, the signal pins and the M7 supply straps as pins,
       written from the routed database. Each layer that the block draws
       on, M1 to M7 and the threshold-voltage layers, is one obstruction
       over the whole outline.
   * - Liberty
     - One model each at SS, TT and FF, in functional mode, written from the
       routed database with that corner's extracted parasitics and the
       functional constraints without the driving cell
       (``model_func.sdc``). Each corner is written in a session of its own.
       The header of each model lists the ports whose arcs reach a register
       file.
   * - netlist
     - The routed netlist in Verilog, without fill, tap cells and supply
       connections.
   * - SPEF
     - One file per corner (SS, TT, FF), extracted from the routed layout
       with the kit's extraction rules and via resistances.
   * - SDC
     - One standalone file per mode (``func`` and ``shift``), with every
       value written as a plain number.
   * - reports
     - The sign-off command's report, its setup, hold, slew and capacitance
       reports for each mode and corner, and its power and IR-drop reports,
       from the last ``make signoff``.

The block's constraints put a ``BUFx4_ASAP7_75t_R`` on each input. The
Liberty models are made without it, to avoid counting that buffer's delay
into the input arcs, which would show hold at the top as better than it is.
A model written with several corners loaded would take the slow corner's
clock-to-output at the fast corner too and hide hold misses at the top,
which is why each corner has a session of its own. In the models of this
release no port's arc reaches a register file, because every port is
registered in flops, so no arc rests on the register files' typical view.
The model leaves out the block's path exceptions that name ``-through`` or
``-to`` points, so it may be tighter than the block's own timing.

In functional mode 28 pins have no arc in the models: ``scan_en``, which
the mode holds at 0, the 16 ``scan_out`` pins, which are then 0, the eight
constant bits of ``axi_awaddr`` and ``axi_awlen``, and the unread inputs
``apb_paddr[1:0]`` and ``axi_bresp[0]`` (Nechako-VTC interface). Scan shift
has no Liberty model. Its timing at the top can use the netlist, the SPEF
files and the shift SDC.

The block's constraints compute the reference of each port budget from the
mean clock arrival at the port registers. The views' SDC carries the results
as numbers, each budget taken against the clock pin of one port register
(``-reference_pin``), so any timer reads it on its own.

Every view is read back in a fresh session as it is built, and ``make
views`` fails where one doesn't read back:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - read-back
   * - netlist
     - links against the kit with its 18 register files and every port bit
   * - LEF and Liberty
     - at each corner, link a one-instance top, have the same pins as the
       netlist's ports, signal pins on M2 to M7 at the outline, ``VDD`` and
       ``VSS`` on M7, an obstruction on each of M1 to M7, and give a finite
       setup and hold slack under a zero-delay top
   * - SDC
     - reads on the netlist without a warning, sources no script and computes
       nothing, and leaves no endpoint unconstrained but the unread inputs
   * - SPEF
     - at each corner, annotates every driver that has a load
   * - GDS
     - has ``nechako_vtc`` as its only top cell, fills the abstract's outline,
       and has no empty cell but the 18 register files

``make views-check-fails`` gives each read-back a faulty copy of a view and
expects it to fail. The copies, an abstract without one pin, an SDC naming a
port of a fifth lane, a netlist of two cells, a SPEF without one net and a
GDS with one more empty cell, are described with the test cases.

Some of the sign-off checks of the GDS were partial. The DRC deck ran on 61
of the die's 304 windows, and since the kit has no LVS deck, LVS traced the
metal to the cells' pins and extracted no devices (release-9,
release-revb-9). The chip's DRC and LVS of the merged layout will be the
first full ones.

Rev B on rev A's database
=========================

``make revb`` runs the ECO scripts in ``eco/`` on a copy of rev A's routed
and filled database, under rev B's constraints, and writes
``build/nechako_revb``. The RTL, the synthesis and rev A's layout scripts are
untouched, so ``make`` still rebuilds rev A exactly. The ECO goes through
these steps:

1. Every cell and net of the clock tree, from ``clk`` and ``pclk`` to the
   register clock pins, is set dont_touch, which freezes the tree.
2. Fill is taken out of the rows.
3. The 40 slot pins move to the north edge, on M5 tracks 0.384 um apart, in
   the west-to-east order of the cells that they connect to.
4. The slot nets lose their wires and are routed again, incrementally.
5. The layout is extracted and timed under rev B's constraints, and failing
   paths alone would be repaired, by sizing and buffering, with all of rev
   A's cells locked in place.
6. Fill is laid again, the layout is timed in scan shift as well, and the GDS
   is streamed.

No path failed after the move, so the repair changed nothing, and rev B's
sign-off finds its base layers (every cell, spare and fill cells included)
as rev A has them. In release 1.4 the move cost the slot inputs 20.8 ps of
setup slack at sign-off (61.4 to 40.6 ps; 17.8 ps in release 1.2), and the
figures of rev A that the pins don't touch are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - rev A (release-9)
     - rev B (release-revb-9)
   * - cells added, moved, removed, resized
     - a new base
     - 0, 0, 0, 0 against rev A
   * - ports, clock tree, logic, outline, base layers
     -
     - unchanged
   * - setup slack, functional, SS
     - +50.4 ps
     - +37.3 ps
   * - hold slack, FF
     - +9.7 ps
     - +9.7 ps
   * - wire length
     - 440,757 um
     - 441,991 um
   * - IR drop, power (estimates)
     - 1.43%, 91.2 mW
     - 1.43%, 91.2 mW

The ECO's count, against the 61,703 instances of rev A without fill, found 0
added and 0 moved in the release build of release-revb-9, against the limit
of 2%. The routed netlists of the two revisions are the same file in that
build, and equivalence proves rev B's netlist equal to the RTL with
``scan_en`` at 0.

Metal-only changes
==================

The base of both revisions holds 57 islands of spare cells, so that a
functional fix found after the base masks are made can be done in metal
alone. The islands stand on a staggered grid over every standard-cell region
of the core, the pin channels between the register files included, with four
more by the APB pins, and every placed standard cell lies within 20 um
(Manhattan) of a complete island. The floorplan picture (runs/floorplan.png)
shows them in red. Nechako-VTC specification, section Spare cells, gives the
grid, the reason for each cell type and how release 1.3's use revised the
mix.

.. list-table::
   :header-rows: 1

   * - cell (regular Vt)
     - per island
   * - ``SDFHx1`` (the design's scan flop)
     - 4
   * - ``INVx2``
     - 4
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``AND2x2``, ``AOI22x1``, ``OAI22x1``, ``NAND3x1``
     - 2 each
   * - ``AO21x1``, ``NOR3x1``, ``OR2x2``, ``XOR2x2``, ``BUFx4``
     - 1 each
   * - ``TIELOx1`` (ties the island's inputs, one per row)
     - 4

Island N's cells are named ``spare_N_K`` in the DEF and the netlist, with
``spare_N_tieR`` and ``spare_N_lowR`` for the tie cell and tie net of its row
R. Islands are numbered from west to east. Every input of a spare, the flops'
``CLK``, ``SI`` and ``SE`` included, is on its row's tie-low net, and no
output is connected. A constant 1 is an ``INVx2`` left on its tie-low net. The
spare flops are on no scan chain and no clock net. All island cells are
fixed and ``dont_touch``.

Layers
------

The base is every layer up to and including M1: the wells, fins, gates,
active, select and threshold-voltage layers, the local interconnect (LIG and
LISD), V0 and M1, with the cell boundaries. A metal-only change must leave
these byte-identical, and that includes the fill cells, which are base cells
too. Signal routing in this block uses M2 to M7, and every spare pin is
reached from M2 through V1. A change may therefore alter V1, M2 to M7 and the
vias between them (GDS layers 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65 and
70 in the kit's map). M8 and M9 are not used. The supply straps on M2 to M7
should stay as they are, so the grid and its IR drop need no new analysis
beyond the changed currents.

Rev B's ECO is itself such a change. It adds, moves and removes no cell, and
its sign-off holds its base layers to rev A's, so the two revisions share one
set of base masks, and a fix is made once on rev A's database and again on rev
B's.

The base release is release 1.5, named once in ``masks.mk``. ``make
mask-layers`` compares each revision's GDS of a metal-only change with the
base that ``rtl/`` rebuilds, and fails if a base layer differs. Releases 1.4
and 1.5 are each a new base, a full mask set, so in their own release the
check has no earlier base to compare with and fails as not run. A
metal-only change after release 1.5 starts from its islands, which are
placed again in this release (see Release 1.5).

Making a change
---------------

Release 1.3 made the one change so far this way, on release 1.2's base. Its
scripts stay in its release commit (``f9c5ee5``, tag ``v1.3``): the RTL patch
``eco/release_1_3.patch``, the spare patch ``eco/spare_patch_1_3.txt``, the
metal stage ``eco/metal_1_3.tcl`` and its make rules in ``eco/metal.mk``. A
later change starts from them, with these steps as they worked:

1. Write the RTL change as a patch in ``eco/`` that make applies to a copy of
   the RTL, so that ``rtl/`` still rebuilds the base, and synthesise the
   copy. The new and changed registers' fan-in cones show the logic to
   build. Write the change for the spares: a new term joins the old logic at
   one pin, every new register is one spare flop in the RTL register's
   polarity with its reset through ``D``, and a register stage goes in only
   where the timing asks for it.
2. Find the nets to join in the routed netlist. Register outputs keep their
   names, and the other nets were found by tracing the cones gate by gate and
   by a random simulation of the netlist that compared candidate nets with the
   terms needed (a working aid, not kept in the repository).
3. Write the patch file, one ``use`` line per spare with its island, cell,
   function and nets, and one ``reconnect`` line per input of an existing
   cell that moves to a new net. Take the spares from the islands next to the
   nets that they join. A spare flop's ``CLK`` goes to the nearest leaf of an
   ungated branch of its clock, and its ``SE`` and ``SI`` stay on the tie net,
   so it stays off the chains.
4. Run the metal stage on the base's routed database. It lifts ``dont_touch``
   from each spare and tie net that it changes and sets it again, rewires the
   pins, destroys the wires of every net that gained or lost a pin (tie nets
   and clock leaves included), routes them again with ``global_route
   -start_incremental`` and ``-end_incremental`` and ``detailed_route`` on M2
   to M7, and stops if any cell was added, removed, moved, turned or resized.
   No repair runs, and fill stays as it is, so timing is mended only by the
   choice of spares.
5. Extract and time, prove the new netlist equal to the patched RTL (on a
   copy in which the used spare flops carry their registers' names, since the
   equivalence checker pairs registers by name), and stream the GDS.
6. Run rev B's unchanged ECO (``make revb``) on the changed rev A, which
   carries the same spares into rev B.
7. Sign both revisions off. Rev A's configuration holds ``base_layers``,
   ``placement``, ``ports``, ``pins`` and ``outline`` against the base's rev
   A, and its ``files.synth`` is the patched RTL's netlist. ``make
   mask-layers`` compares each revision's GDS with the base's, layer by
   layer, and ``make spare-cells`` with the patch file checks that exactly the
   listed spares are used.

In release 1.3 existing cells had inputs moved (13 of them). The first
trial, with the ``TRI64`` window wired straight from the register file into the
lanes' close logic, missed setup by 159 ps at lane 3, so the RTL gained a
register stage in each lane and the patch two spare flops per lane. And rev B
was not patched separately: its own ECO script ran on rev A's changed
database, because rev B is defined as that script on rev A's layout, and its
limits are held against rev A of the same release.

Releases 1.3 and 1.4
--------------------

Release 1.3 added ``IRQ_ENABLE`` and ``CTRL.TRI64`` in metal on release 1.2's
base, from 112 spares in 13 islands. Release 1.4 is a new base with the same
function at the ports, cycle for cycle: the change is part of the RTL, the
19 flops that release 1.3 built from spares are on the scan chains, and the
islands are placed again, all complete. Every layer differs from release
1.3's. The register changes against release 1.2 are these, and existing
software needs none:

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - offset
     - field
     - reset
     - change
   * - 0x00
     - ``CTRL.TRI64`` (bit 2)
     - 0
     - new in release 1.3, RW. At 1 a lane closes its block once it holds 64
       triangles. Bit 2 read 0 and ignored writes before.
   * - 0x28
     - ``IRQ_ENABLE`` (bits 1:0)
     - 0x3
     - new register in release 1.3, RW. Bit 0 lets ``STATUS.REGION_FULL``
       raise ``apb_irq``, bit 1 ``STATUS.AXI_ERROR``. The offset read 0 and
       ignored writes before.

With both reset values the block behaves as release 1.2 did, cycle for cycle,
for software that never writes them. Nechako-VTC interface gives the fields,
their crossing latency and how they meet other requests.

Release 1.5
-----------

Release 1.5 is a full mask set, a new base, with release 1.4's function at
the ports, cycle for cycle. ``rtl/`` is release 1.4's, and the netlist is
proved equal to it by the equivalence checker. It takes power out of the
block. The changes that the chip sees:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - change
   * - function, ports, registers
     - none; ``rtl/``, the ports and the register map are release 1.4's
   * - outline, pins, macro places
     - none; the floorplan stage keeps release 1.2's core, pin table and
       macro places
   * - masks
     - every layer is new (a full mask set); the block is synthesised and
       laid out again
   * - power
     - 91.17 mW on the sign-off workload at TT, against 94.31 mW (3.3% less); the register files take 71.94 mW of it
   * - static drop
     - 1.43% on ``VDD`` and 1.13% on ``VSS`` inside the block (1.73% and 1.74% before), which leaves the chip 0.57% and 0.87%
   * - clock gates
     - 178 gates of the kit added by synthesis in front of banks of 32 flops
       or more, with ``scan_en`` as their test enable (see Scan)
   * - clock tree
     - mean arrival at the port registers 308.0 ps at SS on ``clk`` (268.3 ps before) and 125.0 ps on ``pclk`` (64.5 ps), since the gated branches are deeper; port register skew 30.2 ps (33.6 ps); the top balances its registers on these interfaces to the new arrivals (see Clocks)
   * - power grid
     - M6 straps at 2.7 um pitch in place of 5.4 um; M7 straps (the supply
       pins) unchanged
   * - spares
     - 57 islands placed again with release 1.4's mix, the base of the next
       metal-only change (``masks.mk`` names release 1.5)


Release 2.0
-----------

Release 2.0 is a full mask set, a new base, with release 1.5's function at
the ports, cycle for cycle, and a second speed grade. One layout of each
revision is signed off at 1.2 GHz (``nechako_g12``, ``nechako_g12_revb``)
and at 1.1 GHz (``nechako``, ``nechako_revb``). The changes that the chip
sees:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - change
   * - function, ports, registers
     - none; ``rtl/``, the ports and the register map are release 1.5's
   * - clock
     - ``clk`` at 833 ps or 909 ps; every port budget the same share of the
       period (see Port budgets), crossings and asynchronous inputs bounded
       by one core period
   * - outline, pins, macro places
     - none
   * - masks
     - every layer is new (a full mask set); the block is synthesised for
       833 ps and laid out again, and ``masks.mk`` names release 2.0 as the
       base of the next metal-only change
   * - power
     - 95.75 mW at 1.2 GHz and 91.04 mW at 1.1 GHz on the sign-off workload
       at TT (91.17 mW in release 1.5)
   * - static drop
     - 1.56% on ``VDD`` and 1.22% on ``VSS`` inside the block at 1.2 GHz,
       which leaves the chip 0.44% and 0.78%
   * - clock tree
     - mean arrival at the port registers 303.0 ps at SS on ``clk`` (308.0
       ps) and 120.0 ps on ``pclk`` (125.0 ps); port register skew 40.8 ps
       (30.2 ps) against the 41.65 ps that 833 ps allows (see Clocks)
   * - hand-off views
     - built from the 1.2 GHz sign-off runs and the 1.2 GHz constraints; a
       1.1 GHz part uses the same views at the longer period

Release 2.1
-----------

Release 2.1 is a full mask set, a new base, that mends three faults of
release 2.0. The changes that the chip sees:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - change
   * - function
     - a region that ends exactly at 2^40 now fills up with
       ``STATUS.REGION_FULL`` set, where the write pointer used to wrap and
       the next block was written at address 0; nothing else changes at the
       ports or in the register map
   * - scan
     - ``scan_en`` is timed in scan shift with 40% of the 10 ns period
       outside, against one shift clock for ``clk`` and ``pclk``; capture
       must pulse ``clk`` and ``pclk`` in cycles of their own (see Scan);
       chain 14 has 889 flops and gives its pattern out inverted
   * - clock
     - none; ``clk`` at 833 ps or 909 ps as in release 2.0
   * - outline, pins, macro places
     - none
   * - masks
     - every layer is new (a full mask set); ``masks.mk`` names release 2.1
       as the base of the next metal-only change
   * - power
     - 96.46 mW at 1.2 GHz and 91.66 mW at 1.1 GHz on the sign-off workload
       at TT (95.75 mW and 91.04 mW in release 2.0)
   * - static drop
     - 1.53% on ``VDD`` and 1.21% on ``VSS`` inside the block at 1.2 GHz,
       which leaves the chip 0.47% and 0.79%
   * - clock tree
     - mean arrival at the port registers 310.2 ps at SS on ``clk`` (303.0
       ps) and 121.6 ps on ``pclk`` (120.0 ps); port register skew 33.4 ps
       (40.8 ps) against the 41.65 ps that 833 ps allows (see Clocks)
   * - hand-off views
     - built from the 1.2 GHz sign-off runs and the 1.2 GHz constraints, as
       in release 2.0
