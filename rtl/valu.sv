// Jadraque-VALU top

module valu (
  input  logic          core_clk,
  input  logic          fab_clk,
  input  logic          core_rst_n,
  input  logic          fab_rst_n,

  input  logic          op_valid,
  output logic          op_ready,
  input  logic [63:0]   op_data,

  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic          ld_uniform,
  input  logic [7:0]    ld_index,
  input  logic [3:0]    ld_mask,
  input  logic [1023:0] ld_data,

  output logic          ex_valid,
  input  logic          ex_ready,
  output logic [7:0]    ex_tag,
  output logic [1023:0] ex_data,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  typedef struct packed {
    logic         valid;
    logic         hold;
    logic [1:0]   opcode;
    logic [1:0]   a_sel;
    logic [1:0]   b_sel;
    logic [7:0]   a_swizzle;
    logic [7:0]   b_swizzle;
    logic         a_negate;
    logic         a_absolute;
    logic         b_negate;
    logic         b_absolute;
    logic [127:0] uniform;
  } broadcast_t;

  // Synchronize the resets
  logic core_reset_n;
  logic fab_reset_n;
  logic lane_reset_first;
  logic lane_reset_n;

  valu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_n)
  );

  valu_reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .reset_n_in  (fab_rst_n),
    .reset_n_out (fab_reset_n)
  );

  // Carry the core reset to the tiles in two stages
  always_ff @(posedge core_clk) begin
    lane_reset_first <= core_reset_n;
    lane_reset_n <= lane_reset_first;
  end

  // Take operations and loads
  logic          op_accept;
  logic          head_valid;
  logic [63:0]   head;
  logic          head_may_take;
  logic          take;

  logic          load_accept;
  logic          load_waiting;
  logic          load_is_oldest;
  logic          load_active;
  logic          load_uniform;
  logic [7:0]    load_index;
  logic [3:0]    load_mask;
  logic [3:0]    load_unbooked;
  logic          load_unbooked_uniform;
  logic          load_aged;
  logic [1023:0] load_data;
  logic          load_dispatch;
  logic [3:0]    load_grant;
  logic          load_grant_uniform;

  valu_intake u_intake (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_data        (op_data),
    .load_accept    (load_accept),
    .load_waiting   (load_waiting),
    .load_dispatch  (load_dispatch),
    .take           (take),
    .head_valid     (head_valid),
    .head           (head),
    .head_may_take  (head_may_take),
    .load_is_oldest (load_is_oldest),
    .accept         (op_accept)
  );

  valu_load u_load (
    .clk              (core_clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_uniform       (ld_uniform),
    .ld_index         (ld_index),
    .ld_mask          (ld_mask),
    .ld_data          (ld_data),
    .dispatch         (load_dispatch),
    .grant            (load_grant),
    .grant_uniform    (load_grant_uniform),
    .accept           (load_accept),
    .waiting          (load_waiting),
    .active           (load_active),
    .uniform          (load_uniform),
    .index            (load_index),
    .mask             (load_mask),
    .unbooked         (load_unbooked),
    .unbooked_uniform (load_unbooked_uniform),
    .aged             (load_aged),
    .data             (load_data)
  );

  // Decode and issue
  logic            export_active;
  logic [6:0]      export_register;
  logic [3:0]      export_unbooked;
  logic            export_aged;
  logic            export_entry_free;
  logic            export_dispatch;
  logic [6:0]      export_dispatch_register;
  logic [7:0]      export_dispatch_tag;
  logic [3:0]      export_grant;
  logic            export_transfer;

  logic            hold_next;
  logic            issue;
  logic [1:0]      issue_opcode;
  logic [7:0]      issue_a_swizzle;
  logic            issue_a_negate;
  logic            issue_a_absolute;
  logic            issue_a_bank;
  logic [7:0]      issue_b_swizzle;
  logic            issue_b_negate;
  logic            issue_b_absolute;
  logic            issue_b_bank;
  logic            issue_b_uniform;
  logic            issue_conflict;

  logic [7:0]      rf_read;
  logic [7:0]      rf_write;
  logic [7:0]      rf_from_load;
  logic [7:0][5:0] rf_row;
  logic            ub_read;
  logic            ub_write;
  logic [7:0]      ub_address;

  logic            scoreboard_hold;
  logic            bank_hold;

  valu_issue u_issue (
    .clk                      (core_clk),
    .reset_n                  (core_reset_n),
    .head_valid               (head_valid),
    .head                     (head),
    .head_may_take            (head_may_take),
    .take                     (take),
    .load_is_oldest           (load_is_oldest),
    .load_active              (load_active),
    .load_uniform             (load_uniform),
    .load_index               (load_index),
    .load_mask                (load_mask),
    .load_unbooked            (load_unbooked),
    .load_unbooked_uniform    (load_unbooked_uniform),
    .load_aged                (load_aged),
    .load_dispatch            (load_dispatch),
    .load_grant               (load_grant),
    .load_grant_uniform       (load_grant_uniform),
    .export_active            (export_active),
    .export_register          (export_register),
    .export_unbooked          (export_unbooked),
    .export_aged              (export_aged),
    .export_entry_free        (export_entry_free),
    .export_dispatch          (export_dispatch),
    .export_dispatch_register (export_dispatch_register),
    .export_dispatch_tag      (export_dispatch_tag),
    .export_grant             (export_grant),
    .hold_next                (hold_next),
    .issue                    (issue),
    .issue_opcode             (issue_opcode),
    .issue_a_swizzle          (issue_a_swizzle),
    .issue_a_negate           (issue_a_negate),
    .issue_a_absolute         (issue_a_absolute),
    .issue_a_bank             (issue_a_bank),
    .issue_b_swizzle          (issue_b_swizzle),
    .issue_b_negate           (issue_b_negate),
    .issue_b_absolute         (issue_b_absolute),
    .issue_b_bank             (issue_b_bank),
    .issue_b_uniform          (issue_b_uniform),
    .issue_conflict           (issue_conflict),
    .rf_read                  (rf_read),
    .rf_write                 (rf_write),
    .rf_from_load             (rf_from_load),
    .rf_row                   (rf_row),
    .ub_read                  (ub_read),
    .ub_write                 (ub_write),
    .ub_address               (ub_address),
    .scoreboard_hold          (scoreboard_hold),
    .bank_hold                (bank_hold)
  );

  // Number the register SRAMs 4*bank + component
  logic [255:0] rf_read_data [8];
  logic [255:0] rf_write_data [8];
  logic [255:0] result_row;
  logic [255:0] load_row [4];
  logic [31:0]  lane_result [8];
  logic [255:0] lane_read_data [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_wiring
    assign result_row[32*lane +: 32] = lane_result[lane];
    for (genvar sram = 0; sram < 8; sram++) begin : g_read
      assign lane_read_data[lane][32*sram +: 32] = rf_read_data[sram][32*lane +: 32];
    end
    for (genvar component = 0; component < 4; component++) begin : g_load
      assign load_row[component][32*lane +: 32] = load_data[128*lane + 32*component +: 32];
    end
  end

  for (genvar sram = 0; sram < 8; sram++) begin : g_write_data
    assign rf_write_data[sram] = rf_from_load[sram] ? load_row[sram % 4] : result_row;
  end

  valu_rf_sram u_rf_b0_x (
    .clk        (core_clk),
    .read       (rf_read[0]),
    .write      (rf_write[0]),
    .row        (rf_row[0]),
    .write_data (rf_write_data[0]),
    .read_data  (rf_read_data[0])
  );

  valu_rf_sram u_rf_b0_y (
    .clk        (core_clk),
    .read       (rf_read[1]),
    .write      (rf_write[1]),
    .row        (rf_row[1]),
    .write_data (rf_write_data[1]),
    .read_data  (rf_read_data[1])
  );

  valu_rf_sram u_rf_b0_z (
    .clk        (core_clk),
    .read       (rf_read[2]),
    .write      (rf_write[2]),
    .row        (rf_row[2]),
    .write_data (rf_write_data[2]),
    .read_data  (rf_read_data[2])
  );

  valu_rf_sram u_rf_b0_w (
    .clk        (core_clk),
    .read       (rf_read[3]),
    .write      (rf_write[3]),
    .row        (rf_row[3]),
    .write_data (rf_write_data[3]),
    .read_data  (rf_read_data[3])
  );

  valu_rf_sram u_rf_b1_x (
    .clk        (core_clk),
    .read       (rf_read[4]),
    .write      (rf_write[4]),
    .row        (rf_row[4]),
    .write_data (rf_write_data[4]),
    .read_data  (rf_read_data[4])
  );

  valu_rf_sram u_rf_b1_y (
    .clk        (core_clk),
    .read       (rf_read[5]),
    .write      (rf_write[5]),
    .row        (rf_row[5]),
    .write_data (rf_write_data[5]),
    .read_data  (rf_read_data[5])
  );

  valu_rf_sram u_rf_b1_z (
    .clk        (core_clk),
    .read       (rf_read[6]),
    .write      (rf_write[6]),
    .row        (rf_row[6]),
    .write_data (rf_write_data[6]),
    .read_data  (rf_read_data[6])
  );

  valu_rf_sram u_rf_b1_w (
    .clk        (core_clk),
    .read       (rf_read[7]),
    .write      (rf_write[7]),
    .row        (rf_row[7]),
    .write_data (rf_write_data[7]),
    .read_data  (rf_read_data[7])
  );

  // Place the uniform buffer
  logic [127:0] ub_read_data;

  valu_ub_sram u_ub (
    .clk        (core_clk),
    .read       (ub_read),
    .write      (ub_write),
    .row        (ub_address),
    .write_data (load_data[127:0]),
    .read_data  (ub_read_data)
  );

  // Send exports
  valu_export u_export (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .dispatch          (export_dispatch),
    .dispatch_register (export_dispatch_register),
    .dispatch_tag      (export_dispatch_tag),
    .grant             (export_grant),
    .bank0_data        (rf_read_data[0:3]),
    .bank1_data        (rf_read_data[4:7]),
    .ex_valid          (ex_valid),
    .ex_ready          (ex_ready),
    .ex_tag            (ex_tag),
    .ex_data           (ex_data),
    .active            (export_active),
    .register_index    (export_register),
    .unbooked          (export_unbooked),
    .aged              (export_aged),
    .entry_free        (export_entry_free),
    .transfer          (export_transfer)
  );

  // Launch the broadcast
  broadcast_t west [8];
  broadcast_t east [8];
  broadcast_t launch;

  valu_broadcast u_broadcast (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .issue         (issue),
    .opcode        (issue_opcode),
    .a_swizzle     (issue_a_swizzle),
    .a_negate      (issue_a_negate),
    .a_absolute    (issue_a_absolute),
    .a_bank        (issue_a_bank),
    .b_swizzle     (issue_b_swizzle),
    .b_negate      (issue_b_negate),
    .b_absolute    (issue_b_absolute),
    .b_bank        (issue_b_bank),
    .b_uniform     (issue_b_uniform),
    .conflict      (issue_conflict),
    .uniform_data  (ub_read_data),
    .hold_next     (hold_next),
    .bc_valid      (launch.valid),
    .bc_hold       (launch.hold),
    .bc_opcode     (launch.opcode),
    .bc_a_sel      (launch.a_sel),
    .bc_b_sel      (launch.b_sel),
    .bc_a_swizzle  (launch.a_swizzle),
    .bc_b_swizzle  (launch.b_swizzle),
    .bc_a_negate   (launch.a_negate),
    .bc_a_absolute (launch.a_absolute),
    .bc_b_negate   (launch.b_negate),
    .bc_b_absolute (launch.b_absolute),
    .bc_uniform    (launch.uniform)
  );

  // Pass the broadcast along each row
  assign west[0] = launch;
  assign west[4] = launch;
  for (genvar lane = 1; lane < 8; lane++) begin : g_feed
    if (lane != 4) begin : g_next
      assign west[lane] = east[lane - 1];
    end
  end

  // Chain the tile rows
  // The top's own chains are stitched in the layout, so their outputs are tied
  // low here.
  logic [3:0] row0_scan [5];
  logic [3:0] row1_scan [5];

  assign row0_scan[0] = scan_in[3:0];
  assign row1_scan[0] = scan_in[7:4];
  assign scan_out[3:0] = row0_scan[4];
  assign scan_out[7:4] = row1_scan[4];
  assign scan_out[11:8] = 4'd0;

  // Place the lane tiles
  valu_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row0_scan[0]),
    .scan_out         (row0_scan[1]),
    .bc_in_valid      (west[0].valid),
    .bc_in_hold       (west[0].hold),
    .bc_in_opcode     (west[0].opcode),
    .bc_in_a_sel      (west[0].a_sel),
    .bc_in_b_sel      (west[0].b_sel),
    .bc_in_a_swizzle  (west[0].a_swizzle),
    .bc_in_b_swizzle  (west[0].b_swizzle),
    .bc_in_a_negate   (west[0].a_negate),
    .bc_in_a_absolute (west[0].a_absolute),
    .bc_in_b_negate   (west[0].b_negate),
    .bc_in_b_absolute (west[0].b_absolute),
    .bc_in_uniform    (west[0].uniform),
    .bc_out_valid      (east[0].valid),
    .bc_out_hold       (east[0].hold),
    .bc_out_opcode     (east[0].opcode),
    .bc_out_a_sel      (east[0].a_sel),
    .bc_out_b_sel      (east[0].b_sel),
    .bc_out_a_swizzle  (east[0].a_swizzle),
    .bc_out_b_swizzle  (east[0].b_swizzle),
    .bc_out_a_negate   (east[0].a_negate),
    .bc_out_a_absolute (east[0].a_absolute),
    .bc_out_b_negate   (east[0].b_negate),
    .bc_out_b_absolute (east[0].b_absolute),
    .bc_out_uniform    (east[0].uniform),
    .rf_rdata         (lane_read_data[0]),
    .res_data         (lane_result[0])
  );

  valu_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row0_scan[1]),
    .scan_out         (row0_scan[2]),
    .bc_in_valid      (west[1].valid),
    .bc_in_hold       (west[1].hold),
    .bc_in_opcode     (west[1].opcode),
    .bc_in_a_sel      (west[1].a_sel),
    .bc_in_b_sel      (west[1].b_sel),
    .bc_in_a_swizzle  (west[1].a_swizzle),
    .bc_in_b_swizzle  (west[1].b_swizzle),
    .bc_in_a_negate   (west[1].a_negate),
    .bc_in_a_absolute (west[1].a_absolute),
    .bc_in_b_negate   (west[1].b_negate),
    .bc_in_b_absolute (west[1].b_absolute),
    .bc_in_uniform    (west[1].uniform),
    .bc_out_valid      (east[1].valid),
    .bc_out_hold       (east[1].hold),
    .bc_out_opcode     (east[1].opcode),
    .bc_out_a_sel      (east[1].a_sel),
    .bc_out_b_sel      (east[1].b_sel),
    .bc_out_a_swizzle  (east[1].a_swizzle),
    .bc_out_b_swizzle  (east[1].b_swizzle),
    .bc_out_a_negate   (east[1].a_negate),
    .bc_out_a_absolute (east[1].a_absolute),
    .bc_out_b_negate   (east[1].b_negate),
    .bc_out_b_absolute (east[1].b_absolute),
    .bc_out_uniform    (east[1].uniform),
    .rf_rdata         (lane_read_data[1]),
    .res_data         (lane_result[1])
  );

  valu_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row0_scan[2]),
    .scan_out         (row0_scan[3]),
    .bc_in_valid      (west[2].valid),
    .bc_in_hold       (west[2].hold),
    .bc_in_opcode     (west[2].opcode),
    .bc_in_a_sel      (west[2].a_sel),
    .bc_in_b_sel      (west[2].b_sel),
    .bc_in_a_swizzle  (west[2].a_swizzle),
    .bc_in_b_swizzle  (west[2].b_swizzle),
    .bc_in_a_negate   (west[2].a_negate),
    .bc_in_a_absolute (west[2].a_absolute),
    .bc_in_b_negate   (west[2].b_negate),
    .bc_in_b_absolute (west[2].b_absolute),
    .bc_in_uniform    (west[2].uniform),
    .bc_out_valid      (east[2].valid),
    .bc_out_hold       (east[2].hold),
    .bc_out_opcode     (east[2].opcode),
    .bc_out_a_sel      (east[2].a_sel),
    .bc_out_b_sel      (east[2].b_sel),
    .bc_out_a_swizzle  (east[2].a_swizzle),
    .bc_out_b_swizzle  (east[2].b_swizzle),
    .bc_out_a_negate   (east[2].a_negate),
    .bc_out_a_absolute (east[2].a_absolute),
    .bc_out_b_negate   (east[2].b_negate),
    .bc_out_b_absolute (east[2].b_absolute),
    .bc_out_uniform    (east[2].uniform),
    .rf_rdata         (lane_read_data[2]),
    .res_data         (lane_result[2])
  );

  valu_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row0_scan[3]),
    .scan_out         (row0_scan[4]),
    .bc_in_valid      (west[3].valid),
    .bc_in_hold       (west[3].hold),
    .bc_in_opcode     (west[3].opcode),
    .bc_in_a_sel      (west[3].a_sel),
    .bc_in_b_sel      (west[3].b_sel),
    .bc_in_a_swizzle  (west[3].a_swizzle),
    .bc_in_b_swizzle  (west[3].b_swizzle),
    .bc_in_a_negate   (west[3].a_negate),
    .bc_in_a_absolute (west[3].a_absolute),
    .bc_in_b_negate   (west[3].b_negate),
    .bc_in_b_absolute (west[3].b_absolute),
    .bc_in_uniform    (west[3].uniform),
    .bc_out_valid      (east[3].valid),
    .bc_out_hold       (east[3].hold),
    .bc_out_opcode     (east[3].opcode),
    .bc_out_a_sel      (east[3].a_sel),
    .bc_out_b_sel      (east[3].b_sel),
    .bc_out_a_swizzle  (east[3].a_swizzle),
    .bc_out_b_swizzle  (east[3].b_swizzle),
    .bc_out_a_negate   (east[3].a_negate),
    .bc_out_a_absolute (east[3].a_absolute),
    .bc_out_b_negate   (east[3].b_negate),
    .bc_out_b_absolute (east[3].b_absolute),
    .bc_out_uniform    (east[3].uniform),
    .rf_rdata         (lane_read_data[3]),
    .res_data         (lane_result[3])
  );

  valu_lane u_lane4 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row1_scan[0]),
    .scan_out         (row1_scan[1]),
    .bc_in_valid      (west[4].valid),
    .bc_in_hold       (west[4].hold),
    .bc_in_opcode     (west[4].opcode),
    .bc_in_a_sel      (west[4].a_sel),
    .bc_in_b_sel      (west[4].b_sel),
    .bc_in_a_swizzle  (west[4].a_swizzle),
    .bc_in_b_swizzle  (west[4].b_swizzle),
    .bc_in_a_negate   (west[4].a_negate),
    .bc_in_a_absolute (west[4].a_absolute),
    .bc_in_b_negate   (west[4].b_negate),
    .bc_in_b_absolute (west[4].b_absolute),
    .bc_in_uniform    (west[4].uniform),
    .bc_out_valid      (east[4].valid),
    .bc_out_hold       (east[4].hold),
    .bc_out_opcode     (east[4].opcode),
    .bc_out_a_sel      (east[4].a_sel),
    .bc_out_b_sel      (east[4].b_sel),
    .bc_out_a_swizzle  (east[4].a_swizzle),
    .bc_out_b_swizzle  (east[4].b_swizzle),
    .bc_out_a_negate   (east[4].a_negate),
    .bc_out_a_absolute (east[4].a_absolute),
    .bc_out_b_negate   (east[4].b_negate),
    .bc_out_b_absolute (east[4].b_absolute),
    .bc_out_uniform    (east[4].uniform),
    .rf_rdata         (lane_read_data[4]),
    .res_data         (lane_result[4])
  );

  valu_lane u_lane5 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row1_scan[1]),
    .scan_out         (row1_scan[2]),
    .bc_in_valid      (west[5].valid),
    .bc_in_hold       (west[5].hold),
    .bc_in_opcode     (west[5].opcode),
    .bc_in_a_sel      (west[5].a_sel),
    .bc_in_b_sel      (west[5].b_sel),
    .bc_in_a_swizzle  (west[5].a_swizzle),
    .bc_in_b_swizzle  (west[5].b_swizzle),
    .bc_in_a_negate   (west[5].a_negate),
    .bc_in_a_absolute (west[5].a_absolute),
    .bc_in_b_negate   (west[5].b_negate),
    .bc_in_b_absolute (west[5].b_absolute),
    .bc_in_uniform    (west[5].uniform),
    .bc_out_valid      (east[5].valid),
    .bc_out_hold       (east[5].hold),
    .bc_out_opcode     (east[5].opcode),
    .bc_out_a_sel      (east[5].a_sel),
    .bc_out_b_sel      (east[5].b_sel),
    .bc_out_a_swizzle  (east[5].a_swizzle),
    .bc_out_b_swizzle  (east[5].b_swizzle),
    .bc_out_a_negate   (east[5].a_negate),
    .bc_out_a_absolute (east[5].a_absolute),
    .bc_out_b_negate   (east[5].b_negate),
    .bc_out_b_absolute (east[5].b_absolute),
    .bc_out_uniform    (east[5].uniform),
    .rf_rdata         (lane_read_data[5]),
    .res_data         (lane_result[5])
  );

  valu_lane u_lane6 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row1_scan[2]),
    .scan_out         (row1_scan[3]),
    .bc_in_valid      (west[6].valid),
    .bc_in_hold       (west[6].hold),
    .bc_in_opcode     (west[6].opcode),
    .bc_in_a_sel      (west[6].a_sel),
    .bc_in_b_sel      (west[6].b_sel),
    .bc_in_a_swizzle  (west[6].a_swizzle),
    .bc_in_b_swizzle  (west[6].b_swizzle),
    .bc_in_a_negate   (west[6].a_negate),
    .bc_in_a_absolute (west[6].a_absolute),
    .bc_in_b_negate   (west[6].b_negate),
    .bc_in_b_absolute (west[6].b_absolute),
    .bc_in_uniform    (west[6].uniform),
    .bc_out_valid      (east[6].valid),
    .bc_out_hold       (east[6].hold),
    .bc_out_opcode     (east[6].opcode),
    .bc_out_a_sel      (east[6].a_sel),
    .bc_out_b_sel      (east[6].b_sel),
    .bc_out_a_swizzle  (east[6].a_swizzle),
    .bc_out_b_swizzle  (east[6].b_swizzle),
    .bc_out_a_negate   (east[6].a_negate),
    .bc_out_a_absolute (east[6].a_absolute),
    .bc_out_b_negate   (east[6].b_negate),
    .bc_out_b_absolute (east[6].b_absolute),
    .bc_out_uniform    (east[6].uniform),
    .rf_rdata         (lane_read_data[6]),
    .res_data         (lane_result[6])
  );

  valu_lane u_lane7 (
    .core_clk         (core_clk),
    .core_rst_n       (lane_reset_n),
    .scan_en          (scan_en),
    .scan_in          (row1_scan[3]),
    .scan_out         (row1_scan[4]),
    .bc_in_valid      (west[7].valid),
    .bc_in_hold       (west[7].hold),
    .bc_in_opcode     (west[7].opcode),
    .bc_in_a_sel      (west[7].a_sel),
    .bc_in_b_sel      (west[7].b_sel),
    .bc_in_a_swizzle  (west[7].a_swizzle),
    .bc_in_b_swizzle  (west[7].b_swizzle),
    .bc_in_a_negate   (west[7].a_negate),
    .bc_in_a_absolute (west[7].a_absolute),
    .bc_in_b_negate   (west[7].b_negate),
    .bc_in_b_absolute (west[7].b_absolute),
    .bc_in_uniform    (west[7].uniform),
    .bc_out_valid      (east[7].valid),
    .bc_out_hold       (east[7].hold),
    .bc_out_opcode     (east[7].opcode),
    .bc_out_a_sel      (east[7].a_sel),
    .bc_out_b_sel      (east[7].b_sel),
    .bc_out_a_swizzle  (east[7].a_swizzle),
    .bc_out_b_swizzle  (east[7].b_swizzle),
    .bc_out_a_negate   (east[7].a_negate),
    .bc_out_a_absolute (east[7].a_absolute),
    .bc_out_b_negate   (east[7].b_negate),
    .bc_out_b_absolute (east[7].b_absolute),
    .bc_out_uniform    (east[7].uniform),
    .rf_rdata         (lane_read_data[7]),
    .res_data         (lane_result[7])
  );

  // Count and serve the registers
  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic        request_bit;
  logic        acknowledge;
  logic [31:0] response;

  valu_counters u_counters (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .op_accept       (op_accept),
    .load_accept     (load_accept),
    .export_transfer (export_transfer),
    .scoreboard_hold (scoreboard_hold),
    .bank_hold       (bank_hold),
    .request         (request),
    .request_index   (request_index),
    .request_write   (request_write),
    .request_bit     (request_bit),
    .acknowledge     (acknowledge),
    .response        (response)
  );

  valu_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .reset_port_n  (fab_rst_n),
    .reset_n       (fab_reset_n),
    .core_reset_n  (core_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_bit   (request_bit),
    .acknowledge   (acknowledge),
    .response      (response)
  );

`ifndef SYNTHESIS
  // Hold the checks until the first reset
  // Runs may start from random register values, which mean nothing before the core domain has been reset.
  logic core_reset_seen;

  initial core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Check the port handshakes
  always_ff @(posedge core_clk) begin
    if (core_reset_seen && !core_reset_n) begin
      assert (!(op_valid && op_ready))
        else $error("operation taken while the core reset is asserted");
      assert (!(ld_valid && ld_ready))
        else $error("load taken while the core reset is asserted");
      assert (!(ex_valid && ex_ready))
        else $error("export sent while the core reset is asserted");
    end
  end

  // Check the single-port SRAMs
  always_ff @(posedge core_clk) begin
    if (core_reset_seen && core_reset_n) begin
      for (int sram = 0; sram < 8; sram++) begin
        assert (!(rf_read[sram] && rf_write[sram]))
          else $error("register SRAM %0d asked to read and write on one edge", sram);
      end
      assert (!(ub_read && ub_write))
        else $error("uniform SRAM asked to read and write on one edge");
    end
  end
`endif

endmodule
