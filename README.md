# Wagga-SB

Wagga-SB is the memory-side ordering scoreboard of a scale-up fabric endpoint. Requests reach it over
four fabric planes, so two requests of one source to one line can arrive out of order. The block
issues them to four memory channels in per-source, per-address order, one at a time for each flow,
and answers each request on the plane that it came in on. It is built in ASAP7 at 900 MHz as the
top level `wagga_sb`, which holds four hardened copies of the scoreboard slice `wsb_slice`, four
plane buffers (`fakeram7_256x256`) and the top's own logic. Each slice has its flow table in two
`fakeregfile_128x64` and its hold buffer in two `fakeregfile_64x64`, so the block has 20 SRAMs.

![Routed slice, third build](runs/slice_final.png)

## Status

Second pass. `make signoff` ran end to end from a clean checkout of commit 12d4964 in 9,069 s
(2 h 31 min, 14 threads): both levels to GDS, `signoff run` on each, and the own checks. The slice
`wsb_slice` ends SIGNOFF OPEN with two misses, static drop on VSS by 0.0017% (0.50171% against
0.5%) and hold by 0.43 ps at FF on one scan path. The top `wagga_sb` is routed to GDS with the four
slices merged and its H-tree on M6 and M7, but its detailed route ends after its first iteration
(56,378 router violations), so routing, DRC, LVS shorts, timing, slew and clocks stay open on
`signoff/pending`; with the denser top grid its static drop fell from 19.4% to 4.2% on VDD and
from 20.0% to 15.2% on VSS. In that run the top's verdict was SIGNOFF FAIL: the final netlist failed one gate-level reset
test, and its figures differed from the recorded ones. The reset failure comes from a race between the
bench and the netlist in the simulation without delays. The bench lowers `scan_en` one edge after
`rst_n`, so the synchronizer's first flop shifts in its scan input and one reset cycle is lost
(`runs/reset-gatesim.rst`). The same record raised the minimum reset length from 4 to 6 cycles
(interface document, Reset), because 4 cycles were no longer than the reset's path of four flops. With the reset test
listed, a `--record` re-run on the same build ends SIGNOFF OPEN (see "Top level"). Nothing is
signed off yet.

RTL freeze: the RTL is frozen from this pass on, and a change to it needs a reason from a report, a
review or a failing test. The L outline at freeze is a bounding box of 429.8 x 224.91 um
(die_area_um2 96,666) with its north-east quarter (206.24 x 106.11 um) notched out; the L itself
covers 74,782 um2, its core 73,373 um2, and the synthesized area of all levels with scan plus the
SRAMs fills 52.9% of that core (the specification asks 53% at the start; derivation in
`doc/floorplan.rst`). Counted with the routed slices' own cell area from their timing view (5,610
um2 each, with the clock tree and repair), the top's floorplan report of the first pass reads 57.4%.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, evenly hashed, half writes | at least 1,980 headers per 1,000 cycles | 1,983 to 1,987 at seeds 1 to 5 (1,976 at the lowest of seeds 1 to 16) | bench `workload`, 0353d53 |
| Latency of a request in sequence | at most 9 cycles | read 9, write 9 | bench `latency`, c79ae50 |
| Bench runs | all pass on RTL and both netlists | slice: 22 of 22 gate-level items; top: 21 of 22, the final netlist fails the reset test from three start states (open); with the 6-cycle minimum the RTL passes from all five starts and the final netlist still fails from three | sign-off, second pass; `checks/reset_gatesim/run.sh` on the second pass's netlist |
| Coverage (in CI) | at least 90% of lines and branches | 100% and 100%, slice and top | slice sign-off, second build; `make ci` |
| Mutants caught | at least 85% | top 93.3% (28 of 30), slice 90% (27 of 30; the other 3 change nothing at the ports) | function-level checks of each level, bench of b09a3b2 |
| Setup at SS and FF, 5% OCV | met, per level and flat | slice +0.4 ps at SS; top -575.5 / -62.1 ps (route of one detailed iteration); flat -575.5 / -62.1 ps | sign-off and `check-flat-timing`, second pass |
| Hold at SS and FF | met | slice -0.43 ps at FF (one scan path); top -39.7 / -44.5 ps; flat -65.7 / -60.8 ps | as above |
| Insertion delay, skew | at most 600 ps, 100 ps | flat over all 38,882 flops at SS 383.3 to 607.8 ps, skew 163.8 ps: open | `check-clock-tree`, second pass |
| Clock slew at register pins | at most 60 ps at TT | slice met; top 166.7 ps (51 of 15,490 pins over) | sign-off, second pass |
| Tap spread at SS | at most 20 ps | 5.4 ps (slice taps at 226.2 to 231.5 ps) | `check-clock-tree`, second pass |
| SLVT share of cells | at most 32% | 7.52% over all levels | `check-cell-shares` on the final databases, second pass |
| Hold-buffer share of cell area | at most 10% | 7.51% over all levels | `check-cell-shares` on the final databases, second pass |
| Static IR drop | at most 2% (0.5% slice, 1.5% top) | slice 0.50171% (VSS), 0.44% (VDD); top 15.2% (VSS), 4.16% (VDD): open | sign-off, second pass |
| DRC, router violations | none | slice 0, 0; top 7,796 DRC markers, 56,378 router violations (route after its first iteration) | sign-off and routing stage, second pass |
| Utilization of the L at the start | 53% | 52.9% from synthesized areas; 57.4% with the routed slices' area | `doc/floorplan.rst`; top floorplan, first pass |
| Plain channels between slices | at most 12 um | 12.0 um | `make top-check` |

