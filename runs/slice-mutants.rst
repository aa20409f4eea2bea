Slice mutants
=============

The slice's first sign-off run left 11 of 30 mutants of the whole slice alive, against the 85% that
the ``mutants`` check asks, and 6 of 20 in its control logic. The same check on the bench of commit
b51941a gave the same survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 347 s
           fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent)

Most survivors sat in corners that no run reached in slice 0: hold entries above the first few that
time out, the write count of planes other than 0, repeated acknowledgements, a commit while the
channel withholds its credits, and response credits that run out while arrivals wait. Each was
traced to the rule of the interface or slice document that it breaks, and the bench got a case for
that rule. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Survivors
     - Rule
     - New case (run)
   * - ``acked`` bit 27 of the tracker
     - an acknowledgement of a request already acknowledged is dropped and counted
     - every acknowledgement of channel 0 repeated 1 to 5 cycles later (``regs``)
   * - age write address, age hold, ``aged_next`` and the timeout candidate's index
     - every parked header times out after two epoch ticks
     - 64 parked headers of unknown flows fill the hold buffer of slice 0 (``timeout``)
   * - drop of an unknown flow at its timeout
     - the flow leaves its way, so a new flow takes that way before an idle one
     - an unknown flow in each way of a bucket beside three idle flows (``timeout``)
   * - ``evict_ok`` without its valid check
     - a released header is never also timed out
     - acknowledgements 8 to 47 cycles after a park at ``EPOCH`` 15 (``timeout``), and the reset
       run's traffic at ``EPOCH`` 63
   * - ``write_full[2]``, write bit of entry 53, write bit of the stage C tag
     - 60 parked writes per plane, and only writes count
     - 3 reads and 60 writes from each plane, twice (``full``)
   * - issue credit of a commit
     - a commit that releases nothing needs no issue credit
     - a commit while channel 0 withholds its credits and the issue path is full (``credits``)
   * - response credit of an arrival
     - no op starts without a response credit
     - commits of all four slices meet on plane 0 while planes 1 to 3 send (``credits``)
   * - reset of the counters
     - every counter reads 0 after reset
     - the counters after each reset, with timeouts before it (``reset``)

With these cases the same check on commit b09a3b2 passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 164 s
           note: survivor 8 (all): rtl/wsb_slice_clear.sv:15: u_clear.clear_row[1] inverted
           note: survivor 12 (all): rtl/wsb_ram_table.sv:13: u_pipeline.u_table_high.rd_en stuck at 1
           note: survivor 29 (all): rtl/wsb_slice_tracker.sv:88: u_tracker.c_free stuck at 0
           note: survivor 93 (control): rtl/wsb_slice_queue.sv:75: g_queue[0].u_queue.rst_n stuck at 1

.. list-table::
   :header-rows: 1

   * - Bench
     - All mutants
     - Control logic
     - Lines, branches
     - Simulation of the 11 runs
   * - b51941a
     - 19 of 30 (63.3%)
     - 14 of 20 (70%)
     - 100%, 100%
     - about 2 s
   * - b09a3b2
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 100%, 100%
     - about 3.5 s

The four survivors change nothing at the ports, and the test plan (Mutants) gives the reason for
each. The top's check with the new bench still catches 28 of 30 and 19 of 20, with the same three
survivors as before. The new cases also pass with seeds 2 to 7 and in the trace replay through the
reference model. They were not run on the netlists, because gate-level runs of the final slice
netlist still fail on ``scan_out``.

Third pass
----------

The third pass's check on the RTL of commit 2d1eacf caught 28 of 30 mutants of the whole slice and
19 of 20 of its control logic, with survivors 8, 12 and 93 (``clear_row[1]`` inverted, the table's
read enable stuck at 1, and the reset of queue 0's ``held_valid`` lost). None of them shows at the
ports, and the test plan (Mutants) gives the reason for each. The same three survived with the bench
of commit 863bb99, which adds the top's turn-order case.

The bench of commit 8778bfb runs the ``credits`` run's commit without channel credits in every slice,
before channel 3 is given 255 credits. ``signoff run signoff/wsb_slice.toml --only
lock,design,coverage,mutants --out build/signoff/mut_slice2`` then left a fourth survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 136 s
           note: survivor 1 (all): rtl/wsb_slice_decision.sv:132: 'oldest[1] != '0' stuck at 1 as the condition of 'victim = oldest[1];', in the logic of u_pipeline.u_decision.victim

The ``credits`` run had caught this mutant by chance, in a bucket state that its moved cases no longer
make. With it, a bucket without an empty way whose only idle ways were used in the current epoch
selects no way. The new flow is issued and counted in ``FLOWS_OPENED`` but not entered, so its next
header opens it again. The interface document (Normal operation) says that a new flow takes an unused
way first, else the idle way used longest ago, so that bucket must give its idle way to the new flow.

The ``timeout`` run got a case for it in every slice (commit 537a513). With ``EPOCH`` 65535, three
flows of a bucket wait at the controller and the fourth went idle in the current epoch. The new flow
must be issued, its second header must park, ``FLOWS_OPENED`` must rise by exactly 1, and the three
other flows must keep their expected sequence. A copy of ``rtl/wsb_slice_decision.sv`` outside the
repository, with the condition forced true in ``wagga_sb_tb.dut.u_slice0.u_pipeline.u_decision`` alone,
fails it:

.. code-block:: text

   ERROR cycle 1692: new flow beside three busy flows and one idle flow: slice 0 opened 2 flows, expected 1
   BENCH FAIL

The check's own run of this mutant fails in all four slices, because it changes every copy.

.. list-table::
   :header-rows: 1

   * - Bench
     - All mutants
     - Control logic
     - Survivors
   * - third pass, RTL of 2d1eacf
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 8, 12, 93
   * - 863bb99 (``--out build/signoff/mut_slice``)
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 8, 12, 93
   * - 8778bfb (``mut_slice2``)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 1, 8, 12, 93
   * - 537a513 (``mut_slice3``)
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 8, 12, 93

Lines and branches stay at 100% in every row. The ``timeout`` run grows from 12,223 to 13,425 cycles,
passes with seeds 2 to 7, and its trace passes the reference model (3,976 checks, 0 failed). The three
survivors were not proved equivalent, and the new case was run on the RTL only.
