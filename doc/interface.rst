=======================
antakya-cre interface
=======================

This document lists what is seen at the ports and registers of ``cre_top``
and ``cre_slice``. The behaviour behind them is in the specification
(*antakya-cre block specification*). Widths use ``NCAND = 16``,
``NSLICE = 6``, ``NCHAIN_T`` and ``NCHAIN_S`` from the package
``cre_pkg``.

Top ports
=========

Every stream port follows AXI4-Stream: a transfer takes place at a rising
edge of ``clk`` where ``tvalid`` and ``tready`` are both 1. Every top port is
registered next to its pin.

==========================  =====  ======  ===========================================
port                        dir    width   meaning
==========================  =====  ======  ===========================================
``clk``                     in     1       core clock, 850 MHz (935 MHz in the faster grade)
``rst_n``                   in     1       asynchronous reset, active low
``lite_clk``                out    1       forwarded AXI4-Lite clock, 425 MHz (467.5 MHz)
``s_bin_tdata``             in     96      bin beat of slice ``k`` in bits 16k+15:16k
``s_bin_tvalid``            in     6       one per slice
``s_bin_tready``            out    6       one per slice
``s_bin_tlast``             in     6       last beat of a tile
``s_bin_tuser``             in     6       last beat of a CTU
``s_desc_tdata``            in     64      tile descriptor
``s_desc_tvalid``           in     1
``s_desc_tready``           out    1
``m_res_tdata``             out    128     picture result beat
``m_res_tvalid``            out    1
``m_res_tready``            in     1
``m_res_tlast``             out    1       last beat of a result
``m_log_tdata``             out    64      CTU row: table A in 31:0, table B in 63:32
``m_log_tvalid``            out    1
``m_log_tready``            in     1
``m_log_tlast``             out    1       last CTU of a tile
``m_log_tuser``             out    16      slice in 15:13, CTU number in 12:0
``s_axil_awaddr``           in     12      byte address
``s_axil_awvalid``          in     1
``s_axil_awready``          out    1
``s_axil_wdata``            in     32
``s_axil_wstrb``            in     4
``s_axil_wvalid``           in     1
``s_axil_wready``           out    1
``s_axil_bresp``            out    2       OKAY (0) or SLVERR (2), see *Responses*
``s_axil_bvalid``           out    1
``s_axil_bready``           in     1
``s_axil_araddr``           in     12      byte address
``s_axil_arvalid``          in     1
``s_axil_arready``          out    1
``s_axil_rdata``            out    32
``s_axil_rresp``            out    2       OKAY (0) or SLVERR (2), see *Responses*
``s_axil_rvalid``           out    1
``s_axil_rready``           in     1
``scan_en``                 in     1       shift enable, 0 in function
``test_mode``               in     1       1 in scan modes, 0 in function
``scan_in``                 in     N       N = ``NCHAIN_T + 6 * NCHAIN_S``
``scan_out``                out    N
==========================  =====  ======  ===========================================

The AXI4-Lite ports are timed against ``lite_clk``. A transfer on them takes
place at a rising edge of ``lite_clk``.

Slice ports
===========

Every slice port is registered inside the slice, on inputs and on outputs,
and the top registers its side too. The streams between top and slice use
valid and ready with the same rule as AXI4-Stream.

=====================  =====  =====================  ============================================
port                   dir    width                  meaning
=====================  =====  =====================  ============================================
``clk``                in     1                      core clock
``rst_n``              in     1                      block reset, synchronous, active low
``bin_tdata``          in     16                     bin beat
``bin_tvalid``         in     1
``bin_tready``         out    1
``bin_tlast``          in     1                      last beat of a tile
``bin_tuser``          in     1                      last beat of a CTU
``tile_valid``         in     1                      a descriptor for this slice
``tile_ready``         out    1                      the slice can take a descriptor
``tile_pic``           in     1                      picture bit of the tile
``init_req``           out    1                      the slice is loading contexts
``init_valid``         in     1                      a context word is broadcast
``init_ctx``           in     8                      its context index
``init_word``          in     8 x ``NCAND``          state of candidate ``c`` in bits 8c+7:8c
``tot_valid``          out    1                      a beat of tile totals
``tot_ready``          in     1
``tot_data``           out    64                     candidates 2i (31:0) and 2i+1 (63:32)
``tot_last``           out    1                      last beat (``i = NCAND/2 - 1``)
``tot_pic``            out    1                      picture bit of the tile
``tot_ovf``            out    1                      a total of the tile saturated
``log_valid``          out    1                      a CTU row
``log_ready``          in     1
``log_data``           out    64                     table A in 31:0, table B in 63:32
``log_ctu``            out    13                     CTU number in the tile
``log_last``           out    1                      last CTU of the tile
``cfg_clear``          in     1                      one-cycle strobe, clears the counters
``stat_sel``           in     3                      counter to give on ``stat_word``, see below
``stat_word``          out    32                     the counter that ``stat_sel`` chose, registered
``stat_busy``          out    1                      a tile is loading, running or sending totals
``scan_en``            in     1                      shift enable
``scan_in``            in     ``NCHAIN_S``
``scan_out``           out    ``NCHAIN_S``
=====================  =====  =====================  ============================================

