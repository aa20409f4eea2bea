Wagga-SB specification
======================

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
restores per-source, per-address order and sends each request to one of four memory channels. It is
built in ASAP7 at 900 MHz as one top level, ``wagga_sb``, which holds four hardened copies of one
scoreboard slice, ``wsb_slice``, and four plane buffers.

What you see at the ports and registers, and the outcome wherever requests meet, is given in the
interface document. This document gives the structure, the clocking, the floorplan and the sizes.
The slice, the top units, the floorplan, the protocol models and the test plan each have a document of
their own.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Level
     - Contents
   * - plane ingress
     - 4
     - top
     - steering buffer and data queue with their credits, flow hash, key mix and slice select,
       plane buffer rows taken in the order of arrival, steering register to the slices
   * - plane buffer
     - 4
     - top
     - one ``fakeram7_256x256`` of write lines, beat pairing, written bits, free rows, read
       arbitration, second-beat register
   * - data crossbar
     - 1
     - top
     - plane buffer read data to the channel ports as 128-bit beats
   * - channel port
     - 4
     - top
     - issue queue, request credits, output registers, acknowledgement registers
   * - response router
     - 1
     - top
     - responses of four slices to four planes, one per plane and cycle
   * - register block
     - 1
     - top
     - AHB-Lite slave, configuration and counters, register bus to the slices
   * - scoreboard slice
     - 4
     - ``wsb_slice``
     - arrival queues, flow table in two ``fakeregfile_128x64``, bucket pipeline, hold buffer with
       two ``fakeregfile_64x64`` and a flop tag array, in-flight tracker, issue stage, registers

A hash of the flow key selects the slice, and slice N issues only to channel port N. Each slice does
one table lookup per cycle. An arrival takes one lookup and one table write, and so does a commit,
so a slice completes one header every two cycles and the block sustains two headers per cycle with
evenly hashed addresses. Evenly hashed means that each header's slice is random, independent of every
other header's and equally likely to be any of the four.

Every slice port is registered on both sides, so each path across the slice boundary is one wire from
a flop to a flop. The slice's own pipeline and its single-cycle bucket loop are described in the slice
document.

Latency
-------

A request that is in sequence reaches its channel port 9 cycles after its header is on the plane pins,
without contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 0
     - pins
     - header sampled into the ingress input register
   * - 1
     - ingress
     - flow hash, key mix, slice select, row allocation, steering register
   * - 2
     - top to slice
     - wire to the slice's arrival register
   * - 3
     - slice
     - arbitration, table read address
   * - 4
     - slice
     - bucket read, tag compare over four ways, decision
   * - 5
     - slice
     - table write, in-flight entry, slice issue register
   * - 6
     - slice to top
     - wire to the channel port's input register
   * - 7
     - top
     - plane buffer arbitration and read address, after the row's written bit
   * - 8
     - top
     - plane buffer read, first beat through the crossbar into the channel output register
   * - 9
     - pins
     - ``chN_req_valid`` with the request and the first beat

The plan's spare cycle 8 is used by the top's boundary register in cycle 6. A write's beats arrive in
cycles 0 and 1 at the earliest, pass the ingress and the plane buffer's row write register, and
reach the SRAM at the end of cycle 4, before the read in cycle 7.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Level
     - Use
   * - ``fakeram7_256x256``
     - 4
     - top
     - write lines of one plane, 256 rows of 32 bytes
   * - ``fakeregfile_128x64``
     - 8
     - slice
     - flow table, two ways of 32 bits in each row
   * - ``fakeregfile_64x64``
     - 8
     - slice
     - hold buffer payload, 128 bits a parked header in two macros

Each SRAM sits behind a wrapper. The register files read synchronously and return the old row when a
read and a write of the same row share a clock edge. The behavioural models in this repository follow
the macros' pins as given in their LEF views. All macros have a typical timing view only, with 218 ps
from clock to output, and are timed with a 10% derate at every corner, so figures that depend on them
are estimates.

Clocks, resets and modes
------------------------

One clock, ``clk``, runs at 1111 ps in the ``func`` mode and at 10 ns in the ``shift`` mode, with 35 ps
of setup and 10 ps of hold uncertainty. Timing is closed at SS (0.63 V, 100 C) and FF with 5% OCV.

``rst_n`` is sampled by a two-flop synchronizer behind a wrapper, and one register stage carries it to
each slice and each top unit. Every flop with a reset has a synchronous one, because no ASAP7 scan flop
has an asynchronous reset. ``test_mode`` bypasses the synchronizer for scan capture. Clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test enable driven by ``scan_en``. The minimum reset
length and the order of release with the link partners are given in the interface document.

The clock tree is planned as a scripted H-tree on M6 and M7 from the ``clk`` pin to the four slice
taps and the top's own taps. The floorplan document gives the tree's budgets.

Sizes
-----

The plan estimated 24,000 cells a slice and 15,000 at the top. Trial synthesis in
OpenROAD-flow-scripts, before scan insertion and with ``HELD_ENTRIES`` at its default of 64, gives
23,282 cells and 5,848 flops a slice, and 45,587 cells and 15,524 flops for the top's own logic, so
the block holds about 139,000 cells in all. The top's estimate was low because every plane needs its
header and beat queues, its pairing registers and its row state, and each channel port its issue
queue and output registers, about 15,500 flops together. Every flop becomes a scan flop, so the
outlines in the floorplan document are sized from the area with scan. ``HELD_ENTRIES`` was kept at
64 because that count is nearest the slice estimate; the runs folder has the counts at 48, 56 and 64.

Verification
------------

The request protocol was model-checked in Murphi before the slice RTL was written (see the protocol
models document). A Python reference model of the ordering rules checks the traces of testbench runs.
The self-checking testbench at the top is written from the interface document, and the slice is tested
where it stands, through the top. The test plan lists its runs.
