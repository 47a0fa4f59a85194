=====================================================================
Release 1.4: spare cells in the base layers and the metal revision
=====================================================================

We cloned commit 6ea3c0f into an empty folder, with an empty build folder,
and ran ``make signoff SIGNOFF_OPTIONS=--record`` once (16:00 to
17:58, eight sign-off cores a run with both grades' runs side by side, four
layout threads). Spare cells changed every layout, so the runs wrote their
figures to ``runs/signoff.csv`` and each record check reads N/A, "written,
not compared". Each layout was built once and signed off at both grades.

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slice_935-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cre_top-base (not signed off): 27 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL cre_top_935-base (not signed off): 27 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cre_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_slice_935-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cre_top-eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF FAIL cre_top_935-eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, faults, record
   PASS signoff-slice (655 s, log build/steps/signoff-slice.log)
   FAIL signoff-top (1611 s, log build/steps/signoff-top.log)
   FAIL own-checks (325 s, log build/steps/own-checks.log)
   PASS own-checks-935 (57 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (630 s, log build/steps/signoff-eco-slice.log)
   FAIL signoff-eco-top (1445 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (319 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (62 s, log build/steps/own-checks-eco-935.log)
   FAIL signoff-metal-top (1625 s, log build/steps/signoff-metal-top.log)
   FAIL own-checks-metal (266 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (58 s, log build/steps/own-checks-metal-935.log)
   (from d79a038)
   SIGNOFF OPEN cre_top-metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN cre_top_935-metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record
   PASS signoff-metal-top (3015 s, log build/steps/signoff-metal-top.log)
   FAIL own-checks-metal (386 s, log build/steps/own-checks-metal.log)
       6 passed, 1 failed
   PASS own-checks-metal-935 (66 s, log build/steps/own-checks-metal-935.log)
   PASS top-layout-equiv (16 s, log build/steps/top-layout-equiv.log)
   3 passed, 1 failed
   (make release, slices)
   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The metal runs of 6ea3c0f failed as the Metal fix section below says, and
were run again from d79a038. Every top run fails or stays open on one item
of the equivalence check: 8 of the 12
``clk_lite`` spare flops of the register slave's clusters are undecided
(``points.txt``: ``spare_west_0_0_flop_0``, ``spare_west_0_1_flop_0`` and
``_1``, ``spare_west_1_0_flop_0``, ``spare_west_1_1_flop_0`` and ``_1``,
``spare_west_2_1_flop_0`` and ``_1``), in every revision and grade. These
flops exist only in the layout, their ``D`` is tied, and their ``QN`` reaches
only the next flop's ``SI``, which ``scan_en = 0`` masks. The clock gate of
``clk_lite`` is taken as their enable, so each next state holds the flop's
own value, which no register of the reference pairs with. The 4 other
``clk_lite`` spare flops and all 34 ``clk`` spare flops of the top, and all
14 spare flops of each slice, are decided. A run of the check alone with ``patience = 4``, on the working build, left
the same 8 undecided. The item stands in ``signoff/pending`` with a reason
that starts with "tool:", so a run from the commit after this one reads
SIGNOFF OPEN for the top, not PASS. Our own proof of each routed top against
its synthesized netlist stands in for it, with the registers free and
``scan_en`` and ``test_mode`` at 0: ``make top-layout-equiv`` (added after
the clean run and run on its build) and ``eco-top-layout-equiv`` print
EQUIVALENT. ``metal-top-layout-equiv`` ended INCONCLUSIVE (exit 2, "no
relation between the registers was found"), a listed miss: for the metal
revision nothing of ours stands in, and the sign-off's equivalence paired
and proved every register of the fix and left only the 7 unused
``clk_lite`` spare flops undecided. The same proof on a copy of the
base top's netlist with one NAND2 changed to a NOR2 printed NOT-EQUIVALENT
(exit 1).

Spare cells
===========

The script ``flow/scripts/spare_cells.tcl`` places the clusters after the
macros, taps and pins and before global placement:

.. code-block:: text

   spare cells: 7 clusters, 70 cells, 8.573 um2        (cre_slice)
   spare cells: 20 clusters, 272 cells, 30.268 um2     (cre_top)
   PASS cre_slice utilization: placed 53.43% (cells, spare cells, taps and macros over the 66.474 x 106.380 um core), target 52% within 1.5 points
   NOTE spare cells: cre_slice placed 70 cells, 8.573 um2; cre_slice 70 cells, 8.573 um2; cre_top 272 cells, 30.268 um2

The slice took seven clusters, the number that the room under its
utilization ceiling left. The top's 30.3 um2 is 0.94% of its 3,216.9 um2 of
cells. The first west-cluster mix, two of each gate, ran out of NOR2 and
NAND2 gates for the metal fix, which then reached clusters in the south band
up to 300 um away and missed setup by 4 ns on those wires. The trial
synthesis of the metal patch in spare kinds set the mix that landed: five
NAND2, five NOR2, four inverters and one each of AOI22, OAI22 and BUFx2 with
three flops in each of the six clusters.

A first slice placement put the west clusters 1.4 um into the ECO room
strips, because the script measured the strip from the bank's edge and left
out the row halo. The landed script adds the halo.

Metal fix
=========

The metal stage in that checkout first ran with the scripts of 6ea3c0f.
Its sign-off runs failed on three checks besides the equivalence item above:
``size``, ``equiv`` and ``gatesim`` found no synthesized netlist of the
patched top, because the metal sign-off target did not build it, and
``electrical`` found 15 pins over the 0.32 ns slew limit at SS on one net,
worst ``eco_revision_17972/A1`` at 0.347 ns, and 10 AXI4-Lite address pins
that met spare gates with no buffer between. The net over the limit fed the
mend's AOI22 and the ECO revision's copy of the read-data logic of bit 16,
which the fix replaced but left loading its inputs. Commit d79a038 builds the
patched top's synthesis for the sign-off, takes a pin's net only through its
buffer, and puts the inputs of every cell that the fix leaves idle (and of
those that only they fed) on the nearest spare cluster's tie net. In the same
checkout, ``make eco-slice eco-slice-views eco-top`` then rebuilt the ECO
layouts of the changed scripts, and their DEF files were identical by hash to
those that the ECO sign-off runs had read. The metal stage and the metal
revision's sign-off and own checks were run again from d79a038 (18:11 to
19:09), with ``--record``.

The difference against the ECO revision's routed top, from the patched top
synthesized in spare kinds (``build/metal/cre_top/diff/changes.txt``):

.. code-block:: text

   changed points 4: port:s_axil_bresp[1], port:s_axil_rresp[1], u_regs.rdata_q[16]/D, u_regs.rdata_q[17]/D
   new registers 3: u_regs.aw_bad_q, u_regs.bresp_error_q, u_regs.rresp_error_q
   new cells 76: AOI22 3, INV 22, NAND2 20, NOR2 29, OAI22 2
   fix: u_regs.rdata_q[16]/D moves to _05721_
   fix: u_regs.rdata_q[17]/D fed by an AND-OR of _05727_, _05511_ and _05625_ (a spare AOI22 and inverter)

The mapping (``metal_patch.txt``) used 79 spare cells: in the register
slave's clusters 29 NOR2, 20 NAND2, 21 inverters, 2 AOI22, 2 OAI22 and 3
flops (two on ``clk_lite`` for ``bresp_error_q`` and ``rresp_error_q``, one
for ``aw_bad_q``), and one AOI22 and one inverter in ``spare_south_3``
beside ``rdata_q[17]``. Every new register's hold, estimated on placement,
met the flow's margin plus 10 ps (21.0, 43.7 and 35.5 ps), so no spare
buffer went in front of one. Fourteen cells of the ECO revision's read-data
copy of bit 16 were left idle, outputs open and inputs tied. 150 nets were
routed again. Against the ECO revision's layout (``metal_compare.txt``): 0
cells added, removed, resized, remapped or moved, 0 fill cells removed or
added, supply shapes, pins and outline unchanged.

Layers whose shapes changed (``metal_layers.txt``), which is the mask count
of the fix, 12 layers, every routing layer from M2 to M7 and every via layer
from V1 to V6:

.. code-block:: text

   layers whose shapes changed 12
     M2     1152 shapes on   166 nets
     M3     1045 shapes on   139 nets
     M4      563 shapes on   115 nets
     M5      444 shapes on    60 nets
     M6      136 shapes on    34 nets
     M7       40 shapes on    14 nets
     V1      545 shapes on   163 nets
     V2     1197 shapes on   139 nets
     V3      656 shapes on   113 nets
     V4      330 shapes on    60 nets
     V5      167 shapes on    33 nets
     V6       78 shapes on    14 nets

Trials on the working build before the landed one: with the first west
mix, two of each gate, the fix ran out of NAND2 and NOR2 gates in the
register slave's clusters and took spares up to 300 um away, and flow
timing missed setup by 4.0 ns on those wires. With the landed mix but
reusing any net of the base, spare gates loaded weak base inverters of the
read decode over long wires and flow timing missed setup by 206.7 ps on
existing read-data paths. Reading only register, pin and macro nets met it
at +57.5 ps in flow timing at 1,069 ps.


Release 1.3 against release 1.4
===============================

Figures of the whole runs and own checks; release 1.3 from
``runs/make_signoff_5.rst``. Two figures in a cell are the 850 MHz and the
935 MHz grade.

=======================================  ==============================  ==============================
figure                                   release 1.3                     release 1.4
=======================================  ==============================  ==============================
setup at SS, slice base                  +105.9 / +63.9 ps               +118.8 / +76.8 ps
setup at SS, top base                    +124.5 / +17.5 ps               +162.2 / +55.2 ps
setup at SS, flat base                   +118.4 / +11.4 ps               +160.7 / +53.7 ps
hold at FF: slice, top, flat (base)      +7.3, +8.5, +6.9 ps             +14.7, +6.8, +2.3 ps
flat hold at FF, ECO revision            +6.0 ps                         +1.6 ps
flat skew at SS, TT, FF                  37.5, 46.3, 54.8 ps             46.7, 40.8, 41.0 ps
placed utilization of the slice          53.34%                          53.43%, spares included
slice cells placed (synthesized)         13,782 (12,513)                 13,923 with spares (12,513)
top cells placed (synthesized)           21,997 (15,918)                 21,778 with spares (15,936)
cells added by layout at the top         6,079                           5,570, spares left out
hold repair cells at the top             944                             559
global routing of the top                65 over on 65 edges             861 over on 599 edges
power at SS, slice                       33.6 / 36.9 mW                  33.6 / 37.0 mW
leakage at SS: slice, top's own          0.734, 0.115 mW                 0.730, 0.146 mW
static IR drop: slice, top               0.657 / 0.722%, 1.557 / 1.711%  0.657 / 0.722%, 1.558 / 1.711%
ECO slice: added, moved                  146, 49                         147, 54
ECO top: added, moved                    8, 0                            14, 0
=======================================  ==============================  ==============================


What was not run or stays open
==============================

- The top runs' equivalence item (tool row), as above. The top of every
  revision is therefore not signed off; our own proof stands in.
- ``make release`` ran on the slices only (``release-slice`` and
  ``release-eco-slice``, 18:13 to 18:57, on the same build, with the record check comparing against the figures just written: SIGNOFF PASS four times). The top's release bars were not run:
  they allow nothing open, and the tool rows stand.
- Layout goals of release jobs, not targets of the specification: cells
  added at the top 5,570 (at most 5,500), global routing of the top 861
  tracks over on 599 gcell edges, and flat hold at FF +2.3 ps in the base
  and +1.6 ps in the ECO revision (goal 5 ps). The rise of the global
  routing overflow from 65 was not traced.
- The first own-check run of 6ea3c0f failed ``top-goals`` on the flat hold
  goal, which had no pending row then; the rows of a57da3f list it.
- ``metal-top-layout-equiv`` ended INCONCLUSIVE; its cause was not traced.
- The own-check ``top-goals`` of the base ran in 6ea3c0f, before the hold
  goal had its row; it was not run again.

After the metal runs, ``make views`` in the same checkout (d79a038) wrote
the hand-off views of the base, ECO and metal revisions, each level with
GDS, DEF, LEF, Liberty of three corners, netlist, SPEF, ``func_850.sdc``,
``func_935.sdc`` and ``shift.sdc`` (19:25 to 19:26).

CI
==

``.ci/run`` from a fresh clone of d79a038 with an empty ``HOME``: the
source group passed 11 of 11 and the layout group 5 of 6 in 804 s;
``top-check`` failed with 4 of 46 spare flops on no chain
(``spare_north_5`` and ``spare_north_6``). Those flops are chained (the
scan shift of the routed top passes), but one link of their chain in the
placed top runs through more than four repair buffers, where the check's
walk stopped. Commit 4edd76c walks up to 16. ``.ci/run`` from a fresh clone
of 4edd76c with an empty ``HOME``: 11 passed, 0 failed and 6 passed, 0
failed, in 752 s, while ``make views`` ran in the other checkout for its
first minute.

