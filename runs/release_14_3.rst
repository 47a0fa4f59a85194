==========================================================================
Release 1.4, third build: the slices' clock entry, trials, and a clean run
==========================================================================

This record follows *Release 1.4, second build* (``runs/release_14_2.rst``),
whose build of f903838 is called the second build here. It gives the tool
row tried again, the ECO and metal tops' release bars on the second build,
the cause of the flat skew, three layout trials on the top that were not
taken into the design and why, a trial on the metal fix's mask count, and
the third build: one ``make signoff`` from a clean clone of e6c3837 in one
call, which compares every run with the recorded figures.

Tool rows tried again
=====================

On the second build, ``signoff run signoff/cre_top.toml --only equiv`` with
signoff 1.6d (26 s) again left the same 8 ``clk_lite`` spare flops
undecided (``registers``: 8 of 4179 next states undecided,
``spare_west_0_0_flop_0``, ``_0_1_flop_0``, ``_0_1_flop_1``,
``_1_0_flop_0``, ``_1_1_flop_0``, ``_1_1_flop_1``, ``_2_1_flop_0``,
``_2_1_flop_1``). The four that are decided (``_0_0_flop_1``,
``_1_0_flop_1``, ``_2_0_flop_0``, ``_2_0_flop_1``) share the same two leaf
nets behind the ``clk_lite`` clock gate (``clknet_leaf_0__05236_``,
``clknet_leaf_1__05236_``), the same tie cell kind on ``D`` and chains of
the same kind (functional flops and hold buffers on ``SI`` and ``QN``), so
we found no difference in the layout that tells the two groups apart.
``clk_lite`` is ``clk`` behind the clock gate ``u_clock_reset.u_lite_gate``
(the divide-by-two enable), so the top has no ungated ``clk_lite`` leaf
that a spare flop could take. The rows ``cre_top:equiv:registers`` and
``cre_top_935:equiv:registers`` stand.

Release bars of the ECO and metal tops
======================================

On the second build's checkout (the clone of f903838), ``SIGNOFF_CORES=5
scripts/run_steps.sh release-eco-top release-metal-top``:

.. code-block:: text

   FAIL release-eco-top (1952 s, log build/steps/release-eco-top.log)
   SIGNOFF FAIL cre_top-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top_935-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults
   FAIL release-metal-top (2685 s, log build/steps/release-metal-top.log)
   SIGNOFF FAIL cre_top-metal (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL cre_top_935-metal (not signed off): 29 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults

As with the base top's release bars, ``equiv`` is the only failed check
(``registers``: 8 undecided in the ECO revision, 7 in the metal one); a
release bar allows nothing open, so the tool rows make these fail. These
runs took two five-core runs side by side.

The slices' clock entry and the flat skew
=========================================

The flat skew at SS rose from 37.5 ps (release 1.3) to 51.2 ps in the
second build while the top's own skew fell to 34.7 ps. Since 6f8e26f
``make flat-clock`` reports, for each slice, the slew at its ``clk`` pin
and at the first cell of its tree (the root buffer ``clkbuf_0_clk``), and
its registers' mean arrival after the pin, and fails where a slice's pin
has no arrival or reaches no cell or register inside. On a copy of the
slice's sign-off netlist with the root buffer's input tied to 0, the SS
session failed with 8 items (the constraints and clock pins items, and "no arrival" at
each of the six pins); on the real netlists it passed. On the second build
(run in its checkout with the script of 6f8e26f; the figures are midpoints
of the early and late arrivals, in ps):

=========  =============  ==============  =====================  ================
slice      driver of its  slew at the     registers after the    registers, mean
           ``clk`` pin    root buffer,    pin, SS / TT / FF      arrival at SS
                          SS / TT / FF
=========  =============  ==============  =====================  ================
u_slice0   top leaf       25.2 / 19.1 /   199.9 / 149.0 / 120.3  458.1
           buffer, 44 um  16.2
u_slice1   top leaf       51.2 / 41.2 /   213.5 / 160.9 / 130.9  469.9
           buffer, 39 um  36.7
u_slice2   top leaf       41.9 / 38.3 /   212.6 / 161.4 / 131.9  469.4
           buffer, 54 um  36.9
u_slice3   delay buffer   11.4 / 7.7 /    192.3 / 142.5 / 114.6  438.6
           beside it      6.1
u_slice4   delay buffer   11.8 / 7.9 /    192.5 / 142.6 / 114.7  444.4
           beside it      6.1
u_slice5   delay buffer   11.3 / 7.9 /    192.4 / 142.6 / 114.8  441.9
           beside it      6.2
=========  =============  ==============  =====================  ================

The top's own registers average 447.3 ps at SS. The distances are those
that trial C below measured after the tree, from the buffer's origin to
the pin. The three slices of the south row take their clock straight from
a leaf buffer of the tree that stands 39 to 54 um away, and the balance of
the slice clock pins (``top_clock_eco.tcl``) only sized those buffers,
since those pins were late; the north row's pins were early and got a delay buffer beside each
pin. A slice's tree then runs 7 to 21 ps longer behind a slow edge, which
the balance does not see: it takes one latency from the pin for every slice
(205.9 ps at SS, the late arrival from the slice's view, written with an
ideal edge at the pin). So slices 1 and 2 sit 22 ps after the top's mean,
and their latest registers (480.5 ps) against slice 3's earliest (429.3
ps) make the 51.2 ps. This is the cause that the second build's record
left open.

