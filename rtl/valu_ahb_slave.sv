// AHB-Lite slave

module valu_ahb_slave (
  input  logic        clk,
  input  logic        reset_port_n,
  input  logic        reset_n,
  input  logic        core_reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Register requests to the core side
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic        request_bit,
  input  logic        acknowledge,
  input  logic [31:0] response
);

  localparam logic [31:0] IDENTIFIER = 32'h56414c55;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    HELD,
    CORE_START,
    CORE_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;
  state_t      target;
  logic        core_running;
  logic        core_reset;
  logic        acknowledge_sync;
  logic        readyout_q;
  logic        hresp_q;

  // Decoded address phase
  logic        phase_active;
  logic        phase_error;
  logic        phase_fabric;
  logic        phase_status;
  logic        phase_write;
  logic [3:0]  phase_index;

  // Address-phase register, kept through a reset
  logic        held_error;
  logic        held_fabric;
  logic        held_status;
  logic        held_write;
  logic [3:0]  held_index;

  logic        decode_error;
  logic        decode_fabric;
  logic        taking;

  valu_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  valu_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign core_reset = !core_running;

  // Decode the address phase
  always_comb begin
    phase_active = ahb_hsel & ahb_htrans[1];
    phase_write = ahb_hwrite;
    phase_index = ahb_haddr[5:2];
    phase_fabric = 1'b0;
    phase_status = ahb_haddr[2];
    phase_error = 1'b1;
    if (ahb_hsize == 3'd2 && ahb_haddr[11:6] == 6'd0 && ahb_haddr[1:0] == 2'd0) begin
      case (ahb_haddr[5:2])
        4'h0, 4'h1: begin
          phase_fabric = 1'b1;
          phase_error = ahb_hwrite;
        end
        4'h4:       phase_error = 1'b0;
        4'h5:       phase_error = !ahb_hwrite;
        4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd:
                    phase_error = ahb_hwrite;
        default:    phase_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      held_error <= phase_error;
      held_fabric <= phase_fabric;
      held_status <= phase_status;
      held_write <= phase_write;
      held_index <= phase_index;
    end
  end

  // Choose the next state
  assign decode_error = (state == HELD) ? held_error : phase_error;
  assign decode_fabric = (state == HELD) ? held_fabric : phase_fabric;

  always_comb begin
    if (decode_error) begin
      target = ERROR_FIRST;
    end else if (decode_fabric) begin
      target = IDLE;
    end else if (core_reset) begin
      target = ERROR_FIRST;
    end else begin
      target = CORE_START;
    end
  end

  always_comb begin
    state_next = state;
    if (!reset_n) begin
      // Keep a held address phase only while its wait states last. The bus
      // reset drives IDLE with ahb_hready high, so a state left from power-up
      // is cleared at its first edge.
      if ((state == HELD && !ahb_hready) || (ahb_hready && phase_active)) begin
        state_next = HELD;
      end else begin
        state_next = IDLE;
      end
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (ahb_hready && phase_active) begin
            state_next = target;
          end else begin
            state_next = IDLE;
          end
        end
        ERROR_FIRST: state_next = ERROR_SECOND;
        HELD:        state_next = target;
        CORE_START: begin
          if (core_reset) begin
            state_next = ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            state_next = CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_reset) begin
            state_next = ERROR_FIRST;
          end else if (acknowledge_sync) begin
            state_next = IDLE;
          end
        end
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    readyout_q <= (state_next == IDLE) || (state_next == ERROR_SECOND);
    hresp_q <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
  end

  // Raise the request until the acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= state_next == CORE_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_START && state_next == CORE_WAIT) begin
      request_bit <= ahb_hwdata[0];
    end
    if (taking && state_next == CORE_START) begin
      request_index <= (state == HELD) ? held_index : phase_index;
      request_write <= (state == HELD) ? held_write : phase_write;
    end
  end

  // Return the read data
  assign taking = reset_n & ((state == HELD) | (((state == IDLE) | (state == ERROR_SECOND)) & ahb_hready & phase_active));

  always_ff @(posedge clk) begin
    if (taking && decode_fabric && !decode_error) begin
      ahb_hrdata <= ((state == HELD) ? held_status : phase_status) ? {31'd0, core_reset} : IDENTIFIER;
    end else if (state == CORE_WAIT && state_next == IDLE) begin
      ahb_hrdata <= response;
    end
  end

  // Answer ready and OKAY during the bus reset
  assign ahb_hreadyout = readyout_q | !reset_port_n;
  assign ahb_hresp = hresp_q & reset_port_n;

endmodule
