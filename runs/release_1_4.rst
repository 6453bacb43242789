Release 1.4
===========

Release 1.4 is a new base. Release 1.3's change (``IRQ_ENABLE`` and
``CTRL.TRI64``), which release 1.3 built in metal from spares, is part of
``rtl/``, the block is laid out again on release 1.2's floorplan, every
functional flop is scanned, and the spare islands are placed again with a
revised mix. Rev B is its unchanged ECO on the new rev A.

It was made from a clean checkout of commit c709bf2, with an empty build
folder and an empty home folder, by ``make release`` on eight threads, in
83 min 8 s, and the target ended with exit code 0. It synthesised the RTL,
laid out rev A from scratch, ran rev B's ECO on it, ran the sign-off command
on both revisions with every own post-layout check (runs signoff-16 and
signoff-revb-13), ran the command again under its release bars (runs
release-8 and release-revb-8), built and read back the hand-off views (run
views-8), took the hold census and the wire split, drew two more DRC windows
on each revision and drew the pictures. The four verdicts were::

    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Rev A has no ``[frozen]`` table, since it is a new base. Rev B's holds its
ports, clock tree, logic, outline and base layers to rev A's with 0 changes.
The record check held every main figure to release 1.3's record within its
band and passed on both revisions. Every own post-layout check passed and was
seen to fail on its bad input, ``equiv-fold`` gave ``EQUIVALENT`` both ways
and ``NOT-EQUIVALENT (exit 1)`` on the altered gate, and every view read-back
passed and rejected its bad view. The four DRC draws passed:

.. code-block:: text

   nechako seed 5:      PASS  drc  3 of 3 items passed, 270 s
   nechako_revb seed 5: PASS  drc  3 of 3 items passed, 253 s
   nechako seed 6:      PASS  drc  3 of 3 items passed, 250 s
   nechako_revb seed 6: PASS  drc  3 of 3 items passed, 224 s

The routed DEFs (sha256 0eee5938bf53 for rev A and bedcceb4d302 for rev B)
are byte-identical to those of trial l8 in the working build. The excerpts
of release-8 and release-revb-8 are in ``runs/signoff_rev_a.rst`` and
``runs/signoff_rev_b.rst``.

A first attempt from commit 0c3dbd6 was stopped by hand after ``make
signoff``: both sign-off runs passed (``SIGNOFF PASS nechako: 29 passed``,
``SIGNOFF PASS nechako_revb: 30 passed``) and every own check but two, but
``check-floorplan-revb`` and its bad case stopped with ``can't read
"slot_pin_span": no such variable``. The pin table had replaced the pin
placer, and the two pin spans that the floorplan check reads had gone from
the settings with it. Commit c709bf2 restores them, and the routed DEFs of
both revisions are unchanged by it.

The fold
--------

``rtl/`` is release 1.2's RTL with release 1.3's patch applied as the units'
own code. The registers, their names and their cycle behaviour are release
1.3's, so the interface document's crossing table and the bench stand as
they were. ``make equiv-fold`` takes release 1.3's RTL from its release commit
(f9c5ee5), synthesises it, and proves with the equivalence checker the
synthesis of ``rtl/`` against release 1.3's RTL and the synthesis of release
1.3's RTL against ``rtl/``::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make equiv-fold-fails`` runs the same proof on a copy of ``rtl/`` with the
close term's AND turned into an OR (``tests/cases/fold_bad``) and passes only
on ``Verdict: NOT-EQUIVALENT (exit 1)``, which it gave.

Trials
------

Each trial was laid out from scratch (about 1.5 minutes to GDS on eight
threads) and judged by the sign-off command.

l1
  The flow as release 1.3 left it, with release 1.2's island mix: 53
  islands. Not signed off; it served to count the chains (15 of 888 flops on
  ``clk``, 192 on ``pclk``).

l2
  A first revised mix with two of each type that release 1.3 used up
  (``OAI22x1``, ``NAND3x1``, ``AO21x1``, ``NOR3x1``) and four more islands by
  the APB pins: 57 islands of 29 spares, 245.99 um2, about 2.5% of the cell
  area. The mix was cut to 27 spares an island (one ``AO21x1`` and one
  ``NOR3x1``, which release 1.3 never needed twice in an island), 231.87 um2.

