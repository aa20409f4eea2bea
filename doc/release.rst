Release 1.0
===========

Release 1.0 is commit 9efd5ee, whose hand-off manifest names it. It hands the Wagga-SB block to chip
integration as built by the release build (run r1):
one clean clone with an empty build folder, in which ``make signoff`` built both levels to GDS, ran
``signoff run`` on each level, the project's own checks and ``make handoff``. The block is **not
signed off**. The slice ``wsb_slice`` gives ``SIGNOFF PASS``; the top ``wagga_sb`` gives ``SIGNOFF
OPEN`` with setup, hold, slew, clocks and one DRC rule open, and four own checks fail. The release
is made from this build because it is the best routed database that the flow has produced. The
closure passes that led to it, and every attempt on the open items, are recorded in
``runs/closure.rst`` to ``runs/closure-seventh.rst``.

Contents
--------

The repository at the release commit holds the RTL and its testbench, the constraints by mode, the
flow scripts of both levels (synthesis, scan, floorplan, power grid, placement, clock tree with the
H-tree script ``flow/wagga_sb/htree.tcl``, routing, ECO), the sign-off configuration in
``signoff/``, the documents in ``doc/`` and the run records in ``runs/``. ``make handoff`` writes the
hand-off views into ``build/handoff`` from the final databases and the sign-off outputs:

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``gds``
     - ``wagga_sb.gds`` (the four slices merged) and ``wsb_slice.gds``
   * - ``netlist``
     - ``wagga_sb.v``, ``wsb_slice.v`` and ``wagga_sb_all_levels.v`` (both levels in one file, names as
       the sign-off reads them)
   * - ``spef``
     - each level at SS, TT and FF, and the joined parasitics of all levels at SS and FF that the flat
       timing reads
   * - ``sdc``
     - each level in ``func`` and ``shift`` at each corner, as the sign-off runs read them
   * - ``lef``
     - ``wagga_sb.lef`` (the L, its pins and obstructions) and ``wsb_slice.lef``
   * - ``lib``
     - ``wagga_sb`` and ``wsb_slice`` at slow, typical and fast, each written in a session with that
       corner alone
   * - ``MANIFEST``
     - every file with its size, its SHA-256 and the commit of the sign-off runs

The release build's manifest lists 33 files (1.91 GB) built from commit 560d7b0. The SPEF files of
one level are the same at every corner, because one set of extraction rules serves all corners.
The plane buffers' timing views are typical only, so every figure of a path through them is an
estimate, and so is every figure that rests on the slice's timing view at the top.

The release build
-----------------

The build ran in two sessions. Each stage was built once, and make rebuilds a stage only when the
content of its inputs changes, so the later commits that the checkout was moved to rebuilt only the
stages whose scripts they changed.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Threads
     - Wall time
   * - ``make slice-final`` from the empty folder, then the slice's sign-off run
     - 97ae3fc
     - 6
     - 6,230 s to the final views, 6,595 s with the sign-off run
   * - ``make signoff``: the top from synthesis to the ECO stage (the slice up to date)
     - 8648196
     - 10
     - 12,493 s (20:18 to 23:47)
   * - the top's repair stage, no longer in the chain
     - 6ca00f7
     - 10
     - 7,210 s, not used
   * - ``make signoff`` again: the top's final database from the ECO stage, GDS, both sign-off runs, the
       own checks and ``make handoff``
     - 560d7b0
     - 10
     - 3,491 s

Without the repair stage the build takes about 6 h 10 min at these thread counts (6,230 + 12,493 +
3,491 s). No stage was rebuilt by hand. At the release commit, which adds only documents, ``make
slice-final top-final`` in the same folder rebuilt nothing, and ``make handoff`` wrote the views again
in 1 min 45 s with the release commit in the manifest. Run once with an empty flow folder
(``HANDOFF_FLOW``), ``make handoff`` stopped with ``handoff: missing ...`` and ``handoff: FAIL``.

