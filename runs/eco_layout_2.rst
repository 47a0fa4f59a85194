==================================================
ECO revision, layout on the final base layouts
==================================================

The layout ECO of *ECO revision, layout of the slice and the top* ran again
on the final base layouts: the base slice routed at 04:00 (``final.def``
sha256 ``e54e6c17``) and the base top of commit 58e2ad1 (``final.def``
sha256 ``5ffcac7d``), which are the layouts of the base revision's whole
sign-off runs. It was one ``make eco-slice eco-slice-views
eco-slice-layout-equiv eco-top eco-top-layout-equiv eco-scan-shift`` on four
threads, then a whole sign-off run of each level with ``--record``::

   signoff run -D variant=eco -D work=build/eco -j 4 signoff/cre_slice.toml \
     --out build/signoff/cre_slice-eco-full --record
   signoff run -D variant=eco -D work=build/eco -j 4 signoff/cre_top.toml \
     --out build/signoff/cre_top-eco-full --record

and ``make own-checks-eco``. Both levels give SIGNOFF PASS. Each took two
whole runs, and the first of each failed. The runs wrote the ECO rows
(``cre_slice-eco``, ``cre_top-eco``) into ``runs/signoff.csv``. After the
runs, the repeated legalization of the patch step went into one procedure,
and the ECO rebuilt with it gave the same DEF, GDS, netlist, SPEF and slice
views (same sha256), so the runs stand for the committed scripts.

The top's change, stable by construction
========================================

The top's ``[frozen]`` table keeps the netlist, and its exceptions are the
changed register ``u_regs.rdata_q[16]`` and cells named ``eco_revision*``.
The first top ECO moved pin B2 of an existing AND-OR gate (``_19582_`` in
that base) onto a new OR2 named ``eco_mend_0``, so the frozen check failed,
and gate names change with every base synthesis.

The logic difference now runs with ``--keep-cells --prefix eco_revision_``
at the top. The mend search then looks at the changed point's own pin alone,
the D pin of ``u_regs.rdata_q[16]``, and takes a gate of its old net and
existing nets. No single existing net served for an OR2, so the search goes
on to pairs of nets for one AO21 (old value or both nets) or OA21. Where no
pair serves either, the patched cone is copied as new ``eco_revision*``
cells and joined to the old net, so that the old logic keeps a load and
stays. On the final base the pair served:

.. code-block:: text

   changed points 1
     u_regs.rdata_q\[16\]$_DFFE_PP_/D
   new cells 1
     AO21x1_ASAP7_75t_R 1
     fix: u_regs.rdata_q\[16\]$_DFFE_PP_/D fed by AO21x1_ASAP7_75t_R of _06656_ and _06314_ and _06176_

