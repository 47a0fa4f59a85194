=============================================
ECO revision, layout of the slice and the top
=============================================

The layout ECO takes the routed base databases and brings in the patched
netlists of *ECO revision, patch and synthesis*. ``make eco-slice`` and
``make eco-top`` run it (``flow/eco_layout.mk``). Each writes a database
after every step (``eco_1_patch.odb`` to ``eco_5_antenna.odb`` in
``build/eco/LEVEL/results/asap7/LEVEL/eco``), then the base flow's final
report and GDS merge run on it as the flow variant ``eco``. The outputs are
``final.def``, ``final.gds``, ``final.v``, ``final.odb`` and ``final.spef``
in ``build/eco/cre_slice`` and ``build/eco/cre_top``.

The run recorded here is one ``make eco-slice eco-slice-layout-equiv eco-top
eco-top-layout-equiv eco-scan-shift``, three and a half minutes on four
threads. The slice started from the base slice of commit 4766f8d, with its
outline fixed at the RTL-freeze figures. The top started from a copy of the
base top that the closure work routed at 04:11, because that work was
rebuilding the top at the time.

How the patch is found
======================

``flow/scripts/eco_diff.py`` reads the connections of the base database and
of the patched netlist and gives every net a signature, its value over 8,192
random patterns of the registers, ports and macro outputs that both share.
Register, clock-gate and macro inputs and output ports whose signatures
differ are the changed points. Register names match; gate and net names
do not.

Before it copies anything, the script looks in each changed point's old cone
for one input pin that, given another value, gives every point it reaches
the patched value. That pin moves to an existing net, or takes a two-input
gate of its old net and an existing net. The rest is copied from the patched
netlist, cone by cone, down to nets whose signature the database already
has. Where a copied cell drives a point that an old cell drove alone, the old
cell is remapped in place: it keeps its name and place and takes the new
cell. Cells whose outputs then reach nothing are removed until none is
left, and the stage stops if a cell still drives nothing.

In the slice, 124 points changed. The stall of the base revision went with
no new cell: one pin of the OR5 that forms the stall term (``remap1361/C``)
moved to a tie net, which set the issue, count, read pointer and
``open_q`` cones to their new values (11 points), and 38 cells of the stall
logic then drove nothing. The stall counter's clock gate took the clear
strobe as its enable. The 112 live ``rdata_q`` bits took their forward muxes
in place of the AO32 bank selects, and the select came in eight new flops,
as the patch writes it:

.. code-block:: text

   changed points 124
   new registers 8
   new cells 137           INVx1 120, AND2x2 8, AO32x1 4, AO33x2 4, AND5x1 1
   cells remapped in place 112   AO332x1 112
   points mended on the database's own logic 11
     fix: remap1361/C moves to _12576_

At the top the revision field took one OR2 on the read data of
``u_regs.rdata_q[16]``, fed by the old value and the existing decode of
``PARAMS``:

.. code-block:: text

   fix: _19582_/B2 fed by OR2x2_ASAP7_75t_R of net10310 and _06314_

Placement and routing
=====================

The 124 placement blockages of the ECO strips beside the bank pin faces were
removed. The eight select flops joined the existing ``clk`` leaves nearest to
their loads (``clknet_leaf_9_clk``, ``clknet_leaf_10_clk`` and
``clknet_leaf_22_clk``), took the scan enable of the register they follow,
and went into its scan chain after it. Fill gave way under each cell to
place, every unchanged cell was locked around the legalization, and the
largest move was 8.3 um. Setup and hold met on placement estimates (39.9 ps
and 12.8 ps), so no repair ran. The refill kept the former strip rows as
empty as the base left them.

The incremental global route took the 686 nets whose pins changed or moved,
after their wires were destroyed. Detailed routing of the slice went from 99
violations to none in five iterations (1.2 s), and the top's from 18 to none
in two. The antenna check found nothing, so no antenna round ran. The rule
check of the routed slice found the one item that it also finds in the base,
an M5 spacing between VDD and an obstruction at x = 50.67 um, and nothing
new. The router met no pin without an access point, which has stopped
other ECOs.

Results
=======

The counts come from ``flow/scripts/eco_compare.py`` on the base and ECO DEF
files (``build/eco/LEVEL/reports/eco_compare.txt``). The sign-off command's
``frozen`` check on the ECO slice (``--only frozen -D variant=eco -D
work=build/eco``) passed and gave the same counts, with 740 nets rerouted,
the 702 routed again or new and the 38 removed.

