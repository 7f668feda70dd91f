module pkd_bank_router_tb;

  // the smallest legal depth
  localparam int DEPTH = 6;
  localparam int LEVELS = 6;

  logic clk;
  logic rst_n;
  logic env_clear;
  logic [7:0] level0_banks;
  logic [7:0] level0_row;
  logic [127:0] level0_data;
  logic [5*8-1:0] upper_banks;
  logic [5*9-1:0] upper_row;
  logic [5*32-1:0] upper_data;
  logic pyramid_busy;
  wire [7:0] write_enable;
  wire [8*9-1:0] write_row;
  wire [8*32-1:0] write_data;
  wire [6*32-1:0] commit_count;
  wire [6*4-1:0] drop_events;
  wire overflow;
  wire [5:0] count_wrapped;
  wire env_idle;

  pkd_bank_router #(
    .QUEUE_DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .env_clear(env_clear),
    .level0_banks(level0_banks),
    .level0_row(level0_row),
    .level0_data(level0_data),
    .upper_banks(upper_banks),
    .upper_row(upper_row),
    .upper_data(upper_data),
    .pyramid_busy(pyramid_busy),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .commit_count(commit_count),
    .drop_events(drop_events),
    .overflow(overflow),
    .count_wrapped(count_wrapped),
    .env_idle(env_idle)
  );

  // reference queue of each bank: offered words enter in level order while
  // the words ahead, the head written in this cycle included, leave room
  logic [40:0] queue [8][$];
  int offered [LEVELS];
  int dropped [LEVELS];
  int drop_cycles [LEVELS];
  int errors;
  int written;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL t=%0t router: %s", $realtime, text);
  endfunction

  initial begin
    clk = 0;
    forever begin
      #6.6665 clk = 1;
      #6.6665 clk = 0;
    end
  end

  // one cycle of offers
  task automatic offer(logic [7:0] banks0, logic [5*8-1:0] banks_upper, int row);
    level0_banks = banks0;
    level0_row = 8'(row);
    upper_banks = banks_upper;
    upper_row = '0;
    for (int lane = 0; lane < 4; lane++)
      level0_data[32*lane +: 32] = {8'h00, 8'(row), 8'(lane), 8'hA0};
    for (int level = 1; level < LEVELS; level++) begin
      upper_row[9*(level-1) +: 9] = 9'(row + 16 * level);
      upper_data[32*(level-1) +: 32] = {8'(level), 8'(row), 16'hB0B0};
    end
    pyramid_busy = 1;
  endtask

  // the reference takes the offers at the rising edge, counting the head
  // that this edge writes
  always @(posedge clk) begin
    logic [40:0] word;
    bit level_dropped [LEVELS];
    bit valid;
    int occupancy;
    int taken;

    if (rst_n) begin
      for (int level = 0; level < LEVELS; level++)
        level_dropped[level] = 0;
      for (int bank = 0; bank < 8; bank++) begin
        occupancy = queue[bank].size();
        if (occupancy > 0) begin
          void'(queue[bank].pop_front());
          written++;
        end
        taken = 0;
        for (int level = 0; level < LEVELS; level++) begin
          valid = level == 0 ? level0_banks[bank] : upper_banks[8*(level-1) + bank];
          if (!valid)
            continue;
          if (level == 0)
            word = {1'b0, level0_row, level0_data[32*(bank % 4) +: 32]};
          else
            word = {upper_row[9*(level-1) +: 9], upper_data[32*(level-1) +: 32]};
          offered[level]++;
          if (occupancy + taken < DEPTH) begin
            queue[bank].push_back(word);
            taken++;
          end else begin
            dropped[level]++;
            level_dropped[level] = 1;
          end
        end
      end
      for (int level = 0; level < LEVELS; level++)
        if (level_dropped[level])
          drop_cycles[level]++;
    end
  end

  task automatic idle();
    level0_banks = '0;
    upper_banks = '0;
    pyramid_busy = 0;
  endtask

  // write ports against the reference; the head leaves at the rising edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (write_enable[bank] !== (queue[bank].size() > 0))
          fail($sformatf("bank %0d write enable %b with %0d words queued", bank, write_enable[bank], queue[bank].size()));
        else if (write_enable[bank]) begin
          if ({write_row[9*bank +: 9], write_data[32*bank +: 32]} !== queue[bank][0])
            fail($sformatf("bank %0d writes %h, expected %h", bank, {write_row[9*bank +: 9], write_data[32*bank +: 32]}, queue[bank][0]));
        end
      end
    end
  end

  task automatic cycle_with(logic [7:0] banks0, logic [5*8-1:0] banks_upper, int row);
    @(negedge clk);
    offer(banks0, banks_upper, row);
  endtask

  initial begin
    logic [5*8-1:0] all_upper_bank0;
    int expected_count;

    errors = 0;
    written = 0;
    for (int level = 0; level < LEVELS; level++) begin
      offered[level] = 0;
      dropped[level] = 0;
      drop_cycles[level] = 0;
    end
    rst_n = 0;
    env_clear = 0;
    idle();
    level0_row = '0;
    level0_data = '0;
    upper_row = '0;
    upper_data = '0;
    repeat (4)
      @(negedge clk);
    rst_n = 1;
    repeat (2)
      @(negedge clk);

    // every level on bank 0 in each of four cycles: 24 words for 6 places,
    // so the queue overflows and the dropped words must still be counted
    all_upper_bank0 = '0;
    for (int level = 1; level < LEVELS; level++)
      all_upper_bank0[8*(level-1)] = 1'b1;
    for (int row = 0; row < 4; row++)
      cycle_with(8'h0F, all_upper_bank0, row);

    // then ordinary traffic on other banks, which must all be written
    for (int row = 4; row < 12; row++)
      cycle_with(8'(8'h0F << (4 * (row % 2))), 40'(1) << (8 * (row % 5) + 1 + row % 7), row);
    @(negedge clk);
    idle();
    repeat (3 * DEPTH)
      @(negedge clk);

    // results
    if (dropped[1] + dropped[2] + dropped[3] + dropped[4] + dropped[5] == 0)
      fail("the flood dropped nothing: the bench did not overflow the queue");
    if (overflow !== 1'b1)
      fail("overflow flag not set after dropped words");
    for (int level = 0; level < LEVELS; level++) begin
      int expected_events;
      expected_events = drop_cycles[level] > 15 ? 15 : drop_cycles[level];
      if (drop_events[4*level +: 4] !== 4'(expected_events))
        fail($sformatf("level %0d drop events %0d, expected %0d", level, drop_events[4*level +: 4], expected_events));
      expected_count = offered[level];
      if (commit_count[32*level +: 32] !== 32'(expected_count))
        fail($sformatf("level %0d count %0d after %0d offered words (%0d dropped)", level, commit_count[32*level +: 32], expected_count, dropped[level]));
    end
    for (int bank = 0; bank < 8; bank++)
      if (queue[bank].size() != 0)
        fail($sformatf("bank %0d still holds %0d words", bank, queue[bank].size()));
    if (env_idle !== 1'b1)
      fail("not idle after the queues drained");
    if (count_wrapped !== 6'b0)
      fail("count wrapped");

    // a clear empties the counts and the flags
    @(negedge clk);
    env_clear = 1;
    @(negedge clk);
    env_clear = 0;
    @(negedge clk);
    if (overflow !== 1'b0 || drop_events !== '0 || commit_count !== '0)
      fail("clear left counts or flags");

    $display("router: %0d words written, dropped per level %0d %0d %0d %0d %0d %0d", written, dropped[0], dropped[1], dropped[2], dropped[3], dropped[4], dropped[5]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL router: %0d failures", errors);
    $finish;
  end

endmodule
