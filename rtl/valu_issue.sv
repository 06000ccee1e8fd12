// Decode and issue

module valu_issue (
  input  logic            clk,
  input  logic            reset_n,

  // Intake head
  input  logic            head_valid,
  input  logic [63:0]     head,
  input  logic            head_may_take,
  output logic            take,

  // Load buffer
  input  logic            load_is_oldest,
  input  logic            load_active,
  input  logic            load_uniform,
  input  logic [7:0]      load_index,
  input  logic [3:0]      load_mask,
  input  logic [3:0]      load_unbooked,
  input  logic            load_unbooked_uniform,
  input  logic            load_aged,
  output logic            load_dispatch,
  output logic [3:0]      load_grant,
  output logic            load_grant_uniform,

  // Export engine
  input  logic            export_active,
  input  logic [6:0]      export_register,
  input  logic [3:0]      export_unbooked,
  input  logic            export_aged,
  input  logic            export_entry_free,
  output logic            export_dispatch,
  output logic [6:0]      export_dispatch_register,
  output logic [7:0]      export_dispatch_tag,

  output logic [3:0]      export_grant,

  // Broadcast
  input  logic            hold_next,
  output logic            issue,
  output logic [1:0]      issue_opcode,
  output logic [7:0]      issue_a_swizzle,
  output logic            issue_a_negate,
  output logic            issue_a_absolute,
  output logic            issue_a_bank,
  output logic [7:0]      issue_b_swizzle,
  output logic            issue_b_negate,
  output logic            issue_b_absolute,
  output logic            issue_b_bank,
  output logic            issue_b_uniform,
  output logic            issue_conflict,

  // SRAM controls for the coming edge
  output logic [7:0]      rf_read,
  output logic [7:0]      rf_write,
  output logic [7:0]      rf_from_load,
  output logic [7:0][5:0] rf_row,
  output logic            ub_read,
  output logic            ub_write,
  output logic [7:0]      ub_address,

  // Counter events
  output logic            scoreboard_hold,
  output logic            bank_hold
);

  localparam int SLOTS = 11;

  localparam logic [1:0] DP4 = 2'd0;
  localparam logic [1:0] DP3 = 2'd1;
  localparam logic [1:0] EXPORT = 2'd3;

  function automatic logic bank_of(input int sram);
    return sram >= 4;
  endfunction

  function automatic logic [1:0] comp_of(input int sram);
    return 2'(sram % 4);
  endfunction

  // Find the read set of a swizzled source
  function automatic logic [3:0] read_set(input logic [7:0] swizzle, input logic first_three);
    logic [3:0] components;
    components = 4'd0;
    for (int position = 0; position < 4; position++) begin
      if (position < 3 || !first_three) begin
        components[swizzle[2*position +: 2]] = 1'b1;
      end
    end
    return components;
  endfunction

  // Split the intake head into fields
  logic [1:0] head_opcode;
  logic [6:0] head_dst;
  logic [1:0] head_dst_comp;
  logic [6:0] head_a_register;
  logic [7:0] head_a_swizzle;
  logic       head_b_uniform;
  logic [7:0] head_b_index;
  logic [7:0] head_b_swizzle;
  logic       head_arithmetic;
  logic       head_b_register;
  logic [3:0] head_read_a;
  logic [3:0] head_read_b;
  logic       head_conflict;
  logic [7:0] head_read_first;
  logic [7:0] head_read_second;

  assign head_opcode = head[63:62];
  assign head_dst = head[61:55];
  assign head_dst_comp = head[54:53];
  assign head_a_register = head[52:46];
  assign head_a_swizzle = head[45:38];
  assign head_b_uniform = head[35];
  assign head_b_index = head[34:27];
  assign head_b_swizzle = head[26:19];

  // Decode the head ahead of the decode register
  assign head_arithmetic = head_opcode != EXPORT;
  assign head_b_register = head_arithmetic & !head_b_uniform;
  assign head_read_a = head_arithmetic ? read_set(head_a_swizzle, head_opcode != DP4) : 4'd0;
  assign head_read_b = head_b_register ? read_set(head_b_swizzle, head_opcode == DP3) : 4'd0;
  assign head_conflict = head_b_register
                       & (head_a_register[0] == head_b_index[0])
                       & (head_a_register[6:1] != head_b_index[6:1])
                       & ((head_read_a & head_read_b) != 4'd0);

  for (genvar sram = 0; sram < 8; sram++) begin : g_head_sram
    logic in_bank_a;
    logic in_bank_b;
    assign in_bank_a = head_a_register[0] == bank_of(sram);
    assign in_bank_b = head_b_index[0] == bank_of(sram);
    assign head_read_first[sram] = (in_bank_a & head_read_a[comp_of(sram)])
                                 | (in_bank_b & !head_conflict & head_read_b[comp_of(sram)]);
    assign head_read_second[sram] = in_bank_b & head_conflict & head_read_b[comp_of(sram)];
  end

  // Hold the operation in D
  logic               d_valid;
  logic               d_export;
  logic [1:0]         d_opcode;
  logic [6:0]         d_dst;
  logic [1:0]         d_dst_comp;
  logic [6:0]         d_a_register;
  logic [7:0]         d_a_swizzle;
  logic               d_a_negate;
  logic               d_a_absolute;
  logic               d_b_uniform;
  logic [7:0]         d_b_index;
  logic [7:0]         d_b_swizzle;
  logic               d_b_negate;
  logic               d_b_absolute;
  logic [7:0]         d_tag;
  logic [3:0]         d_read_a;
  logic [3:0]         d_read_b;
  logic               d_conflict;
  logic               d_uniform_read;
  logic [7:0]         d_read_first;
  logic [7:0]         d_read_second;
  logic [SLOTS:1]     d_match_a;
  logic [SLOTS:1]     d_match_b;
  logic [SLOTS:1]     d_match_dst;
  logic [3:0]         d_dst_select;
  logic               d_load_same_a;
  logic               d_load_same_b;
  logic               d_load_same_dst;
  logic               d_export_same_dst;

  // Schedule the result writes by slot
  logic [SLOTS:1]       schedule_valid;
  logic [SLOTS:1][6:0]  schedule_register;
  logic [SLOTS:1][1:0]  schedule_comp;

  // Book the second reads of bank conflicts
  logic [7:0]         second_read;
  logic [5:0]         second_row;

  // Book the uniform writes
  logic               ub_write_q;
  logic [7:0]         ub_row;

  // Match the schedule against the head
  logic [SLOTS:1]     head_match_a;
  logic [SLOTS:1]     head_match_b;
  logic [SLOTS:1]     head_match_dst;
  logic               new_match_a;
  logic               new_match_b;
  logic               new_match_dst;

  for (genvar slot = 2; slot <= SLOTS; slot++) begin : g_head_match
    assign head_match_a[slot - 1] = schedule_valid[slot]
                                  & (schedule_register[slot] == head_a_register)
                                  & head_read_a[schedule_comp[slot]];
    assign head_match_b[slot - 1] = schedule_valid[slot]
                                  & (schedule_register[slot] == head_b_index[6:0])
                                  & head_read_b[schedule_comp[slot]];
    assign head_match_dst[slot - 1] = schedule_valid[slot]
                                    & (schedule_register[slot] == head_dst)
                                    & (schedule_comp[slot] == head_dst_comp);
  end
  assign head_match_a[SLOTS] = 1'b0;
  assign head_match_b[SLOTS] = 1'b0;
  assign head_match_dst[SLOTS] = 1'b0;

  assign new_match_a = (d_dst == head_a_register) & head_read_a[d_dst_comp];
  assign new_match_b = (d_dst == head_b_index[6:0]) & head_read_b[d_dst_comp];
  assign new_match_dst = (d_dst == head_dst) & (d_dst_comp == head_dst_comp);

  // Check the hazard rules for D
  logic arithmetic;
  logic load_hits_a;
  logic load_hits_b;
  logic load_hits_dst;
  logic export_hits_dst;
  logic rule_read;
  logic rule_write;
  logic rule_export;
  logic rule_slots;
  logic rule_aged;
  logic [7:0] busy_first;
  logic [7:0] busy_second;
  logic [7:0] schedule_first;

  assign arithmetic = d_valid & !d_export;

  // Decode slots 1 and 2 one edge ahead
  logic [7:0] schedule_first_next;
  logic [7:0] schedule_second;
  logic [7:0] schedule_second_next;

  for (genvar sram = 0; sram < 8; sram++) begin : g_busy
    assign schedule_first_next[sram] = schedule_valid[2]
                                     & (schedule_register[2][0] == bank_of(sram))
                                     & (schedule_comp[2] == comp_of(sram));
    assign schedule_second_next[sram] = schedule_valid[3]
                                      & (schedule_register[3][0] == bank_of(sram))
                                      & (schedule_comp[3] == comp_of(sram));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_first <= 8'd0;
      schedule_second <= 8'd0;
    end else begin
      schedule_first <= schedule_first_next;
      schedule_second <= schedule_second_next;
    end
  end

  assign busy_first = schedule_first | second_read;
  assign busy_second = schedule_second;

  // Find hits on the active load and export
  // A nonzero unbooked mask marks the active one.
  assign load_hits_a = d_load_same_a & ((load_unbooked & d_read_a) != 4'd0);
  assign load_hits_b = d_load_same_b & (((load_unbooked & d_read_b) != 4'd0) | load_unbooked_uniform);
  assign load_hits_dst = d_load_same_dst & ((load_unbooked & d_dst_select) != 4'd0);
  assign export_hits_dst = d_export_same_dst & ((export_unbooked & d_dst_select) != 4'd0);

  // Apply rule 1 to the sources
  // A conflicting source B reads one edge later, so a write at slot 1 does not
  // hold it.
  assign rule_read = (d_match_a != '0)
                   | (d_match_b[SLOTS:2] != '0)
                   | (d_match_b[1] & !d_conflict)
                   | load_hits_a
                   | load_hits_b;
  // Apply rules 2 and 3 to the destination
  assign rule_write = (d_match_dst != '0) | load_hits_dst;
  assign rule_export = export_hits_dst;
  // Apply rules 4 and 5 to the slots and the tile entry
  assign rule_slots = ((d_read_first & busy_first) != 8'd0)
                    | ((d_read_second & busy_second) != 8'd0)
                    | (d_b_uniform & ub_write_q)
                    | hold_next;
  // Apply rule 6 to an aged load or export
  assign rule_aged = (load_aged & ((load_unbooked != 4'd0) | load_unbooked_uniform))
                   | (export_aged & (export_unbooked != 4'd0));

  assign issue = arithmetic & !rule_read & !rule_write & !rule_export & !rule_slots & !rule_aged;
  assign scoreboard_hold = arithmetic & (rule_read | rule_write | rule_export);
  assign bank_hold = arithmetic & !(rule_read | rule_write | rule_export) & (rule_slots | rule_aged);

  // Dispatch exports and loads
  logic load_write_booked;
  logic load_meets_export;
  logic d_free;
  logic [SLOTS:1] load_schedule_hit;

  for (genvar slot = 1; slot <= SLOTS; slot++) begin : g_load_hit
    assign load_schedule_hit[slot] = schedule_valid[slot]
                                   & (schedule_register[slot] == load_index[6:0])
                                   & load_mask[schedule_comp[slot]];
  end

  assign load_write_booked = !load_uniform & (load_schedule_hit != '0);
  assign load_meets_export = export_active & !load_uniform
                           & (export_register == load_index[6:0])
                           & ((export_unbooked & load_mask) != 4'd0);

  assign export_dispatch = d_valid & d_export & !export_active & export_entry_free;
  assign load_dispatch = load_is_oldest & !d_valid & !load_write_booked & !load_meets_export;
  assign d_free = !d_valid | issue | export_dispatch;
  assign take = head_valid & head_may_take & d_free;

  assign export_dispatch_register = d_a_register;
  assign export_dispatch_tag = d_tag;

  // Book slot 1 for the load and the export
  logic [7:0] read_now;
  logic [7:0] load_write;
  logic [7:0] export_read;
  logic [3:0] export_blocked;
  logic [7:0][5:0] d_row;
  logic [7:0][5:0] booked_row;

  for (genvar component = 0; component < 4; component++) begin : g_export_block
    logic [SLOTS:1] hit;
    for (genvar slot = 1; slot <= SLOTS; slot++) begin : g_slot
      assign hit[slot] = schedule_valid[slot]
                       & (schedule_register[slot] == export_register)
                       & (schedule_comp[slot] == component);
    end
    assign export_blocked[component] = (hit != '0)
                                     | (load_active & !load_uniform
                                        & (load_index[6:0] == export_register)
                                        & load_unbooked[component]);
  end

  for (genvar sram = 0; sram < 8; sram++) begin : g_booking
    logic load_wants;
    logic export_wants;
    assign load_wants = load_active & !load_uniform
                      & (load_index[0] == bank_of(sram))
                      & load_unbooked[comp_of(sram)];
    assign export_wants = export_active
                        & (export_register[0] == bank_of(sram))
                        & export_unbooked[comp_of(sram)]
                        & !export_blocked[comp_of(sram)];
    assign read_now[sram] = issue & d_read_first[sram];
    assign load_write[sram] = load_wants & !busy_first[sram] & !read_now[sram];
    assign export_read[sram] = export_wants & !load_wants & !busy_first[sram] & !read_now[sram];
    assign d_row[sram] = ((d_a_register[0] == bank_of(sram)) & d_read_a[comp_of(sram)])
                       ? d_a_register[6:1]
                       : d_b_index[6:1];
    assign booked_row[sram] = schedule_first[sram] ? schedule_register[1][6:1]
                            : second_read[sram] ? second_row
                            : load_wants ? load_index[6:1]
                            : export_register[6:1];
  end

  for (genvar component = 0; component < 4; component++) begin : g_grant
    assign load_grant[component] = load_write[component] | load_write[component + 4];
    assign export_grant[component] = export_read[component] | export_read[component + 4];
  end

  // The uniform SRAM is never booked ahead, so slot 1 is always free
  assign load_grant_uniform = load_active & load_uniform & load_unbooked_uniform;

  // Load D
  // The same-register flags are taken once, as D is loaded. A load or export
  // that is active then keeps its register, and one that starts later is
  // younger than the operation in D and never holds it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
      d_uniform_read <= 1'b0;
    end else if (take) begin
      d_valid <= 1'b1;
      d_uniform_read <= head_arithmetic & head_b_uniform;
    end else if (issue || export_dispatch) begin
      d_valid <= 1'b0;
      d_uniform_read <= 1'b0;
    end
  end

  // The fields follow the head whenever D is free, as they count only once
  // d_valid is set. This keeps the load order out of their enable.
  always_ff @(posedge clk) begin
    if (d_free) begin
      d_export <= !head_arithmetic;
      d_opcode <= head_opcode;
      d_dst <= head_dst;
      d_dst_comp <= head_dst_comp;
      d_a_register <= head_a_register;
      d_a_swizzle <= head_a_swizzle;
      d_a_negate <= head[37];
      d_a_absolute <= head[36];
      d_b_uniform <= head_b_uniform;
      d_b_index <= head_b_index;
      d_b_swizzle <= head_b_swizzle;
      d_b_negate <= head[18];
      d_b_absolute <= head[17];
      d_tag <= head[7:0];
      d_read_a <= head_read_a;
      d_read_b <= head_read_b;
      d_conflict <= head_conflict;
      d_read_first <= head_read_first;
      d_read_second <= head_read_second;
      d_dst_select <= 4'd1 << head_dst_comp;
      d_load_same_a <= !load_uniform & (load_index[6:0] == head_a_register);
      d_load_same_b <= head_b_uniform
                     ? (load_uniform & (load_index == head_b_index))
                     : (!load_uniform & (load_index[6:0] == head_b_index[6:0]));
      d_load_same_dst <= !load_uniform & (load_index[6:0] == head_dst);
      d_export_same_dst <= (export_dispatch ? d_a_register : export_register) == head_dst;
    end
  end

  // Shift the match vectors with the schedule
  always_ff @(posedge clk) begin
    if (d_free) begin
      d_match_a <= head_match_a;
      d_match_b <= head_match_b;
      d_match_dst <= head_match_dst;
      if (issue) begin
        d_match_a[SLOTS - 1 + d_conflict] <= head_match_a[SLOTS - 1 + d_conflict] | new_match_a;
        d_match_b[SLOTS - 1 + d_conflict] <= head_match_b[SLOTS - 1 + d_conflict] | new_match_b;
        d_match_dst[SLOTS - 1 + d_conflict] <= head_match_dst[SLOTS - 1 + d_conflict] | new_match_dst;
      end
    end else begin
      d_match_a <= {1'b0, d_match_a[SLOTS:2]};
      d_match_b <= {1'b0, d_match_b[SLOTS:2]};
      d_match_dst <= {1'b0, d_match_dst[SLOTS:2]};
    end
  end

  // Shift the write schedule
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_valid <= '0;
    end else begin
      schedule_valid <= {1'b0, schedule_valid[SLOTS:2]};
      if (issue) begin
        schedule_valid[SLOTS - 1 + d_conflict] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    schedule_register <= {7'd0, schedule_register[SLOTS:2]};
    schedule_comp <= {2'd0, schedule_comp[SLOTS:2]};
    if (issue) begin
      schedule_register[SLOTS - 1 + d_conflict] <= d_dst;
      schedule_comp[SLOTS - 1 + d_conflict] <= d_dst_comp;
    end
  end

  // Hold the second reads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_read <= 8'd0;
    end else begin
      second_read <= (issue && d_conflict) ? d_read_second : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      second_row <= d_b_index[6:1];
    end
  end

  // Register the SRAM controls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rf_read <= 8'd0;
      rf_write <= 8'd0;
      ub_write_q <= 1'b0;
    end else begin
      rf_read <= second_read | read_now | export_read;
      rf_write <= schedule_first | load_write;
      ub_write_q <= load_grant_uniform;
    end
  end

  // The bookings are exclusive, so only the read of the issuing operation
  // needs to come late in the row select.
  for (genvar sram = 0; sram < 8; sram++) begin : g_row
    always_ff @(posedge clk) begin
      rf_from_load[sram] <= load_write[sram];
      rf_row[sram] <= read_now[sram] ? d_row[sram] : booked_row[sram];
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant_uniform) begin
      ub_row <= load_index;
    end
  end

  // The uniform read is taken whenever D holds a uniform source, and is used
  // only if the operation issues at that edge.
  assign ub_write = ub_write_q;
  assign ub_read = d_uniform_read & !ub_write_q;
  assign ub_address = ub_write_q ? ub_row : d_b_index;

  // Pass the issued operation on
  assign issue_opcode = d_opcode;
  assign issue_a_swizzle = d_a_swizzle;
  assign issue_a_negate = d_a_negate;
  assign issue_a_absolute = d_a_absolute;
  assign issue_a_bank = d_a_register[0];
  assign issue_b_swizzle = d_b_swizzle;
  assign issue_b_negate = d_b_negate;
  assign issue_b_absolute = d_b_absolute;
  assign issue_b_bank = d_b_index[0];
  assign issue_b_uniform = d_b_uniform;
  assign issue_conflict = d_conflict;

`ifndef SYNTHESIS
  // Hold the checks until the first reset
  // Runs may start from random register values, which mean nothing before the domain has been reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the bookings
  for (genvar sram = 0; sram < 8; sram++) begin : g_check
    logic [4:0] bookings;
    assign bookings = {schedule_first[sram], second_read[sram], read_now[sram], load_write[sram], export_read[sram]};
    always_ff @(posedge clk) begin
      if (reset_seen && reset_n) begin
        assert ((bookings & (bookings - 5'd1)) == 5'd0)
          else $error("two bookings of SRAM %0d at one edge", sram);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(issue && schedule_valid[SLOTS]))
        else $error("write slot of an issued operation already taken");
      assert (!(issue && d_b_uniform && ub_write_q))
        else $error("uniform read meets a uniform write");
      assert (!(issue && export_dispatch))
        else $error("issue and export dispatch at one edge");
    end
  end
`endif

endmodule