Tile totals are sent as ``NCAND/2`` beats, beat ``i`` first to last, all with
the same ``tot_pic`` and ``tot_ovf``.

A slice keeps five counters and gives one of them at a time on
``stat_word``. The slice registers ``stat_sel`` and then the chosen counter,
so after ``clk`` edge t + 1 ``stat_word`` holds the counter that ``stat_sel``
named at edge t, as that counter stood after edge t. The top drives one
``stat_sel`` to all six slices. The counters wrap at their width and are
cleared together by ``cfg_clear``.

==========  ==========  ======  ==================================================
code        counter     width   counts
==========  ==========  ======  ==================================================
0           ``BINS``    32      context-coded bins retired
1           ``SPAN``    32      cycles from first to last retirement, per tile,
                                summed. It grows at each retirement by the
                                cycles since the tile's previous one, and by 1
                                at the tile's first
2           ``STALLS``  32      cycles held by the stall rule, 0 in the ECO
                                and metal revisions
3           ``HOLDS``   32      cycles held by a full log
4           ``TILES``   16      tiles whose totals were sent, in bits 15:0 with
                                bits 31:16 at 0
5 to 7      none                ``stat_word`` gives 0
==========  ==========  ======  ==================================================

``stat_busy`` is not part of the readout, because the dispatcher reads it as
well, for ``STATUS.idle``.

Registers
=========

The registers sit behind the AXI4-Lite slave in ``clk_lite``. Addresses are
byte addresses, and bits 1:0 of an address are ignored. A read of an unmapped
address returns 0 and a write to one is ignored. A write takes effect only
when ``wstrb`` is 0xF. Read-only fields ignore writes. The base and ECO
revisions answer every access with OKAY, and the metal revision answers some
with SLVERR (see *Responses* below).

=========  ================  ====  ==================================================
address    name              type  content
=========  ================  ====  ==================================================
0x000      ``ID``            RO    0x4352_4531
0x004      ``PARAMS``        RO    ``NCAND`` in 7:0, ``NSLICE`` in 15:8,
                                   ``REVISION`` in 23:16 (0 base, 1 ECO, 2 metal)
0x010      ``CAND_SET``      RW    shadow candidate set, see below
0x014      ``CAND_ACTIVE``   RO    the set in use, same layout
0x018      ``STATUS``        RO    see below
0x01C      ``CONTROL``       WO    bit 0 clears the counters and ``PICTURES``,
                                   bit 1 clears the sticky bits of ``STATUS``.
                                   Reads 0
0x020      ``PICTURES``      RO    picture results sent, counted at the
                                   transfer of the last beat, wraps at 2^32
0x040+16k  ``BINS[k]``       RO    counter ``BINS`` of slice ``k``
0x044+16k  ``SPAN[k]``       RO    counter ``SPAN`` of slice ``k``
0x048+16k  ``STALLS[k]``     RO    counter ``STALLS`` of slice ``k``
0x04C+16k  ``HOLDS[k]``      RO    counter ``HOLDS`` of slice ``k``
0x0A0+4k   ``TILES[k]``      RO    counter ``TILES`` of slice ``k`` in 15:0
=========  ================  ====  ==================================================

``CAND_SET`` and ``CAND_ACTIVE``:

=======  ==============  ======  ==================================
bits     field           reset   meaning
=======  ==============  ======  ==================================
1:0      ``table_a``     1       initialization type of table A
3:2      ``table_b``     2       initialization type of table B
9:4      ``base_qp``     32      base QP
12:10    ``qp_step``     2       QP step between candidates
31:13    0
=======  ==============  ======  ==================================

