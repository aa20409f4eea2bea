# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Placed top level, trial netlist](runs/trial_top_place.png)

## Status

The design is at the trial netlist: full-size RTL, the testbench, protocol models, constraints by
mode, and placement at both levels. The slice also has its clock tree and a global route. Detailed
routing, GDS, the top's clock tree and sign-off are not done yet, so nothing is signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, evenly hashed, half writes | at least 1,980 headers per 1,000 cycles | 1,981 (1,973 with another seed) | bench `workload`, c79ae50 |
| Latency of a request in sequence | at most 9 cycles | read 9, write 9 | bench `latency`, c79ae50 |
| Bench runs and mutants | all pass | 10 of 10 runs, mutants pass | `make test`, c79ae50 |
| Setup at SS and FF, 5% OCV | met, per slice and flat | slice +105.4 / +271.1 ps, top +0.9 / +275.7 ps at placement, ideal clocks | trial 2, 97ba637 and c79ae50 |
| Hold at SS and FF | met | not repaired before the clock tree | trial 2 |
| Insertion delay, skew | at most 600 ps, 100 ps | slice alone 237 to 320 ps, 83 ps skew at SS; no top tree yet | slice route 1, d2b044b |
| Tap spread at SS | at most 20 ps | no clock tree yet | |
| SLVT share of cells | at most 32% | slice 6.8%, top 10.7% | trial 2 |
| Hold-buffer share of cell area | at most 10% | no hold repair yet | |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | not run | |
| Cells | 24,000 a slice, 15,000 top | 23,282 a slice, 45,587 top (42,619 without buffers) | trial synthesis, 97ba637 |
| Utilization of the L at the start | 53% | 49.7% at the floorplan, 50.5% placed | trial 2, c79ae50 |
| Plain channels between slices | at most 12 um | 12.0 um | `make top-check`, c79ae50 |

Open: the clock trees, routing, GDS and every sign-off check beyond lock, design, bench and mutants.
The top's own logic is three times its estimate, and the outline, sized from the first and larger
top netlist, now starts below 53%; it is derived again at RTL freeze. The workload passes with a
margin of one header per 1,000 cycles at its committed seed and misses by 7 at another. The runs
folder records each of these.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), about 12 minutes on 15 cores |
| `make test` | bench, design, mutants and lock through `signoff`, the reference model's self-test, and bench traces replayed through the reference model |
| `make flow-ci` | the slice through placement with the floorplan and scan check, and `signoff --early` on both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/flow/` |
| `make slice-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing, and final database, GDS and views |
| `make model` | the two Murphi models (outside CI, about two and a half minutes) |
| `make model-faults` | the models with a review fix removed, each of which must fail |

`.ci/run` calls `make ci`. The build folder is `build/`; make it a link to a cache folder if you
like, and a stage is rebuilt whenever the content of its inputs changes.

Tools: the `signoff` command of this machine is the project's sign-off and must be on the path.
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
