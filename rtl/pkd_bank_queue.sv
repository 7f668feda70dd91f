module pkd_bank_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [5:0]      lane_valid,
  input  logic [6*9-1:0]  lane_row,
  input  logic [6*32-1:0] lane_data,
  output logic [5:0]      lane_drop,
  output logic            write_enable,
  output logic [8:0]      write_row,
  output logic [31:0]     write_data,
  output logic            empty
);

  localparam int LANES = 6;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   occupancy;

  // lane rank in level order
  logic [2:0] rank [LANES];

  always_comb begin
    rank[0] = 3'd0;
    for (int lane = 1; lane < LANES; lane++) begin
      rank[lane] = rank[lane-1] + 3'(lane_valid[lane-1]);
    end
  end

  // acceptance
  // A lane is taken while the words ahead of it, the head that is written in
  // this cycle included, number fewer than QUEUE_DEPTH. A taken lane then
  // lands rank places behind the tail, so the entries below are chosen from
  // the pointers and the rank alone, which keeps the compare off that path.
  logic [LANES-1:0] accept;
  logic [2:0]       accepted;

  always_comb begin
    accepted = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = lane_valid[lane] && (32'(occupancy) + 32'(rank[lane]) < QUEUE_DEPTH);
      lane_drop[lane] = lane_valid[lane] && !accept[lane];
      accepted = accepted + 3'(accept[lane]);
    end
  end

  // entry writes
  logic [POINTER_WIDTH-1:0] distance [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   entry_free;
  logic [QUEUE_DEPTH-1:0]   entry_write;
  logic [40:0]              entry_next [QUEUE_DEPTH];

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (entry >= 32'(write_pointer)) begin
        distance[entry] = POINTER_WIDTH'(entry - 32'(write_pointer));
      end else begin
        distance[entry] = POINTER_WIDTH'(entry + QUEUE_DEPTH - 32'(write_pointer));
      end
      entry_free[entry] = 32'(distance[entry]) + 32'(occupancy) < QUEUE_DEPTH;
    end
  end

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_write[entry] = 1'b0;
      entry_next[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && entry_free[entry] && 32'(rank[lane]) == 32'(distance[entry])) begin
          entry_write[entry] = 1'b1;
          entry_next[entry] = entry_next[entry] | {lane_row[9*lane +: 9], lane_data[32*lane +: 32]};
        end
      end
    end
  end

  // storage, one clock gate per entry
  logic [40:0] storage [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [40:0] stored;

    pkd_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_next[entry];
    end

    assign storage[entry] = stored;
  end

  // head to the bank port
  assign write_enable = occupancy != '0;
  assign write_row = storage[read_pointer][40:32];
  assign write_data = storage[read_pointer][31:0];
  assign empty = !write_enable;

  // pointers
  logic [POINTER_WIDTH:0] write_sum;
  logic [POINTER_WIDTH:0] read_sum;

  always_comb begin
    write_sum = (POINTER_WIDTH + 1)'(32'(write_pointer) + 32'(accepted));
    if (32'(write_sum) >= QUEUE_DEPTH) begin
      write_sum = (POINTER_WIDTH + 1)'(32'(write_sum) - QUEUE_DEPTH);
    end
    read_sum = (POINTER_WIDTH + 1)'(32'(read_pointer) + 32'(write_enable));
    if (32'(read_sum) >= QUEUE_DEPTH) begin
      read_sum = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      write_pointer <= write_sum[POINTER_WIDTH-1:0];
      read_pointer <= read_sum[POINTER_WIDTH-1:0];
      occupancy <= COUNT_WIDTH'(32'(occupancy) + 32'(accepted) - 32'(write_enable));
    end
  end

  queue_bound : assert property (@(posedge clk) disable iff (!rst_n) 32'(occupancy) <= QUEUE_DEPTH);

endmodule
