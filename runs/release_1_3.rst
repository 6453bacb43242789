Release 1.3
===========

Release 1.3 makes one functional change after the base masks: the interrupt
enables (``IRQ_ENABLE`` at 0x28) and the 64-triangle block limit
(``CTRL.TRI64``), built in metal alone from the spare cells of release 1.2,
on both revisions. Every base layer is release 1.2's.

It was made from a clean checkout of commit 797b2f5, with an empty build
folder and an empty home folder, by ``make release``, in 82 min 57 s on eight
threads. The run rebuilt release 1.2's rev A and rev B from ``rtl/`` and
found their routed DEFs byte-identical to release 1.2's (``make base-1-2``)::

    release 1.2 rev A rebuilt: build/nechako/final.def sha256 3e266fc9814c968b7abaf4ab1119e5afba6ef728457f45dc8105219f59a95053
    release 1.2 rev B rebuilt: build/nechako_revb/final.def sha256 063cff106c929695f4276d8037ad65c2a1a3ee6feffdbb0c4c9e9916638b53f9

It then applied the spare patch, ran rev B's ECO on the changed rev A, ran the
sign-off command on both revisions with every own post-layout check (runs
signoff-15 and signoff-revb-12), ran the command again under its release bars
(runs release-7 and release-revb-7), built and read back the hand-off views
(run views-7), drew two more DRC windows on each revision and the pictures.
The four verdicts were::

    SIGNOFF PASS nechako: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own post-layout check passed and was seen to fail on its bad input,
including the new ones (``mask-layers``, ``spare-cells`` with the patch,
``equiv-1-3`` and ``equiv-revb``, which gave ``EQUIVALENT`` on both
revisions), and every view read-back passed and rejected its bad view. The
four DRC draws passed:

.. code-block:: text

   nechako seed 5:      PASS  drc  3 of 3 items passed, 253 s
   nechako_revb seed 5: PASS  drc  3 of 3 items passed, 212 s
   nechako seed 6:      PASS  drc  3 of 3 items passed, 230 s
   nechako_revb seed 6: PASS  drc  3 of 3 items passed, 232 s

The target still ended with exit code 2, on one step: the hold census looked
for the stage databases of the release 1.3 layout, which has none of its own
(``hold cells: build/nechako_1_3/8_repair.def is missing``), so it and the
wire split behind it did not run. Commit 8cb3565 points the census at the
base's stages, since the change adds no cell, and ``make hold-cells
hold-cells-revb hold-cells-fails wire-split wire-split-fails`` then passed in
the same build in 37 s. No layout or sign-off input changed between the two.
The routed DEFs of release-7 and release-revb-7 (sha256 dc3a8b231593 and
b1bc942f15a7) are byte-identical to those of the trials signoff-14 and
signoff-revb-11, which wrote ``runs/signoff.csv``, and the record check held
every main figure to it. The excerpts of release-7 and release-revb-7 are in
``runs/signoff_rev_a.rst`` and ``runs/signoff_rev_b.rst``.

Two earlier release attempts were stopped by hand after a failure:

* Commit f9f7f47: ``make signoff`` did not build the patched RTL or its
  synthesis, so the sign-off of rev A failed ``design``, ``bench``, ``equiv``
  and the checks behind them. ``make signoff`` now builds both (5f620ac).
* Commit 5f620ac: all four sign-off runs of ``make signoff`` passed, but
  ``mask-layers`` failed on rev A, because ``make base-1-2`` built release
  1.2's DEF and not its GDS (``FAIL no GDS at build/nechako/final.gds``). It
  now builds both (797b2f5).

The change in metal
-------------------

