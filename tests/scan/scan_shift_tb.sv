`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 8192
);

  // each phase is longer than any chain, so every flop holds pattern bits, then zeros, then ones
  localparam int PHASE = MAX_LENGTH + 64;
  localparam int CYCLES = 3 * PHASE;
  localparam int MATCH = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [63:0]       state = 64'h9e37_79b9_7f4a_7c15;
  int                failures = 0;

  scan_harness dut (
    .clk       (clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  // stimulus
  // scan_out is sampled before scan_in changes, so a chain of n flops returns the bit sent in cycle t in cycle t + n.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      if (cycle < PHASE) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 7);
          state = state ^ (state << 17);
          sent[cycle][chain] = state[63];
        end
      end else begin
        sent[cycle] = {CHAINS{cycle >= 2 * PHASE}};
      end
      scan_in = sent[cycle];
    end
    check_chains();
    $display("scan_shift_tb: %0d chains, %0d failures", CHAINS, failures);
    $finish;
  end

  task automatic check_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = 0;
      logic inverted = 1'b0;
      int   mismatches [3] = '{0, 0, 0};

      // delay and polarity from the head of the pattern
      for (int delay = 1; delay <= MAX_LENGTH && length == 0; delay++) begin
        logic polarity;
        bit   found = 1'b1;
        polarity = seen[delay][chain] ^ sent[0][chain];
        if ($isunknown(polarity)) continue;
        for (int index = 0; index < MATCH && found; index++) begin
          found = seen[delay + index][chain] === (sent[index][chain] ^ polarity);
        end
        if (found) begin
          length = delay;
          inverted = polarity;
        end
      end
      if (length == 0) begin
        $display("chain %0d: pattern not seen on scan_out within %0d cycles", chain, MAX_LENGTH);
        failures++;
        continue;
      end

      // whole stream by phase of the bit sent
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted)) begin
          mismatches[(cycle - length) / PHASE]++;
        end
      end
      $display("chain %0d length %0d inverted %0d mismatches pattern %0d zeros %0d ones %0d", chain, length,
        inverted, mismatches[0], mismatches[1], mismatches[2]);
      if (inverted != length[0]) begin
        $display("chain %0d: parity %0d does not match %0d inverting flops", chain, inverted, length);
        failures++;
      end
      if (mismatches[0] + mismatches[1] + mismatches[2] > 0) begin
        failures++;
      end
    end
  endtask

endmodule
