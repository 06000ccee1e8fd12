// Top reset from an unknown state
`timescale 1ns / 1ps

module valu_xprop_tb;

  localparam real CorePeriodNs = 0.9375;
  localparam real FabPeriodNs = 3.75;
  localparam real CoreResetNs = 22.5;
  localparam int FabResetEdges = 4;
  localparam int IdleCycles = 64;

  // Clocks, the fabric clock at an unrelated phase
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(CorePeriodNs / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(FabPeriodNs / 2.0) fab_clk = ~fab_clk;
  end

  // Ports, with every payload unknown and the interfaces idle
  logic          core_rst_n = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          op_valid = 1'b0;
  logic          op_ready;
  logic [63:0]   op_data = 'x;
  logic          ld_valid = 1'b0;
  logic          ld_ready;
  logic          ld_uniform = 'x;
  logic [7:0]    ld_index = 'x;
  logic [3:0]    ld_mask = 'x;
  logic [1023:0] ld_data = 'x;
  logic          ex_valid;
  logic          ex_ready = 1'b1;
  logic [7:0]    ex_tag;
  logic [1023:0] ex_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = 'x;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 'x;
  logic [2:0]    ahb_hsize = 'x;
  logic [31:0]   ahb_hwdata = 'x;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en = 1'b0;
  logic [11:0]   scan_in = 'x;
  logic [11:0]   scan_out;

  valu dut (.*);

  valu_xprop_probe probe ();

  // Check the control outputs and valid bits at every falling edge once checking starts
  wire [4:0] control = {op_ready, ld_ready, ex_valid, ahb_hreadyout, ahb_hresp};
  bit checking = 1'b0;
  int checks = 0;
  int failures = 0;
  int flop_reports = 0;

  always @(negedge core_clk or negedge fab_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 5) begin
          $display("xprop: %0t op_ready %b ld_ready %b ex_valid %b ahb_hreadyout %b ahb_hresp %b",
                   $realtime, op_ready, ld_ready, ex_valid, ahb_hreadyout, ahb_hresp);
        end
      end
      if (probe.unknown(flop_reports < 3) != 0) begin
        failures++;
        flop_reports++;
      end
    end
  end

  // Toggle the export handshake while idle
  always @(posedge core_clk) begin
    #(CorePeriodNs / 8.0);
    ex_ready = 1'($urandom);
  end

  // Apply each reset for its minimum length
  task automatic reset_core();
    #(CorePeriodNs / 3.0);
    core_rst_n = 1'b0;
    #(CoreResetNs);
    core_rst_n = 1'b1;
  endtask

  // The fabric reset is released just after a fabric clock edge, as the bus requires
  task automatic reset_fab();
    @(posedge fab_clk);
    #(FabPeriodNs / 8.0);
    fab_rst_n = 1'b0;
    repeat (FabResetEdges) @(posedge fab_clk);
    #(FabPeriodNs / 8.0);
    fab_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xprop: top from an unknown state, %0d valid flops probed", probe.Flops);

    // Check that the start is unknown
    #(0.1);
    if (probe.unknown(1'b0) != probe.Flops) begin
      $display("xprop: only %0d of %0d valid flops unknown at the start, FAIL", probe.unknown(1'b0), probe.Flops);
      failures++;
    end

    // Both resets from the unknown start
    fork
      begin
        #(CoreResetNs);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FabResetEdges) @(posedge fab_clk);
        #(FabPeriodNs / 8.0);
        fab_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("xprop: both resets released at %0t", $realtime);
    repeat (IdleCycles) @(posedge core_clk);

    // Each reset alone
    reset_core();
    $display("xprop: core reset alone released at %0t", $realtime);
    repeat (IdleCycles) @(posedge core_clk);
    reset_fab();
    $display("xprop: fabric reset alone released at %0t", $realtime);
    repeat (IdleCycles) @(posedge core_clk);

    if (failures == 0 && checks > 0) begin
      $display("xprop: PASS, %0d checks", checks);
    end else begin
      $display("xprop: FAIL, %0d of %0d checks", failures, checks);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
