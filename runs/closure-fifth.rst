Closure, fifth pass
===================

The fifth pass finds why the top's detailed route stalled over the slices' edges, fixes it in the
slice abstract, and runs the top through the committed flow in the working build folder (``make
top-route``, ``top-eco`` and ``top-final`` at 10 threads, then ``signoff run`` and the own checks:
run s9). Trials ran beside it in development folders: a1, c0 and c1 (clock arrivals at global
route), p1 (issue queues placed next to the plane buffers), f1 (S2 and S3 lower), t1 (a fresh global
route after repair), h1 (a larger hold margin at the tree stage) and b1 (clock nets on M4 to M7
through repair). No ``make signoff`` from a clean checkout ran in this pass.

Top: the slices' south pins were reached only from M6
-----------------------------------------------------

The fourth pass put the markers left by trial g4's detailed route "over the slices' edges that face
the band", from a count in 20 um bins. Counted by y in 1 um bins, the tenth iteration's 1,033 markers
lie on two lines: 494 at y = 105 um (the edge of S2 and S3, which are mirrored) and 456 at y = 122.6
um (the edge of S0 and S1), 950 in all. They are shorts, end-of-line keep-outs and cut spacing on the
M6 track next to the edge, between nets of neighbouring slice pins (for example
``channel_unit[1].u_port.issue_req[35]``, ``[6]``, ``[67]`` and ``[72]`` at x = 179.6 to 180.1 um,
y = 122.624 um). The x spans of the markers match the slices' south pin groups (``cfg_*`` and
``iss_*``/``rsp_*``).

The cause is in the slice abstract. ``write_abstract_lef -bloat_occupied_layers`` covers the bounding
box of all the slice's shapes with obstructions on M1 to M5, and the clock pin, 0.288 um long and
centred on the south edge, reaches 0.144 um below it. The obstructions therefore ran 0.144 um past
the edge where the 213 south pins stand on M5 every 0.192 um, so the top could not reach a pin along
M5 from outside and had to drop a via from M6 onto each one. A register file's obstructions end at its
edge, which is why its M4 pins route. ``flow/wsb_slice/abstract.tcl`` now clips the obstructions to
the slice outline after writing the abstract (11 rectangles, the clock pin itself is a pin shape and
stays; 2233c5a). Nothing of the slice but the clock pin lies outside its outline. The clipped
obstructions still ended where the slice's shapes end, 0.337 um short of the north edge, which the
sign-off run below found; each obstruction is now the outline itself.

Global route changed as much. Run s9 differs from the fourth pass's g1 in the slice's views only:
the clipped abstract, and the timing views of the slice after its ECO (g1 was placed against the
third pass's slice). Its global route ends without overflow, against 19 overflowing edges on g1 and
g4 (12 on M6 over the west part of S2, the rest in the band above S2 and beside plane buffer 3).
Which of the two differences made this was not tested apart:

.. list-table:: Global route of the top before repair, same RTL and top scripts
   :header-rows: 1

   * - Figure
     - g1 (fourth pass, bloated abstract)
     - s9 (clipped abstract)
   * - overflowing gcell edges after 30 iterations
     - 19 (12 on M6)
     - 0
   * - setup at SS
     - -179.8 ps (TNS -21.8 ns)
     - -22.3 ps (TNS -136.0 ps)
   * - hold at SS, FF
     - -81.4, -106.4 ps
     - -36.1, -45.7 ps
   * - runtime
     - 21 min
     - 19 min

The run's earlier stages read: placement +31.5 ps at SS (ideal clocks), and after the tree and its
hold repair -14.3 ps at SS with hold +11.6 / +6.0 ps.

Top: clock arrivals at global route
-----------------------------------

Trial a1 read every register's clock arrival at SS on g1's tree-stage database, first on the tree
stage's estimate (clock wires at M5's resistance) and then on global-route parasitics (g1, with the
bloated abstract). On average the registers arrive 10.6 ps earlier at global route, with a spread by
unit:

- the west units (plane ingress units, plane buffers 0 and 1, the response router) 15 to 37 ps
  earlier, and the four SRAMs of the plane buffers 22 to 29 ps earlier (480 to 484 ps on the estimate,
  451 to 463 ps at global route);
