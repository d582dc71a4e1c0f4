// Correction pipeline

module correction_pipeline #(
  parameter int DIFFERENTIATOR_TAPS = 7,
  localparam int TAP_COUNT = (DIFFERENTIATOR_TAPS - 1) / 2
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    deskew_valid,
  input  logic [47:0]             deskew_sample,
  input  logic [28*16-1:0]        coef_live,
  input  logic [TAP_COUNT*16-1:0] taps_live,
  output logic [63:0]             out_data,
  output logic                    out_valid_raw,
  output logic [63:0]             capture_out,
  output logic [63:0]             capture_ref,
  output logic                    capture_valid
);

  localparam int CHANNELS = 4;
  localparam int LOOKAHEAD = (TAP_COUNT + 3) / 4;
  localparam int WINDOW_CYCLES = 2 * LOOKAHEAD + 1;
  localparam int HISTORY = 5;
  localparam int VALID_DEPTH = 7 + LOOKAHEAD;
  localparam int REFERENCE_DELAY = 4;

  logic [28*16-1:0] coefficient;
  logic [CHANNELS*TAP_COUNT*16-1:0] taps;

  // Register the coefficients at the entry
  always_ff @(posedge core_clk) begin
    coefficient <= coef_live;
  end

  // Register one copy of the taps per channel to limit their fan-out
  always_ff @(posedge core_clk) begin
    taps <= {CHANNELS{taps_live}};
  end

  logic [63:0] offset;
  logic [63:0] gain;
  logic [63:0] skew;
  logic [63:0] square_coefficient;
  logic [63:0] cube_coefficient;
  logic [63:0] square_lag_coefficient;
  logic [63:0] cube_lag_coefficient;

  // Gather each coefficient kind over the channels
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_coefficient
    assign offset[16*channel +: 16]                 = coefficient[16*(7*channel+0) +: 16];
    assign gain[16*channel +: 16]                   = coefficient[16*(7*channel+1) +: 16];
    assign skew[16*channel +: 16]                   = coefficient[16*(7*channel+2) +: 16];
    assign square_coefficient[16*channel +: 16]     = coefficient[16*(7*channel+3) +: 16];
    assign cube_coefficient[16*channel +: 16]       = coefficient[16*(7*channel+4) +: 16];
    assign square_lag_coefficient[16*channel +: 16] = coefficient[16*(7*channel+5) +: 16];
    assign cube_lag_coefficient[16*channel +: 16]   = coefficient[16*(7*channel+6) +: 16];
  end

  logic [63:0] y;
  logic        y_valid;

  offset_gain u_offset_gain (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sample_valid (deskew_valid),
    .sample       (deskew_sample),
    .offset       (offset),
    .gain         (gain),
    .y            (y),
    .y_valid      (y_valid)
  );

  logic [63:0] y_history [1:HISTORY];

  // Delay y for the look-ahead, the lag-1 term and the alignment
  always_ff @(posedge core_clk) begin
    y_history[1] <= y;
    for (int delay = 2; delay <= HISTORY; delay++) begin
      y_history[delay] <= y_history[delay-1];
    end
  end

  logic [WINDOW_CYCLES*64-1:0] y_window;

  // Order the window by time, the newest cycle in the top bits
  assign y_window[(WINDOW_CYCLES-1)*64 +: 64] = y;
  for (genvar delay = 1; delay < WINDOW_CYCLES; delay++) begin : g_window
    assign y_window[(WINDOW_CYCLES-1-delay)*64 +: 64] = y_history[delay];
  end

  logic [63:0] skew_reference;
  logic [95:0] skew_term;

  skew_differentiator #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_skew_differentiator (
    .core_clk       (core_clk),
    .y_window       (y_window),
    .taps           (taps),
    .skew           (skew),
    .skew_reference (skew_reference),
    .skew_term      (skew_term)
  );

  logic [87:0] polynomial;

  memory_polynomial u_memory_polynomial (
    .core_clk               (core_clk),
    .y                      (y),
    .y_previous             (y_history[1]),
    .square_coefficient     (square_coefficient),
    .cube_coefficient       (cube_coefficient),
    .square_lag_coefficient (square_lag_coefficient),
    .cube_lag_coefficient   (cube_lag_coefficient),
    .polynomial             (polynomial)
  );

  logic [VALID_DEPTH:1] valid_delay;

  // Carry the valid bit to the output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[VALID_DEPTH-1:1], y_valid};
    end
  end

  logic [63:0] corrected;
  logic [63:0] reference_delay [1:REFERENCE_DELAY];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic signed [15:0] sample;
    logic signed [21:0] channel_polynomial;
    logic signed [23:0] channel_skew_term;
    logic signed [22:0] aligned [1:LOOKAHEAD];
    logic signed [24:0] total;
    logic signed [20:0] rounded;

    assign sample = y_history[HISTORY][16*channel +: 16];
    assign channel_polynomial = polynomial[22*channel +: 22];
    assign channel_skew_term = skew_term[24*channel +: 24];

    // Combine y, the rounding constant and P while the skew branch finishes
    always_ff @(posedge core_clk) begin
      aligned[1] <= (23'(sample) <<< 4) + 23'sd8 - 23'(channel_polynomial);
      for (int delay = 2; delay <= LOOKAHEAD; delay++) begin
        aligned[delay] <= aligned[delay-1];
      end
    end

    // Subtract the skew term, scale by 2^-4 and saturate
    assign total = 25'(aligned[LOOKAHEAD]) - 25'(channel_skew_term);
    assign rounded = 21'(total >>> 4);

    always_ff @(posedge core_clk) begin
      if (!valid_delay[5+LOOKAHEAD]) begin
        corrected[16*channel +: 16] <= 16'sd0;
      end else if (rounded > 21'sd32767) begin
        corrected[16*channel +: 16] <= 16'sh7fff;
      end else if (rounded < -21'sd32768) begin
        corrected[16*channel +: 16] <= 16'sh8000;
      end else begin
        corrected[16*channel +: 16] <= 16'(rounded);
      end
    end
  end

  // Load the output register
  always_ff @(posedge core_clk) begin
    out_data <= corrected;
  end

  assign out_valid_raw = valid_delay[VALID_DEPTH];
  assign capture_out   = out_data;
  assign capture_valid = valid_delay[VALID_DEPTH];

  // Delay the reference to the output stage
  always_ff @(posedge core_clk) begin
    reference_delay[1] <= skew_reference;
    for (int delay = 2; delay <= REFERENCE_DELAY; delay++) begin
      reference_delay[delay] <= reference_delay[delay-1];
    end
  end

  assign capture_ref = reference_delay[REFERENCE_DELAY];

endmodule
