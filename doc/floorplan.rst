Wagga-SB floorplan
==================

Wagga-SB is built from one hardened slice, ``wsb_slice``, placed four times in an L-shaped top,
``wagga_sb``. The slice is a rectangle with its four register files inside. The top holds the four
slices, the four plane buffers and the top's own logic in strips along the edges where its pins are.
Both levels route signals on their own layers (slice M1 to M5, top M1 to M7), and M8 and M9 carry
power only.

The figures below come from the trial synthesis with full scan. Timing figures at placement use
ideal clocks and the register files' and plane buffers' typical-only views with a 10% derate, so
they are estimates until the clock tree is built.

Sizes
-----

Every flop becomes an ``SDFHx1`` (0.3645 um2) once scan is inserted, so the outlines are sized from
the synthesized area with scan, not from the netlist that synthesis writes.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area without scan
     - Cell area with scan
     - SRAM area
   * - ``wsb_slice``
     - 24,930
     - 6,328
     - 116
     - 3,592 um2
     - 4,053 um2
     - 1,030 um2
   * - ``wagga_sb``, slices aside
     - 59,817
     - 16,028
     - 133
     - 8,539 um2
     - 9,708 um2
     - 11,172 um2

Both levels are well above the plan's first cut (3,200 flops a slice and 5,000 at the top). The
flops of the first top netlist sat mostly in the ingress data and header queues (7,216), the plane
buffers' pairing registers (3,888) and the channel ports (2,996). The top was then cut to 45,587
cells and 15,524 flops (42,619 cells without buffers and ties, within the 45,000 that the
specification's size check allows at the top), and the slice to 23,282 cells and 5,848 flops. The
slice outline was kept, so the slice starts at 57.4%. The L was derived again from the final RTL,
with the reset distribution registers kept apart, and is fixed from RTL freeze on.

Slice outline
~~~~~~~~~~~~~

The slice is sized for 61% of its core:

.. math::

   A_{core} = (A_{cells,scan} + A_{SRAM}) / 0.61 = (4053 + 1030) / 0.61 = 8333\ \mathrm{um^2}

The core is 1,600 sites by 360 rows (86.4 x 97.2 um, 8,398 um2), which leaves 60.5% at the
floorplan and 61% after placement. The die adds 1.08 um on every side for the pins, so
the slice outline is 88.56 x 99.36 um. The aspect ratio (0.89) follows the plan's 74 x 85 um, which
the trial netlist no longer fits.

Top outline
~~~~~~~~~~~

The L is sized so that the synthesized area of every level with scan, plus the SRAMs, fills 53% of
its core. The slices count with their synthesized cells and register files, and the top with its
cells after scan replacement (top floorplan at RTL freeze: 44,881 cells):

.. math::

   A_{L} = \frac{4 (A_{slice,scan} + A_{rf}) + A_{top,scan} + 4 A_{ram}}{0.53}
         = \frac{19{,}168 + 8{,}504 + 11{,}172}{0.53} = 73{,}291\ \mathrm{um^2}

The bounding box is 429.8 x 224.91 um (96,666 um2) with its north-east quarter (206.24 x 106.11 um)
notched out, so the notch corner is at (223.56, 118.8) and the L itself covers 74,782 um2. With the
1.08 um pin margin the core of the L is 73,373 um2, which puts the start at 52.9% of all levels.
Counted with the slices as blocks at their full outline, the placed top is fuller, because each
slice outline is itself only 57% full. The east and north edges end exactly at the 2 um keep-out of
S3 and of S0 and S1, so no strip of rows too narrow for taps or the power grid is left there.

The box is set by what has to fit:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Needed
     - Available
   * - north-west arm, width
     - ingress strip, S0, 12 um channel, S1, ch0 and ch1 strip
     - 14 + 88.56 + 12 + 88.56 + 12 = 215.1 um
     - 223.56 um
   * - north-west arm, height
     - a branch of the clock tree, the slice and its keep-out
     - 3.8 + 99.36 + 2.96 = 106.1 um
     - 106.11 um
   * - south band, east of the notch corner
     - channel, S2, 12 um channel, S3 and its keep-out
     - 14.04 + 88.56 + 12 + 88.56 + 3.08 = 206.2 um
     - 206.24 um
   * - south band, west of the notch
     - ingress strip, four plane buffers, the hub
     - 14 + 4 x 33.25 + 12 + 4 + 12 + 34 = 209 um
     - 223.56 um
   * - south band, under the notch
     - S2, 12 um channel, S3, ch2 and ch3 band above them
     - 99.36 + 2 + 15.3 um high
     - 117.72 um (118.8 um less the pin margin)

Slice floorplan
---------------

The slice is shown here in its own orientation (R0). The table register files stand as a facing
pair, MY then R0, at the top centre, with a 14 um channel between them. Their read data pins face
the channel, which holds the tag compare across the four ways and the decision register, so the
single-cycle bucket loop (table read, compare, decision, write) stays within about 20 um. The two
hold buffer register files stand in a column on the east edge, pins facing west, next to the issue
corner. Rows stop 2 um short of every register file.

.. list-table:: Register files
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
   * - ``u_pipeline.u_table_high.u_ram``
     - ``fakeregfile_128x64``
     - 24.624, 64.656
     - MY
   * - ``u_pipeline.u_table_low.u_ram``
     - ``fakeregfile_128x64``
     - 46.98, 64.656
     - R0
   * - ``u_hold.u_payload_high.u_ram``
     - ``fakeregfile_64x64``
     - 79.11, 70.272
     - R0
   * - ``u_hold.u_payload_low.u_ram``
     - ``fakeregfile_64x64``
     - 79.11, 38.208
     - R0

The pins face where their nets go in the top. The south-east corner faces the channel strip in
every orientation that the top uses (R0 for S0 and S1, MX for S2 and S3), so issue and responses
leave there.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Ports
   * - west
     - M4
     - whole edge
     - ``arr_valid``, ``arr_hdr``, ``arr_credit``
   * - south
     - M5
     - 2 to 36
     - ``cfg_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south
     - M5
     - 44.268
     - ``clk``
   * - south
     - M5
     - 52 to 86
     - ``iss_*`` (but ``iss_credit``), ``rsp_*`` (but ``rsp_credit``)
   * - east
     - M4
     - 2 to 26
     - ``cmt_valid``, ``cmt_tag``, ``cmt_outstanding``, ``iss_credit``, ``rsp_credit``

Top floorplan
-------------

This OpenROAD takes a rectilinear die: ``initialize_floorplan -die_area`` accepts the six corners
of the L, makes rows only inside it and blocks the notch for placement. The top is therefore built
on a real L, not on a rectangle with the notch blocked.

.. list-table:: Top macros
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Region
   * - ``u_slice0``
     - 10.176, 122.592
     - R0
     - north-west arm
   * - ``u_slice1``
     - 110.736, 122.592
     - R0
     - north-west arm
   * - ``u_slice2``
     - 237.6, 1.08
     - MX
     - band under the notch
   * - ``u_slice3``
     - 338.16, 1.08
     - MX
     - band under the notch
   * - plane buffer 0
     - 40.392, 3.264
     - MY
     - south band
   * - plane buffer 1
     - 85.644, 3.264
     - R0
     - south band
   * - plane buffer 2
     - 122.904, 3.264
     - MY
     - south band
   * - plane buffer 3
     - 168.156, 3.264
     - R0
     - south band

The slices are 12 um apart in each pair, and the plane buffers form two facing pairs with a 12 um
access channel each. S2 and S3 are mirrored about the x axis, so all four slice clock pins face the
boundary between the arm and the band. Each slice origin lies on the 48 nm track grid of M4 and M5
(for MX, offset by half a track), so the slice pins land on top-level tracks. Every macro has a
2 um keep-out for cells. S2 and S3 stand on the core's south edge, so the band above them, where
channel ports 2 and 3 sit and where S3's arrival nets and the hub's nets to the band pass, has
15.3 um of rows and no strip is left under them.

The regions follow the data flow. The plane ingress units sit in a 40 um region along the west edge
below the notch line, next to their pins and west of the plane buffers, which stand on the south
edge. The band between the plane buffers and S0 and S1 (35 um) holds the response router and the
plane buffers' row logic. The channel ports sit along the notch edges, each port on half of its edge. The
strip west of S0 carries only S0's arrivals.

The channel between S2 and S3 has a soft placement blockage, which keeps global placement out and
lets the legalizer put repair buffers there. Over S2 the top has only M6 for wires that run east and
west, about four tracks a gcell, and S3's 460 arrival nets cross it there. On trial t4 global
placement put 258 um2 of cells in the channel, channel port 2's data registers and store slots of
channel port 3's issue queue, whose wires crossed S2 as well: 684 nets had pins on both sides
of S2 within its height, and global route ended its 30 iterations with 371 overflowing gcell edges,
358 of them over the hub and S2's west half. With the blockage (trial t6, the same RTL and slice
views) 493 nets cross there, and global route ended with 16, at the north-west corner of S2
where the hub meets the band, as on release build r2's top (14 to 20). On the routed slice's views
that floorplan, with the east slices 4.9 um higher, ended global route with a total overflow of 326
tracks over S2's west half and the band above it (release build r5, 12 threads). With S2 and S3 on
the south edge, release build r6's global route on the routed slice's views ended with 12 edges,
each over by one track, all in the band above S2 (``runs/rtl-repairs.rst``).

