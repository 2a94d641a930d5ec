module zc_counters (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         count_hit,
  input  logic         count_miss,
  input  logic [1:0]   count_sector,
  input  logic         count_race_stall,
  input  logic [3:0]   enable_ring,
  input  logic         snapshot_request_ring,
  input  logic         snapshot_clear_ring,
  output logic         snapshot_ack,
  output logic [127:0] snapshot_data
);

  logic [3:0] enable;
  logic       request;

  // ring crossings
  zc_sync #(
    .WIDTH(4)
  ) u_enable_sync (
    .clk(clk),
    .data_in(enable_ring),
    .data_out(enable)
  );

  zc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .data_in(snapshot_request_ring),
    .data_out(request)
  );

  // enabled events
  logic       hit_event;
  logic       miss_event;
  logic [1:0] sector_event;
  logic       race_stall_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      sector_event <= 2'd0;
      race_stall_event <= 1'b0;
    end else begin
      hit_event <= count_hit && enable[0];
      miss_event <= count_miss && enable[1];
      sector_event <= enable[2] ? count_sector : 2'd0;
      race_stall_event <= count_race_stall && enable[3];
    end
  end

  // snapshot request edge
  logic take;
  logic restart;

  assign take = request != snapshot_ack;
  assign restart = take && snapshot_clear_ring;

  // the acknowledge has no reset and follows the request in every cycle. a request
  // made during a clk reset is answered within the reset, with the cleared snapshot.
  always_ff @(posedge clk) begin
    snapshot_ack <= request;
  end

  // counters
  // a clearing snapshot keeps the event of its own cycle for the next period
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] sector_count;
  logic [31:0] race_stall_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_count <= 32'd0;
    end else if (restart) begin
      hit_count <= {31'd0, hit_event};
    end else if (hit_event) begin
      hit_count <= hit_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_count <= 32'd0;
    end else if (restart) begin
      miss_count <= {31'd0, miss_event};
    end else if (miss_event) begin
      miss_count <= miss_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector_count <= 32'd0;
    end else if (restart) begin
      sector_count <= {30'd0, sector_event};
    end else if (sector_event != 2'd0) begin
      sector_count <= sector_count + {30'd0, sector_event};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      race_stall_count <= 32'd0;
    end else if (restart) begin
      race_stall_count <= {31'd0, race_stall_event};
    end else if (race_stall_event) begin
      race_stall_count <= race_stall_count + 32'd1;
    end
  end

  // snapshot registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_data <= 128'd0;
    end else if (take) begin
      snapshot_data <= {race_stall_count, sector_count, miss_count, hit_count};
    end
  end

endmodule
