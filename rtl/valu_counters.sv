// Counters and MODE

module valu_counters (
  input  logic        clk,
  input  logic        reset_n,

  // Events
  input  logic        op_accept,
  input  logic        load_accept,
  input  logic        export_transfer,
  input  logic        scoreboard_hold,
  input  logic        bank_hold,

  // Register requests from the fabric side
  input  logic        request,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic        request_bit,
  output logic        acknowledge,
  output logic [31:0] response
);

  localparam logic [3:0] MODE = 4'h4;
  localparam logic [3:0] CLEAR = 4'h5;
  localparam logic [3:0] OPS = 4'h8;
  localparam logic [3:0] LOADS = 4'h9;
  localparam logic [3:0] EXPORTS = 4'ha;
  localparam logic [3:0] CYCLES = 4'hb;
  localparam logic [3:0] SB_HOLD = 4'hc;

  logic        request_sync;
  logic        count_enable;
  logic        take;
  logic        clear;
  logic [4:0]  events;
  logic [31:0] ops;
  logic [31:0] loads;
  logic [31:0] exports;
  logic [31:0] cycles;
  logic [31:0] scoreboard_cycles;
  logic [31:0] bank_cycles;

  valu_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign take = request_sync & !acknowledge;
  assign clear = take & request_write & (request_index == CLEAR) & request_bit;

  // Answer the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      count_enable <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      if (take && request_write && request_index == MODE) begin
        count_enable <= request_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !request_write) begin
      case (request_index)
        MODE:      response <= {31'd0, count_enable};
        OPS:       response <= ops;
        LOADS:     response <= loads;
        EXPORTS:   response <= exports;
        CYCLES:    response <= cycles;
        SB_HOLD:   response <= scoreboard_cycles;
        default:   response <= bank_cycles;
      endcase
    end
  end

  // Register the events, which arrive late in the cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= 5'd0;
    end else begin
      events <= {5{count_enable}} & {bank_hold, scoreboard_hold, export_transfer, load_accept, op_accept};
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      ops <= 32'd0;
      loads <= 32'd0;
      exports <= 32'd0;
      cycles <= 32'd0;
      scoreboard_cycles <= 32'd0;
      bank_cycles <= 32'd0;
    end else begin
      ops <= ops + {31'd0, events[0]};
      loads <= loads + {31'd0, events[1]};
      exports <= exports + {31'd0, events[2]};
      cycles <= cycles + {31'd0, count_enable};
      scoreboard_cycles <= scoreboard_cycles + {31'd0, events[3]};
      bank_cycles <= bank_cycles + {31'd0, events[4]};
    end
  end

endmodule
