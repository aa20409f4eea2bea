# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Top level: the routed and filled top of run s9, fifth pass (not signed off); picture by `make pictures`](runs/top_final.png)

**Not signed off.** Neither level has a SIGNOFF PASS from one `make signoff` that ran to its end.
The release build, a clean clone with an empty build folder, has built the slice (`make
slice-final`, run r1 at 97ae3fc, 6 threads, 1 h 44 min), and its sign-off run gives `SIGNOFF PASS
wsb_slice` with 27 checks passed, setup at SS passing by 0.8 ps. The same build's `make signoff`
(8648196, 10 threads) was building the top when this pass ended: its detailed route converged to 0
violations in 1 h 27 min, and its repair stage was routing again. The top's figures below therefore
still come from the fifth pass's run s9 (a working build): open on setup (-133.9 ps at SS), hold (-36.0 to
-51.8 ps), slew and capacitance (797 and 6 pins), clocks and DRC. The own checks fail on flat
timing, the clock tree and the hold-buffer share. Every open item stands in `signoff/pending` with
its figure, and `runs/closure-sixth.rst` gives this pass's runs and causes.

## Status

Sixth pass. The three DRC rules that run s9's sign-off found have their causes mended: every M7 strap
was wider than the deck's 0.64 um limit (M7.W.2), so each 1.088 um pair is now two pairs of 0.544 um;
the slice's clock pin, 0.048 um wide and reaching 0.144 um out of the slice (M5.W.3), is now 0.072 um
wide and inside the outline; the M4 wires inside S2 came from the clipped abstract, whose
obstructions now cover the whole outline. Placement gives every constant input its own tie cell, so
the slice's ECO stage no longer routes every net again (the slice now builds in 1 h 44 min at
6 threads, against about 5 h). The top's tree stage and its repair at global route now repair setup
as well as hold (at the tree: -170.8 to +5.9 ps on a 4-thread placement, trial x3), and a new stage
(`make top-repair`) repairs slew, capacitance, setup and hold on the routed top's extraction and
routes the top again. On run s9's database that repair reached +0.8 ps setup and +18.3 / +5.0 ps
hold before routing; a detailed route that kept the other nets' wires read 22,892 violations after
its first iteration, about half of what a route of every net reads, so the stage now routes every
signal net again from its guides, as the routing stage does. Its routed result is not yet known. None of these changes has
been through a sign-off run of the top yet.