Each channel port's queue head asks the plane buffers' arbiters for a write's line and pops on the
grant in the same cycle, and the placer puts the arbiters in the hub west of S2. The floorplan
therefore fixes the 116 pointer, count and credit registers of the four ports' queues in two columns
at the hub's west side (x 206 to 210 um, y 46 to 99 um), so that this loop closes in the hub. The
slice's issue register reaches the queue's input register over a registered crossing, and the
port's output registers drive the channel pins. The second pass had the plane
buffers 16 um from the south and west edges and the plane pins along the whole west edge, which
packed the ingress units into a 14 um strip beside S0 and the buffers' logic into a 20 um band. Its
first detailed-route iteration left about 1,200 violations in every 20 um of that band, and 9,600 in
the 60 um of the band above S2 where the slice pins stood two tracks apart.

.. list-table:: Placed cell area of the top's units by region (third-pass netlist, top placed against
   the slice's tree-stage views)
   :header-rows: 1

   * - Region
     - Box (um)
     - Cells (um2)
     - Share of the box
     - Main units
   * - ingress region
     - 0 to 40, 0 to 119
     - 2,135
     - 45%
     - the four plane ingress units (about 550 um2 each, plane 0 shares the band)
   * - band under S0 and S1
     - 40 to 201, 87 to 121
     - 2,312
     - 42%
     - response router (736), channel port 0's issue queue, plane buffers 0 and 1
   * - buffer access channels
     - 73 to 86 and 156 to 169, 0 to 87
     - 334 and 344
     - 30% and 30%
     - plane buffers' row logic
   * - hub west of S2
     - 201 to 237, 0 to 105
     - 1,301
     - 34%
     - plane buffers 2 and 3, channel ports 2 and 3, register block
   * - strip between S1 and the notch
     - 199 to 224, 119 to 225
     - 883
     - 33%
     - channel port 1, part of channel port 0
   * - band above S2 and S3
     - 237 to 430, 105 to 119
     - 1,044
     - 39%
     - issue queues of channel ports 2 and 3
   * - strip west of S0
     - 0 to 10, 119 to 225
     - 65
     - 6%
     - S0's arrival path