``STATUS``:

=======  ===============  ============================================
bits     field            meaning
=======  ===============  ============================================
0        ``pending``      a written set waits to be taken
1        ``idle``         no tile loading, running or sending totals,
                          no open picture and no descriptor waiting. A
                          picture is open until the last beat of its
                          result has been transferred at ``m_res``
2        ``bad_slice``    sticky: a descriptor named slice 6 or 7
3        ``overflow``     sticky: set when a picture result with its
                          overflow flag is formed
13:8     ``busy``         ``stat_busy`` of slices 0 to 5
31:14    0
=======  ===============  ============================================

Register reads
--------------

The slave takes one read at a time. We call n the ``clk_lite`` edge that
accepts a read (the AR handshake) and E the ``clk`` edge at the same time.
The read samples its register at ``clk_lite`` edge n + 2, which is ``clk``
edge E + 4, and ``rvalid`` rises at that edge for every address. The extra
``clk_lite`` cycle gives the slices time to follow ``stat_sel``: edge n sets
it to the counter kind of the address, and the slices register it and then
the counter. The table gives the value that a read returns.

===================================  ============================================
registers                            value returned
===================================  ============================================
``ID``, ``PARAMS``                   constant
``CAND_SET``                         as it stood after ``clk_lite`` edge n + 1,
                                     so a write accepted at edge n or earlier is
                                     included
``CAND_ACTIVE``, ``STATUS``,         as they stood after ``clk`` edge E + 3
``PICTURES``
``BINS``, ``SPAN``, ``STALLS``,      the counter as it stood after ``clk`` edge
``HOLDS``, ``TILES``                 E + 2
``CONTROL``, unmapped addresses      0
===================================  ============================================

A counter may be read while it counts, and the read then returns an exact
count, not a mix of two. For example, if slice 2 retires a bin at every
cycle and ``BINS`` stood at 5,000 after edge E, a read of ``BINS[2]``
accepted at edge E returns 5,002. Reads of one counter that follow each
other differ by the events between the edges E + 2 of their acceptances.

Responses
---------

The unmapped addresses are 0x008, 0x00C, 0x024 to 0x03C and 0x0B8 to 0xFFC.
The response comes on ``s_axil_bresp`` with ``bvalid`` and on
``s_axil_rresp`` with ``rvalid``, at the same edge in every revision. The
data and effect of an access are the same in every revision, but for the
value of ``PARAMS.REVISION``. A write is taken with ``wstrb`` 0xF unless its
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Access
     - Data or effect
     - Base
     - ECO
     - Metal
   * - read of ``ID``
     - 0x4352_4531
     - OKAY
     - OKAY
     - OKAY
   * - read of ``PARAMS``
     - ``NCAND``, ``NSLICE`` and ``REVISION`` (last row)
     - OKAY
     - OKAY
     - OKAY
   * - read of ``CAND_SET``
     - the shadow set
     - OKAY
     - OKAY
     - OKAY
   * - write of ``CAND_SET``
     - loads the shadow set and sets ``STATUS.pending``
     - OKAY
     - OKAY
     - OKAY
   * - read of ``CAND_ACTIVE``
     - the set in use
     - OKAY
     - OKAY
     - OKAY
   * - read of ``STATUS``
     - the status bits
     - OKAY
     - OKAY
     - OKAY
   * - read of ``CONTROL``
     - 0
     - OKAY
     - OKAY
     - OKAY
   * - write of ``CONTROL``
     - bit 0 clears the counters and ``PICTURES``, bit 1 the sticky bits of
       ``STATUS``
     - OKAY
     - OKAY
     - OKAY
   * - read of ``PICTURES``
     - picture results sent
     - OKAY
     - OKAY
     - OKAY
   * - read of ``BINS[k]``, ``SPAN[k]``, ``STALLS[k]``, ``HOLDS[k]``
     - the counter of slice ``k``
     - OKAY
     - OKAY
     - OKAY
   * - read of ``TILES[k]``
     - the counter of slice ``k`` in 15:0
     - OKAY
     - OKAY
     - OKAY
   * - write of a read-only register (``ID``, ``PARAMS``, ``CAND_ACTIVE``,
       ``STATUS``, ``PICTURES``, the counters)
     - ignored
     - OKAY
     - OKAY
     - OKAY
   * - read of an unmapped address
     - 0
     - OKAY
     - OKAY
     - SLVERR
   * - write of an unmapped address
     - ignored
     - OKAY
     - OKAY
     - SLVERR
   * - write with ``wstrb`` other than 0xF to a mapped address
     - ignored
     - OKAY
     - OKAY
     - SLVERR
   * - write with ``wstrb`` other than 0xF to an unmapped address
     - ignored
     - OKAY
     - OKAY
     - SLVERR
   * - ``PARAMS.REVISION`` (bits 23:16)
     -
     - 0
     - 1
     - 2

