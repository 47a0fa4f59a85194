==========================================================================
Release 1.6, first build: readies and response valids low in reset
==========================================================================

This record follows *Release 1.5, first build* (``runs/release_15_1.rst``).
Release 1.6 changes the base RTL of the top in two places, so all three
revisions of the top are laid out again. It gives the two defects and the
change, the bench's new checks, and the build of the release: one ``make
signoff`` from a clean clone, then the release bars, the hand-off views and
CI.

Two handshake outputs behind a reset
====================================

Both defects had one cause: a handshake output that is a register behind a
reset, driven straight to its pin.

The stream readies ``s_bin_tready`` and ``s_desc_tready`` came from the
``ready_q`` registers of the ingress's skid buffers, which the block reset
clears. At the first ``clk`` edge at which that reset acts (edge 4, counting
the first edge after ``rst_n`` falls as edge 1) they still read 1, so a beat
offered there was taken at the edge that cleared the buffer behind it. The
requirements allow no port to accept a transfer while the logic behind it is
in reset.

``s_axil_bvalid`` and ``s_axil_rvalid`` came from ``bvalid_q`` and
``rvalid_q``, ``clk_lite`` registers that keep their value while ``clk_lite``
is stopped in reset. A write response or read data that waited when
``rst_n`` fell stayed valid through the whole reset and fell only at the
``clk_lite`` edges of the release. The AMBA AXI protocol specification asks
a slave to drive both low during reset.

Since 8d78ac9 the ingress ANDs the skid buffers' readies with the block
reset at the pins, and the register slave ANDs ``bvalid_q`` and ``rvalid_q``
with the lite reset, as it already did for the AXI4-Lite readies. Every
ready, ``bvalid`` and ``rvalid`` now read 0 from edge 4 until the block
leaves reset; ``m_res_tvalid`` and ``m_log_tvalid`` stay 0 from edge 5. The
lite reset is a ``clk`` register that changes only where no ``lite_clk``
edge samples it, so the constraints' false path from ``clk`` to the
AXI4-Lite readies now also names ``s_axil_bvalid`` and ``s_axil_rvalid``.
The stream readies' new path, from the block reset register to the south
pins, is timed in one cycle against the port budgets and needs no
exception. The ECO patch applies unchanged; the metal patch changes only in
its context lines around the two valids.

The bench's checks
==================

The window check of every reset (6277b8b) holds every ready and both
response valids at 0 from edge 4, where it began at edge 5 and looked at
``bvalid`` and ``rvalid`` only at the end of the reset. It runs in every
reset of every run. The ``reset`` run adds two resets after the resets
over register transfers:

- a reset of eight cycles with ``s_bin_tvalid`` at 0x3F and
  ``s_desc_tvalid`` at 1 from edge 1 until ``rst_n`` rises,
- two resets of 22 cycles with a write of ``CAND_SET`` answered and a read
  of ``ID`` answered, both waiting under ``bready`` and ``rready`` held at 0
  by the AXI4-Lite master's ready percent, with ``rst_n`` falling in the
  ``clk`` cycle after a ``lite_clk`` edge and one cycle later (287b243); both
  transfers must be lost with each reset.

The assertion ``lite_valid_quiet`` checks the new false path: a response
valid that changes at a ``clk`` edge without a ``lite_clk`` edge must find
``lite_clk`` stopped at the next edge, and at a ``lite_clk`` edge a valid may
fall only when that edge takes its response. No run is added, since the
sign-off's bench takes twelve runs at most.

The assertion was seen to fail on a scratch copy whose ``lite_clk`` gate
enable lacks the synchronized reset, so that ``lite_clk`` still has an edge
where the lite reset falls. With the response reset at one phase only
(6277b8b) it never fired there; with both phases the reset run reported
one ``lite_valid_quiet`` error, beside 25 of ``lite_ready_quiet``:

.. code-block:: text

   ERROR cycle 4802: lite_valid_quiet: an AXI4-Lite response valid changed where lite_clk can sample it, b r now 00

