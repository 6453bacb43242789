=========================
Nechako-VTC verification
=========================

The block is verified at its ports by one self-checking testbench,
``nechako_tb``, written from the specification and the interface document
without reference to the unit RTL. It drives the four vertex streams, the APB
port and the resets, plays the attribute packer, the tiler and an AXI slave
with memory, and checks every transfer against a reference model. The DUT is
instantiated once as ``dut`` with its default parameters, and the bench uses
no DPI, no file output and no hierarchical reference into the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``tb/vtc_model_pkg.sv``
     - reference model of one lane
   * - ``tb/vtc_bench_pkg.sv``
     - scoreboard, stimulus and the software view of the registers
   * - ``tb/nechako_tb.sv``
     - clocks, resets, port drivers and monitors, APB master, runs
   * - ``tb_checks/vtc_stage_read_check.sv``
     - assertion of the staging read rule, bound into every ``vtc_packer``
       in the make targets of the bench (see Mutants that no port can see)

Each run is selected with ``+test=NAME`` (and ``+seed=N`` for the random
streams, ``+tri64=1`` for the workload with the triangle limit,
``+pack_width=W`` for a design built at a packer width W other than 64) and takes the
core clock period from ``+period_ns``, 0.909 ns in every run here (the function does not depend on it, and the sign-off of the 1.2 GHz grade runs the same bench at 0.833 ns). ``pclk`` starts 3.7 ns late and runs at 10.02 ns. At exactly
10 ns it would be within 0.1% of eleven ``clk`` periods, and a crossing would
see almost the same phase all through a run. At 10.02 ns its edges sweep the
whole ``clk`` period every 45 ``pclk`` cycles. ``make bench`` builds the
bench and runs every run on the design as built, at a packer width of 64.
It also builds the design at 128, from a copy of the top with the other
default, and runs ``workload`` and ``region`` there with ``+pack_width=128``,
since the bench may neither set the design's parameters nor look inside it.
``tools/`` holds the simulator commands and the four-state runs. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and
an ``$error``. A watchdog of 100 us of simulated time ends a run that hangs.

Reference model
===============

The model follows the specification's Remap, Block close, Staging, Triangle
store and Packed block format sections corner by corner. For each accepted
corner it gives the slot assignment {slot, new, first}, and for each closed
block the packed words and the descriptor fields (vertex and triangle counts,
X and Y bounds, lane). It has no notion of time: block boundaries depend on
the corner sequence alone, which is what the specification requires of the
RTL.

The remap table is modelled as 64 sets of two ways with valid and older-way
bits. A hit returns the stored slot, a miss takes the next slot and fills way
0, then way 1, then the older way, and the way written becomes the newer one.
The valid bits clear when a block closes. The close rule is checked at every
third corner from ``used2`` (slots used after the second corner), the
triangle count and ``vtxN_last``.

Every run starts with a self-check of the model: the specification's example
(one triangle, X = 0, 1, 2, four words with ``0b100100`` and ``{2, 1, 0}``),
a remap sequence with a back-to-back repeat and three tags in one set, and
two runs of six indices, one closing at 64 triangles with the limit on and
one closing at 66 after two triangles with the limit in doubt.

Triangle limit
--------------

At each third corner the model is told which rule holds for ``CTRL.TRI64``:
off, on, or either. With the limit on, a block closes once it holds 64
triangles or more. The bench works out the rule from the corner's acceptance
cycle and the history of ``TRI64``. Every ``CTRL`` write that changes it,
and the fall of ``presetn`` while it is 1, opens a window in which either
value may apply. The bench notes the time of the ``pclk`` edge that completes
the write and works in ``clk`` edges from there. A third corner accepted at
edge A is judged by the old value if A comes at most one ``pclk`` cycle after
the completing edge (before the fall of ``presetn``), and by the new value if
edge A + 3 comes after the latest figure of the interface document's
crossing table: one ``pclk`` and eight ``clk`` cycles for a rise, one
``pclk`` and five ``clk`` cycles for a fall, four ``pclk`` and five ``clk``
cycles after ``presetn`` falls. A rise leaves five edges in doubt, a fall
two. The window has no margin of its own. In simulation no synchroniser
resolves late, so the design sits one edge inside each latest figure. A
design that takes the bit one cycle later still passes, as the table allows,
and one that takes it two cycles later fails (the mutants ``lane_late2`` and
``core_late2`` below). Outside a window the rule is exact, and so is every
block opened after the change has arrived, since a block needs at least 190
cycles to reach 64 triangles. The bench reads no signal inside the design for
this.

The admission check below uses the table's admission row in the same way.
The lanes' admission holds the old value in the state after an edge that comes
before one ``pclk`` and three ``clk`` cycles after the completing edge, and
the new value once the next edge comes after one ``pclk`` and five ``clk``
cycles.

When the rule is "either" and the block has 64 triangles or more, the model
leaves the block open and undecided, and the lane's later corners wait in the
bench without an expected assignment. The lane's own outputs settle the
question: the ``first`` flag of the next slot assignment, or a descriptor for
the lane when the model has no closed block to give it. The model then closes
the block or not, and the waiting corners go through it in order and get
their expected assignments. Only the close is taken from the design. Every
assignment, block and count is still checked against the model. A run prints
how many blocks closed at the limit and how many closes in doubt went each way
(a line starting with ``-``).

Admission under the limit
-------------------------

