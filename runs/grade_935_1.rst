===========================================================
Speed grade 935 MHz: where the period goes, and the closure
===========================================================

This record times the release 1.2 layouts at the 935 MHz grade's clock
(1,069 ps) before any change, reads where the period goes by path class,
traces the flat clock skew that rose in release 1.2, and lists each trial of
the closure at 935 MHz with its figures, failed ones too. The sign-off
figures of release 1.3 are in *make signoff, release 1.3*.

Unless a line says otherwise, layout figures come from the layout flow on
four threads on this machine, and path tables from ``make grade-paths-slice``
and ``make grade-paths-top`` (the flow's routed database with the SS
parasitics of a sign-off run, one session at SS, ``CRE_CLK_PERIOD`` 1069).
In those tables "ends" counts timed endpoints of the class, "miss" those
under 0 ps, and each worst path is split into the clock-to-output of its
start (for a start at a slice pin, the slice's own clock path and
clock-to-output as its timing view gives them), cell arcs, wires, SRAM
access, the external delay of a port, and the launch and capture clock
arrivals; "skew" is launch less capture, what the path pays for the clock.

The release 1.2 layouts at 1,069 ps
===================================

A build of the release 1.2 sources (commit 12e891e, a clean clone) gave the
same synthesized slice netlist as release 1.2's record. On it, the sign-off
command's timing group of the grade's configurations, each with its own
``--out`` (``signoff run signoff/cre_slice_935.toml --only timing``, and the
same for ``cre_top_935``), read:

.. code-block:: text

   cre_slice_935-base  FAIL slack  setup/func/SS: -0.028152 ns, u_ctu_log.row_pending to
                       u_ctu_log.ctu_a[21]; 15 of 4954 endpoints miss, by 0.1642 ns in all
   cre_top_935-base    FAIL slack  setup/func/SS: -0.061804 ns, u_log_merge.g_slice[0].u_skid.main_valid
                       to u_log_merge.u_out_skid.main_data[11]; 111 of 9256 endpoints miss, by 1.648 ns
                       min_period/func/SS: -0.035881 ns, u_slice0/clk; 6 of 6 endpoints miss
   (electrical, parasitics, corners, and in the slice clocks, constrained, sdc
   and exceptions, passed; hold passed at every corner)

The top's ``min_period`` miss is the slice's timing view: a view written from
a slice that meets only 1,105 ps carries that as its clock's minimum period,
so the top fails until the slice itself closes at 1,069 ps.

Flat timing at 1,069 ps on the same runs (``make flat-timing`` with
``CRE_CLK_PERIOD=1069``): setup at SS -62.4 ps, 221 of 38,270 endpoints,
inside the top -62.4, inside each slice -28.2, port to top -41.5, slice to
top -18.4; hold passed (+10.6 ps at FF).

Slice, by path class (setup at SS, ps):

.. code-block:: text

   class                                  ends  miss     TNS   worst
   CTU log                                 963     2   -36.5   -28.2
   cost accumulators and totals           1174    13  -129.5   -22.2
   slice ports                             885     0     0.0     6.9
   state loop and state banks             1372     0     0.0    28.4
   tile control, bin queue, counters       747     0     0.0    29.6

   CTU log          clk-to-q 100.3, cells 921.3 (26 arcs), wire 4.5, skew 26.4, setup 30.1, CRPR 20.0
   accumulators     clk-to-q 66.9, cells 929.6 (26 arcs), wire 9.2, skew 34.5, setup 30.6, CRPR 14.8
   slice ports      external 643.8, cells 328.9 (10 arcs), wire 2.3, skew 32.2, setup 19.9
   state loop       clk-to-q 86.0, cells 771.1 (15 arcs), wire 18.4, skew 89.2 (the bank's clock
                    is ahead by design), SRAM setup 50.0, CRPR 9.0

Top, by path class (setup at SS, ps):

