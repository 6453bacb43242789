Release 2.0
===========

Release 2.0 adds a 1.2 GHz speed grade. One routed layout of each revision
serves both grades: it is signed off with ``clk`` at 833 ps
(``nechako_g12``, ``nechako_g12_revb``) and at 909 ps (``nechako``,
``nechako_revb``). The function at the ports is release 1.5's cycle for
cycle, so ``rtl/`` and the bench are unchanged, and so are the outline, the
pins and the macro places. Every port budget keeps its share of the period,
and the crossings and asynchronous inputs are bounded by one core period.

It was made from a clean checkout of commit f031ee3, with an empty build
folder and an empty home folder, by ``make release``, started at 23:25 on
the 25th and ended with exit code 0 after 89 min (5,340 s). Its ``make
signoff`` synthesised the RTL, laid out rev A from scratch, ran rev B's ECO
on it, ran the sign-off command on all four configurations, two at a time
at seven threads each (runs signoff-19, signoff-g12-2, signoff-revb-16,
signoff-g12-revb-2), and every own post-layout check, and all passed. The
release bars then passed for both revisions at both grades (runs
release-11, release-g12-2, release-revb-11, release-g12-revb-2), the views
were built from the 1.2 GHz release runs and read back with every bad view
rejected (run views-11, ``commit.txt`` f031ee3bdda2 on both revisions), and
the hold census, the wire split, two more DRC draws on each revision (run
drc-seeds-11), the pictures and the drop maps followed. The eight verdicts
were::

    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_g12_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_g12_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed DEFs (sha256 301f0002bf9b for rev A and b54d4f1666be for rev B)
are byte-identical to those of the --record runs that wrote
``runs/signoff.csv``, and the record check held every main figure to them.
Every own post-layout check passed and was seen to fail on its bad input,
and the four DRC draws passed:

.. code-block:: text

   nechako seed 5:      PASS  drc  3 of 3 items passed, 219 s
   nechako_revb seed 5: PASS  drc  3 of 3 items passed, 229 s
   nechako seed 6:      PASS  drc  3 of 3 items passed, 237 s
   nechako_revb seed 6: PASS  drc  3 of 3 items passed, 216 s

Commits after bfd3e3f and up to f031ee3 changed records, documents and
pictures only. An earlier ``make release`` from a clean checkout of
bfd3e3f, started at 21:25, passed the same ``make signoff`` (runs
signoff-18, signoff-g12-1, signoff-revb-15, signoff-g12-revb-1) and rev A's
release bars (release-10, release-g12-1). At about 22:30 the machine's disk
filled with trial folders: rev B's two release runs stopped with a
traceback, the views and DRC draws could not write, and the target ended
without exit code 0. The parts that had not run then passed when run again
in the same checkout (release-revb-10, release-g12-revb-1, drc-seeds-10,
views-10), but that did not make one complete run, so the run above was
made from a new checkout with the trial folders deleted and the free disk
checked first (66 GB).

The excerpts of the four runs of ``make signoff`` are in
``runs/signoff_rev_a.rst``, ``runs/signoff_rev_b.rst``,
``runs/signoff_g12_rev_a.rst`` and ``runs/signoff_g12_rev_b.rst``.

Measurement and plan
--------------------

Release 1.5's netlist (sha256 a864c15ffd87) went through placement and the
clock tree with the 1.2 GHz constraints (trial m1), with scan, the clock
gates, 5% OCV and the uncertainties in. ``scripts/path_classes.tcl`` sorts
the setup endpoints of the tree stage by class, at SS, and gives each
class's worst path with the number of cells on it:

.. code-block:: text

   class        failing      <80   worst ps  depth  worst path
   inputs             2      306      -47.4      3  axi_wready -> u_writer.u_wdata.u_data_gate.u_icg/ENA
   outputs            0        0          -      -  none within the margin
   macros             0        0          -      -  none within the margin
   remap              0        0          -      -  none within the margin
   staging            0      186       57.7     16  g_lane[3].u_lane.r2_vertex[0] -> g_lane[3].u_lane.u_stage.xmax[17]
   packers            0      111       26.0     24  g_lane[0].u_lane.u_stage.packed_wmin[0] -> g_lane[0].u_lane.u_packer.width_w[4]
   writer             0       13       49.8     16  u_writer.u_burst.page[0] -> u_writer.u_burst.page_next[27]
   slots              0        0          -      -  none within the margin
   lane_input         0        0          -      -  none within the margin
   registers          0        3       65.6     14  u_regs.u_counters.corner_seen[1] -> u_regs.u_counters.corners[21]
   other              0       22       31.4     17  g_lane[3].u_lane.r2_vertex[49] -> clockgate$_153/ENA

