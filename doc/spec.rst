=================================
antakya-cre block specification
=================================

antakya-cre estimates how many bits each of 16 candidate CABAC context
initializations would spend on a lookahead picture. The first pass of the
encoder sends the bins of each tile. A slice replays every context-coded bin
against all candidate states at once, adds up each candidate's fractional-bit
cost, and keeps a per-CTU estimate for the two base-QP candidates. The top
sums the tiles of each picture and reports the cheapest candidate.

The block is built in the ASAP7 kit at 850 MHz as six hardened slices
(``cre_slice``, instances ``u_slice0`` to ``u_slice5``) and a top
(``cre_top``). Port and register tables are in the interface document
(*antakya-cre interface*). This document gives the behaviour, the arithmetic,
the pipeline, the clocks and reset, and the floorplan.

Parameters
==========

=============  =======  ==================================================
name           value    meaning
=============  =======  ==================================================
``NCAND``      16       candidates per slice, 12 to 20 allowed, even
``NQP``        8        ``NCAND / 2``, QPs per table
``NSLICE``     6        slices
``NCTX``       256      context indices per candidate
``NCHAIN_S``   see      scan chains per slice, set from the first synthesis
``NCHAIN_T``   see      scan chains of the top's own logic
=============  =======  ==================================================

The scan chain counts are given in the run record of the first synthesis.

Candidates
==========

A candidate set has two table types and a QP ladder. Table A and table B each
name an initialization type of the standard (``initType`` 0, 1 or 2, ITU-T
H.265, section 9.3.2.2). Value 3 is taken as 2.

Candidate ``c`` uses table ``t = c / NQP`` (A for 0, B for 1) and QP index
``j = c mod NQP``. Its slice QP is::

    qp(j) = Clip3(0, 51, base_qp + (j - NQP/2) * qp_step)

so candidates ``NQP/2`` (table A) and ``NQP + NQP/2`` (table B) are the
base-QP candidates. With ``NCAND = 16`` these are candidates 4 and 12.
``base_qp`` is 6 bits (values above 51 are clipped by the formula) and
``qp_step`` is 3 bits, unsigned.

Contexts and initialization
===========================

Context indices 0 to 255 name the context variables of one candidate. The
map from syntax element to index is the table *Context index map* below. Every
index that the map leaves free is initialized with value 154, which gives the
equiprobable state (``pStateIdx = 0``, ``valMps = 1``). Where the standard has
no value for an initialization type (for example ``cu_skip_flag`` at
``initType = 0``), value 154 is used too.

Each context's initialization value ``v`` (ITU-T H.265, tables 9-5 to 9-37)
gives the state of a candidate at slice QP ``q`` as in section 9.3.2.2::

    slope    = v >> 4
    offset   = v & 15
    m        = slope * 5 - 45
    n        = (offset << 3) - 16
    pre      = Clip3(1, 126, ((m * q) >> 4) + n)
    valMps   = pre <= 63 ? 0 : 1
    pStateIdx = valMps ? pre - 64 : 63 - pre

``>>`` on a negative product rounds toward minus infinity, as in the standard.
A state is stored in 8 bits: bits 5:0 hold ``pStateIdx``, bit 6 holds
``valMps`` and bit 7 is 0.

.. _context-map:

Context index map
-----------------

Every context-coded syntax element of ITU-T H.265 gets as many indices as it
has contexts in the initialization type that has the most, from index 0
upward in the order of the standard's syntax element table (section 9.3.2.2). Elements that share
their contexts in the standard (for example ``ref_idx_l0`` and
``ref_idx_l1``) share one block here. The map uses 173 indices, and the free
indices 173 to 255 hold value 154. Indices 0 to 127 lie in the lower bank pair
and 128 to 255 in the upper one, so ``sig_coeff_flag`` spans both halves.

The values are the ``initValue`` figures of section 9.3.2.2 (tables 9-5 to
9-37). Where the column says that an element has values only for some
initialization types, the other types get 154, as does every context that a
type does not use (``part_mode`` has one context at ``initType`` 0 and four
at 1 and 2). The range extensions of the standard add the elements marked so
below, the fifth context of ``cbf_cb`` and ``cbf_cr``, and the two
transform-skip contexts at the end of ``sig_coeff_flag``.

==============================================  =====  =====  ================================================================
element                                         first  count  values
==============================================  =====  =====  ================================================================
``sao_merge_left_flag``, ``sao_merge_up_flag``  0      1      all three initTypes
``sao_type_idx_luma``, ``sao_type_idx_chroma``  1      1      all three initTypes
``split_cu_flag``                               2      3      all three initTypes
``cu_transquant_bypass_flag``                   5      1      all three initTypes
``cu_skip_flag``                                6      3      initType 1 and 2 only
``pred_mode_flag``                              9      1      initType 1 and 2 only
``part_mode``                                   10     4      one context at initType 0
``prev_intra_luma_pred_flag``                   14     1      all three initTypes
``intra_chroma_pred_mode``                      15     1      all three initTypes
``rqt_root_cbf``                                16     1      initType 1 and 2 only
``merge_flag``                                  17     1      initType 1 and 2 only
``merge_idx``                                   18     1      initType 1 and 2 only
``inter_pred_idc``                              19     5      initType 1 and 2 only
``ref_idx_l0``, ``ref_idx_l1``                  24     2      initType 1 and 2 only
``mvp_l0_flag``, ``mvp_l1_flag``                26     1      initType 1 and 2 only
``split_transform_flag``                        27     3      all three initTypes
``cbf_luma``                                    30     2      all three initTypes
``cbf_cb``, ``cbf_cr``                          32     5      fifth context (154) from the range extensions
``abs_mvd_greater0_flag``                       37     1      initType 1 and 2 only
``abs_mvd_greater1_flag``                       38     1      initType 1 and 2 only
``cu_qp_delta_abs``                             39     2      all three initTypes
``cu_chroma_qp_offset_flag``                    41     1      range extensions
``cu_chroma_qp_offset_idx``                     42     1      range extensions
``transform_skip_flag``                         43     2      all three initTypes
``explicit_rdpcm_flag``                         45     2      range extensions, initType 1 and 2 only
``explicit_rdpcm_dir_flag``                     47     2      range extensions, initType 1 and 2 only
``last_sig_coeff_x_prefix``                     49     18     all three initTypes
``last_sig_coeff_y_prefix``                     67     18     all three initTypes
``coded_sub_block_flag``                        85     4      all three initTypes
``sig_coeff_flag``                              89     44     last two are the transform-skip contexts of the range extensions
``coeff_abs_level_greater1_flag``               133    24     all three initTypes
``coeff_abs_level_greater2_flag``               157    6      all three initTypes
``log2_res_scale_abs_plus1``                    163    8      range extensions
``res_scale_sign_flag``                         171    2      range extensions
free                                            173    83     154 at every initType
==============================================  =====  =====  ================================================================

The map and the values are kept in the model's tables (``model/cre_tables.py``),
and ``model/gen_tables.py`` writes them, with ``transIdxLps`` (section
9.3.4.3.2) and the cost tables below, into the RTL package
``cre_tables_pkg``.

