=====================================
cre_slice, fourth whole sign-off run
=====================================

The layout of *cre_slice, LVT clock tree, input hold budget and no dead
cells* (DEF of 04:00, routed from commit 4766f8d's settings) went through two
whole runs of ``make signoff-slice`` (``signoff run signoff/cre_slice.toml
--out build/signoff/cre_slice-full``, six cores), about seven minutes each.

The first failed only ``record``. The workload run of the bench has a second
phase since the ECO revision's raw rate was added, so its cycle count moved:

.. code-block:: text

   FAIL  record ...
           fail bench_cycles: 8370, recorded as 5626 (within 113)
   SIGNOFF FAIL cre_slice-base (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second run, with ``--record``, wrote the 15 main figures of
``cre_slice-base`` to ``runs/signoff.csv`` and passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 74 s
   PASS  clocks       10 of 10 items passed, 146 s
   PASS  bench        15 of 15 items passed, 193 s
   PASS  ir           2 of 2 items passed, 247 s
   PASS  drc          3 of 3 items passed, 350 s
   PASS  gatesim      24 of 24 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 433 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  =====================  =====================
figure                 third run              this run
=====================  =====================  =====================
setup at SS            +61.1 ps               +66.8 ps
hold at FF             +12.9 ps               +12.6 ps
clock skew             25.7 ps                14.9 ps
mean clock arrival     not recorded           200.7 ps SS, 119.4 FF
static drop            0.657% (4.14 mV)       0.657% (4.14 mV)
power                  33.7 mW                33.5 mW
cell area              1,959.5 um2            1,921.9 um2
placed cells           14,035                 13,671
die                    7,449.5 um2            7,449.5 um2 (goal met)
bench cycles           5,626                  8,370 (second phase)
=====================  =====================  =====================

The die-area goal of the locked limits (7,400 to 7,500 um2) passed. The DRC
deck ran on 36 of the die's 77 windows, as sign-off draws them, and 12,859
markers of the 12 rules that stock blocks also break were not judged.
