// Configuration packet handler

module packet_handler #(
  parameter int DIFFERENTIATOR_TAPS = 7,
  localparam int K = (DIFFERENTIATOR_TAPS - 1) / 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,

  // Command and response ports
  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,

  // Estimator
  output logic [19:0] step_shift,
  output logic        freeze,
  output logic        coef_write,
  output logic [4:0]  coef_write_index,
  output logic [15:0] coef_write_value,
  input  logic [7:0]  block_count,
  input  logic [5:0]  block_power,
  input  logic [5:0]  block_shift,
  input  logic        block_low_power,
  input  logic        block_busy,

  // Deskew status
  input  logic        aligned,
  input  logic [3:0]  overflow_sticky,
  input  logic [3:0]  underflow_sticky,
  input  logic [3:0]  lane_in_reset,
  input  logic        align_retry_sticky,
  output logic        status_clear,

  // Coefficient store
  output logic        swap_request,
  output logic        tap_write,
  output logic        tap_read,
  output logic        live_read,
  output logic        saved_read,
  output logic [2:0]  request_slot,
  output logic [4:0]  request_index,
  output logic [15:0] request_value,
  input  logic        store_busy,
  input  logic [23:0] store_data,
  input  logic [2:0]  active_slot,
  input  logic [7:0]  saved_valid
);

  localparam logic [3:0] WRITE_STEPS  = 4'h1;
  localparam logic [3:0] READ_STEPS   = 4'h2;
  localparam logic [3:0] SET_FREEZE   = 4'h3;
  localparam logic [3:0] SET_STATE    = 4'h4;
  localparam logic [3:0] READ_STATE   = 4'h5;
  localparam logic [3:0] READ_STATUS  = 4'h6;
  localparam logic [3:0] READ_COEF    = 4'h7;
  localparam logic [3:0] WRITE_COEF   = 4'h8;
  localparam logic [3:0] READ_SAVED   = 4'h9;
  localparam logic [3:0] WRITE_TAP    = 4'hA;
  localparam logic [3:0] READ_TAP     = 4'hB;
  localparam logic [3:0] READ_BLOCK   = 4'hC;

  localparam logic [19:0] STEP_SHIFT_RESET = {5'd8, 5'd8, 5'd8, 5'd8};

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    STATUS,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready;
  logic        response_valid;
  logic        response_error;
  logic [23:0] response_data;
  logic [3:0]  opcode;
  logic [2:0]  slot;
  logic [4:0]  index;
  logic [15:0] value;
  logic        index_error;
  logic        tap_error;
  logic        refused;
  logic        same_slot;
  logic [23:0] state_word;
  logic [23:0] status_word;
  logic [23:0] block_word;

  // Gate the handshake outputs with the asynchronous reset
  output_gate u_ready_gate (
    .a      (ready),
    .enable (core_rst_async_n),
    .y      (cfg_in_ready)
  );

  output_gate u_valid_gate (
    .a      (response_valid),
    .enable (core_rst_async_n),
    .y      (cfg_out_valid)
  );

  assign cfg_out_data = {opcode, response_error, 3'b000, response_data};

  // Decode the held command
  assign request_slot  = slot;
  assign request_index = index;
  assign request_value = value;

  assign index_error = (opcode == READ_COEF || opcode == WRITE_COEF || opcode == READ_SAVED)
                       && index >= 5'd28;
  assign tap_error   = (opcode == WRITE_TAP || opcode == READ_TAP)
                       && (index[3:0] == 4'd0 || index[3:0] > 4'(K));
  assign refused     = opcode == 4'h0 || opcode > READ_BLOCK || index_error || tap_error;
  assign same_slot   = slot == active_slot;

  assign state_word  = {8'h00, saved_valid, 4'h0, freeze, active_slot};
  assign status_word = {block_count, 2'b00, align_retry_sticky, lane_in_reset, underflow_sticky,
                        overflow_sticky, aligned};
  assign block_word  = {10'h000, block_busy, block_low_power, block_shift, block_power};

  // Strobe the coefficient store in the execute cycle
  assign swap_request = state == EXECUTE && !refused && opcode == SET_STATE && !same_slot;
  assign tap_write    = state == EXECUTE && !refused && opcode == WRITE_TAP;
  assign tap_read     = state == EXECUTE && !refused && opcode == READ_TAP;
  assign live_read    = state == EXECUTE && !refused && opcode == READ_COEF;
  assign saved_read   = state == EXECUTE && !refused && opcode == READ_SAVED;

  assign coef_write_index = index;
  assign coef_write_value = value;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (cfg_in_valid && ready) begin
          state_next = EXECUTE;
        end
      end

      EXECUTE: begin
        if (refused) begin
          state_next = RESPOND;
        end else if (opcode == READ_STATUS) begin
          state_next = STATUS;
        end else if (swap_request || tap_write || tap_read || live_read || saved_read) begin
          state_next = WAIT;
        end else begin
          state_next = RESPOND;
        end
      end

      STATUS: begin
        state_next = RESPOND;
      end

      WAIT: begin
        if (!store_busy) begin
          state_next = RESPOND;
        end
      end

      // Respond
      default: begin
        if (cfg_out_ready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Hold the state and the handshake flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state          <= IDLE;
      ready          <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      state          <= state_next;
      ready          <= state_next == IDLE;
      response_valid <= state_next == RESPOND;
    end
  end

  // Take the fields of the command word
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      opcode <= '0;
      slot   <= '0;
      index  <= '0;
      value  <= '0;
    end else if (cfg_in_valid && ready) begin
      opcode <= cfg_in_data[31:28];
      slot   <= cfg_in_data[26:24];
      index  <= cfg_in_data[20:16];
      value  <= cfg_in_data[15:0];
    end
  end

  // Execute the command and form its response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_shift     <= STEP_SHIFT_RESET;
      freeze         <= 1'b0;
      coef_write     <= 1'b0;
      status_clear   <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      coef_write   <= 1'b0;
      status_clear <= 1'b0;

      case (state)
        EXECUTE: begin
          response_error <= refused;
          response_data  <= '0;
          if (!refused) begin
            case (opcode)
              WRITE_STEPS: begin
                step_shift    <= {index[3:0], value};
                response_data <= {4'h0, index[3:0], value};
              end
              READ_STEPS: begin
                response_data <= {4'h0, step_shift};
              end
              SET_FREEZE: begin
                freeze        <= value[0];
                response_data <= {8'h00, saved_valid, 4'h0, value[0], active_slot};
              end
              SET_STATE: begin
                response_data <= state_word;
              end
              READ_STATE: begin
                response_data <= state_word;
              end
              READ_STATUS: begin
                status_clear <= 1'b1;
              end
              WRITE_COEF: begin
                coef_write    <= 1'b1;
                response_data <= {value, 8'h00};
              end
              WRITE_TAP: begin
                response_data <= {8'h00, value};
              end
              READ_BLOCK: begin
                response_data <= block_word;
              end
              default: begin
              end
            endcase
          end
        end

        // Sample the status in the cycle that clears its sticky bits
        STATUS: begin
          response_data <= status_word;
        end

        WAIT: begin
          if (!store_busy && opcode == SET_STATE) begin
            response_data <= state_word;
          end else if (!store_busy && opcode != WRITE_TAP) begin
            response_data <= store_data;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