- channel port 2 35 ps later, and the register block 30 ps later;
- single clock nets much later: leaves of top tap 2's tree 95 to 98 ps, and the gated slot clocks of
  channel port 3's issue queue, whose registers lie along the band above S2 and S3, up to 163 ps
  (slot 9, 555.7 to 718.8 ps). Slot clock nets of channel ports 2 and 3 are among the nets that g4's
  congestion reports list at the crowded gcells of that band.

On g1 the worst hold path at global route (-81.4 ps) ends on such a register: a launch at 443.8 ps
into slot 9 at 718.6 ps. Trials c0 and c1 read the same arrivals on s9's tree-stage database, with the clipped abstract:
c0 with the committed routing settings (it repeats s9's global route exactly: no overflow, -22.3 ps,
hold -36.1 / -45.7 ps) and c1 with the local trees' nets on M4 to M7 instead of M2 to M7.

.. list-table:: Register clock arrivals at SS, tree-stage estimate against global route
   :header-rows: 1

   * - Trial
     - Mean shift
     - Shift, range and standard deviation
     - Registers over 60 ps off
     - Range at global route
     - SRAMs at global route
   * - a1 (g1, bloated abstract, 19 edges)
     - -10.6 ps
     - -74.6 to +163.7 ps, 27.8 ps
     - 105
     - 448.0 to 719.1 ps
     - 451.1 to 462.8 ps
   * - c0 (s9, clock nets on M2 to M7)
     - -18.4 ps
     - -57.7 to +46.8 ps, 15.6 ps
     - 0
     - 441.7 to 574.6 ps
     - 453.6 to 467.5 ps
   * - c1 (s9, clock nets on M4 to M7)
     - -19.8 ps
     - -58.6 to +45.6 ps, 15.7 ps
     - 0
     - 439.7 to 573.5 ps
     - 452.2 to 466.2 ps

Without overflow the local trees keep their shape at global route, and their layers make no
difference there (c1: setup -34.9 ps, hold -36.4 / -46.0 ps, no overflow). Through the routing
stage's repair (trial b1, same settings as c1) the M4 to M7 setting did much worse than s9: after
the incremental route setup read -468.6 ps and hold -140.9 / -156.7 ps. The clock nets are left on
M2 to M7.

Top: repair at global route
---------------------------

In run s9 the committed repair sequence ran quickly, since global route left no overflow:
``repair_design`` resized 209 cells and added 361 buffers for 448 slew misses, and hold repair added
1,133 hold buffers for 825 endpoints (-45.7 ps at FF) and ended at +10.0 ps in its own view. Both
together took about 20 minutes, against 17 minutes and about an hour on g1.

The incremental route at the end then ended with 2 overflowing edges (above S2, x = 268 um, y = 104
to 114 um), and setup on the estimate after it read -221.8 ps (TNS -20.5 ns) with hold -22.3 / -57.6
ps. The worst path is again channel port 3's issue queue to plane buffer 1's SRAM address: its crossing
(``place9842``, a BUFx5) now drives 60.1 fF and the next gate takes 253.8 ps, and the SRAM's clock
arrives at 408.7 ps against a launch at 526.2 ps.