Revisions
=========

Three revisions are delivered. They have the same ports and registers and
give the same picture results and CTU rows. Their counters differ only in the
stall cycles, and their AXI4-Lite responses as *Responses* gives. The ECO
revision forwards the write-back of the bin two places ahead into
``rdata_q`` and has no stall rule. The metal revision is the ECO revision
with the error responses of the register slave. ``PARAMS.REVISION`` tells
them apart.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - Base revision
     - ECO revision
     - Metal revision
   * - ``PARAMS.REVISION`` (bits 23:16)
     - 0
     - 1
     - 2
   * - stall rule
     - as the specification gives it
     - none
     - none
   * - context-coded bins retired per cycle
     - one, but for stalls and log holds
     - one, but for log holds
     - one, but for log holds
   * - ``STALLS[k]``
     - cycles held by the stall rule
     - 0
     - 0
   * - ``SPAN[k]``
     - includes the stall cycles
     - has no stall cycles
     - has no stall cycles
   * - AXI4-Lite responses
     - OKAY to every access
     - OKAY to every access
     - SLVERR to an unmapped address and to a write with ``wstrb`` other
       than 0xF, OKAY to the rest
   * - results, CTU rows, ``BINS[k]``, ``HOLDS[k]``, ``TILES[k]``,
       ``PICTURES``
     - the same in all three
     - the same in all three
     - the same in all three

``SPAN`` counts, for each tile, the cycles from the first retirement of a
context-coded bin to the last, both included. In a tile whose beats all
carry a context-coded bin, whose input never runs empty and whose outputs
are never held, ``SPAN`` is ``BINS + STALLS`` in the base revision and
``BINS`` in the ECO and metal revisions.

Where requests meet
===================

In the rows on register writes, E is the ``clk`` edge at the same time as
the ``lite_clk`` edge at which the last of the write's address and data is
taken. A ``CAND_SET`` write sets ``STATUS.pending`` at ``clk`` edge E + 4.

======================================  ===================================================
case                                    outcome
======================================  ===================================================
log write and log drain in one cycle    the write goes first, the drain reads a cycle later
a slice joining the init sweep          it takes 256 consecutive words from the next index
                                        that the sweep broadcasts
AXI4-Lite read and write of one         the read returns the written value, since it samples
register accepted in one cycle          one ``clk_lite`` edge after the write acts
descriptor for a busy slice             the descriptor stream is held until that slice can
                                        take it; later descriptors wait behind it
picture whose tiles complete out of     sums are kept per picture bit; results leave in
order                                   picture order
configuration write while busy          held in ``CAND_SET`` and taken between pictures
``CAND_SET`` write, first descriptor    the picture uses the new set if its opening
                                        descriptor is taken at ``s_desc`` at ``clk``
                                        edge E + 4 or later, or is held past E + 4
                                        for a busy slice or the picture limit.
                                        Otherwise it uses the old set
``CONTROL`` write and a later read      ``PICTURES`` and the sticky bits clear at
                                        ``clk`` edge E + 4, the counters at E + 5
log rows of several slices in one       round robin from the slice after the last served.
cycle                                   Reset makes slice 0 the last served, so slice 1
                                        goes first. Only a row that is taken moves the
                                        pointer, to that row's slice
totals of several slices in one cycle   round robin from the slice after the last served
write of ``CONTROL`` and a counter      the counter clears; the event of that cycle is lost
event in one cycle
======================================  ===================================================

The log merge takes one row per cycle while ``m_log`` has room. When all six
slices offer rows from the first cycle after a reset on, ``m_log`` carries
them from slices 1, 2, 3, 4, 5, 0, 1 and so on, and rows of one slice keep
their order.
