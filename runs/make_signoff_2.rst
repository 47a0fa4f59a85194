=======================================================
make signoff from a clean checkout, commit 43482e5
=======================================================

We cloned commit 43482e5 into an empty folder, with an empty build folder,
and ran ``make signoff`` once (53 minutes, eight sign-off cores and four
layout threads). It builds the slice from its RTL to GDS and its views, runs
the whole sign-off of the slice, builds the top with the slices merged and
signs it off, runs the project's own checks, then applies the ECO patch to a
copy of the sources, runs the layout ECO on both routed base databases, signs
off the ECO slice and the ECO top, and runs the own checks on them. The clone
had no locked limits beside it, so ``lock`` was not applicable there; the
working tree's runs compare the lock and pass it.

Every layout came out the same as in the stage-by-stage runs, and every
``record`` check compared its figures with ``runs/signoff.csv`` and passed.

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS signoff-slice (402 s)
   PASS signoff-top (1061 s)
   PASS own-checks (186 s)
   PASS signoff-eco-slice (420 s)
   PASS signoff-eco-top (943 s)
   PASS own-checks-eco (164 s)
   6 passed, 0 failed

Own checks of the base revision: ``scan-shift`` (4 and 30 chains in both
simulators), ``xcheck``, ``unit``, ``flat-timing``, ``flat-clock`` and
``targets``. Of the ECO revision: both layout proofs against the patched
netlists, ``eco-scan-shift``, ``xcheck-eco``, ``flat-timing-eco``,
``flat-clock-eco`` and ``targets-eco``. All passed.

==================================  ============  ============  ============  ============
figure                              slice base    top base      slice ECO     top ECO
==================================  ============  ============  ============  ============
setup at SS                         +66.8 ps      +56.9 ps      +67.3 ps      +56.9 ps
hold at FF                          +12.6 ps      +8.3 ps       +12.6 ps      +8.3 ps
static drop                         0.657%        1.553%        0.657%        1.560%
power at SS (estimate)              33.5 mW       206.5 mW      33.7 mW       207.5 mW
placed cells (sign-off's count)     13,671        25,381        13,781        25,383
cells added, moved (ECO)                                        148, 58       2, 0
nets rerouted (ECO)                                             745           17
``bin_rate_pct``                    100           100           100           100
``bin_rate_raw_pct``                78            78            100           100
flat setup, SS                                    +9.9 ps                     +9.5 ps
flat hold, FF                                     +8.3 ps                     +8.3 ps
flat ``clk`` insertion, SS                        479.0 ps                    484.6 ps
flat skew, SS                                     89.0 ps                     94.5 ps
placed cells in all (targets)                     107,407                     108,069
==================================  ============  ============  ============  ============

The ECO slice also resized 113 cells (the 112 bank selects remapped in place
and one inverter) and removed 38 (the stall logic); its [frozen] table kept
pins, pin order, outline and the clock tree, with the eight new flops as the
only new sinks. The ECO top kept its netlist but for the two ``eco_revision``
cells and the data pin of ``u_regs.rdata_q[16]``, and every placement.

``make views`` then wrote the hand-off views of both revisions into
``build/handoff/base`` and ``build/handoff/eco`` (22 s, the ECO top's
abstract and timing views among them): GDS, DEF, LEF, Liberty at SS, TT and
FF, netlist, SPEF and the SDC of both modes, for each level.

Release runs
============

``signoff run --release`` ran on the same layouts in the working tree, one
level and revision at a time:

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

What stays open
===============

The project's own row ``cre_top_routing`` in ``signoff/pending``: global
routing of the top ends over its adjusted capacity (2,387 tracks on 1,172
gcell edges, all with free tracks), although detailed routing closes with no
violation. The record *cre_top, flat balance of the clock and hold on global
routes* gives the cause and the trials. The flat skew of the ECO revision,
94.5 ps against 100 ps, leaves little room.
