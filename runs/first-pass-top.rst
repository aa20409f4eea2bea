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
and whose own trees take another 128 to 150 ps. A trial that fed the 71 latest gates from one new
tap on each H-tree leaf, through chains of their own, made the late end worse (659.6 ps): the one
tap net spread over the whole west half. Next: several gate taps near the late gates, or a tree
builder setting that gives 128-register gates a shallower tree.