The bench checks ``vtxN_ready`` against the rule of the interface document's
section Admission under the limit, from the ports alone. It records, for each
lane and cycle, the ready, the corners and third corners accepted and the
draw ends, and judges each cycle 80 cycles later, when every close in doubt
has been settled and the descriptors have come in. The triangle count and the
corner position follow from the record. The other staging bank is taken as
busy for certain while the region has had no room for the lane's last closed
block, and as free for certain from that block's last W beat. For the room
the bench takes a new ``SIZE`` or enable when the write completes, and keeps
the room from before the write until the crossing's latest figure if that was
larger, so that its view is never behind the core's.

Wherever the rule certainly holds, the ready must be low. This check runs in
every run, but only ``region`` makes a bank certainly busy. The last phase of
``region`` also marks each lane exact: it sends draws over six indices with
every slot ready high, so no other admission rule can act away from a block's
start, a close or a draw end. There the ready must be high in every cycle
where the rule certainly does not hold it, except within eight cycles after a
close or a draw end and while the block holds fewer than two triangles. The
run fails unless a lane was checked at 60 or 61 triangles against a busy bank,
and prints how many cycles each check judged (a line starting with
``- admission``).

``region`` also probes the crossing itself, once for a fall and once for a
rise, with no room left in the region. Lane 0 closes a one-triangle block,
which then waits for room, and takes 63 triangles over six indices, so its
ready shows the edge L at which the lanes take the change. Lanes 1 to 3 each
take 63 triangles and two corners, with their other banks free. Their third
corners are offered so that they are accepted at three edges in a row: L - 3
to L - 1 for a fall and L to L + 2 for a rise, where L is taken as the
earliest edge that the admission row allows. The run fails if lane 0's ready
changes outside the admission row, if a third corner is not accepted at its
edge, or if a lane's block closes against the offsets of the interface
document (for a fall, the block closes only if A + 2 < L; for a rise, only if
A + 2 >= L + 3). Each probe prints the edge L and its time after the write
(a line starting with ``- probe``).

Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - rule
   * - slot assignments
     - exactly one per accepted corner, in corner order, equal to the model
   * - slot latency
     - per lane, an assignment is transferred by the later of its corner's
       handshake edge plus 7 and the previous assignment's transfer plus 1,
       moved on by one for every cycle with ``slotN_ready`` low while it waits
   * - blocks
     - each descriptor takes the next block of its lane from the model; the
       block's words in memory, its counts and its bounds must match
   * - descriptors
     - one per block, the address equal to the write pointer (``BASE`` at the
       enable rise or after a core reset, then moved on by each block's
       length), so blocks are contiguous, 16-byte aligned and in address
       order; every word written and answered before the descriptor;
       ``desc_error`` set exactly when a response of the block was SLVERR or
       DECERR; the block ends within the region (``SIZE`` counts at once
       while enabled, otherwise from the next enable rise)
   * - AXI
     - ``AWLEN`` below 16, no burst across 4 KB, ``WLAST`` on beat
       ``AWLEN + 1``, no address written twice between pointer reloads,
       and every burst inside one block (checked for each word of a block
       when its descriptor arrives)
   * - handshakes
     - valid and payload held while the ready is low on the slot, descriptor,
       AW and W channels
   * - resets
     - from the fourth edge after a reset input falls until the fourth edge
       after it rises, every valid and ready output of that domain is 0
       (``apb_pready`` for ``presetn``); outside reset none is unknown. A
       rise in the time step of a clock edge may be taken at that edge or
       the next, as the simulator orders the two events, so that edge counts
       as the first after the rise
   * - APB
     - reads of ``CTRL``, ``BASE_LO``, ``BASE_HI`` and ``SIZE`` complete in
       the first access cycle and match the software view, writes complete
       within 12 cycles and reads of core registers within 24. A write to
       one of the four configuration registers that starts within two
       ``pclk`` cycles of the end of the previous one must wait at least one
       cycle, since that bundle is still crossing
   * - ``STATUS.IDLE``
     - a ``STATUS`` read reads ``IDLE`` = 0 whenever a closed block was still
       waiting for its descriptor all through the read
   * - ``CTRL`` and ``IRQ_ENABLE``
     - ``CTRL`` reads ``TRI64`` back in bit 2, ``IRQ_ENABLE`` reads bits 1:0
       as written and 0x3 after ``presetn``, and a write to ``IRQ_ENABLE``
       completes in its first access cycle
   * - admission under the limit
     - ``vtxN_ready`` is low after every edge at which the interface
       document's rule certainly holds it, as described under Admission under
       the limit
   * - ``apb_irq``
     - while a run holds the sources steady (known, or masked by their enable)
       and the enables have not changed for two ``pclk`` cycles, ``apb_irq``
       equals the OR of the enabled sources at every ``pclk`` cycle. The runs
       that have neither source hold both at 0 all through
   * - quiet state
     - after each phase, ``STATUS`` reads ``IDLE``, ``BLOCKS``, ``CORNERS``,
       ``VERTICES`` and the pointer match what the bench counted since the
       last core reset, and ``apb_irq`` matches ``STATUS.AXI_ERROR`` where
       ``IRQ_ENABLE`` bit 1 is set and is 0 otherwise

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 50 12

   * - run
     - what it does and checks
     - review rows
   * - ``workload``
     - Lane 0 alone builds two full blocks (64 vertices, 128 triangles) for
       the drain figures: a mesh block, then the longest block, whose two
       extreme vertices make every record 112 bits. Then all four lanes send long mesh draws with every
       ready high. The lanes start with short draws of different lengths and
       then run meshes of different widths, since geometry pipes are not in
       step. Prints the figures below, fails under 3.96 indices per cycle,
       and fails if the longest block takes more than 100 x 128 / W cycles
       to drain at a packer width of W.
     - 2, 14, 18, 23, 27, 60
   * - ``workload_tri64``
     - ``workload`` with ``+tri64=1``: the configuration ends with ``CTRL`` =
       0x5, so every block holds at most 64 triangles. The full block makes
       two blocks here and gives no drain figure. Prints
       ``indices_per_cycle_tri64``, fails under 3.96 and fails if no block
       closed at the limit.
     -
   * - ``random``
     - Random draws (lengths 1 to 150 triangles, five data patterns including
       full-range values and values that wrap at the sign), random valid
       gaps, and random ready on every slot stream, the descriptor, AW and W,
       with random response delays, changed every 400 cycles. In one phase
       of four the slave holds ``AWREADY`` low until ``WVALID`` has been seen
       for the burst, in another it holds ``WREADY`` low until the burst's
       address is in. Then lane 0 sends three 76-word blocks and the others
       one-triangle draws into a region 1 KB from full, which is raised by
       512 bytes whenever the lanes stop. Lane 0 must finish within 20
       raises and before the short draws run out. After the random draws each
       lane sends 400 triangles over small windows of indices, so blocks fill
       with triangles before slots. In 60% of the 24 phases ``TRI64`` is
       flipped at a random cycle, and the run fails if no block closed at the
       limit. ``TRI64`` is 0 again before the 76-word blocks.
     - 1, 17, 20, 24
   * - ``remap``
     - Strips (0,1,2),(2,1,3) and degenerate triangles, same-set pairs one and
       two corners apart, three tags in one set with the evicted tag coming
       back, and random draws from six tags in each of two sets. Sent back to
       back, then again with gaps.
     - 4
   * - ``close``
     - Every close cause: 61 to 64 slots, 128 triangles, ``vtxN_last``, and
       59 slots followed by a triangle of hits. Then one- and two-triangle
       draws on all lanes at once. Then the same stream twice, first back to
       back and then with gaps and back-pressure, and the recorded blocks must
       be identical. Also blocks whose vertices are all equal (widths of 0)
       and whose last word leaves while vertex reads still run, each followed
       at once by a block of full-range values, and triangle counts of both
       parities back to back with one-triangle blocks after 128-triangle
       ones. Last, lane 1 repeats six indices while the others run random
       draws and a mesh. ``TRI64`` is set once lane 1's block holds 72
       triangles and cleared when a later block holds 20. The run fails
       unless a block closed at the limit with more than 64 triangles and two
       more closed at it, and the pointer must carry on through both writes.
     - 3, 5, 19
   * - ``region``
     - A region of 1.5 KB starting 256 bytes below a 4 KB boundary runs out:
       ``STATUS.REGION_FULL`` and ``apb_irq`` rise and the lanes stop. Raising
       ``SIZE`` releases them with the pointer carried on. The region runs out
       with ``IRQ_ENABLE`` at 0x2, so ``apb_irq`` must stay low. With
       ``REGION_FULL`` at 1, ``IRQ_ENABLE`` then steps through 0x3, 0x2, 0x0
       and 0x1, and ``apb_irq`` must hold its value at the edge that completes
       each write and take the new one at the next. ``IRQ_ENABLE`` written
       right behind a ``CTRL`` write must complete at once, and only its bits
       1:0 are kept. A new ``BASE`` written while enabled takes effect only
       at the next enable rise.
       ``BASE``, ``SIZE`` and ``CTRL`` are then written back to back and the
       first block must land at the new ``BASE``. Finally, with no idle
       cycle between the accesses, ``BASE_LO``, ``CTRL`` = 0 and ``CTRL`` = 1,
       and then ``BASE_LO``, ``CTRL`` = 0, ``BASE_LO`` again and ``CTRL`` = 1.
       Each time the next block must land at the last ``BASE``. Last, the
       region is set to end at the pointer, so that each lane's one-triangle
       block waits in its packer while the lane fills its next block from six
       indices. In the first round ``TRI64`` rises once lane 0's block holds
       76 triangles, in the second it is 1 throughout. Each round waits 30
       cycles after the ``SIZE`` write, so that the core has the new size
       before the first block closes. The lanes must stop for room, and once
       ``SIZE`` is raised every block must match the model. This is the case
       that the admission hold under ``TRI64`` exists for, and the phase in
       which ``vtxN_ready`` is checked exactly. The run ends with the two
       probes of the crossing described under Admission under the limit.
       After them a region of 0x90 bytes ends exactly at 2^40 (``BASE`` =
       0xFF_FFFF_FF70): lane 0 sends four one-triangle draws of three words
       each, and only three blocks may be described. ``STATUS.REGION_FULL``
       must read 1 with the fourth waiting, and the fourth must be written
       once the enable rises again at a new ``BASE``.
     - 11, 15, 22, 26, 59
   * - ``axi_error``
     - Every third burst is answered with SLVERR or DECERR in turn, with
       ``IRQ_ENABLE`` at 0x1, so ``apb_irq`` must stay low. Then
       ``IRQ_ENABLE`` steps through 0x3, 0x1, 0x2, 0x0 and 0x3 with
       ``AXI_ERROR`` at 1, checked as in ``region``. Checks
       ``desc_error`` per block, ``STATUS.AXI_ERROR`` sticky across a clean
       phase, cleared by ``CTRL.CLEAR_ERROR`` without touching the enable.
       A ``STATUS`` read queued right behind the clear must read
       ``AXI_ERROR`` = 0. Then four one-triangle blocks are written and
       answered with ``desc_ready`` low, and ``STATUS`` must not read
       ``IDLE``.
     - 21
   * - ``core_reset``
     - ``rst_n`` alone for 1.5 us in mid-traffic with the enable at 1, the
       bench's drivers, consumers and slave reset with it. APB reads run all
       through the reset and must complete at once with ``STATUS`` 0x1 and
       core registers at 0 once the reset has had 150 ns to cross. New corners
       are offered from the first cycle after the reset, an APB read starts in
       the first ``pclk`` cycle after it, and every block after it must start
       at ``BASE``. A second, shorter reset hits with descriptors held back.
       ``CTRL`` is 0x5 and ``IRQ_ENABLE`` 0x1 before the first reset and must
       read so after it, and lane 1 then repeats six indices over 200
       triangles, of which three blocks must close at the limit.
     - 6, 7, 10, 16
   * - ``apb_reset``
     - ``presetn`` alone for 100 ns in mid-traffic. An APB read offered
       during the reset must not complete in it and must complete after it.
       The core sees the enable at 0, so the rule of ``enable_drop`` applies
       from 20 ``pclk`` cycles after the reset. The lanes finish their draws
       with ``apb_irq`` low and ``STATUS.REGION_FULL`` reading 0, the core
       goes idle with its pointer kept, and a new configuration restarts the
       streams. ``CTRL`` is 0x5 and ``IRQ_ENABLE`` 0 before the reset, so the
       lanes' blocks close at 64 triangles until the core drops ``TRI64`` and
       by slots after it. After the reset ``CTRL`` must read 0 and
       ``IRQ_ENABLE`` 0x3.
     - 22
   * - ``reset_min``
     - Both resets at 40 ns from the simulator's start state, after which
       every register must read its reset value and ``apb_irq`` must be 0,
       then 40 ns
       pulses of ``rst_n`` alone swept over a ``SIZE`` write and over a
       ``STATUS`` read in steps of one and two ``clk`` periods, ``presetn``
       alone swept over a read and a write, and both together. After a
       pulse of ``rst_n`` one triangle a lane is offered from the first cycle
       after it and must come out at ``BASE``. After a pulse of ``presetn``
       the configuration is written again from the first ``pclk`` cycle after
       it.
     - 13, 25
   * - ``enable_drop``
     - ``CTRL.ENABLE`` cleared while three lanes are in long draws and one is
       between draws. Checks that no lane takes a corner unless it had a draw
       in progress when the enable fell and has not yet taken the third
       corner with ``vtxN_last``, that every such lane finishes its draw, and
       that the idle lane takes nothing. The blocks are the model's as in every run.
       ``TRI64`` is set during the draws just before the enable falls, falls
       with it, and is set again while the lanes finish their draws, at least
       one of which must close a block at the limit. The enable is then set
       again with ``CTRL`` = 0x5 and the streams finish.
     - 12
   * - ``random_seed2``
     - ``random`` with ``+seed=2``
     - 1

