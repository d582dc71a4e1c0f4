// Capture of output and reference blocks

module capture_control (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] capture_out,
  input  logic [63:0] capture_ref,
  input  logic        capture_valid,
  input  logic        aligned,
  input  logic        swap_hold,
  input  logic        taps_changed,
  input  logic        coef_write,
  input  logic        acc_load,
  input  logic        applied,
  input  logic        process_busy,
  input  logic        process_pair,
  input  logic        process_release,
  output logic        write_enable,
  output logic        write_pair,
  output logic [7:0]  write_address,
  output logic [63:0] write_out,
  output logic [63:0] write_ref,
  output logic [1:0]  full,
  output logic [14:0] amplitude [2],
  output logic        capturing
);

  localparam logic [5:0] SETTLE = 6'd32;

  logic [63:0] out_word;
  logic [63:0] ref_word;
  logic        word_valid;
  logic        event_seen;
  logic        qualify;
  logic [5:0]  settle;
  logic        pointer;
  logic        pair;
  logic [7:0]  word;
  logic        pair_free;
  logic        begin_capture;
  logic        store;
  logic [14:0] magnitude;

  // Register the port words and the events of the same cycle
  always_ff @(posedge core_clk) begin
    out_word <= capture_out;
    ref_word <= capture_ref;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      event_seen <= 1'b0;
    end else begin
      word_valid <= capture_valid && aligned;
      event_seen <= swap_hold || taps_changed || coef_write || acc_load || applied;
    end
  end

  assign qualify = word_valid && !event_seen;

  // Count qualifying cycles in a row
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !qualify) begin
      settle <= '0;
    end else if (settle != SETTLE) begin
      settle <= settle + 6'd1;
    end
  end

  // Start, continue or abandon a capture
  assign pair_free = !full[pointer] && !(process_busy && process_pair == pointer);
  assign begin_capture = !capturing && qualify && settle == SETTLE && pair_free;
  assign store = begin_capture || (capturing && qualify);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capturing <= 1'b0;
      pointer   <= 1'b0;
      pair      <= 1'b0;
      word      <= '0;
      full      <= '0;
    end else begin
      if (begin_capture) begin
        capturing <= 1'b1;
        pair      <= pointer;
        word      <= 8'd1;
      end else if (capturing && !qualify) begin
        capturing <= 1'b0;
        word      <= '0;
      end else if (capturing) begin
        word <= word + 8'd1;
        if (word == 8'd255) begin
          capturing <= 1'b0;
          pointer   <= !pointer;
        end
      end

      if (swap_hold) begin
        full    <= '0;
        pointer <= 1'b0;
      end else begin
        if (capturing && qualify && word == 8'd255) begin
          full[pair] <= 1'b1;
        end
        if (process_release) begin
          full[process_pair] <= 1'b0;
        end
      end
    end
  end

  // Widen the block's amplitude by this word's magnitudes
  always_comb begin
    magnitude = '0;
    for (int channel = 0; channel < 4; channel++) begin
      magnitude |= out_word[16*channel +: 15] ^ {15{out_word[16*channel+15]}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (begin_capture) begin
      amplitude[pointer] <= magnitude;
    end else if (capturing && qualify) begin
      amplitude[pair] <= amplitude[pair] | magnitude;
    end
  end

  // Register the write beside the SRAM pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store;
    end
    write_pair    <= begin_capture ? pointer : pair;
    write_address <= begin_capture ? 8'd0 : word;
    write_out     <= out_word;
    write_ref     <= ref_word;
  end

endmodule
