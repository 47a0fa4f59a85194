===================================
cre_top, third whole sign-off run
===================================

The balanced top of *cre_top, flat balance of the clock and hold on global
routes* went through three whole runs of ``signoff run signoff/cre_top.toml
-j 8 --out build/signoff/cre_top-full``, each with the slices of
*cre_slice, fourth whole sign-off run* merged in. Each took about 15
minutes, most of it in the mutants and the DRC deck.

First run: slew, hold and clock slew
====================================

The layout with the slice clock delay and no repair after detailed routing
(DEF of 04:29) failed three checks:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst rebuffer9809/A 0.7278 ns (at most 0.32), load_slew12658/A 0.5497 ns (at most 0.32)
   fail hold/func/FF: -0.004332 ns (at least 0), scan_in[0] to u_regs.awready_q$_DFF_P_/SI; 1 of 9229 endpoints miss
   fail slew/func/TT: 76.511 ps (at most 60), u_log_merge.g_slice[2].u_skid.skid_data[55]$_DFFE_PP_/CLK; 2 of 4133 pins over

The slew misses sat on nets of the setup repair on the global routes, sized
on their estimate. The hold miss was the first scan flop behind ``scan_in[0]``,
at +0.2 ps in the flow's own extraction and -4.3 ps in sign-off's. The clock
slew came from one leaf buffer (``clkbuf_leaf_153_clk``, BUFx4) with two far
registers. The detailed route's last step now extracts the wires and repairs
on them with every standing cell locked (``flow/scripts/top_clock_eco.tcl``):
hold at a 5 ps margin and the slow clock leaves one size up in the first
round, slew in every round, and only the touched nets routed again.

Second run: slew again
======================

The repaired layout (DEF of 05:14) passed slack and clocks and failed slew on
new nets:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst load_slew11757/A 0.9603 ns (at most 0.32), load_slew13058/A 0.7477 ns (at most 0.32)

The first round's 648 hold buffers and the reroute had left new misses. The
repair now goes on in rounds until the extracted wires show no miss (four at
most). A later round gives a weak driver a strong buffer and splits a wire
that still misses with three buffers along the line. The worst net was
``scan_in_4_buffered``: the setup repair after the tree had moved the scan
port buffer 85 um from its pin into the mouth of the channel, and its wire
to the chain then took 317 um of M2 for 83 um between its pins. The scan port
buffers are dont_touch from placement on. The rounds then ended with no miss:

.. code-block:: text

   repair on the extracted wires, round 3: 3 slew misses, hold WNS 9.4 ps
   repair on the extracted wires, round 4: 0 slew misses, hold WNS 9.4 ps

Third run
=========

The run on the layout of 05:47, with ``--record``, passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 65 s
   PASS  slack        36 of 36 items passed, 66 s
   PASS  clocks       13 of 13 items passed, 214 s
   PASS  ir           2 of 2 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 914 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================  ===============================  ===========================
figure                  second whole run (``cf3c4594``)  this run
======================  ===============================  ===========================
setup at SS             +120.3 ps                        +56.9 ps
hold at FF              +5.3 ps                          +8.3 ps
clock skew              36.3 ps                          54.3 ps
static drop             1.560%                           1.553% (9.78 mV)
power                   207.4 mW                         206.5 mW
cell area               3,622.3 um2                      3,557.0 um2
die                     64,200.1 um2                     64,200.1 um2 (goal met)
cells in all levels     not recorded                     90,427
======================  ===============================  ===========================

The skew figure counts the top's own registers; with the slices counted,
the flat clock check gives the block's skew. The worst setup path lies inside
the reduction (``u_reduction.oldest_q`` to ``u_reduction.best_sum_q[25]``),
which the second run had at +121 ps. We did not trace what moved it by 64 ps
between the two layouts; the flow's own figure for it went from +110 ps to
+46 ps with the tree that now runs without hold repair on the global routes.
