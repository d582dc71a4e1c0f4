// Memory polynomial correction term

module memory_polynomial (
  input  logic        core_clk,
  input  logic [63:0] y,
  input  logic [63:0] y_previous,
  input  logic [63:0] square_coefficient,
  input  logic [63:0] cube_coefficient,
  input  logic [63:0] square_lag_coefficient,
  input  logic [63:0] cube_lag_coefficient,
  output logic [87:0] polynomial
);

  localparam int CHANNELS = 4;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic signed [15:0] sample;
    logic signed [15:0] sample_previous;
    logic signed [15:0] c2;
    logic signed [15:0] c2_lag;
    logic signed [15:0] c3;
    logic signed [15:0] c3_lag;
    logic signed [31:0] square_product;
    logic signed [32:0] cube_product;
    logic signed [32:0] cube_lag_product;
    logic signed [16:0] square;
    logic signed [16:0] square_previous;
    logic signed [17:0] horner;
    logic signed [17:0] horner_lag;
    logic signed [34:0] term_product;
    logic signed [34:0] term_lag_product;
    logic signed [20:0] term;
    logic signed [20:0] term_lag;

    assign sample = y[16*channel +: 16];
    assign sample_previous = y_previous[16*channel +: 16];
    assign c2 = square_coefficient[16*channel +: 16];
    assign c2_lag = square_lag_coefficient[16*channel +: 16];
    assign c3 = cube_coefficient[16*channel +: 16];
    assign c3_lag = cube_lag_coefficient[16*channel +: 16];

    // Multiply y by itself, y by c3 and y[n-4] by c3', adding c2 and c2' in the second stage
    split_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_square (
      .core_clk (core_clk),
      .a        (sample),
      .b        (sample),
      .addend   (32'sd0),
      .product  (square_product)
    );

    split_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cube (
      .core_clk (core_clk),
      .a        (17'(c3)),
      .b        (sample),
      .addend   (33'(c2) <<< 15),
      .product  (cube_product)
    );

    split_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cube_lag (
      .core_clk (core_clk),
      .a        (17'(c3_lag)),
      .b        (sample_previous),
      .addend   (33'(c2_lag) <<< 15),
      .product  (cube_lag_product)
    );

    // Scale by 2^-15
    always_ff @(posedge core_clk) begin
      square     <= 17'(square_product >>> 15);
      horner     <= 18'(cube_product >>> 15);
      horner_lag <= 18'(cube_lag_product >>> 15);
    end

    // Keep the square of the previous cycle for the lag-1 term
    always_ff @(posedge core_clk) begin
      square_previous <= square;
    end

    // Multiply each square by its Horner sum
    split_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (18)
    ) u_term (
      .core_clk (core_clk),
      .a        (square),
      .b        (horner),
      .addend   (35'sd0),
      .product  (term_product)
    );

    split_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (18)
    ) u_term_lag (
      .core_clk (core_clk),
      .a        (square_previous),
      .b        (horner_lag),
      .addend   (35'sd0),
      .product  (term_lag_product)
    );

    // Scale by 2^-11
    always_ff @(posedge core_clk) begin
      term     <= 21'(term_product >>> 11);
      term_lag <= 21'(term_lag_product >>> 11);
    end

    // Sum the two lags
    always_ff @(posedge core_clk) begin
      polynomial[22*channel +: 22] <= 22'(term) + 22'(term_lag);
    end
  end

endmodule
