===============
Design review
===============

The plan of antakya-cre was reviewed against the requirements before design
work started. The review worked concrete cases through the plan (bin
sequences through the state loop, reset and clock edges, log traffic, area,
pin and timing budgets) and kept only the faults that a case could show. The
first twelve rows below come from that review. The next five were found
afterwards by reading the plan again, and nothing was run to find them. Five
more are the cases of the release 1.1 change to the slice pins and the
statistics readout, found by reading the change against the release 1.0
global routes. The review of the 935 MHz speed grade gave the next six rows,
and the review of the spare cells and the metal revision of release 1.4 the
last four.

Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the testbench run (``test=NAME``)
or flow run that covers it. A serious case gives a wrong result, a hang or a
missed target. A medium case is a target that the plan must provide for, and
three findings were rated so, two of the speed grade and one of the spare
cells. The last column names the run that checks the case and does not say
that the run has passed. Section names are those of the *antakya-cre block
specification*.

.. list-table::
   :header-rows: 1
   :widths: 38 9 38 15

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - In a run of three bins of one context, the first stall rule held the
       third bin, and the bubble that passed through U ahead of it reloaded a
       state register without a tag. The third bin then took a meaningless
       word, or the bank's word without the second bin's update. A bypass-only
       beat or an input gap inside such a run failed in the same way.
     - serious
     - ``state_q`` is loaded only when a context-coded bin leaves U. It
       carries a context tag and a valid bit that every context load clears,
       and the forward compares against the tag. The stall is kept only for a
       bin of the same context two slots ahead with a coded bin of another
       context between (sections "State loop" and "Stall rule
       (base revision)").
     - ``test=hazards``
   * - Six equal tiles of 256 CTUs end in the same cycle. With the log drained
       one whole tile at a time, the sixth slice starts its drain about 1,280
       cycles late and its next tile waits about 1,000 cycles for log row 0,
       so ``bin_rate_pct`` reads about 83.
     - serious
     - A row is drained as soon as it is written. The merge takes rows from
       the slices round robin, tags each with its slice and CTU in
       ``m_log_tuser``, and sets ``tlast`` on the last CTU of a tile
       (section "CTU log").
     - ``test=workload``, with all six tiles ending together
   * - The divider's toggle was reset with the rest of the block. Held at 0,
       ``clk_lite`` never sampled the reset, so the AXI4-Lite slave kept its
       power-up state (unknown in a four-state simulation, a stray write
       response after a reset in mid-traffic). Held at 1, ``lite_clk`` ran at
       850 MHz into the master.
     - serious
     - An early stage of the reset synchronizer holds the toggle at 0, so
       both divided clocks stop low, and releases it six ``clk`` cycles
       before the block reset ends, so at least two ``clk_lite`` edges sample
       the reset. Every functional clock gate is open while the reset is
       asserted. The minimum reset length counts these edges (section
       "Reset").
     - ``test=reset``, and the four-state reset simulation
   * - The rate was counted from the end of the context load, so four
       pipeline fill cycles held a 2,000-beat tile at 99.8. It also counted
       beats, so bypass-only beats could hide a low rate of context-coded
       bins.
     - serious
     - The rate counts context-coded bins over the cycles from each tile's
       first retirement to its last, less the stalls that the revision
       allows, on a workload in which every beat carries a context-coded bin
       (section "Throughput").
     - ``test=workload``
   * - The AXI4-Lite master runs on the ``lite_clk`` pin, but its port
       budgets counted from the mean clock arrival at the registers. With the
       registers 50 ps behind the pin, the AXI4-Lite inputs miss hold by
       about 33 ps and the flow never reports it.
     - serious
     - ``lite_clk`` is a generated clock on its output port and the
       AXI4-Lite delays count from it. The pin is driven from a leaf of the
       ``clk_lite`` tree beside the AXI4-Lite registers (section "Clocks").
     - sign-off timing, mode ``func``, SS and FF
   * - Six slices run tiles of 256 skipped CTUs with three bins each. They
       produce 1,536 log rows in 1,024 cycles, 1.5 times what ``m_log``
       carries, so the slices are held and the rate falls to about 60.
     - serious
     - None in the design. The requirements fix one 64-bit log port and one
       row per CTU, and no buffer absorbs a sustained excess. The
       specification states the bound of about six beats per CTU on average
       with six slices busy (section "CTU log").
     - ``test=shortctu``, which reports the rate of such a tile
   * - A counter in ``clk_lite`` sees a one-cycle ``clk`` event on every
       other cycle only, so 1,000 retired beats read 500.
     - minor
     - Counters run in ``clk`` and ``clk_lite`` only samples them. A register
       write reaches ``clk`` logic as a single-cycle strobe (section
       "Clocks").
     - ``test=counters``
   * - A base QP is written while a slice is half-way through its context
       load. Its contexts start from two QPs and its totals match no
       candidate.
     - minor
     - The set is written to the shadow register ``CAND_SET`` and taken
       between pictures. ``STATUS`` shows ``pending`` and ``idle`` (section
       "Candidate set").
     - ``test=candset``
   * - At ``NCAND`` = 20 the ECO forward needs 160 select cells, a compare
       and buffers, about 190 of the 200 cells that the ECO may add, before
       any repair.
     - minor
     - The chosen ``NCAND`` must leave at least 40 of the 200 cells for
       repair, which bounds ``NCAND``.
     - first synthesis record in runs/, with the patch's cell count
   * - IR drop judged at the typical corner. A slice at 0.85% there can be
       above 1.0% at SS, the corner of every target.
     - minor
     - Power and IR drop are taken at SS at both levels, and the limit files
       fix that corner (section "Budgets").
     - sign-off ir at both levels
   * - The top holds about 1,450 flops, more than two chains of 700.
     - minor
     - The chain counts are set from the first synthesis, before the scan
       ports are fixed in the RTL (section "Test").
     - first synthesis record in runs/, and the scan shift simulation
       through every chain
   * - The size check allows 1.5 times the limit file's cell figure, so a
       ceiling at twice the estimate passes a netlist that the outline cannot
       hold.
     - minor
     - None. The ceiling stays at twice the estimate because synthesis
       settings alone move the count by about half. The planned size is held
       by the project's size script and by the utilization target (section
       "Budgets").
     - first synthesis record in runs/
   * - The plan took a new candidate set only when no slice was loading or
       inside a tile. Under steady traffic that moment may never come, and a
       set taken between two tiles of one picture splits the picture between
       two sets.
     - serious
     - A set is taken only at the first descriptor of a picture, which the
       dispatcher holds until every earlier tile has sent its totals and
       every slice has finished its context load (section "Candidate set").
     - ``test=candset``
   * - Tiles of the next picture can finish before the last tile of the
       current one. With one set of sums in the reduction their totals had no
       way to stay apart.
     - serious
     - At most two pictures are open. Each tile carries a picture bit, the
       reduction keeps two sets of sums and tile counts, and the first
       descriptor of a third picture is held until the oldest result has
       been sent (section "Pictures").
     - ``test=order``
   * - ``lite_clk`` ran while the block was in reset, so the AXI4-Lite master
       could complete a handshake with a slave that was still in reset. The
       transfer was lost and the master waited for a response that never
       came.
     - serious
     - ``lite_clk`` has a clock gate of its own. It is stopped while the
       reset is asserted and starts two ``clk`` cycles after the block reset
       ends, once the ``clk_lite`` edges inside have reset the slave
       (section "Reset").
     - ``test=reset``
   * - A 32-bit tile total that wraps past 2^32 makes the most expensive
       candidate look like the cheapest.
     - serious
     - Tile totals saturate at 0xFFFF_FFFF and carry an overflow flag, which
       sets the picture's sticky overflow flag (sections "Tiles" and
       "Pictures").
     - ``make unit``: directed tests of the tile accumulators, the CTU
       values and the picture sums, which cross 2^32 in every lane and check
       the stuck value and the flags, and the model's saturation check. A
       beat adds at most 2,473, so a tile needs about 1.7 million beats to
       reach 2^32, which no run of the top-level bench reaches in its time.
   * - The top's IR check had no load for the six slices, so the drop at
       their supply pins would be computed without their current (about
       88 mA from their macros alone).
     - serious
     - No design change. The sign-off IR check counts each hardened block at
       the top with the power of that block's own run by default (section
       "Budgets"). The top's whole run counted 207.4 mW, of which each slice
       brings its own run's 33.7 mW, and read a drop of 1.560% against 2.0%.
     - sign-off ir at both levels: 0.657% in the slice and 1.560% at the top,
       2.217% together against 3%
   * - Moving the slice pins alone relieves neither the gap west of
       ``u_slice1`` nor the channel, since every slice is the same block in
       R0. The statistics of ``u_slice1``, ``u_slice2``, ``u_slice4`` and
       ``u_slice5`` (145 pins a slice) still cross the gap west of
       ``u_slice1`` to reach the registers, the top's worst cut (1,527 nets
       on the release 1.0 global routes).
     - serious
     - A slice gives its counters as one registered 32-bit ``stat_word``,
       chosen by a ``stat_sel`` that the registers drive to all six slices
       and each slice registers. A register read waits the fixed latency
       that this adds (sections "Slice pins" and, in the interface,
       "Registers").
     - ``make top-crossings`` on the global routes before and after
       (*cre_top, routing crossings*); ``test=counters`` (reads of every
       counter in every slice, some taken while the counters count) and
       ``make unit`` (the readout unit test)
   * - The M7 kept over the south row was sized for half its load: the
       north row's statistics leave its south edge and cross the south row,
       and release 1.0 left about 3,700 M7 shorts with no extra reservation.
     - serious
     - The count of nets that must cross a slice includes the statistics
       readout (200 over a south-row slice, 149 over a north-row slice).
       Global routing keeps two M7 tracks for each, and holds the rest back
       over the slice (section "Top").
     - ``make top-final``: detailed routing of the top with no violation at
       the held-back share (*cre_top, routing from the counted crossings*)
   * - The channel between the rows cannot grow to make room, because the
       slices stand on a 2.16 um grid in y and the next step breaks the
       12 um limit.
     - serious
     - No channel is grown. The outline goal leaves one 2.16 um step of the
       south band and 1.08 um of the north band, which were tried and
       recorded.
     - ``make targets`` channel check; the band trials in *cre_top, routing
       from the counted crossings*
   * - With 145 statistics pins the south edge would need 309 of its 310
       pin places.
     - minor
     - The narrowed readout leaves 200 pins on the south edge.
     - floorplan check of the pin edges (``make slice-check``)
   * - The dispatcher also reads ``stat_busy`` for ``STATUS.idle``, so a
       readout that folded it into the selected word would break
       ``STATUS``.
     - minor
     - ``stat_busy`` stays a pin of its own.
     - the bench's ``STATUS.busy`` check on every read of ``STATUS`` in
       every run, and ``make unit`` (the readout unit test)
   * - At 1,069 ps the base slice has no room for the ECO: its forwarding mux
       (an AO22 on the state loop, 30 to 49 ps at SS by threshold) would
       leave the state bits short, with placement and the clock tree frozen
       under the ECO and 52 of its 200 cells left. Faster state flops also
       shorten the ECO's new hold paths at FF.
     - medium
     - The slice's setup is repaired with 30 ps of margin at SS, and the ECO
       script runs on the candidate base before it is chosen (section
       "Speed grades").
     - ``make eco-slice`` on the 935 MHz base (cells added and moved) and the
       sign-off runs ``cre_slice-eco`` and ``cre_slice_935-eco`` (setup at
       SS, hold at FF)
   * - A delay-driven resynthesis for 1,069 ps grows the slice's cells and
       breaks its utilization in the fixed outline (each 1% of cell area adds
       about 0.26 points).
     - medium
     - Synthesis keeps the 850 MHz clock and its netlist; the grade is closed
       by threshold, sizing and the repairs after placement (section "Speed
       grades").
     - ``make targets`` utilization at placement, in both grades' own checks
   * - The AXI4-Lite share at 935 MHz is 214 ps shorter, not 107 ps: the
       budget keeps 1,180 ps of a 2,138 ps period.
     - minor
     - The specification's port table gives both grades' shares (923 ps
       inside at 935 MHz).
     - sign-off timing of ``cre_top_935`` in both revisions
   * - The requirements' SRAM power (2.0 and 1.2 mW) is taken at 850 MHz and
       understates the SRAMs at 935 MHz.
     - minor
     - The 935 MHz limits count 2.2 and 1.32 mW.
     - sign-off power and IR of ``cre_slice_935`` and ``cre_top_935``
   * - The top of the faster grade could count its slices from the 850 MHz
       slice run, since any passing run on the same GDS and RTL serves.
     - minor
     - ``cre_top_935`` names the ``cre_slice_935`` run of its revision as its
       slice's report, and ``cre_top`` the ``cre_slice`` one.
     - sign-off levels check and power of ``cre_top_935`` in both revisions
   * - With one design description for both grades, the bench and the power
       run would take the 850 MHz clock, and the 935 MHz power would be about
       10% low.
     - minor
     - Each grade has its own design description (section "Speed grades").
     - sign-off power of both grades, and ``make designs-check`` in CI
   * - A slice's spare cells cannot serve a fix of a few dozen gates. The
       room under its utilization ceiling is (53.5 - 53.34)% of the
       7,071.5 um2 core, about 11 um2. A cluster of two ``SDFHx1``, one
       each of NAND2, NOR2, INV, AOI22, OAI22 and BUFx2 and a tie pair is
       1.225 um2, so seven to nine clusters fit, 42 to 54 gates and 14 to 18
       flops in all. With two clusters along each bank edge and one or two by
       the queue and the log control, a fix site reaches 6 to 20 gates, and a
       per-lane change of two gates in 16 lanes cannot be made in metal.
     - medium
     - The slice's seven clusters are sized from that room, and the
       specification states that a slice site serves about six gates and two
       flops, or about 20 gates with its neighbours. A per-lane change, or one
       of the ECO revision's size, is a placement ECO. A fix of a few dozen
       gates is planned at the top, beside the register slave (section "Spare
       cells").
     - the spare inventory by region and the utilization check at placement
       (``make slice-check``), in both grades
   * - The plan stacked the log RAM above the bank column. The column's two
       33.6 um bank pairs and the 42 um RAM need about 109 um, and 115 um
       with their halos, against a 106.38 um core, and the RAM's pins lie on
       one vertical edge, so it cannot be turned to fit.
     - minor
     - The log RAM stands in the north-east corner with its pins facing west,
       as the specification and the built floorplan already had it, and the
       slice's log-control cluster faces those pins (sections "Slice macros"
       and "Spare cells").
     - the slice floorplan check of macro places and orientation
       (``make slice-check``)
   * - Spare flops placed before global placement are taken by the scan
       stitch as scan cells. Left in the chains against the plan, their tied
       ``SI`` and ``SE`` nets get a second driver. Left out, a fix must cut a
       chain link and move ``SE`` off its tie in metal, and the hold of the
       new shift link could then be repaired only with spare buffers.
     - minor
     - Spare flops are stitched into the chains in the base like every other
       flop, with ``SE`` on ``scan_en`` and only ``D`` tied, so a fix rewires
       ``D`` and the functional loads and no chain (section "Spare cells").
     - the scan shift simulation through every chain in all three revisions
       (``make scan-shift``, ``make eco-scan-shift`` and
       ``make metal-scan-shift``)
   * - The west clusters of the top held only ``clk_lite`` flops. The
       register slave also has ``clk`` registers (the write strobes into the
       ``clk`` logic) and reads the counters from ``clk`` logic, so a fix
       there would find no ``clk`` flop beside it.
     - minor
     - Each of the six clusters by the register slave holds two ``clk_lite``
       flops and one ``clk`` flop (section "Spare cells").
     - the spare inventory by region and clock in the top's floorplan check
