====================================
ECO revision, patch and synthesis
====================================

The ECO revision forwards the write-back of the bin in U into ``rdata_q``
when the bin in RQ has the same context, and drops the stall rule. It is the
patch ``eco/cre_eco.patch`` on the RTL frozen at commit f4e2ff2, which
stays as it is. ``make eco-src`` copies ``rtl/`` and ``tb/`` to
``build/eco/src``, applies the patch there and writes the design
descriptions of the copy. ``make eco-synth`` synthesizes the patched slice
and top with the base's settings and constraints, ``make eco-count``
compares each netlist with the base's, and ``make eco-slice-equiv`` proves
the patched slice netlist against the patched RTL.

The patch
=========

=========================  ===================================================
file                       change
=========================  ===================================================
``rtl/cre_state_loop.sv``  ``rdata_q`` loads ``state_q`` in place of the bank
                           word when ``rdata_forward_q`` is set. The select is
                           registered from the R stage as ``u_write`` and
                           ``u_ctx == r_ctx``, in eight copies, one for each
                           candidate pair, so each copy drives the 14 live bits
                           of its pair at its bank face. The forward in U is
                           unchanged and keeps priority.
``rtl/cre_bin_queue.sv``   ``stall`` is tied to 0. The RQ inputs stay, so the
                           slice is wired as before.
``rtl/cre_pkg.sv``         ``REVISION = 1``
=========================  ===================================================

The select compares with the bin in U only. A bank read is sampled at the
edge where the beat two slots ahead writes back, so that is the one write it
can miss. Every older write-back is in the bank as well as in ``state_q``, and
a compare with the older tag would add about ten cells that no output can
tell from the bank word.

No register of the base changes its name. The new registers are
``u_state_loop.rdata_forward_q[0]`` to ``[7]``.

Function
========

We ran the sign-off command's lock, design and bench checks on the ECO
variant of both levels (``-D variant=eco -D work=build/eco``, ``-j 3``) and,
for comparison, on the base top with the same testbench. The runs used
copies of ``signoff/cre_slice.toml`` and ``signoff/cre_top.toml`` in which
the design file comes from the variant's include (``signoff/cre_slice.eco.toml``
and ``signoff/cre_top.eco.toml``), as the sign-off configuration of the ECO
needs. The testbench reads the revision from ``PARAMS`` and expects
``STALLS`` at 0 and each span shorter by the base's stall count.

::

    cre_slice-eco  PASS  lock 2 of 2, design 14 of 14, bench 15 of 15
    cre_top-eco    PASS  lock 2 of 2, design 14 of 14, bench 15 of 15
    cre_top-base   PASS  lock 2 of 2, design 14 of 14, bench 15 of 15

Sustained workload (``test=workload``), slice counters as the testbench
reads them:

==========================  ======================  ===================
figure                      base (``p-base-top``)   ECO (``p-eco-top``)
==========================  ======================  ===================
``BINS`` per slice          4,000                   4,000
``SPAN`` per slice          4,341 to 4,406          4,000
``STALLS`` per slice        341 to 406              0
bins over span, lowest      90.8%                   100%
``bin_rate_pct``            100                     100
cycles of the run           5,626                   5,272
rate with context loads     80.9%                   88.0%
==========================  ======================  ===================

The bit totals and the CTU log of every run match the model's expected
values, which are the same for both revisions, so the ECO's totals match the
base's.

To see that the bench catches a forward that does not work, we ran the bench
on a copy of the patched RTL with the select held at 0 (stall removed,
no forward). Eleven of the twelve runs failed on the CTU log and the totals,
all but ``test=logfull``. In ``test=workload`` the first of 31 errors was
``m_log slice 0 row 0: got ... data 000036cf00003c13, expected ...
000036dc00003c08``.

Synthesis
=========

=======================  =====================  =====================
figure                   base slice             ECO slice
=======================  =====================  =====================
standard cells           12,330                 12,596
flops                    2,246                  2,254
cell area                1,637.2 um2            1,651.6 um2
estimated slack          -12 ps                 -6 ps
=======================  =====================  =====================

The estimated miss is on the same output path (``u_tile_ctrl.load_active`` to
``init_req``) in both. The top with the patched sources gives 16,450 cells
against the base's 16,500, with the same 4,133 registers.

Count against the allowance
===========================

``eco/compare_netlists.py`` pairs registers, macros and clock gates by name
and logic cells by their function and the structure of their inputs back to
registers and ports, so buffers and sizes do not count as changes. It prints
the counts of the whole netlist and of the input cones of the registers
named with ``--cone``.

The whole netlists do not compare as an ECO. Synthesis draws the cells anew
wherever the text changed, and the redrawn logic spreads far beyond the
patch:

=============================  ===========  ===========
whole netlist                  slice        top
=============================  ===========  ===========
logic cells, base and ECO      10,070 and   12,359 and
                               10,328       12,309
logic cells added              7,553        8,101
logic cells removed            7,295        8,151
registers whose input cone     1,461 of     3,332 of
differs                        2,265        4,141
=============================  ===========  ===========

In the slice these are mostly the cost lookups and the accumulators (for
example 1,844 added cells lead to ``u_state_loop.cost_q`` alone), which the patch
does not touch. A layout ECO therefore cannot take the resynthesized
netlist. It has to add the patch's logic to the routed base netlist, and the
cones of the changed registers give that logic:

======================================  =====  =======  =============================
cone                                    added  removed  cells added
======================================  =====  =======  =============================
select (``rdata_forward_q``)            17     0        8 flops, 4 AO32, 4 AO33, 1 AND5
                                                        (its 17 inverters on
                                                        ``u_ctx`` and ``r_ctx``
                                                        and one OR2 exist in the
                                                        base)
``rdata_q``                             240    113      112 AO332 in place of the
                                                        112 AO32, 112 inverters on
                                                        ``state_q``, 8 inverters and
                                                        8 AND2 on the select copies
total                                   257    113
======================================  =====  =======  =============================

The allowance is 200 added and 400 moved cells per slice. 112 of the 257
added cells drive an ``rdata_q`` pin in the place of a removed AO32. If the
layout ECO swaps each AO32 for an AO332 under the same instance name, the
patch adds 145 cells and resizes 112. If a swap counts as a cell removed and
one added, the patch adds 257 and misses the allowance. Which of the two the
sign-off command's ``frozen`` figures count has to be seen on the first
layout ECO.

The estimate of the requirements (about 130 gates) and of the record *Choice
of NCAND* (about 132) counted one cell a bit. Each bit takes two, because a
flip-flop of the kit gives only its inverted output, so either ``state_q``
or the bank word needs an inverter, or the bank select an inverting cell, in
every bit. A hand mapping with an AOI32 in place of each AO32 and a new
AOI22 that takes ``state_q``'s inverted output would add 137 cells, since
the bank selects then need no gating. It was not tried.

The stall goes with no new cell. In the base netlist the stall term is
the OR5 ``_14860_``, whose inputs C and D are the inverted outputs of
``u_state_loop.rq_coded`` and ``u_state_loop.rq_valid``. A tie of either
input to 1 takes the stall out, and the compare in front of it can then be
removed. This was read from the netlist and not proved. In the resynthesized
netlist the cones of the bin queue, the stall counter's clock gate and
``u_tile_ctrl.open_q`` shrink from 772 to 743 cells.

The top changes in ``PARAMS`` bit 16 alone. The cone of
``u_regs.rdata_q[16]`` has 87 cells in the base and 88 in the patched
netlist, so the revision field needs about one cell at the top.

Equivalence
===========

``make eco-slice-equiv`` proves ``build/eco/cre_slice/synth/cre_slice.v``
against the patched RTL, with ``scan_en`` held at 0 and ``scan_out``
compared as the RTL's constant: equivalent, exit 0. The same proof of the
base netlist against the patched RTL fails (exit 1). Its first difference is
at ``stat_stalls[0]``, and the 112 ``rdata_q`` bits rest on the eight select
registers that the base lacks, so the proof sees both halves of the patch.
The top's patched netlist was not proved.

The comparison script fails, as it should, on a cone pattern that matches
no register, on a netlist line that it does not read (an ``assign`` added to
a copy), on a cell that no LEF given describes and on two netlists with
different ports (the slice against the top). Compared with itself the
base netlist gives no added or removed cell. ``make eco-src`` fails and
leaves no copy when a patch does not apply without fuzz (one context line
changed) and when a patch touches a file outside ``rtl/`` and ``tb/``.

Not run or open
===============

* The testbench does not print ``FIGURE bin_rate_raw_pct`` yet, so the
  ECO goal ``bench_bin_rate_raw_pct`` was not judged. The counters above
  give 100% for the ECO and 90.8% for the base.
* No layout of the ECO exists, so ``frozen``, ``goals``, ``equiv`` and every
  layout check of the ECO variant were not run. The cell counts above are
  from synthesis.
* The ECO timing rests on the synthesis estimate. The new path from
  ``state_q`` through the inverter and AO332 into ``rdata_q`` is short, and
  the bank word keeps one cell to ``rdata_q``.
* Coverage and mutants were not run on the patched RTL.
* ``make function-eco`` runs the same three checks on both levels. It stops
  while ``signoff/cre_slice.toml`` or ``signoff/cre_top.toml`` lacks the
  variant's include, since the ECO's name would then stand on the base
  sources. It did stop so on the two configurations as they stood when this
  record was written.
