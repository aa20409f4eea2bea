Closure, fourth pass
====================

The fourth pass closes the slice's two misses with a scripted ECO on its routed database, shortens the
top's worst path in the plane buffer's read check, and works on the top's routing stage, whose repair
at global route had never finished on the third pass's floorplan. The slice was built in the working
build folder (the third pass's second build, then the ECO below). The top ran as trials in development
folders with the committed scripts: the old RTL in the working build (s8), and the new RTL from its
synthesis (g1) with variants of the routing stage (g2 to g7). No ``make signoff`` from a clean checkout
ran in this pass.

Slice ECO
---------

The third pass's slice missed setup at SS by 5.3 ps on three endpoints of the tracker's commit
shortcut, and one pin (``_39032_/A``, a BUFx2 on the constant output ``iss_req[51]``) was 6.4 ps over
the 320 ps slew limit, because synthesis shares one TIELOx1 among 33 loads. The routing stage's
repairs work on global-route parasitics and do not see either. The new ECO stage
(``flow/scripts/eco.tcl``, ``make slice-eco``) reads the routed database with the routing stage's
extracted parasitics and mends both:

- a standard-cell load of a tie cell whose input slew is within 20 ps of the limit gets a tie cell of
  its own beside it;
- each cell on a path within 5 ps of a setup miss in the ``func`` mode is swapped to its SLVT twin,
  which has the same layout, so no pin moves. The swaps stop at 30% SLVT cells.

On the slice it added one tie cell and swapped 77 cells (SLVT 2,464 to 2,541 of 31,527 cells). On the
routing stage's parasitics setup went from -5.3 to +9.2 ps and hold from +39.8 / +12.4 to +24.4 / +11.5
ps (SS / FF).

The new tie net has to be routed, and the first way of doing it failed. A detailed route that kept
the other nets' wires read 781, 775 and 775 violations in its first three iterations and was stopped.
The routed slice, read into a new session, already shows 318 markers of the router's own checker
(``drt::check_drc``: 205 end-of-line keep-outs, 51 metal spacing, 33 corner spacing, 18 end-of-line
spacing and 11 minimum width, all on M2 to M4), which sign-off's DRC does not flag and which the router
could not clear. The ECO now removes every signal wire and routes from the guides, as the routing stage
does. That route converged in 8 iterations (12,942, 2,754, 1,952, 145, 37, 5, 5 and 0 violations,
about 65 minutes at 6 threads).

Sign-off on that build (``signoff run signoff/wsb_slice.toml``) then passed slack and electrical, but
failed routing, LVS and parasitics on one net: the new tie net had no guide and no wire. Its two pins
lie in one gcell, the incremental global route gave it no guide, and the detailed router leaves a net
without guides open and does not count it. The ECO now gives such a net guides on M1 to M3 over its
pins' gcells (5e11221).

The second ECO run (6 threads, beside the top's trials) routed in 8 iterations (13,251, 2,575, 1,966,
154, 17, 11, 11 and 0 violations; the last took 37 minutes, 2 h in all). On its extracted parasitics:

.. list-table:: Slice, routing stage against ECO stage (func mode)
   :header-rows: 1

   * - Figure
     - Routing stage (third pass)
     - ECO stage (fourth pass)
   * - setup at SS
     - -5.3 ps (TNS -12.4 ps)
     - +9.0 ps
   * - hold at SS, FF
     - +39.8, +12.4 ps
     - +25.0, +12.5 ps
   * - pins over a slew, capacitance or fanout limit
     - 1 (``_39032_/A``, 326.3 ps)
     - 0
   * - SLVT cells
     - 2,464 of 31,527
     - 2,541 of 31,527

``signoff run signoff/wsb_slice.toml`` on this build gives SIGNOFF PASS with 28 checks passed (setup
+9.0 ps and hold +12.0 ps at their worst corners, static drop, gate-level runs, DRC and LVS passed;
``runs/excerpts/slice-signoff-fourth-pass.txt``). The slack and electrical rows of ``signoff/pending``
were removed. The build is the third pass's routed slice with this stage added, in a working build
folder; the slice has not yet passed in one ``make signoff`` from a clean checkout.

Top: read check of the plane buffer
-----------------------------------

The third pass's worst top path ran from channel port 3's issue queue head through plane buffer 1's
read grant into its SRAM address. Its compare of the chosen port's row against the four pending rows
and the row write register came after the arbiter and the row multiplexer. The plane buffer now
compares every port's row while the arbiter picks and selects the result (237edbc). The bench passes
14 of 14 with latency 9 / 9 and 1,987 headers per 1,000 cycles.

.. list-table:: Same floorplan and scripts, setup at SS
   :header-rows: 1

   * - Stage
     - Old RTL (s8, ac4f9ff)
     - New RTL (g1, 237edbc)
   * - placement (ideal clocks)
     - +1.4 ps
     - +54.0 ps
   * - clock tree (after hold repair)
     - -92.5 ps (TNS -8,596 ps)
     - -25.4 ps (TNS -182 ps)
   * - global route, before repair
     - -161.9 ps (TNS -26.5 ns), 7 overflowing edges
     - -179.8 ps (TNS -21.8 ns), 19 overflowing edges

Top: what global route costs
----------------------------

From the tree stage to global route the worst path loses 150 ps on g1. Two causes stand out on the
worst path:

- The plane buffer's clock arrives early. The tree stage sets each plane buffer 30 ps before the mean
  of the top's registers on placement parasitics (480.3 ps for plane buffer 1 on g1). On global-route
  parasitics the registers' mean is 509.9 ps and the plane buffers arrive at 437.5 to 462.1 ps, so the
  path launches at 531.9 ps and captures at 396.3 ps (early, with the 5% derate).
- One crossing of 60.6 fF is driven by a BUFx3 (``place10710``), which gives 197 ps of slew and 222 ps
  in the next gate. The top repairs only hold at this stage, so nothing rebuffers it.

Top: repair at global route
---------------------------

The third pass's trial t8 printed no row of ``repair_design`` in 1 h 50 min. ``global_route`` sets
all its switches at every call, and ``-start_incremental`` without flags turned off
``-allow_congestion`` and the resistance-aware layers and set 50 congestion iterations. The wrapper of
the top's routing stage now passes them to both incremental calls (ac4f9ff). With it, on the old RTL,
``repair_design`` at global route finished in about 3 minutes (292 buffers, 149 cells resized).

On g1, with 19 overflowing edges left, ``repair_design`` took 17 minutes (466 buffers) and hold repair
about an hour (189 hold buffers, -25.5 ps left, RSZ-0064). A stack sample showed the time in the
incremental route that every parasitics update calls (``updateDirtyRoutes``, FastRoute's congestion
history), so the cost of repair follows the overflow that global route leaves. The incremental route
at the end of repair then ended with congestion, and the parasitics estimate after antenna repair
stopped with EST-0005 (no global routes). The routing stage now routes all nets again where no global
routes are left. On trial g6 the routes were still there after the incremental route and were gone
after antenna repair, which is where the fallback ran.

Global-route trials on g1's tree-stage database (2 threads, 30 iterations) judged two settings
against g1 (critical nets 20%, lower layers derated by 0.20, 19 edges, -179.8 ps):

- critical nets 10%: 6 overflowing edges, setup -243.9 ps, hold -31.2 / -48.3 ps;
- lower layers derated by 0.15: 48 edges, setup -215.4 ps, hold -62.0 / -121.7 ps.

Neither is taken: fewer resistance-aware nets leave less overflow but lose 64 ps.

Two variants did not reach repair:

- g2 and g3 gave each plane buffer delay stages ahead of its clock buffer on global-route parasitics
  (1 or 2 stages toward 479.9 ps) and let setup repair run. ``repair_design`` then stopped with
  EST-0104 (inconsistent parasitics state), once with and once without an estimate after the new
  cells. The variant is not in the flow.

Top: detailed route
-------------------

Trial g4 ran the routing stage on g1 without its repair at global route, to see whether the new
floorplan routes at all. With 10 threads the router read:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 12
   * - violations
     - 39,555
     - 10,990
     - 9,541
     - 2,428
     - 1,594
     - 1,250, 1,136, 1,085, 1,057, 1,033, 976, 960
   * - minutes
     - 18.6
     - 20.7
     - 11.5
     - 7.7
     - 3.3
     - 2 to 3 each

The second pass's first iteration on the old floorplan had left 56,378.

Derating M6 at global route, so that the router spreads its M6 wires, does not help: trial g7 (g4
with M6 derated by 0.15) ended global route with 3,136 overflowing edges (2,197 on M6, against 19 in
all on g1) after 30 iterations that took over an hour, and setup at -371.8 ps. M6 over the slices is
full at the demand that the top has, so the next step is less demand there (fewer nets across the
slices, or narrower M6 straps over them), not a lower capacity. g7 was stopped in its first
detailed-route iteration. The report of the tenth
iteration holds 1,033 markers: 736 on M6, 166 on V6 and 63 on M7, mostly shorts (406), end-of-line
keep-outs (330) and cut spacing (153). They lie over the slices' edges that face the band: x = 240 to
420 um at y = 80 to 120 um (S2 and S3), and x = 0 to 200 um at y = 120 to 160 um (S0 and S1), where M6
is the top's only horizontal layer and its straps cross. The run peaked at 32 GB, and the kernel
killed it for memory after the twelfth iteration, once CI started beside it and the slice ECO (12 GB).

Not run in this pass
--------------------

- A detailed route of the top with repair at global route. Trial g6 ran the committed routing stage
  on g1's tree-stage database (4 threads). Its repair matched g1 (466 buffers; 189 hold buffers,
  -25.5 ps left), and its incremental route ended with congestion but kept its routes. Antenna repair
  then left none (the platform has no diode cell), so the fallback routed all nets again. That route
  was still running when the trial was stopped at the end of the pass, so no timing after repair
  and no detailed route came from it.
- The own checks of ``make own-checks``, which need a routed top.
- ``make signoff`` from a clean checkout.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at 5e11221 in 759 s.
