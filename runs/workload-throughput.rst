Workload throughput
===================

The workload run (``+test=workload +seed=1``) first measured 1,359 headers per 1,000 cycles
against the required 1,980:

.. code-block:: text

   workload: slice 0 arrivals 2748 issues 2748 commits 2748 retries 0 errors 0 dropped 0 timeouts 0 opened 2215
   workload: 1359 headers per 1000 cycles over cycles 1166 to 8166
   ERROR cycle 8654: throughput 1359 headers per 1000 cycles, below 1980

Every slice took exactly a quarter of the headers and the channels never ran out of credits, so the
loss was inside the block. A slice needs one pipeline op for an arrival and one for a commit, so two
headers per cycle leave no idle cycle in any slice. Stage A admits an op only when an issue credit
and a response credit are free, and a credit taken in cycle 3 comes back from the top's channel
port or response router about six cycles later. With 4 credits of each kind a slice was limited to
about 0.36 headers per cycle.

Counters in a scratch copy of the bench then split the remaining idle cycles of a slice (6,900
cycles of the steady window, slice credits at 8): 114 to 131 without an issue credit, 31 to 76
without a response credit, 4 to 62 with all arrival queues empty, and up to 6 without a channel
tag. On the top's side, reads of a plane buffer waited behind row writes.

The fixes were 12 issue and 12 response credits (the top's channel-port and router queues follow
the package), and plane buffer reads that go ahead of a waiting row write unless the next line's
first beat is landing.

.. list-table::
   :header-rows: 1

   * - Slice credits
     - Top
     - Headers per 1,000 cycles
   * - 4 and 4
     - first version
     - 1,359
   * - 8 and 8
     - first version
     - 1,929
   * - 8 and 8
     - reads ahead of row writes, 4 plane credits
     - 1,933
   * - 12 and 12
     - reads ahead of row writes, 4 plane credits
     - 1,981 (seeds 1 and 2), 1,973 (seed 3)

The margin was small. With seed 3 the run missed the requirement by 7 headers per 1,000 cycles, so
the throughput held for the committed run and not for every random pattern.

Shorter credit return
---------------------

At seeds 1 to 5 the workload read 1,981, 1,981, 1,973, 1,978 and 1,966, so three of five seeds
missed 1,980. Counters in a scratch copy of the slice split the idle stage A cycles of the four
slices in the steady window (cycles 1,300 to 8,100, seed 5): 166 without a free channel tag, 61
without an issue credit, 41 with every arrival queue empty, and 15 with a commit that waited for an
issue credit. The empty queues follow the other stalls, because a plane whose head waits for a
stalled slice's arrival credit feeds no other slice. The channel tags are the slice's credits for
requests at the channel. A tag taken in stage A came back to stage A in the seventh cycle after its
acknowledgement was on the slice pins, and an issue or response credit in the seventh cycle after
it was taken, one cycle of which was spent between the capture register and the counter.

Four return paths were shortened by one cycle each, without deeper queues:

- an accepted acknowledgement becomes the commit candidate at once when no other commit waits,
- a returned tag goes straight to the free candidate register when the pool is empty,
- a captured ``iss_credit`` or ``rsp_credit`` pulse counts for stage A before the counter holds it,
- a captured arrival credit pulse opens the slice in the ingress before the count holds it.

The workload at seeds 1 to 5 (``+test=workload +seed=N``, the bench built by Verilator as in
``make trace-check``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 1
     - 1,981
     - 1,987
   * - 2
     - 1,981
     - 1,983
   * - 3
     - 1,973
     - 1,986
   * - 4
     - 1,978
     - 1,983
   * - 5
     - 1,966
     - 1,986

The lowest of the five rose from 1,966 to 1,983. The margin is still small. Over seeds 1 to 16 the
mean rose from 1,977 to 1,984, and two of those seeds (11 and 16) still read 1,976 and 1,979. Each
shortcut alone moved the mean by 0 to 4, which is near the spread between seeds, so their shares are
not known apart. Fewer issue or response credits cost throughput (see the queue depths in the top's
document), so the credits stay at 12.

The wrap run failed once with the new timing: its header 127 ahead of the expected sequence timed
out, because its 127 predecessors take about 1,800 cycles and the run had set a 1,024-cycle epoch,
so the outcome depended on the phase of the epoch tick. The run now sets a 4,096-cycle epoch for
that case, and its check (one commit and no retry) is unchanged.

Evenly hashed traffic
---------------------

The figures above were measured on traffic in which plane p sent its k-th new request to slice
(k + p) mod 4, so every slice took exactly one header in four on every plane. No hash of real
addresses does that. The bench now draws the slice of each new request from its own random
generator, independent of the others and equally likely, and keeps the rotation under
``+slices=in_turn``, which leaves the random stream as it was and gives the old figures exactly.

On the RTL as of a7f7581, with the bench of 1ad939c built by Verilator as in ``make trace-check``
(``+test=workload +seed=N +period_ns=1.111``, and ``+slices=in_turn`` for the first column):

.. list-table::
   :header-rows: 1

   * - Seed
     - Slices in turn
     - Evenly hashed
   * - 1
     - 1,987
     - 1,858
   * - 2
     - 1,983
     - 1,875
   * - 3
     - 1,986
     - 1,888
   * - 4
     - 1,983
     - 1,876
   * - 5
     - 1,986
     - 1,875
   * - 6
     - 1,989
     - 1,868
   * - 7
     - 1,987
     - 1,903
   * - 8
     - 1,984
     - 1,862

The lowest of the eight falls from 1,983 to 1,858, against the required 1,980, and every evenly
hashed run ends with ``BENCH FAIL``. Seed 1 prints:

.. code-block:: text

   workload: slice 0 arrivals 3733 issues 3733 commits 3733 retries 0 errors 0 dropped 0 timeouts 0 opened 2972
   workload: slice 1 arrivals 3742 issues 3742 commits 3742 retries 0 errors 0 dropped 0 timeouts 0 opened 2998
   workload: slice 2 arrivals 3719 issues 3718 commits 3718 retries 1 errors 0 dropped 0 timeouts 1 opened 3038
   workload: slice 3 arrivals 3678 issues 3678 commits 3678 retries 0 errors 0 dropped 0 timeouts 0 opened 2994
   ERROR cycle 8622: throughput 1858 headers per 1000 cycles, below 1980

The slices take within 1.1% of a quarter of the headers over the run, so the loss comes from
imbalance over short windows. The likely cause, which no counter has confirmed on this traffic, is
the one found above under Shorter credit return: a plane whose head header waits for a busy slice's
arrival credit feeds no other slice. The miss stands in ``signoff/pending``. The sign-off's bench
check takes its figures from passing runs alone, so ``bench_headers_per_kcycle`` has no figure while
the run fails, and the figure above comes from the bench's own line. Mutants and coverage have not
been run on the new traffic, and the runs that share it pass (``credits`` at seed 1, ``reset`` at
seeds 3 and 9).
