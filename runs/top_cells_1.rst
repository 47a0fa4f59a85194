=====================================================
cre_top, the cells that layout adds, traced and cut
=====================================================

Release 1.1 placed 24,718 cells for the top's 15,975 synthesized ones
(8,743 added), and its setup repair after placement was thought to have
added about 4,600 rebuffers on paths that the routed top met by 100 ps. This
record traces where the cells come from, what was changed at the cause, each
trial with its figures (failed ones too), and the result. Unless a line says
otherwise, figures are from the layout flow on four threads on this machine:
``make top-final`` for the built top, ``flow/scripts/cell_growth.py`` for the
cells, the flow's extracted timing (``6_final_top_timing.rpt``) for slack,
and the global-route log for overflow. Sign-off figures of the release are
in *make signoff, release 1.2*.

Where the cells came in
=======================

Cells of the release 1.1 top (taps and fill left out) after each stage of
its layout, from the stage databases of the build of 79ee274:

=======================  ======  ====================================================
stage                    cells   added by the stage
=======================  ======  ====================================================
pins placed (3_2)        15,981
global placement (3_3)   21,350  4,915 rebuffers, 452 port buffers
repair_design (3_4)      23,261  1,563 slew and load buffers, 313 long-wire buffers
setup repair (3_5)       23,466  449 slew buffers, 491 remapped gates; 306 rebuffers out
tree and repair (4)      24,033  167 clock buffers, 400 hold buffers
global routing (5_1)     24,045  25 hold buffers, 10 remapped gates; 20 buffers out
routed and repaired (6)  24,724  674 hold buffers on the extracted wires
=======================  ======  ====================================================

So the rebuffers were not added by the setup repair after placement, which
took 306 of them out: timing-driven global placement added and kept all
4,915. Its log shows how. The placer's repair passes ran at density
overflows of 0.30 and 0.18 and one more near the end; the first, with the
cells half spread, added 575.6 um2 (+20.9% of the cell area), and the
placer's wire length rose 125% right after it. The later passes changed the
area by under 1%. The placer keeps every pass at or under its keep
threshold (``GPL_KEEP_OVERFLOW``, 1 by default).

How far the placement's estimate was off
========================================

