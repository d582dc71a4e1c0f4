// Lane partition testbench

module lane_receiver_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int MARKER_PERIOD = 16;

  // Run settings
  real period_ns;
  int  seed;
  int  errors;
  int  random_state;

  // Ports of the design
  logic        lane_clk;
  logic        lane_rst_n;
  logic [23:0] lane_data;
  logic        lane_marker;
  logic        core_clk;
  logic        core_rst_n;
  logic        align_flush;
  logic        align_release;
  logic        aligned;
  logic        lane_hold;
  logic [23:0] read_entry;
  logic        read_valid;
  logic        overflow;
  logic        underflow;
  logic        lane_in_reset;
  logic        scan_out_lane;
  logic        scan_out_core;

  lane_receiver dut (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane_data     (lane_data),
    .lane_marker   (lane_marker),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .align_flush   (align_flush),
    .align_release (align_release),
    .aligned       (aligned),
    .lane_hold     (lane_hold),
    .read_entry    (read_entry),
    .read_valid    (read_valid),
    .overflow      (overflow),
    .underflow     (underflow),
    .lane_in_reset (lane_in_reset),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in_lane  (1'b0),
    .scan_out_lane (scan_out_lane),
    .scan_in_core  (1'b0),
    .scan_out_core (scan_out_core)
  );

  // Lane source state
  int unsigned stamp;
  int unsigned marker_base;
  bit          marker_every_entry;

  // Model of the lane side
  logic [3:0]  model_write;
  logic [24:0] model_capture;
  bit          model_capture_valid;
  logic [24:0] model_buffer [8];
  bit          model_buffer_known [8];
  bit          model_reset_stage1;
  bit          model_reset_stage2;
  logic [3:0]  model_read_lane1;
  logic [3:0]  model_read_lane2;
  bit          model_aligned_lane1;
  bit          model_aligned_lane2;
  bit          model_overtaken;

  // Model of the core side
  logic [3:0]  model_write_core1;
  logic [3:0]  model_write_core2;
  bit          model_overflow1;
  bit          model_overflow2;
  bit          model_lane_reset1;
  bit          model_lane_reset2;
  logic [3:0]  model_read;
  bit          model_hold;
  bit          model_reading;
  bit          model_phase;
  bit          model_valid;
  bit          model_underflow;
  logic [23:0] model_entry;
  bit          model_entry_known;
  bit          checking;

  // Counts of the cases reached
  int holds_seen;
  int loads_seen;
  int underflows_seen;
  int overflows_seen;
  int ignored_releases;
  int reset_reads;

  function automatic int draw(int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fff_ffff) % limit;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  // Run the clocks, the lane edges 0.4 core periods after the core edges
  initial begin
    core_clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    lane_clk = 1'b0;
    wait (period_ns > 0.0);
    #(period_ns * 0.4);
    forever #(period_ns) lane_clk = ~lane_clk;
  end

  // Launch one entry per lane edge, stamped in the earlier sample
  always @(posedge lane_clk) begin
    #(period_ns * 0.5);
    lane_data <= {12'(draw(4096)), stamp[11:0]};
    lane_marker <= marker_every_entry || ((stamp - marker_base) % MARKER_PERIOD == 0);
    stamp <= stamp + 1;
  end

  // Clear the model's reset synchronizer with the pin
  always @(negedge lane_rst_n) begin
    model_reset_stage1 = 1'b0;
    model_reset_stage2 = 1'b0;
  end

  // Step the lane-side model
  always @(posedge lane_clk) begin
    bit       write_enable;
    bit [3:0] occupancy;

    write_enable = model_capture_valid && model_reset_stage2;
    occupancy = model_write - model_read_lane2;
    if (!model_reset_stage2)
      model_overtaken = 1'b0;
    else if (!model_aligned_lane2)
      model_overtaken = 1'b0;
    else if (write_enable && occupancy[3])
      model_overtaken = 1'b1;

    if (write_enable) begin
      model_buffer[model_write[2:0]] = model_capture;
      model_buffer_known[model_write[2:0]] = 1'b1;
    end
    if (!model_reset_stage2)
      model_write = '0;
    else if (write_enable)
      model_write = model_write + 4'd1;

    model_capture_valid = model_reset_stage2;
    model_capture = {lane_marker, lane_data};
    model_read_lane2 = model_read_lane1;
    model_read_lane1 = model_read;
    model_aligned_lane2 = model_aligned_lane1;
    model_aligned_lane1 = aligned;
    if (lane_rst_n) begin
      model_reset_stage2 = model_reset_stage1;
      model_reset_stage1 = 1'b1;
    end
  end

  // Step the core-side model as the lane states define it
  always @(posedge core_clk) begin
    bit          written;
    logic [24:0] head;

    written = model_read != model_write_core2;
    head = model_buffer[model_read[2:0]];
    model_valid = 1'b0;
    model_underflow = 1'b0;
    if (!core_rst_n) begin
      model_read = '0;
      model_hold = 1'b0;
      model_reading = 1'b0;
      model_phase = 1'b0;
      model_entry_known = 1'b0;
    end else if (align_flush) begin
      model_read = model_write_core2;
      model_hold = 1'b0;
      model_reading = 1'b0;
      model_phase = 1'b0;
    end else if (model_hold) begin
      if (align_release) begin
        model_entry = head[23:0];
        model_entry_known = model_buffer_known[model_read[2:0]];
        model_read = model_read + 4'd1;
        model_hold = 1'b0;
        model_reading = 1'b1;
        model_phase = 1'b0;
        model_valid = 1'b1;
      end
    end else if (model_reading) begin
      if (model_phase) begin
        if (written) begin
          model_entry = head[23:0];
          model_entry_known = model_buffer_known[model_read[2:0]];
          model_read = model_read + 4'd1;
          model_valid = 1'b1;
        end else begin
          model_underflow = 1'b1;
        end
      end
      model_phase = !model_phase;
      if (align_release)
        ignored_releases++;
    end else begin
      if (written && !model_buffer_known[model_read[2:0]])
        fail("the search reached an entry that the bench never wrote");
      if (written && head[24])
        model_hold = 1'b1;
      else if (written)
        model_read = model_read + 4'd1;
      if (align_release)
        ignored_releases++;
    end

    model_write_core2 = model_write_core1;
    model_write_core1 = model_write;
    model_overflow2 = model_overflow1;
    model_overflow1 = model_overtaken;
    model_lane_reset2 = model_lane_reset1;
    model_lane_reset1 = model_reset_stage2;
  end

  // Compare every output with the model between core edges
  always @(negedge core_clk) begin
    if (checking) begin
      if (lane_hold !== model_hold)
        fail($sformatf("lane_hold is %b, expected %b", lane_hold, model_hold));
      if (read_valid !== model_valid)
        fail($sformatf("read_valid is %b, expected %b", read_valid, model_valid));
      if (underflow !== model_underflow)
        fail($sformatf("underflow is %b, expected %b", underflow, model_underflow));
      if (model_entry_known && read_entry !== model_entry)
        fail($sformatf("read_entry is %h, expected %h", read_entry, model_entry));
      if (overflow !== model_overflow2)
        fail($sformatf("overflow is %b, expected %b", overflow, model_overflow2));
      if (lane_in_reset !== !model_lane_reset2)
        fail($sformatf("lane_in_reset is %b, expected %b", lane_in_reset, !model_lane_reset2));
      if (scan_out_lane !== 1'b0 || scan_out_core !== 1'b0)
        fail("a scan output is not 0 before stitching");
      holds_seen += (model_hold && !model_reading) ? 1 : 0;
      loads_seen += model_valid;
      underflows_seen += model_underflow;
      overflows_seen += model_overflow2;
    end
  end

  // Drive the core-side inputs as registers of the top would
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  // Change the lane reset in the middle of a lane cycle
  task automatic set_lane_reset(bit value);
    @(posedge lane_clk);
    #(period_ns);
    lane_rst_n = value;
  endtask

  task automatic flush();
    align_flush = 1'b1;
    step();
    align_flush = 1'b0;
  endtask

  task automatic wait_hold(string where);
    int waited;

    waited = 0;
    while (!model_hold && waited < 100) begin
      step();
      waited++;
    end
    if (!model_hold)
      fail($sformatf("%s: the model found no marker within 100 cycles", where));
  endtask

  task automatic release_lane();
    step(1 + draw(3));
    align_release = 1'b1;
    step();
    align_release = 1'b0;
  endtask

  // Step until the model shows a read edge, then set up the next one
  task automatic wait_read_edge(bit want_underflow);
    int waited;

    waited = 0;
    do begin
      step();
      waited++;
    end while (!(want_underflow ? model_underflow : model_valid) && waited < 100);
    if (waited >= 100)
      fail("no read edge reached within 100 cycles");
    step();
  endtask

  // Pulse the core reset at a chosen edge
  task automatic core_reset(int cycles);
    core_rst_n = 1'b0;
    step(cycles);
    core_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed;
    errors = 0;
    checking = 1'b0;
    stamp = 0;
    marker_base = 0;
    marker_every_entry = 1'b1;
    lane_data = '0;
    lane_marker = 1'b0;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    align_flush = 1'b0;
    align_release = 1'b0;
    aligned = 1'b0;
    model_capture_valid = 1'b0;
    model_overtaken = 1'b0;
    foreach (model_buffer_known[index])
      model_buffer_known[index] = 1'b0;
    $display("%0t: lane partition run, seed %0d, core_clk period %0.3f ns", $realtime, seed, period_ns);

    // Reset both sides, then fill every entry with a marker entry
    step(12);
    checking = 1'b1;
    set_lane_reset(1'b1);
    step(48);

    // Reset both sides and search from read pointer 0 without a flush
    $display("%0t: search from the reset pointers", $realtime);
    set_lane_reset(1'b0);
    step(8);
    marker_every_entry = 1'b0;
    marker_base = stamp + 9;
    core_reset(4);
    step(3);
    set_lane_reset(1'b1);
    wait_hold("search after reset");
    release_lane();
    step(20);

    // Pulse a release while the lane reads, at both phases
    $display("%0t: releases while reading", $realtime);
    align_release = 1'b1;
    step();
    align_release = 1'b0;
    step(3);
    align_release = 1'b1;
    step();
    align_release = 1'b0;
    step(8);

    // Reset the core at read edges and between them
    for (int round = 0; round < 4; round++) begin
      $display("%0t: core reset %0d with the lanes running", $realtime, round);
      flush();
      wait_hold("before a core reset");
      release_lane();
      step(draw(8));
      wait_read_edge(1'b0);
      if (round[0])
        step();
      core_reset(1 + round / 2);
      step(10 + draw(20));
    end

    // Release while searching, and together with a flush while holding
    $display("%0t: releases outside hold", $realtime);
    flush();
    for (int pulse = 0; pulse < 6; pulse++) begin
      align_release = !model_hold;
      step();
      align_release = 1'b0;
    end
    wait_hold("before the release pulses");
    release_lane();
    step(6);
    flush();
    wait_hold("before the flush with a release");
    step(draw(3));
    align_flush = 1'b1;
    align_release = 1'b1;
    step();
    align_flush = 1'b0;
    align_release = 1'b0;
    step(6);

    // Empty the lane with a lane reset, then reset the core at an empty read
    $display("%0t: underflow and a core reset at an empty read", $realtime);
    flush();
    wait_hold("before the lane reset");
    release_lane();
    step(6);
    set_lane_reset(1'b0);
    wait_read_edge(1'b1);
    core_reset(1);
    set_lane_reset(1'b1);
    step(10);

    // Hold while aligned until the writes overtake, then read while aligned
    $display("%0t: overtake while holding, then reading while aligned", $realtime);
    aligned = 1'b1;
    flush();
    wait_hold("before the overtake");
    step(40);
    aligned = 1'b0;
    step(20);
    flush();
    wait_hold("before the aligned read");
    aligned = 1'b1;
    release_lane();
    step(80);
    aligned = 1'b0;
    step(20);

    $display("%0t: %0d hold cycles, %0d loads, %0d underflows, %0d overflow cycles, %0d releases outside hold",
             $realtime, holds_seen, loads_seen, underflows_seen, overflows_seen, ignored_releases);
    if (underflows_seen == 0 || overflows_seen == 0 || loads_seen < 50)
      fail("the run did not reach every case");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // End a run that hangs
  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
