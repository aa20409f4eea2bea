Closure, eighth pass
====================

The eighth pass lists the top's long paths, as the review of the second pass asked, and works on
two of the causes found in the seventh: the top's clock arrivals once its nets are routed, and the
slice's hold cells. Trials ran in development folders from the placement of trial next of the
seventh pass (the top from synthesis with the slice views' transition limit, on the slice of
release build r1) and from the tree stage of the slice of release build r2, which this pass started
from a clean clone.

Long paths at the top
---------------------

``make top-long-paths`` (``scripts/long_paths.tcl``) times the placed top at SS with ideal clocks
and, for the worst path to every endpoint, adds up the wire that the path itself runs through: the
distance from each net's driver to the load on the path, so that a net's other loads do not count.
It writes every endpoint with at least 250 um of such wire, and a summary by pair of units. On a
slice database it stops with an error, since the top's constraints do not read.

On the placement of trial next, 1,924 of 35,450 endpoints have 250 um or more. The summary is in
``excerpts/long-paths-trial-next.txt``. The paths fall into a few classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths (at least 250 um)
     - Longest wire (um)
     - Worst slack at placement (ps)
     - Cause
   * - plane ingress to slice arrival pins
     - about 1,300
     - 627
     - +280
     - a registered crossing (cycle 2 of the latency): the steering register at the west edge and
       the slice's arrival register, up to 430 um apart for S3
   * - plane buffer read to channel port data
     - about 380
     - 552
     - +92
     - cycle 8: the plane buffer's read state selects the SRAM's beat, which crosses to the hub west
       of S2 and up to the channel port's data register (``channel_unit[1].u_port.dat`` at y = 221 um)
   * - plane ingress row offer loop
     - 44
     - 556
     - +84
     - ``plane_unit[2].u_ingress.row_take`` at x = 30 um to plane buffer 2's row logic at x = 207 um,
       back to the ingress and out to ``beat_valid``, which the placer put at x = 205 um
   * - issue queue request and grant loops
     - about 60
     - 315
     - +62
     - the channel port's head (``read_select`` at x = 333 um for port 3) asks the plane buffers'
       arbiters, which the placer put in the hub (x = 209 to 226 um), and the grant comes back to pop
       the queue in the same cycle
   * - response router queues
     - 4
     - 284
     - +132
     - ``u_router.slice_queue[2]`` and its credit and release registers, spread between S2's response
       pins and the band under S0 and S1
   * - reset distribution, credits, scan ports
     - about 40
     - 377
     - +89
     - from ports or registered crossings, one wire each

The first class is wire only and is met by buffering, which the slice views' transition limit now
forces at the top. The other loops each have one end at the plane buffers and one at the channel
ports, and the placer puts their middle (arbiters, row logic, the data crossbar) in the hub between
them. With ideal clocks they meet timing at placement. They fail once the clock arrives late at the
east end (below) and their wires carry their routed load.

Top clock at global route
-------------------------

The tree stage balances the top's registers on placement parasitics. To see the arrivals once the
nets are routed, three tree-stage databases from trial next's placement were routed globally with
the routing stage's settings (capacitance times 1.16) and timed without repair, at 3 threads each:

- base: the tree of trial next.
- ctap: a clock tap at the mouth of each channel between a slice pair (``channel_tap_0`` and ``_1``),
  fed from the pair's H-tree leaf, carries the sinks inside that channel (97fbc3f). The slices block
  M1 to M5, so a tree that reaches a channel from a top tap beside a slice runs around it or over it.
- ccal: ctap, and the tree stage's clock wire estimate set to the routed top's figures, 1.41 times
  M5's capacitance and 0.85 times its resistance (26ed663).

.. list-table::
   :header-rows: 1

   * - Figure at global route, before repair
     - base
     - ctap
     - ccal
   * - Setup WNS / TNS at SS (ps)
     - -368.1 / -39,137
     - -310.2 / -42,864
     - -273.1 / -42,688
   * - Hold WNS at SS / FF (ps)
     - -184.6 / -170.6
     - -149.8 / -126.2
     - -140.7 / -140.1
   * - Top register clock arrivals at SS (ps)
     - 473.3 to 682.2
     - 439.5 to 704.2
     - 456.7 to 704.5
   * - 1st to 99th percentile (ps)
     - 482.5 to 630.6 (148.1)
     - 452.7 to 646.3 (193.6)
     - 471.8 to 578.1 (106.3)
   * - Tree stage before repair, setup / hold at SS (ps)
     - -12.2 / -84.9
     - -10.6 / -81.8
     - -22.7 / -69.3

