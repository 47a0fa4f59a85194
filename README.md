# antakya-cre

antakya-cre is the lookahead CABAC rate estimator of a broadcast HEVC encoder.
The encoder's first pass sends the bins of each tile, and the block replays
every context-coded bin against 16 candidate context initializations (two
tables at eight slice QPs each), adds up each candidate's fractional-bit cost,
and reports the cheapest candidate of each picture together with a per-CTU
estimate at the base QP. It is built in the ASAP7 kit as six hardened slices
(`cre_slice`) and a top (`cre_top`), in three revisions: the base revision,
an ECO revision that forwards the state loop's write-back and so never
stalls, and a metal revision, made in metal and via layers alone on the ECO
revision's layouts, whose AXI4-Lite slave answers SLVERR to unmapped and
partial-strobe accesses. Both levels carry spare cells in their base layers
for such fixes. Each layout is signed off in two speed grades, 850 MHz and
935 MHz.

<img src="doc/images/cre_top_plan.png" alt="top plan: six slices in two rows, the top's cells in the south band, the channel and the north band, slice pins on their edges" width="480">

**Status.** Release 1.4 is built from commit e3fe34a. Its fourth build ran
`make signoff` once, in one call, from a clean clone of e3fe34a on an empty
build folder: all 11 steps passed in 4,911 s, and every run's record check
compared its figures with the recorded ones (`runs/signoff.csv`) and passed
(`runs/release_14_4.rst`). The base and ECO layouts of both levels are
identical by DEF hash to those of the second and third builds (f903838 and
e6c3837); the metal revision's is new, because since cc3de4c the metal fix
edits the changed nets' wires instead of routing them again whole. The
slice runs, `cre_slice` and `cre_slice_935` in the base and ECO revisions,
gave SIGNOFF PASS. The six top runs, `cre_top` and `cre_top_935` in the
base, ECO and metal revisions, passed every check but one and read SIGNOFF
OPEN: the equivalence check leaves 8 of the top's 12 `clk_lite` spare flops
undecided (7 in the metal revision, whose fix uses three of them). Those
flops exist only in the layout, their `D` is tied and only the scan chain
reads them, so we take this as a limit of the check; it stands in
`signoff/pending` as two rows that begin with "tool:", and runs of the
check alone with the same signoff 1.6d on 2026-12-24 and twice on
2026-12-25 left the same flops undecided. The top is therefore not signed
off. Our own proof of each revision's routed top against its synthesized
netlist stands in and passes (`make top-layout-equiv`,
`eco-top-layout-equiv`, `metal-top-layout-equiv`), and it fails on a
netlist with one gate changed and, for the metal top, on a netlist with two
of the fix's register pairs swapped. Every own check of every revision and
grade passed, `top-goals` included.

The first release 1.4 build, from 6ea3c0f (`runs/release_14_1.rst`), ended
its global routing 861 tracks over, most of it on two clock branches that
the tree builder led across slices 0 and 5 to reach the spare flops in the
bands. Since 7bf73e0 the top's spare flops join the leaf net of their
nearest register after the tree is built: global routing now ends 254 over,
and flat hold at FF went from +2.3 to +9.4 ps. The new base needed a slew
margin in the top's layout ECO (e1bb764) and in the metal fix (f903838).
The metal fix uses 80 spare cells (76 gates, 3 flops and a hold buffer) and
adds, removes, resizes and moves no cell. It holds every other wire where
it lies and changes the wires of the changed nets alone, on M2 to M4: new
nets are routed whole, and a changed net keeps its wire, cut where a pin
left it, with its new pins joined to what stays. The sign-off counts 130
nets rerouted (176 when each was routed again whole), and the GDS of the
metal revision differs from the ECO revision's on 9 masks, M1 to M5 and V1
to V4, against 13 before (`runs/release_14_4.rst`); the bench's results of
the metal revision equal the ECO revision's in every run.

Open in `signoff/pending`, with figures and causes:

- `cre_top:equiv:registers` and `cre_top_935:equiv:registers` (tool), as
  above.
