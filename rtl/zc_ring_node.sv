module zc_ring_node (
  input  logic         ring_clk,
  input  logic         reset_n,
  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_flit,
  input  logic [3:0]   ring_node_id,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_flit,
  output logic [3:0]   counter_enable,
  output logic         snapshot_request,
  output logic         snapshot_clear,
  input  logic         snapshot_ack,
  input  logic [127:0] snapshot_data
);

  localparam logic [5:0] INDEX_CONTROL = 6'd0;
  localparam logic [5:0] INDEX_SNAPSHOT = 6'd1;
  localparam logic [5:0] INDEX_HIT = 6'd2;
  localparam logic [5:0] INDEX_MISS = 6'd3;
  localparam logic [5:0] INDEX_SECTOR = 6'd4;
  localparam logic [5:0] INDEX_RACE_STALL = 6'd5;

  // input registers
  logic        in_valid;
  logic [43:0] in_flit;
  logic [3:0]  node_id;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_flit <= ring_in_flit;
    end
  end

  always_ff @(posedge ring_clk) begin
    node_id <= ring_node_id;
  end

  // flit decode
  logic [1:0]  kind;
  logic [3:0]  target;
  logic [5:0]  index;
  logic [31:0] data;
  logic        own_request;
  logic        write_control;
  logic        write_snapshot;

  assign kind = in_flit[43:42];
  assign target = in_flit[41:38];
  assign index = in_flit[37:32];
  assign data = in_flit[31:0];

  assign own_request = in_valid && !kind[1] && target == node_id;
  assign write_control = own_request && kind[0] && index == INDEX_CONTROL;
  assign write_snapshot = own_request && kind[0] && index == INDEX_SNAPSHOT && data[0];

  // control register
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      counter_enable <= 4'd0;
    end else if (write_control) begin
      counter_enable <= data[3:0];
    end
  end

  // acknowledge crossing
  logic acknowledge;
  logic busy;

  zc_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(ring_clk),
    .data_in(snapshot_ack),
    .data_out(acknowledge)
  );

  assign busy = snapshot_request != acknowledge;

  // snapshot request
  // a snapshot write that finds a snapshot open waits in pending until the
  // acknowledge is back. after a reset this also holds back a new request while
  // the acknowledge still answers the request level from before the reset.
  logic pending;
  logic pending_clear;
  logic start_wanted;
  logic clear_wanted;

  assign start_wanted = pending || write_snapshot;
  assign clear_wanted = (pending && pending_clear) || (write_snapshot && data[1]);

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
      snapshot_clear <= 1'b0;
      pending <= 1'b0;
      pending_clear <= 1'b0;
    end else if (start_wanted && !busy) begin
      snapshot_request <= !snapshot_request;
      snapshot_clear <= clear_wanted;
      pending <= 1'b0;
      pending_clear <= 1'b0;
    end else if (write_snapshot) begin
      pending <= 1'b1;
      pending_clear <= clear_wanted;
    end
  end

  // register read
  // counter values are taken from the clk domain only while no snapshot is open,
  // which makes the acknowledge synchronizer the qualifier of every bit.
  logic [127:0] stable_data;
  logic [31:0]  read_value;

  assign stable_data = busy ? 128'd0 : snapshot_data;

  always_comb begin
    case (index)
      INDEX_CONTROL: read_value = {28'd0, counter_enable};
      INDEX_SNAPSHOT: read_value = {31'd0, busy || pending};
      INDEX_HIT: read_value = stable_data[31:0];
      INDEX_MISS: read_value = stable_data[63:32];
      INDEX_SECTOR: read_value = stable_data[95:64];
      INDEX_RACE_STALL: read_value = stable_data[127:96];
      default: read_value = 32'd0;
    endcase
  end

  // output registers
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_request && kind[0]) begin
      ring_out_flit <= {2'b11, target, index, data};
    end else if (own_request) begin
      ring_out_flit <= {2'b10, target, index, read_value};
    end else if (in_valid) begin
      ring_out_flit <= in_flit;
    end
  end

endmodule
