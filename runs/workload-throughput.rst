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

The margin is small. With seed 3 the run misses the requirement by 7 headers per 1,000 cycles, so
the throughput holds for the committed run and not for every random pattern. The rest of the loss
is the credit loop between a slice and the top, which a shorter credit return inside the slice
would remove without deeper queues. That change has not been made.
