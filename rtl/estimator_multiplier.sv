// Two-stage multiplier of the estimator

module estimator_multiplier #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 16
) (
  input  logic                             clk,
  input  logic signed [WIDTH_A-1:0]         a,
  input  logic signed [WIDTH_B-1:0]         b,
  output logic signed [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int LOW = WIDTH_B / 2;
  localparam int HIGH = WIDTH_B - LOW;

  logic signed [WIDTH_A+HIGH-1:0] partial_high;
  logic signed [WIDTH_A+LOW:0]    partial_low;

  // Multiply by each half of b
  always_ff @(posedge clk) begin
    partial_high <= a * signed'(b[WIDTH_B-1:LOW]);
    partial_low  <= a * signed'({1'b0, b[LOW-1:0]});
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product <= ((WIDTH_A+WIDTH_B)'(partial_high) <<< LOW) + (WIDTH_A+WIDTH_B)'(partial_low);
  end

endmodule
