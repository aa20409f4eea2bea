Wagga-SB interface
==================

Wagga-SB sits between the four plane links of a scale-up fabric endpoint and four memory channel ports.
Requests of one flow (one source and one hashed line address) can arrive out of order because the
fabric sprays them over four planes. The block issues them to memory in the order of their flow
sequence numbers, one at a time per flow, and answers every request on the plane that it came in on.
This document gives what you see at the ports and registers, which is enough to verify the block
without its RTL. Times are in cycles of ``clk``. Cycle 0 is the cycle in which a transfer is on the pins
and sampled at the rising edge that ends it.

Ports
-----

Every port belongs to the ``clk`` domain. Inputs are sampled at the rising edge of ``clk``, and every
output is driven from a register.

.. list-table::
   :header-rows: 1

   * - Port (N = 0 to 3)
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - fabric clock, 900 MHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``plN_hdr_valid``, ``plN_hdr``
     - in
     - 1, 96
     - request header of plane N, one per cycle at most
   * - ``plN_hdr_credit``
     - out
     - 1
     - one header credit returned to the plane sender
   * - ``plN_dat_valid``, ``plN_dat``
     - in
     - 1, 128
     - write data beat of plane N
   * - ``plN_dat_credit``
     - out
     - 1
     - one data beat credit returned to the plane sender
   * - ``plN_rsp_valid``, ``plN_rsp``
     - out
     - 1, 15
     - response on plane N; the fabric always accepts it
   * - ``chN_req_valid``, ``chN_req``
     - out
     - 1, 92
     - request to memory channel N
   * - ``chN_req_credit``
     - in
     - 1
     - one request credit from the controller of channel N
   * - ``chN_dat_valid``, ``chN_dat``
     - out
     - 1, 128
     - write data of a channel request, beat 0 in the request cycle and beat 1 in the next
   * - ``chN_ack_valid``, ``chN_ack_tag``
     - in
     - 1, 5
     - commit acknowledgement of the request with that channel tag
   * - ``ahb_*``
     - in/out
     -
     - AHB-Lite slave, 32-bit data, 12-bit address (see Registers)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, and test mode (reset synchronizer bypass); both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains; ``scan_out`` is 0 in operation

Request header
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``plN_hdr``
     - Field
   * - 95:56
     - line address (32-byte lines)
   * - 55:49
     - ``src_id``
   * - 48:41
     - ``seq``, the flow sequence number
   * - 40
     - ``head``
   * - 39:38
     - opcode: bit 38 is 0 for a read and 1 for a write; bit 39 is reserved and ignored
   * - 37:32
     - source tag, returned in the response and carried to the channel
   * - 31:0
     - byte enables of a write, carried to the channel; ignored for a read

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``plN_rsp``
     - Field
   * - 14:8
     - ``src_id``
   * - 7:2
     - source tag
   * - 1:0
     - status: 0 commit, 1 retry, 2 error (3 is never sent)

Channel request
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``chN_req``
     - Field
   * - 91:52
     - line address
   * - 51:50
     - opcode, 0 for a read and 1 for a write
   * - 49:18
     - byte enables (as received, also for a read)
   * - 17:11
     - ``src_id``
   * - 10:5
     - source tag
   * - 4:0
     - channel tag, unique among the channel's unacknowledged requests

Flows and their channel
-----------------------

