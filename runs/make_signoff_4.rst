===================================================
make signoff from a clean checkout, release 1.2
===================================================

We cloned commit 943a59e into an empty folder, with an empty build folder,
and ran ``make signoff`` once (1 hour 50 minutes, eight sign-off cores and
four layout threads). It failed one of six steps: the ECO top. The cause was
in the top's layout ECO, not in the sign-off command, and was fixed in
ede5efb, which changes only the ECO's placement of new cells at the top. In
the same checkout, updated to ede5efb, the stamps rebuilt only the ECO top
(the ECO slice's DEF and every base layout kept their content, checked by
hash), and the failed step and the ECO own checks were run again. No second
whole ``make signoff`` from a clean checkout of ede5efb was run for this
record.

.. code-block:: text

   make signoff at 943a59e
   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cre_top-eco (not signed off): 29 passed; failed: electrical; not applicable: lock, antenna, rebuilt, faults
       fail slew/func/SS: 22 pins over; worst eco_revision_18054/A2 0.3679 ns (at most 0.32), eco_revision_18052/B2 0.3475 ns (at most 0.32)
   PASS signoff-slice (777 s)
   PASS signoff-top (2227 s)
   PASS own-checks (381 s)
   PASS signoff-eco-slice (858 s)
   FAIL signoff-eco-top
   PASS own-checks-eco
   5 passed, 1 failed

The ECO top's legalizer, with every standing cell locked, had found no free
sites near one new cell and put it 175.7 um from its connections; its wires
broke the slew limit at 22 pins. In release 1.1 the top had room there; the
release 1.2 top is denser after its hold cells went in on the routed top.
ede5efb first moves each new cell to the nearest run of fill that holds it
(the farthest now goes 13.9 um), so that still no standing cell moves.

.. code-block:: text

   after ede5efb, same checkout
   SIGNOFF PASS cre_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS signoff-eco-top
   PASS own-checks-eco
   make release-eco-top: SIGNOFF PASS cre_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The release bars (``make release``, ``--release``, where any open item
fails) ran on the same build; the slice base and ECO and the top base ran on
the build of 943a59e, whose layouts ede5efb leaves unchanged:

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's own open items (``cre_top_cells_added``, ``cre_top_routing``
in ``signoff/pending``) are no checks of the sign-off command, so its
release bars pass with them listed; ``make top-goals`` shows them open.

Own checks of the base revision: ``scan-shift``, ``xcheck``, ``unit``,
``flat-timing``, ``flat-clock``, ``targets`` and ``top-goals``. Of the ECO
revision: both layout proofs against the patched netlists,
``eco-scan-shift``, ``xcheck-eco``, ``flat-timing-eco``, ``flat-clock-eco``
and ``targets-eco``. All passed. ``record`` compared every run's figures
with ``runs/signoff.csv`` and passed.

==================================  ============  ============  ============  ============
figure                              slice base    top base      slice ECO     top ECO
==================================  ============  ============  ============  ============
setup at SS                         +50.3 ps      +45.2 ps      +50.5 ps      +44.9 ps
hold at FF                          +5.2 ps       +11.9 ps      +5.3 ps       +11.9 ps
static drop                         0.657%        1.550%        0.657%        1.557%
power at SS (estimate)              33.5 mW       206.1 mW      33.6 mW       207.0 mW
top's own power (top less slices)                 5.29 mW
placed cells (sign-off's count)     13,638        22,418        13,752        22,426
cells added, moved (ECO)                                        148, 53       8, 0
nets rerouted (ECO)                                             703           177
``bin_rate_pct``                    100           100           100           100
``bin_rate_raw_pct``                78            78            100           100
mutants, all and control            30/30, 20/20  29/30, 18/20  30/30, 20/20  29/30, 18/20
coverage, lines and branches        98.9, 95.3    99.0, 97.5    98.2, 94.6    98.7, 97.2
flat setup, SS                                    +44.6 ps                    +44.3 ps
flat hold, FF                                     +10.6 ps                    +10.6 ps
flat ``clk`` insertion, SS / FF                   487.3 / 324.7               487.6 / 324.8
flat skew, SS / TT / FF                           50.7 / 54.0 / 54.5          50.7 / 53.8 / 54.4
placed cells in all (targets)                     104,246                     104,938
==================================  ============  ============  ============  ============

Against release 1.1 (*make signoff from a clean checkout, release 1.1*):
the top's setup at SS fell from +106.8 to +45.2 ps (the recovery gives
slack beyond 60 ps on the estimate back as area), hold at FF rose from +9.0
to +11.9 ps, the top's power is 206.1 against 206.0 mW (its own share 5.29
against 5.23 mW), the drop is unchanged, and the flat skew rose from 41.3 to
50.7 ps at SS and from 38.8 to 54.5 ps at FF, all within their limits
(100 ps skew, 595 ps insertion). Flat, the slices' registers sit 9.3 ps
before to 9.8 ps after the top's mean at SS and 15.4 ps before to 5.1 ps
after it at FF.

The goals of the top's recovery (``make top-goals`` in this run):

.. code-block:: text

   cre_top_cells_added      open (pending)     cells added by layout 6,443 (at most 5,500)
   cre_top_setup_margin     met                setup at SS: top +45.2 ps, flat +44.6 ps (at least +35)
   cre_top_hold_margin      met                hold at FF: slice +5.2 ps, top +11.9 ps, flat +10.6 ps (at least +5)
   cre_top_routing          open (pending)     global routing 20 tracks over, detailed routing 0 violations (none)
   record                                      top's own power 5.29 mW at SS on the workload, drop 1.550%

Afterwards ``make views`` in the same checkout wrote both revisions'
hand-off views under ``build/handoff/``.

Confirmation: a second clean checkout, of d729133 (the sources of ede5efb
with documents only after it), ran ``make signoff`` once from an empty
build folder, 6 passed and 0 failed:

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS signoff-slice (657 s)
   PASS signoff-top (1967 s)
   PASS own-checks (368 s)
   PASS signoff-eco-slice (845 s)
   PASS signoff-eco-top (2013 s)
   PASS own-checks-eco (390 s)
   6 passed, 0 failed

The release bars and ``make views`` were not run again in this second
checkout; they ran on the first, whose layouts are the same.
