First whole sign-off
====================

``make signoff`` rebuilt the layout of netlist 1ebb996ac4d3 (commit 088265f,
run route-6 of the run table) and ran the sign-off command and the project's
own post-layout checks. The command's first pass failed only on rows of the
pending list under which nothing failed any more. With the list emptied, a
second whole run with ``--record`` (13 min 50 s) ended::

    PASS  slack        42 of 42 items passed, 216 s
    PASS  drc          3 of 3 items passed, 491 s
    PASS  ir           2 of 2 items passed, 597 s
    SIGNOFF PASS nechako: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +19.7 ps
   * - hold slack, FF (both modes)
     - +9.5 ps
   * - setup slack, shift, SS
     - +277.5 ps
   * - clock latency, skew, port skew
     - 266 ps, 45 ps, 21 ps
   * - clock-pin slew at TT
     - 26.6 ps
   * - power at the workload
     - 94.0 mW
   * - static IR drop
     - 1.74% (12.2 mV)
   * - placed cells, utilisation
     - 64,112, 53.3%
   * - DRC and router markers
     - 0 and 0

The own checks on the routed netlist passed: the scan flush through all 16
chains (887 or 888 flops on the ``clk`` chains, 186 on the ``pclk`` chain),
no unknown control output after reset, and an SLVT share of 1.42%. Each was
also shown to reject its bad input in the same run. The register files have
only a typical timing view and no layout in the kit, so their timing is an
estimate with a 10% derate and the GDS and LVS treat them as black boxes.
Setup at SS is thin (+19.7 ps), because the vertex and slot streams are
closed at rev B's budgets.

RTL freeze
----------

The RTL is frozen from commit 088265f, the source of this run. Later RTL
changes need a reason from a report, a review or a failing test, and are
recorded here.
