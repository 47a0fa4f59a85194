===========================================================
cre_top, flat balance of the clock and hold on global routes
===========================================================

Flat timing of the signed-off layouts failed hold at FF at the top's input
ports (-10.2 ps, 136 endpoints, *Flat timing of the top with its slices*),
and the top carried 1,663 hold buffers and 16 buffers that drove nothing.
This record covers the top's side of the fix. The slice's side (LVT tree,
input budget) is in *cre_slice, LVT clock tree, input hold budget and no dead
cells*. Each trial below is a whole ``make top-final`` from the new slice
views (about 2.5 to 3 minutes on four threads). Flat figures come from
``make flat-timing`` and ``make flat-clock`` run on the flow's own netlists
and extraction (one SPEF serves every corner, since the kit has one set of
rules), before the sign-off run.

Where the clock went
====================

We timed each stage's database in a session of its own for each corner, as
sign-off does, and took the mean clock arrival at the top's registers and the
arrival at each slice clock pin. The slice's own register mean is 200.7 ps
at SS and 119.4 ps at FF (sign-off of the new slice).

===============================  ============  ============  =============
stage, first trial               top, SS       top, FF       slice pins, SS
===============================  ============  ============  =============
after the tree (estimate)        426.5 ps      268.1 ps      206 to 220 ps
global routes (estimate)         540.8 ps      360.2 ps      246 to 288 ps
===============================  ============  ============  =============

On the tree's own estimate the top sat 13 ps after the slices' mean at SS
and 12 ps at FF, the same at both corners now that both trees are LVT. On
the global routes the top's leaves came out 114 ps later and the slice pins
only 50 ps later. The repair on the global routes then saw hold fail by up
to 57 ps on every path from a slice and inserted 4,324 hold buffers, and
detailed routing stalled at 5,400 shorts on M7, all of them 24 pairs of
crossing nets on one track over a slice. The signed-off layout had the same
pattern on a smaller scale (1,237 buffers at global route, and 65 ps of hold
left on the slice paths after extraction). The extracted layout puts the
clock back within a few picoseconds of the tree's estimate (380.4 ps for the
top at SS against 403.1 after the tree, on the signed-off layout), so the
global routes' figure is the outlier.

