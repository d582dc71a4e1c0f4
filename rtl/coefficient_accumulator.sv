// Coefficient accumulators

module coefficient_accumulator (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                acc_load,
  input  logic [28*24-1:0]    acc_load_value,
  input  logic                coef_write,
  input  logic [4:0]          coef_write_index,
  input  logic [15:0]         coef_write_value,
  input  logic                apply,
  input  logic signed [23:0]  step [28],
  output logic [28*24-1:0]    acc_value,
  output logic [28*16-1:0]    coef_live
);

  localparam int COUNT = 28;
  localparam logic [23:0] UNITY = 24'h400000;

  for (genvar index = 0; index < COUNT; index++) begin : g_acc
    localparam logic [23:0] RESET_VALUE = (index % 7 == 1) ? UNITY : 24'h000000;

    logic               write_hit;
    logic               enable;
    logic               gated_clk;
    logic signed [23:0] acc;
    logic signed [24:0] sum;
    logic signed [23:0] saturated;

    assign write_hit = coef_write && coef_write_index == 5'(index);
    assign enable = !core_rst_n || acc_load || write_hit || apply;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Add the step with saturation
    assign sum = 25'(acc) + 25'(step[index]);
    assign saturated = (sum[24] != sum[23]) ? {sum[24], {23{!sum[24]}}} : sum[23:0];

    // Load, host write, then step
    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        acc <= RESET_VALUE;
      end else if (acc_load) begin
        acc <= acc_load_value[24*index +: 24];
      end else if (write_hit) begin
        acc <= {coef_write_value, 8'h00};
      end else begin
        acc <= saturated;
      end
    end

    assign acc_value[24*index +: 24] = acc;

    // Copy the upper bits for the correction pipeline
    always_ff @(posedge core_clk) begin
      coef_live[16*index +: 16] <= acc[23:8];
    end
  end

endmodule
