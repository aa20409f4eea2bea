Slice closure: static drop, hold margin and clock spread
========================================================

The second pass left the slice SIGNOFF OPEN with two hair-line misses, and with a clock tree that
spreads too much for the top's flat skew limit of 100 ps. This record covers the changes of commits
c48aac0 to 311b839 and the build that carries them. Every figure of the second pass comes from its
sign-off run (``make signoff`` from a clean checkout of 12d4964) or from its databases.

Static drop
-----------

The second pass peaked at 3.51 mV on VSS (0.50171% against 0.5%) at ``clkbuf_regfile_26872``
(44.4, 95.0 um), a ``BUFx12`` at the east end of a row that stops at the halo of the table register
file ``u_table_high``. Its nearest VSS strap stood 3 um west of it. The drop map shows the same
pattern at every hot spot, clock buffers on row ends beside a register file:

.. code-block:: text

   clkbuf_regfile_26872,VSS,M1,44.3880,95.0400,0.003512
   _22092_,VSS,M1,44.6040,95.0400,0.003484
   clkbuf_leaf_68_clk_regs,VSS,M1,44.0640,95.0400,0.003306
   clkbuf_2_3_0_clk_regs,VSS,M1,44.3880,69.6600,0.002714
   clkbuf_regfile_26875,VSS,M1,75.7620,92.8800,0.002437

The straps now stand every 2.7 um (c48aac0), so no row end lies more than about 1.4 um of rail from
its strap, and three VDD and three VSS straps cross each register file.

Room for the straps in global routing
-------------------------------------

The global router counts the supply shapes in its resources. From straps every 5.4 um to every
2.7 um its M3 and M5 resources fell from 345,604 to 318,711 and from 256,763 to 232,275, by 7.8% and
9.5%, which is the share of the added straps in the blockage that ``flow/wsb_slice/route_setup.tcl``
measures on the new grid (M3 15.1%, M4 3.3%, M5 19.9%). The platform's 25% adjustment came on top, so the grid was reserved
twice. A build that raised the adjustment further by the measured blockage (M3 23.6%, M4 12.9%,
M5 27.9%) converged in global route but stopped after repair, as the development build of the
second pass had:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 12.9% to 8%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The committed setting (2c2d0bd) keeps 25% in all on each of M3 to M5, the measured grid included
(M3 11.7%, M4 22.5%, M5 6.3%). Global route then converged after ten extra iterations and the
incremental route after repair reported no congestion:

.. code-block:: text

   M2              179263         85049           47.44%             0 /  0 /  0
   M3              274538        146085           53.21%             0 /  0 /  0
   M4              200641         51096           25.47%             0 /  0 /  0
   M5              208374         30679           14.72%             0 /  0 /  0

Hold margin
-----------

Of the routing stage's 10 ps hold margin, legalization and the incremental route left 3.2 ps at FF,
the flow's extraction 1.7 ps and sign-off -0.43 ps. Flat timing reads hold inside a slice 4 to 6 ps
worse than the slice alone, so the slice now repairs hold to 20 ps at routing (2c2d0bd). The first
build with that margin read -12.1 ps of setup at SS after the repair: the hold buffers on
``arr_valid[1]`` (an ``HB4xp67``, 111 ps) also lie on the path into
``g_queue[1].u_queue.u_entry_gate.u_icg/ENA``, whose clock pin is 171 ps behind the clock port
against 327 ps for the flops' mean. The repair now keeps 10 ps of setup slack (311b839), which read
-1.0 ps at SS and +15.5 ps of hold at FF after the incremental route, against -7.2 ps and +3.2 ps in
the second pass.

Clock spread
------------