The boxes include the 2 um keep-outs, which hold no rows. Units are found by the names of their
registers, and each unnamed gate joins the unit that most of its neighbours belong to.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``pl3_*``, ``pl2_*``, ``pl1_*`` and ``pl0_*``, a quarter each of the edge below y = 118.8
       from the south
   * - notch, west-facing (x = 223.56)
     - M4
     - ``ch0_*`` (south half), ``ch1_*`` (north half)
   * - notch, south-facing (y = 118.8)
     - M5
     - ``ch2_*`` (west half), ``ch3_*`` (east half)
   * - south, x 202.5 to 222.5
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_n``, then the AHB-Lite inputs
       (``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``)
   * - south, x = 223.548
     - M5
     - ``clk``
   * - south, x 224.5 to 236.5
     - M5
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``

Clocking
--------

The clock pin is on the south edge below the notch corner. The H-tree is built by
``flow/wagga_sb/htree.tcl``, which the tree stage sources before it builds the local trees. The
script finds the clock pin, the four slice clock pins and the four plane buffers' clock pins on
``clk`` by query, takes every sink off ``clk`` and places the tree's buffers from the pin positions
it reads:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Cell
     - Position
     - Drives
   * - ``htree_root``
     - BUFx16f
     - 2 um above the clock pin
     - ``htree_trunk``, north to the branch line
   * - ``htree_center``
     - BUFx16f
     - on the branch line, midway between the two pair midpoints
     - ``htree_branch``, west and east
   * - ``htree_west``, ``htree_east``
     - BUFx16f
     - on the branch line, at the midpoint of the clock pins of S0 and S1, and of S2 and S3
     - ``htree_west_leaf``, ``htree_east_leaf``
   * - ``slice_tap_0`` to ``_3``
     - BUFx12f
     - 2.6 um from each slice clock pin, toward the branch line
     - ``slice_clk_0`` to ``_3``, one slice clock pin each
   * - ``top_tap_0`` to ``_3``
     - BUFx12f
     - on the branch line, in line with each slice tap
     - ``top_clk_0`` to ``_3``, the top's local trees
   * - ``channel_tap_0``, ``_1``
     - BUFx12f
     - at the mouth of the channel between S0 and S1, and between S2 and S3, 2.6 um outside it
     - ``channel_clk_0``, ``_1``, the local trees of the sinks inside each channel; a tap whose
       channel holds no sink is taken off (``channel_tap_1`` on trial t6, whose channel between S2
       and S3 holds no register)
   * - ``htree_hub``
     - BUFx16f
     - on the branch line, midway between plane buffer 3's east edge and S2's west edge
     - ``htree_hub_leaf``, to the hub tap
   * - ``hub_tap``
     - BUFx12f
     - 2.6 um below ``htree_hub``, at the top of the hub
     - ``hub_clk``, the local trees of the sinks in the hub west of S2

The four taps are balanced by construction. The clock pins of S0 and S1 face south and those of S2
and S3 face north, so they lie in two rows on either side of the boundary between the arm and the
band, and the branch line runs midway between the rows (y 114 with the trial netlist). Each leaf
buffer sits at the midpoint of its pair's two pins, and the centre buffer midway between the leaf
buffers, so every path from ``htree_center`` to a slice tap has the same length of wire and the same
buffers. A BUFx16f drives each segment, the longest of which is the branch (2 x 110 um of M6). The
tap spread, which ``check-clock-tree`` measures, is 5.4 ps at SS in the second pass (``make
signoff`` of commit 12d4964) against a limit of 20 ps.

The H-tree nets run on M6 (east and west) and M7 (north and south). The global router gives one
layer range to every net of the clock network, so the local trees are routed on M2 to M7
(``flow/wagga_sb/route_setup.tcl``). Before detailed routing the stage replaces the guides of the
four H-tree nets (trunk, branch and both leaves) by a comb on M6 and M7, a spine on M6 along the
driver's gcell row and a branch on M7 to each pin's row, with a via stack over each pin, so that the
router keeps the H-tree on the two top layers. It prints the layers of the new guides.

The script then hangs every top register and clock gate that stands in a channel between two slices
on that channel's tap, every one in the hub between plane buffer 3 and S2 (below S2's north edge)
on the hub tap, and every other one on its nearest top tap. On release
build r2, whose top tap 2 fed the hub, the strip and the band above S2 together, the tree builder put
that tap's first buffers in the hub, and at global route its 2,279 registers arrived 536 to 915 ps
at SS against 456 to 567 ps for every other tap (``runs/closure-ninth.rst``). It fixes the H-tree's buffers in
place after legalization, so that the later steps of the tree stage leave them where they are. The
slices block M1 to M5, so a local tree that reaches into a channel from a top tap beside the slice
runs around the slice or over it on M6 and M7. The channel taps stand on the leaf buffers' own line,
so they reach the channels' sinks through the channels.

