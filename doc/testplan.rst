Wagga-SB test plan
==================

The top-level testbench ``wagga_sb_tb`` checks Wagga-SB at its pins against the Wagga-SB interface
document. It was written from that document alone, without the RTL. The one exception is the turn
order of responses on a plane, which the interface document does not give and which the ``credits``
run takes from the top-level design document (Top level, Response router). The design stands once
as ``dut``. Around it are the link partners that the interface document describes, and a scoreboard
that holds the expected outcome of every request of every flow.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/wagga_sb_tb.sv``
     - bench top: clock, reset, the design, the sources, traffic generation and the runs
   * - ``tb/wsb_tb_plane.sv``
     - plane sender with header and data credits, stalls and timed beats
   * - ``tb/wsb_tb_channel.sv``
     - memory channel controller with request credits, late, out-of-order and repeated
       acknowledgements, and acknowledgements of a given tag in a given cycle
   * - ``tb/wsb_tb_ahb.sv``
     - AHB-Lite master with back-to-back transfers
   * - ``tb/wsb_tb_scoreboard.sv``
     - requests and flows of the sources, pin monitors, checks and counts per slice
   * - ``tb/wsb_tb_pkg.sv``
     - field layouts, the flow key mix and the register map, typed in from the interface document

Building and running
--------------------