Figures
=======

``FIGURE indices_per_cycle`` is the number of corners accepted over the four
lanes per ``clk`` cycle. The window opens at the first cycle by which every
lane has taken 300 corners of the sustained traffic and closes at the first
cycle at which a lane has no corner left to send.

``FIGURE indices_per_cycle_tri64`` is the same figure from
``workload_tri64``.

``FIGURE drain_cycles`` is the number of ``clk`` cycles from the rising edge
at which the corner that closes a full block (64 vertices, 128 triangles) is
accepted to the rising edge at which the block's last W beat is accepted. Lane
0 is alone and AXI, descriptor and slot readies are all high. The mesh deltas
of this block give widths of 15, 12, 15 and 14 bits, 48 words in all.

``FIGURE drain_cycles_longest`` is the same count for the longest block. Two
of its vertices carry the extremes of every component (X and Y 0x800000 and
0x7FFFFF, Z and W 0 and 0xFFFFFFFF), so every record is 112 bits and the
block is 76 words. The requirements give about 64 cycles at 128 bits,
inversely to the packer width, and the bench allows 100 cycles at 128 and
200 at 64.

Checks of the layouts
=====================

The sign-off command runs the testbench on the RTL and the netlists and judges
each layout. Our own checks cover what it leaves to the project. Most of
them run in ``make signoff``. The view read-back and the excerpts run in
``make views`` and ``make excerpts`` after it, and the hold census and the
wire split in ``make release``. Each script of ours is also run there on a bad
input, which it must reject, so that a check that passes everything is
caught. The equivalence check of rev B's netlist is the installed checker's,
so it has no bad input of ours.

