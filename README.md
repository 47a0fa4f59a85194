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

**Status.** Release 1.6 is built from commit 287b243. In it every ready
output, `s_axil_bvalid` and `s_axil_rvalid` read 0 from the first `clk`
edge at which the reset acts until the block leaves reset (8d78ac9, a
change of the base RTL of the top): the ingress holds the stream readies
low with the block reset, and the register slave holds the two response
valids low with the lite reset, as it did the AXI4-Lite readies. The
bench checks this in every reset and adds resets with every stream
offering a beat and with responses waiting. The build ran `make signoff`
once from a clean clone of 287b243 on an empty build folder, with the
figures recorded (`--record`), since the top's layouts are new, and its
11 steps passed (`runs/release_16_1.rst`). The metal revision's sign-off
step first failed when the machine's disk filled with earlier trial
builds; after space was freed, its three steps ran again on the same build
folder and checkout and passed. The slices' RTL
did not change, and the base and ECO slice layouts are identical by DEF
hash to release 1.5's. The slice runs, `cre_slice` and `cre_slice_935` in
the base and ECO revisions, gave SIGNOFF PASS. The six top runs, `cre_top`
and `cre_top_935` in the base, ECO and metal revisions, passed every check
but one and read SIGNOFF OPEN: the equivalence check leaves 7 of the top's
12 `clk_lite` spare flops undecided in the base revision (7 in the
ECO revision and 5 in the metal revision; 8, 8 and 6 in
release 1.5). Those flops exist only in the layout, their `D` is tied and
only the scan chain reads them, so we take this as a limit of the check;
it stands in `signoff/pending` as two rows that begin with "tool:", tried
again on this build with signoff 1.6d. The top is therefore not signed
off. Our own proof of each revision's routed top
against its synthesized netlist stands in and passes (`make
top-layout-equiv`, `eco-top-layout-equiv`, `metal-top-layout-equiv`).
Every own check of every revision and grade passed, `top-goals` included.

The top's layout is a new run on the changed netlist; the ECO revision's
top is the layout ECO on it (12 cells added, none moved) and the
metal revision's is the metal fix on that (84 spare cells, no
cell added, removed, resized or moved, 137 nets rerouted by the
sign-off's count, 8 masks changed: M1 to M4 and V1 to V4). The first layout of the new netlist met hold in
the top alone but read -2.9 ps in flat timing at FF, on `m_res_tready` into
the result skid buffer, because flat timing counts the stream ports from
the mean over the slices' registers too; the routed hold repair now gives
the stream inputs 10 ps more margin than the rest (0eff31b). The layout ECO
and the metal fix needed three mends on the new layout: a metal branch that
ended inside a kept wire left `s_axil_rready`'s net open in extraction
(f7205ab), a spare gate's load took a weak net over its slew limit and made
PARAMS bit 17 miss setup at 935 MHz in flat timing (f7205ab, 958eccf), and
an ECO operand buffer drove 202 um and broke the slew limit at its pin
(a43ba7c). Each is in `runs/release_16_1.rst`, with the trials that failed.

Open in `signoff/pending`, with figures and causes:

- `cre_top:equiv:registers` and `cre_top_935:equiv:registers` (tool), as
  above.
- `cre_top_cells_added`: layout adds 7,091 cells to the top, spare cells
  left out, against a goal of at most 5,500 (6,901 in release 1.5, 6,219 in
  release 1.4); 1,995 of them are hold cells.
- `cre_top_routing`: global routing of the top ends 20 tracks over the
  adjusted capacity (746 in release 1.5), 18 of them on M2, M4 and M6 where
  the channel meets the western column gap; detailed routing closes with no
  violation and the routing, DRC and LVS checks pass.

The last two are layout goals of release jobs, not targets of the
specification. The top's release bars cannot pass while the tool rows
stand, since they allow nothing open. On this build the release bars
(run as the layouts were ready) gave SIGNOFF PASS for the two base slice
runs and SIGNOFF FAIL with `equiv` alone failed for the two base top runs
(28 checks passed each). The ECO revision's bars were stopped unfinished
when the disk filled, and neither they nor the metal revision's were run
again on this build, for lack of time.
`make views` wrote the hand-off views of all three revisions, and its check
read every hand-off SDC at SS and FF and passed (`runs/release_16_1.rst`).
Release 1.5 was built from 456ecfe, release 1.4 from e3fe34a, release 1.3
from 165a75a, release 1.2 from ede5efb, release 1.1 from 79ee274 and
release 1.0 from 43482e5. The base RTL is that of commit 8d78ac9; the ECO
and metal revisions are the patches in `eco/`. Commits after 287b243 change
documents, run records, pictures and the reasons in `signoff/pending`.


