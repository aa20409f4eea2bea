Top level
=========

The top level, ``wagga_sb``, connects the four plane links, the four scoreboard slices and the four
memory channel ports. It holds the write data of every plane in one plane buffer per plane, steers each
header to the slice that its flow hashes to, carries each issued request to its channel port with its
data, and routes the slices' responses back to the planes. This document describes the top's own units
as they are built in ``rtl/``, so that you can find a signal, follow a request cycle by cycle, or check
a waveform against the intended behaviour. The behaviour at the pins is specified in the interface
document, and the slice has a document of its own.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit (module)
     - Instances
     - Contents
   * - plane ingress (``wsb_plane_ingress``)
     - ``plane_unit[p].u_ingress``
     - steering buffer (input register and three slots with their age order), data queue with its
       input register, plane credit return, flow hash, key mix and slice select on the input register,
       row take in the order of arrival, steering register to the four slices, arrival credit counters
       for each slice, beat register to the plane buffer
   * - plane buffer (``wsb_plane_buffer``)
     - ``plane_unit[p].u_buffer``
     - ``wsb_ram_plane`` (one ``fakeram7_256x256``), free-row bitmap with two rows kept ready, pending
       rows in the order of the write headers, row write register, read arbitration, second-beat
       register
   * - data crossbar (``wsb_data_crossbar``)
     - ``u_crossbar``
     - one 128-bit and-or of four beats per channel port, with a one-hot select
   * - channel port (``wsb_channel_port``)
     - ``channel_unit[n].u_port``
     - issue queue with its input register, request credit counter, stage register, channel output
       registers, acknowledgement registers
   * - response router (``wsb_response_router``)
     - ``u_router``
     - one response queue per slice, one round-robin arbiter per plane, response output registers,
       row release to the plane buffers
   * - register block (``wsb_register_block``)
     - ``u_registers``
     - AHB-Lite slave, ``EPOCH`` copy, register bus to the slices
   * - shared parts
     -
     - ``wsb_queue`` (credited queue), ``wsb_round_robin`` (arbiter of four), ``wsb_clock_gate``,
       ``wsb_reset_sync``
   * - scoreboard slices
     - ``u_slice0`` to ``u_slice3``
     - see the slice document

Every queue in the top but the plane ingress's steering buffer is a ``wsb_queue``. Its input
register is one of its slots, and the others form a store that is read through an and-or with a
one-hot read pointer. When the store is empty, the input register is the head, so an entry that can
leave at once costs no cycle. The input register keeps its entry only while the store is full, and
then every credit of the queue is spent, so no new entry can arrive in that cycle. The store slots and
the input register each have their own clock gate. Each queue and the steering buffer have exactly as
many entries as their sender has credits.

.. list-table:: Queue sizes
   :header-rows: 1

   * - Queue
     - Entries
     - Width
     - Credit
   * - plane steering buffer
     - 4 (input register and 3 slots)
     - 96 in the input register, 125 in a slot (arrival fields, slice, row)
     - ``plN_hdr_credit``
   * - plane data queue
     - 4
     - 128
     - ``plN_dat_credit``
   * - channel issue queue
     - 12 (``ISS_CREDITS``)
     - 102 (request, plane, row)
     - ``iss_credit``
   * - response queue, per slice
     - 12 (``RSP_CREDITS``)
     - 26 (plane, response, write, row)
     - ``rsp_credit``
   * - pending rows, per plane buffer
     - 4
     - 8 and a discard flag
     - counted in the ingress

Queue depths
~~~~~~~~~~~~

A sender that sends every cycle needs as many credits as the cycles from spending a credit to
spending it again, so a queue needs no more entries than that loop at its sender's full rate, plus
the cycles in which its head waits. The plane steering buffer and data queue have the 4 credits that
the interface document gives the plane links. Plane ingress gives the measured effect of a deeper
steering buffer.

