# antakya-cre

antakya-cre is the lookahead CABAC rate estimator of a broadcast HEVC encoder.
The encoder's first pass sends the bins of each tile, and the block replays
every context-coded bin against 16 candidate context initializations (two
tables at eight slice QPs each), adds up each candidate's fractional-bit cost,
and reports the cheapest candidate of each picture together with a per-CTU
estimate at the base QP. It is built in the ASAP7 kit as six hardened slices
(`cre_slice`) and a top (`cre_top`), in two revisions: the base revision and
an ECO revision that forwards the state loop's write-back and so never
stalls. Each layout is signed off in two speed grades, 850 MHz and 935 MHz.

<img src="doc/images/cre_top_plan.png" alt="top plan: six slices in two rows, the top's cells in the south band, the channel and the north band, slice pins on their edges" width="480">

**Status.** Release 1.3 is signed off at the specification's targets in both
speed grades. Its build sources are those of commit 165a75a. One `make
signoff` from a clean checkout of 165a75a, on an empty build folder, gave
SIGNOFF PASS eight times: `cre_slice`, `cre_top` (850 MHz), `cre_slice_935`
and `cre_top_935` (935 MHz), each in the base and ECO revisions, on the same
layouts, and every own check of the targets that the command does not
measure passed in both grades: flat timing, flat clock insertion delay and
skew, scan shift through every chain, the four-state simulation and `make
targets`; 8 steps passed and 0 failed (`runs/make_signoff_5.rst`). The
layouts had changed, so that run wrote its figures to `runs/signoff.csv`
(`--record`), and its record check reads "written, not compared". `make
release` then ran the release bars on that build, all eight SIGNOFF PASS
with the record check comparing against those figures, and `make views`
wrote both revisions' hand-off views with the function SDC of each grade
(same record). A second `make signoff` from a clean checkout of ce23fa3 (same
build sources), without recording, gave SIGNOFF PASS eight times with each
run's record check comparing against the committed figures, and every own
check passed (same record).

Two layout goals that release jobs set for the top stay open in
`signoff/pending`, with their figures and causes. Neither is a target of the
specification, so neither decides the sign-off:

- `cre_top_cells_added`: layout adds 6,079 cells to the top against the
  area recovery's goal of at most 5,500 (6,443 in release 1.2; same run).
- `cre_top_routing`: the top's global routing ends 65 tracks over its
  adjusted capacity on 65 gcell edges (20 in release 1.2; same run);
  detailed routing closes with no violation, and the routing, DRC and LVS
  checks pass in all eight runs (the antenna check is not applicable: the
  kit has no antenna rules).

Release 1.3 adds the 935 MHz grade and changes no function and nothing that
chip integration sees: outline, slice positions, pins and SRAMs are those of
release 1.2. Synthesis keeps the 850 MHz clock, so the slice's netlist is
release 1.2's; layout closes at 1,069 ps with LVT and SLVT open to the
repairs, balances the slice clock pins to the top's register mean, and sizes
late clock leaves (`runs/grade_935_1.rst`). Release 1.2 was built from
commit ede5efb, release 1.1 from 79ee274 and release 1.0 from 43482e5. The
base RTL is that of commit 67496fb; the ECO revision is the patch in `eco/`.
Commits after 165a75a change only documents, run records, the recorded
figures, the layout pictures' library list and CI's check of the 935 MHz
configurations; none changes a layout.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. Unless a
row says otherwise, the figures come from the whole runs of the `signoff`
command and the own checks in the clean `make signoff` of 165a75a
(`make_signoff_5`), and the function figures also from `make ci`. Where a
cell holds two figures, they are the 850 MHz and the 935 MHz grade, side by
side; one figure holds for both.

The specification's targets, which decide the sign-off:

| target | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO |
|---|---|---|---|---|---|
| sign-off verdict, 850 / 935 MHz | SIGNOFF PASS | PASS / PASS, 27 checks | PASS / PASS, 28 checks | PASS / PASS, 28 checks | PASS / PASS, 29 checks |
| `clk` period, 850 / 935 MHz | 1,176 / 1,069 ps | | | | |
| setup at SS | 0 ps or more | +105.9 / +63.9 ps | +124.5 / +17.5 ps | +105.8 / +63.8 ps | +124.5 / +17.5 ps |
| hold at FF | 0 ps or more | +7.3 ps | +8.5 ps | +7.4 ps | +8.5 ps |
| flat timing, slices included | 0 ps or more | | setup +118.4 / +11.4 ps SS, hold +6.9 ps FF | | setup +118.3 / +11.3 ps SS, hold +6.0 ps FF |
| insertion delay, flat | 595 ps (714 `clk_lite`) | | 444.2 ps SS, 304.6 ps FF `clk`; 433.5 ps SS `clk_lite` | | 444.3 ps SS, 304.7 ps FF `clk`; 433.9 ps SS `clk_lite` |
| skew, flat | 100 ps | 15.7 ps inside | 37.5 ps SS, 46.3 ps TT, 54.8 ps FF | | 37.5 ps SS, 46.4 ps TT, 54.8 ps FF |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.657% / 0.722% | 1.557% / 1.711% (2.21% / 2.43% together) | 0.657% / 0.722% | 1.564% / 1.718% |
| power at SS, sustained workload | (estimate) | 33.6 / 36.9 mW, leakage 0.73 mW | 207.0 / 227.4 mW; top's own 5.25 / 5.77 mW | 33.8 / 37.1 mW | 207.8 / 228.3 mW |
| DRC, LVS, detailed routing | clean | clean | clean | clean | clean |
| die area (locked goal) | 7,400 to 7,500 um2; 63,500 to 65,000 um2 | 7,449.5 um2 | 64,200.1 um2 | 7,449.5 um2 | 64,200.1 um2 |
| ECO allowance per slice | 200 added, 400 moved | | | 146 added, 49 moved | 8 added, 0 moved |
| cells, planned size | 12,500 a slice, 16,500 top, about 110,000 placed | 12,513 synthesized, 13,782 placed | 15,918 synthesized, 21,997 placed (104,689 in all) | 12,781 synthesized, 13,892 placed | 15,839 synthesized, 22,005 placed |
| SRAMs | 5 a slice, 30 in all | 5 | 30 in all | 5 | 30 in all |
| utilization of the slice | 52% within 1.5 points, placed | 53.34% placed (53.80% routed) | | 53.34% placed (53.97% routed) | |
| SLVT share | 28% or less | 5.4% | 3.2% | 5.3% | 3.2% |
| `bin_rate_pct` | 100 | 100 | 100 | 100 | 100 |
| `bin_rate_raw_pct` (distance-two reuse) | 100 in the ECO revision | 78 | 78 | 100 | 100 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 |
| coverage, lines and branches | 90% | 98.9%, 95.3% | 99.0%, 97.5% | 98.2%, 94.6% | 98.7%, 97.2% |
| scan chains | at most 700 flops | 4, 2,281 flops | 30 in all, shifted | 4, shifted | 30 in all, shifted |

Layout goals that release jobs set, measured and tracked (the top's by
`make top-goals`), which do not decide the sign-off (same run):

| layout goal | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO |
|---|---|---|---|---|---|
| setup margin at SS, for a later ECO | 35 ps at 850 MHz (release 1.2) | +105.9 ps | +124.5 ps | +105.8 ps | +124.5 ps |
| hold margin at FF | 5 ps (release 1.2) | +7.3 ps | +8.5 ps | +7.4 ps | +8.5 ps |
| flat margins, slices included | 35 ps setup SS, 5 ps hold FF (release 1.2) | | +118.4 ps, +6.9 ps | | +118.3 ps, +6.0 ps |
| global routing of the top | no edge over adjusted capacity | | 65 tracks over on 65 gcell edges (open; 20 in release 1.2) | | as base (layout ECO) |
| cells added by layout at the top | at most 5,500 (release 1.2 goal) | | 6,079 (open; 6,443 in release 1.2) | | 8 by the layout ECO over the base |

Release 1.2 against release 1.3 at both grades (`runs/make_signoff_5.rst`,
`runs/grade_935_1.rst`; release 1.2 from its own record and, at 1,069 ps,
from the sign-off timing group and the power and IR checks run on a build of
its sources):

| figure | release 1.2, 850 / 935 MHz | release 1.3, 850 / 935 MHz |
|---|---|---|
| setup at SS: slice, top, flat | +50.3 / -28.2, +45.2 / -61.8, +44.6 / -62.4 ps | +105.9 / +63.9, +124.5 / +17.5, +118.4 / +11.4 ps |
| hold at FF: slice, top, flat | +5.2, +11.9, +10.6 ps | +7.3, +8.5, +6.9 ps |
| cells by threshold, slice | RVT 91.9%, LVT 8.1%, SLVT 0% | RVT 81.4%, LVT 13.1%, SLVT 5.4% |
| cells by threshold, top | RVT 92.5%, LVT 7.5%, SLVT 0% | RVT 88.0%, LVT 8.9%, SLVT 3.2% |
| cells added by layout: slice, top | 1,125, 6,443 | 1,269, 6,079 |
| power at SS, slice | 33.5 / 36.8 mW, leakage 0.68 mW | 33.6 / 36.9 mW, leakage 0.73 mW |
| power at SS, top's own | 5.29 / 5.82 mW, leakage 0.064 mW | 5.25 / 5.77 mW, leakage 0.115 mW |
| static IR drop: slice, top | 0.657% / 0.722%, 1.550% / not run | 0.657% / 0.722%, 1.557% / 1.711% |
| flat skew at SS, TT, FF | 50.7, 54.0, 54.5 ps | 37.5, 46.3, 54.8 ps |

