# antakya-cre

antakya-cre is the lookahead CABAC rate estimator of a broadcast HEVC encoder.
The encoder's first pass sends the bins of each tile, and the block replays
every context-coded bin against 16 candidate context initializations (two
tables at eight slice QPs each), adds up each candidate's fractional-bit cost,
and reports the cheapest candidate of each picture together with a per-CTU
estimate at the base QP. It is built in the ASAP7 kit at 850 MHz as six
hardened slices (`cre_slice`) and a top (`cre_top`), in two revisions: the
base revision and an ECO revision that forwards the state loop's write-back
and so never stalls.

<img src="doc/images/cre_top_plan.png" alt="top plan: six slices in two rows, the top's cells in the south band, the channel and the north band, slice pins on their edges" width="480">

**Status.** Release 1.2 is signed off at the specification's targets. Its
build sources are those of commit ede5efb. One `make signoff` from a clean
checkout of commit d729133 (ede5efb's sources, documents only after it),
on an empty build folder, gave SIGNOFF PASS for `cre_slice` and `cre_top`
in both revisions, and every own check of the targets that the command does
not measure passed there: flat timing, flat clock insertion delay and skew,
scan shift through every chain, the four-state simulation and `make
targets`; 6 steps passed and 0 failed (`runs/make_signoff_4.rst`, second
run). The first such run, from a clean checkout of 943a59e, and `make
release` on its build, updated to ede5efb, gave the figures in the table
below (same record).

Two layout goals that release jobs set for the top stay open in
`signoff/pending`, with their figures and causes. Neither is a target of the
specification, so neither decides the sign-off:

- `cre_top_cells_added`: layout adds 6,443 cells to the top against the
  area recovery's goal of at most 5,500 (`make top-final` on 943a59e,
  repeated in both clean runs; `runs/top_cells_1.rst`).
- `cre_top_routing`: the top's global routing ends 20 tracks over its
  adjusted capacity on 20 gcell edges (same runs); detailed routing closes
  with no violation, and the routing, antenna, DRC and LVS checks pass in
  every sign-off run.

Release 1.2 changes no function: it traces the cells that layout adds to
the top and cuts them from 8,743 to 6,443 (`runs/top_cells_1.rst`). Release 1.1 was built from commit 79ee274
and release 1.0 from commit 43482e5. The base RTL is that of commit
67496fb; the ECO revision is the patch in `eco/`. Commits after ede5efb
change only documents and run records.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The
sign-off figures come from the whole runs of the `signoff` command in the
closing `make signoff` of commit 943a59e, and for the ECO top from its run
again at ede5efb (`make_signoff_4`). The function
figures come from the same runs and from `make ci`.

The specification's targets, which decide the sign-off:

| target | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup at SS, `clk` 1176 ps | 0 ps or more | +50.3 ps | +45.2 ps | +50.5 ps | +44.9 ps |
| hold at FF | 0 ps or more | +5.2 ps | +11.9 ps | +5.3 ps | +11.9 ps |
| flat timing, slices included | 0 ps or more | | setup +44.6 ps SS, hold +10.6 ps FF | | setup +44.3 ps SS, hold +10.6 ps FF |
| insertion delay, flat | 595 ps (714 `clk_lite`) | | 487.3 ps SS, 324.7 ps FF `clk`; 469.1 ps SS `clk_lite` | | 487.6 ps SS, 324.8 ps FF `clk`; 469.4 ps SS `clk_lite` |
| skew, flat | 100 ps | 19.6 ps inside | 50.7 ps SS, 54.0 ps TT, 54.5 ps FF | | 50.7 ps SS, 53.8 ps TT, 54.4 ps FF |
| slices' registers against the top's, flat (mean) | balanced | | -9.3 to +9.8 ps SS, -15.4 to +5.1 ps FF | | -9.0 to +10.1 ps SS, -15.3 to +5.3 ps FF |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.657% | 1.550% (2.21% together) | 0.657% | 1.557% (2.21% together) |
| power at SS, sustained workload | (estimate); the top's own before and after | 33.5 mW | 206.1 mW; top's own 5.29 mW (5.23 mW in release 1.1) | 33.6 mW | 207.0 mW; top's own 5.28 mW |
| DRC, LVS, detailed routing | clean | clean | clean | clean | clean |
| die area (locked goal) | 7,400 to 7,500 um2; 63,500 to 65,000 um2 | 7,449.5 um2 | 64,200.1 um2 | 7,449.5 um2 | 64,200.1 um2 |
| ECO allowance per slice | 200 added, 400 moved | | | 148 added, 53 moved (113 remapped, 34 removed) | 8 added, 0 moved |
| cells, planned size | 12,500 a slice, 16,500 top, about 110,000 placed | 12,513 synthesized, 13,638 placed | 15,975 synthesized, 22,418 placed (104,246 in all) | 12,781 synthesized, 13,752 placed | 15,901 synthesized, 22,426 placed (104,938 in all) |
| SRAMs | 5 a slice, 30 in all | 5 | 30 in all | 5 | 30 in all |
| utilization of the slice | 52% within 1.5 points, placed | 53.33% placed (53.62% routed) | | 53.33% placed (53.79% routed) | |
| slice pins by destination | every bus on its edge | 200 south, 149 north, 9 west | | as base | |
| `bin_rate_pct` | 100 | 100 | 100 | 100 | 100 |
| `bin_rate_raw_pct` (distance-two reuse) | 100 in the ECO revision | 78 | 78 | 100 | 100 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 |
| coverage, lines and branches | 90% | 98.9%, 95.3% | 99.0%, 97.5% | 98.2%, 94.6% | 98.7%, 97.2% |
| scan chains | at most 700 flops | 4 of 570 and 571 | 6 of 689 and 690 | 4 of 570 to 578 | 30 in all, shifted |
| SLVT share | 28% or less | 0% | 0% | | |

Layout goals that release jobs set, measured and tracked (the top's by
`make top-goals`), which do not decide the sign-off (same runs):

| layout goal | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO |
|---|---|---|---|---|---|
| setup margin at SS, for a later ECO | 35 ps (release 1.2) | +50.3 ps | +45.2 ps | +50.5 ps | +44.9 ps |
| hold margin at FF | 5 ps (release 1.2) | +5.2 ps | +11.9 ps | +5.3 ps | +11.9 ps |
| flat margins, slices included | 35 ps setup SS, 5 ps hold FF (release 1.2) | | +44.6 ps, +10.6 ps | | +44.3 ps, +10.6 ps |
| global routing of the top | no edge over adjusted capacity | | 20 tracks over on 20 gcell edges (open) | | as base (layout ECO) |
| cells added by layout at the top | at most 5,500 (release 1.2 goal) | | 6,443 (open; 8,743 in release 1.1) | | 8 by the layout ECO over the base |

The requirements estimated about 22,000 cells a slice and 14,000 at the top
(146,000 placed). The design synthesizes to 12,513 and 15,975 at
`NCAND = 16`, and a larger `NCAND` would need six state banks a slice (42
SRAMs against the required 30) and break the ECO's cell bound
(`runs/ncand.rst`). The planned size is therefore the measured one, about
110,000 placed cells, which `make targets` holds within 10%. Nothing is
padded.

## Open items

The two open layout goals; neither is a target of the specification. Each
stands in `signoff/pending` with its figure and cause, and `make top-goals`
judges them on the built top.

- `cre_top_cells_added`: layout adds 6,443 cells to the top's 15,975
  synthesized ones, against a goal of at most 5,500 (8,743 in release 1.1).
  About 4,400 repeaters sit on nets that cross the die by plan: the
  reduction's wide selects, the init engine's broadcast to the six slices,
  and the slices' log and totals outputs. Hold needs one cell on each of about
  700 ends, most behind the stream inputs, whose minimum delay counts from
  the registers' mean clock arrival, and behind the slice outputs. Keeping
  no buffers from timing-driven placement gave 5,758 added, but global
  routing then ended 1,306 tracks over (`runs/top_cells_1.rst`).