Runs of the simulator, ``make xcheck`` (``+test=reset``, seed 1), before and
after the change (sources before: the RTL of 8d78ac9's parent, with the new
bench):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - sources
     - result
     - first errors
   * - before
     - BENCH FAIL, 7 errors at the first reset (cycles 3 to 7)
     - ``s_bin_tready 111111 in reset, 4 clk edges after rst_n fell``;
       ``s_desc_tready 1``; ``bvalid x rvalid x``
   * - before, window check left off for the first reset (scratch copy)
     - BENCH FAIL, 158 errors in the later resets
     - ``s_bin_tready 111111`` and ``s_desc_tready 1`` at edge 4;
       ``bvalid 1 rvalid 0``
   * - after
     - BENCH PASS, 7,713 cycles, no error (8,110 with both response phases)
     -
   * - after, metal revision (``make xcheck-metal``)
     - BENCH PASS, 13,453 cycles (13,842 with both response phases)
     -

``make ci`` on the changed sources (before the commit) passed 11 source
steps and 6 layout steps; the function check of the top caught 29 of 30 and
18 of 20 mutants, and the three survivors are the three listed in *Mutant
survivors of the function checks* (now numbered 25, 100 and 108).

First layout: flat hold at the stream inputs
============================================

The first build (``SIGNOFF_OPTIONS=--record make signoff`` from a clean clone
of ee387a4) laid the top out again on the changed netlist and was stopped
after its own checks. Both top runs read SIGNOFF OPEN on ``equiv`` alone, as
in release 1.5, and the slice's layout was identical by DEF hash to release
1.5's (04bb8edc570d7b33). Global routing ended 20 tracks over, against 746
in release 1.5, with the same floorplan and settings. The own checks failed
on flat timing:

.. code-block:: text

   FAIL hold func FF: WNS -2.9 ps, TNS -8.4 ps, 7 of 38405 endpoints miss
   FAIL hold shift FF: WNS -2.9 ps, TNS -8.8 ps, 7 of 38404 endpoints miss
       -2.9  port to top            m_res_tready -> u_reduction.u_res_skid.main_data[55]$_DFFE_PP_/D
   cre_top_hold_margin      FAIL (missed)      hold at FF: slice +14.7 ps, top +8.5 ps, flat -2.9 ps (at least +5)

The top alone met the same path with +8.5 ps. The top's constraints count
the stream ports from the top register nearest its own mean clock arrival
(``u_reduction.hold_q[116]``, 279.5 ps at FF); flat timing counts them from
the mean over every register, the slices' included, and its reference
register (in ``u_slice3``) came at 270.8 ps. The slice clock pins are
balanced at SS, so at FF the slices' registers sit before the top's own,
and the routed hold repair, which reads the top's constraints, gave these
paths 8.7 ps less than flat timing asks. ``m_res_tready`` fans out through
one OR2 to 33 ends of the result skid buffer, and the ends that took hold
cells are also the top's worst setup paths at 935 MHz (+22.0 ps), so a
larger margin for every path was not the remedy.

Since 0eff31b the routed repair session counts the stream inputs' minimum
delay from the top register nearest its mean arrival at both corners, less
``TOP_STREAM_HOLD_MARGIN`` (10 ps), so that the hold repair gives these
inputs alone that much more margin; the constraints do not change. A trial
layout from the same netlist (the first build's folder, copied, with the
route stage redone; sign-off's parasitics alone, then ``make flat-timing``
at both periods) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first build, 15 ps for every path
     - trial, 10 ps more for the stream inputs
   * - flat hold at FF, func / shift
     - -2.9 / -2.9 ps
     - +12.2 / +13.2 ps
   * - flat setup at SS, 850 / 935 MHz
     - +128.4 / +21.4 ps
     - +129.8 / +22.8 ps
   * - hold cells of the top
     - 1,837
     - 1,995
   * - cells added by layout, spares left out
     - 6,933
     - 7,091

The metal fix on the new layout
===============================

The same trial then ran the layout ECO and the metal fix, and the
sign-off's parasitics of each. The ECO top passed (flat hold +13.1 ps at FF,
flat setup +23.1 ps at 935 MHz). The metal fix failed in two ways:

- The sign-off's parasitics check failed on ``net40``, the buffered
  ``s_axil_rready``, which a spare AOI22 of the read error flag joins:
  ``1 of 25049 loaded nets have no or partial parasitics (unrouted or
  open?)``. The extracted network held the new load on a piece of its own.
  The fix's branch was anchored on a kept M4 wire through a pin that
  covered the whole wire, and the router ended it inside the wire's length,
  where it overlapped the wire without a junction. The fix's own check that
  every changed net is in one piece of metal passed, since it reads shapes
  that touch as joined.
