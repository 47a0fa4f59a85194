// Top of antakya-cre: the south band (ingress, dispatcher, init engine,
// registers), the north band (reduction, log merge), the clocks and resets,
// and the six slices in two rows of three.
module cre_top
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 lite_clk,

  // bins
  input  logic [NSLICE*16-1:0] s_bin_tdata,
  input  logic [NSLICE-1:0]    s_bin_tvalid,
  output logic [NSLICE-1:0]    s_bin_tready,
  input  logic [NSLICE-1:0]    s_bin_tlast,
  input  logic [NSLICE-1:0]    s_bin_tuser,

  // descriptors
  input  logic [63:0]          s_desc_tdata,
  input  logic                 s_desc_tvalid,
  output logic                 s_desc_tready,

  // picture results
  output logic [127:0]         m_res_tdata,
  output logic                 m_res_tvalid,
  input  logic                 m_res_tready,
  output logic                 m_res_tlast,

  // CTU log
  output logic [63:0]          m_log_tdata,
  output logic                 m_log_tvalid,
  input  logic                 m_log_tready,
  output logic                 m_log_tlast,
  output logic [15:0]          m_log_tuser,

  // AXI4-Lite
  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [NCHAIN-1:0]    scan_in,
  output logic [NCHAIN-1:0]    scan_out
);

  // clocks and resets
  logic clk_lite;
  logic rst_lite_n;
  logic rst_block_n;
  logic rst_slice_n;

  cre_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .clk_lite    (clk_lite),
    .lite_clk    (lite_clk),
    .rst_lite_n  (rst_lite_n),
    .rst_block_n (rst_block_n),
    .rst_slice_n (rst_slice_n)
  );

  // slice ports
  logic [NSLICE-1:0][15:0]       bin_tdata;
  logic [NSLICE-1:0]             bin_tvalid;
  logic [NSLICE-1:0]             bin_tready;
  logic [NSLICE-1:0]             bin_tlast;
  logic [NSLICE-1:0]             bin_tuser;
  logic [NSLICE-1:0]             tile_valid;
  logic [NSLICE-1:0]             tile_ready;
  logic [NSLICE-1:0]             tile_pic;
  logic [NSLICE-1:0]             init_req;
  logic                          init_valid;
  logic [7:0]                    init_ctx;
  logic [WORD_W-1:0]             init_word;
  logic [NSLICE-1:0]             tot_valid;
  logic [NSLICE-1:0]             tot_ready;
  logic [NSLICE-1:0][63:0]       tot_data;
  logic [NSLICE-1:0]             tot_last;
  logic [NSLICE-1:0]             tot_pic;
  logic [NSLICE-1:0]             tot_ovf;
  logic [NSLICE-1:0]             log_valid;
  logic [NSLICE-1:0]             log_ready;
  logic [NSLICE-1:0][63:0]       log_data;
  logic [NSLICE-1:0][CTU_W-1:0]  log_ctu;
  logic [NSLICE-1:0]             log_last;
  logic                          cfg_clear;
  logic [2:0]                    stat_sel;
  logic [NSLICE-1:0][31:0]       stat_word;
  logic [NSLICE-1:0]             stat_busy;

  // between the units
  logic        desc_valid;
  logic        desc_ready;
  logic [27:0] desc_data;
  logic        pic_open;
  logic        pic_open_bit;
  logic [15:0] pic_number;
  logic        pic_close;
  logic        pic_close_bit;
  logic [7:0]  pic_count;
  logic [1:0]  pic_complete;
  logic [1:0]  pic_done;
  logic [1:0]  pic_sent;
  logic [12:0] cand_set;
  logic [12:0] cand_active;
  logic        set_write;
  logic        clear_sticky;
  logic        engine_idle;
  logic        pending;
  logic        idle;
  logic        bad_slice;
  logic        overflow;
  logic [31:0] pictures;

  // south band
  cre_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_block_n),
    .s_bin_tdata   (s_bin_tdata),
    .s_bin_tvalid  (s_bin_tvalid),
    .s_bin_tready  (s_bin_tready),
    .s_bin_tlast   (s_bin_tlast),
    .s_bin_tuser   (s_bin_tuser),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tready (s_desc_tready),
    .bin_tdata     (bin_tdata),
    .bin_tvalid    (bin_tvalid),
    .bin_tready    (bin_tready),
    .bin_tlast     (bin_tlast),
    .bin_tuser     (bin_tuser),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data)
  );

  cre_dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (rst_block_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_pic      (tile_pic),
    .slice_busy    (stat_busy),
    .pic_open      (pic_open),
    .pic_open_bit  (pic_open_bit),
    .pic_number    (pic_number),
    .pic_close     (pic_close),
    .pic_close_bit (pic_close_bit),
    .pic_count     (pic_count),
    .pic_complete  (pic_complete),
    .pic_done      (pic_done),
    .pic_sent      (pic_sent),
    .set_write     (set_write),
    .cand_set      (cand_set),
    .cand_active   (cand_active),
    .engine_idle   (engine_idle),
    .clear_sticky  (clear_sticky),
    .pending       (pending),
    .idle          (idle),
    .bad_slice     (bad_slice)
  );

  cre_init_engine u_init_engine (
    .clk         (clk),
    .rst_n       (rst_block_n),
    .cand_active (cand_active),
    .init_req    (init_req),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .idle        (engine_idle)
  );

  cre_regs u_regs (
    .clk_lite       (clk_lite),
    .rst_lite_n     (rst_lite_n),
    .clk            (clk),
    .rst_n          (rst_block_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cand_active    (cand_active),
    .pending        (pending),
    .idle           (idle),
    .bad_slice      (bad_slice),
    .overflow       (overflow),
    .pictures       (pictures),
    .stat_sel       (stat_sel),
    .stat_word      (stat_word),
    .stat_busy      (stat_busy),
    .cand_set       (cand_set),
    .set_write      (set_write),
    .clear_counters (cfg_clear),
    .clear_sticky   (clear_sticky)
  );

  // north band
  cre_reduction u_reduction (
    .clk            (clk),
    .rst_n          (rst_block_n),
    .tot_valid      (tot_valid),
    .tot_ready      (tot_ready),
    .tot_data       (tot_data),
    .tot_last       (tot_last),
    .tot_pic        (tot_pic),
    .tot_ovf        (tot_ovf),
    .pic_open       (pic_open),
    .pic_open_bit   (pic_open_bit),
    .pic_number     (pic_number),
    .pic_close      (pic_close),
    .pic_close_bit  (pic_close_bit),
    .pic_count      (pic_count),
    .pic_complete   (pic_complete),
    .pic_done       (pic_done),
    .pic_sent       (pic_sent),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tlast    (m_res_tlast),
    .clear_counters (cfg_clear),
    .clear_sticky   (clear_sticky),
    .pictures       (pictures),
    .overflow       (overflow)
  );

  cre_log_merge u_log_merge (
    .clk          (clk),
    .rst_n        (rst_block_n),
    .log_valid    (log_valid),
    .log_ready    (log_ready),
    .log_data     (log_data),
    .log_ctu      (log_ctu),
    .log_last     (log_last),
    .m_log_tdata  (m_log_tdata),
    .m_log_tvalid (m_log_tvalid),
    .m_log_tready (m_log_tready),
    .m_log_tlast  (m_log_tlast),
    .m_log_tuser  (m_log_tuser)
  );

  // the top's own chains are stitched after placement
  assign scan_out[NCHAIN_T-1:0] = '0;

  // slices
  cre_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .bin_tdata   (bin_tdata[0]),
    .bin_tvalid  (bin_tvalid[0]),
    .bin_tready  (bin_tready[0]),
    .bin_tlast   (bin_tlast[0]),
    .bin_tuser   (bin_tuser[0]),
    .tile_valid  (tile_valid[0]),
    .tile_ready  (tile_ready[0]),
    .tile_pic    (tile_pic[0]),
    .init_req    (init_req[0]),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .tot_valid   (tot_valid[0]),
    .tot_ready   (tot_ready[0]),
    .tot_data    (tot_data[0]),
    .tot_last    (tot_last[0]),
    .tot_pic     (tot_pic[0]),
    .tot_ovf     (tot_ovf[0]),
    .log_valid   (log_valid[0]),
    .log_ready   (log_ready[0]),
    .log_data    (log_data[0]),
    .log_ctu     (log_ctu[0]),
    .log_last    (log_last[0]),
    .cfg_clear   (cfg_clear),
    .stat_sel    (stat_sel),
    .stat_word   (stat_word[0]),
    .stat_busy   (stat_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NCHAIN_T + 0 * NCHAIN_S +: NCHAIN_S]),
    .scan_out    (scan_out[NCHAIN_T + 0 * NCHAIN_S +: NCHAIN_S])
  );

  cre_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .bin_tdata   (bin_tdata[1]),
    .bin_tvalid  (bin_tvalid[1]),
    .bin_tready  (bin_tready[1]),
    .bin_tlast   (bin_tlast[1]),
    .bin_tuser   (bin_tuser[1]),
    .tile_valid  (tile_valid[1]),
    .tile_ready  (tile_ready[1]),
    .tile_pic    (tile_pic[1]),
    .init_req    (init_req[1]),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .tot_valid   (tot_valid[1]),
    .tot_ready   (tot_ready[1]),
    .tot_data    (tot_data[1]),
    .tot_last    (tot_last[1]),
    .tot_pic     (tot_pic[1]),
    .tot_ovf     (tot_ovf[1]),
    .log_valid   (log_valid[1]),
    .log_ready   (log_ready[1]),
    .log_data    (log_data[1]),
    .log_ctu     (log_ctu[1]),
    .log_last    (log_last[1]),
    .cfg_clear   (cfg_clear),
    .stat_sel    (stat_sel),
    .stat_word   (stat_word[1]),
    .stat_busy   (stat_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NCHAIN_T + 1 * NCHAIN_S +: NCHAIN_S]),
    .scan_out    (scan_out[NCHAIN_T + 1 * NCHAIN_S +: NCHAIN_S])
  );

  cre_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .bin_tdata   (bin_tdata[2]),
    .bin_tvalid  (bin_tvalid[2]),
    .bin_tready  (bin_tready[2]),
    .bin_tlast   (bin_tlast[2]),
    .bin_tuser   (bin_tuser[2]),
    .tile_valid  (tile_valid[2]),
    .tile_ready  (tile_ready[2]),
    .tile_pic    (tile_pic[2]),
    .init_req    (init_req[2]),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .tot_valid   (tot_valid[2]),
    .tot_ready   (tot_ready[2]),
    .tot_data    (tot_data[2]),
    .tot_last    (tot_last[2]),
    .tot_pic     (tot_pic[2]),
    .tot_ovf     (tot_ovf[2]),
    .log_valid   (log_valid[2]),
    .log_ready   (log_ready[2]),
    .log_data    (log_data[2]),
    .log_ctu     (log_ctu[2]),
    .log_last    (log_last[2]),
    .cfg_clear   (cfg_clear),
    .stat_sel    (stat_sel),
    .stat_word   (stat_word[2]),
    .stat_busy   (stat_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NCHAIN_T + 2 * NCHAIN_S +: NCHAIN_S]),
    .scan_out    (scan_out[NCHAIN_T + 2 * NCHAIN_S +: NCHAIN_S])
  );

  cre_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .bin_tdata   (bin_tdata[3]),
    .bin_tvalid  (bin_tvalid[3]),
    .bin_tready  (bin_tready[3]),
    .bin_tlast   (bin_tlast[3]),
    .bin_tuser   (bin_tuser[3]),
    .tile_valid  (tile_valid[3]),
    .tile_ready  (tile_ready[3]),
    .tile_pic    (tile_pic[3]),
    .init_req    (init_req[3]),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .tot_valid   (tot_valid[3]),
    .tot_ready   (tot_ready[3]),
    .tot_data    (tot_data[3]),
    .tot_last    (tot_last[3]),
    .tot_pic     (tot_pic[3]),
    .tot_ovf     (tot_ovf[3]),
    .log_valid   (log_valid[3]),
    .log_ready   (log_ready[3]),
    .log_data    (log_data[3]),
    .log_ctu     (log_ctu[3]),
    .log_last    (log_last[3]),
    .cfg_clear   (cfg_clear),
    .stat_sel    (stat_sel),
    .stat_word   (stat_word[3]),
    .stat_busy   (stat_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NCHAIN_T + 3 * NCHAIN_S +: NCHAIN_S]),
    .scan_out    (scan_out[NCHAIN_T + 3 * NCHAIN_S +: NCHAIN_S])
  );

  cre_slice u_slice4 (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .bin_tdata   (bin_tdata[4]),
    .bin_tvalid  (bin_tvalid[4]),
    .bin_tready  (bin_tready[4]),
    .bin_tlast   (bin_tlast[4]),
    .bin_tuser   (bin_tuser[4]),
    .tile_valid  (tile_valid[4]),
    .tile_ready  (tile_ready[4]),
    .tile_pic    (tile_pic[4]),
    .init_req    (init_req[4]),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .tot_valid   (tot_valid[4]),
    .tot_ready   (tot_ready[4]),
    .tot_data    (tot_data[4]),
    .tot_last    (tot_last[4]),
    .tot_pic     (tot_pic[4]),
    .tot_ovf     (tot_ovf[4]),
    .log_valid   (log_valid[4]),
    .log_ready   (log_ready[4]),
    .log_data    (log_data[4]),
    .log_ctu     (log_ctu[4]),
    .log_last    (log_last[4]),
    .cfg_clear   (cfg_clear),
    .stat_sel    (stat_sel),
    .stat_word   (stat_word[4]),
    .stat_busy   (stat_busy[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NCHAIN_T + 4 * NCHAIN_S +: NCHAIN_S]),
    .scan_out    (scan_out[NCHAIN_T + 4 * NCHAIN_S +: NCHAIN_S])
  );

  cre_slice u_slice5 (
    .clk         (clk),
    .rst_n       (rst_slice_n),
    .bin_tdata   (bin_tdata[5]),
    .bin_tvalid  (bin_tvalid[5]),
    .bin_tready  (bin_tready[5]),
    .bin_tlast   (bin_tlast[5]),
    .bin_tuser   (bin_tuser[5]),
    .tile_valid  (tile_valid[5]),
    .tile_ready  (tile_ready[5]),
    .tile_pic    (tile_pic[5]),
    .init_req    (init_req[5]),
    .init_valid  (init_valid),
    .init_ctx    (init_ctx),
    .init_word   (init_word),
    .tot_valid   (tot_valid[5]),
    .tot_ready   (tot_ready[5]),
    .tot_data    (tot_data[5]),
    .tot_last    (tot_last[5]),
    .tot_pic     (tot_pic[5]),
    .tot_ovf     (tot_ovf[5]),
    .log_valid   (log_valid[5]),
    .log_ready   (log_ready[5]),
    .log_data    (log_data[5]),
    .log_ctu     (log_ctu[5]),
    .log_last    (log_last[5]),
    .cfg_clear   (cfg_clear),
    .stat_sel    (stat_sel),
    .stat_word   (stat_word[5]),
    .stat_busy   (stat_busy[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[NCHAIN_T + 5 * NCHAIN_S +: NCHAIN_S]),
    .scan_out    (scan_out[NCHAIN_T + 5 * NCHAIN_S +: NCHAIN_S])
  );

endmodule
