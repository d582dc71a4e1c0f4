// Coefficient estimator

module estimator (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [63:0]      capture_out,
  input  logic [63:0]      capture_ref,
  input  logic             capture_valid,
  input  logic             aligned,
  input  logic [19:0]      step_shift,
  input  logic             freeze,
  input  logic             coef_write,
  input  logic [4:0]       coef_write_index,
  input  logic [15:0]      coef_write_value,
  input  logic             taps_changed,
  input  logic             swap_hold,
  input  logic             acc_load,
  input  logic [28*24-1:0] acc_load_value,
  output logic [28*24-1:0] acc_value,
  output logic [28*16-1:0] coef_live,
  output logic [15:0]      status_blocks,
  output logic [5:0]       status_power,
  output logic [5:0]       status_shift,
  output logic             status_low_power,
  output logic             status_busy
);

  localparam logic [11:0] PASS_2 = 12'd1088;
  localparam logic [11:0] STEPS_START = 12'd2136;
  localparam logic [11:0] LAST_CYCLE = 12'd2175;

  logic              write_enable;
  logic              write_pair;
  logic [7:0]        write_address;
  logic [63:0]       write_out;
  logic [63:0]       write_ref;
  logic [1:0]        full;
  logic [14:0]       amplitude [2];
  logic              capturing;
  logic              busy;
  logic              pointer;
  logic              pair;
  logic [11:0]       t;
  logic              last_cycle;
  logic              applied;
  logic [3:0]        error_shift;
  logic              first_read;
  logic              second_read;
  logic [7:0]        read_address;
  logic [63:0]       out_data [2];
  logic [63:0]       ref_data [2];
  logic [31:0]       error_data;
  logic [63:0]       out_word;
  logic [63:0]       ref_word;
  logic [1:0]        slot;
  logic [1:0]        slice;
  logic              first_pass;
  logic              sample_valid;
  logic              in_range;
  logic              filter_start;
  logic [1:0]        channel;
  logic signed [15:0] sample;
  logic signed [15:0] reference;
  logic signed [7:0]  error_in;
  logic signed [15:0] filter_in;
  logic signed [28:0] filtered;
  logic signed [28:0] error_scaled;
  logic signed [7:0]  error_byte;
  logic [31:0]       error_word;
  logic              error_write;
  logic [7:0]        error_address;
  logic [31:0]       error_write_data;
  logic signed [23:0] offset_sum [4];
  logic signed [39:0] power_sum [4];
  logic signed [43:0] skew_sum [4];
  logic signed [43:0] square_sum [4];
  logic signed [43:0] cube_sum [4];
  logic signed [43:0] square_lag_sum [4];
  logic signed [43:0] cube_lag_sum [4];
  logic [38:0]       channel_power [4];
  logic signed [23:0] gain_quotient [4];
  logic [40:0]       power_total;
  logic [5:0]        power_bits;
  logic signed [23:0] step [28];
  logic [5:0]        skew_shift;
  logic              low_power;

  function automatic logic [5:0] bit_length(input logic [40:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < 41; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  // Capture blocks into the free pair
  capture_control u_capture (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .capture_out     (capture_out),
    .capture_ref     (capture_ref),
    .capture_valid   (capture_valid),
    .aligned         (aligned),
    .swap_hold       (swap_hold),
    .taps_changed    (taps_changed),
    .coef_write      (coef_write),
    .acc_load        (acc_load),
    .applied         (applied),
    .process_busy    (busy),
    .process_pair    (pair),
    .process_release (last_cycle),
    .write_enable    (write_enable),
    .write_pair      (write_pair),
    .write_address   (write_address),
    .write_out       (write_out),
    .write_ref       (write_ref),
    .full            (full),
    .amplitude       (amplitude),
    .capturing       (capturing)
  );

  // Start a block on the next full pair, and abandon it on a swap
  assign last_cycle = busy && t == LAST_CYCLE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || swap_hold) begin
      busy    <= 1'b0;
      pointer <= 1'b0;
      pair    <= 1'b0;
      t       <= '0;
    end else if (!busy && full[pointer]) begin
      busy        <= 1'b1;
      pair        <= pointer;
      t           <= '0;
      error_shift <= (bit_length(41'(amplitude[pointer])) > 6'd2) ? 4'(bit_length(41'(amplitude[pointer])) - 6'd2) : 4'd0;
    end else if (busy) begin
      t <= t + 12'd1;
      if (last_cycle) begin
        busy    <= 1'b0;
        pointer <= !pointer;
      end
    end
  end

  // Issue the reads, every fourth cycle of each pass
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_read  <= 1'b0;
      second_read <= 1'b0;
    end else begin
      first_read  <= busy && t < 12'd1024 && t[1:0] == 2'd0;
      second_read <= busy && t >= PASS_2 && t < PASS_2 + 12'd976 && t[1:0] == 2'd0;
    end
    read_address <= (t < PASS_2) ? 8'd255 - t[9:2] : 8'(t - PASS_2 >> 2);
  end

  // Drive the capture pairs, with the capture write first
  for (genvar index = 0; index < 2; index++) begin : g_pair
    logic writing;
    logic reading;

    assign writing = write_enable && write_pair == 1'(index);
    assign reading = pair == 1'(index) && (first_read || second_read);

    sram_256x64 u_out (
      .clk          (core_clk),
      .enable       (writing || reading),
      .write_enable (writing),
      .address      (writing ? write_address : read_address),
      .write_data   (write_out),
      .read_data    (out_data[index])
    );

    sram_256x64 u_ref (
      .clk          (core_clk),
      .enable       (writing || (reading && second_read)),
      .write_enable (writing),
      .address      (writing ? write_address : read_address),
      .write_data   (write_ref),
      .read_data    (ref_data[index])
    );
  end

  sram_256x32 u_error (
    .clk          (core_clk),
    .enable       (error_write || second_read),
    .write_enable (error_write),
    .address      (error_write ? error_address : read_address),
    .write_data   (error_write_data),
    .read_data    (error_data)
  );

  // Pick one sample a cycle, falling in pass 1 and rising in pass 2
  assign out_word = out_data[pair];
  assign ref_word = ref_data[pair];
  assign slot = t[1:0] + 2'd1;
  assign slice = (t < PASS_2) ? ~slot : slot;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      in_range     <= 1'b0;
      filter_start <= 1'b0;
      first_pass   <= 1'b1;
    end else begin
      sample_valid <= busy && ((t >= 12'd3 && t <= 12'd1026) || (t >= PASS_2 + 12'd3 && t <= PASS_2 + 12'd978));
      in_range     <= busy && t >= PASS_2 + 12'd51 && t <= PASS_2 + 12'd978;
      filter_start <= busy && (t == 12'd3 || t == PASS_2 + 12'd3);
      first_pass   <= t < PASS_2;
    end
    channel   <= slice;
    sample    <= out_word[16*slice +: 16];
    reference <= ref_word[16*slot +: 16];
    error_in  <= error_data[8*slot +: 8];
  end

  // Filter the output in pass 1 and the stored error in pass 2
  assign filter_in = first_pass ? sample : 16'(error_in);

  band_filter u_filter (
    .clk      (core_clk),
    .start    (filter_start),
    .sample   (filter_in),
    .filtered (filtered)
  );

  // Scale the filtered error to a byte and pack four to a word
  assign error_scaled = filtered >>> error_shift;

  always_ff @(posedge core_clk) begin
    if (error_scaled > 29'sd127) begin
      error_byte <= 8'sd127;
    end else if (error_scaled < -29'sd128) begin
      error_byte <= -8'sd128;
    end else begin
      error_byte <= error_scaled[7:0];
    end
    error_word <= {error_word[23:0], error_byte};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_write <= 1'b0;
    end else begin
      error_write <= busy && t >= 12'd12 && t <= 12'd1032 && t[1:0] == 2'd0;
    end
    error_address    <= 8'd255 - 8'(t - 12'd12 >> 2);
    error_write_data <= error_word;
  end

  // Sum and correlate the block
  correlator u_correlator (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .clear          (busy && t == 12'd0),
    .first_pass     (first_pass),
    .sample_valid   (sample_valid),
    .in_range       (in_range),
    .channel        (channel),
    .sample         (sample),
    .reference      (reference),
    .error          (filtered[20:0]),
    .offset_sum     (offset_sum),
    .power_sum      (power_sum),
    .skew_sum       (skew_sum),
    .square_sum     (square_sum),
    .cube_sum       (cube_sum),
    .square_lag_sum (square_lag_sum),
    .cube_lag_sum   (cube_lag_sum)
  );

  // Divide the power ratios during pass 2
  for (genvar index = 0; index < 4; index++) begin : g_power
    assign channel_power[index] = power_sum[index][38:0];
  end

  gain_divider u_divider (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .start    (busy && t == PASS_2),
    .power    (channel_power),
    .total    (power_total),
    .quotient (gain_quotient)
  );

  always_ff @(posedge core_clk) begin
    power_bits <= bit_length(power_total);
  end

  // Compute the 28 steps
  step_normalizer u_steps (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .start          (busy && t == STEPS_START),
    .step_shift     (step_shift),
    .power_bits     (power_bits),
    .error_shift    (error_shift),
    .gain_acc       ({acc_value[22*24 +: 24], acc_value[15*24 +: 24], acc_value[8*24 +: 24], acc_value[1*24 +: 24]}),
    .skew_acc       ({acc_value[23*24 +: 24], acc_value[16*24 +: 24], acc_value[9*24 +: 24], acc_value[2*24 +: 24]}),
    .offset_sum     (offset_sum),
    .gain_quotient  (gain_quotient),
    .skew_sum       (skew_sum),
    .square_sum     (square_sum),
    .cube_sum       (cube_sum),
    .square_lag_sum (square_lag_sum),
    .cube_lag_sum   (cube_lag_sum),
    .step           (step),
    .skew_shift     (skew_shift),
    .low_power      (low_power)
  );

  // Apply the steps in the last cycle of the block
  assign applied = last_cycle && !freeze && !swap_hold;

  coefficient_accumulator u_accumulators (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .acc_load         (acc_load),
    .acc_load_value   (acc_load_value),
    .coef_write       (coef_write),
    .coef_write_index (coef_write_index),
    .coef_write_value (coef_write_value),
    .apply            (applied),
    .step             (step),
    .acc_value        (acc_value),
    .coef_live        (coef_live)
  );

  // Report the last finished block
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_blocks    <= '0;
      status_power     <= '0;
      status_shift     <= '0;
      status_low_power <= 1'b0;
      status_busy      <= 1'b0;
    end else begin
      if (last_cycle && !swap_hold) begin
        status_blocks    <= status_blocks + 16'd1;
        status_power     <= power_bits;
        status_shift     <= skew_shift;
        status_low_power <= low_power;
      end
      status_busy <= capturing || busy;
    end
  end

endmodule
