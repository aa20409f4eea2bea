RTL repairs after release 1.0
=============================

Three faults of the RTL were found after release 1.0 and mended, each with a bench case that fails
on the old RTL (a7f7581) and passes on the mended one. The flat timing sessions also gained the
register files' derate. This record gives each cause, the mend and the figures, and the layout run
that follows them (release build r4).

Stray acknowledgements
----------------------

The tracker accepted an acknowledgement whenever the tag's entry was valid and not yet acknowledged.
The entry is valid from the slice's issue in stage C, but the request then still waits in the
channel port's issue queue, stage register and output registers, and the port passed every
acknowledgement on to the slice. An acknowledgement of that tag before the request left on
``chN_req`` therefore committed it early, released its successor under the same channel tag, and
was not counted in ``DROPPED_ACKS``. On the old RTL the bench run ``stray_ack_hold_free`` reads:

.. code-block:: text

   ERROR cycle 241 scoreboard: commit for src 56 stag 0 seq 97 ... before its acknowledgement (state REQ_SENT)
   ERROR cycle 266: ... slice 1 DROPPED_ACKS rose by 31 for 32 acknowledgements without a request outstanding
   ERROR cycle 287 ... channel 1 tag 0 given to src 56 stag 1 seq 98 ... while outstanding

An acknowledgement was taken up to five cycles after the slice's issue with credits present (offsets
4 to 8 of the run's second case), not only while the port lacked a credit.

The channel port now keeps one bit for each channel tag, set when the request is loaded into
``chN_req`` and cleared by its acknowledgement, and passes that bit with each acknowledgement as the
slice's new input ``cmt_outstanding``. The tracker accepts only an acknowledgement that carries it,
so every other one is dropped and counted, after a reset too, since the bits reset with the port.
The slice gains one pin on its east edge beside the other ``cmt_`` pins.

Refused parks after a free
--------------------------

The hold buffer kept its free entry in a register loaded from a search over the registered valid
bits. With the buffer full, an entry freed by a release or a timeout at the end of stage B reached
the search a cycle later, so a park decided in the next cycle still found no entry and got retry.
On the old RTL the run reads ``hold buffer of slice 1, offset 0: ... got retry, though the release
freed a hold entry`` and ``HELD 63, expected 64``, at release offsets 0 and 1 and at timeout offsets
0 and 1. When the search finds nothing, the register now loads the freed index directly
(``free_idx`` for a release or a timeout, ``c_idx`` for a park still in stage C that a commit
releases). The flow's limit of 63 and the plane's limit of 60 are read from the row forwarded from
stage C or W and did not lag. The pipeline model no longer lets a park be refused with an entry
free, and ``make model`` passes (489,489 states for the pipeline model), with every fault of
``make model-faults`` still failing.

Throughput with evenly hashed addresses
---------------------------------------

The workload sent plane p's k-th new request to slice (k + p) mod 4, which no hash gives. It now
draws each new request's slice at random (``runs/workload-throughput.rst``). Every plane steered
its headers in order of arrival, so a header waiting for one slice's arrival credit held back the
headers behind it. The ingress now has a four-entry steering buffer that steers the oldest entry
whose slice has a credit and has no older entry for the same slice, and write headers take their
rows in order of arrival, because the beats arrive in that order. The latency stays 9 cycles.

.. list-table:: Headers per 1,000 cycles, workload at seeds 1 to 8, Verilator
   :header-rows: 1

   * - Form
     - Lowest
     - Seeds 1 to 8
   * - in order of arrival (a7f7581)
     - 1,858
     - 1,858, 1,875, 1,888, 1,876, 1,875, 1,868, 1,903, 1,862
   * - four-entry steering buffer, oldest ready entry first (ffe12c9)
     - 1,900
     - 1,900, 1,920, 1,919, 1,909, 1,905, 1,902, 1,939, 1,908
   * - the slice with the most arrival credits first (trial)
     - 1,900
     - 1,900 to 1,939
   * - deeper steering buffers, credit returned on arrival, 8 entries (trial)
     - 1,930
     - 1,930 to 1,964
   * - the same, 12 entries (trial)
     - 1,942
     - 1,942 to 1,972

