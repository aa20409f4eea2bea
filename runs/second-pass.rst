Second pass: power grids, and make signoff from a clean checkout
================================================================

The second pass changes the power grids of both levels, names the plane buffers' clock buffers
plainly at the tree stage, and runs ``make signoff`` end to end from a clean checkout. No RTL
changed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Why
   * - c65a78a
     - slice M5 straps 0.216 um wide at an offset of 2.7 um (0.12 um at 0.3 um before), still every
       5.4 um
     - the earlier builds' straps crossed each of the hold buffer's payload register files (8.36 um
       wide) once, and the second build's sign-off run read 0.65% (VDD) and 0.67% (VSS) of static
       drop at their pins against the slice's 0.5%
   * - b74f6ed
     - top M6 straps every 10.8 um (21.6), M7 every 21.6 um and 1.088 um wide (43.2 um, 0.544 um),
       M8 and M9 every 5.4 um (21.6 um); each bump pad feeds the three M9 straps of its net under
       it (``make bumps``), on the same 43.2 um bump plan
     - the first pass's top grid dropped 19.4% (VDD) and 20.0% (VSS) in its sign-off run, at the
       slices and across the standard-cell areas alike
   * - 12d4964
     - the plane buffers' clock buffers and nets are named without backslashes in the tree stage
       (the routing stage renamed them before); the tree stage leaves registers whose clock pin has
       no arrival out of its balancing, and names them in a warning (FLW-0041)
     - the first clean-checkout run of ``make signoff`` stopped in the top's tree stage (below)

Slice, third build
------------------

The slice built with c65a78a's grid by ``make slice-final`` with 6 threads, and
``signoff run signoff/wsb_slice.toml`` on it (``--out`` of its own): SIGNOFF FAIL, 26 checks
passed.

- ir: 0.44% on VDD, worst at the payload register files as before; 0.50171% on VSS (3.51 mV
  against 3.5 mV) at ``clkbuf_regfile_26872`` (44.4, 95.0 um), a clock buffer in the rows between
  the two table register files at the north edge. Open, in ``signoff/pending``.
- slack: hold -0.43 ps at FF in ``func`` and ``shift``, ``g_queue[0].u_queue.entry[78]`` to
  ``g_queue[1].u_queue.entry[55]`` SI, one of 12,096 endpoints. Not listed when that run started,
  hence FAIL; now in ``signoff/pending``.
- Detailed route: 11,025 violations after the first iteration, 0 at the end.

A development variant with straps every 2.7 um (0.12 um wide) stopped in the routing stage: the
incremental global route after repair reported GRT-0232 (congestion too high) twice, with the
router's own suggestion to lower the layer adjustment from 25%. The initial global route had
converged after 14 iterations, with M3 at 54.4% and M5 at 19.0% of their resources.

Runs of make signoff from a clean checkout
------------------------------------------

