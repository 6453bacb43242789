===================
Design review
===================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below came with a failing case, was
checked against the plan, and changed it. Later reviews of the specification
are added in the same form. The last column names the bench run (``+test=``)
or flow run that covers the case.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A registered ready on an output stream loses or repeats a transfer:
       with ``slot0_ready`` low for one cycle, the port register moves on the
       ready of the cycle before, so one assignment is dropped and the next
       sent twice. ``desc_ready``, ``axi_awready`` and ``axi_wready`` alike.
     - high
     - Every output register is held by its own live ready, with a two-entry
       skid buffer. Only the copy sent back to a lane is registered, as
       credits.
     - ``random``: random ready on every output, each transfer counted once
   * - 2
     - Serial packer reads and whole-block grants cap throughput near 2.98
       indices per cycle: a full block read as one vertex and then two
       triangles a cycle takes 129 cycles for 76 words.
     - high
     - The packer reads vertices and triangles at once through two funnels,
       and each word carries its FIFO entry. From 81 bits up the header
       goes first and the triangle words wait in a queue, so a block drains
       in about as many cycles as it has words after its grant. At 64 a
       record over 64 bits takes two cycles.
     - ``workload`` at 64 and on the build at 128 (``+pack_width=128``):
       ``FIGURE indices_per_cycle``, ``FIGURE drain_cycles`` and ``FIGURE
       drain_cycles_longest``
   * - 3
     - An accepted corner waits for a staging bank past the 7-cycle slot
       limit: a corner accepted into the input register waits over 60 cycles
       for the other bank while ``slot0_ready`` is high.
     - high
     - Admission is decided before the handshake. At a triangle boundary
       ``vtxN_ready`` is already low when a close is possible and the other
       bank is busy.
     - slot-latency assertion in every run; ``close`` with short draws on
       all lanes at once
   * - 4
     - Stale valid and older-way bits for the corner one behind: in the strip
       (0,1,2),(2,1,3) the second 2 reads a bypassed word with a valid bit
       still 0 and misses.
     - medium
     - Valid and older-way flops are written at the edge that ends R1.
     - ``remap``: back-to-back repeats, same-set pairs one and two apart
   * - 5
     - Block boundaries depend on input timing: with 59 slots used, the same
       index stream closes early when sent back to back and late after idle
       cycles.
     - medium
     - The close rule uses only counts settled at the third corner, with the
       next triangle counted as new.
     - ``close``: the same stream with and without gaps gives the same blocks
   * - 6
     - A core reset alone leaves reset values of base and size in the core,
       so blocks after it go to address 0.
     - high
     - The core gets the configuration bundle again after each reset and
       ignores the enable until it arrives.
     - ``core_reset``: block addresses after the reset start at ``BASE``
   * - 7
     - A status read during a held core reset never completes, and software
       can't release the reset.
     - medium
     - While the ``pclk`` side sees the core in reset, reads complete at once
       with reset values and ``STATUS.CORE_RESET``.
     - ``core_reset``: APB reads throughout the held reset
   * - 8
     - The drop budget leaves out the macros' own Liberty power, up to
       7.9 mW in an 8.36 um wide macro.
     - medium
     - At least two M5 straps of each net over every macro, and every macro
       port clock gated by its enable.
     - sign-off ``ir`` on the routed layout
   * - 9
     - The macro area was understated (4,789 um2 against 4,869 um2 from the
       LEF sizes).
     - low
     - The outline is computed from the synthesised netlist and the LEF
       sizes.
     - floorplan check in CI

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 10
     - ``rst_n`` alone pulsed in the middle of a burst: the memory side takes
       the new beats as the rest of the old burst, and late responses release
       a new block's descriptor early. A geometry pipe stopped after one
       corner misframes every later triangle.
     - high
     - ``rst_n`` is an integration event. The geometry pipes, the tiler, the
       attribute packer and the AXI path are reset with the core and held
       until no old response can arrive.
     - ``core_reset``, with the bench's neighbours reset together
   * - 11
     - When the pointer returns to the base was open: loading it when base
       and size arrive rewrites blocks that the tiler holds, and loading it
       only after a reset keeps an old pointer for a new frame. The enable
       could also overtake a base written before it.
     - medium
     - The pointer loads from ``BASE`` only when the core sees the enable
       rise. Enable, base and size cross as one bundle. A new size moves only
       the end of the region.
     - ``region``: size raised during a stall, new base at the next enable
   * - 12
     - Dropping the enable inside an open block had no defined end: the
       triangle never completes, or a slot has left for a corner in no block.
     - medium
     - A lane with an open block or triangle accepts corners through
       ``vtxN_last``, closes the block and stops. Other lanes stop at once.
     - ``enable_drop``
   * - 13
     - The reset synchroniser's output falls asynchronously to ``clk`` across
       a 369 um die, so flops that sample it as a synchronous reset enter
       reset in different cycles, and an AXI address can be half cleared
       while its valid still stands.
     - medium
     - Two plain flops follow the asynchronous stages of each reset
       synchroniser, so assertion also reaches every flop on one edge.
     - ``reset_min``, and the crossing check of sign-off
   * - 14
     - Whole-block grants of the output chain miss the throughput goal at a
       ``PACK_WIDTH`` of 64: four lanes of 128-cycle blocks give at most 3.0
       indices per cycle.
     - high
     - Words carry their FIFO entry, and lanes share the chain word by word
       under per-block reservations, so a narrow packer halves only its own
       lane's drain rate.
     - ``workload`` (``FIGURE indices_per_cycle``) at the built
       ``PACK_WIDTH`` of 64 and on a build at 128 (``+pack_width=128``), in
       ``make bench`` and ``make bench-poppy``