State transition and cost
=========================

A context-coded bin ``b`` against state ``(s, mps)`` updates the state as in
section 9.3.4.3.2 of the standard::

    if b == mps:  s = min(s + 1, 62)
    else:         if s == 0: mps = 1 - mps
                  s = transIdxLps[s]

The bin's cost is looked up from the state before the update. Costs are in
units of 1/256 bit::

    pLps(s)      = 0.5 * alpha^s,  alpha = (0.01875 / 0.5)^(1/63)
    cost_mps(s)  = round(-log2(1 - pLps(s)) * 256)
    cost_lps(s)  = round(-log2(pLps(s)) * 256)

``round`` is to the nearest integer, halves away from zero. The table is
computed in double precision and stored as constants. ``cost_lps`` needs 11
bits (1,449 at ``s = 62``). A bypass bin costs exactly 256 for every
candidate. A beat adds ``cost + 256 * bypass_count`` to each candidate, at most
2,473.

Bin beats
=========

A bin beat is 16 bits on ``s_bin_tdata[16k+15:16k]`` for slice ``k``.

=======  ==============  ================================================
bits     field           meaning
=======  ==============  ================================================
7:0      ``ctx``         context index of the context-coded bin
8        ``bin``         value of the context-coded bin
9        ``coded``       the beat carries a context-coded bin
12:10    ``bypass``      bypass bins, 0 to 4; values 5 to 7 count as 4
15:13    reserved        ignored
=======  ==============  ================================================

``tuser`` marks the last beat of a CTU and ``tlast`` the last beat of a tile.
A beat with ``tlast`` also ends a CTU. A beat may carry neither a coded bin
nor bypass bins, for example a CTU end with nothing left to send.

Tiles
=====

A tile is started by a 64-bit descriptor on ``s_desc``:

=======  ===============  ==============================================
bits     field            meaning
=======  ===============  ==============================================
2:0      ``slice``        slice that takes the tile; 6 and 7 select
                          slices 0 and 1 and set ``STATUS.bad_slice``
3        ``first``        first tile of a picture
15:8     ``tiles``        tiles in the picture, on the first tile only;
                          0 is taken as 1
31:16    ``picture``      picture number, on the first tile only
63:32    reserved         ignored
=======  ===============  ==============================================

A descriptor that is not ``first`` belongs to the newest open picture. When
the newest picture has all its tiles, or after reset, such a descriptor opens
a picture of one tile with number 0. A ``first`` descriptor that arrives while
the newest picture still expects tiles closes that picture with the tiles it
already has.

Each slice takes its tile's bins from its own bin stream, in order. A slice
runs a tile in three phases:

1. Context load. The slice loads all 256 context words from the init engine
   (256 cycles) into its state banks.
2. Bin phase. The slice replays the tile's beats until the beat with
   ``tlast`` has been accumulated.
3. Totals. The slice sends its ``NCAND`` tile totals to the reduction and
   clears its accumulators.

The next tile's context load may overlap the totals of the previous one. Its
bin phase starts only after those totals have been sent. Bins may arrive
before their descriptor. They wait in the bin queue and the input stream is
held when the queue is full.

Tile totals are 32 bits per candidate and saturate at 0xFFFF_FFFF. A tile in
which any candidate saturated carries an overflow flag to the reduction. A
total saturates when its exact sum exceeds 0xFFFF_FFFF, so a sum that lands
exactly on 0xFFFF_FFFF sets no flag. CTU values and picture sums follow the
same rule.

Pictures
========

The reduction takes tile totals from the slices one tile at a time, round
robin from the slice after the last served.

At most two pictures are open at once. The dispatcher tags each tile with a
picture bit, and the reduction keeps two sets of ``NCAND`` sums and two tile
counts. The first descriptor of a third picture is held until the oldest open
picture has sent its result. A picture stays open, for this limit and for
``STATUS.idle``, until the last beat of its result has been transferred at
``m_res``, the transfer that ``PICTURES`` counts. Picture sums are 32 bits and saturate. The
overflow flag of a picture is set when a tile carried one or when a picture
sum saturated.

A picture is complete when all of its tiles have sent their totals. Results
are sent in picture order, so a newer picture that completes first waits for
the older one. The cheapest candidate is the one with the smallest sum, and
the lowest index among equal sums.

A picture result is ``1 + NCAND/4`` beats of 128 bits. ``tlast`` is set on
the last beat.

=====  ========  ===================================================
beat   bits      field
=====  ========  ===================================================
0      15:0      picture number
0      20:16     index of the cheapest candidate
0      23:21     0
0      24        overflow flag
0      31:25     0
0      63:32     sum of the cheapest candidate
0      71:64     ``NCAND``
0      127:72    0
1+i    32c+31:   sum of candidate ``4i + c``, ``c`` = 0 to 3
       32c
=====  ========  ===================================================

CTU log
=======

Each slice keeps a per-CTU estimate of the two base-QP candidates: the cost
of the CTU's beats under table A (bits 31:0) and table B (bits 63:32),
32 bits each, saturating. When a beat with ``tuser`` or ``tlast`` has been
accumulated, the slice writes the row to its 256-entry log and clears the CTU
accumulators. CTUs are numbered from 0 in each tile, modulo 8,192.

The log is a circular buffer in a single-port RAM. A row is drained as soon as
it is written, at most one row per cycle. A write and a drain read that meet in
one cycle are ordered with the write first, and the read waits a cycle. The
bin queue stops issuing beats when the rows waiting in the log plus the CTU
ends inside the pipeline reach 256, and starts again when a row leaves.

The top merges the six slices' logs onto ``m_log``, one row per cycle, taking
slices in round-robin order from the one after the last served. Each row is
tagged in ``m_log_tuser`` with the slice (bits 15:13) and the CTU number (bits
12:0). ``m_log_tlast`` is set on the last CTU of a tile. Rows of one slice keep
their order. Between slices the round robin decides. Reset makes slice 0 the last served, so slice 1 goes first.

With all six slices busy, ``m_log`` carries one row per cycle for six slices
that each retire up to one beat per cycle. Tiles whose CTUs average fewer than
six beats fill the logs and hold the slices. This is the bound of the design,
since the block has one 64-bit log port and one row per CTU. A slice alone is
bound at two beats per CTU, because its log RAM has one port and a drain read
waits for every write.

Candidate set
=============

Software writes the set to ``CAND_SET``, a shadow register. The set then
stands pending (``STATUS.pending``). A pending set is taken as soon as no
picture expects tiles, every open picture has all its tile totals and no
slice is loading contexts. Until then every descriptor that would open a
picture, with or without ``first``, is held. The take waits neither for a
descriptor nor for a result to leave ``m_res``. The dispatcher copies the set
into ``CAND_ACTIVE``, which the init engine uses, and clears ``pending``. A
set written when the block is idle is taken at once. A picture therefore
never mixes two sets.

Init engine
===========