None meets 1,980. A probe of seed 1 found each slice idle with empty arrival queues in 201 to 409 of
6,900 cycles, and in 4,430 of 5,096 such cases the senders of the other planes held no header
credit, because their steering buffers were full of headers for slices whose queues were full.
Only 652 of the 15,211 buffered headers in those cycles were for the idle slice. The slices' load
drifts apart from window to window, and buffering at the planes absorbs that drift only slowly (each
extra entry costs about 130 flops a plane). The miss stands in ``signoff/pending`` under the
sign-off's goal ``bench_headers_per_kcycle``. The workload run no longer fails on its own figure,
because the sign-off takes figures from passing runs only and its goals check holds the figure to
1,980.

Flat derate of the register files
---------------------------------

The flat sessions read only the top's SDC, which derates the plane buffers by 10% and knows no
register file, so every flat path from or to one of the 16 register files was timed with the 5% of
the standard cells. ``checks/flat_load.tcl`` now sets 10% on ``*/fakeregfile_*`` after the SDC and
stops when it does not find both register file views. In a session that read only the plane
buffer's view it found 0 of 2 views, and with all three views read it found 2.

Layout
------

Release build r4 is a clean clone with an empty build folder. Its slice (RTL of fec0a3f, 8
threads) met setup after the tree (+20.2 ps at SS) and read -79.8 ps at global route and -41.1 ps
after the repair there. Its first detailed route went from 16,924 violations after the first
iteration to 3,773, 3,489, 957, 442, 332, 273, 188, 160, 150, 96, 40, 41, 26 and then 3, 2 and 1,
with each iteration from the eighth to the fifteenth taking 8 to 35 minutes beside other runs. From
the 16th iteration (the first counted as the 0th) to the 46th one M2 spacing violation stayed at x
5.6 um, y 36.8 um. Its two nets ran beside the root net of arrival queue 3's slot 0 gated tree,
which the tree builder had given double spacing, where that net reaches the input of a tree buffer
(x 5.42 um) 0.17 um from the pins of a logic cell (x 5.59 and 5.64 um). The session ended before the
stage did.

The routing stage now takes the tree builder's non-default rules off the slice's 249 clock nets,
which are at most about 100 um long, as the top already did for its local trees, and stops detailed
route after 30 iterations (9e5e29c). Run again from r4's tree stage at 8 threads, the slice read
+5.1 ps of setup at SS and +14.7 ps of hold at FF after the repair at global route, and its detailed
route went from 14,009 violations after the first iteration to 3,122, 2,931, 835, 445, 347, 313,
304, 236, 208, 125, 96, 46, 22 for three iterations, 2 for three, and 0 at the 20th, in 52
minutes (global route ended at 08:44, detailed route and fill at 09:36).
The routed slice read -13.5 ps at SS on its own extraction, and the ECO stage's 76 SLVT swaps took it
to +8.2 ps, with hold +9.4 ps at FF and no electrical violation. The sign-off run
(``runs/excerpts/slice-signoff-r4.txt``) gives SIGNOFF OPEN with 25 checks passed and only the static
drop open (0.535% against 0.5%, as on r2): setup +8.2 ps at SS and +209.7 ps at FF, hold +32.8 ps at
SS and +12.6 ps at FF, clock skew 41.8 ps, port skew 19.7 ps, clock slew 35.7 ps, DRC and LVS clean,
24 of 24 gate-level items, mutants 27 of 30 (90%) and 19 of 20 of the control logic. Its scan chains
shift (``make check-scan-slice``: 4 chains, 5,849 of 5,849 scan flops).

