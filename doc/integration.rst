===============================
antakya-cre integration notes
===============================

antakya-cre is the lookahead CABAC rate estimator of the encoder. The first
pass sends the bins of each lookahead tile on six AXI4-Stream inputs, one per
slice, and a tile descriptor for each tile. Every slice replays its tile's
context-coded bins against 16 candidate context initializations. The block
reports each picture's bits per candidate and the cheapest candidate on
``m_res``, and a per-CTU estimate of the two base-QP candidates on ``m_log``.
Software sets the candidate set and reads the counters through AXI4-Lite.

The block is delivered as one hard macro, ``cre_top``, in ASAP7, in two speed
grades sorted at test: 850 MHz and 935 MHz. Both grades are the same layout;
each is signed off on it with its own clocks.
It contains six placements of the hardened slice ``cre_slice`` and the top's
own logic. The ports and registers are described in *antakya-cre interface*
and the behaviour in *antakya-cre block specification*.

Sign-off status
===============

Release 1.6 is built from commit 287b243. In its ``make signoff`` in one
call from a clean clone, on an empty build folder, the slice passed SIGNOFF
PASS in the base and ECO revisions at 850 MHz and 935 MHz; its layouts are
release 1.5's, identical by hash. The top's layouts are new in all three
revisions, since release 1.6 changes the base RTL of the top (readies and
response valids held low in reset), and their figures were recorded in
that run. The top passed every check of the sign-off command in all three
revisions and both grades but one item of the equivalence check. That
check leaves some of the top's unused ``clk_lite`` spare flops undecided,
which the project takes as a limit of the check and lists as a tool row,
so the top reads SIGNOFF OPEN and is not signed off. The project's own
proof of each revision's routed top against its synthesis passes. The
top's release bars, which allow nothing open, fail on that item alone. The
project's record of the release is *Release 1.6, first build: readies and
response valids low in reset*; release 1.5's record precedes it.

Two layout goals of release jobs stay open, with their figures from the
same build. Neither is a target of the specification, and neither changes
what the chip sees:

* The top's global routing ends 20 tracks over its adjusted capacity,
  nearly all on M2, M4 and M6 where the channel between the slice rows
  meets the western column gap. Detailed routing has no violation, and the
  routing, DRC and LVS checks pass (the kit has no antenna rules).
* Layout adds 7,091 cells to the top, spare cells left out, against a goal
  of at most 5,500 that the area recovery set for itself.

Flat hold at FF is +12.2 ps in the base revision, +13.5 ps (+12.7 ps in shift) in the ECO
revision and +13.5 ps (+12.4 ps in shift) in the metal revision; the goal of the release
jobs is 5 ps, the specification's target 0 ps.

Clocks and reset
================

==============  =====  =========================================================
port            dir    at the boundary
==============  =====  =========================================================
``clk``         in     850 MHz (1,176 ps) or, in the faster grade, 935 MHz
                       (1,069 ps), from the clock root that also drives the
                       first-pass cores
``rst_n``       in     asynchronous, active low, at least four ``clk`` cycles
``lite_clk``    out    425 MHz (467.5 MHz in the faster grade), ``clk`` divided
                       by two inside the block, for the AXI4-Lite master
==============  =====  =========================================================

The block balances with the first-pass cores on one clock root. The
insertion delay from the ``clk`` pin to the block's registers is at most
595 ps, slices included, and the timing views carry it. The stream port
budgets count from the mean clock arrival at the block's registers, so the
chip's clock tree should give the cores' registers the same arrival.

The AXI4-Lite master must be clocked from ``lite_clk``. Its port budgets
count from that pin. The port budgets keep their values in ps in both
grades (bins 530 ps, descriptor 470 ps, results 650 ps, log 590 ps,
AXI4-Lite 1,180 ps), so the chip's share of each port path is the same in
both. ``lite_clk`` comes from the same root as ``clk`` and
is synchronous to it.

``rst_n`` is synchronized inside the block, and the kit's scan flops have no
asynchronous reset, so both the assertion and the release act a few ``clk``
cycles late. ``clk`` must therefore run while ``rst_n`` is low and during the
release. A low pulse of four ``clk`` cycles is enough, and a longer one
changes nothing. After ``rst_n`` rises the block leaves reset in this order:

