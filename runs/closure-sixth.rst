Closure, sixth pass
===================

The sixth pass mends the three DRC rules that the fifth pass's sign-off run found, adds a repair
stage on the routed top's extraction, repairs setup at the top's tree and global-route stages, and
starts the release build: a clean checkout with an empty build folder, which builds the slice and
the top through the committed flow with ``make``. Trials ran beside it in development folders from
the fifth pass's databases or from a placement of their own: e1 and e2 (the repair stage on run s9's
routed database), x1 (the top at 4 threads through the tree), x2 (a density limit over the band above
S2 and S3) and x3 (setup repair at the tree stage, on x1's tree).

DRC: what the fifth pass's markers were
---------------------------------------

M7.W.2. The deck's rule is ``m7.sized(-320.nm, 0).sized(320.nm, 0)``, "Max. horizontal width of M7:
640nm": any M7 shape wider than 0.64 um in x. The fifth pass's 95 markers are not short pieces of
straps, as its record said, but whole straps, for example VSS at x = 2.187 um from y = 115.28 to
223.28 um: every 1.088 um M7 strap in the 198 windows that the deck ran. Each 1.088 um pair of the top
grid and of the slices' macro grid is now two pairs of 0.544 um at the same pitch (8606d9c), the same
metal in M7. A trial floorplan built them without a message from the grid generator.

M5.W.3. The slice's clock pin was 0.048 um wide, twice M5's minimum, which the deck's rule forbids (an
M5 width may not be an even multiple of the minimum up to 480 nm), and it stood centred on the south
edge, 0.144 um outside the slice, where the top's wire lands on it. It is now 0.072 um wide and inside
the outline (97ae3fc). This changes the slice, which is built again in the release build.

M4.W.3. The top's M4 wires inside S2's outline (296 markers) came from the clipped abstract of the
fifth pass; the abstract's obstructions cover the whole outline since a0ebdb5. The release build
routes the top on that abstract for the first time.

Slice: one tie cell for each constant input
-------------------------------------------

Synthesis shares one tie cell among all constant inputs, and the flow had no tie repair before
routing. The fourth pass's slice ECO found one load of a shared tie net at 326.3 ps of input slew, over
the 320 ps limit; its new tie cell made the ECO stage route every net again (2 h 0 min at 6 threads).
Placement now gives each constant input a tie cell of its own (``repair_tie_fanout``, 97ae3fc): 37
TIELO and 256 TIEHI cells in a development placement of the slice, 8 TIELO at the top.

Release build: the slice
------------------------

