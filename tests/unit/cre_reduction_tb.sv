// Unit test of the picture sums at 2^32 and of the cheapest candidate.

module cre_reduction_tb;

  import cre_pkg::*;

  localparam longint unsigned MAX = 64'hFFFF_FFFF;
  localparam int BEATS = NCAND / 2;
  localparam int RESULT_BEATS = 1 + NCAND / 4;
  localparam int RANDOM_PICTURES = 300;
  localparam int CYCLE_LIMIT = 200000;
  localparam int SOURCE_DEPTH = 1024;
  localparam time QUARTER = 294ps;
  localparam time DRIVE = 200ps;

  typedef logic [NCAND-1:0][TOTAL_W-1:0] totals_t;

  typedef struct packed {
    logic    pic;
    logic    ovf;
    totals_t totals;
  } tile_t;

  logic                      clk = 0;
  logic                      rst_n = 0;
  logic [NSLICE-1:0]         tot_valid = '0;
  logic [NSLICE-1:0]         tot_ready;
  logic [NSLICE-1:0][63:0]   tot_data = '0;
  logic [NSLICE-1:0]         tot_last = '0;
  logic [NSLICE-1:0]         tot_pic = '0;
  logic [NSLICE-1:0]         tot_ovf = '0;
  logic                      pic_open = 0;
  logic                      pic_open_bit = 0;
  logic [15:0]               pic_number = '0;
  logic                      pic_close = 0;
  logic                      pic_close_bit = 0;
  logic [7:0]                pic_count = '0;
  logic [1:0]                pic_complete;
  logic [1:0]                pic_done;
  logic [1:0]                pic_sent;
  logic [127:0]              m_res_tdata;
  logic                      m_res_tvalid;
  logic                      m_res_tready = 0;
  logic                      m_res_tlast;
  logic                      clear_counters = 0;
  logic                      clear_sticky = 0;
  logic [31:0]               pictures;
  logic                      overflow;

  cre_reduction dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .clear_counters (clear_counters),
    .clear_sticky   (clear_sticky),
    .pictures       (pictures),
    .overflow       (overflow)
  );

  // The sources and the result ready change at DRIVE after the rising edge,
  // the picture events at QUARTER, and everything is checked at the falling
  // edge, so no two processes act at one time.
  initial begin
    forever begin
      #(QUARTER);
      clk = 1;
      #(2 * QUARTER);
      clk = 0;
      #(QUARTER);
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(QUARTER);
  endtask

  // random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2468_ACE1;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // errors
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Slice sources. Each slice keeps the numbers of its tiles in a plain
  // array with head and tail, because Verilator 5.046 put pushes onto the
  // wrong queue of an array of queues.
  tile_t tiles [$];
  int    source_tiles [NSLICE][SOURCE_DEPTH];
  int    source_head [NSLICE];
  int    source_tail [NSLICE];
  int    source_beat [NSLICE];
  bit    taken [NSLICE];
  int    tiles_outstanding [2] = '{0, 0};
  int    valid_percent = 75;
  int    ready_percent = 70;

  always @(posedge clk) begin
    tile_t tile;

    #(DRIVE);
    for (int s = 0; s < NSLICE; s++) begin
      if (taken[s]) begin
        source_beat[s]++;
        if (source_beat[s] == BEATS) begin
          tiles_outstanding[tiles[source_tiles[s][source_head[s]]].pic]--;
          source_head[s]++;
          source_beat[s] = 0;
        end
      end
      if (source_head[s] == source_tail[s]) begin
        tot_valid[s] = 0;
      end else begin
        tile = tiles[source_tiles[s][source_head[s]]];
        if (!tot_valid[s] || taken[s]) begin
          tot_valid[s] = random_below(100) < valid_percent;
        end
        tot_data[s] = {tile.totals[2 * source_beat[s] + 1], tile.totals[2 * source_beat[s]]};
        tot_last[s] = source_beat[s] == BEATS - 1;
        tot_pic[s] = tile.pic;
        tot_ovf[s] = tile.ovf;
      end
    end
    m_res_tready = random_below(100) < ready_percent;
  end

  // expected result beats, in picture order
  logic [127:0] expected_beats [$];
  bit           bit_busy [2] = '{0, 0};
  int           results = 0;
  int           result_beat = 0;
  bit           flag_seen = 0;
  logic [127:0] held_data;
  logic         held_last;
  bit           held = 0;
  // picture bits of formed results not yet sent, and the sent pulse due in
  // this cycle: one cycle after the last beat's transfer at m_res
  bit           formed_bits [$];
  logic [1:0]   sent_due = '0;

  always @(negedge clk) begin
    cycle++;
    for (int s = 0; s < NSLICE; s++) begin
      taken[s] = tot_valid[s] && tot_ready[s] === 1'b1;
    end
    if (rst_n) begin
      if ($isunknown({tot_ready, m_res_tvalid, pic_done, pic_sent, pic_complete, overflow, pictures})) begin
        fail("a control output is unknown");
      end
      for (int p = 0; p < 2; p++) begin
        if (pic_done[p] === 1'b1) begin
          bit_busy[p] = 0;
          formed_bits.push_back(p[0]);
        end
      end
      if (pic_sent !== sent_due) begin
        fail($sformatf("pic_sent is %b, expected %b", pic_sent, sent_due));
      end
      sent_due = '0;

      // result beats, and a held beat that must not change
      if (held && (m_res_tvalid !== 1'b1 || m_res_tdata !== held_data || m_res_tlast !== held_last)) begin
        fail("a held result beat changed or was withdrawn");
      end
      held = m_res_tvalid === 1'b1 && !m_res_tready;
      held_data = m_res_tdata;
      held_last = m_res_tlast;
      if (m_res_tvalid === 1'b1 && m_res_tready) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("result beat %h that no picture made", m_res_tdata));
        end else begin
          if (m_res_tdata !== expected_beats[0] || m_res_tlast !== (result_beat == RESULT_BEATS - 1)) begin
            fail($sformatf("result %0d beat %0d is %h last %b, expected %h", results, result_beat, m_res_tdata,
                           m_res_tlast, expected_beats[0]));
          end
          void'(expected_beats.pop_front());
        end
        if (result_beat == 0) begin
          flag_seen |= m_res_tdata[24];
        end
        result_beat++;
        if (result_beat == RESULT_BEATS) begin
          result_beat = 0;
          results++;
          if (formed_bits.size() == 0) begin
            fail("a result's last beat left before its picture's result was formed");
          end else begin
            sent_due = formed_bits[0] ? 2'b10 : 2'b01;
            void'(formed_bits.pop_front());
          end
        end
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("the run did not finish in time");
      $display("UNIT FAIL");
      $fatal(1, "cre_reduction: time-out");
    end
  end

  // pictures
  tile_t picture_tiles [$];
  int    picture_slices [$];
  bit    next_bit = 0;
  int    pictures_sent = 0;
  int    tiles_sent = 0;
  int    pictures_flagged = 0;
  int    pictures_saturated = 0;
  int    pictures_tile_flag = 0;
  int    pictures_tied = 0;

  task automatic add_tile(int slice, bit ovf, totals_t totals);
    picture_tiles.push_back('{pic: 1'b0, ovf: ovf, totals: totals});
    picture_slices.push_back(slice);
  endtask

  task automatic pulse_close(bit pic, int count);
    pic_close = 1;
    pic_close_bit = pic;
    pic_count = 8'(count);
    next_cycle();
    pic_close = 0;
  endtask

  // Close modes: 0 with the open, 1 a few cycles after it, 2 once every
  // tile of the picture has been taken.
  task automatic run_picture(int number, int close_mode, longint unsigned expected_min = MAX + 1,
                             int expected_index = -1, int expected_flag = -1);
    bit              pic;
    longint unsigned sums [NCAND];
    bit              flag;
    bit              saturating;
    bit              tile_flag;
    longint unsigned best;
    int              index;
    int              ties;
    logic [127:0]    beat;
    int              count;
    int              slice;

    pic = next_bit;
    count = picture_tiles.size();
    while (bit_busy[pic]) begin
      next_cycle();
    end

    // expected result
    saturating = 0;
    tile_flag = 0;
    for (int c = 0; c < NCAND; c++) begin
      sums[c] = 0;
    end
    foreach (picture_tiles[t]) begin
      tile_flag |= picture_tiles[t].ovf;
      for (int c = 0; c < NCAND; c++) begin
        sums[c] += 64'(picture_tiles[t].totals[c]);
      end
    end
    for (int c = 0; c < NCAND; c++) begin
      if (sums[c] > MAX) begin
        saturating = 1;
        sums[c] = MAX;
      end
    end
    flag = saturating | tile_flag;
    best = sums[0];
    index = 0;
    ties = 0;
    for (int c = 1; c < NCAND; c++) begin
      if (sums[c] < best) begin
        best = sums[c];
        index = c;
        ties = 0;
      end else if (sums[c] == best) begin
        ties++;
      end
    end
    if (expected_min <= MAX && (best != expected_min || index != expected_index || int'(flag) != expected_flag)) begin
      $fatal(1, "the bench missed its plan: picture %h gives %h at %0d flag %b", number, best, index, flag);
    end
    beat = '0;
    beat[15:0] = 16'(number);
    beat[20:16] = 5'(index);
    beat[24] = flag;
    beat[63:32] = 32'(best);
    beat[71:64] = 8'(NCAND);
    expected_beats.push_back(beat);
    for (int i = 0; i < NCAND / 4; i++) begin
      for (int c = 0; c < 4; c++) begin
        beat[32 * c +: 32] = 32'(sums[4 * i + c]);
      end
      expected_beats.push_back(beat);
    end
    pictures_sent++;
    tiles_sent += count;
    pictures_flagged += int'(flag);
    pictures_saturated += int'(saturating);
    pictures_tile_flag += int'(tile_flag);
    pictures_tied += int'(ties != 0);

    // open, hand the tiles to their slices, close
    pic_open = 1;
    pic_open_bit = pic;
    pic_number = 16'(number);
    if (close_mode == 0) begin
      pic_close = 1;
      pic_close_bit = pic;
      pic_count = 8'(count);
    end
    bit_busy[pic] = 1;
    tiles_outstanding[pic] += count;
    foreach (picture_tiles[t]) begin
      slice = picture_slices[t];
      if (source_tail[slice] == SOURCE_DEPTH) begin
        $fatal(1, "more than %0d tiles for slice %0d", SOURCE_DEPTH, slice);
      end
      picture_tiles[t].pic = pic;
      source_tiles[slice][source_tail[slice]] = tiles.size();
      source_tail[slice]++;
      tiles.push_back(picture_tiles[t]);
    end
    next_cycle();
    pic_open = 0;
    pic_close = 0;
    if (close_mode == 1) begin
      repeat (random_below(6)) next_cycle();
      pulse_close(pic, count);
    end else if (close_mode == 2) begin
      while (tiles_outstanding[pic] != 0) begin
        next_cycle();
      end
      repeat (random_below(20)) next_cycle();
      pulse_close(pic, count);
    end
    picture_tiles.delete();
    picture_slices.delete();
    next_bit = ~next_bit;
  endtask

  task automatic wait_results();
    while (expected_beats.size() != 0) begin
      next_cycle();
    end
    repeat (4) next_cycle();
  endtask

  // totals that sit near the corners of 32 bits
  function automatic logic [31:0] random_total(bit modest);
    logic [31:0] word;

    if (modest) begin
      return 32'(100 * random_below(4));
    end
    case (random_below(8))
      0: return 32'd0;
      1: return 32'(random_below(32'h1_0000));
      2: return random_word();
      3: return 32'hFFFF_FFFF;
      4: return 32'hFFFF_FFFF - 32'(random_below(4));
      5: return 32'h8000_0000 - 32'd2 + 32'(random_below(5));
      6: return 32'hF000_0000;
      default: begin
        word = random_word();
        return word >> random_below(32);
      end
    endcase
  endfunction

  task automatic random_picture(int number);
    totals_t totals;
    int      count;
    bit      modest;
    bit      ovf;

    count = 1 + int'(random_below(NSLICE));
    modest = random_below(3) == 0;
    for (int t = 0; t < count; t++) begin
      for (int c = 0; c < NCAND; c++) begin
        totals[c] = random_total(modest);
      end
      ovf = random_below(10) == 0;
      add_tile(int'(random_below(NSLICE)), ovf, totals);
    end
    run_picture(number, int'(random_below(3)));
  endtask

  task automatic check_status(bit expected_overflow, int expected_pictures, string step);
    if (overflow !== expected_overflow || pictures !== 32'(expected_pictures)) begin
      fail($sformatf("%s: overflow %b pictures %0d, expected %b and %0d", step, overflow, pictures,
                     expected_overflow, expected_pictures));
    end
  endtask

  initial begin
    totals_t first;
    totals_t second;
    int      seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2468_ACE1;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int s = 0; s < NSLICE; s++) begin
      source_beat[s] = 0;
      source_head[s] = 0;
      source_tail[s] = 0;
      taken[s] = 0;
    end

    repeat (3) next_cycle();
    rst_n = 1;
    next_cycle();

    // Picture 0x1234: the corner sums of two tiles. Candidate 4 reaches 2^32
    // exactly, which wraps to 0 without saturation, and candidate 11 wraps to
    // 0x10, below the true cheapest, candidate 9.
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'h0100_0000 + 32'(c);
      second[c] = 32'h0100_0000;
    end
    first[0] = 32'hF000_0000;
    second[0] = 32'hF000_0000;
    first[1] = 32'h8000_0000;
    second[1] = 32'h7FFF_FFFF;
    first[2] = 32'hFFFF_FFFF;
    second[2] = 32'h0;
    first[3] = 32'hFFFF_FFFF;
    second[3] = 32'h1;
    first[4] = 32'h1;
    second[4] = 32'hFFFF_FFFF;
    first[9] = 32'h50;
    second[9] = 32'h0;
    first[11] = 32'hFFFF_FFF0;
    second[11] = 32'h20;
    first[13] = 32'h30;
    second[13] = 32'h20;
    add_tile(0, 0, first);
    add_tile(3, 0, second);
    run_picture('h1234, 0, 64'h50, 9, 1);

    // Picture 0xBEEF: every sum lands on 0xFFFF_FFFF exactly, so no flag,
    // and the cheapest is candidate 0
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'h1000_0000 * 32'(c);
      second[c] = 32'hFFFF_FFFF - first[c];
    end
    add_tile(1, 0, first);
    add_tile(4, 0, second);
    run_picture('hBEEF, 1, MAX, 0, 0);

    // Picture 2: small sums, the middle tile carries the flag of a slice
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'(1000 - c);
    end
    add_tile(2, 0, first);
    add_tile(5, 1, first);
    add_tile(0, 0, first);
    run_picture(2, 2, 3 * 985, NCAND - 1, 1);

    // Picture 3: one clean tile, candidates 1 and 9 tie
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'h400 + 32'(c);
    end
    first[1] = 32'h10;
    first[9] = 32'h10;
    add_tile(3, 0, first);
    run_picture(3, 0, 64'h10, 1, 0);

    // Picture 4: clean again on the ring of the flagged picture 2, with
    // candidates 7 and 8 tied across a beat boundary
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'h7FFF_FFFF;
      second[c] = 32'h7FFF_FFFF;
    end
    first[7] = 32'h100;
    second[7] = 32'h0;
    first[8] = 32'h80;
    second[8] = 32'h80;
    add_tile(4, 0, first);
    add_tile(5, 0, second);
    run_picture(4, 1, 64'h100, 7, 0);

    // Picture 5: six tiles that saturate every candidate but 15, which
    // ends one below 0xFFFF_FFFF
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'h3000_0000;
    end
    first[NCAND - 1] = 32'h2AAA_AAAA;
    for (int s = 0; s < NSLICE; s++) begin
      add_tile(s, 0, first);
    end
    picture_tiles[0].totals[NCAND - 1] = 32'h2AAA_AAAA + 32'd2;
    run_picture(5, 0, MAX - 1, NCAND - 1, 1);

    // Picture 6: one tile already saturated in its slice
    for (int c = 0; c < NCAND; c++) begin
      first[c] = 32'hFFFF_FFFF;
    end
    add_tile(2, 1, first);
    run_picture(6, 2, MAX, 0, 1);
    wait_results();
    check_status(1, 7, "directed pictures");

    // status bits clear
    clear_sticky = 1;
    clear_counters = 1;
    next_cycle();
    clear_sticky = 0;
    clear_counters = 0;
    next_cycle();
    check_status(0, 0, "after the clears");

    // random pictures, two open at a time
    flag_seen = 0;
    for (int i = 0; i < RANDOM_PICTURES; i++) begin
      random_picture('h100 + i);
    end
    wait_results();
    check_status(flag_seen, RANDOM_PICTURES, "random pictures");

    $display("cre_reduction: %0d pictures of %0d tiles in %0d cycles, %0d errors", pictures_sent, tiles_sent, cycle,
             errors);
    $display("cre_reduction: %0d saturated a sum, %0d had a tile flag, %0d set the flag, %0d had tied sums",
             pictures_saturated, pictures_tile_flag, pictures_flagged, pictures_tied);
    if (errors != 0) begin
      $display("UNIT FAIL");
      $fatal(1, "cre_reduction: %0d errors", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
