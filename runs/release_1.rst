Release 1.0
===========

Release 1.0 was made from a clean checkout of commit 040714f, with an empty
build folder and an empty home folder, by ``make release``. It took 75 min 15 s
on eight threads, with other runs sharing the machine for part of it, and
ended with exit code 0. The run rebuilt synthesis, rev
A's layout and rev B's ECO, ran the sign-off command on both revisions with
every own post-layout check (runs signoff-5 and signoff-revb-3), ran the
command again under its release bars (runs release-1 and release-revb-1), and
built and read back the hand-off views of both revisions from the release
runs' reports (run views-1). The four verdicts were::

    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compared the limits with their locked copies and passed, and the
record check held every main figure to ``runs/signoff.csv``. Both routed DEFs
are byte-identical to those of signoff-3, signoff-revb-1, signoff-4 and
signoff-revb-2 (sha256 6ad9c2791c61 for rev A, 3ecabf5f2f6d for rev B), and
so are the layout pictures made from them. The excerpts of the release runs
are in ``runs/signoff_rev_a.rst`` and ``runs/signoff_rev_b.rst``.

The release commit 0b6ae43 adds only this record, the excerpts, the run
table's rows and the README's run names to 040714f. A second clean checkout,
of 0b6ae43 itself, ran ``make release`` again in 58 min 43 s with exit code 0
(runs signoff-6, signoff-revb-4, release-2, release-revb-2 and views-2). It
gave the same four verdicts, routed DEFs byte-identical to the first run's,
the same main figures, and every view read back. Its ``commit.txt`` reads
``v1.0``, the tag on 0b6ae43.

Layout pictures
---------------

``runs/routed.png`` (rev A) and ``runs/revb_routed.png`` (rev B) show the
whole routed block, and ``runs/reva_corner.png`` and ``runs/revb_corner.png``
the north-east corner with the slot pins of each revision. ``make
layout-images`` made them again from the release layouts, and they are
byte-identical to the committed pictures.

Figures against the README
--------------------------

Before the release commit, each figure of the README's table was compared
with the release runs' ``report.json`` and the own checks' logs. None
differs.

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release-1 (rev A)
     - release-revb-1 (rev B)
   * - setup slack, functional, SS
     - +48.8 ps, +34.1 ps
     - +48.8 ps
     - +34.1 ps
   * - hold slack, SS and FF
     - +26.0 ps, +5.2 ps
     - +26.0 ps, +5.2 ps
     - +26.0 ps, +5.2 ps
   * - setup slack, scan shift, SS
     - +313.3 ps
     - +313.3 ps
     - +313.3 ps
   * - IR drop, power
     - 1.74%, 93.9 mW
     - 1.74%, 93.9 mW
     - 1.74%, 93.9 mW
   * - cells after synthesis, placed
     - 55,202, 63,824
     - 55,202, 63,824
     - 55,202, 63,824
   * - die area, utilisation placed
     - 29,716 um2, 53.3%
     - 29,716 um2, 53.3%
     - 29,716 um2, 53.3%
   * - indices per cycle, drain cycles
     - 3.977, 97
     - 3.977, 97
     - 3.977, 97
   * - DRC markers outside the stock rules, stock markers
     - 0, 25,907
     - 0, 25,907
     - 0, 25,907
   * - SLVT share (own check)
     - 1.42%
     - 1.42%
     - 1.42%
   * - ECO cells added, moved, removed (own check)
     - 0
     -
     - 0 of 67,803

Views
-----

``make views`` wrote both revisions' views into ``build/views`` and read each
one back. The models' headers name no port whose arcs reach a register file,
and both ``commit.txt`` files read ``040714f75b61``. Lines from the log, for
rev A (rev B's are the same)::

    ok   netlist links with 63842 instances, 18 of them register files, and 1083 port bits
    ok   func constraints read on the netlist, 2 clocks, check_setup clean but for unread inputs {apb_paddr[0]} {apb_paddr[1]} {axi_bresp[0]}
    ok   nechako_vtc 376.920 x 78.840 um in an outline of 376.92 x 78.84, 245 cells, 18 empty register-file instances
    ok   model at SS: worst min slack under a zero-delay top 65.7 ps
    ok   model at FF: worst min slack under a zero-delay top 35.6 ps
    ok   abstract 376920x78840 dbu, 1083 signal pins, supply pins VDD VSS, model FF links
    ok   FF parasitics annotate every driver that has a load, 487 drivers have none

``make views-check-fails`` then gave each read-back its faulty view, and each
failed::

    FAIL the abstract's pins differ from the netlist's ports: 1082 against 1083
    FAIL 2 warnings reading func constraints, first [WARNING STA-0366] port 'vtx4_index[0]' not found.
    FAIL 1 drivers with loads have no SS parasitics, first {g_lane\[3\].u_slot_out.port_data\[0\]$_DFFE_PP_/QN}
    FAIL 0 register files in the netlist, not 18
    FAIL 1 empty cells beyond the register files, first ['spare_cell']

The 487 drivers without parasitics drive no load. They are unused carry
outputs of adder cells and unused read-data bits of the register files.

DRC on further windows
----------------------

The DRC deck runs on 61 of the die's 304 windows of 10 um, drawn by the run's
seed. To see more of the die, the drc check alone was run again on both
revisions' layouts with seeds 1 to 4 (runs drc-seed-1 to drc-seed-4,
``signoff run --only drc --seed N``). These runs read the GDS files of our
working build, streamed from DEFs byte-identical to the release's. The GDS
files differ from the release's only in the dates of the library and cell
records, which we checked by comparing every other GDS record. Each run passed with no
marker outside the stock rules.

.. list-table::
   :header-rows: 1

   * - seed
     - run
     - rev A: markers outside the stock rules, stock markers
     - rev B: the same
   * - default
     - release-1, release-revb-1
     - 0, 25,907
     - 0, 25,907
   * - 1
     - drc-seed-1
     - 0, 24,694
     - 0, 24,694
   * - 2
     - drc-seed-2
     - 0, 24,677
     - 0, 24,677
   * - 3
     - drc-seed-3
     - 0, 25,681
     - 0, 25,681
   * - 4
     - drc-seed-4
     - 0, 26,640
     - 0, 26,640

Windows drawn by different seeds can repeat, and we did not count how many of
the 304 the five draws cover together.

Not checked
-----------

The register files have no layout, so neither DRC nor LVS saw their
insides, and LVS extracted no devices, since the kit has no LVS deck. The
views were read back by our own scripts in the router's timer and in KLayout,
and no other timer or top-level flow has read them.
