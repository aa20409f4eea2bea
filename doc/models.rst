Protocol models
===============

The ordering rules of Wagga-SB are checked by two Murphi models and replayed against testbench
traces by a Python reference model. The message model follows requests, responses and
acknowledgements between sources, the block and memory. The pipeline model follows one slice
cycle by cycle, with the flow table as an SRAM, the decision register C, the write register W,
the flop tag array and the hold RAM. Both run at the smallest size at which requests of two flows
collide. The rules that they check are those of the specification: the arrival decision, the
commit and release, the timeout of parked headers, the head rule and the sequence window, with
the fixes for findings DR1, DR2, DR4 and DR5 of the Design review of the Wagga-SB plan.

Running the models
------------------

The models need ``rumur`` (Debian package ``rumur``) and a C compiler. Each verifier is generated,
compiled with ``cc -O2 -mcx16 -lpthread`` and run in ``/tmp/wsb_model`` (set ``WORK`` to move it).
Each run prints its state count, its time and its verdict, and leaves its log, with any
counterexample trace, in that directory.

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
     - Expected result
   * - ``make -C model``
     - both models with every fix in place
     - ``pass as expected`` twice
   * - ``make -C model faults``
     - each model with one forward, bypass or review fix removed
     - ``fail as expected`` six times
   * - ``make -C model reference``
     - the reference model on the cases in ``tests/cases/model_*.txt`` and on a log without trace
       lines
     - ``14 passed, 0 failed``
   * - ``python3 model/wsb_ref.py LOG``
     - the reference model on one testbench log
     - exit status 0 and ``N passed, 0 failed``, or exit status 1 when a check fails or the log has
       no ``TRACE`` line

The verifiers run on every hardware thread of the machine, so a failing run can report a
different but equally short counterexample from one run to the next.

Message model
-------------

``model/wsb_messages.m`` has two sources, one flow each, whose addresses fall into the same
bucket of one way. Flow 0 sends five requests starting at sequence 6, so its sequence wraps, and
flow 1 sends two. Each request goes on either of two planes. A plane delivers its own headers and
responses in order, two deep each way, but the planes overtake each other freely. The block has a
hold buffer of one entry, a channel of two slots that acknowledges in any order, and the arrival
and commit rules of the specification. A sequence has 3 bits, ahead means 1 to 3 and behind
means 4 to 7.

A source sets head at every send and resend when every lower request of its flow has been
answered with commit or error, and it sends a new request only while it is at most 3 ahead of
its oldest request that is not answered, refused ones included. An epoch tick ages the parked
header, which is evicted with retry after two ticks. A reset of the block with its partners can
happen once at any point. It empties the planes, the block and the channel, and the sources count
every outstanding request as failed, so the next request of each flow carries head.

A response that a source does not expect, a commit for a flow that is not in flight, a parked
header without its flow and an arrival that no rule covers each stop the run with an error. The
model checks:

* ownership: the flow in the way is the only one with a request in the channel or in the hold
  buffer, and its in-flight bit and held count match them
* order: every request reaches memory in sequence order, exactly once, with no other request of
  its flow in the channel
* errors: an error response goes only to a request that already reached memory
* deadlock: a liveness property that from every reachable state a state is reachable in which
  every source has all its requests answered

The liveness property is of the form "always, eventually possible" that Rumur checks. It shows
that no state is stuck, but not that every retry loop ends, because a source can be refused
again and again while another flow holds the way.

Pipeline model
--------------

``model/wsb_pipeline.m`` steps one slice edge by edge, with the timing of the slice as built
(Scoreboard slice, sections Pipeline and Hold buffer). One bucket of two ways is shared by two
flows, with three requests from sequence 6 on flow 0 and two on flow 1. The hold buffer has two
entries. Each edge takes one op into stage B: an acknowledgement if the testbench gives one,
else a due timeout, else an arrival, else nothing. A request can arrive in any order within the
window, and a source may leave head clear on a request sent before the answers below it came
back.

At each edge the model does the following, all from the values before the edge:

* B decides on the row forwarded from C, else from W, else on its own read data. A release or
  timeout frees its tag entry and reads the hold RAM, which still returns the old row for an
  entry that C writes at the same edge.
* C writes the full row into the table and, for a park, the tag array entry and the hold RAM
  row. It then sends its issue or response, so that a released or timed-out header leaves in
  the same cycle as a direct issue.
* W takes the row and the park that C wrote. A park that B released at this edge never enters
  the tag array or W.
