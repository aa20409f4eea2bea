Closure, ninth pass
===================

The ninth pass traces the late registers of release build r2's top at global route to their cause,
one top tap's local tree, and measures how far global route's wire capacitance lies above the
placement estimate on which the tree stage repairs. It continues r2's top (at 5585927) through its
routing stage, and builds the slice with three VIA45 at each register file crossing from a clean
clone of main (release build r3).

Top tap 2 at global route
-------------------------

A global route of r2's tree-stage database with the routing stage's settings, timed without repair
(24 minutes at 2 threads; the same route as the routing stage's own), reads -455.5 ps and
-116,896 ps of TNS at SS, and hold -286.6 / -310.7 ps at SS / FF. The top's 15,526 registers are
clocked from 456.2 to 915.1 ps at SS, with the 99th percentile at 902.9 ps. Grouped by the tap that
feeds them:

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - Where
     - Clock arrival at SS (ps)
   * - top tap 0
     - 5,923
     - west half, band and under S0
     - 456.2 to 528.6
   * - top tap 1
     - 5,671
     - band, under S1, hub (609)
     - 464.2 to 537.7
   * - top tap 2
     - 2,279
     - band above S2 (1,305), hub (873), strip under S2 (70)
     - 535.6 to 915.1
   * - top tap 3
     - 831
     - band above S3
     - 498.0 to 545.4
   * - channel taps 0 and 1
     - 324 and 502
     - the channels between the slices of each pair
     - 498.7 to 566.7

Every late register hangs on top tap 2. Its tap net runs from the tap in the band above S2
(x = 282 um) to its first buffer, which the tree builder put at the middle of the tap's sinks, in
the hub west of S2 (x = 235 um, y = 58 um), and its next net (``clknet_1_1__leaf_top_clk_2``, 10
pins, 87 fF of wire at global route) runs from the hub up to the band and back down over S2 to the
strip under it: on M7 up the hub, along the band in a staircase of short M6 and M7 pieces, and down
over S2 on M7 to a leaf buffer at y = 3 um. The timer puts 105 ps of wire delay on the tap net and
about 245 ps on the next one at SS, against 27 ps on the tree stage's estimate; the register
block's ``hrdata`` (914.8 ps) sits at the end of that net's longest branch.

The hub and the strip under the east slices are open on every layer, and no other tap is nearer
to them than a slice's width. The tree stage now hangs every top sink there on a tap of its own
(``hub_tap``, net ``hub_clk``), and top tap 2 keeps the band. The trial hub (r2's placement, 6
threads, the tree stage and a global route) fed that tap from the far end of the east H-tree leaf;
the commit feeds it from a leaf buffer of its own (``htree_hub``) on the H-tree branch, which passes
over the hub, so that it stands at the same depth as the other taps. That form is first built in
the release build below.

.. list-table::
   :header-rows: 1

   * - At global route, before repair
     - r2
     - trial hub
     - r2 at 1f79beb
   * - Setup WNS / TNS at SS
     - -455.5 ps / -116.9 ns
     - -356.4 ps / -11.8 ns
     - -350.5 ps / -36.7 ns
   * - Hold WNS at SS / FF
     - -286.6 / -310.7 ps
     - -19.7 / -69.7 ps
     - -11.6 / -34.8 ps
   * - Top register clock arrivals at SS
     - 456.2 to 915.1 ps (1st to 99th percentile 465.9 to 902.9)
     - 474.5 to 633.8 ps (476.6 to 611.7)
     - 458.2 to 609.3 ps (467.6 to 578.6)
   * - Hub tap's registers
     - (on top tap 2)
     - 2,317, 539.8 to 633.8 ps
     - 2,317, 496.1 to 592.8 ps
   * - Slew violations at SS (pins)
     - 1,524 (461 scan enable pins)
     - 1,015 (49 scan enable pins)
     - not counted
   * - Overflowing gcell edges after 30 iterations
     - 14
     - 20, at the north-west corner of S2
     - 20

In trial hub the hub's registers still arrived about 50 ps after top tap 0's, fed from the end of
the east leaf. With the leaf buffer of its own (r2 at 1f79beb, the same global route timed without
repair in a development run at 2 threads) they arrive with the others, and what is left is an offset
between the H-tree's two halves: top tap 0's registers have a median of 492 to 498 ps, top tap 2's
558 ps and top tap 3's 543 ps, so the east half's local trees land about 50 ps later once routed,
on trees that the tree stage matched on its estimate. The latest registers are channel port 2's
store slot 8 in the band above S2 (609.3 ps). ``runs/excerpts/clock-taps-ninth.txt`` lists the
arrivals by tap and region for r2 and for r2 at 1f79beb.

Most of that offset lies in the H-tree itself on global route's estimate: its east leaf buffer
arrives at 192.1 ps against 170.2 ps for the west one (195.9 and 196.7 ps on the tree stage's
estimate), and the taps of S2 and S3 at 242.0 and 229.8 ps against 209.4 and 208.0 ps for S0 and S1.
The routing stage gives the H-tree's four nets guides of their own on M6 and M7 before detailed
routing, so global route's estimate of them is not what is built; the routed H-tree has not been
measured in this pass.

Wire capacitance at global route
--------------------------------

For each of the 59,102 signal nets of r2's top, the wire capacitance of the placement estimate
(the platform's 0.173 fF/um) was compared with global route's (the routing stage's layers, times
1.16), on the same database (``estimate_parasitics -spef_file`` and the timer's net capacitance,
in development scripts):

.. list-table::
   :header-rows: 1

   * - Placement estimate of the net
     - Nets
     - Global route / placement, total
     - Median
     - 10th to 90th percentile
   * - 2 to 5 fF
     - 4,636
     - 1.341
     - 1.264
     - 1.100 to 1.502
   * - 5 to 10 fF
     - 3,413
     - 1.328
     - 1.257
     - 1.119 to 1.541
   * - 10 to 20 fF
     - 3,979
     - 1.394
     - 1.242
     - 1.114 to 1.891
   * - 20 to 40 fF
     - 1,635
     - 1.365
     - 1.258
     - 1.112 to 1.848

The tree stage now repairs slew and capacitance on 1.4 times the platform's signal wire
capacitance, with the routing stage's 10% margins. In trial hub, which has this change, the tree
stage's repair_design found 427 slew violations and inserted 818 buffers (r2: 59 and 184), for
169 um2 more cell area (57,245 against 57,076 um2). Global route still leaves 1,015 pins over the
slew limit. On the 502 nets that carry them, 358 have more than twice their placement estimate at
global route (for example 18 fF to 77 fF on a net into S3's arrival pins): those are detours that no
single factor covers, and the repair at global route must take them.

Repair at global route
----------------------

repair_design at the routing stage's global route printed no progress row for more than 40 minutes
in trial top8b of the eighth pass, and had printed none after 44 minutes in trial hub, where it was stopped. The stage's
incremental route ran two congestion iterations at each parasitics update, and with 14 to 20
overflowing edges left each update rerouted the congested region. Trial inc0 ran the same
repair_design on trial hub's global route with no congestion iterations in the updates (2 threads):

- 172 s, 1,274 buffers in 670 nets and 42 cells resized
- slew violations 1,015 to 0, capacitance violations 3 to 0
- setup at SS -356.4 to -104.6 ps (TNS -11.8 to -3.2 ns), hold unchanged (-19.7 / -69.7 ps)

The routing stage now starts its incremental route with no congestion iterations; the end of the
incremental route still runs 30.

Slice with three register file cuts (release build r3)
------------------------------------------------------

Release build r3 is a clean clone of main at e194aa0, whose slice grid joins each register file bar
to each M5 strap with three VIA45 (e9b48e8). Its slice synthesis was copied from r2, whose inputs
hash the same, and the slice ran from its floorplan at 7 threads. Its detailed route went
14,535, 3,037, 2,692, 723, 349 and then slowly down to 118 violations at the 21st iteration, and
stood at 117 or 118 up to the 26th, where it was stopped (r2's slice: 0 at the 12th). At the 25th
iteration the 117 were 84 end-of-line keep-outs, 17 spacing, 15 shorts and one cut spacing, and
111 of them lay on M4 at x = 46.96 to 47.00 um, the edges of the extra pads beside a register file's
pins, between the pads (VSS) and signal wires into the register file. The change is reverted
(f046bc9), so the slice's drop miss (0.535%) stands. The pads are three separate M4 shapes; a single
M4 shape over all three cuts has not been tried, nor checked against M4.W.3.

Release build r2, top at 1f79beb
--------------------------------

The first run of r2's routing stage in this pass, at 5585927, finished ``repair_design`` at global
route (763 slew violations, 1,468 buffers in 760 nets) and was stopped in ``repair_timing`` at
2,600 iterations (WNS -107.5 ps), once trial hub had found top tap 2's cause. r2's checkout then
took main at 1f79beb (the hub tap with its leaf buffer, the scaled repair at the tree stage, no
congestion iterations in the incremental updates, and the slice grid as r2 built it, so the slice
stages stood). ``make top-final`` with 12 threads ran the tree stage again from r2's placement:

- tree stage: 11 minutes; registers 503.1 to 577.3 ps on its estimate (slices centred at 542.3 ps);
  setup -8.5 / +123.9 ps, hold +13.0 / +8.0 ps at SS / FF; 57,302 um2 of cells
- global route: 18 minutes; before repair setup -350.5 ps at SS (``plane_unit[2].u_buffer.read_busy``
  to channel port 1's data, through a 41.5 fF net at 667 ps of slew), hold -11.6 / -34.8 ps at
  SS / FF (r2 at 5585927: -286.6 / -310.7 ps)
- ``repair_design`` at global route: 680 slew and 4 capacitance violations, 1,277 buffers in 680
  nets, a few minutes
- ``repair_timing``: setup -170.3 to +0.7 ps at SS in 362 iterations, hold -34.8 to +10.0 ps with
  148 hold buffers. The two repairs ran from the end of global route (17:01) to the stop (17:53),
  most of it in setup repair, where each move reroutes its nets (a stack sample showed FastRoute's
  maze route under ``updateDirtyRoutes``)
- legalization then failed (DPL-0036) on 13 wire buffers of the repair, which stood over a slice
  beyond the legalizer's default reach (500 sites, 100 rows), and the stage stopped

The routing stage now legalizes with the placement stage's reach (b1f6eaa), and r2's top routed
again from its tree stage at b1f6eaa with 14 threads (started 17:59). Its global route and repairs
repeated the figures above, and legalization passed. After the end of the incremental route (30
congestion iterations over the repaired nets) the stage read, at 19:08:

- setup -126.5 ps at SS: channel port 3's issue queue ``entry_data[100]`` to plane buffer 1's SRAM
  address, through a BUFx3 on 65.8 fF (215 ps of slew, 267 ps to the next gate), with the SRAM
  clocked 117 ps before the launching register; +202.4 ps at FF
- hold +16.5 ps at SS and -11.4 ps at FF

So the end of the incremental route and the wider legalization lost 127 ps of the repair's setup.

Detailed routing (19:08 to 20:35, 14 threads, peak 37.1 GB) went 45,784, 10,697, 8,544, 1,789,
962, 646, 558, 436, 362, 262, 85, 47, 39, 39, 1, 1 and 0 violations: the top's first detailed
route to 0 violations since release build r1, in 17 iterations (r1: 42,758, 10,531, 8,224, 1,443,
...). The routing stage's own extraction read setup -99.1 ps at SS (TNS -3.9 ns) and +186.4 ps at
FF, hold +7.7 ps at SS and -12.6 ps at FF. The ECO stage's threshold swaps took setup to +8.5 ps at
SS (TNS 0) and left hold at FF at -12.6 ps and 129 electrical violations; ``make top-final`` ended
at 20:42 (``runs/top_final_r2.png``).

Clock arrivals on that extraction, at SS, top registers only (development script, before the ECO's
swaps; ``runs/excerpts/clock-taps-ninth.txt``):

- top registers 506.3 to 601.8 ps, 1st to 99th percentile 511.0 to 580.4 ps (r1's flat figures:
  436.9 to 680.0 ps)
- the four slice clock pins 242.7 to 246.0 ps, so the routed H-tree's halves agree within 3.3 ps,
  unlike global route's estimate of it
- by tap, medians 536 to 569 ps; the latest registers are channel port 2's data in the band above
  S2 (601.8 ps)

With the slice's own registers 240 to 322 ps behind its pin (r2's slice), the flat spread would run
from about 483 to 602 ps. The flat skew and insertion are the sign-off's and ``check-clock-tree``'s
to measure, and have not been measured on this build in this pass.

The sign-off's timing checks ran on this final top at 20:51 (``signoff run signoff/wagga_sb.toml
--only parasitics,corners,slack,clocks,electrical`` in a folder of their own; the slices timed by
their views):

- parasitics: pass (3 of 3); corners: pass (11 of 11)
- slack: open, 34 of 36 items pass. Setup passes at every corner and mode. Hold misses at FF by
  5.6 ps in func and shift, at 15 of 34,587 endpoints (34.6 ps in all), the worst plane buffer 3's
  ``line_upper[53]`` to its SRAM's ``wd_in[181]``. Release build r1: setup -154.1 ps at SS and
  hold -56.2 ps at FF.
- electrical: open, 7 of 13 items pass. Capacitance passes; 129 pins at SS, 56 at TT and 48 at FF
  are over the 320 ps slew limit (r1: 392, 72 and 63), the worst channel port 2's ``dat[95]`` at
  1.104 ns.
- clocks: open, 8 of 10 items pass (22 minutes). Port skew passes at every corner: 50.2 ps at SS
  (at most 55.6 ps; the latest port register channel port 2's ``dat[121]`` at 565.3 ps against a
  mean of 515.2 ps), 37.4 ps at TT and 29.4 ps at FF. Clock slew at TT is over 60 ps at 5 of
  15,526 register clock pins, worst 92.0 ps at plane buffer 0's ``second_beat[60]``. Release
  build r1: clock slew 315.0 ps at 584 pins, port skew 96.7 ps at SS.
- the run's figures: setup slack +8.5 ps, hold slack -5.6 ps; verdict SIGNOFF PARTIAL (the other
  checks not run)

Where the review's findings stand
---------------------------------

1. Regions: not changed in this pass. r2's placement fills 58.8% of the L (``top-check``, against
   58%), and global route leaves 14 to 20 overflowing gcell edges, most of them at the north-west
   corner of S2, where the hub meets the band. r2's top routed to 0 violations in 17 iterations and
   1 h 25 min at 14 threads, in a stage that writes its database.
2. Long paths and the repair at global route: on r2 the repair at global route ended with setup
   met at SS (+0.7 ps) and hold met (+10.0 ps) on global route's estimate, and the route of the
   repaired nets then left -126.5 ps at SS and -11.4 ps of hold at FF, against -100.1 ps and
   -41.5 ps at the same point on release build r1. The slowness of ``repair_design`` there came
   from the congestion iterations of its incremental updates; setup repair is still slow for the
   same kind of reason (every move reroutes).
3. Clock: the cause of the top's late registers at global route (top tap 2's tree, spread over
   the hub, the band and the strip under S2) is fixed in the tree stage. No top has been routed
   with it yet, so insertion, skew and slew after routing are not measured.
4. IR: the slice's drop miss (0.535%) stands; the three-cut grid did not route. The top's grid is
   unchanged.
5. Reset: closed in an earlier pass; nothing changed.
6. Throughput: closed in an earlier pass; nothing changed.
7. The slice is r2's (hold +15.4 ps at FF); its drop is over the limit, as above.