l3
  The final mix. The sign-off passed every check but its record::

      FAIL  record       17 of 18 items passed, 0 s
              fail setup_slack_ns: 0.029703, recorded as 0.056807 (within 0.0182)

  The worst path ran from ``slot3_ready`` into lane 3's slot skid register,
  through the port buffer, ``NOR2x1``, ``OA332x2`` (fanout 17), ``INVx2``,
  ``OR2x2``, ``OA331x1``, ``INVx1`` and a hold buffer (34 ps), with the
  capture clock 44.3 ps ahead of the reference register. This netlist is the
  same as release 1.3's synthesis (sha256 6ef839555e50), but release 1.3's
  layout carried release 1.2's netlist, where the same path had four cells
  (``INVx1``, two ``AO21x1``, ``OA211x2``). Synthesis times ports on an ideal
  clock and saw room to spare, since it can't see that the layout clocks
  these registers ahead of the mean arrival for their hold.

l4
  Synthesis given that lead (45 ps, the port window) on the vertex and slot
  inputs. The constraints' variable shared its name with a setting of the
  layout flow, so the flow timed the inputs 30 ps tighter as well (the flow's
  own slow setup read +19.0 ps at ``slot2_ready``). Not signed off.

l5
  The variable renamed (``::synthesis_port_lead``), so only synthesis adds
  the lead. Sign-off of rev A (so-l5a) and rev B (so-l5b)::

      SIGNOFF PASS nechako: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      SIGNOFF PASS nechako_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

  The slot port logic kept its six cells, but the layout around it changed,
  and the slot inputs read +58.0 ps, with setup at +44.0 ps (lane 0's packed
  W maximum into its packer's W width).

  Comparing the routed DEF with release 1.2's then showed that the floorplan
  was not release 1.2's. The lane slices follow from the netlist's area by
  slice (79.00 um against release 1.2's 79.04 um), which moved all 18 macros
  by 0.05 to 0.16 um, and the pin placer orders pins by the netlist's
  connections, which moved 522 of the 724 signal pins. Trials l1 to l5 are
  therefore not on release 1.2's floorplan and were not taken further.

l6
  The lane width is release 1.2's (79.041333005 um, printed by the floorplan
  stage on release 1.2's netlist), and the signal pins are placed from a
  table that ``scripts/base_pins.py`` writes from release 1.2's routed rev A
  (``flow/base_pins.tcl``). Pins, supply pins, macros, tap cells, rows,
  tracks, the slot fence and the power grid's special nets then match
  release 1.2's routed DEF exactly. Sign-off's slack check (``--only
  slack``) read setup +39.3 ps (lane 1's packed Z minimum into its Z width),
  0.7 ps above the floor of the record's band, and the vertex inputs +66.4 ps,
  1.1 ps short of release 1.2's +85.7 ps less the band.

t7
  Setup repair after the tree aims at 35 ps instead of 20 ps in the router's
  extraction. Setup read +61.4 ps (``slot3_ready`` into lane 3's slot skid
  register), the internal paths +66.9 ps and the vertex inputs +90.9 ps, for
  0.3% more cell area (10,011.8 against 9,982.8 um2), with the islands still
  complete and every cell within 19.1 um of one.

l8
  t7's settings in the main build folder, which gave the same routed DEF
  (sha256 0eee5938bf53). Rev B's ECO on it, with ``--only slack``, read
  +40.6 ps (``slot2_ready`` into lane 2's slot skid register).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release-7, release-revb-7)
     - l3 (rev A)
     - l6 (rev A)
     - l8 (rev A, rev B)
   * - setup, functional, SS
     - +56.8, +49.7 ps
     - +29.7 ps
     - +39.3 ps
     - +61.4, +40.6 ps
   * - hold, FF
     - +9.3 ps
     - +9.1 ps
     - +9.0 ps
     - +10.0, +10.0 ps
   * - vertex inputs, setup
     - +56.9, +58.1 ps
     - +77.5 ps
     - +66.4 ps
     - +90.9, +88.2 ps
   * - slot inputs, setup
     - +65.3, +49.7 ps
     - +29.7 ps
     - +56.5 ps
     - +61.4, +40.6 ps

The vertex inputs come back to +90.9 ps, above release 1.2's +85.7 ps. Their
worst path now ends at lane 2's slot debt counter from ``vtx2_valid``, and
the ``TRI64`` wait, which release 1.3 put after the ready flop's multiplexer
as a spare ``AND2x2``, is synthesised into the ready logic. Rev B's setup,
+40.6 ps against release 1.3's +49.7 ps, stays inside the 18.2 ps band: its
worst path is the slot input into lane 2's slot skid register, through the
same six cells of slot port logic as in l3, which release 1.2's netlist built
in four, and over the longer wire to the north pins.

New paths of the change
-----------------------

Worst slack over the paths that start at the change's registers, from the
sign-off's parasitics of run signoff-16 (rev A), setup at SS and hold at FF,
timed by our own script on the sign-off's database and constraints. Hold is
given on functional ``D`` pins. The links of the scan chains from these flops
to the next flop's ``SI`` read about 22 ps.

.. list-table::
   :header-rows: 1

   * - path
     - setup, SS
     - hold, FF
     - release 1.3 (setup / hold)
   * - core ``TRI64`` copy and window to the lanes' copies
     - +318.6 ps
     - +91.7 ps
     - +314.2 / +88.2 ps
   * - close window (``tri64_delay``)
     - +353.3 ps
     - +32.7 ps
     - +309.9 / +74.5 ps
   * - lane close term (from ``tri64_close_lane``)
     - +228.3 ps
     - +64.7 ps
     - +92.7 / +92.3 ps
   * - lane admission wait (from ``tri64_lane``)
     - +547.3 ps
     - +62.7 ps
     - +445.2 / +64.6 ps
   * - ``IRQ_ENABLE`` to ``apb_irq`` (``pclk``)
     - +9744.3 ps
     - +49.0 ps
     - +9642 / +60.5 ps

The close window's hold is the shift from ``tri64_delay[1]`` to
``tri64_delay[2]``, with no logic between the two flops.

Scan and spares
---------------

The 13,512 scan flops form 16 chains, fifteen of 888 flops on ``clk`` and one
of 192 on ``pclk``, and ``scan-flush`` passes on both revisions. On no chain
are the eight flops of the two reset synchronisers and the 228 spare flops.
``spare-cells`` reads 57 complete islands, 1,539 spares and 228 tie cells,
231.87 um2 or 2.32% of the placed cell area, and the farthest placed cell
19.143 um from an island (``rebuffer1424``).

Hold buffers
------------

The hold census counts 1,372 hold buffers on rev A, against 1,031 in release
1.3 and 982 in trial l5, beyond the record's band and the aim of fewer than
1,000:

.. code-block:: text

   class     interface    8_repair     9_cts    10_grt     later   total  area um2  fast hold
   function  -                   0         5       286        27     318     18.91    13.8 ps
   input     vertex              4       575       246        45     870     71.59    12.1 ps
   all                           4       597       627       144    1372    101.87
   (trial l5)
   function  -                   0         0        50         8      58      3.38    15.5 ps
   input     vertex              5       577        78        83     743     61.41    12.1 ps
   all                           5       594       241       142     982     75.58

The increase came with release 1.2's floorplan, not with the setup margin: a
trial of l8's settings with the margin back at 20 ps gave 1,373. It sits in
the global-route stage, on the lane pipeline behind the vertex port
registers (``r0_vertex`` to ``r1_vertex``, whose launch is clocked 15 ps
early for the port registers' hold) and on the vertex inputs themselves. The
way the tree and the placement differ between the two pin placements was not
traced further.

Record
------

After the release run, the sign-off command ran once more on each of the same
layouts with ``--record`` (runs signoff-record and signoff-revb-record, both
``SIGNOFF PASS``), which wrote release 1.4's figures to ``runs/signoff.csv``.
The next release's record check holds its figures to these.

What was not run
----------------

``mask-layers`` was not run: release 1.4 is itself the base and has no
earlier base to compare with. Its bad inputs (``mask-layers-fails``) ran and
passed. Rev A has no ``[frozen]`` table in this release, since every cell
and layer is new.
