// Block step computation

module step_normalizer (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [19:0]         step_shift,
  input  logic [5:0]          power_bits,
  input  logic [3:0]          error_shift,
  input  logic [4*24-1:0]     gain_acc,
  input  logic [4*24-1:0]     skew_acc,
  input  logic signed [23:0]  offset_sum [4],
  input  logic signed [23:0]  gain_quotient [4],
  input  logic signed [43:0]  skew_sum [4],
  input  logic signed [43:0]  square_sum [4],
  input  logic signed [43:0]  cube_sum [4],
  input  logic signed [43:0]  square_lag_sum [4],
  input  logic signed [43:0]  cube_lag_sum [4],
  output logic signed [23:0]  step [28],
  output logic [5:0]          skew_shift,
  output logic                low_power
);

  localparam int STEPS = 28;
  localparam logic [5:0] MINIMUM_POWER = 6'd26;
  // Blocks below CUBIC_POWER hold the cubic steps at 0, because the converter's cubic
  // distortion there lies below the quantization noise and the correlation follows the noise
  localparam logic [5:0] CUBIC_POWER = 6'd36;

  logic [4:0]         offset_shift;
  logic [4:0]         gain_shift;
  logic [5:0]         square_shift;
  logic [5:0]         cube_shift;
  logic               cubic_held;
  logic signed [26:0] gain_total;
  logic signed [25:0] skew_total;
  logic signed [24:0] gain_return;
  logic signed [24:0] skew_return;
  logic signed [45:0] correlation_total;
  logic signed [46:0] hadamard [4];
  logic               sequencing;
  logic [1:0]         channel;
  logic [2:0]         term;
  logic               operand_valid;
  logic signed [47:0] operand;
  logic [5:0]         operand_shift;
  logic signed [24:0] operand_return;
  logic               rounded_valid;
  logic signed [48:0] rounded;
  logic [5:0]         rounded_shift;
  logic signed [24:0] rounded_return;
  logic               shifted_valid;
  logic signed [48:0] shifted;
  logic signed [24:0] shifted_return;
  logic signed [49:0] difference;
  logic signed [23:0] step_value;
  logic               push;
  logic               step_clk;

  function automatic logic [5:0] clamp_shift(input logic signed [9:0] value);
    if (value < 0) begin
      return 6'd0;
    end else if (value > 10'sd47) begin
      return 6'd47;
    end else begin
      return value[5:0];
    end
  endfunction

  function automatic logic signed [24:0] round_quarter(input logic signed [26:0] value);
    logic signed [26:0] biased;
    biased = value + 27'sd2 - (value < 0 ? 27'sd1 : 27'sd0);
    return 25'(biased >>> 2);
  endfunction

  // Sample the shifts and the accumulator sums for the mean return
  always_ff @(posedge core_clk) begin
    if (start) begin
      offset_shift <= step_shift[4:0];
      gain_shift   <= step_shift[9:5];
      skew_shift   <= clamp_shift(10'(step_shift[14:10]) + 10'(power_bits) - 10'(error_shift) - 10'sd7);
      square_shift <= clamp_shift(10'(step_shift[19:15]) + 10'(2 * power_bits) - 10'(error_shift) - 10'sd42);
      cube_shift   <= clamp_shift(10'(step_shift[19:15]) + 10'(3 * power_bits) - 10'(error_shift) - 10'sd82);
      low_power    <= power_bits < MINIMUM_POWER;
      cubic_held   <= power_bits < CUBIC_POWER;
      gain_total   <= 27'(signed'(gain_acc[0 +: 24])) + 27'(signed'(gain_acc[24 +: 24]))
                    + 27'(signed'(gain_acc[48 +: 24])) + 27'(signed'(gain_acc[72 +: 24]))
                    - 27'sh1000000;
      skew_total   <= 26'(signed'(skew_acc[0 +: 24])) + 26'(signed'(skew_acc[24 +: 24]))
                    + 26'(signed'(skew_acc[48 +: 24])) + 26'(signed'(skew_acc[72 +: 24]));
      correlation_total <= 46'(skew_sum[0]) + 46'(skew_sum[1]) + 46'(skew_sum[2]) + 46'(skew_sum[3]);
    end
  end

  // Round the mean-return corrections and project the skew sums
  always_ff @(posedge core_clk) begin
    gain_return <= round_quarter(gain_total);
    skew_return <= round_quarter(27'(skew_total));
    for (int i = 0; i < 4; i++) begin
      hadamard[i] <= (47'(skew_sum[i]) <<< 2) - 47'(correlation_total);
    end
  end

  // Walk the 28 accumulators, channel by channel
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sequencing <= 1'b0;
      channel    <= '0;
      term       <= '0;
    end else if (start) begin
      sequencing <= 1'b1;
      channel    <= '0;
      term       <= '0;
    end else if (sequencing) begin
      if (term == 3'd6) begin
        term    <= '0;
        channel <= channel + 2'd1;
        if (channel == 2'd3) begin
          sequencing <= 1'b0;
        end
      end else begin
        term <= term + 3'd1;
      end
    end
  end

  // Select the operand, its shift and its mean return
  always_ff @(posedge core_clk) begin
    operand_valid  <= sequencing;
    operand        <= '0;
    operand_shift  <= '0;
    operand_return <= '0;
    case (term)
      3'd0: begin
        operand       <= 48'(offset_sum[channel]);
        operand_shift <= {1'b0, offset_shift};
      end
      3'd1: begin
        operand        <= 48'(gain_quotient[channel]);
        operand_shift  <= {1'b0, gain_shift};
        operand_return <= gain_return;
      end
      3'd2: begin
        operand        <= low_power ? 48'sd0 : 48'(hadamard[channel]);
        operand_shift  <= skew_shift;
        operand_return <= skew_return;
      end
      3'd3: begin
        operand       <= low_power ? 48'sd0 : 48'(square_sum[channel]);
        operand_shift <= square_shift;
      end
      3'd4: begin
        operand       <= cubic_held ? 48'sd0 : 48'(cube_sum[channel]);
        operand_shift <= cube_shift;
      end
      3'd5: begin
        operand       <= low_power ? 48'sd0 : 48'(square_lag_sum[channel]);
        operand_shift <= square_shift;
      end
      default: begin
        operand       <= cubic_held ? 48'sd0 : 48'(cube_lag_sum[channel]);
        operand_shift <= cube_shift;
      end
    endcase
  end

  // Add half an LSB of the shifted result, less one for negative values
  always_ff @(posedge core_clk) begin
    rounded_valid  <= operand_valid;
    rounded_shift  <= operand_shift;
    rounded_return <= operand_return;
    if (operand_shift == '0) begin
      rounded <= 49'(operand);
    end else begin
      rounded <= 49'(operand) + (49'sd1 <<< (operand_shift - 6'd1)) - (operand < 0 ? 49'sd1 : 49'sd0);
    end
  end

  // Shift
  always_ff @(posedge core_clk) begin
    shifted_valid  <= rounded_valid;
    shifted_return <= rounded_return;
    shifted        <= rounded >>> rounded_shift;
  end

  // Subtract the mean return and saturate
  assign difference = 50'(shifted) - 50'(shifted_return);
  assign step_value = (difference > 50'sd8388607) ? 24'sh7fffff
                    : (difference < -50'sd8388608) ? 24'sh800000
                    : difference[23:0];

  assign push = shifted_valid;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Shift the steps in, accumulator 0 first
  always_ff @(posedge step_clk) begin
    step[STEPS-1] <= step_value;
    for (int index = 0; index < STEPS - 1; index++) begin
      step[index] <= step[index+1];
    end
  end

endmodule
