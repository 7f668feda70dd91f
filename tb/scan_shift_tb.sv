`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam realtime PERIOD = 40.0;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // functional clocks low, resets released, scan_en high for the whole run
  pkd_top dut (
    .clk_acq(1'b0),
    .clk_rd(1'b0),
    .clk_ring(1'b0),
    .rst_acq_n(1'b1),
    .rst_rd_n(1'b1),
    .rst_ring_n(1'b1),
    .scan_clk(scan_clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data('0),
    .smp_valid(1'b0),
    .smp_trig(1'b0),
    .pt_in('0),
    .rd_req_valid(1'b0),
    .rd_req_addr('0),
    .ring_data_in(1'b0),
    .ring_strobe_in(1'b0),
    .cor_data(),
    .cor_valid(),
    .pt_out(),
    .rd_req_ready(),
    .rd_rsp_valid(),
    .rd_rsp_data(),
    .ring_data_out(),
    .ring_strobe_out()
  );

  // The cell models have no wire or tree delay, so every domain would see scan_clk at the same
  // instant, and a missing lockup latch or one opened by the wrong tree would go unseen. Each
  // root mux output is therefore driven late by its domain's own amount, as trees of different
  // insertion delay do. The delayed copy is taken from the mux function inside the kit's model
  // (mux_2to10_out_X), so the root still has to select scan_clk.
  realtime rd_skew = 0.0;
  realtime acq_skew = 0.0;
  realtime ring_skew = 0.0;
  logic rd_root = 1'b0;
  logic acq_root = 1'b0;
  logic ring_root = 1'b0;

  always @(dut.\u_rd_clock_mux.u_mux .mux_2to10_out_X)
    rd_root <= #(rd_skew) dut.\u_rd_clock_mux.u_mux .mux_2to10_out_X;
  always @(dut.\u_acq_clock_mux.u_mux .mux_2to10_out_X)
    acq_root <= #(acq_skew) dut.\u_acq_clock_mux.u_mux .mux_2to10_out_X;
  always @(dut.\u_ring_clock_mux.u_mux .mux_2to10_out_X)
    ring_root <= #(ring_skew) dut.\u_ring_clock_mux.u_mux .mux_2to10_out_X;

  initial begin
    force dut.\u_rd_clock_mux.u_mux .X = rd_root;
    force dut.\u_acq_clock_mux.u_mux .X = acq_root;
    force dut.\u_ring_clock_mux.u_mux .X = ring_root;
  end

  int length [CHAINS];
  int longest;
  int flush_bits;
  int total;
  bit sequence_bits [CHAINS][$];
  int misses [CHAINS];
  int first_known [CHAINS];

  // Each chain gets its own pseudo-random pattern, so a chain whose end is joined to another
  // shows the wrong pattern and not only the wrong length.
  function automatic void make_sequences();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ (16'(chain) * 16'h1f35);
      sequence_bits[chain].delete();
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        sequence_bits[chain].push_back(lfsr[0]);
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int bit_index = 0; bit_index < flush_bits; bit_index++) sequence_bits[chain].push_back(1'b0);
      for (int bit_index = 0; bit_index < flush_bits; bit_index++) sequence_bits[chain].push_back(1'b1);
    end
  endfunction

  function automatic string region(int index);
    if (index < PATTERN_BITS) return "pattern";
    if (index < PATTERN_BITS + flush_bits) return "flush of 0s";
    return "flush of 1s";
  endfunction

  // after edge n (from 1), scan_out must be unknown while n < length and carry bit n - length
  // of the sequence from then on
  task automatic check_outputs(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index = edge_count - length[chain];
      logic seen = scan_out[chain];
      if (index < 0) begin
        if (!$isunknown(seen) && first_known[chain] < 0) first_known[chain] = edge_count;
        continue;
      end
      if (index >= sequence_bits[chain].size()) continue;
      if (seen !== logic'(sequence_bits[chain][index])) begin
        misses[chain]++;
        if (misses[chain] <= 3)
          $error("scan_out[%0d] is %b after %0d edges, expected %b (%s bit %0d)",
                 chain, seen, edge_count, sequence_bits[chain][index], region(index), index);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("rd_skew_ns=%f", rd_skew) || !$value$plusargs("acq_skew_ns=%f", acq_skew) ||
        !$value$plusargs("ring_skew_ns=%f", ring_skew))
      $fatal(1, "no tree skews (+rd_skew_ns=T +acq_skew_ns=T +ring_skew_ns=T)");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+chain%0d_length=N)", chain, chain);
      longest = length[chain] > longest ? length[chain] : longest;
      misses[chain] = 0;
      first_known[chain] = -1;
    end
    flush_bits = longest + 8;
    make_sequences();
    total = longest + PATTERN_BITS + 2 * flush_bits;
    $display("SCAN skews rd %0.1f acq %0.1f ring %0.1f ns, period %0.1f ns", rd_skew, acq_skew, ring_skew, PERIOD);

    // data changes on the falling edge, half a period before the capturing rising edge
    for (int edge_count = 1; edge_count <= total; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_count <= sequence_bits[chain].size() ? sequence_bits[chain][edge_count - 1] : 1'b1;
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2);
      check_outputs(edge_count);
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] >= 0) begin
        $error("scan_out[%0d] is known after %0d edges, before the chain length of %0d", chain, first_known[chain],
               length[chain]);
        misses[chain]++;
      end
      $display("SCAN chain %0d length %0d pattern %0d flush %0d misses %0d", chain, length[chain], PATTERN_BITS,
               flush_bits, misses[chain]);
    end
    if (misses.sum() == 0) begin
      $display("SCAN PASS %0d chains %0d edges", CHAINS, total);
    end else begin
      $display("SCAN FAIL %0d misses", misses.sum());
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