The release build runs in ``/var/cache`` from a clean clone of 97ae3fc with an empty build folder:
``make slice-final WSB_THREADS=6``, then ``signoff run signoff/wsb_slice.toml`` (run r1). The slice
went from synthesis to its final views in 6,230 s (1 h 44 min): its detailed route converged to 0
violations in 1 h 23 min, and its ECO stage added no tie cell and swapped 90 cells to SLVT, so nothing
was routed again (the fourth pass's ECO took 2 h 0 min). On the flow's extraction the routing stage
read setup -41.5 ps at SS and the ECO stage +5.2 ps, hold +30.0 ps (SS) and +10.8 ps (FF).

``SIGNOFF PASS wsb_slice``: 27 checks passed (run r1's sign-off took 6 min). Its figures: setup
+0.8 ps at SS, +198.9 ps at FF; hold +30.0 ps at SS, +13.1 ps at FF; clock skew 38.3 ps and clock slew
29.6 ps; port skew 20.1 ps; static drop 0.24% (1.68 mV); 32,052 cells placed, 4,861.8 um2 of cells,
0 router violations; DRC passed on the 36 of 90 windows that the deck drew. Setup at SS passes by
0.8 ps, which is no margin: the ECO stage's swaps aim at 5 ps on the flow's own extraction, which
reads 4.4 ps more than sign-off's here.

Top: the tree stage repairs setup
---------------------------------

Trial x1 placed the top with the committed scripts at 4 threads (run s9 had 10). Placement read
-99.2 ps at SS (s9: +31.5 ps) and the tree stage -173.2 ps (s9: -14.3 ps), on channel port 3's issue
queue count loop: ``store_count[2]`` to ``store_count[1]`` through 20 gates, a BUFx3 on 38.2 fF
(149.2 ps in the NAND2 behind it), and the two bits of the counter 85 ps apart in clock arrival
(523.8 and 438.3 ps). The tree stage repaired hold only, a choice of the first passes, when setup
repair ran over 570 iterations without gain on the crossings of their floorplans. Trial x3 ran the
stage's repair again from x1's tree with setup first: -170.8 to +5.7 ps in 109 s, and after hold repair
+5.9 ps setup and +13.1 ps hold at SS (+2.3 ps hold at FF). The tree stage now does so (8606d9c).

The placement's timing depends on the thread count (timing-driven global placement), so the same
scripts gave -99.2 ps at 4 threads and +31.5 ps at 10. The release build pins its thread count.

Top: no density limit over the band
-----------------------------------

Trial x2 put a placement blockage with a density limit of 40% over the band above S2 and S3 (x =
223.56 to 428.72 um, y = 105.336 to 117.72 um) in the floorplan. The detailed placer treats such a
blockage as a full one, hard or soft: placement stopped with DPL-0036 on the output buffers of channel
ports 2 and 3, whose pins lie on the band's north edge. A limit that only global placement sees
would need a change in the placement script, which the slice shares.

Top: repair on the routed database
----------------------------------

The routing stage repairs on global-route parasitics, and s9's routed wires were longer: after its
ECO stage it left 797 pins over the slew limit, 6 drivers over their capacitance limit, setup at
-133.9 ps and hold at -36.0 ps (SS) and -54.3 ps (FF, on the flow's own extraction). A new top stage
(``flow/wagga_sb/repair.tcl``, ``make top-repair``) reads the ECO stage's database and extraction,
repairs slew, capacitance, setup and hold there, legalizes the new and resized cells with every other
cell locked, removes the wires of the nets that touch them, routes those nets globally and in detail
with every other wire kept, fills, and extracts again.

On s9's ECO database (trial e1, 4 threads): ``repair_design`` found 659 slew and 1 capacitance
violations and inserted 232 buffers and resized 288 cells; ``repair_timing`` then took setup from
-133.9 to +0.8 ps and hold to +18.3 ps at SS and +5.0 ps at FF, on the extraction for every net it
left alone and without wires for those it changed (EST-0027; placement estimates beside the
extraction stop the incremental global route with EST-0104, trial e2's first try). 1,119 cells were
new or resized, and the wires of 1,424 nets were removed. The detailed route stopped 12 minutes into
its first iteration with DRT-1231 (``u_router.slice_queue[3].u_queue.store_slot[1].slot_data[10]``'s
scan enable pin has no access point), a register that the repair had not touched. The stage now
removes the wire of such a pin's net and starts the route again, up to six times.

Trial e2 ran the stage again with that retry. The route stopped at the same pin after 30% of its
first iteration (7,310 violations), removed the wire of ``net13384`` and started again, and the new
route read 13,341 violations at 20% and 19,778 at 50% of its first iteration, about what a route of
every net reads in its first iteration (42,431 on s9), at 32 GB for 4 threads. It was stopped there,
after 52 minutes, to leave the memory to the release build. Trial dr1 ran that route again from e2's
database with the stopping pin's net unrouted: 22,892 violations after the first iteration (24 min 36 s
at 5 threads) and 12,952 halfway through the second, against 42,431 and 9,398 for s9's route
of every net at 10 threads. Keeping the other wires therefore saved about half of the first
iteration and little after it, and cost two stops at pins without access points. The stage now
routes the changed nets globally, guides any new net that the global route leaves without guides (as
the ECO stage does), removes every signal wire and routes every signal net again from its guides,
as the routing stage does. Trial rs ran that version on r1's slice ECO database (4 threads) up to the
detailed route: 275 new or resized cells, 541 nets touching them, 32,071 wires removed, setup +5.2 to
+10.5 ps and hold +30.0 / +10.8 to +38.6 / +20.0 ps before routing; it was stopped there, since its
route beside the release build's would have overrun the memory. The stage is in the flow (``make
top-repair``).

Slice: where its hold buffers stand
-----------------------------------

The own cell-share check failed in the fifth pass on the hold-buffer share (10.60% over all levels,
12.82% in the slice). The release build's slice holds 6,279 hold cells (named ``hold<N>`` or HB
delay cells) of 640.5 um2, 13.17% of its 4,861.8 um2 of cells, counted on r1's final slice database.
Walking each hold cell's fan-in back through buffers, 87% of that area lies on paths from a register
and 13% on paths from an input port (``arr_hdr`` 11%): the input budgets are not the cause. Walking
each one's fan-out to its first register pin, about three quarters of the area ends on a scan input
(SI): the slice queues' entries 28%, the tracker's entries 16%, the hold unit's tags 13% and bucket 7%,
against 11% on the queues' D pins. These are shift paths between neighbours in a chain that hang on
different clock branches (the queues' entries are behind clock gates). The top's tree stage already
orders each chain by clock branch; the slice's does not.

Trial sc ran the slice's tree stage twice from r1's slice placement at 4 threads: once as committed
(it reproduced r1's tree stage: 4,087 hold cells, 416.9 um2, 8.99% of 4,638.6 um2 of cells), and once
with the top's chain ordering (the same code) before repair. Ordered, the chains hang on 200 to 222
clock nets each and 204 long steps got a buffer; hold repair then found 1,492 endpoints to mend
instead of 4,252 and left 1,412 hold cells, 144.0 um2, 3.29% of 4,380.5 um2, with setup +21.9 ps
(+19.7 ps unordered) and hold +21.6 / +9.6 ps (+25.0 / +8.9 ps) at SS / FF on placement parasitics.
It changes the slice, so it waits until the release build, which was made with the committed slice,
has finished.

Top: the long clock nets
------------------------

Run s9's sign-off found clock slew of 438.9 ps at TT on 703 register clock pins, the worst in channel
port 3's issue queue. On r1's tree before repair, 104 clock nets that drive registers span more than
60 um (half-perimeter of their pins) and carry 1,020 register clock pins; 224 span more than 40 um.
In s9's tree the slot clocks of channel port 3's issue queue reached 119.7 um, and each slot's 102
registers lay from x = 222 to 424 um: 8 in the hub, 78 in the band above S2 and S3 and 16 in the
channel between S2 and S3. Trial ck built r1's tree with sink clusters of at most 30 um and 10 sinks:
the same 104 nets and 1,020 pins, so the long nets are not the clusters' diameter but the tree
builder's topology for sparse gated registers. A split of such nets after the tree, or registers of
one slot kept together, is left for a later pass.

Release build: the top, through global route
--------------------------------------------

The release build's ``make signoff WSB_THREADS=10`` started at 20:18 on the same build folder, with
the checkout fast-forwarded to 8648196 (the slice's inputs unchanged since 97ae3fc, so make skipped
the slice's stages). The top's stages, from the logs of that run (r1):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup at SS / FF (ps)
     - Hold at SS / FF (ps)
     - Notes
   * - placement
     - 20:27
     - +7.8 / (ideal clocks)
     - +9.8 / (ideal clocks)
     - x1's placement at 4 threads read -99.2 ps
   * - tree
     - 20:35
     - -40.0 before repair, +0.2 / +234.9 after
     - -79.8 before repair, +8.9 / -9.3 after
     - setup repaired first, then hold
   * - global route, before repair
     - about 20:57
     - -416.6 / +115.6
     - -49.7 / -74.2
     - 1 overflowing M6 edge after 30 iterations (18 min 32 s); wire 1,259,127 um
   * - repair at global route
     - 22:09
     - -235.2 after repair_design, -39.1 after setup repair, -100.1 / +222.2 after hold repair and the incremental route
     - +13.6 / -41.5 after it
     - repair_design: 640 slew misses, 641 buffers in 488 nets, 288 cells resized; setup repair: 140
       buffers, 614 cells resized (394 by threshold voltage), 10 cloned, 53 endpoints left;
       6 overflowing edges (1 each) after the incremental route, at x = 255 um, y = 105 to 119 um

The worst path before repair ran from plane buffer 2's ``read_busy`` to channel port 2's
``dat[95]``: a BUFx3 placed by the placement stage's repair drove 22 loads over 22.1 fF (349.7 ps),
followed by an OAI21x1 on 36.5 fF (592 ps of slew) and an AO221x1 on 33.8 fF. The placement
stage buffered these nets on its own estimate, and the routes are longer: repair_design at global
route took -416.6 to -235.2 ps. The launching register's clock also arrived 79 ps after the
capturing one (562.7 against 483.4 ps), through three delay buffers that the tree stage put ahead of
top tap 1's register tree. After repair the worst path is channel port 3's issue queue
``entry_valid`` to channel port 1's ``credit_count`` (-100.1 ps), the read arbitration that spans the
channel ports. Against run s9 the repaired route reads -100.1 ps setup (s9: -221.8 ps) and -41.5 ps
hold at FF (s9: -57.6 ps), and the repair took 1 h 12 min (s9: about 20 minutes), most of it in
repair_design with its margin and in hold repair.

The detailed route started at 22:12 and converged to 0 violations in 1 h 26 min 53 s (s9: 2 h 54 min,
17 iterations): 42,758 after the first iteration (s9: 42,431), 10,531 after the second, 143 after the
ninth (s9: 97) and 0 after the thirteenth, at a peak of 35.4 GB. On the routing stage's extraction it
read setup -193.7 ps at SS (s9: -299.2 ps) and hold -2.1 ps at SS and -52.5 ps at FF (s9: -36.0 and
-48.4 ps). The ECO stage added no tie cell and swapped cells to SLVT on the worst paths: setup
-154.1 ps, hold -7.3 ps (SS) and -58.0 ps (FF), and 393 electrical misses left (s9: 803). The repair
stage then took setup to -49.6 ps and hold to +12.1 ps at SS on that extraction, with 686 new or
resized cells and 1,418 nets touching them; it removed the wires of 61,357 nets and was routing them
again from their guides when this record was written.
