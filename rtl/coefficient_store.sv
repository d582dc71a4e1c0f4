// Coefficient store

module coefficient_store #(
  parameter int DIFFERENTIATOR_TAPS = 7,
  localparam int K = (DIFFERENTIATOR_TAPS - 1) / 2
) (
  input  logic            core_clk,
  input  logic            core_rst_n,

  // Requests from the packet handler, fields held until store_busy falls
  input  logic            swap_request,
  input  logic            tap_write,
  input  logic            tap_read,
  input  logic            live_read,
  input  logic            saved_read,
  input  logic [2:0]      request_slot,
  input  logic [4:0]      request_index,
  input  logic [15:0]     request_value,
  output logic            store_busy,
  output logic [23:0]     store_data,
  output logic [2:0]      active_slot,
  output logic [7:0]      saved_valid,

  // Estimator accumulators
  input  logic [28*24-1:0] acc_value,
  output logic            swap_hold,
  output logic            acc_load,
  output logic [28*24-1:0] acc_load_value,

  // Correction taps
  output logic [K*16-1:0] taps_live,
  output logic            taps_changed
);

  // Hold after the load until out_data carries only the new set: the set
  // reaches coef_live and taps_live two cycles after acc_load, and the
  // correction needs 13 more cycles at up to 9 taps and 15 at 11 taps.
  // Two cycles are kept in reserve for a registered swap_hold in the estimator.
  localparam logic [4:0] SETTLE_CYCLES = (DIFFERENTIATOR_TAPS > 9) ? 5'd18 : 5'd16;

  // Cycles between raising swap_hold and reading the first accumulator
  localparam logic [4:0] GUARD_CYCLES = 5'd2;

  // Words of a slot in use, two accumulators a word
  localparam logic [4:0] WORDS = 5'd14;

  // Cycles from a read issue to its data at the wrapper output
  localparam logic [4:0] READ_DELAY = 5'd3;

  typedef enum logic [3:0] {
    IDLE,
    LIVE_RETURN,
    SAVED_WAIT,
    GUARD,
    SAVE,
    RESTORE,
    DEFAULTS,
    LOAD,
    SETTLE
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic [47:0] pair;
  logic [23:0] staging [28];
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_data;
  logic [15:0] tap_value;
  logic [3:0]  pair_select;
  logic [4:0]  restore_word;

  // Default accumulator: gain 1.0, everything else 0
  function automatic logic [23:0] default_value(input logic [4:0] index);
    if (index == 1 || index == 8 || index == 15 || index == 22) begin
      return 24'h400000;
    end
    return 24'h000000;
  endfunction

  // Tap registers and the live tap output
  tap_registers #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_taps (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .write        (tap_write),
    .write_zone   (request_slot[1:0]),
    .write_tap    (request_index[3:0]),
    .write_value  (request_value),
    .read_zone    (request_slot[1:0]),
    .read_tap     (request_index[3:0]),
    .read_value   (tap_value),
    .live_zone    (active_slot[1:0]),
    .taps_live    (taps_live),
    .taps_changed (taps_changed)
  );

  // Saved sets, one slot of 16 words each
  sram_128x64 u_sram (
    .clk          (core_clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   ({8'h00, pair[47:24], 8'h00, pair[23:0]}),
    .read_data    (sram_data)
  );

  // Select one accumulator pair, by step while saving, else by the request
  assign pair_select = (state == SAVE) ? step[3:0] : request_index[4:1];

  always_ff @(posedge core_clk) begin
    for (int word = 0; word < int'(WORDS); word++) begin
      if (pair_select == 4'(word)) begin
        pair <= acc_value[word*48 +: 48];
      end
    end
  end

  // Sequence the requests
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      step         <= '0;
      store_busy   <= 1'b0;
      swap_hold    <= 1'b0;
      acc_load     <= 1'b0;
      active_slot  <= '0;
      saved_valid  <= '0;
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= '0;
      store_data   <= '0;
    end else begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      acc_load    <= 1'b0;
      step        <= step + 1'b1;

      case (state)
        IDLE: begin
          step <= '0;
          if (swap_request) begin
            state      <= GUARD;
            store_busy <= 1'b1;
            swap_hold  <= 1'b1;
          end else if (tap_write && request_slot[1:0] == active_slot[1:0]) begin
            state      <= SETTLE;
            store_busy <= 1'b1;
            swap_hold  <= 1'b1;
          end else if (tap_read) begin
            store_data <= {8'h00, tap_value};
          end else if (live_read) begin
            state      <= LIVE_RETURN;
            store_busy <= 1'b1;
          end else if (saved_read && saved_valid[request_slot]) begin
            state        <= SAVED_WAIT;
            store_busy   <= 1'b1;
            sram_enable  <= 1'b1;
            sram_address <= {request_slot, request_index[4:1]};
          end else if (saved_read) begin
            store_data <= default_value(request_index);
          end
        end

        LIVE_RETURN: begin
          state      <= IDLE;
          store_busy <= 1'b0;
          store_data <= request_index[0] ? pair[47:24] : pair[23:0];
        end

        SAVED_WAIT: begin
          if (step == READ_DELAY - 1) begin
            state      <= IDLE;
            store_busy <= 1'b0;
            store_data <= request_index[0] ? sram_data[55:32] : sram_data[23:0];
          end
        end

        GUARD: begin
          if (step == GUARD_CYCLES - 1) begin
            state <= SAVE;
            step  <= '0;
          end
        end

        // Write pair step into the old slot one cycle after selecting it
        SAVE: begin
          sram_enable  <= 1'b1;
          sram_write   <= 1'b1;
          sram_address <= {active_slot, step[3:0]};
          if (step == WORDS - 1) begin
            state                    <= saved_valid[request_slot] ? RESTORE : DEFAULTS;
            step                     <= '0;
            saved_valid[active_slot] <= 1'b1;
          end
        end

        // Issue reads for steps below WORDS, take data READ_DELAY steps later
        RESTORE: begin
          if (step < WORDS) begin
            sram_enable  <= 1'b1;
            sram_address <= {request_slot, step[3:0]};
          end
          if (step == WORDS + READ_DELAY - 1) begin
            state    <= LOAD;
            acc_load <= 1'b1;
          end
        end

        DEFAULTS: begin
          state    <= LOAD;
          acc_load <= 1'b1;
        end

        // Load the accumulators and switch the live taps in the same cycle
        LOAD: begin
          state       <= SETTLE;
          step        <= '0;
          active_slot <= request_slot;
        end

        // Settle
        default: begin
          if (step == SETTLE_CYCLES - 1) begin
            state      <= IDLE;
            store_busy <= 1'b0;
            swap_hold  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Fill the staging registers from the new slot or with defaults
  assign restore_word = step - READ_DELAY;

  always_ff @(posedge core_clk) begin
    for (int word = 0; word < int'(WORDS); word++) begin
      if (state == RESTORE && step >= READ_DELAY && restore_word == 5'(word)) begin
        staging[2*word]     <= sram_data[23:0];
        staging[2*word + 1] <= sram_data[55:32];
      end else if (state == DEFAULTS) begin
        staging[2*word]     <= default_value(5'(2*word));
        staging[2*word + 1] <= default_value(5'(2*word + 1));
      end
    end
  end

  for (genvar index = 0; index < 28; index++) begin : g_load
    assign acc_load_value[index*24 +: 24] = staging[index];
  end

endmodule