The init engine computes one context word per cycle: the 8-bit state of
every candidate for one context index, ``8 * NCAND`` bits, candidate ``c`` in
bits ``8c+7:8c``. While any slice is loading it sweeps the indices 0 to 255
in a circle and broadcasts each word with its index to all slices. A slice
that starts loading joins the sweep at whatever index comes next and takes 256
consecutive words, so it never waits for another slice. The sweep stops when
no slice is loading.

Slice pipeline
==============

The slice pipeline has five stages. One beat enters per cycle.

=====  ==============================  ========================================
stage  registers at its end            work
=====  ==============================  ========================================
Q      queue head                      hazard check against the two beats ahead
R      none (the bank samples the      read address to the bank pair that
       address)                        ``ctx[7]`` selects
RQ     ``rdata_q``, 8 x ``NCAND``      the word from the two banks, registered
       bits                            beside them
U      ``state_q`` with its context    forward, state transition, cost lookup,
       tag, ``cost_q``, bank write     write-back
A      accumulators                    cost and bypass bits into the tile and
                                       CTU accumulators
=====  ==============================  ========================================

The bin queue holds 16 beats. A bypass-only beat takes a pipeline slot but
does not read or write the banks.

State loop
----------

``state_q`` holds the updated word of the last context-coded bin that left
U, with an 8-bit context tag and a valid bit. It is loaded only when a
context-coded bin leaves U, and the valid bit is cleared by every context
load. A bin in U whose context equals a valid tag takes ``state_q`` in place of
``rdata_q``. A bin that reuses its predecessor's context therefore sees the
updated state in the next cycle. The update result is written to the bank at
the same edge that loads ``state_q``.

Stall rule (base revision)
--------------------------

A bin's bank read is sampled at the edge where the beat two slots ahead
writes, so it misses that write. The head of the queue (bin ``H``) is held
for one cycle when all of these are true:

* ``H`` carries a context-coded bin;
* the beat two slots ahead of ``H`` (in RQ) carries a context-coded bin of the
  same context;
* the beat one slot ahead (in R) carries a context-coded bin of another
  context.

The held cycle puts a bubble into R. No other case stalls. A bypass-only beat
or a bubble between two bins of one context leaves the tag in place, so the
forward from ``state_q`` covers it. Distance three needs nothing, because the
read is sampled one edge after the write.

Forward of the ECO revision
---------------------------

The ECO revision loads ``rdata_q`` from ``state_q`` in place of the bank word
when the bin entering RQ has the context that U writes back at the same
edge. That write-back is the only one its bank read can miss, since older
ones are in the bank already. The select is registered at the end of R from
U's write and the compare of U's context with R's, in eight copies
(``rdata_forward_q``), one per candidate pair, each placed with the bits it
drives. The distance-one forward in U keeps priority. The stall rule is tied
off, so ``STALLS`` reads 0, and ``REVISION`` reads 1.

Throughput
----------

A slice retires one context-coded bin per cycle, with up to four bypass bins,
except for the holds of a full log and, in the base revision, the stalls of
the rule above. The ECO revision never stalls. The ``workload`` run of the
top testbench prints two figures, the minimum over the six slices of
``100 * bins / (span - stalls)`` as ``FIGURE bin_rate_pct N`` and of
``100 * bins / span`` as ``FIGURE bin_rate_raw_pct N``. ``bins`` counts
context-coded bins retired, ``span`` the cycles from each tile's first
retirement of a context-coded bin to its last, inclusive, summed over the
tiles, and ``stalls`` the cycles of the stall rule. In both phases of the run
every beat carries a context-coded bin, the input is never empty and the
outputs are never held. ``bin_rate_pct`` comes from the first phase, which
also gives the activity for power, and must be 100 in both revisions. After
a counter clear, the second phase reuses the context of the bin two places
earlier, with a bin of another context between, in about every third bin.
There the base revision stalls as the model counts, and the ECO revision
must reach a ``bin_rate_raw_pct`` of 100 with no stall and the base's bit
totals and CTU rows. The bench also prints the rate with context loads, for
information. The slice keeps ``bins``, ``span``, ``stalls`` and the log holds
as counters (``BINS``, ``SPAN``, ``STALLS`` and ``HOLDS``), which the registers
read one at a time through the slice's narrow readout, ``stat_sel`` and
``stat_word``. A counter may be read while it counts, and the interface
document gives the count that such a read returns.

Clocks
======

=============  ===============  ===============  ===============================
clock          850 MHz grade    935 MHz grade    source
=============  ===============  ===============  ===============================
``clk``        1,176 ps         1,069 ps         port ``clk``, southwest corner
``clk_lite``   2,352 ps         2,138 ps         clock gate on ``clk`` whose
                                                 enable toggles every cycle
``lite_clk``   2,352 ps         2,138 ps         output port, a second clock
                                                 gate on ``clk_lite``
``clk_scan``   10,000 ps        10,000 ps        port ``clk`` in shift mode
=============  ===============  ===============  ===============================

Speed grades
------------

The die is sold in two speed grades, sorted at test: 850 MHz, the
requirements' clock, and 935 MHz. Both grades are the same RTL, netlist and
layout for each level and revision; each built layout is signed off twice,
by ``signoff/cre_slice.toml`` and ``signoff/cre_top.toml`` at 850 MHz and by
``signoff/cre_slice_935.toml`` and ``signoff/cre_top_935.toml`` at 935 MHz,
each in the variants ``base`` and ``eco``, and the top also in ``metal``.
The 935 MHz limits are those of 850 MHz with the periods changed and the
SRAM power figures scaled with the clock (2.2 mW per register file, 1.32 mW
per log RAM).

One set of constraint files serves both grades. The function constraints take
the ``clk`` period in ps from ``CRE_CLK_PERIOD``, which each grade's
configuration sets, and the slice's port budgets stay 60% of it (706 ps and
641 ps). The top's port budgets keep their values in ps. Each grade has its
own design description (``design.json`` and ``designs/cre_slice.json`` at
850 MHz, ``design_935.json`` and ``designs/cre_slice_935.json`` at 935 MHz,
written by ``scripts/grade_designs.py``), so that the bench and the power
run take each grade's own clock. The top of each grade counts the slice runs
of the same grade.

Synthesis maps for the 850 MHz clock, so that the netlist and its area stay
those of release 1.2 and the slice's utilization at placement keeps its
target. Layout is closed at 935 MHz: the repairs after placement may swap
cells to LVT and SLVT where setup needs them, and RVT stays elsewhere. The
slice's setup is repaired with 30 ps of margin at SS, the room that the
ECO's forwarding mux takes on the state loop, whose placement and clock tree
the ECO freezes.

``clk_lite`` is high for the first half of every other ``clk`` cycle. It is
described as ``create_generated_clock -edges {1 2 5}`` on the gate's output.
Its registers are the AXI4-Lite slave and the register file. Counters and all
other event registers run in ``clk``, and ``clk_lite`` only samples them. A
counter reaches the register file through its slice's registered
``stat_word``, so every read waits one more ``clk_lite`` cycle before it
samples. A
register write reaches ``clk`` logic as a single-cycle strobe. Both clocks come
from one root, so transfers between them are timed as synchronous paths and
need no synchronizer.