.. list-table::
   :header-rows: 1

   * - check (make target)
     - what it holds
     - bad input that it must reject
   * - ``scan-flush``, ``revb-scan-flush``
     - a pattern shifted through all 16 chains of the routed netlist comes
       out intact
     - the netlist with two chains' scan inputs swapped
   * - ``reset-xcheck``, ``revb-reset-xcheck``
     - no control output of the routed netlist is unknown after reset, in
       four-state simulation
     - the netlist with the ``apb_irq`` flop's reset taken away
   * - ``slvt-share``, ``revb-slvt-share``
     - SLVT cells are at most 32% of the cells
     - a small netlist over the limit
   * - ``check-floorplan``, ``check-floorplan-revb``
     - utilisation (a miss listed in ``signoff/pending`` is reported, not
       failed, and a listed row that no longer misses fails), the base's
       core, outline, macro rows, pin edges (rev B's slot pins in the
       east third of the north edge), the slot port fence, routing layers
       and scan chains
     - a small layout that breaks the rules, and rev A's layout under rev
       B's pin rule
   * - ``eco-count``
     - rev B adds, moves or removes at most 2% of rev A's instances, fill
       left out
     - a pair of small layouts with a tenth of the cells moved
   * - ``equiv-revb``
     - rev B's routed netlist is equal to the RTL, with ``scan_en`` at 0
     -
   * - ``equiv-fold`` (releases 1.4 to 2.0)
     - ``rtl/`` is equal to release 1.3's patched RTL, taken from its release
       commit: the synthesis of each is proved against the other's RTL. Not
       run since release 2.1, whose write pointer changes the function
     - ``equiv-fold-fails``: a copy of ``rtl/`` with the close term's AND
       turned into an OR, which must end not equivalent
   * - ``mask-layers`` (after a metal-only change only)
     - each revision's new GDS differs from the base release's in no base
       layer (M1, V0 and below). Not run in releases 1.4 and 1.5, each
       itself a base, and it fails as not run when called there
     - ``mask-layers-fails``: a small pair with one M1 shape moved, and a
       missing file
   * - ``views`` (read-back of each hand-off view)
     - the netlist links, the abstract and each Liberty model link a
       one-instance top with the netlist's pins, each SDC reads on the
       netlist without a warning, each SPEF annotates every driver with a
       load, the GDS fills the outline with only the register files empty
     - ``views-check-fails``: an abstract without ``apb_irq``, an SDC naming
       a fifth lane's port, a netlist of two cells, a SPEF without one net,
       a GDS with a spare empty cell
   * - ``excerpts`` (the run records of the last sign-off)
     - every report, figure and line that the record quotes is found and read
     - ``excerpts-fails``: a cut-down report without one figure
   * - ``hold-cells``, ``hold-cells-revb``
     - every hold buffer of the routed layout is sorted by the worst hold
       path through it (port input by interface, scan shift, register to
       register, register file pin, output port) and by the stage that
       inserted it
     - ``hold-cells-fails``: rev A's layout with a buffer named as a hold
       cell planted on ``rst_n``, whose paths have no hold check
   * - ``spare-cells``, ``spare-cells-revb``
     - every spare island holds the specification's mix, every spare input
       is on a tie net of its own island, every spare output is open, every
       island cell is fixed, no spare flop is on a chain or a clock net, and
       every placed standard cell lies within 20 um of a complete island
     - ``spare-cells-fails``: small layouts with an island short of one
       cell type, a floating spare input, a loaded spare output and a cell
       beyond the reach, each rejected on its own fault, and a good one
       that must pass
   * - ``wire-split`` (in ``make release``)
     - the routed wire by net class and the scan chains' flop-to-flop
       length are measured, and no class but the spare tie nets is empty
     - ``wire-split-fails``: a placed layout with no routing
   * - ``drop-maps`` (in ``make release``)
     - the static drop of each rail is drawn from the sign-off's voltage
       files, with every pin read
     - ``drop-maps-fails``: a cut-down run with one voltage that is not a
       number
   * - power breakdown (``scripts/power_breakdown.py``, run by hand for the
       release record)
     - every class of the sign-off's power is reconciled with its instance
       power to 0.001 mW, and the synthesized registers are the layout's
       flops
     - ``tests/cases/power_breakdown_bad``: an instance table with a cut
       line

