===========================
Spare cells, trials for 1.2
===========================

Release 1.2 adds 53 islands of spare cells to the base of release 1.1 and is
meant to change nothing else. The first layouts with islands lost most of
rev B's slot input margin and needed 70% more hold buffers, so six trials
ran, each from release 1.1's netlist through rev B's GDS. The trials named
spare-N were judged by the router's own extraction (``12_eco`` for rev A,
rev B's ECO log for rev B's pins) and, where stated, by the sign-off
command's slack check.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - rev B slot inputs, router
     - rev B ECO cells added
     - sign-off slack, SS setup / FF hold
   * - release 1.1
     - (reference)
     - 1,052
     - +33.0 ps
     - 0
     - +43.7 / +10.4 ps (A), +43.7 / +9.9 ps (B)
   * - spare-1
     - islands on the grid, nothing else
     - 1,783
     - +7.0 ps
     - 16
     - +3.8 / +10.0 ps (A)
   * - spare-2
     - slot input nets dont_touch through setup repair too
     - 1,799
     - +4.1 ps
     - 16
     - not run
   * - spare-3
     - and the nets that the slot port buffers drive
     - 1,839
     - +4.1 ps
     - 0
     - -1.6 ps (A), -23.8 ps (B)
   * - spare-4
     - every net of the slot input cones dont_touch but those that feed
       registers alone
     - 1,629
     - +8.0 ps
     - 200
     - not run (rev A kept -11.3 ps of FF hold)
   * - spare-5
     - every net of the cones that reaches no register dont_touch
     - 1,929
     - +5.0 ps
     - 21
     - not run
   * - spare-0
     - spare-5's flow with the island stage emptied (a scratch copy, not
       kept)
     - 1,039
     - +35.5 ps
     - 0
     - not run
   * - spare-6
     - spare-5, with islands 5 um clear of the register files' pin edges
       and of the north edge
     - 1,031
     - +43.6 ps
     - 0
     - +56.8 / +9.3 ps (A), +48.5 / +9.3 ps (B)

Slot inputs and the setup repair
--------------------------------

In spare-1 rev B's ECO found the slot inputs at +7.0 ps against its 20 ps
margin and repaired them, adding a buffer and 15 buffers behind tie cells,
where release 1.1's ECO had added nothing. The worst path had two hold
buffers between ``slot3_ready`` and its port buffer:

.. code-block:: text

     1    5.75   28.54   10.98  796.34 v slot3_ready (in)
     1    0.54   10.76   36.98  833.32 v hold9741/Y (BUFx2_ASAP7_75t_R)
     1    0.55   10.53   28.13  861.45 v hold9931/Y (BUFx2_ASAP7_75t_R)
     5    4.41   25.54   46.27  907.72 v port_buffer7610/Y (BUFx4_ASAP7_75t_R)

The slot input nets were dont_touch only around the explicit hold repair,
but the router's setup repair at global route runs hold rounds of its own
(``hold is repaired again`` in ``10_grt.log``), and those put the buffers
there. From spare-2 on the nets stay dont_touch through both repairs.
The buffer then moved behind the port buffer, onto a net shared by four
loads, and spare-3 held that net too. Its sign-off still failed on the slot
inputs, now through hold buffers deeper in the cone:

.. code-block:: text

     6    4.8251    0.0288    0.0426    0.8616 ^ port_buffer7610/Y (BUFx4_ASAP7_75t_R)
     3    1.9499    0.0382    0.0186    0.8802 v _066531_/Y (NOR2x1_ASAP7_75t_SL)
     2    1.2168    0.0141    0.0407    0.9208 v hold9889/Y (BUFx2_ASAP7_75t_R)
     1    0.9165    0.0210    0.0351    0.9559 v hold9174/Y (HB1xp67_ASAP7_75t_R)
     ...
     1    0.3187    0.0172    0.0518    1.1046 v hold9166/Y (HB2xp67_ASAP7_75t_R)
     1    0.6208    0.0166    0.0335    1.1381 v hold10600/Y (HB1xp67_ASAP7_75t_R)
                                       -0.0016   slack (VIOLATED)

Holding every cone net that feeds no register alone (spare-4) left hold
that the repair could not mend at ``slot_valid`` and ``credit``, whose data
nets also feed gates. Holding the cone nets that reach no register at all
(spare-5) closed rev A, but rev B's margin stayed near +5 ps.

The islands themselves
----------------------

spare-0 ran spare-5's flow with the island stage emptied: 1,039 hold
buffers, +35.5 ps at rev B's pins and a tree of 249.6 to 298.2 ps, as in
release 1.1. The islands were the cause. With them (spare-3) the tree came
out at 276.4 to 324.7 ps, and at global route the fast corner read -22.2 ps
of hold with -3,125 ps in total, against -6.9 and -54 ps without islands;
340 of the 400 worst ends were vertex port registers. Grid lines lay along
the north edge, where each channel ends in its register files' clock gates
and branch buffers, and just under the register files' pin edges. spare-6
keeps islands 5 um from both. Its tree runs 264.8 to 318.5 ps, its hold
buffers (1,031) are fewer than release 1.1's, rev B's ECO adds nothing, and
both revisions pass the slack check with more setup margin than release 1.1.

The rule that came out of spare-5 stays: hold buffers on the slot input
cones go only on nets that reach registers. spare-6 was not run without it.

Not checked in these trials: the full sign-off, which ran first on the
release (runs/release_1_2.rst).