Trials on the top
=================

Each trial ran ``make top-final`` (four threads) in a scratch clone of
6f8e26f whose build folder held copies of the second build's slice, top,
ECO and metal folders, so only the changed stages ran again (1 to 2.5
minutes). "Flow" figures are the flow's extracted timing
(``6_final_top_timing.rpt``, at the 935 MHz period of 1,069 ps, SS setup
and FF hold); cells added are placed cells less the 15,936 synthesized, the
six slices and the 272 spare cells left out.

=====  ==================================================  =====  ==========  ===========  ===========
trial  change                                              cells  global      flow setup   flow hold
                                                           added  routing     SS (ps)      FF (ps)
                                                                  over
=====  ==================================================  =====  ==========  ===========  ===========
base   the second build                                    6,219  254 (195)   +54.2        +9.6
A      setup repair on the global routes with              5,960  705 (434)   +52.3        +9.6
       ``-skip_buffering``
B      no setup repair on the global routes                5,705  247 (191)   +67.8        +7.1
C      each slice clock pin's own leaf buffer moved        5,767  286 (219)   +59.2        +5.3
       beside the pin after the tree
D      B and C                                             5,705  255 (206)   +13.9        +9.6
=====  ==================================================  =====  ==========  ===========  ===========

- A: with ``-skip_buffering`` the repair still inserted 411 buffers (786
  in the base) in its buffering step and the repaired netlist's route
  overflowed more.
- B: without the repair on the global routes, the flow ended with more
  setup slack than with it, at 935 MHz, and fewer cells, but hold at FF
  fell by 2.5 ps, and the cells added stayed over 5,500.
- C moved all six leaf buffers (20 to 54 um) in ``top_repair.tcl`` before
  the legalization after the tree. On C we also ran ``signoff run
  signoff/cre_top.toml --only parasitics,slack,clocks,electrical`` (4
  passed: setup +162.4 ps, hold +9.4 ps at 850 MHz), ``make flat-clock``
  and ``make flat-timing`` with the second build's slice run. Every
  slice's root buffer then saw 12.5 to 14.3 ps of slew at SS and every
  slice's registers sat 192.6 to 193.2 ps after its pin, but the flat skew
  fell only to 46.9 / 53.9 / 58.5 ps (SS / TT / FF, against 51.2 / 57.2 /
  61.6), and flat hold at FF fell from +9.4 to +6.1 ps (setup at SS rose
  from +148.6 to +159.4 ps). The pins no longer sat where the balance had
  put them. On the flow's own extraction at SS (late arrivals, read from
  the final database and SPEF with a scratch script), the top's registers
  averaged 458.2 ps when the pins were balanced and 475.7 ps at the end,
  after the repair rounds on the extracted wires (which size late leaves
  and route 1,659 nets again; 456.7 to 459.2 ps in the second build), and
  the pins spread over 20 ps around it. Against the top's mean, the
  sign-off's extraction put the south row's pins 10 to 11 ps later than the
  flow's did and the north row's 2 to 5 ps earlier (in the second build 3
  to 5 ps later and 8 to 9 ps earlier).
- D lost 45 ps of setup at 935 MHz against C without saving more cells.

None went into the design. C removes the cause above, but it gave up 3.3
ps of the flat hold margin for 4.3 ps of skew, and the balance of the
slice clock pins would have to move after the last repair round and allow
for the gap between the flow's and the sign-off's extraction before the
skew falls much; that was not tried. B saves cells and setup but costs hold
at FF, and no trial reached the cells-added goal of 5,500.

Trial on the metal fix's masks
==============================