## Targets and results

Each figure names the run that made it; the records are in `runs/`. Unless a
row says otherwise, the figures come from the whole runs of the `signoff`
command and the own checks in release 1.6's `make signoff` of 287b243
(`release_16_1`), which recorded them in `runs/signoff.csv`. Where a cell
holds two figures, they are the 850 MHz and the 935 MHz grade, side by
side; one figure holds for both.

The specification's targets, which decide the sign-off:

| target | goal | `cre_slice` base | `cre_top` base | `cre_slice` ECO | `cre_top` ECO | `cre_top` metal |
|---|---|---|---|---|---|---|
| sign-off verdict, 850 / 935 MHz | SIGNOFF PASS | PASS / PASS | OPEN / OPEN on equiv alone (tool row) | PASS / PASS | OPEN / OPEN on equiv alone (tool row) | OPEN / OPEN on equiv alone (tool row) |
| `clk` period, 850 / 935 MHz | 1,176 / 1,069 ps | | | | | |
| setup at SS | 0 ps or more | +118.8 / +76.8 ps | +129.8 / +22.8 ps | +119.9 / +77.9 ps | +129.8 / +22.8 ps | +129.8 / +22.8 ps |
| hold at FF | 0 ps or more | +14.7 ps | +17.5 ps | +14.7 ps | +17.5 ps | +17.5 ps functional and shift |
| equivalence, own proof of the routed top | equivalent | | EQUIVALENT | EQUIVALENT | EQUIVALENT | EQUIVALENT |
| flat timing, slices included | 0 ps or more | | setup +129.8 / +22.8 ps SS, hold +12.2 ps FF (+13.2 ps shift) | | setup +130.1 / +23.1 ps SS, hold +13.5 ps FF (+12.7 ps shift) | setup +126.2 / +19.2 ps SS, hold +13.5 ps FF (+12.4 ps shift) |
| insertion delay, flat | 595 ps (714 `clk_lite`) | | 502.4 ps SS, 340.0 ps FF `clk`; 450.7 ps SS `clk_lite` | | 502.4 ps SS `clk` | 502.4 ps SS `clk` |
| skew, flat | 100 ps | 20 ps inside | 60.8 ps SS, 65.3 ps TT, 69.9 ps FF | | 60.6 ps SS, 64.7 ps TT, 69.3 ps FF | 60.3 ps SS, 64.7 ps TT, 69.3 ps FF |
| static IR drop | 1.0% slice, 2.0% top, 3% together | 0.657% / 0.722% | 1.558% / 1.711% (2.21% together at 850) | 0.657% / 0.722% | 1.564% / 1.719% | 1.564% / 1.719% |
| power at SS, sustained workload | (estimate) | 33.6 / 37.0 mW, leakage 0.73 mW | 207.3 / 227.7 mW, leakage 0.107 mW | 33.8 / 37.1 mW | 208.2 / 228.7 mW | 208.2 / 228.7 mW |
| DRC, LVS, detailed routing | clean | clean | clean | clean | clean | clean |
| die area (locked goal) | 7,400 to 7,500 um2; 63,500 to 65,000 um2 | 7,449.5 um2 | 64,200.1 um2 | 7,449.5 um2 | 64,200.1 um2 | 64,200.1 um2 |
| ECO allowance per slice | 200 added, 400 moved | | | 147 added, 54 moved | 12 added, 0 moved | 0 added, 0 moved, 0 resized; 8 masks (M1 to M4, V1 to V4), 137 nets rerouted |
| cells, planned size | 12,500 a slice, 16,500 top, about 110,000 placed | 12,513 synthesized, 13,923 placed | 15,889 synthesized, 22,980 placed (106,098 in all, spares, taps and fill left out) | 12,781 synthesized, 14,034 placed | 15,906 synthesized, 22,992 placed | 16,118 synthesized, 22,992 placed (as ECO) |
| spare cells | (release 1.4) | 7 clusters, 70 cells, 8.57 um2 | 20 clusters, 272 cells, 30.27 um2 (0.91% of the cell area) | as base | as base | 84 used (78 gates, 3 flops, 2 hold buffers, 1 repeater), tie cells aside |
| SRAMs | 5 a slice, 30 in all | 5 | 30 in all | 5 | 30 in all | 30 in all |
| utilization of the slice, spares included | 52% within 1.5 points, placed | 53.43% placed (54.05% routed) | | 53.43% placed (54.21% routed) | | |
| SLVT share | 28% or less | 4.7% | 2.6% | 4.6% | 2.6% | as ECO |
| `bin_rate_pct` | 100 | 100 | 100 | 100 | 100 | 100 |
| `bin_rate_raw_pct` (distance-two reuse) | 100 in the ECO and metal revisions | 78 | 78 | 100 | 100 | 100 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| coverage, lines and branches | 90% | 98.9%, 95.3% | 99.0%, 97.6% | 98.2%, 94.6% | 98.7%, 97.3% | 98.7%, 97.3% |
| scan chains | at most 700 flops | 4, shifted | 30 in all, shifted | 4, shifted | 30 in all, shifted | 30 in all, shifted |

