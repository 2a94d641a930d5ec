`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 200;

  logic clk = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // shift mode: both clock ports carry the tester's shift clock, resets are held inactive
  girvan_zc dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (clk),
    .ring_rst_n       (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (1'b0),
    .req_ready        (),
    .req_write        (1'b0),
    .req_tile         ('0),
    .req_code         ('0),
    .req_mask         ('0),
    .req_wdata        ('0),
    .rsp_valid        (),
    .rsp_tile         (),
    .rsp_mask         (),
    .rsp_data         (),
    .mem_rd_req_valid (),
    .mem_rd_req_ready (1'b0),
    .mem_rd_req_tile  (),
    .mem_rd_req_mask  (),
    .mem_rd_req_id    (),
    .mem_rd_valid     (1'b0),
    .mem_rd_id        ('0),
    .mem_rd_sector    ('0),
    .mem_rd_data      ('0),
    .mem_wr_valid     (),
    .mem_wr_ready     (1'b0),
    .mem_wr_tile      (),
    .mem_wr_sector    (),
    .mem_wr_last      (),
    .mem_wr_data      (),
    .ring_in_valid    (1'b0),
    .ring_in_flit     ('0),
    .ring_out_valid   (),
    .ring_out_flit    (),
    .ring_node_id     (4'd0)
  );

  always #(SHIFT_PERIOD_NS / 2) clk = !clk;

  // a random stream into every chain, compared at each output one chain length later
  int longest;
  int errors = 0;
  int checked = 0;
  logic [31:0] sent [$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < 32; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = $urandom;
      sent.push_back(scan_in);
      @(posedge clk);
      #1;
      for (int chain = 0; chain < 32; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          logic expected;
          expected = sent[cycle - CHAIN_LENGTH[chain] + 1][chain] ^ CHAIN_INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 10)
              $display("SCAN: chain %0d cycle %0d: out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
      end
    end

    if (errors == 0 && checked > 0)
      $display("SCAN SHIFT PASS: %0d bits checked on 32 chains, longest %0d", checked, longest);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end
endmodule