- `cre_top_cells_added`: layout adds 6,219 cells to the top, spare cells
  left out, against a goal of at most 5,500 (5,570 in the first release 1.4
  build, 6,079 in release 1.3).
- `cre_top_routing`: global routing of the top ends 254 tracks over the
  adjusted capacity on 195 gcell edges, nearly all where the channel meets
  the western column gap (62 there in release 1.3); detailed routing closes
  with no violation and the routing, DRC and LVS checks pass.

The last two are layout goals of release jobs, not targets of the
specification. The top's release bars cannot pass while the tool rows
stand, since they allow nothing open. On the fourth build, `make release`
gave SIGNOFF PASS for the four slice runs and SIGNOFF FAIL with `equiv`
alone failed for the six top runs (28, 29 and 29 checks passed in the
base, ECO and metal revisions; 5,219 s, `runs/release_14_4.rst`); the
second and third builds gave the same verdicts. `make views` on the fourth build wrote the
hand-off views of all three revisions (GDS, DEF, LEF, Liberty of three
corners, netlist, SPEF, `func_850.sdc`, `func_935.sdc` and `shift.sdc` per
level). Release 1.3 was built from 165a75a, release 1.2 from ede5efb,
release 1.1 from 79ee274 and release 1.0 from 43482e5. The base RTL is that
of commit 67496fb; the ECO and metal revisions are the patches in `eco/`.
Commits after e3fe34a change documents, run records and the pictures that
the metal fix's mask count draws.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. Unless a
row says otherwise, the figures come from the whole runs of the `signoff`
command and the own checks in the fourth build's `make signoff` of e3fe34a
(`release_14_4`), whose record check compared every run with
`runs/signoff.csv` and passed. The base and ECO figures were first written
by the second build of f903838 (`release_14_2`), with the same layouts; the
metal revision's by its runs on the third build's checkout updated to
cc3de4c (`release_14_4`). Where a cell holds two figures, they are the 850
MHz and the 935 MHz grade, side by side; one figure holds for both.

The specification's targets, which decide the sign-off:

| target | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO | `cre_top` metal |
|---|---|---|---|---|---|---|
| sign-off verdict, 850 / 935 MHz | SIGNOFF PASS | PASS / PASS | OPEN / OPEN on equiv alone (tool row) | PASS / PASS | OPEN / OPEN on equiv alone (tool row) | OPEN / OPEN on equiv alone (tool row) |
| `clk` period, 850 / 935 MHz | 1,176 / 1,069 ps | | | | | |
| setup at SS | 0 ps or more | +118.8 / +76.8 ps | +155.1 / +48.1 ps | +119.9 / +77.9 ps | +155.1 / +48.1 ps | +155.1 / +48.1 ps |
| hold at FF | 0 ps or more | +14.7 ps | +9.3 ps | +14.7 ps | +9.3 ps | +9.3 ps functional, +6.6 ps shift |
| equivalence, own proof of the routed top | equivalent | | EQUIVALENT | EQUIVALENT | EQUIVALENT | EQUIVALENT |
| flat timing, slices included | 0 ps or more | | setup +148.6 / +41.6 ps SS, hold +9.4 ps FF | | setup +145.6 / +38.6 ps SS, hold +9.4 ps FF | setup +148.1 / +41.1 ps SS, hold +9.4 ps FF (+6.2 ps shift) |
| insertion delay, flat | 595 ps (714 `clk_lite`) | | 480.5 ps SS, 325.4 ps FF `clk`; 465.8 ps SS `clk_lite` | | 480.9 ps SS `clk` | 480.9 ps SS `clk` |
| skew, flat | 100 ps | 20 ps inside | 51.2 ps SS, 57.2 ps TT, 61.6 ps FF | | 50.7 ps SS, 56.7 ps TT, 61.3 ps FF | 50.7 ps SS, 56.7 ps TT, 61.3 ps FF |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.657% / 0.722% | 1.558% / 1.711% (2.21% together at 850) | 0.657% / 0.722% | 1.564% / 1.719% | 1.564% / 1.719% |
| power at SS, sustained workload | (estimate) | 33.6 / 37.0 mW, leakage 0.73 mW | 207.0 / 227.5 mW, leakage 0.113 mW | 33.8 / 37.1 mW | 207.9 / 228.4 mW | 207.9 / 228.4 mW |
| DRC, LVS, detailed routing | clean | clean | clean | clean | clean | clean |
| die area (locked goal) | 7,400 to 7,500 um2; 63,500 to 65,000 um2 | 7,449.5 um2 | 64,200.1 um2 | 7,449.5 um2 | 64,200.1 um2 | 64,200.1 um2 |
| ECO allowance per slice | 200 added, 400 moved | | | 147 added, 54 moved | 15 added, 0 moved | 0 added, 0 moved, 0 resized; 9 masks (M1 to M5, V1 to V4), 130 nets rerouted |
| cells, planned size | 12,500 a slice, 16,500 top, about 110,000 placed | 12,513 synthesized, 13,923 placed | 15,936 synthesized, 22,427 placed (105,273 in all, spares left out) | 12,781 synthesized, 14,034 placed | 15,828 synthesized, 22,442 placed | 15,920 synthesized, 22,442 placed (as ECO) |
| spare cells | (release 1.4) | 7 clusters, 70 cells, 8.57 um2 | 20 clusters, 272 cells, 30.27 um2 (0.94% of the cell area) | as base | as base | 80 used (76 gates, 3 flops, 1 hold buffer), tie cells aside |
| SRAMs | 5 a slice, 30 in all | 5 | 30 in all | 5 | 30 in all | 30 in all |
| utilization of the slice, spares included | 52% within 1.5 points, placed | 53.43% placed (54.05% routed) | | 53.43% placed (54.21% routed) | | |
| SLVT share | 28% or less | 4.7% | 3.1% | 4.6% | 3.1% | as ECO |
| `bin_rate_pct` | 100 | 100 | 100 | 100 | 100 | 100 |
| `bin_rate_raw_pct` (distance-two reuse) | 100 in the ECO and metal revisions | 78 | 78 | 100 | 100 | 100 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| coverage, lines and branches | 90% | 98.9%, 95.3% | 99.0%, 97.5% | 98.2%, 94.6% | 98.7%, 97.2% | 98.7%, 97.2% |
| scan chains | at most 700 flops | 4, shifted | 30 in all, shifted | 4, shifted | 30 in all, shifted | 30 in all, shifted |

Layout goals that release jobs set, measured and tracked (the top's by
`make top-goals`), which do not decide the sign-off (same run):

| layout goal | goal | `cre_top` base | `cre_top` ECO |
|---|---|---|---|
| setup margin at SS, for a later ECO | 35 ps at 850 MHz (release 1.2) | +155.1 ps, flat +148.6 ps | +155.1 ps, flat +145.6 ps |
| hold margin at FF | 5 ps (release 1.2) | top +9.3 ps, flat +9.4 ps | top +9.3 ps, flat +9.4 ps |
| global routing of the top | no edge over adjusted capacity | 254 tracks over on 195 gcell edges (open; 861 in the first release 1.4 build, 65 in release 1.3) | as base (layout ECO) |
| cells added by layout at the top | at most 5,500, spares left out | 6,219 (open; 5,570 in the first release 1.4 build, 6,079 in release 1.3) | 15 by the layout ECO over the base |

Release 1.3 against release 1.4, first and second build (release 1.3 from
`runs/make_signoff_5.rst`, the first build from `runs/release_14_1.rst`):

