Hold buffers of release 1.1
===========================

Release 1.0's rev A held 3,172 hold buffers, 5.0% of its 63,824 placed cells,
and hold at FF was its thinnest margin (+5.2 ps). We first counted them by
the path that each serves (``make hold-cells``, on release 1.0's layout):

.. code-block:: text

   class     interface    7_repair     8_cts     9_grt     later   total  area um2  fast hold
   function  -                   0        16       116         0     132      7.70    19.3 ps
   input     AXI                 0         5         2         0       7      0.41    24.4 ps
   input     descriptor          0         1         0         0       1      0.06    19.0 ps
   input     scan                1        16         6         0      23      1.87     9.0 ps
   input     slot                0         5         8         0      13      0.76    21.6 ps
   input     vertex             17      1017       425         0    1459    108.74     9.4 ps
   macro     -                   0       212       149         0     361     21.10    24.8 ps
   output    AXI                 0         0        35         0      35      2.04    42.2 ps
   shift     -                   0       400       741         0    1141     66.95    15.3 ps
   all                          18      1672      1482         0    3172    209.62

Rev B's table is the same, since its ECO added no cell. Three causes stand
out. The vertex port registers take their inputs through a wire alone, with
a minimum input delay of 0 from the mean clock arrival, and missed hold by
about 10 ps at FF on a balanced tree (ahead of the tree, 536 of the 1,320
port endpoints read between -10 and 0 ps). The scan chains, stitched by
location before the tree, joined flops on different leaves, whose skew each
shift path then had to cover. And the router's hold repair pads ends that
already meet its 10 ps margin: at global route it found 244 ends under the
margin and inserted 1,119 buffers. Many cells sat on paths with 30 ps and more
of slack at the end, inserted on placement estimates after the tree.

Fixes
-----

* The 576 vertex port registers are given a clock pin latency of -30 ps
  ahead of the tree, which builds it in, and the 563 registers that they
  feed through short paths -15 ps, so that the hold taken from one side is
  given back on the other. The port registers must stay within 45 ps of the
  mean (5% of the period), which bounds the lead.
* After the tree the chains are cut again from one walk through the tree's
  leaves, nearest first, into 15 chains of 887 or 888 flops and the pclk
  chain of 186. The chains change leaf 723 times in all, about once for each leaf.
* Hold after the tree is repaired only where it fails, and at global route
  only on the ends under the 10 ps margin, which are brought to it and no
  further.
* A new stage, ``10_eco``, repairs hold on the routed and extracted layout to
  12 ps. Against release 1.0's sign-off (``sta.tsv`` of signoff-6 at FF,
  endpoints with under 30 ps), sign-off read hold up to 6.8 ps worse than
  the router's extraction on port paths (median 3.4 ps) and up to 4.8 ps
  worse elsewhere (median 0.4 ps). Against the router's global-route
  estimate it read up to 13.8 ps worse (0.1% of ends 7.2 ps). The 12 ps are
  those 6.8 ps and release 1.0's 5.2 ps. The stage also removes 11 tie cells
  that the repair leaves unconnected.

Trial runs
----------

