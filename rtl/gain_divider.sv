// Gain power-ratio divider

module gain_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [38:0] power [4],
  output logic [40:0] total,
  output logic signed [23:0] quotient [4]
);

  localparam int STEPS = 23;

  logic [44:0] divisor;
  logic [43:0] remainder;
  logic [44:0] doubled;
  logic [21:0] bits;
  logic        negative;
  logic [1:0]  channel;
  logic [4:0]  step;
  logic        running;
  logic        loading;
  logic [42:0] difference;
  logic [42:0] magnitude;
  logic        next_bit;
  logic [22:0] next_bits;
  logic [23:0] signed_bits;

  // Sum the channel powers
  always_ff @(posedge clk) begin
    if (start) begin
      total <= 41'(power[0]) + 41'(power[1]) + 41'(power[2]) + 41'(power[3]);
    end
  end

  // Form P - 4 P_i of the channel being loaded
  assign difference = 43'(total) - {2'b00, power[channel], 2'b00};
  assign magnitude = difference[42] ? -difference : difference;

  // Sequence the four channels, one load cycle and 23 steps each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      loading <= 1'b0;
      channel <= '0;
      step    <= '0;
    end else if (start) begin
      running <= 1'b1;
      loading <= 1'b1;
      channel <= '0;
      step    <= '0;
    end else if (running) begin
      if (loading) begin
        loading <= 1'b0;
        step    <= '0;
      end else if (step == 5'(STEPS - 1)) begin
        loading <= 1'b1;
        channel <= channel + 2'd1;
        if (channel == 2'd3) begin
          running <= 1'b0;
        end
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // Divide |P - 4 P_i| * 2^23 by 4 P, one quotient bit a cycle
  assign doubled = {remainder, 1'b0};
  assign next_bit = doubled >= divisor;
  assign next_bits = {bits[21:0], next_bit};

  always_ff @(posedge clk) begin
    if (loading) begin
      remainder <= 44'(magnitude);
      divisor   <= {2'b00, total, 2'b00};
      negative  <= difference[42];
      bits      <= '0;
    end else begin
      remainder <= 44'(next_bit ? doubled - divisor : doubled);
      bits      <= next_bits[21:0];
    end
  end

  // Store the quotient with its sign after the last step
  assign signed_bits = negative ? -{1'b0, next_bits} : {1'b0, next_bits};

  always_ff @(posedge clk) begin
    if (running && !loading && step == 5'(STEPS - 1)) begin
      quotient[channel] <= (total == '0) ? 24'd0 : signed_bits;
    end
  end

endmodule
