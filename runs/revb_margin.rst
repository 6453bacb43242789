Rev B margin at placement
=========================

Rev B moves the slot pins to the east third of the north edge and tightens
the vertex streams to 50% and the slot streams to 55% of the period, with no
added pipeline stage. We timed the rev A placement against those budgets with
``flow/revb_margin.tcl``: the slot pins are moved on the placed database, the
rev B constraints are read, and a repair like the ECO's is run.

First run
---------

On the placement of commit e05d74c (rev A constraints in the layout, rev B
budgets only in this script), three groups failed before any repair:

.. list-table::
   :header-rows: 1

   * - group
     - slack, rev B pins and budgets
   * - ``vtx*`` inputs
     - -3.0 ps
   * - ``slot*`` inputs
     - -58.7 ps
   * - ``slot*`` outputs
     - -46.8 ps

The input paths were logic, not wire. ``vtx1_valid`` went through nine gates
into the ready flop, because the ready's next value was built around the
handshake, and ``slot3_ready`` through six gates of the skid control into
``skid0``. The output path is a single x1 inverter driving the long wire to
the moved pin, which the ECO's repair can buffer.

Fix
---

Both units now work out their next state for each outcome of the handshake
from flops, and the live inputs only select one at the flops (the lane's
ready flop for the handshake and ``vtxN_last``, the slot port for
``slotN_ready``). Synthesis still merges logic across such a select unless a
constraint asks for the depth, so the functional constraints now close the
vertex and slot streams at rev B's shares. The limits of rev A are minimum
budgets, so that only tightens rev A.

Second run
----------

Netlist 0f936a77ba82, layout run in ``build/try`` (not the main build):

.. list-table::
   :header-rows: 1

   * - group
     - rev A pins
     - rev B pins
     - rev B pins after repair
   * - ``vtx*`` inputs
     - +117.0 ps
     - +117.0 ps
     - +107.8 ps
   * - ``vtx*`` outputs
     - +239.9 ps
     - +239.9 ps
     - +237.1 ps
   * - ``slot*`` inputs
     - +92.4 ps
     - -24.7 ps
     - +68.5 ps
   * - ``slot*`` outputs
     - +187.6 ps
     - -76.1 ps
     - +119.4 ps

The repair added 145 instances, 0.23% of 63,495, against the ECO's limit of
2%, and left the design's worst setup slack at +33.2 ps. All figures are at
the slow corner with ideal clocks and placement parasitics. The clock tree,
routing and hold at the fast corner were not part of this run, and the rev B
ECO itself is not written yet.

Routed rev A
------------

The same script on the routed and filled database of the signed-off layout
(``MARGIN_STAGE=11_fill``, netlist 1ebb996ac4d3), with wires estimated from
placement and ideal clocks, gives this gap:

.. list-table::
   :header-rows: 1

   * - group
     - rev A pins
     - rev B pins
     - rev B pins after repair
   * - ``vtx*`` inputs
     - +36.5 ps
     - +36.5 ps
     - +74.5 ps
   * - ``vtx*`` outputs
     - +201.8 ps
     - +201.8 ps
     - +211.6 ps
   * - ``slot*`` inputs
     - +36.6 ps
     - -90.0 ps
     - -32.3 ps
   * - ``slot*`` outputs
     - +91.6 ps
     - -51.3 ps
     - +42.8 ps

A plain repair on the routed database leaves the slot inputs 32 ps short, so
the rev B ECO needs more than buffering of the moved pin nets: the ready
wires from the north edge to the slot port registers at the north-east corner
are the open item. The instance count in this run includes fill, so it says
nothing about the ECO's 2% limit.

Fenced slot port
----------------

The routed study above put rev B's pins from x = 251 um eastward, about
120 um of wire from the slot port registers, and lane 3's east macro covered
the north edge between them. Most of the 127 ps that the move cost was that
wire. The floorplan now fences the four slot port units at the north-east
corner under the macro row (``slot_port``, 24 x 7 um), puts rev A's slot pins
on the east edge just under the macro row, and plans rev B's on the north
edge in the 16 um at its east end, directly above the fence. The wires from
rev B's pins run down over lane 3's triangle-store macro on M5 and above.

We ran the same script on the routed and filled rev A database of the fenced
floorplan (``MARGIN_STAGE=11_fill``, netlist 1ebb996ac4d3, the layout of run
route-9 that signoff-3 signed off), with the pins placed by the ECO's own
procedure. Wires are estimated from placement and clocks are ideal.

.. list-table::
   :header-rows: 1

   * - group
     - rev A pins
     - rev B pins
     - rev B pins after repair
   * - ``vtx*`` inputs
     - +98.9 ps
     - +98.9 ps
     - +96.9 ps
   * - ``vtx*`` outputs
     - +199.5 ps
     - +199.5 ps
     - +196.9 ps
   * - ``slot*`` inputs
     - +67.4 ps
     - +35.4 ps
     - +71.7 ps
   * - ``slot*`` outputs
     - +182.9 ps
     - +142.7 ps
     - +132.1 ps

Before and after, on routed rev A with rev B's pins and no repair:

.. list-table::
   :header-rows: 1

   * - group
     - pins at x = 251 um, no fence (route-6)
     - fenced, pins above the fence (route-9)
   * - ``slot*`` inputs
     - -90.0 ps
     - +35.4 ps
   * - ``slot*`` outputs
     - -51.3 ps
     - +142.7 ps

The move now costs 32 ps on the inputs and 40 ps on the outputs in this
estimate, and nothing fails before any repair. The plain repair of the last
column is not the ECO. It worked across the whole design, resizing 27,914
cells, removing 2,393 buffers and inserting 1,135 (1,259 instances fewer, or
1.86%), which the ECO does not allow itself. The ECO's own timing on extracted
wires is in Rev B ECO, section Run eco-1.
