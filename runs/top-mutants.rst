Top mutants
===========

The third pass's runs of the ``mutants`` check (signoff 1.6d, RTL of commit 2d1eacf) caught 28 of 30
mutants at each level and 19 of 20 in control logic. Three survived at the top:

.. code-block:: text

   note: survivor 0 (all): rtl/wsb_slice_tracker.sv:141: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_tracker.commit_tag (Yosys's $mux, pin A, bit 4 of 5)
   note: survivor 13 (all): rtl/wsb_clock_gate.sv:10: channel_unit[0].u_port.u_issue_queue.store_slot[0].u_slot_gate.clk inverted at pin CLK of u_slice3.u_hold.g_tag[10].u_gate.u_icg
   note: survivor 97 (control): rtl/wsb_response_router.sv:91: u_router.plane_output[2].u_arbiter.any inverted as the condition of 'first <= winner + 2'd1;', in the logic of u_router.plane_output[2].first

Each was traced from the documents to what it changes at the ports. Mutant 97 is the only one of the
three that the ports show. With ``first`` loaded only when the arbiter has nothing to pick, plane 2's
pointer stays at slice 0, so the router serves plane 2 by fixed priority. The top-level document
(Response router) asks for round robin over the slices. Only the ``credits`` run made several slices
answer on one plane at once, on plane 0 alone, and it did not check their order. The other two change
nothing at the ports for any input that the interface document allows, and the test plan (Mutants)
gives the reasons. The slice's three survivors are of that kind as well (run record Slice mutants).

Turn order on a plane
---------------------

The ``credits`` run got a case for each plane in turn. Twelve reads of every slice come in on that
plane and are issued while the controllers hold their acknowledgements, and then all 48 are
acknowledged in the same cycles on the four channels. Until one slice has sent its last commit, every
four responses in a row on the plane must come from four different slices. The unmutated RTL sends
plane 2's commits in strict turn, one a cycle:

.. code-block:: text

   credits: slices of the responses on plane 2: 230123012301230123012301230123012301230123012301

The mutant was put in by hand in a copy of ``rtl/wsb_response_router.sv`` outside the repository, with
``if (any)`` replaced by ``if (plane == 2 ? !any : any)``, and built with the rest of the RTL and the
bench as the test plan describes (Building and running). ``+test=credits`` then fails:

.. code-block:: text

   credits: slices of the responses on plane 2: 000000000000111111111111222222222222333333333333
   ERROR cycle 8622: credits: responses 0 to 3 on plane 2 are not from four slices in turn (000000000000111111111111222222222222333333333333)
   BENCH FAIL

Commit in every slice without channel credits
---------------------------------------------

With that case (commit 863bb99), ``signoff run signoff/wagga_sb.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mut_top`` caught the router mutant (drawn as
number 98) in the ``credits`` run, and drew a new survivor in control logic:

.. code-block:: text

   note: survivor 96 (control): rtl/wsb_slice_pipeline.sv:190: '!commit_may_issue' inverted in 'iss_ready || !commit_may_issue', in the logic of u_slice2.u_pipeline.a_commit

In slice 2 this holds back a commit that can release nothing while the slice has no issue credit, and
it admits a commit that may release a successor without one. The first breaks the rule that a commit
which releases nothing needs no issue credit (Scoreboard slice, Pipeline). The ``credits`` run checked
that rule with the credits of channel 0 withheld, so slice 0 alone. The case now runs for each channel
in turn, before channel 3 is given 255 credits, because a channel that holds 255 credits lets its slice
issue all 40 probe requests.

A copy of ``rtl/wsb_slice_pipeline.sv`` with the inverted term only in the instance
``wagga_sb_tb.dut.u_slice2.u_pipeline`` (chosen by ``%m`` in an initial block) fails the case of
channel 2:

.. code-block:: text

   ERROR cycle 3398: response: src 90 stag 13 seq 6 ( read, flow 2d62dc, slice 2 bucket 27) has no response
   ERROR cycle 3398: commit with the credits of channel 2 withheld: src 90 stag 13 seq 6 ( read, flow 2d62dc, slice 2 bucket 27) got nothing first, expected commit
   BENCH FAIL

The check's own runs of mutants 98 and 96 print the same lines.

Figures
-------

``signoff run signoff/wagga_sb.toml --only lock,design,bench,coverage,mutants --out
build/signoff/mut_top2`` on commit 8778bfb printed the two survivors below, and so did the same run
(``--out build/signoff/mut_top3``) on commit 537a513, which adds a case to the ``timeout`` run for a
slice survivor (run record Slice mutants). The lines of ``mut_top3``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 312 s
           note: survivor 0 (all): rtl/wsb_slice_tracker.sv:156: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice0.u_tracker.commit_tag (Yosys's $mux, pin A, bit 4 of 5)
           note: survivor 13 (all): rtl/wsb_clock_gate.sv:10: channel_unit[0].u_port.u_issue_queue.store_slot[0].u_slot_gate.clk inverted at pin CLK of u_slice3.u_hold.g_tag[10].u_gate.u_icg

.. list-table::
   :header-rows: 1

   * - Bench
     - All mutants
     - Control logic
     - Survivors
     - Lines, branches
   * - third pass, RTL of 2d1eacf
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 0, 13, 97
     - 100%, 100%
   * - 863bb99, turn order
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 0, 13, 96
     - 100%, 100%
   * - 8778bfb, commit without credits in every slice
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 0, 13
     - 100%, 100%
   * - 537a513, way reuse in the current epoch
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 0, 13
     - 100%, 100%

The ``credits`` run grows from 10,827 to 13,108 cycles and takes about half a second. The bench
passes in ``signoff run signoff/wagga_sb.toml --only lock,design,bench --out build/signoff/bench_final``
on commit 8778bfb and in the ``mut_top3`` run (14 of 14 items each), and the ``credits`` run also
passes with seeds 2 to 7. Its trace (``+trace``), replayed through ``model/wsb_ref.py``, gives 38,724
checks passed and 0 failed.

Not checked
-----------

Survivors 0 and 13 stay listed. They were not proved equivalent, and no proof of our own was run on
them. The new cases were run on the RTL only, not on the netlists.
