module zc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan shift drives the logic straight from the reset port. the two terms are kept
  // apart, so that test_mode low cuts the port off in the netlist as well as in the RTL
  (* keep *) logic bypass;
  (* keep *) logic synchronized;

  assign bypass = test_mode & reset_n;
  assign synchronized = !test_mode & second_stage;
  assign reset_n_sync = bypass | synchronized;

endmodule
