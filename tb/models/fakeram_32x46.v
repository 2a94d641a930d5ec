module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0] rd_out;
  input      [4:0]  addr_in;
  input             we_in;
  input      [45:0] wd_in;
  input             clk;
  input             ce_in;

  reg [45:0] memory [0:31];

  // read data lasts one cycle, so a late use of it shows as unknown
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {46{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