The top was tried on r4's slice views of the tree stage (trial t4), so that it could start before
the slice was routed. It met setup at placement (+1.6 ps at SS). Its tree stage first stopped at
its last legalization on one slew repair buffer (DPL-0036), which the stage now legalizes with the
placement stage's reach (f5a5eac). The second run read -53.6 ps at SS after the tree, on a new path
of the steering buffer: plane ingress 3's ``row_take`` register, through the row select and the
oldest-write search, to ``beat_valid``, with two wires of 124 and 107 ps. Global route then ended
its 30 iterations with 371 overflowing gcell edges, 358 of them between x 225 and 275 um (the hub
west of S2 and S2's west half), against 20 on release build r2's top. All but a few had a capacity
of 4 or less, that of M6 alone over S2. Counted on t4's tree-stage database, 684 nets had pins on
both sides of S2 within its height: S3's 460 arrival nets, 45 into channel port 2's data registers,
and 113 driven from cells in the channel between S2 and S3 back to the hub, most of them store
slots of channel port 3's issue queue read by the queue's multiplexers in the hub. Global placement
had put 258 um2 of cells in that channel. The floorplan now has a soft placement blockage over the
channel, and the tree stage takes off the channel's clock tap when it feeds no sink (37556d1). On
the same RTL and slice views (trial t6), 493 nets cross S2, global route ended with 16 overflowing
edges, at the north-west corner of S2 where the hub meets the band, and the tree stage read -43.9 ps
at SS (TNS -47.8 ps, against -1,534 ps on t4) and hold +11.0 ps at SS and +8.4 ps at FF. Trial t6 was
stopped in its repair at global route, so that the release build's top could have the cores.

Release build r4's top (its checkout pulled to 522dcad, on r4's routed slice, 14 threads) read
+72.4 ps at SS placed and -60.5 ps after the tree (TNS -558 ps, channel port 0's ``read_select`` to
``stage_fields``). Its global route ended its 30 iterations with 71 overflowing gcell edges, most of
them between x 225 and 275 um, and read -295.7 ps at SS and -153.9 ps of hold at FF before the
repair. It was in that repair when the session stopped, and the machine was then replaced, so its
build folder is gone.

Release build r5 is a clean clone of 3950ea2 with an empty build folder. Its slice, made at 8
threads as r4's was, repeated r4's second run exactly: 14,009 router violations after the first
detailed-route iteration and 0 at the 20th, and the same sign-off figures in ``runs/signoff.csv``.
Synthesis to the views took 51 minutes (15:02 to 15:53). The sign-off run gives SIGNOFF OPEN with only
the static drop open (``runs/excerpts/slice-signoff-r5.txt``), and ``make check-scan-slice`` flushed
4 chains of 5,849 flops.

.. image:: slice_r5.png
   :alt: release build r5's routed and filled slice (scripts/layout_picture.py)

