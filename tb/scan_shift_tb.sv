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
          $error("chain %0d: after %0d edges scan_out is %b, expected %b (%s bit %0d)",
                 chain, edge_count, seen, sequence_bits[chain][index], region(index), index);
      end
    end
  endtask

  initial begin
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
        $error("chain %0d: scan_out is known after %0d edges, before its length of %0d", chain, first_known[chain],
               length[chain]);
        misses[chain]++;
      end
      $display("chain %0d length %0d pattern %0d bits, flush %0d 0s and %0d 1s: %0d misses", chain, length[chain],
               PATTERN_BITS, flush_bits, flush_bits, misses[chain]);
    end
    if (misses.sum() == 0) $display("SCAN PASS %0d chains, %0d edges", CHAINS, total);
    else $error("SCAN FAIL %0d misses", misses.sum());
    $finish;
  end

endmodule