"Second pass" is the run of `make signoff` from a clean checkout of commit 12d4964 with 14 threads
(record in `runs/second-pass.rst`, check lines in `runs/excerpts/top-signoff-second-pass.txt`);
the first pass's records are `runs/first-pass-slice.rst` and `runs/first-pass-top.rst`.

Open at the slice (third build, 0.216 um M5 straps at an offset of 2.7 um): the static drop on VSS
is 3.51 mV against 3.5 mV, on the M1 and M2 rails around a register file clock buffer at the north
edge, and one scan path misses hold by 0.43 ps at FF. The second build's 0.12 um straps read 0.65%
and 0.67%; straps every 2.7 um overflowed the slice's global route after repair in one build.

### Top level

The top was placed against the slice's second build, and its clock tree stage feeds the latest
clock gates from a gate tap in each region (commit 21b4c5e): all top flops within 453 to 548 ps at
SS on placement parasitics, 5,635 hold buffers. The routing stage (commits 2642b8e to 94d5f0b) runs
global route with resistance-aware layers, which took the worst setup path at global route from
-543 ps to -109 ps, and holds the H-tree to M6 and M7 by guides of its own. Detailed routing on the
top takes 29 to 42 minutes an iteration with 14 threads and still had about 5,700 violations in its fifth,
so the first pass ends it after the first iteration and carries that route to fill, GDS and
sign-off. The records, with the diagnosis and what comes next, are `runs/first-pass-top.rst` and
`runs/excerpts/top-signoff.txt`.

The second pass (commits c65a78a to 12d4964) changes the grids: the slice's M5 straps are 0.216 um
wide at an offset of 2.7 um, so that two of each rail cross every register file, and the top has
M6 straps every 10.8 um, 1.088 um M7 straps every 21.6 um and M8 and M9 every 5.4 um, with each
bump pad feeding the three M9 straps of its net under it (`doc/floorplan.rst`, Power). The tree
stage now names the plane buffers' clock buffers plainly, and leaves out of its balancing any
register that no clock reaches (the first clean-checkout run of `make signoff` stopped on one).

![Top level, second pass (placement; the route is unfinished)](runs/top_final.png)

Figures of the second pass at the top (`make signoff` from a clean checkout, 14 threads):

