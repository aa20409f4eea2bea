Closure, seventh pass
=====================

The seventh pass finishes the release build (run r1), which the sixth pass started from a clean
clone with an empty build folder, and measures why the top's timing falls between global route and
the routed extraction. Trials ran beside it in development folders from r1's databases: gap (the
global-route and placement estimates against the extraction), tap (the top's sinks hung on the taps
by unit), cal (the routing stage with the layer capacitance scaled to the extraction) and chain (the
slice's scan chains ordered by clock branch).

Release build: the repair stage
-------------------------------

The sixth pass left r1's ``make signoff`` in the top's repair stage. The stage repaired slew,
capacitance, setup and hold on the ECO stage's extraction (686 new or resized cells, setup -49.6 ps
and hold +12.1 ps at SS before routing), removed the wires of 61,357 nets and routed every net again
from its guides. The route took 20 iterations and 1 h 49 min at 10 threads and left one violation:

::

   repair: 686 new or resized cells
   repair: 1418 nets touch them
   repair: wires of 61357 nets removed
   repair: 1 detailed route violations
   repair: 366 electrical violations left

On its extraction the stage read setup -257.1 ps at SS, hold +9.8 ps at SS and -39.0 ps at FF. The
ECO stage's database, which the repair started from, had read -154.1 ps. The repair was made on the
old wires' parasitics, and a new route of every net gives other wires, so the gain is lost and the
new route's own spread is added. The repair also used HB1xp67 delay cells as wire buffers
(``wire22893``, 305 ps on 30.2 fF with 701 ps of slew), because the stage frees the HB cells before
``repair_design``. The final database therefore comes from the ECO stage again (560d7b0), and the
repair stage stays as ``make top-repair`` outside the chain.

Release build: final and sign-off
---------------------------------

The next session moved the checkout to 560d7b0, whose only flow change is the final stage's source,
and ran ``make signoff WSB_THREADS=10`` again in the same folder. make rebuilt the top's final
database, netlist and GDS from the ECO stage's database and nothing else, then ran both sign-off
runs, the own checks and ``make handoff`` in 3,491 s:

::

   SIGNOFF PASS wsb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN wagga_sb (not signed off): 25 passed; open: drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   flat slow func: setup WNS -564.0 ps, TNS -24265.9 ps, hold WNS -7.3 ps, TNS -9.4 ps
   clock slow: skew over 38918 flops 175.9 ps (late arrivals), path skew 331.0 ps setup, -267.0 ps hold
   clock slow: slice taps 253.4 253.5 254.1 252.4 ps, spread 1.7 ps
   cell shares: SLVT 8.78% of cells, hold buffers 10.54% of cell area, FAIL
   handoff: PASS, views in build/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s9 (fifth pass, working build)
     - Release build r1
   * - Top setup at SS / FF (ps)
     - -133.9 / met
     - -154.1 / +193.4
   * - Top hold at SS / TT / FF (ps)
     - -36.0 / -46.1 / -51.8
     - -7.3 / -38.1 / -56.2
   * - Pins over the slew limit at SS, drivers over their capacitance limit
     - 797, 6
     - 392, 1
   * - Clock slew at TT, port skew at SS (ps)
     - 438.9, 99.7
     - 315.0, 96.7
   * - Top static drop
     - 1.22% (VSS)
     - 1.26%
   * - DRC markers at the top
     - 393 in 3 rules
     - 296 in 1 rule (M4.W.3)
   * - Flat setup at SS / FF, flat hold at FF (ps)
     - -431.9 / +12.7, -51.8
     - -564.0 / -104.6, -56.2
   * - Flat skew and insertion at SS (ps)
     - 213.0, 420.5 to 695.9
     - 175.9, 436.9 to 680.0
   * - Tap spread at SS (ps)
     - 21.1
     - 1.7
   * - Hold-buffer share, all levels
     - 10.60%
     - 10.54%