Trial t7 ran the top on r5's slice views of the tree stage at 6 threads
beside the slice's routing: -26.0 ps at SS and +7.0 ps of hold at FF after the tree, and global
route ended with 30 gcell edges each over by one track, 27 of them in the band above S2 (x 240 to
290 um, y 101 to 119 um). It was stopped there, so that the release build's top could have the cores.
r5's top (make top-final, 12 threads, on r5's routed slice, from 15:55) read +63.0 ps at SS placed,
and -14.2 ps at SS with hold +11.5 ps at SS and +2.2 ps at FF after the tree (16:17). Its global
route counted 568, 291, 101, 85 and 72 overflowing gcell edges at the 5th to the 25th iteration and
694 at the 30th, and ended (16:48, 30 minutes) with a total overflow of 326 tracks: 208 on M6, 65 on
M2 and 51 on M4. Of the 308 edges in its final report, 157 lie over S2 (x 237 to 290 um, most in
rows at y 34.8, 39.3, 43.9, 46.7, 48.5, 53.0, 89.5, 94.1 and 98.6 um) and 122 in the band above it,
and 148 of the 157 have a capacity of 4 tracks, M6 alone. Before repair it read -229.9 ps at SS
(TNS -7,363 ps) and hold -90.4 ps at SS and -107.8 ps at FF. The repair took 1,029 buffers for 562
slew violations in ``repair_design`` (55 minutes), setup at SS to +1.2 ps, and hold at FF from
-107.8 ps at 1,003 endpoints to -61.1 ps (TNS -185.0 ps) with 53 hold buffers before it stopped
short of its margin (RSZ-0064). The incremental route of the repaired nets then read -238.4 ps at SS
(TNS -665.6 ps) and -63.3 ps of hold at FF, and detailed route began at 19:13, using 36 GB of the machine's 47, with 48,445, 11,118, 8,716
and 2,209 violations after its first four iterations (20:25), when this was recorded. Counted on the tree-stage databases, r5 and t7 have as many nets
across S2 within its height (476 and 470, all but a few to S3's pins) and between the hub west of S2
and the band above it (193 and 209), so the count of crossings does not tell them apart. A probe ran
the same global route on r5's tree-stage database with 60 iterations allowed: it repeated the first
30 (72 edges at the 25th, 694 at the 30th) and then read 409, 557, 350 and 456 at the 35th to the
50th, where it was stopped to give r5's detailed route the memory, so more iterations do not
converge it.

East slices on the south edge
-----------------------------

The machine was replaced before r5's top finished, so its build folder is gone. The cause of r5's
overflow is the room for wires that run east and west between the hub and the channel between S2
and S3: over S2 only M6 does, and the band above S2 and S3 had 10.4 um of rows, while 2.9 um of rows
lay in a strip under the east slices, away from those wires. The
floorplan now places S2 and S3 on the core's south edge (y 1.08 um in place of 5.976, the same track
offset), so the band above them has 15.3 um of rows, and the M6 pairs, which follow the distance
between the slice rows, stand 11.047 um apart (10.601 before). The AHB-Lite pins that lay under S2
moved to the south edge between plane buffer 3 and S2 (99244e8).

Both floorplans were tried on release build r6's slice views of its tree stage, with the same
synthesized top, up to global route with the routing stage's settings and no repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Threads
     - After the tree, SS / hold SS / hold FF (ps)
     - Overflowing edges at the 5th, 10th, 15th, 20th, 25th and 30th iteration
     - At the end
     - Global route, SS before repair (ps)
   * - t8o
     - fa7b848 (east slices at y 5.976)
     - 6
     - -29.8 / -5.4 / -26.4
     - 672, 499, 98, 47, 15, 20
     - 21 (12 in the band above S2, 9 over S2)
     - -154.5 (TNS -4,350)
   * - t8
     - 99244e8 (east slices on the south edge)
     - 4
     - -9.3 / +15.4 / +8.0
     - 375, 89, 24, 22, 13, 14
     - 11 (10 in the band above S2, 1 over S2)
     - -155.3 (TNS -1,240)

Release build r6 is a clean clone of fa7b848 with an empty build folder, pulled to 99244e8 for the
top. Its slice (8 threads) repeated r4's and r5's exactly (14,009 router violations after the first
detailed-route iteration, 0 at the end, the same figures in ``runs/signoff.csv``). Its sign-off run
gives SIGNOFF OPEN with only the static drop open (``runs/excerpts/slice-signoff-r6.txt``), and
``make check-scan-slice`` flushed 4 chains of 5,849 flops. Its top (``make top-final``, 12 threads, from
22:49) read +55.6 ps at SS placed, -34.5 ps at SS with hold +9.9 ps at SS and -7.4 ps at FF after
the tree, and its global route on the routed slice's views counted 806, 138, 54, 15, 13 and 13
overflowing edges at the 5th to the 30th iteration and ended with 12, each over by one track, all
in the band above S2 (r5: 694 at the 30th iteration and 326 tracks at the end). Before repair it read
-180.5 ps at SS (TNS -16,846 ps) and hold -53.0 ps at SS and -46.9 ps at FF.