1. The internal ``clk_lite`` divider starts.
2. The block reset ends and the ready outputs may rise. The slices leave
   reset two cycles later, behind their reset pipeline.
3. ``lite_clk`` starts two ``clk`` cycles after the block reset ends.

From a few ``clk`` cycles after ``rst_n`` falls until the block leaves reset,
every ready output, ``s_axil_bvalid``, ``s_axil_rvalid``, ``m_res_tvalid`` and
``m_log_tvalid`` are 0 and ``lite_clk`` is stopped low. The edge counts are given in *antakya-cre block
specification*, section "Reset".

A reset drops every AXI4-Lite transaction of which the address or the data
has been taken, with its response. The master must therefore be reset with
the block, by a reset that acts without ``lite_clk`` edges, or drop such a
transaction itself when ``rst_n`` falls. An offer of a transaction of which
nothing has been taken may be held across the reset and is taken at the
first ``lite_clk`` edge after it.

Port timing
===========

Every top port is registered next to its pin. The readies and the AXI4-Lite
response valids also pass one AND gate with a reset register. The budgets below are the
delays that the chip may spend outside the block, for inputs and outputs
alike, at SS (0.63 V, 100 C) with 35 ps of setup uncertainty and 8 ps of
hold uncertainty. Minimum delays are 0. The constraints take a
``BUFx2_ASAP7_75t_R`` driving each input and a load of 4 fF on each output.

==================  =============  =====  ==========================  ===========
interface           ports          edge   counted from                budget (ps)
==================  =============  =====  ==========================  ===========
bins                ``s_bin_*``    south  ``clk``, mean arrival at    530
                                          the block's registers
descriptor          ``s_desc_*``   south  ``clk``, as above           470
picture result      ``m_res_*``    north  ``clk``, as above           650
CTU log             ``m_log_*``    north  ``clk``, as above           590
AXI4-Lite           ``s_axil_*``   west   the ``lite_clk`` pin        1,180
==================  =============  =====  ==========================  ===========

Revisions
=========

Three revisions are delivered, with the same pins, the same outline, the
same registers and the same results. Software tells them apart by
``PARAMS.REVISION``.

.. list-table::
   :header-rows: 1
   :widths: 10 12 46 16 16

   * - Revision
     - ``PARAMS.REVISION``
     - What it is
     - Sign-off variant
     - Build folder
   * - base
     - 0
     - the frozen RTL
     - ``base``
     - ``build/``
   * - ECO
     - 1
     - the forward of the state loop, a placement ECO on the routed base of
       at most 200 added and 400 moved cells per slice
     - ``eco``
     - ``build/eco/``
   * - metal
     - 2
     - the ECO revision with error responses from the register slave, made
       in the metal and via layers on the ECO revision's layouts, with the
       ECO revision's slices
     - ``metal`` (top only)
     - ``build/metal/``

The ECO revision forwards the in-flight write-back of the state loop to a
bin that reuses the context two places back, so it never stalls. The metal
revision answers an AXI4-Lite access to an unmapped address, and a write
whose ``wstrb`` is not 0xF, with SLVERR, where the other two answer OKAY
(*antakya-cre interface*, section "Responses"). The integrator sees no other
difference at the pins. The table below gives the rates on the sustained
workload of the top testbench, with every beat carrying a context-coded bin,
the input never empty and the outputs never held. The metal revision keeps
the ECO revision's slices.

======================================  =================  =================
figure                                  base revision      ECO revision
======================================  =================  =================
``bin_rate_pct``, stalls taken out      100                100
``bin_rate_raw_pct``, distance-two      78                 100
reuse in about every third bin
``STALLS[k]`` on that phase             347 to 400         0
======================================  =================  =================

All three are built from the same frozen RTL. The ECO revision is a patch
applied to a copy of the sources and a layout ECO on the routed base
databases. The metal revision is a second patch, applied after the first,
and a change in the metal and via layers of the ECO revision's routed top.
The base revision can therefore always be rebuilt, and each revision has its
own hand-off views.