``_06314_`` is the decode of the PARAMS address and ``_06176_`` the read
data's load term from ``u_regs.ar_full_q``. On the base top of 04:11, before
the pair search was written, the copy took five cells (four of the read
data's OR tree and an OR2). The slice keeps its ECO as recorded before.

Cells and nets per level
========================

Counts of the sign-off command's ``frozen`` figures, and of
``flow/scripts/eco_compare.py`` on the base and ECO DEF files
(``build/eco/LEVEL/reports/eco_compare.txt``):

==============================  ===============  ==============
figure                          ``cre_slice``    ``cre_top``
==============================  ===============  ==============
cells added                     148              2
cells removed                   38               0
cells resized                   113              0
cells moved                     58               0
nets rerouted (sign-off)        745              17
fill cells removed, added       247, 1,980       5, 7
supply shapes                   unchanged        unchanged
pins, outline, clock tree       unchanged,       unchanged
                                8 new sinks
==============================  ===============  ==============

In the slice the patch adds 137 cells and the eight select flops, and the
slew repair three buffers (one BUFx2, two BUFx3). The 113 resized cells are
the 112 bank selects remapped in place (AO32 to AO332) and the inverter
``_14837_`` (INVx1 to INVx3). 57 of the wider AO332 cells and that inverter
moved. The 38 removed cells are the stall logic. The eight flops joined the
leaves ``clknet_leaf_9_clk``, ``clknet_leaf_10_clk`` and
``clknet_leaf_22_clk``, 7.0 to 25.7 um from the register they follow in
the chain. At the top the ECO adds ``eco_revision_mend_0`` and its operand
buffer ``eco_revision_mend_0_A1_buffer26243``.

The supply shapes were checked by comparing the SPECIALNETS sections of the
base and ECO DEF files, shape by shape (digests ``d18d3b91e859fc9d`` in the
slice and ``43d047ffe8bf3cb5`` at the top, the same before and after). The
comparison fails on a DEF with one stripe moved by 1 nm, as the earlier
record shows. The sign-off ``grid`` check passed on both levels too.

Timing and sign-off figures
===========================

Base figures are from the base revision's whole sign-off runs on the same
base layouts (``build/signoff/cre_slice-full``, ``build/signoff/cre_top-full``),
ECO figures from the passing ECO runs.

===========================  ==========  ==========  ==========  ==========
figure                       slice base  slice ECO   top base    top ECO
===========================  ==========  ==========  ==========  ==========
setup at SS, ``func``        66.8 ps     67.3 ps     56.9 ps     56.9 ps
hold at SS, ``func``         21.6 ps     20.3 ps     31.5 ps     31.5 ps
setup at FF, ``func``        243.6 ps    244.3 ps    266.0 ps    266.0 ps
hold at FF                   12.6 ps     12.6 ps     8.3 ps      8.3 ps
setup at SS, ``shift``       3,596.8 ps  3,597.3 ps  1,105.3 ps  1,105.3 ps
clock latency at SS          200.7 ps    201.0 ps    425.9 ps    425.9 ps
clock skew at SS             14.9 ps     20.1 ps     54.3 ps     54.3 ps
static IR drop               0.657%      0.657%      1.553%      1.560%
power                        33.53 mW    33.69 mW    206.53 mW   207.46 mW
placed cells                 13,671      13,781      25,381      25,383
cell area                    1,921.9     1,933.4     3,557.0     3,557.1
                             um2         um2         um2
===========================  ==========  ==========  ==========  ==========

The top's figures take the ECO slice's views (its power counts each slice
with the 33.69 mW of the slice's own run). The worst paths are the same
before and after the ECO at both levels, as the ECO runs' slack items show:

.. code-block:: text

   cre_slice-eco  setup/func/SS 0.067258 ns (at least 0), bin_tvalid to u_bin_queue.count[3]$_SDFF_PP0_/D
   cre_slice-eco  hold/func/FF 0.01262 ns (at least 0), u_stats.gap[1]$_SDFF_PP0_/QN to u_stats.gap[2]$_SDFF_PP0_/SI
   cre_top-eco    setup/func/SS 0.056909 ns (at least 0), u_reduction.oldest_q$_DFFE_PP_/QN to u_reduction.best_sum_q[25]$_DFFE_PP_/D
   cre_top-eco    hold/func/FF 0.008337 ns (at least 0), u_reduction.ring_q[274]$_DFFE_PP_/QN to u_reduction.ring_q[338]$_DFFE_PP_/SI

Paths through the SRAMs rest on typical-only Liberty views, so their
figures are estimates.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's ``frozen`` check allows the eight new sinks of the clock tree
(``clock_tree: frozen.except allows 8 changes``), and the goals on
``cells_added`` (148 of 200), ``cells_moved`` (58 of 400) and
``bench_bin_rate_raw_pct`` (100) passed. At the top ``frozen`` kept the
netlist with ``netlist: frozen.except allows 3 changes``, the D pin of
``u_regs.rdata_q[16]`` and the two new cells, and ``levels`` passed on the
ECO slice's run (``build/signoff/cre_slice-eco-full/report.json says
PASS``). Coverage and mutants of the patched RTL gave 98.5% lines, 95.2%
branches and 100% mutants in the slice, and 98.8%, 97.5% and 96.7% at the
top, where the base top also gives 96.7% mutants.

Own checks
==========

``make own-checks-eco`` passed all seven steps (7 passed, 0 failed), on
the two passing sign-off runs:

==========================  =================================================
step                        result
==========================  =================================================
``eco-slice-layout-equiv``  proved equal, exit 0, ECO slice netlist against
                            the patched netlist of synthesis, ``scan_en`` at 0
``eco-top-layout-equiv``    proved equal, exit 0, slices compared at their
                            pins, ``scan_en`` and ``test_mode`` at 0
``eco-scan-shift``          SCAN PASS in both simulators, 4 chains of the
                            slice and 30 of the top with its slices
``xcheck-eco``              PASS, control outputs known in all 5,862 cycles
                            after reset
``flat-timing-eco``         PASS, worst setup 9.5 ps (func, SS, port to top),
                            worst hold 8.3 ps (FF, inside the top)
``flat-clock-eco``          PASS, ``clk`` insertion 484.6 ps and skew 94.5 ps
                            at SS, ``clk_lite`` 427.3 ps and 2.2 ps
``targets-eco``             PASS, 10 of 10 met, IR drop 0.66% + 1.56% = 2.22%,
                            108,069 placed cells
==========================  =================================================

What failed on the way
======================

* The patch step stopped a trial of the top ECO on the base top of 04:29
  with ``FLW-0973 hold misses by -1.7 ps``. That path
  (``u_init_engine.word_q[4]`` to ``u_slice2/init_word[4]``) is the base's
  own and misses only on placement estimates. It met by 0.2 ps on that
  base's extracted wires. The step now judges setup and hold on the paths
  through the ECO's cells (hold 74.0 ps at the top on estimates) and
  repairs or stops only where those miss. With the hold uncertainty
  raised to 100 ps on a copy of the base constraints it stopped as it
  should (``hold through the ECO's cells misses by
  -17.8 ps``).
* A mend at the register's own pin first failed the script's own recheck
  (``point ... differs after the mends``), because the point's net was not
  updated after its pin moved. It is now.
* The first whole run of the ECO slice failed in two checks:

  .. code-block:: text

     FAIL  lvs          6 of 7 items passed
             fail wells: 37 n-wells reach no tap (fill every row): 46.521,35.4375 um, ...
     FAIL  electrical   1 of 13 items passed
             fail slew/func/SS: 117 pins over; worst _20300_/B2 0.9064 ns (at most 0.32)
             fail capacitance/func/SS: 1 pins over; worst _14837_/Y 73.02 fF (at most 46.08)

  The refill had kept the former ECO strips empty, so an ECO cell placed in
  a strip row stood on an n-well cut off from the row's taps. The strips are
  now filled like every other row (1,980 fill cells added). The 112 new
  bank selects share one qualifier, whose patched net has the same value as
  the base's net ``_14837_/Y``. The difference maps them onto that net, and
  its INVx1 then drove 119 loads in place of 7. The slice's patch step now
  repairs slew and load within the allowance, which gave one resize and
  three buffers on that net alone. The check run that followed
  (``--only lvs,electrical,frozen,goals``) passed lvs, electrical and
  frozen. Its goals errored only because that run measured no bench.
* The first whole run of the ECO top failed in ``electrical`` alone:

  .. code-block:: text

     FAIL  electrical   9 of 13 items passed
             fail slew/func/SS: 3 pins over; worst eco_revision_mend_0/A1 0.6203 ns (at most 0.32), _19241_/B 0.6198 ns (at most 0.32)

  The PARAMS decode comes from a NOR4xp25 at x = 83.4 um, and the AO21
  stands beside the register at x = 40.0 um. The top's patch step must not
  size or buffer existing nets, so an ECO pin whose operand net breaks the
  slew limit on placement estimates now takes a BUFx2 beside the net's
  driver that drives that pin alone. The slew at the loads of ``_06314_``
  was 584 ps on placement estimates before and 156 ps on the global routes
  after. The second whole run had no slew miss.
* A sub-make of ``eco-scan-shift`` started the base top's routing stage at
  05:41. The ECO top's outputs depended on the base DEF's own rule, and a
  base input had changed since the ECO ran. That stage ended in an error
  and its database was replaced by the next base build (05:47), which the
  ECO then took. The base layout's files are now hashed into the ECO's
  stamps and are no prerequisites of any ECO target, so no ECO target
  starts a base stage, and a missing base stops the ECO with its name
  (``.../6_final.odb is missing, the base layout has to be built first``,
  seen with the slice's base results pointed at an empty folder). The
  synthesis of the patched top still depends on the base slice's timing
  view through its own rule, so a change of the base slice can still start
  base slice stages from ``make eco-top``.

Not run or open
===============

* ``targets-eco`` judges the slice's placed utilization on the base's placed
  DEF (53.07%), because the ECO places no slice of its own. The routed ECO
  slice is at 53.70%.
* The flat skew at SS (94.5 ps against 100 ps) and the flat hold at FF
  (8.3 ps) leave little margin, as in the base.
* In the top's mend search only the AO21 branch was taken. The OA21 branch
  never ran, and the copy of a cone joined to the old net ran only on the
  base top of 04:11.
* The synthesis of the patched top depends on the base slice's timing view
  through that view's own rule, as noted above.