* The new op enters B with the table as it was before this edge's write. A commit carries the
  stage A match, made against the tag array before this edge, and whether it reserved an issue
  credit.

A commit in B takes the oldest of three successors: the stage A match if its entry is still
valid, else the park in W, else the park in C. The payload of the first two comes from the hold
RAM, and that of the park in C from the stage C header register.

The model checks that no bucket holds one flow twice, that every held count equals the number of
tag array entries of its way (the park in C included), that requests reach memory in order, that
a commit never leaves behind a parked successor with the new expected sequence, that a released
header is that successor, that a commit releases a successor only when stage A reserved an issue
credit for it, that a timeout in B still finds the header that was due, that every held count is
zero when the sources are done and the pipeline is empty, and the same liveness property as the
message model.

Four constants switch parts of the design off:

.. list-table::
   :header-rows: 1

   * - Constant
     - When false
   * - ``FORWARD_DR1``
     - B forwards from C only, not from W (DR1)
   * - ``BYPASS_DR2``
     - a commit in B does not match the park in C (DR2)
   * - ``MATCH_W``
     - a commit in B does not match the park in W
   * - ``PAYLOAD_FROM_C``
     - a release of the park in C reads its payload from the hold RAM instead of the stage C
       header register

The message model has two more, ``HEAD_RULE_DR4`` (head then needs every other request answered)
and ``WINDOW_DR5`` (the window then counts only requests still out, as if a retry answered them).

Results
-------

Run on 15 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 4,913,613
     - 25,246,169
     - 78 s
     - pass
   * - pipeline model
     - 732,485
     - 3,189,195
     - 52 to 53 s
     - pass
   * - pipeline model, ``FORWARD_DR1`` false
     - 199 to 248 before the failure
     -
     - under 1 s
     - held count lost
   * - pipeline model, ``BYPASS_DR2`` false
     - 529 to 921 before the failure
     -
     - under 1 s
     - commit missed a successor parked one op earlier
   * - pipeline model, ``MATCH_W`` false
     - 2,953 to 4,575 before the failure
     -
     - under 1 s
     - commit missed a successor in the tag array
   * - pipeline model, ``PAYLOAD_FROM_C`` false
     - 866 to 1,173 before the failure
     -
     - under 1 s
     - read of an unwritten hold RAM row
   * - message model, ``HEAD_RULE_DR4`` false (2 and 1 requests, no reset)
     - 1,464
     - 4,002
     - under 1 s
     - liveness violated
   * - message model, ``WINDOW_DR5`` false (6 and 2 requests, no reset)
     - 33,564 before the failure
     -
     - under 1 s
     - error response to a request that is not behind

Findings
--------

With every fix in place, neither model finds a fault at these sizes, and the pipeline model
finds none in the timing of the slice as built. Removing any one of the fixes for DR1, DR2, DR4
or DR5, the match against W or the payload path from the stage C header register gives a
counterexample within a few steps.

Without the second forward (DR1), the stale row still shows the way that the first arrival took
as free, so the second arrival opens its flow again in that same way. The usual result is
therefore a lost update, not a duplicate tag: the in-flight bit of an issued request or the held
count of a park is overwritten. The commit of the issued request then finds its flow without an
in-flight request, or a parked header is no longer counted and waits for the timeout. A duplicate
tag appears only when the first arrival replaced an idle way and the second picks another victim.
A testbench therefore finds this fault through lost commits and timeouts rather than through the
table.

Without the match against C (DR2), a successor parked by the op just before the commit is
missed. The flow is left known, idle in flight and holding the header with its expected
sequence. With the timeout, the header is retried after two epoch ticks and the source resends
it, so the fault shows at the pins as a retry and a ``TIMEOUTS`` count rather than as a hang.

A park enters the tag array at the edge that ends its stage C, which is also the edge at which a
commit two ops behind it leaves stage A. The stage A match of that commit cannot see the park, so
without the match against W the successor is missed in the same way as without DR2. The
counterexample is an arrival that parks, one op of any kind and then the commit.

The payload path from the stage C header register is required. The hold RAM is read at the end
of stage B, which for the park in C is the edge that writes its row, so the RAM returns the old
row. The header register is loaded only by arrivals, so it still holds the park's header when
the commit reaches C. The parks in W and in the tag array were written at least one edge before
the read, so their payload can come from the RAM.

