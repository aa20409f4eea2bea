# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Top level: the routed and filled top of release 1.0 (release build r1); picture by `make pictures`](runs/top_final.png)

**Release 1.0 is not signed off.** The slice gives `SIGNOFF PASS wsb_slice` (27 checks). The top
gives `SIGNOFF OPEN wagga_sb`: setup misses by 154.1 ps at SS, hold by 56.2 ps at FF, 392 pins
exceed the slew limit, the clock slew (315 ps) and port skew (96.7 ps) exceed their limits, and the
DRC deck finds 296 markers of one rule (M4.W.3) inside the slices. Of the own checks, flat timing,
the clock tree (skew 175.9 ps, insertion up to 680.0 ps), the hold-buffer share (10.54%) and the
slice budgets fail. Every open item stands in `signoff/pending` with its figure and cause, and
`doc/release.rst` lists what the release contains and what was run.

## Status

Neither level of this RTL is signed off. Since release 1.0 four faults are mended. An
acknowledgement of a channel tag whose request had not yet left on `chN_req` was accepted and
committed the request early: the channel port now marks each acknowledgement with whether its tag is
outstanding on the pins (the slice's input `cmt_outstanding`), and the slice drops and counts every
other one. A park decided in the cycle after a release or a timeout freed a hold-buffer entry was
refused as if the buffer were full: the freed entry is now loaded at once. Each plane steered its
headers in order of arrival, so a header waiting for one slice held back the others: the ingress now
steers out of order from a four-entry steering buffer. Flat timing derates the register files by
10%, as the slice does. The bench run `stray_ack_hold_free` fails on the old RTL and passes on the
new. On evenly hashed traffic (each header's slice random) the block misses the throughput target,
1,900 headers per 1,000 cycles at the lowest of seeds 1 to 8 against 1,980, after three forms of the
ingress; the miss stands in `signoff/pending` (`runs/rtl-repairs.rst`).

**The last layout of the top that finished is release 1.0's (release build r1, 560d7b0), with
release build r2's top (b1f6eaa) after it; both are of RTL from before these mends, so they still
commit a request early on a stray acknowledgement and refuse a park after a free.** No top of the
mended RTL has been routed, so no top or flat figure of it exists yet.

The routed slice's timing views had been written without their wire parasitics (the extraction was
never read into the timer), so every top laid out and signed off before 668413e, r1 and r2
included, saw the slices' outputs 60 to 105 ps early on average; the views now read the
extraction (`runs/rtl-repairs.rst`). The top is now laid out up to its detailed route on the slice's
tree-stage views, while the slice is routed, and timed on the routed slice's views from its ECO stage
on and at sign-off (4b09c56), which shortens the chain by the slice's routing (about two hours on
r8).

