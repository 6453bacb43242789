==========================
Nechako-VTC specification
==========================

Nechako-VTC is the parameter-buffer vertex compactor of a tile-based mobile
GPU. It sits between the four geometry pipes in the south and the tiling
engine in the north. Each geometry pipe feeds its own lane with one triangle
corner per cycle. A lane drops repeated vertices, gathers up to 64 vertices
and 128 triangles into a primitive block, and packs the closed block as deltas
from the block minimum. The shared writer stores packed blocks in memory over
AXI4, tells the tiler where each block is, and tells the attribute packer which
slot each corner was given.

The block is one flat level, ``nechako``, with top module ``nechako_vtc``, in
ASAP7 with the kit's two-port register-file macros. One layout serves two
speed grades, 1.2 GHz and 1.1 GHz. The ports and
registers are listed in the Nechako-VTC interface document. This document
describes how the block works inside and how it is laid out.

.. contents::
   :local:
   :depth: 1

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``vtc_lane`` (four)
     - input stage and admission, remap, staging with bounds, triangle store,
       close control, slot queue, packer, one stage of the output chain
   * - ``vtc_slot_out`` (four)
     - the slot port register and its skid buffer at the north-east corner,
       credit return to the lane
   * - ``vtc_writer``
     - reservation arbiter, output FIFO, AXI4 write master, block queue and
       descriptor port
   * - ``vtc_regs``
     - APB register file in the ``pclk`` domain and every crossing between
       ``pclk`` and ``clk``
   * - ``vtc_reset_sync`` (two)
     - reset synchronisers for ``rst_n`` and ``presetn``

Memories, clock gates and synchronisers sit behind the wrappers
``vtc_sram_128x64``, ``vtc_sram_64x64``, ``vtc_clock_gate`` and ``vtc_sync``.

Corners, triangles and draws
============================

A lane receives corners in order. Every three corners form a triangle: the
lane counts corners 0, 1 and 2 within the current triangle, from reset on.
``vtxN_last`` is read only with corner 2 and marks the end of a draw; on
corners 0 and 1 it is ignored. The count is never reset by anything but
``rst_n``, so the geometry pipe must send whole triangles.

Remap
=====

Each lane keeps a two-way set-associative table from index to slot. The table
lives in a 64x64 two-port macro (``u_remap``), one set per word.

.. list-table:: Remap word (one set)
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - way 0 tag, ``index[31:6]``
   * - 31:26
     - way 0 slot
   * - 57:32
     - way 1 tag
   * - 63:58
     - way 1 slot

