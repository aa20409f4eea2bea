Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and
a second time later by reading the plan against the requirements. Each row is a fault that could be
shown with a concrete case. The last column names the test or run in this repository that covers it.
Bench runs are given by their ``+test=`` name (see the test plan). A row marked open has no passing
cover yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Two table writes are pending when a lookup reads its bucket, and the read returns the old row.
       A second arrival of a flow that was just opened misses, opens the flow again and parks forever.
     - high
     - Every lookup takes the youngest match from the decision register and from the write stage.
     - pipeline model without the second forward (counterexample); bench run ``reorder`` at gaps of
       1, 2 and 3 ops
   * - DR2
     - A successor parks one cycle before its predecessor's commit decides. The tag array is written
       late, so the commit misses it, and the flow is left with one held header and nothing in flight.
     - high
     - The park writes its tag entry at the edge that ends its decision, and the commit also matches
       a park still in the decision register, taking the payload from there.
     - pipeline model without the match against C or W (counterexamples); bench run ``reorder``
       with the acknowledgement in each cycle around the successor's arrival
   * - DR3
     - Forwarding a write's header only after both beats are written puts its channel request in
       cycle 10.
     - high
     - The row is allocated when the header arrives, the header goes on at once, and the channel
       port waits for the row's written bit.
     - bench run ``latency`` (fails above 9 cycles, measures 9); placed timing of the plane buffer
       read path
   * - DR4
     - A retried head leaves its successor parked under an unknown flow, and under the old rule the
       resend carries no head, so the flow hangs.
     - high
     - ``head`` means every lower sequence has been answered with commit or error, worked out again
       at every send.
     - message model; bench run ``head`` in both resend orders
   * - DR5
     - Counting retries as answers lets a source run 189 sequences ahead, so a sequence reads as behind
       and one issues ahead of its predecessor.
     - medium
     - A source sends only within 127 of its oldest uncommitted sequence, retried ones included.
     - message model with a 3-bit sequence; bench runs ``full`` (hot flow, one plane stalled) and ``window`` (127 ahead parks, 128 ahead is behind)
   * - DR6
     - A reset of the block alone leaves the partners' credit counts too high, and a late
       acknowledgement commits the request that reused its tag.
     - high
     - The block resets with its partners, channel credits count up from zero, acknowledgements of
       tags with no request outstanding on the channel are dropped and counted, and the reset's
       minimum length is specified.
     - bench runs ``reset`` and ``stray_ack_hold_free``
   * - DR7
     - Four plane buffers in a row with their channels do not fit west of the notch, and all write
       data crosses the first buffer.
     - high
     - Two facing pairs on shared access channels, beat pairing in the channels, read data as 128-bit
       beats, a bounding box near 372 x 198 um.
     - CI floorplan check (passes on the placed top); the top's global route converged after 17
       iterations with the settings of ``flow/wagga_sb/route_setup.tcl``, but its detailed route
       left 52,259 violations after the first iteration and about 5,700 after the fifth, at 29 to
       42 minutes an iteration (``runs/first-pass-top.rst``), so this stays open until the top is
       routed clean
   * - DR8
     - The 10 ps boundary hold margin is below the OCV of the unshared clock paths.
     - medium
     - The boundary hold budget is the unshared OCV plus 20 ps of tree mismatch, with hold delay on
       the top side.
     - slice budgets in the slice configuration and the slice's early check; flat timing at SS and
       FF is open until both levels are routed
   * - DR9
     - An area of 0.1 um2 a cell underestimates a design whose flops are all scan flops.
     - medium
     - Size the outline from flops at 0.3645 um2 and other cells at 0.08 um2, then from trial
       synthesis with scan.
     - trial synthesis counts in the runs table; CI utilization check
   * - DR10
     - A retried write's late beats land in its row after the row was given to a new write, which
       then issues with the wrong data.
     - high
     - The row of a retried or errored write is freed only once its response is decided and both
       beats are written. The slice returns the row with the response.
     - bench run ``credits``
   * - DR11
     - Parked writes of four slices take all 256 rows of one plane buffer, so the resent predecessor
       finds no row and nothing can be released.
     - high
     - A slice parks at most 60 writes from one plane and answers retry beyond that.
     - bench run ``full``
   * - DR12
     - After a reset in mid-traffic, a flow whose requests were lost sends its next request without
       ``head`` and parks forever, holding a way and a hold entry.
     - high
     - A reset cancels every outstanding request, and each flow's next request carries ``head``.
       A parked header is also answered with retry after two epoch ticks.
     - bench runs ``reset`` and ``timeout``
   * - DR13
     - Entries stamped in the last two epochs cannot be replaced, so with mostly new addresses and an
       epoch above 512 cycles the table runs out of ways below two headers per cycle.
     - high
     - Any idle entry can be replaced, oldest first. A header parked under a lost flow gets retry
       after the timeout and comes back with ``head``.
     - bench run ``workload`` with new addresses and an epoch above the round trip; run ``timeout``
   * - DR14
     - The controller's first credits, sent while the block is still held in reset by its
       synchronizer, are lost for good.
     - medium
     - The controller sends its first credit no earlier than 8 cycles after ``rst_n`` rises, which
       covers the block's 3-cycle release.
     - bench run ``reset`` with the first credit at exactly that cycle

Not counted as faults: the 2-bit stamp wraps after four epochs, which only changes which idle way is
taken. The bucket loop, the port delays against the mean clock arrival, the pin pitches, the IR split
and the hold-buffer share were recomputed and hold.