``lite_clk`` is forwarded to the AXI4-Lite master from a leaf of the
``clk_lite`` tree beside the AXI4-Lite registers, through its own clock gate.
The AXI4-Lite port delays count from the ``lite_clk`` pin.

Inside a slice the SRAMs hang on the register tree, each through a clock
buffer of its own, and are clocked at least 10 ps ahead of the registers' mean
arrival at FF. Their timing view is typical only and asks 50 ps of hold at
every corner, so a later clock would need hold buffers on most of their
inputs. Their writes and reads keep over 100 ps of setup slack at SS.

In test mode (``test_mode = 1``) the divider's enable is forced on, so that
``clk_lite`` follows ``clk`` and every register shifts on one clock. The test
enable of every clock gate is ``scan_en``.

Reset
=====

The block has one reset, ``rst_n``, asynchronous and active low. It is
synchronized by two ``clk`` registers at the top. The synchronized reset
drives a release sequencer:

1. While the synchronized reset is asserted, the divider's toggle and the
   ``lite_clk`` gate are held off, so ``clk_lite`` and ``lite_clk`` stop low,
   and the block reset is asserted one cycle after the early stage.
2. When it ends, the divider starts at once. The block reset stays asserted
   for six more ``clk`` cycles, so that at least two ``clk_lite`` edges sample
   it.
3. The block reset reaches the slices through two more registers.
4. ``lite_clk`` starts two ``clk`` cycles after the block reset ends, so the
   master sees no edge while the slave is in reset.

Every functional clock gate is enabled while the block reset is asserted, so
that gated registers see it. The slices' reset input ``rst_n`` is synchronous.
The kit's scan flops have no asynchronous reset.

Counting the first ``clk`` edge after ``rst_n`` falls as edge 1, ``lite_clk``
has no rising edge from edge 3, every ready, ``s_axil_bvalid`` and
``s_axil_rvalid`` are 0 from edge 4, and ``m_res_tvalid`` and ``m_log_tvalid``
are 0 from edge 5, until the block leaves reset. A transfer at an earlier
edge is lost with the reset. The stream readies are registers that the block
reset clears, and that reset also forces them to 0 at the pins, so that they
are 0 from the edge at which it acts. The AXI4-Lite readies and response
valids come from ``clk_lite`` registers, which cannot be reset while that
clock is stopped, so they are forced to 0 at the pins by the reset of the
``clk_lite`` domain. That reset falls one ``clk`` cycle after the
synchronized reset has closed the ``lite_clk`` gate, and on release the
readies stay low until the ``clk_lite`` edge two cycles before ``lite_clk``
starts, so no ``lite_clk`` edge meets a change that it makes. The paths from
it to the pins carry a false path in the constraints for that reason, and
the testbench assertions ``lite_ready_quiet`` and ``lite_valid_quiet`` check
it in every run.

A reset drops every AXI4-Lite transaction of which the address or the data
has been taken, with its response. The master must therefore be reset with
the block, by a reset that acts without ``lite_clk`` edges, or drop such a
transaction itself when ``rst_n`` falls. An offer of a transaction of which
nothing has been taken may be held across the reset and is taken at the
first ``lite_clk`` edge after it, because the ``clk_lite`` registers leave
reset one ``clk`` cycle before the ``clk`` logic.

The minimum length of a low pulse on ``rst_n`` is four ``clk`` cycles. The
release sequence itself counts the divider edges and the reset pipeline, so a
longer pulse changes nothing.

Test
====

Scan is full scan with ``SDFHx*`` flops, inserted after the floorplan and
stitched by location after a first global placement. Chains hold at most 700
flops. Scan ports are in the RTL (``scan_en``, ``test_mode``, ``scan_in[k]``,
``scan_out[k]``), with ``scan_out`` tied low until the chains are stitched.
No chain ends on a synchronizer's first stage. Once a slice's clock tree is
built, each of its chains keeps its flops but takes them leaf buffer by leaf
buffer. Most shifts then stay on one leaf, whose flops share their clock
path, and need no hold buffer. At the top, chain ``k`` of
slice ``s`` is brought to ``scan_in[NCHAIN_T + s * NCHAIN_S + k]`` and the
matching ``scan_out``.

In mode ``shift`` the clock is ``clk_scan`` (10 ns) on port ``clk``, with
``scan_en = 1`` and ``test_mode = 1``.

Spare flops are chained like every other flop (section "Spare cells").

Floorplan
=========

The outlines follow the synthesized area. The slice is sized from its netlist
at ``NCAND = 16``, and the top from the slice outline, the channels and the
bands. The areas, counts and densities in this section come from the runs
recorded with the project (*cre_slice, first synthesis*, *cre_slice, first
placement*, *cre_top, first synthesis* and *cre_top, first placement*), and
they are worked again when a new synthesis changes the area. The positions
are those that the floorplan scripts give for these outlines.

Slice outline
-------------

The core was sized from the synthesized netlist at RTL freeze (commit
f4e2ff2) and is fixed in the flow settings from then on, so that a new
synthesis does not move it. Every flop is counted at the size of its scan
twin, because the scan swap follows the floorplan, and the taps are estimated
for rows that the bank column cuts in two.

==========================  ==================================  ==========
item                        arithmetic                          area (um2)
==========================  ==================================  ==========
standard cells              12,330 cells, flops at scan size    1,800.9
state banks                 4 x 8.36 x 33.6                     1,123.6
CTU log                     16.72 x 42.0                        702.2
taps and end caps           1,572 x 0.108 x 0.27                45.8
cells, taps and macros                                          3,672.5
core at 52% utilization     3,672.5 / 0.52                      7,062.5
==========================  ==================================  ==========

A 1.6:1 core of 7,062.5 um2 is 66.44 um wide. Rounded up to whole sites
(0.054 um) and rows (0.27 um), the core is 66.474 x 106.38 um (7,071.5 um2,
51.9% utilization). A margin of 1.08 um (four rows) on every side holds the
pins, so the die is 68.634 x 108.54 um (7,449.5 um2).

Utilization is counted as the outline was sized: the cells (spare cells
included), taps and macros of the placed design, before the clock tree and
the repair after it, over the core. It must be 52% within 1.5 points, which
``make targets`` checks on the placed slice. Placement's port buffers and
repair raise it to 53.3%. The clock tree and hold repair add their cells
later, and ``make targets`` reports the routed figure beside the placed one.

The plan assumed 22,000 cells at 0.1125 um2 each and a core of 72 x 115 um.
The netlist has 12,330 cells at a mean of 0.133 um2 (1,637.2 um2 before the
scan swap), so the core is 15% smaller than planned.

Slice macros
------------

The four state banks stand back to back in a column in the middle of the
slice, one context half above the other. In each half the bank of lanes 0 to
``NCAND/2 - 1`` is on the west side in R0, with its pins facing west, and the
bank of the other lanes is on the east side in MY, with its pins facing east.
The two banks of a half touch along their pinless edges. Lanes 0 to
``NCAND/2 - 1`` are placed west of the column and the rest east of it, so
each 64-bit word goes only to its own side and the state loop stays next to
the pins that it reads and writes.