The repair at global route put in 1,228 buffers for 659 slew violations, took setup at SS to three
endpoints short (all ``scan_out`` ports, which the flow's single mode times at the functional
clock), and hold from -53.0 ps at 647 endpoints to -1.8 ps with 215 hold buffers (r5: -61.1 ps with
53). After the route of the repaired nets it read -115.2 ps at SS (TNS -1,938 ps) and hold -3.0 ps at
SS and -15.0 ps at FF (r5: -238.4 ps, -63.3 ps at FF). The worst paths:

.. code-block:: text

   ahb_hsize[0] -> u_registers.state[2]          -115.2 ps  three HB4xp67 hold buffers (306 ps)
   plane_unit[0].u_ingress.arrival_hdr[34]
     -> u_slice3/arr_hdr[17]                      -80.4 ps  540 ps of wire, 1,626 ps of slew at the pin
   channel_unit[2] issue queue -> channel_unit[1].u_port.issue_credit   -53.8 ps

The AHB-Lite input reaches the register block through three hold buffers that the repair added for
the fast corner. Its budget counts from the mean clock arrival, which the tree stage's database
(placement estimate) puts at 329 ps at FF (a flop of plane ingress 0 as reference pin), while the
register block's flops hang on the hub tap behind six delay buffers and clock at 361 ps, so an input
with the specification's minimum delay of 0 needs delay there, and each HB4xp67 that gives it at FF
costs 83 to 116 ps at SS. The net into S3's ``arr_hdr[17]`` and ``arr_hdr[34]`` is driven by a wire
buffer at the hub's east edge (234.3, 58.1 um), and its global route climbs through the hub on M6 and M7 to the
band above S2 before it turns east: 134.7 fF, against a slew of under 320 ps on the placement's
estimate of the same database. So S3's arrival wires still find no room straight over S2. The
repair ran on the routes from before the final incremental route's congestion iterations, which may
have lengthened this one; that was not checked. Neither cause has been mended yet.

Detailed route began at 01:22 and left 51,983, 14,442, 12,528, 3,934, 2,385, 1,598, 1,196, 1,021,
909, 724, 556, 419, 278 and 218 violations after its first 14 of at most 20 iterations (03:38, when
this was recorded; r5: 48,445, 11,118, 8,716 and 2,209 after its first four).

r6's detailed route stopped with its session, and the machine was then replaced, so r6's top has
no routed database and no sign-off figures. Release build r7, a clean clone of 80db8ee, was in its
slice's detailed route when its session stopped, and it went with the same machine.

Routing in two stages
---------------------

The top's routing is now two stages (10b75fd): ``make top-global-route`` runs global route and the
repair at global route and writes ``global_route.odb``; ``make top-route`` reads it and runs the
shared routing script from its detailed-route section, so a stopped detailed route starts again
from the saved global route and not from the tree. After the final incremental global route, slew
and capacitance are repaired once more on the routes that its congestion iterations moved, and the
nets that this repair changes are routed again (the stage's log prints the violation counts before
and after, on lines that start with ``route:``).

Clock arrivals at the ports after the tree (trial t1)
-----------------------------------------------------

