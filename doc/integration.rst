Wagga-SB integration notes
==========================

Wagga-SB is delivered as one hard block, ``wagga_sb``, in ASAP7 at 900 MHz. It is an L-shaped
macro with four hardened scoreboard slices (``wsb_slice``) and four plane buffers inside, its own
power mesh on M8 and M9, and one clock, ``clk``. This guide gives what you need to place, power,
clock and time the block in the chip. The behaviour at the ports is specified in the interface
document, which stays the binding statement where the two overlap.

The block is not signed off. The views and figures below come from release 1.0, the release build's
``make signoff`` and ``make handoff`` (run r1, final databases at commit 560d7b0). The slice is signed
off there and the top is not. The open items at the end of this guide list what is still missing.
Release 1.0's slice Liberty views (``wsb_slice_*.lib``) were written without the slice's wire
parasitics, so their clock-to-output arcs are short by about 105 ps at SS and 59 ps at FF on average
(measured on release build r8's slice, which repeats the later slices). The top's views
(``wagga_sb_*.lib``) are written with those slice views, so paths from the slices are optimistic in
them too: time the block with the flat netlists and parasitics until a new release. The flow now
writes the slice views with the extraction read (``runs/rtl-repairs.rst``).

Hand-off views
--------------

``make handoff`` collects the views from the final databases and the sign-off outputs into
``build/handoff``. It never starts the flow, and it stops with the name of the first missing input.
``make signoff`` runs it at its end.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``gds``
     - ``wagga_sb.gds`` with the four slices merged, and ``wsb_slice.gds``
   * - ``netlist``
     - ``wagga_sb.v`` and ``wsb_slice.v`` as sign-off read them, and ``wagga_sb_all_levels.v`` with
       both modules in one file
   * - ``spef``
     - each level at SS, TT and FF as sign-off extracted them, and ``wagga_sb_all_levels_SS.spef``
       and ``_FF.spef``, the parasitics of both levels in one network that the flat timing reads
   * - ``sdc``
     - each level's constraints for ``func`` and ``shift`` at SS, TT and FF, as sign-off read them
   * - ``lef``
     - ``wagga_sb.lef`` (the L with its pins and obstructions) and the slice abstract ``wsb_slice.lef``
   * - ``lib``
     - ``wagga_sb_slow.lib``, ``_typical.lib`` and ``_fast.lib``, and the same three for the slice
   * - ``MANIFEST``
     - every file with its size, its SHA-256 and the commit

The commit in the manifest is held to the sources that both sign-off runs hashed, so a build of
another commit is refused. ASAP7 has one set of extraction rules, so the SPEF files of one level are
identical at the three corners. The slice files are for a flat run of your own, and you need only
the ``wagga_sb`` files to place and time the block as a macro.

Each ``wagga_sb`` Liberty view is written in an OpenROAD session with that corner alone, from the
final database, the sign-off SPEF of the corner and the functional constraints on the propagated
tree. The SDC is read without its driving cell on ``clk``, because ``write_timing_model`` would add
that cell's delay to every arc.

Outline
-------

The block is the rectangle of 429.8 x 224.91 um with its north-east quarter (206.24 x 106.11 um)
notched out for the memory controller's command queues. The notch corner is at (223.56, 118.8) from
the block origin, and the L covers 74,782 um2. The LEF gives the bounding box as the macro size and
obstructs every layer only over the L, so you can place the controller's logic in the notch. The
channel ports face it on the notch's two inner edges.

Pins
----

Every signal pin sits on the die edge. The spans below follow the floorplan script of the third
pass (``flow/wagga_sb/floorplan.tcl``). The notch spans and the AHB-Lite span are unchanged from
the second pass's hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - west (x = 0)
     - M4
     - ``pl3_*``, ``pl2_*``, ``pl1_*``, ``pl0_*``, 244 pins each
     - quarters of y 0 to 118.8, each 1 um short of its ends (1 to 28.7, 30.7 to 58.4, 60.4 to 88.1,
       90.1 to 117.8); the arm's part of the edge carries no pins
   * - notch, west-facing (x = 223.56)
     - M4
     - ``ch0_*``, ``ch1_*``, 229 pins each
     - y 119.9 to 171.8, 172.0 to 223.8
   * - notch, south-facing (y = 118.8)
     - M5
     - ``ch2_*``, ``ch3_*``, 229 pins each
     - x 224.8 to 326.5, 326.9 to 428.6
   * - south (y = 0)
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``rst_n``
     - x 202.6 to 211.5
   * - south (y = 0)
     - M5
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``, 52 pins
     - x 211.6 to 222.4
   * - south (y = 0)
     - M5
     - ``clk``
     - x 223.55
   * - south (y = 0)
     - M5
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``, 34 pins
     - x 224.7 to 236.3

The north edge of the arm and the east edge of the band carry no pins.

Layers and keep-outs
--------------------

The block uses every routing layer over the L. Its signals run on M1 to M7, its H-tree on M6 and M7,
and M8 and M9 carry its power mesh (1.6 um straps every 5.4 um). The LEF therefore obstructs M1 to M9
and the pad layer over the whole L, and leaves nothing above M7 to the chip over the block. Route
chip-level signals around the L or through the notch, which is free on every layer.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the M9 straps of the block's mesh. The mesh is fed at bump
sites, 43.2 um apart in columns and rows, with the VDD and VSS rows offset by half a pitch, so that
the two nets form a checkerboard. A pad reaches 7 um either side of its centre and feeds the three M9
straps of its net under it. ``signoff/wagga_sb.bumps.toml`` lists each feed point, and counts 40 VDD
and 35 VSS sites in ten columns each, VDD rows at y = 21.6 + 43.2 k and VSS rows at y = 43.2 k um.
Your bump plan must place a bump of the right net over every one of those sites, because the block's
static IR drop was analysed with them as its only sources.

The static IR drop limit is 2%, 0.5% inside the slice and 1.5% at the top. In the release build the
sign-off reads 0.24% (1.68 mV) in the slice and 1.26% (8.79 mV) at the top, so the two add to 1.50%.

Clock
-----

``clk`` enters on the south edge at x = 223.55 um on M5, just below the notch corner. In the final
database it drives one BUFx16f (``htree_root``), the root of the block's H-tree, 2 um inside the
edge, and nothing else. The block's timing takes ``clk`` as driven by a BUFx2_ASAP7_75t_R, like
every other input. ``clk`` runs at 1111 ps in operation and 10 ns in scan shift.

The insertion delay that you see at the block's clock pin:

.. list-table::
   :header-rows: 1

   * - Source
     - SS
     - TT
     - FF
   * - ``wagga_sb`` Liberty, clock tree path, min to max (rise)
     - 213.9 to 631.2 ps
     - 173.9 to 508.4 ps
     - 150.8 to 444.7 ps
   * - flat timing over all 38,918 flops (``check-clock-tree``)
     - 436.9 to 680.0 ps
     - not run
     - 280.0 to 474.9 ps

Both rows come from the release build. The Liberty view times the slices as blocks, so its clock tree
path does not reach the flops inside them. Use the flat figure for the chip's clock balancing, and
note that it misses the specification's 600 ps and the 100 ps skew limit (skew 175.9 ps at SS).

I/O timing
----------

Every port is registered inside the block. The port delays of the block's SDC count from the mean
clock arrival at its registers, not from the clock pin, so the delays below are the time that the
chip outside may use, measured from that mean arrival. The effective SDC of each corner in
``build/handoff/sdc`` names the register clock pin that stands for the mean. For chip-level timing,
use the Liberty views, whose arcs count from ``clk``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input max, min (ps)
     - Output max, min (ps)
   * - plane links
     - ``plN_hdr_*``, ``plN_dat_*``, ``plN_rsp_*``
     - 500, 0
     - 500, 0
   * - channel ports
     - ``chN_req_*``, ``chN_dat_*``, ``chN_ack_*``
     - 390, 0
     - 390, 0
   * - register port
     - ``ahb_*``
     - 610, 0
     - 610, 0
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 400, 0
     - 400, 0
   * - reset
     - ``rst_n``
     - at most 555 ps from the pin to the synchronizer, no hold check
     -

The block's timing takes every input as driven by a BUFx2_ASAP7_75t_R and loads every output
with 4 fF. The
channel ports are the tightest because the controller sits in the notch beside them. In the release
build every port meets its delays at every corner, but the registers on port paths spread 96.7 ps at
SS around the mean arrival against 55.6 ps (``u_registers.cfg_wdata[27]`` is the latest).

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It must be asserted together with the block's
link partners, the four plane senders and the four channel controllers, which restart their credit
counts at zero while it is asserted. Hold it low for at least 6 cycles of ``clk``. The sequence
after ``rst_n`` rises:

.. list-table::
   :header-rows: 1

   * - Cycles after ``rst_n`` rises
     - Event
   * - 3
     - the block's logic leaves reset, and ``ahb_hreadyout`` is high again, so a register transfer
       may start
   * - 8
     - the earliest cycle in which a controller may send its first ``chN_req_credit``
   * - after the 128-cycle table clear
     - 4 header and 4 data credits are returned on each plane, one a cycle, and ``STATUS`` reads 1

A plane sender may send its first header in the cycle after its first ``plN_hdr_credit`` pulse. A
channel credit sent earlier than 8 cycles after ``rst_n`` rises can be lost. The interface
document, section Reset, gives the full rules.

Scan
----

The block has twenty scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. Shift runs at 10 ns
(100 MHz) with ``scan_en`` high, and ``test_mode`` high bypasses the reset synchronizer for capture.
Both must be 0 in operation, and ``scan_out`` is then 0. Every scan flop is an ``SDFH`` cell with only
``QN``, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops each
     - Inverting
   * - 0, 2
     - top
     - 3,881
     - yes
   * - 1, 3
     - top
     - 3,882
     - no
   * - 4 + 4 s to 7 + 4 s
     - slice s (0 to 3)
     - 1,462
     - no

The lengths are those that ``check-scan-top`` traced on the release build, where a shift through all
twenty chains (38,918 flops) passed on the final netlists.

Open items
----------

The sign-off items stand in ``signoff/pending`` with their figures and causes, and ``doc/release.rst``
gives the release build's verdicts. The slice has no open item: it gives ``SIGNOFF PASS wsb_slice``,
with setup at SS passing by 0.8 ps.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Release build r1
   * - ``wagga_sb``, slack
     - setup -154.1 ps at SS (138 endpoints), met at TT and FF; hold -7.3 ps at SS, -38.1 ps at TT,
       -56.2 ps at FF
   * - ``wagga_sb``, clocks
     - clock slew 315.0 ps at TT against 60 ps (584 register clock pins); port skew 96.7 ps at SS
       against 55.6 ps
   * - ``wagga_sb``, electrical
     - 392 pins over the slew limit at SS, 1 driver over its capacitance limit
   * - ``wagga_sb``, DRC
     - 296 markers of M4.W.3, inside the slices' outlines (the slice grid's M4 via pads)
   * - flat timing (``check-flat-timing``)
     - setup -564.0 ps at SS and -104.6 ps at FF (arrivals from the plane ingress units to S3); hold
       -7.3 ps at SS and -56.2 ps at FF
   * - clock tree (``check-clock-tree``)
     - insertion delay 436.9 to 680.0 ps and skew 175.9 ps at SS; tap spread 1.7 ps
   * - cell shares (``check-cell-shares``)
     - hold buffers 10.54% of cell area over all levels against 10% (slice 13.17%)
   * - slice budgets (``check-slice-budgets``)
     - arrivals to the slices -564.0 ps at SS; every other group met

Routing, LVS, static drop and the gate-level runs, the reset test among them, pass at the top.

Until these close, treat the timing views as those of an unfinished closure. The outline is fixed
from RTL freeze on.