The M7 and M5 rules that s9 broke are gone. The 296 markers of M4.W.3 are the same count as s9's,
although r1's slices have the full-outline abstract, so the fifth pass's cause (top wires in the
clipped abstract's gap) was wrong. All 296 markers are the two ends of 148 M4 pads, 0.216 x 0.096 um,
of the slice grid's M4 to M5 via arrays at the register files' supply bars
(``via4_5_216_96_2_1_250_58`` in the slice DEF); ``runs/register-file-vias.rst`` maps each one. The
slice's own DRC does not flag them, even in windows that hold the register files (two more draws,
``--seed 1`` and ``2``), because there the deck draws each register file's LEF pins and the pad lies
inside its bar. Inside a slice placed at the top the register files are empty cells, so each pad
stands alone. The slice grid now joins each bar with one VIA45, whose pad is 0.046 x 0.024 um
(df210ac); this was checked on the slice floorplan only, and no DRC has run on it yet. The flat timing's arrivals into S3 (``arr_hdr``) miss by 564.0 ps, which
``doc/floorplan.rst`` traces to the slice view's missing transition limit. The slice taps now agree
within 1.7 ps, and the tap spread target is met.

Global route against the extraction
-----------------------------------

On r1 the top read -100.1 ps at SS after the repair at global route and -193.7 ps once routed and
extracted. The slice lost 21.8 ps the same way (-19.7 to -41.5 ps). Trial gap wrote the global-route
estimate of r1's ``global_route.odb`` as SPEF (``estimate_parasitics -global_routing -spef_file``)
and compared it net by net with the routing stage's extraction of the same netlist (62,483 nets at
the top, 32,343 in the slice).

.. list-table::
   :header-rows: 1

   * - Nets by estimated capacitance
     - Top nets
     - Top: extracted / estimated capacitance
     - Top: extracted / estimated resistance
     - Slice: extracted / estimated capacitance
   * - under 2 fF
     - 42,539
     - 0.79
     - 0.74
     - 0.78
   * - 2 to 5 fF
     - 3,769
     - 1.04
     - 0.89
     - 0.92
   * - 5 to 10 fF
     - 3,054
     - 1.04
     - 0.86
     - 0.94
   * - 10 to 20 fF
     - 2,517
     - 1.18
     - 0.97
     - 0.99
   * - 20 to 40 fF
     - 1,350
     - 1.14
     - 1.02
     - 1.03 (13 nets)
   * - 40 fF and more
     - 533
     - 1.17
     - 1.03
     - none

The routed top's long nets carry 14 to 18% more capacitance than global route estimates, with the
same resistance within 3%, so the wires are as long as their guides and the difference is per unit
length. The slice's nets match their estimate. A least-squares fit of the extraction on each net's
guide length by layer put most of the difference on M4, M6 and M7. With every layer's capacitance
scaled by 1.16 (the ratio of the nets over 10 fF), the estimate of the same database read:

.. list-table::
   :header-rows: 1

   * - Parasitics of r1's top after the repair at global route
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS, worst corner (ps)
   * - global-route estimate, platform layer values
     - -100.1
     - -6,728.6
     - -41.5
   * - global-route estimate, capacitance times 1.16
     - -177.1
     - -22,557.8
     - -56.9
   * - global-route estimate, fitted factor by layer
     - -202.3
     - -26,177.7
     - -69.4
   * - extraction after the detailed route
     - -193.7
     - -16,170.6
     - -52.5

The single factor is within 17 ps of the extraction's WNS and 4 ps of its hold, so the repair at
global route has been working on wires about 16% lighter than the ones that it gets. The placement
estimate of r1's tree-stage database is further off on long nets (1.24 to 1.43 times the capacitance,
0.67 to 0.89 times the resistance, from the average wire values of the platform) and is left as it
is: the repair at global route, which sees the layers, is where the long nets are buffered.

The top's routing settings now scale every layer's capacitance by 1.16 before global route
(b1c6499). Trial cal ran the routing stage with it from r1's tree-stage database at 10 threads:

.. list-table::
   :header-rows: 1

   * - Routing stage on r1's tree
     - r1 (platform values)
     - Trial cal (capacitance times 1.16)
   * - Global route before repair, setup / hold at SS (ps)
     - -416.6 / -49.7
     - -276.5 / -44.4
   * - After repair_design
     - -235.2, 641 buffers in 488 nets, 288 resized
     - -358.5, 885 buffers in 671 nets, 416 resized
   * - After setup repair (50 passes)
     - -39.1, 53 endpoints left
     - -152.9, 214 endpoints left
   * - After hold repair and the incremental route, setup at SS / hold at FF (ps)
     - -100.1 / -41.5
     - -290.0 / -114.8
   * - Overflowing edges after the incremental route
     - 6
     - 4
   * - Repair time (beside other runs)
     - 1 h 12 min
     - about 2 h

