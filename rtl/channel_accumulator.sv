// Per-channel block sums

module channel_accumulator #(
  parameter int WIDTH_IN = 16,
  parameter int WIDTH    = 24
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       add,
  input  logic [1:0]                 channel,
  input  logic signed [WIDTH_IN-1:0] value,
  output logic signed [WIDTH-1:0]    sum [4]
);

  for (genvar index = 0; index < 4; index++) begin : g_channel
    logic                    enable;
    logic                    gated_clk;
    logic signed [WIDTH-1:0] total;

    assign enable = clear || (add && channel == 2'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Clear at the block start, then add this channel's terms
    always_ff @(posedge gated_clk) begin
      if (clear) begin
        total <= '0;
      end else begin
        total <= total + WIDTH'(value);
      end
    end

    assign sum[index] = total;
  end

endmodule