| figure | release 1.3, 850 / 935 MHz | release 1.4 first build | release 1.4, 850 / 935 MHz |
|---|---|---|---|
| setup at SS: slice, top, flat | +105.9 / +63.9, +124.5 / +17.5, +118.4 / +11.4 ps | +118.8 / +76.8, +162.2 / +55.2, +160.7 / +53.7 ps | +118.8 / +76.8, +155.1 / +48.1, +148.6 / +41.6 ps |
| hold at FF: slice, top, flat | +7.3, +8.5, +6.9 ps | +14.7, +6.8, +2.3 ps | +14.7, +9.3, +9.4 ps |
| placed utilization of the slice | 53.34% | 53.43%, spares included | 53.43%, spares included (same slice) |
| cells added by layout at the top | 6,079 (hold repair 944) | 5,570 without spares (hold repair 559) | 6,219 without spares (hold repair 760) |
| global routing of the top | 65 over on 65 edges | 861 over on 599 edges | 254 over on 195 edges |
| power at SS, slice | 33.6 / 36.9 mW, leakage 0.734 mW | 33.6 / 37.0 mW, leakage 0.730 mW | 33.6 / 37.0 mW, leakage 0.730 mW |
| power at SS, top's own | 5.25 / 5.77 mW, leakage 0.115 mW | 5.44 mW at 850, leakage 0.146 mW | 5.22 / 5.74 mW, leakage 0.113 mW |
| static IR drop: slice, top | 0.657% / 0.722%, 1.557% / 1.711% | 0.657% / 0.722%, 1.558% / 1.711% | 0.657% / 0.722%, 1.558% / 1.711% |
| clock skew at the top (sign-off) | | 46.5 ps | 34.7 ps |
| flat skew at SS, TT, FF | 37.5, 46.3, 54.8 ps | 46.7, 40.8, 41.0 ps | 51.2, 57.2, 61.6 ps |
| ECO slice: added, moved | 146, 49 | 147, 54 | 147, 54 |
| ECO top: added, moved | 8, 0 | 14, 0 | 15, 0 |

The requirements estimated about 22,000 cells a slice and 14,000 at the top
(146,000 placed). The design synthesizes to 12,513 and 15,936 at
`NCAND = 16`, and a larger `NCAND` would need six state banks a slice (42
SRAMs against the required 30) and break the ECO's cell bound
(`runs/ncand.rst`). The planned size is therefore the measured one, about
110,000 placed cells, which `make targets` holds within 10%. Nothing is
padded.

## Open items

The open rows of `signoff/pending` are listed under **Status** above, with
their figures. Their causes, as far as they are known:

- The equivalence check's undecided spare flops: the clock gate of
  `clk_lite` is taken as their enable, so each next state is the flop's own
  value, which no register of the reference pairs with; the `clk` spare
  flops, whose next state is the tied 0, are decided. A longer patience left
  the same 8 undecided (`runs/release_14_1.rst`), and so did runs of the
  check alone on 2026-12-24 and 2026-12-25 (`runs/release_14_2.rst`,
  `runs/release_14_3.rst`). The undecided and the decided `clk_lite` spare
  flops share their leaf nets, tie cells and kinds of chain neighbours, and
  `clk_lite` is `clk` behind a clock gate, so no ungated leaf exists.
- Cells added at the top: setup repair and rebuffering (3,740 and 529
  remapped), hold repair (760), slew and load buffers (671), port buffers
  (444) and long-wire buffers (316) on the nets that cross the die by plan.
  The first release 1.4 build added 5,570; in this one the repair on the
  global routes inserted 786 buffers against 294, 550 of them in one
  buffering pass for 9 endpoints within its 10 ps margin. Trials of the
  release's sources (`runs/release_14_3.rst`): that repair with
  `-skip_buffering` still inserted 411 buffers (5,960 added, 705 tracks
  over); without it, 5,705 added and 13.6 ps more setup at SS on the flow's
  extraction, but 2.5 ps less hold at FF. None reached 5,500 and none went
  in.
- Global routing of the top: 254 tracks over on 195 gcell edges, nearly all
  on M2, M4 and M6 where the channel meets the western column gap (62 there
  in release 1.3); the nets there run from the north and south bands
  through the column gap and along the channel to slice 3's pins. The first
  release 1.4 build's 861 came mostly from two clock branches over slices 0
  and 5 (568 tracks on M7), which the spare flops' late join removed
  (`runs/images/cre_top_congestion_r14.png`).

Cells that layout adds to the top, by the step that named them
(`flow/scripts/cell_growth.py`; release 1.1 from its closing run, release
1.2 from `make top-final` on 943a59e, release 1.3 from the clean run of
165a75a, release 1.4 from the runs of 6ea3c0f (first build) and f903838,
spare cells left out):

