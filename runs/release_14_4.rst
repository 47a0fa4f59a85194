=====================================================================
Release 1.4, fourth build: the metal fix on edited wires, nine masks
=====================================================================

This record follows *Release 1.4, third build* (``runs/release_14_3.rst``).
It gives the tool rows tried again, a mask count read from the GDS (which
corrects the count of the earlier builds), the metal fix's new routing
stage with the trials that shaped it, its runs on the third build's
checkout, and the fourth build: one ``make signoff`` from a clean clone of
e3fe34a, then ``make release`` and ``make views`` on the same build.

Tool rows tried again
=====================

On the third build (``/var/cache`` clone of e6c3837), with signoff 1.6d:
``signoff run signoff/cre_top.toml --only equiv`` (21 s) left the same 8
``clk_lite`` spare flops undecided, and the same run of the ``metal``
variant (21 s) the same 7. The metal runs on the edited wires below left
those same 7 undecided. The rows ``cre_top:equiv:registers`` and
``cre_top_935:equiv:registers`` stand.

Mask count from the GDS
=======================

Until now the record gave the metal fix's cost from ``metal_layers.py``,
which compares the routed DEF files net by net and counts each via on its
cut layer. A mask, though, is all that is drawn on one layer, and a via
onto a cell's pin draws metal on M1 too. Since 57ee2b4, ``make metal-top``
writes ``build/metal/cre_top/reports/metal_masks.txt`` with
``flow/scripts/metal_masks.py``: it reads the ECO and the metal revision's
GDS, stops unless both place the same cells (via cells aside) in the same
places, merges the top's own shapes and its via cells layer by layer, and
counts a layer where the exclusive-or of the two is not empty.

On the third build's metal revision (its hand-off GDS, the fix routed whole
as in every earlier build) it counts 13 layers, not 12: M1 (469 polygons,
0.19 um2, the landings of VIA12), M2 to M7 and V1 to V6. Fed the base and
the ECO revision's tops, whose cells differ, it stops::

   metal_masks: the cells placed differ (23 only before, 59 only after, first ('DECAPx10_ASAP7_75t_L', 'm0 571104,62640', ''))
   exit 1

The metal fix on edited wires
=============================

The fix before cc3de4c tied the inputs of the cells that it left idle to the
nearest spare tie net and then destroyed and routed again whole every net
whose pins changed; the router also moved neighbours. Every such net that
ran on M5 to M7 changed those masks, whatever layers its new wire took.
cc3de4c changes two things:

* A cell that the fix leaves idle keeps its inputs and its output net, so
  the nets that feed it do not change (``metal_patch.txt``: 15 cells left
  connected; 131 nets to route instead of 152).