===========================  ==============  ==============
figure                       ``cre_slice``   ``cre_top``
===========================  ==============  ==============
cells added                  145             1
cells removed                38              0
cells resized                112             0
cells moved                  57              0
nets routed again or new     702             12
nets removed                 38              0
fill cells removed, added    239, 506        2, 3
supply shapes                unchanged       unchanged
pins, outline                unchanged       unchanged
clock tree                   8 new sinks     unchanged
scan chains (flops)          563, 567,       688 and 689
                             562, 562        (6 chains)
===========================  ==============  ==============

The resized cells are the 112 bank selects remapped in place. Sign-off counts
them as resized (``cells_resized 112``), and that keeps the slice within the
allowance of 200 added and 400 moved cells. Counted as removed and added
instead, the slice would add 257 cells.

Timing from the flow's own final reports, setup at SS and hold at FF, on
extracted wires (``final_summary.txt`` of the slice, ``6_final_top_timing.rpt``
of the top):

=======================  ==========  ==========  ==========  ==========
figure                   slice base  slice ECO   top base    top ECO
=======================  ==========  ==========  ==========  ==========
setup WNS at SS          63.2 ps     65.5 ps     54.0 ps     54.0 ps
setup TNS at SS          0.0         0.0         0.0         0.0
hold WNS at FF           11.4 ps     11.3 ps     0.2 ps      0.2 ps
hold WNS at SS           18.8 ps     18.4 ps     23.2 ps     23.2 ps
=======================  ==========  ==========  ==========  ==========

The slice's worst setup path is still the input ``bin_tvalid`` into
``u_bin_queue.count``. The ECO slice's LEF is the same file as the base's,
and the top's timing did not move with the ECO slice's timing views, so the
top needed no sizing.

``make eco-slice-layout-equiv`` proved the ECO slice netlist against the
patched netlist of synthesis, with ``scan_en`` held at 0: equivalent, exit 0.
``make eco-top-layout-equiv`` did the same for the top, with the six slices
compared at their pins and ``scan_en`` and ``test_mode`` at 0: equivalent,
exit 0. ``make eco-scan-shift`` shifted through the 4 chains of the ECO slice
and the 30 chains of the ECO top with its slices, in both simulators, with no
mismatch.

What failed on the way
======================

* The first version copied whole cones. It added 290 cells and 8 flops to
  the slice and 16 cells to the top. The mends on the database's own logic
  and the remapping in place brought that to 145 and 1.
* The first proof of the ECO slice failed (exit 3) on a net with no driver:
  the cones of the new flops' inputs were copied after the cell list had
  been written. The script now copies them first.
* The final scan chain check stopped chain 2 after 375 flops, where a
  flop's output also reaches a bank input through a buffer, and lost the
  top's chains at hold buffers (``HB1xp67``). The walk now takes a block
  input only where no flop or port follows, and follows hold buffers.
* The scan shift first wrote its netlist from the final database, whose fill
  cells have no simulation model. The ECO shift takes the final netlist,
  which has none.
* The base slice was rebuilt while the script was written, and one trial ran
  a change list of the old base on the new one. The change list now depends
  on the base database's content.
* A first ``make eco-top`` started the base top's own stages, whose inputs
  were being changed at the time, while ``make top-final`` ran on them. The
  run recorded here took a copy of the base top instead.

Each check of the stage was seen to fail once on a bad input: the final
check on a copy of the ECO slice with an idle buffer (``dead cells: 1 cells
drive nothing``) and with the SI of one flop tied to its own output (chain 2
ends on nothing), and the comparison on a DEF with one VDD stripe moved by
1 nm (``the shapes of the supply nets VDD changed``), on a top DEF with
``u_slice0`` moved, and with the limits set to 100 added and 40 moved cells.
The rule check stopped the routing step when it was given an empty check of
the base, so that the base's own M5 item counted as new.

Not run or open
===============

* No whole sign-off run of either ECO layout was made. The top's ``frozen``
  check fails on its configuration as it stands: it expects new cells named
  ``eco_revision*``, while the mend adds ``eco_mend_0`` and moves pin B2 of
  the AND-OR cell in front of ``u_regs.rdata_q[16]``.
* The top ECO rests on the base top of 04:11. It has to run again once the
  closure work has rebuilt the base top, and so does the slice ECO after a
  new base slice.
* Flat timing of the ECO top with its slices, and the views of the ECO top,
  were not made.
