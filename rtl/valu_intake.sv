// Operation intake and order queue

module valu_intake (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,

  input  logic        load_accept,
  input  logic        load_waiting,
  input  logic        load_dispatch,
  input  logic        take,

  output logic        head_valid,
  output logic [63:0] head,
  output logic        head_may_take,
  output logic        load_is_oldest,
  output logic        accept
);

  logic        ready_q;
  logic        valid_second;
  logic [63:0] second;
  logic        valid_first_next;
  logic        valid_second_next;
  logic [1:0]  ops_before_load;
  logic [1:0]  count_next;

  // Answer the handshake
  assign op_ready = ready_q & reset_n;
  assign accept = op_valid & op_ready;

  assign valid_first_next = take ? (valid_second | accept) : (head_valid | accept);
  assign valid_second_next = take ? (valid_second & accept) : (valid_second | (head_valid & accept));
  assign count_next = {1'b0, valid_first_next} + {1'b0, valid_second_next};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      valid_second <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= valid_first_next;
      valid_second <= valid_second_next;
      ready_q <= !valid_second_next;
    end
  end

  // Shift the entries
  always_ff @(posedge clk) begin
    if (take) begin
      head <= valid_second ? second : op_data;
    end else if (!head_valid) begin
      head <= op_data;
    end
    if (take ? valid_second : (head_valid & !valid_second)) begin
      second <= op_data;
    end
  end

  // Count the entries ahead of the waiting load
  // An operation accepted on the same edge as the load counts as earlier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ops_before_load <= 2'd0;
    end else if (load_accept) begin
      ops_before_load <= count_next;
    end else if (take && ops_before_load != 2'd0) begin
      ops_before_load <= ops_before_load - 2'd1;
    end
  end

  assign load_is_oldest = load_waiting & (ops_before_load == 2'd0);
  assign head_may_take = !load_is_oldest | load_dispatch;

endmodule
