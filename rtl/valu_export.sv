// Export engine and buffer

module valu_export (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_en,

  input  logic          dispatch,
  input  logic [6:0]    dispatch_register,
  input  logic [7:0]    dispatch_tag,
  input  logic [3:0]    grant,
  input  logic [255:0]  bank0_data [4],
  input  logic [255:0]  bank1_data [4],

  output logic          ex_valid,
  input  logic          ex_ready,
  output logic [7:0]    ex_tag,
  output logic [1023:0] ex_data,

  output logic          active,
  output logic [6:0]    register_index,
  output logic [3:0]    unbooked,
  output logic          aged,
  output logic          entry_free,
  output logic          transfer
);

  logic         valid_q;
  logic [3:0]   reading;
  logic [3:0]   capturing;
  logic [3:0]   age;
  logic         slot;
  logic         head;
  logic         capture_entry;
  logic         capture_bank;
  logic         slot_after_shift;
  logic         finish;

  logic         first_valid;
  logic         second_valid;
  logic         second_complete;
  logic [7:0]   second_tag;

  logic         dispatch_first;
  logic         dispatch_second;
  logic         first_valid_next;
  logic         first_complete_next;

  // Answer the handshake
  assign ex_valid = valid_q & reset_n;
  assign transfer = ex_valid & ex_ready;
  assign entry_free = !second_valid;

  // Place a new entry
  // An entry placed second moves up at once if the first leaves at the same edge.
  assign dispatch_first = dispatch & !first_valid;
  assign dispatch_second = dispatch & first_valid;
  assign slot_after_shift = slot & !transfer;
  assign finish = active & (unbooked == 4'd0) & (reading == 4'd0) & (capturing != 4'd0);

  assign first_valid_next = transfer ? (second_valid | dispatch_second) : (first_valid | dispatch_first);
  assign first_complete_next = transfer ? (second_complete | (finish & !slot_after_shift)) : (valid_q | (finish & !slot_after_shift));

  // Track the entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      valid_q <= 1'b0;
      second_valid <= 1'b0;
      second_complete <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      valid_q <= first_valid_next & first_complete_next;
      second_valid <= (second_valid | dispatch_second) & !transfer;
      second_complete <= (second_complete & !transfer) | (finish & slot_after_shift);
    end
  end

  // Point at the entry that ex_data shows
  // The two data entries take turns: a transfer hands the head to the other
  // entry, so no data moves and ex_ready reaches only this and the flags.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 1'b0;
    end else begin
      head <= head ^ transfer;
    end
  end

  // Track the active export
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      unbooked <= 4'd0;
      reading <= 4'd0;
      capturing <= 4'd0;
      age <= 4'd0;
    end else begin
      if (dispatch) begin
        active <= 1'b1;
        unbooked <= 4'hf;
        age <= 4'd1;
      end else begin
        active <= active & !finish;
        unbooked <= unbooked & ~grant;
        if (active && !aged) begin
          age <= age + 4'd1;
        end
      end
      reading <= grant;
      capturing <= reading;
    end
  end

  assign aged = age[3];

  always_ff @(posedge clk) begin
    if (dispatch) begin
      register_index <= dispatch_register;
    end
    slot <= (dispatch ? first_valid : slot) & !transfer;
  end

  // Copy the bank for the data select
  // The copy keeps the wide select off the booking paths.
  always_ff @(posedge clk) begin
    capture_bank <= register_index[0];
  end

  // Hold the tags
  always_ff @(posedge clk) begin
    if (transfer) begin
      ex_tag <= dispatch_second ? dispatch_tag : second_tag;
    end else if (dispatch_first) begin
      ex_tag <= dispatch_tag;
    end
    if (dispatch_second) begin
      second_tag <= dispatch_tag;
    end
  end

  // Capture the data, one clock gate for each component and entry
  // The export being read sits in the entry after the head when it is second
  // in line, so the entry that captures comes from registers alone.
  assign capture_entry = head ^ slot;

  for (genvar component = 0; component < 4; component++) begin : g_component
    logic [255:0] bank_data;
    logic [255:0] entry0_data;
    logic [255:0] entry1_data;
    logic         entry0_clk;
    logic         entry1_clk;

    assign bank_data = capture_bank ? bank1_data[component] : bank0_data[component];

    valu_clock_gate u_entry0_gate (
      .clk         (clk),
      .enable      (capturing[component] & !capture_entry),
      .test_enable (scan_en),
      .gated_clk   (entry0_clk)
    );

    valu_clock_gate u_entry1_gate (
      .clk         (clk),
      .enable      (capturing[component] & capture_entry),
      .test_enable (scan_en),
      .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
      entry0_data <= bank_data;
    end

    always_ff @(posedge entry1_clk) begin
      entry1_data <= bank_data;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign ex_data[128*lane + 32*component +: 32] = head ? entry1_data[32*lane +: 32] : entry0_data[32*lane +: 32];
    end
  end

endmodule
