# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Top level, third pass: placement of the redesigned floorplan (the top is not routed in this pass)](runs/top_place_third.png)

**Not signed off.** Neither level has a SIGNOFF PASS. At the top, routing, DRC, LVS, timing, clock
slew and skew, static drop and the gate-level reset test are open from the second pass's sign-off run,
and the third pass has no sign-off run of the top. At the slice, setup at SS misses by 5.3 ps on three
endpoints and one pin is 6.4 ps over the slew limit; its static drop (0.24%), gate-level runs and DRC
pass. Every open item stands in `signoff/pending` with its figure, and `runs/closure.rst` gives each
class's cause and what was done.

## Status

Third pass. The RTL changed in three places, each with its reason: the slice's credit and tag returns
are a cycle shorter, so the workload meets 1,980 headers per 1,000 cycles at seeds 1 to 5; a plane
buffer frees a row through a register, which ends the worst setup path of a placement trial there;
and the bench drives its scan inputs next to `rst_n`, which was the cause of the final netlist's reset
failure. The minimum reset length is now 6 cycles (interface document, Reset), derived from the reset
path. The slice's pins stand four tracks apart, its M5 straps every 2.7 um, and its clock tree holds
its flops within 33.2 ps (294.0 to 327.2 ps behind the slice pin at SS, against 252.9 to 302.5 ps
before). The top's regions were redesigned from placement and global-route trials: the plane buffers
stand on the south edge 40 um from the west edge, the plane link pins below the notch line, and the
power grid crosses each slice at the middle of its supply pins with 1 um macro halos. The own drop
probe reads 1.45% (VDD) and 1.35% (VSS) at the top on a placed trial, against 4.16% and 15.2% in the
second pass's sign-off run.