The tree stage's own figures hardly differ, and global route separates them. ccal is best on every
figure at global route and is taken (merged in 253e08c). The latest registers in all three are
channel port 3's store slots (``store_slot[k].slot_data``, 682 to 705 ps): each slot has a clock
gate of its own for about 100 registers, and the placer spreads a slot between the band above S3
and the hub, so a gated tree spans S2. The worst setup paths at global route are the request and
grant loops of the issue queues (channel port 3's ``read_select`` to channel port 1's, and to plane
buffer 1's SRAM address, -267 to -273 ps in ccal). The worst hold misses are shift paths, before
any hold repair.

Slice hold cells
----------------

Hold repair takes the HB cell with the most delay for its area, HB4xp67 (0.102 um2, 34 to 41 ps at
FF). After the slice's chains were ordered by clock branch, most endpoints that the routing stage
repairs are shift paths 0 to 10 ps short of its 20 ps margin, so one cell of 12 to 16 ps would do.
Trial hb1 ran the routing stage up to its global-route database on the tree stage of release build
r2 (378ac9d) with only HB1xp67 (0.058 um2) freed, trial hb12 with HB1xp67 and HB2xp67, at 2 threads:

.. list-table::
   :header-rows: 1

   * - After repair at global route
     - HB cells as before (r2, 378ac9d)
     - hb1
     - hb12
   * - Hold cells added by the routing stage
     - 4,381 HB4xp67
     - 4,407 HB1xp67
     - 4,398, mostly HB2xp67
   * - Hold cells with the tree stage's 1,407 HB4xp67 (share of cell area)
     - 12.24%
     - 8.65%
     - 9.88%
   * - Setup at SS / hold at FF (ps)
     - -13.1 / +11.7
     - -3.7 / +13.3
     - 0.0 / +3.3

hb1 is taken for the slice's routing stage. The same change at the slice's tree stage, tried
directly in release build r2 (e16cfdd), put in 2,818 HB1xp67 (164.1 um2) where HB4xp67 had taken
1,407 (143.6 um2), since the tree stage's misses are larger, and the slice's first global route then
ended with 86 overflowing edges on M2 and M4 and stopped. The tree stage keeps every HB cell.

Channel port queue control in the hub
-------------------------------------

The loops between the issue queues and the plane buffers' arbiters stay the worst setup paths at
global route in trial ccal. Trials reg23 and reg0123 fixed the queue control registers of channel
ports 2 and 3 (58), or of all four ports (116), in two columns at the hub's west side (x 206 to 210
um, y 46 to 99 um) before placement, and then ran placement, ccal's tree and the global route
without repair at 4 threads. A placement region (``odb::dbRegion_create`` with a group) was tried
first and stopped global placement at its first iteration (GPL-0304, step length NaN).

.. list-table::
   :header-rows: 1

   * - Figure
     - ccal
     - reg23
     - reg0123
   * - Placement setup at SS (ps)
     - +59.0 (trial next)
     - +11.6
     - +41.0
   * - Global route setup WNS / TNS at SS
     - -273.1 ps / -42.7 ns
     - -379.0 ps / -34.9 ns
     - -249.7 ps / -16.1 ns
   * - Global route hold WNS at SS / FF (ps)
     - -140.7 / -140.1
     - -174.3 / -170.9
     - -115.7 / -100.6
   * - Top register arrivals at SS (ps)
     - 456.7 to 704.5
     - 457.6 to 696.4
     - 460.2 to 631.3

With all four ports' control in the hub, the request and grant loops leave the list of worst paths.
With only ports 2 and 3 there, ports 0 and 1 still loop through the hub and their arbiters move
with them. reg0123 is taken (2434050). Its worst path at global route is cycle 8 of the read:
plane buffer 2's ``read_busy`` to channel port 1's data register, where an OAI21x1 drives 39.6 fF
of the crossbar's wire at 666 ps of slew (510 ps). That is the repair's work at global route. The
worst hold misses are shift paths between units whose trees land 170 ps apart, also before repair.