The top's open items have these causes, from run s9 and this pass's trials: the placer's buffering
of long crossings, which the routed wires outgrow (on the release build's top, global route read
-416.6 ps before repair, on a plane buffer's busy flag to channel port 2's data register through a
BUFx3 on 22 fanouts); the band above S2 and S3, the fullest strip of the top, where the issue queues
of channel ports 2 and 3 sit and their slot clocks span up to 200 um; and local trees whose registers
differ by up to 85 ps where they share a loop.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, evenly hashed, half writes | at least 1,980 headers per 1,000 cycles | 1,983 to 1,987 at seeds 1 to 5 (1,976 at the lowest of seeds 1 to 16) | bench `workload`, 0353d53 |
| Latency of a request in sequence | at most 9 cycles | read 9, write 9 | bench `latency` in `signoff run --only lock,design,bench`, 3d4b2b4 |
| Bench runs | all pass on RTL and both netlists | RTL: 14 of 14 bench items at d6b1606; slice netlists: 22 of 22 gate-level items (fourth-pass slice ECO); top final netlist: the gate-level items pass, the reset test among them | `signoff run`, d6b1606 and the slice ECO build; top sign-off of run s9, 2233c5a |
| Coverage (in CI) | at least 90% of lines and branches | 100% and 100%, slice and top | `make ci`, 162bda5 |
| Mutants caught | at least 85% | top 93.3% (28 of 30; control 20 of 20), slice 93.3% (28 of 30; control 19 of 20). Five survivors (top 0 and 13, slice 8, 12 and 93) show nothing at the ports for any input the interface allows, as the test plan explains; none is proved equivalent | `signoff run --only ...,mutants`, 537a513 |
| Setup at SS and FF, 5% OCV | met, per level and flat | slice +0.8 ps at SS, +198.9 ps at FF; top -133.9 ps at SS (169 endpoints), met at TT and FF; flat -431.9 ps at SS (arrivals from the ingress to S3), +12.7 ps at FF (fourth-pass slice) | slice sign-off of release build r1, 97ae3fc; top sign-off and `check-flat-timing` of run s9, 2233c5a |
| Hold at SS and FF | met | slice +30.0 ps at SS, +13.1 ps at FF; top -36.0 ps at SS, -51.8 ps at FF; flat the same | as above |
| Insertion delay, skew | at most 600 ps, 100 ps | 420.5 to 695.9 ps at SS, skew 213.0 ps (173.1 ps at FF); the latest register is in channel port 3's issue queue | `check-clock-tree` on run s9, 2233c5a |
| Clock slew at register pins | at most 60 ps at TT | slice 29.6 ps (port skew 20.1 ps); top 438.9 ps (703 of 15,526 pins, in the band above S2); port skew 99.7 ps at SS against 55.6 ps | slice sign-off of release build r1, 97ae3fc; top sign-off of run s9, 2233c5a |
| Tap spread at SS | at most 20 ps | 21.1 ps (16.7 ps at FF) | `check-clock-tree` on run s9, 2233c5a |
| SLVT share of cells | at most 32% | 8.67% over all levels (top 9.92% after the ECO's 452 swaps, slice 8.06%) | `check-cell-shares` on run s9, 2233c5a |
| Hold-buffer share of cell area | at most 10% | 10.60% over all levels (top 6.55%, slice 12.82%) | `check-cell-shares` on run s9, 2233c5a |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | slice 0.24% (1.68 mV); top 1.08% (VDD, 7.55 mV) and 1.22% (VSS, 8.55 mV) | slice sign-off of release build r1, 97ae3fc; top sign-off of run s9, 2233c5a |
| DRC, router violations | none | slice 0 router violations, DRC pass (36 of 90 windows drawn); top 0 router violations after 17 iterations, routing check passed; DRC: see `signoff/pending` | slice sign-off of release build r1, 97ae3fc; top run s9 and its sign-off, 2233c5a |
| Utilization of the L at the start | 53% | 52.9% from synthesized areas; the placed top reads 59.6% with the routed slice's views (75.8% with the slices counted as blocks), over the floorplan check's own limit of 58% | `doc/floorplan.rst`; `make top-check` on run s9's placement, 2233c5a |
| Plain channels between slices | at most 12 um | 12.0 um | `make top-check` on run s9's placement, 2233c5a |

"Second pass" is the run of `make signoff` from a clean checkout of commit 12d4964 with 14 threads
(`runs/second-pass.rst`). The fourth pass's runs are recorded in `runs/closure-fourth.rst`, the third
pass's in `runs/closure.rst`, and the first pass's in
`runs/first-pass-slice.rst` and `runs/first-pass-top.rst`.

RTL freeze: the RTL is frozen, and a change to it needs a reason from a report, a review or a failing
test. The L outline at freeze is a bounding box of 429.8 x 224.91 um (die_area_um2 96,666, a goal of
the top's limits) with its north-east quarter (206.24 x 106.11 um) notched out; its core is 73,373
um2, and the synthesized area of all levels with scan plus the SRAMs fills 52.9% of it (derivation in
`doc/floorplan.rst`).

Own checks on run s9 (the fifth pass's routed top, with the fourth pass's slice): scan shift through
all 20 chains (38,918 flops) and through the slice's 4 chains, four-state reset on the RTL and the
netlists, and the outline pass; flat timing (setup -431.9 ps at SS, hold -51.8 ps at FF, and its own
cross-check off by 16.4 ps), the clock tree, the hold-buffer share (10.60%) and the slice budgets
fail. The floorplan check of the top's placement fails on utilization (59.6% against 58% on run s9's
placement). `make top-rails` fails on the second pass's database (two rows, as it should) and passes
on the third pass's floorplan.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), 681 s on 15 cores in its last run (74ba05e), beside other work |
| `make test` | bench, design, mutants and lock through `signoff`, the reference model's self-test, and bench traces replayed through the reference model |
| `make flow-ci` | the slice through placement with the floorplan and scan check, and `signoff --early` on both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/flow/` |
| `make slice-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make slice-cts`, `make slice-route`, `make slice-eco`, `make slice-final` | the slice's clock tree, routing, ECO on the routed database (SLVT swaps on setup paths, tie cells for loads near the slew limit), and final database, netlist, GDS and views (LEF; Liberty at SS, TT and FF, each written in a session with that corner alone) |
| `make top-cts`, `make top-route`, `make top-eco`, `make top-repair`, `make top-final` | the top's H-tree and local trees, routing, ECO as at the slice, repair of slew, capacitance, setup and hold on the routed top's extraction with every signal net then routed again from its guides, and final database, netlist and GDS with the slices merged |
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
| `runs/closure-sixth.rst` | the sixth pass: DRC causes, tie cells, setup repair at the tree, the repair stage and the release build |
| `runs/closure-fifth.rst` | the fifth pass: the slice abstract's obstructions, the top's global route and detailed route |
| `runs/closure-fourth.rst` | the fourth pass: the slice ECO, the plane buffer's read check and the top's routing stage |
| `runs/closure.rst` | the third pass: misses by class, causes, fixes and what is still open |