Review of the specification
===========================

The specification changed the plan in six places: words from several lanes
share the output chain under per-block reservations, slot streams run on
credits, the close is decided at the third corner, the enable rule, the reset
synchroniser and bundle handshake, and the packed format. A reader with only
the requirements and the specification worked cases through those parts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Writes merged into one bundle hide an enable cleared and set again,
       so the pointer is not reloaded and a new ``BASE`` is ignored.
     - high
     - Every configuration write is its own bundle. A write waits with
       ``apb_pready`` low while the previous bundle crosses.
     - ``region``: ``BASE``, ``CTRL`` = 0 and ``CTRL`` = 1 back to back
   * - 16
     - Flops behind a clock gate whose enable lacks the reset see no edge
       during a synchronous reset and keep the old block's bounds.
     - high
     - Every clock gate's enable includes the synchronised reset.
     - ``core_reset``: the first block after a reset in mid-traffic; the
       four-state check after reset
   * - 17
     - A round-robin arbiter that skips a request that doesn't fit starves a
       lane with 76-word blocks behind lanes with 40-word ones.
     - medium
     - The arbiter stops at the first requesting lane and waits until its
       block fits. Each lane earlier in the order can pass the waiting
       request at most once, so none is starved.
     - ``random``, with a small region and long blocks on one lane
   * - 18
     - East-first chain priority starves the oldest block while the AXI
       master waits for it in entry order: 3.82 indices per cycle for
       40-word blocks.
     - medium
     - While the master waits for an entry, lanes east of its owner are held
       off the chain.
     - ``workload``: ``FIGURE indices_per_cycle``
   * - 19
     - The ready flop is loaded before the handshake that it governs, so a
       corner being accepted at that edge can be missed by admission.
     - medium
     - Admission counts a corner being accepted at the loading edge as
       accepted.
     - ``close``: short draws with the other bank busy
   * - 20
     - "An address is issued before its data" deadlocks against a slave that
       waits for ``WVALID`` before ``AWREADY``.
     - medium
     - W never waits for AW and AW never waits for W.
     - ``random``, with a slave that holds ``AWREADY`` until ``WVALID``
   * - 21
     - A read of ``STATUS`` overtakes a ``CLEAR_ERROR`` write still crossing
       and returns the cleared bit as set.
     - medium
     - A core register read waits until no bundle is crossing.
     - ``axi_error``: clear, then read at once
   * - 22
     - The region's end followed the live ``BASE``, and an APB reset alone
       sent a size of 0, stalling the lanes that were finishing.
     - low
     - Base and size are taken at the enable's rise; a new size moves the
       end only while enabled; the end is computed to 41 bits.
     - ``region``; ``apb_reset``
   * - 23
     - Three credits cover the slot loop only if a returned credit is spent
       in the cycle it arrives.
     - low
     - The credit loop and its one-cycle path across the die are stated.
     - ``workload``: one assignment per cycle per lane
   * - 24
     - The block queue's contents and bursts across blocks were not stated.
     - low
     - The queue takes address, length, counts, bounds and lane at the
       grant; a burst never spans two blocks.
     - ``random``: bursts checked against block ends
   * - 25
     - Port behaviour around resets was given as one number.
     - low
     - Both windows are given, and the wait for the bundle after ``rst_n``.
     - ``reset_min``
   * - 26
     - ``REGION_FULL``, ``IDLE`` and the pointer halves were undefined.
     - low
     - Defined in the register table.
     - ``region``
   * - 27
     - The sustained workload behind the 3.96 goal was undefined.
     - low
     - Defined in the verification plan.
     - ``workload``

