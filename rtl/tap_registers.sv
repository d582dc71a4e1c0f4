// Differentiator tap registers

module tap_registers #(
  parameter int DIFFERENTIATOR_TAPS = 7,
  localparam int K = (DIFFERENTIATOR_TAPS - 1) / 2
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          write,
  input  logic [1:0]    write_zone,
  input  logic [3:0]    write_tap,
  input  logic [15:0]   write_value,
  input  logic [1:0]    read_zone,
  input  logic [3:0]    read_tap,
  output logic [15:0]   read_value,
  input  logic [1:0]    live_zone,
  output logic [K*16-1:0] taps_live,
  output logic          taps_changed
);

  // Least-squares fits of each zone's derivative, h_1 first
  function automatic logic [15:0] reset_tap(input logic [1:0] zone, input logic [2:0] tap);
    int fits [4][5];
    case (DIFFERENTIATOR_TAPS)
      5: fits = '{'{3814, -1612, 0, 0, 0}, '{-11442, -1612, 0, 0, 0}, '{19070, -1612, 0, 0, 0},
                  '{-26698, -1612, 0, 0, 0}};
      7: fits = '{'{3908, -1612, 860, 0, 0}, '{-11724, -1612, -2581, 0, 0}, '{19539, -1612, 4302, 0, 0},
                  '{-27355, -1612, -6023, 0, 0}};
      9: fits = '{'{3908, -1742, 860, -499, 0}, '{-11724, -1742, -2581, -499, 0},
                  '{19539, -1742, 4302, -499, 0}, '{-27355, -1742, -6023, -499, 0}};
      default: fits = '{'{3959, -1742, 992, -499, 303}, '{-11878, -1742, -2975, -499, -908},
                        '{19796, -1742, 4959, -499, 1513}, '{-27715, -1742, -6942, -499, -2118}};
    endcase
    return 16'(fits[zone][tap]);
  endfunction

  logic [15:0] taps [4][K];
  logic        live_written;

  // Write one tap of one zone
  for (genvar zone = 0; zone < 4; zone++) begin : g_zone
    for (genvar tap = 0; tap < K; tap++) begin : g_tap
      localparam logic [15:0] RESET_VALUE = reset_tap(2'(zone), 3'(tap));

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          taps[zone][tap] <= RESET_VALUE;
        end else if (write && write_zone == 2'(zone) && write_tap == 4'(tap + 1)) begin
          taps[zone][tap] <= write_value;
        end
      end
    end
  end

  // Read one tap, tap number 1 to K
  always_comb begin
    read_value = '0;
    for (int tap = 0; tap < K; tap++) begin
      if (read_tap == 4'(tap + 1)) begin
        read_value = taps[read_zone][tap];
      end
    end
  end

  // Register the live zone's taps for the correction
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int tap = 0; tap < K; tap++) begin
        taps_live[tap*16 +: 16] <= reset_tap(2'd0, 3'(tap));
      end
    end else begin
      for (int tap = 0; tap < K; tap++) begin
        taps_live[tap*16 +: 16] <= taps[live_zone][tap];
      end
    end
  end

  // Flag a write to the live zone in the cycle it reaches taps_live
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live_written <= 1'b0;
      taps_changed <= 1'b0;
    end else begin
      live_written <= write && write_zone == live_zone;
      taps_changed <= live_written;
    end
  end

endmodule