The tree stage estimates the local clock wires as M5 with 1.41 times its capacitance and 0.85 times
its resistance, which is what the routed clock nets of over 20 fF carried on the release build. The
tree builder then buffers and the local trees are matched on loads close to the routed ones.

After the tree, the stage repairs slew and capacitance on 1.4 times the platform's signal wire
capacitance with 10% margins, since global route carries 1.33 to 1.39 times the placement estimate
on the nets of over 5 fF. The global-route stage repairs again at global route, with no congestion
iterations in the incremental route's updates. The final incremental route's congestion iterations
move some repaired nets, so the stage then repairs slew and capacitance once more on the new routes
and routes what that changed. Detailed routing is a stage of its own that starts from the saved
global route.

Before the H-tree is built, every clock gate whose registers span more than 50 um is split. The
stage groups the gate's registers by cutting them at the widest gap along the longer side until each
group spans 50 um or less, and gives each group after the first a copy of the gate on the same
clock, enable and test enable (``clock_gate_copy_N``), placed at the group's centre. The placer puts
some gates' registers on both sides of a slice, and a gate's local tree then runs over the slice on
M6 and M7 to its far registers.

The tree builder makes a local tree below each top tap and each clock gate. Before that, each
clock gate wrapper's ``ICGx1_ASAP7_75t_R`` is swapped for the same gate in LVT with twice the drive
(``ICGx2_ASAP7_75t_L``): on the first builds the RVT gate took up to 115 ps at SS to drive its
tree. Each plane buffer gets its own BUFx12 fed two levels above its nearest leaf.

The local trees are then matched to the slices on placement parasitics at SS. The target for a top
register is the centre of the slices' registers, the slice pin's arrival plus 281 ps (240 to 322 ps
behind the pin in the routed slice). Port delays count from the registers' mean arrival and hold at
0, so a register that captures from an input port or a slice output aims 20 ps before the target and
one that launches to an output port 20 ps after it (sign-off allows 30 ps either side of the mean).
Delay goes where many registers share it, since shared delay adds no skew between them and keeps
the unshared clock path between neighbours short:

1. a clock gate whose registers arrive more than 30 ps after their target is fed one level higher in
   the tree, up to five times, because the tree builder gives each gate a tree of its own below the
   tree that feeds it;
2. a clock gate that is still more than 30 ps late is fed from a gate tap (BUFx16f, ``gate_tap_0``
   to ``_3``, one for each top tap's region that has such gates) on its H-tree leaf, placed among
   the region's late gates, through a chain of its own to its target: the largest gated trees (95
   to 128 registers, in the plane ingress queues) take 130 to 150 ps below their gate;
3. a clock gate whose registers arrive more than half a stage early gets a chain of BUFx4 stages
   (about 26 ps each) ahead of its clock pin;
4. each top tap's tree of ungated registers gets one chain at its root;
5. any clock net whose registers still arrive two or more stages early gets a chain between the net
   and its registers;
6. each plane buffer gets a chain ahead of its clock buffer that brings it to the mean of the top's
   registers less 30 ps, which keeps room for its 50 ps of input hold without costing the paths into
   it their setup.

The scan chains were stitched by location before the tree was built, so neighbours in a chain often
hung on different branches, and every shift path between branches had to hold against their
unshared clock paths. The stage then walks each chain again: it keeps the chain's flops and ends,
takes the flops of one clock net one after another, and steps to the nearest flop left. That
doubles the scan wire (22,032 to 42,537 um on the development build), but it cut the shift paths
that missed hold before repair from 5,427 to 703. A step longer than 10 um gets a ``BUFx2``
(``scan_step_N``) beside the flop that drives it, so that the long scan wire does not load that
flop's functional paths. The SDC is
read once more, so that the port delays count from the final tree's mean arrival, before hold repair.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width, pitch (um)
     - Role
   * - slice
     - M1, M2
     - 0.018, 0.54
     - rails on every row
   * - slice
     - M5
     - 0.216, 2.7 (offset 2.7)
     - straps, the slice's supply pins; three VDD and three VSS straps cross each register file's M4 bars
   * - top
     - M1, M2
     - 0.018, 0.54
     - rails
   * - top
     - M5
     - 0.12, 5.4
     - straps over the top's rows and the plane buffers
   * - top
     - M6
     - 0.416, 10.601
     - straps, joined to the top's M5 straps and the slice pins; one pair crosses each slice row at
       the middle of its supply pins, and the nearest lie 4.3 um below and 4.2 um above the H-tree's
       branch (y = 113.6 to 114.5)
   * - top
     - M7
     - 0.544, 21.6 (two pairs)
     - straps, 3.2 um or more from the trunk (x = 220.9); the first lies in the strip west of S0.
       Each place holds two VDD and VSS pairs of 0.544 um, 1.28 um apart, because the deck allows
       M7 at most 0.64 um wide (M7.W.2)
   * - top, over each slice
     - M7
     - 0.544, 7.2 (two pairs)
     - straps of the slices' macro grid, ending within 1.2 um of the slice's edge
   * - top
     - M8, M9
     - 1.6, 5.4
     - mesh, fed at the bumps