.. list-table::
   :header-rows: 1
   :widths: 18 14 36 32

   * - Queue
     - Sender
     - Loop at full rate
     - Depth
   * - slice arrival queue (in the slice)
     - ingress
     - steered in cycle 0, popped by stage A in cycle 2, credit captured in cycle 3, steered again
       in cycle 4: 4 cycles at one header a cycle
     - 4, as the loop needs
   * - channel issue queue
     - slice
     - credit taken in stage A in cycle 1, popped in cycle 5, usable in stage A in cycle 7: 6 cycles,
       plus the cycles in which the head waits for its plane buffer read or behind a write
     - 12, see below
   * - response queue
     - slice
     - credit taken in stage A in cycle 1, sent in cycle 5, usable in stage A in cycle 7: 6 cycles,
       plus the cycles in which the head waits for its plane's arbiter
     - 12, see below
   * - pending rows
     - ingress (top internal)
     - a write steered in cycle 0 has its second beat paired in cycle 3 when its beats come with the
       header, so at one write every two cycles 2 rows would do. A beat may come after its header,
       and 4 rows let a plane send its 4 credited headers ahead of their beats
     - 4, tied to the header credits

The heads of both slice-to-top queues wait in normal operation. In the workload (seed 3, counters in
a scratch copy) each channel port popped about 3,900 times in 8,000 cycles, and its head waited for a
plane buffer read in 1,240 to 1,400 cycles and behind a write in 780 to 880. A response queue head
waits while its plane's arbiter serves another slice, and it holds back the heads behind it for other
planes. Those waits lengthen the loop beyond its 6 cycles, and the workload shows by how much:

.. list-table:: Workload with the slices in turn (``+slices=in_turn``), seeds 1 to 16, headers per 1,000 cycles
   :header-rows: 1

   * - Issue credits
     - Response credits
     - Mean
     - Lowest
   * - 12
     - 12
     - 1,987
     - 1,980
   * - 9
     - 12
     - 1,979
     - 1,972
   * - 6
     - 12
     - 1,923
     - 1,918
   * - 12
     - 9
     - 1,982
     - 1,975
   * - 12
     - 6
     - 1,912
     - 1,892
   * - 6
     - 6
     - 1,868
     - 1,858

Every smaller depth lowers both the mean and the lowest seed, so neither queue is deeper than its
loop needs at the required throughput, and both keep 12 entries (``ISS_CREDITS`` and ``RSP_CREDITS``).
The runs were made on copies of this RTL that differ only in the two constants.

A read and a write
------------------

Cycle 0 is the cycle in which the header is on the plane pins. A request in sequence that meets no
contention is on the channel pins in cycle 9. A read and a write take the same path, and the write's
data reaches the plane buffer on a path of its own while the header is in the slice.

.. list-table:: Header path
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Work
   * - 0
     - pins
     - header into the steering buffer's input register
   * - 1
     - plane ingress
     - flow hash, key mix and slice select on the input register, check of the slice's arrival credit
       and, for a write, the take of a ready row. The steering register is loaded at the end of the
       cycle
   * - 2
     - wire
     - steering register to the slice's arrival register
   * - 3 to 5
     - slice
     - arbitration, table read and decision, slice issue register
   * - 6
     - wire
     - slice issue register to the channel port's input register
   * - 7
     - channel port and plane buffer
     - the head of the issue queue needs a request credit. A write asks its plane buffer, which
       grants one port, checks that the row is written and presents the read address. The request
       moves into the stage register
   * - 8
     - plane buffer, crossbar, channel port
     - SRAM read data (218 ps after the edge) passes the plane's beat multiplexer and the crossbar into
       ``chN_dat``. The upper half goes into the plane's second-beat register. ``chN_req`` is loaded
       from the stage register
   * - 9
     - pins
     - ``chN_req_valid``, ``chN_req`` and, for a write, ``chN_dat_valid`` with beat 0
   * - 10
     - pins
     - ``chN_dat_valid`` with beat 1 of a write, from the second-beat register

.. list-table:: Write data path, beats on the pins in cycles 0 and 1
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Work
   * - 0, 1
     - pins
     - beat 0 and beat 1 into the data queue's input register
   * - 1, 2
     - plane ingress
     - each beat leaves for the plane buffer once its write has a row, beat 0 in the cycle in which
       the write takes its row
   * - 2, 3
     - plane buffer
     - beat 0 into the lower half and beat 1 into the upper half of the row write register, with the
       row at the head of the pending rows
   * - 4
     - plane buffer
     - SRAM write, unless a channel port reads the buffer in this cycle (see Reads)

The row is written at least two cycles before the read in cycle 7. A write whose beats come later simply
waits in the channel port until its row is written, so a late beat shows as extra latency and never as wrong
data. Beats that come before their header wait in the data queue until the header has its row.

A write whose beats came before its header also leaves in cycle 9, because its beats are paired as
soon as the header has its row.

