==========================================================================
Release 1.5, first build: a picture open until its result has left
==========================================================================

This record follows *Release 1.4, fourth build* (``runs/release_14_4.rst``).
Release 1.5 changes the base RTL of the top, so all three revisions of the
top are laid out again, and writes hand-off SDC files that stand alone. It
gives the defect and the change, the bench's new test, the hand-off SDC,
two layouts of the changed top that missed the hold goal, and the build of
the release: one ``make signoff`` from a clean clone, then the release bars,
the hand-off views and CI.

A result that waits on ``m_res``
================================

The reduction raised a picture's done pulse when the last beat of its result
entered the two-entry skid buffer in front of ``m_res``, not when it left.
The dispatcher then cleared the picture's bit, so ``STATUS.idle`` could read
1 and a third picture could be opened while up to two result beats still
waited on a held ``m_res``. Software that waits for ``idle`` before a reset
or a power-down would cut the result in two.

Since 667e782 the reduction also reports which picture's result has left
(``pic_sent``), from the registered last-beat handshake that ``PICTURES``
counts; results leave in the order in which they are formed, so a toggling
bit names the picture. The dispatcher keeps a picture's bit busy from the
formed result until then (``unsent_q``), for the limit of two open pictures
and for ``STATUS.idle``. The candidate set's take still follows the formed
result, as before. The change is in the base RTL, and the ECO and metal
patches apply to it unchanged.

The unit bench of the reduction checks ``pic_sent`` against the last beats
that it sees leave; with the two bits of ``pic_sent`` swapped it fails.

The bench's test
================