The static IR drop limit of 2% is shared as 0.5% inside the slice and 1.5% at the top. Via
arrays between M6 and M7 use a 0.34 um cut pitch, and between M8 and M9 a 0.114 um cut pitch,
because the default arrays break the kit's via spacing rules.
Each register file bar is joined to every slice strap that crosses it by one VIA45 with its own
M4 pad. pdngen stretches any via array there to the whole 0.216 x 0.096 um crossing, and the top's
DRC deck, which does not draw the register files inside a slice, reads each such pad as M4 0.096 um
tall, an even multiple of the minimum width (M4.W.3). With one cut a crossing the slice reads 0.535%
of static drop at its hold payload register file (release build r2), over its 0.5%. Two more cuts
72 nm either side of each one read 0.34% on a copy of r2's database, but the slice built with them
(release build r3) did not route: its detailed route stood at 117 or 118 violations from the 21st
iteration to the 26th, where it was stopped (r2's slice reached 0 at the 12th). 111 of them lay on
M4 at the extra pads beside the register files' pins (end-of-line keep-out and spacing to VSS), so
the grid is back to one cut.

The M6 pitch and offset are worked out from the slices by the floorplan script. The pitch is the
one nearest 10.8 um that fits a whole number of times between the two slice rows' pin middles
(116.616 um apart, so 11 pitches of 10.601 um), and the offset puts a VDD and VSS pair across each
row there. The sign-off solver feeds each block supply pin at its middle, and a slice's M5 pin has
2.14 ohm/um, so a pair that misses the middle by 2 um costs about 10 mV. The script stops with an
error when a slice is not crossed within 0.5 um of its pin middle, or when an M6 strap comes within
2 um of the H-tree's branch, which runs midway between the slice rows' clock pins.

The macro grids of the slices and plane buffers have a 1 um halo, inside the rows' 2 um keep-out.
With a 2 um halo, pdngen left out the via stacks to the first rail beside a macro and cut the M5
straps back to the next rail of their net. Points of the VSS rail at y = 107.46 above S2 and S3
were then 97.9 um from the nearest stack, and of the VSS rail at y = 120.42 below S0 and S1 51.3 um.
``make top-rails`` checks every row segment of the top against this: both of its rails must
reach a via stack to an M5 strap of their net within 10.8 um of every point, and the segments are
listed in ``reports/rails.rpt`` of the top's build folder.

The table below gives the static drop at the top from the second pass's sign-off run and from the
project's own probe. The probe is a PSM script run outside ``signoff``. It rebuilds the grid with
the floorplan script's power grid section on the second pass's final database and applies the
sign-off run's instance powers, bump sources and layer resistances. On the old grid it reads the
same worst drops as that sign-off run (29.1 mV and 106 mV). The new grid has not been through
``make signoff`` yet, so its figures are the probe's and not sign-off's, and its effect on the
route over M6 and M7 is unchecked.

.. list-table:: Static drop at the top (limit 1.5%, 10.5 mV)
   :header-rows: 1

   * - Grid
     - Run
     - VDD
     - VSS
   * - second pass (M6 0.288 um every 10.8 um, M7 every 21.6 um, 2 um halos)
     - sign-off, second pass
     - 4.16% (29.1 mV at ``u_slice1``)
     - 15.2% (106 mV at ``_55885_``, x = 427.1, y = 107.5)
   * - second pass
     - own probe
     - 4.15%
     - 15.20%
   * - new grid without the slices' M7 straps
     - own probe
     - 2.47% (17.3 mV at ``u_slice1``)
     - 2.42% (17.0 mV at ``u_slice1``)
   * - new grid with 0.416 um M6 straps
     - own probe
     - 1.46%
     - 1.42%
   * - new grid
     - own probe
     - 1.27% (8.9 mV at the ch0 and ch1 strip, x = 222.2, y = 168.8)
     - 1.29% (9.0 mV, same place)

With the new grid the slices read 6.3 to 8.5 mV on VDD and 8.3 to 8.6 mV on VSS. The worst point
is now the strip of channel ports 0 and 1 between S1 and the notch, which has no M7 strap of its
own and is fed along M6.

On the redesigned floorplan (S0 and S1 6 um further west, plane buffers on the south edge) the M6
straps are 0.416 um wide. Over the slices M6 is the only horizontal layer of the top, and the
arrivals of S3 cross S2 there. In two placement trials of the second-pass netlist on this floorplan,
global route after the clock tree still had 111 overflowing gcell edges over S2 after 15 iterations
with 0.544 um straps and 21 with 0.416 um. The own probe read the trials' placements at 1.21% and
1.23% (0.544 um) and 1.45% and 1.35% (0.416 um) on VDD and VSS, the worst at the middle of S0's
supply pins. That margin is thin, and these are probe figures on a placed database.

The first pass had 0.12 um slice straps at an offset of 0.3 um, which crossed each of the hold
buffer's payload register files once, and at the top M6 every 21.6 um, M7 every 43.2 um (0.544 um)
and M8 and M9 every 21.6 um. Its sign-off runs read 0.65% at the slice's payload register files and
19.4% at the top, at the slices and across the standard-cell areas alike. With 0.216 um slice
straps every 5.4 um the slice's drop peaked at 0.50% on VSS, at a clock buffer on a row end beside a
register file's halo, about 3 um of rail from the nearest strap. Straps every 2.7 um halve that
distance. The global router counts the straps and their via stacks in its resources, so the slice's
routing stage derates M3 to M5 only by what the platform's 25% leaves beside the measured blockage of
the grid (15.1%, 3.3% and 19.9%). With the full 25% on top of the grid, the incremental route after
repair overflowed (GRT-0232).

Bumps stand 43.2 um apart in columns and rows, VDD and VSS rows offset by half a pitch
(``scripts/bump_sites.tcl``, ``make bumps``). A pad reaches 7 um either side of its centre and feeds
every M9 strap of its net under it, three at the 5.4 um strap pitch, at three points each; these are
the top's power sources in ``signoff/wagga_sb.bumps.toml``.

Slice budgets
-------------

Every slice port is registered inside the slice, and the top registers its side too, so each
boundary path is one wire between two flops. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival``), so they hold before and after the clock tree is built. With a
period of 1111 ps and 35 ps of setup uncertainty, 1076 ps are shared between the two levels.