Release build r9 lays out this RTL (a clean clone of 40d7a69, on a new machine). Its slice repeats
r4's to r8's exactly: `SIGNOFF OPEN wsb_slice`, with only the static drop open, 0.535% at a hold
payload register file against 0.5%, since the slice grid joins each register file bar with one via
to keep the top clear of M4.W.3 (`signoff/pending`). Its top, on the slice's tree-stage views at 9
threads, read -1.4 ps of setup at SS with hold +4.7 ps at FF after the tree; its global route ended
with 10 edges each over by one track, and after the repair at global route and the route of the
repaired nets it read -91.9 ps at SS (into S3's arrival header) and -14.7 ps of hold at FF. Its
detailed route had 710 violations left after 10 of at most 20 iterations when this was written, so
the top of this RTL is neither routed nor signed off yet. Release build r8's top, from the same inputs at 6 threads, placed differently and
ended its global route with 148 tracks of overflow and -282.3 ps at SS; its build folder went with
the machine before its detailed route. The top's placement depends on the thread count, so a
build repeats only at the same `WSB_THREADS` for each stage (`runs/rtl-repairs.rst`). The
top's rows of the table below and its pending rows still give earlier builds, each named there. The
flow changes since release 1.0 and the builds that tried them are in `runs/closure-eighth.rst`,
`runs/closure-ninth.rst` and `runs/rtl-repairs.rst`: among them a tap of its own for the hub, the
slice views' 320 ps transition limit, a soft blockage over the channel between S2 and S3, S2 and S3 on
the core's south edge, and a hold stage at the top that swaps thresholds on paths short of hold at
FF (`make top-hold`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, evenly hashed (each header's slice random), half writes | at least 1,980 headers per 1,000 cycles | misses: 1,900 at the lowest of seeds 1 to 8 (1,900 to 1,939); with the slices taken in turn (`+slices=in_turn`, not evenly hashed) 1,980 to 1,992 at seeds 1 to 16 | bench `workload`, ffe12c9 (Verilator) |
| Latency of a request in sequence | at most 9 cycles | read 9, write 9 | the sign-off's bench figures, release build r5's slice, 3950ea2 |
| Bench runs | all pass on RTL and both netlists | RTL 15 of 15 bench items (12 runs); slice netlist 24 of 24 gate-level items; the top's netlist not yet run on this RTL (release 1.0: 22 of 22 items at each level) | `make bench` on a5c27fc; release build r5's slice, 3950ea2 |
| Coverage | at least 90% of lines and branches | top 100% and 100% (953 lines, 351 branches); slice 100% and 100% (556 lines, 196 branches, release build r5's sign-off, 3950ea2) | `signoff --only design,bench,coverage,mutants` on a5c27fc |
| Mutants caught | at least 85% | slice 90% (27 of 30; 19 of 20 of the control logic; the survivors in `doc/testplan.rst`), release build r5's sign-off, 3950ea2; top 93.3% (28 of 30); two survivors (the tracker's reset value of its commit tag, and an inverted clock at one hold-tag gate) show nothing at the ports for any input the interface allows, none proved equivalent | as for coverage; `doc/testplan.rst` |
| Setup at SS and FF, 5% OCV | met, per level and flat | slice +8.2 ps at SS, +209.7 ps at FF (release build r5, 3950ea2); top and flat not yet measured on this RTL (release 1.0: top -154.1 ps at SS, flat -564.0 ps at SS) | release build r5; release build r1, 560d7b0 |
| Hold at SS and FF | met | slice +32.8 ps at SS, +12.6 ps at FF (release build r5, 3950ea2); top and flat not yet measured on this RTL (release 1.0: top -56.2 ps at FF) | release build r5; release build r1, 560d7b0 |
| Insertion delay, skew | at most 600 ps, 100 ps | 436.9 to 680.0 ps at SS, skew 175.9 ps (153.5 ps at FF) | `check-clock-tree` on release build r1, 560d7b0 |
| Clock slew at register pins | at most 60 ps at TT | slice 35.7 ps (release build r5); top not yet measured on this RTL (release 1.0: 315.0 ps at 584 of 15,526 pins) | release build r5, 3950ea2; release build r1, 560d7b0 |
| Port skew | at most 55.6 ps | slice 19.7 ps (release build r5); top not yet measured on this RTL (release 1.0: 96.7 ps at SS) | release build r5, 3950ea2; release build r1, 560d7b0 |
| Tap spread at SS | at most 20 ps | 1.7 ps (1.5 ps at FF) | `check-clock-tree` on release build r1, 560d7b0 |
| SLVT share of cells | at most 32% | 8.78% over all levels (top 10.42%, slice 8.00%) | `check-cell-shares` on release build r1, 560d7b0 |
| Hold-buffer share of cell area | at most 10% | 10.54% over all levels (top 5.66%, slice 13.17%) | `check-cell-shares` on release build r1, 560d7b0 |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | slice misses: 0.535% (3.75 mV, release build r5); top not yet measured on this RTL (release 1.0: 1.26%, 8.79 mV) | release build r5, 3950ea2; release build r1, 560d7b0 |
| DRC, LVS, router violations | none | slice: DRC pass (36 of 90 windows drawn), LVS pass, 0 router violations (release build r5); top not yet measured on this RTL (release 1.0: 296 markers of M4.W.3, LVS pass, 0 router violations) | release build r5, 3950ea2; release build r1, 560d7b0 |
| Slice budgets, flat | flat timing agrees with them | every group met but the arrivals (-564.0 ps at SS) | `check-slice-budgets` on release build r1, 560d7b0 |
| Utilization of the L at the start | 53% | 52.9% from synthesized areas; 61.6% on the final layout with the slices counted by their contents (77.5% as blocks) | `doc/floorplan.rst`; `check-outline` on release build r1, 560d7b0 |
| Plain channels between slices | at most 12 um | 12.0 um | `make top-check` on release build r6's placement, 99244e8 |

RTL freeze: the RTL is frozen, and a change to it needs a reason from a report, a review or a failing
test. The L outline at freeze is a bounding box of 429.8 x 224.91 um (die_area_um2 96,666, a goal of
the top's limits) with its north-east quarter (206.24 x 106.11 um) notched out; its core is 73,373
um2, and the synthesized area of all levels with scan plus the SRAMs fills 52.9% of it (derivation in
`doc/floorplan.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), 1,754 s on 15 cores in its last run (a5ef7d9), on a clean clone with an empty HOME, at the lowest priority beside the top's detailed route at 14 threads |
| `make test` | bench, design, mutants and lock through `signoff`, the reference model's self-test, and bench traces replayed through the reference model (`make trace-check`, which fails on a non-zero exit, a log without `BENCH PASS` or a log without trace events, and first runs `make trace-check-faults`, four bad inputs that must fail it) |
| `make flow-ci` | the slice through placement with the floorplan and scan check, and `signoff --early` on both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/flow/` |
| `make slice-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make slice-cts`, `make slice-route`, `make slice-eco`, `make slice-final` | the slice's clock tree, routing, ECO on the routed database (SLVT swaps on setup paths, tie cells for loads near the slew limit), and final database, netlist and GDS; the views (LEF; Liberty at SS, TT and FF, each written in a session with that corner alone) of the slice with its clock tree (`make slice-abstract`), on which the top is laid out up to its detailed route while the slice is routed, and of the routed slice (`make slice-routed-abstract`, part of `make slice-final`), which the top's ECO, hold and final stages, the sign-off and the hand-off read |
| `make top-cts`, `make top-global-route`, `make top-route`, `make top-eco`, `make top-hold`, `make top-final` | the top's H-tree and local trees, global route with its repair (a database of its own, from which detailed routing starts again), detailed routing, ECO as at the slice, the hold stage (threshold swaps on paths short of hold at FF, keeping 20 ps of setup), and final database (from the hold stage), netlist and GDS with the slices merged |
| `make top-repair` | a trial stage outside the chain, kept for the record and run last on release build r1's top (scripts of 8648196): repair of slew, capacitance, setup and hold on the routed top's extraction, with every signal net then routed again from its guides (there it made setup worse, -257.1 against -154.1 ps) |
| `make signoff` | every level from the checkout to GDS (the slice's routing and the top's layout side by side, `make -j2`), `signoff run` on both levels, the project's own checks and `make handoff`; prints its wall time (outside CI; about 6 h 10 min at 6 threads for the slice and 10 for the top, release build r1) |
| `make own-checks` | the own checks on built levels: scan shift through every chain (`check-scan-slice`, `check-scan-top`), four-state reset (`check-four-state`, `check-four-state-netlist`), flat timing (`check-flat-timing`), clock tree (`check-clock-tree`), cell shares (`check-cell-shares`), outline (`check-outline`) and the top's floorplan and scan check on its placement (`top-check`); see `checks/README.rst` and `checks/measures.rst` |
| `make handoff` | the hand-off views of both levels in `build/handoff` from the final databases and sign-off outputs, with a manifest; also the last step of `make signoff` |
| `make check-slice-budgets` | flat slack at every slice pin group against its budget (after `check-flat-timing`) |
| `make top-long-paths` | every top endpoint whose worst path runs through at least 250 um of wire in one cycle, on the placed top, with a summary by pair of units (`WIRE_LIMIT` and `LONG_PATHS_DB` change the limit and the database) |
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
| `doc/release.rst` | release 1.0: contents, the release build, its verdicts and the open items |
| `runs/runs.rst` | the table of runs and their records |
| `runs/closure-eighth.rst` | the eighth pass: the top's long paths, its clock at global route, the channel ports' queue control, and the slice's hold cells |
| `runs/rtl-repairs.rst` | the RTL repairs after release 1.0 (stray acknowledgements, parks after a free, steering out of order), the throughput on evenly hashed traffic, the flat derate, the east slices on the south edge, and release builds r4 to r6 |
| `runs/closure-ninth.rst` | the ninth pass: top tap 2's tree and the hub tap, global route's wire capacitance, the repair at global route, and the three-cut slice grid |
| `runs/closure-seventh.rst` | the seventh pass: the release build's end, global route against the extraction, the long clock nets |
| `runs/closure-sixth.rst` | the sixth pass: DRC causes, tie cells, setup repair at the tree, the repair stage and the release build |
| `runs/closure-fifth.rst` | the fifth pass: the slice abstract's obstructions, the top's global route and detailed route |
| `runs/closure-fourth.rst` | the fourth pass: the slice ECO, the plane buffer's read check and the top's routing stage |
| `runs/closure.rst` | the third pass: misses by class, causes, fixes and what is still open |