The RTL change is ``eco/release_1_3.patch``. Synthesised on its own it adds
19 registers to release 1.2's 13,501 (``make synth-1-3``, 55,321 cells). The
patch file ``eco/spare_patch_1_3.txt`` builds them and their cones from 112
spares in 13 islands and moves 13 inputs of existing cells:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - island
     - spares used
   * - 0, 1, 3
     - 5, 12 and 15: the 0x28 decode, ``IRQ_ENABLE``, ``CTRL.TRI64`` and its
       bundle bit, the read data of both, the interrupt mask and the
       ``AXI_ERROR`` synchroniser (``pclk``)
   * - 6, 9
     - 2 and 12: the ``AXI_ERROR`` interrupt source, the core's ``TRI64``
       copy, its three delays and the close window (``clk``)
   * - 19, 28, 40, 50
     - 14 each: each lane's two ``TRI64`` copies, the repeaters towards the
       next lane, the ``tris`` compares and the close term
   * - 17, 29, 37, 47
     - 3, 2, 3 and 2: each lane's admission wait at its ready flop

By type: 25 ``INVx2``, 19 ``SDFHx1``, 14 ``AND2x2``, 13 ``NOR2x1``, 12
``NAND2x1``, 7 ``NAND3x1``, 7 ``OAI22x1``, 4 ``NOR3x1``, 4 ``BUFx4``, 3
``AO21x1``, 3 ``AOI22x1`` and 1 ``OR2x2``. The stage (``make metal``,
``eco/metal_1_3.tcl``) rewired them in 14 s and routed the 232 nets that
gained or lost a pin again (the spares' tie nets, eight clock leaves and the
nets that the new cells join) in V1 and M2 to M7, with no route violation.
It added, removed, moved and resized no cell of release 1.2's 467,576, fill
and taps included. No cell was left without a load.

Two trials led there. In trial metal-1 the core's ``TRI64`` window drove
the lanes' close logic straight from the register file, through three
``INVx2`` pairs along the block. The close path to lane 3's valid flops
then missed setup:

.. code-block:: text

   Startpoint: spare_9_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane.u_lookup.valid_way1[46]$_SDFFE_PP0P_
        409.1 v spare_9_0/QN          ...  762.2 ^ spare_40_14/Y
        933.1 v _067030_/Y (OA211x2)  ... 1282.2 v valid_way1[46]/D
       -159.1   slack (VIOLATED)