The plan stacked the CTU log in the same column above the banks. That column
needs 2.0 + 2 x 33.6 + 2.0 + 42.0 + 1.8 = 115.0 um, and the core is 106.38 um
tall, so the CTU log stands in the north-east corner instead, flush with the
east and north edges of the core, in R0. Its pins face west, toward the region
above the banks where the log control, the totals serializer, the counters
and the output registers are placed. The macro script stacks the column as
planned wherever the core is tall enough.

The lower-left corners in the core (add 1.08 um for the die), after the
script has put the macro pins on their tracks, are:

=========================================  ==============  =======  =======  ===========
macro                                      instance        x (um)   y (um)   orientation
=========================================  ==============  =======  =======  ===========
bank, ``ctx[7] = 0``, lanes 0 to 7         ``u_bank_w0``   24.877   2.040    R0
bank, ``ctx[7] = 0``, lanes 8 to 15        ``u_bank_e0``   33.237   2.040    MY
bank, ``ctx[7] = 1``, lanes 0 to 7         ``u_bank_w1``   24.877   35.640   R0
bank, ``ctx[7] = 1``, lanes 8 to 15        ``u_bank_e1``   33.237   35.640   MY
CTU log                                    ``u_log_ram``   49.754   64.344   R0
=========================================  ==============  =======  =======  ===========

The column is 16.72 um wide and leaves 24.877 um on each side. The banks
reach from 2.04 um above the south edge of the core up to 69.24 um, and the
CTU log covers x = 49.754 to 66.474 um from y = 64.344 um to the north edge.
Rows stop 2 um from every macro, which leaves room for the pin escapes on the
facing sides, and row pieces too short for a tap (under 14 um) are dropped.
The macros block M1 to M4, so wires between the west and east halves cross
the column on M5 and M6 or run through the rows above the banks.

The bin queue, hazard control, input registers and the registers of the
south-edge outputs (readies, the statistics readout) lie along the south
edge. The log control, the totals serializer and the registers of the totals
and the log lie above the banks, under the north pins.

ECO room
--------

The forward selects of the ECO for ``rdata_q`` (estimated at about 130 gates
and eight flops, some 20 um2, in *Choice of NCAND*, and synthesized to eight
flops and 249 logic cells, 112 of them in place of the ``rdata_q`` bank muxes,
as recorded in *ECO revision, patch and synthesis*) go next to the register
that they feed, beside the pin faces of the banks. A 6 um strip along each
pin face keeps room for them and for the cells that the ECO moves. A strip
starts past the column of taps and end caps at the row ends, since a fixed
cell may not lie under a blockage, and every other pair of rows in it, over
the height of the banks, carries a full placement blockage. We block whole row pairs
because the placer takes a partial blockage for a full one. The ECO script
removes these blockages before it places its cells.

=====  ==================  ==========  =============  ============  ==========
strip  x in the die (um)   area (um2)  blocked (um2)  taken after   free (um2)
                                                      placement
=====  ==================  ==========  =============  ============  ==========
west   17.81 to 23.81      399         201            24%           302
east   44.82 to 50.82      399         201            25%           300
=====  ==================  ==========  =============  ============  ==========

The floorplan check requires each strip to be at most half taken and to keep
at least 200 um2 free after placement.

Slice pins
----------

Slice pins are placed by where each bus goes at the top, not by direction:
each bus has its pins on the edge that faces its producer or consumer there.
The ingress, the dispatcher, the init engine and the registers lie in the
south band, so the bin, tile and init inputs with their readies, the counter
clear and the statistics readout are on the south edge. The reduction and the
log merge lie in the north band, so the tile totals and the CTU log with
their readies are on the north edge. A row of slices is then crossed only by
the buses of the other row: the north row's south-edge buses over the south
row, and the south row's north-edge buses over the north row. The scan pins
are on the west edge, on M4, centred on it, and ``clk`` and ``rst_n`` are at
the west end of the south edge. Signal pins are on M5 at a pitch of 0.144 um.
Every function output comes from a register in the RTL, and the register that
drives it is placed within 36 um of its pin (x and y distances added), a third
of the slice's 108.5 um height, and reaches it through buffers and inverters
only, so that it stays in the third of the slice along its own edge. The scan
outputs are exempt, because the stitch picks the last flop of each chain by
its position.

The floorplan check reads the table below and fails on any port that is not
on its bus's edge, on any port that the table does not name, on a pin count
that differs from the table and when it cannot find or parse the table.

=====  ===========================================================================  =====
edge   buses                                                                        pins
=====  ===========================================================================  =====
south  ``clk``, ``rst_n``, ``bin_tdata``, ``bin_tvalid``, ``bin_tready``,            200
       ``bin_tlast``, ``bin_tuser``, ``tile_valid``, ``tile_ready``, ``tile_pic``,
       ``init_req``, ``init_valid``, ``init_ctx``, ``init_word``, ``cfg_clear``,
       ``stat_sel``, ``stat_word``, ``stat_busy``
north  ``tot_valid``, ``tot_ready``, ``tot_data``, ``tot_last``, ``tot_pic``,        149
       ``tot_ovf``, ``log_valid``, ``log_ready``, ``log_data``, ``log_ctu``,
       ``log_last``
west   ``scan_en``, ``scan_in``, ``scan_out``                                       9
east   none                                                                         0
=====  ===========================================================================  =====

A macro within 4 um of an edge closes the span of that edge beside it, halo
included. The banks close the south edge from x = 23.96 to 44.68 um, and the
CTU log closes the north edge east of x = 48.83 um. On the south edge,
``init_word[63:0]`` lies west of the bank column and ``init_word[127:64]``
east of it, because each half is written into the banks of its own side; the
bin, tile and init controls lie west of the column with the low half, and the
counter clear and the statistics readout east of it with the high half. On
the north edge the CTU log's pins run from the west end and the totals' pins
follow them, both west of the CTU log.

The placed slice of release 1.1 (*cre_slice, pins by destination*) has its pin
groups at these positions, measured at the pin centres in the die:

=====  ==============================================  ====  ====================
edge   group                                           pins  span (um)
=====  ==============================================  ====  ====================
south  ``clk``, ``rst_n``, bin, tile and init            99  x = 1.60 to 15.71
       controls, ``init_word[63:0]``
south  ``init_word[127:64]``, ``cfg_clear``,            101  x = 44.70 to 59.10
       statistics readout
north  CTU log with ``log_ready``                        80  x = 1.60 to 12.97
north  tile totals with ``tot_ready``                    69  x = 13.69 to 23.48
west   scan                                               9  y = 53.63 to 54.78
=====  ==============================================  ====  ====================

The counts are for ``NCAND = 16`` and ``NCHAIN_S = 4``: the south edge has
``72 + 8 * NCAND`` pins, the north edge ``21 + 2 * 64``, and the west edge
``1 + 2 * NCHAIN_S``. Release 1.0 placed every input on the south edge and
every output on the north edge, and gave the counters as 145 parallel pins;
that layout and its crossings are recorded in *cre_top, routing crossings*.