Plane ingress
-------------

The ingress holds the headers of its plane in a steering buffer of four entries, one for each header
credit: the input register and three slots. The flow hash, the key mix and the slice select are worked
out once, on the input register. A header that does not leave in the cycle after it arrives moves into
the lowest free slot together with its tag, bucket and slice, so the slots need no hash logic. One
register bit for each pair of slots records which of the two arrived first, and the input register is
younger than every slot. The input register keeps its header only while all three slots are full,
and then every header credit is spent.

In every cycle the oldest entry that can leave is steered. An entry can leave when all of these hold:

- the slice's arrival credit counter is not zero, or a credit pulse from that slice has just been
  captured,
- no older entry of the buffer is for the same slice, and
- for a write, the entry holds its row.

A header that waits for a busy slice therefore holds back only the younger headers for that slice.
All headers of a flow go to one slice, so they leave in the order in which they arrived. A header that
finds the buffer empty is steered from the input register in cycle 1, as the header path shows.

Write beats arrive in the order of the write headers, and the plane buffer pairs them with its pending
rows in the order of the takes. Rows are therefore taken in the order of arrival, not of steering. In
every cycle the oldest write in the buffer without a row takes the offered row, while fewer than four
earlier writes of the plane wait for beats. The entry keeps the row until it is steered. The input
register can take its row and be steered in the same cycle, so a lone write has the latency of a read.
A slot that takes its row is steered one cycle later at the earliest, to keep the row offer out of the
slot selection.

The steering register is one bus per plane that reaches the arrival ports of all four slices, with a
valid bit for each slice. It carries the fields of ``arr_hdr_t``, with the tag and bucket from the key
mix and the row of a write.

The arrival credit counters start at zero. Each slice returns ``ARR_DEPTH`` (4) credits for each plane
once its table is clear, and one more each time it takes a header from that plane's arrival queue. The
ingress registers the credit pulses before it counts them. A captured pulse lets a header be steered
in the cycle in which it is added to the count, so a header that leaves a slice queue in cycle t can be
replaced by one steered in cycle t + 2.

A plane credit goes back to the sender in the cycle after its header is steered (or its beat is sent),
so a header sent in cycle 0 frees its credit on the pins in cycle 2 and the sender can use it in
cycle 3. The four header credits therefore carry one header a cycle with a cycle to spare. A count of
owed credits holds the initial credits until the links open.

The ingress keeps a count of the beats that it owes the plane buffer, two for each write that takes a
row, one less for each beat sent. A beat is sent while that count is not zero, or in the cycle in which
its write takes a row. Rows are taken and beats are paired in the order of the write headers, so the
count is enough to tell when the plane buffer has a row for the next beat.

Steering buffer depth
~~~~~~~~~~~~~~~~~~~~~

With evenly hashed addresses the slices do not receive their headers evenly from one window to the
next. A slice whose arrival queues run empty loses its lookup cycles, while the headers for the other
slices fill the steering buffers of all four planes and their senders have no credit left to send a
header for the idle slice. A copy of the workload in which each header's slice is drawn at random
shows this. In seed 1 with the four-entry buffer, each slice stood idle with empty arrival queues in
201 to 409 of 6,900 cycles. Counted once for each plane in those cycles, the sender held no header
credit in 4,430 of 5,096 cases, and only 652 of the 15,211 buffered headers were for the idle slice.

A buffer deeper than the link's credits returns a credit when a header arrives and the buffer has a
free entry beyond the credits already out. The runs below were made on copies of this RTL that differ
only in the buffer depth, the credit return that a deeper buffer needs, and the choice between ready
entries.

.. list-table:: Workload with random slices, seeds 1 to 8, headers per 1,000 cycles
   :header-rows: 1

   * - Steering buffer
     - Lowest
     - Highest
   * - 4 entries, one queue in the order of arrival
     - 1,858
     - 1,903
   * - 4 entries, oldest ready entry first
     - 1,900
     - 1,939
   * - 4 entries, ready entry of the slice with the most arrival credits first
     - 1,900
     - 1,939
   * - 6 entries, oldest first
     - 1,918
     - 1,957
   * - 8 entries, oldest first
     - 1,930
     - 1,964
   * - 12 entries, oldest first
     - 1,942
     - 1,972