Keeping the clock trunks on M5 to M7 (``set_routing_layers -clock``) took
the global routes' figure only from 541 to 514 ps. The top now repairs slew,
load and setup on the global routes, and hold only after the tree
(``flow/scripts/top_grt_repair.tcl``, with the flow's own repair turned off).
That run routed with no violation, and flat timing showed the balance left:

.. code-block:: text

   flat: port reference: mean clk arrival 407.3 ps over all registers, 426.9 ps over the top's own
   FAIL hold func SS: WNS -3.6 ps, TNS -3.6 ps, 1 of 37841 endpoints miss
   flat: port reference: mean clk arrival 253.7 ps over all registers, 271.0 ps over the top's own
   FAIL hold func FF: WNS -19.0 ps, TNS -685.6 ps, 139 of 37841 endpoints miss

The top's registers sat 26 ps after the slices' mean at SS and 23 ps at FF.
The tree builder balances them against each slice's latest register (the
view's ``max_clock_tree_path``, 209 to 256 ps at SS over the input slew),
not against the mean (200.7 ps), and the routed wires add to the top's long
leaves. This also explains the tree of the third slice views that came out
about 70 ps shorter (*cre_top, M7 over the slices*): the builder's target
moves with the view's latest register and with the slew at the slice pin,
not with the registers' mean. We did not rebuild the older views to put a
figure on it.

Balance
=======

Two LVT buffers (``BUFx4_ASAP7_75t_L``) in front of each slice clock pin now
take the slices to the top's mean. With the buffers put in after the tree,
before the repair, the router again left 5,400 M7 shorts. They therefore go
in after detailed routing (``flow/scripts/top_clock_eco.tcl``, as the
detailed route's last step): unchanged cells are locked, the buffers are
legalized beside the pins, the wires of the six slice clock nets are
destroyed, and global and detailed routing are run again incrementally.
The router closed with no violation.

=================================  ===================  ==================
flat figure                        before the buffers   with the buffers
=================================  ===================  ==================
slice pins, SS                     194 to 210 ps        246 to 260 ps
slice pins, FF                     120 to 138 ps        151 to 167 ps
mean, all registers, SS            407.3 ps             445.1 ps
mean, the top's own, SS            426.9 ps             426.9 ps
mean, all registers, FF            253.7 ps             275.6 ps
mean, the top's own, FF            271.0 ps             271.0 ps
hold, func, FF                     -19.0 ps (139)       +1.4 ps
hold, func, SS                     -3.6 ps (1)          +27.2 ps
hold, shift, FF                    -18.5 ps (148)       +1.4 ps
setup, func, SS                    +78.2 ps             +39.7 ps
``clk`` insertion, SS              not run              465.7 ps
``clk`` skew, SS / FF              not run              48.3 / 37.2 ps
=================================  ===================  ==================

At FF the slices now lie 4.6 ps after the top's mean, at SS 18 ps, since
buffers age more from FF to SS than the top's wire-heavy tree does. Hold at
FF is the corner that needed it, and setup at SS keeps 39.7 ps flat.

Hold buffers and cells
======================

The top's hold buffers by the kind of path that they pad
(``flow/scripts/hold_classes.tcl``; the start points behind a buffer, through
its logic, and the ends ahead of it):

=============================================  ==========================  =====
class                                          signed-off (``cf3c4594``)   now
=============================================  ==========================  =====
slice ``tot_*`` to top registers               530                         5
slice ``log_*`` to top registers               392                         44
ports ``s_bin_*``, ``s_desc_*`` to logic       260                         236
bin and descriptor skids                       101                         133
AXI4-Lite inputs                               108                         81
register to register, logic or port            263                         43
other (``init_req``, ready inputs, scan)       9                           4
total                                          1,663                       546
=============================================  ==========================  =====

The paths from the slices lost their padding, which flat timing shows they
never needed. What is left sits on the top's input ports, whose budgets count
from the block's boundary.

Cells added by layout, by the step that named them
(``flow/scripts/cell_growth.py``), over the synthesized netlist:

===============================  ==========================  ==========================
step                             signed-off (16,415 synth)   now (16,494 synth)
===============================  ==========================  ==========================
setup repair, rebuffering        4,291                       3,774
slew and load buffering          1,995                       2,139
hold repair                      1,663                       546
setup repair, logic remapped     610                         869
port buffers                     444                         450
long-wire buffering              645                         300
clock tree                       171                         294
tie cells                        34                          34
scan port buffers                11                          12
removed by repair                -471                        -571
placed cells                     25,808                      24,341
===============================  ==========================  ==========================

Setup rebuffering and the slew and load buffers are the cost of nets that
run across the die between the bands, the channel and the slices' pin edges.
The clock tree count includes the 12 delay buffers. The 16 buffers that
drove nothing came from the setup repair after placement, which now sweeps
them. The routed top has no cell that drives nothing.

Global routing
==============

Global routing still reports its routes over the adjusted capacity (the
capacity less what the flow reserves for detailed routing), with free tracks
on every gcell edge:

.. code-block:: text

   [INFO GRT-9010] 1267 gcell edges exceed the adjusted capacity by 2321 tracks; all have free tracks.

Most of it lies where the column gaps meet the channel between the rows and
in the south band. Nets between the bands and the channel cross the slices
on M7, the only layer over a slice, and about 600 of them cross ``u_slice1``
(counted on the global routes). Two floorplan trials to cut that number
failed at global routing:

=================================================  ====================================
trial                                              result
=================================================  ====================================
AXI4-Lite pins and register block in the channel,  1,597 nets across the area of
channel's soft blockage removed                    ``u_slice1`` and ``u_slice4``
                                                   against 1,068 tracks (GRT-0116)
AXI4-Lite pins at the north-west corner            setup -225 ps after the tree, 1,922
                                                   nets into the south band under
                                                   ``u_slice1`` against 1,522 tracks
                                                   (GRT-0116)
band regions for producers and consumers           refused: a region holds its band
                                                   alone, and the other cells found
                                                   no rows (GPL-0303)
=================================================  ====================================

The cause stands: every slice has its inputs on the south edge and its
outputs on the north edge, so the south row's outputs and the north row's
inputs meet in the 10.3 um channel, and the wires between them and the bands
cross the slices. The fix we see is a mirrored north row (its outputs then
also face the channel) with the consumers of slice outputs in the channel,
or slice pin edges chosen per bus. Neither was tried. The row
``cre_top_routing`` in ``signoff/pending`` holds the miss.

Not checked here
================

The figures above come from the flow's netlists and extraction. The whole
sign-off runs of this layout are in the closing ``make signoff`` record.