Trial t1 ran the top of 80db8ee to its tree stage on r7's slice views of the tree stage, 6 threads.
The tree's target rose from 546.5 to 560.4 ps, and the top's registers read 507.3 to 585.1 ps at SS
(mean 547.2 ps, placement estimate of the wires). A probe session (not in the tree) loaded one
corner at a time and took each port register's clock arrival against the mean over the top's 15,978
registers (555.4 ps at SS, 379.9 ps at FF):

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - SS, ps from the mean
     - FF, ps from the mean
   * - AHB-Lite inputs (the register block)
     - 65
     - -35.0 to -13.1
     - -50.1 to -30.7
   * - AHB-Lite outputs
     - 34
     - -28.5 to -23.1
     - -47.2 to -39.3
   * - plane inputs
     - 904
     - -27.3 to +34.4
     - -5.5 to +46.3
   * - plane outputs
     - count not kept
     - -1.0 to +38.5
     - -12.7 to +39.1
   * - channel inputs
     - 160
     - -34.1 to +69.4
     - -49.1 to +65.2
   * - channel outputs
     - 884
     - -40.0 to +45.2
     - -55.7 to +33.7

The register block clocked 32 ps after the mean at FF on r6's tree stage and 31 to 50 ps before
it here, so its offset does not repeat from run to run, and no bias was put on its branch of the
tree; the cause of r6's hold buffers on the AHB-Lite inputs stays open. The latest channel inputs
(``channel_unit[0]`` and ``[1]``, ``u_port.outstanding``) stand 65 to 69 ps after the mean on this
estimate, more than the 55.6 ps of port skew that the specification allows, so port skew at the
channel inputs is a risk for the routed top. The trial was stopped at its tree stage.

The routed slice's views had no wire parasitics
-----------------------------------------------

The views of the routed slice were written after ``extract_parasitics``, which fills the database's
RC network but does not annotate the timer, so every routed view since the views were first written
from the routed slice was timed with pin capacitance alone. Release build r8's slice (a clean clone
of 9bec392, 8 threads) showed it: its arc from ``clk`` to ``rsp_valid`` read 290.6 ps at SS in the
routed view against 404.8 ps in the view of its tree stage, and a path report of the same arc on the
routed database in the view's own session gave 2.3 fF on the clock port's net and 0.5 fF on a 28 um
net, pin capacitance alone. The views now read the extraction through a SPEF file (668413e), as the
routing and ECO stages do. Arcs of r8's slice, mean and range of the difference per arc over the
same pins (ps; ``clk`` to each of 170 outputs, setup and hold at each of 535 inputs, the middle
entry of each table):

.. list-table::
   :header-rows: 1

   * - Views compared
     - Corner
     - clk to output
     - setup
     - hold
   * - routed, mended, less routed, before
     - SS
     - +105.0 (+57.4 to +176.0)
     - -19.3 (-49.8 to +199.7)
     - +21.0 (-92.9 to +51.0)
   * - routed, mended, less routed, before
     - FF
     - +59.3 (+35.7 to +92.7)
     - -20.5 (-36.0 to +103.0)
     - +21.7 (-30.6 to +36.3)
   * - routed, mended, less tree stage
     - SS
     - -8.7 (-42.8 to +14.9)
     - +38.5 (-14.6 to +161.3)
     - -37.9 (-158.8 to +11.6)
   * - routed, mended, less tree stage
     - FF
     - -11.1 (-33.3 to -0.7)
     - +24.6 (-1.1 to +74.4)
     - -25.1 (-73.8 to +1.8)

So every top laid out and signed off before 668413e was timed against slice outputs that came about
60 to 105 ps early on average, which the sign-off of the top shared; flat timing, which reads both
levels' netlists and the sign-off's parasitics, did not. The tree-stage views written with the
mended script are byte for byte those written before it.

The top on the tree-stage views
-------------------------------

The full chain (the slice to GDS, then the top, then the sign-off) took about 8 h and did not fit a
working session. The top is now laid out up to its detailed route on the views of the slice's tree
stage, while the slice is routed, and its ECO, hold and final stages, the sign-off and the hand-off
read the routed slice's views (4b09c56). Against the mended routed views, the tree-stage views give
the top's clock-to-output arcs within 9 to 11 ps on average, and setup times 25 to 39 ps short on
average (up to 161 ps at SS), so the top's repair before detailed routing sees the paths into the
slices as up to that much easier than they are, and the paths out of them at about their routed
delay. The top's tree takes its target from the routed slice's measured insertion delay (310 ps
after the slice pin at SS), not from the views.

