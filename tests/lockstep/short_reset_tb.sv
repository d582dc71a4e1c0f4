// Short resets and scan shift in lockstep

module short_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DRIVE_PS = 100;
  localparam int TAP_COUNT = 2;
  localparam int RESPONSE_LIMIT = 200;
  localparam int ALIGN_LIMIT = 2000;
  localparam int STRETCH_CYCLES = 400;

  localparam logic [3:0] OP_FREEZE = 4'h3;
  localparam logic [3:0] OP_READ_STATUS = 4'h6;
  localparam logic [3:0] OP_READ_COEF = 4'h7;
  localparam logic [3:0] OP_WRITE_COEF = 4'h8;
  localparam logic [3:0] OP_WRITE_TAP = 4'hA;
  localparam logic [3:0] OP_READ_TAP = 4'hB;

  string test_name;
  real   period_ns;
  int    core_half_ps;
  int    errors;
  int    commands;
  int    valid_cycles;
  int    shift_cycles;

  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_clk;
  logic [23:0] lane_data [4];
  logic [3:0]  lane_marker;
  logic        cfg_in_valid;
  logic [31:0] cfg_in_data;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic        cfg_out_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int      lane_half_ps [4];
  int      lane_stretch_ps [4];
  int      lane_stretch_request [4];
  int      lane_mode [4];
  int      lane_skew [4];
  int      lane_launch_ps [4];
  int      lane_entries [4];
  realtime lane_first_edge [4];
  int      marker_period;

  // Hold every input at a known value from time 0
  // The registers of both releases start from random values, but the testbench
  // must not.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "short_reset";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles))
      shift_cycles = 16;
    core_half_ps = int'(period_ns * 500.0);
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    lane_rst_n = 4'h0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    commands = 0;
    valid_cycles = 0;
    marker_period = 16;
    for (int lane = 0; lane < 4; lane++) begin
      lane_half_ps[lane] = 2 * core_half_ps;
      lane_stretch_ps[lane] = 131 * lane + 57;
      lane_stretch_request[lane] = 1;
      lane_mode[lane] = 1;
      lane_skew[lane] = 0;
      lane_launch_ps[lane] = 500;
    end
  end

  // Core clock
  initial begin
    #1ps;
    forever begin
      #(core_half_ps * 1ps);
      core_clk = ~core_clk;
    end
  end

  // Lane clocks with ramp streams, each stretched once to its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : lane_gen
    lane_source #(.LANE(lane)) source (
      .half_ps(lane_half_ps[lane]),
      .stretch_ps(lane_stretch_ps[lane]),
      .stretch_request(lane_stretch_request[lane]),
      .mode(lane_mode[lane]),
      .skew_entries(lane_skew[lane]),
      .launch_ps(lane_launch_ps[lane]),
      .marker_period(marker_period),
      .lane_clk(lane_clk[lane]),
      .lane_data(lane_data[lane]),
      .lane_marker(lane_marker[lane]),
      .entry_count(lane_entries[lane]),
      .first_edge(lane_first_edge[lane])
    );
  end

  kolding_cal dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_data0(lane_data[0]),
    .lane_data1(lane_data[1]),
    .lane_data2(lane_data[2]),
    .lane_data3(lane_data[3]),
    .lane_marker0(lane_marker[0]),
    .lane_marker1(lane_marker[1]),
    .lane_marker2(lane_marker[2]),
    .lane_marker3(lane_marker[3]),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_ready(cfg_out_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always @(posedge core_clk) begin
    if (out_valid === 1'b1)
      valid_cycles++;
  end

  function automatic void fail(input string message);
    errors++;
    $display("DIRECTED FAIL %0t: %s", $realtime, message);
  endfunction

  task automatic next_drive_point();
    @(posedge core_clk);
    #(DRIVE_PS * 1ps);
  endtask

  task automatic cycles(input int count);
    repeat (count) next_drive_point();
  endtask

  // Send one command and wait for its response
  task automatic command(input logic [31:0] word, output logic [31:0] response);
    int waited;

    waited = 0;
    while (cfg_in_ready !== 1'b1) begin
      next_drive_point();
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        fail($sformatf("cfg_in_ready stays 0 before command %h", word));
        response = '0;
        return;
      end
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    @(posedge core_clk);
    #(DRIVE_PS * 1ps);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    commands++;

    waited = 0;
    forever begin
      @(posedge core_clk);
      if (cfg_out_valid === 1'b1) begin
        response = cfg_out_data;
        break;
      end
      waited++;
      if (waited > RESPONSE_LIMIT) begin
        fail($sformatf("no response to command %h", word));
        response = '0;
        return;
      end
    end
    #(DRIVE_PS * 1ps);
    if (response[31:28] !== word[31:28] || response[27] !== 1'b0)
      fail($sformatf("command %h answered with %h", word, response));
  endtask

  task automatic expect_response(input logic [31:0] word, input logic [23:0] data);
    logic [31:0] response;

    command(word, response);
    if (response[23:0] !== data)
      fail($sformatf("command %h returned data %h, expected %h", word, response[23:0], data));
  endtask

  // Wait until the deskew reports the lanes aligned and the output is valid
  task automatic wait_aligned(input string after);
    logic [31:0] response;

    for (int attempt = 0; attempt < ALIGN_LIMIT / 20; attempt++) begin
      command({OP_READ_STATUS, 28'h0}, response);
      if (response[0] === 1'b1 && out_valid === 1'b1) begin
        $display("%0t: aligned after %s", $realtime, after);
        return;
      end
      cycles(20);
    end
    fail($sformatf("no alignment after %s", after));
  endtask

  // Move every coefficient and tap of the active zone away from its reset value
  task automatic write_settings(input int round);
    logic [15:0] value;

    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 7; k++) begin
        case (k)
          0: value = 16'(3 * channel + round + 2);
          1: value = 16'h4000 + 16'(64 * channel + 16 * round + 32);
          2: value = 16'(97 + 17 * channel + round);
          default: value = 16'(40 + 3 * channel + 5 * k + round);
        endcase
        expect_response({OP_WRITE_COEF, 7'h0, 5'(7 * channel + k), value}, {value, 8'h00});
      end
    end
    for (int tap = 1; tap <= TAP_COUNT; tap++) begin
      value = (tap == 1) ? 16'(3814 + 100 * (round + 1)) : 16'(-1612 - 50 * (round + 1));
      expect_response({OP_WRITE_TAP, 2'b00, 2'd0, 4'h0, 4'(tap), value}, {8'h00, value});
    end
    expect_response({OP_WRITE_TAP, 2'b00, 2'd1, 4'h0, 4'd1, 16'(-11442 + round)}, {8'h00, 16'(-11442 + round)});
    expect_response({OP_READ_TAP, 2'b00, 2'd0, 4'h0, 4'd1, 16'h0}, {8'h00, 16'(3814 + 100 * (round + 1))});
    $display("%0t: settings of round %0d written, 28 coefficients and %0d taps", $realtime, round, TAP_COUNT + 1);
  endtask

  // Run samples and check that the output stays valid
  task automatic run_samples(input string label);
    int start;

    start = valid_cycles;
    cycles(STRETCH_CYCLES);
    if (valid_cycles - start < STRETCH_CYCLES / 2)
      fail($sformatf("only %0d valid output cycles %s", valid_cycles - start, label));
    else
      $display("%0t: %0d valid output cycles %s", $realtime, valid_cycles - start, label);
  endtask

  // Pulse the pin between two edges, which holds the synchronized reset for two edges
  task automatic functional_reset();
    next_drive_point();
    core_rst_n = 1'b0;
    #(DRIVE_PS * 1ps);
    core_rst_n = 1'b1;
    $display("%0t: core reset pulse in functional mode, two internal edges", $realtime);
  endtask

  // Hold the pin low over exactly one edge in test mode
  task automatic test_mode_reset();
    test_mode = 1'b1;
    cycles(2);
    core_rst_n = 1'b0;
    next_drive_point();
    core_rst_n = 1'b1;
    cycles(2);
    test_mode = 1'b0;
    $display("%0t: core reset of one edge in test mode", $realtime);
  endtask

  task automatic scan_shift();
    test_mode = 1'b1;
    cycles(2);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = 16'($urandom);
      next_drive_point();
    end
    scan_en = 1'b0;
    scan_in = '0;
    cycles(2);
    test_mode = 1'b0;
    $display("%0t: %0d cycles of scan shift", $realtime, shift_cycles);
  endtask

  // Power up from random values with a two-edge reset, then run
  task automatic power_up();
    cycles(8);
    functional_reset();
    cycles(40);
    lane_rst_n = 4'hf;
    $display("%0t: lanes out of reset", $realtime);
    wait_aligned("the power-up reset");
    run_samples("after the power-up reset");
  endtask

  initial begin
    logic [31:0] response;

    #1ps;
    $display("%0t: run %s, core_clk period %0.3f ns", $realtime, test_name, period_ns);
    power_up();

    case (test_name)
      "short_reset": begin
        write_settings(0);
        run_samples("with the new settings");
        test_mode_reset();
        wait_aligned("the test-mode reset");
        run_samples("after the test-mode reset");
        expect_response({OP_READ_COEF, 7'h0, 5'd8, 16'h0}, 24'h400000);

        write_settings(1);
        run_samples("with the second settings");
        functional_reset();
        wait_aligned("the functional reset");
        run_samples("after the functional reset");
        expect_response({OP_READ_TAP, 2'b00, 2'd0, 4'h0, 4'd1, 16'h0}, {8'h00, 16'd3814});

        write_settings(2);
        scan_shift();
        functional_reset();
        wait_aligned("the scan shift and a reset");
        run_samples("after the scan shift and a reset");
      end
      "scan_hold": begin
        write_settings(0);
        run_samples("with the new settings");
        scan_shift();
        run_samples("after the scan shift without a reset");
        command({OP_FREEZE, 28'h1}, response);
        run_samples("frozen after the scan shift");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(4);
    $display("%0t: %0d commands, %0d valid output cycles, %0d errors", $realtime, commands, valid_cycles, errors);
    if (errors == 0)
      $display("DIRECTED PASS");
    else
      $display("DIRECTED FAIL %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("DIRECTED FAIL watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