Floorplan and power
===================

The die is derived from the slice outline, the 12 um channels and the top's
bands, as given in *antakya-cre block specification*, section "Floorplan".
It is 245.9 x 261.1 um (64,200 um2) and fixed in every revision. Pins are
placed by interface:

=====  =============================================================
edge   pins
=====  =============================================================
south  bins and descriptor, with ``clk`` and ``rst_n`` at the south-west
       corner, 2 um from the west edge, where the block's clock tree starts
north  picture result and CTU log
west   AXI4-Lite with ``lite_clk`` at the south end, and the test ports
east   none
=====  =============================================================

The block routes on M1 to M7, so the chip can route over it on M8 and above
only. Its supply pins are on M7. The block's static IR drop budget is 3% at
SS, counted from those pins (1.0% inside a slice and 2.0% in the top), and
the drop of the chip's grid up to the pins comes on top of it. The chip's grid
must therefore keep its own drop to the pins within what the chip's budget
leaves after these 3%.

The release 1.3 sign-off runs of the base revision, which had no spare
cells, give at SS on the sustained workload of the top testbench, at each
grade's own clock:

=====================  ==============================  ==============================
figure                 ``cre_slice``, 850 / 935 MHz    ``cre_top``, 850 / 935 MHz
=====================  ==============================  ==============================
power                  33.6 / 36.9 mW                  207.0 / 227.4 mW, six slices
                                                       included
static drop            0.657% / 0.722%                 1.557% / 1.711%
drop, both levels                                      2.21% / 2.43% of the 3%
=====================  ==============================  ==============================

The ECO revision's figures are in its own sign-off runs and differ by well
under 1% in power. These power figures count each SRAM at the specification's
2.0 mW (register file) and 1.2 mW (log RAM) at 850 MHz, and 2.2 and 1.32 mW
at 935 MHz, on top of its Liberty power, and
the SRAMs' Liberty is typical only, so the power, the drop and every timing
path through an SRAM are estimates. The 30 SRAMs draw 55.2 mW (60.7 mW at 935 MHz) at that corner
by that count, about 88 mA (96 mA) at 0.63 V.

The power report of the sign-off run lists every fill and decap cell, RVT,
LVT and SLVT alike, at 0 mW, because the kit's Liberty has no model of these
cells. Their leakage is in none of the figures above. The spare cells are
ordinary cells of the kit's Liberty, so each grade's power counts their
leakage and clock pin load.

Test
====

The block is full scan, with every clock gate opened by ``scan_en``. It has
``NCHAIN_T + 6 * NCHAIN_S`` chains of at most 700 flops each, 30 at present
(six of the top and four per slice). The chain counts are fixed from the
first synthesis. The top's chains come first on ``scan_in`` and
``scan_out``, followed by the chains of each slice in instance order.

=========  ======================================  ===========  =============
mode       clock                                   ``scan_en``  ``test_mode``
=========  ======================================  ===========  =============
``func``   ``clk`` at 850 MHz, ``lite_clk`` at     0            0
           425 MHz
``shift``  ``clk_scan`` at 100 MHz on ``clk``      1            1
=========  ======================================  ===========  =============

The spare flops are in the chains like every other flop. With
``test_mode`` at 1 the divider is forced on, so every flop shifts on
``clk``. In mission mode the chip ties ``scan_en`` and ``test_mode`` to 0.
The block is timed in these two modes only.

Hand-off views
==============

``make views`` builds the hand-off views from a checkout of the project with
the installed tools. All three revisions are handed over: the base revision,
the ECO revision, which removes the stall of the state loop, and the metal
revision, which adds the register slave's error responses and keeps the ECO
revision's slices. ``PARAMS.REVISION`` reads 0, 1 and 2 on them.

===========  ==================================================================
view         content
===========  ==================================================================
GDS          the layout of ``cre_top`` with the six slices merged in
LEF          the abstract of ``cre_top``: outline, pins, obstructions on M1 to
             M7 and supply pins on M7