Layout goals that release jobs set, measured and tracked (the top's by
`make top-goals`), which do not decide the sign-off (same run):

| layout goal | goal | `cre_top` base | `cre_top` ECO |
|---|---|---|---|
| setup margin at SS, for a later ECO | 35 ps at 850 MHz (release 1.2) | +129.8 ps, flat +129.8 ps | +129.8 ps, flat +130.1 ps |
| hold margin at FF | 5 ps (release 1.2) | top +17.5 ps, flat +12.2 ps | top +17.5 ps, flat +12.7 ps (shift) |
| global routing of the top | no edge over adjusted capacity | 20 tracks over (open; 746 in release 1.5, 254 in release 1.4) | as base (layout ECO) |
| cells added by layout at the top | at most 5,500, spares left out | 7,091 (open; 6,901 in release 1.5, 6,219 in release 1.4) | 12 by the layout ECO over the base |

Release 1.5 against release 1.6 (release 1.5 from `runs/release_15_1.rst`,
the first layout of release 1.6, with the routed hold margin of 15 ps for
every path, from the stopped first build of ee387a4 in
`runs/release_16_1.rst`; base revision):

| figure | release 1.5, 850 / 935 MHz | release 1.6 first layout | release 1.6, 850 / 935 MHz |
|---|---|---|---|
| setup at SS: slice, top, flat | +118.8 / +76.8, +125.3 / +18.3, +123.1 / +16.1 ps | top +129.0 / +22.0, flat +128.4 / +21.4 ps | +118.8 / +76.8, +129.8 / +22.8, +129.8 / +22.8 ps |
| hold at FF: slice, top, flat | +14.7, +12.1, +10.0 ps | top +8.5, flat -2.9 ps | +14.7, +17.5, +12.2 ps |
| placed utilization of the slice | 53.43%, spares included | same slice | 53.43%, spares included (same slice) |
| cells added by layout at the top | 6,901 without spares (hold repair 1,599) | 6,933 without spares (hold repair 1,837) | 7,091 without spares (hold repair 1,995) |
| global routing of the top | 746 over | 20 over | 20 over |
| power at SS, slice | 33.6 / 37.0 mW, leakage 0.730 mW | same slice | 33.6 / 37.0 mW, leakage 0.730 mW |
| power at SS, top's own | 5.25 mW at 850, leakage 0.117 mW with spares | | 5.49 mW at 850, leakage 0.107 mW with spares |
| static IR drop: slice, top | 0.657% / 0.722%, 1.558% / 1.711% | | 0.657% / 0.722%, 1.558% / 1.711% |
| clock skew at the top (sign-off) | 22.8 ps | 60.8 ps | 60.7 ps |
| flat skew at SS, TT, FF | 40.9, 40.3, 41.3 ps | 60.8, 65.4 ps, FF not read | 60.8, 65.3, 69.9 ps |
| ECO slice: added, moved | 147, 54 | | 147, 54 |
| ECO top: added, moved | 15, 0 | | 12, 0 |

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
  `runs/release_14_3.rst`); on release 1.6's layouts the whole runs left 7
  (5 in the metal revision). The undecided and the decided `clk_lite` spare
  flops share their leaf nets, tie cells and kinds of chain neighbours, and
  `clk_lite` is `clk` behind a clock gate, so no ungated leaf exists.