Global route itself came out different: before repair it read -276.5 ps where r1 read -416.6 ps on
its lighter estimate. On the heavier wires the setup repair stopped at -152.9 ps after its 50 passes,
and the incremental route after hold repair lengthened some repaired nets again: the worst path
after it starts at channel port 2's ``entry_data[98]``, whose flop drives 62.8 fF at 815.9 ps of
slew. So the repair at global route does not converge on the top's long crossings once it sees their
real load, which the platform's values had hidden until extraction. The detailed route of trial cal
was killed by the kernel's out-of-memory killer 21 minutes into its first iteration (33.5 GB), when
trial next's repair and trial chain's slice ran beside it, so its routed result is not known. The
scale stays in the flow because it makes the global-route figures, on which every later trial is
judged, agree with the extraction.

Slice pins: a transition limit in the slice's views
---------------------------------------------------

The flat timing's worst path (``doc/floorplan.rst``, section Slice budgets) enters S3 at
``arr_hdr[84]`` with 1.6 ns of slew, which neither the top's repair nor its sign-off saw: the slice's
timing view, from ``write_timing_model``, gives each input pin a scalar setup time and no transition
limit, and the SDC sets none. The abstract stage now gives every input pin of the slice's views the
standard cells' limit of 320 ps (``max_transition : 320``, 4450f0d). In trial next the top was built again from
synthesis on r1's slice with these views, at 8 threads. Its placement stage found 62 slew and 1
capacitance violations before repair, and then one new buffer (a BUFx16f placed over plane buffer 1,
9 um from its edge) was out of the legalizer's default reach (DPL-0036), so placement now legalizes
within 1500 sites and 300 rows (e17db6f). On the placement estimate the slice input pins then read:

.. list-table::
   :header-rows: 1

   * - Placed top
     - Slice input pins
     - Worst slew (ps)
     - Pins over 320 ps
   * - release build r1
     - 2,200
     - 836.8 (``u_slice3/arr_hdr[302]``)
     - 1,350
   * - trial next, views with the limit
     - 2,200
     - 311.7 (``u_slice1/arr_hdr[483]``)
     - 0

The placement at 8 threads read +59.0 ps at SS (r1 at 10 threads: +7.8 ps) and the tree stage +1.9 ps
after repair. Its global route then read -523.5 ps and hold -218.2 ps before repair, with the
calibrated capacitance: channel port 3's count registers in the channel between S2 and S3 were
clocked at 786 ps, 346 ps after the reset register that feeds them, which is the long clock net of
the next section on this placement.

The long clock nets
-------------------

The hold misses at FF of r1's sign-off are channel port 3's issue queue count loop
(``store_count[1]`` to ``store_count[3]``, -56.2 ps) and its neighbours. The launching bit hangs on
top tap 3's tree and arrives at 306.4 ps; the capturing bit hangs on top tap 2's tree and arrives at
465.0 ps, of which 159.2 ps is the last stage: ``clkbuf_2_0__f_top_clk_2_regs`` (BUFx12 at 234.6,
80.7 um) drives 13 leaf buffers over 297 um of M6 and M7 (83 fF), from the hub's south edge (x = 222
to 259 um, y = 2 to 26 um) to the channel between S2 and S3 (x = 330 um, y = 69 to 74 um), where
channel port 3's write pointer, count and credit registers sit. The same net delays the capture of
the worst setup path by 200 ps at SS. The tree builder made this topology at the tree stage; the
leaf buffers have not moved since.

Trial tap hung each unit's sinks (the first three levels of the register's name) on the top tap
nearest the unit's centre, so that a unit's own loops share one tree. 408 sinks moved away from their
nearest tap. Before repair the tree read setup -59.2 ps and hold -107.2 / -90.8 ps (SS / FF), against
-40.0 ps and -79.8 / -77.2 ps for r1's tree, and the registers spread from 465.5 to 583.6 ps (r1: 471.7
to 576.9 ps). It was worse on every figure and is not taken.