Only two endpoints failed, both at the AXI data's clock gate. The remap hit,
allocate and replace with its bypass, the staging bounds, the FIFO and the
macro paths all had more than 80 ps. The failing path is three cells from
``axi_wready``, but the gate was clocked 132 ps after the edge, 280 ps
before the registers' mean arrival (411.7 ps), because the tree builder
clocks gates ahead of their registers by the depth of the tree behind them.
The same tree took 2,583 buffers, against 1,101 in release 1.5, and the
builder reported a gate clocked 264 ps ahead of its last register. The plan was
therefore:

1. Synthesise for 833 ps, so that synthesis spends its own effort on the
   logic depth. No path class needed a change of the RTL.
2. Build the tree around the clock gates (review finding 1), which is also
   the cause of the one failing class.
3. Keep rev B's ECO as it is and check the slot ready path there (finding
   4).
4. Use SLVT only where repair needs it.

Step 1 alone closed the grade: with release 1.5's flow the netlist built for
833 ps kept +32.4 ps after the tree (trial s1), and that is the release's
layout. Step 2 reached its aims in the trials below, but the project's own
proof of rev B could not prove the changed trees, and the release keeps
release 1.5's tree stage.

Changes
-------

**Synthesis at 833 ps.** Synthesis reads the 1.2 GHz constraints. It met the
period by its own estimate with 49,150 cells and 3.1% SLVT (release 1.5:
48,992 cells at 909 ps). After placement and the tree with release 1.5's
flow, that netlist kept +32.4 ps at SS (trial s1), and its routed layout
passed the sign-off's slack, clocks and electrical checks at 833 ps.

**Crossings.** The constraints bounded the crossings and the reset inputs
by 909 ps in every mode. Each functional mode now bounds them by its own
core period, and scan shift by 833 ps, which serves both grades.

**The clock tree.** Tried in the tree stage and not taken; see The clock
tree below.

**Configurations.** ``signoff/nechako_g12.toml`` and
``signoff/nechako_g12_revb.toml`` sign off the layouts of ``nechako`` and
``nechako_revb`` with the design file ``design_g12.json`` (``clk`` at
0.833 ns) and the locked limits of the grade. Rev B at 1.1 GHz now includes
only its own locked limits file. ``make signoff`` and ``make release`` run
the two grades of a revision side by side, each at 7 cores.

The clock tree
--------------

Synthesis gates banks inside the modules that the RTL gates as a whole (the
packers, the staging bounds and the AXI data), so 134 banks passed two
gates, and the packers' gates drove 575 registers each over up to 200 um.
The tree builder clocks a gate ahead of its registers by the depth of the
tree below it, and then delays every other branch to match. How deep the
deepest gate's tree came out decided the size of the whole tree. Three
changes in the tree stage were tried (commits 28fb5ae to b44778e):

1. Each inner gate moves onto its outer gate's clock and takes the AND of
   both enables. Both latches are open while the clock is low, so the gated
   clock is the same in every cycle, and in shift both enables are forced
   by ``scan_en``. The sign-off's ``equiv`` and ``rtl`` checks prove the
   result, which treats clock gates as enables.
2. Every register gate is copied for groups of its registers by place, at
   most 128 within 40 um, and each copy stands at its group's centre and is
   the smallest gate for its group's size. Groups of up to 32 are driven by
   their gate directly, as a leaf, and larger ones get a small tree below
   it.
3. With the gates among their registers, the registers are clocked about
   45 ps earlier than on release 1.5's tree, and macro branches on the
   slice taps left the register files only 27 ps ahead of them, which took
   278 hold buffers at the macro inputs (trial g3). The macro branches now
   hang on the half trunks, a tap earlier (6 such buffers in trial g5).