Findings on the rev A layout for rev B
======================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Rev B's slot pins, placed from the west end of the north edge's east
       third (x = 251 um), stood about 120 um of wire from the slot port
       registers at the north-east corner, with lane 3's east macro between
       them. On routed rev A (route-6) the slot inputs read -90 ps with
       those pins, and -32 ps after a plain repair.
     - high
     - The slot port cells are fenced at the north-east corner under the
       macro row. Rev A's slot pins are on the east edge beside the fence,
       and rev B's on the north edge in the 16 um at its east end, above the
       fence, reached over lane 3's triangle-store macro on M5 and above.
       The margin study and the ECO place them with one procedure.
     - margin study on routed rev A (route-9, slot inputs +35.4 ps with
       rev B's pins before repair), eco-1 and signoff-revb-1, and the
       floorplan checks of both revisions

Findings of the release 1.0 review
==================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - Rev A of release 1.0 held 3,172 hold buffers, 5.0% of its placed
       cells: 1,459 on the vertex inputs, 1,141 on scan paths from one flop
       into the scan input of a flop on another leaf of the tree, 361 on
       register file pins. Hold at FF was the thinnest margin (+5.2 ps).
     - medium
     - The vertex port registers are built 27 ps ahead of the mean arrival
       (SS) and the registers behind them half that, the chains are cut
       again in the tree's leaf order, hold after the tree repairs misses
       only, hold buffers stay off the slot input nets, and a routed repair
       keeps 12 ps on extracted wires. 1,052 hold buffers remain, 775 of
       them on the vertex inputs, whose 0 ps minimum input delay the 45 ps
       port window can't wholly cover. See the run record of release 1.1.
     - ``hold-cells`` and ``hold-cells-revb`` on the layouts of release-3
       and release-revb-3, whose sign-off reads hold +10.4 and +9.9 ps at
       FF
   * - 30
     - The README's picture drew every wire over everything, so the
       macros, the lanes and the pins could not be told apart.
     - low
     - ``make floorplan-images`` draws macro outlines with names, cells by
       lane and unit, and pins by interface, 2,200 pixels wide. The README
       opens with it, and the all-layer pictures stay in ``runs/``.
     - ``runs/floorplan.png``, ``runs/revb_floorplan.png``
   * - 31
     - The equivalence targets of the top Makefile named the checker.
     - low
     - They are ``equiv-synth``, ``equiv-placed`` and ``equiv-revb``,
       defined with the checker's options in the tools folder.
     - ``make ci``
   * - 32
     - No picture showed the global route's congestion of the macro
       channels and of the west half, where the lanes' outputs cross to the
       AXI port.
     - low
     - ``make congestion-images`` routes each final layout again globally
       and draws usage against capacity for the horizontal and vertical
       layers of both revisions.
     - ``runs/congestion.png``, ``runs/revb_congestion.png``
   * - 33
     - The two sign-off configurations repeated about 90 lines (register
       files, scan, crossings, allowed cells), so a change to one could
       leave the other behind.
     - low
     - The common part is ``signoff/nechako_common.toml``, which both
       include. Each keeps its files, modes and, for rev B, the frozen
       table.
     - signoff-9 and signoff-revb-6

Findings of the release 1.1 review
==================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The base layers of release 1.1 held no spare cell, so once its base
       masks were made no functional fix could be done in metal.
     - medium
     - 53 islands of 29 regular-Vt spares each (four scan flops and gates
       for the remap, packer, writer and APB logic) are fixed ahead of
       global placement on a staggered grid, 5 um clear of the register
       files' pin edges and of the north edge, with every input tied low
       and every output open. Every placed cell lies within 20 um of an
       island. Rev B adds no cell and shares rev A's base layers. See the
       specification, section Spare cells, the integration notes, section
       Metal-only changes, and the run records of the spare trials and of
       release 1.2.
     - ``spare-cells`` and ``spare-cells-revb`` on the layouts of release
       1.2, rev B's sign-off with ``base_layers`` frozen, and
       ``spare-cells-fails``
   * - 35
     - The wire length split by net class in the run record of release 1.1
       came from a script that the project did not keep, so nobody could
       make those figures again.
     - low
     - ``make wire-split`` measures a routed layout's wire by net class
       (spare tie nets, clock, hold buffer nets, nets into a scan input,
       the rest) and the scan chains from flop to flop, and joins the
       release target. It takes each net's wire segments without vias and
       patches, which matches the sign-off command's wire length, so its
       figures lie about 0.1% under the one-off script's.
     - ``wire-split`` on the release layouts of 1.0, 1.1 and 1.2, and
       ``wire-split-fails``
   * - 36
     - Two stages shared the number 10 (route and the repair of the routed
       layout), so the stage order could not be read from the names.
     - low
     - The stages are numbered in the order that they run, from
       ``2_floorplan`` to ``13_fill`` and ``14_gds``, with the spare
       islands as ``5_spares``.
     - ``flow/``, ``make layout``
   * - 37
     - The four surviving mutants (three kinds, all in the packer) were
       argued invisible at the ports by reading only.
     - low
     - ``make mutant-proofs`` proves the triangle flush mutant (k = 2) and
       the Y width mutant (k = 1) equal to the design from reset by
       k-induction on a miter of two packers, and fails on any other
       verdict. The delta stage mutant (two lanes) stays argued and not
       proved: with free inputs it differs from the design after a reset of
       one cycle, so a proof must assume the 44-cycle reset, vertices within
       their bounds and a vertex in every block, and with those the base
       case reached 14 cycles in 15 minutes without the word-count lemma
       that induction needs. The reading of the triangle flush mutant was
       also wrong and is corrected in the verification notes.
     - ``mutant-proofs`` (about 20 s), ``mutant-proofs-fails`` on mutant
       23, which the testbench catches
   * - 38
     - ``apb_irq`` is a level with no enable. ``REGION_FULL`` stays 1 until
       software raises ``SIZE``, so a handler that must wait for memory
       before it can raise ``SIZE`` returns into the same interrupt at once,
       and while it is ignored an AXI error can't be seen either.
     - medium
     - Release 1.3 adds ``IRQ_ENABLE`` (0x28, reset 0x3) in the ``pclk``
       half, one bit for each source, with each source crossing through its
       own synchroniser, so clearing an enable takes ``apb_irq`` down at the
       next ``pclk`` edge. Built in metal from spares on release 1.2's base.
     - ``axi_error``, ``region`` and ``reset_min`` runs (``apb_irq`` against
       the model for each enable, enable cleared and set while its source is
       1), ``equiv-1-3``, sign-off of release 1.3
   * - 39
     - ``spare-cells`` can't tell a used spare from a broken one, so it fails
       by design after any metal-only change.
     - low
     - The check reads the patch file. It passes when exactly the listed
       spares are used and every other spare is still tied, unloaded and
       fixed, and it reports the spares left by type and the reach of the
       complete islands left, as a figure.
     - ``spare-cells`` and ``spare-cells-revb`` on the release 1.3 layouts,
       ``spare-cells-fails`` (a spare used that the patch doesn't list, a
       listed spare still tied)
   * - 40
     - The metal-only steps in the integration notes were written from the
       flow's commands and never run.
     - low
     - Release 1.3 ran them: the change was written for the spares, applied
       by ``eco/metal_1_3.tcl`` to release 1.2's routed rev A and carried to
       rev B by rev B's unchanged ECO. The notes now give the steps as they
       worked and what differed from the untried ones.
     - ``make metal``, ``make mask-layers`` (only V1 and M2 to M7 with their
       vias differ from release 1.2), release 1.3's sign-off of both
       revisions
   * - 41
     - Synthesis times the vertex and slot inputs on an ideal clock, but the
       layout clocks their registers up to the port window (45 ps) ahead of
       the mean arrival. A new synthesis of the same slot port logic came out
       deeper, and the slot inputs fell from +65.3 ps to +29.7 ps, which
       failed the sign-off's record of setup (trial l3).
     - medium
     - Synthesis adds the port window to those inputs' delays
       (``::synthesis_port_lead`` in the constraints, set only by the
       synthesis script). The layout and sign-off time them on the real tree.
     - trial l5 (slot inputs +58.0 ps, setup +44.0 ps); in the release run
       on release 1.2's floorplan, +61.4 ps on rev A (signoff-16) and
       +40.6 ps on rev B; the sign-off's record and slack checks
   * - 42
     - The bench accepted a ``TRI64`` change for 16 ``clk`` cycles after the
       write, wider than the interface's crossing table, so a design that
       applied the bit up to about four cycles late still passed.
     - medium
     - The window is the table's latest figure to the edge (1 ``pclk`` and
       5 or 8 ``clk`` cycles), and ``region`` probes the crossing with
       third corners at fixed offsets from the edge that a lane's ready
       shows.
     - ``make mutants-tri64-irq``: ``lane_late2`` and ``core_late2`` (two
       cycles late) caught by ``region``
   * - 43
     - Two mutants of the ``TRI64`` logic survived and were only argued: the
       close rule ending with the delayed copies alone, and the admission
       hold from 61 triangles.
     - low
     - The interface states the admission rule under the limit edge by edge,
       and the bench checks ``vtxN_ready`` against it, exactly in the last
       phase of ``region``. The fall probe catches the first mutant.
     - ``make mutants-tri64-irq`` (34 of 34 caught)
   * - 44
     - The packer's delta-stage mutants in lanes 1 and 2 (row 37) stayed
       argued, not proved.
     - low
     - The miter now holds the lane's real input, remap and staging logic
       and the writer's arbiter in front of both packers, under the
       interface's reset length, split into 11 induction tasks. One rule on
       the staging read data is assumed, with its reason written down.
     - ``make mutant-proofs``, ``mutant-proofs-fails`` (a one-cycle reset
       gives a counterexample at ``xy_rd_en``)
   * - 45
     - Release 1.3 took 32 of its 112 spares from the three islands by the
       APB pins and every ``OAI22x1``, ``NAND3x1``, ``AO21x1`` and
       ``NOR3x1`` of the islands it used, so a second change there would
       have found few cells, and the farthest placed cell was 52.7 um from a
       complete island.
     - low
     - Release 1.4 places the islands again, with two ``OAI22x1`` and two
       ``NAND3x1`` per island, no ``AO22x1``, ``XNOR2x2`` or ``TIEHIx1``, and
       four more islands by the APB pins. ``spare-cells`` fails any cell
       beyond 20 um of a complete island.
     - ``spare-cells``, ``spare-cells-revb`` (57 complete islands, 2.32%,
       19.1 um), ``spare-cells-fails``
   * - 46
     - The floorplan stage sizes the lane slices from the netlist's area and
       orders the pins by the netlist's connections, so a new synthesis of
       the same design moved all 18 macros by up to 0.16 um and 522 of the
       724 signal pins (trials l1 to l5), and the new base would not have
       kept release 1.2's floorplan.
     - medium
     - The lane width is fixed at release 1.2's, and the signal pins are
       placed from a table that ``scripts/base_pins.py`` writes from release
       1.2's routed rev A. Pins, macros, rows, taps, the slot fence and the
       power grid's special nets now match release 1.2's DEF exactly.
     - trial l6 and the release run (the DEFs compared section by section,
       ``runs/release_1_4.rst``); ``check-floorplan``
   * - 47
     - Release 1.4 had 1,372 hold buffers, a third more than release 1.3's
       1,031 and above the aim of 1,000, with the cause not traced past the
       global-route stage.
     - medium
     - Traced: the flow read the constraints before the tree had wires, so
       the port budgets counted from an ``r0_vertex`` register 7 ps ahead
       of the mean at FF and every vertex input was padded for it, and
       ``r0_vertex`` and ``r1_vertex`` sat on leaves up to 16 ps apart
       (269 buffers). The flow now reads the constraints again on the wires,
       the three vertex stages share one lead, and hold buffers stay off the
       vertex inputs' shared nets. On release 1.4's netlist the reload and a
       lead shared by ``r0_vertex`` and ``r1_vertex`` gave 970 buffers. On
       the clock-gated netlist the count stays at 1,242 on each revision, above the aim,
       as the release 1.5 record explains.
     - trials p8, p10 to p12, c2, c3 and c6 (``runs/release_1_5.rst``);
       ``hold-cells``, ``hold-cells-revb``
   * - 48
     - Rev B's setup fell 9.1 ps to +40.6 ps at ``slot2_ready`` into lane 2's
       slot skid register, through six cells where release 1.2 had four.
     - low
     - Synthesis builds the slot ready logic for 110 ps of lead in place of
       45 ps: the port buffer that the layout adds (about 45 ps), the skid
       registers' lead of up to 55 ps and rev B's pin wires, which its
       ideal clock can't see.
     - release-revb-9: four cells after the port buffer, as in release 1.2,
       but +37.3 ps, under release 1.3's +49.7 ps; the path that holds it
       (the skid register's 50 ps lead and an ``AO32x2`` that drives 24
       enables) is in the release 1.5 record, section The slot ready path
   * - 49
     - The proofs of the packer's delta-stage mutants assume a rule on the
       staging read data that no run checked.
     - low
     - ``tb_checks/vtc_stage_read_check.sv`` asserts the rule at every
       packer in every run of ``make bench`` and ``make bench-poppy``, which
       CI runs. The sign-off's own bench runs can't take it, since its design
       check refuses a bind into the design.
     - ``make stage-read-rule`` (24 runs pass), ``stage-read-rule-fails``
       (``tests/cases/stage_read_bad`` fails in both simulators at 1209 ns)
   * - 50
     - Release 1.4 gave the total power and the clock's share, but no
       breakdown by class or unit, so no figure said where a recovery
       should start.
     - low
     - ``scripts/power_breakdown.py`` splits the sign-off's instance power
       by class, unit and kind of flop, reconciled with the sign-off's
       figures to 0.001 mW.
     - ``runs/release_1_5.rst`` (before and after); the script stops on
       ``tests/cases/power_breakdown_bad``
   * - 51
     - With the clock gates the netlist is 7% smaller, and the floorplan
       stage, which sized the core from the netlist's area, shrank the
       outline below release 1.2's pins (trial p1 stopped in global route
       on ``desc_addr[0]``).
     - medium
     - The floorplan keeps release 1.2's core (276 rows, 6,900 sites), and
       the floorplan check holds it there. The utilisation at the floorplan
       falls to 44.5%, which is listed in ``signoff/pending``.
     - ``check-floorplan``, ``check-floorplan-fails``
   * - 52
     - At a 2.7 um pitch with the old offset, M6 straps crossed the register
       files' lower edges, where the grid made 57 small-cut V5 arrays that
       the kit's deck rejects (V5.M6.AUX.2).
     - medium
     - The M6 offset keeps every strap pair clear of the macro edges, and
       the power-grid stage stops if any M5 to M6 via is not made by the
       kit's wide power via rule.
     - the grid stage's check (it stopped the offset-0.5 grid); the
       sign-off's drc check

