Slot port fence and the second sign-off of rev A
================================================

Rev B moves the slot pins to the north edge. On the signed-off rev A layout
(signoff-1) the slot port registers had drifted to the north-east corner, but
the planned rev B pins stood 120 um west of them, beyond lane 3's east macro,
and a plain repair left the slot inputs 32 ps short (Rev B margin at
placement, section Routed rev A). The floorplan now fences the slot port cells
at the north-east corner, under the macro row, with rev A's pins beside the
fence on the east edge and rev B's above it on the north edge. All runs below
use netlist 1ebb996ac4d3.

First fence
-----------

Run route-7 fenced the 112 port registers and 360 gates (66 um2) in a 24 x
5.7 um region sized for 50% of its rows. Placement reported only 43.9 um2 in
the region, and the floorplan check found all 112 registers outside it, in
the channel between lane 3's remap and triangle-store macros::

    FAIL 112 of 112 slot port registers lie outside the slot_port fence

The scan swap replaces each flop by destroying it and creating the scan flop
under the same name, and the new instance belonged to no group. The swap now
adds the scan flop to the old flop's group. With the flops in the group the
placer found the region 65% full, because the scan flops are a third larger
than the plain ones. The fence is now sized for 40% of its rows. In run route-8
it measured 24 x 7.0 um and was 53% full after scan.

Second sign-off of rev A
------------------------

``signoff run signoff/nechako.toml --record`` on route-8 (signoff-2) failed one
check::

    FAIL  electrical   11 of 13 items passed, 243 s
        fail slew/func/SS: 26 pins over; worst g_lane[3].u_lane.u_packer.block_words[5]$_DFFE_PP_/SE
        0.3764 ns (at most 0.32), g_lane[3].u_lane.chain_out_valid$_SDFF_PP0_/SE 0.3586 ns (at most 0.32)

Every pin over the limit was an SE pin on the scan enable's nets, behind two
repair buffers (``rebuffer147``, an INVx2, and ``rebuffer148``). The flow reads
the functional constraints, which hold ``scan_en`` at 0 by case analysis, and
the timer gives a constant net no slew, so the flow's slew repair never saw
these nets. Sign-off reads their slew in both modes. In signoff-1 the same
nets happened to stay under the limit. Slew and load repair after the clock
tree and on the global routes now runs with ``scan_en`` set free and sets the
case again afterwards, and the stage reports list limit violations the same
way. Run route-9 repaired 8 slew and 1 load violation on the global routes
that the earlier runs had not seen.

Third sign-off of rev A
-----------------------

The same command on route-9 (signoff-3, 15 min) reported::

    PASS  electrical   13 of 13 items passed, 200 s
    PASS  slack        42 of 42 items passed, 205 s
    SIGNOFF PASS nechako: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (no fence)
     - signoff-2 (route-8)
     - signoff-3 (route-9)
   * - setup, func, SS
     - +19.7 ps
     - +50.2 ps
     - +48.8 ps
   * - hold, FF
     - +9.5 ps
     - +5.8 ps
     - +5.2 ps
   * - setup, shift, SS
     - +277.5 ps
     - +305.9 ps
     - +313.3 ps
   * - pins over the slew limit (worst SE pin)
     - 0
     - 26 (376 ps)
     - 0 (230 ps)
   * - clock latency, skew, port skew
     - 266, 45, 21 ps
     - 261, 26, 9 ps
     - 260, 27, 9 ps
   * - IR drop, power (estimates)
     - 1.74%, 94.0 mW
     - 1.74%, 93.9 mW
     - 1.74%, 93.9 mW
   * - placed cells
     - 64,112
     - 63,818
     - 63,824

In signoff-1 the worst setup path ran from ``slot3_ready`` through two hold
buffers. With the slot pins beside the fence it is still the worst path, but
with 29 ps more slack. Hold at FF is now the thinnest figure, at +5.2 ps on
the path from ``scan_in[1]`` to the first flop of its chain, whose port has a
minimum input delay of 0. The project's own post-layout checks of this layout
passed (scan flush of all 16 chains, the four-state check after reset, SLVT
share 1.4%, the floorplan check).

Some checks in signoff-3 were partial. The DRC deck ran on 61 of the die's
304 windows, LVS traced the metal to the cells' pins without extracting
devices, and 20 of the 43,613 compare points against the RTL rest on random
simulation rather than a proof.
