===========================================
Testbench for closure and the ECO revision
===========================================

This record keeps the testbench changes made for closure and for the ECO
revision, the runs that checked them and what failed on the way. Runs by
hand used Verilator with the sign-off command's build options, and the
four-state simulator through ``make xcheck``.

AXI4-Lite readies and their false path
======================================

The constraints of the top carry a false path from ``clk`` to the AXI4-Lite
ready pins. The readies are ``clk_lite`` registers, and the lite reset
(stage 4 of the release chain, a ``clk`` register) forces them low at the
pins. The false path holds only if no ``lite_clk`` edge samples a change
that the lite reset makes. From the RTL of the clock and reset unit and of
the registers, such a change comes in two places:

* The lite reset falls one ``clk`` edge after the synchronized reset. The
  synchronized reset already closes the ``lite_clk`` gate, so that edge has
  no ``lite_clk`` edge and neither has the next. If the previous ``clk``
  edge had one, it was the last before the stop.
* On release the readies rise at the ``clk_lite`` edge after the lite reset
  ends, two ``clk`` cycles before ``lite_clk`` starts.

Every other change of a ready comes from a ``clk_lite`` edge on which
``lite_clk`` also rises: a ready falls when that edge takes a transfer on
its channel and rises when it takes the response (B for the write
channels, R for the read channel).

The bench checks this with the concurrent assertion ``lite_ready_quiet``
(``cre_tb.lite_ready_quiet`` in ``tb/cre_tb.sv``), active in every run from
the first reset on. It samples the readies, the valids, the responses and a
count of ``lite_clk`` edges at each falling edge of ``clk``. When a ready
changed at a ``clk`` edge without a ``lite_clk`` edge, the next ``clk`` edge
must have none either. When it changed at a ``lite_clk`` edge, a fall needs
the channel's valid and a rise the channel's response before that edge.

All twelve runs pass with it. An instrumented copy of the bench (in
``/tmp``, not committed) counted the changes that the assertion judged:

=====================  ==========================  =====================
run                    changes at lite_clk edges   changes while stopped
=====================  ==========================  =====================
``test=reset``         609                         100
``test=regs``          497                         1
``test=backpressure``  75                          1
``test=workload``      75                          1
=====================  ==========================  =====================

The assertion was seen to fail on three copies of the RTL in ``/tmp``:

================================================  ========  ======================================
change in the copy                                run       result
================================================  ========  ======================================
``lite_clk`` gate enable without the              reset     25 ``lite_ready_quiet`` errors, and
synchronized reset (``port_en_q & rst_lite_n``)             no transfer held through a reset
readies also forced by the slice reset, which     reset,    1 ``lite_ready_quiet`` error at the
rises at the first ``lite_clk`` edge              regs,     first reset, BENCH FAIL
                                                  workload
readies also forced by the block reset            reset,    1 ``lite_ready_quiet`` error at the
delayed by one ``clk`` register, which rises      regs,     first reset, BENCH FAIL
one ``clk`` cycle before ``lite_clk`` starts      workload
================================================  ========  ======================================

The first copy is the case that the comment in the clock and reset unit
warns of: with the gate open, half of the resets fall on a ``lite_clk``
edge. It failed the same way in the four-state simulator (25 errors, exit
1), and ``make xcheck`` passes on the frozen RTL with the assertion in.

.. code-block:: text

   ERROR cycle 933: lite_ready_quiet: an AXI4-Lite ready changed where lite_clk can sample it, aw w ar now 000
   ERROR cycle 3018: no transfer was held through a reset, so the first-edge rule went unchecked
   BENCH FAIL: 26 errors

Log merge order after reset
===========================

The log merge keeps the slice it served last and takes the next row from
the slice after it. Its reset value is slice 0, so slice 1 goes first, and
the pointer moves only when a row is taken. The interface document now
states this where requests meet, the model has it as ``LogMerge``, and the
``reset`` case gives the expected order in ``merge.hex``.

For the test, each tile of the ``reset`` case opens with four CTUs of one
coded beat, without stalls, in every slice. In the ``reset`` run the bench
offers the bins only 400 cycles after the last descriptor is taken, when
every slice has loaded its contexts, so all six slices send their first
rows to the merge in one cycle. The first 24 rows must then come from slices
1, 2, 3, 4, 5, 0 and so on. The run checks this after the first reset, after
the resets during register transfers and after the clean reset. Before the
clean reset the case runs in full, and the bench requires that its last row
did not come from slice 0, since the check would be blind to a pointer that
the reset left alone. In the passing run that row came from slice 3.

The check was seen to fail on two copies of the merge in ``/tmp``:

=====================================  ============================================================
change in the copy                     result of ``test=reset``
=====================================  ============================================================
pointer resets to slice 5              ``m_log row 0 after reset from slice 0, expected slice 1``,
                                       BENCH FAIL
pointer without reset                  passes the first two checks, then
                                       ``m_log row 0 after reset from slice 4, expected slice 1``
                                       after the clean reset, BENCH FAIL
=====================================  ============================================================