The top's side of a path crosses up to 300 um of the top on M6 and M7 (ingress strip to S3, or S0 to
the ch0 strip), which takes about 400 ps at SS with repeaters, plus the flop's clock-to-output and
the 20 ps that the top's local trees may differ from the slices' trees. The slice's side is one
edge-to-flop wire of at most 45 um (about 100 ps). The top therefore gets 700 ps and the slice
376 ps. ``rst_n`` is the exception: the top registers it next to each slice pin, so the top needs
300 ps, and the slice keeps 776 ps because it fans the reset out to every flop directly.

For hold, the unshared parts of the two clock paths (about 440 ps each) differ by up to 45 ps at SS
and 25 ps at FF with 5% OCV, and the top's local trees may differ from the slices' trees by 20 ps.
The boundary hold budget is therefore 65 ps at SS and 45 ps at FF. The top carries it, because hold
delay for short boundary nets goes on the top's side. The slice's minimum delays are 0, so the slice
only keeps its own paths clean against an edge at the mean arrival.

.. list-table:: Slice port budgets (ps, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Direction
     - Top, setup
     - Slice, setup
     - Top, hold (SS / FF)
     - Slice, hold
     - Flat worst slack, setup at SS / hold at FF
   * - ``arr_valid``, ``arr_hdr``
     - in
     - 700
     - 376
     - 65 / 45
     - 0
     - -564.0 / +114.4
   * - ``arr_credit``
     - out
     - 700
     - 376
     - 65 / 45
     - 0
     - +462.1 / +93.7
   * - ``iss_valid``, ``iss_req``, ``iss_plane``, ``iss_row``
     - out
     - 700
     - 376
     - 65 / 45
     - 0
     - +503.4 / +28.4
   * - ``iss_credit``
     - in
     - 700
     - 376
     - 65 / 45
     - 0
     - +399.8 / +151.6
   * - ``cmt_valid``, ``cmt_tag``, ``cmt_outstanding``
     - in
     - 700
     - 376
     - 65 / 45
     - 0
     - +572.2 / +105.5
   * - ``rsp_valid``, ``rsp_plane``, ``rsp_data``, ``rsp_write``, ``rsp_row``
     - out
     - 700
     - 376
     - 65 / 45
     - 0
     - +484.8 / +44.6
   * - ``rsp_credit``
     - in
     - 700
     - 376
     - 65 / 45
     - 0
     - +89.4 / +108.6
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 700
     - 376
     - 65 / 45
     - 0
     - +22.4 / +102.8
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 700
     - 376
     - 65 / 45
     - 0
     - +511.6 / +41.6
   * - ``rst_n``
     - in
     - 300
     - 776
     - 65 / 45
     - 0
     - +387.8 / +103.3
   * - ``scan_in``
     - in
     - 700
     - 376
     - 65 / 45
     - 0
     - +8,774.3 / +118.1 (shift)
   * - ``scan_out``
     - out
     - 700
     - 376
     - 65 / 45
     - 0
     - +9,057.6 / +125.4 (shift)

The top's setup budget is the port delay of the slice's SDC (its maximum), and the slice keeps the
rest of the 1076 ps. The hold budget is the boundary hold budget above, which the top carries, and
the slice's minimum port delays are 0. The last column is the worst slack over the four slices at
any pin of the group, in the flat timing of both levels with extracted parasitics (setup in the
``func`` mode, and in ``shift`` for the scan ports; hold over both modes). It comes from ``make
check-slice-budgets``, which reads the slice pin tables that ``check-flat-timing`` writes, on the
release build's final databases (run r1, commit 560d7b0). Each of the four sessions wrote its table
and then ended FAIL on its own cross-check, which disagreed by up to 39.3 ps at
``u_slice3/arr_hdr[17]``. Every group meets hold at the slice pins, and every group but one meets
setup. The arrivals from the ingress miss by 564.0 ps at SS and 104.6 ps at FF (worst
``u_slice3/arr_hdr[84]``, from plane 0's ingress on the west edge). A BUFx4 beside S1 drives that
pin on one unbuffered net of 563 um that also feeds S1 and S2, so the slew at S3's pin is 1.6 ns at
SS, and the slice's first cell behind the pin (an HB4xp67 hold buffer) takes 1,168 ps. The top's own sign-off reads the pin through the
slice's timing view, whose setup times are scalars taken at the slice's own input drive and whose pins
have no transition limit, so neither the top's repair nor its sign-off sees the slew. The slice's views
now give every input pin the standard cells' limit of 320 ps, so that the top buffers these nets
(trial next of the seventh pass: no slice input pin over 320 ps on its placement, against 1,350 of
2,200 on r1's). The fifth pass
read -431.9 ps on this group, and also missed on ``rsp_credit`` and the configuration writes, which
the release build meets.

At the top, every boundary net must show a minimum arrival at the slice pin of at least 65 ps (SS)
and 45 ps (FF) above the slice's own hold requirement, and the flat timing across both levels must
agree with these budgets.

Scan
----

Synthesis maps every flop to ``DFFHQNx1``. After the floorplan, a database script rebuilds each one
as the ``SDFH`` flop of the same drive and threshold under its own name, because ``scan_replace``
crashes on this platform and ``swapMaster`` refuses a master with more pins. ``SDFH`` flops have
only ``QN``, so the chains invert from flop to flop. The test enable of every scan flop joins
``scan_en`` at the swap.

After global placement the flops are stitched into four chains per level by location. Chain k takes
the k-th quarter of the flops sorted by x, runs north through the west half of its column
and back south through the east half, in bands of 2.16 um, so both of its ends lie near the south
edge where the scan pins are. The slice's chains use its own ``scan_in[3:0]`` and ``scan_out[3:0]``,
and the top's use ``scan_in[3:0]`` and ``scan_out[3:0]`` of the top. A chain never ends on the
first stage of the reset synchronizer. Each chain reaches its ``scan_out`` through an AND gate with
``scan_en`` (``scan_out_gate_k``), so that ``scan_out`` is 0 in operation, as the interface
specifies. At both levels the clock tree stage walks each chain again by clock branch (see Clocking
for the top and Flow for the slice).

Flow
----

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Result under ``build/flow``
   * - ``slice-synth``, ``top-synth``
     - ``LEVEL/synth.v`` from ORFS synthesis
   * - ``slice-floorplan``, ``top-floorplan``
     - ``LEVEL/floorplan.odb``, with macros, pins, taps, grid and scan flops
   * - ``slice-place``, ``top-place``
     - ``LEVEL/place.odb``, placed with chains stitched and a timing report at SS and FF
   * - ``slice-cts``
     - ``wsb_slice/cts.odb``, with the clock tree and setup and hold repaired on the propagated clock
   * - ``slice-route``
     - ``wsb_slice/route.odb``, routed and filled, with ``global_route.odb`` kept before detailed routing
   * - ``top-global-route``
     - ``wagga_sb/global_route.odb``, global route with the repair at global route, a stage of its own
   * - ``top-route``
     - ``wagga_sb/route.odb``, detailed routing, fill and extraction from ``global_route.odb``
   * - ``slice-eco``, ``top-eco``
     - ``LEVEL/eco.odb``, the routed database with the ECO below
   * - ``slice-final``
     - ``wsb_slice/final.odb``, ``final.gds`` and ``final.v``, and the routed slice's views from them
   * - ``slice-abstract``
     - ``wsb_slice/views``: abstract LEF and Liberty for SS, TT and FF, one session each, of the
       slice with its clock tree (``SLICE_VIEW_STAGE``); the top is laid out on them up to its
       detailed route, so that it runs while the slice is routed
   * - ``slice-routed-abstract``
     - ``wsb_slice/routed/views``: the same views of the routed slice, which the top's ECO, hold and
       final stages, the sign-off and the hand-off read
   * - ``slice-check``, ``top-check``
     - the floorplan and scan check on the placed database

Placement runs timing-driven global placement, stitches the chains, buffers the ports, repairs
slew, capacitance and fanout, then repairs setup with ideal clocks before legalizing. Most of the
setup moves are threshold swaps at no area. A stage runs again only when the content of one of its
inputs changes. The slice flow stops on a
constraint that matches nothing, an endpoint or port that the SDC leaves untimed, an illegal
placement and a supply pin that is not connected. ``scripts/check_floorplan.tcl`` then holds the
placed database to the targets above: utilization, macro orientation and keep-outs, channel widths,
pin sides and layers, the routing layer ceiling and the scan chains.

The slice clock tree is built on the placed slice with clock wires estimated on M5 (19 ohm/um in
place of the platform's 51). Each register file gets a ``BUFx12`` of its own beside its clock pins
(25 fF each) before the tree is built, and the tree builder balances that buffer with the clock gates
as a sink of ``clk``. A buffer added to the finished tree instead loaded one branch and delayed its
flops by 10 to 15 ps. The tree builder balances the branches behind the 116 clock gates only by whole
delay buffers, so the stage then puts a ``BUFx2`` ahead of every gate whose flops arrive on average
more than 8 ps before the register tree's mean, round by round. The SDC is read again with the tree
built, so the port budgets move to the mean arrival at the registers. After the tree report the
stage walks each of the four scan chains again by clock branch, as the top's tree stage does, and
buffers every step longer than 10 um. Setup and hold are repaired at
both corners with 10 ps of hold margin, and with 20 ps at the routing stage, because flat timing
reads hold inside the slice 4 to 6 ps worse than the slice alone. The ``HB`` delay cells are freed
for the hold repair, which needs about half as many of them as of ``BUFx2``. They are freed only
after ``repair_design`` at every stage, because that command otherwise takes them as wire buffers.
The repair takes the cell with the most delay for its area, HB4xp67. At the slice's routing stage
only HB1xp67 is freed, because most endpoints there are shift paths less than 10 ps short of the
margin, which one HB1xp67 covers at 57% of the area.

Routing stops when global routing leaves overflow. Setup and hold are repaired once more on global
route parasitics before antenna repair, detailed routing and fill. Where the incremental global route
after that repair stops with GRT-0228, an underflow inside the router, every net is routed globally
again. The timing after routing comes
from extracted parasitics, and the database is written before extraction.

Placement gives every constant input a tie cell of its own (``repair_tie_fanout``), since
synthesis shares one tie cell among them all.

The ECO stage then reads the routed database with those parasitics. Each cell on a path within 5 ps of
a setup miss in the ``func`` mode is swapped to its SLVT twin, which has the same layout, so no wire
changes; the swaps stop at 30% SLVT cells. A standard-cell load of a tie cell whose input slew is
within 20 ps of the 320 ps limit gets a tie cell of its own, because synthesis shares one tie cell among
all constant inputs. Where a tie cell is added, every signal net is routed again from its guides, and
a new net that the incremental global route leaves without a guide gets one over its pins' gcells. A
route that kept the other nets' wires did not converge, since the routed database, read into a new
session, shows router markers that sign-off's DRC does not flag.

At the top a hold stage (``flow/scripts/hold.tcl``, ``make top-hold``) follows the ECO stage and
gives the final database. On the ECO stage's extraction, in the flow's mode, which times the
functional and the shift paths together, it takes each endpoint within 5 ps of a hold miss at the
fast corner and swaps up to two cells of its path, from the endpoint back, to their slower twins
(SLVT to LVT, LVT to RVT), which share the layout, so no wire changes. A cell is swapped only where
every path through its output keeps 20 ps of setup slack, and clock tree cells and macros keep
theirs. The extraction is read again after each pass, since after the swaps the session's timing
was not what a new session reads.

At the top the tree stage repairs setup and then hold, and the repair at global route takes setup as
well as hold, in at most 50 passes, with slew and capacitance kept 10% inside their limits. Global
route at the top estimates every layer's capacitance 1.16 times the platform's value, the ratio that
the release build's extraction showed on the top's long nets (``runs/closure-seventh.rst``). A repair
stage (``make top-repair``, outside the chain to the final database, ``flow/wagga_sb/repair.tcl``) can
follow the ECO stage there: on the ECO stage's extraction it
repairs slew, capacitance, setup and hold, legalizes the new and resized cells with every other cell
locked, routes the nets that touch them globally, guides any new net that the global route left
without guides, and then routes every signal net again from its guides, as the routing stage does,
and extracts again. A detailed route that kept the other nets' wires cost about as much and stopped at
pins without access points (``runs/closure-sixth.rst``). The slice views come in two sets. The
top is laid out up to its detailed route on the views of the slice's tree stage (``wsb_slice/views``,
placement estimate of the wires and the propagated tree), so that the top runs while the slice is
routed; on the full chain the slice's routing stage alone takes about an hour and a half, and the
whole chain did not fit one working session when the top waited for it. The top's ECO, hold and final
stages, which work on its routed database, the sign-off and the hand-off read the routed slice's
views (``wsb_slice/routed/views``, written from ``final.odb`` with extracted parasitics):
``flow/flow.mk`` swaps them into the stages' library lists and stops a stage that still names a
tree-stage view. The top's clock tree is balanced to the slice's latency on the tree-stage views, so
any difference from the routed slice's latency shows at the slice pins as skew, which the ECO and
hold stages see and the sign-off judges. Both sets are written one corner in each
session and from the SDC without the clock port's driving cell, and every input pin of the timing
views gets the standard cells' 320 ps transition limit, which ``write_timing_model`` leaves out. The slice's clock pin is 0.072 um
wide and lies inside the outline, its south side on the edge. Each of the abstract's obstructions
on M1 to M5 is the slice outline itself. The writer covers the bounding box of all shapes instead:
the clock pin, which reached 0.144 um below the south edge until the sixth pass, took the
obstructions with it, and the top could
reach the south pins only by a via from M6 (most of the top's detailed-route markers in the fourth
pass stood on the M6 track next to those edges); and the shapes end 0.337 um short of the north
edge, where the top then routed M4 wires inside the outline (``runs/closure-fifth.rst``). CI writes them from
the placed slice instead (``SLICE_VIEW_STAGE=place``), so that the top can be synthesized without
routing the slice.

Placement results
~~~~~~~~~~~~~~~~~

These are estimates from the trial netlists, with ideal clocks, 5% OCV, the locked uncertainty and
the SRAMs' typical-only views derated by 10%. The top is timed with the slice's placed views.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Utilization
     - SLVT
     - Setup WNS, TNS at SS (ps)
     - Setup WNS at FF (ps)
     - Hold WNS at SS, FF (ps)
   * - ``wsb_slice``
     - 24,707
     - 61.0% of the core
     - 7.7%
     - +105.0, 0
     - +259.6
     - +5.9, -2.4
   * - ``wagga_sb``
     - 64,471
     - 53.6% of all levels
     - 10.5%
     - -48.9, -208.4
     - +261.8
     - +9.5, -14.1

Hold is repaired after the clock tree is built. Before the setup repair, the top stood at -213 ps
at SS, on the path from a channel port's issue queue through the plane buffer read arbitration and
back.