Slices route on M1 to M6. Their supply grid has rails on M1 and M2 and straps
on M5 and M6 at a 5.4 um pitch, the M5 straps counted from the centre line of
the bank column. Over each state bank the core's M5 straps give way to two
strap pairs of the bank's own, centred on its west and east halves, so that
the four banks are fed alike. The M5 straps reach the macros' M4 supply rails
from above, and the M6 straps are the slice's supply pins.

Top
---

The top places the six slices in two rows of three, all in R0: ``u_slice0``,
``u_slice1`` and ``u_slice2`` from west to east in the south row, and
``u_slice3``, ``u_slice4`` and ``u_slice5`` in the north row. The top's own
logic is placed in rows in three strips across the full width, the south
band, the channel between the rows and the north band. The south band holds
the ingress buffers, the dispatcher, the init engine and, at its west end,
the registers. The north band holds the reduction and the log merge, which
also spread into the channel between the rows, next to the north edges of the
south row. Rows keep 2 um from the west and east edges of a slice and 1 um
from its pin edges, and pieces under 14 um are dropped, so the channels
between columns and the west and east margins hold no rows and carry only
wires.

The slices block M1 to M6 over their outlines and M7 runs north to south, so
every east-west wire of the top runs in a band or in the channel between the
rows. The worst cut is the gap west of ``u_slice1``, which about 1,430 nets
cross. With the plan's bands (12 um south, 6 um north) the router found
1,066 tracks across it, and with bands of 12 um 1,348. Bands of 16 um raise
the free height across the gap from 36.0 um to 44.0 um, and the tracks to
about 1,650 at the same rate. A margin of 12 um on the west edge carries the
AXI4-Lite and scan wires, and the east edge keeps 4 um.

=========  ===================================================  =======
size       arithmetic                                           um
=========  ===================================================  =======
width      12 + 3 x 68.634 + 2 x 12 + 4                         245.902
height     16 + 2 x 108.54 + 12 + 16                            261.080
=========  ===================================================  =======

The die is 245.902 x 261.08 um (64,200 um2), with a core margin of 1.08 um.
A slice's signal pins lie on its own M4 and M5 tracks, which meet the top's
tracks only where the slice stands on a multiple of their pitch. The
floorplan script therefore places the slices on a grid of 0.432 um in x (8
sites, 9 M5 tracks) and 2.16 um in y (8 rows, 45 M4 tracks). The first slice
stands at the first grid point past the west margin and the south band, and
each step is rounded down, so that no channel grows past 12 um. The lower-left
corners of the slices in the die are:

=====  ========================================  ==========================  =======
row    instances, west to east                   x (um)                      y (um)
=====  ========================================  ==========================  =======
south  ``u_slice0``, ``u_slice1``, ``u_slice2``  12.096, 92.448, 172.800     17.280
north  ``u_slice3``, ``u_slice4``, ``u_slice5``  12.096, 92.448, 172.800     136.080
=====  ========================================  ==========================  =======

That leaves channels of 11.718 um between the columns and 10.26 um between
the rows, a south band of 17.28 um, a north band of 16.46 um and an east
margin of 4.47 um. There are 56 rows in the south band, 30 between the slice
rows and 53 in the north band, 9,148 um2 in all.

The plan counted 14,000 cells (1,575 um2) for the top. At the first placement
(*cre_top, first placement*), with the slices still on the plain site grid at
x = 11.988, 92.610 and 173.232 um and y = 15.930 and 136.350 um, the top's
logic was 21,299 cells and 3,163.9 um2 with its scan flops, port buffers and
repair, which filled the rows to 29.4% in the south band, 29.9% between the
slice rows and 42.9% in the north band.

The top routes on M1 to M7. North-south wires between a band and the far row
of slices run over the near row on M7 and drop into the channel between the
rows. The top's supply grid has rails on M1 and M2, straps on M5 and M6 at a
5.4 um pitch, and straps on M7 at a 10.8 um pitch. The M7 straps meet the
slices' M6 supply pins and are the block's supply pins.

Over a slice M7 is the only routing layer, and every wire that crosses a
slice steps down to M6 and M5 at its edge, between the supply straps.
Global routing therefore keeps two M7 tracks over a slice for each net that
must cross it and holds the rest back for detailed routing. The nets that
must cross a south-row slice are the north row's bin, tile and init inputs,
their readies and the statistics readout (200); those that cross a
north-row slice are the south row's totals, log and their readies (149).
About 960 M7 tracks are free over a slice, so 60% is held back over the
south row and 70% over the north row, rounded up to a tenth, on the gcells
that lie wholly over a slice. The gcells across a slice's edges keep the
layer's own share, since the crossing wires leave M7 there.

=====  ================================================================  =====
edge   ports                                                             pins
=====  ================================================================  =====
south  ``clk`` and ``rst_n`` at the west end, ``s_bin_*`` of both        188
       slices of a column below that column, ``s_desc_*`` after the
       bins of the middle column
north  ``m_res_*``, ``m_log_*``, centred on the ``tot_*`` and ``log_*``  214
       pins of the slices