The release records also rest on four measurements, which report figures
and judge nothing, so they have no bad input. ``macro-accesses`` fails when
its run or one of its 17 counts is missing, and the scripts stop on a
database that they cannot read.

.. list-table::
   :header-rows: 1

   * - measurement
     - what it gives
   * - ``make macro-accesses``
     - each register file's reads and writes on the workload, from counters
       bound into the lanes and the writer
       (``tb_checks/vtc_macro_accesses.sv``), beside the indices, new
       vertices, triangles and AXI beats that the function needs
   * - ``scripts/path_classes.tcl``
     - a stage's setup endpoints by class, with the worst path of each and
       its depth in cells
   * - ``scripts/tree_arrivals.tcl``
     - the clock arrival at the registers after the tree stage, at both
       corners
   * - ``scripts/scan_link_holds.tcl``
     - the hold cells on the scan links, by leaf, free or gated

Mutants that no port can see
============================

Four mutants in the packer, of three kinds, survive every run. All four are
proved equal to the design from reset, so no test at the ports can catch
them. Two of them are the same change in two lanes, and their proof also
takes what the lane and the writer guarantee at the packer's ports, as
described below. The interface asks for resets of 44 cycles. In one run for
lane 1 the proof also passed with resets of three cycles, and with a reset
of one cycle the mutant differs at a port.

The proofs run in ``make mutant-proofs``. Each mutant is a patch in
``tests/cases/mutants``, which make applies to a copy of the RTL. The miter
holds the design's ``vtc_packer`` and the mutated one side by side, at the
64-bit width of the top and with the lane of the mutated instance. One copy
of the lane's staging logic (``vtc_lane_stage``) feeds both packers and
takes the design's ``busy``. That is sound because the two packers get the
same inputs for as long as their outputs agree, which is what is proved.
Every other input is free: the read data of the register files, the
writer's grant and base, the output ready, the remap outputs into the
staging logic, and ``rst`` after a reset in the first cycle. Both packers
power up in the same state, which is otherwise arbitrary, and every output
is compared in every cycle. The clock gates become enables of ``clk`` with
the gate's latch open, as it is before each rising edge, and the script
stops if any other clock or any latch is left.