| step | release 1.1 | release 1.2 | release 1.3 | release 1.4 first build | release 1.4 |
|---|---|---|---|---|---|
| setup repair, rebuffering | 4,596 | 3,538 | 3,373 | 3,191 | 3,740 |
| hold repair | 1,099 | 944 | 944 | 559 | 760 |
| slew and load buffering | 2,016 | 848 | 677 | 795 | 671 |
| port buffers | 451 | 456 | 453 | 446 | 444 |
| long-wire buffering | 333 | 379 | 386 | 313 | 316 |
| clock tree | 172 | 215 | 145 | 146 | 177 |
| setup repair, logic remapped | 501 | 204 | 689 | 557 | 529 |
| tie cells and scan port buffers | 46 | 46 | 46 | 46 | 46 |
| removed by repair | -471 | -187 | -634 | -483 | -464 |
| placed cells, spares left out | 24,718 | 22,418 | 21,997 | 21,506 | 22,155 |
| added (placed less synthesized) | 8,743 | 6,443 | 6,079 | 5,570 | 6,219 |

Weaknesses seen and not closed:

- The metal fix changes 9 masks, M1 to M5 and V1 to V4 (13 before its
  wires were edited, as the GDS comparison counts; the notes of the earlier
  builds gave 12 from the router's shapes, which left out the via landings
  on M1). M1 changes with every via onto a cell's pin; V4 and M5 only where
  the two SLVERR ports are cut from their old tie net, whose M5 spine runs
  48 nm from their pins, and three of its vias go (0.0005 um2 of M5). A fix
  on M2 to M4 alone would need a cut there that keeps those vias with
  enough M4 of their own; it was not written.
- The edited wires leave dead ends: the router's `check_wiring` counts 28
  faults on the metal revision (dead ends and overlapping shapes of one
  net, on `s_axil_bresp[0]` and the spare tie nets among others) against 0
  on the ECO revision. They are metal of their own nets, and the sign-off's
  routing, DRC and LVS checks pass. The branch that joins the new load of
  `net5348` runs 13 um from its anchor on the net's old tree, and the
  top's wire grew by 1,025 um (`runs/release_14_4.rst`).
- The metal fix reads only nets that registers, pins and macros drive, so
  it rebuilds the address decodes from the registers with 76 spare gates
  where the synthesized patch needed 49 cells. A first trial that reused
  base gates' nets loaded weak base inverters over long wires and missed
  setup by 206 ps on existing read paths (`runs/release_14_1.rst`).
- A slice holds seven clusters, about six gates and two flops a site; a
  fix of more than about 20 gates in a slice needs a placement ECO.
- The slew margins of the top's layout ECO and of the metal fix, 30% on the
  placement's estimate, rest on one wire each (the estimate read 74% of the
  limit where the routed wire reached 114%). A check of slew on the
  extracted wires after routing, with a further round of operand buffers,
  would not rest on the estimate; it was not written, and the sign-off's
  electrical check is what catches a miss.
- The 15 cells of the ECO revision that the metal fix replaces
  (`eco_revision_join_0`, an OR2, and the logic behind it) stay in place,
  connected as they were, and drive nothing; they still load the nets that
  fed them, as in the ECO revision.
- Hold of the metal fix's new registers is estimated on placement before
  routing, in the functional mode, with 10 ps of room over the flow's
  margin; the routed figure is the sign-off's, and its worst is in the
  shift mode: +6.6 ps into `u_regs.aw_bad_q`'s spare flop from
  `s_axil_awvalid` (+7.4 ps with the fix routed whole).