west   ``lite_clk`` and ``s_axil_*`` up from the south-west corner,      169
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` beside
       the channel between the rows
east   none                                                              0
=====  ================================================================  =====

The west count is for 30 scan chains (``NCHAIN_T = 6``, ``NCHAIN_S = 4``),
107 AXI4-Lite pins with ``lite_clk`` and 62 test pins. Top pins are on M5 at
a pitch of 0.192 um on the south and north edges and on M4 at 0.096 um on the
west edge. Each group of bin pins is centred on the bin pins of the south-row
slice above it, and the AXI4-Lite pins run from y = 1.5 to 11.7 um on the
west edge.

The clock and reset enter at the south-west corner. The clock tree runs from
there to the six slice clock pins, each at the west end of its slice's south
edge, and to the leaves in the rows, balanced as the budgets below require.
On the routed top each slice clock pin gets the delay buffers that bring it
to the latest slice clock pin (about 25 ps each at SS), so that the slices'
registers sit close to the top's at both SS and FF.
The ``clk_lite`` tree stays at the west end of the south band. The first
placement spread the read data of the registers (``u_regs.rdata_q``) east to
x = 96 um and into the channel between the rows, so the floorplan must hold
the registers at the west end before the clock tree is built.

Budgets
=======

The targets are set at SS (0.63 V, 100 C), with hold also at FF. The table
gives each budget with its derivation and what checks it.

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Item
     - Budget
     - Derivation
     - Checked by
   * - ``clk`` period
     - 1,176 ps (850 MHz grade), 1,069 ps (935 MHz grade)
     - The grade's clock, rounded down to the picosecond. ``clk_lite`` and
       ``lite_clk`` are 2,352 and 2,138 ps, ``clk_scan`` 10,000 ps in both.
     - sign-off
   * - uncertainty
     - 35 ps setup, 8 ps hold
     - The same for every clock in both modes.
     - sign-off
   * - derates
     - 5% early and late, 10% on the SRAMs
     - Cells and nets take 5%. The SRAMs take 10%, because their Liberty is
       typical only.
     - sign-off
   * - port budgets
     - see the table below
     - Counted from the mean clock arrival at the registers, except
       AXI4-Lite, which counts from the ``lite_clk`` pin. Minimum delays are
       0, except at the slice's data inputs (see *Minimum delays at the
       slice* below). Every port is driven by ``BUFx2_ASAP7_75t_R`` and
       loaded with 4 fF.
     - sign-off
   * - ``clk`` insertion delay
     - 595 ps, flat
     - Up to 320 ps at the top, from ``clk`` to each slice clock pin (the
       farthest, of ``u_slice5``, is about 320 um from the corner), and up to
       275 ps in a slice, over its 66.5 x 106.4 um core with one level of clock
       gates. The
       top's own leaves stay within 595 ps.
     - project script
   * - ``clk_lite`` insertion delay
     - 714 ps
     - All in the top, since every ``clk_lite`` register is in the top.
     - project script
   * - skew
     - 100 ps, flat, slices included
     - 50 ps between the sinks of a slice and 50 ps between the six slice
       clock pins. The six slices are one hardened block, so their inner
       delays are the same and the shares add. The top's own sinks stay
       within the window of the slices' sinks.
     - project script
   * - static IR drop
     - 1.0% in a slice, 2.0% at the top, per rail
     - 3% together (18.9 mV at 0.63 V) because the drops add. A slice gets
       6.3 mV for its own grid. The top gets 12.6 mV, because its grid
       carries the current of all six slices and its own to the slice pins.
     - sign-off
   * - macro power
     - 2.0 mW per 128x64 register file, 1.2 mW per 256x64 log RAM
     - 4 x 2.0 + 1.2 = 9.2 mW per slice (14.6 mA at 0.63 V), and 55.2 mW
       for six slices (about 88 mA). Cell power comes from the activity of
       the sustained workload. The IR check at the top counts each slice
       with the power of the slice's own run.
     - sign-off
   * - SLVT cells
     - 28% of cells or less
     - At each level, a slice and the top's own cells counted apart.
     - project script
   * - cells
     - 12,500 per slice, 16,500 in the top, synthesized
     - The planned size is the measured one at ``NCAND = 16``: 12,330 and
       16,453 cells in the first synthesis, about 110,000 placed cells in
       all, and 6 x 5 = 30 SRAMs. The requirements' first estimate was
       22,000 and 14,000 (146,000 placed), before ``NCAND`` was set from the
       trial synthesis (*Choice of NCAND*). The sign-off ceiling is twice
       the plan (25,000 and 33,000), and the size check allows 1.5 times the
       limit file's figure, so the limit files give 16,667 and 22,000.
       ``make targets`` holds the placed total to 110,000 within 10%, so
       that a change that drops logic shows.
     - sign-off and project script

The port budgets leave the time below for the logic inside, as the period
less the budget and the setup uncertainty. For an input that is the path
from the pin to the port register, and for an output the path from the
register's clock to the pin. Every top port is registered next to its pin.
The budgets keep their values in ps in both grades, so at 935 MHz the
block's own share is 107 ps shorter on a stream port and 214 ps shorter on
AXI4-Lite.

==================  ============  ===========  ================  ================
interface           clock         budget (ps)  left inside,      left inside,
                                               850 MHz (ps)      935 MHz (ps)
==================  ============  ===========  ================  ================
bins                ``clk``       530          611               504
descriptor          ``clk``       470          671               564
picture result      ``clk``       650          491               384
CTU log             ``clk``       590          551               444
AXI4-Lite           ``lite_clk``  1,180        1,137             923
==================  ============  ===========  ================  ================

The AXI4-Lite registers are clocked earlier than the ``lite_clk`` pin, by the
delay from their leaf through the forwarding gate to the pin. That delay
comes off the 1,137 ps (923 ps at 935 MHz) of the inputs and is added to that of the outputs.
For hold it works the other way round.

Minimum delays at the slice
---------------------------

A slice's data inputs come from registers of the top. At FF the earliest
that such an input can change, counted from the mean clock arrival at the
slice's registers, is the top register's clock arrival (balanced to the
slices' mean), its clock-to-output and the shortest wire to the slice pin.
``make flat-budget`` measures this on the flat design for every slice pin.
On the signed-off layouts of commit abda47c the least was 69.8 ps at FF
(``bin_tdata``, with 69.9 ps for ``init_word``) and 96.5 ps at SS. The top's
registers then sat 19 ps after the slices' mean at FF, so a balanced tree
leaves about 50 ps. The slice's data inputs therefore get a minimum input
delay of 40 ps in both modes, and its scan inputs keep 0, since their wires
run straight from the top's pins. The top's timing sees the slice's real
hold needs at its pins through the slice's timing views, and the flat timing
confirms both sides.

On the output side the same run gave, as the largest minimum output delay
that the top's capture registers allow, -1.1 ps at FF (``log_valid``) with
the top 19 ps late, so about +18 ps once balanced. The outputs keep 0.

With 0 at the inputs, the slice had padded 290 input paths with 279 of its
396 hold buffers, on paths that the top's wires already delay by 70 ps or
more.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a late
functional fix can be made in the metal and via layers alone. The cells sit
in clusters. A cluster contains a tie pair (``TIEHIx1`` and ``TIELOx1``), one
each of ``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``AOI22xp5``, ``OAI22xp5`` and
``BUFx2``, and two scan flops (``SDFHx1``), all RVT, and takes 1.225 um2. The
mix follows the logic that a fix is likely to need. The ECO revision's patch
was mapped to AND-OR gates (AO32, AO33, AO222 and AO332), AND and OR gates
(AND2, AND5, OR2 and OR3) and inverters, and each of these can be rebuilt
from two-input NAND and NOR gates, AOI22 and OAI22 gates and inverters. The
buffer drives a long new wire, in the place of a repeater.

Every gate input and every flop's ``D`` is tied through the cluster's own
tie cells, the inputs of the NAND2 and the AOI22 high and all others low. No
functional output is connected. Instances are named
``spare_<region>_...`` (for example ``spare_state_w0_nand2_0``) and are
fixed. A script places them after the macros, taps and pins and before
global placement. It finds the regions from the floorplan, that is from the
pin faces of the macros, the pin faces of the block and, at the top, the
bands beside the slice rows.

Spare flops hang on their region's clock net when they are placed. In a
slice the tree builder takes them as sinks and clocks each from its nearest
leaf. At the top they leave the clock net while the tree is built and then
join the leaf net of the nearest register of the same clock net: taken as
sinks of their own, the clusters in the bands north and south of the slices
drew two tree branches across the slices on M7, where the routing over a
slice has only one or two tracks a gcell. Their ``SE`` is on ``scan_en``, and the scan stitch chains them
like every other flop, so only their ``D`` is tied. A metal fix therefore
changes no clock tree cell, place or sink and no chain, and rewires only
``D`` and the functional loads. Spare gates and tie cells are marked
do-not-touch, so the repair steps neither resize nor remove them. Spare
cells add leakage and clock pin load, and the power of each grade counts
them.

Spare cells in a slice
----------------------

A slice holds seven clusters, 42 gates and 14 flops on ``clk`` in all, in
8.6 um2. Four serve the state loop, one beside the pin face of each state
bank, just beyond the 6 um ECO room strip and level with the middle of the
bank, so two lie west of the bank column and two east of it. One serves the
log control and faces the log RAM's pins, just west of the RAM and level
with them. The bin queue and the tile control each get one just inside the
south edge, by the bin pins and by the tile pins.

The number of clusters comes from the utilization ceiling. Utilization at
placement, spare cells included, must stay within 52% plus 1.5 points. At
53.34% in release 1.3 that left (53.5 - 53.34)% of the 7,071.5 um2 core,
about 11 um2, and the seven clusters take 8.6 um2 of it (0.12 points). A
slice site therefore serves a fix of about six gates and two flops, or up to
about 20 gates with its neighbouring clusters. A per-lane change in a slice,
or a change the size of the ECO revision's, needs a placement ECO like the
ECO revision's and not a metal one.

Spare cells at the top
----------------------

The top holds twenty clusters, 30.3 um2. Six lie by the register slave,
in the west end of the south band east of the AXI4-Lite pins, in three
columns 11 um apart and two rows. Each of them holds five NAND2, five NOR2,
four inverters, one each of AOI22, OAI22 and BUFx2, and three flops, two on
``clk_lite`` and one on ``clk``, because the register slave has registers
in both clocks. The gates lean to NAND2, NOR2 and inverters because address
decodes take most of a fix there. The trial synthesis of the metal patch in
spare kinds gave 26 NOR2, 19 NAND2, 24 inverters, five AOI22 and two OAI22
once the fix reads only register, pin and macro nets of the base. Seven lie along the south band by the
dispatcher and the init engine, and seven along the north band by the
reduction and the log merge, spread evenly east of the register slave's
clusters, each with two ``clk`` flops.

A fix of a few dozen gates and two or three flops at the register slave
must find its spares within about 20 um of the logic that it changes, so
that each new wire stays within the reach of one repeater at 935 MHz. The
top's goal on the cells that layout adds is judged without the spare cells,
which are listed apart. The cell ceilings of the limits count the synthesized
netlist, which has no spare cells, and are unchanged.

Metal revision
==============

The metal revision is the third revision of the block, and
``PARAMS.REVISION`` reads 2 in it. It changes the AXI4-Lite slave at the top
and nothing else. A read or a write of an unmapped address, and a write whose
``wstrb`` is not 0xF, get the response SLVERR (``2'b10``). Such a write is
still ignored and such a read still returns 0. Every other access gets OKAY,
as in the base and ECO revisions. The interface document gives the response
to each access in each revision. The change follows the chip's
interconnect, which reports a stray access to software as a slave error,
and an OKAY on an ignored partial write would hide a driver fault.

The change is made in the metal and via layers on the ECO revision's
layouts. Its RTL is a second patch in ``eco/``, applied after the ECO
revision's patch. The patched RTL is synthesized twice, once as for any
revision (the reference of equivalence) and once in the spare kinds alone.
The difference between the spare-kind netlist and the ECO revision's routed
top gives the new logic. It reads only nets that a register, a pin or a
macro drives, so that no weak gate of the base gains a long load. A changed
register input whose new value is its old one joined with one or two
existing nets is mended in place with a spare AOI22 or NOR2 and an inverter
(the revision field of ``PARAMS``). A script on the ECO revision's routed
top then maps each new gate onto the nearest free spare of its kind and
each new register onto the nearest free spare flop of its clock, working
back from the changed points. A new register whose hold estimate falls
short of the flow's margin plus 10 ps gets free spare buffers in front of
its ``D``, since the fix can add no hold cell. A spare input that joins a
net of the base whose slew on the placement's estimate comes within 30% of
its limit takes the output of a base buffer that repeats that net, where
there is one, so that the weak driver gains no long load. A cell that the
fix replaces stays in place, connected as it was, and drives nothing, so
the nets that feed it do not change. Only the changed nets' wires change,
and only on M2 to M4: every other wire is held where it lies while they are
routed. A new net is routed whole. A changed net keeps its wire: the pieces
at a pin that left it, or within twice the layer's spacing of that pin, are
cut out with the dead ends that this leaves on M2 to M4, and its new pins
are joined to the kept wire, by the router itself where the wire lies on M2
to M4, or else by a branch from the nearest kept pin or wire. A via that a
cut takes off a wire above M4 changes that via's layers too. Every changed
net must end in one piece of metal with all its pins. No cell is added,
removed, resized or moved, and the fill stays. The slices are those of the
ECO revision, with the same GDS. If the spares in reach cannot hold a
change, its logic is rewritten to share cells, since a change to the base
layers is not allowed. The run record lists the spares used, the nets
routed again and the mask layers whose drawn shapes changed between the ECO
and the metal revision's GDS, because those layers are the masks that the
fix costs.

The metal revision is signed off by the variant ``metal`` of ``cre_top`` and
``cre_top_935``. Its frozen design is the ECO revision's routed top, and it
keeps the base layers (the same cells in the same places, fill included),
the ports, the pins and their order, the outline and the clock tree.
Equivalence is proved against a synthesis of the patched RTL, and the top
counts its slices from the ``eco`` runs of the same grade.

Sign-off
========

The block is signed off when one ``make signoff`` from a clean checkout, on
an empty build folder, gives SIGNOFF PASS from the ``signoff`` command for
every level and revision in every speed grade, and the project's own checks
of the targets that the command does not measure pass in that same run, in
each grade. That is ten runs: ``cre_slice`` and ``cre_slice_935`` in the
variants ``base`` and ``eco``, and ``cre_top`` and ``cre_top_935`` in
``base``, ``eco`` and ``metal``. The slices have no metal variant, because
the metal revision keeps the ECO revision's slices. The own checks are:

* flat timing of the top with its six slices, setup at SS and hold at FF
  (``make flat-timing``);
* flat clock insertion delay and skew at SS, TT and FF (``make flat-clock``);
* a scan shift through every chain (``make scan-shift``);
* a short four-state simulation in which no control output is unknown after
  reset (``make xcheck``);
* the size, utilization, shape, channel, SLVT share, layer and IR split
  targets (``make targets``).

``make own-checks`` runs them with the unit tests and ``make top-goals``,
which fails on a missed layout goal that ``signoff/pending`` does not list.
The ECO revision runs these checks on its own layouts. The metal revision
runs the scan shift, the four-state simulation, and the flat timing and flat
clock in both grades, on its own top with the ECO revision's slices.

Layout goals that later release jobs set, such as the global router's
overflow against its adjusted capacity, the cells that layout adds, or
setup and hold margins kept for a later ECO, are measured and tracked in
``signoff/pending`` and the README, each with its figure and cause. They do
not decide the sign-off.

RTL freeze
==========

The RTL of the base revision is frozen at commit f4e2ff2, after the first
full pass through routing and sign-off at both levels. A later change of the
RTL needs a reason from a report, a review or a failing test, written in the
commit message or in a run record. The ECO revision is a patch on a copy of
this RTL and leaves the frozen files as they are. The metal revision is a
second patch, applied after the ECO revision's.
