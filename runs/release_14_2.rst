======================================================================
Release 1.4, second build: spare flops after the tree, ECO and metal
======================================================================

This record follows *Release 1.4: spare cells in the base layers and the
metal revision* (``runs/release_14_1.rst``), whose build is called the first
build here. Between the two, the equivalence sign-off's tool row was tried
again, the metal top's own equivalence proof was made to pair the fix's new
registers, the cause of the first build's global routing overflow was found
and the top's spare flops now join the clock tree after it is built, and
the layout ECO and the metal fix each gained a slew margin that the new
base needed.

Tool rows tried again
=====================

On the first build, ``signoff run signoff/cre_top.toml --only equiv`` with
signoff 1.6d (the version of every run in both records) again left the same
8 ``clk_lite`` spare flops undecided (``registers``: 8 of 4179 next states
undecided), so the rows ``cre_top:equiv:registers`` and
``cre_top_935:equiv:registers`` stand. Every top run of the second build
reads the same item open.

Own equivalence proof of the metal top
======================================

``make metal-top-layout-equiv`` on the first build had ended INCONCLUSIVE
("no relation between the registers was found"): the reference, the
resynthesized patched RTL, has the fix's three new registers
(``u_regs.aw_bad_q``, ``u_regs.bresp_error_q``, ``u_regs.rresp_error_q``)
and the layout has them on spare flops under the spares' names, and the
proof paired no register at all. Since commit 5924ce6 the proof's copy of
the routed netlist (``write_netlist.tcl``) gives each spare flop that the
fix's report pairs with a register (``register NAME -> SPARE`` in
``metal_patch.txt``) that register's name; the database is not written back.
On the first build the proof then printed EQUIVALENT (exit 0). The same
proof on a copy with two of the three pairs swapped ended INCONCLUSIVE
(exit 2), which fails the check.

The build
=========

Commits 7bf73e0 (spare flops after the tree) and cf14b0e (documents)
were built first, with ``make signoff SIGNOFF_OPTIONS=--record`` from a
clean clone (20:56 to 22:20). The base and slice runs matched the trial
above. The ECO top failed ``electrical`` in both grades: 5 pins over the
0.32 ns slew limit at SS, worst ``eco_revision_17975/A2`` at 0.325 ns and
``eco_revision_17972/A1`` at 0.3211 ns, on two operands that weak drivers
of the base send to ECO cells (an ``INVxp33`` 17 um away, and a slice pin
about 200 um away). The layout ECO buffers such an operand beside its
driver, but only where the placement's estimate showed a violation, and the
estimate had read 74% of the limit on the first. That run was stopped during
the metal top's sign-off. Commit e1bb764 buffers an operand whose net comes
within 30% of its limit on the estimate: the patch then added 9 operand
buffers (15 cells in all, within the ECO's 200), and the flow's extraction
of the ECO top showed no slew violation at SS. The metal fix on that ECO
top then put its mend gate (``spare_south_3_aoi22_0``) 10.6 um from an
``INVxp33`` whose net it joined, and the flow's extraction read 324 ps
against 320 at 8 pins of that net. Commit f903838 gives a spare input that
joins a base net within the same 30% the output of a base buffer that
repeats the net: the mend's input moved to ``rebuffer5348`` (a ``BUFx3``,
13.8 um away), and the flow's extraction of the metal top showed no slew
violation at SS.

We cloned f903838 into an empty folder, with an empty build folder, and
ran ``make signoff SIGNOFF_OPTIONS=--record`` (22:23 to 23:11, eight
sign-off cores a run with both grades side by side, four layout threads).
The disk of the machine filled during the ECO top's runs (other build
folders on it), and both crashed with "No space left on device" before any
check had judged the layout; every later step then failed at once. After
space was freed, the ECO top's layout folder and run folders were removed
and the remaining steps were run in the same checkout:
``SIGNOFF_OPTIONS=--record scripts/run_steps.sh signoff-eco-top
own-checks-eco own-checks-eco-935 signoff-metal-top own-checks-metal
own-checks-metal-935`` (23:21 to 00:31). The DEF files of the slice in
both revisions are identical by hash to the first build's.