| Figure | Specification | Measured |
|---|---|---|
| Setup, hold at global route | met | setup -57.9 / +216.0 ps, hold -35.6 / -46.5 ps; after that stage's repair (292 buffers, 173 hold buffers) -333.4 / +158.2 ps |
| Setup, hold, sign-off (extracted, one detailed route iteration) | met | setup -575.5 ps at SS, -232.6 at TT, -62.1 at FF; hold -39.7 / -42.4 / -44.5 ps (SS / TT / FF) |
| Global route overflow | none | 0 after 15 iterations |
| Detailed route violations | none | 56,378 after the first iteration |
| Static IR drop | at most 1.5% at the top | 4.16% (VDD, at `u_slice1`), 15.2% (VSS, one cell at the band's east edge) |
| Clock tree (`check-clock-tree`, SS) | at most 600 ps, 100 ps skew, 20 ps tap spread | 383.3 to 607.8 ps, skew 163.8 ps, tap spread 5.4 ps |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL in `make signoff`: gatesim (reset test on the final netlist) and record (figures moved from the first pass's); SIGNOFF OPEN, 20 passed, in the `--record` re-run with the reset test listed |

Figures of the first pass at the top:

| Figure | Specification | Measured |
|---|---|---|
| Top cells | | 44,881 synthesized, 49,258 placed, 60,338 at the end (without fill and taps) |
| Setup, hold after the tree and hold repair (placement parasitics) | met | setup -99.3 / +180.9 ps, hold -8.2 / -6.1 ps after legalization |
| Setup, hold at global route | met | setup -108.9 / +194.3 ps; once hold-repaired (1,022 buffers) -186.7 / +209.3 ps, hold +3.1 / -9.7 ps |
| Setup, hold, sign-off (extracted, one detailed route iteration) | met | setup -319 ps at SS, -4.8 ps at TT; hold -8.7 ps at TT, -24.2 ps at FF |
| H-tree layers | M6 and M7 | the four H-tree nets on M6 and M7 but for up to 9.7 um each in their pin stacks |
| Top scan chains | four, with the slices' sixteen on `scan_in[19:0]` | four of 3,872 or 3,873 flops, ordered by clock branch; `check-scan-top` traces all twenty chains (38,882 scan flops) |
| Global route overflow | none | 0 after 17 iterations |
| Detailed route violations | none | 52,283 after the first iteration (the route stops there in this pass) |
| Static IR drop | at most 1.5% at the top | 19.4% (VDD), 20.0% (VSS) |

The top's function-level checks (design, bench, coverage, mutants) run in CI on every landing.
Own checks on the first pass: scan shift through all twenty chains on the final netlists
(`check-scan-top`, PASS, 38,882 flops flushed), the slice's four chains (PASS, 5,848 flops, second
build), cell shares on the final databases (`check-cell-shares`, PASS: SLVT 7.49% of cells, hold
buffers 8.01% of cell area), the outline (`check-outline`, PASS: 60.1% of the L's core with the
slices counted by their contents, 77.4% as blocks), and four-state reset on the RTL and on the
synthesized netlists (PASS, 23 control outputs known after reset). The flat measures read the sign-off run's netlists and
parasitics: the clock tree (`check-clock-tree`, FAIL: skew 120.5 ps over all flops at SS, the gate
taps' trees up to 77 ps later than the slices'; tap spread 15.5 ps) and flat timing
(`check-flat-timing`, FAIL: setup -456.7 ps at SS, hold -25.7 ps at FF, and its cross-check
disagrees by 18 to 34 ps at one slice pin whose net feeds all four slices); details in
`runs/first-pass-top.rst`.

Own checks in the second pass's `make signoff`: scan shift through all twenty chains and the
slice's four (PASS), four-state reset on the RTL and the synthesized netlists (PASS), cell shares
(PASS: SLVT 7.52%, hold buffers 7.51%), outline (PASS: 59.8% by contents, 77.2% as blocks), clock
tree (FAIL, above) and flat timing (FAIL: setup -575.5 ps at SS, hold -65.7 ps at SS and -60.8 ps
at FF). `make signoff` took 9,069 s from a clean checkout of commit 12d4964 with 14 threads; an
earlier run of commit 3c97c82 with 8 threads stopped after 73 minutes in the top's tree stage.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that runs on a landing (below), 625 s on 15 cores in its last run |
| `make test` | bench, design, mutants and lock through `signoff`, the reference model's self-test, and bench traces replayed through the reference model |
| `make flow-ci` | the slice through placement with the floorplan and scan check, and `signoff --early` on both levels |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of one level under `build/flow/` |
| `make slice-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing, and final database, netlist, GDS and views (LEF; Liberty at SS, TT and FF, each written in a session with that corner alone) |
| `make top-cts`, `make top-route`, `make top-final` | the top's H-tree and local trees, routing, and final database, netlist and GDS with the slices merged |
| `make signoff` | every level from the checkout to GDS, `signoff run` on both levels, then the project's own checks; prints its wall time (outside CI; 9,069 s with `WSB_THREADS=14`) |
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
