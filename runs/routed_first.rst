First routed layouts
====================

These runs took the repaired placement through the clock tree, global and
detailed route, fill and the GDS (``make layout``). The flow times setup and
hold at SS and FF from the clock tree on, and reads extracted wires after
detailed routing. Sign-off figures come from ``signoff run --only`` with the
timing, electrical and layout checks. The whole flow from the netlist to the
GDS takes about two minutes on eight threads, synthesis another minute.

.. list-table::
   :header-rows: 1

   * - stage
     - time (route-6)
   * - 2_floorplan to 7_repair
     - 21 s
   * - 8_cts
     - 33 s
   * - 9_grt
     - 10 s
   * - 10_drt
     - 14 s
   * - 11_fill
     - 7 s
   * - 12_gds
     - 12 s

Clock tree
----------

``clk`` drives a root buffer on the long axis straight above the pin. The root
drives two half-trunk buffers a quarter of the core to either side, and they
drive one tap for each slice, placed at the centre of that slice's clock pins.
The tree builder keeps this trunk and balances the trees below the taps,
gated branches included. The 36 clock gates of the register files are left
out of the tree and come back afterwards, beside their macro pins, on a branch
buffer that hangs on their slice's tap. In route-6 the taps see the edge at
107 to 120 ps and the register tree reaches 264 to 300 ps, all at SS, while
the branch buffers switch at 189 to 208 ps. The macros are therefore clocked
ahead of their registers, and hold at the macro inputs needed only a few
buffers.

Macro pins
----------

The first detailed route (route-1) ended with 1308 markers, nearly all on M4 at five
of the eighteen macro pin edges::

    Violations left: 652 Metal Spacing on M4, 190 Lef58EolKeepOut on M4, 183 Lef58SpacingEndOfLine on M4, 180 Short on M4, ...
      30 at ( 147.47 60.58 ) - ( 147.58 61.90 ): pins or wires hemmed in by obstructions or supply wires

The macro pins are 24 nm squares at the macro edge, 24 nm from the macro's own
M4 supply bars. Where an M5 track falls inside a pin, the router reaches the
pin by a via from M5, and the via's M4 pad lands against those bars. Which
macros are hit depends only on where the M5 tracks fall relative to each pin
edge. We now keep M5 off a 0.12 um strip along each pin edge during routing,
so that every pin is reached along its M4 track. Detailed routing then ends
with no marker, and the strips are removed before the database is written.

Sign-off of route-2 and route-3
-------------------------------

Setup and hold passed at every corner, but two electrical items failed::

    fail port_buffers: 29 ports meet logic with no buffer or pad between: apb_paddr[2], ...
    fail slew/func/SS: 15 pins over; worst rebuffer206/A 0.3237 ns (at most 0.32)

The clock tree stage now puts a buffer on each input port that reaches more
than buffers and register data or scan inputs, and keeps it by dont_touch.
In route-3 setup repair had taken out three of these buffers again, and the
reset inputs, which reach only the set pins of their synchronisers, had none.
Repair after the tree and at global route kept 10% of the slew and load limits
in hand from route-4 on. Sign-off's extraction still read 14 pins up to 1.1%
over the 320 ps limit in route-5, so route-6 keeps 20% of the slew limit and
repairs once more after hold repair at global route.

Hold at FF took 3241 buffers after the tree in route-2. Most were on the vertex
inputs, whose earliest data arrive with the mean clock and whose registers are
clocked up to 46 ps later. With the kit's delay cells allowed in hold repair it
takes about 1700. A second round of about 1750 follows at global route, mostly
on scan paths from one flop's output straight into the next flop's scan input.

Route-4 showed 12 clock nets without parasitics in sign-off's timer, the trunk
halves, the taps and the macro branches::

    fail SS: 12 of 67595 loaded nets have no or partial parasitics (unrouted or open?): clk_macros_lane0, ...

These were the nets that the flow had named like the buffers driving them.
They now have names of their own.

Results
-------

The one full sign-off so far ran on route-5. It started before the vertex and
slot streams were given rev B's shares of the period, and its timing read the
new constraints against the old slot logic, so setup failed by 44.5 ps from
``slot1_ready``. The checks of equivalence, gate-level simulation, crossings,
power (93.7 mW), static drop (1.75%), DRC and LVS found nothing, and show as
failed only because their rows on the pending list must now be removed. The
one other miss was the slew above. Route-6 is built from the new RTL and
constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-4
     - route-5
     - route-6
   * - netlist
     - 991c82ad3ad5
     - 4bc9788f812b
     - 1d979c8f6de1
     - 1ebb996ac4d3
   * - setup slack at SS, flow / sign-off
     - 33.2 / 35.5 ps
     - 40.7 / 45.6 ps
     - 37.2 / -44.5 ps
     - 20.5 / 19.7 ps
   * - hold slack at FF, flow / sign-off
     - 8.9 / 5.7 ps
     - 7.4 / 7.3 ps
     - 8.5 / 9.6 ps
     - 9.5 / 9.5 ps
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - router markers after detailed route
     - 0
     - 0
     - 0
     - 0
   * - cells without taps and fill
     - 65,449
     - 65,102
     - 63,706
     - 64,112
   * - utilisation, cells and macros over the core
     - 53.3%
     - 53.0%
     - 52.8%
     - 52.9%
   * - clock latency and skew at SS (sign-off)
     - not run
     - 229 ps, 42 ps
     - 259 ps, 23 ps
     - 266 ps, 45 ps
   * - port register skew, clock pin slew at TT (sign-off)
     - not run
     - 19.5 ps, 33.8 ps
     - 8.9 ps, 33.3 ps
     - 21.3 ps, 26.6 ps
   * - sign-off items failed
     - port buffers
     - parasitics of 12 clock nets
     - setup, slew
     - none

Global routing ends without overflow in every run. Its report puts the
tightest place in a macro pin channel (that of the FIFO macros up to route-5,
and of lane 2's second pair in route-6), where 0.6 to 0.9% of the die asks for
up to 122% of what the detailed router fills with ease. These channels route
clean.

Not checked
-----------

Route-6 had sign-off's timing, electrical, parasitics, clock and DRC checks
only, so its power, static drop, equivalence and LVS rest on route-5. DRC ran
on 61 of the die's 304 windows, as sign-off draws them. The constraints set no
slew limit on clock paths, so there is no clock slew script of our own, and
the clock pin slew is the one that sign-off measures. No congestion map was
drawn, because the router draws no pictures and the open tools' map in batch
mode came out empty, so global routes were judged by the router's congestion
report alone. The picture shows the clock nets of route-6 over the macros.

.. image:: routed.png
