// Picture reduction. Tile totals are taken one tile at a time, round robin
// over the slices, and added into one of two rings of candidate sums chosen
// by the tile's picture bit; a ring turns by one pair of sums per beat, so
// the head always holds the pair that the next beat adds to. When the oldest
// picture has all its tiles, its ring is turned once to find the cheapest
// candidate and once more to send the result beats.
module cre_reduction
  import cre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // slice totals
  input  logic [NSLICE-1:0]         tot_valid,
  output logic [NSLICE-1:0]         tot_ready,
  input  logic [NSLICE-1:0][63:0]   tot_data,
  input  logic [NSLICE-1:0]         tot_last,
  input  logic [NSLICE-1:0]         tot_pic,
  input  logic [NSLICE-1:0]         tot_ovf,

  // pictures from the dispatcher
  input  logic                      pic_open,
  input  logic                      pic_open_bit,
  input  logic [15:0]               pic_number,
  input  logic                      pic_close,
  input  logic                      pic_close_bit,
  input  logic [7:0]                pic_count,
  output logic [1:0]                pic_complete,
  output logic [1:0]                pic_done,
  output logic [1:0]                pic_sent,

  // result pins
  output logic [127:0]              m_res_tdata,
  output logic                      m_res_tvalid,
  input  logic                      m_res_tready,
  output logic                      m_res_tlast,

  // counters and status
  input  logic                      clear_counters,
  input  logic                      clear_sticky,
  output logic [31:0]               pictures,
  output logic                      overflow
);

  localparam int NPAIR = NCAND / 2;
  localparam int STEP_W = $clog2(NPAIR);
  localparam int INDEX_W = $clog2(NCAND);
  localparam int HOLD_W = 67;

  // One register per slice, taking a beat every other cycle. Totals come
  // once per tile, hundreds of cycles apart, so half rate is enough.
  logic [NSLICE-1:0]              hold_full_q;
  logic [NSLICE-1:0]              hold_ready_q;
  logic [NSLICE-1:0][HOLD_W-1:0]  hold_q;
  logic [NSLICE-1:0]              hold_take;
  logic [NSLICE-1:0]              hold_pop;

  assign hold_take = tot_valid & hold_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full_q <= '0;
      hold_ready_q <= '0;
    end else begin
      hold_full_q <= (hold_full_q & ~hold_pop) | hold_take;
      hold_ready_q <= ~((hold_full_q & ~hold_pop) | hold_take);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLICE; s++) begin
      if (hold_take[s]) begin
        hold_q[s] <= {tot_last[s], tot_pic[s], tot_ovf[s], tot_data[s]};
      end
    end
  end

  assign tot_ready = hold_ready_q;

  // tile arbiter: a slice keeps the grant until its last beat
  logic              locked_q;
  logic [2:0]        owner_q;
  logic [2:0]        grant;
  logic              grant_valid;
  logic [HOLD_W-1:0] picked;

  always_comb begin
    grant = owner_q;
    grant_valid = 1'b0;
    for (int s = 0; s < NSLICE; s++) begin
      if (owner_q == 3'(s)) begin
        if (locked_q) begin
          grant_valid = hold_full_q[s];
        end else begin
          for (int i = NSLICE; i >= 1; i--) begin
            if (hold_full_q[(s + i) % NSLICE]) begin
              grant = 3'((s + i) % NSLICE);
              grant_valid = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int s = 0; s < NSLICE; s++) begin
      if (grant == 3'(s)) begin
        picked = hold_q[s];
      end
    end
  end

  assign hold_pop = grant_valid ? NSLICE'(1 << grant) : '0;

  // beat stage
  logic        beat_valid_q;
  logic [63:0] beat_data_q;
  logic        beat_last_q;
  logic        beat_pic_q;
  logic        beat_ovf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      owner_q <= 3'd0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= grant_valid;
      if (grant_valid) begin
        owner_q <= grant;
        locked_q <= ~picked[HOLD_W-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      {beat_last_q, beat_pic_q, beat_ovf_q, beat_data_q} <= picked;
    end
  end

  // rings of candidate sums, pair k = candidates 2k (31:0) and 2k+1 (63:32)
  logic [1:0][NPAIR-1:0][63:0] ring_q;
  logic [1:0]                  fresh_q;
  logic [1:0]                  ovf_q;
  logic [1:0][7:0]             received_q;
  logic [1:0][7:0]             expected_q;
  logic [1:0]                  known_q;
  logic [1:0]                  complete_q;
  logic [1:0][15:0]            number_q;
  logic                        oldest_q;
  logic                        turn;

  // Saturating add of the beat into the head pair of its ring. The rings
  // have no reset: a picture's first tile adds into zero instead, which also
  // clears what the previous picture on that ring left behind.
  logic [63:0] current;
  logic [63:0] addend;
  logic [32:0] sum_lo;
  logic [32:0] sum_hi;
  logic [63:0] acc;

  assign current = ring_q[beat_pic_q][0];
  assign addend = fresh_q[beat_pic_q] ? 64'd0 : current;
  assign sum_lo = {1'b0, addend[31:0]} + {1'b0, beat_data_q[31:0]};
  assign sum_hi = {1'b0, addend[63:32]} + {1'b0, beat_data_q[63:32]};
  assign acc = {sum_hi[32] ? 32'hFFFF_FFFF : sum_hi[31:0], sum_lo[32] ? 32'hFFFF_FFFF : sum_lo[31:0]};

  for (genvar p = 0; p < 2; p++) begin : g_ring
    logic add;
    logic spin;

    assign add = beat_valid_q & (beat_pic_q == 1'(p));
    assign spin = turn & (oldest_q == 1'(p));

    always_ff @(posedge clk) begin
      if (add || spin) begin
        for (int k = 0; k < NPAIR - 1; k++) begin
          ring_q[p][k] <= ring_q[p][k+1];
        end
        ring_q[p][NPAIR-1] <= add ? acc : ring_q[p][0];
      end
    end
  end

  // result sequencer
  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    HEAD,
    SEND
  } phase_t;

  phase_t             phase_q;
  logic [STEP_W-1:0]  step_q;
  logic [31:0]        best_sum_q;
  logic [INDEX_W-1:0] best_index_q;
  logic [63:0]        stage_q;
  logic [1:0]         done_q;
  logic [63:0]        front;
  logic               out_ready;
  logic               push;
  logic               push_last;
  logic [127:0]       push_data;
  logic               final_step;

  assign front = ring_q[oldest_q][0];
  assign final_step = (step_q == STEP_W'(NPAIR - 1));

  // the older candidate keeps the place on equal sums
  logic               a_below_best;
  logic               b_below_a;
  logic               b_below_best;
  logic [31:0]        next_sum;
  logic [INDEX_W-1:0] next_index;

  assign a_below_best = front[31:0] < best_sum_q;
  assign b_below_a = front[63:32] < front[31:0];
  assign b_below_best = front[63:32] < best_sum_q;

  always_comb begin
    next_sum = best_sum_q;
    next_index = best_index_q;
    if (a_below_best && !b_below_a) begin
      next_sum = front[31:0];
      next_index = {step_q, 1'b0};
    end else if ((a_below_best && b_below_a) || b_below_best) begin
      next_sum = front[63:32];
      next_index = {step_q, 1'b1};
    end
  end

  // beats: header, then two pairs per beat with the upper half zero on an
  // odd last pair
  always_comb begin
    turn = 1'b0;
    push = 1'b0;
    push_last = 1'b0;
    push_data = {front, stage_q};
    case (phase_q)
      SCAN: begin
        turn = 1'b1;
      end
      HEAD: begin
        push = out_ready;
        push_data = {56'd0, 8'(NCAND), best_sum_q, 7'd0, ovf_q[oldest_q], 3'd0, 5'(best_index_q), number_q[oldest_q]};
      end
      SEND: begin
        if (!step_q[0] && !final_step) begin
          turn = 1'b1;
        end else begin
          push = out_ready;
          turn = out_ready;
          push_last = final_step;
          if (!step_q[0]) begin
            push_data = {64'd0, front};
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      oldest_q <= 1'b0;
      done_q <= '0;
    end else begin
      done_q <= '0;
      case (phase_q)
        IDLE: begin
          if (complete_q[oldest_q]) begin
            phase_q <= SCAN;
          end
        end
        SCAN: begin
          if (final_step) begin
            phase_q <= HEAD;
          end
        end
        HEAD: begin
          if (push) begin
            phase_q <= SEND;
          end
        end
        SEND: begin
          if (push && push_last) begin
            phase_q <= IDLE;
            oldest_q <= ~oldest_q;
            done_q[oldest_q] <= 1'b1;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == IDLE || (phase_q == SCAN && final_step) || phase_q == HEAD) begin
      step_q <= '0;
    end else if (turn) begin
      step_q <= step_q + STEP_W'(1);
    end
    if (phase_q == IDLE) begin
      best_sum_q <= 32'hFFFF_FFFF;
      best_index_q <= '0;
    end else if (phase_q == SCAN) begin
      best_sum_q <= next_sum;
      best_index_q <= next_index;
    end
    if (phase_q == SEND && !step_q[0]) begin
      stage_q <= front;
    end
  end

  // picture state
  logic finish;

  assign finish = (phase_q == SEND) & push & push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q <= 2'b11;
      ovf_q <= '0;
      received_q <= '0;
      known_q <= '0;
      complete_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        complete_q[p] <= known_q[p] & (received_q[p] == expected_q[p]);
        if (finish && oldest_q == 1'(p)) begin
          fresh_q[p] <= 1'b1;
          ovf_q[p] <= 1'b0;
          received_q[p] <= '0;
          known_q[p] <= 1'b0;
        end else begin
          if (beat_valid_q && beat_pic_q == 1'(p)) begin
            ovf_q[p] <= ovf_q[p] | beat_ovf_q | sum_lo[32] | sum_hi[32];
            if (beat_last_q) begin
              fresh_q[p] <= 1'b0;
              received_q[p] <= received_q[p] + 8'd1;
            end
          end
          if (pic_close && pic_close_bit == 1'(p)) begin
            known_q[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pic_close) begin
      expected_q[pic_close_bit] <= pic_count;
    end
    if (pic_open) begin
      number_q[pic_open_bit] <= pic_number;
    end
  end

  // result pins
  logic         res_valid;
  logic         res_ready;
  logic [128:0] res_beat;

  cre_skid #(
    .WIDTH (129)
  ) u_res_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (out_ready),
    .in_data   ({push_last, push_data}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_beat)
  );

  assign res_ready = m_res_tready;
  assign m_res_tvalid = res_valid;
  assign m_res_tdata = res_beat[127:0];
  // The skid buffer's data has no reset, so tlast is qualified by valid to
  // keep the pin known from reset on.
  assign m_res_tlast = res_valid & res_beat[128];

  // results sent and the sticky overflow
  // The last-beat handshake is registered before it counts, so that
  // m_res_tready goes straight into a register. Results leave in the order
  // in which they were formed, alternating between the two picture bits, so
  // sent_bit_q names the picture whose last beat sent_q reports.
  logic        sent_q;
  logic        sent_bit_q;
  logic [31:0] pictures_q;
  logic        overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      sent_bit_q <= 1'b0;
      pictures_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      sent_q <= res_valid & res_ready & res_beat[128];
      if (sent_q) begin
        sent_bit_q <= ~sent_bit_q;
      end
      if (clear_counters) begin
        pictures_q <= '0;
      end else if (sent_q) begin
        pictures_q <= pictures_q + 32'd1;
      end
      if (clear_sticky) begin
        overflow_q <= 1'b0;
      end else if (phase_q == HEAD && push && ovf_q[oldest_q]) begin
        overflow_q <= 1'b1;
      end
    end
  end

  assign pic_complete = complete_q;
  assign pic_done = done_q;
  assign pic_sent = sent_q ? (sent_bit_q ? 2'b10 : 2'b01) : 2'b00;
  assign pictures = pictures_q;
  assign overflow = overflow_q;

endmodule