Release build r8
----------------

Release build r8's slice is a clean clone of 9bec392 with an empty build folder (``make
slice-final``, 8 threads, 00:08 to 02:19 beside the top and a CI run). It repeated r4's to r6's slice
exactly: 14,009 router violations after the first detailed-route iteration and 0 at the end,
-13.5 ps at SS on the routing stage's extraction before the ECO stage, and the sign-off run gives
SIGNOFF OPEN with 25 checks passed and only the static drop open (0.535%), with the same figures in
``runs/signoff.csv``; ``make check-scan-slice`` flushed 4 chains of 5,849 flops.

Its top runs in a second clean clone of 9bec392, whose slice files up to the tree stage were copied
from the slice's folder at 00:20 (the same inputs, so the same stamps), and which ran ``make
top-global-route`` on the slice's tree-stage views at 6 threads from 00:21; the checkout was pulled
to 4b09c56 and 668413e during its global route, which changed no input of the top's stages, and the
routed slice was copied in the same way once it was finished. The tree-stage views that 668413e
writes are byte for byte those the top was placed on. Placed, the top read +55.8 ps of setup at SS
and +281.8 ps at FF; after the tree (target 546.7 ps for the top's registers, which spread from
315.7 to 550.6 ps before delay was added) -39.1 ps at SS with hold +12.7 ps at SS and +6.7 ps at FF.
Pin access took about 50 minutes at 6 threads and global route 38 minutes. Global route ended its 30
iterations with a total overflow of 148 tracks (M2 62, M4 23, M6 63, at most 2 on an edge; r6: 12
edges over by one) and read -372.4 ps at SS (TNS -21,668.6 ps) and hold -62.5 ps at SS and -69.8 ps
at FF before repair. The worst paths run from the plane buffers' ``read_busy`` to the channel ports'
data registers across the L (``plane_unit[3].u_buffer.read_busy`` to
``channel_unit[0].u_port.dat[112]``), as on the ninth pass's trials. The repair put in 1,274 buffers
for 701 slew violations and took setup at SS to +0.3 ps on the estimate. Its hold repair (1,006
endpoints, -69.8 ps at FF) took about 70 minutes for 224 hold buffers and stopped at -27.4 ps
(RSZ-0064). A stack of the running process (gdb) showed each inserted buffer updating the
parasitics through an incremental global route of the changed nets, which with overflow left
checks the usage of every gcell edge; that is where the time went. After the final incremental
route 126 slew and no capacitance violations were left, and the second slew repair put in 140
buffers on 77 nets and left 44. After the route of the repaired nets the top read -282.3 ps at SS
(TNS -28,191.2 ps) and hold +14.9 ps at SS and -16.5 ps at FF, so the congestion iterations of
that route undid most of the setup repair. Its global-route database was written at about 05:27;
detailed routing did not start before the session stopped, and the machine was then replaced, so
r8's top has no routed database.

Release build r9
----------------

Release build r9 is a clean clone of 40d7a69 (the RTL of 3950ea2) with an empty build folder, on
a new machine. ``make slice-abstract`` (14 threads, 06:27 to 06:37) took the slice to its tree stage
and wrote its views; ``make slice-final`` (6 threads, 06:37 to 08:38) then routed it beside the top.
The slice repeated r4's to r8's exactly: 14,009 router violations after the first detailed-route
iteration and 0 at the end, -13.5 ps at SS and hold +32.8 ps at SS and +9.4 ps at FF on the routing
stage's extraction, +8.2 ps at SS after the ECO stage. Its sign-off run (``-j 2``, 56 minutes) gives
SIGNOFF OPEN with 25 checks passed and only the static drop open (0.535% on VDD, 0.526% on VSS, at
``u_hold.u_payload_high.u_ram``), with the same figures in ``runs/signoff.csv``
(``runs/excerpts/slice-signoff-r9.txt``); ``make check-scan-slice`` flushed 4 chains of 5,849
flops. A first ``make top-global-route`` started in the same build folder at the same moment as
the slice's routing wrote the same stamp files as the slice's make and stopped (each make now
writes its new stamp to a file of its own, a5ef7d9); started again at 06:42, alone on the top's
stages, it ran at 9 threads on the slice's tree-stage views.

