=========================================
Mutant survivors of the function checks
=========================================

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level, from the frozen RTL, and runs the testbench on each.
We ran the mutant check alone at both levels with four threads
(``signoff run signoff/cre_top.toml --only mutants -j 4 --out
build/signoff/v-top-mutants`` and the same for the slice into
``v-slice-mutants``), read ``mutants/mutants.csv`` and answered each
survivor. The top run used the bench as it stood before this work, the slice
run the bench with the ``lite_ready_quiet`` assertion.

========  ===========  ==========  ==================================================
level     draw         caught      survivors
========  ===========  ==========  ==================================================
top       all          29 of 30    23, init engine ``valid3_q`` without reset
top       control      18 of 20    99, reduction arbiter; 107, bank read enable
slice     all          30 of 30
slice     control      19 of 20    97, ``stat_tiles[11]`` in the tile counter's adder
========  ===========  ==========  ==================================================

One mutant of each level was proved equivalent by the command (top 15 and
98), and one of the slice's control draw (104) was set aside by its rule for
reads that no output uses.

Tile counter (slice 97)
=======================

Bit 11 of the 16-bit tile counter held at 0 on the adder's input shows only
when a slice has sent 2,048 tiles, and no run sent more than 67 tiles in all.
The counter can only be cleared, so it cannot be preloaded through the
registers. The ``counters`` case now ends with 2,100 tiles of one coded
beat in every slice, 50 pictures of 252 tiles, so ``TILES`` reaches 2,102
(0x836) in each slice and the bench compares it with the model. Every tile
loads its 256 contexts, so the run takes 556,402 cycles and 5.8 s in
Verilator, against 0.04 s before, and 7.1 s on the command's mutated
netlist. The command scales a run's CPU limit with its time (55 s for this
run). The second slice run (``v-slice-mutants2``) caught 97 in
``test=counters``.

Survivors that no test can reach
================================

The three top survivors change nothing at the ports, so they stay listed
here. Each passed all twelve runs of the final bench, built by hand on the
command's mutated netlist (``+signoff_mutant=N``).

``23``, ``valid3_q`` of the init engine loses its reset.
  The block reset clears ``valid1_q`` and ``valid2_q``, so ``valid3_q``
  reads 0 one cycle later than it should, and only if a sweep was running
  when the reset came. The one extra word is the next word of the sweep. The
  slices enter reset two cycles after the top and take it at most as the
  last write of a load that the reset then throws away, since every tile
  reloads all 256 contexts and the tile control is cleared. The block reset
  is always longer than two cycles, because the release chain holds it for
  six cycles after the synchronizer. The ``reset`` run now also resets the
  block 120 cycles into the context loads of all six slices, and the mutant
  passes that too.
``99``, the reduction's arbiter drops slice 3 as its own last choice.
  With slice 3 last served, the round robin looks at slices 4, 5, 0, 1, 2 and
  then 3. The mutant removes that last test from the choice of ``grant``
  (``grant_valid`` keeps it). When only slice 3 holds totals, ``grant`` then
  keeps its default, the last served slice, which is slice 3 again. We wrote
  the mutant into a copy of ``cre_reduction.sv`` in the same form and proved
  it equal to the original with Yosys (``equiv_make``, ``equiv_simple -seq
  2``, ``equiv_induct``): 3,138 equivalence cells proven, none unproven.
``107``, a state bank read enable ignores ``r_valid``.
  The bank then also reads while stage R holds no beat. ``rdata_q`` takes the
  bank output only for a valid coded beat in RQ, and that beat read the bank
  itself at the edge before, so the extra read is never used. At the slice
  level the command sets the same kind of mutant aside by its rule (104).

After
=====

The whole function group ran again on the final bench at both levels
(``--only lock,design,bench,coverage,mutants``, into ``build/signoff/v-top``
and ``v-slice``). It drew the same mutants.

========  ===========  ==========  ==========  =====================================
level     draw         before      after       survivors after
========  ===========  ==========  ==========  =====================================
top       all          29 of 30    29 of 30    23, listed above
top       control      18 of 20    18 of 20    99 and 107, listed above
slice     all          30 of 30    30 of 30
slice     control      19 of 20    20 of 20
========  ===========  ==========  ==========  =====================================

The mutant check took 351 s at the top and 170 s at the slice, against
273 s and 90 s before, mostly for the longer ``counters`` run.
