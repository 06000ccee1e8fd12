// Scan shift testbench
`timescale 1ns / 1ps

module valu_scan_tb;
  import valu_scan_chains::*;

  localparam real PeriodNs = 5.0;
  localparam int ExtraBits = 64;
  localparam int Cycles = Longest + ExtraBits;
  localparam int MaxReports = 5;

  // Shift clock
  logic clock = 1'b0;

  always #(PeriodNs / 2.0) clock = ~clock;

  // Netlist
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  valu_scan_dut dut (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Pattern source, one generator for each chain
  logic [31:0] state [Chains];
  logic sent [Chains][Cycles];
  int compared [Chains];
  int mismatches [Chains];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int failed;
    int expected;

    $display("scan: %0d chains, shifting %0d bits at %0.1f ns", Chains, Cycles, PeriodNs);
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 32'h9E3779B9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      // Drive the next bit of each chain while the clock is low
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
      end
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end

      // Shift, then read the outputs through the open lockup latches
      @(posedge clock);
      @(negedge clock);
      #(PeriodNs / 4.0);

      // Compare each chain once its first bit has arrived
      for (int chain = 0; chain < Chains; chain++) begin
        if (!Stitched[chain] || cycle < Length[chain] - 1) continue;
        expected = sent[chain][cycle - Length[chain] + 1] ^ Inverting[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected[0]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MaxReports) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[0]);
          end
        end
      end
      if (cycle % 128 == 127) $display("scan: %0d of %0d bits shifted", cycle + 1, Cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!Stitched[chain]) begin
        $display("scan: chain %0d not stitched, FAIL", chain);
        failed++;
      end else if (mismatches[chain] != 0 || compared[chain] < ExtraBits) begin
        $display("scan: chain %0d length %0d: %0d of %0d bits wrong, FAIL",
                 chain, Length[chain], mismatches[chain], compared[chain]);
        failed++;
      end else begin
        $display("scan: chain %0d length %0d: %0d bits compared, pass", chain, Length[chain], compared[chain]);
      end
    end

    if (failed == 0) begin
      $display("scan: PASS, %0d chains", Chains);
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failed, Chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
