Top level, first full pass
==========================

The first run of ``wagga_sb`` against the routed slice's views (``make top-final``, 8 threads), and
the development runs beside it that decided its clock tree and routing settings. Timing in the flow
is in the flow's own mode, on placement parasitics up to the clock tree. The plane buffers and the
slices' register files have typical views only, with a 10% derate, so their paths are estimates.

Synthesis, floorplan and placement
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 44,881 cells after scan replacement, 7,375 um2 without scan and 8,504 um2 with it
   * - floorplan
     - the L of 429.8 x 224.91 um with the notch corner at (223.56, 118.8); the report counts the
       routed slices at their views' area (5,610 um2 each) and reads 57.4% of all levels
   * - placement (ideal clock)
     - 49,147 cells; setup -2.0 / +250.4 ps (SS / FF), hold +9.5 / -18.5 ps; LVT 46.9%, RVT 41.8%,
       SLVT 11.3%; 15,490 top flops in four chains of 3,872 or 3,873, the reset synchronizer's first
       stage kept off a chain end

Clock tree
----------

``flow/wagga_sb/cts.tcl`` builds the H-tree to the four slice taps and four top taps, the local
trees below the top taps and every clock gate, and then matches the local trees to the slices
(``doc/floorplan.rst``, Clocking). Late arrivals at the top's registers at SS on placement
parasitics, at each step of the build (the same in the runs with commits 881d63d to 002dcb7):

.. list-table::
   :header-rows: 1

   * - Step
     - Top registers (ps)
     - Slice registers, centre (ps)
   * - local trees built
     - 310.8 to 690.8, mean 464.0
     - 488.9
   * - late clock gates fed higher (5 rounds, 12 to 38 gates each)
     - 310.8 to 642.2, mean 487.3
     - 488.9
   * - early register groups delayed to 592.2 ps (BUFx4 chains)
     - 578.2 to 645.0, mean 601.7
     - 488.9
   * - five stages ahead of each slice tap
     - 578.2 to 645.0
     - 622.3

So the top's window is 67 ps wide, the slices' (82 ps in the routed slice) is centred on it, and the
latest register sits near 660 ps, over the specification's 600 ps of insertion. The gated trees of
the plane ingress units in the south-west, 100 um and more from the nearest top tap on the branch
line, set the late end. Next: top taps in the south band beside the ingress units and plane buffers.

Problems met on the way, in the order found:

- ``rst_n``'s input delay counted from the registers' mean arrival, which
  ``set_max_delay -ignore_clock_latency`` kept, so once the tree existed the pin-to-synchronizer
  bound of 555 ps lost 465 ps (-320.6 ps at SS). It now counts from the port's clock edge.
- The flow's own mode (``scan_en`` and ``test_mode`` free, no input delay) still gave ``scan_en`` a
  one-cycle setup path from the 500 ps mean arrival, and repair spent over 500 passes on the slice's
  ``scan_en`` pin (-132 ps, 1,793 endpoints). The flow's mode now times only their hold.
- The plane buffers, fed two levels above a leaf, were clocked at 377 ps while the registers
  driving them launched at 637 ps (-249 ps at SS into ``addr_in``). Chains ahead of their clock
  buffers now bring them to the mean of the top's registers less 30 ps (567 to 594 ps).
