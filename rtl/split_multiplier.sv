// Two-stage signed multiplier

module split_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SLICE_WIDTH = 6,
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                            core_clk,
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic signed [B_WIDTH-1:0]       b,
  input  logic signed [PRODUCT_WIDTH-1:0] addend,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int SLICES = (B_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int PARTIAL_WIDTH = A_WIDTH + SLICE_WIDTH + 1;

  logic signed [PARTIAL_WIDTH-1:0] partial [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_WIDTH;
    localparam int WIDTH = (slice == SLICES - 1) ? B_WIDTH - LOW : SLICE_WIDTH;

    logic signed [WIDTH:0] digit;

    // Extend the top slice by its sign and the others by 0
    if (slice == SLICES - 1) begin : g_top
      assign digit = {b[B_WIDTH-1], b[B_WIDTH-1:LOW]};
    end else begin : g_lower
      assign digit = {1'b0, b[LOW +: WIDTH]};
    end

    // Register one partial product per slice of b
    always_ff @(posedge core_clk) begin
      partial[slice] <= a * digit;
    end
  end

  // Add the partial products at their weights and the addend
  always_comb begin
    product = addend;
    for (int slice = 0; slice < SLICES; slice++) begin
      product = product + (PRODUCT_WIDTH'(partial[slice]) <<< (slice * SLICE_WIDTH));
    end
  end

endmodule