The set is ``index[5:0]`` XOR the XOR-fold of ``index[31:6]`` into six bits::

    set = index[5:0] ^ index[11:6] ^ index[17:12] ^ index[23:18]
        ^ index[29:24] ^ {4'b0000, index[31:30]}

The tag is all of ``index[31:6]``. Given the set, ``index[5:0]`` follows from
the tag, so the pair (set, tag) identifies an index exactly.

The 128 valid bits and the 64 older-way bits are flops. The older-way bit of a
set names the way that was written first. A lookup works as follows:

1. A way hits when its valid bit is set and its tag equals ``index[31:6]``.
   If both ways hit, which can't happen, way 0 wins. A hit returns the way's
   slot and changes nothing.
2. On a miss, the corner gets the next slot number. Slots are numbered 0, 1,
   2 and so on in allocation order within a block and are never reused within
   it. The new entry goes into way 0 if it is invalid, else into way 1 if it
   is invalid, else into the older way.
3. The way just written becomes the newer one: the older-way bit is set to
   the other way.

Replacement loses an entry: if the evicted index comes again in the same
block, it misses and takes a new slot. The vertex is then stored twice.

Pipeline
--------

Each corner passes four stages, one cycle each. The pipeline after the input
stage never stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - I
     - input register; the corner count; admission
   * - R0
     - set from the index; the remap macro is read at the edge that ends R0
   * - R1
     - tag compare on both ways with bypass; hit, allocate or replace; slot
       number; close decision; valid and older-way flops are written at the
       edge that ends R1
   * - R2
     - remap write; staging write of a new vertex; bounds update; triangle
       assembly and the triangle store write; slot assignment to the slot
       queue

A corner accepted at edge 0 is in R0 after edge 1, in R1 after edge 2 and in
R2 after edge 3. Its slot assignment is in the lane's slot output register
after edge 4 and in the port register after edge 5, so it can be transferred
at edge 6.

Bypass
------

The remap macro is read at the end of R0 and written at the end of R2. The
two corners ahead of a lookup can therefore have written its set after the
macro was read. The nearer one (in R2 while the lookup is in R1) has not yet
written, and the farther one wrote at the very edge of the read, which returns
the old word. R1 therefore keeps a copy of the write leaving R2 and of the
write one cycle older, each as {set, way, tag, slot, block}. For each way it
takes the newest of the two copies that matches its set, else the macro data.
A copy from an earlier block is ignored. The valid and older-way flops need
no bypass, since they are written at the end of R1.

Block close
-----------

A block closes only at a triangle boundary. The decision is taken when the
third corner of a triangle is in R1, from counts that are settled then. Let
``used2`` be the number of slots used after the second corner of that
triangle, ``tris`` the number of triangles in the block including it, and
``last`` its ``vtxN_last``. The block closes after this triangle when any of
these holds:

* ``used2 > 60``, since the third corner and a whole next triangle could need
  four new slots;
* ``tris == 128``;
* ``last`` is set;
* ``CTRL.TRI64`` is 1 and ``tris >= 64`` (since release 1.3).

The ``TRI64`` rule uses the lane's registered copy of the bit, and only once
that copy has been 1 for four cycles in a row (Registers and crossings). A
block that already holds more than 64 triangles when the bit arrives closes
after its next triangle. While the bit is 0 the rule is off, and the block is
cycle for cycle as in release 1.2.

Every corner in this count is judged as the sequence gives it, never by its
timing, so the reference model applies the same rule and block boundaries
depend on the corner sequence alone. The rule gives away at most three slots.

When a block closes, the valid bits of the whole table are cleared at the
edge that ends R1 of the closing corner, and the next corner opens a new block
with slot 0 and a clear table. The closing corner's own R2 work still goes to
the old block.

Admission
---------

A corner that is accepted never waits: the pipeline after I never stalls. Two
things can stop a lane, and both are decided before the handshake through the
``vtxN_ready`` flop.

* Staging bank. A new block needs the other staging bank, which is free only
  once the packer has sent its last word. When the next corner would open a
  triangle, ``vtxN_ready`` is low if a close might come before it and the other
  bank is still busy. "Might" is judged pessimistically from the corners
  accepted so far, each one not yet through R1 counted as new, and from a
  ``vtxN_last`` seen on an accepted third corner.
* Slot queue. ``vtxN_ready`` is low when the slot queue, counting every corner
  already accepted and not yet in it, could overflow.

The ready flop for the next edge is loaded in the same cycle as a handshake
may happen, so both rules count a corner that is being accepted at that edge
as already accepted, and its ``vtxN_last`` as seen.

The ``TRI64`` rule adds a third, coarser reason (since release 1.3). While the
lane's copy of ``TRI64`` is 1 and the block holds 62 triangles or more, the
ready flop is cleared at every corner position except the second corner of a
triangle, unless the other bank is free. The count of 62 allows for the one
triangle that may still be on its way to R1 when a third corner is at the
port. The rule is judged on the state before the edge, so a lane that takes a
corner every cycle still takes the third corner of the triangle in flight
(one edge later) and then holds the next first corner. The wait is
pessimistic (a third corner can wait although only a first corner opens a
triangle), which costs a few cycles per block only with ``TRI64`` at 1.
Because a close at 64 needs the copy at 1 for four cycles, the time from a
third corner at the port to its close in R1, every such close was foreseen by
the admission of every corner that could open the next triangle. Nechako-VTC
interface, section Admission under the limit, gives the rule at the ports
edge by edge.

The parameter-buffer region running out stops a lane in the same way as a
busy bank, because its packer then can't get a reservation and its bank stays
busy.

The enable (``CTRL.ENABLE``) also gates admission. When a lane sees the
enable fall, it notes whether it has accepted any corner since its last third
corner with ``vtxN_last`` (a draw in progress). If not, it accepts nothing
while the enable stays 0. If so, it keeps accepting corners until it has
accepted a third corner with ``vtxN_last``, and then accepts nothing more while
the enable stays 0. Blocks inside the draw close by the usual rule, and the
draw's last triangle closes the last one. Block boundaries therefore depend on
the corner sequence alone, whenever the enable falls. A lane that has never
seen the enable at 1 accepts nothing.

Staging
=======

Each lane has two staging banks. A new vertex (a miss) is written in R2 at
address {bank, slot} of two 128x64 macros:

.. list-table::
   :header-rows: 1

   * - macro
     - bits 23:0
     - bits 47:24
     - bits 63:48
   * - ``u_stage_xy``
     - X
     - Y
     - zero
   * - ``u_stage_zw``
     - Z (bits 31:0)
     - W (bits 63:32)
     -

Hits write nothing. Each bank keeps the minimum and maximum of every
component over the block's new vertices, in flops: X and Y as signed 24-bit
values, Z and W as unsigned 32-bit patterns. The block's first vertex loads
them.

Triangle store
==============

The third macro, ``u_tri``, holds two triangles a word at address
{bank, triangle[6:1]}. An even triangle takes bits 17:0 and an odd one bits
49:32, each as {corner 2 slot, corner 1 slot, corner 0 slot} with corner 0 in
the low bits. The triangle is written once, in R2 of its third corner, through
the bit mask.

Packed block format
===================

A packed block is a whole number of 128-bit words. Within each section, fields
are packed from bit 0 of the section's first word upwards, so bit ``k`` of a
section is bit ``k % 128`` of its word ``k / 128``. Unused bits are zero.

.. list-table:: Header, word 0
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - vertex count, 1 to 64
   * - 14:7
     - triangle count, 1 to 128
   * - 21:15
     - block length in words, 3 to 76
   * - 26:22
     - X width ``wx``, 0 to 24
   * - 31:27
     - Y width ``wy``, 0 to 24
   * - 37:32
     - Z width ``wz``, 0 to 32
   * - 43:38
     - W width ``ww``, 0 to 32
   * - 45:44
     - lane
   * - 63:46
     - zero
   * - 87:64
     - X minimum
   * - 111:88
     - Y minimum
   * - 127:112
     - zero

.. list-table:: Header, word 1
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - Z minimum
   * - 63:32
     - W minimum
   * - 127:64
     - zero

The width of a component is the number of bits of its range, maximum minus
minimum, as an unsigned number: 0 for a range of 0, else
``floor(log2(range)) + 1``. X and Y ranges are taken between signed values and
are below 2^24. Z and W ranges are taken between the 32-bit patterns.

The vertex section starts at word 2. Vertex ``v`` (slot ``v``, from 0 to the
vertex count minus 1) takes ``vb = wx + wy + wz + ww`` bits at section bit
``v * vb``: X minus the X minimum in its low ``wx`` bits, then the Y, Z and W
deltas above it. The section has ``ceil(vcount * vb / 128)`` words, none when
``vb`` is 0.

The triangle section follows the vertex section, starting on a word. Triangle
``t`` takes 18 bits at section bit ``18 * t``: corner 0 slot in bits 5:0,
corner 1 in 11:6, corner 2 in 17:12. The section has ``ceil(tcount * 18 / 128)``
words.

The block length is 2 + vertex words + triangle words. The largest block, 64
vertices at full widths and 128 triangles, is 2 + 56 + 18 = 76 words.

Example: one triangle (10, 11, 12) with X = 0, 1, 2 and Y, Z and W equal for
all three has ``wx`` = 2, ``vb`` = 2, a vertex section of one word holding
``0b100100`` in its low bits, and a triangle section of one word holding
``{6'd2, 6'd1, 6'd0}``: 4 words in all.

Packer
======

At close the packer takes the bank with its counts and bounds. It computes the
widths, the section offsets and the length of the block, and asks the writer
for a reservation of that many FIFO entries. It then reads ``u_stage_xy``,
``u_stage_zw`` and ``u_tri`` at once. One funnel packs the header and vertex
section, one vertex per cycle; the other packs the triangle section, two
triangles per cycle. Every word leaves with its FIFO entry, the reservation's
base plus the word's offset modulo 128, so the order in which words leave
does not change what is written. The bank is free again when the last word has entered the output chain.

``PACK_WIDTH`` sets the vertex funnel's width in bits per cycle, accepted
from 64 to 128. The packed format does not depend on it. Up to 80 bits a
vertex record wider than the funnel goes in two chunks, one a cycle. From
81 to 111 bits that would drain a block no faster than at 80, so the funnel
there is as wide as a record (112 bits).

The AXI master writes the FIFO in entry order, so the order in which the
packer sends its words decides when the block's writes can start. A funnel
that takes a whole record a cycle fills nearly every output cycle of the
vertex section. From 81 bits up, the header therefore goes first, then the
vertex words, and the triangle words take the cycles left over. They wait in
an eight-word queue behind the triangle funnel, so the triangle reads keep
their rate of two triangles a cycle through the vertex section. A split
funnel leaves cycles free, so up to 80 bits the triangle words go first,
without a queue, and the header fills the gaps.

The drain time counts from the handshake edge of the corner that closes a
full block to the block's last W beat, with lane 0 alone and every ready
high. The requirements give about 64 cycles at 128 bits, inversely to the
width. The longest block (76 words, every record 112 bits) is held to 100
cycles at 128 bits and 100 x 128 / ``PACK_WIDTH`` cycles at other widths. The block is built at 64, the value that brings the
cell count nearest the planned 50,000: synthesis gave 54,952 cells at 64
against 56,184 at 128 before the triangle queue, which adds 1,028 flops a
lane at 128. The sustained workload keeps 3.977 indices per cycle at 64
and 3.981 at 128, since its vertex records are under 64 bits.

Output chain and writer
=======================

Words go west on a chain of registers, one per lane slice, from lane 3 to lane
0 and then to the output FIFO. Each register holds {valid, entry, word}. A
lane puts a word on the chain in a cycle when the register arriving from the
east is empty; a word arriving from the east always moves on. Lanes nearer
the west can thus be held back while the eastern lanes send, but never for
longer than those lanes have words.

The output FIFO is two 128x64 macros side by side, 128 entries of 128 bits,
with a valid flop per entry. The reservation arbiter serves requests in
round-robin order starting after the last lane granted. It stops at the first
lane that is requesting and grants it, at most one grant a cycle, once:

* the FIFO has as many free entries as the block's length;
* the block queue has a free entry (four entries);
* the block fits in the parameter-buffer region (see below).

A request that does not fit yet is waited for, never skipped, so a lane with
long blocks can't be starved by lanes with short ones. The scan starts after
the last lane granted in every cycle. A lane that starts requesting later but
comes earlier in the order is therefore granted before a request that waits,
and each lane that comes before the waiting one in the order can pass it
once.

The AXI master drains the FIFO in entry order, so the oldest block's words are
needed first. While the master waits for an entry that is not yet valid, the
writer holds every lane east of the lane that owns that entry off the chain
(``chain_hold``, one registered bit per lane), so that lane's words are not
queued behind younger blocks.
A grant fixes the block's place: its FIFO base, its memory address and its
place in the block queue. The block queue takes the block's address, length,
counts, X and Y bounds and lane at the grant, because the lane's bank holds
a new block by the time the descriptor leaves. Blocks are written to memory, and descriptors sent,
in grant order. Blocks of one lane keep their order, since a lane asks for a
reservation only after its previous block has left the packer.

The AXI master takes FIFO entries in order as soon as their valid flops are
set and writes them as INCR bursts of 16-byte beats, at most 16 beats each,
never crossing a 4 KB boundary and never spanning two blocks. All bursts use
one ID. The W channel never waits for the AW handshake of its burst, and AW
never waits for W. An entry is free again once its beat is accepted on the W
channel.

A block's descriptor is sent when every burst of the block has its write
response. An SLVERR or DECERR response on any burst sets the descriptor's
error flag and the sticky ``STATUS.AXI_ERROR`` bit; the data is not written
again.

Parameter-buffer region
-----------------------

The region is given by ``BASE`` and ``SIZE`` in bytes, both multiples of 16.
``BASE + SIZE`` must not exceed 2^40.
When the core sees the enable rise, it loads the write pointer and its region
base from ``BASE`` and its region size from ``SIZE``. While the enable is 1, a
new ``SIZE`` moves the end of the region at once. A new ``BASE``, and a new
``SIZE`` that arrives while the enable is 0, wait for the next rise. The end is
the region base plus the size, computed to 41 bits, so it never wraps.

Each grant gives the block the pointer as its address and moves the pointer
on by the block's length times 16. A block that would end past the region's
end is not granted. ``STATUS.REGION_FULL`` is then 1, and ``apb_irq`` rises,
for as long as the request waits, and the lanes stop as described under
Admission. Software lets the block go by raising ``SIZE``.

Slot stream
===========

Each lane has its own slot stream, so lanes never contend. A corner's
assignment carries its slot, whether the vertex is new, and whether the corner
is the first of its block. Assignments leave in corner order.

The lane's slot queue holds assignments from R2 onwards and sends them over
the die to ``vtc_slot_out`` at the north-east corner, which holds the port
register and a two-entry skid buffer. The port register is held by the live
``slotN_ready``. For each transfer on the port, ``vtc_slot_out`` returns a
registered credit to the lane, which starts with three credits and sends an
assignment only with a credit in hand. Three credits cover the round trip, so
an assignment stream with ``slotN_ready`` high runs at one per cycle.

The credit loop is three cycles long. An assignment sent from the lane's
output register at edge t is in the port register after edge t+1, leaves at
edge t+2 at the earliest, and its credit is in ``vtc_slot_out``'s credit flop
after that edge. The lane adds that credit to its count and may spend it in
the same cycle, so the credit flop drives the lane's send decision across the
die within one cycle.

An assignment leaves at most 7 cycles after its corner is accepted, provided
that ``slotN_ready`` is high throughout and no earlier assignment of the lane
is waiting. Each cycle with ``slotN_ready`` low while the lane has assignments
waiting delays the following ones by at most one cycle.

Registers and crossings
=======================

The APB register file is in the ``pclk`` domain. The core receives the enable,
``BASE``, ``SIZE`` and the error clear as one bundle over a four-phase request
and acknowledge handshake. The register file sends a bundle for every write to
``CTRL``, ``BASE_LO``, ``BASE_HI`` or ``SIZE``. Such a write, and a read of a
core register, waits with ``apb_pready`` low while an earlier bundle is still
crossing, so bundles are never merged and every register write reaches the
core in order, before any later read. The core holds its copy of the bundle
and ignores the enable until a bundle has arrived since its reset. When the
core sees the ``pclk`` domain in reset, it drops its enable at once and keeps
its region.

Status and counter reads cross the other way by request and acknowledge while
``apb_pready`` is low.

Release 1.3 added two fields. ``CTRL.TRI64`` lives in the ``pclk`` half and
travels in the bundle with the enable, so a write of ``CTRL`` that changes only
``TRI64`` sends a bundle whose enable is unchanged, and the pointer is not
reloaded. The core's copy drops to 0 when the core sees the ``pclk`` domain in
reset, as the enable does, and after a core reset the register file sends the
bundle again, ``TRI64`` with it. The copy is delayed by three flops in the core
to form the close window, and each lane registers both the copy and the window
once more, because the wires from the register file to lane 3 are about 340 um
long.

``IRQ_ENABLE`` lives in the ``pclk`` half and never crosses. The core sends its
two interrupt sources, ``REGION_FULL`` and ``AXI_ERROR``, each through its own
two-flop synchroniser, and the ``pclk`` half masks each with its enable bit
before the ``apb_irq`` flop. Clearing an enable therefore takes ``apb_irq``
down at the next ``pclk`` edge, and a core reset leaves ``IRQ_ENABLE`` as it
is.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be asserted at any time. Each goes through
``vtc_reset_sync``: two flops that assert asynchronously and release on the
clock, then two plain flops, so every core or APB flop enters and leaves reset
on the same clock edge. All other flops take the synchronised reset
synchronously, so the clock must run during reset.

Every clock gate's enable includes the synchronised reset, so gated flops
see clock edges during reset.

Each reset must be held for at least 40 ns, four ``pclk`` periods. That covers
the four flops of the reset synchroniser in the ``pclk`` domain, and lets the
other domain's synchroniser see the reset before it ends.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - its own domain
     - the other domain
   * - ``rst_n`` alone
     - all lanes, the writer, the FIFO and the slot outputs return to their
       reset state; the write pointer is lost; every ready and valid output
       of the core is low until the reset ends
     - registers keep their values; an APB read during the reset completes
       at once with the core's reset values and ``STATUS.CORE_RESET`` set;
       after the reset the bundle is sent again and the pointer loads from
       ``BASE`` if the enable is 1
   * - ``presetn`` alone
     - registers return to their reset values, so the enable is 0; no APB
       transfer completes during the reset
     - the core takes an enable of 0, lets every lane finish its draw in
       progress and goes idle; the pointer, the region and the blocks in
       flight are kept. A block that is waiting for room waits for the next
       enable rise and takes the pointer loaded from ``BASE``
   * - both
     - as above
     - as above

An ``rst_n`` reset is an integration event: the geometry pipes, the tiler,
the attribute packer and the AXI interconnect on the core's side must be reset
with it and held in reset until no old write response can arrive. The core
can't tell a burst that was cut off from a new one, nor a triangle that was
cut off from a new one.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 833 ps (1.2 GHz) or 909 ps (1.1 GHz)
     - 10 ns, asynchronous to ``clk``
   * - ``shift``
     - switches between shift (1) and capture (0) cycles
     - 10 ns
     - 10 ns

In functional mode ``scan_en`` is held at 0 and is not timed. In scan shift
the tester drives ``clk`` and ``pclk`` from one 10 ns shift clock, in phase,
so paths between the two domains are timed as synchronous ones there.
``scan_en`` switches between shift and capture cycles and is an input like
the others, with 40% of the period outside the block, timed against ``clk``.
Its paths reach the SE pins of the 13,513 scan flops in both domains, the
test enable of the 231 clock gates and the 16 ``scan_out`` gates. Capture
pulses ``clk`` and ``pclk`` in cycles of their own, so hold is not checked
from ``pclk`` to ``clk`` in shift. The routed layout is timed under the
shift constraints before fill, and hold is repaired there where a shift path
misses.

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in both modes.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets and 10% on the macros, whose only timing view is typical.
Each grade has its own functional constraints (``constraints/nechako_g12_func.sdc``
at 833 ps and ``constraints/nechako_func.sdc`` at 909 ps, and the same pair
for rev B), with every port budget the same share of the period and the
crossings bounded by one core period. Synthesis and the layout use the
1.2 GHz constraints, so the 1.1 GHz grade is the same layout at a longer
period, with 76 ps more inside every register-to-register path.

Every port is registered at the edge of the block, and the time left inside
is the period minus the share that the specification gives outside it. The
vertex and slot streams are closed at rev B's shares (50% and 55%) rather
than rev A's (40% and 45%), because rev B may add no pipeline stage. In the
lane the handshake and ``vtxN_last`` only select one of three precomputed
values of the ready flop, and in ``vtc_slot_out`` the live ``slotN_ready``
only selects between two precomputed next states, so both inputs reach their
flops through a single multiplexer level. The ``TRI64`` wait of the lane's
admission reads flops alone, so it joins the precomputed values and not the
selection. In release 1.3 it was a spare ``AND2x2`` after the multiplexer,
which took 28.8 ps of the vertex inputs' margin. Since release 1.4 the
worst vertex input path ends at the lane's slot debt counter (``debt``), not at the ready
flop.

Every flop except the eight of the two reset synchronisers is replaced by the
kit's scan flop after the floorplan, 13,513 in all. Sixteen chains are
stitched by location after the first global placement, fifteen of 888 or 889 flops
in the ``clk`` domain and one of 192 in the ``pclk`` domain, so no chain mixes
clocks. After the clock tree they are cut again in the order of its leaves,
as the Clocks section explains. The kit's scan flop has only an inverted
output, so a chain inverts at every flop. No chain ends on the first flop of
a synchroniser. Every clock gate takes ``scan_en`` as its test enable, so
every gated flop is clocked while shifting. The gates that the RTL
instantiates get it there, and the 178 that synthesis adds (see Clock gates)
come out of synthesis with the test enable tied low, and the layout's scan
stage joins each of them to ``scan_en`` before placement. In shift the kit's
gate then passes every edge of the clock, whatever its enable does.

These flops are on no chain:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - flops
     - count
     - reason
   * - the reset synchronisers' two stages with asynchronous set
       (``u_core_reset_sync.hold1``, ``hold2`` and the same in
       ``u_apb_reset_sync``)
     - 4
     - The kit's scan flop has no asynchronous set or reset, and these
       must assert the reset while the clock is stopped.
   * - the reset synchronisers' retiming stages (``retime1``, ``retime2``)
     - 4
     - A chain through them would pulse the internal resets while shifting.
       They are left as plain flops (``scan_exclude`` in the flow settings).
   * - the spare flops of the 57 islands
     - 228
     - Unused cells, tied off until a metal-only change takes one. A spare
       flop that such a change uses stays off the chains, as release 1.3's
       19 did.

Clock gates
===========

.. list-table::
   :header-rows: 1

   * - gated clock
     - enable
   * - each macro read port
     - the port's read enable
   * - each macro write port
     - the port's write enable
   * - each lane's packer
     - packer busy
   * - each lane's staging and bounds flops
     - a new vertex in R2, or a close
   * - the AXI data path
     - a W beat moving
   * - 178 register banks of 32 bits or more
     - the bank's own load enable, as synthesis finds it

The first five kinds are written in the RTL, behind ``vtc_clock_gate``.
Since release 1.5 synthesis also turns every bank of 32 or more flops that
load on one enable into a bank behind a gate of the kit (``ICGx1``), in
place of a multiplexer in front of each flop. 178 gates cover 4,860 flops,
most of them in the packers, the staging bounds and the writer. Smaller banks
keep their multiplexers. Below 32 bits synthesis splits banks into gates of
one or two flops on average, and each gate brings its own leaf buffer and
branch of the tree, about 2 uW of clock power on the workload, which is more
than such a gate saves (trials p4 to p7 in the release 1.5 record).

No gate stands in front of a synchroniser, whose first stage must see every
edge, or in front of the vertex and slot port registers, which the tree
clocks ahead of the mean arrival for their hold. The packers' output
registers keep a free clock too, because they feed the lanes' chain
registers directly: behind a gate they sat on other leaves of the tree, and
hold repair buffered 156 of those links (trial c2). A gate's enable is timed at
SS against the gate's own clock pin, which the tree reaches ahead of the
flops behind it. The equivalence checker takes each gate for the enable of
its flops, from the list that synthesis writes with the netlist.

Floorplan
=========

The outline is 5:1 with its long edges south and north. From west to east come
the shared logic and then lanes 0 to 3 in equal slices. The FIFO macros stand
at the north-west corner beside the AXI pins, and each lane's four macros stand
in one row along the north edge of its slice, with their pin edge toward the
lane's logic. The core area followed from the first synthesis and the starting
utilisation of 47%, which gave a core of 372.60 x 74.52 um and a die of
376.92 x 78.84 um (29,716 um2). The chip holds this outline, so the floorplan
stage keeps its 276 rows and 6,900 sites whatever the netlist's area. With
the clock gates of release 1.5 the netlist lost the multiplexers of 4,860
flops, and the utilisation at the floorplan is 44.5%, under the starting
47%. That miss is listed in ``signoff/pending``.

The slice widths and the pins were set by release 1.2's netlist, and a new
base keeps them, since the chip's floorplan holds the block's pins and the
base's macro places. The floorplan stage therefore takes release 1.2's lane
width (79.04 um, against 79.00 um that the release 1.4 netlist would give),
and places the signal pins from a table of release 1.2's pins
(``flow/base_pins.tcl``, written by ``scripts/base_pins.py`` from release
1.2's routed rev A). Left to the netlist, the pin placer ordered 522 of the
724 signal pins differently.

The slot port serves two pin positions, because rev B moves the slot stream to
the north edge after rev A is routed. The four ``vtc_slot_out`` units stand in
a fence at the north-east corner, just under the macro row. The fence is 24 um
wide and sized for 40% of its rows before scan, which left it 53% full once
the scan flops were in (run route-8). Its group holds 465 cells in release
1.4 (472 before), found by a search of the netlist: the 112 port registers, the gates of their input cones
that feed nothing else, and the gates between the registers and the slot
outputs. Rev A's slot pins are on the east edge in the 12 um just under the
macro row, next to the fence. Rev B's are on the north edge in the 16 um at
its east end, above the fence, and their wires run down over lane 3's
triangle-store macro on M5 and above, whose obstructions end at M4. The fence
lies 37 to 44 um below rev B's pins and right beside rev A's.

Clocks
======

``clk`` enters at the middle of the south edge and feeds a trunk along the long
axis with one tap for each lane slice and one for the shared logic. The tree
builder works below the taps. The macros' clock pins hang on the register
tree, behind their clock gates. ``pclk`` has its own small tree in the shared
slice.

Port budgets count from the mean arrival at the registers, with input delays
of 0 for hold, so a register at the end of a short path from an input port
misses hold by about 10 ps at FF on a balanced tree. The tree builder is
therefore given the vertex port registers 30 ps ahead of the rest and the
registers that they feed through short paths 15 ps ahead. In release 1.1 the
port registers sit 27 ps before the mean at SS and 14 ps at FF, inside the
45 ps (5% of the period) that sign-off allows them. The 576 vertex port
registers are found as the ends of hold paths from the data inputs with under
15 ps of slack at FF ahead of the tree, and 563 registers behind them as ends
of paths from those with under 25 ps. Their setup from the ports keeps over
200 ps under rev B's budgets (218 ps at SS in signoff-8), so the lead costs
no setup that matters. The worst vertex input path, +72.0 ps there against
+87.5 ps in release 1.0, runs from ``vtx3_valid`` into the handshake's debt
counter. The early branches take about 350 clock buffers more than a
balanced tree, which adds 1.0 mW of clock power (6.5 against 5.5 mW).

Since release 1.5 the registers behind the port registers are found tier by
tier, and each tier takes its own lead from the settings (``behind_leads``).
``r0_vertex`` and ``r1_vertex`` both take 15 ps, so that the two sit on the
same leaves. In release 1.4 ``r1_vertex`` was at the mean arrival, the tree
put the two on separate leaves up to 16 ps apart at FF, and hold repair
buffered 269 of their 448 links in each revision. The flow also reads the
constraints again once the tree has wires. The port budgets count from the
register nearest the mean arrival, which the constraints pick when they are
read, and read on a tree without parasitics they picked an ``r0_vertex``
register 7 ps ahead of the mean at FF, so hold repair padded every vertex
input for those 7 ps. Sign-off reads them after its parasitics.

Once the tree is built, the 16 scan chains are cut again. A shift path between
two flops on one leaf of the tree sees no skew, so the flops are taken leaf by
leaf, nearest leaf first from the west end and nearest flop first within a
leaf. Each leaf's row is then shortened by reversing stretches of it (2-opt),
and the walk is cut into 15 chains of 888 flops on ``clk`` (887 or 888
before release 1.4). The 192 flops on ``pclk`` form chain 15 in the same
way. The chains then change
leaf 723 times in all, about once for each leaf, against some 13,000 links.
Keeping to the leaves costs wire: from flop to flop the chains measure about
28,000 um, against 21,000 um when they were stitched by location alone.

Hold repair keeps its buffers off the slot input nets and off every net of
their input cones that reaches no register, so a hold buffer there sits on a
net next to the registers that need it. A buffer further up delays other
paths as well, including those into the skid registers, whose setup rev B's
longer pin wires need (in run spare-3 four hold buffers added 153 ps to the
worst slot input path).
The nets are held through setup repair too, since it runs hold rounds of its
own.

Spare cells
===========

Once the base masks are made, a functional fix can only rewire metal, so the
base holds islands of unused cells for such fixes. Each island is one small
set of regular-Vt cells, chosen for the logic that a late fix here would most
likely touch: the remap's hit and allocate decisions, the packer's width and
flush control, the writer's AXI handshakes and the APB registers.

The mix was revised in release 1.4 from what release 1.3's change took
(112 spares in 13 islands, listed under Release 1.3 change below). Wherever
that change took an ``OAI22x1``, ``NAND3x1``, ``AO21x1`` or ``NOR3x1``, it took
the only one that the island had. It also took all four flops of two islands
and both ``AOI22x1`` of one, and never used an ``AO22x1``, ``XNOR2x2`` or
``TIEHIx1``. So the
types that ran out are doubled where the area allows, and the unused ones
go.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - cell
     - per island
     - why
   * - ``SDFHx1``
     - 4
     - A state bit, such as a pending flag on an AXI channel, an APB register
       bit or a delayed flush. It is the design's own flop, a mux-D scan flop
       with no reset pin, so a spare flop resets through its D input as every
       other flop does, with a spare ``AND2x2`` or ``NOR2x1`` in front.
       Release 1.3 used all four in two islands by the register file, which
       the islands by the APB pins now back up.
   * - ``INVx2``
     - 4
     - The polarity of any term below, and of the flop's inverted output.
       The x2 drive also carries a net across a lane slice. An ``INVx2`` on
       its row's tie-low net gives a constant 1 for a fix that forces an
       enable.
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - Qualifying a term, such as a way's hit (valid and tag equal) or a
       replace that must wait for a busy flag.
   * - ``AND2x2``
     - 2
     - A valid-and-ready term of an AXI channel, or one more close or flush
       condition in the packer.
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - A register's hold or load (``q = load ? wdata : q``) or a choice
       between two sources, such as the remap's way. Release 1.3 built each
       new register bit from one of them.
   * - ``NAND3x1``
     - 2
     - A three-input decode, such as an APB address. Release 1.3 took one in
       each of seven islands.
   * - ``AO21x1``, ``NOR3x1``, ``OR2x2``
     - 1 each
     - The set-and-hold term of a flag (``set | hold & q``), a three-input
       close term and a plain OR.
   * - ``XOR2x2``
     - 1
     - One bit of a tag or width compare, or of a counter.
   * - ``BUFx4``
     - 1
     - Drive for a long repaired net, such as a handshake to the west edge.

The drives are those that most of the synthesised logic uses. Regular Vt keeps
the cells out of the SLVT share and their leakage low, since all of them sit
idle until a fix.

An island stands in four rows, 1.08 um tall, with its 27 spares and one
``TIELOx1`` in each row. Every input of a spare (``D``, ``SI``, ``SE`` and
``CLK`` of the flops included) is tied to its row's tie cell, so the flops
never clock, and no spare output is connected. The spare flops are on no
scan chain and on no clock net. A fix that uses a flop connects ``CLK`` to
the nearest leaf of the clock tree and leaves ``SE`` tied low. The instances
are named ``spare_N_K``, with ``spare_N_tieR`` and ``spare_N_lowR`` for island
N's tie cells and nets.

Islands stand on a staggered grid of lines 20 um apart with islands up to
40 um apart along each line, every other line shifted by half a step. The
pitches are stretched to end on the core's edges (37.26 x 18.63 um on this
core), which leaves every point within 18.6 um of a grid point (Manhattan).
Each grid point takes the free row space nearest to it within 6 um, and a
point under a macro finds none and is dropped. Islands also keep 5 um clear
of the register files' pin edges and of the north edge, where the macros' pin
logic, clock gates and branch buffers stand. In a first trial without that
clearance (run spare-3), islands at the ends of the channels pushed those
cells aside, the tree came out 27 ps longer, and 1,839 hold buffers were
needed against 1,052. The islands that had to move
can leave a stretch of row farther than 20 um from every island, and each
such stretch gets an island of its own. The slot port fence takes no island
but is reached from those beside it. This gives every placed standard cell an
island within 20 um, the pin channels between the register files included.

The APB registers stand by their pins at the west end, where release 1.3
took 32 of its 112 spares from three islands, one of them down to 14 of its
29 cells. So the box from the core's west edge 40 um east, and from half a
line below the lowest APB pin to half a line above the highest, also gets
islands on the lines halfway between the grid's lines, a quarter step from
the grid points above and below them. On this floorplan that adds four
islands, for 57 in all (47 on the grid, 4 by the APB pins, 6 in gaps). The
spares and their tie cells take 231.9 um2, 2.32% of the placed cell area,
against 2.23% before the revision.

Islands are placed in the ``5_spares`` stage, after the scan swap and before
global placement. Their places depend only on the floorplan, so the placer
spreads the logic around them and nothing has to be legalised away from
them later. The scan swap has already made every design flop a scan flop, so
it never sees a spare, and the chain stitching and the clock tree's chain
order skip them by name. The spares, their tie cells and tie nets are
``dont_touch``, so no repair sizes, buffers or rewires them, and all are
fixed, so no legalisation moves them and fill goes around them. Rev B's ECO
runs unchanged on this base and adds, moves or removes none of them.

The ``spare-cells`` check judges both routed layouts: each island complete by
type, every spare input tied, every spare output unloaded, every island cell
fixed, no spare flop on a chain or a clock net, and every placed standard cell
within 20 um of a complete island. A cell beyond that reach fails the check.
After a metal-only change it reads the patch file, and the spares that the
patch lists count as used instead.

Release 1.3 change
------------------

Release 1.3 added ``IRQ_ENABLE`` and ``CTRL.TRI64`` after the base masks of
release 1.2 were made, so it was built in metal from spares on release 1.2's
routed layout. Its RTL was a patch on release 1.2's, written so that each
new register was one spare flop and each new term joined existing logic at
one pin. Register stages were added only where the timing asked for them.
Without the two copies in each lane the close path from the core's window to
the valid flops of lane 3 missed the clock by 159 ps (trial metal-1), which
is why each lane registers both ``TRI64`` bits.

The spare patch used 112 spares in 13 islands: 19 ``SDFHx1``, 25 ``INVx2``,
14 ``AND2x2``, 13 ``NOR2x1``, 12 ``NAND2x1``, 7 ``NAND3x1``, 7 ``OAI22x1``, 4
``NOR3x1``, 4 ``BUFx4``, 3 ``AO21x1``, 3 ``AOI22x1`` and 1 ``OR2x2``, and moved
13 inputs of existing cells. Islands 0, 1 and 3 by the APB pins and 6 and 9
in the core's part of the register file held the register logic, and two
islands beside each lane held its close and admission terms.

Release 1.4 is a new base. The change is part of ``rtl/``, with the
registers and the cycle behaviour of release 1.3, which ``make equiv-fold``
proves by the equivalence checker both ways against release 1.3's patched
RTL. The 19 flops that release 1.3 built from spares are scanned like every
other flop, and the islands are placed again with the revised mix above.
Release 1.3's patch, spare patch and metal stage stay in its release commit
(``f9c5ee5``, tag ``v1.3``).

Rev B
=====

Rev B moves the slot stream to the north edge and tightens the vertex and slot
budgets to 50% and 55%. It is an ECO on rev A's routed database, with the RTL,
the netlist's logic and the clock tree unchanged and no added pipeline stage.
Since rev A is already closed at rev B's budgets, only the pin move is new.
The ECO script works on a copy of rev A's routed database in these steps:

1. Every cell and net of the clock tree is set dont_touch, and fill is taken
   out of the rows.
2. The slot pins are placed on the north edge on M5 tracks 0.384 um apart, in
   the west-to-east order of the cells that they connect to.
3. The 40 slot nets lose their wires and are routed again, incrementally.
4. The design is timed on extracted wires under rev B's constraints, and
   failing paths alone are repaired, by sizing and buffering, with every rev
   A cell locked in place.
5. Fill is laid again, the layout is timed in scan shift as well, and the
   GDS is streamed.

At most 2% of the instances may be added, moved or removed, and the
equivalence checker proves rev B's netlist equal to the RTL. Since release
1.2 the ECO adds, moves and removes nothing, and rev B's sign-off holds its
base layers (every cell, spare and fill cells included, in its place) to rev
A's, so both revisions share one set of base masks and a later metal-only fix
applies to both.
