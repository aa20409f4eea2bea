# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Routed slice, second build](runs/slice_final.png)

## Status

First full pass, second build. The slice `wsb_slice` is routed to GDS with its LEF and its SS, TT
and FF timing views, and `signoff run signoff/wsb_slice.toml` ends SIGNOFF OPEN with one miss, the
static IR drop, on `signoff/pending`. The top `wagga_sb` is built against those views through its
clock tree and global route; its detailed route did not finish, so it has no GDS or sign-off layout
run yet (see "Top level"). Nothing is signed off yet.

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
| Bench runs | all pass on RTL and both netlists | slice: every gate-level item passes on the synthesized and final netlists (22 of 22) | slice sign-off, second build |
| Coverage (in CI) | at least 90% of lines and branches | 100% and 100%, slice and top | slice sign-off, second build; `make ci` |
| Mutants caught | at least 85% | top 93.3% (28 of 30), slice 90% (27 of 30; the other 3 change nothing at the ports) | function-level checks of each level, bench of b09a3b2 |
| Setup at SS and FF, 5% OCV | met, per level and flat | slice +7.2 / +186.7 ps; top -436.8 / +23.9 ps at global route | slice sign-off, second build; top second build |
| Hold at SS and FF | met | slice +21.1 / +6.2 ps; top -18.3 / -21.1 ps at global route | as above |
| Insertion delay, skew | at most 600 ps, 100 ps | slice alone 260.0 ps, 52.5 ps (sign-off's measure at SS); top registers 448 to 621 ps at SS on placement parasitics, slices' registers centred at 489 ps | slice sign-off; top clock tree, second build |
| Clock slew at register pins | at most 60 ps at TT | slice 44.4 ps | slice sign-off, second build |
| Tap spread at SS | at most 20 ps | not measured: the top's tree is not routed and the flat clock measure has not run | |
| SLVT share of cells | at most 32% | 7.50% over all levels (slice final 6.21%, top after its tree 10.03%) | `check-cell-shares` on the second build |
| Hold-buffer share of cell area | at most 10% | 8.04% over all levels, read with the top's tree-stage database in place of its final one (slice 8.86%, top 6.57%); not judged on a final top | `check-cell-shares` on the second build |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | slice 0.675% (VSS), 0.646% (VDD): open | slice sign-off, second build |
| DRC, router violations | none | slice 0, 0; top not routed | slice sign-off, second build |
| Utilization of the L at the start | 53% | 52.9% from synthesized areas; 57.4% with the routed slices' area | `doc/floorplan.rst`; top floorplan, first pass |
| Plain channels between slices | at most 12 um | 12.0 um | `make top-check` |

"Slice sign-off, second build" is `signoff run signoff/wsb_slice.toml --record` on the slice built
with the scripts of commit b57682c and the bench of commit b09a3b2 (record in
`runs/first-pass-slice.rst`, check lines in `runs/excerpts/slice-signoff.txt`).

Open at the slice: the static drop peaks at the supply pins of the hold buffer's register files on
the slice's east edge, 4.7 mV (0.675%) against 0.5%. Wider or denser M5 straps over the register
files would change the slice's grid, and so the top's floorplan.

### Top level

The top was placed again against the slice's second build. Its clock tree stage now puts the
matching delay where clock paths are shared and walks each scan chain again by clock branch, and
hold repair converged with 6,688 buffers (the first build stopped at 13,198). Global route
converged with 20% reserve on M2 to M5, but detailed routing left 50,251 violations after its first
iteration (33 minutes, 27 GB, mostly on M2) and was stopped in its second, so the top has no routed
database, GDS or sign-off layout run yet, and the flat timing, scan shift through all twenty chains,
clock tree, cell share and outline measures have not run on it. The record, with the diagnosis and
what comes next, is `runs/first-pass-top.rst`. Since then the tree stage feeds the latest clock
gates from a gate tap in each region, which on a development run brought every flop within about
95 ps and under 548 ps at SS on placement parasitics. Global route on that tree converged too, but
setup at SS fell to -431.1 ps once repaired, as before: the router puts the clock nets and the
H-tree on M1 to M6, so the tree matched on the M5 estimate does not hold, and keeping the clock on
the upper layers comes first.
Figures of the second build:

| Figure | Specification | Measured |
|---|---|---|
| Top cells | | 44,881 synthesized, 49,258 placed, 63,227 at global route |
| Setup, hold at placement, ideal clock | met | setup -42.9 / +175.8 ps, hold +9.5 / -18.3 ps (SS / FF) |
| Top registers' clock arrival at SS, placement parasitics | within 600 ps, 100 ps apart over all flops | 448 to 621 ps, slices' registers centred at 489 ps: insertion over 600 ps. With the gate taps of commit 21b4c5e (development run, not routed): 453 to 548 ps, slices centred at 502 ps, 5,635 hold buffers |
| Setup, hold after the tree and hold repair | met | setup -98.3 / +180.9 ps, hold +9.5 / +7.6 ps |
| Setup, hold at global route, hold repaired | met | setup -436.8 / +23.9 ps, hold -18.3 / -21.1 ps |
| SLVT share of top cells at placement | at most 32% | 11.4% |
| Top scan chains | four, with the slices' sixteen on `scan_in[19:0]` | four of 3,872 or 3,873 flops, ordered by clock branch |
| Global route overflow | none | 0 after 17 iterations |
| Detailed route violations | none | 50,251 after the first iteration; not finished |

The top's function-level checks (design, bench, coverage, mutants) run in CI on every landing.
The own checks that need no top layout ran: four-state reset on the RTL and on the synthesized
netlists (PASS, 23 control outputs known after reset, first pass), scan shift through the slice's
four chains on its final netlist (PASS, 5,848 flops, second build), and the flat timing session on a
development netlist, which reads every slice pin's slack in 5 s (`checks/measures.rst`). `make
signoff` has not run end to end, since the top's detailed route has not been run to its end, so
its wall time is not recorded.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), 818 s on 15 cores in its last run |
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
