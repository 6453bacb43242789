============================
Nechako-VTC interface
============================

This document gives what is seen at the ports and registers of
``nechako_vtc``, fully enough to verify the block from. The inside of the
block, including the packed block format, is in the Nechako-VTC
specification.

Every data port is registered at the block's edge: inputs go straight into a
flop and outputs come straight from one. An output register on a stream is
held by the stream's own live ready input.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 833 ps (1.2 GHz grade) or 909 ps (1.1 GHz grade)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion, at least 40 ns
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion, at least 40 ns

Both clocks must run while either reset is asserted. While a domain is in
reset, no port of that domain accepts a transfer: every ready and valid output
of the domain is low. The domain's ports are idle at most 4 cycles of its
clock after the reset input falls. The synchronised reset ends 4 or 5 cycles
after the input rises, and the ports work from the cycle after that. A ready
output may stay low longer: after ``rst_n`` the vertex streams wait for the
configuration bundle, which arrives within 20 ``pclk`` cycles of the reset's
end when ``CTRL.ENABLE`` is 1. A valid input is held by the sender as usual.

``presetn`` resets every register of the APB side, ``CTRL.TRI64`` to 0 and
``IRQ_ENABLE`` to 0x3 among them. ``rst_n`` alone leaves both as they are:
``IRQ_ENABLE`` never leaves the APB side, and ``TRI64`` reaches the core
again in the configuration bundle that follows the reset, together with
``ENABLE``, before any lane accepts a corner.

Vertex streams
==============

One stream per lane, ``N`` = 0 to 3, in the ``clk`` domain. A corner moves
when valid and ready are both high at a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - description
   * - ``vtxN_valid``
     - in
     - a corner is offered
   * - ``vtxN_ready``
     - out
     - the lane accepts a corner; comes from a flop
   * - ``vtxN_index[31:0]``
     - in
     - vertex index
   * - ``vtxN_x[23:0]``, ``vtxN_y[23:0]``
     - in
     - screen position, signed 16.8 fixed point
   * - ``vtxN_z[31:0]``, ``vtxN_w[31:0]``
     - in
     - depth and 1/W, FP32; treated as bit patterns
   * - ``vtxN_last``
     - in
     - end of draw; read only with the third corner of a triangle

Corners come in whole triangles. ``vtxN_ready`` may be low for any number of
cycles; the reasons are listed under Admission in the specification, and the
triangle limit's own rule under Admission under the limit below. Once a
lane has seen its enable at 1, it runs at one corner per cycle while its slot
stream and the writer keep up.

Slot streams
============

One stream per lane, to the attribute packer, in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - description
   * - ``slotN_valid``
     - out
     - an assignment is offered
   * - ``slotN_ready``
     - in
     - the attribute packer takes it
   * - ``slotN_id[5:0]``
     - out
     - the corner's slot in its block
   * - ``slotN_new``
     - out
     - the vertex was new to the block (a miss)
   * - ``slotN_first``
     - out
     - the corner opens a new block

There is exactly one assignment per accepted corner, in corner order. With
``slotN_ready`` high throughout and no earlier assignment waiting, an
assignment is transferred at most 7 cycles after its corner's handshake edge. Each cycle with ``slotN_ready`` low while
assignments of the lane wait adds at most one cycle. The slot streams of
different lanes are independent.

Descriptor stream
=================

To the tiler, in the ``clk`` domain. One descriptor per block, sent once all
of the block's writes have their responses.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - description
   * - ``desc_valid``
     - out
     - a descriptor is offered
   * - ``desc_ready``
     - in
     - the tiler takes it
   * - ``desc_addr[39:0]``
     - out
     - byte address of the block's first word, a multiple of 16
   * - ``desc_xmin[23:0]``, ``desc_xmax[23:0]``
     - out
     - X bounds of the block's vertices, signed 16.8
   * - ``desc_ymin[23:0]``, ``desc_ymax[23:0]``
     - out
     - Y bounds
   * - ``desc_vcount[6:0]``
     - out
     - vertices in the block, 1 to 64
   * - ``desc_tcount[7:0]``
     - out
     - triangles in the block, 1 to 128
   * - ``desc_lane[1:0]``
     - out
     - the lane that built the block
   * - ``desc_error``
     - out
     - a write of the block had an SLVERR or DECERR response

