module bank_duty (
  input logic       acq_clock,
  input logic       rd_clock,
  input logic       smp_valid,
  input logic       ring_strobe_in,
  input logic       ring_strobe_out,
  input logic       rd_req_valid,
  input logic [7:0] write_enable,
  input logic [7:0] write_closing,
  input logic [7:0] read_enable,
  input logic [7:0] write_clock,
  input logic [7:0] read_clock
);

  localparam int PHASES = 4;
  localparam string PHASE_NAME[PHASES] = '{"streaming", "ring", "readback", "idle"};

  longint acq_cycles[PHASES];
  longint rd_cycles[PHASES];
  longint writes[8][PHASES];
  longint write_open[8][PHASES];
  longint reads[8][PHASES];
  longint read_open[8][PHASES];
  longint write_edges[8];
  longint read_edges[8];

  initial begin
    for (int phase = 0; phase < PHASES; phase++) begin
      acq_cycles[phase] = 0;
      rd_cycles[phase] = 0;
      for (int bank = 0; bank < 8; bank++) begin
        writes[bank][phase] = 0;
        write_open[bank][phase] = 0;
        reads[bank][phase] = 0;
        read_open[bank][phase] = 0;
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      write_edges[bank] = 0;
      read_edges[bank] = 0;
    end
  end

  // Phases overlap in the workload, since the bench reads in the background while it streams.
  // Each cycle goes to the first phase that holds, in the order of PHASE_NAME.
  function automatic int phase_now();
    if (smp_valid === 1'b1)
      return 0;
    if (ring_strobe_in === 1'b1 || ring_strobe_out === 1'b1)
      return 1;
    if (rd_req_valid === 1'b1)
      return 2;
    return 3;
  endfunction

  // An unknown enable, before the first reset, counts as open, because the gate may pass the edge.
  always @(posedge acq_clock) begin
    automatic int phase = phase_now();
    acq_cycles[phase]++;
    for (int bank = 0; bank < 8; bank++) begin
      if (write_enable[bank] === 1'b1)
        writes[bank][phase]++;
      if ((write_enable[bank] || write_closing[bank]) !== 1'b0)
        write_open[bank][phase]++;
    end
  end

  always @(posedge rd_clock) begin
    automatic int phase = phase_now();
    rd_cycles[phase]++;
    for (int bank = 0; bank < 8; bank++) begin
      if (read_enable[bank] === 1'b1)
        reads[bank][phase]++;
      if (read_enable[bank] !== 1'b0)
        read_open[bank][phase]++;
    end
  end

  // rising edges at the macro clock pins
  for (genvar bank = 0; bank < 8; bank++) begin : g_edges
    always @(posedge write_clock[bank])
      write_edges[bank]++;
    always @(posedge read_clock[bank])
      read_edges[bank]++;
  end

  final begin
    $display("BANK DUTY time %0.3f ns", $realtime);
    $display("BANK DUTY %10s %10s %10s", "phase", "clk_acq", "clk_rd");
    for (int phase = 0; phase < PHASES; phase++)
      $display("BANK DUTY %10s %10d %10d", PHASE_NAME[phase], acq_cycles[phase], rd_cycles[phase]);
    $display("BANK DUTY %4s %10s %10s %10s %10s %10s", "bank", "phase", "write", "port0_open", "read", "port1_open");
    for (int bank = 0; bank < 8; bank++)
      for (int phase = 0; phase < PHASES; phase++)
        $display("BANK DUTY %4d %10s %10d %10d %10d %10d", bank, PHASE_NAME[phase], writes[bank][phase],
                 write_open[bank][phase], reads[bank][phase], read_open[bank][phase]);
    $display("BANK DUTY %4s %10s %10s", "bank", "clk0_edges", "clk1_edges");
    for (int bank = 0; bank < 8; bank++)
      $display("BANK DUTY %4d %10d %10d", bank, write_edges[bank], read_edges[bank]);
  end

endmodule