The commits after 9efd5ee correct the release's documents and change the flow for the next build.
No build has run with those flow changes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - ``signoff run``
     - ``SIGNOFF PASS wsb_slice``, 27 passed
     - ``SIGNOFF OPEN wagga_sb``, 25 passed; open: drc, slack, clocks, electrical
   * - Setup at SS / TT / FF (ps)
     - +0.8 / +130.5 / +198.9
     - -154.1 / +69.7 / +193.4
   * - Hold at SS / TT / FF (ps)
     - +30.0 / +20.8 / +13.1
     - -7.3 / -38.1 / -56.2
   * - Slew and capacitance
     - met
     - 392 pins over 320 ps at SS, 1 driver over its capacitance limit
   * - Clock skew, clock slew at TT, port skew at SS (ps)
     - 38.3, 29.6, 20.1
     - 142.5, 315.0 (limit 60), 96.7 (limit 55.6)
   * - Static IR drop
     - 0.24% (1.68 mV)
     - 1.26% (8.79 mV)
   * - DRC
     - pass (36 of 90 windows drawn)
     - 296 markers of M4.W.3 in the slices' outlines (198 of 989 windows drawn)
   * - LVS, routing, equivalence, gate-level bench, mutants, power
     - pass
     - pass
   * - Scan shift (``check-scan-slice``, ``check-scan-top``)
     - pass, 4 chains, 5,848 flops
     - pass, 20 chains, 38,918 flops
   * - Four-state reset (``check-four-state``, ``check-four-state-netlist``)
     - pass on RTL and the final netlist
     - (both levels in one run)
   * - Flat timing (``check-flat-timing``)
     - fail: setup -564.0 ps at SS and -104.6 ps at FF, hold -7.3 ps at SS and -56.2 ps at FF
     - (both levels in one run)
   * - Clock tree (``check-clock-tree``)
     - fail: insertion 436.9 to 680.0 ps and skew 175.9 ps at SS; slice tap spread 1.7 ps
     - (both levels in one run)
   * - Cell shares (``check-cell-shares``)
     - fail: hold buffers 10.54% of all levels' cell area (slice 13.17%, top 5.66%); SLVT 8.78%
     - (both levels in one run)
   * - Outline (``check-outline``)
     - pass
     - (both levels in one run)
   * - Slice budgets (``check-slice-budgets``)
     - fail on the arrivals group (-564.0 ps at SS); every other group met
     - (both levels in one run)
   * - ``make handoff``
     - pass, 33 files
     - (both levels in one run)

The commands' lines are in ``runs/excerpts/release-1.0-signoff.txt`` and
``runs/excerpts/release-1.0-measures.txt``.

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause.

- Top setup, -154.1 ps at SS, and top hold, -56.2 ps at FF. Both worst paths run through one clock
  net of top tap 2 that spans 297 um of M6 and M7 once routed. The repair at global route works on
  wires about 16% lighter than the routed ones.
- Top slew (392 pins at SS) and one capacitance miss, from the same estimate.
- Top clocks: clock slew 315 ps at TT against 60 ps, port skew 96.7 ps against 55.6 ps, flat skew
  175.9 ps against 100 ps and insertion up to 680.0 ps against 600 ps.
- DRC: 296 markers of M4.W.3, which are the slice grid's M4 via pads at the register files' supply
  bars. They stand alone at the top, where the register files inside the slices have no layout.
- Flat timing and slice budgets: the arrivals into the slices miss by 564.0 ps at SS, because the
  slice's timing view has no transition limit and the top leaves long nets into the slices
  unbuffered. The flat check's own cross-check also disagrees by up to 39.3 ps on one slice pin.
- Hold-buffer share: 10.54% of all levels (the slice's scan chains cross clock branches).
- Slice setup at SS passes by 0.8 ps, which leaves no margin for the flat timing's view of the slice.

The testbench's listed weaknesses are in ``doc/testplan.rst``: five surviving mutants (top 0 and
13, slice 8, 12 and 93) show nothing at the ports for any input the interface allows, and none is
proved equivalent.

What was not run
----------------

- No ``make signoff`` ran from a clean checkout in one session. The build's parts are listed above.
- The sign-off's DRC drew 198 of the top's 989 windows and 36 of the slice's 90. Other windows were
  not checked.
- The plane buffers and the register files have no layout (black boxes taken as their LEF pins) and
  typical timing views only.
- No timed gate-level simulation was run. The gate-level bench runs without cell delays.