About 350 ps went on the wire and 420 ps on the lane's own close cone, which
clears the remap table in one cycle, so no choice of spares could mend it.
The RTL gained a register stage in each lane for both bits (the same delay on
both keeps the window's argument), and the patch two spare flops per lane.
Trial metal-2 met every path, and the stage's own report gave a setup WNS of
+44.7 ps at SS on a packer path that release 1.2 has too, and hold +9.5 ps at
FF.

The equivalence checker could not pair the spare flops with the RTL's
registers by name at first and gave no answer (exit 2). On a copy whose used
spare flops carry the names of the registers that they build
(``scripts/spare_registers.py``), it proved the changed netlist equal to the
release 1.3 RTL (``make equiv-1-3``). The sign-off command's own equivalence
checks compared the original names and passed.

The first sign-off of the layout (trial so-a1) failed ``crossings``: two
crossings of spare flops had no entry, because the entries named the RTL's
registers and the command searches the changed netlist. They are now listed
by their output nets (``r13_irq_error_source_n``, ``r13_bundle_tri64_n``), and
so-a1x passed.

New paths
---------

The stage times the new paths on its extracted wires at SS and FF, over both
corners (``build/nechako_1_3/metal.log`` of the release run). Each lane's
copies sit at the end of a repeater chain from the core's flops by the
register file, so the worst path from the core runs the whole chain and ends
at lane 3; its hold is the lane's own.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - new path
     - setup ps
     - hold ps
     - lanes 0, 1, 2, 3 hold ps
   * - core's ``TRI64`` copy to the lanes' copies
     - +314.2
     - +88.2
     - +88.2, +116.8, +159.3, +173.5
   * - core's close window to the lanes' copies
     - +309.9
     - +74.5
     - +74.5, +96.7, +135.6, +141.5
   * - lane copy to the ready flop (admission wait), worst lane
     - +445.2 (lane 3)
     - +64.6 (lane 1)
     - +66.9, +64.6, +70.3, +65.9
   * - lane copy through the close term to the remap's flops, worst lane
     - +92.7 (lane 2)
     - +92.3 (lane 1)
     - +107.6, +92.3, +93.2, +107.7
   * - ``IRQ_ENABLE`` to ``apb_irq``
     - +9642.2
     - +60.5
     -

The close term's setup per lane is +135.6, +139.5, +92.7 and +109.3 ps. The
sign-off command's timing agrees in kind: its worst paths in both modes are
release 1.2's, and no new path is among them.

Layers and spares after the change
----------------------------------

``make mask-layers`` compared each revision's GDS with release 1.2's, layer by
layer, in the release run. On both revisions exactly twelve layers differ,
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 (GDS 21, 20, 25, 30, 35, 40,
45, 50, 55, 60, 65 and 70), and every base layer is unchanged, M1 and V0
included, so the router reached every newly connected pin from M2 through V1
inside the pin's own M1 shape. ``make mask-layers-fails`` rejected the copy
with one M1 shape moved and the missing file. The sign-off command's frozen
check agrees: ``base_layers``, ``placement``, ``ports``, ``pins`` and
``outline`` of rev A have 0 changes against release 1.2's rev A, and it counts
233 nets routed again (the stage counts 232, because it names only nets that
gained or lost a pin).

``make spare-cells`` with the patch file passed on both revisions, and ``make
spare-cells-fails`` rejected the two new bad layouts (a spare in use that the
patch doesn't list, a listed spare still on its tie net) and the four old
ones:

.. code-block:: text

   Cell                  Placed  Used  Left
   SDFHx1                   212    19   193
   INVx2                    212    25   187
   NAND2x1                  159    12   147
   NOR2x1                   159    13   146
   AND2x2                   106    14    92
   OR2x2                    106     1   105
   AOI22x1                  106     3   103
   AO22x1                    53     0    53
   OAI22x1                   53     7    46
   AO21x1                    53     3    50
   XOR2x2, XNOR2x2           53     0    53 each
   NAND3x1                   53     7    46
   NOR3x1                    53     4    49
   BUFx4                     53     4    49
   TIEHIx1                   53     0    53
   Islands                              53 (40 complete)
   Spares used                          112, in 13 of 53 islands, and 13 reconnected inputs
   Worst distance to a complete island  52.704 um, _098771_ at (2.403, 20.925), island 5
   Cells beyond the reach               10829 of 61993 cells (20.0 um, not applied after a change)

The worst distance is now a figure and not a bar. The cells farthest from a
complete island are those of the register file at the west end, whose three
nearest islands (0, 1 and 3) the change used.

The 19 used spare flops are off the scan chains. ``make scan-flush`` traced
and flushed the same 16 chains of 13,493 flops as release 1.2 on both
revisions, so 19 of the 13,512 functional flops are outside the chains.

Before and after
----------------

Release 1.2 is runs signoff-13 and signoff-revb-10, release 1.3 runs
signoff-15 and signoff-revb-12 (figures equal to release-7 and
release-revb-7). Rev B's figure follows rev A's where it differs. Port
figures are the worst slack of each port class (section Port budgets of the
excerpts).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - cells after synthesis (sign-off count)
     - 55,202
     - 55,303 (release 1.3 RTL)
   * - placed cells (spare islands), cell area
     - 63,742 (1,749), 9,963.7 um2
     - the same cells in the same places
   * - spares used, islands complete
     - 0, 53
     - 112, 40
   * - setup at SS, functional
     - +56.8 ps, rev B +48.5 ps
     - +56.8 ps, rev B +49.7 ps
   * - hold at SS, FF, functional
     - +27.5 ps, +9.3 ps
     - +27.5 ps, +9.3 ps
   * - setup at SS, shift
     - +283.6 ps
     - +283.1 ps
   * - vertex inputs, setup SS / hold FF
     - +85.7 / +10.6 ps, rev B +84.8 / +10.5 ps
     - +56.9 / +10.6 ps, rev B +58.1 / +10.6 ps
   * - vertex outputs, setup SS / hold FF
     - +230.1 / +49.3 ps
     - +231.0 / +49.3 ps, rev B +229.8 / +49.3 ps
   * - slot inputs, setup SS / hold FF
     - +66.3 / +11.7 ps, rev B +48.5 / +18.0 ps
     - +65.3 / +11.6 ps, rev B +49.7 / +18.0 ps
   * - slot outputs, setup SS / hold FF
     - +172.8 / +54.6 ps, rev B +159.6 / +62.8 ps
     - +173.8 / +54.7 ps, rev B +159.8 / +62.7 ps
   * - descriptor inputs and outputs, setup SS
     - +99.9 ps, +146.3 ps
     - +98.9 ps, +147.2 ps
   * - AXI inputs and outputs, setup SS
     - +82.6 ps, +187.2 ps
     - +81.6 ps, +187.7 ps
   * - hold at FF of the descriptor, AXI, APB and scan inputs
     - +23.4, +15.9, +12.3, +12.6 ps
     - +23.4, +15.9, +9.9, +12.8 ps
   * - hold at FF of the descriptor, AXI and APB outputs
     - +49.1, +48.3, +47.5 ps
     - +49.1, +48.6, +49.6 ps
   * - hold buffers
     - 1,031 (81.2 um2)
     - 1,031, the same cells
   * - clock mean arrival at SS, skew, port register skew (``clk``)
     - 285.4 ps, 52.6 ps, 34.3 ps
     - 285.4 ps, 52.6 ps, 34.3 ps
   * - ``pclk`` port registers, arrival at SS, port skew
     - 107, 67.3 ps, 0.8 ps
     - 110, 67.8 ps, 2.6 ps
   * - power, leakage, clock
     - 95.1 mW, 2.35 mW, 6.7 mW
     - 95.1 mW, 2.35 mW, 6.74 mW
   * - IR drop, VDD and VSS
     - 1.73%, 1.75%
     - 1.73%, 1.75%
   * - routed wire
     - 466,706 um, rev B 468,132 um
     - 469,228 um, rev B 470,650 um
   * - congestion peak of the global route, horizontal layers
     - 82% at (207.5, 50.7) um
     - 82% at (207.5, 50.7) um
   * - SLVT share
     - 1.09%
     - 1.09%
   * - DRC markers of stock rules, not judged
     - 25,787
     - 25,829

Every margin of an unchanged path is within release 1.2's less 2% of the
period (18.2 ps). One changed path is not: the vertex inputs lost 28.8 ps of
setup in rev A (26.7 ps in rev B), because their worst path, ``vtx3_last`` to
``g_lane[3].u_lane.u_input.vtx_ready`` in release-7, now passes the spare
``AND2x2`` of the ``TRI64`` wait after the ready flop's multiplexer (42.7 ps
with its wire in the stage's own timing of trial metal-2). The other vertex
ports keep their margins. The APB inputs lost 2.4 ps of hold at FF
(``apb_pwdata[5]``), within the band. The 42 more DRC stock markers and
the 2.5k um more wire are the new nets in metal.

Wire by net class
-----------------

``make wire-split`` on rev A's layout, after the release run:

.. code-block:: text

   net class             release 1.2   release 1.3
   spare tie nets                805 um        794 um
   clock                      25,980        26,010
   hold buffer nets            7,578         7,583
   feeding a scan input       95,571        95,950
   other                     336,771       338,892
   all                       466,706       469,228

   scan chains, flop to flop  24,436        24,436 um

The patch's new nets add 2.1k um to the function nets. The spare tie nets
lost 11 um to the spares taken off them, and the clock leaves gained 30 um to
reach the eight spare flops on them.

Hold census
-----------

``make hold-cells`` and ``make hold-cells-revb`` found the same 1,031 hold
buffers as release 1.2 on both revisions, with the same classes and stages
(vertex inputs 641, function 252, shift 101 and the rest as in release 1.2),
since the change added no cell.

Not checked
-----------

The metal-only change was not tried on rev B's release 1.2 database
directly, and the gate-level bench of the sign-off (``gatesim``) is the only
simulation of the changed netlist. The two surviving hand-written mutants of
the change are argued, not proved, in the verification notes.
