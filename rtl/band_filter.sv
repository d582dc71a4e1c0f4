// Input-free-band filter

module band_filter (
  input  logic               clk,
  input  logic               start,
  input  logic signed [15:0] sample,
  output logic signed [28:0] filtered
);

  localparam int LENGTH = 16;

  logic signed [15:0] history_1 [LENGTH];
  logic signed [20:0] history_2 [LENGTH];
  logic signed [24:0] history_3 [LENGTH];
  logic signed [20:0] stage_1;
  logic signed [24:0] stage_2;
  logic        [5:0]  count;
  logic signed [15:0] oldest_1;
  logic signed [20:0] oldest_2;
  logic signed [24:0] oldest_3;

  // Count samples since the start, up to the last stage's history
  always_ff @(posedge clk) begin
    if (start) begin
      count <= 6'd1;
    end else if (count != 6'd48) begin
      count <= count + 6'd1;
    end
  end

  // Shift the three histories
  always_ff @(posedge clk) begin
    history_1[0] <= sample;
    history_2[0] <= stage_1;
    history_3[0] <= stage_2;
    for (int tap = 1; tap < LENGTH; tap++) begin
      history_1[tap] <= history_1[tap-1];
      history_2[tap] <= history_2[tap-1];
      history_3[tap] <= history_3[tap-1];
    end
  end

  // Read zeros in place of samples from before the start
  assign oldest_1 = (!start && count >= 6'd16) ? history_1[LENGTH-1] : '0;
  assign oldest_2 = (count >= 6'd17) ? history_2[LENGTH-1] : '0;
  assign oldest_3 = (count >= 6'd18) ? history_3[LENGTH-1] : '0;

  // Run each modulated boxcar as v[n] = x[n] - x[n-16] - v[n-1]
  always_ff @(posedge clk) begin
    stage_1  <= 21'(sample) - 21'(oldest_1) - (start ? 21'd0 : stage_1);
    stage_2  <= 25'(stage_1) - 25'(oldest_2) - (count == 6'd1 ? 25'd0 : stage_2);
    filtered <= 29'(stage_2) - 29'(oldest_3) - (count == 6'd2 ? 29'd0 : filtered);
  end

endmodule