No `make signoff` from a clean checkout ran in this pass. The slice was built twice in a working
build folder; `signoff run` on its second build ends SIGNOFF FAIL (its pending rows and recorded
figures were out of date) and, re-run with `--record` after the rows were brought up to date, SIGNOFF
OPEN with 25 checks passed and slack and electrical open. The top was built against the slice's
tree-stage views in a development folder.
The figures below name their run. The loop from a channel port's queue head through a plane buffer's
read grant remains the top's worst path (about -135 ps at global route), and the router's global
congestion over S2 did not fall to zero after the tree.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, evenly hashed, half writes | at least 1,980 headers per 1,000 cycles | 1,983 to 1,987 at seeds 1 to 5 (1,976 at the lowest of seeds 1 to 16) | bench `workload`, 0353d53 |
| Latency of a request in sequence | at most 9 cycles | read 9, write 9 | bench `latency` in `signoff run --only lock,design,bench`, 3d4b2b4 |
| Bench runs | all pass on RTL and both netlists | RTL: 14 of 14 bench items; slice netlists: 22 of 22 gate-level items (second third-pass build); top final netlist: the reset test passes from all four starts on the second pass's netlist with the fixed bench, and the top has no new final netlist | `signoff run`, 3d4b2b4 and slice third-pass build; `checks/reset_gatesim/run.sh`, 97b3ae6 |
| Coverage (in CI) | at least 90% of lines and branches | 100% and 100%, slice and top | `make ci`, 162bda5 |
| Mutants caught | at least 85% | top 93.3% (28 of 30), slice 93.3% (28 of 30); 2 survivors at each level without a new test yet | `signoff run --only ...,mutants`, 2d1eacf |
| Setup at SS and FF, 5% OCV | met, per level and flat | slice -5.3 ps at SS (3 of 12,096 endpoints), FF met; top -135.8 ps at SS at global route (third-pass netlist on the new floorplan, against the slice's tree-stage views), not extracted; flat not run | slice sign-off and top routing stage, third pass |
| Hold at SS and FF | met | slice met at SS and FF; top not repaired at the end of this pass | as above |
| Insertion delay, skew | at most 600 ps, 100 ps | not measured on a third-pass top; second pass 383.3 to 607.8 ps, skew 163.8 ps. Slice flops 294.0 to 327.2 ps behind the slice pin (was 252.9 to 302.5) | `check-clock-tree`, second pass; own STA on the slice's final database, third pass |
| Clock slew at register pins | at most 60 ps at TT | slice met; top 166.7 ps in the second pass, not measured since | sign-off, second pass |
| Tap spread at SS | at most 20 ps | 5.4 ps in the second pass | `check-clock-tree`, second pass |
| SLVT share of cells | at most 32% | 7.52% in the second pass | `check-cell-shares`, second pass |
| Hold-buffer share of cell area | at most 10% | 7.51% in the second pass | `check-cell-shares`, second pass |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | slice 0.23% (VDD) and 0.24% (VSS); top 1.45% (VDD) and 1.35% (VSS) in the own probe on a placed trial, not a sign-off figure | slice sign-off, third pass; own probe, 3432ff4 |
| DRC, router violations | none | slice 0 router violations, DRC pass; top not detail-routed in this pass (second pass 56,378 after one iteration) | slice routing stage and sign-off, third pass |
| Utilization of the L at the start | 53% | 52.9% from synthesized areas; the placed top reads 58.5% with the slices' tree-stage views, over the floorplan check's own limit of 58% | `doc/floorplan.rst`; `check_floorplan.tcl` on the third-pass top placement |
| Plain channels between slices | at most 12 um | 12.0 um | `check_floorplan.tcl` on the third-pass top placement |

"Second pass" is the run of `make signoff` from a clean checkout of commit 12d4964 with 14 threads
(`runs/second-pass.rst`). The third pass's runs are recorded in `runs/closure.rst`; the first pass's in
`runs/first-pass-slice.rst` and `runs/first-pass-top.rst`.

RTL freeze: the RTL is frozen, and a change to it needs a reason from a report, a review or a failing
test. The L outline at freeze is a bounding box of 429.8 x 224.91 um (die_area_um2 96,666, a goal of
the top's limits) with its north-east quarter (206.24 x 106.11 um) notched out; its core is 73,373
um2, and the synthesized area of all levels with scan plus the SRAMs fills 52.9% of it (derivation in
`doc/floorplan.rst`).

Own checks in this pass: the reset reproduction on the second pass's netlist passes; `make top-rails`
fails on the second pass's database (two rows, as it should) and passes on the third pass's
floorplan; the floorplan check of the top's placement fails on utilization (58.5% against 58%). The
own checks of `make own-checks` were not run in this pass, since no top was finished.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), 776 s on 15 cores in its last run, beside other work |
| `make test` | bench, design, mutants and lock through `signoff`, the reference model's self-test, and bench traces replayed through the reference model |
| `make flow-ci` | the slice through placement with the floorplan and scan check, and `signoff --early` on both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/flow/` |
| `make slice-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing, and final database, netlist, GDS and views (LEF; Liberty at SS, TT and FF, each written in a session with that corner alone) |
| `make top-cts`, `make top-route`, `make top-final` | the top's H-tree and local trees, routing, and final database, netlist and GDS with the slices merged |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own checks; prints its wall time (outside CI; 9,069 s with `WSB_THREADS=14`) |
| `make own-checks` | the own checks on built levels: scan shift through every chain (`check-scan-slice`, `check-scan-top`), four-state reset (`check-four-state`, `check-four-state-netlist`), flat timing (`check-flat-timing`), clock tree (`check-clock-tree`), cell shares (`check-cell-shares`) and outline (`check-outline`); see `checks/README.rst` and `checks/measures.rst` |
| `make handoff` | the hand-off views of both levels in `build/handoff` from the final databases and sign-off outputs, with a manifest; also the last step of `make signoff` |
| `make check-slice-budgets` | flat slack at every slice pin group against its budget (after `check-flat-timing`) |
| `make top-rails` | every top row segment's distance from a via stack to an M5 strap of each net (`RAILS_DB` names the database) |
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
| `doc/integration.rst` | integration notes: outline, pins, layers, power hook-up, clock, I/O timing, reset, scan and open items |
| `runs/runs.rst` | the table of runs and their records |
| `runs/closure.rst` | the third pass: misses by class, causes, fixes and what is still open |