``make top-trace-slack`` writes each endpoint's setup slack at SS;
``flow/scripts/top_trace_table.py`` groups them by the class of their worst
path. On the release 1.1 placement before the setup repair (``3_4``, with
the placer's buffers in), against the same endpoints on the routed top:

========================================  =====  =====  ===============  ===============  ==============
path class                                ends   miss   estimate         routed layers'   routed
                                                        (worst / mean)   RC (w / m)       (w / m)
========================================  =====  =====  ===============  ===============  ==============
slice totals and log into the reduction   201    0
inside the reduction (and the log merge)  5,532  222    -531.8 / -204.9  -412.4 / -114.7  122.4 / 287.3
ports                                     5,019  2      -110.9 / -93.5   -14.8 / -2.0     284.1 / 345.6
other                                     1,790  10     -282.7 / -68.3   -147.3 / 35.8    160.7 / 238.9
========================================  =====  =====  ===============  ===============  ==============

Only 234 endpoints missed, and 212 of them in the log merge (the worst from
``u_log_merge.last_q[0]`` into the slice skids, through a chain of the
placer's buffers). The slices' own clock latency is no cause: at placement
the router gives the slice clock pins the view's internal latency as an
ideal network delay (-209.2 ps), as the tree later does. The gap between
the placement and the routed top is mostly the repair itself and the
placement after it, not the estimate.

On one netlist and one placement, the routed top of release 1.1 estimated
as the repair after the tree sees it (propagated clocks, ``estimated``
view), the estimate's wire RC matters by about 30 ps at the worst end:

========================================  =====  =====  ===============  ===============  ==============
path class                                ends   under  platform RC      routed layers'   routed
                                                 150    (w / m)          RC (w / m)       (w / m)
========================================  =====  =====  ===============  ===============  ==============
inside the reduction                      5,228  69     66.6 / 115.8     123.5 / 138.7    99.8 / 129.3
init engine to slices                     822    1      139.6            204.2            313.0
ports                                     5,134  337    88.4 / 116.6     95.6 / 123.7     104.9 / 127.0
other                                     1,763  19     93.4 / 125.9     113.7 / 142.8    118.7 / 145.8
========================================  =====  =====  ===============  ===============  ==============

The platform prices signal wires at 32.3 ohm and 0.173 fF a um, M2 and M3
values. ``make top-net-layers`` on the routed top finds that the nets of
50 um and more, which the repairs buffer, run 40% on M7 and 16% each on M5
and M6, which gives 18.6 ohm and 0.164 fF a um by length. With those values
the estimate moves within 24 ps of the routed worst slack (optimistic at the
worst end, pessimistic by 9 ps on the mean of the reduction's ends). On the
release 1.2 top (below) the same view reads 15.4 ps with the routed layers'
RC and -114.0 ps with the platform's, against 69.1 ps routed; in that view
the clock wires also take the platform's clock RC, which is not the tree's.

Hold cells
==========

``make top-trace-hold`` gives the hold path through each hold cell at FF on
the routed top:

========================  ================================  ============  ============
from                      release 1.0 sources (b7a7a03),    release 1.1   release 1.2
                          rebuilt
========================  ================================  ============  ============
input ports               822                               637           533
slice outputs             0                                 246           247
into slices               19                                3             0
register-file crossings   119                               143           88
inside the top            100                               70            76
cells / ends              1,060 / 428                       1,099 / 610   944 / 695
========================  ================================  ============  ============

The 546 hold buffers that the release 1.0 record gives (*cre_top, flat
balance of the clock and hold on global routes*) were not reproduced by
rebuilding the release 1.0 sources on this machine (1,060; we have not
found what that run differed in), so the rise to 1,099 is not a change of
release 1.1 alone. What did change is the slice outputs: release 1.0 put
two delay buffers in front of every slice clock pin, so the slices launched
39 to 66 ps after the top's registers at SS and their outputs needed no
padding; release 1.1 brings each slice clock pin only to the latest one
(``top_clock_eco.tcl``), so at FF the slices launch a little before the
top's registers and 246 cells pad their outputs. The input ports carry the
most: their minimum delay counts from the registers' mean clock arrival, and
each bit needs up to about 40 ps at FF. In release 1.1, 400 hold buffers went
in after the tree, before the slice clock pins were balanced, and 699 more on
the routed top, where the flow sets no barred cells and the repair picked
HB1xp67 for 651 of them.

Slew, load and long-wire buffers
================================

``make top-trace-cells`` with ``flow/scripts/top_trace_cells.py --def``
(release 1.1): the 2,016 slew and load buffers drive nets of 37.4 um median
(longest 205.6 um), routed 43% on M7, 19% on M5. The largest groups are the
reduction's wide selects into its logic (620) and the init engine's
broadcast to the six slices' ``init_*`` pins (572), then the log merge
(173) and the slices' log outputs (112). The 333 long-wire buffers sit on
nets of 73.2 um median, 63% on M7, behind the slices' log (138), totals
(107) and statistics (25) outputs. These nets cross the die by plan; the
buffers that they need stay.

Changes and trials
==================

Each trial reran the top from placement or from the tree on the release 1.1
sources (``t1`` to ``t14``; the database of one trial serves the next where
the table says so). Global routing is the end of the repaired netlist's
whole route; ``cells`` are the routed top's, taps and fill left out.

=====  ============================================  =========  ==========  ==============  ========
trial  change                                        cells      GRT over    setup SS /      DRT
                                                                (tracks)    hold FF (ps)
=====  ============================================  =========  ==========  ==============  ========
1.1    release 1.1                                   24,718     2           +99.8 / +9.6    0
t1     placer keeps no pass (``GPL_KEEP_OVERFLOW``   22,189 at  1,643       +22.0 at GRT    -
       0)                                            GRT
t2     signal RC of the routed layers                22,765 at  2,912       -126.1 at GRT   -
                                                     GRT
t3     t1 and t2                                     21,715 at  658         +40.6 at GRT    -
                                                     GRT
t4     t3, placement density 0.45                    21,707 at  3,439       -14.8 at GRT    -
                                                     GRT
t6     placer keeps the pass at 0.18 (0.2), RC       22,873     2           +30.1 / +11.8   0
t7     t6, hold cells HB2 to HB4 and BUFx2           22,650     9           +48.3 / +12.6   0
t8     t3, hold cells HB2 to HB4 and BUFx2           22,369     790         +66.5 / +12.3   0
t9     t7, hold on the routed top alone              22,607     18          +99.0 / +12.2   0
t10    t9, recovery keeping 40 ps                    22,111     19          +30.7 / +12.5   0
t11    t9, hold cells HB2 to HB4                     22,657     (t9's)      +99.5 / +12.2   0
t12    t3, hold on the routed top, recovery 60 ps    21,733     1,306       +81.5 / +11.9   0
t13    t6, hold on the routed top, recovery 60 ps    22,444     20          +66.4 / +12.2   0
t14    t13, hold cells HB3 and HB4                   22,418     (t13's)     +69.1 / +12.2   0
=====  ============================================  =========  ==========  ==============  ========

What each showed:

- No pass kept (t1, t3, t8, t12) cuts rebuffering most (1,306 in t8), but
  placement's repair then adds more slew buffers (2,630) and bunches the log
  merge in the south band below ``u_slice1``'s west pins (163 of its cells
  in the 25 um there, against 61 in release 1.1). Global routing ended 658
  to 1,306 tracks over there. A lower placement density (t4) spread cells
  into the channel and made it worse (3,439).
- Keeping the pass at 0.18 only (t6 on) keeps most of the saving with
  global routing at 2 to 20 tracks over. Its placement's repair first left
  -426 ps, which the repair after the tree closed.
- The signal RC of the routed layers alone (t2), with the placer keeping
  every pass, did not cut cells much and overflowed.
- Delay cells for hold do not lower the count much: the repair puts one cell
  on each end that misses (695 ends in t14), and with HB2xp67 and BUFx2 free
  it took those for most. With HB3xp67 and HB4xp67 alone (t14), 857 HB3 and
  82 HB4.
- Hold repaired on the routed top alone, on the balanced clock (t9), took
  1,158 cells against 1,213 in two rounds (t7).
- Recovery on paths with slack (``repair_timing -recover_power 100``) after
  the setup repair took out 633 buffers and put in 124 (t10); keeping 40 ps
  on the estimate left +30.7 ps routed, under the 35 ps goal; keeping 60 ps
  left +66.4 ps and saved about 160 cells (t13 against t9).

What went in (f6da61a)
======================

t14's settings: the placer keeps its pass at 0.18 only, estimates before
global routing take the routed layers' signal RC, recovery keeps 60 ps, hold
is repaired on the routed top alone with HB3xp67 and HB4xp67. ``make
top-final`` on f6da61a reproduced t14 exactly.

``flow/scripts/cell_growth.py`` over the synthesized netlist:

===============================  ===========  ===========
step                             release 1.1  release 1.2
===============================  ===========  ===========
setup repair, rebuffering        4,596        3,538
hold repair                      1,099        944
slew and load buffering          2,016        848
port buffers                     451          456
long-wire buffering              333          379
clock tree                       172          215
setup repair, logic remapped     501          204
tie cells                        34           34
scan port buffers                12           12
removed by repair                -471         -187
placed cells                     24,718       22,418
added (placed less synthesized)  8,743        6,443
===============================  ===========  ===========

The flow's figures of the routed top: setup +69.1 ps at SS, hold +12.2 ps
at FF, global routing 20 tracks over the adjusted capacity on 20 gcell
edges (the first route of the placed top 4 on 3), detailed routing with no
violation. The ECO top on this base (``make eco-top``) first added 10
cells, one of which the legalizer put 175.7 um from its connections, since
the locked standing cells left no free sites nearer; sign-off then failed
the slew limit at 22 pins (*make signoff from a clean checkout, release
1.2*). With ede5efb each new cell goes first to the nearest run of fill that
holds it (13.9 um at most): 8 cells added, none moved, setup +68.8 ps and
hold +12.2 ps in the flow's extraction.

The congestion map of the new top's global route is
``runs/images/cre_top_congestion_r12.png`` (release 1.1's stays as
``runs/images/cre_top_congestion.png``).

Goals
=====

``make top-goals`` judges the goals on the built top, its sign-off reports
and the flat timing, each missed one open only under its key in
``signoff/pending``. It was seen to fail on the release 1.1 build (cells
added 8,743, a key not yet listed) and on an empty flat timing report (no
setup section). Both goals below stay open after the trials above:

- ``cre_top_cells_added``: 6,443 against at most 5,500. About 4,400
  repeaters sit on the nets that cross the die by plan (the reduction's
  selects, the init broadcast, the slices' log and totals outputs), and
  hold needs one cell on each of about 700 ends.
- ``cre_top_routing``: 20 tracks over on 20 gcell edges, against 2 in
  release 1.1, in exchange for 2,300 fewer cells; detailed routing is clean.