Trial t1 asked whether a fresh global route of all nets would undo the loss. On the repaired database
it ended with 5 overflowing edges, setup -203.6 ps (TNS -32.4 ns) and hold -82.4 / -106.5 ps: no
better. Its worst path (channel port 3's read select to its credit count) launches at 627.5 ps and
captures at 480.8 ps. The loss comes with the clock arrivals of channel port 3's issue queue, which
move by up to 140 ps from one global route to the next: 487.1 ps at the worst path before repair,
526.2 ps after the incremental route and 627.5 ps in t1. The local clock nets are routed like signal
nets, on M2 to M7. Both routes after repair overflow in that band (2 of 2 and 3 of 5 edges, at x = 245 to 268 um,
y = 104 to 114 um), and the clock of channel port 3's issue queue, whose registers lie along it,
arrives later; whether its nets detour there was not traced net by net. Repair itself hardly touched
the band: counted
on the databases before and after it, hold repair put 908 of its 1,134 new hold buffers in the
ingress region and 152 in the band under S0 and S1, and the band above S2 and S3 (x = 237 to 430 um,
y = 105 to 119 um) went from 5,844 to 5,867 cells (44% of its area, 9 new hold buffers). Why so small
a change makes it overflow again is not known yet; the band routes at the edge of its capacity. Next:
give that band margin (less of the issue queues' logic in it, or a slice outline that leaves it more
height, since the slice starts at 57%), and route the local trees' nets there so that they cannot
detour, judged by the spread of the clock arrivals over two global routes. The detailed route of s9
runs on the incremental route's guides.

Top: issue queues next to the plane buffers (trial p1)
------------------------------------------------------

Every channel port's issue queue and every plane buffer's read arbiter form one loop in a cycle: a
queue's head state goes to the four plane buffers' arbiters, and the grants come back as each queue's
pop. The queues of channel ports 2 and 3 sit in the band above S2 and S3 (centres at x = 269 and 359
um in g1's placement), 70 to 320 um east of the plane buffers (x = 40 to 201 um), and s9's worst path
at the tree stage is channel port 3's queue count to channel port 2's read select (-14.3 ps).

Trial p1 placed the registers of those two queues on fixed sites in the hub west of S2 (channel port
3, x = 204 to 235 um) and in the east of the band under S1 (channel port 2, x = 140 to 222 um), freed
them after global placement, and ran the committed placement and tree stages. The global placer's own
regions stopped with GPL-0304 (a target density of -0 in the region), which is why the trial fixed the
registers instead.

.. list-table:: Trial p1 against s9 (setup at SS)
   :header-rows: 1

   * - Stage
     - s9
     - p1
   * - placement (ideal clocks)
     - +31.5 ps
     - +47.3 ps
   * - clock tree, after hold repair
     - -14.3 ps (TNS -58.9 ps)
     - -79.1 ps (TNS -3,518 ps)

At the tree stage p1's worst path runs from channel port 3's queue, now in the hub, through the
arbiters to channel port 1's read select in the strip north of the notch: the loop moved with the
queues that stayed where they were. Holding all four queues together next to the arbiters would put the
registers of channel ports 1 to 3's queues (about 450 um2 each) into the hub and the band under S0
and S1, which hold cells on 39% and 47% of their area in s9; that was not tried. p1 was stopped in
its global route to free memory for s9's detailed route. The floorplan is unchanged.

Trial h1 tried a hold margin of 30 ps at the tree stage (10 ps in the flow) on s9's tree, so that
repair at global route would have less to do. Hold repair then found 24,231 endpoints under the
margin (-99.2 ps at its start) and after 31 minutes stood at -15.7 ps with 1,118 buffers, moving by a
few buffers a minute; it was stopped.

Trial f1 gave the band above S2 and S3 3.024 um more height by placing S2 and S3 that much lower
(origin y = 2.952 um in place of 5.976 um; the AHB pins stay on the south edge under S2). The floorplan script
accepted it (M6 pairs every 10.876 um). It was worse than s9 at every stage it reached: placement
-2.3 ps (s9 +31.5), the tree -52.0 ps (s9 -14.3), global route 3 overflowing edges and -247.0 ps with
hold -21.8 / -53.8 ps (s9: none, -22.3 ps). It was stopped in repair, and the floorplan is unchanged.
Why the lower slices cost timing was not traced; no rows are left under S2 and S3, and the AHB pins
there stand 2.95 um from S2.

Top: detailed route
-------------------

Run s9's detailed route (10 threads) is the first on this floorplan with the clipped abstract and the
repair at global route. It ended with no violations after 17 iterations, in 2 h 54 min:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 42,431
     - 9,398
     - 7,535
     - 1,234
     - 619
     - 294
     - 187
     - 132
     - 97
   * - minutes
     - 18.9
     - 20.8
     - 11.3
     - 7.6
     - 3.0
     - 2.1
     - 1.9
     - 1.6
     - 1.6

.. list-table::
   :header-rows: 1

   * - Iteration
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - kind
     - guide tiles
     - guide tiles
     - guide tiles
     - guide tiles
     - stubborn tiles
     - guide tiles
     - guide tiles
     - stubborn tiles
   * - violations
     - 80
     - 76
     - 53
     - 53
     - 6
     - 6
     - 6
     - 0
   * - minutes
     - 39.1
     - 19.3
     - 20.6
     - 18.9
     - 4.8
     - 0
     - 0
     - 2.0

The run peaked at 35.2 GB. In the guide-tile iterations one tile kept a single thread busy for most of
each iteration (a stack sample showed one worker in its end-of-line checks and the others waiting,
and the process used one core), so four of them cost 98 minutes for 44 violations; the stubborn-tile
iterations used 7 to 8 threads and cleared the rest in 7 minutes. The sixth iteration's report holds
294 markers, all at x = 235 to 310 um and y = 108 to 116 um, in the band above S2: end-of-line keep-outs, shorts and spacing on M2 to M4 (61 keep-outs
on M4, 35 shorts on M2, 30 keep-outs on M2, 25 spacing on M3), and none on M6 or at a slice's edge.

That band is the fullest strip of the top. On s9's repaired database its rows (x = 237 to 430 um, y
= 107 to 117 um) hold 55 to 72% of cell area in 10 um bins, with 11 to 13 signal pins per um2, and
take the pins of S2's and S3's north edges from below and of channel ports 2 and 3 from above. The
floorplan check on s9's placement reads 59.6% of all levels against its own limit of 58%.

Top: timing after the route, and the ECO
----------------------------------------

The routing stage's extraction reads setup -299.2 ps at SS (TNS -32.3 ns; +220.2 ps at FF) and hold
-36.0 / -48.4 ps (SS / FF). The worst path is the one that global route after repair showed:
channel port 3's read select (clock at 574.7 ps) through two crossings into plane buffer 1's SRAM
address (clock at 473.3 ps). ``place9842`` (BUFx5) drives 67.2 fF and the next gate takes 308.4 ps,
and ``place9464`` (BUFx2) drives 33.3 fF and the next gate takes 174.3 ps. The top repairs only hold
at global route, so nothing rebuffered them. With global route free of overflow, repair there takes
about 20 minutes, so setup repair at that stage (rebuffering these crossings) is the next step.

``make top-eco`` added no tie cell, so nothing was routed again, and swapped 452 cells on the worst
paths to their SLVT twin (SLVT 5,669 to 6,121 of 61,725 cells). On its extraction setup at SS went from
-299.2 to -133.9 ps (TNS -32.3 to -7.7 ns); hold at FF went from -48.4 to -54.3 ps. It leaves 803
electrical misses: 797 pins over the 320 ps slew limit (the worst the scan enables of plane ingress 3's
beat registers, 897 ps; 40 of them are register clock pins) and 6 drivers over 92.16 fF (the worst
``place11258``, 109.5 fF). Repair at global route had cleared 448 slew misses on its estimate; the
routed wires are longer.

Top: sign-off run and own checks
--------------------------------

``make top-final`` wrote the final database, netlist and GDS with the slices merged from the ECO
database, and ``signoff run signoff/wagga_sb.toml`` ran on them (the working build; the slice is the
fourth pass's signed-off build). It is the first sign-off run of a routed top since the second pass:

- routing, LVS and static drop pass, and the sign-off command asked for their pending rows to go
  (``nothing fails under the pending row``); they were removed;
- the gate-level items pass on the new final netlist, the reset test among them, so the
  ``wagga_sb:gatesim`` row was removed too;
- slack: setup -133.9 ps at SS in ``func`` (169 of 34,416 endpoints, 7.8 ns in all; channel port 3's
  read select to channel port 1's store count), met at TT and FF; hold -36.0, -46.1 and -51.8 ps at
  SS, TT and FF (25, 67 and 235 endpoints);
- electrical: 797 pins over the slew limit at SS, 292 at TT and 270 at FF, and 6 drivers over
  92.16 fF, as the ECO stage reported;
- clocks: clock slew 438.9 ps at TT against 60 ps (703 of 15,526 register clock pins, the worst in
  channel port 3's issue queue in the band above S2), port skew 99.7 / 92.0 / 86.8 ps at SS / TT / FF
  against 55.6 ps;
- DRC: 393 markers in 3 rules (below);
- the outline goal (``die_area_um2`` at most 96,667) passes at 96,666;
- record: the main figures moved from the recorded second-pass ones (setup -575.5 to -133.9 ps,
  wire length 1.086 to 1.126 m, synthesized cells 44,881 to 46,281, cell area 10,251 to 10,548 um2).
  They were recorded in ``runs/signoff.csv`` from runs of the size, slack, routing and power items
  and of the placement item with ``--record`` on the same databases.

``SIGNOFF FAIL wagga_sb``: 21 checks passed; failed gatesim, routing, IR and LVS only because their
pending rows had nothing left to hold open, and record; open DRC, slack, clocks and electrical
(``runs/excerpts/top-signoff-fifth-pass.txt``). The run took 30 minutes.

The project's own checks on the same databases (``make check-scan-slice check-scan-top
check-four-state check-four-state-netlist check-flat-timing check-clock-tree check-cell-shares
check-outline``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS: the slice's 4 chains (5,848 flops) and all 20 chains of the block (38,918 flops) flushed
   * - four-state reset
     - PASS on the RTL and on the synthesized netlists (23 control outputs known after reset)
   * - flat timing
     - FAIL: setup -431.9 ps at SS in ``func`` (TNS -24.4 ns), +109.0 ps in ``shift``, +12.7 ps at FF;
       hold -36.0 ps at SS and -51.8 ps at FF. The SS ``func`` session also failed its own
       cross-check at ``u_slice3/arr_hdr[34]`` (-344.5 ps through the pin, -360.9 ps at its loads).
       The worst flat paths are the arrivals from the plane ingress units to S3, which miss the top's
       700 ps budget.
   * - clock tree
     - FAIL: at SS insertion 420.5 to 695.9 ps (limit 600), skew 213.0 ps over 38,918 flops (limit
       100), tap spread 21.1 ps (limit 20), the local tree of top tap 2 102.2 ps off the slices'; at FF
       skew 173.1 ps and tap spread 16.7 ps. The latest register is in channel port 3's issue queue.
   * - cell shares
     - FAIL: SLVT 8.67% of cells; hold buffers 10.60% of cell area over all levels (limit 10%), 6.55% at
       the top and 12.82% in the slice
   * - outline
     - PASS: 61.5% of the L by the levels' contents, 77.6% with the slices as blocks

DRC at sign-off
~~~~~~~~~~~~~~~

The deck ran on 198 of the die's 989 windows and found 393 markers in 3 rules, all in the top's own
wiring (the second pass: 7,796 in 24 rules). Traced in the final DEF:

- 296 of M4.W.3 (an M4 width an even multiple of the minimum), first at x = 322.5, y = 7.3 um: M4
  wires of the top run along y = 5.9 to 6.2 um from x = 236 to 334 um (for example ``net11441`` and
  ``plane_arr_credit[15]``), inside S2's outline (which starts at y = 5.976 um). S2 is mirrored, so
  the 0.337 um at the slice's north edge that the clipped obstructions left open lie at its bottom,
  and the router used them. The abstract's obstructions now cover the whole outline (above); the top
  has not been routed with it yet.
- 95 of M7.W.2 (M7 wider than 640 nm across), at y = 111.7 to 111.8 um in the band above S2: short
  pieces of the grid's 1.088 um M7 straps there (for example VSS at x = 289.44 um from y = 108.2 to
  115.3 um, VDD at x = 290.62 um from y = 106.4 to 117.3 um). Not yet mended.
- 2 of M5.W.3 (an M5 width an even multiple of the minimum), at S0's clock pin (x = 54.44 um, y =
  122.45 to 122.74 um): the slice's clock pin is 0.048 um wide, twice M5's minimum, and reaches
  0.144 um out of the slice, where the top's ``slice_clk_0`` wire joins it. Mending it changes the
  slice's pins, so the slice must be routed again.

Not run in this pass, and next
------------------------------

- ``make signoff`` from a clean checkout did not run. The top's routing stage alone took about 3 h 40 min
  in s9 (detailed route 2 h 54 min at 10 threads), and the slice's took about 3 h in the third
  pass, so one clean run does not yet fit in a working session.
- The top was not routed on the abstract whose obstructions cover the whole outline (a0ebdb5); the
  DRC markers inside S2's outline are expected to go with it, which is unchecked.
- ``make check-slice-budgets`` on s9's flat timing fails: the arrivals to S3 (-431.9 ps),
  ``rsp_credit`` (-161.2 ps) and the configuration writes (-139.3 ps) miss setup at SS; every group
  meets hold. The table in ``doc/floorplan.rst`` now gives these figures.
- Next, at their causes: setup repair at global route for the long crossings from the issue queues
  to the plane buffers, now that repair there is quick; margin for the band above S2 and S3 (55 to
  72% of its rows), so that the incremental route after repair leaves no overflow and the clocks
  there keep their arrival; repair of slew and capacitance on extracted parasitics in the ECO stage;
  a slice clock pin of minimum width inside the outline; the short M7 straps above S2.