- Flat setup at 935 MHz read -20.5 ps from ``u_slice5/u_stats.stat_word[17]``
  to ``u_regs.rdata_q[17]`` (PARAMS bit 17, which the fix mends with a spare
  pair). The pair's AOI22 was the nearest free one, in the south band, and
  its input loaded the register slave's AO32 ``_18142_`` (208 ps at SS) to
  166% of its slew limit; no base buffer repeated that net, and the fix only
  reported it.

Routing trials of the branch, each a ``make metal-top`` and the parasitics
check:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - branch pin and hold
     - result
   * - pin over the whole anchor wire, the wire left out of the hold and
       the vias at its ends held as the branch's own (release 1.5's script)
     - 11 router violations, 10 of them at the wire's ends; ``net40`` open
       in extraction
   * - pin over the whole wire, the wire and its end vias left out of the
       hold
     - 1 router violation (M2 minimum area, elsewhere, also in the first
       row); ``net40`` open in extraction
   * - pin on the wire's end, the wire and its end vias left out of the hold
     - a new net routed over the wire, a short on M4; the fix's comparison
       with the base's rule check stopped it (FLW-0999)
   * - pin on the wire's end, the wire and its end vias held as the
       branch's own
     - 6 shorts on M4 between ``_05580_`` and other nets, stopped the same
       way
   * - pin on the wire's end, wire held as the branch's own, end vias left
       out (f7205ab)
     - parasitics check passed, no new rule violation

Since f7205ab a net whose slew the spare load takes within 30% of its limit,
and that no base buffer repeats, is repeated for the spare input by the free
spare buffer nearest to its driver (``spare_south_3_buf_0``, 9.8 um from the
AO32 on the trial). Flat setup of the metal top at SS then read +123.4 /
+16.4 ps at 850 / 935 MHz, hold at FF +13.5 ps, with 84 spare cells used.

Slew at the ECO's operand and at the metal fix's repeater
=========================================================

A full sign-off run of the metal revision at 935 MHz on that trial then
failed the electrical check alone, and a run of the electrical check on the
ECO revision failed the same way:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst eco_revision_18302/A1 0.3983 ns (at most 0.32),
         eco_revision_18302_A1_buffer13364/Y 0.344 ns (at most 0.32)

The layout ECO gives an operand pin whose net's slew comes within 30% of
its limit a BUFx2 beside the driver. That buffer drove 202 um to
``eco_revision_18302``. Buffers along the wire did not serve: the line
crosses the slices, the nearest free room lay 30 to 50 um off it, and the
estimate through the ECO's cells fell from +149.4 to -179.0 ps. Since a43ba7c
a pin more than 100 um from its driver takes a BUFx6f instead (two pins on
this layout); the electrical check of the ECO revision at 935 MHz then
passed, and the estimate read +239.8 ps.

In the metal revision the new spare repeater itself took the net it
repeats over the limit, at six pins (``eco_revision_18300/A1`` and
``spare_south_3_buf_0/A`` at 359.5 ps): the net's driver is an INVxp33,
and the repeater stood 9.8 um from it. Since 958eccf the repeater also takes
the net's loads that lie farther from the driver than itself
(``eco_revision_18300/A1``, 14 um off), and the electrical check of the metal
revision at 935 MHz passed.

Stopped builds
==============

Four builds were stopped before this one, each once a trial or a change had
shown that its commit would not be the release:

- ee387a4 (the first layout above): stopped during the ECO top's sign-off,
  after the base revision's own checks had failed on flat hold.
- 0eff31b: stopped after its slice step, when the metal fix's trial showed
  the open net and the setup miss.
- f7205ab: stopped during its slice step, when the ECO revision's trial
  failed the electrical check.
- 958eccf: stopped during its slice step for the bench change of 287b243,
  whose second response phase is the one that makes ``lite_valid_quiet``
  fail on a bad input; it was not needed for the layouts.

The build
=========

A clean clone of 287b243 with its build folder empty (``build`` a link to a
new folder), then ``SIGNOFF_OPTIONS=--record make signoff``, since the top's
layouts are new and their figures had to be written to
``runs/signoff.csv``. The release bars' steps and ``make views`` ran beside
it, each once the layouts that it reads were built, so the step times below
are longer than on an idle machine.

The metal revision's sign-off step failed after 848 s: the machine's disk
had filled with the trial build folders of this release and older ones
(``OSError(28, 'No space left on device')`` in ``gatesim``), and the ECO
revision's release bars and the first ``make views``, which ran beside it,
stopped with it. The old folders were removed (94 GB free), the metal
revision's layout files were checked unchanged (``metal/cre_top/final.def``
hash as written at 04:30, before the disk filled), and
``SIGNOFF_OPTIONS=--record scripts/run_steps.sh signoff-metal-top
own-checks-metal own-checks-metal-935`` ran on the same build folder and
checkout. The first call's steps, then the second's:

.. code-block:: text

   PASS signoff-slice (920 s, log build/steps/signoff-slice.log)
   PASS signoff-top (1693 s, log build/steps/signoff-top.log)
   PASS own-checks (266 s, log build/steps/own-checks.log)
   PASS own-checks-935 (50 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (901 s, log build/steps/signoff-eco-slice.log)
   PASS signoff-eco-top (2657 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (325 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (60 s, log build/steps/own-checks-eco-935.log)
   FAIL signoff-metal-top (848 s, log build/steps/signoff-metal-top.log)
   PASS signoff-metal-top (1549 s, log build/steps/signoff-metal-top.log)
   PASS own-checks-metal (269 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (58 s, log build/steps/own-checks-metal-935.log)
   3 passed, 0 failed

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
to release 1.5's (``sha256sum``, first 16 digits: ``cre_slice/final.def``
04bb8edc570d7b33, ``eco/cre_slice/final.def`` 43d1212769a97416); the slice
figures in ``runs/signoff.csv`` are unchanged. The tops are new
(``cre_top/final.def`` e69b59ec4f39b252, ``eco/cre_top/final.def``
68018af4a5c85492, ``metal/cre_top/final.def`` 751716ef6569e012); the base top's
DEF is identical to the trial layout's of 0eff31b.

Figures of the base revision's top, release 1.5 against this build (both
from the sign-off runs and ``make top-goals``, ``make flat-timing`` and
``make flat-clock``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS, 850 / 935 MHz: top, flat
     - +125.3 / +18.3, +123.1 / +16.1 ps
     - +129.8 / +22.8, +129.8 / +22.8 ps
   * - hold at FF: top, flat (shift)
     - +12.1, +10.0 ps
     - +17.5, +12.2 ps (+13.2 ps)
   * - flat skew at SS, TT, FF
     - 40.9, 40.3, 41.3 ps
     - 60.8, 65.3, 69.9 ps
   * - flat insertion at SS, ``clk``
     - 484.9 ps
     - 502.4 ps
   * - cells added by layout (hold repair)
     - 6,901 (1,599)
     - 7,091 (1,995)
   * - global routing, tracks over
     - 746
     - 20
   * - top's wire length
     - 458,948 um
     - 430,030 um
   * - power at SS, 850 MHz; drop at 850 / 935
     - 207.1 mW; 1.558% / 1.711%
     - 207.3 mW; 1.558% / 1.711%

The flat skew rose with the new layout, not with the stream margin: the
stopped first build's layout read the same 60.8 ps at SS. The top's own
registers spread from 441.7 to 502.4 ps at SS, the latest in the log
merge's skid buffers (``u_log_merge.g_slice[2].u_skid``); the late leaves
were not traced.

The ECO revision's top is the layout ECO on the new base: 12 cells added,
0 removed, resized or moved, 77 nets routed again or new
(``eco_compare.txt``), two of the operand buffers BUFx6f. Its setup is
+129.8 / +22.8 ps at SS and its hold +17.5 ps at FF; flat timing +130.1 /
+23.1 ps and +13.5 ps (shift +12.7 ps).

The metal revision's top is the metal fix on the ECO top: 84 spare cells
used (78 gates, 3 flops, 2 hold buffers and the repeater;
``metal_patch.txt``), 0 cells added, removed, resized or moved, 137 nets
routed again or new (``metal_compare.txt``), 81 new nets routed whole and
57 edited (``metal_route.txt``), two of them with a branch (0.3 and 8.0 um
from the pins' centre). The flops are ``spare_west_1_0_flop_0``,
``spare_west_1_1_flop_0`` and ``spare_west_2_1_flop_1``.
``metal_masks.txt``::

   mask layers whose shapes changed 8: M1 M2 M3 M4 V1 V2 V3 V4
     M4     169 polygons differ, 12.2119 um2
     V4       2 polygons differ, 0.0012 um2

Its setup is +129.8 / +22.8 ps at SS and its hold +17.5 ps at FF in both
modes; flat timing +126.2 / +19.2 ps, hold +13.5 ps (shift +12.4 ps). On the
trial of f7205ab, before the repeater took the loads beyond it, flat setup
read +123.4 / +16.4 ps.


Release bars
============

``make release``'s steps ran on the same build as separate calls of
``scripts/run_steps.sh``, each once its layouts were built: ``release-slice``
and ``release-top`` beside the ECO steps, and ``release-eco-slice
release-eco-top`` in one call beside the metal steps, at three cores a run.
The slice's bars passed in both grades; the base top's failed on ``equiv``
alone, as they must while the tool rows stand. The ECO revision's bars
were started beside the metal steps and were stopped unfinished when the
machine's disk filled (below); they and the metal revision's bars were not
run again on this build, for lack of time.

.. code-block:: text

   PASS release-slice (917 s, log build/steps/release-slice.log)
   FAIL release-top (2871 s, log build/steps/release-top.log)
   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cre_top-base (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top_935-base (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults

In every top run ``equiv`` is the only failed check, with the same
undecided spare flops as in the whole runs.

Hand-off views
==============

``make views`` on the same build wrote every view and hand-off SDC of the
three revisions, and its last step, ``make handoff-check``, read every
hand-off SDC at SS and FF: 36 sessions passed, with every reference pin
within 2.9 ps of the mean clock arrival of its clock's registers (from
-1.1 to +2.9 ps). For example::

   PASS base/cre_top/func_850.sdc at SS: u_reduction.ring_q[818]$_DFFE_PP_/CLK at 479.4 ps, mean of 4192 clk registers 476.4 ps, offset +2.9 ps (window 5 ps)
   PASS base/cre_top/func_850.sdc at FF: u_reduction.ring_q[818]$_DFFE_PP_/CLK at 305.8 ps, mean of 4192 clk registers 305.0 ps, offset +0.9 ps (window 5 ps)
   handoff-check PASS (36 sessions)

A first call of ``make views``, started while the metal steps ran, stopped
when it and the metal step both wrote the metal fix's mask report; the
second call, after that report stood, passed. Not checked: the hand-off SDC
against the sign-off's own timing sessions, whose reference pins are
chosen one corner a session.

Tool rows tried again
=====================

The whole runs of this build, with signoff 1.6d, left 7 of the top's 12
``clk_lite`` spare flops undecided in the base and ECO revisions
(``spare_west_0_1_flop_0`` and ``_1``, ``spare_west_1_0_flop_1``,
``spare_west_1_1_flop_0`` and ``_1``, ``spare_west_2_1_flop_0`` and ``_1``;
8 in release 1.5) and 5 (``spare_west_0_1_flop_0`` and ``_1``, ``spare_west_1_0_flop_1``, ``spare_west_1_1_flop_1``, ``spare_west_2_1_flop_0``) in the metal revision, whose fix
uses three of them (``spare_west_1_0_flop_0``, ``spare_west_1_1_flop_0``
and ``spare_west_2_1_flop_1``). The rows ``cre_top:equiv:registers`` and
``cre_top_935:equiv:registers`` stand; their reasons and those of the two
layout-goal rows in ``signoff/pending`` were updated after the build to its
figures (the verdicts do not read them).

CI
==

From a fresh clone of 287b243 with an empty ``HOME`` (``env -i`` with the
machine's ``PATH`` and kit variables), while the metal revision's sign-off
runs ran beside it, ``.ci/run`` printed ``11 passed, 0 failed`` (the source
steps) and ``6 passed, 0 failed`` (the layout steps) and exited 0 after
792 s. The function check of the top caught 29 of 30 and 18 of 20 mutants;
the survivors are the three listed in *Mutant survivors of the function
checks*. Later commits change documents, run records, pictures and the
reasons in ``signoff/pending``.

What is open
============

* The top is not signed off: the two tool rows stand, and the top's release
  bars fail on them.
* ``cre_top_cells_added``: 7,091 against at most 5,500; the hold repair
  took 1,995 cells with the stream inputs' extra margin (1,837 without it).
* ``cre_top_routing``: 20 tracks over, 18 of them where the channel meets
  the western column gap.
* Flat skew rose to 60.8 ps at SS and 69.9 ps at FF (limit 100), and the
  top's own clock skew to 60.7 ps, with the new layout; the late leaves of
  the log merge's skid buffers were not traced.
* The metal route's one-piece check reads touching shapes as joined, so it
  passed the open branch that the sign-off's extraction caught; it was not
  changed.
* The ECO's operand rule (a BUFx6f beyond 100 um) and the metal fix's
  repeater were each set on one net of this layout; a slew check on the
  routed wires of either script was not written.
