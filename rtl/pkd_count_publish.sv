module pkd_count_publish (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         env_clear,

  // binary counts and flags
  input  logic [191:0] commit_count,
  input  logic [23:0]  drop_events,
  input  logic [5:0]   segment_count,
  input  logic [7:0]   ignored_count,
  input  logic         table_full,
  input  logic         armed,
  input  logic         running,
  input  logic         closed,
  input  logic         overflow,
  input  logic [5:0]   count_wrapped,

  // published to clk_rd
  output logic [29:0]  level0_gray,
  output logic [159:0] level_gray,
  output logic [23:0]  drop_gray,
  output logic [5:0]   segment_gray,
  output logic [7:0]   ignored_gray,
  output logic [10:0]  status_flags
);

  logic [7:0]   reset_age;
  logic         reset_cleared;
  logic [29:0]  level0_groups;
  logic [29:0]  level0_next;
  logic [159:0] level_next;
  logic [23:0]  drop_next;

  // level 0 counts groups of four words
  assign level0_groups = commit_count[31:2];

  level0_whole_groups: assert property (@(posedge clk) disable iff (!rst_n) commit_count[1:0] == 2'b00);
  assign level0_next = level0_groups ^ (level0_groups >> 1);

  for (genvar level = 1; level < 6; level++) begin : g_level
    assign level_next[32*(level-1) +: 32] = commit_count[32*level +: 32] ^ (commit_count[32*level +: 32] >> 1);
  end

  for (genvar level = 0; level < 6; level++) begin : g_drop
    assign drop_next[4*level +: 4] = drop_events[4*level +: 4] ^ (drop_events[4*level +: 4] >> 1);
  end

  // The published registers have no asynchronous reset, because a reset would
  // change many bits while clk_rd may still read them. They hold while the
  // reset is seen and clear eight cycles on, once clk_rd holds its copies at zero.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[6:0], 1'b1};
    end
  end

  assign reset_cleared = reset_age[7];

  always_ff @(posedge clk) begin
    if (reset_cleared || env_clear) begin
      level0_gray <= '0;
      level_gray <= '0;
      drop_gray <= '0;
      segment_gray <= '0;
      ignored_gray <= '0;
      status_flags <= '0;
    end else if (rst_n) begin
      level0_gray <= level0_next;
      level_gray <= level_next;
      drop_gray <= drop_next;
      segment_gray <= segment_count ^ (segment_count >> 1);
      ignored_gray <= ignored_count ^ (ignored_count >> 1);
      status_flags <= {count_wrapped, overflow, closed, running, armed, table_full};
    end
  end

endmodule