A flow is named by its key, ``{src_id, flow_hash}`` (22 bits), where ``flow_hash`` is the 15-bit fold
``addr[14:0] ^ addr[29:15] ^ {5'b0, addr[39:30]}`` of the line address. The block mixes the key
invertibly. With ``upper = key[21:9]``, the low part is
``low = key[8:0] ^ upper[8:0] ^ {upper[12:9], upper[12:8]}``. Bits 8:7 of ``low`` select the slice
and the memory channel (channel N serves slice N), and bits 6:0 select the bucket of 4 ways in that
slice. Two flows that give the same slice and bucket compete for the bucket's ways. Requests of every
flow that maps to channel N leave on channel N, and no other.

Normal operation
----------------

Sources follow two rules for each flow. A source sets ``head`` on a request, again at every resend,
when every lower sequence of the flow has been answered with commit or error. A retry is not such an
answer. A source may leave ``head`` clear even where it could set it, and such a header of a flow that
is not known then parks until the timeout. A source sends sequence ``s`` only while ``s`` is at most
127 ahead (modulo 256) of its oldest uncommitted sequence of the flow, retried requests included.

The block keeps for each known flow the next sequence to issue, ``expected``. A sequence is *ahead*
when ``(seq - expected) mod 256`` is 1 to 127 and *behind* when it is 128 to 255. At most one request
of a flow is at a memory channel at a time.

.. list-table:: What a header gets
   :header-rows: 1

   * - The flow is
     - The header
     - Outcome
   * - known, nothing in flight
     - ``seq`` equal to ``expected``
     - issued to the channel; ``expected`` advances
   * - idle (nothing in flight or parked) or its ``expected`` not known
     - ``head`` set
     - issued; ``expected`` becomes ``seq + 1``
   * - known, one in flight
     - ``seq`` equal to ``expected``
     - parked until the one in flight is committed
   * - known
     - ahead
     - parked until its predecessors have been committed
   * - not known
     - ``head`` clear
     - parked
   * - known
     - behind, including a copy of the one in flight
     - error response
   * - not in the table
     - ``head`` set
     - the flow is opened, and the header is issued
   * - not in the table
     - ``head`` clear
     - the flow is opened with ``expected`` not known, and the header is parked
   * - not in the table, and every way of its bucket is in use
     - any
     - retry response

For an idle flow the row with ``head`` set applies, so a header with ``head`` is issued whatever its
sequence.

A parked header is refused with a retry response instead when the slice's hold buffer is full, when
the flow already has 63 parked headers, or when it is a write and the slice already holds 60 parked
writes from that plane (so that every plane buffer keeps rows for writes that can issue). A retried
header changes nothing in the block, and the source sends it again with the same sequence.

When the channel acknowledges a request, the block answers commit on the request's plane, frees its
channel tag, and if the flow's next sequence is parked, issues it. Every issued request gets exactly
one commit response, after its acknowledgement and never before.

A way of the table can be reused for a new flow only when its flow is idle. The block takes the
lowest unused way, else the idle way whose last issue, park, commit or timeout lies the most epochs
back, counted modulo 4, lowest way first. A way idle for four epochs or more can therefore count as
newer than one used since. A flow that is reused loses its ``expected`` sequence, so a later header
of it without ``head`` is parked as not known and is released by the timeout below.

A parked header that has waited through two epoch ticks is answered with retry and removed. Its
resend then carries ``head`` if every lower sequence has been answered by then. The epoch ticks every
``EPOCH + 1`` cycles. A new value applies at once, so the next tick comes at most ``EPOCH + 1`` cycles
after the slices take the write. Set ``EPOCH`` above the fabric's round trip, so that a successor that
was sent before its predecessor's response arrived normally finds its flow still in the table.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - One flow's requests on several planes
     - issued in sequence order whatever their order of arrival; the order of their responses on
       different planes is free
   * - Two flows in one bucket, back to back or with one or two other headers between
     - each is looked up against the latest state of the bucket; a flow never takes two ways
   * - A commit and the arrival of the flow's next sequence in neighbouring cycles
     - the next sequence is issued exactly once, either at its arrival or at the commit
   * - Hold buffer full, or the bucket full with a new flow
     - retry; the flow's state is unchanged
   * - Different flows
     - their order at a channel is free; a request of one flow is not held by another flow's
       parked or stalled requests, except by the shared queues below
   * - Channel credits at zero
     - requests wait in the channel port in issue order; nothing is dropped
   * - A write whose beats arrive late
     - its channel request waits until both beats are in; no other write's data is used
   * - Reset of the block with its link partners
     - see Reset

Flow control
------------

Each plane link has header credits and data credits. A sender starts with none after reset and may
send a header (or a beat) only while it holds a header (or data) credit. Each pulse of
``plN_hdr_credit`` or ``plN_dat_credit`` returns one credit. After reset the block returns 4 header
credits and 4 data credits on each plane, one a cycle, once its tables are clear (see Reset). A header
or beat sent without a credit is a protocol error with an undefined outcome.

A write's two 128-bit beats are sent on the plane's data channel in the order of the write headers
on that plane. A beat may come before, in the same cycle as, or after its header. Beat 0 carries bytes
15 to 0 of the line and beat 1 bytes 31 to 16.

The channel controller gives one ``chN_req_credit`` pulse for each request that it can take. The block
starts each channel with no credit after reset, spends one on each ``chN_req_valid`` cycle, and holds
at most 255. Write data needs no credit of its own. A request is outstanding from its cycle on
``chN_req`` until its acknowledgement. ``chN_ack_valid`` with a channel tag that has no request
outstanding is dropped and counted in ``DROPPED_ACKS``, even when the slice has already issued a request
with that tag that still waits in the block.

Latency
-------

A channel can show a new request in the cycle that carries the second beat of the previous write on
``chN_dat``. ``chN_dat_valid`` then belongs to the previous write, and a read request has no data.

A request that is in sequence and meets no contention leaves on its channel (``chN_req_valid``) at
most 9 cycles after its header is on the plane pins, for a read, and for a write whose beats are on
the pins in cycles 0 and 1. The second beat of a write follows one cycle after the request.

Registers
---------

The register port is an AHB-Lite slave on ``clk``. Only word transfers (``ahb_hsize`` 2) at word
addresses are supported. Any other transfer gets the two-cycle ERROR response and changes nothing.
Addresses that no register uses read 0 and ignore writes. Transfers to slice registers take wait
states. Counters are 32 bits, wrap, and are cleared by a write of any value. A slice counts an event
when it decides it, so amid traffic ``ISSUES``, ``COMMITS``, ``RETRIES``, ``ERRORS`` and ``TIMEOUTS``
can run ahead of the requests and responses that still wait in the top's queues, and ``DROPPED_ACKS``
runs a few cycles behind the acknowledgement on the pins.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5753_0100
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0: ready (tables clear and plane credits returned)
   * - 0x008
     - ``EPOCH``
     - RW
     - 1023
     - bits 15:0, epoch length minus one, in cycles. Bits 31:16 read 0 and ignore writes
   * - 0x00C
     - ``CHAN_CREDITS``
     - RO
     - 0
     - request credits held for channel 0 (bits 7:0) to channel 3 (bits 31:24)
   * - 0x100 + 0x40 s
     - ``ARRIVALS``
     - counter
     - 0
     - headers taken by slice s
   * - 0x104 + 0x40 s
     - ``ISSUES``
     - counter
     - 0
     - requests issued by slice s
   * - 0x108 + 0x40 s
     - ``COMMITS``
     - counter
     - 0
     - commit responses of slice s
   * - 0x10C + 0x40 s
     - ``RETRIES``
     - counter
     - 0
     - retry responses of slice s, timeouts included
   * - 0x110 + 0x40 s
     - ``ERRORS``
     - counter
     - 0
     - error responses of slice s
   * - 0x114 + 0x40 s
     - ``DROPPED_ACKS``
     - counter
     - 0
     - acknowledgements of channel s without a request outstanding
   * - 0x118 + 0x40 s
     - ``TIMEOUTS``
     - counter
     - 0
     - parked headers answered with retry by the timeout
   * - 0x11C + 0x40 s
     - ``HELD``
     - RO
     - 0
     - headers parked in slice s now
   * - 0x120 + 0x40 s
     - ``FLOWS_OPENED``
     - counter
     - 0
     - flows opened in slice s

Reset
-----

There is one clock domain and one reset. ``rst_n`` resets the block together with its link partners
(the four plane senders and the four channel controllers), which restart their credit counts at zero
while it is asserted. A reset cancels every request that is inside the block or not yet answered:
sources must report them as failed, the fabric must drain such requests before it sends with new
credits, and each flow's next request must carry ``head``.

Hold ``rst_n`` low for at least 6 cycles. In this section cycle 0 is the first cycle with the new
level of ``rst_n``. The block samples it through a two-stage synchronizer and one distribution
register, so its logic enters reset in cycle 3 after ``rst_n`` falls and leaves it in cycle 3 after
``rst_n`` rises. Outputs are registered, so they take their reset values from cycle 4, and in cycles
0 to 3 they can still show the state from before the reset. The minimum length follows from that
path. The reset passes four flops from the pin to the last register that it clears (two synchronizer
stages, the distribution register and the unit's own register), which takes 4 cycles. Because
``rst_n`` is asynchronous, the first synchronizer stage can miss the first edge of a low period, which
adds 1 cycle, and 1 more cycle is kept as margin.

The block then clears its flow tables in 128 cycles and returns the plane credits after
that. ``STATUS`` reads 1 from then on. No port accepts a transfer while the logic behind it is in
reset:

.. list-table::
   :header-rows: 1

   * - Port
     - During and after reset
   * - Plane links
     - no credit is returned until the tables are clear; the first header may be sent in the cycle
       after the first ``plN_hdr_credit`` pulse
   * - Channel requests
     - no request leaves until a credit has been received
   * - Channel credits
     - the controller must send its first ``chN_req_credit`` no earlier than 8 cycles after ``rst_n``
       rises; a pulse sent earlier can be lost
   * - Channel acknowledgements
     - ignored during reset; after it, one without a request outstanding is dropped and counted
   * - Register port
     - ``ahb_hreadyout`` is low from cycle 3 after ``rst_n`` falls, a cycle ahead of the other
       outputs, and high again from cycle 3 after it rises. A transfer may start in the first cycle
       in which it is high
   * - Responses
     - none is sent during reset or for a request that the reset cancelled

Test
----

``test_mode`` high makes the reset synchronizer pass ``rst_n`` straight through, for scan capture.
``scan_en`` high shifts every scan chain by one bit per cycle from ``scan_in`` to ``scan_out``. Chains
0 to 3 are the top's own, and chains ``4 + 4s`` to ``7 + 4s`` are those of slice s. Both inputs must
be 0 in operation.
