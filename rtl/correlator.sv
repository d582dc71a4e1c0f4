// Block statistics and correlations

module correlator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               first_pass,
  input  logic               sample_valid,
  input  logic               in_range,
  input  logic [1:0]         channel,
  input  logic signed [15:0] sample,
  input  logic signed [15:0] reference,
  input  logic signed [20:0] error,
  output logic signed [23:0] offset_sum [4],
  output logic signed [39:0] power_sum [4],
  output logic signed [43:0] skew_sum [4],
  output logic signed [43:0] square_sum [4],
  output logic signed [43:0] cube_sum [4],
  output logic signed [43:0] square_lag_sum [4],
  output logic signed [43:0] cube_lag_sum [4]
);

  logic               offset_add;
  logic               power_add;
  logic               correlate_add;
  logic [1:0]         channel_delay [7];
  logic [1:0]         valid_delay;
  logic [6:0]         range_delay;
  logic signed [15:0] sample_delay [2];
  logic signed [15:0] reference_delay [4];
  logic signed [31:0] square_product;
  logic signed [16:0] square;
  logic signed [16:0] square_delay [2];
  logic signed [32:0] cube_product;
  logic signed [15:0] cube;
  logic signed [20:0] error_aligned;
  logic signed [20:0] error_operand;
  logic signed [15:0] reference_operand;
  logic signed [16:0] square_operand;
  logic signed [15:0] cube_operand;
  logic signed [16:0] square_lag [4];
  logic signed [15:0] cube_lag [4];
  logic signed [36:0] skew_product;
  logic signed [37:0] square_term;
  logic signed [36:0] cube_term;
  logic signed [37:0] square_lag_term;
  logic signed [36:0] cube_lag_term;

  // Delay the sample flags to each stage
  always_ff @(posedge clk) begin
    valid_delay <= {valid_delay[0], sample_valid};
    range_delay <= {range_delay[5:0], sample_valid && in_range};
    channel_delay[0] <= channel;
    for (int stage = 1; stage < 7; stage++) begin
      channel_delay[stage] <= channel_delay[stage-1];
    end
  end

  // Sum the samples in pass 1
  assign offset_add = first_pass && sample_valid;

  channel_accumulator #(.WIDTH_IN(16), .WIDTH(24)) u_offset (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (offset_add),
    .channel (channel),
    .value   (sample),
    .sum     (offset_sum)
  );

  // Square the sample
  estimator_multiplier #(.WIDTH_A(16), .WIDTH_B(16)) u_square (
    .clk     (clk),
    .a       (sample),
    .b       (sample),
    .product (square_product)
  );

  // Sum the squares in pass 1
  assign power_add = first_pass && valid_delay[1];

  channel_accumulator #(.WIDTH_IN(32), .WIDTH(40)) u_power (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (power_add),
    .channel (channel_delay[1]),
    .value   (square_product),
    .sum     (power_sum)
  );

  // Form the cubic regressor from the scaled square
  assign square = 17'(square_product >>> 15);

  always_ff @(posedge clk) begin
    sample_delay[0] <= sample;
    sample_delay[1] <= sample_delay[0];
  end

  estimator_multiplier #(.WIDTH_A(17), .WIDTH_B(16)) u_cube (
    .clk     (clk),
    .a       (square),
    .b       (sample_delay[1]),
    .product (cube_product)
  );

  assign cube = 16'(cube_product >>> 15);

  // Align the error, the reference and both regressors
  always_ff @(posedge clk) begin
    reference_delay[0] <= reference;
    for (int stage = 1; stage < 4; stage++) begin
      reference_delay[stage] <= reference_delay[stage-1];
    end
    square_delay[0] <= square;
    square_delay[1] <= square_delay[0];
    error_aligned <= error;
  end

  always_ff @(posedge clk) begin
    error_operand     <= error_aligned;
    reference_operand <= reference_delay[3];
    square_operand    <= square_delay[1];
    cube_operand      <= cube;
    square_lag[0]     <= square_operand;
    cube_lag[0]       <= cube_operand;
    for (int stage = 1; stage < 4; stage++) begin
      square_lag[stage] <= square_lag[stage-1];
      cube_lag[stage]   <= cube_lag[stage-1];
    end
  end

  // Correlate with the twice-filtered error
  estimator_multiplier #(.WIDTH_A(21), .WIDTH_B(16)) u_skew (
    .clk     (clk),
    .a       (error_operand),
    .b       (reference_operand),
    .product (skew_product)
  );

  estimator_multiplier #(.WIDTH_A(21), .WIDTH_B(17)) u_square_term (
    .clk     (clk),
    .a       (error_operand),
    .b       (square_operand),
    .product (square_term)
  );

  estimator_multiplier #(.WIDTH_A(21), .WIDTH_B(16)) u_cube_term (
    .clk     (clk),
    .a       (error_operand),
    .b       (cube_operand),
    .product (cube_term)
  );

  estimator_multiplier #(.WIDTH_A(21), .WIDTH_B(17)) u_square_lag_term (
    .clk     (clk),
    .a       (error_operand),
    .b       (square_lag[3]),
    .product (square_lag_term)
  );

  estimator_multiplier #(.WIDTH_A(21), .WIDTH_B(16)) u_cube_lag_term (
    .clk     (clk),
    .a       (error_operand),
    .b       (cube_lag[3]),
    .product (cube_lag_term)
  );

  // Sum the correlations over the valid range in pass 2
  assign correlate_add = !first_pass && range_delay[6];

  channel_accumulator #(.WIDTH_IN(37), .WIDTH(44)) u_skew_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (correlate_add),
    .channel (channel_delay[6]),
    .value   (skew_product),
    .sum     (skew_sum)
  );

  channel_accumulator #(.WIDTH_IN(38), .WIDTH(44)) u_square_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (correlate_add),
    .channel (channel_delay[6]),
    .value   (square_term),
    .sum     (square_sum)
  );

  channel_accumulator #(.WIDTH_IN(37), .WIDTH(44)) u_cube_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (correlate_add),
    .channel (channel_delay[6]),
    .value   (cube_term),
    .sum     (cube_sum)
  );

  channel_accumulator #(.WIDTH_IN(38), .WIDTH(44)) u_square_lag_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (correlate_add),
    .channel (channel_delay[6]),
    .value   (square_lag_term),
    .sum     (square_lag_sum)
  );

  channel_accumulator #(.WIDTH_IN(37), .WIDTH(44)) u_cube_lag_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .clear   (clear),
    .add     (correlate_add),
    .channel (channel_delay[6]),
    .value   (cube_lag_term),
    .sum     (cube_lag_sum)
  );

endmodule