Gates only at the leaves (groups of 16 or 32) gave the most regular trees,
but the tree above them then runs in every cycle, and the clock took 3 mW
more than release 1.5's on the workload. Groups of 128 let a subtree stop
with its gate. All four configurations passed sign-off on trial p3's
layouts (--record runs of b44778e), and so did p1's. The project's own proof
of rev B against the RTL (``equiv-revb``) then ended INCONCLUSIVE on p3's
rev B: no relation between the registers, 13,582 points undecided. On the
tree stage's netlist it ended the same with the merge alone (trial mo),
had no answer after 660 s with the copies alone (trial nm), and proved
release 1.5's tree in under a minute (trial ctl). The sign-off's own equiv
and rtl checks had passed, but a check that fails stays in, so the
release keeps release 1.5's tree stage (commit da7a9e2) and finding 1
stays open in ``signoff/pending``. After the release run, p3's tree stage
was built again on the release's placed netlist (trial p3-eq, the same
1,336 buffers), and the proof's job was tried in six variants: another hint
stage from the placed netlist, other modes, a named reset and paired
registers. None ended EQUIVALENT, and 10,667 registers behind merged or
copied gates stayed without a partner (``tools/README.rst``). The trials
of the tree were:

.. list-table::
   :header-rows: 1

   * - trial
     - gate groups
     - copies
     - tree buffers
     - power, 1.2 GHz
     - power, 1.1 GHz
   * - s1 (release 1.5's tree)
     - none
     - 0
     - 1,033
     - 95.75 mW
     -
   * - g6
     - 16 within 16 um, ``ICGx4``, at the leaves
     - 906
     - 1,119
     - 100.76 mW
     -
   * - p2
     - 24 within 20 um, sized, at the leaves
     - 607
     - 1,104
     - 99.94 mW
     -
   * - p1
     - 32 within 24 um, sized, at the leaves
     - 443
     - 1,050
     - 99.37 mW
     - 94.35 mW
   * - p3
     - 128 within 40 um, sized, subtrees below
     - 153
     - 1,336
     - 97.96 mW
     - 93.06 mW

All of these are on the netlist synthesised at 833 ps. Power is the
sign-off's on the workload at TT; p1's figures are those of its --record
runs. The review asked for the tree's size within 10% across three
netlists that differ only in a small change. Synthesis with the slot ready
lead at 100, 110 and 120 ps gave three such netlists. The tree stage's
arrivals are from ``scripts/tree_arrivals.tcl`` (registers of ``clk``,
register files aside, whose branches are clocked early on purpose); the
spread includes the port registers' 30 ps lead:

.. list-table::
   :header-rows: 1

   * - flow, netlist (slot lead)
     - tree buffers
     - mean arrival SS / FF
     - spread SS / FF
   * - release 1.5's tree, 110 ps (s1, the release's layout)
     - 1,033
     - 314.4 / 185.5 ps
     - 49.6 / 33.1 ps
   * - release 1.5's tree, 100 ps (o2)
     - 1,023
     - 312.0 / 183.9 ps
     - 44.5 / 27.5 ps
   * - release 1.5's tree, 120 ps (o3)
     - 3,021
     - 378.0 / 223.8 ps
     - 40.9 / 28.0 ps
   * - gates at the leaves, 16 a group, 110 / 100 / 120 ps (g3, g3b, g3c)
     - 1,119 / 939 / 997
     -
     -
   * - gates at the leaves, 32 a group, 110 / 100 / 120 ps (p1, q100, q120)
     - 1,050 / 768 / 831
     -
     -
   * - merged and copied gates, 110 ps (p3)
     - 1,336
     - 278.1 / 165.9 ps
     - 51.0 / 32.8 ps
   * - merged and copied gates, 100 ps (q100)
     - 1,856
     - 287.7 / 170.9 ps
     - 54.4 / 34.6 ps
   * - merged and copied gates, 120 ps (q120)
     - 1,265
     - 270.7 / 161.6 ps
     - 49.8 / 34.1 ps

With the gates merged and copied, the gates no longer set the tree's
latency: the mean arrival moved by 17 ps across the three netlists, against
66 ps with release 1.5's tree, and the builder reported gates clocked at
most 106 to 116 ps ahead of their last register, against 201 to 259 ps with
release 1.5's tree on the same netlists. The buffer count still moved by
more than 10% (1,265 to 1,856), and by less than 10% of the mean (939 to
1,119) only with every gate at a leaf, which costs the power target. In
each family most of the difference lies in buffers that the builder puts in
front of single gates and in the size of the leaf buffers it picks.

Register file accesses
----------------------