The trials ran from release 1.0's netlist with the sign-off command's slack
check alone (``-D build=...``), one change at a time.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - hold at FF
   * - release 1.0
     -
     - 3,172
     - +5.2 ps (sign-off)
   * - hold-1
     - port registers 25 ps early, chains in leaf order
     - 1,863
     - +3.0 ps (router's extraction)
   * - hold-2
     - leads 30 and 15 ps, no padding after the tree
     - 1,879
     - +5.6 ps (router's extraction)
   * - hold-3
     - global route repairs missed ends only
     - 979
     - -6.6 ps (sign-off, ``scan_in[2]`` into its chain's first flop)
   * - hold-4
     - routed hold repair to 12 ps
     - 1,012
     - +7.6 ps (sign-off)

In hold-1 the scan class fell from 1,141 to 119 cells, but the vertex class
stayed at 898 and the register-to-register class rose to 518, on the short
paths from the early port registers to their copies (``in_x`` into
``r0_vertex``). The half lead of hold-2 moved those paths back, and the
missed-ends repair of hold-3 took out most of the padding. Hold-3's one miss
was a scan input's path that routing made 5 ps worse than global route had
estimated, which the routed repair of hold-4 mends. Hold-4's census:

.. code-block:: text

   class     interface    7_repair     8_cts     9_grt     later   total  area um2  fast hold
   function  -                   0         1        32        13      46      2.80    17.0 ps
   input     APB                 0         0        26         9      35      2.04    20.6 ps
   input     AXI                 0         0         2         1       3      0.17    17.7 ps
   input     descriptor          0         1         0         0       1      0.06    16.7 ps
   input     scan                0         5         4         3      12      0.87    13.4 ps
   input     slot                0         0         5         0       5      0.29    17.8 ps
   input     vertex             17       565       178         1     761     60.13    13.3 ps
   macro     -                   0         2        56         6      64      3.99    26.0 ps
   shift     -                   0         3        63        19      85      5.10    15.4 ps
   all                          17       577       366        52    1012     75.47

The vertex inputs still take 761 cells on 576 registers. Their hold from a
port counts a 0 ps input delay against the capture clock's late derate, with
no common path to credit, which costs about 17 ps at FF on a 167 ps tree. The
lead that the 45 ps port window allows gives back 14 ps at FF, so most of
these registers still need one buffer. The 17 cells of the placement stage
come from its setup repair, which also mends hold on the ideal clock.

Trial hold-4 against release 1.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 rev A (signoff-6)
     - hold-4 rev A
   * - hold buffers, area
     - 3,172, 209.6 um2
     - 1,012, 75.5 um2
   * - placed cells without taps and fill
     - 63,824
     - 62,074
   * - utilisation
     - 52.8%
     - 52.5%
   * - setup, functional, SS
     - +48.8 ps
     - +47.1 ps
   * - hold, both modes, SS / FF
     - +26.0 / +5.2 ps
     - +30.0 / +7.6 ps
   * - setup of the vertex inputs, SS
     - +87.5 ps
     - +83.2 ps
   * - setup of the slot inputs, SS
     - +48.8 ps
     - +47.1 ps
   * - clock tree latency, SS, at the tree builder's report
     - 266.1 to 289.6 ps
     - 249.6 to 298.2 ps (skew on purpose)

On the trials the sign-off command ran the slack group, and on hold-3 also
the clocks and electrical groups, which passed: every port register lies
within 45 ps of the mean at every corner. Hold-4 builds the same tree from the
same inputs and differs only in hold repair. Power, IR drop and the
rest were not run on the trials. Rev B's ECO ran on hold-4 with no cell
added or moved, and its frozen and crossings checks passed under the shared
sign-off settings. The router's extraction reads rev B's slot inputs at
+13.1 ps against +34.1 ps at sign-off in release 1.0's rev B. Rev B's own
sign-off of the new layout is part of release 1.1's run.

First sign-off of the new flow
------------------------------

``make release`` was started on a clean checkout of 6ccdbc4 and was stopped
during rev B's sign-off. Its rev A run, signoff-7, passed 27 checks and
failed only ``record``:

.. code-block:: text

   fail wire_length_um: 4.7128e+05, recorded as 4.5669e+05 (within 9.13e+03)
   SIGNOFF FAIL nechako (not signed off): 27 passed; failed: record

The wire length grew by 3.2%, against the command's 2% band. signoff-7
read setup +47.1 ps, hold +7.6 ps at FF and +30.0 ps at SS, 94.9 mW (clock
6.5 mW), IR drop 1.74%, clock latency 270.8 ps, clock skew 52.6 ps, and port
register skew 36.9 ps against 45 ps. Release 1.0 read 93.9 mW, 1.74%,
259.9 ps, 26.7 ps and 8.7 ps. The run was stopped during rev B's sign-off.

Wire length and the slot inputs
-------------------------------

We split the routed wire of both final databases by net with a one-off
script in the router's shell (not kept in the project): clock nets, nets that
touch a hold buffer, nets that feed a scan input, and the rest, each net in
the first class that it fits. signoff-8 follows below.

.. code-block:: text

   net class             release 1.0   signoff-7   signoff-8
   clock                      22,299      24,522      24,525 um
   hold buffer nets           26,575       9,087       9,874
   feeding a scan input       82,412      96,821      96,233
   other                     325,962     341,394     332,210
   all                       457,248     471,824     462,842

The same script traced each scan input back through buffers to its flop.
The flop-to-flop distance of the chains grew from 21,397 um in release 1.0
to 29,800 um in signoff-7: a chain that must stay on one leaf at a time
zigzags across the leaf, and the nearest-first order within a leaf ended
each row with long jumps back. The tree's early branches added 348 clock
buffers (598 to 946, 112 to 151 um2, counted on hold-7's layout) and 2.2k um
of clock wire. The rest of the growth is in function nets, which placement
legalised differently around the new buffers. We did not trace it further.

Three trials followed, each from the netlist through to GDS and judged by
the sign-off command's slack check:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - setup, SS
     - hold, FF
   * - hold-5
     - each leaf's row is shortened by 2-opt after the nearest-first walk
     - 1,047
     - +31.2 ps
     - +10.5 ps
   * - hold-6
     - hold repair after the tree and at global route keeps the 20 ps setup
       margin
     - 1,053
     - +37.8 ps
     - +9.8 ps
   * - hold-7
     - the slot input nets are dont_touch while hold is repaired
     - 1,052
     - +43.7 ps
     - +10.4 ps

2-opt took the chains' row length on ``clk`` from 25,892 um to 23,835 um
(cell centres, from the clock tree stage's log), and the routed total to
462,681 um. Hold-5's worst setup path, though, was a hold buffer that global
route had put on ``slot1_ready`` itself, ahead of the port buffer, so that
every load of the port was 29 ps later. The excerpt is from a one-off session
of the router's timer on its own extraction, under the flow's constraints,
which read this path 14 ps worse than sign-off did:

.. code-block:: text

                      500.0  791.4 ^ input external delay
     1    1.0   14.6    2.2  793.6 ^ slot1_ready (in)
                14.6    0.1  793.7 ^ hold8688/A (HB1xp67_ASAP7_75t_R)
     1    0.6   18.6   29.4  823.1 ^ hold8688/Y (HB1xp67_ASAP7_75t_R)
                18.6    0.0  823.2 ^ port_buffer6757/A (BUFx4_ASAP7_75t_R)
     ...
                              16.9   slack (MET)

Rev B's ECO on hold-5 then read its slot inputs at +2.5 ps and added a
buffer. The setup margin on hold repair (hold-6) did not keep a buffer off
``slot3_ready``, whose path still had 20 ps in hand at global route, and
rev B's slot inputs read +6.8 ps in the router's extraction. In hold-7 the
slot input nets are closed to buffering while hold is repaired, so the seven
slot hold buffers sit behind the port buffers, each driving only the one or
two gates on the way to the registers that need the delay. Rev B's slot inputs then read +33.0 ps in the router's extraction
(release 1.0: +21.5 ps), and rev A's +49.0 ps. The vertex class was not
treated the same way, since each vertex input drives one register.

signoff-8 is the whole sign-off of hold-7's layout with ``--record``:
``SIGNOFF PASS`` with 28 checks, wire length 462,298 um, setup +43.7 ps,
hold +10.4 ps at FF and +30.1 ps at SS, 94.9 mW with 6.5 mW in the clock,
IR drop 1.74%, clock latency 270.2 ps and skew 51.4 ps.
Rev B's ECO on hold-7 added and moved no cell, and signoff-revb-5, the whole
sign-off of its layout with ``--record``, gave ``SIGNOFF PASS`` with 29
checks: setup +43.7 ps on the slot inputs (release 1.0: +34.1 ps), hold
+9.9 ps at FF, wire length 463,783 um.

Release 1.1
-----------

``make release`` on a clean checkout of 8737cb3 rebuilt both layouts from the
RTL. The census of rev A's layout (``make hold-cells``, release-3):

.. code-block:: text

   class     interface    7_repair     8_cts     9_grt     later   total  area um2  fast hold
   function  -                   0         1        26        13      40      2.51    17.0 ps
   input     APB                 0         0        26         8      34      1.98    20.7 ps
   input     AXI                 0         0         2         0       2      0.12    17.2 ps
   input     descriptor          0         0         1         0       1      0.10    21.3 ps
   input     scan                0         5         6         3      14      0.98    13.6 ps
   input     slot                0         0         7         0       7      0.41    21.9 ps
   input     vertex             17       565       193         0     775     60.94    13.3 ps
   macro     -                   0         2        79         8      89      5.57    20.5 ps
   shift     -                   0         3        59        28      90      5.45    13.9 ps
   all                          17       576       399        60    1052     78.06

Rev B's (``make hold-cells-revb``) is the same, since its ECO added no cell;
only the slot class's worst hold differs (+28.5 ps, on the moved pins).

The figures below are read from the sign-off reports of release 1.0's runs
signoff-5 and signoff-revb-3 and release 1.1's runs signoff-9 and
signoff-revb-6 (``report.json``, and the per-endpoint slack tables of the
functional mode at SS for the input paths). The hold buffers are the census
of each release's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 rev A
     - 1.1 rev A
     - 1.0 rev B
     - 1.1 rev B
   * - hold buffers
     - 3,172
     - 1,052
     - 3,172
     - 1,052
   * - hold buffer area
     - 209.6 um2
     - 78.1 um2
     - 209.6 um2
     - 78.1 um2
   * - placed cells without taps and fill
     - 63,824
     - 61,859
     - 63,824
     - 61,859
   * - cell area
     - 9,804.6 um2
     - 9,703.2 um2
     - 9,804.6 um2
     - 9,703.2 um2
   * - total power, TT, sustained workload (estimate)
     - 93.9 mW
     - 94.9 mW
     - 93.9 mW
     - 94.9 mW
   * - clock power
     - 5.5 mW
     - 6.5 mW
     - 5.5 mW
     - 6.5 mW
   * - hold, functional, SS / FF
     - +26.0 / +5.2 ps
     - +30.1 / +10.4 ps
     - +26.0 / +5.2 ps
     - +30.1 / +9.9 ps
   * - hold, scan shift, SS / FF
     - +26.0 / +5.2 ps
     - +30.1 / +10.4 ps
     - +26.0 / +5.2 ps
     - +30.1 / +9.9 ps
   * - setup of the vertex inputs, SS
     - +87.5 ps
     - +72.0 ps
     - +88.0 ps
     - +71.8 ps
   * - setup of the slot inputs, SS
     - +48.8 ps
     - +62.7 ps
     - +34.1 ps
     - +43.7 ps
   * - worst setup, SS
     - +48.8 ps
     - +43.7 ps
     - +34.1 ps
     - +43.7 ps
   * - clock latency, SS (mean at the port registers)
     - 259.9 ps
     - 270.2 ps
     - 259.9 ps
     - 270.2 ps
   * - clock skew, SS, all registers / port registers
     - 26.7 / 8.9 ps
     - 51.4 / 36.7 ps
     - 26.7 / 8.9 ps
     - 51.4 / 36.7 ps
   * - IR drop, worst rail (estimate)
     - 1.74%
     - 1.74%
     - 1.74%
     - 1.74%

Hold buffers fell by two thirds and their area by 131.5 um2, and cell area
by 101.4 um2 (1.0%), since the tree's early branches added 39 um2 of clock
buffers. Those branches cost 1.0 mW of clock power, more than the hold
buffers saved, so the total rose by 1.0 mW (1.0%). Hold at FF doubled
(+5.2 to +10.4 ps). Rev B's slot inputs gained 9.6 ps, since their hold
buffers now sit behind the port buffers. The vertex inputs lost 15.5 ps. Their
worst path, from ``vtx3_valid`` into the handshake's debt counter, ends on a
register that the tree clocks 30 ps before the mean at SS, among the early
port registers, and 72 ps remain.
The aim of fewer than 1,000 hold buffers is missed by 52, and the vertex
class, 775 buffers on 576 registers, is the cause, as described under
Trials.
