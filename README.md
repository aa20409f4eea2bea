# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Routed slice, first full pass](runs/slice_final.png)

## Status

First full pass. The slice `wsb_slice` is routed to GDS with its LEF and its SS, TT and FF timing
views, and `signoff run signoff/wsb_slice.toml` ends SIGNOFF OPEN: every miss stands in
`signoff/pending`. The top `wagga_sb` is built against those views; how far its first pass came
is under "Top level" below. Nothing is signed off yet.

RTL freeze: the RTL is frozen from this pass on, and a change to it needs a reason from a report, a
review or a failing test. The L outline at freeze is a bounding box of 429.8 x 224.91 um
(die_area_um2 96,666) with its north-east quarter (206.24 x 106.11 um) notched out; the L itself
covers 74,782 um2, its core 73,373 um2, and the synthesized area of all levels with scan plus the
SRAMs fills 52.9% of that core (the specification asks 53% at the start; derivation in
`doc/floorplan.rst`). Counted with the routed slices' own cell area from their timing view (5,610
um2 each, with the clock tree and repair), the top's floorplan report of the first pass reads 57.4%.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, evenly hashed, half writes | at least 1,980 headers per 1,000 cycles | 1,981 (1,973 with another seed) | bench `workload`, c79ae50 |
| Latency of a request in sequence | at most 9 cycles | read 9, write 9 | bench `latency`, c79ae50 |
| Bench runs | all pass on RTL and both netlists | 11 of 11 on RTL and the synthesized slice; all fail on the final slice netlist (`scan_out` in operation) | slice sign-off, first pass |
| Coverage (in CI) | at least 90% of lines and branches | 100% and 100%, slice and top | slice sign-off, first pass; `make ci` |
| Mutants caught | at least 85% | top 93.3% (28 of 30), slice 90% (27 of 30; the other 3 change nothing at the ports) | function-level checks of each level, bench of b09a3b2 |
| Setup at SS and FF, 5% OCV | met, per level and flat | slice -52.4 / +173.6 ps (six `arr_hdr` inputs) | slice sign-off, first pass |
| Hold at SS and FF | met | slice +23.8 / +5.2 ps | slice sign-off, first pass |
| Insertion delay, skew | at most 600 ps, 100 ps | slice alone 259.5 ps, 42.1 ps (sign-off's measure at SS) | slice sign-off, first pass |
| Clock slew at register pins | at most 60 ps at TT | slice 42.1 ps | slice sign-off, first pass |
| Tap spread at SS | at most 20 ps | not measured: the top's tree is not routed and the flat clock measure has not run | |
| SLVT share of cells | at most 32% | slice 6.7%, top 11.3%, at placement | first pass |
| Hold-buffer share of cell area | at most 10% | not measured: `check-cell-shares` needs both final databases; the top's hold repair stopped at 13,198 buffers | top first pass |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | slice not judged: the workload fails on the final netlist | slice sign-off, first pass |
| DRC, router violations | none | slice 0, 0 | slice sign-off, first pass |
| Utilization of the L at the start | 53% | 52.9% from synthesized areas; 57.4% with the routed slices' area | `doc/floorplan.rst`; top floorplan, first pass |
| Plain channels between slices | at most 12 um | 12.0 um | `make top-check` |

"Slice sign-off, first pass" is `signoff run signoff/wsb_slice.toml` on the slice routed with the
scripts of commit 7b28bb6 (record in `runs/first-pass-slice.rst`).

Open at the slice: six `arr_hdr` inputs miss setup at SS behind hold cells that the routed clock
tree no longer needs; the stitched scan chains drive `scan_out` in operation, where the interface
gives 0, so every gate-level run of the final netlist fails and power and IR drop have no activity.
A routed-database ECO that removed the hold cells left the
detailed router with over 410,000 violations and was taken out of the flow.

### Top level

The top's first pass was synthesized, floorplanned and placed against the routed slice's views,
and its H-tree and local trees were built and matched to the slices, but its clock tree stage
stopped in hold repair after 13,198 hold buffers (RSZ-0060, at -40.3 ps hold), so the top has no
routed database, GDS or sign-off layout run yet, and the flat timing, scan shift through all
twenty chains, clock tree, cell share and outline measures have not run on it. The record, with the
diagnosis and what comes next, is `runs/first-pass-top.rst`. Figures of this pass:

| Figure | Specification | Measured |
|---|---|---|
| Top cells after scan replacement | | 44,881 synthesized, 49,147 placed |
| Setup, hold at placement, ideal clock | met | setup -2.0 / +250.4 ps, hold +9.5 / -18.5 ps (SS / FF) |
| Top registers' clock arrival at SS, placement parasitics | within 600 ps, 100 ps apart over all flops | 578 to 645 ps, slices' registers centred at 622 ps (82 ps window): insertion over 600 ps |
| SLVT share of top cells at placement | at most 32% | 11.3% |
| Top scan chains | four, with the slices' sixteen on `scan_in[19:0]` | four of 3,872 or 3,873 flops |
| Global route overflow, development copy | none | 75 gcell edges at iteration 10 with the settings now in `flow/wagga_sb/route_setup.tcl` |

The top's function-level checks (design, bench, coverage, mutants) run in CI on every landing.
The own checks that need no layout ran: four-state reset on the RTL and on the synthesized netlists
(PASS, 23 control outputs known after reset), and scan shift through the slice's four chains on its
final netlist (PASS, 5,848 flops). `make signoff` has not run end to end: it would stop at the
top's clock tree stage, so its wall time is not recorded yet.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), 659 s on 15 cores in its last run |
| `make test` | bench, design, mutants and lock through `signoff`, the reference model's self-test, and bench traces replayed through the reference model |
| `make flow-ci` | the slice through placement with the floorplan and scan check, and `signoff --early` on both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/flow/` |
| `make slice-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing, and final database, netlist, GDS and views (LEF; Liberty at SS, TT and FF, each written in a session with that corner alone) |
| `make top-cts`, `make top-route`, `make top-final` | the top's H-tree and local trees, routing, and final database, netlist and GDS with the slices merged |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own checks; prints its wall time (outside CI) |
| `make own-checks` | the own checks on built levels: scan shift through every chain (`check-scan-slice`, `check-scan-top`), four-state reset (`check-four-state`, `check-four-state-netlist`), flat timing (`check-flat-timing`), clock tree (`check-clock-tree`), cell shares (`check-cell-shares`) and outline (`check-outline`); see `checks/README.rst` and `checks/measures.rst` |
| `make pictures` | the layout pictures of both final databases in `runs/` |
| `make model` | the two Murphi models (outside CI, about two and a half minutes) |
| `make model-faults` | the models with a review fix removed, each of which must fail |

`.ci/run` calls `make ci`. The build folder is `build/`; make it a link to a cache folder if you
like, and a stage is rebuilt whenever the content of its inputs changes.

Tools: the `signoff` command of this machine is the project's sign-off and must be on the path; only
its verdict SIGNOFF PASS is signed off, and its configuration is `signoff/NAME.toml` with the
specification's limits in `signoff/NAME.limits.toml` and the open items in `signoff/pending`.
The flow uses OpenROAD and OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Python 3, and `rumur` (Debian package) for the protocol models.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | structure, latency, memories, clocks and resets |
| `doc/interface.rst` | ports, fields, outcomes where requests meet, credits, registers and reset |
| `doc/slice.rst` | the slice pipeline and its tables |
| `doc/top.rst` | the top's units |
| `doc/floorplan.rst` | sizes, outlines, macro and pin placement, clocking, power and slice budgets |
| `doc/models.rst` | the protocol models, what they found and what they leave out |
| `doc/testplan.rst` | the testbench runs |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/runs.rst` | the table of runs and their records |
