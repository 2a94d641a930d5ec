module zc_read_xbar
  import zc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           stall,

  // beat leaving S2
  input  logic                           s2_beat,
  input  logic [TILE_W-1:0]              s2_tile,
  input  logic [7:0]                     s2_beat_mask,

  // macro read data, valid in the cycle after E4
  input  logic [PAIRS-1:0][SECTOR_W-1:0] pair_data,

  // east port registers
  output logic                           rsp_valid,
  output logic [TILE_W-1:0]              rsp_tile,
  output logic [7:0]                     rsp_mask,
  output logic [PAIRS*SECTOR_W-1:0]      rsp_data
);

  // beat control in S3 and after E4
  logic              s3_beat;
  logic [TILE_W-1:0] s3_tile;
  logic [7:0]        s3_mask;
  logic              e4_beat;
  logic [TILE_W-1:0] e4_tile;
  logic [7:0]        e4_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_beat <= 1'b0;
      e4_beat <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      if (!stall) begin
        s3_beat <= s2_beat;
      end
      e4_beat <= s3_beat && !stall;
      rsp_valid <= e4_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_tile <= s2_tile;
      s3_mask <= s2_beat_mask;
    end
    e4_tile <= s3_tile;
    e4_mask <= s3_mask;
  end

  // east registers, lane k from pair (k + set) mod 4
  logic east_clk;

  zc_clock_gate u_east_gate (
    .clk(clk),
    .enable(e4_beat),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    rsp_tile <= e4_tile;
    rsp_mask <= e4_mask;
    for (int k = 0; k < PAIRS; k++) begin
      logic [1:0] pair;
      pair = 2'(k) + e4_tile[1:0];
      rsp_data[k*SECTOR_W +: SECTOR_W] <= pair_data[pair];
    end
  end

endmodule
