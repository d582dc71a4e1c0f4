// Skew differentiator and scale

module skew_differentiator #(
  parameter int DIFFERENTIATOR_TAPS = 7,
  localparam int TAP_COUNT = (DIFFERENTIATOR_TAPS - 1) / 2,
  localparam int LOOKAHEAD = (TAP_COUNT + 3) / 4,
  localparam int WINDOW_CYCLES = 2 * LOOKAHEAD + 1
) (
  input  logic                        core_clk,
  input  logic [WINDOW_CYCLES*64-1:0] y_window,
  input  logic [4*TAP_COUNT*16-1:0]   taps,
  input  logic [63:0]                 skew,
  output logic [63:0]                 skew_reference,
  output logic [95:0]                 skew_term
);

  localparam int CHANNELS = 4;
  localparam int CENTRE = 4 * LOOKAHEAD;

  logic signed [15:0] window [WINDOW_CYCLES*CHANNELS];

  // Unpack the window, oldest sample first
  for (genvar position = 0; position < WINDOW_CYCLES * CHANNELS; position++) begin : g_window
    assign window[position] = y_window[16*position +: 16];
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic signed [32:0] tap_product [TAP_COUNT];
    logic signed [35:0] tap_sum;
    logic signed [20:0] sum_scaled;
    logic signed [15:0] derivative;
    logic signed [15:0] channel_skew;
    logic signed [31:0] scale_product;

    for (genvar k = 1; k <= TAP_COUNT; k++) begin : g_tap
      logic signed [16:0] difference;
      logic signed [32:0] product;

      // Take the pair difference as a pre-adder
      assign difference = 17'(window[CENTRE+channel+k]) - 17'(window[CENTRE+channel-k]);

      // Multiply by the tap
      split_multiplier #(
        .A_WIDTH (17),
        .B_WIDTH (16)
      ) u_tap (
        .core_clk (core_clk),
        .a        (difference),
        .b        (taps[16*(TAP_COUNT*channel+k-1) +: 16]),
        .addend   (33'sd0),
        .product  (product)
      );

      always_ff @(posedge core_clk) begin
        tap_product[k-1] <= product;
      end
    end

    // Sum the tap products
    always_comb begin
      tap_sum = '0;
      for (int k = 0; k < TAP_COUNT; k++) begin
        tap_sum = tap_sum + 36'(tap_product[k]);
      end
    end

    // Scale by 2^-15 and saturate
    assign sum_scaled = 21'(tap_sum >>> 15);

    always_ff @(posedge core_clk) begin
      if (sum_scaled > 21'sd32767) begin
        derivative <= 16'sh7fff;
      end else if (sum_scaled < -21'sd32768) begin
        derivative <= 16'sh8000;
      end else begin
        derivative <= 16'(sum_scaled);
      end
    end

    assign skew_reference[16*channel +: 16] = derivative;
    assign channel_skew = skew[16*channel +: 16];

    // Multiply d by the channel skew
    split_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_scale (
      .core_clk (core_clk),
      .a        (channel_skew),
      .b        (derivative),
      .addend   (32'sd0),
      .product  (scale_product)
    );

    // Scale by 2^-8
    always_ff @(posedge core_clk) begin
      skew_term[24*channel +: 24] <= 24'(scale_product >>> 8);
    end
  end

endmodule
