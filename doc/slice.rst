Scoreboard slice
================

The scoreboard slice, ``wsb_slice``, orders the requests of the flows that hash to one memory
channel. Four arrival queues feed a four-stage pipeline built around the flow table. Each cycle the
pipeline takes one operation (an arrival, a commit or a timeout), reads the bucket of its flow, decides
in one cycle and writes the bucket back. Headers that arrive ahead of their turn wait in the hold
buffer, and issued requests wait in the in-flight tracker until the channel acknowledges them. This
document describes the slice as it is built in ``rtl/``, so that you can follow an operation cycle by
cycle or check a waveform. The outcome of each header is specified in the interface document (section
Normal operation), and this document does not repeat those rules.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Unit
     - Module (instance)
     - Contents
   * - arrival queues
     - ``wsb_slice_queue`` (``g_queue[p].u_queue``)
     - one queue of 4 headers per plane, its input register being one of the 4 slots, arrival
       credit return
   * - bucket pipeline
     - ``wsb_slice_pipeline`` (``u_pipeline``)
     - stage A arbitration, stage registers B, C and W, both flow table RAMs, issue and response
       credit counters
   * - bucket decision
     - ``wsb_slice_decision`` (``u_pipeline.u_decision``)
     - tag compare, outcome and new bucket row, all in stage B
   * - hold buffer
     - ``wsb_slice_hold`` (``u_hold``)
     - flop tag array, free entry, successor match, timeout candidate, parked-write counts, both
       payload RAMs
   * - in-flight tracker
     - ``wsb_slice_tracker`` (``u_tracker``)
     - 32 entries indexed by channel tag, acknowledgement input, commit candidate, tag pool
   * - issue and response registers
     - ``wsb_slice_output`` (``u_output``)
     - output registers of ``iss_*`` and ``rsp_*``
   * - slice registers
     - ``wsb_slice_registers`` (``u_registers``)
     - register bus, counters, ``EPOCH`` and the epoch tick
   * - table clear
     - ``wsb_slice_clear`` (``u_clear``)
     - row counter that zeroes the flow table after reset
   * - lowest set bit
     - ``wsb_slice_first``
     - two-level priority encoder used by every search

``HELD_ENTRIES`` (32 to 64, default 64) sets the number of hold buffer entries. The payload RAMs always
have 64 rows, and the rows above ``HELD_ENTRIES`` are not used. The sizes and credits shared with the
top are localparams of ``wsb_pkg``.

Ports
-----

Every input is captured in a flop before any logic, and every output comes straight from a flop. The
table gives the cycle in which an output answers, counted from the cycle in which the input that causes
it is on the slice's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Ports
     - Direction
     - Use
   * - ``arr_valid[p]``, ``arr_hdr``
     - in
     - header from plane ``p`` (``wsb_pkg::arr_hdr_t``, tag and bucket already mixed), only with an
       arrival credit
   * - ``arr_credit[p]``
     - out
     - one credit back to the plane's sender, in the cycle after the header leaves its queue
   * - ``iss_valid``, ``iss_req``, ``iss_plane``, ``iss_row``
     - out
     - request toward channel port N (``chan_req_t``), with its plane and plane buffer row
   * - ``iss_credit``
     - in
     - one issue credit back from the channel port's queue
   * - ``cmt_valid``, ``cmt_tag``
     - in
     - acknowledgement of the request with that channel tag
   * - ``cmt_outstanding``
     - in
     - with ``cmt_valid``: the channel port had sent a request with that tag and had not yet seen its
       acknowledgement
   * - ``rsp_valid``, ``rsp_plane``, ``rsp_data``
     - out
     - response (``plane_rsp_t``) toward a plane
   * - ``rsp_write``, ``rsp_row``
     - out
     - the write bit and row of a retried or errored header, so that the top can free the row. Both
       are 0 on a commit.
   * - ``rsp_credit``
     - in
     - one response credit back from the response router
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - register bus from the register block
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - read answer, in the second cycle after the one in which ``cfg_valid`` is on the pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - ``scan_en`` drives the test enable of every clock gate. The chains are stitched in the flow,
       and ``scan_out`` is 0 in the RTL.