The metal fix changed shapes on 12 layers (M2 to M7, V1 to V6). A trial
on the second build's patched metal top (``metal_1_patch.odb``, before its
route) held every other routed net where it lay, as special wires (24,058
nets, 523,877 shapes), and routed only the fix's 152 changed nets with the
routing layers limited to M2 to M5 (M4 failed at once: the slices' pins
are on M5). Detailed routing took 3 s and left no violation, and
``drt::check_drc`` found none. ``flow/scripts/metal_layers.py`` against the
ECO top still read 12 layers changed, on 167 nets rather than 176: the
layers count what the fix removes as well as what it adds. Of the 152
changed nets, 12 ran on M5 to M7 in the ECO revision and lose their wire
when they are routed again: the six slices' ``stat_word[16]`` nets and
three more that lose an input of a cell the fix leaves idle (whose inputs
go to a tie net), ``_05721_`` whose load changes, the mended ``net5348``,
and ``s_axil_bresp[0]``, the tie of the response ports, which loses two of
them. The 15 idle cells' own nets, which lose every pin, had run on M5 to
M7 as well. A fix on fewer masks would need idle cells that keep their
inputs, and edits that cut or extend a net's standing wire where it only
loses or gains a pin; neither was written. The trial's script was a scratch
file outside the repository, and the design's metal fix is unchanged.

The third build
===============

We cloned e6c3837 into an empty folder, with an empty build folder, and
ran ``make signoff`` once, with its default options (02:12 to 04:17, 7,445
s; eight sign-off cores a run with both grades side by side, four layout
threads). Its sources of the design, the flow and the sign-off
configuration are those of f903838; the commits between change documents,
the pending rows' text and the flat clock's report. Without ``--record``,
each run's ``record`` check compared its figures with
``runs/signoff.csv``, which the second build wrote. The first 50 minutes ran
beside the ECO and metal tops' release bars above (load about 26 on 15
cores).

.. code-block:: text

   PASS signoff-slice (1074 s, log build/steps/signoff-slice.log)
   PASS signoff-top (2278 s, log build/steps/signoff-top.log)
   PASS own-checks (235 s, log build/steps/own-checks.log)
   PASS own-checks-935 (45 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (552 s, log build/steps/signoff-eco-slice.log)
   PASS signoff-eco-top (1383 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (231 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (53 s, log build/steps/own-checks-eco-935.log)
   PASS signoff-metal-top (1351 s, log build/steps/signoff-metal-top.log)
   PASS own-checks-metal (206 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (36 s, log build/steps/own-checks-metal-935.log)
   11 passed, 0 failed
   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cre_top-base (not signed off): 28 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top_935-base (not signed off): 28 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top-eco (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top_935-eco (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top-metal (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top_935-metal (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults

Every run's ``record`` check passed, so every recorded figure came out
within its tolerance again; the top runs' only open item is the tool row.
The DEF files of all five layouts (slice and top of the base and ECO
revisions, metal top) are identical by hash to the second build's, and so
are the figures that we compared: sign-off setup
and hold of every run (slice +118.8 / +76.8 ps and +14.7 ps, top +155.1 /
+48.1 ps and +9.3 ps), ``top-goals`` (cells added 6,219, global routing
254 over, flat setup +148.6 ps, flat hold +9.4 ps), flat skew 51.2 / 57.2
/ 61.6 ps, and the metal fix's 12 layers. The slice's GDS files have the
same size and differ in 1,624 bytes, the first of them in the library's
date fields; we did not check that every difference is a date.

``make release`` on the third build, after these runs (04:20 to 05:48,
4,946 s), ran the release bars of all ten runs:

.. code-block:: text

   PASS release-slice (469 s, log build/steps/release-slice.log)
   FAIL release-top (1197 s, log build/steps/release-top.log)
   PASS release-eco-slice (527 s, log build/steps/release-eco-slice.log)
   FAIL release-eco-top (1407 s, log build/steps/release-eco-top.log)
   FAIL release-metal-top (1345 s, log build/steps/release-metal-top.log)
   2 passed, 3 failed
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

The four slice runs pass their release bars; the six top runs fail them on
``equiv`` alone, the tool row, with every other check passed. ``make
views`` then wrote the hand-off views of the three revisions under
``build/handoff/`` (37 s; GDS, DEF, LEF, Liberty of three corners,
netlist, SPEF, ``func_850.sdc``, ``func_935.sdc`` and ``shift.sdc`` a
level).

CI
==

From a fresh clone of 3e8fcc6 with an empty ``HOME``, on an otherwise idle
machine, ``.ci/run`` printed ``11 passed, 0 failed`` (the source steps)
and ``6 passed, 0 failed`` (the layout steps) and exited 0 after 581 s.
Later commits change documents only.
