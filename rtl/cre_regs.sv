// AXI4-Lite slave and register file in clk_lite. One write and one read are
// taken at a time. A write acts at the clk_lite edge after it is accepted; a
// read samples its register two clk_lite edges after it is accepted, so a
// read of CAND_SET accepted with a write to it returns the written value.
// Writes reach the clk logic as toggles that become one-cycle strobes.
// Counters are read through the slices' narrow readout: the edge that accepts
// a read sets stat_sel to the counter's kind, every slice registers it and
// returns the chosen counter in its registered stat_word, and the read samples
// the addressed slice's word. With clk_lite edge n at clk edge E, the read
// returns the counter as it stood after clk edge E + 2.
module cre_regs
  import cre_pkg::*;
(
  input  logic                    clk_lite,
  input  logic                    rst_lite_n,
  input  logic                    clk,
  input  logic                    rst_n,

  // AXI4-Lite pins
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [11:0]             s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,

  // state kept in clk
  input  logic [12:0]             cand_active,
  input  logic                    pending,
  input  logic                    idle,
  input  logic                    bad_slice,
  input  logic                    overflow,
  input  logic [31:0]             pictures,
  output logic [2:0]              stat_sel,
  input  logic [NSLICE-1:0][31:0] stat_word,
  input  logic [NSLICE-1:0]       stat_busy,

  // to the clk logic
  output logic [12:0]             cand_set,
  output logic                    set_write,
  output logic                    clear_counters,
  output logic                    clear_sticky
);

  localparam logic [31:0] ID = 32'h4352_4531;
  localparam logic [12:0] CAND_RESET = {3'd2, 6'd32, 2'd2, 2'd1};

  // word addresses
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_PARAMS = 10'h001;
  localparam logic [9:0] A_CAND_SET = 10'h004;
  localparam logic [9:0] A_CAND_ACTIVE = 10'h005;
  localparam logic [9:0] A_STATUS = 10'h006;
  localparam logic [9:0] A_CONTROL = 10'h007;
  localparam logic [9:0] A_PICTURES = 10'h008;
  localparam logic [9:0] A_COUNTERS = 10'h010;
  localparam logic [9:0] A_TILES = 10'h028;

  // stat_sel codes, as the slices decode them
  localparam logic [2:0] SEL_BINS = 3'd0;
  localparam logic [2:0] SEL_TILES = 3'd4;

  // The counter kind of a word address: BINS, SPAN, STALLS and HOLDS by the
  // low two bits in the counter block, TILES in the tiles block, BINS
  // elsewhere (the word is then not read).
  function automatic logic [2:0] stat_kind(input logic [9:0] word);
    if (word >= A_TILES && word < A_TILES + 10'(NSLICE)) begin
      return SEL_TILES;
    end
    if (word >= A_COUNTERS && word < A_COUNTERS + 10'(4 * NSLICE)) begin
      return {1'b0, word[1:0]};
    end
    return SEL_BINS;
  endfunction

  // write address and data
  logic        aw_full_q;
  logic        awready_q;
  logic        aw_set_q;
  logic        aw_control_q;
  logic        w_full_q;
  logic        wready_q;
  logic [12:0] w_data_q;
  logic        w_whole_q;
  logic        bvalid_q;
  logic        aw_take;
  logic        w_take;
  logic        write;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid & awready_q;
  assign w_take = s_axil_wvalid & wready_q;
  assign write = aw_full_q & w_full_q & ~bvalid_q;

  assign aw_full_next = (aw_full_q & ~write) | aw_take;
  assign w_full_next = (w_full_q & ~write) | w_take;
  assign bvalid_next = (bvalid_q & ~s_axil_bready) | write;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      aw_full_q <= 1'b0;
      awready_q <= 1'b0;
      w_full_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      awready_q <= ~aw_full_next & ~bvalid_next;
      w_full_q <= w_full_next;
      wready_q <= ~w_full_next & ~bvalid_next;
      bvalid_q <= bvalid_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (aw_take) begin
      aw_set_q <= (s_axil_awaddr[11:2] == A_CAND_SET);
      aw_control_q <= (s_axil_awaddr[11:2] == A_CONTROL);
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata[12:0];
      w_whole_q <= (s_axil_wstrb == 4'hF);
    end
  end

  // writable state
  logic [12:0] cand_set_q;
  logic [2:0]  toggle_q;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      cand_set_q <= CAND_RESET;
      toggle_q <= '0;
    end else if (write && w_whole_q) begin
      if (aw_set_q) begin
        cand_set_q <= w_data_q;
        toggle_q[0] <= ~toggle_q[0];
      end
      if (aw_control_q && w_data_q[0]) begin
        toggle_q[1] <= ~toggle_q[1];
      end
      if (aw_control_q && w_data_q[1]) begin
        toggle_q[2] <= ~toggle_q[2];
      end
    end
  end

  // read address and data; a read waits one clk_lite cycle after it is
  // accepted (ar_wait_q), so that the slices' stat_word follows stat_sel
  logic        ar_full_q;
  logic        ar_wait_q;
  logic        arready_q;
  logic [9:0]  ar_word_q;
  logic [2:0]  stat_sel_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        ar_take;
  logic        read;
  logic        ar_full_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [9:0]  ar_word_in;

  assign ar_take = s_axil_arvalid & arready_q;
  assign read = ar_full_q & ~ar_wait_q & ~rvalid_q;
  assign ar_word_in = s_axil_araddr[11:2];

  assign ar_full_next = (ar_full_q & ~read) | ar_take;
  assign rvalid_next = (rvalid_q & ~s_axil_rready) | read;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      ar_full_q <= 1'b0;
      ar_wait_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      stat_sel_q <= SEL_BINS;
    end else begin
      ar_full_q <= ar_full_next;
      ar_wait_q <= ar_take;
      if (ar_take) begin
        stat_sel_q <= stat_kind(ar_word_in);
      end
      arready_q <= ~ar_full_next & ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (ar_take) begin
      ar_word_q <= ar_word_in;
    end
    if (read) begin
      rdata_q <= read_value;
    end
  end

  // read map; a counter comes from the addressed slice's stat_word
  always_comb begin
    read_value = 32'd0;
    case (ar_word_q)
      A_ID: read_value = ID;
      A_PARAMS: read_value = {8'd0, 8'(REVISION), 8'(NSLICE), 8'(NCAND)};
      A_CAND_SET: read_value = {19'd0, cand_set_q};
      A_CAND_ACTIVE: read_value = {19'd0, cand_active};
      A_STATUS: read_value = {18'd0, stat_busy, 4'd0, overflow, bad_slice, idle, pending};
      A_PICTURES: read_value = pictures;
      default: begin
        for (int k = 0; k < NSLICE; k++) begin
          if (ar_word_q >= A_COUNTERS + 10'(4 * k) && ar_word_q <= A_COUNTERS + 10'(4 * k + 3)) begin
            read_value = stat_word[k];
          end
          if (ar_word_q == A_TILES + 10'(k)) begin
            read_value = stat_word[k];
          end
        end
      end
    endcase
  end

  // pins; the ready and response valid registers cannot be cleared while
  // clk_lite is stopped in reset, so the lite reset also forces them low at
  // the pins
  assign s_axil_awready = awready_q & rst_lite_n;
  assign s_axil_wready = wready_q & rst_lite_n;
  assign s_axil_arready = arready_q & rst_lite_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_bvalid = bvalid_q & rst_lite_n;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rvalid = rvalid_q & rst_lite_n;
  assign s_axil_rdata = rdata_q;

  // strobes into clk
  logic [2:0] seen_q;
  logic [2:0] strobe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
      strobe_q <= '0;
    end else begin
      seen_q <= toggle_q;
      strobe_q <= toggle_q ^ seen_q;
    end
  end

  assign stat_sel = stat_sel_q;
  assign cand_set = cand_set_q;
  assign set_write = strobe_q[0];
  assign clear_counters = strobe_q[1];
  assign clear_sticky = strobe_q[2];

endmodule