* ``flow/scripts/metal_route.tcl`` (with ``metal_wires.tcl``) holds every
  other net as special wires of its own, routes new nets whole on M2 to M4,
  and edits the changed nets' wires: pieces at a pin that left, or within
  twice the layer's spacing of it, are cut out; dead ends that the cut
  leaves on M2 to M4 go, a segment at a time from the cut outwards, where
  the kept pins stay joined as before without it (a via alone counts by its
  lower layer, and the router's area patches go with what they touched);
  new pins and pins that the cut parted are joined to the kept wire. A net
  whose wire lies on M2 to M4 keeps its wire as its own and the router
  joins the pins to it; a net with wire above M4 gets a branch, routed on
  M2 to M4 from the kept pin or wire of the driver's group nearest to the
  pins to join, and merged into the net's wire. Every changed net must end
  in one piece of metal with all its pins.

The trials, each a run of the stage alone on a copy of the third build's
ECO top (about a minute each), in the order they were made:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - routing
     - result
     - change that followed
   * - changed nets on M2 to M4 routed whole, the three with wire above M4
       edited, every other net held
     - router stops: no access point for ``_17992_/B1`` (AO32x1) of a net
       routed whole; the held neighbours cover every access point that it
       had
     - every changed net keeps its wire
   * - every changed net keeps its wire, the router joins the pins to it
       (no branch)
     - 12 layers by the per-net count: the router rerouted parts of
       ``s_axil_bresp[0]``, ``net5348`` and ``_05721_`` and took their
       shapes off M5 to M7; 7 new rule violations (line ends on M2 between
       new nets, area of a tie net's stub)
     - branches for the nets with wire above M4; dead ends cut back
   * - branches from the nearest kept pin, its kept wire held as the
       branch's
     - router stops: no access point for the anchor ``_17992_/B1``, which
       the kept M2 over its access covers
     - the anchor's wire, up to the next via, left out of the hold
   * - as above
     - 14 violations: two cut shorts where a branch's via lands on the kept
       via at its anchor, line ends at ``s_axil_rresp[1]`` and
       ``s_axil_bresp[1]`` (the kept via of the old tie net 25 nm from the
       port pin's end), area of stubs
     - a kept via gives way to the branch's that overlaps it; pins that
       left are kept clear by twice the layer's spacing; dead ends cut back
       by the pin test above
   * - as above, and a kept wire may be the anchor (through a pin of its own
       for the route)
     - 0 new violations, every changed net in one piece; 7 layers by the
       per-net count, 9 masks from the GDS
     - committed (cc3de4c)

The stage's report ``metal_route.txt`` on that run: 77 new nets routed
whole; 54 changed nets edited, of which 38 were joined by the router on
their kept wire, 13 were only cut (tie nets of used spares and the idle
cells' output nets) and 3 got a branch: ``_05721_`` from ``_18086_/Y``
(1.0 um), ``net5348`` from ``_17992_/B1`` (13.0 um) and
``s_axil_bresp[0]``, whose cut at the two SLVERR ports parted
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` and which was joined from its
M4 wire at 5.18 um (7.4 um).

The open-net check was run on a probe (a scratch script that loads the
routed database, takes one via out of a net's wire and asks the check's
procedure for the net's pieces)::

   as routed: s_axil_bresp[0] in 1 pieces
   one via out (M2 {{P 153 6633 -1} {V VIA23}}): s_axil_bresp[0] in 2 pieces: _29132_/L, port/s_axil_bresp[0]
   as routed: net5348 in 1 pieces
   one via out (M1 {{P 138105 9063 -1} {V VIA12}}): net5348 in 2 pieces: _17992_/B1, spare_south_3_aoi22_0/A1
   as routed: metal_net_s_axil_rresp_1 in 1 pieces
   one via out (M1 {{P 27621 2655 -1} {V VIA12}}): metal_net_s_axil_rresp_1 in 2 pieces: port/s_axil_rresp[1], spare_west_2_0_inv_3/Y

Runs on the third build's checkout
==================================

The third build's clone was updated to cc3de4c and the metal steps were run
there with the record written (``SIGNOFF_OPTIONS=--record
scripts/run_steps.sh signoff-metal-top own-checks-metal
own-checks-metal-935``, 1,311 s); the other layouts were not touched.

.. code-block:: text

   PASS signoff-metal-top (1101 s, log build/steps/signoff-metal-top.log)
   PASS own-checks-metal (177 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (33 s, log build/steps/own-checks-metal-935.log)
   SIGNOFF OPEN cre_top-metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN cre_top_935-metal (not signed off): 28 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults, record

``metal_masks.txt`` of that build (the fix on edited wires against the ECO
revision):

.. code-block:: text

   cells placed alike: 62119, besides via cells
   mask layers whose shapes changed 9: M1 M2 M3 M4 M5 V1 V2 V3 V4
     M1     345 polygons differ, 0.1366 um2
     M2     269 polygons differ, 2.7192 um2
     M3     316 polygons differ, 4.8081 um2
     M4     147 polygons differ, 12.3731 um2
     M5       2 polygons differ, 0.0005 um2
     V1     345 polygons differ, 0.1118 um2
     V2     318 polygons differ, 0.1030 um2
     V3     303 polygons differ, 0.1309 um2
     V4       3 polygons differ, 0.0017 um2

``make metal-masks-images`` draws the changed shapes (red where the fix
adds metal or a via, blue where it takes some away, on any layer): over the
die, grown by 0.4 um so that they show, and the largest group at size over
the M2 to M4 wires that stay. Most of the fix lies in the spare clusters at
the southwest corner, beside the register slave. The rest is the mend of
the read data of ``PARAMS``: south of ``u_slice0``, where
``u_regs.rdata_q[16]`` leaves the idle OR2's net for ``_05721_`` (in blue,
the dead end of the OR2's wire cut back), and south of ``u_slice1``, where
the AOI22 of ``u_regs.rdata_q[17]`` sits with the branch of ``net5348``.

.. image:: images/cre_top_metal_masks.png
   :width: 480

.. image:: images/cre_top_metal_masks_detail.png
   :width: 720

V4 and M5 change only at the cut of ``s_axil_bresp[0]``: its M5 spine runs
48 nm from the response ports' M4 pins, and the three vias between the
spine and the ports' M4 wires go (the M5 that they drew beyond the wire's
end is the 0.0005 um2).

The metal revision before and after, each from its sign-off runs (before:
the second build's record; after: these runs) and own checks:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - routed whole (second and third builds)
     - edited wires (cc3de4c)
   * - masks changed (GDS)
     - 13: M1 to M7, V1 to V6
     - 9: M1 to M5, V1 to V4
   * - nets rerouted (sign-off's frozen count)
     - 176
     - 130
   * - setup at SS, 850 / 935 MHz
     - +155.1 / +48.1 ps
     - +155.1 / +48.1 ps
   * - hold, sign-off (worst of every mode at FF)
     - +7.4 ps
     - +6.6 ps (shift mode, into ``u_regs.aw_bad_q``'s spare flop from
       ``s_axil_awvalid``)
   * - wire length of the top
     - 452,694 um
     - 453,719 um
   * - flat setup at SS, 850 / 935 MHz; flat hold at FF (func, shift)
     - +147.9 / +40.9 ps; +9.4 ps
     - +148.1 / +41.1 ps; +9.4, +6.2 ps
   * - flat skew at SS, TT, FF
     - 50.6, 56.7, 61.2 ps
     - 50.7, 56.7, 61.3 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0

Weaknesses of the edited wires
==============================

* The cut leaves dead ends where the stub runs above M4 and where a dead
  end also reaches a kept pin: ``check_wiring`` of the router counts 28
  faults on the routed fix (dead ends and overlapping shapes of one net, on
  ``s_axil_bresp[0]`` and the spare tie nets among others), against 0 on
  the ECO revision. They are metal of their own nets; the sign-off's
  routing check (opens, shorts, rule markers), DRC and LVS pass on them.
* The branch of ``net5348`` runs 13 um from its anchor: the new load hangs
  on the weak net's old tree instead of a new one. Slew and timing pass at
  sign-off.
* Hold in shift mode fell from +7.4 to +6.6 ps. The hold buffer in front of
  the new register is sized from the functional mode's estimate.
* V4 and M5 still change at the port cut. A cut that kept the spine's
  three vias would need an M4 stub of their own on the far side of each,
  with room on that track; it was not written.
* The count of masks rests on the GDS that the flow writes; the frozen
  check of the sign-off holds the base layers.

Fourth build
============

A clean clone of e3fe34a with its build folder empty (``build`` a link to a
new folder), then ``make signoff``, ``make release`` and ``make views``, one
after the other, with nothing else running beside the first two but the
mask count's picture runs of ``metal_masks.py`` (one core, on the third
build's files). ``make signoff`` took 4,911 s:

.. code-block:: text

   PASS signoff-slice (440 s, log build/steps/signoff-slice.log)
   PASS signoff-top (1140 s, log build/steps/signoff-top.log)
   PASS own-checks (207 s, log build/steps/own-checks.log)
   PASS own-checks-935 (37 s, log build/steps/own-checks-935.log)
   PASS signoff-eco-slice (424 s, log build/steps/signoff-eco-slice.log)
   PASS signoff-eco-top (1027 s, log build/steps/signoff-eco-top.log)
   PASS own-checks-eco (181 s, log build/steps/own-checks-eco.log)
   PASS own-checks-eco-935 (36 s, log build/steps/own-checks-eco-935.log)
   PASS signoff-metal-top (1205 s, log build/steps/signoff-metal-top.log)
   PASS own-checks-metal (179 s, log build/steps/own-checks-metal.log)
   PASS own-checks-metal-935 (35 s, log build/steps/own-checks-metal-935.log)
   11 passed, 0 failed

Every run's record check passed (17 of 17 items in each slice run, 18 of 18
at the top, compared with
``runs/signoff.csv``). Verdicts:

.. code-block:: text

   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cre_top-base (not signed off): 28 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top_935-base (not signed off): 28 passed; open: equiv; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cre_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_slice_935-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cre_top-eco (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top_935-eco (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top-metal (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN cre_top_935-metal (not signed off): 29 passed; open: equiv; not applicable: lock, antenna, rebuilt, faults

The DEF files of the five layouts against the third build's checkout after
its update to cc3de4c (``sha256sum``, first 16 digits):

.. code-block:: text

   cre_slice/final.def      04bb8edc570d7b33  same
   cre_top/final.def        b4fb779b4e06fc69  same
   eco/cre_slice/final.def  43d1212769a97416  same
   eco/cre_top/final.def    f443ccc2ec595dfe  same
   metal/cre_top/final.def  1c7036263b001449  same

The base and ECO layouts are thus those of the second and third builds, and
their figures are unchanged; ``metal_masks.txt`` of this build is the one
shown above (9 masks).

``make release`` on the same build took 5,219 s and failed, as it must
while the tool rows stand:

.. code-block:: text

   PASS release-slice (398 s, log build/steps/release-slice.log)
   FAIL release-top (1177 s, log build/steps/release-top.log)
   PASS release-eco-slice (562 s, log build/steps/release-eco-slice.log)
   FAIL release-eco-top (1566 s, log build/steps/release-eco-top.log)
   FAIL release-metal-top (1516 s, log build/steps/release-metal-top.log)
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
undecided spare flops (8, 8 and 7). ``make views`` then wrote the hand-off
views of all three revisions in 44 s. After both, the clone was updated to
9805d81 and ``make metal-masks-images`` drew the pictures above. Since that
commit changes ``flow/metal_layout.mk``, whose content the metal layout's
stage hashes, the stage ran again first; the metal top's DEF came out
identical by hash (``1c7036263b001449``) and the mask count the same.

CI
==

From a fresh clone of 39b5c6a with an empty ``HOME`` (``env -i`` with the
machine's ``PATH`` and kit variables), on an otherwise idle machine,
``.ci/run`` printed ``11 passed, 0 failed`` (the source steps) and ``6
passed, 0 failed`` (the layout steps) and exited 0 after 646 s. Later
commits change documents only.