The first run (commit 3c97c82, ``make signoff WSB_THREADS=8``, started 17:35 UTC) built the slice,
its views and the top through placement, and stopped after 72 min 48 s in the top's tree stage:
the step that matches the local trees read a register whose clock pin had no arrival (``top
registers from -inf``), and ``cts.tcl`` stopped with "integer value too large to represent" at
its count of delay stages. The earlier builds of the same scripts, with 6 and 14 threads, had
no such register. Commit 12d4964 leaves such registers out of the balancing with a warning; the
second run below had none (no FLW-0041 in its tree stage's log).

The second run: a clean clone of commit 12d4964, ``build`` a link to an empty cache folder,
``make signoff WSB_THREADS=14``, started 19:46:33 UTC with a CI run (``.ci/run``, at the lowest
priority) beside it for its first 12 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Figures
   * - slice to GDS and views
     - 20:33
     - detailed route 34 min 27 s, 11,025 violations after the first iteration, 0 at the end
   * - top synthesis, floorplan, placement
     - 20:41
     - 44,881 cells synthesized
   * - top clock tree
     - 20:49
     - local trees built with top registers at 309.8 to 622.1 ps (SS, placement parasitics)
   * - top global route
     - about 21:00
     - 0 overflow after 15 iterations (10 min 51 s); setup -57.9 / +216.0 ps (SS / FF), hold -35.6 /
       -46.5 ps; M6 at 35.6% of its resources (37.6% in the first pass), M7 at 8.9%
   * - top repair on global route
     - 21:10
     - 292 buffers in 434 nets, 173 hold buffers; setup -333.4 / +158.2 ps, hold +15.6 / -19.2 ps
   * - top detailed route, first iteration
     - 21:38
     - 56,378 violations (52,283 in the first pass); extracted in the flow: setup -575.5 / -38.2 ps,
       hold -19.9 / -40.8 ps
   * - top fill, GDS
     - 21:41
     -
   * - ``signoff run`` on the slice
     - 21:46
     - SIGNOFF OPEN, 26 passed; open: ir (VSS 0.50171%, VDD 0.44%), slack (hold -0.43 ps at FF);
       the same figures as the 6-thread build
   * - ``signoff run`` on the top
     - 22:07
     - SIGNOFF FAIL, 20 passed; failed: gatesim, record; open: routing, ir, drc, lvs, slack,
       clocks, electrical, levels
   * - own checks
     - 22:17
     - scan shift PASS on both levels (the slice's 4 chains, 5,848 flops; all 20 chains, 38,882
       flops); four-state reset PASS on the RTL and the synthesized netlists (23 control outputs);
       cell shares PASS (SLVT 7.52% of cells, hold buffers 7.51% of cell area); outline PASS
       (59.8% of the L's core with the slices by their contents, 77.2% as blocks); clock tree FAIL
       (SS: insertion 383.3 to 607.8 ps, skew 163.8 ps over 38,882 flops, tap spread 5.4 ps, the
       local tree of ``top_tap_2`` 88.7 ps later than the slices'); flat timing FAIL (SS ``func``
       setup -575.5 ps, hold -65.7 ps; FF ``func`` setup -62.1 ps, hold -60.8 ps; its cross-check
       again disagrees by 2.4 ps at ``u_slice3/arr_hdr[31]``)

``make signoff`` printed ``signoff: wall time 9069 s, status 1`` (2 h 31 min), the status from the
top's FAIL verdict and the failing own checks.

Top sign-off in that run (``runs/excerpts/top-signoff-second-pass.txt``):

- ir: 4.16% on VDD (29.1 mV at ``u_slice1``), 15.2% on VSS (106 mV at ``_55885_``, 427.1, 107.5
  um, at the east edge of the band). The first pass read 19.4% and 20.0%. The VSS figure is one
  standard cell at the band's east edge, where the first pass's map was covered by the slices' drop.
- slack: setup -575.5 ps at SS, -232.6 ps at TT, -62.1 ps at FF in ``func``; the worst path runs
  from channel port 3's issue queue to its credit count through two long wires (51 and 66 fF,
  222 and 291 ps in the gates they drive). Hold -39.7 to -44.5 ps on the scan inputs
  (``scan_in[3]`` to ``u_registers.hrdata[12]`` SI).
- gatesim: 21 of 22 items; the final netlist fails the reset test (seed 3) from three of four
  start states: all eight credit outputs are high in the first cycle after ``rst_n`` rises. The
  first pass's final netlist passed that item, but its reset came at 7,532 ns against 808 ns here,
  so the two runs did not test the same thing. The test's first reset is of the minimum length
  (4 cycles) after 40 cycles of random inputs. Listed in ``signoff/pending``; not yet diagnosed. One
  suspicion, not checked: the order in which the final netlist's clock buffers and delay chains of
  unequal depth clock the reset stages in a simulation without cell delays.
- record: setup slack and wire length differ from ``runs/signoff.csv`` (the first pass's figures);
  a re-run with ``--record`` on the same build follows.
- routing 43,028 violations, drc 7,796 markers in 24 rules, lvs 1,217 shorts: the unfinished route.
- clocks: clock slew 166.7 ps at TT (51 pins), port skew 88.4 ps at SS.
- electrical: 674 slew pins at SS, 3 capacitance pins.
- levels: the slice is OPEN.

The ``--record`` re-run on the same build, with the top's rows in ``signoff/pending`` brought up
to date (``signoff run signoff/wagga_sb.toml --record``, ``--out`` of its own, 19 min 50 s):
SIGNOFF OPEN, 20 passed; open: gatesim, routing, ir, drc, lvs, slack, clocks, electrical, levels;
the figures in ``runs/signoff.csv`` are now this build's.

What this pass leaves
---------------------

- The top's drop is now a VSS matter at the band's east edge, and 29 mV of VDD at the slices.
- The slice misses 0.5% by 0.0017% on VSS, on the M1 and M2 rails around a register file clock
  buffer, and hold by 0.43 ps: straps every 2.7 um need room in the slice's global route.
- Repair at the top's global route took setup from -57.9 to -333.4 ps; the first pass lost 78 ps
  there. The worst path's long wires decide the top's timing more than the grid does.
- The top's detailed route is still one iteration.