Liberty      the timing model of ``cre_top`` at SS (0.63 V, 100 C), TT
             (0.70 V, 25 C) and FF (0.77 V, 0 C)
netlist      the gate-level Verilog of ``cre_top`` and ``cre_slice``
SPEF         the parasitics of ``cre_top`` and ``cre_slice``
SDC          the constraints of ``cre_top`` and ``cre_slice`` in mode
             ``func`` for each grade (``func_850.sdc``, ``func_935.sdc``) and
             in mode ``shift`` (``shift.sdc``, 100 MHz in both)
===========  ==================================================================

Each SDC stands alone. It is written by ``write_sdc`` from a timing session
of the level's routed layout at SS, TT and FF with the clock tree built, and
sets the clocks propagated. The stream budgets name a ``-reference_pin``, the
clock pin of a register near the mean clock arrival at the registers at
every corner, so they count from the mean as in sign-off. ``make views``
reads every SDC at SS and FF with the hand-off DEF and SPEF and fails if
a reference pin lies more than 5 ps from the mean.

The SRAMs' Liberty is typical only. Their arcs in the SS and FF views are
derated by 10% and are estimates.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a late fix can
be made in the metal and via layers alone. A cluster holds a tie pair, one
each of ``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``AOI22xp5``, ``OAI22xp5`` and
``BUFx2``, and two ``SDFHx1`` scan flops, all RVT, and takes 1.225 um2. The
clusters by the register slave hold five NAND2, five NOR2, four inverters,
one each of AOI22, OAI22 and BUFx2 and three flops, and take 2.19 um2. Every gate input and flop ``D`` is tied to the cluster's own
tie cells, and no functional output is connected. The flops are clocked from
the nearest leaf of their region's clock and are in the scan chains. The
cells are named ``spare_<region>_...`` and are in the hand-off netlists and
GDS like any other cell.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 25 12 12

   * - Level
     - Region
     - Clusters
     - Names
     - Gates
     - Flops
   * - ``cre_slice``
     - state loop, beside the pin face of each state bank, two west and two
       east of the bank column
     - 4
     - ``spare_state_w0``, ``spare_state_w1``, ``spare_state_e0``,
       ``spare_state_e1``
     - 24
     - 8 on ``clk``
   * - ``cre_slice``
     - log control, facing the log RAM's pins
     - 1
     - ``spare_log``
     - 6
     - 2 on ``clk``
   * - ``cre_slice``
     - bin queue, by the bin pins on the south edge
     - 1
     - ``spare_bins``
     - 6
     - 2 on ``clk``
   * - ``cre_slice``
     - tile control, by the tile pins on the south edge
     - 1
     - ``spare_tiles``
     - 6
     - 2 on ``clk``
   * - ``cre_slice``, in all
     - 8.6 um2 in each of the six slices
     - 7
     -
     - 42
     - 14 on ``clk``
   * - ``cre_top``
     - register slave, east of the AXI4-Lite pins in the south-west corner
     - 6
     - ``spare_west_0_0`` to ``spare_west_2_1``
     - 102
     - 12 on ``clk_lite``, 6 on ``clk``
   * - ``cre_top``
     - south band, by the dispatcher and the init engine
     - 7
     - ``spare_south_0`` to ``spare_south_6``
     - 42
     - 14 on ``clk``
   * - ``cre_top``
     - north band, by the reduction and the log merge
     - 7
     - ``spare_north_0`` to ``spare_north_6``
     - 42
     - 14 on ``clk``
   * - ``cre_top``, in all
     - 30.3 um2
     - 20
     -
     - 186
     - 12 on ``clk_lite``, 34 on ``clk``

A fix of a few dozen gates and two or three flops at the register slave is
planned to find its spares within about 20 um of the logic that it changes.
The limits of a fix in a slice are under *Known limits*.

Making a metal fix
==================

A metal fix is made as the metal revision was:

1. The RTL change, with the testbench's expectations, is written as a patch
   in ``eco/`` that applies after the ECO revision's patch.
2. The patched RTL is synthesized as usual (``make metal-top-synth``) and
   once more in the spare kinds alone (``make metal-spare-synth``).
