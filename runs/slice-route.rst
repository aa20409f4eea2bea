Slice clock tree and routing, first run
=======================================

The slice was taken from ``place.odb`` (trial 2) through ``make slice-cts`` and ``make slice-route``
with 4 threads. Timing uses the SRAMs' typical-only views with a 10% derate, so every figure here
is an estimate. Post-route figures come from the flow's own extraction, not from sign-off.

Register file clock pins
------------------------

The first tree hung each register file's two clock pins on the nearest ungated leaf. The pins are
25 fF each, so the leaf slowed down and the register files were clocked about 100 ps after the
flops. Together with their 50 ps hold requirement this gave 4,058 hold endpoints, and the repair
stopped at its buffer limit:

.. code-block:: text

   350.4 network latency u_hold.u_payload_high.u_ram/rclk
   [ERROR RSZ-0060] Max buffer count reached.

Each register file now gets a ``BUFx12`` of its own, fed two levels above the nearest leaf. The
remaining hold endpoints were mostly ``SI`` pins of the scan chains at FF, where the chains link
flops on gated and ungated branches. With ``BUFx2`` only, 5,229 buffers (+7.4% area) still left
-3.4 ps. Freeing the ``HB`` delay cells closed hold with 2,688 cells.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register files at SS (ps)
     - Hold WNS before repair SS / FF (ps)
     - Hold cells
     - Hold after repair
   * - on a leaf
     - 350
     - -63.3 / -72.6
     - 2,615 ``BUFx2``, limit reached
     - -54.7
   * - own buffer, two levels up
     - below the flops
     - -53.0 / -49.5
     - 5,229 ``BUFx2``, limit reached
     - -3.4
   * - own buffer, ``HB`` cells freed
     - below the flops
     - -53.0 / -49.5
     - 2,688
     - met

Results
-------

.. list-table:: Clock tree (``reports/cts.clock.rpt``)
   :header-rows: 1

   * - Corner
     - Insertion delay, min to max (ps)
     - Skew (ps)
   * - SS
     - 237 to 320
     - 83
   * - FF
     - 132 to 184
     - 52

.. list-table:: Timing (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF
     - TNS SS
     - Hold WNS SS / FF
   * - tree built, before repair
     - +82.4 / +225.6
     - 0
     - -53.0 / -49.5
   * - after the tree's repair
     - +17.0 / +195.8
     - 0
     - +17.1 / +4.9
   * - global route
     - +6.4 / +188.1
     - 0
     - +20.1 / -4.5
   * - global route, repaired
     - +2.5 / +185.2
     - 0
     - +18.9 / +5.4

Global routing ended with no overflow (33.8% of the resources used, M3 the fullest at 50%). The
cell area grew from 4,860 to 5,533 um2 over the tree and its repair.

Detailed routing was stopped in its first iteration to keep to the run's time limit. After six
minutes on 4 threads it stood at 40% of the first iteration with 1,998 violations, so no routed
database, DRC count, final GDS or routed views exist from this run. The final stage was tried on the
global route database in a scratch folder only: ``final.tcl`` wrote its database, netlist and DEF,
the ORFS merge wrote a GDS in 3 s with both register files left empty, and the FF view was written.
Sign-off timing and layout could not start:

.. code-block:: text

   error run: files.odb: there is no file build/flow/wsb_slice/final.odb
   SIGNOFF FAIL wsb_slice (not signed off): 0 passed

Open points
-----------

The latest flops are at 320 ps at SS, above the 300 ps that the clock tree plan gives the slice.
The spread comes from the tree builder, which put three delay buffers ahead of the ungated
branch to balance it against the clock gates.

The worst setup path at global route runs from ``arr_valid[1]`` into the enable of a queue's clock
gate. The gate's clock pin is about 150 ps earlier than the mean arrival that the port budget counts
from, and the hold repair added an ``HB4xp67`` (114 ps) on the same input.

``scan_en`` drives 5,964 pins without buffers, because it is held constant by case analysis and
``repair_design`` leaves it alone.

``check_antennas`` is not run, because the ASAP7 technology LEF has no antenna rules and the check
ran for several minutes on the scan enable net alone.
