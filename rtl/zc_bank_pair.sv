module zc_bank_pair
  import zc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall,

  // S2 access for this pair
  input  logic                s2_read,
  input  logic                s2_write,
  input  logic [ROW_W-1:0]    s2_row,
  input  logic [SECTOR_W-1:0] s2_wdata,

  // writeback read
  input  logic                wb_want,
  input  logic [ROW_W-1:0]    wb_row,
  output logic                wb_grant,

  // fill merge
  input  logic                merge_want,
  input  logic [ROW_W-1:0]    merge_row,
  input  logic [SECTOR_W-1:0] merge_data,
  input  logic                merge_forward,
  output logic                merge_open,
  output logic                merge_grant,

  output logic                refused,
  output logic [SECTOR_W-1:0] read_data
);

  // S3 registers
  logic                s3_write;
  logic [ROW_W-1:0]    s3_row;
  logic [SECTOR_W-1:0] s3_wdata;
  logic                s3_data_clk;

  // a held S3 write retries only in the pairs that refused it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write <= 1'b0;
    end else if (stall) begin
      s3_write <= s3_write && refused;
    end else begin
      s3_write <= s2_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_row <= s2_row;
    end
  end

  // arbitration for the next macro edge: hit read, writeback read, depth-test write, fill merge
  logic next_read;
  logic next_write;
  logic wb_wins;
  logic merge_wins;
  logic grant_read;
  logic grant_write;

  assign next_read = stall ? 1'b0 : s2_read;
  assign next_write = stall ? s3_write && refused : s2_write;
  assign wb_wins = wb_want && !wb_grant && !next_read;
  assign merge_wins = merge_want && !merge_grant && !next_read && !next_write && !wb_wins;

  // merge data, registered in the channel while a merge waits and held through its
  // grant. a write parking into the merged sector at the winning edge puts its data
  // in S3 instead, which no depth-test write of this pair needs in that cycle
  logic                merge_clk;
  logic [SECTOR_W-1:0] merge_wdata;
  logic                merge_from_s3;

  zc_clock_gate u_merge_data_gate (
    .clk(clk),
    .enable(merge_want && !merge_grant),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_wdata <= merge_data;
    merge_from_s3 <= merge_forward;
  end

  zc_clock_gate u_s3_data_gate (
    .clk(clk),
    .enable((!stall && s2_write) || (merge_wins && merge_forward)),
    .test_enable(scan_en),
    .gated_clk(s3_data_clk)
  );

  always_ff @(posedge s3_data_clk) begin
    s3_wdata <= s2_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read <= 1'b0;
      grant_write <= 1'b0;
      wb_grant <= 1'b0;
      merge_grant <= 1'b0;
      refused <= 1'b0;
    end else begin
      grant_read <= next_read;
      grant_write <= next_write && !wb_wins;
      wb_grant <= wb_wins;
      merge_grant <= merge_wins;
      refused <= next_write && wb_wins;
    end
  end

  // macros, each holding half of the sector
  logic                enable;
  logic                write;
  logic [ROW_W-1:0]    address;
  logic [SECTOR_W-1:0] write_data;

  // a waiting merge would win this cycle. the fill engine reads it for merges that no return
  // holds back, and so keeps the return check off its path
  assign merge_open = !merge_grant && !next_read && !next_write && !wb_wins;
  assign enable = grant_read || grant_write || wb_grant || merge_grant;
  assign write = grant_write || merge_grant;
  assign write_data = (merge_grant && !merge_from_s3) ? merge_wdata : s3_wdata;

  always_comb begin
    if (wb_grant) begin
      address = wb_row;
    end else if (merge_grant) begin
      address = merge_row;
    end else begin
      address = s3_row;
    end
  end

  zc_data_ram u_ram_low (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[HALF_W-1:0]),
    .read_data(read_data[HALF_W-1:0])
  );

  zc_data_ram u_ram_high (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[SECTOR_W-1:HALF_W]),
    .read_data(read_data[SECTOR_W-1:HALF_W])
  );

endmodule
