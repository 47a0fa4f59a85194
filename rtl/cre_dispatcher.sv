// Tile dispatcher. Each descriptor goes, in order, to a holding register of
// the slice it names, tagged with the bit of its picture; at most two
// pictures are open, and a picture keeps its bit until the last beat of its
// result has been transferred at m_res. The reduction learns each picture's
// number at its first tile and its tile count when its last tile leaves. A
// pending candidate set is taken at the first point where no picture takes
// more tiles, every open picture has all its totals and the init sweep has
// drained.
module cre_dispatcher
  import cre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // descriptors {picture, tiles, first, slice}
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [27:0]       desc_data,

  // slice tile ports
  output logic [NSLICE-1:0] tile_valid,
  input  logic [NSLICE-1:0] tile_ready,
  output logic [NSLICE-1:0] tile_pic,
  input  logic [NSLICE-1:0] slice_busy,

  // pictures, to and from the reduction
  output logic              pic_open,
  output logic              pic_open_bit,
  output logic [15:0]       pic_number,
  output logic              pic_close,
  output logic              pic_close_bit,
  output logic [7:0]        pic_count,
  input  logic [1:0]        pic_complete,
  input  logic [1:0]        pic_done,
  input  logic [1:0]        pic_sent,

  // candidate set
  input  logic              set_write,
  input  logic [12:0]       cand_set,
  output logic [12:0]       cand_active,
  input  logic              engine_idle,

  // status
  input  logic              clear_sticky,
  output logic              pending,
  output logic              idle,
  output logic              bad_slice
);

  logic [NSLICE-1:0] tile_valid_q;
  logic [NSLICE-1:0] tile_pic_q;
  logic [1:0]        open_q;
  logic [1:0]        unsent_q;
  logic              newest_q;
  logic              accepting_q;
  logic [7:0]        tiles_q;
  logic [7:0]        sent_q;
  logic              pending_q;
  logic [12:0]       active_q;
  logic              idle_q;
  logic              bad_q;
  logic              open_event_q;
  logic              open_bit_q;
  logic [15:0]       number_q;
  logic              close_event_q;
  logic              close_bit_q;
  logic [7:0]        count_q;

  logic [2:0]        field_slice;
  logic              field_first;
  logic [7:0]        field_tiles;
  logic [15:0]       field_picture;
  logic              bad;
  logic [2:0]        target;
  logic [NSLICE-1:0] target_hot;
  logic              slot_free;
  logic              opens;
  logic              early_close;
  logic              new_bit;
  logic [7:0]        new_tiles;
  logic [7:0]        sent_next;
  logic              last_tile;
  logic              dispatch;
  logic              take;

  // descriptor fields
  assign field_slice = desc_data[2:0];
  assign field_first = desc_data[3];
  assign field_tiles = desc_data[11:4];
  assign field_picture = desc_data[27:12];

  // slices 6 and 7 fold onto 0 and 1
  assign bad = field_slice[2] & field_slice[1];
  assign target = bad ? {2'b00, field_slice[0]} : field_slice;

  always_comb begin
    for (int s = 0; s < NSLICE; s++) begin
      target_hot[s] = (target == 3'(s));
    end
  end

  assign slot_free = ~|(tile_valid_q & target_hot);

  // A descriptor without an open picture to join opens a picture of one tile
  // with number 0. A first tile that arrives while the newest picture still
  // expects tiles closes that picture with the tiles it has, one cycle ahead.
  assign opens = field_first | ~accepting_q;
  assign early_close = desc_valid & field_first & accepting_q;
  assign new_bit = ~newest_q;
  assign new_tiles = (field_first && field_tiles != 8'd0) ? field_tiles : 8'd1;
  assign sent_next = sent_q + 8'd1;

  always_comb begin
    dispatch = 1'b0;
    last_tile = 1'b0;
    if (desc_valid && !early_close && slot_free) begin
      if (opens) begin
        dispatch = ~open_q[new_bit] & ~unsent_q[new_bit] & ~pending_q;
        last_tile = (new_tiles == 8'd1);
      end else begin
        dispatch = 1'b1;
        last_tile = (sent_next == tiles_q);
      end
    end
  end

  assign desc_ready = dispatch;

  // tile holding registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid_q <= '0;
    end else begin
      tile_valid_q <= (tile_valid_q & ~tile_ready) | ({NSLICE{dispatch}} & target_hot);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLICE; s++) begin
      if (dispatch && target_hot[s]) begin
        tile_pic_q[s] <= opens ? new_bit : newest_q;
      end
    end
  end

  // picture tracking: open_q until the picture's result is formed, then
  // unsent_q until its last beat has been transferred at m_res
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      unsent_q <= '0;
      newest_q <= 1'b1;
      accepting_q <= 1'b0;
    end else begin
      open_q <= open_q & ~pic_done;
      unsent_q <= (unsent_q | pic_done) & ~pic_sent;
      if (dispatch && opens) begin
        open_q[new_bit] <= 1'b1;
        newest_q <= new_bit;
      end
      if (early_close || (dispatch && last_tile)) begin
        accepting_q <= 1'b0;
      end else if (dispatch && opens) begin
        accepting_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      if (opens) begin
        tiles_q <= new_tiles;
        sent_q <= 8'd1;
      end else begin
        sent_q <= sent_next;
      end
    end
  end

  // picture events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_event_q <= 1'b0;
      close_event_q <= 1'b0;
    end else begin
      open_event_q <= dispatch & opens;
      close_event_q <= early_close | (dispatch & last_tile);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch && opens) begin
      open_bit_q <= new_bit;
      number_q <= field_first ? field_picture : 16'd0;
    end
    if (early_close) begin
      close_bit_q <= newest_q;
      count_q <= sent_q;
    end else if (dispatch && last_tile) begin
      close_bit_q <= opens ? new_bit : newest_q;
      count_q <= opens ? 8'd1 : tiles_q;
    end
  end

  // candidate set
  // pending comes out of reset set, so the reset value of CAND_SET is taken
  // in the first cycle and CAND_ACTIVE needs no reset value of its own
  assign take = pending_q & ~accepting_q & engine_idle
              & (~open_q[0] | pic_complete[0])
              & (~open_q[1] | pic_complete[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b1;
    end else if (set_write) begin
      pending_q <= 1'b1;
    end else if (take) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      active_q <= cand_set;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
      bad_q <= 1'b0;
    end else begin
      idle_q <= ~|open_q & ~|unsent_q & ~desc_valid & ~|tile_valid_q & ~|slice_busy;
      if (clear_sticky) begin
        bad_q <= 1'b0;
      end else if (dispatch && bad) begin
        bad_q <= 1'b1;
      end
    end
  end

  assign tile_valid = tile_valid_q;
  assign tile_pic = tile_pic_q;
  assign pic_open = open_event_q;
  assign pic_open_bit = open_bit_q;
  assign pic_number = number_q;
  assign pic_close = close_event_q;
  assign pic_close_bit = close_bit_q;
  assign pic_count = count_q;
  assign cand_active = active_q;
  assign pending = pending_q;
  assign idle = idle_q;
  assign bad_slice = bad_q;

endmodule
