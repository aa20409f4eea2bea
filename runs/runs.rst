Runs
====

Each row is one run of the flow at one level. Timing is at placement with ideal clocks, 5% OCV, the
specification's uncertainty, scan flops and clock gates in, and the SRAMs' typical-only views with a
10% derate, so every figure is an estimate until the clock tree and extraction. The route run is
timed with the propagated tree on global route parasitics. The first-pass rows give the sign-off
command's figures on extracted parasitics in the ``func`` mode. Commits are those of the RTL and
scripts that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS SS / FF (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells placed
     - Area
   * - trial 1
     - RTL as of 122d11f
     - ``wsb_slice``
     - placement
     - +105.0 / +259.6
     - 0
     - +5.9 / -2.4
     - not routed
     - not routed
     - 24,930 synthesized
     - 88.56 x 99.36 um, 61%
   * - trial 1
     - RTL as of 122d11f
     - ``wagga_sb``
     - placement
     - -48.9 / +261.8
     - -208.4
     - +9.5 / -14.1
     - not routed
     - not routed
     - 64,911
     - L in 447.12 x 237.6 um, 53.6%
   * - trial 2
     - 97ba637
     - ``wsb_slice``
     - placement
     - +105.4 / +271.1
     - 0
     - +5.9 / -12.1
     - not routed
     - not routed
     - 23,073
     - 88.56 x 99.36 um, 58%
   * - trial 2
     - c79ae50
     - ``wagga_sb``
     - placement
     - +0.9 / +275.7
     - 0
     - +9.6 / -14.4
     - not routed
     - not routed
     - 48,623
     - L in 447.12 x 237.6 um, 50.5%
   * - route 1
     - c79ae50 with the tree and routing scripts
     - ``wsb_slice``
     - global route, repaired
     - +2.5 / +185.2
     - 0
     - +18.9 / +5.4
     - 0
     - not reached
     - 28,583
     - 88.56 x 99.36 um, 66%

   * - first pass
     - 7b28bb6 (routing), 22107a2 (final)
     - ``wsb_slice``
     - GDS, sign-off
     - -52.4 / +173.6 (sign-off, extracted)
     - -137.1
     - +23.8 / +5.2 (sign-off)
     - 0
     - 0 (router and DRC)
     - 29,310 placed, 5,848 registers
     - 88.56 x 99.36 um, 67.6%

   * - first pass
     - 002dcb7
     - ``wagga_sb``
     - clock tree, stopped in hold repair (RSZ-0060)
     - -2.0 / +250.4 at placement; -131.7 / +200.1 after the tree
     - -17.5 at placement
     - +9.5 / -18.5 at placement; -40.3 at SS after 13,198 hold buffers
     - not routed (75 on a development copy at iteration 10)
     - not routed
     - 49,147 placed
     - L in 429.8 x 224.91 um, 57.4% with the routed slices' area

   * - second build
     - b57682c (flow), b09a3b2 (bench)
     - ``wsb_slice``
     - GDS, sign-off (SIGNOFF OPEN, static drop)
     - +7.2 / +186.7 (sign-off, extracted)
     - 0
     - +21.1 / +6.2 (sign-off)
     - 0
     - 0 (router and DRC)
     - 29,254 placed, 5,848 registers
     - 88.56 x 99.36 um, 67.5%

   * - second build
     - bf818f5 (tree), b3ed28c (routing)
     - ``wagga_sb``
     - detailed route, stopped in its second iteration
     - -98.3 / +180.9 after the tree; -436.8 / +23.9 at global route, repaired
     - -46,715.6 after the tree; -354,803.2 at global route
     - +9.5 / +7.6 after the tree (6,688 hold buffers); -18.3 / -21.1 at global route
     - 0 after 17 iterations
     - 50,251 router violations after the first iteration
     - 63,227 legalized at global route
     - L in 429.8 x 224.91 um, 60% (design area over the core, after the tree)

   * - first pass, third routing run
     - 21b4c5e (tree), 2642b8e to 94d5f0b (routing)
     - ``wagga_sb``
     - GDS with the slices, sign-off (SIGNOFF OPEN once the misses were listed); detailed route
       after its first iteration
     - -319 / +175.3 (sign-off, extracted; -108.9 / +194.3 at global route)
     - -303,695.0 (flow, extracted)
     - -26.5 at FF (flow, extracted); sign-off -8.7 at TT, -24.2 at FF
     - 0 after 17 iterations
     - 52,283 router violations after the first iteration; 7,034 DRC markers
     - 60,338 without fill and taps
     - L in 429.8 x 224.91 um, 60.1% with the slices by their contents

   * - second pass (clean checkout)
     - 12d4964 (grid c65a78a)
     - ``wsb_slice``
     - GDS, views, sign-off (SIGNOFF OPEN: ir, slack)
     - +0.4 / +218.1 (sign-off, third build)
     - 0
     - +21.9 / -0.43 (sign-off)
     - 0
     - 0 router violations, 0 DRC markers
     - 29,212 (sign-off's count)
     - 88.56 x 99.36 um, 67.5%

   * - second pass (clean checkout)
     - 12d4964 (grid b74f6ed)
     - ``wagga_sb``
     - GDS with the slices, sign-off (SIGNOFF FAIL: gatesim, record); detailed route after its first
       iteration
     - -575.5 / -62.1 (sign-off, extracted; -57.9 / +216.0 at global route)
     - -229,596.1 (flow, extracted)
     - sign-off -39.7 at SS, -44.5 at FF
     - 0 after 15 iterations
     - 56,378 router violations after the first iteration; 7,796 DRC markers
     - 58,545 placed (sign-off's count)
     - L in 429.8 x 224.91 um, 59.8% with the slices by their contents

   * - slice closure
     - 311b839
     - ``wsb_slice``
     - repaired global route; detailed route unfinished when recorded
     - -1.0 / +184.2 (global route parasitics)
     - -1.0
     - +32.4 / +15.5
     - 0, and none after repair
     - 3,813 router violations after the third iteration
     - 31,262 (the legalizer's count after repair)
     - 88.56 x 99.36 um, 68%

   * - third pass, slice build 1
     - 5a408fa
     - ``wsb_slice``
     - GDS; sign-off stopped after 548 s
     - -12.5 / +204.3 (routing stage, extracted); sign-off -12.47 at SS
     - -94.7
     - +41.0 / +12.4
     - none reported
     - 0 router violations after 9 iterations
     - not counted
     - 88.56 x 99.36 um

   * - third pass, slice build 2
     - 4e241de
     - ``wsb_slice``
     - GDS, sign-off (SIGNOFF FAIL: ir row to remove, electrical, record; open: slack)
     - -5.3 / +208.4 (routing stage, extracted); sign-off -5.34 at SS
     - -12.4
     - +39.8 / +12.4
     - none reported
     - 0 router violations; DRC pass
     - cell area 4,823.2 um2 (sign-off)
     - 88.56 x 99.36 um

   * - third pass, top trials t1 to t6
     - 136e6ab to 3432ff4 (second-pass netlist)
     - ``wagga_sb``
     - placement and global route (t5, t6 after the tree)
     - -132.5 to -188.9 at global route (ideal clocks); see ``closure.rst``
     - -52.7 to -135.0 ns
     - not repaired
     - 0 to 38 edges (no tree); 26 to 111 after 15 iterations (tree)
     - not routed
     - about 49,000 placed
     - L in 429.8 x 224.91 um

   * - third pass, top t8
     - 4e241de and route_setup of this pass (third-pass netlist, slice tree-stage views)
     - ``wagga_sb``
     - global route; stopped in the repair that follows it
     - -135.8 / +232.3 at global route
     - -21,468.9
     - -59.1 / -67.5 before repair
     - 8 edges after 30 iterations
     - not detail-routed
     - 58.5% of all levels at placement
     - L in 429.8 x 224.91 um

   * - fourth pass, slice ECO 1
     - 7ab5126 to c8f077e (ECO stage)
     - ``wsb_slice``
     - ECO on the third pass's routed slice (one tie cell, 77 SLVT swaps), every signal net routed
       again from its guides; sign-off (SIGNOFF FAIL: the new tie net open)
     - +6.5 / +207.5 (ECO stage, extracted); sign-off +6.5 at SS
     - 0
     - +28.2 / +12.6 (ECO stage); sign-off +11.9
     - none reported
     - 0 router violations after 8 iterations; DRC pass; one net open (routing, LVS, parasitics)
     - cell area 4,823.3 um2 (sign-off)
     - 88.56 x 99.36 um
   * - fourth pass, slice ECO 2
     - 5e11221 (ECO stage with guides for new nets)
     - ``wsb_slice``
     - ECO as above, then ``make slice-final``; sign-off SIGNOFF PASS, 28 checks passed
     - +9.0 / +207.4 (ECO stage, extracted); sign-off +9.0 at SS
     - 0
     - +25.0 / +12.5 (ECO stage); sign-off +12.0
     - none reported
     - 0 router violations after 8 iterations; DRC and LVS pass
     - cell area 4,823.3 um2 (sign-off)
     - 88.56 x 99.36 um
   * - fourth pass, top s8
     - ac4f9ff (third-pass RTL)
     - ``wagga_sb``
     - global route and ``repair_design``; stopped in hold repair to make room for g1
     - +1.4 at placement; -92.5 after the tree; -161.9 / +224.7 at global route
     - -26,517.6 at global route
     - +10.2 / -2.5 after the tree; -41.5 / -65.9 at global route before repair
     - 7 edges after 30 iterations
     - not detail-routed
     - 60% (design area over the core, after the tree)
     - L in 429.8 x 224.91 um
   * - fourth pass, top g1
     - 237edbc (read check), 4 threads to the tree, 10 for routing
     - ``wagga_sb``
     - global route, ``repair_design`` (17 min) and hold repair (about an hour, -25.5 ps left); stopped
       with EST-0005 before detailed route
     - +54.0 at placement; -25.4 after the tree; -179.8 / +211.5 at global route
     - -182.0 after the tree; -21,757.4 at global route
     - +14.2 / +7.9 after the tree; -81.4 / -106.4 at global route before repair
     - 19 edges after 30 iterations
     - not detail-routed
     - not counted
     - L in 429.8 x 224.91 um
   * - fourth pass, top g4
     - 237edbc, routing stage without its repair at global route, 10 threads
     - ``wagga_sb``
     - detailed route, 12 iterations in 82 minutes; killed by the kernel for memory (32 GB) beside the
       slice ECO and CI
     - -179.8 / +211.5 at global route (not repaired)
     - -21,757.4 at global route
     - -81.4 / -106.4 at global route (not repaired)
     - 19 edges after 30 iterations
     - 39,555 after the first iteration, 960 after the twelfth, nearly all M6 and V6 over the slices'
       north edges (S2, S3) and south edges (S0, S1)
     - not counted
     - L in 429.8 x 224.91 um
   * - fourth pass, top g7
     - 237edbc, g4 with M6 derated by 0.15 at global route, 10 threads
     - ``wagga_sb``
     - global route (over an hour); stopped in the first detailed-route iteration
     - -371.8 at global route (not repaired)
     - -96,940.5 at global route
     - -255.9 at SS at global route (not repaired)
     - 3,136 edges after 30 iterations (2,197 on M6)
     - not counted
     - not counted
     - L in 429.8 x 224.91 um
   * - fifth pass, top s9
     - 2233c5a, make top-route, top-eco and top-final in the working build, 10 threads, then signoff run
     - ``wagga_sb``
     - final, sign-off run
     - -22.3 / +225.4 at global route before repair; -221.8 / +237.2 after it; extracted -299.2 /
       +220.2 after the route and -133.9 / +220.2 after the ECO (sign-off: -133.9 at SS)
     - -136.0 before repair; -32,330.2 after the route; -7,739.0 after the ECO
     - -36.1 / -45.7 before repair; -36.0 / -54.3 after the ECO (sign-off: -36.0 / -51.8)
     - none after 30 iterations; 2 edges after the incremental route of repair
     - 0 after 17 iterations (42,431 after the first); sign-off routing and LVS passed
     - 61,725 standard cells
     - L in 429.8 x 224.91 um
   * - fifth pass, trial a1
     - g1's tree-stage database (237edbc), committed routing settings, 2 threads
     - ``wagga_sb``
     - global route (clock arrivals read before and after)
     - -179.8 / +211.5 at global route
     - -21,757.4 at global route
     - -81.4 / -106.4 at global route
     - 19 edges after 30 iterations
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - fifth pass, trials c0 and c1
     - s9's tree-stage database, clock nets on M2 to M7 (c0) and on M4 to M7 (c1), 2 threads
     - ``wagga_sb``
     - global route (clock arrivals read before and after)
     - c0 -22.3 / +225.4, c1 -34.9 / +224.8 at global route
     - c0 -136.0, c1 -452.7
     - c0 -36.1 / -45.7, c1 -36.4 / -46.0
     - none after 30 iterations in both
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - fifth pass, trial p1
     - s9's floorplan, registers of channel ports 2 and 3's issue queues fixed in the hub and the band
       through global placement, 4 threads
     - ``wagga_sb``
     - clock tree; stopped in global route
     - +47.3 / +270.1 at placement; -79.1 / +226.7 after the tree
     - -3,518.5 after the tree
     - -59.3 / -67.9 after the tree (s9: +11.6 / +6.0)
     - not reached
     - not routed
     - 50,993 at placement
     - L in 429.8 x 224.91 um
   * - fifth pass, trial b1
     - s9's tree-stage database, clock nets on M4 to M7 and the routing stage's repair, 2 threads
     - ``wagga_sb``
     - global route and repair
     - -34.9 / +224.8 before repair; -468.6 / +43.4 after it
     - -452.7 before repair; -72,876.7 after it
     - -36.4 / -46.0 before repair; -140.9 / -156.7 after it (1,134 hold buffers)
     - none after 30 iterations; overflow left after the incremental route
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - fifth pass, trial t1
     - s9's repaired database (global_route.odb), a fresh global route of all nets, 2 threads
     - ``wagga_sb``
     - global route
     - -203.6 / +222.1 at global route
     - -32,448.7
     - -82.4 / -106.5
     - 5 edges after 30 iterations
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - sixth pass, release build r1, slice
     - 97ae3fc, clean clone, empty build folder, make slice-final, 6 threads, then signoff run
     - ``wsb_slice``
     - final, sign-off run (SIGNOFF PASS)
     - extracted -41.5 / +180.7 after the route, +5.2 / +203.1 after the ECO (sign-off: +0.8 / +198.9)
     - -171.6 after the route, 0 after the ECO
     - +34.8 / +12.3 after the route, +30.0 / +10.8 after the ECO (sign-off: +30.0 / +13.1)
     - not reported
     - 0 router violations; sign-off DRC passed on 36 of 90 windows
     - 32,052 placed
     - 88.56 x 99.36 um
   * - sixth pass, trial x1
     - 97ae3fc scripts with the M7 straps of 8606d9c, the fifth pass's slice views, 4 threads
     - ``wagga_sb``
     - clock tree (global route stopped)
     - -99.2 / +230.8 at placement; -173.2 / +173.7 after the tree (hold-only repair)
     - -487.0 at placement; -5,111.3 after the tree
     - -16.6 / -31.1 after the tree
     - not reached
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - sixth pass, trial x2
     - as x1, with a placement blockage of 40% density over the band above S2 and S3 (hard, then soft)
     - ``wagga_sb``
     - placement failed twice (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - sixth pass, trial x3
     - x1's tree before repair, repair with setup first, 4 threads
     - ``wagga_sb``
     - clock tree (global route stopped for the release build)
     - -170.8 before repair, +5.7 after setup repair, +5.9 / +214.6 after hold repair
     - 0 after repair
     - +13.1 / +2.3 after repair
     - not reached
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - sixth pass, trials e1 and e2
     - s9's ECO database and extraction, the repair stage (``flow/wagga_sb/repair.tcl``), 4 threads
     - ``wagga_sb``
     - repair, then detailed route of the changed nets (stopped, e1 by DRT-1231, e2 at 50% of the first iteration)
     - -133.9 / +220.2 before repair; +0.8 / +232.5 after it, changed nets without wires
     - -7,739.0 before repair; 0 after it
     - -36.0 / -54.3 before repair; +18.3 / +5.0 after it
     - not reported
     - 19,778 at 50% of the first iteration (e2)
     - 1,119 new or resized cells
     - L in 429.8 x 224.91 um
   * - sixth pass, trial dr1
     - e2's database before its detailed route, 5 threads
     - ``wagga_sb``
     - detailed route of the repair stage, first two iterations (stopped in the second)
     - not timed
     - not timed
     - not timed
     - not reported
     - 22,892 after the first iteration, 12,952 at 50% of the second
     - 1,119 new or resized cells
     - L in 429.8 x 224.91 um
   * - sixth pass, trial sc
     - r1's slice placement, the slice's tree stage as committed and with the chains ordered by clock branch, 4 threads
     - ``wsb_slice``
     - clock tree
     - +19.7 / +208.3 as committed, +21.9 / +174.8 ordered
     - 0
     - +25.0 / +8.9 as committed, +21.6 / +9.6 ordered
     - not reached
     - not routed
     - hold cells 4,087 (8.99% of cell area) as committed, 1,412 (3.29%) ordered
     - 88.56 x 99.36 um
   * - sixth pass, trial ck
     - r1's top placement, the tree with sink clusters of at most 30 um and 10 sinks, 4 threads
     - ``wagga_sb``
     - clock tree before repair
     - -25.3 / +212.5 (r1: -40.0 / +213.0)
     - -481.5 (r1: -151.5)
     - -102.5 / -87.3 (r1: -79.8 / -77.2)
     - not reached
     - not routed
     - 104 clock nets with registers spanning over 60 um, 1,020 register clock pins on them (r1: 104, 1,020)
     - L in 429.8 x 224.91 um
   * - sixth pass, release build r1, top
     - 8648196 (slice from 97ae3fc, the same inputs), make signoff, 10 threads, in the same build folder
     - ``wagga_sb``
     - repair stage's route, ended in the seventh pass: 1 router violation after 20 iterations (1 h 49 min), setup -257.1 at SS and hold +9.8 / -39.0 on its extraction, not used
     - +7.8 at placement; +0.2 / +234.9 after the tree; -416.6 / +115.6 at global route before repair; -100.1 / +222.2 after it; extracted -193.7 / +208.1 after the route, -154.1 / +218.4 after the ECO; -49.6 at SS after the repair stage's repair, before its route
     - -44,063.4 before repair; -6,728.6 after it; -16,170.6 after the route; -6,532.3 after the ECO; -771.7 after the repair stage's repair
     - +8.9 / -9.3 after the tree; -49.7 / -74.2 before repair; +13.6 / -41.5 after it; -2.1 / -52.5 after the route; -7.3 / -58.0 after the ECO; +12.1 at SS after the repair stage's repair
     - 1 edge after 30 iterations; 6 edges after the incremental route of repair
     - 0 after 13 iterations in 1 h 26 min 53 s (42,758 after the first)
     - not counted
     - L in 429.8 x 224.91 um
   * - seventh pass, release build r1, final and sign-off
     - 560d7b0 (the top's stages up to the ECO stage from 8648196, the slice from 97ae3fc), make signoff, 10 threads, in the same build folder
     - ``wagga_sb``
     - sign-off run, own checks and hand-off (3,491 s)
     - -154.1 / +193.4 (sign-off); flat -564.0 / -104.6
     - -6,531.0 (sign-off)
     - -7.3 / -56.2 (sign-off and flat)
     - as above
     - 0 router violations; 296 markers of M4.W.3
     - 60,935 top cells, 10,486.3 um2; 189,143 over all levels
     - L in 429.8 x 224.91 um
   * - seventh pass, trial gap
     - r1's global-route, tree-stage and routed databases, estimates written as SPEF and compared net by net
     - both
     - analysis
     - top at global route -100.1 with the platform's layer values, -177.1 with capacitance times 1.16, -202.3 with a fitted factor by layer; extracted -193.7
     - -6,728.6, -22,557.8, -26,177.7; extracted -16,170.6
     - -41.5, -56.9, -69.4 (worst corner); extracted -52.5 at FF
     - not rerouted
     - not routed
     - nets over 10 fF: extraction 1.14 to 1.18 times the estimate's capacitance at the top, 0.99 to 1.03 in the slice
     - as r1
   * - seventh pass, trial tap
     - r1's top placement, each unit's sinks on the top tap nearest the unit's centre, 4 threads
     - ``wagga_sb``
     - clock tree before repair
     - -59.2 / +192.1 (r1: -40.0 / +213.0)
     - -1,508.6 (r1: -151.5)
     - -107.2 / -90.8 (r1: -79.8 / -77.2)
     - not reached
     - not routed
     - 408 sinks away from their nearest tap; 170 clock nets over 60 um (r1: 162)
     - L in 429.8 x 224.91 um
   * - seventh pass, trial bd
     - r1's top placement, the tree's branches buffered at most 40 um apart, 4 threads
     - ``wagga_sb``
     - clock tree before repair
     - -38.2 / +216.8
     - -150.8
     - -81.4 / -77.5
     - not reached
     - not routed
     - 195 clock nets over 60 um (r1: 162), the same longest nets
     - L in 429.8 x 224.91 um
   * - seventh pass, trial split
     - r1's top placement, each clock load over 40 um from its driver moved to a new BUFx12 for each 30 um group, 4 threads
     - ``wagga_sb``
     - clock tree before repair
     - -43.5 / +204.6
     - -279.0
     - -76.6 / -62.8
     - not reached
     - not routed
     - 255 buffers on 226 nets; clock nets over 60 um with registers 13 with 117 register pins (r1: 104 with 1,020)
     - L in 429.8 x 224.91 um
   * - seventh pass, trial cal
     - r1's tree-stage database, the routing stage with every layer's capacitance times 1.16 (b1c6499), 10 threads
     - ``wagga_sb``
     - detailed route, killed by the out-of-memory killer in its first iteration
     - -276.5 / +184.6 at global route before repair; -290.0 / +181.2 after repair
     - -41,379.1 before repair; -38,044.1 after it
     - -44.4 / -77.9 before repair; -71.1 / -114.8 after it
     - 4 edges after the incremental route of repair
     - 28,116 at 90% of the first iteration
     - 885 buffers and 416 resized by repair_design, 226 by setup repair, 107 hold buffers
     - L in 429.8 x 224.91 um
   * - seventh pass, trial next
     - the top from synthesis on r1's slice with the views' transition limit (4450f0d), legalization within 1500 sites (e17db6f) and the calibrated global route, 8 threads
     - ``wagga_sb``
     - repair at global route, stopped by hand after 1 h 45 min in repair_design
     - +59.0 / +252.2 at placement; +1.9 / +228.2 after the tree; -523.5 / +43.4 at global route before repair
     - -86,396.4 at global route
     - +14.1 / +8.1 after the tree; -218.2 / -222.8 at global route
     - not reached
     - not routed
     - slice input pins over 320 ps on the placement: 0 of 2,200 (r1: 1,350, worst 836.8 ps)
     - L in 429.8 x 224.91 um
   * - seventh pass, trial chain
     - the slice from synthesis with its chains ordered by clock branch (431bb95), HB cells after repair_design (ba6550d) and the GRT-0228 fallback (c60be5b), 4 threads
     - ``wsb_slice``
     - sign-off run: every check passed but record (wire length 188,179 um against the recorded 180,260 um); setup +3.1 ps at SS, hold +31.9 / +12.6 ps, clock skew 35.1 ps
     - -0.7 / +265.2 at placement; +21.9 / +174.8 after the tree; -13.1 / +170.9 after repair at global route; extracted -27.7 / +187.3 after the route, +6.1 / +203.0 after the ECO
     - -24.8 after repair at global route; -151.5 after the route; 0 after the ECO
     - +21.6 / +9.6 after the tree; +39.6 / +11.7 after repair at global route; +31.9 / +10.0 after the ECO
     - not reported
     - 0 router violations
     - hold cells 1,412 (3.29%) after the tree, 5,793 (12.25%) after repair at global route
     - 88.56 x 99.36 um
   * - eighth pass, long paths
     - trial next's placement (0941358), ``make top-long-paths`` at 2 threads
     - ``wagga_sb``
     - analysis
     - +59.0 / not timed (placement, ideal clocks)
     - not read
     - not read
     - not routed
     - not routed
     - 1,924 of 35,450 endpoints with at least 250 um of wire on their worst path, longest 627 um
     - L in 429.8 x 224.91 um
   * - eighth pass, trials base, ctap and ccal
     - trial next's placement; base: its tree; ctap: channel taps (97fbc3f); ccal: ctap and the
       calibrated clock wire (26ed663); tree at 4 threads, global route without repair at 3
     - ``wagga_sb``
     - global route, no repair
     - base -368.1 / +147.3; ctap -310.2 / +204.1; ccal -273.1 / +190.0 (tree before repair: -12.2,
       -10.6, -22.7)
     - -39,137; -42,864; -42,688
     - base -184.6 / -170.6; ctap -149.8 / -126.2; ccal -140.7 / -140.1
     - not read
     - not routed
     - top register arrivals, 1st to 99th percentile: 148.1, 193.6 and 106.3 ps wide
     - L in 429.8 x 224.91 um
   * - eighth pass, trials hb1 and hb12
     - release build r2's slice tree stage (378ac9d), routing stage to global route with HB1xp67, or
       HB1xp67 and HB2xp67, freed for hold repair, 2 threads
     - ``wsb_slice``
     - repair at global route
     - hb1 -3.7 / +148.8; hb12 0.0 / +147.2 (HB4xp67: -13.1 / +170.9)
     - hb1 -35.2; hb12 0
     - hb1 +41.8 / +13.3; hb12 +38.6 / +3.3 (HB4xp67: +39.6 / +11.7)
     - full global route after GRT-0228 in both
     - not routed
     - hold cells 8.65% and 9.88% of cell area (HB4xp67: 12.24%)
     - 88.56 x 99.36 um
   * - eighth pass, release build r2, first slice tree
     - e16cfdd, clean clone, make slice-final, 8 threads (the slice up to its tree stage built at
       378ac9d with 6 threads)
     - ``wsb_slice``
     - global route, stopped on overflow
     - +21.7 / +175.6 after the tree
     - 0 after the tree
     - +21.6 / +9.0 after the tree
     - 86 edges on M2, M4 and M5 after 30 iterations
     - not routed
     - 2,818 HB1xp67 after the tree (1,407 HB4xp67 at 378ac9d)
     - 88.56 x 99.36 um
   * - eighth pass, trials reg23 and reg0123
     - trial next's floorplan with the queue control of channel ports 2 and 3, or of all four, fixed in
       the hub, then placement, ccal's tree and global route without repair, 4 threads
     - ``wagga_sb``
     - global route, no repair
     - reg23 -379.0 / +175.0; reg0123 -249.7 / +221.5 (placement +11.6 and +41.0)
     - -34,889; -16,090
     - reg23 -174.3 / -170.9; reg0123 -115.7 / -100.6
     - not read
     - not routed
     - top register arrivals 457.6 to 696.4 and 460.2 to 631.3 ps
     - L in 429.8 x 224.91 um
   * - eighth pass, trial gsplit
     - reg0123's placement, clock gates split into groups of at most 50 um (ee33366), tree at 4
       threads, global route without repair at 4
     - ``wagga_sb``
     - global route, no repair
     - -73.1 / +193.5 (tree before repair -12.4)
     - -2,251
     - -70.7 / -54.7
     - not read
     - not routed
     - 69 gates split, 200 copies; top register arrivals 463.4 to 549.2 ps
     - L in 429.8 x 224.91 um
   * - eighth pass, release build r2, slice
     - clean clone, make slice-final slice-abstract, 8 threads: placement and tree at 378ac9d, the
       tree again and the rest at 6bfbe69 (139 min); then signoff run
     - ``wsb_slice``
     - sign-off run: every check but ir and record passed; record renewed
     - +17.1 / +190.7 (sign-off)
     - 0 (sign-off)
     - +41.7 / +15.4 (sign-off)
     - full global route after GRT-0228
     - 0 router violations after 12 iterations
     - 31,779 placed; hold cells 5,819 (8.65% of cell area); static drop 0.535%
     - 88.56 x 99.36 um
   * - eighth pass, trial top8b
     - main's flow at ee33366 from the floorplan on trial next's synthesis (release build r1's slice
       views), 6 threads
     - ``wagga_sb``
     - repair at global route, stopped by hand in ``repair_design`` after 40 minutes without a
       progress row
     - +24.7 at placement; +7.2 / +246.2 after the tree; -515.9 / +151.4 at global route before repair
     - -75,594 at global route
     - +9.4 / +7.3 after the tree; -7.0 / -36.7 at global route
     - not read
     - not routed
     - 64 clock gates split, 176 copies
     - L in 429.8 x 224.91 um
   * - eighth pass, release build r2, top to global route
     - 5585927 in the same folder as its slice, make top-cts (22 min), then make top-route, ended in
       its repair at global route when the session stopped, 8 threads
     - ``wagga_sb``
     - repair at global route, not finished
     - +22.2 / +265.9 at placement; +4.8 / +233.3 after the tree; -455.5 / -13.5 at global route
       before repair
     - 0 after the tree; -116,896 at global route
     - +8.2 / +1.8 after the tree; -286.6 / -310.7 at global route (``u_registers.hrdata[12]``
       clocked at 914.8 ps)
     - not routed
     - not routed
     - 68 clock gates split, 175 copies; registers 495.4 to 576.0 ps on the tree stage's estimate;
       ``top-check`` utilization 58.8%
     - L in 429.8 x 224.91 um
   * - ninth pass, release build r2, top routing stage at 5585927
     - the routing stage of the eighth pass's r2 top run again from its tree stage (make top-final),
       8 threads, stopped by hand during ``repair_timing`` at global route
     - ``wagga_sb``
     - repair at global route: ``repair_design`` done (763 slew violations, 1,468 buffers in 760
       nets), ``repair_timing`` at 2,600 iterations (WNS -107.5 ps) when stopped
     - -455.5 / -13.5 at global route before repair
     - -116,896 at global route
     - -286.6 / -310.7 at global route
     - 14 gcell edges after 30 iterations
     - not routed
     - as in the eighth pass
     - L in 429.8 x 224.91 um
   * - ninth pass, trial r2gr
     - global route of r2's tree-stage database with the routing stage's settings, timed without
       repair, 2 threads (24 min); clock arrivals traced by tap
     - ``wagga_sb``
     - global route
     - -455.5 / -13.5
     - -116,896
     - -286.6 / -310.7
     - 14 gcell edges
     - not routed
     - registers 456.2 to 915.1 ps at SS; top tap 2's 2,279 at 535.6 to 915.1 ps
     - L in 429.8 x 224.91 um
   * - ninth pass, trial hub
     - r2's placement; tree stage with a hub tap fed from the east H-tree leaf and the repair on
       1.4 x signal wire capacitance (302e3fc and 399a1cb, earlier form), 6 threads; then the routing
       stage, stopped by hand in ``repair_design`` at global route after 44 minutes without a row
     - ``wagga_sb``
     - repair at global route, not finished
     - -4.8 / +123.9 after the tree (on the scaled estimate); -356.4 / +113.6 at global route
       before repair
     - -11.0 after the tree; -11,768 at global route
     - +18.5 / +2.2 after the tree; -19.7 / -69.7 at global route
     - 20 gcell edges, at the north-west corner of S2
     - not routed
     - 57,245 um2 of cells after the tree; registers 474.5 to 633.8 ps at global route
     - L in 429.8 x 224.91 um
   * - ninth pass, trial inc0
     - trial hub's global route, ``repair_design`` with no congestion iterations in the incremental
       updates, 2 threads
     - ``wagga_sb``
     - ``repair_design`` at global route (172 s)
     - -104.6 / +244.7 after it
     - -3,166 after it
     - -19.7 / -69.7 (not repaired)
     - not read
     - not routed
     - 1,274 buffers in 670 nets; slew violations 1,015 to 0
     - L in 429.8 x 224.91 um
   * - ninth pass, release build r3, slice
     - a clean clone of e194aa0 (three VIA45 at each register file crossing), slice synthesis copied
       from r2 (same input hash), floorplan to detailed route at 7 threads, stopped by hand at the
       26th detailed-route iteration
     - ``wsb_slice``
     - detailed route, not finished
     - +21.9 / +174.8 after the tree
     - 0 after the tree
     - +21.6 / +9.6 after the tree
     - not read
     - 117 router violations at the 26th iteration (111 on M4 at the extra pads)
     - 65% of the slice's area after the tree (5,457 um2)
     - 88.56 x 99.36 um
   * - ninth pass, release build r2, top at 1f79beb
     - r2's checkout at 1f79beb (hub tap, scaled repair at the tree stage, no congestion iterations in
       the incremental updates), make top-final from the tree stage, 12 threads
     - ``wagga_sb``
     - repair at global route done, then stopped by DPL-0036 (13 wire buffers over a slice)
     - -8.5 / +123.9 after the tree; -350.5 / +206.6 at global route before repair; +0.7 after
       setup repair at global route
     - -14.1 after the tree
     - +13.0 / +8.0 after the tree; -11.6 / -34.8 at global route; +10.0 at FF after hold repair
       (148 hold buffers)
     - not read
     - not routed
     - 57,302 um2 of cells after the tree; registers 503.1 to 577.3 ps on the tree stage's estimate;
       1,277 wire buffers at global route
     - L in 429.8 x 224.91 um
   * - ninth pass, release build r2, top at b1f6eaa
     - r2's checkout at b1f6eaa (legalization with the placement stage's reach after the repair at
       global route), make top-final from the routing stage, 14 threads, started 17:59
     - ``wagga_sb``
     - final (GDS), 20:42; detailed route 19:08 to 20:35 (17 iterations, peak 37.1 GB)
     - +0.7 after setup repair at global route; -126.5 / +202.4 after the route of the repaired nets;
       -99.1 / +186.4 routed (extraction); +8.5 / +202.0 after the ECO stage
     - -3,942 routed; 0 after the ECO stage
     - +10.0 at FF after hold repair; +16.5 / -11.4 after the route of the repaired nets; +7.7 / -12.6
       routed; +7.6 / -12.6 after the ECO stage
     - 20 gcell edges at global route
     - 0 router violations; the deck not run
     - registers 506.3 to 601.8 ps routed at SS (top only); slice clock pins 242.7 to 246.0 ps; 129
       electrical violations after the ECO stage
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r4, slice
     - a clean clone of fec0a3f (the slice's ``cmt_outstanding`` and freed hold entry), make
       slice-final, 8 threads, started 02:59; the routing stage and the rest again at 9e5e29c (clock
       nets at the default spacing), 08:25 to 09:40; then the sign-off run
     - ``wsb_slice``
     - sign-off run: SIGNOFF OPEN, every check but ir passed (``runs/excerpts/slice-signoff-r4.txt``)
     - +1.4 / +263.1 placed; +20.2 / +193.0 after the tree; +5.1 / +197.8 after the repair at global
       route (second run); -13.5 / +201.1 routed; +8.2 / +209.7 (sign-off)
     - 0 after the tree; -46.5 routed; 0 after the ECO stage
     - +27.2 / +8.0 after the tree; +37.9 / +14.7 after the repair at global route; +32.8 / +12.6
       (sign-off)
     - not read
     - first run: 1 router violation from the 16th to the 46th iteration (M2 spacing beside a
       double-spaced clock net); second run: 0 at the 20th; DRC and LVS pass
     - 31,795 placed; clock skew 41.8 ps, port skew 19.7 ps; static drop 0.535%
     - 88.56 x 99.36 um
   * - RTL repairs, trial t4, top
     - the top at ffe12c9 and f5a5eac (steering buffer, ``cmt_outstanding``) on release build r4's
       slice views of its tree stage (``SLICE_VIEW_STAGE=cts``), 6 threads
     - ``wagga_sb``
     - repair at global route, ended by the stop of the session
     - +1.6 / +231.7 placed; -53.6 / +235.8 after the tree (plane ingress 3's ``row_take`` to
       ``beat_valid``, two wires of 124 and 107 ps)
     - 0 placed; -1,534 after the tree
     - +9.7 / -38.8 placed; +13.6 / +6.3 after the tree
     - 371 gcell edges after 30 iterations, 358 of them at x 225 to 275 um (the hub and S2's west
       half); release build r2's top read 20
     - not routed
     - 56,132 um2 of cells placed, 57,915 after the tree; the tree stage's first run stopped at its
       last legalization (DPL-0036 on one slew repair buffer, mended in f5a5eac)
     - L in 429.8 x 224.91 um
   * - RTL repairs, trial t6, top
     - t4's RTL and slice views, with the soft blockage between S2 and S3 (37556d1), floorplan to the
       repair at global route, 6 threads; stopped there for the release build
     - ``wagga_sb``
     - repair at global route (stopped)
     - -34.2 / +228.8 placed; -43.9 / +197.5 after the tree
     - -35.8 placed; -47.8 after the tree
     - +10.0 / -38.7 placed; +11.0 / +8.4 after the tree
     - 16 gcell edges after 30 iterations (t4: 371)
     - not routed
     - 493 nets across S2 within its height (t4: 684); the channel between S2 and S3 holds no register
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r4, top
     - r4's checkout pulled to 522dcad (with the soft blockage), on r4's routed slice, make top-final,
       14 threads, started 09:52
     - ``wagga_sb``
     - repair at global route (ended by the stop of the session, whose machine was then replaced)
     - SS only: +72.4 placed; -60.5 after the tree (channel port 0's ``read_select`` to
       ``stage_fields``); -295.7 at global route before repair
     - -558 after the tree
     - FF -35.8 placed; -10.1 / -31.0 after the tree; FF -153.9 at global route before repair
     - 71 gcell edges at the 30th iteration; the final report listed 708 edges, most at x 225 to 275 um
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r5, slice
     - a clean clone of 3950ea2 with an empty build folder, make slice-final, 8 threads, 15:02 to 15:53;
       then the sign-off run (``-j 2``, 30 minutes)
     - ``wsb_slice``
     - sign-off run: SIGNOFF OPEN, every check but ir passed (``runs/excerpts/slice-signoff-r5.txt``)
     - +8.2 / +209.7 (sign-off), as r4's
     - 0 after the ECO stage
     - +32.8 / +12.6 (sign-off)
     - not read
     - 14,009 router violations after the first detailed-route iteration and 0 at the 20th, as r4's
       second run; DRC and LVS pass
     - the same figures as r4's slice in runs/signoff.csv; scan: 4 chains, 5,849 flops flushed
     - 88.56 x 99.36 um
   * - RTL repairs, trial t7, top
     - 3950ea2 on release build r5's slice views of its tree stage (``SLICE_VIEW_STAGE=cts``), floorplan
       to global route, 6 threads; stopped at the repair at global route for the release build
     - ``wagga_sb``
     - global route (stopped in its repair)
     - +34.4 / +244.1 placed; -26.0 / +229.9 after the tree
     - 0 placed; -44.9 after the tree
     - +9.8 / -39.4 placed; +12.3 / +7.0 after the tree
     - 30 gcell edges after 30 iterations, each over by one track, 27 of them in the band above S2
       (x 240 to 290 um, y 101 to 119 um)
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r5, top
     - r5's clean clone of 3950ea2 on its routed slice, make top-final, 12 threads, from 15:55
     - ``wagga_sb``
     - detailed route, ended with its session (349 violations after about nine iterations); the
       machine was then replaced and the folder is gone
     - +63.0 / +268.2 placed; -14.2 / +211.0 after the tree; -229.9 / +223.7 at global route before
       repair; +1.2 at SS after its setup repair; -238.4 / +169.2 after the incremental route
     - 0 placed; -14.2 after the tree; -7,362.7 at global route before repair; -665.6 after the
       incremental route
     - +9.9 / -35.7 placed; +11.5 / +2.2 after the tree; -90.4 / -107.8 at global route before repair;
       FF -61.1 (TNS -185.0) after its hold repair (53 hold buffers, RSZ-0064); +7.5 / -63.3 after the
       incremental route
     - 694 gcell edges at the 30th iteration (72 at the 25th); final report: total overflow 326 tracks
       (M6 208, M2 65, M4 51), 157 edges over S2's west half and 122 in the band above S2
     - 48,445, 11,118, 8,716 and 2,209 router violations after the first four detailed-route iterations
       (19:13 to 20:25)
     - 1,029 buffers for 562 slew violations at global route
     - L in 429.8 x 224.91 um
   * - RTL repairs, trial t8o, top
     - fa7b848 on release build r6's slice views of its tree stage, floorplan to global route with
       the routing stage's settings and no repair, 6 threads
     - ``wagga_sb``
     - global route
     - +3.8 / +224.1 placed; -29.8 / +220.4 after the tree; -154.5 / +196.9 at global route
     - 0 placed; -61.1 after the tree; -4,349.9 at global route
     - +9.8 / -39.0 placed; -5.4 / -26.4 after the tree; -44.0 / -49.6 at global route
     - 672, 499, 98, 47, 15 and 20 gcell edges at the 5th to 30th iteration, 21 at the end (12 in
       the band above S2, 9 over S2)
     - not routed
     - 53,301 placed
     - L in 429.8 x 224.91 um
   * - RTL repairs, trial t8, top
     - as t8o with S2 and S3 on the core's south edge and the AHB-Lite pins moved (99244e8), 4 threads
     - ``wagga_sb``
     - global route
     - +41.9 / +293.2 placed; -9.3 / +209.8 after the tree; -155.3 / +212.0 at global route
     - 0 placed; -28.5 after the tree; -1,240.2 at global route
     - +9.9 / -35.8 placed; +15.4 / +8.0 after the tree; -92.7 / -77.4 at global route
     - 375, 89, 24, 22, 13 and 14 gcell edges at the 5th to 30th iteration, 11 at the end (10 in
       the band above S2, 1 over S2)
     - not routed
     - not counted
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r6, slice
     - a clean clone of fa7b848 with an empty build folder, make slice-final, 8 threads, 21:28 to
       22:27; then the sign-off run (``-j 2``)
     - ``wsb_slice``
     - sign-off run: SIGNOFF OPEN, every check but ir passed, the same figures as r4's and r5's in
       runs/signoff.csv (``runs/excerpts/slice-signoff-r6.txt``); scan: 4 chains, 5,849 flops flushed
     - +8.2 / +209.7 (sign-off)
     - 0 after the ECO stage
     - +32.8 / +12.6 (sign-off)
     - not read
     - 14,009 router violations after the first detailed-route iteration, 0 at the end; DRC and LVS
       pass
     - as r5's slice
     - 88.56 x 99.36 um
   * - RTL repairs, release build r6, top
     - r6's checkout pulled to 99244e8 (S2 and S3 on the south edge), on r6's routed slice, make
       top-final, 12 threads, from 22:49
     - ``wagga_sb``
     - detailed route (running when recorded)
     - +55.6 / +299.8 placed; -34.5 / +180.1 after the tree; -180.5 / +225.5 at global route before
       repair; -115.2 / +163.0 after the route of the repaired nets
     - 0 placed; -65.8 after the tree; -16,846.1 at global route before repair; -1,938.2 after the
       route of the repaired nets
     - +10.0 / -35.9 placed; +9.9 / -7.4 after the tree; -53.0 / -46.9 at global route before repair;
       -1.8 after hold repair (215 hold buffers, RSZ-0064); -3.0 / -15.0 after the route of the
       repaired nets
     - 806, 138, 54, 15, 13 and 13 gcell edges at the 5th to 30th iteration, 12 at the end, each
       over by one track, all in the band above S2 (r5: 326 tracks)
     - 51,983, 14,442, 12,528, 3,934, 2,385, 1,598, 1,196, 1,021, 909, 724, 556, 419, 278 and 218
       router violations after the first 14 detailed-route iterations (01:22 to 03:38), of at most 20
     - 1,228 buffers for 659 slew violations at global route
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r8, slice
     - a clean clone of 9bec392 with an empty build folder, make slice-final, 8 threads, 00:08 to
       02:19 (beside the top's placement and a CI run); then, in the top's folder, the routed views
       again with the extraction read (668413e) and the sign-off run (``-j 2``, 48 minutes)
     - ``wsb_slice``
     - sign-off run: SIGNOFF OPEN, 25 checks passed, only ir open (0.535%), the same figures as r4's
       to r6's; scan: 4 chains, 5,849 flops flushed
     - -13.5 / +201.1 routed, before the ECO stage (as r4 to r6)
     - -46.5 routed, before the ECO stage
     - +32.8 / +9.4 routed, before the ECO stage
     - not read
     - 14,009 router violations after the first detailed-route iteration, 0 at the end; DRC and LVS
       pass
     - as r5's slice
     - 88.56 x 99.36 um
   * - RTL repairs, release build r8, top
     - a second clean clone of 9bec392, pulled to 4b09c56 and 668413e at its global route, whose slice
       files up to the tree stage and then the routed slice were copied from r8's slice folder (the
       same inputs and stamps); make top-global-route on the slice's tree-stage views from 00:21,
       6 threads, beside the slice
     - ``wagga_sb``
     - global route written (about 05:27); detailed route not started, and the build folder went
       with the machine
     - +55.8 / +281.8 placed; -39.1 / +228.7 after the tree; -372.4 / +75.0 at global route before
       repair (``plane_unit[3].u_buffer.read_busy`` to ``channel_unit[0].u_port.dat[112]``); +0.3 at
       SS after the setup repair, on the estimate; -282.3 at SS after the route of the repaired nets
     - 0 placed; -115.6 after the tree; -21,668.6 at global route before repair; -28,191.2 after the
       route of the repaired nets
     - +9.7 / -39.3 placed; +12.7 / +6.7 after the tree; -62.5 / -69.8 at global route before repair;
       -27.4 at FF after hold repair (224 hold buffers, RSZ-0064); +14.9 / -16.5 after the route of
       the repaired nets
     - total overflow of 148 tracks after 30 iterations (M2 62, M4 23, M6 63), at most 2 on an edge
       (r6: 12 edges over by one)
     - not routed
     - 1,274 buffers for 701 slew violations at global route, 140 more for the 126 slew violations
       left after the route of the repaired nets (44 left); 4,199 hold buffers at the tree stage
     - L in 429.8 x 224.91 um
   * - RTL repairs, release build r9, slice
     - a clean clone of 40d7a69 with an empty build folder, make slice-abstract at 14 threads (06:27 to
       06:37), then make slice-final at 6 threads (06:37 to 08:38) beside the top; then the sign-off
       run (``-j 2``, 56 minutes)
     - ``wsb_slice``
     - sign-off run: SIGNOFF OPEN, 25 checks passed, only ir open (0.535%), the same figures as r4's
       to r8's (``runs/excerpts/slice-signoff-r9.txt``); scan: 4 chains, 5,849 flops flushed
     - -13.5 / +201.1 routed, before the ECO stage; +8.2 at SS after it (as r4 to r8)
     - -46.5 routed, before the ECO stage
     - +32.8 / +9.4 routed, before the ECO stage
     - not read
     - 14,009 router violations after the first detailed-route iteration, 0 at the end; DRC and LVS
       pass
     - as r5's slice
     - 88.56 x 99.36 um
   * - RTL repairs, release build r9, top
     - the same clone, make top-global-route on the slice's tree-stage views, 9 threads, 06:42 to
       10:36 beside the slice; then make top-final, 14 threads, from 10:37
     - ``wagga_sb``
     - detailed route (running when recorded)
     - +33.7 / +280.7 placed; -1.4 / +231.4 after the tree; -278.3 / +199.1 at global route before
       repair (``plane_unit[3].u_buffer.read_busy`` to ``channel_unit[1].u_port.dat[13]``); -91.9 /
       +238.4 after the route of the repaired nets (``plane_unit[3].u_ingress.arrival_hdr[78]`` to
       ``u_slice3``)
     - 0 placed; -1.4 after the tree; -3,916.5 at global route before repair; -392.3 after the route
       of the repaired nets
     - +9.8 / -39.5 placed; +10.9 / +4.7 after the tree; -24.7 / -30.4 at global route before repair;
       +6.3 at FF after hold repair (9 hold buffers, RSZ-0064 against the 10 ps margin); +14.3 /
       -14.7 after the route of the repaired nets
     - total overflow of 10 tracks after 30 iterations (M2 5, M4 3, M6 2), each edge over by one;
       27 edges after the routes of the repaired nets
     - 54,768, 14,920, 12,353, 3,800, 2,036, 1,374, 1,157, 923, 750 and 710 router violations after
       the first 10 detailed-route iterations (10:37 to 13:41), of at most 20
     - 1,267 buffers for 687 slew violations at global route, 112 more for the 88 left after the
       route of the repaired nets (47 left); 4,026 hold buffers at the tree stage
     - L in 429.8 x 224.91 um
Hold is not repaired before the clock tree, so the fast-corner hold misses of the placement rows
are expected there. Records: ``trial-synthesis.rst``, ``trial-placement.rst``, ``slice-route.rst``,
``workload-throughput.rst``, ``first-pass-slice.rst``, ``first-pass-top.rst``, ``slice-mutants.rst``,
``top-mutants.rst``, ``second-pass.rst``, ``reset-gatesim.rst``, ``slice-closure.rst``, ``closure.rst``,
``closure-fourth.rst``, ``closure-fifth.rst``, ``closure-sixth.rst``, ``closure-seventh.rst``,
``register-file-vias.rst``, ``slice-scan-order.rst``, ``closure-eighth.rst``, ``closure-ninth.rst`` and
``rtl-repairs.rst``.

Records
-------

- Trial synthesis and the hold buffer size (``trial-synthesis.rst``)
- Trial placement (``trial-placement.rst``)
- Slice clock tree and routing, first run (``slice-route.rst``)
- Workload throughput (``workload-throughput.rst``)
- Surviving mutants of the slice and the bench cases that catch them (``slice-mutants.rst``)
- Surviving mutants of the top and the bench cases that catch them (``top-mutants.rst``)
- Second pass: power grids and make signoff from a clean checkout (``second-pass.rst``)
- Reset test on the final netlist and the minimum reset length (``reset-gatesim.rst``)
- Slice closure: static drop, hold margin and clock spread (``slice-closure.rst``)
- Third pass: closure by class (``closure.rst``)
- Fourth pass: slice ECO, the read check and the top's routing stage (``closure-fourth.rst``)
- Fifth pass: the slice abstract's obstructions, the top's global and detailed route (``closure-fifth.rst``)
- Sixth pass: DRC causes, the repair stage, setup repair at the tree and the release build (``closure-sixth.rst``)
- Seventh pass: the release build's end, global route against the extraction, the long clock nets (``closure-seventh.rst``)
- Register file vias and M4.W.3 at the top (``register-file-vias.rst``)
- Slice scan chains ordered by clock branch (``slice-scan-order.rst``)
- Eighth pass: the top's long paths, its clock at global route and the slice's hold cells (``closure-eighth.rst``)
- Ninth pass: top tap 2's tree, the hub tap, the repair at global route and the three-cut slice grid (``closure-ninth.rst``)
- RTL repairs after release 1.0: stray acknowledgements, parks after a free, steering out of order, the flat derate (``rtl-repairs.rst``)