The proof is a k-induction in SBY, on smtbmc with z3, with a base case of 8
cycles (1 for the delta stage mutants) and a limit of 300 s. Induction can't
see on its own which state the mutation leaves alone, so every packer
register is asserted equal in both copies, except those that the mutation
changes. A file of lemmas beside each
patch covers those. The target fails on any verdict but a pass by induction,
including a time-out and a proof that doesn't run. ``make
mutant-proofs-fails`` runs the same proof on mutant 23 of the mutant list
(``start_zmin[17]`` inverted in the Z range, caught by ``region``), and on
the delta stage mutant of lane 1 under a reset of one cycle. It passes only
when both end in a counterexample at an output port (``out_data`` in cycle 5
and ``xy_rd_en`` in cycle 11). The equivalence checker, in its mode for
equality after a reset, gave no answer in 300 s on the Y width mutant,
synthesized and compared with the design's RTL, since it found no relation
between the registers. So the open model checker stands in for it here.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - mutant (number in the list)
     - change
     - verdict
   * - ``triangle_flush_lane1`` (92)
     - the triangle flush flag is set on every packer edge that neither
       clears nor reads a pair
     - proved, k = 2, with 68 register pairs and 8 lemmas, in 5 s
   * - ``width_y_lane2`` (106)
     - the Y width is loaded on every packer clock
     - proved, k = 1, with 70 register pairs and 3 lemmas, in 8 s
   * - ``vertex_delta_valid_lane1`` and ``_lane2`` (0 and 99)
     - the delta stage of the vertex tokens is set, not cleared, at a reset
       and as a block ends
     - proved, k = 1, in 11 tasks with 69 register pairs and 99 lemmas, in
       113 s and 89 s

The times are from one run of the target with four jobs, which took 114 s.

**Triangle flush.** The mutant list names the statement
``triangle_active <= 1'b1``, but the stuck point is the output of the whole
``else if (start) ... else if (advance_triangle)`` chain. So the flag is set
on every edge that neither clears the packer nor reads a pair, and not only
at a start with a full funnel, as we had read it before. While pairs are
still to be read, ``triangle_go`` masks the flag. After the last pair the
mutant keeps sending flush tokens behind the real one. Each of them reaches
the funnel after the real flush token has emptied it, and a flush token
changes nothing in an empty funnel. The lemmas follow these extra tokens
stage by stage, and a clear at the end of the block removes them.

**Y width.** The lane loads the bounds only while the packer is idle, and
the packer's clock is gated off then, so within a block every reload gives
the value of the start edge. After a reset the mutant's width can differ
from the design's until the next start, but nothing reads it before then.
The lemmas say that both widths agree at the first setup step and while the
first header word waits, and that the design's width then matches the held
bounds.

**Delta stage.** The stale token enters the vertex funnel in the cycle
after the next start, with the previous block's record length, while the
funnel is empty. There a flush token changes nothing, and so does a record
of length 0 and value 0. A reset of three cycles or more leaves a flush
token in the delta stage. A block that ends leaves a data token there only
if it ends before its last vertex record has reached the funnel. That needs
every width to be 0, because the vertex funnel emits a word for every 128
bits that it takes in, so a vertex word is still due while a record of
nonzero length is. With every width 0 the block's vertices equal its minima,
so the stale deltas are 0.

The packer alone gives none of this. With free read data and a reset of one
cycle at power-up, the delta stage keeps its power-up flush flag, and the
first start sends a data record into the funnel. So the miter of these two
mutants also holds the lane's input and remap stages in front of the
staging logic, and the writer's arbiter, and takes the rules in the table
below (``scripts/mutant_environment.svh``), and nothing more. The staging
logic holds the counts and bounds of a block until ``busy`` falls, and it
gives every block 1 to 128 triangles. The corners at the vertex port, the
configuration, the slot credits, the remap macro's read data and the vertex
data are free.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - rule
     - source
     - in the proof
   * - every reset lasts 44 cycles or more, the first one included
     - ``rst_n`` is held for at least 40 ns (Nechako-VTC interface, section
       Clocks and resets), which is 44 periods of ``clk``, and the reset
       synchroniser adds two cycles
     - assumed
   * - the lane gets a grant only for its own request, and its FIFO base
       with it
     - the writer's arbiter (``vtc_writer_arbiter``) with the lane's reset,
       whose other inputs are free
     - the arbiter's RTL
   * - a block holds 1 to 64 vertices
     - the first corner after a reset or a close misses in the cleared remap
       table, and a block closes at the triangle boundary once more than 60
       slots are used
     - the RTL of the input and remap stages
   * - a word read at one of the block's slots, in the bank being packed,
       lies within the block's bounds until the next read
     - the staging macros hold the read word, the block's slots hold its
       vertices, whose bounds the staging logic keeps, and admission writes
       no bank that the packer reads
     - assumed while ``busy`` is high, and asserted in every run of ``make
       bench`` and ``make bench-poppy``

The read rule is argued from the admission logic and the macros, not
proved. Taking the staging macros into the miter would derive it, but it
needs lemmas over the admission decisions of the input stage for the
corners in R0 to R2, which keep new vertices out of a bank that waits for
the packer or is being packed, and over the macro contents. While the
lemmas were written, induction failed with the read rule left out, with the
vertex count or the grant left free, and with the remap's vertex count cut
off from the staging logic, so the proof uses each of them.

The bench runs check the read rule instead. ``vtc_stage_read_check`` is
bound into each lane's packer and watches its ports, as the proof's
environment does. It notes each read of the XY and ZW macros that is made at
``start`` or while ``busy`` is high, in bank ``start_bank``, at a slot below
``start_vcount``. A ``start`` without a read drops the older one. While
``busy`` is high and the last read was such a read, the read data must lie
within the held bounds: X and Y as signed values, Z and 1/W by bit pattern,
each between ``start_*min`` and ``start_*max``. Otherwise an ``$error``
names the bank, slot, value and bounds, and the simulator exits with 1.
Reads are judged only after the first reset edge, since the state before it
is random.

