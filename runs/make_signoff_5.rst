=====================================================
make signoff from a clean checkout, release 1.3
=====================================================

We cloned commit 165a75a into an empty folder, with an empty build folder,
and ran ``make signoff SIGNOFF_OPTIONS=--record`` once (1 hour 31 minutes,
04:27 to 05:58, eight sign-off cores a run with both grades' runs side by
side, four layout threads). The layouts had changed from release 1.2, so the
runs wrote their figures to ``runs/signoff.csv`` (committed in b833e60), and
the ``record`` check of each run says N/A, "written, not compared". Every
other check of the eight runs was judged. Each layout was built once and
signed off at both grades.

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slice_935-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_top-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cre_top_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cre_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slice_935-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cre_top_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS signoff-slice (805 s)
   PASS signoff-top (1594 s)
   PASS own-checks (299 s): scan-shift, xcheck, unit, flat-timing, flat-clock, targets, top-goals
   PASS own-checks-935 (45 s): flat-timing, flat-clock, targets at 935 MHz
   PASS signoff-eco-slice (641 s)
   PASS signoff-eco-top (1714 s)
   PASS own-checks-eco (289 s): layout equivalence of both ECO levels, scan shift, xcheck, flat timing and clock, targets
   PASS own-checks-eco-935 (55 s)
   8 passed, 0 failed

In the same checkout, ``make release`` then ran the release bars of all eight
configurations on that build (06:03 to 07:32), where the record check
compared each run with the figures just written, and ``make views`` wrote
the hand-off views of both revisions, each level with ``func_850.sdc``,
``func_935.sdc`` and ``shift.sdc``:

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_top_935-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cre_top_935-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS release-slice (629 s)
   PASS release-top (1776 s)
   PASS release-eco-slice (560 s)
   PASS release-eco-top (2334 s)
   4 passed, 0 failed

The lock is checked in CI (``function-slice``, ``function-top`` and
``function-935``), so it reads N/A here, as in earlier releases.

Figures
=======

From the reports of these runs and the logs of the own checks (ps, mW).

==========================  ===============  ===============  ===============  ===============
figure                      slice 850        slice 935        top 850          top 935
==========================  ===============  ===============  ===============  ===============
setup at SS, base           +105.9           +63.9            +124.5           +17.5
hold at FF, base            +7.3             +7.3             +8.5             +8.5
setup at SS, ECO            +105.8           +63.8            +124.5           +17.5
hold at FF, ECO             +7.4             +7.4             +8.5             +8.5
power at SS, base           33.62            36.94            206.97 (own      227.38 (own
                                                              5.25)            5.77)
power at SS, ECO            33.76            37.09            207.82           228.32
leakage at SS, base         0.734 (2.2%)     0.734 (2.0%)     0.115 own        0.115 own
static IR drop, base        0.657%           0.722%           1.557%           1.711%
static IR drop, ECO         0.657%           0.722%           1.564%           1.718%
==========================  ===============  ===============  ===============  ===============

The top's power counts its six slices from the slice run of the same grade
and revision; its own power is the top's figure less six slices. Leakage is
the report's ``leakage_power_mw``; at the top it is the top's own cells, the
slices counting as blocks.

Flat, the top with its six slices (``make flat-timing``, ``make flat-clock``):

==============================  =======================  =======================
figure                          850 MHz                  935 MHz
==============================  =======================  =======================
setup at SS, base and ECO       +118.4, +118.3           +11.4, +11.3
hold at FF, base and ECO        +6.9, +6.0               +6.9, +6.0
clk insertion, SS and FF        444.2, 304.6             same clock
clk skew, SS, TT and FF         37.5, 46.3, 54.8         same clock
``clk_lite`` insertion at SS    433.5                    same clock
==============================  =======================  =======================

ECO revision: 146 cells added and 49 moved in the slice (at most 200 and
400), 8 added and 0 moved at the top; its netlists proved equal to the
patched RTL (``eco-slice-layout-equiv``, ``eco-top-layout-equiv``:
EQUIVALENT, exit 0); ``bench_bin_rate_raw_pct`` 100 in both grades.

``make targets`` (both grades): slice utilization 53.34% placed (53.80%
routed), SLVT 5.4% of the slice's 13,782 cells and 3.2% of the top's 21,997,
104,689 placed cells and 30 SRAMs, IR together 2.21% (850 MHz) and 2.43%
(935 MHz) of 3%. ``make top-goals``: setup margin and hold margin met, cells
added 6,079 and global routing 65 tracks over, both open under their keys in
``signoff/pending``.

Cells by threshold (``flow/scripts/netlist_summary.py`` on each routed
netlist, taps and fill left out) before, on a build of the release 1.2
sources, and after:

==============  ======================  ======================
level           release 1.2             release 1.3
==============  ======================  ======================
``cre_slice``   13,638 cells: RVT       13,782 cells: RVT
                91.9%, LVT 8.1%,        81.4%, LVT 13.1%,
                SLVT 0%                 SLVT 5.4%
``cre_top``     22,418 cells: RVT       21,997 cells: RVT
                92.5%, LVT 7.5%,        88.0%, LVT 8.9%,
                SLVT 0%                 SLVT 3.2%
==============  ======================  ======================

Before: the release 1.2 layouts at both grades
==============================================

On the build of the release 1.2 sources (12e891e), the sign-off command's
bench, power and IR checks of all four configurations (``--only
bench,power,ir``, each with its own ``--out``): slice 33.47 mW at 850 MHz and
36.77 mW at 935 MHz, leakage 0.677 mW (2.0% and 1.8%), IR 0.657% and 0.722%;
the top's own cells 5.29 and 5.82 mW, leakage 0.064 mW. These runs had no
passing slice run to count (they were partial), so the top's power and IR
there leave the slices out; with them, release 1.2's own record gives 206.1
mW and 1.550% at 850 MHz, and no whole-top power or IR of release 1.2 at
935 MHz was run. Setup and hold of the release 1.2 layouts at 1,069 ps are
in *Speed grade 935 MHz: where the period goes, and the closure*: slice
-28.2 ps and top -61.8 ps at SS, flat -62.4 ps; hold met.

Second clean run, against the recorded figures
==============================================

We cloned commit ce23fa3 (the build sources of 165a75a, with the recorded
figures of b833e60 and documents) into an empty folder with an empty build
folder and ran ``make signoff`` without ``--record`` (06:57 to 08:34). Each
run's record check compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_top_935-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS cre_top_935-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS signoff-slice (1309 s, log build/steps/signoff-slice.log)
   PASS signoff-top (1924 s, log build/steps/signoff-top.log)
   PASS own-checks (277 s, log build/steps/own-checks.log)
   PASS own-checks-935 (50 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (558 s, log build/steps/signoff-eco-slice.log)
   PASS signoff-eco-top (1362 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (283 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (45 s, log build/steps/own-checks-eco-935.log)
   8 passed, 0 failed