- Setup repair then ran over 570 iterations at -85 to -100 ps on long crossings of the L (a channel
  port's issue queue to plane buffer 0, about 1 ns of logic and wire), with ``-max_passes`` or
  ``-max_iterations`` set alike. The top now repairs hold only, at its clock tree and routing stages.

Global route experiments
------------------------

Run on a development copy of the top, built against the slice's clock tree views, with 6 threads
and no pin access step; overflow is the sum of overflowing gcell edges in the router's congestion
report at each fifth iteration.

.. list-table::
   :header-rows: 1

   * - Clock layers
     - M6 and M7 reserve
     - Overflow at iteration 5, 10, 15, 20, 25
   * - M5 to M7, M5 closed along the trunk
     - 25%
     - 3,957 at iteration 25 (the earlier reports were overwritten by the next run)
   * - M2 to M7
     - 25%
     - 14,610, 2,738, 2,162, 3,365
   * - M5 to M7, M5 closed along the trunk
     - 0%
     - 76,552, 5,654
   * - M2 to M7
     - 0%
     - 2,741, 75

The overflow lay over the west half of S2 and the band above it (x 230 to 290 um, y 0 to 125 um),
where M6 is the only horizontal layer above a slice: wires from the west half to S3, the channel
ports and the north edges of S2 and S3. The global router gives one layer range to every net of the
clock network, 7,350 nets with the local trees and delay chains; setting their signal type does not
change that. So the top routes its clock nets on M2 to M7 and takes no reserve on M6 and M7, which
hold no cell pins. The H-tree is therefore not held to M6 and M7; the routing stage prints the
layers that its guides take.

Where the first build stopped
-----------------------------

The clock tree stage of the run with commit 002dcb7 (hold repair alone) stopped in hold repair:

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 13198 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Before repair the tree stage read setup -131.7 / +200.1 ps and hold -112.4 / -119.9 ps (SS / FF);
after 12,810 iterations hold stood at -40.3 ps with -8.07 ns TNS, and the buffers had added 2.4% of
area. The worst hold paths run from input ports, such as ``pl0_dat[22]`` into the plane 0 ingress
data queue: the port's minimum delay of 0 counts from the register that ``at_mean_arrival`` picks
(520.1 ps on the early side at SS), and the capturing flop is clocked at 639.3 ps on the late side,
so each such input needs about 110 ps of hold delay. Every short path pays the same way in part:
the delay chains sit at the leaves, so the unshared part of most clock paths is the whole 600 ps
of insertion, and 5% OCV on each side of it costs about 60 ps of hold.

So the first build had no routed database, GDS or sign-off layout run. What came next, from these
figures:

1. cut insertion delay: top taps in the south band beside the ingress units and plane buffers,
   instead of only on the branch line, so that the gated ingress trees no longer set the late end;
2. put the matching delay where clock paths are shared (at the top taps and clock gates) rather
   than at each register group, which shortens the unshared part of the clock paths;
3. then repair hold, route with the settings above, and run sign-off in both modes.

The function-level checks of the top (``signoff run signoff/wagga_sb.toml --only
lock,design,bench,coverage,mutants``, which CI runs too) do not need a layout; their results are in
the test plan.

Second build: clock tree
------------------------

The top was placed again against the slice's second build and its clock tree built with commit
bf818f5 (``make top-final``, 8 threads). The H-tree is as before; the matching now puts its delay
where clock paths are shared, aims the registers on port and slice paths 20 ps either side of the
slices' centre, and walks each scan chain again by clock branch (``doc/floorplan.rst``, Clocking).
Late arrivals at the top's registers at SS, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Top registers (ps)
   * - local trees built (ICGx2 in LVT for the wrapper's ICGx1 in RVT)
     - 308.0 to 627.3, mean 474.6
   * - late clock gates fed higher (5 rounds: 18, 26, 53, 66 and 113 gates)
     - 308.0 to 625.6, mean 490.0
   * - 180 stages ahead of 74 early clock gates
     - 308.0 to 621.2, mean 508.6
   * - one chain at the root of each tap's ungated tree (1, 1, 3 and 6 stages)
     - 442.7 to 620.7, mean 512.8
   * - 6 stages for 3 early register groups
     - 448.0 to 620.7, mean 512.9

The slices' registers are centred at 488.7 ps (the slice pins plus 281 ps), and the plane buffers
are clocked at 472.9 to 495.4 ps. Of the top's registers, 2,589 are on port or slice paths. The
chain walk grouped each chain's 3,872 or 3,873 flops by 411 to 480 clock nets and buffered 481 steps
longer than 10 um.

Before repair the stage read setup -104.0 / +180.2 ps and hold -150.5 / -125.9 ps (SS / FF), with
7,825 endpoints short of hold. Hold repair converged with 6,688 hold buffers, to setup -98.3 /
+180.9 ps and hold +9.5 / +7.6 ps; the design area (cells and macros) came to 56,955 um2, 60% of
the core.

On a development build (the first build's placement), the same matching with and without the chain
walk gave these counts of shift paths short of hold before repair: 5,427 without it, 703 with it
(324 when the groups were ordered by their mean place along the old chain, which doubled the load on
some launching flops through long scan wires and cost 170 ps of setup).

The late end stays above the specification's 600 ps. It is set by the largest gated trees, the
plane ingress data and header queues of 95 to 128 registers, whose gates arrive at 465 to 498 ps
and whose own trees take another 128 to 150 ps. A trial that fed the 71 latest gates from one new tap on each H-tree leaf, through chains of their
own, made the late end worse (659.6 ps): the one tap net spread over the whole west half. Larger
sink clusters for the tree builder (``-sink_clustering_size 40 -sink_clustering_max_diameter 80
-balance_levels``) changed nothing (448.0 to 620.7 ps). One gate tap for each top tap's region,
placed among that region's late gates, did what was asked of it, and the tree stage now has it
(commit 21b4c5e; ``doc/floorplan.rst``, Clocking, step 2). Development runs of it on the
second build's placement, 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build
     - With the gate taps
   * - top registers after matching, SS, placement parasitics (ps)
     - 448.0 to 620.7, mean 512.9
     - 452.9 to 548.1, mean 486.7
   * - slices' registers, centre (ps)
     - 488.7
     - 501.7
   * - slice pins (ps)
     -
     - 210.3 to 225.6
   * - before repair: setup, hold SS / FF (ps)
     - -104.0 / +180.2, -150.5 / -125.9
     - -106.3 / +180.2, -78.7 / -74.9
   * - endpoints short of hold before repair
     - 7,825
     - 6,089
   * - hold buffers
     - 6,688
     - 5,635
   * - after repair and legalization: setup, hold SS / FF (ps)
     - -98.3 / +180.9, +9.5 / +7.6
     - -99.3 / +180.9, -8.2 / -6.1

So all flops lie within about 95 ps of each other (the slices' registers 240 to 322 ps behind their
pins) and the latest near 548 ps, within the specification's 100 and 600 ps on placement
parasitics. The slice pins spread over 15.3 ps, since the gate taps load the two H-tree leaves
unequally. Hold repair met its margin, and the legalization after it left -8.2 ps, which the
routing stage's repair takes up.

``make top-route`` (12 threads) was then run on this tree as far as global route and stopped when
detailed routing began. Global route converged after 14 iterations (428 overflowing gcell edges at
iteration 5, 65 at 10), with 1,273,444 um of wire, and gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS / FF (ps)
     - TNS SS (ps)
     - Hold WNS SS / FF (ps)
   * - global route
     - -543.4 / -90.0
     - -482,285.7
     - -72.7 / -108.2
   * - global route, hold repaired (51 cells resized, no buffer, RSZ-0064 at -18.7 ps)
     - -431.1 / +33.9
     - -393,178.4
     - -12.9 / -23.8

So the tree that was matched on the M5 estimate does not survive global routing, with gate taps or
without: the router again put the H-tree and the clock nets on M1 to M6, and setup at SS fell by
over 400 ps. Holding the clock on the upper layers comes before any further matching.

``make check-cell-shares`` read with the top's tree-stage database in place of its final one
(``MEASURE_TOP_DB=build/flow/wagga_sb/cts.odb``) and the slice's final database:

::

  level           cells     SLVT  SLVT %   LVT %   RVT %  area (um2)     hold  hold<N>  hold (um2)  hold %
  wsb_slice       29254     1817    6.21   30.64   63.15      4595.0     3991     3991       407.2    8.86
  wagga_sb        59967     6014   10.03   44.56   45.41     10381.8     6688     6688       682.5    6.57
  all levels     176983    13282    7.50   35.35   57.14     28761.7    22652    22652      2311.2    8.04
  cell shares: SLVT 7.50% of cells, hold buffers 8.04% of cell area, PASS

This is not the final figure: routing adds repair of its own.

Second build: routing
---------------------

The routing stage (``flow/scripts/route.tcl`` with ``flow/wagga_sb/route_setup.tcl``) ran twice on
this clock tree, 8 threads each.

With the platform's 25% reserve on M2 to M5 and 30 iterations, global route ended with one
overflowing gcell edge over S2 (about 350 at iteration 5, 80 at 10, 14 at 15, 7 at 20, 4 at 25) and
stopped (GRT-0116); the router suggested a reserve of 14%. With 20% on M2 to M5 and up to 50
iterations (commit b3ed28c) it converged after 17 iterations (609 edges at iteration 5, 57 at 10,
1 at 15), with 1,280,438 um of wire. The H-tree's guides took the lower layers: ``clk`` and
``htree_trunk`` M1 to M5, the branch and both leaves M1 to M6.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS / FF (ps)
     - TNS SS (ps)
     - Hold WNS SS / FF (ps)
   * - clock tree, repaired (placement parasitics)
     - -98.3 / +180.9
     - -46,715.6
     - +9.5 / +7.6
   * - global route
     - -486.6 / -7.6
     - -393,481.4
     - -89.5 / -105.3
   * - global route, hold repaired (29 buffers, stopped at -47.0 ps, RSZ-0064)
     - -436.8 / +23.9
     - -354,803.2
     - -18.3 / -21.1

The worst setup paths run inside channel port 3, from its issue queue's ``entry_valid`` and
``credit_count`` registers through about 25 gates to ``credit_count`` and to plane buffer 0's
address. Read on placement parasitics from the global-route database, the worst of them misses by
220 ps, and two ``HB4xp67`` hold cells that hold repair put on ``entry_valid``'s output take 117 and
118 ps of it. On the global-route parasitics the worst path launches from ``credit_count[7]``,
clocked at 669.8 ps (late), into ``credit_count[6]``, clocked at 430.6 ps (early), a gap that the
tree stage did not show on placement parasitics: clock nets on the lower layers, where the global
router put them, are slower than the M5 estimate of the tree stage.

Detailed routing was stopped in its second iteration. Its first took 33 minutes and 27 GB and left
50,251 violations, most of them on M2:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    748      0    377      0    141      0    526      0
  EOL                  0      0   2090      0    537      0    493      0     73      0    394      0      9
  Metal Spacing       36      0   2555      0   3158      0   1222      0    131      0    433      0     15
  Recheck             22      0   4524      0   3388      0   1164      0    399      0    241      0     94
  Short                0      1   4355    247   1914     54   1177     46    206     15    967     48    111
  eolKeepOut           0      0  10897      0   2073      0   2248      0    388      0   2593      0    141

The second iteration stood at 40,573 after 22 minutes at 40% of the die, so the router would have needed several more hours, and it was stopped. The top therefore has no routed database,
GDS or sign-off layout run yet.

What comes next, from these figures:

1. hold the clock nets, the H-tree first, on the upper layers through global and detailed routing,
   and match the tree on the resistance of those layers;
2. keep hold cells off paths that miss setup: repair hold at the tree stage with a setup margin, and
   give the long paths of channel port 3 their setup before the tree;
3. give M2 back its 25% reserve, with less demand below it (fewer hold cells and scan steps), since
   most detailed-route violations are on M2.

Third routing run: resistance-aware layers and the H-tree's guides
-------------------------------------------------------------------

Development global routes on the gate tap tree (commit 21b4c5e), read on global-route parasitics,
showed where the -431 ps came from: the router had put long nets on M2 and M3 (46 and 36 ohm/um,
against 19 on M5 and 12 on M6 and M7). One net of channel port 3's issue queue, about 300 um and
62.5 fF, took 384 ps at SS; the input net of one leaf buffer of top tap 2's tree took about 170 ps.
The top's registers spread from 473 to 676 ps at SS on those parasitics, against 451 to 546 ps on
the placement estimate (each register 1 to 163 ps later, median 43 ps).

.. list-table::
   :header-rows: 1

   * - Development global route (cts.odb of commit 21b4c5e, 25% on M2 to M5)
     - Setup WNS SS / FF (ps)
     - Top registers at SS (ps)
     - Overflowing gcell edges after 50 iterations; time
   * - stock layer assignment (20%, the second build's run)
     - -543.4 / -90.0
     - 473 to 676
     - 0 after 14 iterations; about 7 minutes
   * - ``-resistance_aware -critical_nets_percentage 20``
     - -384.8 / +78.5
     - 417 to 608
     - 4; 53 minutes

The routing stage now runs global route with resistance-aware layers for the fifth of the nets
with the least slack, 20% reserve on M2 to M5 and 0% on M6 and M7, at most 30 iterations and
overflow allowed (commit 2642b8e, ``flow/wagga_sb/route_setup.tcl``). Before detailed routing it
replaces the guides of the four H-tree nets (``htree_trunk``, ``htree_branch`` and both leaves) by
a comb on M6 and M7 with a stack over each pin, so that the router keeps the H-tree on the two top
layers; the global-route parasitics still see the H-tree on the router's lower layers.

Run with 14 threads from the gate tap tree (``make top-final``, commit 2642b8e):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS / FF (ps)
     - TNS SS (ps)
     - Hold WNS SS / FF (ps)
   * - global route (converged after 17 iterations in 13.5 minutes: 506 overflowing edges at
       iteration 5, 54 at 10, 1 at 15; 1,267,250 um)
     - -108.9 / +194.3
     - -13,451.3
     - -37.8 / -50.4
   * - global route, repaired (167 buffers for 410 slew misses, 1,022 hold buffers)
     - -186.7 / +209.3
     - -147,415.7
     - +3.1 / -9.7

So resistance-aware layers took 434 ps off the worst setup path at global route. Hold repair then
cost 78 ps of it and multiplied the negative slack by eleven; hold cells on paths that miss setup
are still to be kept out.

Detailed routing, 14 threads, by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Minutes
     - Violations left
   * - 0
     - 29
     - 52,259
   * - 1
     - 42
     - 16,201
   * - 2
     - 31
     - 14,047
   * - 3
     - 29
     - 6,593
   * - 4 (stopped at 90%)
     - about 16
     - about 5,700

After iteration 0 the violations lay on every layer from M2 to M7 (M6 most, with 4,027 shorts
and 4,266 end-of-line keep-outs: the resistance-aware layers put 350,127 um on M6, the most of
any layer, against 179,739 um on M7). At this rate the router would not have ended within the
session, and it writes nothing before it ends, so the run was stopped in iteration 4 and the
routing stage now ends detailed routing after its first iteration (commit d7d6af6). That stage was
run again from this run's global route database, which its settings do not change.

The stage was then run from the global route database with the first iteration alone: 52,283
violations after 26.5 minutes (43,121 in the router's DRC report). The extraction at the end of the
stage stopped on the SPEF of the plane buffers' clock buffers and nets, whose names (taken from the
plane buffers' escaped instance names) held a backslash before an underscore; the routing stage now
renames those eight objects (commit 94d5f0b), and the stage's last part, from the extraction on, was
run again on the routed database with that setting. On the extraction, in the flow's own mode:
setup -319.0 / +175.3 ps (SS / FF), TNS -303,695.0 ps at SS, hold +1.6 / -26.5 ps.

The H-tree's wires in the final database (``final.def``), by layer (um); the rest of each net is
in the via stacks over its pins:

.. list-table::
   :header-rows: 1

   * - Net
     - M2 to M5
     - M6
     - M7
   * - ``htree_trunk``
     - 0.2
     - 2.5
     - 111.6
   * - ``htree_branch``
     - 1.0
     - 220.7
     - 0
   * - ``htree_west_leaf``
     - 9.7
     - 165.3
     - 28.0
   * - ``htree_east_leaf``
     - 8.1
     - 144.0
     - 30.1

Sign-off of the first pass
--------------------------

``signoff run signoff/wagga_sb.toml --record`` on that GDS and database (both modes), which the
record excerpt ``runs/excerpts/top-signoff.txt`` quotes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, coverage, grid, crossings, design, bench, equiv, macros, parasitics,
       corners, gatesim (22 of 22), power, mutants, exceptions, constrained, sdc
     - pass
   * - structure
     - 4 constant outputs (``chN_req[51]``) and 5 unread inputs (``plN_hdr[39]``, ``ahb_htrans[0]``),
       which the interface reserves or leaves unused; they are now listed under ``[[allow]]`` with
       their reasons
   * - slack
     - setup -319 ps at SS in operation (1,400 of 34,344 endpoints), -4.8 ps at TT; hold -8.7 ps
       at TT and -24.2 ps at FF (295 endpoints); setup -8.6 ps at SS in shift
   * - electrical
     - 793 pins over the slew limit at SS (worst 610 ps), 7 drivers over the capacitance limit
   * - clocks
     - clock slew 139.3 ps at TT (182 of 15,490 pins over 60 ps); port skew 61.1 ps at SS against
       55.6 ps (2 of 1,985 port registers)
   * - ir
     - 19.4% (VDD) and 20.0% (VSS) against 1.5%, spread over the whole top
   * - lvs
     - 1,317 shorts, from the unfinished route
   * - routing
     - 4 of 44 items pass: the unfinished route's violations on M2 to M7
   * - drc
     - 7,034 markers in 23 of 26 items (M4 spacing and bends, M5 to M7 spacing, V3 to V6), all in
       the top's own wiring
   * - levels
     - open: the slice's own run is SIGNOFF OPEN (static drop)

The run ended SIGNOFF FAIL, since its misses were put on ``signoff/pending`` (each with its figure)
and the reserved bits under ``[[allow]]`` only after it started. Run again on the same build with
both (``signoff run signoff/wagga_sb.toml --out build/signoff/wagga_sb_r2``), it ended:

::

  SIGNOFF OPEN wagga_sb (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
  electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Own checks of the first pass
----------------------------

Run on the final databases and netlists, and for the flat measures on the sign-off run's netlists
and parasitics, the slice's joined in under each slice instance (``make own-checks`` targets):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-top``
     - PASS: 20 chains traced, 38,882 scan flops, each chain flushed (2,667 bits compared a chain)
   * - ``check-cell-shares``
     - PASS: SLVT 7.49% of cells (slice 6.21%, top 9.97%), hold buffers 8.01% of cell area (slice
       8.86%, top 6.51%; 6,657 at the top)
   * - ``check-outline``
     - PASS: the L's core 73,371 um2, 60.1% with the slices counted by their contents, 77.4% with
       the slices as blocks
   * - ``check-clock-tree``, SS
     - FAIL: insertion 388.8 (early) to 572.2 ps (late) over all 38,882 flops, skew 120.5 ps; slice
       taps at 249.4, 252.6, 253.7 and 238.2 ps, spread 15.5 ps; the top's local trees against the
       slices' 244.9 ps from the tap: worst +77.1 ps at ``gate_tap_2``
   * - ``check-clock-tree``, FF
     - FAIL: 250.2 to 386.2 ps, skew 98.6 ps; tap spread 14.8 ps; worst local tree +52.4 ps at
       ``gate_tap_2``

   * - ``check-flat-timing``
     - FAIL. Flat, both levels with their extracted parasitics, 5% OCV: SS operation setup -456.7 ps
       (TNS -314,949.5 ps), hold -0.4 ps; SS shift setup -8.6 ps; FF operation setup -8.6 ps, hold
       -25.7 ps (TNS -1,668.5 ps); FF shift hold -25.7 ps. Every slice pin's slack was read (722 pins
       a slice side and session), but in all four sessions the cross-check stopped the check at
       ``u_slice3/arr_hdr[36]``, whose slack read at its loads inside the slice was 18 to 34 ps worse
       than by the paths through it (for instance -195.9 against -161.7 ps at SS in operation). The
       net behind it, a plane ingress header register, feeds all four slices; the difference is the
       size of the clock reconvergence credit, which the pin slacks may leave out, but that was not
       shown, so the check's measure of that pin stands unresolved.

So the H-tree holds its taps within the specification's 20 ps at SS once routed on M6 and M7, and
the local trees below the gate taps, matched on the M5 estimate, end up to 77 ps late on the real
wires.

What comes next
---------------

1. Finish the detailed route from this pass's routed database (the router keeps existing wires when
   it is run again) or from its global route, over more than one session's worth of iterations
   split into stages that each write a database; cut its load first: the resistance-aware layers
   put the most wire on M6, where most violations of the first iteration were.
2. Match the local trees on global-route parasitics instead of the M5 estimate, since the gate taps'
   trees end up to 77 ps late; keep hold cells off the paths that miss setup (hold repair at
   global route cost 78 ps of setup).
3. The top's power grid: the static drop reads 20% spread over the whole top.
4. The slice's grid over its register files (static drop 0.675% against 0.5%), which changes the
   slice's layout and so the top's.
