// Tile reset from an unknown state
`timescale 1ns / 1ps

module valu_lane_xprop_tb;

  localparam real PeriodNs = 0.9375;
  localparam int ResetEdges = 1;
  localparam int TrafficCycles = 48;

  // Clock
  logic core_clk = 1'b0;

  always #(PeriodNs / 2.0) core_clk = ~core_clk;

  // Tile ports, data left unknown
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic         bc_in_valid = 1'b0;
  logic         bc_in_hold = 1'b0;
  logic [1:0]   bc_in_opcode = '0;
  logic [1:0]   bc_in_a_sel = '0;
  logic [1:0]   bc_in_b_sel = '0;
  logic [7:0]   bc_in_a_swizzle = '0;
  logic [7:0]   bc_in_b_swizzle = '0;
  logic         bc_in_a_negate = 1'b0;
  logic         bc_in_a_absolute = 1'b0;
  logic         bc_in_b_negate = 1'b0;
  logic         bc_in_b_absolute = 1'b0;
  logic [127:0] bc_in_uniform = 'x;
  logic [255:0] rf_rdata = 'x;
  logic [3:0]   scan_out;
  logic         bc_out_valid;
  logic         bc_out_hold;
  logic [1:0]   bc_out_opcode;
  logic [1:0]   bc_out_a_sel;
  logic [1:0]   bc_out_b_sel;
  logic [7:0]   bc_out_a_swizzle;
  logic [7:0]   bc_out_b_swizzle;
  logic         bc_out_a_negate;
  logic         bc_out_a_absolute;
  logic         bc_out_b_negate;
  logic         bc_out_b_absolute;
  logic [127:0] bc_out_uniform;
  logic [31:0]  res_data;

  valu_lane dut (.*);

  valu_xprop_probe probe ();

  // Broadcast controls in and out
  wire [26:0] control_in = {bc_in_valid, bc_in_hold, bc_in_opcode, bc_in_a_sel, bc_in_b_sel,
                            bc_in_a_swizzle, bc_in_b_swizzle, bc_in_a_negate, bc_in_a_absolute,
                            bc_in_b_negate, bc_in_b_absolute};
  wire [26:0] control_out = {bc_out_valid, bc_out_hold, bc_out_opcode, bc_out_a_sel, bc_out_b_sel,
                             bc_out_a_swizzle, bc_out_b_swizzle, bc_out_a_negate, bc_out_a_absolute,
                             bc_out_b_negate, bc_out_b_absolute};

  // Check the outputs and valid bits at every falling edge once checking starts
  bit checking = 1'b0;
  int checks = 0;
  int failures = 0;
  int flop_reports = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(control_out) || control_out !== control_in) begin
        failures++;
        if (failures <= 5) $display("xprop: %0t bc_out controls %h, inputs %h", $realtime, control_out, control_in);
      end
      if (bc_out_uniform !== bc_in_uniform) begin
        failures++;
        if (failures <= 5) $display("xprop: %0t bc_out_uniform does not follow bc_in_uniform", $realtime);
      end
      if (probe.unknown(flop_reports < 3) != 0) begin
        failures++;
        flop_reports++;
      end
    end
  end

  // Drive random controls after each rising edge
  task automatic traffic(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #(PeriodNs / 8.0);
      // Valid and hold are never high together, as the top sends them
      {bc_in_valid, bc_in_hold} = 2'($urandom_range(0, 2));
      bc_in_opcode = 2'($urandom);
      bc_in_a_sel = 2'($urandom);
      bc_in_b_sel = 2'($urandom);
      bc_in_a_swizzle = 8'($urandom);
      bc_in_b_swizzle = 8'($urandom);
      {bc_in_a_negate, bc_in_a_absolute, bc_in_b_negate, bc_in_b_absolute} = 4'($urandom);
    end
  endtask

  // Hold the reset for its minimum length
  task automatic reset_tile();
    @(posedge core_clk);
    #(PeriodNs / 8.0);
    core_rst_n = 1'b0;
    repeat (ResetEdges) @(posedge core_clk);
    #(PeriodNs / 8.0);
    core_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xprop: tile from an unknown state, %0d valid flops probed", probe.Flops);

    // Check that the start is unknown
    #(0.1);
    if (probe.unknown(1'b0) != probe.Flops) begin
      $display("xprop: only %0d of %0d valid flops unknown at the start, FAIL", probe.unknown(1'b0), probe.Flops);
      failures++;
    end

    // Reset from the unknown start, with the controls already moving
    fork
      traffic(ResetEdges + 1);
      reset_tile();
    join
    checking = 1'b1;
    $display("xprop: first reset done at %0t", $realtime);
    traffic(TrafficCycles);

    // Reset again in mid-traffic
    fork
      traffic(ResetEdges + TrafficCycles);
      reset_tile();
    join
    $display("xprop: second reset and traffic done at %0t", $realtime);

    if (failures == 0 && checks > 0) begin
      $display("xprop: PASS, %0d checks", checks);
    end else begin
      $display("xprop: FAIL, %0d of %0d checks", failures, checks);
      $error("unknown control state after reset");
    end
    $finish;
  end

endmodule