``make macro-accesses`` runs the workload with counters bound into each lane
and the writer (``tb_checks/vtc_macro_accesses.sv``) and prints each
macro's reads and writes beside the transfers that the function needs:

.. list-table::
   :header-rows: 1

   * - macro (each lane, lane 0 shown)
     - reads
     - needed
     - writes
     - needed
   * - remap, 64x64
     - 7,632
     - 7,632 indices
     - 2,014
     - 2,014 new vertices
   * - staging X and Y, 128x64
     - 2,014
     - 2,014 packed vertices
     - 2,014
     - 2,014 new vertices
   * - staging Z and 1/W, 128x64
     - 2,014
     - 2,014
     - 2,014
     - 2,014
   * - triangles, 128x64
     - 1,274
     - 1,274 rows of two
     - 2,544
     - 2,544 triangles
   * - output FIFO, both halves
     - 5,727
     - 5,727 AXI beats
     - 5,727
     - 5,727

Lanes 1 to 3 agree in the same way. Every access is one that the function
needs, so no macro access can be gated. The triangle macro is written once a
triangle although a row holds two. Pairing them would halve its writes, but
each lane would need a register for the first triangle and a flush at every
close, and this is not done.

Hold buffers
------------

The census of the release's rev A (``make hold-cells``; rev B has the same
cells), against release 1.5 and trial p3, whose tree was not taken:

.. list-table::
   :header-rows: 1

   * - hold cells by the path they serve
     - release 1.5
     - release 2.0
     - trial p3
   * - vertex inputs
     - 603
     - 828
     - 792
   * - register paths (mostly the vertex pipeline's steps)
     - 372
     - 516
     - 30
   * - scan shift paths
     - 192
     - 164
     - 86
   * - other inputs (APB, AXI, descriptor, slot, scan)
     - 75
     - 97
     - 72
   * - register file inputs
     - 0
     - 3
     - 25
   * - total
     - 1,242
     - 1,608
     - 1,005

Setup repair at 833 ps sized up the register paths, and the shorter of
them now need padding: 516 cells on register paths, most of them where the
vertex pipeline's lead steps down from the port registers' (``in_y`` into
``r0_vertex``, for example), against 372 in release 1.5. The count misses
the release's aim of at most 1,372 and is listed in ``signoff/pending``.
The trees with merged and copied gates held it at 985 to 1,119 (trials g5,
p1, p3), since there the pipeline registers' leaves came closer together,
but could not be taken (see The clock tree).

On the scan chains, ``scripts/scan_link_holds.tcl`` counts hold cells by
link. In release 1.5, 149 sat on the 630 links that leave or enter a leaf
behind a clock gate (95 between the leaves of two gates), 15 on the 124
links between free leaves and 23 on the 12,710 links within a leaf. The
gated branches hang below gates near the root, so the arrivals of their
leaves differ by those branches. In release 2.0 it is 113 on 607 such
links, 13 on 82 and 9 on 12,718, and in trial p3 it was 59 on 612. The
chains already run leaf by leaf, so reordering them gains nothing more; the
cause is the tree, which stays as in release 1.5.

The slot ready path
-------------------

At 833 ps both revisions' worst setup path runs from a slot ready input
into the slot port register. Synthesis at 833 ps built the ready logic
again: the select of the 24 skid and port registers now passes an
``OA21x2`` (17 pins) and an ``INVx1`` (8 pins), where release 1.5 had one
``AO32x2`` for all 24 at 88 ps. Rev A's path at SS in the record run of the
1.2 GHz grade, from ``timing/func/SS/setup.rpt``::

    constraints' reference register (packer, two gates deep)   328.9
    input external delay (55% of 833 ps)                        787.0
    slot2_ready (in)                                            789.6
    port_buffer6758/Y   BUFx4_ASAP7_75t_R   fanout 6            838.4
    _054618_/Y          OA21x2_ASAP7_75t_L  fanout 17           892.6
    _054621_/Y          INVx1_ASAP7_75t_L   fanout 8            936.8   slew 66 ps
    _054643_/Y          AO332x1_ASAP7_75t_R                     988.6
    hold11117/Y         HB1xp67_ASAP7_75t_R                    1026.8
    g_lane[2].u_slot_out.port_data[7] D                        1026.9
    its clock, 284.0 ps after the edge, less 27 ps of
    uncertainty and 32.7 ps of setup time                      1057.3   slack +30.4

The port register is clocked 45 ps before the reference register, the lead
that its hold from the port needs, and hold repair still put a 38 ps buffer
on its input. Rev B's path is the same kind, from ``slot0_ready`` on the north edge
into ``g_lane[0].u_slot_out.port_data[1]``: the port buffer's output comes
8.1 ps later than rev A's, the ``AO332x1`` takes 71.3 ps and the hold
buffer 37.6 ps, and the slack is +19.0 ps at 833 ps (+53.2 ps at 909 ps,
against release 1.5's +37.3 ps). Rev B's ECO added and moved no cell, so
it inherits rev A's netlist as the finding asked. The margin is thin, and
the hold buffer on the path holds much of it. Registering the ready would
take both away but changes the skid buffer, and was not tried.

Trial s2 copied every gate within three levels of a slot ready input that
drives more than 8 pins, so that the select that drove 24 skid and port
registers (an ``AO22x2`` at 73.6 ps and 113 ps of slew in trial p1) was
split four ways (46.4 ps). The path then met hold from the port by less,
since the skid registers are clocked about 37 ps ahead of the mean and the
port's minimum delay is 0, so hold repair put a 38 ps ``HB1xp67`` on the
skid register's input, and rev B's slot inputs fell from +49.0 to +23.0 ps
in the flow. The copies are not taken, and the path is left as synthesis
builds it.

Figures
-------

Every figure below comes from the --record runs on the layouts of
commit da7a9e2, which the release run rebuilt byte for byte and whose
figures its record check matched (see the top of this record), and release 1.5's from its release runs (release-9,
release-revb-9). Slacks are at SS for setup and at FF for hold unless named.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - rev A, 1.2 GHz
     - rev B, 1.2 GHz
     - rev A, 1.1 GHz
     - rev B, 1.1 GHz
     - release 1.5, rev A
     - release 1.5, rev B
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup
     - +30.4 ps
     - +19.0 ps
     - +64.6 ps
     - +53.2 ps
     - +50.4 ps
     - +37.3 ps
   * - hold, FF / SS
     - +10.4 / +17.7 ps
     - +10.8 / +17.7 ps
     - +10.4 / +17.7 ps
     - +10.8 / +17.7 ps
     - +9.7 / +17.7 ps
     - +9.7 / +17.7 ps
   * - scan shift setup
     - +240.5 ps
     - +240.5 ps
     - +240.5 ps
     - +240.5 ps
     - +264.3 ps
     - +264.3 ps
   * - vertex inputs / outputs, setup
     - +46.9 / +183.4 ps
     - +46.9 / +183.4 ps
     - +84.9 / +221.4 ps
     - +84.9 / +221.4 ps
     - +91.9 ps (inputs)
     - +91.0 ps (inputs)
   * - slot inputs / outputs, setup
     - +30.4 / +136.0 ps
     - +19.0 / +120.4 ps
     - +64.6 / +170.2 ps
     - +53.2 / +154.6 ps
     - +50.4 ps (inputs)
     - +37.3 ps (inputs)
   * - descriptor inputs / outputs, setup
     - +81.4 / +134.2 ps
     - +81.4 / +134.2 ps
     - +123.2 / +176.0 ps
     - +123.2 / +176.0 ps
     - met
     - met
   * - AXI inputs / outputs, setup
     - +41.6 / +181.4 ps
     - +41.6 / +181.4 ps
     - +79.6 / +219.4 ps
     - +79.6 / +219.4 ps
     - met
     - met
   * - power on the workload (TT)
     - 95.75 mW
     - 95.76 mW
     - 91.04 mW
     - 91.05 mW
     - 91.17 mW
     - 91.17 mW
   * - static drop, VDD / VSS
     - 1.56% / 1.22%
     - 1.56% / 1.22%
     - 1.44% / 1.13%
     - 1.44% / 1.13%
     - 1.43% / 1.13%
     - 1.43% / 1.13%
   * - cell area
     - 9,429.6 um2
     - the same cells
     - 9,429.6 um2
     - the same cells
     - 9,380.1 um2
     - the same cells
   * - cells after synthesis / placed
     - 49,132 / 58,422
     - the same
     - 49,132 / 58,422
     - the same
     - 48,974 / 57,724
     - the same
   * - clock arrival at the port registers, SS
     - 303.0 ps
     - 303.0 ps
     - 303.0 ps
     - 303.0 ps
     - 308.0 ps
     - 308.0 ps
   * - port register skew, SS
     - 40.8 ps of 41.65
     - 40.8 ps of 41.65
     - 40.8 ps of 45.45
     - 40.8 ps of 45.45
     - 30.2 ps of 45.45
     - 30.2 ps of 45.45
   * - hold cells
     - 1,608
     - 1,608
     - 1,608
     - 1,608
     - 1,242
     - 1,242
   * - throughput, ``TRI64`` at 0 / 1
     - 3.977 / 3.998
     - 3.977 / 3.998
     - 3.977 / 3.998
     - 3.977 / 3.998
     - 3.977 / 3.998
     - 3.977 / 3.998

The sign-off's own hold figure is the worst of SS and FF over both modes;
the FF column above is that figure. SLVT is 0.99% of the cells (581 of
58,422 by ``slvt-share`` on the routed netlist), all of it from synthesis,
since the flow's repairs use no SLVT cell. By unit it is at most 2.5%
(lane 0's staging logic), and 1.2% to 1.4% in the packers and the writer
(``runs/power_2_0_g12.rst``). No path needed more, so SLVT was not used as
a means of closure.

Power by class at TT on the workload, from ``scripts/power_breakdown.py``
(``runs/power_2_0_g12.rst`` and ``runs/power_2_0.rst``, which give every
unit and its SLVT cells):

.. list-table::
   :header-rows: 1

   * - class (mW)
     - 1.2 GHz
     - 1.1 GHz
     - release 1.5, 1.1 GHz
   * - total
     - 95.75
     - 91.04
     - 91.17
   * - internal / switching / leakage
     - 53.40 / 7.20 / 2.35
     - 49.26 / 6.63 / 2.35
     - 49.27 / 6.75 / 2.35
   * - register files (estimated load + Liberty)
     - 74.99 (32.80 + 42.19)
     - 71.95 (32.80 + 39.15)
     - 71.94 (32.80 + 39.14)
   * - flops
     - 10.79
     - 9.92
     - 9.95
   * - clock tree and gates
     - 6.07
     - 5.57
     - 5.68
   * - other logic
     - 3.90
     - 3.60
     - 3.59

The register files' estimated loads (32.8 mW) do not scale with the clock,
so 1.2 GHz costs 4.7 mW more, 5.2% against a 9.1% faster clock. Per cycle the
1.2 GHz part uses 79.8 pJ, against 82.9 pJ for release 1.5 at 1.1 GHz.

The worst path of each grade is a slot ready input into a slot port
register (see The slot ready path). At 909 ps it is the same path with 34
ps more. The worst hold path at FF runs from ``vtx0_z[20]`` into its port
register on rev A (+10.4 ps) and between two of lane 0's packer registers
on rev B (+10.8 ps).

Targets missed
--------------

Against release 2.0's targets, on both revisions:

- Met: sign-off at both grades; power at most 99.5 mW at 1.2 GHz (95.75)
  and 94.3 mW at 1.1 GHz (91.04); cell area at most 10,011.8 um2
  (9,429.6); SLVT at most 32% (1.0%); static drop at most 2% per rail at
  1.2 GHz (1.56% and 1.22%); every functional flop on a chain, with
  synthesis's clock gating; 57 complete spare islands within 20 um; the
  throughput of 3.977 and 3.998; the staging read assertion; rev B's ECO
  with 0 cells added or moved.
- Missed: hold cells at most 1,372 (1,608). Three attempts, each from the
  tree: merged and copied gates (trials g5, p1 and p3: 1,119, 985 and
  1,005), could not be taken, since ``equiv-revb`` could not prove those
  layouts. What limits it is release 1.5's tree at 833 ps: setup repair sized
  up the vertex pipeline's short steps, which then needed padding where
  the port registers' lead steps down (516 on register paths).
- Missed: finding 1's tree size within 10% across three netlists (1,023 to
  3,021 with the release's tree stage). Attempts: gates at the leaves in
  groups of 16 (939 to 1,119, but 100.76 mW), in groups of 32 (768 to
  1,050), and groups of 128 with subtrees (1,265 to 1,856); none could be
  proved by ``equiv-revb``.

Both stand in ``signoff/pending`` and the README. The periods and budgets
were not eased.