- Cells added at the top: setup repair and rebuffering (3,232 and 536
  remapped), hold repair (1,995), slew and load buffers (853), port buffers
  (450) and long-wire buffers (373) on the nets that cross the die by plan.
  The hold repair on the routed top takes a 15 ps margin, and 10 ps more at
  the stream inputs, so that flat timing keeps 5 ps at FF; with 15 ps
  alone the first layout of release 1.6 took 1,837 hold cells and flat hold
  read -2.9 ps. Trials of release 1.4 (`runs/release_14_3.rst`) around the
  repair on the global routes reached 5,705 at best, and none went in.
- Global routing of the top: 20 tracks over in 17 gcells, 18 of them on M2,
  M4 and M6 where the channel meets the western column gap (x = 92 um),
  one in the north band and one in the south band, none on M7
  (`runs/images/cre_top_congestion_r16.png`). Release 1.5's netlist had put
  382 tracks on M7 over the middle slice column and 362 at the same mouth;
  the release 1.6 netlist, on the same floorplan and settings, did not.

Cells that layout adds to the top, by the step that named them
(`flow/scripts/cell_growth.py`; release 1.1 from its closing run, release
1.2 from `make top-final` on 943a59e, release 1.3 from the clean run of
165a75a, release 1.4 from the runs of 6ea3c0f (first build) and f903838,
release 1.5 from the build of 456ecfe, release 1.6 from the build of
287b243, spare cells left out):

| step | release 1.1 | release 1.2 | release 1.3 | release 1.4 first build | release 1.4 | release 1.5 | release 1.6 |
|---|---|---|---|---|---|---|---|
| setup repair, rebuffering | 4,596 | 3,538 | 3,373 | 3,191 | 3,740 | 3,331 | 3,232 |
| hold repair | 1,099 | 944 | 944 | 559 | 760 | 1,599 | 1,995 |
| slew and load buffering | 2,016 | 848 | 677 | 795 | 671 | 836 | 853 |
| port buffers | 451 | 456 | 453 | 446 | 444 | 458 | 450 |
| long-wire buffering | 333 | 379 | 386 | 313 | 316 | 394 | 373 |
| clock tree | 172 | 215 | 145 | 146 | 177 | 185 | 150 |
| setup repair, logic remapped | 501 | 204 | 689 | 557 | 529 | 570 | 536 |
| tie cells and scan port buffers | 46 | 46 | 46 | 46 | 46 | 46 | 46 |
| removed by repair | -471 | -187 | -634 | -483 | -464 | -518 | -544 |
| placed cells, spares left out | 24,718 | 22,418 | 21,997 | 21,506 | 22,155 | 22,793 | 22,980 |
| added (placed less synthesized) | 8,743 | 6,443 | 6,079 | 5,570 | 6,219 | 6,901 | 7,091 |

Weaknesses seen and not closed:

- The metal fix changes 8 masks, M1 to M4 and V1 to V4. M1 changes with
  every via onto a cell's pin. V4 changes in 2 polygons (0.0012 um2); in
  release 1.5 such changes came from the cut of the two SLVERR ports from
  their old tie net, whose M5 spine runs 48 nm from their pins, and took M5
  with them, which is unchanged on this build. Their cause on this build
  was not traced.
- The edited wires leave dead ends and overlapping shapes of one net, on
  `s_axil_bresp[0]` and the spare tie nets among others (28 faults by the
  router's `check_wiring` on release 1.4's metal revision; not counted on
  this build). They are metal of their own nets, and the sign-off's
  routing, DRC and LVS checks pass. The fix's branches join kept wires
  0.3 and 8.0 um from the pins' centre (`runs/release_16_1.rst`).
