run,netlist sha256,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,core um,utilisation at floorplan %,utilisation placed %,cells,record
place-1,6d14e5a1a93c,7_repair,45.5,0.0,not timed,not run,not run,375.30 x 75.06,47.0,52,63328,placed_first.rst
place-2,71bda82c50ac,7_repair,55.0,0.0,not timed,not run,not run,376.65 x 75.33,46.8,52,63254,placed_first.rst
route-1,3935d43efd36,10_drt failed,33.2,0.0,8.9,0,1308,373.95 x 74.79,46.7,54,not counted,routed_first.rst
route-2,991c82ad3ad5,final GDS,33.2,0.0,8.9,0,0,373.95 x 74.79,46.7,53.3,65449,routed_first.rst
route-3,991c82ad3ad5,final GDS,28.6,0.0,10.0,0,0,373.95 x 74.79,46.7,53.0,65120,routed_first.rst
route-4,4bc9788f812b,final GDS,40.7,0.0,7.4,0,0,373.95 x 74.79,46.9,53.0,65102,routed_first.rst
route-5,1d979c8f6de1,final GDS,37.2,0.0,8.5,0,0,372.60 x 74.52,46.7,52.8,63706,routed_first.rst
route-6,1ebb996ac4d3,final GDS,20.5,0.0,9.5,0,0,372.60 x 74.52,46.7,52.9,64112,routed_first.rst
signoff-1,1ebb996ac4d3,SIGNOFF PASS,19.7,0.0,9.5,0,0,372.60 x 74.52,46.7,53.3,64112,signoff_first.rst
route-7,1ebb996ac4d3,final GDS,40.4,0.0,10.3,0,0,372.60 x 74.52,46.7,52.9,63831,slot_fence.rst
route-8,1ebb996ac4d3,final GDS,36.9,0.0,8.9,0,0,372.60 x 74.52,46.7,52.8,63818,slot_fence.rst
signoff-2,1ebb996ac4d3,SIGNOFF FAIL (electrical),50.2,0.0,5.8,0,0,372.60 x 74.52,46.7,53.3,63818,slot_fence.rst
route-9,1ebb996ac4d3,final GDS,36.2,0.0,9.0,0,0,372.60 x 74.52,46.7,52.8,63824,slot_fence.rst
eco-1,1ebb996ac4d3,rev B final GDS,21.5,0.0,9.0,0,0,372.60 x 74.52,46.7,52.8,63824,eco_revb.rst
signoff-3,1ebb996ac4d3,SIGNOFF PASS,48.8,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,slot_fence.rst
signoff-revb-1,1ebb996ac4d3,SIGNOFF PASS (rev B),34.1,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,eco_revb.rst
signoff-4,1ebb996ac4d3,SIGNOFF PASS (clean clone),48.8,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,eco_revb.rst
signoff-revb-2,1ebb996ac4d3,SIGNOFF PASS (rev B; clean clone),34.1,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,eco_revb.rst
signoff-5,1ebb996ac4d3,SIGNOFF PASS (release checkout),48.8,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
signoff-revb-3,1ebb996ac4d3,SIGNOFF PASS (rev B; release checkout),34.1,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
release-1,1ebb996ac4d3,SIGNOFF PASS (release bars),48.8,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
release-revb-1,1ebb996ac4d3,SIGNOFF PASS (rev B; release bars),34.1,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
drc-seed-1,1ebb996ac4d3,drc alone on both revisions: pass,not run,not run,not run,not run,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
drc-seed-2,1ebb996ac4d3,drc alone on both revisions: pass,not run,not run,not run,not run,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
drc-seed-3,1ebb996ac4d3,drc alone on both revisions: pass,not run,not run,not run,not run,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
drc-seed-4,1ebb996ac4d3,drc alone on both revisions: pass,not run,not run,not run,not run,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
signoff-6,1ebb996ac4d3,SIGNOFF PASS (checkout of the release commit),48.8,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
signoff-revb-4,1ebb996ac4d3,SIGNOFF PASS (rev B; checkout of the release commit),34.1,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
release-2,1ebb996ac4d3,SIGNOFF PASS (release bars; release commit),48.8,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
release-revb-2,1ebb996ac4d3,SIGNOFF PASS (rev B; release bars; release commit),34.1,0.0,5.2,0,0,372.60 x 74.52,46.7,53.3,63824,release_1.rst
hold-1,1ebb996ac4d3,12_gds (early port registers 25 ps; chains in leaf order; hold margin 10 ps),30.8,0.0,3.0,0,0,372.60 x 74.52,46.7,52.5,not counted,hold_1_1.rst
hold-2,1ebb996ac4d3,12_gds (leads 30 and 15 ps; no hold padding after the tree),33.2,0.0,5.6,0,0,372.60 x 74.52,46.7,52.5,not counted,hold_1_1.rst
hold-3,1ebb996ac4d3,12_gds (hold repair of missed ends only); sign-off slack FAIL hold FF -6.6 ps,46.7,0.0,-6.6,0,0,372.60 x 74.52,46.7,52.5,not counted,hold_1_1.rst
hold-4,1ebb996ac4d3,12_gds (routed hold repair to 12 ps); sign-off slack PASS,47.1,0.0,7.6,0,0,372.60 x 74.52,46.7,52.5,62074,hold_1_1.rst
signoff-7,1ebb996ac4d3,SIGNOFF FAIL on record alone (wire length 471280 um against the recorded 456690 um; 27 checks passed); clean checkout of 6ccdbc4,47.1,0.0,7.6,0,0,372.60 x 74.52,46.7,not read,not read,hold_1_1.rst
hold-5,1ebb996ac4d3,12_gds (scan rows in each leaf shortened by 2-opt); sign-off slack PASS,31.2,0.0,10.5,0,0,372.60 x 74.52,46.7,not read,not counted,hold_1_1.rst
hold-6,1ebb996ac4d3,12_gds (hold repair keeps the 20 ps setup margin); sign-off slack PASS,37.8,0.0,9.8,0,0,372.60 x 74.52,46.7,not read,not counted,hold_1_1.rst
hold-7,1ebb996ac4d3,12_gds (slot input nets closed to hold buffers); sign-off slack PASS,43.7,0.0,10.4,0,0,372.60 x 74.52,46.7,52.9,61859,hold_1_1.rst
signoff-8,1ebb996ac4d3,SIGNOFF PASS on hold-7's layout with --record (28 checks),43.7,0.0,10.4,0,0,372.60 x 74.52,46.7,52.9,61859,hold_1_1.rst
signoff-revb-5,1ebb996ac4d3,SIGNOFF PASS (rev B) on the ECO of hold-7's layout with --record (29 checks; ECO 0 added or moved),43.7,0.0,9.9,0,0,372.60 x 74.52,46.7,52.9,61859,hold_1_1.rst
signoff-9,1ebb996ac4d3,SIGNOFF PASS (29 checks); make release from a clean checkout of 8737cb3,43.7,0.0,10.4,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
signoff-revb-6,1ebb996ac4d3,SIGNOFF PASS (rev B; 30 checks; ECO 0 added or moved); same release run,43.7,0.0,9.9,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
release-3,1ebb996ac4d3,SIGNOFF PASS (release bars); same release run,43.7,0.0,10.4,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
release-revb-3,1ebb996ac4d3,SIGNOFF PASS (rev B; release bars); same release run,43.7,0.0,9.9,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
signoff-10,1ebb996ac4d3,SIGNOFF PASS (29 checks); make release from a clean checkout of the release commit 599b0b3 (v1.1),43.7,0.0,10.4,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
signoff-revb-7,1ebb996ac4d3,SIGNOFF PASS (rev B; 30 checks); same release run,43.7,0.0,9.9,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
release-4,1ebb996ac4d3,SIGNOFF PASS (release bars); same release run,43.7,0.0,10.4,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
release-revb-4,1ebb996ac4d3,SIGNOFF PASS (rev B; release bars); same release run,43.7,0.0,9.9,0,0,372.60 x 74.52,46.7,52.9,61859,release_1_1.rst
spare-1,1ebb996ac4d3,GDS of both revisions; slack check of rev A only,3.8,0.0,10.0,0,not run,372.60 x 74.52,46.7,53.9,64495,spares_1_2.rst
spare-2,1ebb996ac4d3,GDS of both revisions; router's timing only,not run,not run,not run,0,not run,372.60 x 74.52,46.7,53.9,64511,spares_1_2.rst
spare-3,1ebb996ac4d3,GDS of both revisions; slack check failed (rev B -23.8 ps),-1.6,not read,7.4,0,not run,372.60 x 74.52,46.7,53.9,64551,spares_1_2.rst
spare-4,1ebb996ac4d3,GDS of both revisions; rev A kept -11.3 ps of FF hold in the router's timing,not run,not run,not run,0,not run,372.60 x 74.52,46.7,53.9,64337,spares_1_2.rst
spare-5,1ebb996ac4d3,GDS of both revisions; router's timing only,not run,not run,not run,0,not run,372.60 x 74.52,46.7,53.9,64639,spares_1_2.rst
spare-0,1ebb996ac4d3,GDS of both revisions without islands (scratch copy of the flow); router's timing only,not run,not run,not run,0,not run,372.60 x 74.52,46.7,53.0,61921,spares_1_2.rst
spare-6,1ebb996ac4d3,GDS of both revisions; slack check of both passed,56.8,0.0,9.3,0,not run,372.60 x 74.52,46.7,53.9,63742,spares_1_2.rst
signoff-11,1ebb996ac4d3,SIGNOFF PASS (28 checks) on spare-6's rev A; --record,56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,spares_1_2.rst
signoff-revb-8,1ebb996ac4d3,SIGNOFF PASS (rev B; 29 checks; base layers frozen) on spare-6's rev B; --record,48.5,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,spares_1_2.rst
signoff-12,1ebb996ac4d3,SIGNOFF PASS (29 checks); make release from a clean checkout of 6a2b936 ended with exit 2 (views' SDC read-back),56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
signoff-revb-9,1ebb996ac4d3,SIGNOFF PASS (rev B; 30 checks); same run,48.5,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
release-5,1ebb996ac4d3,SIGNOFF PASS (release bars); same run,56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
release-revb-5,1ebb996ac4d3,SIGNOFF PASS (rev B; release bars); same run,48.5,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
signoff-13,1ebb996ac4d3,SIGNOFF PASS (29 checks); make release from a clean checkout of 1614fb8 (exit 0),56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
signoff-revb-10,1ebb996ac4d3,SIGNOFF PASS (rev B; 30 checks; base layers frozen; ECO 0 added or moved); same release run,48.5,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
release-6,1ebb996ac4d3,SIGNOFF PASS (release bars); same release run,56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
release-revb-6,1ebb996ac4d3,SIGNOFF PASS (rev B; release bars); same release run,48.5,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_2.rst
metal-1,6ef839555e50,spare patch on release 1.2 rev A (no lane registers for TRI64),-159.1,-33168.4,9.5,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
metal-2,6ef839555e50,spare patch on release 1.2 rev A (TRI64 registered in each lane); stage report,44.7,0.0,9.5,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
so-a1,6ef839555e50,SIGNOFF FAIL (layout and logic groups; crossings of two spare flops unlisted),56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
so-a1x,6ef839555e50,crossings PASS after listing the spare flops by output net,not timed,not timed,not timed,not run,not run,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
so-b1,6ef839555e50,SIGNOFF PARTIAL (rev B; layout and logic groups all pass),49.7,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
signoff-14,6ef839555e50,SIGNOFF PASS (29 checks; frozen against release 1.2; --record),56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
signoff-revb-11,6ef839555e50,SIGNOFF PASS (rev B; 29 checks; --record),49.7,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
signoff-15,6ef839555e50,SIGNOFF PASS (30 checks); make release from a clean checkout of 797b2f5 (exit 2 at the hold census only),56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
signoff-revb-12,6ef839555e50,SIGNOFF PASS (rev B; 30 checks); same release run,49.7,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
release-7,6ef839555e50,SIGNOFF PASS (release bars); same release run,56.8,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
release-revb-7,6ef839555e50,SIGNOFF PASS (rev B; release bars); same release run,49.7,0.0,9.3,0,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
drc-seeds-7,6ef839555e50,DRC seeds 5 and 6 on both revisions all PASS; same release run,not timed,not timed,not timed,not run,0,372.60 x 74.52,46.7,53.9,63742,release_1_3.rst
so-l3a,6ef839555e50,SIGNOFF FAIL on record only (setup +29.7 ps at slot3_ready); 28 checks passed; release 1.4 trial l3,29.7,0.0,9.1,0,0,372.60 x 74.52,46.8,53.9,63881,release_1_4.rst
so-l5a,9ed2ff215893,SIGNOFF PASS (29 checks); trial l5 with its own pin placement (not release 1.2's floorplan),44.0,0.0,10.4,0,0,372.60 x 74.52,46.8,54.0,64034,release_1_4.rst
so-l5b,9ed2ff215893,SIGNOFF PASS (rev B; 30 checks); trial l5,44.0,0.0,10.4,0,0,372.60 x 74.52,46.8,54.0,64034,release_1_4.rst
so-l6-slack,9ed2ff215893,slack only; trial l6 on release 1.2's floorplan with setup repair at 20 ps,39.3,0.0,9.0,not run,not run,372.60 x 74.52,46.8,not run,not run,release_1_4.rst
so-t7-slack,9ed2ff215893,slack only; trial t7 with setup repair at 35 ps,61.4,0.0,10.0,not run,not run,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
so-l8b-slack,9ed2ff215893,slack only; rev B on trial l8 (same DEF as t7),40.6,0.0,10.0,not run,not run,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
signoff-16,9ed2ff215893,SIGNOFF PASS (29 checks); make release from a clean checkout of c709bf2 (exit 0),61.4,0.0,10.0,0,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
signoff-revb-13,9ed2ff215893,SIGNOFF PASS (rev B; 30 checks); same release run,40.6,0.0,10.0,0,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
release-8,9ed2ff215893,SIGNOFF PASS (release bars); same release run,61.4,0.0,10.0,0,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
release-revb-8,9ed2ff215893,SIGNOFF PASS (rev B; release bars); same release run,40.6,0.0,10.0,0,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
drc-seeds-8,9ed2ff215893,DRC seeds 5 and 6 on both revisions all PASS; same release run,not timed,not timed,not timed,not run,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
signoff-record,9ed2ff215893,SIGNOFF PASS (28 checks; record n/a) with --record on the release layout,61.4,0.0,10.0,0,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
signoff-revb-record,9ed2ff215893,SIGNOFF PASS (rev B; 29 checks; record n/a) with --record on the release layout,40.6,0.0,10.0,0,0,372.60 x 74.52,46.8,54.0,64165,release_1_4.rst
so-cg4,not kept,SIGNOFF FAIL on exceptions and record (the constraints were edited during the run); trial p1: clock gates from 4 bits; power 92.16 mW,35.3,0.0,9.3,0,0,372.60 x 74.52,44.6,not kept,57936,release_1_5.rst
p2,not kept,routed; p1 with the slot lead at 110 ps; power 93.83 mW (power check only),52.6,0.0,12.1,not read,0,372.60 x 74.52,44.6,not kept,not kept,release_1_5.rst
p3,not kept,routed; a weight on power in synthesis (474 gates); power 93.26 mW (power check only),53.9,0.0,12.1,not read,0,372.60 x 74.52,not kept,not kept,not kept,release_1_5.rst
p4,not kept,routed; gates from 8 bits; power 91.51 mW (power check only),36.0,0.0,not kept,0,0,372.60 x 74.52,not kept,not kept,not kept,release_1_5.rst
p5,not kept,routed; gates from 16 bits; power 92.81 mW (power check only),26.9,0.0,not kept,0,0,372.60 x 74.52,not kept,not kept,not kept,release_1_5.rst
p6,not kept,routed; gates from 32 bits; power 90.89 mW (power check only),48.8,0.0,not kept,0,0,372.60 x 74.52,not kept,not kept,not kept,release_1_5.rst
p7,not kept,routed; gates from 64 bits; power 91.64 mW (power check only),not kept,not kept,not kept,0,0,372.60 x 74.52,not kept,not kept,not kept,release_1_5.rst
p8,b35f40d95059,routed; p6 with the flow's hold fixes (two tiers); power 90.87 mW (power check only),55.1,0.0,12.1,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
p9,00c6b20700a5,routed; p8 with enables in the lanes' RTL (proved; not taken); power 90.46 mW (power check only),37.9,0.0,not kept,0,0,372.60 x 74.52,44.4,not kept,not kept,release_1_5.rst
p10,b35f40d95059,routed; p8 with tier leads of 20 and 10 ps; power 91.07 mW (power check only),50.9,0.0,not kept,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
p11,b35f40d95059,routed; p8 with a port lead of 45 ps and tiers of 30 and 15 ps; power 91.17 mW (power check only),52.2,0.0,not kept,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
p12,b35f40d95059,routed; p8 with three tiers; power 92.68 mW (power check only),52.0,0.0,not kept,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
p13,00c6b20700a5,routed; p9 with three tiers; power 91.60 mW (power check only),36.3,0.0,not kept,0,0,372.60 x 74.52,44.4,not kept,not kept,release_1_5.rst
p14,00c6b20700a5,routed; p13 with a clock slew aim of 60 ps; power 93.01 mW (power check only),29.2,0.0,not kept,0,0,372.60 x 74.52,44.4,not kept,not kept,release_1_5.rst
p15,b35f40d95059,routed; p8 with a clock slew aim of 60 ps; power 91.94 mW (power check only),51.7,0.0,not kept,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
c1,b35f40d95059,routed; p15 with M6 straps at 2.7 um,29.9,0.0,not kept,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
c2,b35f40d95059,routed; p8 with M6 straps at 2.7 um; power 90.94 mW and drop 1.43% (power and ir checks),39.2,0.0,not kept,0,0,372.60 x 74.52,44.3,not kept,not kept,release_1_5.rst
signoff-r15,b35f40d95059,SIGNOFF PASS on both revisions with --record on c2 and every own check passing,45.4,0.0,10.1,0,0,372.60 x 74.52,44.3,51.6,57433,release_1_5.rst
c3,a864c15ffd87,routed; c2 with three tiers and the packers' output registers ungated; power 91.17 mW (power and ir checks),47.1,0.0,not kept,0,0,372.60 x 74.52,44.5,not kept,not kept,release_1_5.rst
c4,a864c15ffd87,routed; c3 with two tiers; power 91.13 mW (power and ir checks),49.4,0.0,not kept,0,0,372.60 x 74.52,44.5,not kept,not kept,release_1_5.rst
signoff-r15b,a864c15ffd87,SIGNOFF PASS on both revisions with --record on c3 (own checks stopped by hand when c6 was taken),51.2,0.0,9.5,0,0,372.60 x 74.52,44.5,51.7,57738,release_1_5.rst
c5,a864c15ffd87,routed; c3 with every vertex input net kept free of hold buffers (hold at FF -28.6 ps in the flow),45.0,0.0,-28.6,0,0,372.60 x 74.52,44.5,not kept,not kept,release_1_5.rst
c6,a864c15ffd87,routed; c3 with the vertex inputs' shared nets kept free of hold buffers; power 91.17 mW (power and slack checks),50.4,0.0,9.7,0,0,372.60 x 74.52,44.5,not kept,not kept,release_1_5.rst
signoff-r15c,a864c15ffd87,SIGNOFF PASS on both revisions with --record on c6 and every own check passing (wrote runs/signoff.csv),50.4,0.0,9.7,0,0,372.60 x 74.52,44.5,51.7,57724,release_1_5.rst
signoff-17,a864c15ffd87,SIGNOFF PASS (29 checks); make release from a clean checkout of 5e659ef (exit 0),50.4,0.0,9.7,0,0,372.60 x 74.52,44.5,51.7,57724,release_1_5.rst
signoff-revb-14,a864c15ffd87,SIGNOFF PASS (rev B; 30 checks); same release run,37.3,0.0,9.7,0,0,372.60 x 74.52,44.5,51.7,57724,release_1_5.rst
release-9,a864c15ffd87,SIGNOFF PASS (release bars); same release run,50.4,0.0,9.7,0,0,372.60 x 74.52,44.5,51.7,57724,release_1_5.rst
release-revb-9,a864c15ffd87,SIGNOFF PASS (rev B; release bars); same release run,37.3,0.0,9.7,0,0,372.60 x 74.52,44.5,51.7,57724,release_1_5.rst
drc-seeds-9,a864c15ffd87,DRC seeds 5 and 6 on both revisions all PASS; same release run,not timed,not timed,not timed,not run,0,372.60 x 74.52,44.5,51.7,57724,release_1_5.rst
m1,a864c15ffd87,9_cts at 833 ps (release 1.5's netlist and flow),-47.4,-50.2,0.5,not run,not run,372.60 x 74.52,44.5,53,55420,release_2_0.rst
s1,6a49f75bcc86,final GDS at 833 ps (synthesis at 833 ps; release 1.5's tree stage); slack clocks electrical PASS at 833 ps,32.4 (tree stage),0.0,12.1 (flow FF),not read,not run,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
g3,6a49f75bcc86,final GDS (nested gates merged; gates copied for 16 registers); 1534 hold cells,34.2 (flow),0.0,12.1 (flow),not read,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
g6,6a49f75bcc86,final GDS (g3 with macro branches on the half trunks); rev B at 833 ps every check PASS but the record (no row yet); 100.76 mW; rev A's run stopped for memory,39.2 (flow),0.0,12.1 (flow),not read,0 (rev B),372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
p2,6a49f75bcc86,final GDS (gates copied for 24 registers); 99.94 mW at 1.2 GHz,22.6 (flow),0.0,12.1 (flow),not read,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
p1,6a49f75bcc86,final GDS (gates copied for 32 registers); --record runs of 0f1c6d4 PASS at both grades; 99.37 and 94.35 mW,28.7,0.0,8.7,not read,0,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
p3,6a49f75bcc86,final GDS (groups of 128 with subtrees); --record runs of b44778e PASS on all four; equiv-revb INCONCLUSIVE,29.0,0.0,9.0,not read,0,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
s2,6a49f75bcc86,final GDS (slot ready gates copied to 8 pins); rev B slot +23.0 ps in the flow; not taken,14.9 (flow),0.0,12.1 (flow),not read,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
mo,6a49f75bcc86,9_cts (nested gates merged alone); equiv on the tree stage's netlist INCONCLUSIVE,not timed,not timed,not timed,not run,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
nm,6a49f75bcc86,9_cts (gates copied alone); equiv on the tree stage's netlist undecided after 660 s,not timed,not timed,not timed,not run,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
ctl,6a49f75bcc86,9_cts (release 1.5's tree stage); equiv on the tree stage's netlist EQUIVALENT,not timed,not timed,not timed,not run,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
record-20,6a49f75bcc86,SIGNOFF PASS on all four configurations with --record (layouts of da7a9e2; runs/signoff.csv),30.4 (1.2 GHz) / 64.6 (1.1 GHz),0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-18,6a49f75bcc86,SIGNOFF PASS (29 checks; 1.1 GHz); make signoff of make release from a clean checkout of bfd3e3f,64.6,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-g12-1,6a49f75bcc86,SIGNOFF PASS (29 checks; 1.2 GHz); same release run,30.4,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-revb-15,6a49f75bcc86,SIGNOFF PASS (rev B; 30 checks; 1.1 GHz); same release run,53.2,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-g12-revb-1,6a49f75bcc86,SIGNOFF PASS (rev B; 30 checks; 1.2 GHz); same release run,19.0,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-10,6a49f75bcc86,SIGNOFF PASS (release bars; 1.1 GHz); same release run,64.6,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-g12-1,6a49f75bcc86,SIGNOFF PASS (release bars; 1.2 GHz); same release run,30.4,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-revb-10,6a49f75bcc86,SIGNOFF PASS (rev B; release bars; 1.1 GHz); run again in the release checkout after the disk filled,53.2,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-g12-revb-1,6a49f75bcc86,SIGNOFF PASS (rev B; release bars; 1.2 GHz); run again in the release checkout after the disk filled,19.0,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
drc-seeds-10,6a49f75bcc86,DRC seeds 5 and 6 on both revisions all PASS; run again in the release checkout after the disk filled,not timed,not timed,not timed,not run,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-19,6a49f75bcc86,SIGNOFF PASS (29 checks; 1.1 GHz); make signoff of make release from a clean checkout of f031ee3 (exit code 0),64.6,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-g12-2,6a49f75bcc86,SIGNOFF PASS (29 checks; 1.2 GHz); same release run,30.4,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-revb-16,6a49f75bcc86,SIGNOFF PASS (rev B; 30 checks; 1.1 GHz); same release run,53.2,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
signoff-g12-revb-2,6a49f75bcc86,SIGNOFF PASS (rev B; 30 checks; 1.2 GHz); same release run,19.0,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-11,6a49f75bcc86,SIGNOFF PASS (release bars; 1.1 GHz); same release run,64.6,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-g12-2,6a49f75bcc86,SIGNOFF PASS (release bars; 1.2 GHz); same release run,30.4,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-revb-11,6a49f75bcc86,SIGNOFF PASS (rev B; release bars; 1.1 GHz); same release run,53.2,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
release-g12-revb-2,6a49f75bcc86,SIGNOFF PASS (rev B; release bars; 1.2 GHz); same release run,19.0,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
drc-seeds-11,6a49f75bcc86,DRC seeds 5 and 6 on both revisions all PASS; same release run,not timed,not timed,not timed,not run,0,372.60 x 74.52,44.6,51.9,58422,release_2_0.rst
p3-eq,6a49f75bcc86,9_cts (trial p3's tree stage built again on the release's placed netlist; 1336 tree buffers); equiv of the tree stage's netlist INCONCLUSIVE or without verdict in six job variants (tools/README.rst),not timed,not timed,not timed,not run,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_0.rst
sf1,330e1e6dd8c6,SIGNOFF FAIL nechako_g12 on constrained (false paths through scan_en left its paths between the clocks without a bound) and record; every other check PASS (layout of 40c0e0c),37.8,0.0,10.8,1 track at global route,0,372.60 x 74.52,44.6,not counted,not counted,release_2_1.rst
su1,330e1e6dd8c6,sign-off of nechako_g12 with --only constrained/sdc/exceptions/crossings/slack: constrained PASS; slack FAIL on hold in shift from pclk to clk (84 ends at SS; -135.0 ps) with the clocks synchronous in shift (layout of 40c0e0c),37.8,0.0,-135.0,1 track at global route,0,372.60 x 74.52,44.6,not counted,not counted,release_2_1.rst
su1-repair,330e1e6dd8c6,13_fill (12_shift repaired the 103 shift hold ends with 233 hold buffers; functional setup then missed at u_regs.u_core.base[18]),-39.9,-111.6,19.8,1 track at global route,not run,372.60 x 74.52,44.6,not counted,not counted,release_2_1.rst
rec-a,330e1e6dd8c6,SIGNOFF PASS nechako with --record (layout of da27d8f; runs/signoff.csv),49.2,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
rec-g12,330e1e6dd8c6,SIGNOFF PASS nechako_g12 with --record (layout of da27d8f; runs/signoff.csv),11.2,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
rec-revb,330e1e6dd8c6,SIGNOFF PASS nechako_revb with --record (rev B ECO on da27d8f's rev A; runs/signoff.csv),49.7,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
rec-g12-revb,330e1e6dd8c6,SIGNOFF PASS nechako_g12_revb with --record (rev B ECO on da27d8f's rev A; runs/signoff.csv),11.7,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
signoff-20,330e1e6dd8c6,SIGNOFF PASS (29 checks; 1.1 GHz); make signoff of make release from a clean checkout of b64332e (exit code 0; DEFs byte-identical to rec-a and rec-revb),49.2,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
signoff-g12-3,330e1e6dd8c6,SIGNOFF PASS (29 checks; 1.2 GHz); same release run,11.2,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
signoff-revb-17,330e1e6dd8c6,SIGNOFF PASS (rev B; 30 checks; 1.1 GHz); same release run,49.7,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
signoff-g12-revb-3,330e1e6dd8c6,SIGNOFF PASS (rev B; 30 checks; 1.2 GHz); same release run,11.7,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
release-12,330e1e6dd8c6,SIGNOFF PASS (release bars; 1.1 GHz); same release run,49.2,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
release-g12-3,330e1e6dd8c6,SIGNOFF PASS (release bars; 1.2 GHz); same release run,11.2,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
release-revb-12,330e1e6dd8c6,SIGNOFF PASS (rev B; release bars; 1.1 GHz); same release run,49.7,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
release-g12-revb-3,330e1e6dd8c6,SIGNOFF PASS (rev B; release bars; 1.2 GHz); same release run,11.7,0.0,10.4,1 track at global route,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
drc-seeds-12,330e1e6dd8c6,DRC seeds 5 and 6 on both revisions all PASS; same release run,not timed,not timed,not timed,not run,0,372.60 x 74.52,44.6,52.2,58493,release_2_1.rst