The sign-off's design check refuses any way of reaching inside the design
from the bench (``bench/inside``: a ``bind`` by module or by instance, or a
hierarchical name). So ``design.json`` leaves the file out, and the
sign-off's own bench runs don't include the assertion. Only ``make bench``
and ``make bench-poppy`` compile it, and ``make stage-read-rule`` runs both,
as CI does on every landing.
``make stage-read-rule-fails`` applies
``tests/cases/stage_read_bad/other_bank_busy.patch`` to a copy of the RTL.
The patch takes the other bank's free term out of admission, so the next
block is written into a bank that is still being packed. The target passes
only if the ``workload`` run ends with exit 1 on the assertion in both
simulators. The first failure comes 1209 ns into the run::

   staging read of bank 1 slot 0 outside the block: X 138248 in [131123, 135227], Y 267326 in [262146, 263228]

The bench's own block check also rejects that copy, but only at 4599 ns.

The 99 lemmas (``vertex_delta_valid.svh``) follow the block from its start.
The remap's lemmas say that the corners pass in order 0, 1, 2, that the used
slots number at most 61, 62 or 63 at the first, second or third corner of a
triangle, and that the table and its bypasses hold no entry while no slot is
used. The others cover the setup steps, the vertex and triangle tokens in
order, the bits that each funnel has taken against the records that have
reached it, and the words still due from each section, whose sum must equal
``words_left``. The arbiter's lemmas say that a grant follows a request. The
bit counts hold products of the record length and the record count, and z3
did not finish one induction step over all lemmas in 300 s. The proof is
therefore split into eleven tasks, one per group of lemmas (the first word
of each label) and one for the outputs and register pairs. Each task proves
its own group in the last step and takes every other assertion as an
assumption one cycle late, so in the earlier step only. Together the tasks
give the same induction at k = 1, and the longest one, the word count, takes
about 90 to 110 s. In the SBY script the delay's enable flop loses its
initial value. SBY's preparation would otherwise bypass both delay flops and
assume each assertion in the same cycle, which is not sound, and the verdict
fails if a task's model no longer holds the flops.

Branch coverage shows the ``start`` branches of the vertex and triangle read
counters, which need a full funnel at a start, as the only two packer
branches that no run takes.

Release 1.3
===========

Release 1.3 added ``IRQ_ENABLE`` and ``CTRL.TRI64``, and release 1.4 folds
them into ``rtl/``. Every check of release 1.2 stays. The new checks are those in the tables above, and the bench
changes a release 1.2 line only where the new fields change what it
expects, as listed here.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - changed line
     - reason
   * - ``check_quiescent``: ``apb_irq`` equals ``AXI_ERROR`` and bit 1 of
       ``IRQ_ENABLE``, no longer ``AXI_ERROR`` alone
     - ``AXI_ERROR`` reaches ``apb_irq`` only through its enable. With the
       reset value 0x3 the check is the same as before
   * - ``CTRL`` reads ``{TRI64, 0, ENABLE}``, no longer ``{0, ENABLE}``
     - ``CTRL`` reads ``TRI64`` back in bit 2
   * - the software view takes ``ENABLE`` from ``CTRL_ENABLE`` and also
       follows ``TRI64``
     - the same bit under a name, beside the new one
   * - ``configure`` takes the ``CTRL`` value, 1 unless given
     - ``workload_tri64`` sets ``TRI64`` with the enable
   * - ``workload`` prints ``indices_per_cycle`` and ``drain_cycles`` and
       needs the drain figure only with ``TRI64`` at 0
     - with ``TRI64`` the full block makes two blocks, and the run prints
       its own figure. The 3.96 floor holds in both
   * - ``random`` waits out each phase in two parts around a ``TRI64``
       write
     - the write falls at a random cycle of the phase. Each phase is still
       400 cycles plus the write
   * - ``enable_drop`` sets the enable again with ``CTRL`` = 0x5, not 0x1
     - the enable rises with ``TRI64``, which was written while disabled,
       kept
   * - ``take_corner`` passes the corner through ``model_step``, or holds
       it while a close is in doubt, counts new vertices there, and follows
       the corner count and draw of the port itself
     - the model may be behind the port by the held corners, so the enable
       rule reads the bench's own count, which is the model's whenever no
       corner is held
   * - ``start_enable_rule`` takes the draw in progress from the port count
     - as above
   * - the model's ``accept`` takes the limit rule, and its close moves into
       ``close_block``
     - the same close, now also reached from the limit and from ``resolve``
   * - the self-check's message names the triangle limit
     - the self-check now covers it
   * - the vertex driver offers a lane's next corner only from a cycle that
       the run may set, 0 unless set
     - the probes of the crossing place third corners at chosen edges

Coverage and mutants of the TRI64 and IRQ_ENABLE logic
------------------------------------------------------

The sign-off's coverage, with all twelve runs, reaches 98.9% of the lines (968
of 979) and 98.3% of the branches (524 of 533) in run signoff-16 of release
1.4, with the admission check and the probes of the crossing in the bench.
Every line and branch of the ``TRI64`` and ``IRQ_ENABLE`` logic is reached. The points not reached are the
two packer branches named above and seven branches of the slot port's skid
buffer (``vtc_slot_out``), which the release 1.2 bench did not reach either.

The sign-off's own draw of 50 mutants holds none in the new logic. In
signoff-16 it catches 29 of 30 over all modules and 17 of 20 in control
logic, and the survivors are the four packer mutants above, which
``make mutant-proofs`` proves equal to the design. A second draw (``--seed 2``),
run in release 1.3, had three in the new logic, all caught: ``limit64_wait`` inverted (by
``workload``), the second stage of the ``AXI_ERROR`` synchroniser inverted
(by ``enable_drop``) and the ``IRQ_ENABLE`` write stuck at 1 (by
``axi_error``). Its one survivor was in the APB read path of release 1.2.