AXI4 write master
=================

128-bit data, 40-bit addresses, in the ``clk`` domain. The read channels and
the write signals that are not listed are absent and take the AXI defaults:
one ID of 0, ``AWSIZE`` of 16 bytes, ``AWBURST`` INCR, all byte strobes set,
normal non-secure data access.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - write address handshake
   * - ``axi_awaddr[39:0]``
     - out
     - burst address, a multiple of 16
   * - ``axi_awlen[7:0]``
     - out
     - beats minus one, 0 to 15; bits 7:4 are always 0
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - write data handshake
   * - ``axi_wdata[127:0]``
     - out
     - one 16-byte beat
   * - ``axi_wlast``
     - out
     - last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - write response handshake
   * - ``axi_bresp[1:0]``
     - in
     - OKAY, EXOKAY, SLVERR or DECERR

Bursts never cross a 4 KB boundary and never hold more than 16 beats. The
master may send a burst's address before, with or after its data beats, and
keeps at most 4 blocks in flight, each from its grant until its descriptor is
taken.

APB
===

APB3 in the ``pclk`` domain, 32-bit data, byte addresses. There is no
``PSLVERR`` and no ``PSTRB``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[7:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - ends the access phase
   * - ``apb_irq``
     - out
     - ``STATUS.REGION_FULL`` or ``STATUS.AXI_ERROR``, each only where its
       bit in ``IRQ_ENABLE`` is 1; level, from a flop

Reads of ``CTRL``, ``BASE_LO``, ``BASE_HI``, ``SIZE`` and ``IRQ_ENABLE``
complete in the first access cycle. A write to ``IRQ_ENABLE`` always
completes in the first access cycle. A write to one of the other four
completes in the first access cycle unless an earlier bundle is still
crossing to the core (an earlier write, or the bundle sent again after
``rst_n``). It then waits, at most 12 ``pclk`` cycles. A read of a
register held in the core (marked core below) waits for any bundle still
crossing and then for the core's answer,
and completes within 24 ``pclk`` cycles, or at once with the reset value and
``STATUS.CORE_RESET`` set while the ``pclk`` side sees the core in reset.
The ``pclk`` side sees the core out of reset at most 6 ``clk`` and 5
``pclk`` cycles after ``rst_n`` rises and at most 10 ``pclk`` cycles after
``presetn`` rises, whichever ends later.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``; bit 1 ``CLEAR_ERROR``, write 1 to clear
       ``STATUS.AXI_ERROR``, reads 0; bit 2 ``TRI64``, while 1 a block
       closes at a triangle boundary once it holds 64 triangles
   * - 0x04
     - ``STATUS``
     - RO, core
     - 0
     - bit 0 ``CORE_RESET``; bit 1 ``REGION_FULL``; bit 2 ``AXI_ERROR``
       (sticky); bit 3 ``IDLE``, no lane holds an open block, and every
       lane's pipeline, slot queue and packer, the FIFO and the writer are
       empty. ``REGION_FULL`` is a level:
       1 while a block waits for room in the region
   * - 0x08
     - ``BASE_LO``
     - RW
     - 0
     - bits 31:4 of the region base; bits 3:0 read 0
   * - 0x0C
     - ``BASE_HI``
     - RW
     - 0
     - bits 7:0 are bits 39:32 of the region base. ``BASE + SIZE`` must
       not exceed 2^40
   * - 0x10
     - ``SIZE``
     - RW
     - 0
     - region size in bytes, bits 31:4; bits 3:0 read 0. ``BASE + SIZE``
       must not exceed 2^40
   * - 0x14
     - ``POINTER_LO``
     - RO, core
     - 0
     - bits 31:0 of the write pointer; the two halves are read separately,
       so software reads ``POINTER_HI`` again if the low half may have wrapped
   * - 0x18
     - ``POINTER_HI``
     - RO, core
     - 0
     - bits 7:0 are bits 39:32 of the write pointer
   * - 0x1C
     - ``BLOCKS``
     - RO, core
     - 0
     - descriptors sent, modulo 2^32
   * - 0x20
     - ``CORNERS``
     - RO, core
     - 0
     - corners accepted over all lanes, modulo 2^32
   * - 0x24
     - ``VERTICES``
     - RO, core
     - 0
     - new vertices over all lanes, modulo 2^32
   * - 0x28
     - ``IRQ_ENABLE``
     - RW
     - 0x3
     - bit 0 ``REGION_FULL``, bit 1 ``AXI_ERROR``: each lets its
       ``STATUS`` bit raise ``apb_irq``; bits 31:2 read 0

Other offsets read 0 and ignore writes. Bits that no field names read 0,
and writes to read-only registers are ignored. While ``STATUS.CORE_RESET``
reads 1, every core register reads its reset value. ``STATUS.IDLE`` reads 0
in that case.

Interrupt enables and the triangle limit
========================================

``IRQ_ENABLE`` lives on the APB side only and masks each source there, so a
write takes effect at once: ``apb_irq`` follows the new enables from the
``pclk`` edge after the one that completes the write. ``STATUS`` still reads
both sources unmasked. The enables exist because ``REGION_FULL`` is a level
that stays 1 until software raises ``SIZE``. A handler that has to wait for
memory clears bit 0 and returns, and an AXI error can still raise the
interrupt meanwhile. The reset value 0x3 gives release 1.2's behaviour to
software that never writes the register. Each source crosses to ``pclk`` on
its own two-flop synchroniser, so ``apb_irq`` follows a change of
``STATUS.REGION_FULL`` or ``STATUS.AXI_ERROR`` one ``clk`` cycle and two to
four ``pclk`` cycles later. ``apb_irq`` is 0 while the APB side sees the core
in reset.

``CTRL.TRI64`` is held on the APB side and travels to the core in the
configuration bundle, like ``ENABLE``. Each lane registers the core's copy
once more, and its admission follows that copy at once. The close rule
follows it once the core has held it at 1 for four ``clk`` cycles in a row,
which is the time from a third corner at the port to its close decision, so
the lane has already held back the next triangle for the other staging bank.
While the core sees ``presetn`` its copy is 0, as the enable is. With
``TRI64`` at 0 the block behaves exactly as in release 1.2.

The close rule is judged at each third corner, by the value that the lane's
close rule holds two ``clk`` edges after the corner is accepted, as the corner
reaches R1. With ``TRI64`` at 1, a block closes after a triangle
that leaves it with 64 triangles or more. Every block opened while the value
is settled at 1 therefore holds at most 64 triangles. A block that already
holds more when ``TRI64`` rises closes at its first triangle boundary after
the change has arrived, and a block open when ``TRI64`` falls stops closing
at 64.

The time for a change to arrive follows from the crossing. The bundle leaves
at the ``pclk`` edge after the edge that completes the ``CTRL`` write, the
request passes a two-flop synchroniser, the core takes the value at the next
``clk`` edge, and the lanes one edge later. ``ENABLE`` is the exception,
because the lanes use the core's copy of it without registering it again.

.. list-table:: Crossing of ``CTRL`` and ``IRQ_ENABLE``, from the edge that completes the write
   :header-rows: 1
   :widths: 30 35 35

   * - event
     - earliest
     - latest
   * - ``IRQ_ENABLE`` applied to ``apb_irq``
     - 1 ``pclk`` cycle
     - 1 ``pclk`` cycle
   * - ``ENABLE`` in the lanes' admission
     - 1 ``pclk`` and 2 ``clk`` cycles
     - 1 ``pclk`` and 4 ``clk`` cycles
   * - ``TRI64`` in the lanes' admission
     - 1 ``pclk`` and 3 ``clk`` cycles
     - 1 ``pclk`` and 5 ``clk`` cycles
   * - ``TRI64`` rise applied to the close rule
     - 1 ``pclk`` and 6 ``clk`` cycles
     - 1 ``pclk`` and 8 ``clk`` cycles
   * - ``TRI64`` fall applied to the close rule
     - 1 ``pclk`` and 3 ``clk`` cycles
     - 1 ``pclk`` and 5 ``clk`` cycles
   * - ``TRI64`` to 0 in the lanes after ``presetn`` falls
     - 2 ``pclk`` and 3 ``clk`` cycles
     - 4 ``pclk`` and 5 ``clk`` cycles
   * - ``ENABLE`` to 0 in the lanes after ``presetn`` falls
     - 2 ``pclk`` and 2 ``clk`` cycles
     - 4 ``pclk`` and 4 ``clk`` cycles

The latest figures include one extra cycle for each synchroniser whose first
flop resolves late. A ``CTRL`` write that changes ``TRI64`` waits like any
configuration write while an earlier bundle is still crossing, and a ``CTRL``
write while the core is in reset reaches it with the bundle after the reset.

At the port the crossing shows as follows. All four lanes take a change of
``TRI64`` into their admission at one ``clk`` edge, edge L below, within its
admission row of the table. ``vtxN_ready`` after edge L + 1 is the first
that follows the new value. A change of ``ENABLE`` in the same bundle
reaches the lanes' admission at edge L - 1. The close rule takes a fall at
edge L too, and a rise at edge L + 3, once the core's copy has been 1 for
four cycles. After ``presetn`` falls, both take the fall of ``TRI64`` at one
edge within its row. A third corner accepted at edge A is judged by the
value that the close rule holds after edge A + 2. So it is judged by the old
value if it is accepted up to one ``pclk`` cycle after the completing edge
(before the fall of ``presetn``), and by the new value if edge A + 3 comes
later than the latest figure of its row. For a corner in between, either
outcome is correct on its own, but the offsets from edge L are exact. A lane
whose ready shows edge L (see Admission under the limit) therefore fixes the
outcome of every third corner of every lane.

For example, with ``pclk`` at 10 ns and ``clk`` at 909 ps, a rise reaches the
close rule by 10 + 8 x 0.909 = 17.27 ns after the completing edge. A third
corner accepted at an edge more than 17.27 - 3 x 0.909 = 14.55 ns after the
completing edge is judged by the new value. For a fall the same bound is
10 + 2 x 0.909 = 11.82 ns. If lane 0 shows edge L at 13.6 ns, a fall closes
no block at a third corner accepted at 11.8 ns (edge L - 2) or later, and a
rise closes a block of 64 triangles or more at a third corner accepted at
14.5 ns (edge L + 1) or later.

Admission under the limit
-------------------------

With ``TRI64`` at 1 a block can close at any triangle boundary once it holds
64 triangles, and the triangle after such a close needs the other staging
bank. The lane therefore holds corners back near the limit while that bank is
busy. ``vtxN_ready`` after edge k is low for the limit exactly when all of
these hold:

* the lane's admission holds ``TRI64`` at 1 after edge k - 1;
* the open block holds 62 triangles or more. The count takes the triangles
  whose third corner was accepted at edge k - 4 or earlier, and starts again
  from 0 after a closing third corner accepted at edge k - 4 or earlier;
* the corners accepted up to edge k - 1 leave the lane at the first or third
  corner of a triangle, not at the second;
* the other staging bank is busy after edge k - 1.

When one of them fails, the limit does not hold ``vtxN_ready`` low, and only
the reasons under Admission in the specification can (the staging bank, the
slot queue and the enable).

The other staging bank holds the lane's previous block. It is busy from the
fourth edge after that block's closing corner is accepted until the packer
has sent the block's last word, which no port shows. It is busy for certain
while the region has had no room for the block since the block closed,
because the packer then has no reservation, and free for certain from the
edge of the block's last W beat. Both banks are free after ``rst_n``.

The rule is judged on the state after the edge before the ready, so the lane
can take one more corner at the edge where the rule comes true. For example,
a lane that takes a corner every cycle into a block whose other bank is busy
takes the first corner of its 64th triangle at edge k, where the 62nd
triangle enters the count. It misses edge k + 1, takes the second and third
corners at k + 2 and k + 3, and then holds the first corner of the next
triangle. With ``TRI64`` settled at 1, that third corner closes the block at
64 triangles, and the staging rule holds the next corner from then on.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - blocks of different lanes closing together
     - reservations are granted one a cycle in round-robin order; memory
       addresses, AXI bursts and descriptors follow the grant order, which is
       otherwise free. Blocks of one lane keep their order.
   * - block addresses
     - each block takes the pointer and the pointer moves by its length; two
       blocks never overlap, and a block never passes ``BASE + SIZE``
   * - descriptors and write responses
     - a descriptor leaves only after the responses of all its bursts;
       descriptors leave in grant order
   * - slot streams
     - each lane has its own; they never wait for each other
   * - region running out
     - the block waits, ``REGION_FULL`` and ``apb_irq`` rise; raising ``SIZE``
       releases it; the pointer is not reloaded
   * - AXI error response
     - the block's descriptor has ``desc_error`` set and ``STATUS.AXI_ERROR``
       is set until cleared by ``CTRL.CLEAR_ERROR``; the block is not
       written again
   * - enable falling
     - every lane with a draw in progress accepts corners until a third
       corner with ``vtxN_last``, closes the block and stops; other lanes stop
       at once; blocks in flight are written and described
   * - enable cleared and set again
     - every write is its own bundle, so the core sees the enable fall and
       rise, and reloads the pointer from ``BASE``
   * - ``CLEAR_ERROR`` and an error response in the same cycle
     - the error wins: ``STATUS.AXI_ERROR`` stays 1
   * - enable rising in the cycle of a grant
     - the grant takes the old pointer, and the reload follows it
   * - ``BASE`` and ``SIZE`` written with the enable
     - each write is a bundle, and bundles reach the core in write order
   * - APB read during ``rst_n``
     - completes at once with reset values and ``STATUS.CORE_RESET``
   * - APB access during ``presetn``
     - not completed; ``apb_pready`` is low
   * - ``rst_n`` alone
     - the core restarts empty; the register file keeps its values and sends
       them again; the pointer loads from ``BASE`` if ``ENABLE`` is 1.
       ``TRI64`` and ``IRQ_ENABLE`` keep their values, and ``TRI64`` holds
       for every block after the reset
   * - ``presetn`` alone
     - the enable becomes 0 in the core; the core finishes its draws in
       progress and keeps its pointer and region. A block that is waiting
       for room waits for the next enable rise and takes the pointer loaded
       from ``BASE``. ``BASE`` and ``SIZE`` read 0
       until software writes them again. ``TRI64`` reads 0 and becomes 0 in
       the core with the enable, so the draws finish without the limit.
       ``IRQ_ENABLE`` reads 0x3
   * - ``TRI64`` set while a lane's block holds more than 64 triangles
     - the block closes at its first triangle boundary after the change has
       arrived, so it can hold up to 128 triangles; the blocks after it hold
       at most 64
   * - ``TRI64`` set or cleared during a draw
     - the open block follows the new value from its arrival; when set, a
       block holding 64 or more closes at its next triangle boundary, when
       cleared, the block runs on to the other close causes
   * - ``TRI64`` written while ``ENABLE`` is 0
     - it reaches the core like any bundle, and lanes that are finishing a
       draw follow it; written together with ``ENABLE`` = 1 (``CTRL`` = 0x5),
       it holds from the first block after the pointer reload
   * - ``CTRL`` write that changes ``TRI64`` and leaves ``ENABLE`` at 1
     - no pointer reload; the next block follows the previous one
   * - the limit and another close cause at the same triangle
     - one close; the block is the same whichever cause is counted
   * - an ``IRQ_ENABLE`` bit cleared while its source is 1
     - ``apb_irq`` falls at the ``pclk`` edge after the write completes,
       unless the other source is 1 and enabled; ``STATUS`` still reads the
       source as 1
   * - an ``IRQ_ENABLE`` bit set while its source is 1
     - ``apb_irq`` rises at the ``pclk`` edge after the write completes
   * - ``IRQ_ENABLE`` written while a configuration write is crossing
     - the write completes at once, since ``IRQ_ENABLE`` is not in the bundle

Integration
===========

Both revisions have the same ports and logic. They differ in where the slot
pins stand and in the port budgets that the top must meet outside the block.
Pins by edge, port budgets, clock arrivals, reset lengths, scan chains, the
supply and the hand-off views of each revision are given in Nechako-VTC
integration.