Balancing the clock at global route
-----------------------------------

On reg0123's global route, a script (kept in the trial folder, not in the flow) moved each group of
registers behind a clock gate, and each leaf net of ungated registers, toward the tree stage's
target on global route parasitics: 80 BUFx4 stages went ahead of groups more than one and a half
stages early, and 16 stages of the tree stage's chains came out ahead of late ones. After the
incremental global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top register arrivals at SS (ps)
     - 460.2 to 631.3
     - 481.1 to 635.2
   * - 1st to 99th percentile (ps)
     - 462.9 to 615.0 (152.1)
     - 486.6 to 601.1 (114.5)
   * - Setup WNS / TNS at SS
     - -249.7 ps / -16.1 ns
     - -246.9 ps / -17.4 ns
   * - Hold WNS at SS / FF (ps)
     - -115.7 / -100.6
     - -113.2 / -100.2

The window narrows, but the worst paths and the hold misses do not move, and the latest registers
(channel port 2's ``store_slot[1]``, 635 ps) spread within their own group, which a shift of the
group cannot mend. It is not taken into the flow.

Clock gates split by register group
-----------------------------------

The latest registers in every trial above are the store slots of channel port 2 or 3, and the
spread within one gate's group is what no shift of the group mends. Each store slot has a clock gate
for about 100 registers, and the placer puts a slot's registers in the band above S3 and in the hub
west of S2, so the gate's local tree runs over S2. Trial gsplit split, before the H-tree, every clock
gate whose registers span more than 50 um: the registers are cut at the widest gap along the longer
side until each group spans 50 um or less, and every group after the first gets a copy of the gate
on the same clock, enable and test enable, at the group's centre. 69 gates were split into 269 in
all. It ran on reg0123's placement, with reg0123's tree stage otherwise, at 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - reg0123
     - gsplit
   * - Late clock gates fed one level higher at the tree stage, by round
     - 43, 47, 67, 75, 36
     - 1, 0
   * - Late clock gates fed from gate taps
     - 29
     - 0
   * - Tree stage before repair, setup / hold at SS (ps)
     - -37.3 / -98.9
     - -12.4 / -95.7
   * - Global route setup WNS / TNS at SS
     - -249.7 ps / -16.1 ns
     - -73.1 ps / -2.3 ns
   * - Global route hold WNS at SS / FF (ps)
     - -115.7 / -100.6
     - -70.7 / -54.7
   * - Top register arrivals at SS (ps)
     - 460.2 to 631.3
     - 463.4 to 549.2
   * - 1st to 99th percentile (ps)
     - 462.9 to 615.0 (152.1)
     - 465.9 to 528.9 (63.0)

The registers now arrive within 86 ps of each other on global route parasitics, against 171 ps, and
with no gate raised onto a tap net the tap nets keep short loads. The worst setup path at global
route is the AHB-Lite select into ``hreadyout`` (-73.1 ps), and the plane buffers' SRAM addresses
follow at -46 to -55 ps. gsplit is taken (ee33366).

Release build r2: the slice
---------------------------

Release build r2 is a clean clone with an empty build folder in ``/var/cache``. Its slice was built
from synthesis with ``make slice-final slice-abstract WSB_THREADS=8``: placement and the tree stage
at 378ac9d, the tree stage again and everything after it at 6bfbe69, in 139 minutes for the second
part. Detailed routing took 12 iterations to 0 violations. The slice then ran the sign-off command:

::

   PASS  slack        36 of 36 items passed, 98 s
   FAIL  ir           0 of 2 items passed, 471 s
           fail drop/VDD: 0.53543 % (at most 0.5), 3.75 mV at u_hold.u_payload_low.u_ram (83.29, 52.128)
           fail drop/VSS: 0.52571 % (at most 0.5), 3.68 mV at u_hold.u_payload_low.u_ram (83.29, 52.128)
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 4635.7, recorded as 4823.2 (within 96.5)
           fail wire_length_um: 1.84e+05, recorded as 1.8818e+05 (within 3.76e+03)
   SIGNOFF FAIL wsb_slice (not signed off): 25 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build r1
     - Release build r2
   * - Setup at SS / FF (ps)
     - +0.8 / +198.9
     - +17.1 / +190.7
   * - Hold at SS / FF (ps)
     - +30.0 / +13.1
     - +41.7 / +15.4
   * - Clock skew, clock slew at TT, port skew (ps)
     - 38.3, 29.6, 20.1
     - 31.0, 30.0, 15.8
   * - Hold cells, share of cell area
     - 6,279, 13.17%
     - 5,819, 8.65% (1,407 HB4xp67 from the tree stage, 4,407 HB1xp67)
   * - Cell area, wire length
     - 4,861.8 um2, 181,894 um
     - 4,635.7 um2, 183,995 um
   * - Static drop
     - 0.24%
     - 0.535% (VDD), 0.526% (VSS)

The cell area and wire length moved with the smaller hold cells and the chains' order, and were
recorded with ``signoff run signoff/wsb_slice.toml --only placement,routing --record``. The drop is
new. Its peak lies at the hold payload register file, and the only change to the slice's grid since
r1 is df210ac, which joins each register file bar to its M5 strap with one VIA45 in place of
pdngen's via array. The slice's grid must get more cuts at each crossing without pads that the top's
deck flags, which needs a build of the slice from its floorplan and a DRC run of the top. It stands in
``signoff/pending``.

To find the cure, the sign-off's own drop script for VDD (``build/signoff/wsb_slice/ir/VDD.tcl``)
was run again on a copy, with two more VIA45 added 72 nm either side of each VIA45 at the register
files (1,588 cuts) after the database is read. It read 0.34% (2.36 mV), and 0.54% without them, as
the sign-off did. pdngen's own arrays (``-max_columns 3``) were tried on the slice floorplan: they
draw one M4 pad of 0.216 x 0.096 um over each crossing, the shape that the top's deck flagged, so
the floorplan now adds the two cuts itself after pdngen (e9b48e8), each with its own
M4 pad 26 nm from the next. No slice has been built with it yet.

Top with every change, to the routing stage
-------------------------------------------

Trial top8b ran main's flow at ee33366 from the floorplan on trial next's synthesis, through the
tree stage and into the routing stage, at 6 threads. The tree stage split 64 clock gates (176
copies) and ended at +7.2 ps of setup and +9.4 / +7.3 ps of hold after its repair. Global route
before repair read -515.9 ps at SS and hold -7.0 / -36.7 ps. The setup misses there are
electrical: the worst path runs from plane buffer 2's ``read_busy``, whose output drives 48.5 fF at
624 ps of slew, through an OAI21x1 that drives 44.4 fF of the crossbar's wire at 700 ps, to channel
port 2's data register. The tree stage repairs slew and capacitance on placement parasitics, whose
wire capacitance is not scaled as global route's is, so the repair at global route is left with
these nets. ``repair_design`` at global route then printed no progress row in 40 minutes, as in trial
next of the seventh pass, and the run was stopped to leave the cores to release build r2.

Release build r2's top ran to its tree stage in the same folder as its slice (5585927, 22 minutes at
8 threads): placement +22.2 ps, 68 clock gates split into 243, the registers at 495.4 to 576.0 ps on
the tree stage's estimate, and +4.8 ps of setup and +8.2 / +1.8 ps of hold after the tree stage's
repair. Its routing stage then routed globally in 27 min 51 s and read, before repair:

::

   global_route slow: setup WNS -455.5 ps, TNS -116896.2 ps, hold WNS -286.6 ps
   global_route fast: setup WNS -13.5 ps, TNS -27.6 ps, hold WNS -310.7 ps

The worst hold path ends at the register block's ``hrdata[12]``, whose clock arrives at 914.8 ps on
global route parasitics against 431.9 ps at its launching register (``channel_unit[1].u_port.credit_count[4]``).
So one group of the top's registers lands far outside the window that trial gsplit showed on r1's
slice views. It has not been traced yet. The repair at global route was still running when the
session stopped, and was ended with it.
