Release 1.1
===========

Release 1.1 was made from a clean checkout of commit 8737cb3, with an empty
build folder and an empty home folder, by ``make release``. It took 67 min
52 s on eight threads and ended with exit code 0. The run rebuilt synthesis,
rev A's layout and rev B's ECO, ran the sign-off command on both revisions
with every own post-layout check (runs signoff-9 and signoff-revb-6), ran the
command again under its release bars (runs release-3 and release-revb-3),
built and read back the hand-off views of both revisions from the release
runs' reports (run views-3), counted the hold buffers of both layouts and drew
the floorplan and congestion pictures. The four verdicts were::

    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check found none of the four locked files (the limits and the
three testbench files) missing or changed, and the record check held every main figure to
``runs/signoff.csv``, which signoff-8 and signoff-revb-5 had written. Both
routed DEFs are byte-identical to those of signoff-8 and signoff-revb-5
(sha256 7d4f1457fb8d for rev A, 3f27ffa220d26a8e for rev B), and the rev A
and rev B netlists are the same file. The excerpts of the release runs are
in ``runs/signoff_rev_a.rst`` and ``runs/signoff_rev_b.rst``. The changes
against release 1.0 and their figures are in ``runs/hold_1_1.rst``.

A second clean checkout, of the release commit 599b0b3 itself, ran ``make
release`` again in 65 min 52 s with exit code 0 (runs signoff-10,
signoff-revb-7, release-4, release-revb-4 and views-4). It gave the same four
verdicts, routed DEFs byte-identical to the first run's, the same main
figures and hold census, and pictures byte-identical to the committed ones.
Its ``commit.txt`` reads ``v1.1``, the tag on 599b0b3.

The own checks of ``make signoff`` passed on both revisions, and each was seen
to fail on its bad input in the same run: the scan trace and flush of all 16
chains, the four-state reset check, the SLVT share (1.27%), the ECO count
(0 of 65,838 instances added, moved or removed), the floorplan checks, and
the equivalence of rev B's netlist with ``scan_en`` at 0. ``make
hold-cells`` and ``make hold-cells-revb`` found 1,052 hold buffers in each
layout, and ``make hold-cells-fails`` rejected the planted buffer on
``rst_n``.

Pictures
--------

``make floorplan-images`` and ``make congestion-images`` drew
``runs/floorplan.png``, ``runs/revb_floorplan.png``, ``runs/congestion.png``
and ``runs/revb_congestion.png`` in the release run, and ``make
layout-images`` drew the all-layer pictures ``runs/routed.png``,
``runs/revb_routed.png``, ``runs/reva_corner.png`` and
``runs/revb_corner.png`` from the same layouts afterwards.

* ``runs/floorplan.png``: the lanes' cells fill the space below their own
  macros, and the 1,052 hold buffers (grey) gather along the south edge
  under the vertex pins, where the vertex port registers sit.
* ``runs/congestion.png``: on the horizontal layers the busiest band runs
  along the middle of the core, just below the macro row, with a peak window
  of 81% in the macro channels at (207.5, 50.7) um, at the foot of lane 1's
  triangle-store macro. The west half below the macros averages 37% and the east half 35%,
  so the lanes' outputs crossing west to the AXI port add little. The
  vertical layers stay under 20% on average.
* ``runs/revb_congestion.png``: within a point of rev A everywhere, so the
  slot pins' move to the north edge makes no new hot spot.

Figures against the README
--------------------------

Before the release commit, each figure of the README's table was compared
with the release runs' ``report.json``, the per-endpoint slack tables and the
own checks' logs. None differs.

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release-3 (rev A)
     - release-revb-3 (rev B)
   * - setup slack, functional, SS
     - +43.7 ps, +43.7 ps
     - +43.7 ps
     - +43.7 ps
   * - hold slack, SS and FF
     - +30.1 ps, +10.4 ps (rev B +9.9 ps)
     - +30.1 ps, +10.4 ps
     - +30.1 ps, +9.9 ps
   * - setup of the vertex and slot inputs, SS
     - +72.0, +62.7 ps (rev B +71.8, +43.7 ps)
     - +72.0, +62.7 ps
     - +71.8, +43.7 ps
   * - setup slack, scan shift, SS
     - +287.2 ps
     - +287.2 ps
     - +287.2 ps
   * - IR drop, power
     - 1.74%, 94.9 mW
     - 1.74%, 94.9 mW
     - 1.74%, 94.9 mW
   * - cells after synthesis, placed
     - 55,202, 61,859
     - 55,202, 61,859
     - 55,202, 61,859
   * - die area, utilisation placed
     - 29,716 um2, 52.9%
     - 29,716 um2, 52.9%
     - 29,716 um2, 52.9%
   * - indices per cycle, drain cycles
     - 3.977, 97
     - 3.977, 97
     - 3.977, 97
   * - DRC markers outside the stock rules, stock markers
     - 0, 25,595
     - 0, 25,595
     - 0, 25,595
   * - SLVT share (own check)
     - 1.27%
     - 1.27%
     - 1.27%
   * - ECO cells added, moved, removed (own check)
     - 0
     -
     - 0 of 65,838

Views
-----

``make views`` wrote both revisions' views into ``build/views`` and read each
one back. Both ``commit.txt`` files read ``8737cb39b7c5``. Lines from the log,
for rev A (rev B's are the same)::

    ok   netlist links with 61877 instances, 18 of them register files, and 1083 port bits
    ok   func constraints read on the netlist, 2 clocks, check_setup clean but for unread inputs {apb_paddr[0]} {apb_paddr[1]} {axi_bresp[0]}
    ok   nechako_vtc 376.920 x 78.840 um in an outline of 376.92 x 78.84, 245 cells, 18 empty register-file instances
    ok   model at SS: worst min slack under a zero-delay top 68.7 ps
    ok   model at FF: worst min slack under a zero-delay top 37.8 ps
    ok   abstract 376920x78840 dbu, 1083 signal pins, supply pins VDD VSS, model FF links
    ok   FF parasitics annotate every driver that has a load, 481 drivers have none

Release 1.0's models read 65.7 ps and 35.6 ps of hold under a zero-delay top.
``make views-check-fails`` then gave each read-back its faulty view, and each
failed, as in release 1.0.

Not checked
-----------

The DRC deck ran on 61 of the die's 304 windows, drawn by the default seed.
The further seeds that release 1.0 tried were not run on the new layouts. The
register files have no layout, so neither DRC nor LVS saw their insides, and
LVS extracted no devices, since the kit has no LVS deck. The power and IR
drop rest on the register files' typical-only views and the specification's
estimated loads. The sign-off command's rtl check notes, as in release 1.0,
that 20 of 43,613 compare points (``u_writer.u_queue.block_addr``) rest on
20,000 random cycles and not on a proof.