On the second pass's final database with its sign-off parasitics at SS, the flops arrive from 252.9
to 302.5 ps (late arrivals, 49.6 ps apart); ``report_clock_latency``, which sets the early arrival
against the late one, reads 215.3 to 302.5 ps. Grouped by the clock gate above them:

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Late arrival at SS (ps)
   * - register tree, no gate
     - 1,321
     - 272.5 to 302.5
   * - behind a gate, 6 cells from the port
     - 615
     - 254.7 to 279.3
   * - behind a gate, 7 cells
     - 1,653
     - 252.9 to 288.4
   * - behind a gate, 8 cells
     - 2,259
     - 273.2 to 299.3

Two causes stood out:

- The register files' clock buffers were hung two levels above a leaf after the tree was built.
  Six of the eight buffers under the two nets that took them arrived 246 to 254 ps, against 236 to
  242 ps for the other ten of their level, and the latest flops sat below them. The buffers are
  now placed beside the register files before the tree is built (22a3e3c), so that the tree
  builder balances them as sinks. On placement parasitics the latest flop of the register tree moved
  from 335.3 to 323.0 ps.
- The tree builder put the 116 clock gates on a tree of their own in groups of up to four, and
  balanced the gated branches against the register tree by whole delay buffers, so the flops
  behind gates spread over 46 ps by themselves. The tree stage now delays each gate whose flops
  arrive on average more than 8 ps before the register tree's mean by a ``BUFx2`` ahead of its clock
  pin, round by round (de3f6f5). Moving late gates one level up overshot by a whole stage and
  oscillated, so late gates are left alone.

.. code-block:: text

   cts: balance round 1, register tree mean 306.7 ps, flops 279.5 to 323.8 ps
   cts: balance round 2, register tree mean 306.7 ps, flops 291.5 to 325.3 ps
   cts: balance round 3, register tree mean 306.7 ps, flops 294.8 to 324.8 ps
   cts: balance round 4, register tree mean 306.7 ps, flops 297.2 to 324.8 ps
   cts: 23 delay buffers ahead of clock gates

The tree builder's settings and the clock layers were looked at too. Macro clusters of 20 um in place
of the automatic 67 um spread the flops further (52.7 ps against 43.0 ps on placement parasitics),
and the clock nets are already routed on M4 and M5, as the tree estimates them.

Results
-------

The build of these commits (``make slice-final WSB_THREADS=4``, the scripts of 311b839) had reached
detailed routing when this record was written: 15,987 violations after the first iteration, 4,308
after the second and 3,813 after the third (the second pass had 11,025, 2,027 and 1,439 with straps
every 5.4 um). Figures before detailed routing, SS and FF with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - This build
   * - global route overflow, M3 usage
     - 0, 54.9%
     - 0, 53.2%, and none after repair
   * - setup at SS, repaired global route (ps)
     - -7.2 (sign-off +0.4)
     - -1.0
   * - hold at FF, repaired global route (ps)
     - +3.2 (sign-off -0.43)
     - +15.5
   * - flops' late arrival at SS, global route parasitics (ps)
     - 287.8 to 334.8, spread 47.0
     - 303.7 to 335.1, spread 31.4
   * - ``report_clock_latency`` at SS, global route parasitics (ps)
     - 247.1 to 334.8, skew 87.7
     - 263.5 to 335.1, skew 71.6
   * - cell area after the tree stage (um2)
     - 5,663
     - 5,689

The clock figures come from the repaired ``global_route.odb`` of each build, routed again in a
session of its own with the slice's routing settings and timed at SS alone; the early minimum of
``report_clock_latency`` is a register file's clock pin in this build.

What was not done or not checked
--------------------------------

- Detailed routing, the final database, the views and ``signoff run signoff/wsb_slice.toml`` of this
  build had not finished, so its static drop, its extracted and sign-off timing and its clock figure
  on the final database are not known. The rows of ``signoff/pending`` for the slice still give the
  second pass's figures.
- Straps every 2.7 um raise the detailed router's work: its first iterations leave about twice as
  many violations as with straps every 5.4 um.
- Flat timing and the top's clock tree check were not run against this slice.
- The tree stage's hold repair ends with RSZ-0064 (+3.8 ps at FF against its 10 ps margin); the
  routing stage repairs the rest.
