Release 1.2
===========

Release 1.2 adds 53 islands of spare cells to the base of both revisions,
for metal-only fixes after the base masks are made. It was made from a clean
checkout of commit 1614fb8, with an empty build folder and an empty home
folder, by ``make release``. It took 65 min 3 s on eight threads and ended with
exit code 0. The run rebuilt synthesis, rev A's layout and rev B's ECO,
ran the sign-off command on both revisions with every own post-layout check
(runs signoff-13 and signoff-revb-10), ran the command again under its release
bars (runs release-6 and release-revb-6), built and read back the hand-off
views of both revisions (run views-6), counted the hold buffers, split the
wire of rev A by net class and drew the floorplan and congestion pictures.
The four verdicts were::

    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own post-layout check passed on both revisions and was seen to fail on
its bad input in the same run, the views' ``commit.txt`` reads
``1614fb813179``, and every view read-back rejected its bad view. The lock
check found none of the four locked files missing or changed, and
the record check held every main figure to ``runs/signoff.csv``, which
signoff-11 and signoff-revb-8 had written on the layouts of trial spare-6
(``runs/spares_1_2.rst``). The release's routed DEFs are byte-identical to
those of spare-6 (sha256 3e266fc9814c for rev A, 063cff106c92 for rev B).
Rev B's sign-off now also holds its base layers to rev A's, and found every
cell, spare and fill cells included, in its place. The excerpts of release-6
and release-revb-6 are in ``runs/signoff_rev_a.rst`` and
``runs/signoff_rev_b.rst``.

Two earlier attempts did not finish:

* ``make release`` of commit 354e994 stopped after a few minutes, because
  the build disk filled up with the folders of earlier trials. Those were
  deleted.
* ``make release`` of commit 6a2b936 (runs signoff-12, signoff-revb-9,
  release-5, release-revb-5 and views-5) ended with exit code 2 after
  64 min 31 s. All four sign-off runs gave ``SIGNOFF PASS``, and every own
  check passed, but the read-back of the functional SDC failed on the
  netlist:

  .. code-block:: text

     FAIL check_setup on func: {Warning: There are 212 unclocked register/latch pins.} {  spare_0_0/CLK} ...

  The spare flops' clock pins are tied low on purpose, so the read-back now
  accepts an unclocked pin only where it is a spare flop's ``CLK`` on its
  own island's tie net, as the placed-design check already did. Commit
  1614fb8 holds that change alone, and the views of that run, built again
  with it, read back clean and rejected every bad view.

Spare cells
-----------

``make spare-cells`` and ``make spare-cells-revb`` passed on the release
layouts, and ``make spare-cells-fails`` rejected the four bad layouts, each
on its own fault, and passed the good one.

.. code-block:: text

   Islands                              53 (53 complete)
   Cells in islands                     1537 spares, 212 tie cells
   Spare area, ties included            221.78 um2
   Share of placed cell area            2.23% of 9963.7 um2
   Worst distance to an island          19.386 um, g_lane\[0\].u_lane.u_slot_queue.slot_data\[4\]$_DFFE_PP_ at (134.055, 41.445), island 23
   Reach limit                          20.0 um, for 61993 cells

Each island holds 4 ``SDFHx1``, 4 ``INVx2``, 3 ``NAND2x1``, 3 ``NOR2x1``,
2 ``AND2x2``, 2 ``OR2x2``, 2 ``AOI22x1``, one each of ``AO22x1``,
``OAI22x1``, ``AO21x1``, ``XOR2x2``, ``XNOR2x2``, ``NAND3x1``, ``NOR3x1``,
``BUFx4`` and ``TIEHIx1``, and 4 ``TIELOx1`` that tie its inputs (212 spare
flops, 1,537 spares and 212 tie cells in all). 47 islands stand on the grid
and 6 fill the gaps that the moved grid points left. The farthest cell, 19.4
um from island 23, sits just under lane 0's triangle-store macro, where the
5 um clearance keeps islands away. Rev B's ECO added, moved and removed no
cell (``ECO cells: 0 added, 0 moved``), and its spare check reads the same.

Before and after
----------------