Findings of the release 1.5 review and the 1.2 GHz grade
========================================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 53
     - The clock tree's size was left to chance: trials with the same tree
       settings built 910 to 2,588 buffers. At 833 ps, release 1.5's flow
       built 1,033 and 1,023 buffers on two netlists that differ only in
       the slot ready logic and 3,021 on a third, whose mean arrival came
       66 ps later.
     - medium
     - Traced: synthesis gates banks inside the modules that the RTL gates
       as a whole, so 134 banks pass two gates, and the packers' gates
       drive 575 registers over up to 200 um. The tree builder clocks a
       gate ahead of its registers by the depth of the tree below it (up to
       264 ps) and delays the rest of the tree to match. Merging the nested
       gates and copying each gate for groups of its registers by place cut
       the mean arrival's spread over the three netlists to 17 ps, but the
       buffer count still moved by more than 10%, gates at the leaves cost
       the power target, and the project's proof of rev B against the RTL
       (``equiv-revb``) could not prove either change. The release keeps
       release 1.5's tree stage. Listed in ``signoff/pending``.
     - trials m1, s1, o2, o3, g3 to g6, p1 to p3, q100, q120, mo, nm, ctl
       (``runs/release_2_0.rst``, The clock tree)
   * - 54
     - The record said that every register file access serves the function,
       but gave no count, and the register files take 79% of the power.
     - low
     - Counters bound into the lanes and the writer give each macro's reads
       and writes on the workload beside the transfers that the function
       needs. Each count equals its need, so no access can be gated. Pairing
       two triangles a write would halve the triangle writes but needs a
       register and a flush at each close in every lane, and is not done.
     - ``make macro-accesses`` (``runs/release_2_0.rst``, Register file
       accesses)
   * - 55
     - Shift-path hold buffers doubled from 94 to 192 when the clock gates
       came in.
     - low
     - In release 1.5, 149 of the hold cells on the chains sat on the 630
       links that leave or enter a leaf behind a clock gate (95 between the
       leaves of two gates), 15 on the 124 links between free leaves and 23
       on the 12,710 links within a leaf. The gated branches hang below
       gates near the root, so their leaves' arrivals differ by those
       branches. The chains already run leaf by leaf. With the gates merged
       and copied (trial p3) 59 lay on such links, but that tree is not
       taken (finding 53), so the cause stands.
     - ``scripts/scan_link_holds.tcl``; ``hold-cells``
       (``runs/release_2_0.rst``, Hold buffers)
   * - 56
     - Rev B's worst path ran from ``slot1_ready`` through an ``AO32x2``
       that drives 24 enables, with 37.3 ps of slack at 909 ps, which 833
       ps would take.
     - low
     - Synthesis at 833 ps builds the ready logic again, and the select now
       passes an ``OA21x2`` and an ``INVx1`` that drive 17 and 8 pins.
       Copying the gates that drive more than 8 pins (trial s2) cut the
       select's stage from 73.6 to 46.4 ps, but the path then met hold by
       less, since the skid registers are clocked about 37 ps ahead of the
       mean and the port's minimum delay is 0, and hold repair put a 38 ps
       buffer on the register's input; rev B's slot inputs fell from +49.0
       to +23.0 ps in the flow, so the copies are not taken.
     - trial s2; sign-off of ``nechako_g12_revb`` (``runs/release_2_0.rst``,
       The slot ready path)
   * - 57
     - At 833 ps, release 1.5's netlist after the tree missed setup by
       47.4 ps from ``axi_wready`` to the enable of the AXI data's clock
       gate, three cells deep, since the gate was clocked 280 ps before the
       registers' mean arrival.
     - medium
     - Synthesis builds for 833 ps, and the path is two cells deep with
       +31.7 ps after the tree (trial s1, the release's layout).
     - trial m1 and the release's tree stage (``scripts/path_classes.tcl``);
       sign-off of ``nechako_g12``
   * - 58
     - The constraints bounded the crossings and the reset inputs by 909 ps
       in every mode, which the 1.2 GHz grade's limit of 833 ps does not
       allow.
     - medium
     - Each functional mode bounds them by its own core period, and scan
       shift by 833 ps, which serves both grades.
     - sign-off of all four configurations, exceptions and crossings

Findings of release 2.1
=======================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 59
     - A region that ends exactly at 2^40 (``BASE`` = 0xFF_FFFF_FF70,
       ``SIZE`` = 0x90) took three blocks of three words, and the write
       pointer then wrapped to 0: the fourth block was granted and written
       at address 0, below the region, with ``REGION_FULL`` at 0.
     - high
     - The reservation arbiter keeps the pointer in 41 bits, so the room
       is 0 once a block ends at 2^40. ``POINTER_LO`` and ``POINTER_HI``
       show bits 39:0. The burst splitter's next page is used only inside a
       block, which never passes the region's end, so it needs no carry.
     - ``region``, last phase, at 64 and 128
   * - 60
     - At a packer width of 128 the 76-word block of 112-bit records
       drained in 167 cycles, against 160 at 64: the header could go only
       in a cycle in which neither funnel had a word, and the AXI master
       writes nothing of a block before its header.
     - medium
     - From 81 bits up the header goes first, then the vertex words, and
       the triangle words wait in an eight-word queue, so their reads keep
       their rate (99 cycles at 128). From 81 to 111 bits the vertex funnel
       is as wide as a record, since a split record takes two cycles at any
       width. Up to 80 bits the packer is unchanged (160 cycles at 64).
     - ``workload`` at 64 and 128, ``FIGURE drain_cycles_longest`` (limit
       100 x 128 / W)
   * - 61
     - ``scan_en`` was held constant by case analysis in both modes, so its
       paths to the 13,512 scan flops of release 2.0, the 231 clock gates and the 16
       ``scan_out`` gates were never timed, at any corner.
     - medium
     - Scan shift times ``scan_en`` as an input with 40% of the 10 ns period
       outside, against ``clk``, with ``clk`` and ``pclk`` as the tester's
       one shift clock. A routed stage repairs hold under the shift
       constraints. Hold from ``pclk`` to ``clk`` is not checked in shift,
       because capture pulses the two clocks in cycles of their own (timed,
       103 such paths missed by up to 135 ps).
     - sign-off of all four configurations, timing in shift
       (``runs/release_2_1.rst``)