We also run mutants of our own, one edit each to a copy of ``rtl/``, against
all twelve runs (``make mutants-tri64-irq``, ``scripts/mutants_tri64_irq.py``).
The target exits 1 while any mutant survives. The first set left six
survivors, all in the timing between the lane's admission and the close at
64. They showed up only when the other staging bank is busy as a block
reaches the limit, which no run had arranged. The ``region`` run's last phase
now does, with the region full so that each lane's previous block waits in
its packer, and that caught four of them. The last two, the close rule
ending with the delayed copies alone and the admission hold starting from 61
triangles, stayed within what the interface document then allowed: a
crossing window in which either outcome was correct, and an admission that
could lower ``vtxN_ready`` for any reason. The document now gives the
admission rule exactly and the close rule's offset from the lanes' admission,
and the bench checks both (Admission under the limit). Three mutants came
with those checks. The last run of the target, with four jobs, caught all 34
in 8 min 20 s.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - mutant
     - result
     - first run to fail, or why none can
   * - ``IRQ_ENABLE`` reset to 0x2 or 0x1
     - caught
     - ``apb_reset``, ``reset_min``: the register reads back wrong
   * - an enable bit stuck at 1, or the two bits swapped
     - caught
     - ``region``, ``axi_error``: ``apb_irq`` rises with its source masked
   * - ``AXI_ERROR`` lost on its way to ``apb_irq``, in the core or on the
       APB side, or merged into the ``REGION_FULL`` source
     - caught
     - ``axi_error``
   * - the ``IRQ_ENABLE`` write lost, or the register read as 0
     - caught
     - ``region``, ``axi_error``, ``core_reset``, ``apb_reset``,
       ``reset_min``
   * - the mask applied one ``pclk`` cycle late
     - caught
     - ``region``: ``apb_irq`` at the edge after the write
   * - ``TRI64`` taken from bit 1, reset to 1, read as 0, or left out of the
       bundle
     - caught
     - ``random``, ``close``, ``region``, ``core_reset``, ``apb_reset``,
       ``reset_min`` and others
   * - ``TRI64`` kept in the core while it sees ``presetn``
     - caught
     - ``apb_reset``: blocks close at 64 after the window
   * - close from 63 triangles, from 65, only at exactly 64, or never
     - caught
     - ``random``, ``close``, ``region``, ``core_reset``
   * - the close rule without its wait of four cycles, with two, or with
       the lane's copy of it not registered
     - caught
     - ``region``: a close while the next triangle is already in, written
       into the busy bank
   * - the lane's admission copy waiting for the close window
     - caught
     - ``region``: ``vtxN_ready`` high where the admission rule holds it
   * - the admission hold removed, starting from 63 triangles, or holding
       the first corner only
     - caught
     - ``region``: ``vtxN_ready`` high where the admission rule holds it
   * - the admission hold whatever ``TRI64`` is
     - caught
     - ``region``: ``vtxN_ready`` low with ``TRI64`` at 0
   * - the admission hold without its busy-bank condition
     - caught
     - ``region`` (``vtxN_ready`` low with the other bank free),
       ``core_reset``, ``enable_drop`` (lanes stop for good),
       ``workload_tri64`` (3.922 indices per cycle)
   * - the close rule ending with the delayed copies alone, not with the
       core's ``TRI64`` (``close_no_now``)
     - caught
     - ``region``: in the probe of a fall, the lane whose third corner
       reaches R1 at edge L closes its block at 64
   * - the admission hold starting from 61 triangles (``wait_61``)
     - caught
     - ``region``: ``vtxN_ready`` low at 61 triangles in the exact phase
   * - the admission hold at every corner of a triangle
       (``wait_any_corner``)
     - caught
     - ``region``: ``vtxN_ready`` low before a second corner
   * - both lane copies of ``TRI64`` two cycles late (``lane_late2``)
     - caught
     - ``region``: a third corner that must see the rise closes no block
   * - the core's copy for the lanes' admission two cycles late, the close
       window on time (``core_late2``)
     - caught
     - ``region``: ``vtxN_ready`` high where the admission rule holds it

Reading of the specification
============================

Some points needed a reading, which the bench follows:

* The 7-cycle limit is applied per lane as in the table above. A stall cycle
  delays only the assignments that wait during it, and an assignment behind
  another one may leave one cycle after it.
* The enable rule is applied from 40 ``clk`` cycles after the ``CTRL`` write
  (20 ``pclk`` cycles after ``presetn`` ends), leaving time for the crossing.
  Before that any lane may still take corners.
* A read during a held core reset must complete in its first access cycle
  once the reset input has been low for 150 ns. Reads in the first 150 ns
  and reads that span the end of the reset only have to complete within 12
  cycles.
* An APB access whose setup phase falls in the last cycles of ``presetn`` is
  held as usual and must complete once the reset ends.
* A burst never spans two blocks, and the bench fails one that does.
  ``desc_error`` is the OR of the responses of every burst of the block.
* The configuration handshake is four-phase through two-flop synchronisers
  each way, so it takes more than two ``pclk`` cycles. A configuration write
  that starts within two cycles of the previous one therefore meets it
  still crossing and must wait. Writes while the core is in reset, or
  across a reset, are left out of this rule.
* A closed block that has no descriptor yet is held somewhere in a lane,
  the FIFO or the writer, so ``IDLE`` must read 0.
* After ``presetn`` the core keeps the ``SIZE`` it had, so open blocks can
  still be granted.
* ``TRI64`` is judged at each third corner by the value that the close rule
  holds two edges after the corner is accepted, and the window in which
  either value may hold is taken from the interface document's crossing table
  without margin, as described under Triangle limit.
* The edge at which a new ``IRQ_ENABLE`` takes effect is checked exactly,
  since the interface document gives one ``pclk`` cycle as both the earliest
  and the latest.