Release 1.1 is runs signoff-9 and signoff-revb-6 of commit 8737cb3, release
1.2 runs signoff-13 and signoff-revb-10. Rev B's figure follows rev A's where
it differs. Power is the sign-off command's figure at TT on the workload
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - cells after synthesis
     - 55,202
     - 55,202
   * - placed cells (spare islands)
     - 61,859
     - 63,742 (1,749)
   * - spare cells, area
     - none
     - 1,537 spares and 212 tie cells, 221.8 um2
   * - cell area, utilisation at the last placement
     - 9,703.2 um2, 53.0%
     - 9,963.7 um2, 53.9%
   * - setup at SS, functional
     - +43.7 ps, rev B +43.7 ps
     - +56.8 ps, rev B +48.5 ps
   * - hold at SS, functional
     - +30.1 ps
     - +27.5 ps
   * - hold at FF, functional
     - +10.4 ps, rev B +9.9 ps
     - +9.3 ps, rev B +9.3 ps
   * - setup at SS, shift
     - +287.2 ps
     - +283.6 ps
   * - hold at SS and FF, shift
     - +30.1 ps, +10.4 ps (rev B +9.9 ps)
     - +27.5 ps, +9.3 ps
   * - vertex inputs, setup SS / hold FF
     - +72.0 / +10.4 ps, rev B +71.8 / +9.9 ps
     - +85.7 / +10.6 ps, rev B +84.8 / +10.5 ps
   * - vertex outputs, setup SS / hold FF
     - +206.0 / +51.5 ps
     - +230.1 / +49.3 ps
   * - slot inputs, setup SS / hold FF
     - +62.7 / +12.5 ps, rev B +43.7 / +20.3 ps
     - +66.3 / +11.7 ps, rev B +48.5 / +18.0 ps
   * - slot outputs, setup SS / hold FF
     - +180.3 / +49.0 ps, rev B +149.9 / +55.4 ps
     - +172.8 / +54.6 ps, rev B +159.6 / +62.8 ps
   * - descriptor inputs and outputs, setup SS
     - +109.2 ps, +144.7 ps
     - +99.9 ps, +146.3 ps
   * - AXI inputs and outputs, setup SS
     - +65.4 ps, +174.9 ps
     - +82.6 ps, +187.2 ps
   * - hold at FF of the descriptor, AXI, APB and scan inputs
     - +19.3, +15.2, +12.2, +11.4 ps
     - +23.4, +15.9, +12.3, +12.6 ps
   * - hold at FF of the descriptor, AXI and APB outputs
     - +48.6, +36.6, +49.5 ps
     - +49.1, +48.3, +47.5 ps
   * - hold buffers
     - 1,052 (78.1 um2)
     - 1,031 (81.2 um2)
   * - clock mean arrival at SS, skew, port register skew
     - 270.2 ps, 51.4 ps, 36.7 ps
     - 285.4 ps, 52.6 ps, 34.3 ps
   * - power, leakage, clock
     - 94.9 mW, 2.35 mW, 6.5 mW
     - 95.1 mW, 2.35 mW, 6.7 mW
   * - power without leakage
     - 92.5 mW
     - 92.7 mW
   * - IR drop, VDD and VSS
     - 1.73%, 1.74%
     - 1.73%, 1.75%
   * - routed wire
     - 462,298 um, rev B 463,783 um
     - 466,706 um, rev B 468,132 um
   * - congestion peak of the global route, horizontal layers
     - 81% at (207.5, 50.7) um
     - 82% at (207.5, 50.7) um
   * - SLVT share
     - 1.27%
     - 1.09%
   * - DRC markers of stock rules, not judged
     - 25,595
     - 25,787

The port figures are the worst slack of each port class, from the table
that ``make excerpts`` now writes (section Port budgets of
``runs/signoff_rev_a.rst`` and ``runs/signoff_rev_b.rst``, from release-6
and release-revb-6, whose figures equal signoff-13's and signoff-revb-10's).
For release 1.1 the same generator was run on the folders of signoff-9 and
signoff-revb-6, which were still on the build machine. APB setup keeps over 5 ns in both.
Every margin is at least release 1.1's less 2% of the period (18.2 ps). The
largest losses are the descriptor inputs' setup (9.3 ps), the slot outputs'
setup in rev A (7.5 ps) and hold at SS (2.6 ps).

The hold census (``make hold-cells``) by class, 1.1 then 1.2: vertex inputs
775 and 641, function 40 and 252, shift 90 and 101, register file pins 89
and 0, APB 34 and 7, scan inputs 14 and 12, slot 7 and 15, AXI 2 and 2,
descriptor 1 and 1. By stage, 1.2 has 8 at ``8_repair``, 607 at ``9_cts``,
324 at ``10_grt`` and 92 later. The vertex and register file classes gave
up most, and the register-to-register class grew by 212.

Wire by net class
-----------------

``make wire-split`` on rev A's release layout, against release 1.1's layout
(the same script):

.. code-block:: text

   net class             release 1.1   release 1.2
   spare tie nets                  -           805 um
   clock                      24,495        25,980
   hold buffer nets            9,867         7,578
   feeding a scan input       96,162        95,571
   other                     331,773       336,771
   all                       462,298       466,706

   scan chains, flop to flop  24,044        24,436 um

The wire grew by 4.4k um (1.0%): 0.8k um in the spare tie nets, 1.5k um in
the longer clock tree, and 5.0k um in function nets, which placement laid
out around the islands. The hold buffer nets lost 2.3k um.

Pictures
--------

``make floorplan-images`` and ``make congestion-images`` drew
``runs/floorplan.png``, ``runs/revb_floorplan.png``, ``runs/congestion.png``
and ``runs/revb_congestion.png`` in the release run, and ``make
layout-images`` drew the all-layer pictures ``runs/routed.png``,
``runs/revb_routed.png``, ``runs/reva_corner.png`` and
``runs/revb_corner.png`` from the same layouts afterwards.

* ``runs/floorplan.png``: the 53 islands (red) stand in five staggered
  lines, the top two in the pin channels between the register files, kept
  below the channel ends and off the macros' pin edges. The hold buffers
  (grey) still gather under the vertex pins on the south edge.
* ``runs/congestion.png``: the horizontal layers are busiest in a band just
  below the macro row, as in release 1.1, with a peak window of 82% in the
  macro channels at (207.5, 50.7) um against 81% there before. The west half
  below the macros averages 38% and the east half 35% (37% and 35% in
  release 1.1). The vertical layers peak at 63%. The islands show no
  hot spot of their own.
* ``runs/revb_congestion.png``: rev B stays within a point of rev A in
  every region.

Not run or not checked
----------------------

* No metal-only change has been made on the islands yet, so the steps in the
  integration notes are untried.
* The DRC deck ran on 61 of the 304 windows of each draw.