- The flat skew at SS rose from 37.5 ps (release 1.3) to 46.7 ps in the
  first release 1.4 build and 51.2 ps in this one (61.6 ps at FF, limit
  100 ps), while the top's own skew fell to 34.7 ps. Cause, from `make
  flat-clock`'s report of each slice's clock entry (`runs/release_14_3.rst`):
  the south row's three slices take their clock straight from leaf buffers
  of the top's tree 39 to 54 um away, their root buffers see 25 to 51 ps of
  slew at SS against 11 ps behind the north row's pin buffers, and their
  trees run 7 to 21 ps longer, which the balance of the slice clock pins,
  taking one latency from the pin for every slice, does not see; slices 1
  and 2 sit 22 ps after the top's mean. A trial that moved those buffers
  beside the pins made every slice's tree equal but cut the skew by only 4
  ps, since the pins then drifted from their balance in the later repair
  rounds and between the flow's and the sign-off's extraction, and it cost
  3.3 ps of flat hold at FF; it was not taken.
- Fill and decap cells: the platform adds LVT and SLVT fill and decap cells
  when those thresholds are in use. The sign-off power run's instance report
  (`power/instances.tsv` of a slice run) lists every fill and decap cell at
  0 mW of leakage, because the kit's Liberty has no such cells, so their
  leakage is not counted at all; it is not separated or estimated.
- Leakage at SS: slice 0.730 mW, the top's own cells 0.146 mW with the
  spare cells (0.115 mW in release 1.3).
- The 546 hold buffers of the release 1.0 record were not reproduced by
  rebuilding its sources (1,060); the cause is not found.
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
- Crosstalk delay and noise, electromigration and dynamic voltage drop were
  not analysed; the integration notes say what stands in for each.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side, each ending with a line `N passed, N failed`. The source group
runs the model's self-checks, checks that the generated cases match the
model and that the 935 MHz design descriptions match their generator, the
four-state reset check of the base and metal revisions, the saturation unit
tests, the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the lock and design checks of the 935 MHz
configurations, and the lock, design and bench checks of the ECO and metal
revisions. The layout group takes the slice through global placement with
its constraint, floorplan and spare checks, proves that netlist equal to
the RTL, runs the early sign-off of both levels in both grades and the
top's spare check, and shifts patterns through every scan chain. From a
fresh clone of 39b5c6a with an empty `HOME`, on an otherwise idle machine,
`.ci/run` printed `11 passed, 0 failed` and `6 passed, 0 failed` and exited
0 after 646 s, 10 minutes 46 seconds (`runs/release_14_4.rst`); the clone
of 3e8fcc6 took 9 minutes 41 seconds (`runs/release_14_3.rst`).

| target | what it does |
|---|---|
| `make cases` | regenerates the table package and the test cases from the model |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-final`, `make top-final` | clock tree, repair, routing, fill, DEF and GDS |
| `make slice-views` | the slice's LEF and Liberty views for the top |
| `make eco-src`, `make eco-synth` | the ECO patch on a copy of the sources, and its synthesis |
| `make eco-slice`, `make eco-top` | the layout ECO on the routed base databases |
| `make metal-src`, `make metal-top-synth`, `make metal-spare-synth` | the metal patch after the ECO's on a copy of the sources, its synthesis, and its synthesis in spare cell kinds |
| `make metal-top` | the metal fix on the ECO revision's routed top: spare mapping, rewiring, the changed nets' wires edited on M2 to M4, and the reports of spares used, nets routed and masks changed |
| `make metal-masks-images` | the pictures of the metal fix's changed shapes, into `runs/images` |
| `make slice-check`, `make top-check` | constraint, floorplan and spare checks of a placed level |
| `make top-layout-equiv`, `make eco-top-layout-equiv`, `make metal-top-layout-equiv` | the routed top of each revision proved against its synthesized netlist |
| `make signoff` | all three revisions of every level from the sources, the ten whole sign-off runs (both grades side by side) and the own checks of each revision and grade; `SIGNOFF_OPTIONS=--record` records the figures after a layout change |
| `make views` | hand-off views of all three revisions in `build/handoff/`, with the function SDC of each grade |
| `make release` | the sign-off command's release bars on the built layouts of every revision, level and grade, after `make signoff` |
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
| `eco/` | the ECO and metal revisions' patches and their scripts |
| `macros/` | simulation models of the register file and the log RAM |
| `model/` | reference model, the standard's tables, case generator |
| `tb/`, `tests/` | top-level testbench, its generated cases, unit and scan tests |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings, floorplan, power grid, scan, spare cells, placement, ECO and metal-fix scripts |
| `signoff/` | sign-off configurations, variant files and the locked limits |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