With the release in the same cycle as a direct issue, a commit that releases its successor puts
both the commit response and the successor's issue into stage C together, so the successor's
in-flight entry must be written after the commit frees it. The tracker does this by giving the
commit's own tag to the successor.

Because any idle entry can be replaced at once, a successor sent before its predecessor's
response can find its flow gone. It then opens the flow with the expected sequence unknown and
is parked until the timeout retries it, after which the source resends it with head. This is
correct but costs two epochs. A rule that keeps an idle entry for two epochs, as the Wagga-SB
architecture plan, Slice, states it, avoids the wait and is covered by the models as well.

A request with head on an idle entry is issued whatever its sequence. The block relies on sources
never resending a committed sequence. A stale copy with head would be issued twice, and only a
copy without head gets the error response.

Decisions
---------

The following were decided while writing the models and must be recorded in the specification:

* A release or timeout frees its tag entry at the edge that ends stage B, and a park sets its
  entry at the edge that ends stage C. The search for a free entry skips the park in C. A freed
  entry can be taken by the next park, because the release reads the hold RAM at the edge that
  frees the entry and the new park writes it at least two edges later.
* A park that a commit releases from stage C never becomes valid in the tag array and does not
  pass to W.
* A timeout checks again in stage B only that its entry is valid, and is dropped otherwise. That
  is enough because stage A admits no arrival while a timeout candidate waits, so a freed entry
  cannot be parked again before the check. The model asserts that the entry is still the header
  that was due.
* A commit reserves an issue credit when stage A finds a match in the tag array, an arrival in
  stage B or a table write in stage C. These cover the three successors that stage B can take,
  and the model checks that no release happens without the reservation.
* A miss that finds no free way but an idle one may either replace it or be refused. The models
  try both, which covers every age rule for the victim, so they hold no stamps.
* An epoch tick only ages parked headers in the models. Eviction is a separate op, after commits
  and before arrivals.
* Sequence arithmetic scales with the width: 3 bits with a window of 3 in the models stand for
  8 bits with a window of 127.
* A source may leave head clear on any request. Head is a promise that every lower request is
  answered, so a missing head never breaks order.
* The message model checks order where the request enters the channel, which the controller
  serves in order, and lets acknowledgements return in any order.

Reference model
---------------

``model/wsb_ref.py`` reads the ``TRACE`` lines of a top-level testbench log, ignores every other
line and replays the events in cycle order. Within a cycle it takes a reset first, then
arrivals, issues, acknowledgements and responses, so a commit response needs its acknowledgement
in an earlier cycle. A request is identified by its ``src_id`` and source tag while it is
outstanding, and its flow and slice come from the hash and mix of the specification. It reports
each of the following as a failure, with its cycle:

.. list-table::
   :header-rows: 1

   * - Failure
     - Rule
   * - issued out of sequence order
     - the first issue of a flow after reset must carry head, and every later one must be the
       sequence after the last issued one
   * - request issued twice
     - one issue for each arrival
   * - issued while its predecessor is uncommitted
     - the previous request of the flow has no acknowledgement yet
   * - more than one request in flight for a flow
     - any other request of the flow has no acknowledgement yet
   * - commit without an acknowledgement of its channel tag
     - the channel tag of the issue was acknowledged before the response
   * - response on the wrong plane
     - the response goes back on the arrival's plane
   * - error for a request that is not behind
     - the sequence must be behind the one after the last issued sequence of the flow
   * - request without a response
     - every arrival that was not cancelled by a reset gets exactly one response
   * - channel is not the slice of the hash
     - the request leaves on the channel of its slice

The testbench cannot see the table or the hold buffer, so a retry is legal for every request
that was not issued. An acknowledgement of a channel tag that is not in flight is counted as
dropped, which is legal after a reset. A reset forgets every outstanding request. The testbench
must let traffic drain before it ends, because every request still outstanding at the end of the
log is reported without a response.

``model/test_wsb_ref.py`` runs the reference model on each ``tests/cases/model_*.txt``. The
``# expect`` line of a case names the failure that it must produce, or ``pass``. The good cases
cover reordering across planes with a park and a retry, a reset with a late acknowledgement, and
an error for a stale copy. The bad cases each break one rule: out-of-order issue, issue before the
predecessor's acknowledgement, an error for an ahead request, a lost response, a commit before
its acknowledgement, a wrong plane and a wrong channel. A log without any ``TRACE`` line checks
nothing, so the model exits with status 1 on it, and ``tests/cases/log_without_trace.txt`` (a
passing ``latency`` run without ``+trace``) must give that status.