No depth within reason reaches the specification's 1,980. The choice between ready entries makes no
difference, because two or more entries are ready in only about 5% of a plane's cycles. Each extra
entry costs about 130 flops in each of the four ingress units, so the buffer keeps the four entries
that the link's credits fill. With the slices taken in turn, as in the testbench's workload, the
four-entry buffer gives 1,980 to 1,992 over seeds 1 to 16.

Plane buffer
------------

Rows
~~~~

The plane buffer keeps a 256-bit free-row bitmap. A priority encoder finds the lowest free row, and
two registers (``offer_row`` and ``spare_row``) hold rows that are already taken out of the bitmap. The
encoder works only from the bitmap register into those two registers, so it never shares a cycle with
the steering logic. The ingress takes the offered row. In the cycle after a take, the plane buffer has
not yet seen it, so the ingress takes the spare row instead. A write can therefore take a row in every
cycle.

The plane buffer learns of a take from the registered ``row_take`` and then moves the offered row into
its pending rows. These rows wait there, in the order of the write headers, for their beats.

.. list-table:: Row life cycle
   :header-rows: 1
   :widths: 26 34 40

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or one of the frees below
     - the encoder moves the row into ``offer_row`` or ``spare_row``
   * - ready
     - taken from the bitmap
     - the ingress gives it to a write
   * - pending
     - the plane buffer sees ``row_take``
     - its second beat pairs, and the row moves to the row write register
   * - being written
     - row write register loaded
     - its SRAM write, in the first cycle without a read
   * - written
     - SRAM write
     - the channel port's read is granted, and the row returns to the bitmap at the next edge
   * - discarded
     - a retry or error response for the write while the row is pending or being written
     - its SRAM write slot, and the row returns to the bitmap at the next edge

A read or a discarded line's slot frees its row through a register (``freed_valid`` and ``freed_row``),
so the row returns to the bitmap one edge later. The read grant depends on a channel port's queue head,
which can stand across the top from the plane buffer, and a placement trial's worst path ran from channel
port 3's issue queue through plane buffer 0's grant into its bitmap (-82.4 ps at SS after the clock
tree). The register costs nothing in throughput, since the ingress draws its rows from the two kept ready.

The response router sends a release (row and valid) to the plane buffer when it sends a retry or error
response for a write. If the row is already written, it is freed at once. If the row still waits for its
beats, it is marked as discarded and freed only when its beats have been paired and written. This keeps
a newer write from taking the row while late beats of the refused write are still to come. The write's
beats still arrive, because the source sends every write's beats whatever the response.

The plane buffer keeps no written bit for each row. A row that an issued write reads is allocated, so
it has been written exactly when it is neither among the pending rows nor in the row write register.
The read check compares every port's row with those five rows while the arbiter picks, and then takes
the chosen port's result. The grant sits on the top's longest path (a channel port's queue head, the
grant and the SRAM address), and comparing only the chosen port's row put the compare behind the
arbiter: channel port 3's queue head to plane buffer 1's address read -135.8 ps at global route on one
trial. With the compares side by side, setup at placement rose from +1.4 to +54.0 ps and after the
clock tree from -92.5 to -25.4 ps (SS).

Reads
~~~~~

A channel port whose head is a write asks the plane buffer of the write's plane, with the row. The
plane buffer grants at most one read a cycle, round-robin over the four ports, and only when:

- no row write is forced in this cycle,
- it did not grant a read in the previous cycle, and
- the chosen port's row is neither pending nor in the row write register.

A read goes ahead of a row write that is waiting, and the write takes the next cycle without a read,
at the latest the cycle after the read. A write is forced when the first beat of the next line
arrives, because that beat overwrites the lower half of the row write register.

The round-robin pointer moves past the chosen port even when its row is not yet written, so a port
that waits for late beats does not hold back the other ports. The plane's 128-bit output to the
crossbar is the lower half of the SRAM data in the cycle after a read and the second-beat register in
the cycle after that, which is why two reads never follow each other.

Channel port
------------

The head of the issue queue leaves (a pop) when the request credit counter is not zero and, for a
write, the plane buffer grants its read and no write left in the previous cycle. Each pop spends one
request credit and returns one ``iss_credit`` to the slice. A pop loads the stage register, and the
next cycle loads the channel output registers, so a read and a write reach the pins in the same cycle.
A write never follows a write in the next cycle, because ``chN_dat`` then carries beat 1 of the first.
A read can, so you may see ``chN_req_valid`` of a read together with ``chN_dat_valid`` of the previous
write's beat 1.

