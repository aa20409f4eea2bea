Trial placement
===============

Both levels were taken from synthesis through placement with ``make slice-place``,
``make slice-abstract`` and ``make top-place`` (4 threads), the top holding the four slices as
macros with views written from the placed slice.

Trial 1
-------

The first top netlist held 59,817 cells and 16,028 flops of its own, four times the plan's estimate
and twice the specification's limit for the top level. Placement at SS reached -213 ps before setup
repair and -48.9 ps after it:

.. code-block:: text

   place slow: setup WNS -48.9 ps, TNS -208.4 ps, hold WNS 9.5 ps
   threshold mix: LVT 38.5 %, RVT 51.2 %, SLVT 10.3 % of 64911 cells

The worst paths ran from a channel port's issue queue through the plane buffer read arbitration and
the 256 written bits of the row, and back to the queue's pointers, in 27 to 35 logic stages over
200 to 260 um. The ingress and response router queues followed, with 20 to 26 stages from a read
pointer to the next register. The flops sat mostly in the ingress header and beat queues (7,216),
the plane buffers' registers (3,888) and the channel ports (2,996).

The top was then reworked: plane credits of 4 with a 3-cycle return (which sustain one header a
cycle on a plane), no written bits (a read checks the few rows still waiting for beats), one-hot
read pointers in every queue and one-hot crossbar selects. The slice credits went from 4 to 12 for
throughput (see the workload record), which deepened the channel-port and router queues again.

Trial 2
-------

.. code-block:: text

   place slow: setup WNS 0.9 ps, TNS 0.0 ps, hold WNS 9.6 ps
   place fast: setup WNS 275.7 ps, TNS 0.0 ps, hold WNS -14.4 ps
   threshold mix: LVT 45.9 %, RVT 43.4 %, SLVT 10.7 % of 48623 cells

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flops
     - WNS at SS, trial 1
     - WNS at SS, trial 2
     - SLVT share
   * - ``wsb_slice``
     - 24,930, then 23,282
     - 6,328, then 5,848
     - +105.0 ps
     - +105.4 ps
     - 6.8%
   * - ``wagga_sb``, slices aside
     - 59,817, then 45,587
     - 16,028, then 15,524
     - -48.9 ps
     - +0.9 ps
     - 10.7%

The top's synthesized netlist now holds 42,619 cells without buffers and ties, under the 45,000 that
the specification's size check allows. Both levels meet setup at SS at placement. The outline was
derived from the first top netlist at 53%, and the smaller top now fills 49.7% of the L at the
floorplan and 50.5% after placement, with the slices counted at their placed area. The outline is
fixed at RTL freeze and will be derived again then.

Not run: clock tree, routing, extraction, IR drop and DRC. The floorplan and scan check passes on
both placed databases (``make slice-check``, ``make top-check``).