Build from the repository root, with the package of the design first:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module wagga_sb_tb -Irtl \
       rtl/wsb_pkg.sv rtl/*.sv rtl/models/*.sv tb/*.sv
   obj_dir/Vwagga_sb_tb +test=workload +seed=1 +period_ns=1.111

A run ends with the line ``BENCH PASS`` or ``BENCH FAIL``. Every failed check prints a line that
starts with ``ERROR`` and gives the cycle. A run stops early after 50 errors, and a watchdog ends it
with ``BENCH FAIL`` at cycle 200,000.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run, from the table of runs below
   * - ``+seed=N``
     - seed of the bench's own random generator, so that a run repeats exactly
   * - ``+period_ns=T``
     - clock period, 1.111 ns by default
   * - ``+trace``
     - print one trace line for every event, for the Python reference model
   * - ``+cycles=N``
     - length of the workload traffic, 8000 cycles by default
   * - ``+slices=in_turn``
     - the traffic sends plane p's k-th new request to slice (k + p) mod 4 instead of a random slice
       (``+slices=random``, the default)
   * - ``+watchdog=N``
     - cycle at which the watchdog ends the run

Checks in every run
-------------------

The sources follow the rules of the interface document (Normal operation). Each flow starts at a
random sequence number. A source sets ``head`` when every lower sequence of the flow has been
answered with commit or error, sends a sequence only within 127 of its oldest unanswered one, and
resends a retried request with the same sequence and source tag. A source uses each of its 64
source tags for one unanswered request at a time, so the scoreboard names a request by source and
source tag. The one exception is in the ``window`` and ``hold_free`` runs, where a source lends the
tag of a retried request, which is no longer in the block, to another request of the flow and takes it
back once that request is answered. After a reset the sources count every unanswered request as
failed and start each flow with ``head``.

The scoreboard watches the pins and fails the run when any of these rules is broken:

.. list-table::
   :header-rows: 1

   * - Event
     - Check
   * - channel request
     - the request is outstanding and has not been issued, so no request is issued twice or after a
       retry; it leaves on the channel of its flow (Flows and their channel); address, opcode, byte
       enables, source and source tag are as sent; its sequence is the next one of its flow; the flow
       has no other request at a channel; its channel tag is not outstanding on that channel
   * - channel data
     - a write carries beat 0 in the request cycle and beat 1 in the next cycle, with the data the
       source sent for that write; both beats were on the plane before the request; no data without
       a write
   * - acknowledgement
     - it ends the channel tag; an acknowledgement without an outstanding tag is counted as dropped
   * - response
     - one response for every header sent, on the plane of that header; commit only after the
       acknowledgement; retry only for a request not issued; error only for a request that the
       bench sent behind its flow's expected sequence, and such a request must get error
   * - plane credits
     - a sender never holds more than 4 header or 4 data credits, and the first credit after a reset
       comes after the table clear (3 + 128 cycles after ``rst_n`` rises)
   * - channel credits
     - no channel request without a credit from the controller
   * - reset
     - from the fifth cycle of ``rst_n`` low, and in the three cycles after it rises, no response,
       channel request, plane credit or ``ahb_hreadyout``; ``scan_out`` is 0 in operation
   * - end of run
     - every request is answered within the run's time limit; the slice counters ``ARRIVALS``,
       ``ISSUES``, ``COMMITS``, ``RETRIES``, ``ERRORS`` and ``DROPPED_ACKS`` equal the scoreboard's
       counts, ``HELD`` reads 0, ``TIMEOUTS`` is at most ``RETRIES`` and ``FLOWS_OPENED`` at most
       ``ARRIVALS``

The block enters reset through its synchronizer, so the bench does not check or trace the outputs in
the first four cycles of ``rst_n`` low. Events there belong to the requests that the reset cancels.

Runs
----

The runs are the plusargs entries of the bench in ``designs/wagga_sb.json``, and the slice's
configuration ``designs/wsb_slice.json`` lists the same runs. A run without ``+seed`` uses seed 1.
All twelve take about 3.7 s of simulation together on the full design.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What the run covers
     - Review findings
   * - ``+test=workload +seed=1``
     - Sustained traffic on all four planes, with evenly hashed addresses: the slice of every new
       request is drawn from the bench's random generator, independent of the others and equally
       likely, as a hash of random addresses gives. Half of the requests are writes, whose two beats
       are sent from the header's cycle on, and 80% open new flows while 20% repeat one of the 16
       latest flows of that slice, so that flows collide across planes. The controllers take 8
       credits and acknowledge 16 to 48 cycles after a request, and ``EPOCH`` is 255. The run
       prints ``FIGURE headers_per_kcycle`` over 7000 cycles of steady traffic and fails below
       1980. It also gives the activity for power.
     -
   * - ``+test=latency``
     - A lone read and then a lone write from every plane to every channel, with the beats in cycles
       0 and 1. Each latency from the header on the pins to ``chN_req_valid`` is printed, and the run
       fails above 9 cycles.
     - DR3
   * - ``+test=reorder``
     - Flows of 2 to 6 requests spread over the planes in random order. Two arrivals in one bucket
       in the same cycle on two planes, or 1, 2 and 3 ops apart on one plane with new flows between
       them, in five pairings: two new flows, issue then park, park then head, two parks then head,
       and a park next to a new flow. An acknowledgement from 6 cycles before to 6 cycles after an
       arrival in the same bucket, for the flow's successor, for another flow and for a successor
       behind a parked one. Commits in one bucket 1, 2 and 3 cycles apart, each releasing a parked
       successor. Each case checks ``FLOWS_OPENED``, so that no flow takes two ways. At the end
       every ``HELD`` reads 0, ``TIMEOUTS`` and retries are 0.
     - DR1, DR2
   * - ``+test=head``
     - With ``EPOCH`` 7, a header with ``head`` refused on a full bucket at each of the 8 phases of
       the epoch. A way then becomes free. In one order the successor arrives first and opens the
       flow with the expected sequence not known, and the refused header is resent after it. In the
       other order the refused header is resent first. Both must commit in order, without error.
     - DR4
   * - ``+test=full``
     - A full hold buffer in slice 0, with one hot flow of 320 requests whose first is stalled on
       plane 3, and no error. A hold buffer of slice 1 filled by 16 flows, where a new flow and a known
       flow get retry and the new flow is not opened. A full bucket in slice 2, with and without
       ``head``. 60 parked writes from plane 0 in slice 3, where the 61st write gets retry and a read
       and a write from another plane still park. Then slice 0 parks 3 reads and 60 writes from one
       plane, twice for each plane: the next write from that plane gets retry while the hold buffer
       has room, and a read from it still parks. The second round shows a parked write that was not
       counted down when it left. Every retried header is resent until it commits.
     - DR5
   * - ``+test=wrap``
     - Four flows from sequence 138 past 255 to 2. Copies of the request in flight and of sequences
       1, 5, 100, 128 and 129 behind, and of sequence 250, get error. A header 127 ahead parks until
       its 127 predecessors commit, with ``EPOCH`` at 4095 so that it cannot time out first.
     -
   * - ``+test=credits``
     - Controllers that withhold their credits under traffic, ``CHAN_CREDITS`` against the
       controllers, and a channel holding 255 credits. Writes whose beats come before, with and
       after their header, and beats that trickle in. A write refused on a full bucket whose beats
       come after the retry response, while another write arrives on the same plane, resent before or
       after its first beats; memory must receive each write's own data. A refused write whose
       second beat comes 0 to 15 cycles after its first, followed on the same plane by a write to
       another slice, so that the retry meets the line in each stage of the plane buffer. Then 60
       parked writes from plane 0 in every slice, which leave 16 of the plane's 256 rows. The next
       write of each of these flows gets retry and must give its own row back, and with the channel
       credits used up, 16 new writes from plane 0 must all be issued (``ISSUES``), so that a row
       lost or freed twice by any earlier case fails the run. For each channel in turn, with its
       credits withheld, the run counts how many requests its slice issues (``ISSUES``), issues
       exactly that many again, and sends the next header of a flow whose request is at the
       controller, so that the header waits for an issue credit. The acknowledgement of that request
       must give its commit within 40 cycles, because a commit that releases nothing needs no issue
       credit. This comes before channel 3 is given 255 credits. Then 20 requests from
       plane 0 in every slice are acknowledged together while planes 1 to 3 keep sending, so that
       every slice runs out of response credits with arrivals waiting. Last, on each plane in turn,
       12 reads of every slice are acknowledged in the same cycles on all four channels. The router
       takes the slices in turn (Top level, Response router), so until one slice has sent its last
       commit, every four responses in a row on that plane must come from four different slices.
     - DR11
   * - ``+test=regs``
     - ``ID``, ``STATUS``, ``EPOCH`` and ``CHAN_CREDITS`` at reset, ``EPOCH`` written and read, writes
       to read-only registers, unmapped addresses, byte, halfword, doubleword and misaligned
       transfers with the two-cycle ERROR response, back-to-back transfers with an error inside,
       counters after a known set of requests with a retry, an error and dropped acknowledgements,
       and counters cleared by a write. With all 32 channel tags of slice 0 in use, every
       acknowledgement of channel 0 is sent again 1 to 5 cycles later, in one round for each delay.
       Each repeat must be dropped and counted, and no request commits twice.
     -
   * - ``+test=reset +seed=3``
     - Random flop contents and random inputs before the first reset, then a reset of the minimum
       length (6 cycles). Three resets in mid-traffic with credits in use and channel tags
       outstanding, two of them at the minimum length. The controllers acknowledge 30 to 90 cycles
       late and send the acknowledgements of old tags after the reset, which must be dropped and
       counted. After each reset an AHB transfer waits on the bus and must be taken in the first
       cycle of ``ahb_hreadyout`` (3 cycles after ``rst_n`` rises), a header waits in every sender
       and goes out in the cycle after the first credit, and the controllers give their first credit
       exactly 8 cycles after ``rst_n`` rises, which ``CHAN_CREDITS`` must count. Once those headers
       are answered, every slice's counters must show exactly its one new request, and ``EPOCH``
       reads 1023. The traffic before each mid-traffic reset runs with ``EPOCH`` 63, and some of its
       parked headers must time out, so that ``TIMEOUTS`` has a count for the reset to clear.
     - DR6
   * - ``+test=timeout``
     - With ``EPOCH`` 63, parked headers of flows that are not known, at 8 phases of the epoch, must
       get retry 64 to 152 cycles after they arrive, and ``TIMEOUTS`` counts them. A bucket of four
       idle flows then gets a new flow, which must reuse the way used longest ago. The other three
       flows keep their expected sequence, and the reused flow's next header without ``head`` gets
       retry. With ``EPOCH`` 65535, in each slice, three flows of a bucket wait at the controller
       and the fourth went idle in the current epoch. A new flow must take the idle way. Its second
       header, sent while the first is in flight, must park without opening the flow again
       (``FLOWS_OPENED`` rises by 1, ``HELD`` reads 1), and the three flows keep their expected
       sequence. With ``EPOCH`` 127, four flows in one bucket are last used 128 cycles apart, the last
       two 3 cycles apart, and a new flow must take the way of the oldest. The other three keep
       their expected sequence. The four rounds start 9 epochs apart, so the oldest flow's stamp
       takes each of the four epoch numbers and the age wraps past 3. With ``EPOCH`` 63 again, 64
       parked headers of flows that are not known fill the hold buffer of slice 0, and each must get
       retry 64 to 216 cycles after it arrives (two ticks, plus one retry a cycle). A flow that is
       not known then opens in each way of a bucket in turn, beside three idle known flows. When its
       only parked header times out the flow is dropped, so a new flow takes its way and the known
       flows keep their expected sequence. Last, with ``EPOCH`` 15, a predecessor is acknowledged 8
       to 47 cycles after its successor parks. Every case starts on a multiple of 16 cycles, so the
       offsets meet the successor's timeout in every cycle around it, and the successor must be
       issued once, either released by the commit or resent after its retry.
     - DR13
   * - ``+test=window +seed=11``
     - Two flows, one of which crosses sequence 255. A header exactly 127 ahead of the expected
       sequence parks, and copies 128 ahead and one behind get error, also with ``head`` while the
       flow holds a parked header. After the oldest commits, the next header 127 ahead parks and the
       one 128 ahead gets error. The source fills the gap of 126, and both far headers commit in
       order. Then one flow parks 63 headers, its 64th gets retry while a header of another flow
       still parks (``HELD`` 64), and the expected sequence, sent on the refused header's lent tag,
       releases all 63. Last, headers behind the expected sequence with ``head``: on an idle flow
       (1, 128 and 37 behind) they are issued and the flow expects the next sequence, while with a
       request in flight or a header parked they get error.
     - DR5
   * - ``+test=stray_ack_hold_free``, first part (``stray_ack``)
     - Acknowledgements of channel tags whose requests have not left on ``chN_req``. Channel 1
       starts without request credits. A read of a flow of slice 1 (sequence 97, ``head``) is sent
       in cycle 0 on plane 0 and its successor (98) in cycle 20 on plane 2, and the controller
       acknowledges all 32 tags of channel 1, one a cycle from cycle 41. Neither request may be
       answered, ``HELD`` of slice 1 reads 1 and ``DROPPED_ACKS`` rises by 32. Credits follow from
       cycle 120, and sequence 97 must commit only after an acknowledgement that follows it on
       ``ch1_req``, with sequence 98 on the channel only after that acknowledgement. Then channel 2
       holds 31 requests at its controller, so exactly one tag is free, and eight requests in turn
       take it. The controller acknowledges that tag 1 to 8 cycles after each header, before the
       request leaves, with credits present. Each request must commit only after its own
       acknowledgement, and ``DROPPED_ACKS`` rises by 8. Last, all 32 tags of channel 3 are
       outstanding when the block is reset, and after the reset the same eight cases run on
       channel 3, with the free tag acknowledged as a late acknowledgement from before the reset.
       Then the block is reset with every controller returning a request credit only when the
       bench grants one. Each channel first takes 32 requests on 32 granted credits and
       acknowledges them, so every channel tag has been outstanding once. In each of 32 steps
       every slice then gets one new request, which waits in its channel port without a credit.
       ``ISSUES`` must already count it, and the controller acknowledges every tag that it does not
       hold, one a cycle, before it grants one credit. The controller keeps the requests of the
       earlier steps, so the 32 steps take all 32 tags of every channel, and each tag is
       acknowledged while its own request waits in the port. No request may be answered before it
       leaves, ``DROPPED_ACKS`` of every slice rises by 528, and all 128 requests commit only after
       their own acknowledgements.
     - DR6
   * - ``+test=stray_ack_hold_free``, second part (``hold_free``)
     - Parks decided in the cycle after a release or a timeout has freed an entry or a count. With
       ``EPOCH`` 65535 a slice holds 64 parked headers, one of them the successor of a request at the
       channel. A header of a new flow without ``head`` gets retry, and after the request is
       acknowledged in cycle 0, a header of another new flow sent in cycle 0, 1 or 2 must park
       (``HELD`` 64). The same runs with 60 parked writes of plane 1, where a write of plane 1 gets
       retry and a write of plane 1 sent 0 to 2 cycles after the acknowledgement must park. In a
       further case the slice holds 63 parked headers, and the successor is sent in the cycle before
       the acknowledgement, so it takes the last entry while its commit follows it one cycle behind
       and releases it from stage C (Scoreboard slice, Release of a successor). A header of a new
       flow sent 0, 1 or 2 cycles after the acknowledgement must park (``HELD`` 64), and the next
       header gets retry. With ``EPOCH`` 255, the oldest entry parks one epoch before the others and
       times out alone, with the hold buffer full, with 63 parked headers of one flow, or with 60
       parked writes of plane 1. A header just before the timeout gets retry. A header whose stage A
       is in the same cycle as the timeout's, or in the next, must park (for the flow, the refused
       header, resent). The run finds the tick from the retry of a lone parked header and the
       response latency from the retry of the refused header, and fails if the timeout's stage A is
       not where it planned.
     -

The sign-off's bench list takes at most 12 runs, so ``stray_ack`` and ``hold_free`` run one after
the other in the run ``stray_ack_hold_free``. Each also runs alone as ``+test=stray_ack`` or
``+test=hold_free``. The case of ``stray_ack`` over every channel tag and the stage C case of
``hold_free`` also run alone, as ``+test=stray_ack_all_tags`` and ``+test=hold_free_stage_c``.

Findings DR7, DR8 and DR9 of the design review concern the floorplan, boundary hold and cell area.
The floorplan check, the flat timing script and trial synthesis cover them, not this testbench.

Coverage
--------

The ``coverage`` check of ``signoff`` runs the same runs on the RTL, and the runs together
must reach 90% of the lines and of the branches, at the top and in the slice. On the RTL of commit
ffe12c9 (signoff 1.6d, ``signoff run signoff/wagga_sb.toml --only design,bench,coverage,mutants``)
the runs reach 953 of 953 lines and 351 of 351 branches at the top. The branch that loads the entry
of a park released from stage C straight into the free entry register is reached only by the stage C
case of ``hold_free``. The slice's own check last ran with the bench of commit 82cc3f7, at 542 of 542
lines and 189 of 189 branches. No line is excluded.

Mutants
-------

The ``mutants`` check of ``signoff`` changes one gate or constant of the synthesized design at a time
and runs the bench against it. In the slice's first full sign-off run (signoff 1.6d, the slice as
routed at commit 7b28bb6) the bench caught 19 of 30 mutants of the whole slice and 14 of 20 of its
control logic. The later cases of the ``regs``, ``full``, ``credits``, ``reset`` and ``timeout`` runs
were added for those survivors, each from the rule of the interface or slice document that the
mutant breaks.

With those cases, the slice's function-level checks (signoff 1.6d, ``signoff run
signoff/wsb_slice.toml --only lock,design,bench,coverage,mutants`` on commit b09a3b2) catch 27 of 30
mutants of the whole slice (90%, against at least 85%) and 19 of 20 of its control logic (95%,
against at least 70%). At the top, the same check caught 28 of 30 and 19 of 20, on the commit that
records the top's first pass and with the bench of commit 82cc3f7.

In the third pass the check caught 28 of 30 and 19 of 20 at each level again, with three survivors
at each. One of them changes what the ports show: at the top, a mutant of plane 2's response arbiter
never moves its pointer, so slice 0 always goes first. The ``credits`` run now checks the turn order
on every plane. The next draw at the top left a new survivor in control logic, which holds back in
slice 2 a commit that releases nothing while the slice has no issue credit. The ``credits`` run had
checked that commit in slice 0 alone, and now checks it in every slice. That change moved cases
within the ``credits`` run, and a slice mutant that the run had caught by chance survived: the way
select takes the idle ways of age 1 even when there are none, so a new flow in a bucket whose only
idle way was used in the current epoch is issued but not entered. The ``timeout`` run now has a case
for that bucket in every slice. Each of the three cases fails on a copy of the RTL with the mutant
put in by hand, and the run records Top mutants and Slice mutants give the runs and the figures.
With the three cases (signoff 1.6d, commit 537a513) the check catches 28 of 30 mutants of the whole
design and 20 of 20 of its control logic at the top, and 28 of 30 and 19 of 20 in the slice.

On the RTL of commit ffe12c9, which passes each acknowledgement to the slice with
``cmt_outstanding``, the draw at the top left a survivor in the channel port: bit 19 of channel 3's
outstanding tags stuck at 1, so that a stray acknowledgement commits a request that still waits in
the port. The ``stray_ack`` case over every channel tag catches it, and with that case the check
catches 28 of 30 mutants of the whole design and 20 of 20 of its control logic at the top (signoff
1.6d). On the same RTL and bench (commit 9e5e29c, ``signoff run signoff/wsb_slice.toml --only
design,bench,coverage,mutants``) the slice's check catches 27 of 30 mutants of the whole slice (90%)
and 19 of 20 of its control logic (95%), with lines and branches at 100%. Its survivors are 8, 12
and 93 of the earlier draws and a new one in the tracker's acknowledged bits (below).

The other survivors change nothing at the ports for any input that the interface document allows,
for the reasons below, so a bench that keeps to that document cannot catch them. None of them was
proved equivalent, and they stay listed as survivors.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Change
     - Why the ports do not show it
   * - top, all
     - ``wsb_slice_tracker.sv:161``: bit 4 of the reset value of ``u_slice0.u_tracker.commit_tag``
       inverted
     - The register holds 16 instead of 0 during reset and in the first cycle after it, while
       ``commit_ready`` is 0, and loads the candidate index in that cycle. Stage A takes a commit,
       and with it ``commit_tag``, only while ``commit_ready`` is 1.
   * - top, all
     - ``wsb_clock_gate.sv:10``: ``CLK`` inverted at the clock gate of tag array entry 10 of
       ``u_slice3``
     - The entry is then written with the same data at the falling edge in the middle of its park's
       stage C, instead of at the rising edge that ends it. Its valid bit is set only at that rising
       edge. Every match and every freed entry's lookup needs the valid bit, and an eviction candidate
       is never parked again while it waits (Scoreboard slice, Hold buffer), so no read sees the
       early write. Only with ``scan_en`` high, which opens every gate in every cycle, can a read
       of a valid entry see a write half a cycle early, and ``scan_en`` must be 0 in operation.
   * - slice, all (9e5e29c)
     - ``wsb_slice_tracker.sv:123``: bit 27 of ``~done_mask`` inverted in the update of ``acked``
     - Bit 27 of ``acked`` then clears in the cycle after its acknowledgement is accepted, so a
       second acknowledgement of tag 27 would pass the test of ``acked``. An acknowledgement is
       accepted only with ``cmt_outstanding``, which the channel port gives only for a tag that it has
       sent and whose acknowledgement it has not yet seen. After the first acknowledgement the port
       sends tag 27 again only once the slice has issued it again, and that issue (stage C) sets
       ``done_mask`` and clears ``acked`` in the unchanged design too, so ``acked`` never decides an
       acknowledgement that comes with ``cmt_outstanding``.
   * - slice, all
     - ``wsb_slice_clear.sv:15``: ``clear_row[1]`` inverted at its flop's output
     - The clear counter then visits the four rows of each group in another order (2, 1, 0, 3, 6, 5,
       4, 7 and so on), but it still writes all 128 rows and stops after 128 cycles, before stage A
       takes its first op.
   * - slice, all
     - ``wsb_ram_table.sv:13``: the read enable of ``u_table_low`` stuck at 1
     - The table is then also read in cycles without an op. Stage B uses the row only for an op that
       stage A took, and such an op enables the read anyway.
   * - slice, all (b09a3b2 only)
     - ``wsb_slice_tracker.sv:88``: ``c_free`` stuck at 0 in ``c_set || c_free`` (``done_mask``)
     - A tag freed without a successor keeps ``valid`` and ``acked`` set instead of clearing both.
       An acknowledgement is accepted only while ``valid`` is set and ``acked`` is clear, so it is
       dropped in both cases, and the next issue with that tag clears ``acked`` as before.
   * - slice, control
     - ``wsb_slice_queue.sv:75``: ``rst_n`` of queue 0 stuck at 1 for ``held_valid``
     - The arbiter takes nothing during reset and the store is reset to empty, so a held header
       moves into the store in the second cycle of reset and the reset then empties the store. Every
       reset of 2 cycles or more clears it, and the interface asks for at least 6.

Trace
-----

With ``+trace`` every run prints one line for each event at the pins, in this format:

.. list-table::
   :header-rows: 1

   * - Line
     - Event
   * - ``TRACE ARR cycle plane src seq head write stag addr``
     - header taken on a plane
   * - ``TRACE ISS cycle chan src stag ctag addr write``
     - channel request
   * - ``TRACE ACK cycle chan ctag``
     - acknowledgement, also one without an outstanding tag
   * - ``TRACE RSP cycle plane src stag status``
     - response, with the status as ``commit``, ``retry`` or ``error``
   * - ``TRACE RST cycle``
     - first cycle of ``rst_n`` low

Numbers are decimal and addresses hexadecimal without a prefix. The cycle is the one in which the
event is on the pins.

``make trace-check`` builds the bench (``TRACE_JOBS`` sets Verilator's threads, 8 by default) and
replays the runs ``workload`` (seed 1), ``reorder`` (seed 3), ``full`` (seed 5), ``reset`` (seed 9)
and ``window`` (seed 11) with ``+trace`` through the reference model. ``model/trace_check.sh`` passes a run only when the simulation exits with status 0
within 300 s, its log has a ``BENCH PASS`` line and no ``BENCH FAIL``, and the reference model reads
at least one trace event and finds no failure. Every run is tried, and the target fails if any of
them failed. It first runs ``make trace-check-faults``, in which each of these inputs must fail the
check:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Caught by
   * - ``exit-status``
     - the trace of ``tests/cases/model_good_reorder.txt`` and ``BENCH PASS``, then exit status 3
     - the exit status
   * - ``bench-fail``
     - ``+test=workload +slices=unknown +cycles=1500 +trace``, a clean trace from a run that fails
     - the ``BENCH FAIL`` line
   * - ``no-trace``
     - ``+test=latency`` without ``+trace``, a passing run
     - the reference model, which reads no trace event
   * - ``empty-log``
     - a command that prints nothing
     - the missing ``BENCH PASS`` line

What is not covered
-------------------

- A source has 64 source tags, so the sequence window of 127 is reached at the pins only with
  headers that the source sends ahead and a gap that it fills later (runs ``wrap`` and ``window``),
  and the limit of 63 parked headers only with a lent tag (run ``window``). For the same reason the
  limit of 63 is met in the cycle after a timeout (run ``hold_free``) but not after a release, which
  needs a 65th unanswered request of the source beside the one at the channel and the 63 parked.
- The 32-bit counters wrap only after 2\ :sup:`32` events, and a write clears them, so counter wrap
  is not reached. ``EPOCH`` values above 65535 cycles cannot be written.
- The stamp of a flow is the epoch number modulo 4, so an idle flow last used four or more epochs ago
  can look newer than one used since. No run checks which way is taken then.
- A refused write whose line waits in the row write register when its retry frees the row is
  reached, but not in a cycle in which a channel read holds the row write back.
- The scan chains and ``test_mode`` are driven only at random before the first reset. Scan shift has
  its own simulation script.
- Write data that reaches memory is compared on the channel pins. Read data does not pass the block.
