module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg latched_enable;

  // latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched_enable <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched_enable;

endmodule