3. ``make metal-top`` takes the difference of the spare-kind netlist against
   the ECO revision's routed top, maps it onto the nearest free spares of
   each kind and clock (spare buffers in front of a new register where its
   hold needs them) and rewires the pins. The cells that the fix replaces
   stay connected as they were. Every other wire is then held where it
   lies, and only the changed nets' wires are edited, on M2 to M4: new nets
   are routed whole, and a changed net keeps its wire, cut at the pins that
   left it, with its new pins joined to what stays. It stops if a cell was
   added, removed, resized or moved, if a changed net is not in one piece
   of metal with its pins, if a chain is broken, or if the routed fix has a
   rule violation that the ECO revision lacks.
   ``build/metal/cre_top/reports/asap7/cre_top/metal/metal_patch.txt``
   lists the spares used, ``metal_route.txt`` beside it how each changed
   net was routed, and ``build/metal/cre_top/reports/metal_masks.txt`` the
   mask layers whose drawn shapes differ from the ECO revision's GDS.
4. The variant ``metal`` of ``cre_top`` and ``cre_top_935`` is signed off
   (``make signoff-metal-top``), with equivalence against the synthesized
   patched RTL, and ``make own-checks-metal own-checks-metal-935`` runs the
   project's own checks on it (layout equivalence, scan shift, four-state
   simulation, the bench results against the ECO revision's, flat timing
   and flat clock in both grades, and ``make targets``).

The run record lists the spare cells used, the nets routed again and the
mask layers whose drawn shapes changed, which is the number of masks that
the fix needs. Release 1.6's fix changes 8: M1 to M4 and V1 to V4 (*Release 1.6, first
build: readies and response valids low in reset*). M1 changes with every
via onto a cell's pin, and V4 where the cut of the two SLVERR response
ports from their old tie net takes vias off the wire above them. If the
spares in
reach cannot hold a change, its logic is rewritten to share cells. A change that still does not fit, such as a
per-lane change in a slice, needs a placement ECO and new base layers.

Analyses not run
================

Three analyses were not run on any level, revision or grade:

* Crosstalk. The extraction keeps coupling capacitance above 0.1 fF, and
  static timing counts it in the load of each net, but no delay change from
  switching neighbours and no glitch is computed. The 35 ps setup and 8 ps
  hold uncertainty and the 5% derates are the only margin for it.
* Electromigration. The kit's LEF files give no current density limits for
  any layer or via, so there is nothing to check against, and nothing stands
  in for the check.
* Dynamic voltage drop. Only the static drop is checked, at SS with the
  average power of the sustained workload, against 1.0% in a slice and 2.0%
  at the top. No analysis credits the decap cells in the fill.

Known limits
============

* With all six slices busy, ``m_log`` carries one CTU row per cycle for six
  slices that each retire up to one beat per cycle. Tiles that average fewer
  than about six beats per CTU fill the logs and hold the slices, and the bin
  rate falls with them. The block has one 64-bit log port and one row per
  CTU, so no buffer removes this.
* ``m_log`` must be drained independently of ``m_res``, because a picture's
  result waits for tiles that wait for room in their slice's log.
* In the base revision a slice loses a cycle when a bin reuses the context of
  the bin two places earlier and the bin between has another context. The
  ECO revision removes this stall.
* At most two pictures are open at once. The first descriptor of a third
  picture is held in the descriptor port's two-entry buffer, with the one
  after it, and ``s_desc_tready`` stays 0 until the oldest picture's result
  has been sent, so a held ``m_res`` stops the descriptors in time.
* A pending candidate set is taken as soon as no picture expects tiles,
  every open picture has all its tile totals and no slice is loading
  contexts. Until then every descriptor that would open a picture, with or
  without ``first``, is held.
* Tile and picture totals saturate at 2^32 - 1 and set the result's overflow
  flag and ``STATUS.overflow``.
* A metal fix in a slice can use about six gates and two flops at one site,
  or about 20 gates with the neighbouring clusters. A larger change in a
  slice needs a placement ECO and new base layers.