- `cre_top_routing`: global routing of the top ends 20 tracks over the
  adjusted capacity (the capacity less what the flow keeps for detailed
  routing) on 20 gcell edges, one track each, all with free tracks, against 2
  in release 1.1. The first route of the placed top is 4 over on 3 edges;
  the whole re-route after the repair on global routes ends at 20. Detailed
  routing closes with no violation. Release 1.1's settings reach 2 over with
  2,300 more cells (`runs/top_route_5.rst`, `runs/top_cells_1.rst`).

Cells that layout adds to the top, by the step that named them
(`flow/scripts/cell_growth.py`; release 1.1 from its closing run, release
1.2 from `make top-final` on 943a59e, which the clean run repeated):

| step | release 1.1 | release 1.2 |
|---|---|---|
| setup repair, rebuffering | 4,596 | 3,538 |
| hold repair | 1,099 | 944 |
| slew and load buffering | 2,016 | 848 |
| port buffers | 451 | 456 |
| long-wire buffering | 333 | 379 |
| clock tree | 172 | 215 |
| setup repair, logic remapped | 501 | 204 |
| tie cells and scan port buffers | 46 | 46 |
| removed by repair | -471 | -187 |
| placed cells | 24,718 | 22,418 |
| added (placed less synthesized) | 8,743 | 6,443 |

Weaknesses seen and not closed:

- The flat clock skew rose from 41.3 to 50.7 ps at SS and from 38.8 to
  54.5 ps at FF (limit 100 ps); the top's own registers now spread from
  444.3 to 487.3 ps at SS. We have not traced which step of the new flow
  (recovery, or hold on the routed top) moved them.
- The top's own power did not fall: 5.29 mW at SS on the workload against
  5.23 mW (the top's sign-off power less its six slices).
- The top's worst setup paths run inside the reduction and the log merge,
  whose selects fan out across the north band or climb from the south band;
  their slack follows placement (`runs/top_route_5.rst`,
  `runs/top_cells_1.rst`).
- The 546 hold buffers of the release 1.0 record were not reproduced by
  rebuilding its sources (1,060); the cause is not found.
- The slice's own hold margin at FF is +5.2 ps (release 1.0: +12.6 ps); flat
  hold with the slices keeps +10.6 ps.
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
self-checks, checks that the generated cases match the model, runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels and its lock, design and bench checks on the ECO revision, takes the
slice through global placement with its constraint and floorplan checks,
proves that netlist equal to the RTL, and runs the early sign-off of both
levels, the four-state reset check, the saturation unit tests and the scan
shift of every chain. It ends with a line `N passed, N failed`. From a
fresh clone of 943a59e with an empty `HOME`, `.ci/run` printed `12 passed,
0 failed`; its steps took 1,454 s.

| target | what it does |
|---|---|
| `make cases` | regenerates the table package and the test cases from the model |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-final`, `make top-final` | clock tree, repair, routing, fill, DEF and GDS |
| `make slice-views` | the slice's LEF and Liberty views for the top |
| `make eco-src`, `make eco-synth` | the ECO patch on a copy of the sources, and its synthesis |
| `make eco-slice`, `make eco-top` | the layout ECO on the routed base databases |
| `make signoff` | both revisions of every level from the sources, all four whole sign-off runs and the own checks |
| `make views` | hand-off views of both revisions in `build/handoff/` |
| `make release` | the sign-off command's release bars on the built layouts of both revisions and levels, after `make signoff` |
| `make xcheck` | four-state reset simulation: no control output unknown after reset |
| `make unit` | saturation tests of the accumulators and picture sums, and the register readout test |
| `make scan-shift` | shifts patterns through all 30 scan chains |
| `make flat-timing`, `make flat-clock` | flat timing and clock arrivals of the top with its slices |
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