The backpressure run has two more phases (715d198; its first phase's case
files are unchanged, since the sign-off's bench takes twelve runs at most).
Phase 1 offers one picture of one 30-beat tile on slice 2 and holds
``m_res`` after three and then after four of the result's five beats; each
time, after 300 cycles, ``STATUS`` must not read idle and ``PICTURES`` must
read 0. Phase 2 offers eight one-tile pictures back to back on slices 0 to
5, 0 and 1 with ``m_res`` held after four beats of the first result; after
3,000 cycles exactly four descriptors may have been taken (two open
pictures and two in the descriptor port). The bench holds ``m_res`` by
counting the beats transferred and setting the scoreboard's ready percent
to 0 at the count.

The model gave a run's pictures bits from 0 in every phase, which a phase
after one with an odd number of pictures contradicts; the first picture of a
phase now takes the bit that the reduction opens next. No other case
changed.

Runs of the simulator, ``+test=backpressure``, seed 1, before and after the
change (sources before: the RTL of 667e782's parent with the patches):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - revision
     - sources before the change
     - changed sources
   * - base
     - BENCH FAIL, 3 errors: ``STATUS 00000002 reads idle with 3 of the
       result's 5 beats transferred``, the same with 4, ``5 descriptors
       taken in 3000 cycles while the oldest result's last beat waits,
       expected 4``
     - BENCH PASS, 4 descriptors taken
   * - ECO
     - BENCH FAIL, the same 3 errors
     - BENCH PASS, 4 descriptors taken
   * - metal
     - BENCH FAIL, the same 3 errors
     - BENCH PASS, 4 descriptors taken

The sign-off's design and bench checks of ``cre_top`` passed on the changed
sources before the build (12 runs, 15 of 15 bench items).

Hand-off SDC
============

``make views`` copied ``constraints/LEVEL/func.sdc`` and ``shift.sdc`` into
the hand-off with the ``clk`` period added. Those files source a Tcl file of
the sign-off installation for the stream budgets' reference, so they could
not be read without it, and where it exists its procedure gives only
``-clock clk`` unless the tree is marked built before the file is read, so
the budgets counted from the ideal clock edge, 450 to 480 ps from the
reference that sign-off uses at SS.

Since 6a9a8e7, ``flow/scripts/handoff_sdc.tcl`` reads each level's
constraints (``func`` at 850 and 935 MHz, ``shift``) in a session of the
routed layout with the SS, TT and FF corners on the extracted wires and the
tree marked built, and ``write_sdc`` writes them whole. The budgets then
name a ``-reference_pin``: a register clock pin near the mean clock arrival
at every corner. ``make handoff-check``, which ``make views`` runs, reads
each hand-off SDC at SS and FF with the hand-off's DEF, SPEF and slice views
and the kit's files, and fails on a file that sources another or reads a
variable, on an error or a warning while it is read, and on a reference pin
more than 5 ps from the mean arrival of its clock's registers.

Seen to fail: the first version of the script left ``write_sdc``'s
``-library`` on ``set_driving_cell``, which names the SS library, and the
check stopped at FF (``STA-0115 ... no library is named
asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``); the script now drops it. A file
made as before (the constraint file with the period line on top) fails on
three items::

   FAIL base/cre_slice/func_old.sdc at SS: reads no other file
   FAIL base/cre_slice/func_old.sdc at SS: reads no variable
   FAIL base/cre_slice/func_old.sdc at SS: 0 reference pin(s) in the port budgets

Two layouts that missed the hold goal
=====================================

The first layout of the changed top (a clean clone of 667e782, ``make
signoff --record``, stopped after the base steps) passed sign-off but for
the equivalence tool row, and missed the layout goal of 5 ps of hold at FF
in flat timing. A second (19ae674, routed repair margin 10 ps, stopped
after the ECO slice) missed it again. Both worst ends are
``m_res_tready`` into the result skid buffer:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (``make top-goals``)
     - release 1.4
     - margin 5 ps (667e782)
     - margin 10 ps (19ae674)
   * - setup at SS: top, flat
     - +155.1, +148.6 ps
     - +155.1, +157.1 ps
     - +142.5, +139.3 ps
   * - hold at FF: top, flat
     - +9.3, +9.4 ps
     - +6.2, +2.3 ps
     - +6.7, +4.7 ps
   * - cells added by layout
     - 6,219
     - 6,103
     - 6,391
   * - global routing, tracks over
     - 254
     - 746
     - 746

The routed repair ended at +10.2 ps on its own estimate with the 10 ps
margin; detailed routing took about 3.5 ps of that, and flat timing, whose
port budgets count from the mean over the slices' registers too, 2 ps more.
The margin is now 15 ps (456ecfe).

The global routing overflow rose from 254 to 746 tracks with the new
netlist, and is the same in both layouts (it comes before the routed
repair). ``make top-congestion-image`` on the first: M7 382 tracks over in
381 gcells, M2, M4 and M6 together 362 in 175 (250 before). The M7 part is
four nets between the south and the north band that the global router led
straight over the middle slice column, where M7 has almost no free track:
``clknet_leaf_6_clk`` (a clock leaf in the south band that feeds a tree
buffer in the north band, already so after the tree was built),
``net7749`` (``init_word[66]`` to the north row), ``net7026`` and
``net10630``, each in 189 of the gcells over capacity. Detailed routing
closes with no violation. This was not changed in this release.

The build
=========

A clean clone of 456ecfe with its build folder empty (``build`` a link to a
new folder), then ``SIGNOFF_OPTIONS=--record make signoff``, since the top's
layouts are new and their figures had to be written to
``runs/signoff.csv``. The release bars' steps ran beside it, each once the
layouts that it reads were built, and ``make views`` once the metal top was
built, so the step times below are longer than on an idle machine (the
trial layouts also ran beside the first steps):

.. code-block:: text

   PASS signoff-slice (969 s, log build/steps/signoff-slice.log)
   PASS signoff-top (2699 s, log build/steps/signoff-top.log)
   PASS own-checks (232 s, log build/steps/own-checks.log)
   PASS own-checks-935 (38 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (771 s, log build/steps/signoff-eco-slice.log)
   PASS signoff-eco-top (2086 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (264 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (53 s, log build/steps/own-checks-eco-935.log)
   PASS signoff-metal-top (2657 s, log build/steps/signoff-metal-top.log)
   PASS own-checks-metal (211 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (47 s, log build/steps/own-checks-metal-935.log)
   11 passed, 0 failed

Verdicts of the whole runs (every record check wrote its figures, so it
reads N/A):

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slice_935-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cre_top-base (not signed off): 27 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cre_top_935-base (not signed off): 27 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cre_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slice_935-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cre_top-eco (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN cre_top_935-eco (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN cre_top-metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN cre_top_935-metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record

The slices' RTL did not change, and their layouts are identical by DEF hash
to release 1.4's (``sha256sum``, first 16 digits: ``cre_slice/final.def``
04bb8edc570d7b33, ``eco/cre_slice/final.def`` 43d1212769a97416); the slice
figures in ``runs/signoff.csv`` are unchanged. The tops are new
(``cre_top/final.def`` 138effa94f3f5c44, ``eco/cre_top/final.def``
4bee88f0b6d30547, ``metal/cre_top/final.def`` 6adad5a382fb163c).

Figures of the base revision's top, release 1.4 against this build (both
from the sign-off runs and ``make top-goals``, ``make flat-timing`` and
``make flat-clock``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.5
   * - setup at SS, 850 / 935 MHz: top, flat
     - +155.1 / +48.1, +148.6 / +41.6 ps
     - +125.3 / +18.3, +123.1 / +16.1 ps
   * - hold at FF: top, flat
     - +9.3, +9.4 ps
     - +12.1, +10.0 ps
   * - flat skew at SS, TT, FF
     - 51.2, 57.2, 61.6 ps
     - 40.9, 40.3, 41.3 ps
   * - flat insertion at SS, ``clk``
     - 480.5 ps
     - 484.9 ps
   * - cells added by layout (hold repair)
     - 6,219 (760)
     - 6,901 (1,599)
   * - global routing, tracks over
     - 254
     - 746
   * - top's wire length
     - 451,376 um
     - 458,948 um
   * - power at SS, 850 MHz; drop at 850 / 935
     - 207.0 mW; 1.558% / 1.711%
     - 207.1 mW; 1.558% / 1.711%

The ECO revision's top is the layout ECO on the new base: 15 cells added, 0
removed, resized or moved, 147 nets routed again or new (``eco_compare.txt``).
Its setup is +126.4 / +19.4 ps at SS and its hold +12.0 ps at FF; flat
timing +124.4 / +17.4 ps and +10.9 ps (shift +9.1 ps).

The metal revision's top is the metal fix on the ECO top: 75 (72 gates, 3 flops) spare
cells used (``metal_patch.txt``), 0 cells added, removed, resized or moved,
126 nets routed again or new (``metal_compare.txt``; 126 by the
sign-off's count), 72 new nets routed whole and 55 edited
(``metal_route.txt``), three of them with a branch (0.3, 15.6 and 4.8 um
from the pins' centre). ``metal_masks.txt``::

   mask layers whose shapes changed 9: M1 M2 M3 M4 M5 V1 V2 V3 V4
     M4     119 polygons differ, 13.6220 um2
     M5       3 polygons differ, 0.0008 um2
     V4       3 polygons differ, 0.0017 um2

Its setup is +125.1 / +18.1 ps at SS and its hold +12.1 ps at FF in the
functional mode and +10.5 ps in shift; flat timing +122.6 / +15.6 ps, hold
+10.2 ps (shift +7.2 ps). The bench's results of the metal revision equal
the ECO revision's in every run (``bench-compare-metal-signoff``). The
metal fix of the trial layout with the 10 ps margin (a run of ``make
metal-top`` on its checkout) changed the same 9 masks.

Release bars
============

``make release``'s five steps ran on the same build as separate calls of
``scripts/run_steps.sh``, each once its layouts were built (``release-slice``
and ``release-top`` beside the ECO steps, ``release-eco-slice release-eco-top``
in one call, ``release-metal-top`` last). The top's bars cannot pass while
the tool rows stand:

.. code-block:: text

   PASS release-slice (1444 s, log build/steps/release-slice.log)
   FAIL release-top (2315 s, log build/steps/release-top.log)
   PASS release-eco-slice (535 s, log build/steps/release-eco-slice.log)
   FAIL release-eco-top (2354 s, log build/steps/release-eco-top.log)
   FAIL release-metal-top (1278 s, log build/steps/release-metal-top.log)
   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cre_top-base (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top_935-base (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top_935-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top-metal (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top_935-metal (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults

In every top run ``equiv`` is the only failed check, with the same
undecided spare flops as in the whole runs.

Hand-off views
==============

``make views`` on the same build wrote every view and hand-off SDC, and its
last step, ``make handoff-check``, stopped: the base levels' hand-off holds
``6_final.spef``, the other levels ``final.spef``, and the check asked for
``final.spef``. The check was mended (13a0032: it takes the one SPEF beside
the DEF and fails unless there is exactly one), copied into the build's
checkout, and ``make handoff-check`` run again on the same hand-off: 36
sessions passed (12 SDC files, SS and FF). Every reference pin lay within
2.4 ps of the mean clock arrival of its clock's registers (from -2.4 ps,
``cre_top`` at SS, to +2.0 ps). For example::

   PASS base/cre_top/func_850.sdc at SS: u_reduction.done_q[0]$_DFF_P_/CLK at 481.7 ps, mean of 4192 clk registers 484.0 ps, offset -2.4 ps (window 5 ps)
   PASS base/cre_top/func_850.sdc at FF: u_reduction.done_q[0]$_DFF_P_/CLK at 298.1 ps, mean of 4192 clk registers 298.7 ps, offset -0.5 ps (window 5 ps)
   PASS base/cre_slice/func_850.sdc at FF: u_ctu_log.last_flags[58]$_DFFE_PP_/CLK at 127.6 ps, mean of 2300 clk registers 125.7 ps, offset +1.9 ps (window 5 ps)
   handoff-check PASS (36 sessions)

Not checked: the hand-off SDC against the sign-off's own timing sessions.
The sign-off picks its reference pin at one corner a session, so its pins
differ from the hand-off's, which are chosen with all three corners loaded;
both lie near the mean.

Tool rows tried again
=====================

With signoff 1.6d, ``signoff run signoff/cre_top.toml --only equiv`` on the
first layout of the changed top (21 s) left the same 8 ``clk_lite`` spare
flops undecided (``spare_west_0_0_flop_0``, ``spare_west_0_1_flop_0``,
``spare_west_0_1_flop_1``, ``spare_west_1_1_flop_0``,
``spare_west_1_1_flop_1`` and 3 more), and the whole runs of this build the
same 8 in the base and ECO revisions and 6 in the metal revision, whose
fix uses two of them (``spare_west_1_1_flop_0`` and ``spare_west_2_0_flop_0``;
7 in release 1.4). The rows ``cre_top:equiv:registers`` and
``cre_top_935:equiv:registers`` stand; their reasons and those of the two
layout-goal rows in ``signoff/pending`` were updated after the build to its
figures (the verdicts do not read them).

CI
==

From a fresh clone of 13a0032 with an empty ``HOME`` (``env -i`` with the
machine's ``PATH`` and kit variables), while the metal top's release bars
ran beside it, ``.ci/run`` printed ``11 passed, 0 failed`` (the source
steps) and ``6 passed, 0 failed`` (the layout steps) and exited 0 after
685 s. Later commits change documents, run records, pictures and the
reasons in ``signoff/pending``.

What is open
============

* The top is not signed off: the two tool rows stand, and the top's release
  bars fail on them in every revision.
* ``cre_top_cells_added``: 6,901 against at most 5,500. The 15 ps hold
  margin doubled the hold cells; a margin for the stream inputs alone was
  not tried.
* ``cre_top_routing``: 746 tracks over, of which 382 on M7 from four nets
  led over the middle slice column; not changed.
* Setup at 935 MHz fell to +18.3 ps at the top and +16.1 ps flat (+48.1 and
  +41.6 ps in release 1.4). The trial layout of the same netlist with the
  5 ps margin kept +48.1 ps at the top, so the larger hold repair took it.
  It is met, and the 35 ps goal for a later ECO holds at 850 MHz (+125.3
  ps).
* The metal fix's longest branch is 15.6 um; its wiring faults were not
  counted on this build.