.. code-block:: text

   class                                                 ends  miss      TNS   worst
   inside the reduction and log merge                    5266     7   -128.1   -62.4
   stream ports                                           860   112  -1823.5   -40.4
   slice totals and log into the reduction and merge      346     5    -77.4   -23.1
   other (init engine's own)                             1776     1     -3.1    -3.1
   init broadcast to the slices                           822     0      0.0   138.9
   AXI4-Lite ports                                         75     0      0.0   397.8

   reduction and merge  clk-to-q 90.5, cells 756.3 (20 arcs), wire 166.0, launch 489.2,
                        capture 417.9, skew 71.3, setup 31.4, CRPR 19.3
   stream ports         m_res_tready: external 654.2, cells 325.0 (9 arcs: the ready's
                        fan-out to the skid's data selects), wire 8.0, skew 65.2
   slice into reduction slice clock path and clock-to-output 388.2, cells 664.9, wire 151.5

What this says: in the slice every missing path is cell delay (logic depth of
the CTU log's and accumulators' adders and compares, 26 arcs), with about
30 ps of clock and wire under 10 ps, so threshold and sizing on those paths
are the cure; the state loop keeps +28 ps and the SRAMs play no part in the
misses. At the top the cells are again most of the delay, wires are 20% on
the reduction and merge (166 ps across the north band), and the clock costs
65 to 71 ps on the worst paths, the top's own registers being spread over
about 45 ps at SS. No class misses by more than a threshold swap on its
worst cells can plausibly give (the grade's review gives an AO22 at SS 48.9
ps in RVT and 30.4 ps in SLVT), so the RTL stays as it is, and the trials
below confirm it.

The flat skew of release 1.2
============================

Clock arrivals at SS of every register of the top and of each slice clock
pin, on the flow's routed database of release 1.1 (build of 79ee274) and of
release 1.2 (build of 12e891e), both on the flow's own extraction:

==========================  ==================  ==================
figure                      release 1.1         release 1.2
==========================  ==================  ==================
top's registers             436.9 to 458.4 ps   448.6 to 477.8 ps
slice clock pins            251.3 to 258.7 ps   246.6 to 269.1 ps
pins before the balance     221.5 to 251.2 ps   211.7 to 250.4 ps
top registers on leaves     0                   36
in the row channel
==========================  ==================  ==================

Two causes. (1) The slice clock pins: the routed top brought each pin to the
latest one with BUFx4 steps counted as 25 ps. In release 1.2 the pins started
38.7 ps apart (29.7 in release 1.1), and the steps left them 22.5 ps apart
(7.4 in release 1.1): ``u_slice4`` got one buffer for a 15.5 ps gap, which
added 34 ps. (2) The top's latest registers were the reduction's ``hold_q``
placed in the channel between the rows, on leaves that reach them over long
wires, 13 to 25 ps after the rest; release 1.1 placed none there.

The closure at 935 MHz
======================

Settings common to every trial below (commit fc8596d): layout constraints at
1,069 ps, synthesis at 1,176 ps (the slice's synthesized netlist is the same
file as release 1.2's, by hash), ``ASAP7_USE_VT = RVT LVT SLVT`` so that the
repairs swap to LVT and SLVT where setup needs them, and the slice's repair
after the tree with 30 ps of setup margin for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - trial
     - change
     - result
   * - 1, clean run of a778356
     - the settings above
     - Slice: flow setup +54.0 ps at SS, both grades SIGNOFF PASS. Top:
       setup passes at both grades, hold -1.36 ps at FF on
       ``m_res_tready`` to ``u_reduction.u_res_skid.main_data[128]``; the
       flow's rounds 2 to 4 left -1.5 ps since hold was repaired in round 1
       only. Flat hold at FF -16.2 ps (33 ends at the stream inputs): the
       slices' registers sat 11 ps before the top's mean at FF, and flat
       timing takes its port reference over all registers. The ECO slice
       stopped: no scan chain ran on from ``u_state_loop.forward_q``,
       whose QN reaches its next SI through a four-level rebuffer tree.
   * - 2
     - hold repaired in every round that misses it
     - rounds 2 to 4 still at -1.5 ps: the repair inserted nothing for
       that end, whose setup keeps +75.9 ps but too little for an HB3 or
       HB4 at SS
   * - 3
     - later rounds take HB1 to HB4 and BUFx2 (``TOP_HOLD_CELLS_LATE``);
       slice pins balanced by measured leaf size and buffer chain
     - hold +8.7 ps (flow); sign-off timing: setup +124.5 ps (850) and
       +17.5 ps (935), hold +8.5 ps; flat skew 55.6 ps at SS, the latest
       register ``u_reduction.hold_q[39]`` in the channel at 452.1 ps
   * - 4
     - late leaves sized after the slice clock delay
     - stopped: the larger leaves left shorts that the incremental route of
       only their nets could not clear (RCX-0577)
   * - 5
     - late leaves sized in the first repair round, whose route takes up
       every changed cell
     - ``clkbuf_leaf_76_clk`` BUFx4 to BUFx12f (462.3 to 451.0 ps),
       ``clkbuf_leaf_75_clk`` BUFx8 to BUFx12f (464.9 to 454.9 ps);
       routed clean
   * - 6
     - slice clock pins brought to the top's register mean less the slice's
       mean register latency (195.98 ps at SS, from the slice views)
     - pins 235.9 to 241.4 ps against a target of 241.7 ps (flow); sign-off
       timing of the top: setup +124.5 ps (850) and +17.5 ps (935), hold
       +8.5 ps; flat: setup +118.4 ps (850) and +11.4 ps (935) at SS, hold
       +6.9 ps at FF, skew 37.5 ps SS, 46.3 ps TT, 54.8 ps FF, insertion
       444.2 ps SS
   * - ECO on trial 6
     - successor search through every branch of a shared buffer tree
       (commit 328b7da)
     - 146 cells added, 49 moved; ``cre_slice_935`` eco: setup +63.8 ps,
       hold +7.4 ps; ``cre_top_935`` eco: frozen and timing pass

Trial 6 with the ECO fix is the release 1.3 build (commit 165a75a).
