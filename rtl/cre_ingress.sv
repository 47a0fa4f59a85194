// Skid buffers for the six bin streams and the descriptor stream at the south pins.
module cre_ingress
  import cre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // bin pins
  input  logic [NSLICE*16-1:0]         s_bin_tdata,
  input  logic [NSLICE-1:0]            s_bin_tvalid,
  output logic [NSLICE-1:0]            s_bin_tready,
  input  logic [NSLICE-1:0]            s_bin_tlast,
  input  logic [NSLICE-1:0]            s_bin_tuser,

  // descriptor pins
  input  logic [63:0]                  s_desc_tdata,
  input  logic                         s_desc_tvalid,
  output logic                         s_desc_tready,

  // bin streams to the slices
  output logic [NSLICE-1:0][15:0]      bin_tdata,
  output logic [NSLICE-1:0]            bin_tvalid,
  input  logic [NSLICE-1:0]            bin_tready,
  output logic [NSLICE-1:0]            bin_tlast,
  output logic [NSLICE-1:0]            bin_tuser,

  // descriptor fields {picture, tiles, first, slice} to the dispatcher
  output logic                         desc_valid,
  input  logic                         desc_ready,
  output logic [27:0]                  desc_data
);

  localparam int BEAT_W = 13;

  // The skid buffers' readies are registers that the block reset clears, so
  // they still read 1 at the first edge at which that reset acts. The reset
  // also forces them to 0 at the pins, so that no beat is taken from that
  // edge until the block leaves reset.
  logic [NSLICE-1:0] bin_skid_ready;
  logic              desc_skid_ready;

  assign s_bin_tready = bin_skid_ready & {NSLICE{rst_n}};
  assign s_desc_tready = desc_skid_ready & rst_n;

  // bin streams, reserved bits 15:13 dropped
  for (genvar s = 0; s < NSLICE; s++) begin : g_bin
    logic [BEAT_W+1:0] beat_in;
    logic [BEAT_W+1:0] beat_out;

    assign beat_in = {s_bin_tlast[s], s_bin_tuser[s], s_bin_tdata[16*s +: BEAT_W]};

    cre_skid #(
      .WIDTH (BEAT_W + 2)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (s_bin_tvalid[s]),
      .in_ready  (bin_skid_ready[s]),
      .in_data   (beat_in),
      .out_valid (bin_tvalid[s]),
      .out_ready (bin_tready[s]),
      .out_data  (beat_out)
    );

    assign bin_tdata[s] = {3'b000, beat_out[BEAT_W-1:0]};
    assign bin_tuser[s] = beat_out[BEAT_W];
    assign bin_tlast[s] = beat_out[BEAT_W+1];
  end

  // descriptor, reserved bits 63:32 and 7:4 dropped
  cre_skid #(
    .WIDTH (28)
  ) u_desc_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_desc_tvalid),
    .in_ready  (desc_skid_ready),
    .in_data   ({s_desc_tdata[31:8], s_desc_tdata[3:0]}),
    .out_valid (desc_valid),
    .out_ready (desc_ready),
    .out_data  (desc_data)
  );

endmodule
