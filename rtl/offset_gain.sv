// Offset and gain correction

module offset_gain (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sample_valid,
  input  logic [47:0] sample,
  input  logic [63:0] offset,
  input  logic [63:0] gain,
  output logic [63:0] y,
  output logic        y_valid
);

  localparam int CHANNELS = 4;

  logic offset_valid;
  logic product_valid;

  // Carry the valid bit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offset_valid  <= 1'b0;
      product_valid <= 1'b0;
      y_valid       <= 1'b0;
    end else begin
      offset_valid  <= sample_valid;
      product_valid <= offset_valid;
      y_valid       <= product_valid;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic signed [11:0] x;
    logic signed [15:0] channel_offset;
    logic signed [15:0] channel_gain;
    logic signed [16:0] shifted;
    logic signed [32:0] product;
    logic signed [18:0] scaled;
    logic signed [15:0] corrected;

    assign x = sample[12*channel +: 12];
    assign channel_offset = offset[16*channel +: 16];
    assign channel_gain = gain[16*channel +: 16];

    // Subtract the offset at output scale
    always_ff @(posedge core_clk) begin
      shifted <= 17'(signed'({x, 4'b0000})) - 17'(channel_offset);
    end

    // Multiply by the gain
    split_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_gain (
      .core_clk (core_clk),
      .a        (shifted),
      .b        (channel_gain),
      .addend   (33'sd0),
      .product  (product)
    );

    // Scale by 2^-14 and saturate
    assign scaled = 19'(product >>> 14);

    always_comb begin
      if (scaled > 19'sd32767) begin
        corrected = 16'sh7fff;
      end else if (scaled < -19'sd32768) begin
        corrected = 16'sh8000;
      end else begin
        corrected = 16'(scaled);
      end
    end

    // Force y to 0 in invalid cycles to clear the filter history
    always_ff @(posedge core_clk) begin
      y[16*channel +: 16] <= product_valid ? corrected : 16'sd0;
    end
  end

endmodule