The request credit counter is 8 bits wide and starts at zero. It counts the registered
``chN_req_credit`` pulses and is held at zero while the port is in reset. ``chN_ack_valid`` and
``chN_ack_tag`` are registered and passed to the slice's ``cmt_`` port. The port keeps one bit for
each channel tag, set in the cycle that the request is loaded into ``chN_req`` and cleared by its
acknowledgement, and passes that bit with each acknowledgement as ``cmt_outstanding``, so an
acknowledgement of a request that has not left the block is dropped by the slice.

Data crossbar
-------------

Each plane buffer sends one 128-bit beat, and each channel port selects one plane with a one-hot select
from its own register, held for the two cycles of a write's data. So 512 wires cross the hub instead of
1,024. The long path of the top runs from the SRAM clock through the plane's beat multiplexer and the
crossbar into ``chN_dat``. It is planned at about 640 ps at SS.

Response router
---------------

Each slice's responses go into a queue of twelve entries, and a slice may send only while it holds a
``rsp_credit``. Every plane has an arbiter that takes one response a cycle from the queue heads that
are addressed to it, round-robin over the slices. A queue head is addressed to one plane only, so the
four arbiters never pick the same slice. The chosen response is registered onto ``plN_rsp``, and the
queue returns one credit to its slice. A retry or error response of a write also releases the write's
row in that plane's buffer (see Rows).

Register block
--------------

The register block is an AHB-Lite slave. It drives ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``
from registers, and it samples an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Transfer
     - Data phase
     - Action
   * - write, word, aligned
     - 1 cycle
     - ``ahb_hwdata`` is taken at the end of the data phase. ``EPOCH`` updates the copy in the top and
       is written to all four slices (register bus address 63). A slice counter is written to that
       slice, which clears it
   * - read of a top register or an unused address
     - 2 cycles
     - one wait state, then the data
   * - read of a slice register
     - 6 cycles
     - the register bus read starts one cycle after the address phase. The slice answers two cycles
       after it samples the read, and the addressed slice's answer passes the top's boundary register before it is
       loaded into ``ahb_hrdata``
   * - any other size, or an unaligned address
     - 2 cycles
     - ERROR response, nothing changes

The register bus uses one ``cfg_valid`` per slice and shares ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. A write is sent at the end of its data phase and a following read one cycle later, so
you always read back what you last wrote. ``STATUS`` bit 0 is set four cycles after the plane links
open, when the last initial plane credit is on the pins.

Reset and credits
-----------------

``rst_n`` passes the two-flop synchronizer (``wsb_reset_sync``) and then one register stage, with a
separate register for each slice and each top unit. If ``rst_n`` is first high in cycle 0, every unit
is out of reset from cycle 3. A reset is seen the same way, so if ``rst_n`` is first low in cycle 0,
the outputs can stay active up to cycle 3, while the link partners are already in reset. The plane
links stay closed until every slice has cleared its table.

Note that the distribution registers all load the same value, so synthesis must be told to keep them
apart (a ``keep`` on the cells), or it merges them into one flop.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - During and after reset
   * - plane links
     - no credit until every slice has returned its first arrival credit, which it does after its
       table clear. Then each ingress returns 4 header and 4 data credits, one of each per cycle
   * - ``STATUS``
     - 0 until the four cycles of initial plane credits have passed, then 1
   * - channel requests
     - the credit counters start at zero and ignore pulses in reset, so no request leaves before the
       controller has given a credit
   * - channel acknowledgements
     - the acknowledgement registers are cleared in reset
   * - register port
     - ``ahb_hreadyout`` follows the synchronizer output, one stage ahead of the register block's own
       reset. It falls one cycle before the block enters reset and rises at the edge where the block
       leaves it, so it is high from cycle 3 when ``rst_n`` is first high in cycle 0
   * - responses
     - the response queues and output registers are cleared in reset

Scan
----

The top passes ``scan_in[4+4s +: 4]`` to slice s and its ``scan_out`` to ``scan_out[4+4s +: 4]``.
``scan_in[3:0]`` and ``scan_out[3:0]`` belong to the top's own four chains, which are stitched in the
flow, so ``scan_out[3:0]`` is tied low in the RTL. Every clock gate has ``scan_en`` on its test enable.
