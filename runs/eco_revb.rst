Rev B ECO
=========

Rev B is built by ``make revb``. The ECO script runs on a copy of rev A's
routed and filled database (run route-9, netlist 1ebb996ac4d3) and writes
``build/nechako_revb``. It sets every cell and net of the clock tree
dont_touch (651 cells and 653 nets from ``clk`` and ``pclk`` to the register
clock pins), takes the fill out, moves the 40 slot pins to the north edge
above the slot port fence, destroys the slot nets' wires and routes them
again, extracts, and then repairs failing paths only, with every rev A cell
locked. Fill goes back in, the layout is timed under the shift constraints,
and the GDS is streamed. The ECO stage takes about 20 s on eight threads.

Run eco-1
---------

The pins landed at x = 359.388 to 374.364 um on M5, 0.384 um apart. The
router's incremental pass left one M7 spacing marker through its first three
iterations and none after the fourth. The table gives timing on the router's
extraction, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - rev A (route-9)
     - rev B pins, before repair
     - rev B
   * - worst setup, SS
     - +36.2 ps
     - +21.5 ps
     - +21.5 ps
   * - slot inputs
     - +36.2 ps
     - +21.5 ps
     - +21.5 ps
   * - slot outputs
     - +141.2 ps
     - +103.7 ps
     - +103.7 ps
   * - worst hold, FF
     - +9.0 ps
     - +9.0 ps
     - +9.0 ps
   * - router markers
     - 0
     - 0
     - 0

The slot inputs stay the worst setup paths of the design, and the move costs
the ``slot3_ready`` path 14.7 ps. That path still passes rev A's hold buffer
on its input, which the ECO leaves in place because the path does not fail.
No path failed after the move, so the repair changed nothing. The ECO's log
and the project's own count of the two layouts agree:

.. code-block:: text

    ECO cells: 0 added, 0 moved, of 67803 in rev A (0.00%)
    added, moved and removed: 0, 0.00% of 67803 (at most 2.0%)
    ECO COUNT PASS

The project's own checks of rev B passed in the same build. They are the
floorplan check with the slot pins on the north edge (all 40 in the east
third), the scan flush through all 16 chains, the four-state check after
reset, the SLVT share (1.4%), and the equivalence check of rev B's netlist
with the RTL (with ``scan_en`` at 0). The floorplan check with rev B's rule
rejects rev A's layout, and the count rejects a hand-made pair of layouts
with a tenth of the cells moved.

Sign-off of rev B
-----------------

``signoff run signoff/nechako_revb.toml --record`` on eco-1 (signoff-revb-1,
about 16 min) read rev B's port budgets ahead of the locked limits and
compared the layout with rev A's routed DEF::

    PASS  frozen       4 of 4 items passed, 306 s
    SIGNOFF PASS nechako_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - rev A (signoff-3)
     - rev B (signoff-revb-1)
   * - setup, func, SS
     - +48.8 ps
     - +34.1 ps
   * - worst setup path
     - ``slot3_ready`` to ``skid0[4]``
     - the same
   * - hold, FF
     - +5.2 ps
     - +5.2 ps
   * - setup, shift, SS
     - +313.3 ps
     - +313.3 ps
   * - port skew at SS
     - 8.7 ps
     - 8.7 ps
   * - IR drop, power (estimates)
     - 1.74%, 93.9 mW
     - 1.74%, 93.9 mW
   * - wire length
     - 456,688 um
     - 458,175 um
   * - frozen: ports, clock tree, logic, outline
     -
     - 0 changes each
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 40
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Sign-off reads the move as costing the slot inputs 14.7 ps, as the router's
extraction did. Rev B keeps every figure of rev A that the pins do not
touch, since no cell changed.

As in signoff-3, some checks were partial. The DRC deck ran on 61 of the
die's 304 windows, LVS traced the metal to the cells' pins without extracting
devices, and 20 of the 43,613 compare points against the RTL rest on random
simulation rather than a proof.

Shift timing in the ECO
-----------------------

After eco-1 was signed off, the ECO stage gained a timing run of the finished
layout under the shift constraints, which fails the stage on any miss. On the
same layout (the rebuilt DEF is identical to the one of signoff-revb-1) it
reads setup +295.6 ps and hold +9.0 ps on the router's extraction, against
+313.3 ps and +5.2 ps in sign-off.

Clean rebuild
-------------

``make signoff`` on a fresh clone of commit 2f0e475, with an empty home
folder, rebuilt synthesis, rev A's layout and rev B's ECO and ran both
sign-offs and all of the project's own post-layout checks in 38 min 44 s. Both
routed DEFs came out byte for byte equal to those of signoff-3 and
signoff-revb-1. Runs signoff-4 and signoff-revb-2 ended with
``SIGNOFF PASS nechako: 28 passed`` and ``SIGNOFF PASS nechako_revb: 29
passed``, and their record checks found every main figure equal to
``runs/signoff.csv``. The lock check had nothing to compare in the clone's
folder and was not applicable there. Every own check passed, and each bad
input was rejected.
