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
    logic signed [15:0] c3;
    logic signed [15:0] c2_lag;
    logic signed [15:0] c3_lag;
    logic signed [23:0] square_high;
    logic signed [23:0] square_low;
    logic signed [23:0] cube_high;
    logic signed [23:0] cube_low;
    logic signed [23:0] cube_lag_high;
    logic signed [23:0] cube_lag_low;
    logic signed [31:0] square_product;
    logic signed [32:0] horner_sum;
    logic signed [32:0] horner_lag_sum;
    logic signed [16:0] square;
    logic signed [16:0] square_previous;
    logic signed [17:0] horner;
    logic signed [17:0] horner_lag;
    logic signed [25:0] term_high;
    logic signed [25:0] term_low;
    logic signed [25:0] term_lag_high;
    logic signed [25:0] term_lag_low;
    logic signed [34:0] term_product;
    logic signed [34:0] term_lag_product;
    logic signed [20:0] term;
    logic signed [20:0] term_lag;

    assign sample = y[16*channel +: 16];
    assign sample_previous = y_previous[16*channel +: 16];
    assign c2 = square_coefficient[16*channel +: 16];
    assign c3 = cube_coefficient[16*channel +: 16];
    assign c2_lag = square_lag_coefficient[16*channel +: 16];
    assign c3_lag = cube_lag_coefficient[16*channel +: 16];

    // Form y*y, c3*y and c3'*y[n-4] partial products, one per half of y
    always_ff @(posedge core_clk) begin
      square_high   <= sample * signed'(sample[15:8]);
      square_low    <= sample * signed'({1'b0, sample[7:0]});
      cube_high     <= c3 * signed'(sample[15:8]);
      cube_low      <= c3 * signed'({1'b0, sample[7:0]});
      cube_lag_high <= c3_lag * signed'(sample_previous[15:8]);
      cube_lag_low  <= c3_lag * signed'({1'b0, sample_previous[7:0]});
    end

    // Add the halves and the constant coefficient, then scale by 2^-15
    assign square_product = (32'(square_high) <<< 8) + 32'(square_low);
    assign horner_sum = (33'(cube_high) <<< 8) + 33'(cube_low) + (33'(c2) <<< 15);
    assign horner_lag_sum = (33'(cube_lag_high) <<< 8) + 33'(cube_lag_low) + (33'(c2_lag) <<< 15);

    always_ff @(posedge core_clk) begin
      square     <= 17'(square_product >>> 15);
      horner     <= 18'(horner_sum >>> 15);
      horner_lag <= 18'(horner_lag_sum >>> 15);
    end

    // Keep the square of the previous cycle for the lag-1 term
    always_ff @(posedge core_clk) begin
      square_previous <= square;
    end

    // Form the Horner products, one per half of the inner sum
    always_ff @(posedge core_clk) begin
      term_high     <= square * signed'(horner[17:9]);
      term_low      <= square * signed'({1'b0, horner[8:0]});
      term_lag_high <= square_previous * signed'(horner_lag[17:9]);
      term_lag_low  <= square_previous * signed'({1'b0, horner_lag[8:0]});
    end

    // Add the halves and scale by 2^-11
    assign term_product = (35'(term_high) <<< 9) + 35'(term_low);
    assign term_lag_product = (35'(term_lag_high) <<< 9) + 35'(term_lag_low);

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