The second copy passed a first version of the run, in which the replay after
the clean reset followed the resets during transfers with no traffic in
between, so the pointer was at 0 already. That is why the case now runs in
full before the clean reset.

Revisions and the sustained raw rate
====================================

The bench takes the revision from the package (``cre_pkg::REVISION``) and
fails when ``PARAMS.REVISION`` reports another. The model's slices count
the stalls of the base rule in revision 0 and none in revision 1. The case
generator now simulates every case in both revisions and stops unless the
results and CTU rows are the same, the ECO revision has no stall and its
span is shorter by the base stalls. ``count.hex`` keeps the base figures,
and the bench takes the stalls as 0 and the span as shorter by them in the
ECO revision.

The ``workload`` case has a second phase. Between the phases the bench waits
for the results and for ``STATUS.idle``, checks the counters and clears them.
The first phase is the workload as before, and it gives ``bin_rate_pct``,
the power activity and the rate with context loads. In the second phase
every slice takes one tile of 1,500 beats, each with a context-coded bin, in
which 35% to 38% of the bins reuse the context of the bin two places
earlier with a bin of another context between. The input never runs empty
and no output is held, so ``SPAN`` is exact. The bench prints ``FIGURE
bin_rate_raw_pct``, the lowest ``100 * BINS / SPAN`` over the slices. It
requires 100 and no stall in the ECO revision, and below 100 with the
model's stall count in the base revision. Results and CTU rows are compared
with the model in both.

Both revisions were run by hand, the ECO revision on a copy of the RTL in
``/tmp`` with the patch of ``eco/`` applied:

===============================  =========================  ==================
figure, ``test=workload``        base revision              ECO revision
===============================  =========================  ==================
``bin_rate_pct``                 100                        100
``bin_rate_raw_pct``             78                         100
second phase, ``STALLS``         347 to 400 a slice         0
second phase, ``SPAN``           1,847 to 1,900 a slice     1,500
rate with context loads          80.9%                      88.0%
cycles                           8,370                      7,668
===============================  =========================  ==================

All twelve runs pass on both. The ECO checks were seen to fail on two more
copies. With the stall removed and no forward, the CTU rows and results are
wrong (612 errors). With the forward and the stall rule both in, ``STALLS``
and ``SPAN`` miss in every slice, ``bin_rate_raw_pct`` is 78 and the bench
reports ``bin_rate_raw_pct 78 in the ECO revision, expected 100``.

Function checks of both revisions
=================================

The whole function group ran on the base revision at both levels, with four
threads:

.. code-block:: text

   signoff run signoff/cre_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/v-top
   PASS  bench        15 of 15 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 351 s
   figures: bench_bin_rate_pct=100 bench_bin_rate_raw_pct=78 bench_cycles=8370
   signoff run signoff/cre_slice.toml ... --out build/signoff/v-slice
   PASS  bench        15 of 15 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 170 s

Lock and design passed at both levels too. Coverage is 99.09% of lines and
97.81% of branches at the top, 99.23% and 95.90% at the slice. The mutant
results are in *Mutant survivors of the function checks*. ``make
model-test cases-check xcheck unit`` passed (38 model tests, control outputs
known in all 5,862 cycles after reset, three unit tests in Verilator and the
simulator).

The ECO revision's configuration checks lock, design and bench on the
patched copy (``make function-eco SIGNOFF_CORES=4``, which builds
``make eco-src`` first). Both levels passed with
``bench_bin_rate_raw_pct=100`` and ``bench_cycles=7668``.

===================  ===============  =========  ===============  =========
run                  base cycles      base s     ECO cycles       ECO s
===================  ===============  =========  ===============  =========
``workload``         8,370            0.145      7,668            0.120
``shortctu``         6,898            0.112      6,898            0.116
``backpressure``     2,536            0.041      2,536            0.042
``hazards``          1,970            0.028      1,970            0.034
``stalls``           1,866            0.030      1,810            0.032
``sizes``            19,756           0.183      19,748           0.317
``order``            9,786            0.139      9,594            0.142
``candset``          3,204            0.047      3,134            0.062
``counters``         556,402          4.789      564,752          5.847
``reset``            6,282            0.096      6,282            0.111
``regs``             2,376            0.034      2,376            0.036
``logfull``          27,680           0.416      27,680           0.266
===================  ===============  =========  ===============  =========

The times are Verilator's wall time at the top level. The command counts
6.05 s of simulation for the base runs and 7.06 s for the ECO runs, within
the 40 s that the bench may take. The ``counters`` run takes 8,350 cycles
more in the ECO revision, although its first part has no stall there. We
did not look into the cause, since no check of the run depends on its
timing.

What failed on the way: the first message of ``lite_ready_quiet`` printed
``$past`` values from its action block, which Verilator gave as a long
garbage number, so it now prints the readies as they stand. The first
version of the merge check after the clean reset was blind, as described
above. No check failed in the final runs. The gate-level runs of the
sign-off command were not run here, and the ``counters`` run now takes
556,402 cycles, which they repeat on both netlists from four starts.
