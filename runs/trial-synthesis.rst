Trial synthesis and the hold buffer size
========================================

The slice was synthesized in OpenROAD-flow-scripts (``make slice-synth`` settings: WC corner,
LVT RVT SLVT, no adder map, ``-noabc``) with ``HELD_ENTRIES`` at 48, 56 and 64, to set the
parameter that comes nearest the planned 24,000 cells a slice. The count is the synthesized
netlist's, before scan insertion, buffers included.

.. list-table::
   :header-rows: 1

   * - ``HELD_ENTRIES``
     - Cells
     - Flops
     - Cell area
   * - 48
     - 21,771
     - 5,480
     - 4,140 um2
   * - 56
     - 22,630
     - 5,664
     - 4,263 um2
   * - 64
     - 23,282
     - 5,848
     - 4,368 um2

``HELD_ENTRIES`` stays at 64, the planned value, which gives 23,282 cells, 718 below the estimate.
An earlier version of the slice RTL, before stage A was rearranged for timing, gave 24,934 cells at
64 and 24,169 at 56. Each hold entry costs about 80 cells, mostly the flop tag array and its
associative match.

With 64 entries a slice can park 64 writes, so the limit of 60 parked writes from one plane
(design review DR11) is active and is built into the slice.

The slice's flops are about twice the plan's first cut of 3,200, and the top's own logic is well
above its estimate of 15,000 cells (see the trial placement record), so the planned sizes in the
floorplan document were replaced by these counts.
