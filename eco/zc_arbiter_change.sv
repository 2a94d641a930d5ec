module zc_arbiter_change (
  input  logic count_low_n,
  input  logic count_high_n,
  input  logic forward,
  input  logic read_next,
  input  logic waiting,
  input  logic write_next,
  input  logic merge_next,
  input  logic refused_next,
  input  logic in_reset,
  output logic merge_wins,
  output logic write_wins,
  output logic refuse,
  output logic count_low_next,
  output logic count_high_next
);

  logic write_taken;
  logic count_up;

  // an urgent merge, with a count of 2, takes a present write unless a hit read comes or its data is forwarded
  assign write_taken = !count_high_n && count_low_n && !forward && !read_next && waiting && write_next;
  assign merge_wins = merge_next || write_taken;
  assign write_wins = write_next && !write_taken;
  assign refuse = refused_next || write_taken;

  // the count rises while the merge waits and loses, holds at 2, and clears otherwise
  assign count_up = !in_reset && !merge_next && !write_taken && waiting;
  assign count_low_next = count_up && count_high_n && count_low_n;
  assign count_high_next = count_up && (count_high_n != count_low_n);

endmodule
