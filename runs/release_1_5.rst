Release 1.5
===========

Release 1.5 takes power out of release 1.4 without changing its function:
``rtl/``, the bench, the ports, the outline, the pins and the macro places
are release 1.4's. Synthesis puts clock gates in front of register banks of
32 flops or more, the flow's hold repair was traced to two causes in the tree
and mended there, and the power grid gets twice as many M6 straps. Rev B is
its unchanged ECO on the new rev A.

It was made from a clean checkout of commit 5e659ef, with an empty build
folder and an empty home folder, by ``make release`` on eight threads, in
77 min 6 s, and the target ended with exit code 0. It synthesised the RTL,
laid out rev A from scratch, ran rev B's ECO on it, ran the sign-off command
on both revisions with every own post-layout check (runs signoff-17 and
signoff-revb-14), ran the command again under its release bars (runs
release-9 and release-revb-9), built and read back the hand-off views (run
views-9), took the hold census and the wire split, drew two more DRC windows
on each revision, and drew the pictures and the drop maps. The four verdicts
were::

    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held every main figure to release 1.5's record (see
Figures). Every own post-layout check passed and was seen to fail on its bad
input: ``check-floorplan`` reported the listed utilisation miss (44.5%),
``equiv-fold`` gave ``EQUIVALENT`` both ways and ``NOT-EQUIVALENT (exit 1)``
on the altered gate, and every view read-back passed and rejected its bad
view. The four DRC draws passed:

.. code-block:: text

   nechako seed 5:      PASS  drc  3 of 3 items passed, 218 s
   nechako_revb seed 5: PASS  drc  3 of 3 items passed, 245 s
   nechako seed 6:      PASS  drc  3 of 3 items passed, 257 s
   nechako_revb seed 6: PASS  drc  3 of 3 items passed, 241 s

The routed DEFs (sha256 2c457bbf5065 for rev A and f5cb970f869f for rev B)
are byte-identical to those of trial c6 and of the --record runs. The
excerpts of signoff-17 and signoff-revb-14 are in ``runs/signoff_rev_a.rst``
and ``runs/signoff_rev_b.rst``. No attempt failed; the release ran once.

Where the power went in release 1.4
-----------------------------------