- The metal route's own check that every changed net is one piece of metal
  reads shapes that touch as joined. On the first metal fix of release 1.6
  a branch that ended inside a kept wire passed it, and the sign-off's
  extraction found the net open (`runs/release_16_1.rst`). The branch's pin
  now ends it on a point of the wire; the check itself was not changed, and
  the sign-off's parasitics check is what catches such a net.
- The metal fix reads only nets that registers, pins and macros drive, so
  it rebuilds the address decodes from the registers with 76 spare gates
  where the synthesized patch needed 49 cells. A first trial that reused
  base gates' nets loaded weak base inverters over long wires and missed
  setup by 206 ps on existing read paths (`runs/release_14_1.rst`).
- A slice holds seven clusters, about six gates and two flops a site; a
  fix of more than about 20 gates in a slice needs a placement ECO.
- The slew margins of the top's layout ECO and of the metal fix, 30% on the
  placement's estimate, rest on one wire each (the estimate read 74% of the
  limit where the routed wire reached 114%). On release 1.6's first ECO top
  an operand buffer that met the margin drove 202 um and its pin reached
  124% routed; a pin more than 100 um from its driver now takes a BUFx6f,
  a rule set on that one wire. A check of slew on the extracted wires after
  routing, with a further round of operand buffers, would not rest on the
  estimate; it was not written, and the sign-off's electrical check is what
  catches a miss.
- The metal fix's spare gates are the nearest free ones of their kind to
  their pins, chosen without timing: on this layout the AOI22 of PARAMS
  bit 17 stands in the south band, 52 um from the INVxp33 that drives one
  of its inputs, and a spare buffer now repeats that net
  (`runs/release_16_1.rst`). Flat setup of the metal top at 935
  MHz is +19.2 ps.
- The 15 cells of the ECO revision that the metal fix replaces
  (`eco_revision_join_0`, an OR2, and the logic behind it) stay in place,
  connected as they were, and drive nothing; they still load the nets that
  fed them, as in the ECO revision.
- Hold of the metal fix's new registers is estimated on placement before
  routing, in the functional mode, with 10 ps of room over the flow's
  margin; the routed figure is the sign-off's: +17.5 ps at FF in both modes, and +12.4 ps in flat timing (shift).
- Flat skew is 60.8 ps at SS and 69.9 ps at FF (limit 100 ps; 40.9 and
  41.3 ps in release 1.5). The top's own registers spread from 441.7 to
  502.4 ps at SS, the latest in the log merge's skid buffers
  (`u_log_merge.g_slice[2].u_skid`), and the sign-off reads the top's clock
  skew as 60.7 ps (22.8 ps in release 1.5); the late leaves were not traced
  on this build. The balance of the slice clock pins takes one latency from
  the pin for every slice, at SS, so the slices' registers sit apart from
  the top's at FF, and flat timing reads the stream inputs' hold below the
  top alone; the routed hold repair gives those inputs 10 ps more for it
  (`runs/release_16_1.rst`).
- Fill and decap cells: the platform adds LVT and SLVT fill and decap cells
  when those thresholds are in use. The sign-off power run's instance report
  (`power/instances.tsv` of a slice run) lists every fill and decap cell at
  0 mW of leakage, because the kit's Liberty has no such cells, so their
  leakage is not counted at all; it is not separated or estimated.
- Leakage at SS: slice 0.730 mW, the top's own cells 0.107 mW with the
  spare cells (0.117 mW in release 1.5).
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
fresh clone of 287b243 with an empty `HOME`, while the metal revision's
sign-off runs ran beside it, `.ci/run` printed `11 passed, 0 failed` and
`6 passed, 0 failed` and exited 0 after 792 s (`runs/release_16_1.rst`);
the clone of 39b5c6a took 646 s on an idle machine
(`runs/release_14_4.rst`).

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
| `make views` | hand-off views of all three revisions in `build/handoff/`, with the function SDC of each grade and the shift SDC, each written whole from a timing session of the layout, then `make handoff-check` |
| `make handoff-check` | reads every hand-off SDC at SS and FF with the hand-off's DEF, SPEF and slice views: no other file or variable read, no error or warning, each budget's reference pin within 5 ps of the mean clock arrival |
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