Bench cases
-----------

Each counterexample becomes a directed case of the top-level testbench. Cycles are counted at the
pins. Flow F is one ``src_id`` and line address, and all its headers go to one slice. Sequences
are written s, s+1 and so on for any starting value, and every case is run once with s near 255
so that the sequence wraps. Every case ends with the traffic drained and checks the log with the
reference model, the slice's ``HELD`` counter at zero and ``TIMEOUTS`` unchanged.

**Forward depth (DR1).** Send s with head on plane 0 in cycle t and s+1 without head on plane 1
in cycle t+g, with no other traffic to the slice. Run g from 1 to 4. Acknowledge s 10 cycles
after its issue. Expect s issued in cycle t+9, s+1 issued after the acknowledgement of s, two
commits and no retry. Repeat with s+1 and s+2 (both without head) sent first at the same gaps,
followed later by s with head. Expect s, s+1 and s+2 issued in order with no retry. Repeat both
with the second header replaced by an acknowledgement of another flow of the same slice, so that
every pair of arrival and commit is run at every gap.

**Park and commit (DR2 and the match against W).** Send s with head on plane 0 in cycle t. Send
s+1 without head on plane 1 after s has issued, in cycle u. Give the acknowledgement of s once in
each cycle from u-4 to u+4, one run each. With no other traffic to the slice, an acknowledgement
in cycle u-2 or earlier commits s before s+1 decides, so s+1 issues directly. In cycle u-1 the
commit meets the park of s+1 in stage C, in cycle u the park in W, and from u+1 on the entry in
the tag array. Expect s+1 issued after the acknowledgement in every run, in the same cycle as the
commit response of s whenever s+1 was parked, two commits, no retry and no timeout. Repeat the
runs for u-1 and u with s+1 sent as a write, so that the released header's plane buffer row is
checked at the channel port.

**Head across a retry (DR4).** Fill the bucket of F with four flows of the same slice and
bucket, each with a request in flight and its acknowledgement withheld. Send s with head, which
gets retry. Before the retry reaches the source, send s+1 without head. Then acknowledge one of
the four flows and resend s. The source must set head on the resend because every sequence below
s is answered. Expect s issued, s+1 released after the acknowledgement of s and both committed.
Run it twice, once with s+1 arriving before the resent s and once after, and each time with the
refusal of s in the last cycle of an epoch (set ``EPOCH`` small).

**Sequence window (DR5).** At 3 bits the counterexample is: s with head and s+1 on plane 0,
s+2 and s+3 on plane 1. s+2 parks and fills the hold buffer, s+3 is retried, s issues and s+1
is retried. A source that counted only requests still out would then send s+4 and s+5, and s+5
reads as behind and gets error. At full size, run one hot flow with the hold buffer full and one plane
stalled, and let the source send only up to 127 ahead of its oldest unanswered request, retried
ones included. Expect no error response.

**Reset.** Reset the block and its partners with a request of F issued and one parked. Expect
every outstanding request cancelled, a late acknowledgement of the old channel tag dropped and
counted in ``DROPPED_ACKS``, and the next request of F, sent with head, issued and committed.

What the models leave out
-------------------------

Both models run well under five minutes at the sizes above, so neither was cut down further to
meet that limit, but both are small. They leave out:

* more than two flows, more than one bucket, and the bucket compare in the forwarding (the
  pipeline model shows the "other bucket" case of DR1 with an empty cycle instead)
* the stamps and the epoch number, since the victim choice is left free
* write data, plane buffer rows, beat pairing, the ``PARK_LIMIT`` of writes and the held count
  limit of 63 (the hold buffer is smaller)
* credits and stalls: the pipeline model assumes that every op finds its in-flight tag, issue
  credit and response credit free, and checks only the condition under which a commit reserves
  an issue credit, not the counts. The message model only bounds each plane to two messages
  each way.
* the free entry register and the timeout candidate register: a park takes the lowest free
  entry or is refused, and a due entry can enter stage B at any edge that takes no
  acknowledgement, with arrivals held back while one is due
* the latency from the pins to the slice and back: an acknowledgement can reach stage B at the
  edge after its issue leaves stage C, sooner than the slice allows, so the model covers more
  orders than the slice can produce
* the header fields other than flow and sequence in the hold RAM row
* in the pipeline model, resets and the table clear, and in the message model, more than one
  reset and late acknowledgements of channel tags from before a reset (the reference model
  covers those)
* the register bus and the counters