``scripts/power_breakdown.py`` splits the sign-off's instance power of a run
by class, unit and kind of flop, and reconciles every class with the
sign-off's own figures to 0.001 mW. Its tables for release 1.4's rev A
(record run signoff-record, on release-8's layout) are in
``runs/power_1_4.rst`` and for release 1.5 in ``runs/power_1_5.rst``. The
18 register files take 71.9 of the 94.3 mW: 32.8 mW of the specification's
estimated loads, which sign-off adds on top, and 39.1 mW that their Liberty
views give for the accesses of the workload. Both are fixed by the
workload, since every access serves the function. The remaining 22.4 mW was
the place to look:

.. list-table::
   :header-rows: 1

   * - class (mW, TT, workload)
     - release 1.4
     - release 1.5
   * - total
     - 94.31
     - 91.17
   * - internal / switching / leakage
     - 51.71 / 7.46 / 2.35
     - 49.27 / 6.75 / 2.35
   * - register files (estimated load + Liberty)
     - 71.95 (32.80 + 39.15)
     - 71.94 (32.80 + 39.14)
   * - flops (sequential)
     - 12.41
     - 9.95
   * - clock tree and gates
     - 6.02
     - 5.68
   * - other logic (combinational)
     - 3.94
     - 3.59

By unit, summed over the four lanes (the unit tables of both files give
each lane):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.4 (mW)
     - release 1.5 (mW)
     - of which flop clock pins, 1.4 / 1.5
   * - lanes' staging, with their 12 register files
     - 43.16
     - 43.02
     - 0.40 / 0.27
   * - lanes' remap and lookup, with their 4 register files
     - 20.70
     - 20.72
     - 1.87 / 1.87
   * - output FIFO, with its 2 register files
     - 11.89
     - 11.89
     - 0 / 0
   * - clock tree and gates
     - 6.02
     - 5.68
     - 0 / 0
   * - lanes' packers
     - 4.20
     - 3.18
     - 2.44 / 1.59
   * - writer
     - 2.60
     - 1.07
     - 2.27 / 0.67
   * - lanes' vertex pipeline (``r0_vertex`` to ``r2_vertex``)
     - 2.23
     - 2.23
     - 1.80 / 1.81
   * - lanes' output chain
     - 1.48
     - 1.49
     - 0.72 / 0.73
   * - lanes' input stage
     - 1.03
     - 1.02
     - 0.83 / 0.83
   * - lanes' slot queues and slot ports
     - 0.64
     - 0.64
     - 0.47 / 0.47
   * - registers and reset synchronisers
     - 0.36
     - 0.22
     - 0.33 / 0.19

These unit figures of release 1.5 are those of trial c6, whose layout the
release run rebuilt byte for byte. Cells with flat names are given to the
unit whose registers they feed. In release 1.4 the flops' clock pins took
11.1 mW of the 12.4 mW of the flops. 9,085 flops (6,325 ``$_DFFE_`` and
2,760 ``$_SDFFE_``) held through a multiplexer in front of ``D``, many of
them also behind one of the RTL's 17 clock gates outside the register files
(the packers', the staging logic's and the AXI data's), and 3,378 flops on
``clk`` loaded every cycle:

.. list-table::
   :header-rows: 1

   * - flops on ``clk`` (release 1.4)
     - count
     - banks
     - mean enable duty
     - power (mW)
   * - behind the RTL's clock gates
     - 7,327
     - 17 gates
     - 0.01 to 0.72
     - 3.57
   * - enable flops, banks of 1 to 31
     - 928
     - 366
     - 0.09 to 0.37
     - 1.29
   * - enable flops, banks of 32 or more
     - 1,257
     - 15
     - 0.01 to 0.14
     - 1.63
   * - enable flops whose enable was not traced
     - 434
     - 48 (by name)
     -
     - 0.56
   * - loading every cycle
     - 3,378
     -
     -
     - 5.34

An ungated scan flop's clock pin costs 1.33 uW on the workload, and a gate
of the kit 0.44 uW plus 1.14 uW times its enable's duty. So a gate pays for
its own power from two flops up at a duty of 0.5. It also brings a leaf of
the clock tree, which the trials below priced.

Clock gates
-----------

Synthesis gates every bank of 32 flops or more that shares an enable, with
``scan_en`` joined to each gate's test enable by the layout's scan stage,
and the netlist is proved equal to the RTL with the gates taken as enables.
No gate stands in front of a synchroniser, the vertex and slot port
registers or the packers' output registers. In release 1.5 178 gates hold
4,860 flops, 27 a gate on average, with a mean enable duty of 0.255 on the
workload and a highest of 0.966. Their flops take 0.97 mW, 0.20 uW each,
against 1.28 to 1.64 uW for a flop that holds through its multiplexer. The RTL's own
17 gates now hold 3,721 flops, since synthesis put the rest of the packers'
and the staging bounds' flops behind finer gates of their own.

Trial p1 gated every bank of four bits or more: 1,206 gates for 6,783
flops. Power fell only to 92.16 mW, because the clock's share rose from 6.02
to 7.61 mW. Nearly every gate drove one buffer of its own (1,084 of 1,206
in trial p2's layout), and the tree builder made 1,984 buffers, against 598
in release 1.4. Trials p4 to p7 set the floor at
8, 16, 32 and 64 bits:

.. list-table::
   :header-rows: 1

   * - trial
     - floor (bits)
     - gates / flops
     - clock (mW)
     - flops (mW)
     - power (mW)
   * - p1
     - 4
     - 1,206 / 6,783
     - 7.61
     - 9.13
     - 92.16
   * - p4
     - 8
     - 823 / 6,437
     - 6.73
     - 9.31
     - 91.51
   * - p5
     - 16
     - 422 / 6,135
     - 7.68
     - 9.65
     - 92.81
   * - p6
     - 32
     - 198 / 5,400
     - 5.59
     - 9.79
     - 90.89
   * - p7
     - 64
     - 88 / 4,239
     - 5.77
     - 10.29
     - 91.64

Between 8 and 32 bits, 625 gates went and only 1,037 flops lost theirs, so
synthesis had split banks into gates of one or two flops, each of which cost
about 2 uW of clock power and saved less. Trial p3 gave synthesis a weight on
power instead (474 gates): 93.26 mW. The size of the tree also moves from
run to run: with the same netlist as p1, p2 built 2,517 clock buffers and
drew 93.83 mW. 32 bits gave the lowest power. The tree's size stayed a
matter of chance in the later trials, from 910 to 2,588 buffers.

Hold buffers
------------

Release 1.4's 1,372 hold buffers were traced path by path to the launch and
capture of the worst hold path that each one serves. Two causes were in the
flow, and release 1.3's layout had neither to the same degree:

1. The constraints take the port budgets from the register nearest the mean
   clock arrival, picked when they are read. The tree and global-route
   stages read them before any wire existed and picked an ``r0_vertex``
   register 6.9 ps ahead of the mean at FF, so hold repair padded every
   vertex input for it. Sign-off reads them after its parasitics. The flow
   now reads them again once the tree has wires, and logs the register it
   picked.
2. ``r0_vertex`` had half the port registers' lead and ``r1_vertex`` none, so
   the tree put the two on separate leaves, 7 to 16 ps apart at FF, across a
   link of about 47 ps. 269 of the 448 links of each revision got a buffer.
   The registers behind the port registers are now found tier by tier, and
   ``r0_vertex``, ``r1_vertex`` and ``r2_vertex`` share the 15 ps lead, so
   the step back to the mean falls on the paths into the staging bounds,
   which pass through their compare logic.

On release 1.4's netlist the two fixes gave 970 buffers and +58.1 ps of
setup at sign-off. The gated netlist moved the cells again. With two tiers
(trial c2), the step fell between ``r1_vertex`` and ``r2_vertex`` (187
buffers) and between the packers' gated output registers and the chain
registers (156). Trial c3 takes the third tier and keeps the packers' output
registers ungated, and trial c6, the release, also keeps hold buffers off
the vertex inputs' shared nets (see The vertex inputs below):

.. list-table::
   :header-rows: 1

   * - hold buffers by the path they serve
     - release 1.4
     - trial c2
     - release 1.5 (c6)
   * - vertex inputs into the port registers
     - 870
     - 846
     - 603
   * - port registers into ``r0_vertex``
     - 7
     - 110
     - 198
   * - ``r0_vertex`` into ``r1_vertex``
     - 269
     - 11
     - 14
   * - ``r1_vertex`` into ``r2_vertex``
     - 3
     - 187
     - 12
   * - ``r2_vertex`` into the staging bounds
     - 0
     - 15
     - 36
   * - packers' output into the chain registers
     - 0
     - 156
     - 104
   * - scan shift paths
     - 94
     - 138
     - 192
   * - other inputs (APB, AXI, slot, scan)
     - 61
     - 66
     - 75
   * - other register paths and register files
     - 68
     - 23
     - 8
   * - total, rev A
     - 1,372
     - 1,552
     - 1,242

The vertex inputs keep one buffer for most data bits. The port registers'
lead is 25 ps at SS and 11 ps at FF on the built tree (trial p8), and the hold check of a port path
takes the 8 ps of uncertainty and the clock's OCV without reconvergence
credit. A longer lead would clear them, but sign-off holds the port
registers within 45.45 ps (5% of the period) of the mean, and a lead of 45 ps
(trial p11) came out at 39 ps at SS and 20 ps at FF, with 790 buffers still
on the vertex inputs. The count stays above the aim of 1,000; the attempts
are listed under Targets missed.

Static drop
-----------

The drop was solved again with one layer's resistance halved at a time, by a
script of our own on release 1.4's layout with the sign-off's resistances
and instance power, which gave the record's 12.10 mV. M6 carried about 7 of
the 12.1 mV at lane 3's remap register file: each remap macro draws 6.5 mA,
which crosses to the M7 pins over five 0.288 um M6 straps. M7 costs nothing,
since the sign-off takes each M7 strap as an ideal source. The M6 straps now
stand 2.7 um apart. At the old offset that put straps across the macros'
lower edges, where the grid made 57 small-cut V5 arrays that the kit's deck
rejects, so the offset moved to 2.0 um and the grid stage checks every
M5 to M6 via. A denser M5 as well (trial t6) gave 1.00% but cost 10 ps of
setup, and was left out.

.. list-table::
   :header-rows: 1

   * - static drop
     - release 1.4
     - release 1.5
   * - ``VDD``, rev A
     - 1.729% (12.10 mV)
     - 1.434% (10.04 mV)
   * - ``VSS``, rev A
     - 1.744% (12.21 mV)
     - 1.127% (7.89 mV)
   * - worst point
     - lane 3's remap register file (340.5, 62.6)
     - ``clk_macro_branch_lane1`` (188.4, 74.8), the clock buffer of lane 1's register files in the top row, which the M1 and M2 rails feed
   * - rev B, both rails
     - 1.729%, 1.744%
     - 1.434%, 1.127%

The maps are ``runs/reva_VDD_drop.png`` and ``runs/reva_VSS_drop.png``
(rev B's are the same), against ``runs/release_1_4_VDD_drop.png`` and
``runs/release_1_4_VSS_drop.png``.

The slot ready path
-------------------

Rev B's worst setup path in release 1.4 ran from ``slot2_ready`` into lane
2's skid register through six cells, where release 1.2's netlist had four.
Synthesis counted the ready inputs from the registers' 45 ps lead alone. The
layout also puts a buffer of about 45 ps at each input port and clocks the
skid registers up to 55 ps ahead of the mean, and rev B's pins on the north
edge add wire. Synthesis now builds that logic for 110 ps of lead (trial p2
against p1: setup in the flow +52.6 against +16.9 ps, with the slot skid
paths no longer the worst). In release 1.5 the ready logic after the port buffer is four cells deep
again, as in release 1.2 (six in release 1.4), but rev B's slot inputs read
+37.3 ps, not release 1.3's +49.7 ps. The path that holds them, at SS in
release-revb-9::

    clk to the reference register (mean arrival)          332.5
    input external delay (55% of the period)              832.5
    slot1_ready (in)                                      842.9
    port_buffer6442/Y   BUFx4_ASAP7_75t_R   fanout 5      890.9
    _054022_/Y          OA21x2_ASAP7_75t_L  fanout 18     946.8
    _054102_/Y          AO32x2_ASAP7_75t_L  fanout 24    1035.2   slew 114 ps
    _054110_/Y          NOR2x1_ASAP7_75t_L               1059.6
    _054111_/Y          AO331x1_ASAP7_75t_L              1105.3
    g_lane[1].u_slot_out.skid0[2] D                      1105.3
    its clock, 282.1 ps after the edge, less 27 ps of
    uncertainty and 21.4 ps of setup time                1142.6   slack +37.3

The skid register is clocked 50.4 ps before the register that the
constraints take for the mean arrival of all registers, which is the lead
that its hold from the ports needs, and the ``AO32x2`` that drives the
enables of the 24 skid and port registers takes 88 ps. Rev A's slot inputs
read +50.4 ps on the same kind of path.

The vertex inputs
-----------------

In trial c3 the worst vertex input read +60.4 ps in the flow, against +90.9
ps at sign-off in release 1.4. Hold repair had put a buffer (38.6 ps at SS) on
``vtx0_valid``'s net ahead of the AND gate that feeds the slot debt counter's
adder, for the hold of a short path from the same port, and every path from
``vtx0_valid`` carried it::

    vtx0_valid (in)                             780.3
    port_buffer6446/Y  (BUFx4_ASAP7_75t_R)       824.4
    hold8401/Y         (HB1xp67_ASAP7_75t_R)     862.9
    _075293_/Y         (AND2x4_ASAP7_75t_L)      897.4
    ... three FAx1 of the adder ...            1026.4
    debt[3] D                                  1085.6   slack +60.4

The slot inputs had been held that way since release 1.2: hold buffers go
only on the nets next to the registers that need them. The same rule now
covers the vertex inputs. A port net that feeds its port register directly
stays free, which trial c5 showed to be needed: there the vertex data
inputs' hold went unmended (-28.6 ps at FF). In trial c6 the worst vertex
input reads +90.7 ps in the flow.

Figures
-------

Release 1.4's record figures against release 1.5's, from the release runs
(release-8 and release-revb-8 against release-9 and release-revb-9) and the
own checks of the same release runs. The record band is 2%, 18.2 ps for a
slack.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.4, rev A / rev B
     - release 1.5, rev A / rev B
     - change
   * - setup at SS
     - +61.4 / +40.6 ps
     - +50.4 / +37.3 ps
     - -11.0 / -3.3 ps, inside the band
   * - hold at SS, FF
     - +26.8, +10.0 ps
     - +17.7, +9.7 ps
     - -9.1, -0.3 ps
   * - scan shift setup at SS
     - +246.4 ps
     - +264.3 ps
     - +17.9 ps
   * - vertex inputs, rev A / rev B
     - +90.9 / +88.2 ps
     - +91.9 / +91.0 ps
     - +1.0 / +2.8 ps
   * - slot inputs, rev A / rev B
     - +61.4 / +40.6 ps
     - +50.4 / +37.3 ps
     - -11.0 / -3.3 ps
   * - power on the workload (TT)
     - 94.31 mW
     - 91.17 mW
     - -3.3%
   * - static drop, ``VDD`` / ``VSS``
     - 1.73% / 1.74%
     - 1.43% / 1.13%
     - -0.30 / -0.61 points
   * - hold buffers, rev A / rev B
     - 1,372 / 1,372
     - 1,242 / 1,242
     -
   * - cells after synthesis
     - 55,136
     - 48,974
     - -11.2%
   * - placed cells
     - 64,165
     - 57,724
     - -10.0%
   * - cell area
     - 10,011.8 um2
     - 9,380.1 um2
     - -6.3%
   * - SLVT share
     - 0.86%
     - 0.77%
     -
   * - utilisation at the floorplan, placed
     - 46.8%, 54.0%
     - 44.5%, 51.7%
     -
   * - wire length
     - 470,564 um
     - 440,757 um
     - -6.3%
   * - clock arrival at the port registers, ``clk`` at SS
     - 268.3 ps
     - 308.0 ps
     - +39.7 ps
   * - clock arrival, ``pclk`` at SS
     - 64.5 ps
     - 125.0 ps
     - +60.5 ps
   * - port register skew at SS, all-register skew
     - 33.6 ps, 47.5 ps
     - 30.2 ps, 46.2 ps
     -
   * - clock pin slew at TT
     - 30.8 ps
     - 33.1 ps
     -
   * - DRC markers in the stock rules
     - 25,874 in 16 rules
     - 28,334 in 14 rules
     -
   * - throughput, ``TRI64`` at 0 / 1
     - 3.977 / 3.998
     - 3.977 / 3.998
     - unchanged
   * - coverage, lines / branches
     - 98.9% / 98.3%
     - 98.9% / 98.3%
     - unchanged
   * - mutants caught, all / control
     - 96.7% / 85.0%
     - 96.7% / 85.0%
     - unchanged
   * - spare islands
     - 57, 231.9 um2 (2.32%), 19.1 um
     - 57, 231.9 um2 (2.47%), 19.3 um
     -
   * - rev B cells added, moved or removed
     - 0
     - 0
     -

The record check of every sign-off run passed against release 1.5's own
record, which the --record runs on trial c6's layouts wrote before the
release run. Against release 1.4's record it would have failed on the
figures that this release set out to move: power, cells, cell area and wire
length.

Targets missed
--------------

Two of the release's targets stay missed after the attempts below, with the
figures of the release run. ``signoff/pending`` lists both, with the starting
utilisation.

**Power at most 89.6 mW.** Release 1.5 reads 91.17 mW, 3.3% below release
1.4's 94.31 mW.

1. Clock gates by synthesis from four bits up (trial p1): 92.16 mW. The gates
   saved 3.3 mW of flop power, but each brought its own leaf of the tree.
2. The gating floor set by the trials' clock and flop power (p4 to p7, and a
   weight on power in synthesis, p3): 90.89 mW at 32 bits, and 91.17 mW with
   the hold changes that the release keeps.
3. Enables written into the lanes' RTL where the breakdown shows that it
   hides them, proved equal to release 1.4's lanes (p9): 90.46 mW, for 17 ps
   of setup, so not taken.

What limits it: the register files take 71.94 mW, 32.80 mW of the
specification's estimated loads and 39.14 mW that their Liberty views give
for the workload's reads and writes, each of which serves the function. The
3,378 flops that load every cycle (the vertex pipeline, the port registers,
the output chain and the remap pipeline) take 5.37 mW; the sustained workload
keeps them busy in 84% of the cycles, so an enable saves little there. The
lookups' 768 valid and age flops load one table entry at a time, each on an
enable of its own, and a gate for every flop would cost more than it saves.

**Fewer than 1,000 hold buffers.** Release 1.5 has 1,242 on each revision, against 1,372 in release 1.4.

1. The two causes of release 1.4's count mended in the flow (trial p8, on
   the gated netlist): 1,557; on release 1.4's netlist the same change gave
   970.
2. Leads stepped 30, 20 and 10 ps down the vertex pipeline (p10): 1,419; a
   port lead of 45 ps (p11): 1,493.
3. One lead for all three vertex stages and the packers' output registers
   ungated (c3): 1,256; with the vertex inputs' shared nets kept free (c6,
   the release): 1,242.

What limits it: 603 buffers sit on the vertex data inputs, about one a bit,
because the port registers' lead comes to only 11 ps at FF, and sign-off
holds them within 45.45 ps of the mean at SS. The shift paths take 192, and
the step from the port registers to the vertex pipeline's lead 198.


Trials
------

Every trial ran on eight threads from a clean build folder, but p14, p15, c5
and c6, which took the placed databases of p13, p8, c3 and c3. Power is the sign-off's on
the trial's rev A, the other figures the flow's.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - trial
     - change
     - power (mW)
     - hold buffers
     - tree buffers
     - setup in the flow (ps)
   * - p1
     - gates from 4 bits, slot lead 45 ps
     - 92.16
     - 1,396
     - 1,984
     - +16.9
   * - p2
     - p1 with the slot lead at 110 ps
     - 93.83
     - 1,088
     - 2,517
     - +52.6
   * - p3
     - a weight on power in synthesis in place of a floor
     - 93.26
     - 1,104
     - 1,824
     - +53.9
   * - p4 to p7
     - floors of 8, 16, 32 and 64 bits
     - 91.51, 92.81, 90.89, 91.64
     - 1,531, 1,383, 1,588, -
     - 1,704, 1,853, 944, 1,016
     - +36.0, +26.9, +48.8, -
   * - p8
     - p6 with the two hold fixes (two tiers)
     - 90.87
     - 1,557
     - 920
     - +55.1
   * - p9
     - p8 with enables on the vertex pipeline and the chain register in the
       RTL
     - 90.46
     - 1,556
     - 1,155
     - +37.9
   * - p10, p11
     - p8 with tier leads of 20 and 10 ps; with a port lead of 45 ps
     - 91.07, 91.17
     - 1,419, 1,493
     - 963, 1,047
     - +50.9, +52.2
   * - p12, p13
     - p8, and p9, with three tiers
     - 92.68, 91.60
     - 1,191, 1,195
     - 1,638, 1,497
     - +52.0, +36.3
   * - p14, p15
     - p13, and p8, with a clock slew aim of 60 ps
     - 93.01, 91.94
     - -, 1,042
     - 2,588, 1,208
     - +29.2, +51.7
   * - c1, c2
     - p15, and p8, with the M6 straps at 2.7 um
     - -, 90.94
     - -, 1,552
     - 2,057, 910
     - +29.9, +39.2
   * - c3
     - c2 with three tiers and the packers' output registers ungated
     - 91.17
     - 1,256
     - 1,101
     - +47.1
   * - c4
     - c3 with two tiers
     - 91.13
     - 1,373
     - 913
     - +49.4
   * - c5
     - c3 with every vertex input net kept free of hold buffers (hold at
       FF -28.6 ps)
     - -
     - 489
     - 1,101
     - +45.0
   * - c6
     - c3 with the vertex inputs' shared nets kept free of hold buffers
     - 91.17
     - 1,242
     - 1,101
     - +46.3

A dash marks a figure that was not taken: p7's and c1's hold census and
c1's power, since their trees were already far off. The grid trials t1 to t8
ran on release 1.4's netlist; t8, the change taken, read 1.438% and 1.131%
there at +59.3 ps of setup at sign-off.

Trial p9 put enables into ``rtl/vtc_lane.v`` where the breakdown shows that
the RTL hides them: ``r0_vertex`` to ``r2_vertex`` loaded every cycle, though
only a valid corner's value is read (valid in 84% of the workload's cycles),
and the chain register loaded a packer word it would not pass on (valid in
17 to 63% of the cycles by lane). The equivalence checker compares the
register files at their pins, and there the changed RTL writes other data in
cycles whose write enable is low, so it reports a difference. An SBY proof
of each lane against release 1.4's lane, with the register files cut out and
their write data compared only under their write enables, closed by
k-induction at k = 2 on z3 for all four lanes in 11 minutes, and failed as it
must on a copy whose ``r1_vertex`` loads one corner late. The change saved
0.41 mW against p8, but setup in the flow fell by 17 ps (+37.9 against
+55.1 ps), so release 1.5 keeps release 1.4's RTL.

Run times
---------

On this machine, on eight threads: synthesis about 30 s, the layout from
the netlist to GDS about 2 min (the tree stage 21 to 26 s of it), rev B's ECO
about 30 s, a power check alone 6 min, a power and drop check 7 to 8 min, a
whole sign-off of one revision 14 to 16 min, and ``make signoff`` on both
revisions with every own check 30 to 33 min (the --record runs). The
release run took 77 min 6 s, and ``make ci`` from a clean clone with an
empty home folder 8 min 11 s on commit 31edd75.
