Packer width for size
=====================

The specification accepts a packer width (``PACK_WIDTH``) from 64 to 128 bits
and asks for the value that brings the block nearest the planned 50,000
cells. We synthesised the whole design at both ends with the project's
synthesis script (``make synth``, slow corner, 8 threads for 128 and 4 for 64)
on the RTL of commit f7ab954, and ran every bench run at both widths.

.. list-table::
   :header-rows: 1

   * - ``PACK_WIDTH``
     - cells after synthesis
     - registers
     - area (um2)
     - placed cells
     - ``indices_per_cycle``
   * - 128
     - 56,184
     - 13,501
     - 13,008
     - 63,254 (run place-2)
     - 3.977
   * - 64
     - 54,952
     - 13,501
     - 12,868
     - see the run table
     - 3.977

The width changes only the packer's funnels, so the difference is small
(1,232 cells, 2%), and both counts stay above the plan by about a tenth,
because the four packers came out at about 7,400 cells each against 5,500
planned. We build at 64. The workload's vertex records are under 64 bits, so
its throughput and the full-block drain time (97 cycles from the closing
corner to the last W beat) do not change. Blocks with wider records take two
funnel cycles a vertex at 64, which only lengthens that lane's own drain,
since lanes share the output chain word by word.

Not checked: the timing difference between the widths after placement (only
the synthesis estimate, which meets 909 ps at both).
