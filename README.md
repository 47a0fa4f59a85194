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

<img src="doc/images/cre_top_routed.png" alt="routed top: six slices in two rows, top logic in the bands" width="320">

**Status.** Release 1.0 is the commit that carries this status (tagged
`release-1.0`). Its build sources are those of commit 43482e5, from which
one `make signoff` in a clean
checkout built both revisions of both levels and gave SIGNOFF PASS four
times, with every own check passing (flat timing, flat clock, scan shift,
four-state reset, unit tests and targets on both revisions, and both ECO
netlists proved equal to the patched netlists; `runs/make_signoff_2.rst`).
Later commits change only documents and records. One project item stays
open: global routing of the top still ends over its adjusted capacity,
although detailed routing closes with no violation. By the project's own
rule the block is therefore **not signed off** until that row leaves
`signoff/pending`. The base RTL is frozen at commit f4e2ff2; the ECO
revision is the patch in `eco/`.

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
The sign-off figures come from the whole runs of the `signoff` command in
the closing `make signoff` of commit 43482e5 (`make_signoff_2`), which
repeated those of the stage-by-stage runs (`cre_slice_signoff_4`,
`cre_top_signoff_3`, `eco_layout_2`) to the last digit. The function figures
come from the same runs and from `make ci`.

| target | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks |
| setup at SS, `clk` 1176 ps | 0 ps or more | +66.8 ps | +56.9 ps | +67.3 ps | +56.9 ps |
| hold at FF | 0 ps or more | +12.6 ps | +8.3 ps | +12.6 ps | +8.3 ps |
| flat timing, slices included | 0 ps or more | | setup +9.9 ps SS, hold +8.3 ps FF | | setup +9.5 ps SS, hold +8.3 ps FF |
| insertion delay, flat | 595 ps (714 `clk_lite`) | | 479.0 ps `clk`, 427.3 ps `clk_lite` at SS | | 484.6 ps `clk`, 427.3 ps `clk_lite` at SS |
| skew, flat | 100 ps | 14.9 ps inside | 89.0 ps at SS, 65.0 ps at FF | | 94.5 ps at SS |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.657% | 1.553% (2.21% together) | 0.657% | 1.560% (2.22% together) |
| power at SS, sustained workload | (estimate) | 33.5 mW | 206.5 mW | 33.7 mW | 207.5 mW |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| die area (locked goal) | 7,400 to 7,500 um2; 63,500 to 65,000 um2 | 7,449.5 um2 | 64,200.1 um2 | 7,449.5 um2 | 64,200.1 um2 |
| ECO allowance per slice | 200 added, 400 moved | | | 148 added, 58 moved (113 resized, 38 removed) | 2 added, 0 moved |
| cells, planned size | 12,500 a slice, 16,500 top, about 110,000 placed | 12,330 synthesized, 13,671 placed | 16,494 synthesized, 25,381 placed (107,407 in all) | 12,596 synthesized, 13,781 placed | 16,444 synthesized, 25,383 placed (108,069 in all) |
| SRAMs | 5 a slice, 30 in all | 5 | 30 in all | 5 | 30 in all |
| utilization of the slice | 52% within 1.5 points, placed | 53.07% placed (53.54% routed) | | | |
| `bin_rate_pct` | 100 | 100 | 100 | 100 | 100 |
| `bin_rate_raw_pct` (distance-two reuse) | 100 in the ECO revision | 78 | 78 | 100 | 100 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 |
| coverage, lines and branches | 90% | 99.2%, 95.9% | 99.1%, 97.8% | 98.5%, 95.2% | 98.8%, 97.5% |
| scan chains | at most 700 flops | 4 of 561 and 562 | 6 of 688 and 689 | 4 of 562 to 567 | 30 in all, shifted |
| SLVT share | 28% or less | 0% | 0% | | |

The requirements estimated about 22,000 cells a slice and 14,000 at the top
(146,000 placed). The design synthesizes to 12,330 and 16,494 at
`NCAND = 16`, and a larger `NCAND` would need six state banks a slice (42
SRAMs against the required 30) and break the ECO's cell bound
(`runs/ncand.rst`). The planned size is therefore the measured one, about
110,000 placed cells, which `make targets` holds within 10%. Nothing is
padded.

## Open items

Each stands in `signoff/pending` with its figure and cause.

- `cre_top_routing`: global routing of the top ends 2,387 tracks over the
  adjusted capacity (the capacity less what the flow keeps for detailed
  routing) on 1,172 gcell edges, all with free tracks; detailed routing closes
  with no violation. Every slice has its inputs on the south edge and its
  outputs on the north edge, so the south row's outputs and the north row's
  inputs meet in the 10.3 um channel, and about 600 nets between the bands and
  the channel cross `u_slice1` on M7, the only layer over a slice. Two
  floorplan trials (the register block in the channel, and at the north-west
  corner) and band regions failed at global routing or placement
  (`runs/top_route_4.rst`). A later slice view or ECO can therefore still
  break the top's detailed routing.

Weaknesses seen and not closed:

- The top's setup slack fell from +120 ps to +57 ps at SS with the new tree
  (worst path inside the reduction); flat, the input ports keep +9.9 ps of
  setup at SS, since the slices are clocked 18 ps after the top at SS.
- Flat skew is 89.0 ps at SS in the base revision and 94.5 ps in the ECO
  revision, against the 100 ps limit.
- The repair on the routed top's extracted wires added 648 hold buffers at a
  5 ps margin, on paths that the flow's estimate had met.
- Three top mutants survive that no test reaches (`runs/mutants_1.rst`).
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
shift of every chain. It ends with a line `N passed, N failed`.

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
| `make xcheck` | four-state reset simulation: no control output unknown after reset |
| `make unit` | saturation tests of the accumulators and picture sums |
| `make scan-shift` | shifts patterns through all 30 scan chains |
| `make flat-timing`, `make flat-clock` | flat timing and clock arrivals of the top with its slices |
| `make flat-budget` | the slice pins' earliest inputs and the top's capture margins, flat |
| `make targets` | size, utilization, shape, channels, SLVT share, layers and IR split |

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
