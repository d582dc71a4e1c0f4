// Lane partition testbench

module lane_receiver_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int MARKER_PERIOD = 16;
  localparam int WORKLOAD_CYCLES = 8192;
  localparam int WATCHDOG_CYCLES = 30000;

  // Run settings
  real   core_period;
  real   lane_period;
  string test;
  int    seed;
  int    errors;
  int    rule_errors;
  int    model_errors;
  int    random_state;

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
  logic        test_mode;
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
    .test_mode     (test_mode),
    .scan_in_lane  (1'b0),
    .scan_out_lane (scan_out_lane),
    .scan_in_core  (1'b0),
    .scan_out_core (scan_out_core)
  );

  // Lane source state
  int unsigned stamp;
  int unsigned marker_base;
  bit          marker_every_entry;
  bit          tone;
  bit          sent_marker [4096];
  realtime     sent_at [4096];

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

  // Port rules, independent of the model
  bit          ports_known;
  bit          port_reading;
  bit          port_read_due;
  bit          port_release_load;
  bit          sampled_reset_n;
  bit          sampled_flush;
  bit          sampled_release;
  bit          sampled_hold;
  bit          order_known;
  logic [11:0] last_stamp;
  bit          fresh_search;
  realtime     hold_rose_at;
  realtime     written_at;
  bit          fresh_marker_known;
  logic [11:0] fresh_marker;
  int          lane_edges_out_of_reset;

  // Counts of the cases reached
  int holds_seen;
  int loads_seen;
  int underflows_seen;
  int overflows_seen;
  int ignored_releases;
  int release_loads_seen;
  int fresh_searches_checked;
  int reset_edges_checked;
  int port_loads;
  int port_underflows;
  int port_overflow_cycles;

  function automatic int draw(int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fff_ffff) % limit;
  endfunction

  // Tone of about -1 dBFS for the later sample of the workload
  function automatic logic [11:0] tone_sample(int unsigned index);
    return 12'($rtoi(1800.0 * $sin(0.0613 * 2.0 * 3.14159265358979 * real'(index))));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  // Limit the mismatches shown for each group of checks, so that one group cannot hide another
  task automatic model_fail(string message);
    errors++;
    model_errors++;
    if (model_errors <= MAX_ERRORS_SHOWN)
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  task automatic rule_fail(string message);
    errors++;
    rule_errors++;
    if (rule_errors <= MAX_ERRORS_SHOWN)
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endtask

  // Run the clocks, each rising lane edge 0.9 core periods after a rising core edge
  initial begin
    core_clk = 1'b0;
    wait (core_period > 0.0 && lane_period > 0.0);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    lane_clk = 1'b0;
    wait (core_period > 0.0 && lane_period > 0.0);
    #(core_period * 0.4);
    forever #(lane_period / 2.0) lane_clk = ~lane_clk;
  end

  // Launch one entry per lane edge, a quarter lane period after it
  always @(posedge lane_clk) begin
    bit marker;

    #(lane_period * 0.25);
    marker = marker_every_entry || ((stamp - marker_base) % MARKER_PERIOD == 0);
    sent_marker[stamp[11:0]] = marker;
    sent_at[stamp[11:0]] = $realtime;
    lane_data <= {tone ? tone_sample(stamp) : 12'(draw(4096)), stamp[11:0]};
    lane_marker <= marker;
    stamp <= stamp + 1;
  end

  // Clear the model's reset synchronizer with the pin, unless test mode holds the clear off
  always @(lane_rst_n or test_mode) begin
    if (!lane_rst_n && !test_mode) begin
      model_reset_stage1 = 1'b0;
      model_reset_stage2 = 1'b0;
    end
  end

  // Step the lane-side model
  always @(posedge lane_clk) begin
    bit       lane_reset_n;
    bit       write_enable;
    bit [3:0] occupancy;

    lane_reset_n = test_mode ? lane_rst_n : model_reset_stage2;
    write_enable = model_capture_valid && lane_reset_n;
    occupancy = model_write - model_read_lane2;
    if (!lane_reset_n)
      model_overtaken = 1'b0;
    else if (!model_aligned_lane2)
      model_overtaken = 1'b0;
    else if (write_enable && occupancy[3])
      model_overtaken = 1'b1;

    if (write_enable) begin
      model_buffer[model_write[2:0]] = model_capture;
      model_buffer_known[model_write[2:0]] = 1'b1;
    end
    if (!lane_reset_n)
      model_write = '0;
    else if (write_enable)
      model_write = model_write + 4'd1;

    model_capture_valid = lane_reset_n;
    model_capture = {lane_marker, lane_data};
    model_read_lane2 = model_read_lane1;
    model_read_lane1 = model_read;
    model_aligned_lane2 = model_aligned_lane1;
    model_aligned_lane1 = aligned;
    if (lane_rst_n || test_mode) begin
      model_reset_stage2 = model_reset_stage1;
      model_reset_stage1 = 1'b1;
    end
  end

  // Find the first marker entry kept after a lane reset
  // The third lane edge after the pin rises captures the first kept sample.
  always @(posedge lane_clk) begin
    if (!lane_rst_n || test_mode) begin
      lane_edges_out_of_reset = 0;
    end else begin
      if (lane_edges_out_of_reset < 3)
        lane_edges_out_of_reset++;
      if (lane_edges_out_of_reset == 3 && !fresh_marker_known && lane_marker) begin
        fresh_marker = lane_data[11:0];
        fresh_marker_known = 1'b1;
      end
    end
  end

  always @(negedge lane_rst_n)
    fresh_marker_known = 1'b0;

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
        model_fail("the search reached an entry that the bench never wrote");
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
        model_fail($sformatf("lane_hold is %b, expected %b", lane_hold, model_hold));
      if (read_valid !== model_valid)
        model_fail($sformatf("read_valid is %b, expected %b", read_valid, model_valid));
      if (underflow !== model_underflow)
        model_fail($sformatf("underflow is %b, expected %b", underflow, model_underflow));
      if (model_entry_known && read_entry !== model_entry)
        model_fail($sformatf("read_entry is %h, expected %h", read_entry, model_entry));
      if (overflow !== model_overflow2)
        model_fail($sformatf("overflow is %b, expected %b", overflow, model_overflow2));
      if (lane_in_reset !== !model_lane_reset2)
        model_fail($sformatf("lane_in_reset is %b, expected %b", lane_in_reset, !model_lane_reset2));
      holds_seen += (model_hold && !model_reading) ? 1 : 0;
      loads_seen += model_valid;
      underflows_seen += model_underflow;
      overflows_seen += model_overflow2;

    // Count from the first checked cycle
    // The counts are cleared here, not in the initial block, because Verilator 5.046 folds the
    // initial block's own zero into its later reads of a variable that only other processes change.
    end else begin
      port_loads = 0;
      port_underflows = 0;
      port_overflow_cycles = 0;
      holds_seen = 0;
      loads_seen = 0;
      underflows_seen = 0;
      overflows_seen = 0;
      ignored_releases = 0;
      release_loads_seen = 0;
      fresh_searches_checked = 0;
      reset_edges_checked = 0;
    end
  end

  // Hold the core-side flags to the interface at every edge
  // These rules read only the ports, so they stand apart from the model above.
  always @(negedge core_clk) begin
    if (ports_known) begin
      port_release_load = 1'b0;

      // Clear the flags at a reset or flush edge
      if (!sampled_reset_n || sampled_flush) begin
        reset_edges_checked++;
        if (read_valid !== 1'b0 || underflow !== 1'b0 || lane_hold !== 1'b0)
          rule_fail($sformatf("port rule: read_valid %b, underflow %b, lane_hold %b after an edge with core_rst_n %b and align_flush %b",
                              read_valid, underflow, lane_hold, sampled_reset_n, sampled_flush));
        port_reading = 1'b0;
        port_read_due = 1'b0;

      // Load only at a release in hold
      end else if (!port_reading) begin
        if (sampled_hold && sampled_release) begin
          if (read_valid !== 1'b1 || underflow !== 1'b0)
            rule_fail($sformatf("port rule: read_valid %b, underflow %b after a release in hold", read_valid, underflow));
          port_reading = 1'b1;
          port_read_due = 1'b0;
          port_release_load = 1'b1;
        end else if (read_valid !== 1'b0 || underflow !== 1'b0) begin
          rule_fail($sformatf("port rule: read_valid %b, underflow %b outside read, with lane_hold %b and align_release %b at the edge",
                              read_valid, underflow, sampled_hold, sampled_release));
        end

      // Read or underflow at every second edge from the release
      end else begin
        if (port_read_due && (read_valid ^ underflow) !== 1'b1)
          rule_fail($sformatf("port rule: read_valid %b, underflow %b at a read edge", read_valid, underflow));
        if (!port_read_due && (read_valid !== 1'b0 || underflow !== 1'b0))
          rule_fail($sformatf("port rule: read_valid %b, underflow %b between read edges", read_valid, underflow));
        if (lane_hold !== 1'b0)
          rule_fail("port rule: lane_hold is 1 while the lane reads");
        port_read_due = !port_read_due;
      end

      port_loads += read_valid;
      port_underflows += underflow;
      port_overflow_cycles += overflow;

      // Check the entry order of each read
      if (read_valid === 1'b1) begin
        if (port_release_load) begin
          release_loads_seen++;
          if (!sent_marker[read_entry[11:0]])
            rule_fail($sformatf("entry order: the release loaded entry %h, which was sent without a marker", read_entry[11:0]));

          // Hold 2 to 3 core periods after the marker entry's write edge
          // An entry is captured at the first lane edge after its launch and written at the next one.
          written_at = sent_at[read_entry[11:0]] + lane_period * 1.75;
          if (hold_rose_at < written_at + core_period * 1.99 || hold_rose_at > written_at + core_period * 3.01)
            rule_fail($sformatf("hold timing: lane_hold rose at %0t for marker entry %h, written at %0t, not 2 to 3 core periods later",
                                hold_rose_at, read_entry[11:0], written_at));
          if (fresh_search) begin
            fresh_searches_checked++;
            if (!fresh_marker_known || read_entry[11:0] !== fresh_marker)
              rule_fail($sformatf("entry order: the search from the reset pointers held on entry %h, not on %h, the first marker entry kept after the lane reset",
                                  read_entry[11:0], fresh_marker));
          end
          order_known = 1'b1;
        end else if (order_known && read_entry[11:0] !== last_stamp + 12'd1) begin
          rule_fail($sformatf("entry order: loaded entry %h after entry %h", read_entry[11:0], last_stamp));
        end
        last_stamp = read_entry[11:0];
      end
      if (!sampled_reset_n || sampled_flush)
        fresh_search = !sampled_reset_n && !lane_rst_n && !test_mode;
    end

    // Note the edge at which lane_hold rose
    if (lane_hold === 1'b1 && !sampled_hold)
      hold_rose_at = $realtime - core_period / 2.0;

    // Sample the inputs that the next edge will take
    if (!core_rst_n)
      ports_known = checking;
    sampled_reset_n = core_rst_n;
    sampled_flush = align_flush;
    sampled_release = align_release;
    sampled_hold = lane_hold;
  end

  // Lose the entry order at a lane reset, which restarts the writes
  always @(negedge lane_rst_n)
    order_known = 1'b0;

  // Drive the core-side inputs as registers of the top would
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.1);
  endtask

  // Change the lane reset in the middle of a lane cycle
  task automatic set_lane_reset(bit value);
    @(posedge lane_clk);
    #(lane_period * 0.5);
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

  // Reset both sides and start the lane
  task automatic start_lane();
    step(12);
    checking = 1'b1;
    set_lane_reset(1'b1);
    step(6);
    core_rst_n = 1'b1;
  endtask

  // Align as the deskew does, releasing at the third edge after lane_hold rises
  task automatic align_as_deskew();
    int waited;

    flush();
    waited = 0;
    while (lane_hold !== 1'b1 && waited < 100) begin
      step();
      waited++;
    end
    if (lane_hold !== 1'b1)
      fail("lane_hold did not rise within 100 cycles of the flush");
    step(1);
    aligned = 1'b1;
    step(1);
    align_release = 1'b1;
    step();
    align_release = 1'b0;
  endtask

  // Read the lane continuously, as the top does once aligned
  task automatic run_workload();
    int loads_before;
    int underflows_before;
    int overflows_before;

    tone = 1'b1;
    marker_every_entry = 1'b0;
    marker_base = 0;
    start_lane();
    $display("%0t: aligning on a marker, one marker every %0d entries", $realtime, MARKER_PERIOD);
    align_as_deskew();
    loads_before = port_loads;
    underflows_before = port_underflows;
    overflows_before = port_overflow_cycles;
    $display("%0t: reading every second core cycle for %0d cycles", $realtime, WORKLOAD_CYCLES);
    for (int block = 0; block < 8; block++) begin
      step(WORKLOAD_CYCLES / 8);
      $display("%0t: %0d entries read", $realtime, port_loads - loads_before);
    end
    if (port_loads - loads_before != WORKLOAD_CYCLES / 2)
      fail($sformatf("workload: %0d entries read in %0d cycles, expected %0d", port_loads - loads_before,
                     WORKLOAD_CYCLES, WORKLOAD_CYCLES / 2));
    if (port_underflows != underflows_before || port_overflow_cycles != overflows_before)
      fail($sformatf("workload: %0d underflow and %0d overflow cycles", port_underflows - underflows_before,
                     port_overflow_cycles - overflows_before));
    aligned = 1'b0;
    step(10);
  endtask

  // Walk every lane state and reset case
  task automatic run_sequence();

    // Fill every entry with a marker entry
    marker_every_entry = 1'b1;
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
      $display("%0t: core reset %0d with the lane running", $realtime, round);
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

    if (underflows_seen == 0 || overflows_seen == 0 || loads_seen < 50)
      fail("the run did not reach every case");
    if (fresh_searches_checked == 0)
      fail("the run checked no search from the reset pointers");
  endtask

  // Reset the lane through the synchronizer's bypass while it reads
  task automatic run_test_mode();
    marker_every_entry = 1'b0;
    marker_base = 5;
    start_lane();
    align_as_deskew();
    step(20);

    // Start test mode with the lane reading
    $display("%0t: test mode starts while the lane reads", $realtime);
    test_mode = 1'b1;
    step(20);

    // Hold the lane reset until the lane runs empty
    $display("%0t: lane reset in test mode", $realtime);
    set_lane_reset(1'b0);
    wait_read_edge(1'b1);
    step(10 + draw(10));
    if (lane_in_reset !== 1'b0)
      fail("test mode: lane_in_reset is 1, but the bypass leaves the reset synchronizer set");
    set_lane_reset(1'b1);
    step(1 + draw(4));
    aligned = 1'b0;
    align_as_deskew();
    step(40);

    // Reset the core in test mode with the lane reading
    $display("%0t: core reset in test mode", $realtime);
    wait_read_edge(1'b0);
    core_reset(1 + draw(2));
    step(10);
    aligned = 1'b0;
    align_as_deskew();
    step(20);

    // Leave test mode with the lane in reset, which clears the synchronizer
    $display("%0t: test mode ends with the lane reset asserted", $realtime);
    set_lane_reset(1'b0);
    step(4);
    test_mode = 1'b0;
    step(8);
    set_lane_reset(1'b1);
    step(10);
    aligned = 1'b0;
    align_as_deskew();
    step(40);
    aligned = 1'b0;
    step(10);

    if (underflows_seen == 0 || loads_seen < 40)
      fail("test mode: the run did not reach every case");
  endtask

  // Clear every bench and model variable, since a gate-level run starts them at random
  task automatic clear_bench();
    random_state = seed;
    errors = 0;
    rule_errors = 0;
    model_errors = 0;
    checking = 1'b0;
    stamp = 0;
    marker_base = 0;
    marker_every_entry = 1'b1;
    tone = 1'b0;
    foreach (sent_marker[index]) begin
      sent_marker[index] = 1'b0;
      sent_at[index] = 0.0;
    end
    lane_data = '0;
    lane_marker = 1'b0;
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    align_flush = 1'b0;
    align_release = 1'b0;
    aligned = 1'b0;
    test_mode = 1'b0;
    model_write = '0;
    model_capture = '0;
    model_capture_valid = 1'b0;
    foreach (model_buffer[index]) begin
      model_buffer[index] = '0;
      model_buffer_known[index] = 1'b0;
    end
    model_reset_stage1 = 1'b0;
    model_reset_stage2 = 1'b0;
    model_read_lane1 = '0;
    model_read_lane2 = '0;
    model_aligned_lane1 = 1'b0;
    model_aligned_lane2 = 1'b0;
    model_overtaken = 1'b0;
    model_write_core1 = '0;
    model_write_core2 = '0;
    model_overflow1 = 1'b0;
    model_overflow2 = 1'b0;
    model_lane_reset1 = 1'b0;
    model_lane_reset2 = 1'b0;
    model_read = '0;
    model_hold = 1'b0;
    model_reading = 1'b0;
    model_phase = 1'b0;
    model_valid = 1'b0;
    model_underflow = 1'b0;
    model_entry = '0;
    model_entry_known = 1'b0;
    ports_known = 1'b0;
    port_reading = 1'b0;
    port_read_due = 1'b0;
    port_release_load = 1'b0;
    sampled_reset_n = 1'b0;
    sampled_flush = 1'b0;
    sampled_release = 1'b0;
    sampled_hold = 1'b0;
    order_known = 1'b0;
    last_stamp = '0;
    fresh_search = 1'b0;
    hold_rose_at = 0.0;
    written_at = 0.0;
    fresh_marker_known = 1'b0;
    fresh_marker = '0;
    lane_edges_out_of_reset = 0;
  endtask

  // Print the counts and the verdict
  task automatic report();
    $display("%0t: %0d hold cycles, %0d loads, %0d release loads, %0d underflows, %0d overflow cycles, %0d releases outside hold, %0d reset or flush edges",
             $realtime, holds_seen, loads_seen, release_loads_seen, underflows_seen, overflows_seen, ignored_releases,
             reset_edges_checked);
    if (release_loads_seen == 0 || reset_edges_checked == 0)
      fail("the port rules judged no release or no reset edge");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
  endtask

  initial begin
    core_period = 0.0;
    lane_period = 0.0;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", core_period))
      $fatal(1, "BENCH FAIL +period_ns is missing");
    if (!$value$plusargs("lane_period_ns=%f", lane_period))
      $fatal(1, "BENCH FAIL +lane_period_ns is missing");
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "BENCH FAIL +test is missing");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    clear_bench();
    $display("%0t: lane partition run %s, seed %0d, core_clk %0.3f ns, lane_clk %0.3f ns", $realtime, test, seed,
             core_period, lane_period);

    case (test)
      "workload": run_workload();
      "sequence": run_sequence();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test));
    endcase

    report();
    $finish;
  end

  // End a run that hangs
  initial begin
    wait (core_period > 0.0);
    #(core_period * WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog expired");
    $fatal(1, "watchdog");
  end

endmodule
