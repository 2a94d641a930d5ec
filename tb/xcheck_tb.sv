`timescale 1ns/1ps

module xcheck_tb;
  localparam real CLK_PERIOD_NS = 0.888889;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int RETURN_DELAY = 12;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic req_valid = 0;
  logic req_ready;
  logic req_write = 0;
  logic [40:0] req_tile = 'x;
  logic [1:0] req_code = 'x;
  logic [7:0] req_mask = 'x;
  logic [1023:0] req_wdata = 'x;

  logic rsp_valid;
  logic [40:0] rsp_tile;
  logic [7:0] rsp_mask;
  logic [1023:0] rsp_data;

  logic mem_rd_req_valid;
  logic mem_rd_req_ready = 1;
  logic [40:0] mem_rd_req_tile;
  logic [7:0] mem_rd_req_mask;
  logic [3:0] mem_rd_req_id;
  logic mem_rd_valid = 0;
  logic [3:0] mem_rd_id = 'x;
  logic [2:0] mem_rd_sector = 'x;
  logic [255:0] mem_rd_data = 'x;
  logic mem_wr_valid;
  logic mem_wr_ready = 1;
  logic [40:0] mem_wr_tile;
  logic [2:0] mem_wr_sector;
  logic mem_wr_last;
  logic [255:0] mem_wr_data;

  logic ring_in_valid = 0;
  logic [43:0] ring_in_flit = 'x;
  logic ring_out_valid;
  logic [43:0] ring_out_flit;
  logic [31:0] scan_out;

  girvan_zc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'd0),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_write        (req_write),
    .req_tile         (req_tile),
    .req_code         (req_code),
    .req_mask         (req_mask),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_tile         (rsp_tile),
    .rsp_mask         (rsp_mask),
    .rsp_data         (rsp_data),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_req_tile  (mem_rd_req_tile),
    .mem_rd_req_mask  (mem_rd_req_mask),
    .mem_rd_req_id    (mem_rd_req_id),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_id        (mem_rd_id),
    .mem_rd_sector    (mem_rd_sector),
    .mem_rd_data      (mem_rd_data),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_ready     (mem_wr_ready),
    .mem_wr_tile      (mem_wr_tile),
    .mem_wr_sector    (mem_wr_sector),
    .mem_wr_last      (mem_wr_last),
    .mem_wr_data      (mem_wr_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_flit     (ring_in_flit),
    .ring_out_valid   (ring_out_valid),
    .ring_out_flit    (ring_out_flit),
    .ring_node_id     (4'd3)
  );

  always #(CLK_PERIOD_NS / 2) clk = !clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  // control outputs, and the fields that a valid output qualifies
  int errors = 0;
  bit checking = 0;

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({req_ready, rsp_valid, mem_rd_req_valid, mem_wr_valid})) begin
        $display("XCHECK: unknown control output at %0t: req_ready %b rsp_valid %b mem_rd_req_valid %b mem_wr_valid %b",
                 $time, req_ready, rsp_valid, mem_rd_req_valid, mem_wr_valid);
        errors++;
      end
      if (rsp_valid === 1'b1 && $isunknown({rsp_tile, rsp_mask})) begin
        $display("XCHECK: unknown response tile or mask at %0t", $time);
        errors++;
      end
      if (mem_rd_req_valid === 1'b1 && $isunknown({mem_rd_req_tile, mem_rd_req_mask, mem_rd_req_id})) begin
        $display("XCHECK: unknown fill request fields at %0t", $time);
        errors++;
      end
      if (mem_wr_valid === 1'b1 && $isunknown({mem_wr_tile, mem_wr_sector, mem_wr_last})) begin
        $display("XCHECK: unknown writeback fields at %0t", $time);
        errors++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) begin
        $display("XCHECK: unknown ring_out_valid at %0t", $time);
        errors++;
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_flit[43:32])) begin
        $display("XCHECK: unknown ring flit header at %0t", $time);
        errors++;
      end
    end
  end

  // memory side
  // returns carry unknown data, so that no control path may depend on sector contents
  logic [3:0] pending_id [$];
  logic [2:0] pending_sector [$];
  int pending_due [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mem_rd_req_valid === 1'b1 && mem_rd_req_ready) begin
      for (int sector = 0; sector < 8; sector++) begin
        if (mem_rd_req_mask[sector]) begin
          pending_id.push_back(mem_rd_req_id);
          pending_sector.push_back(3'(sector));
          pending_due.push_back(cycle + RETURN_DELAY + sector);
        end
      end
    end
  end

  always @(negedge clk) begin
    mem_rd_valid = 0;
    mem_rd_id = 'x;
    mem_rd_sector = 'x;
    if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
      mem_rd_valid = 1;
      mem_rd_id = pending_id.pop_front();
      mem_rd_sector = pending_sector.pop_front();
      void'(pending_due.pop_front());
    end
  end

  // requests
  task automatic request(input bit write, input logic [40:0] tile, input logic [1:0] code, input logic [7:0] mask);
    @(negedge clk);
    req_valid = 1;
    req_write = write;
    req_tile = tile;
    req_code = code;
    req_mask = mask;
    req_wdata = 'x;
    @(posedge clk);
    while (req_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    req_valid = 0;
    req_tile = 'x;
    req_code = 'x;
    req_mask = 'x;
  endtask

  task automatic ring_read(input logic [5:0] index);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_flit = {2'd0, 4'd3, index, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_flit = 'x;
  endtask

  initial begin
    repeat (6) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (4) @(posedge clk);
    checking = 1;

    // misses, a dirty line and evictions of set 5
    request(0, {36'h123456789, 5'd5}, 2'd3, 8'hff);
    request(1, {36'h123456789, 5'd5}, 2'd3, 8'h0f);
    for (int way = 1; way < 6; way++) begin
      request(1, {36'(way * 17), 5'd5}, 2'd2, 8'h0f);
      request(0, {36'(way * 17), 5'd5}, 2'd2, 8'h0f);
    end
    request(0, {36'h123456789, 5'd5}, 2'd3, 8'hf0);

    // a bad input that the check must catch: one cycle of unknown req_valid
    if ($test$plusargs("unknown_valid")) begin
      @(negedge clk);
      req_valid = 'x;
      @(negedge clk);
      req_valid = 0;
    end
    ring_read(6'd2);
    ring_read(6'd1);

    repeat (400) @(posedge clk);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown values", errors);
    $finish;
  end

  initial begin
    #20000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end
endmodule
