// Load buffer

module valu_load (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic          ld_uniform,
  input  logic [7:0]    ld_index,
  input  logic [3:0]    ld_mask,
  input  logic [1023:0] ld_data,

  input  logic          dispatch,
  input  logic [3:0]    grant,
  input  logic          grant_uniform,

  output logic          accept,
  output logic          waiting,
  output logic          active,
  output logic          uniform,
  output logic [7:0]    index,
  output logic [3:0]    mask,
  output logic [3:0]    unbooked,
  output logic          unbooked_uniform,
  output logic          aged,
  output logic [1023:0] data
);

  logic       ready_q;
  logic       full;
  logic       full_next;
  logic       empty_load;
  logic       done;
  logic [3:0] age;

  // Answer the handshake
  assign ld_ready = ready_q & reset_n;
  assign accept = ld_valid & ld_ready;

  // Free the buffer at the last write
  // A load of no component is freed at its dispatch.
  assign empty_load = !uniform & (mask == 4'd0);
  assign done = (dispatch & empty_load) | (active & (unbooked == 4'd0) & !unbooked_uniform);
  assign full_next = accept | (full & !done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= 1'b0;
      ready_q <= 1'b1;
      active <= 1'b0;
      unbooked <= 4'd0;
      unbooked_uniform <= 1'b0;
      age <= 4'd0;
    end else begin
      full <= full_next;
      ready_q <= !full_next;
      if (dispatch) begin
        active <= !empty_load;
        unbooked <= uniform ? 4'd0 : mask;
        unbooked_uniform <= uniform;
        age <= 4'd1;
      end else begin
        active <= active & !done;
        unbooked <= unbooked & ~grant;
        unbooked_uniform <= unbooked_uniform & !grant_uniform;
        if (active && !aged) begin
          age <= age + 4'd1;
        end
      end
    end
  end

  assign waiting = full & !active;
  assign aged = age[3];

  // Clock the buffer while it is free
  // The enables come from registers, so ld_valid reaches no clock gate. The
  // buffer is empty whenever ld_ready is high, so an edge without ld_valid
  // loads values that nothing reads, and full records the acceptance.
  // The descriptor and each component's data have a gate of their own, so
  // that each gate sits among its flops, which lie between the load port
  // and that component's SRAM pair.
  logic       descriptor_clk;

  valu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (ld_ready),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    uniform <= ld_uniform;
    index <= ld_index;
    mask <= ld_mask;
  end

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic component_clk;

    valu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (ld_ready),
      .test_enable (scan_en),
      .gated_clk   (component_clk)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge component_clk) begin
        data[128*lane + 32*component +: 32] <= ld_data[128*lane + 32*component +: 32];
      end
    end
  end

endmodule