.. code-block:: text

   PASS signoff-slice (556 s, log build/steps/signoff-slice.log)
   PASS signoff-top (1313 s, log build/steps/signoff-top.log)
   PASS own-checks (216 s, log build/steps/own-checks.log)
   PASS own-checks-935 (36 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (414 s, log build/steps/signoff-eco-slice.log)
   FAIL signoff-eco-top (314 s, log build/steps/signoff-eco-top.log)      (disk full)
   (again, same checkout)
   PASS signoff-eco-top (1490 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (284 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (53 s, log build/steps/own-checks-eco-935.log)
   PASS signoff-metal-top (1924 s, log build/steps/signoff-metal-top.log)
   PASS own-checks-metal (330 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (59 s, log build/steps/own-checks-metal-935.log)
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

Each top run's only open item is ``equiv``'s ``registers``, the tool row.
Every own check passed, ``top-goals`` included:

.. code-block:: text

   cre_top_cells_added      open (pending)     cells added by layout 6,219, spare cells left out (at most 5,500)
   cre_top_setup_margin     met                setup at SS: top +155.1 ps, flat +148.6 ps (at least +35)
   cre_top_hold_margin      met                hold at FF: slice +14.7 ps, top +9.3 ps, flat +9.4 ps (at least +5)
   cre_top_routing          open (pending)     global routing 254 tracks over, detailed routing 0 violations (none)
   spare cells                                 272 cells, 30.268 um2, not counted as added
   record                                      top's own power 5.22 mW at SS on the workload, drop 1.558%
   top-goals PASS

The congestion picture of this build's global route is
``runs/images/cre_top_congestion_r14.png`` (``make top-congestion-image``
with ``TOP_CONGESTION_IMAGE`` set): 1 track over on M7, 250 on M2, M4 and
M6 together, all at the channel's western mouth.

Clock tree of the spare flops
=============================

The first release 1.4 build (``runs/release_14_1.rst``) ended global
routing of the top 861 tracks over the adjusted capacity, against 65 in
release 1.3. Its congestion report (``congestion_repaired.rpt`` of
``make top-final``) and the picture of ``make top-congestion-image`` put 568
of those tracks on M7 in two gcell columns over the slices, each on one
net: ``clknet_8_4_0_clk`` at x = 205.8 um over slice 5 (capacity 1, usage 3,
from y = 126 to 244 um) and ``clknet_3_0_0_clk`` at x = 60.4 um over slice 0
(capacity 2, usage 3). The first is a level-8 branch of the tree from a
buffer in the north band (199.0, 245.7) to a level-9 buffer in the channel
(211.9, 132.0); the second runs from a buffer in the channel (56.2, 127.7)
to one in the south band (55.1, 15.4). The rest, 289 tracks, lay on M2, M4
and M6 where the channel meets the western column gap (release 1.3: 62
there). The tree builder had taken the spare flops of the bands as sinks of
their own and built its topology across them.

Since commit 7bf73e0 the top's spare flops leave their clock net before the
tree is built and join, after it, the leaf net of the nearest register that
was on the same clock net (``top_cts.tcl``, ``top_repair.tcl``; at most
12.5 um away, most within 2 um). The trial on the first build's placed top
(same placement, ``make build/cre_top/final.def`` and sign-off checks slack,
electrical and clocks in a scratch checkout) gave:

=====================================  ==================  ==================
figure                                 first build         spares after tree
=====================================  ==================  ==================
global routing, tracks over            861 (599 edges)     254 (195 edges)
  of which M7 over the slices          568                 1
sign-off setup at SS                   +162.2 ps           +155.1 ps
sign-off hold at FF                    +6.8 ps             +9.3 ps
clock skew (sign-off)                  46.5 ps             34.7 ps
clock latency (sign-off)               432.2 ps            462.7 ps
flat hold at FF (make flat-timing)     +2.3 ps             +9.4 ps
flat setup at SS                       +160.7 ps           +148.6 ps
cells added by layout, spares out      5,570               6,219
setup buffers on the global routes     294                 786 (180 removed)
hold repair cells                      559                 760
=====================================  ==================  ==================

The clean build of the landed commit reproduced the trial's top netlist
byte for byte. Two goals moved the right way (routing, flat hold) and one
the wrong way: the repair on the global routes inserted 550 buffers in one
buffering pass for 9 endpoints within its 10 ps margin, where the first
build's needed 294 for 31 endpoints.

Metal fix on the new ECO top
============================

The metal fix (``metal_patch.txt``) used 80 spare cells: 29 NOR2, 20 NAND2,
22 inverters, 3 AOI22 and 2 OAI22 gates, 3 flops (``aw_bad_q`` on
``spare_west_2_0_flop_1``, ``bresp_error_q`` on ``spare_west_2_1_flop_0``,
``rresp_error_q`` on ``spare_west_2_0_flop_0``) and one spare buffer in front
of ``aw_bad_q``, whose hold estimate on placement was 23.8 ps before it. One
spare input took a repeating base buffer's output (the rule of f903838):

.. code-block:: text

   spare_south_3_aoi22_0/A1 on _05511_: 86% of its slew limit, takes net5348 from rebuffer5348, 13.8 um away

Fifteen cells of the ECO revision were left idle, outputs open and inputs
tied. Against the ECO revision's layout (``metal_compare.txt``): 0 cells
added, removed, resized, remapped or moved, 0 fill cells removed or added,
supply shapes, pins and outline unchanged; the sign-off's frozen check
counted 176 nets rerouted. Layers whose shapes changed
(``metal_layers.txt``), which is the mask count of the fix:

.. code-block:: text

   layers whose shapes changed 12
     M2     1085 shapes on   174 nets
     M3      948 shapes on   146 nets
     M4      520 shapes on   121 nets
     M5      487 shapes on    58 nets
     M6      155 shapes on    34 nets
     M7       40 shapes on    15 nets
     V1      551 shapes on   169 nets
     V2     1078 shapes on   145 nets
     V3      571 shapes on   121 nets
     V4      331 shapes on    57 nets
     V5      202 shapes on    34 nets
     V6       80 shapes on    15 nets

The metal revision's own checks: ``metal-top-layout-equiv`` EQUIVALENT,
scan shift through all 30 chains, the four-state check, the bench's results
equal to the ECO revision's in every run (``bench-compare-metal``), flat
timing and clock at both grades, ``make targets``.

Figures of the first and second build
=====================================

From the whole runs and own checks of each build; two figures in a cell are
the 850 MHz and the 935 MHz grade.

==========================================  ==========================  ==========================
figure                                      first build (6ea3c0f)       second build (f903838)
==========================================  ==========================  ==========================
setup at SS, top base / ECO / metal         +162.2 / +55.2 ps (all)     +155.1 / +48.1 ps (all)
hold at FF, top (all revisions)             +6.8 ps                     +9.3 ps
flat setup at SS, base                      +160.7 / +53.7 ps           +148.6 / +41.6 ps
flat setup at SS, ECO / metal               +160.3 / +53.3, +162.2 /    +145.6 / +38.6, +147.9 /
                                            +55.2 ps                    +40.9 ps
flat hold at FF, base / ECO / metal         +2.3, +1.6, +1.6 ps         +9.4, +9.4, +9.4 ps
clock skew at the top (sign-off)            46.5 ps                     34.7 ps
clock insertion at the top (sign-off)       432.2 ps                    462.7 ps
flat skew at SS, TT, FF (base)              46.7, 40.8, 41.0 ps         51.2, 57.2, 61.6 ps
flat insertion at SS, ``clk`` (base)        452.2 ps                    480.5 ps
global routing of the top                   861 over, 599 edges         254 over, 195 edges
cells added at the top, spares left out     5,570                       6,219
power at SS, top base                       207.3 / 227.7 mW            207.0 / 227.5 mW
leakage at SS, top's own cells              0.146 mW                    0.113 mW
static IR drop, top base                    1.558 / 1.711%              1.558 / 1.711%
SLVT share of the top                       4.6%                        3.1%
ECO top: added, moved                       14, 0                       15, 0
metal fix: spares used, nets rerouted       79, 169                     80, 176
metal fix: layers changed                   12                          12
==========================================  ==========================  ==========================

The slices are the same in both builds (DEF files identical by hash), and
so are their figures.

What was not run or stays open
==============================

- The top runs' equivalence item (tool row), as above. The top of every
  revision is therefore not signed off; our own proof stands in.
- The top's release bars allow nothing open, and the tool rows stand.
  ``scripts/run_steps.sh release-top`` on this build (01:01 to 01:24):

  .. code-block:: text

     SIGNOFF FAIL cre_top-base (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
     SIGNOFF FAIL cre_top_935-base (not signed off): 28 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults

  The ECO and metal tops' release bars were not run.
  The slices' release bars ran on this build after the views
  (``scripts/run_steps.sh release-slice release-eco-slice``, 00:34 to 00:53;
  record checks comparing against the figures just written):

  .. code-block:: text

     SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
     SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
- Layout goals of release jobs, not targets of the specification: cells
  added at the top 6,219 (at most 5,500) and global routing of the top 254
  tracks over on 195 gcell edges. The flat hold goal (5 ps) is met.
- The disk filled during the first attempt at the ECO top's sign-off of
  this build; those runs and the later steps were run again in the same
  checkout, so the release's runs come from one checkout of f903838 but not
  from one ``make signoff`` call.
- The clean runs of 7bf73e0 and e1bb764 were stopped a few minutes in, each
  for the next commit; the run of cf14b0e was stopped during the metal
  sign-off, after the ECO top had failed as above.
- The flat skew rose while the top's own skew fell; its cause was not
  traced (see the README's weaknesses).
- The slew margins of the layout ECO and the metal fix rest on the
  placement's estimate with a 30% margin set from one wire each; no check
  on the extracted wires with a further round was written.
- ``make views`` in the same checkout after the runs (00:33 to 00:34) wrote
  the hand-off views of the base, ECO and metal revisions, each level with
  GDS, DEF, LEF, Liberty of three corners, netlist, SPEF, ``func_850.sdc``,
  ``func_935.sdc`` and ``shift.sdc``.

CI
==

``.ci/run`` from a fresh clone of f903838 with an empty ``HOME`` (23:56 to
00:14, while the metal top's two sign-off runs ran on the same machine):
``11 passed, 0 failed`` and ``6 passed, 0 failed``.