Trial bd gave the tree builder a buffer distance of 40 um (``-distance_between_buffers 40``). Before
repair it read setup -38.2 ps and hold -81.4 / -77.5 ps, and the same long nets came out with the same
half-perimeters, so the option does not reach these nets. Trial split cut every clock net after the
tree: each load more than 40 um from its driver went to a BUFx12 of its own, one for each group of
far loads within 30 um. 226 nets took 255 buffers, and the nets over 60 um with registers on them
fell from 104 (1,020 register pins) to 13 (117 pins). Before repair it read setup -43.5 ps, TNS
-279.0 ps and hold -76.6 / -62.8 ps. But the long wire stays between the driver and each new buffer,
so the wire's own delay, which is most of the 159 ps, stays too, and the split is not taken.

The tree stage's estimate is what lets such a net through. On r1's tree the routed clock nets of over
20 fF carry 1.41 times the capacitance of the tree stage's estimate (``set_wire_rc -clock -layer
M5``) and 0.85 times its resistance. ``clknet_2_0__leaf_top_clk_2_regs`` reads 39.3 fF on the estimate
and 66.4 fF routed, with the same resistance (5.3 and 5.2 kohm). A tree built and balanced on the
routed capacitance, or a topology that keeps each top tap's sinks within reach of one branch, is
left for the next pass.

Slice: scan chains by clock branch
----------------------------------

Trial chain builds the slice from synthesis to its final views at 4 threads, with the top's chain
ordering added to the slice's tree stage (345fe60, 431bb95), the HB delay cells freed only after
``repair_design`` at global route (ba6550d), and a full global route where the incremental route after
repair stops with GRT-0228 (c60be5b), which it did twice at the same gcell after 3,680 hold buffers.
Its tree stage reproduced trial sc of the sixth pass: 5,848 scan flops reordered over 200 to 222
clock nets a chain, 204 long steps buffered, setup +21.9 ps and hold +21.6 / +9.6 ps (SS / FF) after
repair. The hold cells, counted as ``check-cell-shares`` counts them (instances named ``hold<N>`` and
HB cells, over standard cells without fill, taps and decaps):

.. list-table::
   :header-rows: 1

   * - Slice database
     - Release build r1
     - Trial chain
   * - After the tree stage
     - 4,087 cells, 8.99% of 4,638.6 um2
     - 1,412 cells, 3.29% of 4,380.5 um2
   * - After repair at global route
     - 6,279 cells, 13.17% of 4,861.8 um2
     - 5,793 cells, 12.25% of 4,826.3 um2
   * - Setup at SS / hold at SS and FF after repair at global route (ps)
     - -19.7 / +35.4, +14.0
     - -13.1 / +39.6, +11.7

The repair at global route adds 2,192 hold cells in r1 and 4,381 in trial chain, so most of the tree
stage's saving is lost there, and the share stays over 10%. Which endpoints the global-route repair
buffers has not been traced yet. Trial chain's detailed route then converged to 0 violations. On the
flow's own extraction the routing stage read setup -27.7 ps at SS (r1: -41.5 ps) and hold +39.1 /
+10.0 ps, and the ECO stage +6.1 ps (r1: +5.2 ps) and hold +31.9 / +10.0 ps, with no electrical
violation and the same 5,793 hold cells (12.25%) on its database. Its sign-off run (``signoff run
signoff/wsb_slice.toml`` on the trial's final database) passed every check but ``record``: setup
+3.1 ps at SS (r1: +0.8 ps), hold +31.9 ps at SS and +12.6 ps at FF, clock skew 35.1 ps (r1: 38.3 ps),
static drop 0.24%, DRC and LVS clean. ``record`` failed on the wire length, 188,179 um against the
180,260 um that ``runs/signoff.csv`` holds from an earlier build, which a sign-off run with
``--record`` of the next build will write again.

Not run
-------

- No ``make signoff`` ran from a clean checkout in one session: the release build ran in two.
- The repair stage with the other nets' wires kept was not run to the end on r1.
- The trials tap and bd stopped after the tree, and trial gap ran no route.
- The sign-off's DRC drew 198 of the top's 989 windows and 36 of the slice's 90.
