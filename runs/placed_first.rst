First placement of the full netlist
===================================

The first synthesis of the whole RTL (58,190 cells, 13,421 registers) went
through ``make place`` to the repaired placement. Timing is at the slow corner
with ideal clocks and placement parasitics, read against the functional
constraints.

Slices
------

The first floorplan sized the slices from the cells whose names carry their
unit. Synthesis names registers and macros by hierarchy but leaves most gates
anonymous (only 47% of the cell area is named), so the lanes came out small and
every lane slice fell back to its minimum width, the four macros plus two pin
channels. We now share the anonymous gates out in proportion to the named area
of each slice.

.. list-table::
   :header-rows: 1

   * - figure
     - named cells only
     - anonymous gates shared out
   * - shared slice
     - 83.03 um
     - 55.92 um
   * - lane slice
     - 74.08 um (the minimum)
     - 79.85 um
   * - pin channel of a macro pair
     - 18.16 um
     - 21.04 um

Timing
------

Global placement ends at -135.2 ps, on the packer's block length and width
registers of lane 3 (``u_packer.block_words[1]``, ``u_packer.words_left[1]``).
Repair brings it to +45.5 ps with 22 buffers from the electrical repair, 5 hold buffers and 28,217
resized cells, most of them Vt swaps to LVT. The worst paths after repair are::

    g_lane[3].u_lane.u_stage.packed_wmax[0] -> g_lane[3].u_lane.u_packer.width_w[3]    45.52 ps
    g_lane[3].u_lane.u_stage.packed_wmax[0] -> g_lane[3].u_lane.u_packer.width_w[1]    49.62 ps
    g_lane[2].u_lane.u_packer.u_vertex_funnel.fill[0] -> ...partial[83]                55.79 ps

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
   * - 5_place
     - -135.2 ps
     - -271.0 ps
   * - 7_repair
     - +45.5 ps
     - 0.0 ps

The placed design has 63,328 cells without taps and fill, 1.1% of them SLVT,
and 52% utilisation. The floorplan check passes.

A later netlist (``place-2`` in the run table, 58,000 cells) placed at +26.7 ps
before repair and +55.0 ps after it, with the worst path from
``g_lane[0].u_lane.u_stage.packed_zmin[0]`` to ``u_packer.width_z[4]``.

Not checked
-----------

No global route was run, so congestion in the pin channels is not known yet.
Hold is not timed at the fast corner, and the clocks are ideal. The scan enable
tree (12 levels, 775 buffers, fanout up to 46) was built by the placer's
repair and has not been timed in shift mode.

.. image:: placed.png
