// Top-level testbench of cre_top; the run is chosen with +test=NAME.

/* verilator lint_off ZERODLY */
module cre_tb;

  import cre_tb_pkg::*;

  localparam int NCAND = cre_pkg::NCAND;
  localparam int NSLICE = cre_pkg::NSLICE;
  localparam int NCHAIN = cre_pkg::NCHAIN;
  localparam int REVISION = cre_pkg::REVISION;
  localparam int DESC_DEPTH = 1 << 14;
  localparam int CAND_DEPTH = 1 << 10;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_CAND_SET = 12'h010;
  localparam logic [11:0] ADDR_CAND_ACTIVE = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_CONTROL = 12'h01C;
  localparam logic [11:0] ADDR_PICTURES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4352_4531;
  localparam logic [31:0] CAND_RESET = 32'h0000_0A09;
  localparam logic [31:0] CAND_MASK = 32'h0000_1FFF;

  function automatic logic [11:0] addr_bins(int slice);
    return 12'(12'h040 + 16 * slice);
  endfunction

  function automatic logic [11:0] addr_span(int slice);
    return 12'(12'h044 + 16 * slice);
  endfunction

  function automatic logic [11:0] addr_stalls(int slice);
    return 12'(12'h048 + 16 * slice);
  endfunction

  function automatic logic [11:0] addr_holds(int slice);
    return 12'(12'h04C + 16 * slice);
  endfunction

  function automatic logic [11:0] addr_tiles(int slice);
    return 12'(12'h0A0 + 4 * slice);
  endfunction

  // ports of the block
  logic                 clk = 0;
  logic                 rst_n = 0;
  logic                 lite_clk;
  wire  [16*NSLICE-1:0] s_bin_tdata;
  wire  [NSLICE-1:0]    s_bin_tvalid;
  logic [NSLICE-1:0]    s_bin_tready;
  wire  [NSLICE-1:0]    s_bin_tlast;
  wire  [NSLICE-1:0]    s_bin_tuser;
  logic [63:0]          s_desc_tdata = 0;
  logic                 s_desc_tvalid = 0;
  logic                 s_desc_tready;
  logic [127:0]         m_res_tdata;
  logic                 m_res_tvalid;
  logic                 m_res_tready;
  logic                 m_res_tlast;
  logic [63:0]          m_log_tdata;
  logic                 m_log_tvalid;
  logic                 m_log_tready;
  logic                 m_log_tlast;
  logic [15:0]          m_log_tuser;
  wire  [11:0]          s_axil_awaddr;
  wire                  s_axil_awvalid;
  logic                 s_axil_awready;
  wire  [31:0]          s_axil_wdata;
  wire  [3:0]           s_axil_wstrb;
  wire                  s_axil_wvalid;
  logic                 s_axil_wready;
  logic [1:0]           s_axil_bresp;
  logic                 s_axil_bvalid;
  wire                  s_axil_bready;
  wire  [11:0]          s_axil_araddr;
  wire                  s_axil_arvalid;
  logic                 s_axil_arready;
  logic [31:0]          s_axil_rdata;
  logic [1:0]           s_axil_rresp;
  logic                 s_axil_rvalid;
  wire                  s_axil_rready;
  logic                 scan_en = 0;
  logic                 test_mode = 0;
  logic [NCHAIN-1:0]    scan_in = '0;
  logic [NCHAIN-1:0]    scan_out;

  cre_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .s_bin_tdata    (s_bin_tdata),
    .s_bin_tvalid   (s_bin_tvalid),
    .s_bin_tready   (s_bin_tready),
    .s_bin_tlast    (s_bin_tlast),
    .s_bin_tuser    (s_bin_tuser),
    .s_desc_tdata   (s_desc_tdata),
    .s_desc_tvalid  (s_desc_tvalid),
    .s_desc_tready  (s_desc_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tlast    (m_res_tlast),
    .m_log_tdata    (m_log_tdata),
    .m_log_tvalid   (m_log_tvalid),
    .m_log_tready   (m_log_tready),
    .m_log_tlast    (m_log_tlast),
    .m_log_tuser    (m_log_tuser),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test;
  real period_ns = 1.176;
  real half_period = 588.0;
  int bin_gap = 0;
  int desc_gap = 0;
  int res_ready_percent = 100;
  int res_pause_period = 0;
  int res_pause_cycles = 0;
  int log_ready_percent = 100;
  int lite_ready_percent = 100;
  int lite_skew_percent = 0;
  int cycle_limit = 400000;

  // reset and lite_clk tracking
  int low_run = 1;
  int last_low_run = 0;
  int high_run = 0;
  int releases = 0;
  bit in_reset_window = 0;
  bit ready_window = 0;
  bit window_before = 0;
  bit armed = 0;
  bit first_reset_done = 0;
  int lite_edges = 0;
  int lite_edges_seen = 0;
  int last_lite_cycle = -1;
  int last_lite_releases = -1;
  bit lite_free = 0;
  int known_samples = 0;
  int unknown_samples = 0;

  // traffic state
  bit source_run = 0;
  bit offer_in_reset = 0;
  logic [NSLICE-1:0] source_valid;
  bit hold_bins = 0;
  int traffic_epoch = 0;
  bit stop_traffic = 0;
  bit traffic_active = 0;
  bit desc_running = 0;
  int desc_sent = 0;
  int first_desc_cycle = -1;
  int last_progress = 0;
  logic [31:0] desc_state;
  int bin_beats [NSLICE];
  int bin_sent [NSLICE];
  int tiles_sent [NSLICE];
  int tile_sent [NSLICE];
  int tile_left [NSLICE];

  // candidate sets
  logic [31:0] active_expected = CAND_RESET;
  logic [31:0] set_waiting = 0;
  bit set_pending = 0;
  int sets_written = 0;
  int sets_taken = 0;

  // counters read back
  logic [31:0] bins_read [NSLICE];
  logic [31:0] span_read [NSLICE];
  logic [31:0] stalls_read [NSLICE];
  logic [31:0] holds_read [NSLICE];
  logic [31:0] tiles_read [NSLICE];
  logic [31:0] pictures_read;
  int resets_done = 0;

  // case data
  logic [63:0] desc_mem [DESC_DEPTH];
  logic [31:0] cand_mem [CAND_DEPTH];
  localparam int COUNT_W = 4 * NSLICE + 2;
  logic [31:0] count_mem [4 * COUNT_W + 1];
  int phases = 1;
  int desc_count = 0;
  int desc_release = 0;
  int cand_count = 0;
  bit count_loaded = 0;
  bit bad_slice_expected = 0;

  // Clocks. The bench drives its inputs to the block a quarter period after
  // each rising edge of clk (drive_clk rises there) and samples the block's
  // outputs at the falling edge, so nothing in the bench reads the block at
  // an edge, where simulators order gated-clock logic differently.
  logic drive_clk = 0;
  real quarter_period = 294.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    half_period = period_ns * 1ns / 2.0;
    quarter_period = half_period / 2.0;

    // the phases need a time precision of a few picoseconds
    #(quarter_period);
    if ($realtime == 0.0) begin
      $display("BENCH FAIL: time precision too coarse for a quarter clk period");
      $fatal(1, "time precision");
    end
    #(quarter_period);
    forever begin
      clk = 1;
      #(quarter_period);
      drive_clk = 1;
      #(quarter_period);
      clk = 0;
      #(quarter_period);
      drive_clk = 0;
      #(quarter_period);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bin sources
  for (genvar k = 0; k < NSLICE; k++) begin : g_source
    logic [15:0] tdata;

    cre_tb_bin_source #(
      .SLICE (k)
    ) u_source (
      .clk         (clk),
      .drive_clk   (drive_clk),
      .run         (source_run),
      .gap_percent (bin_gap),
      .tdata       (tdata),
      .tvalid      (source_valid[k]),
      .tready      (s_bin_tready[k]),
      .tlast       (s_bin_tlast[k]),
      .tuser       (s_bin_tuser[k]),
      .beats       (bin_beats[k]),
      .sent        (bin_sent[k]),
      .tiles_sent  (tiles_sent[k]),
      .tile_sent   (tile_sent[k]),
      .tile_left   (tile_left[k])
    );

    assign s_bin_tdata[16*k +: 16] = tdata;
    assign s_bin_tvalid[k] = source_valid[k] | offer_in_reset;
  end

  // AXI4-Lite master
  cre_tb_axil_master u_lite (
    .clk           (clk),
    .drive_clk     (drive_clk),
    .lite_clk      (lite_clk),
    .rst_n         (rst_n),
    .armed         (first_reset_done),
    .ready_percent (lite_ready_percent),
    .skew_percent  (lite_skew_percent),
    .awaddr        (s_axil_awaddr),
    .awvalid       (s_axil_awvalid),
    .awready       (s_axil_awready),
    .wdata         (s_axil_wdata),
    .wstrb         (s_axil_wstrb),
    .wvalid        (s_axil_wvalid),
    .wready        (s_axil_wready),
    .bresp         (s_axil_bresp),
    .bvalid        (s_axil_bvalid),
    .bready        (s_axil_bready),
    .araddr        (s_axil_araddr),
    .arvalid       (s_axil_arvalid),
    .arready       (s_axil_arready),
    .rdata         (s_axil_rdata),
    .rresp         (s_axil_rresp),
    .rvalid        (s_axil_rvalid),
    .rready        (s_axil_rready)
  );

  // scoreboard
  logic rewind = 0;
  logic merge_arm = 0;
  logic judge;

  assign judge = first_reset_done && !in_reset_window;

  cre_tb_scoreboard #(
    .NCAND  (NCAND),
    .NSLICE (NSLICE)
  ) u_score (
    .clk               (clk),
    .drive_clk         (drive_clk),
    .judge             (judge),
    .rewind            (rewind),
    .merge_arm         (merge_arm),
    .res_ready_percent (res_ready_percent),
    .res_pause_period  (res_pause_period),
    .res_pause_cycles  (res_pause_cycles),
    .log_ready_percent (log_ready_percent),
    .m_res_tdata       (m_res_tdata),
    .m_res_tvalid      (m_res_tvalid),
    .m_res_tready      (m_res_tready),
    .m_res_tlast       (m_res_tlast),
    .m_log_tdata       (m_log_tdata),
    .m_log_tvalid      (m_log_tvalid),
    .m_log_tready      (m_log_tready),
    .m_log_tlast       (m_log_tlast),
    .m_log_tuser       (m_log_tuser)
  );

  // output handshakes
  logic stream_quiet;

  assign stream_quiet = !first_reset_done || !rst_n || in_reset_window;

  cre_tb_stream_check #(
    .NAME  ("m_res"),
    .WIDTH (129)
  ) u_res_check (
    .clk     (clk),
    .quiet   (stream_quiet),
    .valid   (m_res_tvalid),
    .ready   (m_res_tready),
    .payload ({m_res_tlast, m_res_tdata})
  );

  cre_tb_stream_check #(
    .NAME  ("m_log"),
    .WIDTH (81)
  ) u_log_check (
    .clk     (clk),
    .quiet   (stream_quiet),
    .valid   (m_log_tvalid),
    .ready   (m_log_tready),
    .payload ({m_log_tlast, m_log_tuser, m_log_tdata})
  );

  // Reset window. The bench changes rst_n only at drive points, so the value
  // seen at a falling edge is the one that the block samples at the next
  // rising edge (time 0 counts as the first sample). The block reset acts
  // from the third edge after rst_n is first sampled low (edge 4, counting
  // that sample as edge 1) to the seventh edge after it is first sampled high
  // (two synchronizer stages, one sequencer stage, six release cycles).
  // ready_window marks the falling edges whose outputs stand at an edge in
  // that span, where no ready and no AXI4-Lite response valid may be 1, and
  // in_reset_window the same span from one edge later, where the stream
  // outputs' valids must be 0.

  always @(posedge lite_clk) begin
    lite_edges <= lite_edges + 1;
  end

  always @(negedge clk) begin
    bit lite_edge;
    lite_edge = lite_edges != lite_edges_seen;
    lite_edges_seen = lite_edges;

    // rst_n as the block samples it next
    if (!rst_n) begin
      low_run++;
      high_run = 0;
    end else begin
      if (low_run != 0) begin
        releases++;
        last_low_run = low_run;
      end
      low_run = 0;
      high_run++;
    end
    if (!rst_n && low_run == 4) begin
      ready_window = 1;
    end
    if ((!rst_n && low_run == 5) || (rst_n && high_run == 1 && last_low_run == 4)) begin
      in_reset_window = 1;
      armed = 1;
    end

    // lite_clk stopped in reset, else one edge every two clk cycles
    if (armed && lite_edge) begin
      assert (!window_before)
        else fail("lite_clk edge while the block is in reset");
      if (first_reset_done && last_lite_releases == releases && !lite_free) begin
        assert (cycle - last_lite_cycle == 2)
          else fail($sformatf("lite_clk edges %0d clk cycles apart", cycle - last_lite_cycle));
      end
      last_lite_cycle = cycle;
      last_lite_releases = lite_free ? -1 : releases;
    end

    // ports in reset
    if (ready_window) begin
      assert (s_bin_tready === '0)
        else fail($sformatf("s_bin_tready %b in reset, %0d clk edges after rst_n fell", s_bin_tready,
                            rst_n ? -1 : low_run));
      assert (s_desc_tready === 1'b0)
        else fail($sformatf("s_desc_tready %b in reset, %0d clk edges after rst_n fell", s_desc_tready,
                            rst_n ? -1 : low_run));
      assert (s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0)
        else fail($sformatf("AXI4-Lite ready not 0 in reset: aw %b w %b ar %b",
                            s_axil_awready, s_axil_wready, s_axil_arready));
      assert (s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0)
        else fail($sformatf("AXI4-Lite response valid not 0 in reset: bvalid %b rvalid %b",
                            s_axil_bvalid, s_axil_rvalid));
    end
    if (in_reset_window) begin
      assert (m_res_tvalid === 1'b0)
        else fail("m_res_tvalid not 0 in reset");
      assert (m_log_tvalid === 1'b0)
        else fail("m_log_tvalid not 0 in reset");
    end

    // control outputs known after reset
    if (first_reset_done && !in_reset_window) begin
      if ($isunknown({s_bin_tready, s_desc_tready, m_res_tvalid, m_res_tlast, m_log_tvalid, m_log_tlast,
                      lite_clk, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                      s_axil_rvalid, s_axil_rresp})) begin
        unknown_samples++;
        fail($sformatf({"unknown control output after reset: s_bin_tready %b s_desc_tready %b ",
                        "m_res_tvalid %b tlast %b m_log_tvalid %b tlast %b lite_clk %b ",
                        "awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b"},
                       s_bin_tready, s_desc_tready, m_res_tvalid, m_res_tlast, m_log_tvalid, m_log_tlast,
                       lite_clk, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                       s_axil_rvalid, s_axil_rresp));
      end else begin
        known_samples++;
      end
    end

    window_before = in_reset_window;
    if (rst_n && in_reset_window && high_run == 8) begin
      in_reset_window = 0;
      ready_window = 0;
      first_reset_done = 1;
    end
  end

  // lite_clk low in the second half of every clk cycle
  always @(negedge drive_clk) begin
    if (first_reset_done) begin
      assert (lite_clk === 1'b0)
        else fail($sformatf("lite_clk %b in the second half of a clk cycle", lite_clk));
    end
  end

  always @(posedge drive_clk) begin
    if (first_reset_done) begin
      assert (!$isunknown(lite_clk))
        else fail("lite_clk unknown");
    end
  end

  // AXI4-Lite readies at the pins
  // The lite reset, a clk register, forces the readies low, and the
  // constraints carry a false path from clk to these pins. No lite_clk edge
  // may therefore meet such a change. A ready that changes at a clk edge
  // without a lite_clk edge must find the next lite_clk edge missing too, so
  // lite_clk is stopped. At a lite_clk edge a ready may fall only when that
  // edge takes a transfer on its channel, and rise only when it takes the
  // response (B for the write channels, R for the read channel).
  logic [2:0] lite_readies;
  logic [2:0] lite_valids;
  logic [2:0] lite_responses;

  assign lite_readies = {s_axil_awready, s_axil_wready, s_axil_arready};
  assign lite_valids = {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid};
  assign lite_responses = {{2{s_axil_bvalid & s_axil_bready}}, s_axil_rvalid & s_axil_rready};

  // Sampled at falling edges of clk, two samples back: the readies changed
  // and lite_clk rose at the clk edge between those samples, the valids and
  // responses stood before it, and the newest sample shows the lite_clk edge
  // after it.
  lite_ready_quiet: assert property (@(negedge clk) disable iff (!armed)
      $past(lite_readies) != $past(lite_readies, 2)
      |-> ($past(lite_edges) != $past(lite_edges, 2)
           ? (($past(lite_readies, 2) & ~$past(lite_readies) & ~$past(lite_valids, 2))
              | (~$past(lite_readies, 2) & $past(lite_readies) & ~$past(lite_responses, 2))) == 3'b000
           : lite_edges == $past(lite_edges)))
    else fail($sformatf("lite_ready_quiet: an AXI4-Lite ready changed where lite_clk can sample it, aw w ar now %b",
                        lite_readies));

  // AXI4-Lite response valids at the pins
  // The lite reset forces them low as well, under the same false path. A
  // valid that changes at a clk edge without a lite_clk edge must find the
  // next lite_clk edge missing too, and at a lite_clk edge a valid may fall
  // only when that edge takes its response.
  logic [1:0] lite_response_valids;
  logic [1:0] lite_response_readies;

  assign lite_response_valids = {s_axil_bvalid, s_axil_rvalid};
  assign lite_response_readies = {s_axil_bready, s_axil_rready};

  lite_valid_quiet: assert property (@(negedge clk) disable iff (!armed)
      $past(lite_response_valids) != $past(lite_response_valids, 2)
      |-> ($past(lite_edges) != $past(lite_edges, 2)
           ? ($past(lite_response_valids, 2) & ~$past(lite_response_valids)
              & ~$past(lite_response_readies, 2)) == 2'b00
           : lite_edges == $past(lite_edges)))
    else fail($sformatf("lite_valid_quiet: an AXI4-Lite response valid changed where lite_clk can sample it, b r now %b",
                        lite_response_valids));

  // Register reads at the pins. A read is accepted at the clk edge E where
  // lite_clk rises with arvalid and arready high, and rvalid must rise at the
  // second lite_clk edge after it. The monitor keeps E of the last read, and
  // each slice's bin beats and tiles sent up to edge E + 2, the edge whose
  // counter values a counter read returns.
  localparam int READ_LITE_EDGES = 2;
  localparam int COUNTER_EDGES = 2;

  // More beats than the ingress, the slice's input registers and its bin
  // queue hold together. A slice that has taken more beats of one tile than
  // this is running that tile, so it must read busy in STATUS until the
  // tile's last beat has been taken.
  localparam int BEATS_IN_FLIGHT = 64;

  logic        monitor_ar_fire = 0;
  logic        monitor_r_fire = 0;
  logic [11:0] monitor_araddr;
  logic [31:0] monitor_rdata;
  int          monitor_lite_seen = 0;
  bit          read_open = 0;
  int          read_accept_lite = 0;
  logic [11:0] read_address_seen;
  logic [NSLICE-1:0] busy_required;
  int          read_accept_cycle = -1;
  int          read_beats [NSLICE];
  int          read_tiles [NSLICE];
  int          rvalid_checks = 0;
  int          busy_checks = 0;

  always @(negedge clk) begin
    bit lite_edge;
    int edges;
    lite_edge = lite_edges != monitor_lite_seen;
    monitor_lite_seen = lite_edges;
    if (!rst_n || in_reset_window || !first_reset_done) begin
      read_open = 0;
      read_accept_cycle = -1;
    end else if (lite_edge) begin
      if (read_open) begin
        edges = lite_edges - read_accept_lite;
        if (edges < READ_LITE_EDGES && s_axil_rvalid !== 1'b0) begin
          fail($sformatf("read of 0x%03h: rvalid %b %0d lite_clk edges after the read was accepted",
                         read_address_seen, s_axil_rvalid, edges));
        end
        if (edges == READ_LITE_EDGES) begin
          rvalid_checks++;
          if (s_axil_rvalid !== 1'b1) begin
            fail($sformatf("read of 0x%03h: rvalid %b %0d lite_clk edges after the read was accepted",
                           read_address_seen, s_axil_rvalid, edges));
          end
        end
      end

      // response taken at this edge
      if (monitor_r_fire) begin
        if (read_open && read_address_seen == ADDR_STATUS && busy_required != 0) begin
          busy_checks++;
          if ((monitor_rdata[13:8] & busy_required) != busy_required) begin
            fail($sformatf("STATUS.busy %b, but slices %b were running a tile when the read was accepted",
                           monitor_rdata[13:8], busy_required));
          end
        end
        read_open = 0;
      end

      // read accepted at this edge
      if (monitor_ar_fire) begin
        read_open = 1;
        read_accept_lite = lite_edges;
        read_accept_cycle = cycle;
        read_address_seen = monitor_araddr;
        for (int k = 0; k < NSLICE; k++) begin
          busy_required[k] = source_run && tile_sent[k] > BEATS_IN_FLIGHT;
        end
      end
    end
    if (read_accept_cycle >= 0 && cycle == read_accept_cycle + COUNTER_EDGES) begin
      read_beats = bin_sent;
      read_tiles = tiles_sent;
    end

    // handshakes at the coming lite_clk edge
    monitor_ar_fire = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
    monitor_r_fire = s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
    monitor_araddr = s_axil_araddr;
    monitor_rdata = s_axil_rdata;
  end

  // watchdog
  localparam int IDLE_LIMIT = 30000;

  always @(negedge clk) begin
    if ((s_desc_tvalid && s_desc_tready === 1'b1) || |(s_bin_tvalid & s_bin_tready)
        || (m_res_tvalid === 1'b1 && m_res_tready) || (m_log_tvalid === 1'b1 && m_log_tready)) begin
      last_progress = cycle;
    end
    if (cycle > cycle_limit || (traffic_active && cycle - last_progress > IDLE_LIMIT)) begin
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      end else begin
        fail($sformatf("watchdog: no transfer on any stream for %0d cycles", IDLE_LIMIT));
      end
      report_progress();
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  function automatic void report_progress();
    $display("INFO descriptors %0d of %0d, result beats %0d of %0d", desc_sent, desc_count,
             u_score.res_seen, u_score.res_expected);
    for (int k = 0; k < NSLICE; k++) begin
      $display("INFO slice %0d: beats %0d of %0d, log rows %0d of %0d", k, bin_sent[k], bin_beats[k],
               u_score.log_seen[k], u_score.log_expected[k]);
    end
  endfunction

  // Hold of m_res after a number of result beats, for the backpressure run.
  // The bench counts the beats transferred at m_res; when the count reaches
  // res_hold_at, the scoreboard's ready percent drops to 0, which it applies
  // from the next drive point on, so exactly res_hold_at beats are
  // transferred until the run lets m_res go again. -1 holds nothing.
  int res_hold_at = -1;
  int res_taken = 0;

  always @(negedge clk) begin
    if (m_res_tvalid === 1'b1 && m_res_tready) begin
      res_taken++;
      if (res_taken == res_hold_at) begin
        res_ready_percent = 0;
      end
    end
  end

  // register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    bit done;
    u_lite.write(address, data, strobe, done);
    if (!done) begin
      fail($sformatf("write of 0x%03h did not complete", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    u_lite.read(address, data, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h did not complete", address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:14] != 0 || status[7:4] != 0) begin
      fail($sformatf("STATUS %h has reserved bits set", status));
    end
    if (status[1] && status[13:8] != 0) begin
      fail($sformatf("STATUS %h is idle with busy slices", status));
    end
  endtask

  task automatic wait_idle(input int tries, output logic [31:0] status);
    for (int i = 0; i < tries; i++) begin
      read_status(status);
      if (status[1]) begin
        return;
      end
    end
    fail($sformatf("STATUS.idle still 0 after %0d reads (STATUS %h)", tries, status));
  endtask

  // case files
  task automatic load_case();
    string path;
    path = case_file("desc.hex");
    if (!file_exists(path)) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    $readmemh(path, desc_mem);
    desc_count = int'(desc_mem[0]);
    path = case_file("cand.hex");
    if (file_exists(path)) begin
      $readmemh(path, cand_mem);
      cand_count = int'(cand_mem[0]);
    end
    path = case_file("count.hex");
    if (file_exists(path)) begin
      $readmemh(path, count_mem);
      phases = int'(count_mem[0]) / COUNT_W;
      count_loaded = phases >= 1 && phases <= 4 && int'(count_mem[0]) == phases * COUNT_W;
      if (!count_loaded) begin
        fail($sformatf("%s holds %0d lines, expected %0d for each of up to 4 phases", path, count_mem[0],
                       COUNT_W));
        phases = 1;
      end
    end else begin
      fail($sformatf("case file %s not found", path));
    end
    if (desc_count >= DESC_DEPTH || cand_count >= CAND_DEPTH) begin
      fail("case larger than the bench takes");
      desc_count = 0;
      cand_count = 0;
    end
    for (int d = 0; d < desc_count; d++) begin
      if (desc_mem[1 + d][2:0] >= 3'd6) begin
        bad_slice_expected = 1;
      end
    end
  endtask

  function automatic int case_beats();
    int beats;
    beats = 0;
    for (int k = 0; k < NSLICE; k++) begin
      beats += bin_beats[k];
    end
    return beats;
  endfunction

  // reset, changed only at drive points
  task automatic pulse_reset(input int cycles);
    rst_n = 0;
    repeat (cycles) @(posedge drive_clk);
    rst_n = 1;
  endtask

  task automatic wait_reset_over();
    wait (rst_n === 1'b1);
    @(negedge clk);
    wait (!in_reset_window);
    repeat (2) @(posedge lite_clk);
    @(posedge drive_clk);
  endtask

  // Candidate-set writes ahead of a descriptor. A set written while the block
  // is idle is taken at once; otherwise it stays pending until the next
  // picture's first descriptor has gone to the slices.
  task automatic write_candidate_set(input logic [15:0] value);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] active;
    logic [31:0] set;
    read_status(earlier);
    reg_write(ADDR_CAND_SET, {16'h0, value});
    sets_written++;
    reg_read(ADDR_CAND_SET, set);
    if (set !== ({16'h0, value} & CAND_MASK)) begin
      fail($sformatf("CAND_SET reads %h after writing %h", set, value));
    end
    set_waiting = {16'h0, value} & CAND_MASK;
    set_pending = 1;
    if (earlier[1]) begin
      wait_set_taken(16);
    end else begin
      read_status(status);
      reg_read(ADDR_CAND_ACTIVE, active);
      read_status(later);
      if (!status[0]) begin
        if (active !== set_waiting) begin
          fail($sformatf("STATUS.pending 0 but CAND_ACTIVE %h, expected %h", active, set_waiting));
        end
        active_expected = set_waiting;
        set_pending = 0;
        sets_taken++;
      end else if (later[0] && active !== active_expected) begin
        fail($sformatf("CAND_ACTIVE %h changed to %h while the set is pending", active_expected, active));
      end
    end
  endtask

  task automatic wait_set_taken(input int tries);
    logic [31:0] status;
    logic [31:0] active;
    for (int i = 0; i < tries; i++) begin
      read_status(status);
      if (!status[0]) begin
        reg_read(ADDR_CAND_ACTIVE, active);
        if (active !== set_waiting) begin
          fail($sformatf("set taken but CAND_ACTIVE %h, expected %h", active, set_waiting));
        end
        active_expected = set_waiting;
        set_pending = 0;
        sets_taken++;
        return;
      end
    end
    fail($sformatf("candidate set %h still pending after %0d reads", set_waiting, tries));
  endtask

  // descriptors
  task automatic send_descriptors();
    int cand_next;
    int gap;
    bit fire;
    desc_running = 1;
    desc_state = seed_for(400);
    cand_next = 0;
    desc_sent = 0;
    @(posedge drive_clk);
    for (int d = 0; d < desc_count && !stop_traffic; d++) begin
      while (d >= desc_release && !stop_traffic) begin
        @(posedge drive_clk);
      end
      while (cand_next < cand_count && int'(cand_mem[1 + cand_next][31:16]) == d && !stop_traffic) begin
        write_candidate_set(cand_mem[1 + cand_next][15:0]);
        cand_next++;
        @(posedge drive_clk);
      end
      desc_state = next_random(desc_state);
      gap = desc_gap > 0 ? int'(desc_state % (desc_gap + 1)) : 0;
      repeat (gap) @(posedge drive_clk);
      if (stop_traffic) begin
        break;
      end

      // offer until taken at an edge
      s_desc_tvalid = 1;
      s_desc_tdata = desc_mem[1 + d];
      do begin
        @(negedge clk);
        fire = s_desc_tready === 1'b1;
      end while (!fire && !stop_traffic);
      @(posedge drive_clk);
      s_desc_tvalid = 0;
      s_desc_tdata = {desc_state, ~desc_state};
      if (!fire) begin
        break;
      end
      desc_sent++;
      if (first_desc_cycle < 0) begin
        first_desc_cycle = cycle;
      end

      // a pending set must be in use once the next picture has started
      if (set_pending && desc_mem[1 + d][3]) begin
        wait_set_taken(4000);
        @(posedge drive_clk);
      end
    end
    desc_running = 0;
  endtask

  task automatic start_traffic();
    traffic_epoch++;
    stop_traffic = 0;
    desc_release = phases > 1 ? int'(phase_count(0, 0)) : desc_count;
    first_desc_cycle = -1;
    source_run = !hold_bins;
    traffic_active = 1;
    last_progress = cycle;
    fork
      send_descriptors();
      if (hold_bins) begin
        release_bins();
      end
    join_none
  endtask

  // Bins held until every slice has loaded its contexts, which takes 256
  // cycles from its descriptor, reach all slices' pipelines in one cycle, so
  // their first CTU rows meet at the log merge.
  localparam int LOAD_WAIT = 400;

  task automatic release_bins();
    int epoch;
    epoch = traffic_epoch;
    while ((desc_running || desc_sent < desc_count) && !stop_traffic) begin
      @(posedge drive_clk);
    end
    repeat (LOAD_WAIT) @(posedge drive_clk);
    if (!stop_traffic && epoch == traffic_epoch) begin
      merge_arm = 1;
      source_run = 1;
      @(posedge drive_clk);
      merge_arm = 0;
    end
  endtask

  task automatic stop_all_traffic();
    stop_traffic = 1;
    source_run = 0;
    traffic_active = 0;
  endtask

  function automatic bit inputs_done();
    bit done;
    done = desc_sent == desc_count && !desc_running;
    for (int k = 0; k < NSLICE; k++) begin
      done = done && bin_sent[k] == bin_beats[k];
    end
    return done;
  endfunction

  task automatic wait_case_done();
    while (!(inputs_done() && u_score.complete())) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    traffic_active = 0;
  endtask

  // counters
  task automatic read_counters();
    for (int k = 0; k < NSLICE; k++) begin
      reg_read(addr_bins(k), bins_read[k]);
      reg_read(addr_span(k), span_read[k]);
      reg_read(addr_stalls(k), stalls_read[k]);
      reg_read(addr_holds(k), holds_read[k]);
      reg_read(addr_tiles(k), tiles_read[k]);
    end
    reg_read(ADDR_PICTURES, pictures_read);
  endtask

  // expected counters of a phase, from count.hex
  function automatic logic [31:0] phase_count(int phase, int index);
    return count_mem[1 + COUNT_W * phase + index];
  endfunction

  function automatic logic [31:0] expected_bins(int phase, int slice);
    return phase_count(phase, 1 + 4 * slice);
  endfunction

  function automatic logic [31:0] expected_tiles(int phase, int slice);
    return phase_count(phase, 2 + 4 * slice);
  endfunction

  function automatic logic [31:0] expected_stalls(int phase, int slice);
    return phase_count(phase, 3 + 4 * slice);
  endfunction

  function automatic logic [31:0] expected_span(int phase, int slice);
    return phase_count(phase, 4 + 4 * slice);
  endfunction

  function automatic logic [31:0] expected_pictures(int phase);
    return phase_count(phase, 1 + 4 * NSLICE);
  endfunction

  // STALLS, and SPAN in the workload, are exact only when the inputs never
  // ran empty and no output was held. The counts in count.hex are those of
  // the base revision, and the ECO revision has no stall.
  task automatic check_counters(input int phase, input bit exact_span);
    bit exact;
    logic [31:0] stalls_base;
    logic [31:0] span_expected;
    read_counters();
    if (!count_loaded) begin
      return;
    end
    for (int k = 0; k < NSLICE; k++) begin
      stalls_base = expected_stalls(phase, k);
      exact = bin_gap == 0 && res_ready_percent >= 100 && log_ready_percent >= 100 && holds_read[k] == 0;
      if (bins_read[k] !== expected_bins(phase, k)) begin
        fail($sformatf("BINS[%0d] %0d, expected %0d", k, bins_read[k], expected_bins(phase, k)));
      end
      if (tiles_read[k] !== {16'h0, expected_tiles(phase, k)[15:0]}) begin
        fail($sformatf("TILES[%0d] %h, expected %0d", k, tiles_read[k], expected_tiles(phase, k)));
      end
      if (REVISION != 0 && stalls_read[k] != 0) begin
        fail($sformatf("STALLS[%0d] %0d in the ECO revision", k, stalls_read[k]));
      end
      if (REVISION == 0 && exact && stalls_read[k] !== stalls_base) begin
        fail($sformatf("STALLS[%0d] %0d, expected %0d", k, stalls_read[k], stalls_base));
      end
      if (64'(span_read[k]) < 64'(bins_read[k]) + 64'(stalls_read[k])) begin
        fail($sformatf("SPAN[%0d] %0d below BINS %0d plus STALLS %0d", k, span_read[k], bins_read[k],
                       stalls_read[k]));
      end
      if (exact_span) begin
        span_expected = expected_span(phase, k) - (REVISION != 0 ? stalls_base : 0);
        if (span_read[k] !== span_expected) begin
          fail($sformatf("SPAN[%0d] %0d, expected %0d", k, span_read[k], span_expected));
        end
      end

      // A slice whose rows all fit in its log is never held.
      if (u_score.log_expected[k] <= cre_pkg::LOG_DEPTH && holds_read[k] != 0) begin
        fail($sformatf("HOLDS[%0d] %0d with only %0d log rows", k, holds_read[k], u_score.log_expected[k]));
      end

      // One tile of coded beats without stalls, fed without gaps, starts with
      // an empty log and ends on its last coded bin, so every cycle of its
      // span retires a bin or is a hold.
      if (bin_gap == 0 && phases == 1 && expected_tiles(phase, k) == 1 && stalls_base == 0
          && bin_beats[k] == int'(expected_bins(phase, k))) begin
        span_expected = expected_span(phase, k) + holds_read[k];
        if (span_read[k] !== span_expected) begin
          fail($sformatf("SPAN[%0d] %0d, expected %0d for %0d bins and HOLDS %0d", k, span_read[k],
                         span_expected, bins_read[k], holds_read[k]));
        end
      end
      note($sformatf("slice %0d: BINS %0d SPAN %0d STALLS %0d HOLDS %0d TILES %0d", k, bins_read[k],
                     span_read[k], stalls_read[k], holds_read[k], tiles_read[k]));
    end
    if (pictures_read !== expected_pictures(phase)) begin
      fail($sformatf("PICTURES %0d, expected %0d", pictures_read, expected_pictures(phase)));
    end
  endtask

  task automatic check_counters_zero(input string when);
    read_counters();
    for (int k = 0; k < NSLICE; k++) begin
      if (bins_read[k] != 0 || span_read[k] != 0 || stalls_read[k] != 0 || holds_read[k] != 0
          || tiles_read[k] != 0) begin
        fail($sformatf("slice %0d counters not 0 %s: BINS %0d SPAN %0d STALLS %0d HOLDS %0d TILES %0d",
                       k, when, bins_read[k], span_read[k], stalls_read[k], holds_read[k], tiles_read[k]));
      end
    end
    if (pictures_read != 0) begin
      fail($sformatf("PICTURES %0d %s", pictures_read, when));
    end
  endtask

  // figures
  function automatic int slice_rate(int k);
    longint unsigned net;
    net = longint'(span_read[k]) - longint'(stalls_read[k]);
    if (net == 0 || span_read[k] < stalls_read[k]) begin
      return 0;
    end
    return int'((100 * longint'(bins_read[k])) / net);
  endfunction

  function automatic int slice_raw_rate(int k);
    if (span_read[k] == 0) begin
      return 0;
    end
    return int'((100 * longint'(bins_read[k])) / longint'(span_read[k]));
  endfunction

  function automatic int min_raw_rate();
    int rate;
    rate = slice_raw_rate(0);
    for (int k = 1; k < NSLICE; k++) begin
      if (slice_raw_rate(k) < rate) begin
        rate = slice_raw_rate(k);
      end
    end
    return rate;
  endfunction

  function automatic int min_rate();
    int rate;
    rate = slice_rate(0);
    for (int k = 1; k < NSLICE; k++) begin
      if (slice_rate(k) < rate) begin
        rate = slice_rate(k);
      end
    end
    return rate;
  endfunction

  task automatic report_load_rate();
    real rate;
    real lowest;
    int cycles;
    lowest = 1000.0;
    for (int k = 0; k < NSLICE; k++) begin
      cycles = u_score.log_last_cycle[k] - first_desc_cycle;
      rate = cycles > 0 ? 100.0 * real'(bins_read[k]) / real'(cycles) : 0.0;
      if (rate < lowest) begin
        lowest = rate;
      end
      note($sformatf("slice %0d: %0d bins in %0d cycles from the first descriptor to the last log row, %.1f%%",
                     k, bins_read[k], cycles, rate));
    end
    note($sformatf("rate with context loads (minimum over slices) %.1f%%", lowest));
  endtask

  // end of a case
  task automatic check_end_state(input bit exact_span);
    logic [31:0] status;
    logic [31:0] bins_before;
    wait_idle(200, status);
    if (status[13:8] != 0) begin
      fail($sformatf("STATUS.busy %b at the end", status[13:8]));
    end
    if (!set_pending && status[0]) begin
      fail("STATUS.pending 1 with no set waiting");
    end
    if (status[2] !== bad_slice_expected) begin
      fail($sformatf("STATUS.bad_slice %b, expected %b", status[2], bad_slice_expected));
    end
    if (status[3] !== u_score.overflow_expected) begin
      fail($sformatf("STATUS.overflow %b, expected %b", status[3], u_score.overflow_expected));
    end
    if (!set_pending) begin
      expect_reg(ADDR_CAND_ACTIVE, active_expected, "CAND_ACTIVE");
    end
    check_counters(phases - 1, exact_span);

    // sticky bits clear, counters stay
    bins_before = bins_read[0];
    reg_write(ADDR_CONTROL, 32'h2);
    read_status(status);
    if (status[3:2] != 0) begin
      fail($sformatf("STATUS sticky bits %b after CONTROL bit 1", status[3:2]));
    end
    expect_reg(addr_bins(0), bins_before, "BINS[0] after CONTROL bit 1");
    expect_reg(ADDR_CONTROL, 0, "CONTROL");
  endtask

  // Between phases of a case: the phase's descriptors sent, its results
  // seen and the block idle, its counters checked, then cleared before the
  // descriptors of the next phase go out.
  task automatic finish_phase(input int phase, input bit exact_span);
    logic [31:0] status;
    int result_beats;
    result_beats = 0;
    for (int p = 0; p <= phase; p++) begin
      result_beats += int'(expected_pictures(p)) * (1 + NCAND / 4);
    end
    while (desc_sent < desc_release || u_score.res_seen < result_beats) begin
      @(negedge clk);
    end
    wait_idle(200, status);
    check_counters(phase, exact_span);
  endtask

  task automatic next_phase(input int phase);
    reg_write(ADDR_CONTROL, 32'h1);
    check_counters_zero($sformatf("before phase %0d", phase));
    desc_release += int'(phase_count(phase, 0));
  endtask

  task automatic finish_case(input bit exact_span);
    for (int phase = 0; phase < phases - 1; phase++) begin
      finish_phase(phase, exact_span);
      next_phase(phase + 1);
    end
    wait_case_done();
    check_end_state(exact_span);
  endtask

  task automatic run_case(input bit exact_span);
    start_traffic();
    finish_case(exact_span);
  endtask

  // runs
  // The workload's first phase gives the rate without stalls and the power
  // activity. Its second phase reuses a context two places back in about
  // every third bin, so the base revision must stall as the model counts and
  // the ECO revision must retire a bin in every cycle of the span.
  task automatic run_workload();
    int figure;
    int raw;
    if (phases != 2) begin
      fail($sformatf("the workload case has %0d phases, expected 2", phases));
    end
    start_traffic();
    finish_phase(0, 1);
    figure = min_rate();
    $display("FIGURE bin_rate_pct %0d", figure);
    report_load_rate();
    if (figure < 100) begin
      fail($sformatf("bin_rate_pct %0d below the goal of 100", figure));
    end
    next_phase(1);
    wait_case_done();
    check_end_state(1);
    raw = min_raw_rate();
    $display("FIGURE bin_rate_raw_pct %0d", raw);
    if (REVISION != 0 && raw != 100) begin
      fail($sformatf("bin_rate_raw_pct %0d in the ECO revision, expected 100", raw));
    end
    if (REVISION == 0 && raw >= 100) begin
      fail($sformatf("bin_rate_raw_pct %0d in the base revision, expected below 100", raw));
    end
  endtask

  // Six slices on tiles of short CTUs outrun m_log, so every slice with more
  // rows than its log holds must have been held.
  task automatic check_held();
    for (int k = 0; k < NSLICE; k++) begin
      if (u_score.log_expected[k] > cre_pkg::LOG_DEPTH && holds_read[k] == 0) begin
        fail($sformatf("slice %0d sent %0d log rows and was never held", k, u_score.log_expected[k]));
      end
    end
  endtask

  task automatic run_shortctu();
    run_case(0);
    check_held();
    note($sformatf("short-CTU bin rate (minimum over slices) %0d%%", min_rate()));
    report_load_rate();
  endtask

  task automatic run_logfull();
    run_case(0);
    check_held();
  endtask

  // The backpressure run: phase 0 takes random holds on every output, and
  // phases 1 and 2 hold a result on m_res. A picture counts as sent, for
  // STATUS.idle, for PICTURES and for the limit of two open pictures, only
  // once the last beat of its result has been transferred. Phase 1 has one
  // picture of one tile, and m_res is held after three and then after four of
  // its five beats, with STATUS and PICTURES read each time the hold has stood
  // for HELD_WAIT cycles. Phase 2 offers eight one-tile pictures back to back
  // with m_res held after four beats of the first result, so two pictures are
  // open, the descriptor port holds the next two, and no more may be taken.
  localparam int HELD_WAIT = 300;
  localparam int HELD_OFFER_CYCLES = 3000;
  localparam int HELD_DESC_TAKEN = 4;

  task automatic run_backpressure();
    logic [31:0] status;
    logic [31:0] count;
    int ready_percent;
    int res_before;
    int desc_before;
    if (phases != 3) begin
      fail($sformatf("the backpressure case has %0d phases, expected 3", phases));
    end
    ready_percent = res_ready_percent;
    start_traffic();
    finish_phase(0, 0);

    // one picture, its result held after three and after four beats
    res_before = res_taken;
    for (int beats = 3; beats < 1 + NCAND / 4; beats++) begin
      res_hold_at = res_before + beats;
      res_ready_percent = ready_percent;
      if (beats == 3) begin
        next_phase(1);
      end
      while (res_taken < res_before + beats) begin
        @(negedge clk);
      end
      repeat (HELD_WAIT) @(negedge clk);
      if (res_taken != res_before + beats) begin
        fail($sformatf("m_res took %0d beats while held after %0d", res_taken - res_before, beats));
      end
      read_status(status);
      reg_read(ADDR_PICTURES, count);
      if (status[1]) begin
        fail($sformatf("STATUS %h reads idle with %0d of the result's %0d beats transferred", status, beats,
                       1 + NCAND / 4));
      end
      if (count != 0) begin
        fail($sformatf("PICTURES %0d with %0d of the result's %0d beats transferred", count, beats,
                       1 + NCAND / 4));
      end
    end
    res_hold_at = -1;
    res_ready_percent = ready_percent;
    finish_phase(1, 0);

    // eight pictures offered while the first result is held after four beats
    desc_before = desc_sent;
    res_before = res_taken;
    res_hold_at = res_taken + 4;
    next_phase(2);
    repeat (HELD_OFFER_CYCLES) @(negedge clk);
    if (res_taken != res_hold_at) begin
      fail($sformatf("m_res took %0d beats in phase 2 while held after 4", res_taken - res_before));
    end
    if (desc_sent - desc_before != HELD_DESC_TAKEN) begin
      fail($sformatf("%0d descriptors taken in %0d cycles while the oldest result's last beat waits, expected %0d",
                     desc_sent - desc_before, HELD_OFFER_CYCLES, HELD_DESC_TAKEN));
    end
    read_status(status);
    if (status[1]) begin
      fail($sformatf("STATUS %h reads idle with two pictures open", status));
    end
    note($sformatf("held result: %0d descriptors taken in phase 2 with m_res held after 4 beats",
                   desc_sent - desc_before));
    res_hold_at = -1;
    res_ready_percent = ready_percent;
    wait_case_done();
    check_end_state(0);
  endtask

  // Counter reads while the counters count. The first tile of every slice
  // in the counters case carries a coded bin in every beat and never stalls,
  // so well inside that tile BINS and SPAN grow by one at every clk edge, as
  // does the count of beats that the slice has taken. A read accepted at clk
  // edge E returns the counter as it stood after edge E + 2, so three reads in
  // a row must differ by exactly the clk edges between their acceptances, and
  // the beats taken up to edge E + 2 must lead every such value by the same
  // number of beats in flight.
  localparam int STEADY_MARGIN = 100;
  localparam int STEADY_LEFT = 300;
  localparam int TILE_READ_SPACING = 1000;

  task automatic read_counter(input logic [11:0] address, output logic [31:0] value, output int accepted);
    reg_read(address, value);
    accepted = read_accept_cycle;
  endtask

  task automatic read_while_counting();
    logic [31:0] value [3];
    int accepted [3];
    int lead [3];
    int first_lead;
    logic [11:0] address;
    string name;
    logic [31:0] status;
    first_lead = -1;
    for (int k = 0; k < NSLICE; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        address = kind == 0 ? addr_bins(k) : addr_span(k);
        name = $sformatf("%s[%0d]", kind == 0 ? "BINS" : "SPAN", k);
        while (tiles_sent[k] == 0 && tile_sent[k] < STEADY_MARGIN) begin
          @(negedge clk);
        end
        if (tiles_sent[k] != 0 || tile_left[k] < STEADY_LEFT) begin
          fail($sformatf("%s: slice %0d left its first tile before the reads while counting (%0d beats left)",
                         name, k, tile_left[k]));
          continue;
        end
        for (int i = 0; i < 3; i++) begin
          read_counter(address, value[i], accepted[i]);
          lead[i] = read_beats[k] - int'(value[i]);
        end
        if (!(value[0] < value[1] && value[1] < value[2])) begin
          fail($sformatf("%s read %0d, %0d, %0d while counting, expected each above the one before", name,
                         value[0], value[1], value[2]));
        end
        for (int i = 1; i < 3; i++) begin
          if (int'(value[i] - value[i - 1]) != accepted[i] - accepted[i - 1]) begin
            fail($sformatf("%s read %0d and %0d at reads accepted %0d clk edges apart", name, value[i - 1],
                           value[i], accepted[i] - accepted[i - 1]));
          end
        end
        if (first_lead < 0) begin
          first_lead = lead[0];
          note($sformatf("reads while counting: the beats taken up to edge E + 2 lead BINS and SPAN by %0d",
                         first_lead));
          if (first_lead <= 0 || first_lead > BEATS_IN_FLIGHT) begin
            fail($sformatf("%s: %0d beats in flight, expected 1 to %0d", name, first_lead, BEATS_IN_FLIGHT));
          end
        end
        foreach (lead[i]) begin
          if (lead[i] != first_lead) begin
            fail($sformatf("%s read %0d with %0d beats taken up to edge E + 2, a lead of %0d, expected %0d",
                           name, value[i], read_beats[k], lead[i], first_lead));
          end
        end

        // every slice is inside its first tile, so STATUS must show all busy
        read_status(status);
        if (status[13:8] != '1) begin
          fail($sformatf("STATUS.busy %b while every slice runs its first tile", status[13:8]));
        end
      end
    end

    // TILES while the one-beat tiles stream, reads far enough apart that each
    // slice has sent a tile between them, and never above the tiles whose last
    // beat was taken by edge E + 2
    while (tiles_sent[0] < 16) begin
      @(negedge clk);
    end
    for (int k = 0; k < NSLICE; k++) begin
      for (int i = 0; i < 3; i++) begin
        if (i > 0) begin
          repeat (TILE_READ_SPACING) @(negedge clk);
        end
        read_counter(addr_tiles(k), value[i], accepted[i]);
        if (int'(value[i]) > read_tiles[k]) begin
          fail($sformatf("TILES[%0d] %0d above the %0d tiles whose last beat was taken", k, value[i],
                         read_tiles[k]));
        end
      end
      if (!(value[0] < value[1] && value[1] < value[2])) begin
        fail($sformatf("TILES[%0d] read %0d, %0d, %0d while counting, expected each above the one before", k,
                       value[0], value[1], value[2]));
      end
    end
    note($sformatf("reads while counting done, %0d read responses timed, %0d STATUS reads checked for busy",
                   rvalid_checks, busy_checks));
  endtask

  task automatic run_counters();
    start_traffic();
    read_while_counting();
    finish_case(0);

    // a clear with a partial strobe is ignored
    reg_write(ADDR_CONTROL, 32'h1, 4'h1);
    if (count_loaded) begin
      expect_reg(addr_bins(0), expected_bins(phases - 1, 0), "BINS[0] after a CONTROL write with wstrb 0x1");
    end
    reg_write(ADDR_CONTROL, 32'h1);
    check_counters_zero("after CONTROL bit 0");
    expect_reg(ADDR_CONTROL, 0, "CONTROL");
  endtask

  task automatic check_reset_registers(input string when);
    logic [31:0] status;
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CAND_SET, CAND_RESET, "CAND_SET");
    expect_reg(ADDR_CAND_ACTIVE, CAND_RESET, "CAND_ACTIVE");
    read_status(status);
    if (status !== 32'h2) begin
      fail($sformatf("STATUS %h %s, expected 0x2 (idle)", status, when));
    end
    check_counters_zero(when);
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    bit together;
    logic [11:0] unmapped [18];
    logic [3:0] strobes [6];

    // identity and reset values
    check_reset_registers("after reset");
    reg_read(ADDR_PARAMS, data);
    if (data[7:0] != 8'(NCAND) || data[15:8] != 8'(NSLICE) || data[23:16] > 1 || data[31:24] != 0) begin
      fail($sformatf("PARAMS %h", data));
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h030, 12'h03C, 12'h0B8, 12'h0BC, 12'h0C0,
                 12'h0FC, 12'h100, 12'h110, 12'h210, 12'h410, 12'h810, 12'h818, 12'hFF0, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    expect_reg(ADDR_CAND_SET, CAND_RESET, "CAND_SET after writes to unmapped addresses");

    // partial strobes are ignored
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};
    foreach (strobes[i]) begin
      reg_write(ADDR_CAND_SET, 32'h0000_1555, strobes[i]);
      expect_reg(ADDR_CAND_SET, CAND_RESET, $sformatf("CAND_SET after a write with wstrb 0x%h", strobes[i]));
    end

    // address and data offered apart, in either order
    for (int delay = 1; delay <= 3; delay++) begin
      u_lite.write_skewed(ADDR_CAND_SET, 32'h0000_0555, 4'hF, delay, 0, write_done);
      expect_reg(ADDR_CAND_SET, 32'h0000_0555, $sformatf("CAND_SET written with wvalid %0d edges ahead", delay));
      u_lite.write_skewed(ADDR_CAND_SET, CAND_RESET, 4'hF, 0, delay, write_done);
      expect_reg(ADDR_CAND_SET, CAND_RESET, $sformatf("CAND_SET written with awvalid %0d edges ahead", delay));
    end
    set_waiting = CAND_RESET;
    set_pending = 1;
    wait_set_taken(16);

    // read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_PARAMS, 32'h0);
    reg_write(ADDR_CAND_ACTIVE, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_PICTURES, 32'hFFFF_FFFF);
    reg_write(addr_bins(2), 32'hFFFF_FFFF);
    reg_write(addr_tiles(5), 32'hFFFF_FFFF);
    check_reset_registers("after writes to read-only registers");
    expect_reg(ADDR_PARAMS, data, "PARAMS after a write");

    // a full write is taken at once while idle, bits 31:13 read 0
    reg_write(ADDR_CAND_SET, 32'hFFFF_FFFF);
    expect_reg(ADDR_CAND_SET, CAND_MASK, "CAND_SET after writing all ones");
    set_waiting = CAND_MASK;
    set_pending = 1;
    wait_set_taken(16);

    // read and write of one register accepted at one edge: the read samples
    // after the write has acted
    together = 0;
    for (int attempt = 0; attempt < 4 && !together; attempt++) begin
      logic [31:0] new_value;
      new_value = attempt[0] ? CAND_MASK : 32'h0000_0555;
      fork
        u_lite.write(ADDR_CAND_SET, new_value, 4'hF, write_done);
        u_lite.read(ADDR_CAND_SET, read_data, read_done);
      join
      if (!write_done || !read_done) begin
        fail("read and write of CAND_SET together did not complete");
      end
      if (u_lite.write_aw_edge == u_lite.read_ar_edge && u_lite.write_w_edge == u_lite.read_ar_edge) begin
        together = 1;
        if (read_data !== new_value) begin
          fail($sformatf("read of CAND_SET together with a write returned %h, expected the written %h",
                         read_data, new_value));
        end
      end
      expect_reg(ADDR_CAND_SET, new_value, "CAND_SET after the write");
      set_waiting = new_value;
      set_pending = 1;
      wait_set_taken(16);
    end
    if (!together) begin
      note("the slave never accepted a read and a write in one lite_clk cycle; that case went unchecked");
    end

    // back to the reset set
    reg_write(ADDR_CAND_SET, CAND_RESET);
    set_waiting = CAND_RESET;
    set_pending = 1;
    wait_set_taken(16);

    // CONTROL reads 0
    reg_write(ADDR_CONTROL, 32'h3);
    expect_reg(ADDR_CONTROL, 0, "CONTROL after writing 3");
    read_status(status);
    if (status !== 32'h2) begin
      fail($sformatf("STATUS %h before traffic, expected 0x2", status));
    end

    // STATUS during a short case
    start_traffic();
    while (desc_sent == 0) begin
      @(negedge clk);
    end
    read_status(status);
    if (status[1] || status[13:8] == 0) begin
      fail($sformatf("STATUS %h while the first tile runs, expected busy and not idle", status));
    end
    watch_busy();
    wait_case_done();
    check_end_state(0);
    check_test_mode();
  endtask

  // A slice is busy from its tile's descriptor until the tile's totals are
  // sent. Once STATUS has shown a slice of one tile busy, a STATUS that shows
  // it free must therefore be followed by a TILES count that includes the
  // tile. The case ends slice 0 last, so its totals wait behind five others.
  task automatic watch_busy();
    logic [31:0] status;
    logic [31:0] tiles;
    bit seen [NSLICE];
    bit checked [NSLICE];
    int checks;
    checks = 0;
    for (int k = 0; k < NSLICE; k++) begin
      seen[k] = 0;
      checked[k] = !count_loaded || expected_tiles(0, k) != 1;
    end
    for (int reads = 0; reads < 1000; reads++) begin
      read_status(status);
      for (int k = 0; k < NSLICE; k++) begin
        if (status[8 + k]) begin
          seen[k] = 1;
        end else if (seen[k] && !checked[k]) begin
          reg_read(addr_tiles(k), tiles);
          if (tiles != 1) begin
            fail($sformatf("STATUS.busy[%0d] 0 while its tile's totals were not sent (TILES %0d)", k, tiles));
          end
          checked[k] = 1;
          checks++;
        end
      end
      if (status[1]) begin
        break;
      end
    end
    note($sformatf("STATUS.busy seen to fall in %0d slices", checks));
  endtask

  // In test mode clk_lite follows clk, so lite_clk has an edge in every clk
  // cycle and the registers still answer.
  task automatic check_test_mode();
    int edges;
    lite_free = 1;
    @(posedge drive_clk);
    test_mode = 1;
    repeat (4) @(posedge drive_clk);
    edges = lite_edges;
    repeat (32) @(posedge drive_clk);
    if (lite_edges - edges != 32) begin
      fail($sformatf("%0d lite_clk edges in 32 clk cycles with test_mode 1", lite_edges - edges));
    end
    expect_reg(ADDR_ID, ID_VALUE, "ID with test_mode 1");
    test_mode = 0;
    repeat (4) @(posedge drive_clk);
    edges = lite_edges;
    repeat (32) @(posedge drive_clk);
    if (lite_edges - edges != 16) begin
      fail($sformatf("%0d lite_clk edges in 32 clk cycles after test_mode fell", lite_edges - edges));
    end
    lite_free = 0;
    expect_reg(ADDR_ID, ID_VALUE, "ID after test mode");
  endtask

  // Reset while a register transfer is under way. The transfer is offered
  // from the lite_clk edge two clk cycles after base, and rst_n falls in
  // each of the sixteen cycles that follow base, so over both phases of
  // clk_lite, before, at and after the edge that takes the transfer, and
  // while its response or its strobe into clk is in flight.
  task automatic reset_during_transfer(input int kind, input int offset);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] status;
    bit done;
    int base;
    value = seed_for(1000 + resets_done) & CAND_MASK;
    if (value == CAND_RESET) begin
      value = 32'h0000_1FFE;
    end
    @(posedge lite_clk);
    @(negedge clk);
    base = cycle;
    fork
      begin
        case (kind)
          0: u_lite.write(ADDR_CAND_SET, value, 4'hF, done);
          1: u_lite.read(ADDR_STATUS, data, done);
          default: u_lite.write(ADDR_CONTROL, 32'h1, 4'hF, done);
        endcase
      end
      begin
        @(posedge drive_clk);
        while (cycle < base + 1 + offset) begin
          @(posedge drive_clk);
        end
        pulse_reset(4);
      end
    join
    wait_reset_over();
    resets_done++;

    // a write survives only if it was answered after the reset
    if (kind == 0) begin
      expected = done && u_lite.write_epoch == u_lite.epoch ? value : CAND_RESET;
      expect_reg(ADDR_CAND_SET, expected, $sformatf("CAND_SET after reset at offset %0d", offset));
      if (expected != CAND_RESET) begin
        set_waiting = expected;
        set_pending = 1;
        wait_set_taken(16);
        reg_write(ADDR_CAND_SET, CAND_RESET);
        set_waiting = CAND_RESET;
        set_pending = 1;
        wait_set_taken(16);
      end
    end else if (kind == 1 && done && data !== 32'h2) begin
      fail($sformatf("STATUS read around a reset at offset %0d returned %h", offset, data));
    end
    expect_reg(ADDR_CAND_ACTIVE, CAND_RESET, $sformatf("CAND_ACTIVE after reset at offset %0d", offset));
    read_status(status);
    if (status !== 32'h2) begin
      fail($sformatf("STATUS %h after reset at offset %0d", status, offset));
    end
  endtask

  // Reset with every stream input offering a beat from the first clk edge
  // after rst_n falls until rst_n rises. The window check holds the readies
  // at 0 from the edge at which the block reset acts, and the offers end
  // before the block leaves reset.
  task automatic reset_with_offers();
    @(posedge drive_clk);
    rst_n = 0;
    offer_in_reset = 1;
    s_desc_tvalid = 1;
    repeat (8) @(posedge drive_clk);
    rst_n = 1;
    offer_in_reset = 0;
    s_desc_tvalid = 0;
    wait_reset_over();
    resets_done++;
    check_reset_registers("after a reset with every stream offering a beat");
  endtask

  // Reset with a write response and read data waiting, bready and rready
  // held at 0. The window check holds bvalid and rvalid at 0 from the edge
  // at which the lite reset acts, and both transfers are lost with the reset.
  // rst_n falls in the clk cycle after a lite_clk edge (phase 0) or one cycle
  // later (phase 1), so that the lite reset acts at each phase of clk_lite.
  task automatic reset_with_responses(input int phase);
    logic [31:0] data;
    bit write_done;
    bit read_done;
    int lost;
    int waited;
    lost = u_lite.lost_transfers;
    lite_ready_percent = 0;
    fork
      u_lite.write(ADDR_CAND_SET, 32'h0000_1FFE, 4'hF, write_done);
      u_lite.read(ADDR_ID, data, read_done);
      begin
        waited = 0;
        while (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1) && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (waited == 200) begin
          fail("bvalid and rvalid not both waiting 200 clk cycles after a write and a read");
        end
        repeat (3) @(posedge lite_clk);
        repeat (1 + phase) @(posedge drive_clk);
        if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) begin
          fail($sformatf("responses not held with bready and rready at 0: bvalid %b rvalid %b",
                         s_axil_bvalid, s_axil_rvalid));
        end
        pulse_reset(22);
      end
    join
    lite_ready_percent = 100;
    wait_reset_over();
    resets_done++;
    if (write_done || read_done || u_lite.lost_transfers - lost != 2) begin
      fail($sformatf("write %b and read %b answered across a reset, %0d transfers lost, expected 2",
                     write_done, read_done, u_lite.lost_transfers - lost));
    end
    check_reset_registers("after a reset with a write response and read data waiting");
  endtask

  task automatic run_reset();
    logic [31:0] random_state;
    logic [31:0] data;
    logic [31:0] value;
    bit write_done;
    bit read_done;
    int target;
    random_state = seed_for(500);
    check_reset_registers("after the minimum reset");

    // reset in mid-traffic, with register transfers under way, once the
    // merge order after the first reset has been seen
    start_traffic();
    target = (u_score.rows_expected() + 1) / 2;
    if (target <= u_score.merge_expected) begin
      target = u_score.merge_expected + 1;
    end
    while (u_score.rows_seen() < target) begin
      @(negedge clk);
    end
    random_state = next_random(random_state);
    repeat (int'(random_state % 32)) @(posedge drive_clk);
    value = 32'h0000_0F5A;
    fork
      u_lite.write(ADDR_CAND_SET, value, 4'hF, write_done);
      u_lite.read(addr_bins(0), data, read_done);
      begin
        @(posedge drive_clk);
        repeat (int'(random_state[12:8]) % 5) @(posedge drive_clk);
        stop_all_traffic();
        pulse_reset(4);
      end
    join
    wait_reset_over();
    wait (!desc_running);
    rewind = 1;
    @(negedge clk);
    @(posedge drive_clk);
    rewind = 0;
    note($sformatf("reset in mid-traffic after %0d of %0d log rows, the last seen from slice %0d", target,
                   u_score.rows_expected(), u_score.last_log_slice));
    if (read_done && u_lite.read_epoch == u_lite.epoch && data != 0) begin
      fail($sformatf("BINS[0] read after the reset returned %0d", data));
    end
    if (write_done && u_lite.write_epoch == u_lite.epoch) begin
      expect_reg(ADDR_CAND_SET, value, "CAND_SET written across the reset");
      reg_write(ADDR_CAND_SET, CAND_RESET);
      set_waiting = CAND_RESET;
      set_pending = 1;
      wait_set_taken(16);
    end
    check_reset_registers("after a reset in mid-traffic");

    // reset while the init engine sweeps the contexts for all six slices
    start_traffic();
    wait (desc_sent == desc_count && !desc_running);
    repeat (120) @(posedge drive_clk);
    stop_all_traffic();
    pulse_reset(4);
    wait_reset_over();
    rewind = 1;
    @(negedge clk);
    @(posedge drive_clk);
    rewind = 0;
    check_reset_registers("after a reset during the context loads");

    // resets over the phases of register transfers
    for (int offset = 0; offset < 16; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reset_during_transfer(kind, offset);
      end
    end
    note($sformatf("%0d resets during transfers: %0d transfers held through a reset, %0d lost with it",
                   resets_done, u_lite.held_transfers, u_lite.lost_transfers));
    if (u_lite.held_transfers == 0) begin
      fail("no transfer was held through a reset, so the first-edge rule went unchecked");
    end

    // resets with offers on the streams and with AXI4-Lite responses waiting
    reset_with_offers();
    reset_with_responses(0);
    reset_with_responses(1);

    // The case in full, which leaves the merge pointer on the slice of its
    // last row. A pointer that stood at its reset value would make the order
    // check after the next reset blind.
    run_case(0);
    note($sformatf("the last m_log row before the clean reset came from slice %0d", u_score.last_log_slice));
    if (u_score.last_log_slice == 0) begin
      fail("the merge pointer stands at its reset value before the clean reset");
    end
    rewind = 1;
    @(negedge clk);
    @(posedge drive_clk);
    rewind = 0;

    // a clean reset, a read in the first lite_clk cycle, then the case again
    fork
      begin
        @(posedge drive_clk);
        pulse_reset(4);
      end
      begin
        wait (rst_n === 1'b0);
        repeat (6) @(negedge clk);
        u_lite.read(ADDR_ID, data, read_done);
      end
    join
    if (!read_done || data !== ID_VALUE) begin
      fail($sformatf("read of ID in the first lite_clk cycle after reset returned %h", data));
    end
    wait_reset_over();
    check_reset_registers("before the replay");
    set_pending = 0;
    active_expected = CAND_RESET;
    run_case(0);
    if (u_score.merge_passes != 3) begin
      fail($sformatf("the merge order after reset was seen in full %0d times, expected 3", u_score.merge_passes));
    end
  endtask

  // main
  initial begin
    string case_dir;
    int reset_cycles;
    logic [31:0] params;
    test = test_name();
    case (test)
      "backpressure": begin
        bin_gap = 20;
        desc_gap = 8;
        res_ready_percent = 50;
        log_ready_percent = 40;
        lite_ready_percent = 60;
        lite_skew_percent = 50;
      end
      "hazards": begin
        bin_gap = 30;
        desc_gap = 4;
      end
      "sizes": begin
        bin_gap = 10;
        desc_gap = 3;
        res_ready_percent = 70;
        log_ready_percent = 70;
        lite_ready_percent = 80;
        lite_skew_percent = 30;
      end
      "candset": begin
        bin_gap = 5;
        lite_ready_percent = 80;
        lite_skew_percent = 40;
      end
      "order": begin
        res_pause_period = 24;
        res_pause_cycles = 20;
      end
      "reset": begin
        lite_skew_percent = 30;
        hold_bins = 1;
      end
      "logfull": begin
        log_ready_percent = 10;
      end
      default: begin
      end
    endcase
    void'($value$plusargs("bin_gap=%d", bin_gap));
    void'($value$plusargs("desc_gap=%d", desc_gap));
    void'($value$plusargs("res_ready=%d", res_ready_percent));
    void'($value$plusargs("log_ready=%d", log_ready_percent));
    void'($value$plusargs("res_pause_period=%d", res_pause_period));
    void'($value$plusargs("res_pause_cycles=%d", res_pause_cycles));

    // The reset run starts from the minimum pulse; the others hold rst_n a
    // little longer.
    reset_cycles = test == "reset" ? 4 : 8;
    repeat (reset_cycles) @(posedge drive_clk);
    rst_n = 1;

    // case, with the sources and scoreboard loaded at time 0
    case_dir = case_file("");
    load_case();
    cycle_limit = 100000 + 4 * case_beats() * 100 / (100 - (bin_gap > 90 ? 90 : bin_gap))
                  + 8 * u_score.rows_expected() + 2000 * desc_count;
    if (test == "reset") begin
      cycle_limit += 3 * cycle_limit;
    end
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    note($sformatf("test %s, case %s, seed %0d, clk period %.3f ns, %0d descriptors, %0d beats, %0d result beats",
                   test, case_dir, run_seed(), period_ns, desc_count, case_beats(), u_score.res_expected));

    wait (first_reset_done);
    repeat (2) @(posedge lite_clk);
    @(posedge drive_clk);

    reg_read(ADDR_PARAMS, params);
    note($sformatf("PARAMS reports NCAND %0d, revision %0d", params[7:0], params[23:16]));
    if (params[23:16] != 8'(REVISION)) begin
      fail($sformatf("PARAMS.REVISION %0d, the package has %0d", params[23:16], REVISION));
    end

    if (errors == 0) begin
      case (test)
        "workload": run_workload();
        "shortctu": run_shortctu();
        "counters": run_counters();
        "logfull": run_logfull();
        "regs": run_regs();
        "reset": run_reset();
        "backpressure": run_backpressure();
        "hazards", "stalls", "sizes", "order", "candset": run_case(0);
        default: fail($sformatf("unknown test %s", test));
      endcase
    end

    if (sets_written > 0) begin
      note($sformatf("%0d candidate sets written, %0d seen taken", sets_written, sets_taken));
    end
    if (unknown_samples == 0) begin
      note($sformatf("control outputs known in all %0d cycles after reset", known_samples));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
