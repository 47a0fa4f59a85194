=================================================================
cre_slice, LVT clock tree, input hold budget and no dead cells
=================================================================

The routed slice of *make signoff from a clean checkout, commit 89d9d4a*
signed off, but three of its figures left work for the flat design. Its hold
buffers sat mostly on input paths that the top's wires already delay, its
clock tree aged differently from the top's between SS and FF, and two cells
drove nothing. The outline is also fixed now. We changed the flow settings
and the constraints, took the slice again from synthesis to its views with
``make slice-final slice-views`` (48 s on four threads), and ran sign-off's
timing, layout, deck and logic groups on the new layout (``--only
timing,layout,decks,logic``, all 21 checks passed).

Outline
=======

The locked die-area goal of 7,400 to 7,500 um2 is now held by the flow
settings themselves. ``DIE_AREA`` and ``CORE_AREA`` are the RTL-freeze figures
(die 68.634 x 108.54 um, 7,449.5 um2), and a new synthesis no longer moves
them. Synthesis gave the same 12,330 cells.

Hold on the input side
======================

The slice's inputs had a minimum delay of 0 from the mean clock arrival. The
repair then padded every short path from an input pin to its first register,
although on the flat design these inputs change 70 ps or more after the
slices' mean at FF. We measured the figure with the new ``make flat-budget``
on the flat design of the signed-off layouts (slice DEF ``c0157810``, top
DEF ``cf3c4594``), taking every input's earliest arrival at its first cells
against its slice's register mean:

=============  ================  ================
input          least at FF (ps)  least at SS (ps)
=============  ================  ================
``bin_tdata``  69.8              101.5
``init_word``  69.9              102.8
``tot_ready``  72.4              100.7
``bin_tuser``  73.1              110.1
``init_ctx``   77.9              96.5
``rst_n``      80.2              119.4
``scan_in``    17.7              50.2
=============  ================  ================

The top's registers sat 19 ps after the slices' mean at FF in that layout,
so a balanced top leaves about 50 ps. The data inputs now take a minimum
input delay of 40 ps in both modes, and the scan inputs keep 0. The output
side gave -1.1 ps at FF as the largest minimum output delay the top allows
(``log_valid``), +18 ps once the top is balanced, so the outputs keep 0. The
derivation is in the specification, section *Minimum delays at the slice*.
The sign-off configuration's port budget for the slice now allows a minimum
of 0.040 ns.

Clock tree in LVT
=================

The slice's tree was built from RVT buffers and the top's from LVT ones. The
slice's own latency fell from 235 ps at SS to 125 ps at FF, a ratio of 1.88,
while the top's tree fell by 1.61, so a top balanced at SS clocked its
registers 19 ps after the slices' at FF. The slice's tree now takes the top's
LVT list. Sign-off reads the slice's mean register arrival as 200.7 ps at SS
and 119.4 ps at FF (ratio 1.68), and the view's latest register at a sharp
input edge as 209 ps at SS and 126 ps at FF. Skew inside the slice fell
from 25.7 to 14.9 ps.

Cells that drive nothing
========================

Timing-driven global placement rebuffered two scan inputs with pairs of
inverters, and the scan stitch then rewired those SI pins and left the
inverters driving nothing. The stitch removed buffers and tie cells behind a
rewired pin, but not inverters, and not behind SI pins at all. It now removes
both. Every stage that adds cells sweeps buffers and inverters without a
load and stops with an error if any cell output still drives nothing
(``flow/scripts/dead_cells.tcl``). The check was seen to fail on the first
run of the new stitch, which had the sweep but not the SI fix:

.. code-block:: text

   dead cells: 0 buffers and inverters that drove nothing removed after global placement
   Error: global_place.tcl, 78 dead cells: 2 cells drive nothing after the scan stitch: rebuffer465, rebuffer469

Results
=======

Hold buffers by the kind of path that they pad (``flow/scripts/hold_classes.tcl``
on the routed database; a class names the start points behind a buffer and
the ends ahead of it):

=================================  ======  =====
class                              before  after
=================================  ======  =====
``init_word`` input to register    263     0
``init_ctx`` input to register     16      0
``bin_*`` inputs to logic          17      0
``cfg_clear``, ``rst_n`` inputs    5       0
SRAM write data and address        20      9
register to register or logic      63      57
``scan_in``, ``scan_en``           12      11
total                              396     77
=================================  ======  =====

=========================  ======================  ======================
figure                     before (``c0157810``)   after
=========================  ======================  ======================
setup at SS (sign-off)     +61.1 ps                +66.8 ps
hold at FF (sign-off)      +12.9 ps                +12.6 ps
skew                       25.7 ps                 14.9 ps
static drop                0.657%                  0.657%
placed cells, routed       14,035                  13,671
clock tree buffers         134                     96
hold buffers               396                     77
cells that drive nothing   2                       0
utilization, placed        53.3% (placer's log)    53.3% (placer's log),
                                                   53.07% (targets)
utilization, routed        54.07%                  53.54%
=========================  ======================  ======================

By the step that added them (``flow/scripts/cell_growth.py``), the routed
slice has 454 port buffers, 451 setup rebuffers, 270 tie cells, 96 clock
buffers, 77 hold buffers, 23 remapped gates and 8 scan port buffers over its
12,330 synthesized cells, with 44 removed.

Not checked here
================

The function group (bench, coverage, mutants) and ``record`` were not part of
this run. They are in the closing ``make signoff`` run.