The requirements estimated about 22,000 cells a slice and 14,000 at the top
(146,000 placed). The design synthesizes to 12,513 and 15,918 at
`NCAND = 16`, and a larger `NCAND` would need six state banks a slice (42
SRAMs against the required 30) and break the ECO's cell bound
(`runs/ncand.rst`). The planned size is therefore the measured one, about
110,000 placed cells, which `make targets` holds within 10%. Nothing is
padded.

## Open items

The two open layout goals; neither is a target of the specification. Each
stands in `signoff/pending` with its figure and cause, and `make top-goals`
judges them on the built top.

- `cre_top_cells_added`: layout adds 6,079 cells to the top's 15,918
  synthesized ones, against a goal of at most 5,500 (6,443 in release 1.2,
  8,743 in release 1.1). About 4,400 repeaters sit on nets that cross the
  die by plan: the reduction's wide selects, the init engine's broadcast to
  the six slices, and the slices' log and totals outputs. Hold needs one cell
  on each of about 700 ends, most behind the stream inputs, whose minimum
  delay counts from the registers' mean clock arrival, and behind the slice
  outputs. Keeping no buffers from timing-driven placement gave 5,758 added,
  but global routing then ended 1,306 tracks over (`runs/top_cells_1.rst`).
- `cre_top_routing`: global routing of the top ends 65 tracks over the
  adjusted capacity (the capacity less what the flow keeps for detailed
  routing) on 65 gcell edges, one track each, all with free tracks (20 in
  release 1.2, 2 in release 1.1). The first route of the placed top is 55
  over on 55 edges; the top closed at 935 MHz carries more repair on its
  long nets. Detailed routing closes with no violation
  (`runs/grade_935_1.rst`, `runs/top_route_5.rst`).

Cells that layout adds to the top, by the step that named them
(`flow/scripts/cell_growth.py`; release 1.1 from its closing run, release
1.2 from `make top-final` on 943a59e, release 1.3 from the clean run of
165a75a):

| step | release 1.1 | release 1.2 | release 1.3 |
|---|---|---|---|
| setup repair, rebuffering | 4,596 | 3,538 | 3,373 |
| hold repair | 1,099 | 944 | 944 |
| slew and load buffering | 2,016 | 848 | 677 |
| port buffers | 451 | 456 | 453 |
| long-wire buffering | 333 | 379 | 386 |
| clock tree | 172 | 215 | 145 |
| setup repair, logic remapped | 501 | 204 | 689 |
| tie cells and scan port buffers | 46 | 46 | 46 |
| removed by repair | -471 | -187 | -634 |
| placed cells | 24,718 | 22,418 | 21,997 |
| added (placed less synthesized) | 8,743 | 6,443 | 6,079 |

Weaknesses seen and not closed:

- The 935 MHz grade closes with +17.5 ps of setup at the top and +11.4 ps
  flat at SS, on the stream ports and in the reduction and log merge, and
  the ECO revision's top keeps the same. A later functional change at the top
  has little room in that grade; the slice keeps +63.9 ps.
- The flat skew at FF stays at 54.8 ps (54.5 in release 1.2); the slice clock
  pins are balanced at SS only, and FF was not traced. At SS it fell from
  50.7 to 37.5 ps.
- The slice clock pins are balanced on the flow's own extraction; flat
  timing on the sign-off extraction read the same pins up to 10 ps apart in
  a trial (`runs/grade_935_1.rst`, trial 3).
- Fill: the platform adds LVT and SLVT fill and decap cells when those
  thresholds are in use, so a slice holds 784 SLVT fill and decap cells. Their
  leakage was not separated from the cells'; restricting the fill to RVT was
  not tried.
- Leakage rose with the threshold swaps: 0.677 to 0.734 mW a slice and 0.064
  to 0.115 mW for the top's own cells at SS; the top's own power at 850 MHz
  fell from 5.29 to 5.25 mW.
- The top's worst setup paths run inside the reduction and the log merge,
  whose selects fan out across the north band or climb from the south band;
  their slack follows placement (`runs/top_route_5.rst`,
  `runs/top_cells_1.rst`).