.. list-table::
   :header-rows: 1

   * - Step
     - r9 (9 threads)
     - r8 (6 threads)
   * - placed, setup SS / FF, hold SS / FF (ps)
     - +33.7 / +280.7, +9.8 / -39.5
     - +55.8 / +281.8, +9.7 / -39.3
   * - after the tree, setup SS, hold SS / FF (ps); hold buffers
     - -1.4, +10.9 / +4.7; 4,026
     - -39.1, +12.7 / +6.7; 4,199
   * - global route: total overflow after 30 iterations
     - 10 tracks (M2 5, M4 3, M6 2), each edge over by one
     - 148 tracks (M2 62, M4 23, M6 63)
   * - global route before repair, setup SS (TNS), hold SS / FF (ps)
     - -278.3 (-3,916.5), -24.7 / -30.4
     - -372.4 (-21,668.6), -62.5 / -69.8
   * - slew repair
     - 1,267 buffers for 687 slew and 1 capacitance violations, about 75 minutes
     - 1,274 buffers for 701 slew violations
   * - hold repair
     - 406 endpoints, -30.4 to +6.3 ps at FF with 9 hold buffers, 17 minutes
     - 1,006 endpoints, -69.8 to -27.4 ps with 224 hold buffers, about 70 minutes
   * - second slew repair, after the route of the repaired nets
     - 88 violations; 112 buffers on 64 nets; 47 left
     - 126 violations; 140 buffers on 77 nets; 44 left
   * - after the route of the repaired nets, setup SS (TNS), hold SS / FF (ps)
     - -91.9 (-392.3), +14.3 / -14.7
     - -282.3 (-28,191.2), +14.9 / -16.5

The two tops have the same RTL, scripts and slice views; they differ in the thread count, which
changes the top's placement (as noted for the sixth pass in ``flow/wagga_sb/cts.tcl``), and
r9's placement left less congestion at global route. Before its repair, r9's worst path is again
plane buffer 3's ``read_busy`` to the channel ports' data registers (to
``channel_unit[1].u_port.dat[13]``: an INVx1 on 40.6 fF with 638 ps of slew), which the slew repair
buffered. The setup repair left one endpoint, ``scan_out[16]`` (-81.0 ps), which the flow's single
mode times at the functional clock. After the route of the repaired nets the worst paths run into
S3's arrival header (``plane_unit[3].u_ingress.arrival_hdr[78]`` to ``u_slice3``, -91.9 ps, and
``arrival_hdr[48]``, -40.7 ps), then within channel port 2 (issue queue to ``credit_count``, -25.3
ps); the worst hold at FF is on the AHB-Lite inputs to the register block, as on r6. The global
route database was written at 10:36, and detailed routing (``make top-final``, 14 threads) began at
10:37 and left 54,768, 14,920, 12,353, 3,800, 2,036, 1,374, 1,157, 923, 750 and 710 violations after
its first 10 of at most 20 iterations (13:41, when this was recorded; r6: 51,983 to 724 over the
same iterations).

What was run
------------

On the integration branch at ffe12c9: ``make bench`` passed (design, bench 15 of 15 items,
coverage 99.79% of lines and 99.72% of branches at the top, mutants 27 of 30 caught). Line 290 of
``rtl/wsb_slice_hold.sv`` (the release of a park still in stage C) is not reached by any run. The
gate-level runs, equivalence and the layout checks come from the release build below.