Outputs without a valid bit (``iss_req``, ``rsp_data``, ``cfg_rdata`` and the like) keep their last
value until the next transfer, because their registers are clock gated.

``arr_hdr`` carries one ``arr_hdr_t`` for each plane, plane ``p`` in bits ``123p + 122`` to ``123p``.

.. list-table:: Arrival header (``arr_hdr_t``, 123 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``bucket``
     - bucket of the flow, from the mixed key
   * - 19:7
     - ``tag``
     - upper 13 bits of the flow key
   * - 27:20
     - ``seq``
     - flow sequence
   * - 28
     - ``head``
     - the header's ``head`` bit
   * - 29
     - ``write``
     - 1 for a write
   * - 36:30
     - ``src``
     - ``src_id``
   * - 42:37
     - ``stag``
     - source tag
   * - 82:43
     - ``addr``
     - line address
   * - 114:83
     - ``be``
     - byte enables
   * - 122:115
     - ``row``
     - plane buffer row of a write

Pipeline
--------

Cycle 0 below is the cycle in which a header is on ``arr_hdr``, which is cycle 2 of the block's latency
table in the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - pins
     - header captured in the plane's input register
   * - 1
     - A
     - pick one op (commit first, then a timeout, then the planes round robin), check its credits
       and tag, present the bucket to both table RAMs, read the successor match for a commit,
       compare the op's bucket with the buckets in stages B and C
   * - 2
     - B
     - bucket row from the RAMs or a forward, tag compare over 4 ways, decision, new row,
       park and release checks against the hold buffer, speculative hold RAM read, unused credits
       returned
   * - 3
     - C
     - table write of the full row, in-flight entry, hold RAM write of a park, tag array write of a
       park, issue and response registers loaded at the end of the cycle
   * - 4
     - W, pins
     - ``iss_valid`` or ``rsp_valid`` on the pins, while stage W keeps the row written at the end of C

Stage A admits an op only when every resource that its outcome may need is free. An arrival needs one
in-flight tag, one issue credit and one response credit. A commit needs one response credit, and an
issue credit only when a successor can be found for it (a match in the tag array, or an arrival of its
bucket now in stage B, or a table write of its bucket now in stage C). A timeout needs one response
credit. Credits are taken at the end of stage A, and those that the decision leaves unused come back at
the end of stage B. The adder of each credit counter is built before the decision, which only selects
between the count with and without the return. A credit pulse from the top counts for stage A in the
cycle after its capture register has taken it, which is a cycle before the counter holds it.

Outcome timing
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event, in cycle 0 on the pins
     - Result
   * - header that issues, retries or errors, with no other op ahead of it
     - ``iss_valid`` or ``rsp_valid`` in cycle 4, ``arr_credit`` in cycle 2
   * - header that parks
     - its tag array entry is visible to the stage A match from cycle 4
   * - ``cmt_valid`` of an issued request, with no other commit waiting
     - commit in stage A in cycle 2, ``rsp_valid`` (commit) and, if a successor was parked,
       ``iss_valid`` of the successor both in cycle 5
   * - parked header whose age reaches 2 at an epoch tick
     - retry on ``rsp_valid`` a few cycles after the tick, as soon as stage A has a slot and a
       response credit
   * - ``iss_credit`` or ``rsp_credit`` pulse
     - usable by stage A in cycle 1
   * - ``cfg_valid`` of a read
     - ``cfg_rvalid`` in cycle 2

A released successor and a timed-out header take their payload from the hold RAM. The read is issued in
stage B, before the decision is known, so the payload arrives in stage C together with a direct issue
and every issue and response leaves in the same cycle of its op.

Forwarding
~~~~~~~~~~

The register files return the old row when a read and a write of the same row share a clock edge. An op
in stage B therefore cannot see the rows written by the two ops ahead of it: the one in stage C, whose
row is written at the end of this cycle, and the one in stage W, whose row was written at the edge that
sampled this op's read address. Stage B takes the row from stage C when that op writes the same bucket,
else from stage W, else from the RAMs. The two bucket compares are made in stage A and registered, so
only a two-level multiplexer stands between the RAM outputs and the tag compare. This is the fix of
finding DR1 of the design review. Ops in stage C or W that do not write the table are not forwarded.

Bucket decision
---------------

A bucket row holds four 32-bit flow entries, ways 0 and 1 in ``u_table_low`` and ways 2 and 3 in
``u_table_high``. Way 0 is bits 31:0 of the low RAM's row.

.. list-table:: Flow entry (``flow_entry_t``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``valid``
     - the way holds a flow
   * - 30:18
     - ``tag``
     - upper 13 bits of the flow key, which with the bucket name the flow exactly
   * - 17:10
     - ``expected``
     - next sequence to issue (while ``inflight`` is 1, the request in flight has ``expected - 1``)
   * - 9
     - ``known``
     - ``expected`` is valid
   * - 8
     - ``inflight``
     - one request of the flow is at the channel
   * - 7:2
     - ``held``
     - number of parked headers of the flow, at most 63
   * - 1:0
     - ``stamp``
     - epoch number of the last write of this entry

For an arrival, every way works out in parallel with the tag compare what it would do if it were the
hit: issue, error or park, and the entry it would write. After the compare only a select by the hit way
remains. On a miss the victim is the lowest empty way, else the idle way (valid, nothing in flight or
held) with the largest ``(epoch - stamp) mod 4``, lowest way number first. The new entry of a miss is
built from the header alone. Every entry that is written gets the current epoch as its stamp. An error
writes nothing, so the entry keeps its stamp.

A commit updates the way recorded in its in-flight entry. It clears ``inflight``, or, when a successor
is released, keeps ``inflight``, advances ``expected`` and decrements ``held``. A timeout decrements
``held`` of its flow and drops the flow when it was never known and has nothing else parked or in
flight. The decision also produces the park signal for the hold buffer, the target way, and the counter
event for ``FLOWS_OPENED``.

Hold buffer
-----------

The hold buffer keeps up to ``HELD_ENTRIES`` parked headers. The flop tag array holds what the matches
need, and the payload RAMs hold what leaves the slice.

.. list-table:: Tag array entry
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - ``valid``
     - 1
     - entry holds a parked header
   * - ``age``
     - 2
     - epoch ticks waited, saturating at 3
   * - ``bucket``, ``way``
     - 7, 2
     - the flow entry of the parked header
   * - ``seq``
     - 8
     - sequence of the parked header
   * - ``write``, ``plane``
     - 1, 2
     - for the per-plane count of parked writes

.. list-table:: Payload row (``held_header_t``, 96 of the 128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - line address
   * - 71:40
     - byte enables
   * - 78:72
     - ``src_id``
   * - 84:79
     - source tag
   * - 85
     - write
   * - 93:86
     - plane buffer row
   * - 95:94
     - plane

Bits 63:0 are in ``u_payload_low`` and bits 127:64 in ``u_payload_high``. Bits 127:96 are written
as 0 and not read.

A park writes its tag array entry and its payload at the end of stage C, from stage C registers. The
next free entry is kept in a register and is searched from registered state, so the late park decision
only chooses whether that register loads a new candidate. The search skips the entries of the parks now
in stages B and C. It sees an entry that stage B frees only in the next cycle, so when it finds no entry
the register loads the freed index directly: the entry of a release or a timeout, or the entry of a
park in stage C that a commit releases.

Release of a successor
~~~~~~~~~~~~~~~~~~~~~~

The in-flight entry of a commit carries the flow's bucket, way and next sequence, read one cycle before
stage A. In stage A the commit compares them against every valid tag array entry. That search cannot
see the parks now in stages C and W, whose entries are written at the end of C, so stage B compares the
commit against those two parks as well. This is the fix of finding DR2 of the design review. Stage B
takes the oldest of the three: a stage A match whose entry is still valid, else the park in stage W,
else the park in stage C. The payload of the first two comes from the hold RAM. The payload of a park
still in stage C is still in the stage C header register, because a commit does not load that register.
A park in stage C that is released this way never becomes valid in the tag array.

Timeout
~~~~~~~

At every epoch tick the age of each valid entry goes up by one, up to 3. Entries whose age has reached 2
are candidates, and the lowest one is kept in a register until stage A takes it. Stage B drops the
timeout if the entry was freed meanwhile. While a candidate waits, stage A lets no arrival in, so a freed
entry cannot be parked again before that check. The timed-out header gets a retry on its own plane.

Limits
~~~~~~

Stage B refuses a park (the header gets a retry) when no entry is free, when the flow already has 63
parked headers, or when the header is a write and its plane already has ``PARK_LIMIT`` (60) parked
writes. The count of each plane goes up when a park leaves stage C and down when its header is released
or timed out, and the check in stage B adds a park of that plane still in stage C, so the limit is exact.
All three checks count what the op just ahead has freed. A header that reaches stage B in the cycle after
a release or a timeout (for example one that met the commit in stage A and waited a cycle for it) is
checked against the hold buffer, the held count and the count of parked writes after that free.

In-flight tracker
-----------------

The tracker has ``TRACK_ENTRIES`` (32) entries, and the index of an entry is the request's channel tag.

.. list-table:: In-flight entry (``track_entry_t``) and state bits
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - ``valid``
     - 1
     - request issued and not yet committed
   * - ``acked``
     - 1
     - acknowledgement received, commit not yet through stage C
   * - ``bucket``, ``way``, ``next_seq``
     - 7, 2, 8
     - flow entry of the request, and the sequence of its successor
   * - ``plane``, ``src``, ``stag``
     - 2, 7, 6
     - commit response of the request

An acknowledgement is accepted when it comes with ``cmt_outstanding`` and its entry is valid and not
yet acknowledged, and otherwise dropped and counted in ``DROPPED_ACKS``. An accepted tag joins a waiting set, and the lowest waiting tag becomes
the commit candidate in the next cycle, with its entry read into a register for stage A. When no tag
waits and the candidate register is free, the accepted tag skips the set and becomes the candidate at
the edge that ends its acceptance. Free tags come from a pool in the same way. A tag leaves the pool
when it becomes the free candidate. It returns when its commit leaves no successor, or when the arrival
that reserved it was not issued, and it goes straight to the free candidate register when the pool is
empty. A commit that releases a successor gives its own tag to the successor, so commits never wait
for a free tag.

The tags are the slice's credits for requests at the channel, and with the controller's
acknowledgement latency they bound the throughput. Counted from the cycle in which ``cmt_valid`` is
on the pins, a tag is free for a new arrival in stage A in cycle 5, against cycle 7 before the two
shortcuts above.

Credits
-------

.. list-table::
   :header-rows: 1

   * - Credit
     - Start
     - Returned by
   * - arrival, per plane
     - ``ARR_DEPTH`` (4) pulses on ``arr_credit[p]``, one a cycle, after the table clear
     - the slice, one for each header that leaves its queue
   * - issue
     - ``ISS_CREDITS`` in the slice's counter at reset
     - the channel port, one ``iss_credit`` pulse for each request it passes on
   * - response
     - ``RSP_CREDITS`` in the slice's counter at reset
     - the response router, one ``rsp_credit`` pulse for each response it passes on

The top sizes its channel port and response queues from the same two constants of ``wsb_pkg``. A
request takes its issue credit in stage A (cycle 1) and, when the channel port passes it on at once,
stage A can use the credit again in cycle 7, so the loop is 6 cycles. A response holds its response
credit for the same loop through the response router. The top's document derives the depth of both
queues from these loops.

Reset and table clear
---------------------

``rst_n`` is synchronous in the slice and comes from the top's distribution register. Every control
flop has a reset. Data registers, the tag array fields, the in-flight entries and the queue slots have
none, because a valid bit guards each of them. After ``rst_n`` rises, ``u_clear`` writes a zero row to
both table RAMs each cycle for 128 cycles. Stage A takes no op during the clear, and the queues start
returning their arrival credits in the cycle after it ends. Reset also empties the hold buffer and the
tracker, returns every tag to the pool and sets the issue and response counters to their start values.

Registers
---------

``cfg_addr`` is a word index. A write to a counter clears it, whatever the data. The top keeps the
readable copy of ``EPOCH`` and writes the same value to all four slices.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Counts or holds
   * - 0
     - ``ARRIVALS``
     - counter
     - headers taken by stage A
   * - 1
     - ``ISSUES``
     - counter
     - requests on ``iss_valid``, released successors included
   * - 2
     - ``COMMITS``
     - counter
     - commit responses
   * - 3
     - ``RETRIES``
     - counter
     - retry responses, timeouts included
   * - 4
     - ``ERRORS``
     - counter
     - error responses
   * - 5
     - ``DROPPED_ACKS``
     - counter
     - acknowledgements not accepted
   * - 6
     - ``TIMEOUTS``
     - counter
     - retry responses of timed-out headers
   * - 7
     - ``HELD``
     - read only
     - parked headers now
   * - 8
     - ``FLOWS_OPENED``
     - counter
     - flows opened on a miss
   * - 63
     - ``EPOCH``
     - write (reads back too)
     - epoch length minus one, bits 15:0, reset 1023

Counters are 32 bits and wrap. Other indices read 0 and ignore writes. The epoch ticks every
``EPOCH + 1`` cycles and advances the 2-bit epoch number used for stamps.

Clock gates
-----------

Each enable group below has one ``wsb_clock_gate``. Flops with a reset stay on the free-running clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - queue input register
     - 4
     - ``arr_valid[p]``
   * - queue store slots
     - 12
     - input register moves into that slot
   * - tag array fields
     - ``HELD_ENTRIES``
     - park of that entry in stage C
   * - in-flight entries
     - 32
     - issue with that tag in stage C
   * - stage C header register
     - 1
     - arrival in stage B
   * - issue and response output fields
     - 2
     - issue or response in stage C
   * - ``cfg_rdata``
     - 1
     - read in the cycle after capture

Size and timing estimates
-------------------------

The counts below are from a generic Yosys synthesis (``synth``, register files and clock gates as black
boxes), so they are gate counts of the Yosys cell library, not ASAP7 cells.

.. list-table::
   :header-rows: 1

   * - ``HELD_ENTRIES``
     - Cells
     - Flops
     - Clock gates
   * - 32
     - 20,222
     - 5,107
     - 84
   * - 48
     - 22,442
     - 5,480
     - 100
   * - 64
     - 24,703
     - 5,848
     - 116

At 64 entries the hold buffer has about 9,500 of those cells, the in-flight tracker 4,400, the pipeline
with its decision 3,900, the registers 1,500 and the four queues 4,700. The shortcuts of the commit and
free candidates, added to the tracker later, bring the count at 64 entries to 25,012 cells with the
same 5,848 flops.

A rough timing check was run on a Yosys and ABC mapping to the ASAP7 SS libraries (0.63 V), buffered and
sized by OpenROAD without placement, with the register files' 218 ps clock to output, 35 ps of
uncertainty and 5% derate. It has no wires and an ideal clock, so it only ranks the paths. Repaired
against a tighter clock to expose each group's own length, the groups end as follows.

.. list-table::
   :header-rows: 1

   * - Path group
     - RVT
     - LVT
   * - bucket loop into stage C (table read, forward, tag compare, decision, new row)
     - 985 ps
     - 799 ps
   * - credit counters and free hold entry, after the decision
     - 997 ps
     - 795 ps
   * - stage A arbitration into the queue pointers and the tag pool
     - 1,009 ps
     - 801 ps
   * - commit candidate read in the tracker
     - under 970 ps
     - 793 ps

The budget is 1,111 ps less 35 ps of uncertainty and about 40 ps of setup, and the register files add
their 10% derate. The slice therefore needs LVT cells on these groups, and wire delay comes out of the
remaining 250 ps at LVT. The forward selects and the successor match are computed in stage A from
registers, and the searches for the next free entry, tag, commit and timeout start from registered
state, so none of them lengthens the bucket loop.