- The 546 hold buffers of the release 1.0 record were not reproduced by
  rebuilding its sources (1,060); the cause is not found.
- The slice's own hold margin at FF is +7.3 ps (release 1.2: +5.2 ps); flat
  hold with the slices keeps +6.9 ps (+6.0 ps in the ECO revision).
- The output-register rule of the slice's floorplan check allows 36 um, a
  third of the slice's height; `init_req` stands 32.8 um from its pin
  (`runs/slice_pins_1.rst`).
- A bench that sees only the pins cannot tell a counter read one `clk` edge
  late in every counter at once; the readout unit test in `make unit` does
  (`runs/bench_2.rst`).
- One line of the slice's readout (`default` of the select, codes 5 to 7) is
  never reached, since the registers send only codes 0 to 4; it is counted
  as uncovered.
- Three top mutants survive that no test reaches (`runs/mutants_2.rst`).
- Paths, power and drop through the SRAMs rest on their typical-only
  Liberty and the specification's macro power, so they are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, checks that the generated cases match the model and that the
935 MHz design descriptions match their generator, runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
lock on the 935 MHz configurations, and its lock, design and bench checks on
the ECO revision, takes the slice through global placement with its
constraint and floorplan checks, proves that netlist equal to the RTL, and
runs the early sign-off of both levels in both grades, the four-state reset
check, the saturation unit tests and the scan shift of every chain. It ends
with a line `N passed, N failed`. From a fresh clone of 99b5871 with an
empty `HOME`, `.ci/run` printed `14 passed, 0 failed` in 22 minutes 53
seconds. A clone of b833e60 before it had failed `function-935`, which then
judged only the lock and so nothing where no locked copy sits beside the
checkout; 99b5871 adds the design check there.

| target | what it does |
|---|---|
| `make cases` | regenerates the table package and the test cases from the model |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-final`, `make top-final` | clock tree, repair, routing, fill, DEF and GDS |
| `make slice-views` | the slice's LEF and Liberty views for the top |
| `make eco-src`, `make eco-synth` | the ECO patch on a copy of the sources, and its synthesis |
| `make eco-slice`, `make eco-top` | the layout ECO on the routed base databases |
| `make signoff` | both revisions of every level from the sources, the eight whole sign-off runs (both grades side by side) and the own checks of each grade; `SIGNOFF_OPTIONS=--record` records the figures after a layout change |
| `make views` | hand-off views of both revisions in `build/handoff/`, with the function SDC of each grade |
| `make release` | the sign-off command's release bars on the built layouts of both revisions, levels and grades, after `make signoff` |
| `make designs`, `make designs-check` | writes the 935 MHz design descriptions from the 850 MHz ones, and checks the committed ones |
| `make grade-paths-slice`, `make grade-paths-top` | setup at SS by path class at `GRADE_PERIOD`, each class's worst path split into cells, wires, SRAM and clock |
| `make xcheck` | four-state reset simulation: no control output unknown after reset |
| `make unit` | saturation tests of the accumulators and picture sums, and the register readout test |
| `make scan-shift` | shifts patterns through all 30 scan chains |
| `make flat-timing`, `make flat-clock` | flat timing and clock arrivals of the top with its slices (850 MHz; `-935` targets for the other grade) |
| `make flat-budget` | the slice pins' earliest inputs and the top's capture margins, flat |
| `make targets` | size, utilization, shape, channels, SLVT share, layers and IR split |
| `make top-crossings` | nets across each slice, column gap and the channel, by bus, on the top's global routes |
| `make top-plan-image`, `make top-congestion-image` | the top's plan picture and its global-route congestion map |
| `make top-goals` | the goals of the top's area recovery (cells added, setup and hold margins, routing), each missed one open only under its key in `signoff/pending` |
| `make top-trace-slack`, `make top-trace-cells`, `make top-trace-hold`, `make top-net-layers` | the trace of the top's layout cells: slack by path class on the placement's estimate and routed, each added cell to its driver and loads, the hold path of each hold cell, routed length and RC by layer |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys,
Verilator, KLayout and Python 3. Synthesis, place and route, simulation and
equivalence use the team's tools, whose versions and steps are listed in
[tools/README.rst](tools/README.rst).

## Contents

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), interface, review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module a file |
| `eco/` | the ECO revision's patch and its scripts |
| `macros/` | simulation models of the register file and the log RAM |
| `model/` | reference model, the standard's tables, case generator |
| `tb/`, `tests/` | top-level testbench, its generated cases, unit and scan tests |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan, power grid, scan, placement, ECO scripts |
| `signoff/` | sign-off configurations, variant files and the locked limits |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
