// Takes m_res and m_log with random or no holds and compares them with the
// case's res.hex and logK.hex, and the slice order of the first rows after
// each arm with merge.hex.
module cre_tb_scoreboard #(
  parameter int NCAND = 16,
  parameter int NSLICE = 6,
  parameter int RES_DEPTH = 1 << 12,
  parameter int LOG_DEPTH = 1 << 14
) (
  input  logic         clk,
  input  logic         drive_clk,
  input  logic         judge,
  input  logic         rewind,
  input  logic         merge_arm,
  input  int           res_ready_percent,
  input  int           res_pause_period,
  input  int           res_pause_cycles,
  input  int           log_ready_percent,
  input  logic [127:0] m_res_tdata,
  input  logic         m_res_tvalid,
  output logic         m_res_tready = 1,
  input  logic         m_res_tlast,
  input  logic [63:0]  m_log_tdata,
  input  logic         m_log_tvalid,
  output logic         m_log_tready = 1,
  input  logic         m_log_tlast,
  input  logic [15:0]  m_log_tuser
);

  import cre_tb_pkg::*;

  localparam int RESULT_BEATS = 1 + NCAND / 4;

  logic [127:0] res_mem [RES_DEPTH];
  logic [79:0] log_mem [NSLICE][LOG_DEPTH];

  int res_expected = 0;
  int res_seen = 0;
  int log_expected [NSLICE];
  int log_seen [NSLICE];
  int log_last_cycle [NSLICE];
  int last_log_slice = -1;
  logic [7:0] merge_mem [64];
  int merge_expected = 0;
  int merge_seen = 0;
  int merge_passes = 0;
  bit overflow_expected = 0;
  int mismatches = 0;
  logic [31:0] random_state;

  // load
  initial begin
    string path;
    random_state = seed_for(300);
    for (int k = 0; k < NSLICE; k++) begin
      log_expected[k] = 0;
      log_seen[k] = 0;
      log_last_cycle[k] = 0;
    end
    path = case_file("res.hex");
    if (file_exists(path)) begin
      $readmemh(path, res_mem);
      res_expected = int'(res_mem[0]);
      if (res_expected >= RES_DEPTH) begin
        fail($sformatf("%s holds %0d beats, more than the bench takes", path, res_expected));
        res_expected = RES_DEPTH - 1;
      end
      if (res_expected % RESULT_BEATS != 0) begin
        fail($sformatf("%s holds %0d beats, not whole results of %0d beats", path, res_expected, RESULT_BEATS));
      end
      for (int i = 0; i < res_expected; i += RESULT_BEATS) begin
        if (res_mem[1 + i][24]) begin
          overflow_expected = 1;
        end
      end
    end
    path = case_file("merge.hex");
    if (file_exists(path)) begin
      $readmemh(path, merge_mem);
      merge_expected = int'(merge_mem[0]);
      if (merge_expected >= 64) begin
        fail($sformatf("%s holds %0d rows, more than the bench takes", path, merge_expected));
        merge_expected = 63;
      end
    end
    merge_seen = merge_expected;
    for (int k = 0; k < NSLICE; k++) begin
      path = case_file($sformatf("log%0d.hex", k));
      if (file_exists(path)) begin
        $readmemh(path, log_mem[k]);
        log_expected[k] = int'(log_mem[k][0]);
        if (log_expected[k] >= LOG_DEPTH) begin
          fail($sformatf("%s holds %0d rows, more than the bench takes", path, log_expected[k]));
          log_expected[k] = LOG_DEPTH - 1;
        end
      end
    end
  end

  function automatic bit complete();
    bit all_seen;
    all_seen = res_seen >= res_expected;
    for (int k = 0; k < NSLICE; k++) begin
      all_seen = all_seen && log_seen[k] >= log_expected[k];
    end
    return all_seen;
  endfunction

  function automatic int rows_expected();
    int rows;
    rows = 0;
    for (int k = 0; k < NSLICE; k++) begin
      rows += log_expected[k];
    end
    return rows;
  endfunction

  function automatic int rows_seen();
    int rows;
    rows = 0;
    for (int k = 0; k < NSLICE; k++) begin
      rows += log_seen[k];
    end
    return rows;
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    fail(message);
  endfunction

  // holds, and on m_res a pause of res_pause_cycles in every res_pause_period
  always @(posedge drive_clk) begin
    random_state = next_random(random_state);
    m_res_tready = chance(random_state, res_ready_percent)
                   && !(res_pause_period > 0 && cycle % res_pause_period < res_pause_cycles);
    random_state = next_random(random_state);
    m_log_tready = chance(random_state, log_ready_percent);
  end

  // results, taken at the coming edge
  always @(negedge clk) begin
    if (rewind) begin
      res_seen = 0;
    end else if (judge && m_res_tvalid === 1'b1 && m_res_tready) begin
      if (res_seen >= res_expected) begin
        mismatch($sformatf("m_res beat %0d beyond the %0d expected: %h last %b",
                           res_seen, res_expected, m_res_tdata, m_res_tlast));
      end else begin
        if (m_res_tdata !== res_mem[1 + res_seen]) begin
          mismatch($sformatf("m_res beat %0d (result %0d, beat %0d): got %h expected %h",
                             res_seen, res_seen / RESULT_BEATS, res_seen % RESULT_BEATS,
                             m_res_tdata, res_mem[1 + res_seen]));
        end
        if (m_res_tlast !== (res_seen % RESULT_BEATS == RESULT_BEATS - 1)) begin
          mismatch($sformatf("m_res beat %0d: tlast %b on beat %0d of a result",
                             res_seen, m_res_tlast, res_seen % RESULT_BEATS));
        end
      end
      res_seen++;
    end
  end

  // CTU log, in order within each slice
  always @(negedge clk) begin
    if (rewind) begin
      for (int k = 0; k < NSLICE; k++) begin
        log_seen[k] = 0;
      end
    end else if (judge && m_log_tvalid === 1'b1 && m_log_tready) begin
      int slice;
      logic [79:0] row;
      slice = int'(m_log_tuser[15:13]);
      if (slice >= NSLICE) begin
        mismatch($sformatf("m_log row tagged with slice %0d", slice));
      end else begin
        row = {2'b00, m_log_tlast, m_log_tuser[12:0], m_log_tdata};
        if (log_seen[slice] >= log_expected[slice]) begin
          mismatch($sformatf("m_log slice %0d row %0d beyond the %0d expected: ctu %0d last %b data %h",
                             slice, log_seen[slice], log_expected[slice], m_log_tuser[12:0],
                             m_log_tlast, m_log_tdata));
        end else if (row !== log_mem[slice][1 + log_seen[slice]]) begin
          mismatch($sformatf("m_log slice %0d row %0d: got last %b ctu %0d data %h, expected last %b ctu %0d data %h",
                             slice, log_seen[slice], m_log_tlast, m_log_tuser[12:0], m_log_tdata,
                             log_mem[slice][1 + log_seen[slice]][77],
                             log_mem[slice][1 + log_seen[slice]][76:64],
                             log_mem[slice][1 + log_seen[slice]][63:0]));
        end
        log_seen[slice]++;
        log_last_cycle[slice] = cycle;
        last_log_slice = slice;
      end

      // slice order of the merge's round robin from its reset value
      if (merge_seen < merge_expected) begin
        if (slice != int'(merge_mem[1 + merge_seen])) begin
          mismatch($sformatf("m_log row %0d after reset from slice %0d, expected slice %0d by the round robin",
                             merge_seen, slice, merge_mem[1 + merge_seen]));
        end
        merge_seen++;
        if (merge_seen == merge_expected) begin
          merge_passes++;
        end
      end
    end
  end

  always @(posedge merge_arm) begin
    merge_seen = 0;
  end

endmodule
