// Kolding-CAL top-level testbench

module kolding_cal_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam int MARKER_PERIOD = 16;
  localparam int COEFFICIENTS = 28;
  localparam int MAX_HALF_TAPS = 5;
  localparam int HISTORY = 64;
  localparam int EDGE_SLOTS = 4096;
  localparam int FRAME_SLOTS = 64;
  localparam int MAX_ENTRIES = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int DRIVE_PS = 100;
  localparam int CUBIC_BOUND = 1024;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam logic [3:0] OP_WRITE_STEPS = 4'h1;
  localparam logic [3:0] OP_READ_STEPS = 4'h2;
  localparam logic [3:0] OP_FREEZE = 4'h3;
  localparam logic [3:0] OP_SET_STATE = 4'h4;
  localparam logic [3:0] OP_READ_STATE = 4'h5;
  localparam logic [3:0] OP_READ_STATUS = 4'h6;
  localparam logic [3:0] OP_READ_COEF = 4'h7;
  localparam logic [3:0] OP_WRITE_COEF = 4'h8;
  localparam logic [3:0] OP_READ_SAVED = 4'h9;
  localparam logic [3:0] OP_WRITE_TAP = 4'hA;
  localparam logic [3:0] OP_READ_TAP = 4'hB;
  localparam logic [3:0] OP_READ_ESTIMATOR = 4'hC;

  // Status word fields
  localparam int STATUS_ALIGNED = 0;
  localparam int STATUS_OVERFLOW = 1;
  localparam int STATUS_LANE_RESET = 9;
  localparam int STATUS_RETRY = 13;

  // Places of a reset edge against a core edge
  localparam int PLACE_BEFORE_EDGE = -1;
  localparam int PLACE_ON_EDGE = 0;
  localparam int PLACE_AFTER_EDGE = 1;
  localparam int PLACE_RANDOM = 2;

  // Run selection
  string test_name;
  string level;
  int    seed;
  real   period_ns;
  int    core_half_ps;
  real   lane_period_ns;
  int    core_period_ps;
  int    lane_period_ps;

  // Ports of the design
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
  logic [15:0] scan_out;
  logic        test_mode;

  // Lane source controls
  int      lane_half_ps [4];
  int      lane_stretch_ps [4];
  int      lane_stretch_request [4];
  int      lane_mode [4];
  int      lane_skew [4];
  int      lane_launch_ps [4];
  int      lane_entries [4];
  realtime lane_first_edge [4];
  int      marker_period;

  // Phase of each lane: its stream's entry 0 left this long after the stream start
  int      lane_phase_ps [4];

  // Lag of each lane's reads at the last alignment, and its phase then
  int      lock_lag_ps [4];
  int      lock_phase_ps [4];

  // Bench state
  int          errors;
  int          random_state;
  int          pressure_state;
  int          half_taps;
  int          stream_mode;
  int          case_entries;
  logic [24:0] case_stream [4][0:MAX_ENTRIES-1];
  logic [25:0] lane_file [0:MAX_ENTRIES-1];
  logic [63:0] case_words [0:MAX_WORDS-1];
  logic [64:0] word_file [0:MAX_WORDS-1];
  int          case_word_count;
  bit          reset_applied;

  // Command port state
  int          edges_out_of_reset;
  int          accept_reset_edge;
  int          accepted_commands;
  bit          response_owed;
  logic [3:0]  owed_opcode;
  logic [31:0] response_queue [$];
  logic [31:0] held_response;
  bit          response_held;
  longint      accept_edge;
  longint      response_edge;
  int          delay_next;
  int          owed_delay;
  bit          owed_seen;
  bit          response_since_reset;
  int          edges_in_reset;
  int          reset_edge_offers;
  bit          ready_early;
  logic        core_rst_before;
  realtime     core_rst_changed_at;
  bit          core_rise_on_edge;
  bit          timing_checks;
  bit          frozen;
  int          active_slot;
  bit [7:0]    slot_valid;

  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    test_mode = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    errors = 0;
    random_state = 1;
    pressure_state = 7;
    half_taps = 3;
    stream_mode = 0;
    case_entries = 0;
    case_word_count = 0;
    reset_applied = 1'b0;
    marker_period = MARKER_PERIOD;
    for (int lane = 0; lane < 4; lane++) begin
      lane_half_ps[lane] = 1000;
      lane_stretch_ps[lane] = 0;
      lane_stretch_request[lane] = 0;
      lane_mode[lane] = 0;
      lane_skew[lane] = 0;
      lane_launch_ps[lane] = 500;
    end
  end

  // Core clock
  // Rising edges fall on whole picoseconds, as the lane edges do, so that a lane edge can be
  // put exactly on a core edge. The high phase is half the period to the femtosecond.
  initial begin
    #1ps;
    #(core_half_ps * 1ps);
    forever begin
      core_clk = 1'b1;
      #(core_period_ps * 500fs);
      core_clk = 1'b0;
      #(core_period_ps * 500fs);
    end
  end

  // Time of core edge number index in ns (edges count from 1)
  function automatic realtime core_edge_time(input longint index);
    return real'(1 + core_half_ps + (index - 1) * longint'(core_period_ps)) / 1000.0;
  endfunction

  // Whether a moment lies exactly on a core edge
  function automatic bit on_core_edge(input realtime moment);
    longint offset_fs;

    offset_fs = longint'(moment * 1.0e6) - 1000 * longint'(1 + core_half_ps);
    return offset_fs >= 0 && offset_fs % (1000 * longint'(core_period_ps)) == 0;
  endfunction

  // Number of core edges at or before a moment
  function automatic longint core_edges_by(input realtime moment);
    longint offset_fs;

    offset_fs = longint'(moment * 1.0e6) - 1000 * longint'(1 + core_half_ps);
    if (offset_fs < 0)
      return 0;
    return offset_fs / (1000 * longint'(core_period_ps)) + 1;
  endfunction

  // Lane clocks and streams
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
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Utilities

  function automatic int step_random(input int value);
    value = value ^ (value << 13);
    value = value ^ int'(unsigned'(value) >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int next_random();
    random_state = step_random(random_state);
    return random_state;
  endfunction

  // Draw an integer from low to high, both included
  function automatic int random_range(input int low, input int high);
    longint span;

    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(unsigned'(next_random())) % span);
  endfunction

  // Draw a delay that ends strictly between two core edges when it starts on one
  function automatic int core_phase_ps();
    return random_range(1, core_period_ps - 1);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("BENCH FAIL %0t: %s", $realtime, message);
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Move to just after the next core edge, where the bench drives its inputs
  task automatic next_drive_point();
    @(posedge core_clk);
    #(DRIVE_PS * 1ps);
  endtask

  function automatic int sign16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  // Correction reference, bit exact

  int     ref_coef [COEFFICIENTS];
  int     ref_taps [MAX_HALF_TAPS];
  longint ref_window [20];

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint gain_corrected(input int x, input int channel);
    longint a;

    a = longint'(x) * 16 - ref_coef[7 * channel];
    return sat16((a * ref_coef[7 * channel + 1]) >>> 14);
  endfunction

  function automatic longint polynomial(input longint y, input int c2, input int c3);
    longint s;
    longint r;

    s = (y * y) >>> 15;
    r = ((longint'(c3) * y) >>> 15) + c2;
    return (s * r) >>> 11;
  endfunction

  // Expected output of window position j (cycle m is positions 8 to 11)
  function automatic longint corrected(input int position, input int channel);
    longint sum;
    longint d;
    longint ts;
    longint p;

    sum = 0;
    for (int k = 1; k <= half_taps; k++)
      sum += longint'(ref_taps[k - 1]) * (ref_window[position + k] - ref_window[position - k]);
    d = sat16(sum >>> 15);
    ts = (longint'(ref_coef[7 * channel + 2]) * d) >>> 8;
    p = polynomial(ref_window[position], ref_coef[7 * channel + 3], ref_coef[7 * channel + 4])
      + polynomial(ref_window[position - 4], ref_coef[7 * channel + 5], ref_coef[7 * channel + 6]);
    return sat16(((ref_window[position] <<< 4) - ts - p + 8) >>> 4);
  endfunction

  function automatic void reference_defaults();
    for (int index = 0; index < COEFFICIENTS; index++)
      ref_coef[index] = (index % 7 == 1) ? 16384 : 0;
  endfunction

  // Reset taps of one zone
  function automatic int default_tap(input int taps, input int zone, input int k);
    int table5 [4][2] = '{'{3814, -1612}, '{-11442, -1612}, '{19070, -1612}, '{-26698, -1612}};
    int table7 [4][3] = '{'{3908, -1612, 860}, '{-11724, -1612, -2581}, '{19539, -1612, 4302},
                          '{-27355, -1612, -6023}};
    int table9 [4][4] = '{'{3908, -1742, 860, -499}, '{-11724, -1742, -2581, -499},
                          '{19539, -1742, 4302, -499}, '{-27355, -1742, -6023, -499}};
    int table11 [4][5] = '{'{3959, -1742, 992, -499, 303}, '{-11878, -1742, -2975, -499, -908},
                           '{19796, -1742, 4959, -499, 1513}, '{-27715, -1742, -6942, -499, -2118}};

    case (taps)
      5: return table5[zone][k - 1];
      7: return table7[zone][k - 1];
      9: return table9[zone][k - 1];
      default: return table11[zone][k - 1];
    endcase
  endfunction

  // Quiet sample of stream index n, as the lane sources send it
  function automatic logic [11:0] quiet(input longint n);
    logic [31:0] mixed;

    mixed = 32'(n) * 32'h9e3779b1;
    return {{8{mixed[31]}}, mixed[31:28]};
  endfunction

  // Input sample of channel i in stream cycle s
  function automatic int stream_sample(input longint s, input int channel);
    logic [24:0] word;

    if (stream_mode == 1)
      return sign12(12'(4 * s + channel));
    if (stream_mode == 3)
      return sign12(quiet(4 * s + channel));
    if (case_entries == 0)
      return 0;
    word = case_stream[channel][int'((s / 2) % case_entries)];
    return (s % 2 == 0) ? sign12(word[11:0]) : sign12(word[23:12]);
  endfunction

  // Output monitor and scoreboard

  longint      edge_count;
  realtime     edge_time [EDGE_SLOTS];
  longint      seen_count;
  logic        seen_valid [HISTORY];
  logic [63:0] seen_data [HISTORY];
  longint      seen_stream [HISTORY];
  longint      seen_edge [HISTORY];

  bit     check_enabled;
  longint check_from_edge;
  longint checked_words;
  int     mismatches;
  int     runs_locked;
  int     lock_failures;
  int     last_latency;
  longint last_lock_frame;
  longint valid_cycles;
  bit     case_compare;
  int     case_index;
  int     case_mismatches;

  initial begin
    edge_count = 0;
    seen_count = 0;
    check_enabled = 1'b0;
    check_from_edge = 0;
    checked_words = 0;
    mismatches = 0;
    runs_locked = 0;
    lock_failures = 0;
    last_latency = -1;
    last_lock_frame = -1;
    valid_cycles = 0;
    case_compare = 1'b0;
    case_index = 0;
    case_mismatches = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      seen_valid[slot] = 1'b0;
      seen_data[slot] = '0;
      seen_stream[slot] = -1;
      seen_edge[slot] = 0;
    end
    for (int slot = 0; slot < EDGE_SLOTS; slot++)
      edge_time[slot] = 0.0;
    for (int position = 0; position < 20; position++)
      ref_window[position] = 0;
    reference_defaults();
    for (int k = 0; k < MAX_HALF_TAPS; k++)
      ref_taps[k] = 0;
  end

  function automatic int slot_of(input longint cycle);
    return int'(cycle % HISTORY);
  endfunction

  // Fill the y window of cycles m - 2 to m + 2, cycle m being stream cycle s
  function automatic void fill_window(input longint m, input longint s);
    for (int offset = -2; offset <= 2; offset++) begin
      longint cycle;
      bit valid;

      cycle = m + offset;
      valid = cycle >= 0 && cycle < seen_count && seen_valid[slot_of(cycle)];
      for (int channel = 0; channel < 4; channel++)
        ref_window[4 * (offset + 2) + channel] = valid ? gain_corrected(stream_sample(s + offset, channel), channel) : 0;
    end
  endfunction

  function automatic bit stream_matches(input longint m, input longint s);
    fill_window(m, s);
    for (int channel = 0; channel < 4; channel++)
      if (16'(corrected(8 + channel, channel)) != seen_data[slot_of(m)][16 * channel +: 16])
        return 1'b0;
    return 1'b1;
  endfunction

  // Index of the first core edge at or after a time (edges count from 1)
  function automatic longint edge_at_or_after(input realtime moment);
    longint candidate;

    candidate = edge_count + 1;
    while (candidate > 1 && candidate > edge_count - EDGE_SLOTS + 2
           && edge_time[int'((candidate - 2) % EDGE_SLOTS)] >= moment)
      candidate--;
    return candidate;
  endfunction

  function automatic realtime marker_launch(input int lane, input longint frame);
    int slot;

    slot = int'(frame % FRAME_SLOTS);
    case (lane)
      0: return lane_gen[0].source.marker_edge[slot];
      1: return lane_gen[1].source.marker_edge[slot];
      2: return lane_gen[2].source.marker_edge[slot];
      default: return lane_gen[3].source.marker_edge[slot];
    endcase
  endfunction

  // Lock a run start onto the marker entry of a recent frame
  function automatic void lock_run(input longint m);
    longint newest;
    realtime last_marker;
    longint first_edge;
    longint read_edge;

    newest = -1;
    for (int lane = 0; lane < 4; lane++) begin
      longint launched;

      launched = (longint'(lane_entries[lane]) - 1 - lane_skew[lane]) / marker_period;
      if (lane == 0 || launched < newest)
        newest = launched;
    end
    for (longint frame = newest; frame >= 0 && frame > newest - 48; frame--) begin
      longint s;

      s = frame * 2 * marker_period;
      if (stream_matches(m, s)) begin
        for (longint cycle = m; cycle < seen_count; cycle++)
          if (seen_valid[slot_of(cycle)])
            seen_stream[slot_of(cycle)] = s + (cycle - m);
        last_marker = 0.0;
        for (int lane = 0; lane < 4; lane++)
          if (marker_launch(lane, frame) > last_marker)
            last_marker = marker_launch(lane, frame);
        first_edge = edge_at_or_after(last_marker);
        runs_locked++;
        last_latency = int'(seen_edge[slot_of(m)] - 1 - first_edge);
        read_edge = seen_edge[slot_of(m)] - 1 - (expected_latency() - 9);
        for (int lane = 0; lane < 4; lane++) begin
          lock_lag_ps[lane] = int'((core_edge_time(read_edge) - marker_launch(lane, frame)) * 1000.0) - 2 * lane_period_ps;
          lock_phase_ps[lane] = lane_phase_ps[lane];
        end
        last_lock_frame = frame;
        $display("%0t: output aligned on frame %0d, pin-to-pin latency %0d cycles", $realtime, frame, last_latency);
        return;
      end
    end
    lock_failures++;
    fail($sformatf("output run from edge %0d matches no marker entry of frames %0d to %0d (lanes misaligned)",
                   seen_edge[slot_of(m)], newest > 47 ? newest - 47 : 0, newest));
  endfunction

  // Check cycle m once the cycles up to m + 2 are seen
  function automatic void check_cycle(input longint m);
    int slot;

    slot = slot_of(m);
    if (!seen_valid[slot] || !check_enabled || seen_edge[slot] < check_from_edge)
      return;
    if (seen_stream[slot] < 0) begin
      if (m > 0 && seen_valid[slot_of(m - 1)])
        return;
      lock_run(m);
      if (seen_stream[slot] < 0)
        return;
    end
    fill_window(m, seen_stream[slot]);
    for (int channel = 0; channel < 4; channel++) begin
      logic [15:0] expected;
      logic [15:0] actual;

      expected = 16'(corrected(8 + channel, channel));
      actual = seen_data[slot][16 * channel +: 16];
      if (expected !== actual) begin
        mismatches++;
        fail($sformatf("out_data channel %0d at edge %0d (stream cycle %0d): expected %h, got %h",
                       channel, seen_edge[slot], seen_stream[slot], expected, actual));
      end
    end
    checked_words++;
  endfunction

  // Sample the outputs as they were before each core edge
  always @(posedge core_clk) begin
    int slot;
    int previous;

    edge_time[int'(edge_count % EDGE_SLOTS)] = $realtime;
    edge_count++;

    slot = slot_of(seen_count);
    previous = slot_of(seen_count + HISTORY - 1);
    seen_valid[slot] = out_valid === 1'b1;
    seen_data[slot] = out_data;
    seen_edge[slot] = edge_count;
    seen_stream[slot] = -1;
    if (seen_valid[slot] && seen_count > 0 && seen_valid[previous] && seen_stream[previous] >= 0)
      seen_stream[slot] = seen_stream[previous] + 1;
    seen_count++;

    if (out_valid === 1'b1)
      valid_cycles++;
    if (core_rst_n === 1'b1 && edges_out_of_reset > 20 && out_valid === 1'b0 && out_data !== 64'd0)
      fail($sformatf("out_data is %h while out_valid is 0", out_data));

    if (case_compare && out_valid === 1'b1 && case_index < case_word_count) begin
      if (out_data !== case_words[case_index]) begin
        case_mismatches++;
        fail($sformatf("case word %0d: expected %h, got %h", case_index, case_words[case_index], out_data));
      end
      case_index++;
    end

    if (seen_count >= 3)
      check_cycle(seen_count - 3);
  end

  // Port rules

  initial begin
    edges_out_of_reset = 0;
    accept_reset_edge = 0;
    accepted_commands = 0;
    response_owed = 1'b0;
    owed_opcode = '0;
    held_response = '0;
    response_held = 1'b0;
    accept_edge = 0;
    response_edge = 0;
    delay_next = -1;
    owed_delay = -1;
    owed_seen = 1'b0;
    response_since_reset = 1'b0;
    edges_in_reset = 0;
    reset_edge_offers = 0;
    core_rst_before = 1'b1;
    core_rst_changed_at = -1.0;
    core_rise_on_edge = 1'b0;
    ready_early = 1'b0;
    timing_checks = 1'b0;
    frozen = 1'b0;
    active_slot = 0;
    slot_valid = '0;
  end

  // First edge after a core reset at which cfg_in_ready must be 1
  function automatic int ready_edge();
    return test_mode ? 2 : 4;
  endfunction

  function automatic string placement_name(input int placement);
    case (placement)
      PLACE_BEFORE_EDGE: return "one step before a core edge";
      PLACE_ON_EDGE: return "on a core edge";
      PLACE_AFTER_EDGE: return "one step after a core edge";
      default: return "between core edges";
    endcase
  endfunction

  // Drive the core reset pin and note when it changed
  // A change on a core edge may be taken at that edge or at the next one, so the port checks
  // judge that edge by the level before the change and accept either outcome.
  function automatic void drive_core_reset(input logic level);
    core_rst_before = core_rst_n;
    core_rst_changed_at = $realtime;
    if (level === 1'b1)
      core_rise_on_edge = on_core_edge($realtime);
    core_rst_n = level;
  endfunction

  // Check the gated outputs as soon as the core reset is asserted, in both modes
  always @(negedge core_rst_n) begin
    reset_applied = 1'b1;
    frozen = 1'b0;
    active_slot = 0;
    slot_valid = '0;
    response_since_reset = 1'b0;
    check_from_edge = edge_count + 1;
    #1ps;
    if (core_rst_n === 1'b0 && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("core reset asserted%s but cfg_in_ready %b cfg_out_valid %b out_valid %b",
                     test_mode ? " in test mode" : "", cfg_in_ready, cfg_out_valid, out_valid));
  end

  always @(posedge core_clk) begin
    bit meets_edge;
    logic level;

    meets_edge = core_rst_changed_at == $realtime;
    level = meets_edge ? core_rst_before : core_rst_n;
    if (!reset_applied) begin
      edges_out_of_reset = 0;
    end else if (meets_edge && level === 1'b1) begin
      // Skip the port checks at an edge that the falling reset meets
      edges_out_of_reset++;
      edges_in_reset = 0;
    end else if (level !== 1'b1) begin
      if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("at edge %0d of a core reset%s: cfg_in_ready %b cfg_out_valid %b out_valid %b",
                       edges_in_reset + 1, test_mode ? " in test mode" : "", cfg_in_ready, cfg_out_valid, out_valid));

      // No command may be taken in reset, from the first edge on and in both modes
      if (edges_in_reset == 0 && cfg_in_valid === 1'b1)
        reset_edge_offers++;
      if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1)
        fail($sformatf("command %h taken at edge %0d of a core reset%s, where it is lost",
                       cfg_in_data, edges_in_reset + 1, test_mode ? " in test mode" : ""));
      edges_out_of_reset = 0;
      edges_in_reset++;
      if (edges_in_reset >= 2 && cfg_out_data !== 32'd0)
        fail($sformatf("cfg_out_data is %h in core reset", cfg_out_data));
      response_owed = 1'b0;
      response_held = 1'b0;
      response_queue.delete();
    end else begin
      edges_out_of_reset++;
      edges_in_reset = 0;
      if (!response_since_reset && !response_owed && cfg_out_data !== 32'd0)
        fail($sformatf("cfg_out_data is %h after the core reset, before the first command", cfg_out_data));

      // Ready rises in the cycle after the third edge that samples the reset high, or after the
      // first in test mode, where the pin resets the domain directly
      if (edges_out_of_reset < ready_edge() - (core_rise_on_edge ? 1 : 0) && cfg_in_ready !== 1'b0)
        fail($sformatf("cfg_in_ready is 1 at edge %0d after the core reset%0s", edges_out_of_reset,
                       core_rise_on_edge ? ", which rose on a core edge" : ""));
      if (edges_out_of_reset == ready_edge() && cfg_in_ready !== 1'b1 && !(core_rise_on_edge && ready_early))
        fail($sformatf("cfg_in_ready is not 1 at edge %0d after the core reset", ready_edge()));
      if (edges_out_of_reset == ready_edge() - 1)
        ready_early = cfg_in_ready === 1'b1;
      if ($isunknown({cfg_in_ready, cfg_out_valid, out_valid}))
        fail($sformatf("control output unknown after reset: cfg_in_ready %b cfg_out_valid %b out_valid %b",
                       cfg_in_ready, cfg_out_valid, out_valid));

      // Hold a response under back-pressure
      if (response_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== held_response))
        fail($sformatf("response %h not held under back-pressure (valid %b data %h)",
                       held_response, cfg_out_valid, cfg_out_data));
      response_held = cfg_out_valid === 1'b1 && cfg_out_ready === 1'b0;
      held_response = cfg_out_data;

      // One command at a time, one response each
      if (response_owed && cfg_in_ready !== 1'b0)
        fail("cfg_in_ready is 1 while a response is owed");
      if (cfg_out_valid === 1'b1 && !response_owed)
        fail($sformatf("response %h without a command", cfg_out_data));
      if (cfg_out_valid === 1'b1)
        response_since_reset = 1'b1;

      // Response timing from the acceptance edge
      if (response_owed && !owed_seen && cfg_out_valid === 1'b1) begin
        owed_seen = 1'b1;
        if (owed_delay >= 0 && edge_count - accept_edge != owed_delay + 1)
          fail($sformatf("response %h to opcode %h came %0d edges after acceptance, expected %0d",
                         cfg_out_data, owed_opcode, edge_count - accept_edge - 1, owed_delay));
      end
      if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1 && response_owed) begin
        if (cfg_out_data[31:28] !== owed_opcode)
          fail($sformatf("response %h answers opcode %h, expected %h", cfg_out_data, cfg_out_data[31:28], owed_opcode));
        if (cfg_out_data[26:24] !== 3'b000)
          fail($sformatf("response %h has bits 26:24 set", cfg_out_data));
        if (cfg_out_data[27] === 1'b1 && cfg_out_data[23:0] !== 24'd0)
          fail($sformatf("error response %h carries data", cfg_out_data));
        response_queue.push_back(cfg_out_data);
        response_owed = 1'b0;
        response_edge = edge_count;
      end
      if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1) begin
        response_owed = 1'b1;
        owed_opcode = cfg_in_data[31:28];
        accept_edge = edge_count;
        accept_reset_edge = edges_out_of_reset;
        accepted_commands++;
        owed_delay = delay_next;
        owed_seen = 1'b0;
      end
    end
  end

  // Back-pressure on responses, from its own random sequence
  bit back_pressure;
  bit hold_ready_low;

  initial begin
    back_pressure = 1'b0;
    hold_ready_low = 1'b0;
    cfg_out_ready = 1'b1;
  end

  always @(posedge core_clk) begin
    pressure_state = step_random(pressure_state);
    if (hold_ready_low)
      cfg_out_ready <= 1'b0;
    else
      cfg_out_ready <= back_pressure ? (unsigned'(pressure_state) % 3) != 0 : 1'b1;
  end

  // Command host

  function automatic logic [31:0] plain_command(input logic [3:0] opcode, input logic [27:0] fields = '0);
    return {opcode, fields};
  endfunction

  function automatic logic [31:0] coef_command(input logic [3:0] opcode, input int index, input int value = 0);
    return {opcode, 7'd0, 5'(index), 16'(value)};
  endfunction

  function automatic logic [31:0] tap_command(input logic [3:0] opcode, input int zone, input int k, input int value = 0);
    return {opcode, 2'd0, 2'(zone), 4'd0, 4'(k), 16'(value)};
  endfunction

  function automatic logic [31:0] state_command(input int slot);
    return {OP_SET_STATE, 1'b0, 3'(slot), 24'd0};
  endfunction

  function automatic logic [31:0] saved_command(input int slot, input int index);
    return {OP_READ_SAVED, 1'b0, 3'(slot), 3'd0, 5'(index), 16'd0};
  endfunction

  // Edges from acceptance to the response, per the interface's response timing
  function automatic int response_delay(input logic [31:0] word);
    logic [3:0] opcode;
    int index;
    int k;
    int zone;
    int slot;
    int wide;

    opcode = word[31:28];
    index = int'(word[20:16]);
    k = int'(word[19:16]);
    zone = int'(word[25:24]);
    slot = int'(word[26:24]);
    wide = half_taps == 5 ? 2 : 0;
    if (!timing_checks)
      return -1;
    if (opcode == 4'h0 || opcode > 4'hC)
      return 1;
    if ((opcode == OP_READ_COEF || opcode == OP_WRITE_COEF || opcode == OP_READ_SAVED) && index >= COEFFICIENTS)
      return 1;
    if ((opcode == OP_WRITE_TAP || opcode == OP_READ_TAP) && (k == 0 || k > half_taps))
      return 1;
    case (opcode)
      OP_READ_STATUS: return 2;
      OP_READ_TAP: return 2;
      OP_WRITE_TAP: return (zone == active_slot % 4) ? 18 + wide : 2;
      OP_READ_COEF: return 3;
      OP_READ_SAVED: return slot_valid[slot] ? 5 : 2;
      OP_SET_STATE: return (slot == active_slot) ? 1 : slot_valid[slot] ? 52 + wide : 36 + wide;
      default: return 1;
    endcase
  endfunction

  // End a run that cannot go on, rather than wait for the watchdog
  task automatic abandon_run(input string reason);
    $display("%0t: run abandoned, %s", $realtime, reason);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Offer a command until it is accepted
  task automatic send(input logic [31:0] word, input int timeout = 20000);
    int waited;

    waited = 0;
    next_drive_point();
    delay_next = response_delay(word);
    cfg_in_data = word;
    cfg_in_valid = 1'b1;
    @(posedge core_clk);
    while (cfg_in_ready !== 1'b1 || core_rst_n !== 1'b1) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("command %h not accepted within %0d cycles", word, timeout));
        abandon_run("the command port accepts no command");
      end
      @(posedge core_clk);
    end
    #(DRIVE_PS * 1ps);
    cfg_in_valid = 1'b0;
    cfg_in_data = 32'(next_random());
  endtask

  task automatic receive(output logic [31:0] response, input int timeout = 20000);
    int waited;

    waited = 0;
    response = '0;
    while (response_queue.size() == 0) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no response within %0d cycles", timeout));
        abandon_run("the command port gives no response");
      end
      @(posedge core_clk);
    end
    response = response_queue.pop_front();
  endtask

  task automatic execute(input logic [31:0] word, output logic [31:0] response);
    send(word);
    receive(response);
  endtask

  // Execute and compare the response with its data, or with an error
  task automatic expect_response(input logic [31:0] word, input logic [23:0] data, input bit refused,
                                 input string what);
    logic [31:0] response;
    logic [31:0] expected;

    execute(word, response);
    expected = {word[31:28], refused, 3'd0, refused ? 24'd0 : data};
    if (response !== expected)
      fail($sformatf("%s: command %h answered %h, expected %h", what, word, response, expected));
  endtask

  task automatic read_word(input logic [31:0] word, output logic [23:0] data);
    logic [31:0] response;

    execute(word, response);
    if (response[31:28] !== word[31:28] || response[27] !== 1'b0)
      fail($sformatf("command %h answered %h", word, response));
    data = response[23:0];
  endtask

  task automatic read_status(output logic [23:0] status);
    read_word(plain_command(OP_READ_STATUS), status);
  endtask

  task automatic read_state(output logic [23:0] state);
    read_word(plain_command(OP_READ_STATE), state);
  endtask

  task automatic set_freeze(input bit value);
    logic [23:0] state;

    read_word(plain_command(OP_FREEZE, 28'(value)), state);
    if (state[3] !== value)
      fail($sformatf("freeze command left state %h", state));
    frozen = value;
  endtask

  task automatic write_coefficient(input int index, input int value);
    expect_response(coef_command(OP_WRITE_COEF, index, value), {16'(value), 8'h00}, 1'b0, "write coefficient");
  endtask

  task automatic write_tap(input int zone, input int k, input int value);
    expect_response(tap_command(OP_WRITE_TAP, zone, k, value), {8'h00, 16'(value)}, 1'b0, "write tap");
  endtask

  task automatic read_coefficient(input int index, output logic [23:0] value);
    read_word(coef_command(OP_READ_COEF, index), value);
  endtask

  // Compare every live coefficient with a set of upper halves
  task automatic expect_live_set(input int values [COEFFICIENTS], input string what);
    for (int index = 0; index < COEFFICIENTS; index++)
      expect_response(coef_command(OP_READ_COEF, index), {16'(values[index]), 8'h00}, 1'b0,
                      $sformatf("%s, live coefficient %0d", what, index));
  endtask

  task automatic expect_saved_set(input int slot, input int values [COEFFICIENTS], input string what);
    for (int index = 0; index < COEFFICIENTS; index++)
      expect_response(saved_command(slot, index), {16'(values[index]), 8'h00}, 1'b0,
                      $sformatf("%s, slot %0d coefficient %0d", what, slot, index));
  endtask

  // Common sequences

  // Move a lane clock's phase in steps that keep every low phase at 15% of the period or more
  task automatic shift_lane_phase(input int lane, input int delta_ps);
    int remaining;
    int largest;

    remaining = delta_ps;
    largest = lane_period_ps * 7 / 20;
    while (remaining != 0) begin
      int step;

      step = remaining;
      if (step > largest)
        step = largest;
      if (step < -largest)
        step = -largest;
      lane_stretch_ps[lane] = step;
      lane_stretch_request[lane]++;
      remaining -= step;
      repeat (2) @(posedge lane_clk[lane]);
    end
    lane_phase_ps[lane] += delta_ps;
  endtask

  task automatic shift_lanes(input int delta_ps [4]);
    fork
      shift_lane_phase(0, delta_ps[0]);
      shift_lane_phase(1, delta_ps[1]);
      shift_lane_phase(2, delta_ps[2]);
      shift_lane_phase(3, delta_ps[3]);
    join
  endtask

  // Draw new lane phases inside one lane period, optionally with one lane last and on a core edge
  task automatic draw_lane_phases(input int edge_lane = -1);
    int delta [4];
    int limit_ps;

    limit_ps = lane_period_ps;
    if (edge_lane >= 0) begin
      put_lane_on_core_edge(edge_lane);
      limit_ps = lane_phase_ps[edge_lane];
    end
    for (int lane = 0; lane < 4; lane++)
      delta[lane] = (lane == edge_lane) ? 0 : random_range(1, limit_ps - 1) - lane_phase_ps[lane];
    shift_lanes(delta);
  endtask

  // Put a lane's rising edges on core rising edges, in the later half of the lane period
  task automatic put_lane_on_core_edge(input int lane);
    realtime lane_edge;
    realtime core_edge;
    int offset_ps;
    int target_ps;

    @(posedge lane_clk[lane]);
    lane_edge = $realtime;
    @(posedge core_clk);
    core_edge = $realtime;
    offset_ps = int'((core_edge - lane_edge) * 1000.0) % core_period_ps;
    target_ps = lane_phase_ps[lane] + offset_ps;
    while (target_ps <= lane_period_ps / 2)
      target_ps += core_period_ps;
    while (target_ps > lane_period_ps)
      target_ps -= core_period_ps;
    shift_lane_phase(lane, target_ps - lane_phase_ps[lane]);
  endtask

  // Apply both resets and release the lanes before the core
  task automatic power_up();
    for (int lane = 0; lane < 4; lane++)
      lane_launch_ps[lane] = random_range(200, 900);
    #(2 * core_period_ps * 1ps);
    drive_core_reset(1'b0);
    lane_rst_n = 4'h0;
    cycles(16);
    for (int lane = 0; lane < 4; lane++) begin
      #(random_range(1, lane_period_ps - 1) * 1ps);
      lane_rst_n[lane] = 1'b1;
    end
    cycles(4);
    #(core_phase_ps() * 1ps);
    drive_core_reset(1'b1);
    wait_command_ready();
  endtask

  task automatic wait_command_ready(input int timeout = 100);
    int waited;

    waited = 0;
    while (cfg_in_ready !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail("cfg_in_ready does not rise after the core reset");
        return;
      end
    end
  endtask

  // Start every lane's stream at one instant and note each lane's phase
  task automatic start_streams(input int mode);
    realtime start;

    #(core_phase_ps() * 1ps);
    start = $realtime;
    stream_mode = mode;
    for (int lane = 0; lane < 4; lane++)
      lane_mode[lane] = mode;
    repeat (2) @(posedge lane_clk[0]);
    repeat (2) @(posedge lane_clk[1]);
    repeat (2) @(posedge lane_clk[2]);
    repeat (2) @(posedge lane_clk[3]);
    for (int lane = 0; lane < 4; lane++)
      lane_phase_ps[lane] = int'((lane_first_edge[lane] - start) * 1000.0);
  endtask

  task automatic wait_locked(input int previous_runs, input int timeout, input string what);
    int waited;

    waited = 0;
    while (runs_locked == previous_runs) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: output not aligned within %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // Wait for the launch of a marker entry on a lane and return its edge
  task automatic wait_marker(input int lane, output realtime launch);
    @(posedge lane_marker[lane]);
    launch = $realtime - lane_launch_ps[lane] * 1ps;
  endtask

  // Find K from the read tap command, which refuses tap numbers 0 and above K
  task automatic find_half_taps();
    logic [31:0] response;

    half_taps = 0;
    for (int k = 1; k <= MAX_HALF_TAPS + 1; k++) begin
      execute(tap_command(OP_READ_TAP, 0, k), response);
      if (response[27] === 1'b0 && half_taps == k - 1)
        half_taps = k;
    end
    if (half_taps < 2 || half_taps > MAX_HALF_TAPS) begin
      fail($sformatf("differentiator length not found (K = %0d)", half_taps));
      half_taps = 3;
    end
    for (int k = 1; k <= half_taps; k++)
      ref_taps[k - 1] = default_tap(2 * half_taps + 1, 0, k);
    timing_checks = 1'b1;
    $display("%0t: differentiator has %0d taps", $realtime, 2 * half_taps + 1);
  endtask

  // Expected latency from the marker launch to out_valid, per the pipeline table
  function automatic int expected_latency();
    return (half_taps == 5) ? 23 : 22;
  endfunction

  // Load a frozen correction case into the lanes and the bench
  // The file arrays carry one bit above the word, set before each load, so that
  // the words that the file did not fill can be counted in both simulators.
  task automatic load_case(input string name, input bit with_words = 1'b1);
    string folder;

    folder = {"tests/cases/", name};
    case_entries = MAX_ENTRIES;
    for (int lane = 0; lane < 4; lane++) begin
      int count;

      for (int index = 0; index < MAX_ENTRIES; index++)
        lane_file[index] = {1'b1, 25'd0};
      $readmemh($sformatf("%s/lane%0d.hex", folder, lane), lane_file);
      count = 0;
      while (count < MAX_ENTRIES && lane_file[count][25] === 1'b0)
        count++;
      if (count < case_entries)
        case_entries = count;
      for (int index = 0; index < MAX_ENTRIES; index++)
        case_stream[lane][index] = lane_file[index][24:0];
    end
    for (int index = 0; index < MAX_WORDS; index++)
      word_file[index] = {1'b1, 64'd0};
    if (with_words)
      $readmemh($sformatf("%s/out%0d.hex", folder, 2 * half_taps + 1), word_file);
    case_word_count = 0;
    while (case_word_count < MAX_WORDS && word_file[case_word_count][64] === 1'b0)
      case_word_count++;
    for (int index = 0; index < MAX_WORDS; index++)
      case_words[index] = word_file[index][63:0];
    if (case_entries == 0 || (with_words && case_word_count == 0))
      fail($sformatf("case %s has no data", name));
    lane_gen[0].source.load({folder, "/lane0.hex"}, case_entries);
    lane_gen[1].source.load({folder, "/lane1.hex"}, case_entries);
    lane_gen[2].source.load({folder, "/lane2.hex"}, case_entries);
    lane_gen[3].source.load({folder, "/lane3.hex"}, case_entries);
    $display("%0t: case %s, %0d entries a lane, %0d expected words", $realtime, name, case_entries, case_word_count);
  endtask

  // Write a case's coefficients and zone-0 taps
  task automatic apply_case_settings(input string name);
    logic [15:0] values [0:COEFFICIENTS-1];
    logic [15:0] taps [0:MAX_HALF_TAPS-1];

    $readmemh({"tests/cases/", name, "/coef.hex"}, values);
    $readmemh($sformatf("tests/cases/%s/taps%0d.hex", name, 2 * half_taps + 1), taps);
    for (int index = 0; index < COEFFICIENTS; index++) begin
      write_coefficient(index, int'(values[index]));
      ref_coef[index] = sign16(values[index]);
    end
    for (int k = 1; k <= half_taps; k++) begin
      write_tap(0, k, int'(taps[k - 1]));
      ref_taps[k - 1] = sign16(taps[k - 1]);
    end
  endtask

  // A coefficient set that keeps most samples out of saturation
  task automatic draw_coefficients(output int values [COEFFICIENTS]);
    for (int channel = 0; channel < 4; channel++) begin
      values[7 * channel] = random_range(-600, 600);
      values[7 * channel + 1] = random_range(13000, 19000);
      values[7 * channel + 2] = random_range(-3000, 3000);
      for (int k = 3; k < 7; k++)
        values[7 * channel + k] = random_range(-2500, 2500);
    end
  endtask

  // Write a whole live set with the output check paused, and resume it once the set applies
  task automatic write_live_set(input int values [COEFFICIENTS]);
    check_from_edge = NEVER;
    for (int index = 0; index < COEFFICIENTS; index++)
      write_coefficient(index, values[index]);
    for (int index = 0; index < COEFFICIENTS; index++)
      ref_coef[index] = sign16(16'(values[index]));
    check_from_edge = edge_count + 24;
  endtask

  // Count the valid output cycles over a window
  task automatic expect_steady_output(input int window, input string what);
    int valid;

    valid = 0;
    repeat (window) begin
      @(posedge core_clk);
      if (out_valid === 1'b1)
        valid++;
    end
    if (valid != window)
      fail($sformatf("%s: out_valid 1 in %0d of %0d cycles", what, valid, window));
  endtask

  // Read the status and compare the deskew flags
  task automatic expect_flags(input bit aligned, input logic [3:0] in_reset, input bit flags_clear, input string what);
    logic [23:0] status;

    read_status(status);
    if (status[STATUS_ALIGNED] !== aligned)
      fail($sformatf("%s: status %h, aligned should be %b", what, status, aligned));
    if (status[STATUS_LANE_RESET +: 4] !== in_reset)
      fail($sformatf("%s: status %h, lane in reset should be %b", what, status, in_reset));
    if (flags_clear && status[STATUS_OVERFLOW +: 8] !== 8'h00)
      fail($sformatf("%s: status %h shows overflow or underflow", what, status));
    if (status[15:14] !== 2'b00)
      fail($sformatf("%s: status %h has bits 15:14 set", what, status));
  endtask

  // Runs

  // Sustained frozen-case traffic
  task automatic run_workload();
    longint start_edge;
    longint start_valid;
    real samples_per_cycle;

    power_up();
    find_half_taps();
    set_freeze(1'b1);
    draw_lane_phases();
    load_case("frozen_tone");
    apply_case_settings("frozen_tone");
    check_enabled = 1'b1;
    check_from_edge = 0;
    case_compare = 1'b1;
    start_streams(2);
    wait_locked(0, 400, "workload");
    if (last_lock_frame != 0)
      fail($sformatf("workload aligned on frame %0d, not on the first marker", last_lock_frame));

    // Measure the output rate after alignment
    start_edge = edge_count;
    start_valid = valid_cycles;
    cycles(8192);
    samples_per_cycle = 4.0 * real'(valid_cycles - start_valid) / real'(edge_count - start_edge);
    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    if (case_index < case_word_count)
      fail($sformatf("only %0d of %0d case words seen", case_index, case_word_count));
    $display("%0t: %0d case words compared, %0d differ", $realtime, case_index, case_mismatches);
    expect_flags(1'b1, 4'h0, 1'b1, "workload end");
  endtask

  // Restarts with random lane phases, swept across the marker spread
  task automatic run_restarts();
    int values [COEFFICIENTS];
    int latency [16];
    int lowest;
    int highest;
    int spread_limit;
    int edge_lanes;

    if (!$value$plusargs("spread_limit=%d", spread_limit))
      spread_limit = 1;
    if (!$value$plusargs("edge_lanes=%d", edge_lanes))
      edge_lanes = 1;

    power_up();
    find_half_taps();
    set_freeze(1'b1);
    draw_coefficients(values);
    write_live_set(values);
    draw_lane_phases();
    check_enabled = 1'b1;
    start_streams(1);
    wait_locked(0, 400, "first alignment");

    for (int restart = 0; restart < 16; restart++) begin
      bit core;
      int edge_lane;
      int runs;
      realtime marker;
      int offset_ps;

      core = restart >= 8;
      edge_lane = (edge_lanes != 0 && restart % 4 == 3) ? random_range(0, 3) : -1;
      cycles(random_range(50, 150));
      #(core_phase_ps() * 1ps);
      if (core) begin
        drive_core_reset(1'b0);
        reference_defaults();
        for (int k = 1; k <= half_taps; k++)
          ref_taps[k - 1] = default_tap(2 * half_taps + 1, 0, k);
      end else begin
        lane_rst_n = 4'h0;
      end
      draw_lane_phases(edge_lane);

      // Release at a point swept over 16 core cycles around the next marker of lane 0
      wait_marker(0, marker);
      offset_ps = lane_period_ps * MARKER_PERIOD + (restart - 14) * core_period_ps + random_range(0, core_period_ps - 1);
      #((marker + offset_ps * 1ps) - $realtime);
      runs = runs_locked;
      if (core) begin
        drive_core_reset(1'b1);
        wait_command_ready();
        set_freeze(1'b1);
      end else begin
        lane_rst_n = 4'hf;
      end
      wait_locked(runs, 600, $sformatf("restart %0d", restart));
      latency[restart] = last_latency;
      $display("%0t: restart %0d (%s reset, lane on core edge %0d, phases %0d %0d %0d %0d ps): latency %0d",
               $realtime, restart, core ? "core" : "lane", edge_lane, lane_phase_ps[0], lane_phase_ps[1],
               lane_phase_ps[2], lane_phase_ps[3], last_latency);
      expect_steady_output(200, $sformatf("restart %0d", restart));
    end

    lowest = latency[0];
    highest = latency[0];
    for (int restart = 1; restart < 16; restart++) begin
      if (latency[restart] < lowest)
        lowest = latency[restart];
      if (latency[restart] > highest)
        highest = latency[restart];
    end
    $display("FIGURE latency_spread %0d", highest - lowest);
    $display("%0t: pin-to-pin latency %0d to %0d cycles over 16 restarts", $realtime, lowest, highest);
    if (highest - lowest > spread_limit)
      fail($sformatf("pin-to-pin latency varies from %0d to %0d cycles, more than %0d", lowest, highest, spread_limit));
    if (lowest < expected_latency() || highest > expected_latency() + 1)
      fail($sformatf("pin-to-pin latency %0d to %0d, the pipeline gives %0d or %0d", lowest, highest,
                     expected_latency(), expected_latency() + 1));
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    int values [COEFFICIENTS];
    int defaults [COEFFICIENTS];
    logic [23:0] state;

    power_up();
    find_half_taps();
    set_freeze(1'b1);
    draw_coefficients(values);
    write_live_set(values);
    draw_lane_phases();
    check_enabled = 1'b1;
    start_streams(1);
    wait_locked(0, 400, "first alignment");
    for (int index = 0; index < COEFFICIENTS; index++)
      defaults[index] = (index % 7 == 1) ? 16384 : 0;

    // Core reset alone with a command held and in two of them a response waiting, placed one step
    // before, on and one step after a core edge and at a random phase
    for (int round = 0; round < 4; round++) begin
      cycles(random_range(200, 900));
      core_reset_with_command(round, round % 2 == 1, round < 3 ? round - 1 : PLACE_RANDOM,
                              $sformatf("core reset %0d", round));
    end

    // Each lane reset alone, placed one step before, on and one step after a core edge and at a
    // random phase
    write_live_set(values);
    for (int lane = 0; lane < 4; lane++) begin
      int runs;
      int placement;
      realtime fall_at;
      int delta [4];
      realtime marker;
      realtime release_at;
      longint frame;
      bit kept;
      logic [23:0] status;

      cycles(random_range(300, 900));
      placement = lane < 3 ? lane - 1 : PLACE_RANDOM;
      if (placement == PLACE_RANDOM)
        #(core_phase_ps() * 1ps);
      else
        move_to_next_edge(placement);
      runs = runs_locked;
      fall_at = $realtime;
      lane_rst_n[lane] = 1'b0;
      expect_output_stop(fall_at, placement, $sformatf("lane %0d reset", lane));
      expect_flags(1'b0, 4'(1 << lane), 1'b0, $sformatf("lane %0d in reset", lane));
      expect_live_set(values, $sformatf("lane %0d in reset", lane));
      read_state(state);
      if (state !== 24'h000008)
        fail($sformatf("state %h during lane %0d reset", state, lane));

      // Put the other lanes up to three quarters of a lane period after this one, so that the
      // flush at the end of the reset keeps their next marker entries
      for (int other = 0; other < 4; other++)
        delta[other] = (other == lane) ? 0
                       : lane_phase_ps[lane] + random_range(lane_period_ps / 20, lane_period_ps * 3 / 4) - lane_phase_ps[other];
      shift_lanes(delta);

      // Release so that the next marker entry leaves at the second lane edge after the release
      // (lanes 0 and 1), whose sample is the first one kept, or at the first edge (lanes 2 and 3),
      // whose sample is dropped
      wait_marker(lane, marker);
      frame = (lane_entries[lane] - 1 - lane_skew[lane]) / MARKER_PERIOD + 1;
      kept = lane < 2;
      release_at = marker + (MARKER_PERIOD * lane_period_ps - (kept ? lane_period_ps : 0) - lane_period_ps * 3 / 20) * 1ps;
      #(release_at - $realtime);
      lane_rst_n[lane] = 1'b1;
      wait_locked(runs, 600, $sformatf("lane %0d reset", lane));
      if (kept && last_lock_frame != frame) begin
        read_status(status);
        fail($sformatf("after lane %0d reset the lanes aligned on frame %0d, not on frame %0d, whose marker entry was the first one kept",
                       lane, last_lock_frame, frame));
        $display("%0t: status %h, marker entries of frame %0d launched %0d %0d %0d %0d ps after the release", $realtime,
                 status, frame, int'((marker_launch(0, frame) - release_at) * 1000.0),
                 int'((marker_launch(1, frame) - release_at) * 1000.0), int'((marker_launch(2, frame) - release_at) * 1000.0),
                 int'((marker_launch(3, frame) - release_at) * 1000.0));
      end
      if (!kept && last_lock_frame == frame)
        fail($sformatf("after lane %0d reset the lanes aligned on frame %0d, whose marker entry arrived before the first kept sample",
                       lane, frame));
      expect_steady_output(600, $sformatf("after lane %0d reset", lane));
      expect_flags(1'b1, 4'h0, 1'b1, $sformatf("after lane %0d reset", lane));
    end
    expect_live_set(values, "after the lane resets");
    test_mode_resets(values);
  endtask

  // Check the edge at which out_valid falls after a lane reset
  // lane_in_reset rises at the second core edge after the fall, the state machine leaves aligned at
  // the third, and the last valid word leaves the pipeline one read-to-output latency after that.
  // A fall on a core edge may be taken at that edge, one edge sooner.
  task automatic expect_output_stop(input realtime fall_at, input int placement, input string what);
    longint first;
    int expected;
    int stopped;

    first = core_edges_by(fall_at) + 1;
    expected = 3 + expected_latency() - 9;
    while (edge_count < first + expected + 1)
      @(posedge core_clk);
    #(DRIVE_PS * 1ps);
    stopped = 0;
    for (int number = 1; number <= expected + 1 && stopped == 0; number++) begin
      int slot;

      slot = slot_of(first + number - 2);
      if (seen_edge[slot] != first + number - 1)
        fail($sformatf("%s: edge %0d after the reset is no longer in the output history", what, number));
      else if (!seen_valid[slot])
        stopped = number;
    end
    if (!(stopped == expected || (placement == PLACE_ON_EDGE && stopped == expected - 1)))
      fail($sformatf("%s %s: out_valid first 0 at edge %0d after it, expected %0s%0d", what, placement_name(placement),
                     stopped, placement == PLACE_ON_EDGE ? $sformatf("%0d or ", expected - 1) : "", expected));
    else
      $display("%0t: %s %s, out_valid first 0 at edge %0d after it", $realtime, what, placement_name(placement), stopped);
  endtask

  // Each reset alone again in test mode, where the reset pins drive their domains through the
  // synchronizers' bypass
  task automatic test_mode_resets(input int values [COEFFICIENTS]);
    logic [23:0] status;
    logic [31:0] response;
    int runs;
    int accepted;

    // Enter test mode with every reset released, so that no domain sees a reset
    next_drive_point();
    test_mode = 1'b1;
    $display("%0t: test mode on", $realtime);
    expect_steady_output(200, "after entering test mode");

    // A lane reset does not reach lane_in_reset in test mode, so the lane must run empty instead
    for (int lane = 0; lane < 4; lane++) begin
      int valid;

      cycles(random_range(200, 600));
      #(core_phase_ps() * 1ps);
      runs = runs_locked;
      check_from_edge = NEVER;
      lane_rst_n[lane] = 1'b0;
      cycles(64);
      valid = 0;
      repeat (100) begin
        @(posedge core_clk);
        if (out_valid !== 1'b0)
          valid++;
      end
      if (valid != 0)
        fail($sformatf("test mode: out_valid 1 in %0d of 100 cycles from the 65th edge of a lane %0d reset", valid, lane));
      #(core_phase_ps() * 1ps);
      check_from_edge = edge_count + 1;
      lane_rst_n[lane] = 1'b1;
      wait_locked(runs, 600, $sformatf("test mode, lane %0d reset", lane));
      expect_steady_output(300, $sformatf("test mode, after lane %0d reset", lane));
      read_status(status);
      if (status[STATUS_OVERFLOW +: 8] !== 8'(1 << (4 + lane)) || status[STATUS_RETRY] !== 1'b1
          || status[STATUS_LANE_RESET +: 4] !== 4'h0 || status[STATUS_ALIGNED] !== 1'b1)
        fail($sformatf("test mode, after lane %0d reset: status %h, expected aligned with that lane's underflow and the retry alone",
                       lane, status));
      $display("%0t: test mode, lane %0d reset ended alignment with its underflow", $realtime, lane);
    end
    expect_live_set(values, "test mode, after the lane resets");

    // Core resets with a command held, accepted at the second edge after the release
    cycles(random_range(200, 600));
    core_reset_with_command(2, 1'b0, PLACE_RANDOM, "test mode, core reset 0");
    cycles(random_range(200, 600));
    core_reset_with_command(1, 1'b1, PLACE_RANDOM, "test mode, core reset 1");
  endtask

  // Wait for one step before the next core edge (-1), the edge itself (0) or one step after it (1)
  task automatic move_to_next_edge(input int placement);
    realtime target;

    target = core_edge_time(core_edges_by($realtime) + 1) + placement * 1fs;
    #(target - $realtime);
  endtask

  // Core reset alone with a read of one channel's gain offered from before the reset's first edge
  // The command must wait for the first cycle of ready after the release, and a response left
  // waiting under back-pressure must be dropped. Both edges of the reset are placed one step before,
  // on or one step after a core edge, or at a random point between two edges.
  task automatic core_reset_with_command(input int channel, input bit response_waiting, input int placement,
                                         input string what);
    logic [31:0] response;
    int runs;
    int accepted;
    int offers;
    int offset_ps;
    int earliest;
    longint hold;

    // Leave a response waiting under back-pressure
    if (response_waiting) begin
      back_pressure = 1'b1;
      force_ready_low();
      send(coef_command(OP_READ_COEF, 7 * channel));
    end

    // Offer the command, then assert the reset before the next edge
    next_drive_point();
    cfg_in_data = coef_command(OP_READ_COEF, 7 * channel + 1);
    delay_next = 3;
    cfg_in_valid = 1'b1;
    offers = reset_edge_offers;
    if (placement == PLACE_RANDOM) begin
      offset_ps = random_range(0, core_period_ps - 2 * DRIVE_PS);
      if (offset_ps != 0)
        #(offset_ps * 1ps);
    end else begin
      move_to_next_edge(placement);
    end
    drive_core_reset(1'b0);
    reference_defaults();
    for (int k = 1; k <= half_taps; k++)
      ref_taps[k - 1] = default_tap(2 * half_taps + 1, 0, k);

    // Count the edges of the reset from its fall, since a wait for the next edge can meet the edge
    // that the fall is placed on
    hold = core_edges_by(core_rst_changed_at) + random_range(2, 20);
    while (edge_count < hold)
      @(posedge core_clk);
    #(DRIVE_PS * 1ps);
    if (reset_edge_offers == offers)
      fail($sformatf("%s: no command offered at the first edge of the reset", what));
    release_ready();
    back_pressure = 1'b0;
    move_to_next_edge(placement == PLACE_RANDOM ? PLACE_ON_EDGE : placement);
    if (placement == PLACE_RANDOM)
      #(core_phase_ps() * 1ps);
    runs = runs_locked;
    accepted = accepted_commands;
    drive_core_reset(1'b1);

    // Take the held command in the first cycle of ready, one edge sooner if the release met an edge
    while (accepted_commands == accepted && edges_out_of_reset < 50)
      @(posedge core_clk);
    earliest = ready_edge() - (placement == PLACE_ON_EDGE ? 1 : 0);
    if (accept_reset_edge < earliest || accept_reset_edge > ready_edge())
      fail($sformatf("%s: command held over the reset accepted at edge %0d after it, not %0s%0d",
                     what, accept_reset_edge, earliest < ready_edge() ? $sformatf("%0d or ", earliest) : "",
                     ready_edge()));
    #(DRIVE_PS * 1ps);
    cfg_in_valid = 1'b0;
    receive(response);
    if (response !== {OP_READ_COEF, 4'h0, 24'h400000})
      fail($sformatf("%s: read of gain %0d after the reset answered %h", what, channel, response));
    $display("%0t: %s (%s), command offered from the first reset edge accepted at edge %0d after the release",
             $realtime, what, placement_name(placement), accept_reset_edge);

    // Align again
    set_freeze(1'b1);
    wait_locked(runs, 600, what);
    expect_steady_output(test_mode ? 300 : 1000, $sformatf("after %s", what));
    expect_flags(1'b1, 4'h0, 1'b1, $sformatf("after %s", what));
  endtask

  task automatic force_ready_low();
    hold_ready_low = 1'b1;
  endtask

  task automatic release_ready();
    hold_ready_low = 1'b0;
  endtask

  // Every command, readback and error response, under back-pressure
  task automatic run_config();
    logic [23:0] value;
    int values [COEFFICIENTS];
    int taps [4][MAX_HALF_TAPS];
    logic [19:0] steps;

    power_up();
    back_pressure = 1'b1;
    find_half_taps();

    // Step shifts
    expect_response(plain_command(OP_READ_STEPS), 24'h042108, 1'b0, "step shifts after reset");
    steps = 20'(next_random());
    expect_response(plain_command(OP_WRITE_STEPS, 28'(steps)), {4'h0, steps}, 1'b0, "write step shifts");
    expect_response(plain_command(OP_READ_STEPS), {4'h0, steps}, 1'b0, "read step shifts");

    // State and freeze
    expect_response(plain_command(OP_READ_STATE), 24'h000000, 1'b0, "state after reset");
    expect_response(plain_command(OP_FREEZE, 28'h1), 24'h000008, 1'b0, "set freeze");
    expect_response(plain_command(OP_FREEZE, 28'h0), 24'h000000, 1'b0, "clear freeze");
    expect_response(state_command(0), 24'h000000, 1'b0, "change to the active slot");
    expect_response(plain_command(OP_READ_STATE), 24'h000000, 1'b0, "state after a change to the active slot");

    // Status without lanes
    expect_response(plain_command(OP_READ_ESTIMATOR), 24'd0, 1'b0, "estimator status after reset");
    read_status(value);
    if (value[STATUS_ALIGNED] !== 1'b0 || value[STATUS_LANE_RESET +: 4] !== 4'h0 || value[23:14] !== 10'd0)
      fail($sformatf("status %h after reset", value));

    // Live coefficients
    for (int index = 0; index < COEFFICIENTS; index++)
      expect_response(coef_command(OP_READ_COEF, index), (index % 7 == 1) ? 24'h400000 : 24'h000000, 1'b0,
                      $sformatf("live coefficient %0d after reset", index));
    for (int index = 0; index < COEFFICIENTS; index++) begin
      values[index] = int'(16'(next_random()));
      write_coefficient(index, values[index]);
    end
    expect_live_set(values, "after writes");
    for (int index = COEFFICIENTS; index < 32; index++) begin
      expect_response(coef_command(OP_WRITE_COEF, index, next_random()), 24'd0, 1'b1, "write above 27");
      expect_response(coef_command(OP_READ_COEF, index), 24'd0, 1'b1, "read above 27");
      expect_response(saved_command(random_range(0, 7), index), 24'd0, 1'b1, "saved read above 27");
    end
    expect_live_set(values, "after refused writes");

    // Saved sets, all invalid after reset
    for (int slot = 0; slot < 8; slot++)
      for (int index = 0; index < COEFFICIENTS; index++)
        expect_response(saved_command(slot, index), (index % 7 == 1) ? 24'h400000 : 24'h000000, 1'b0,
                        $sformatf("saved slot %0d coefficient %0d after reset", slot, index));

    // Taps of every zone
    for (int zone = 0; zone < 4; zone++)
      for (int k = 1; k <= half_taps; k++)
        expect_response(tap_command(OP_READ_TAP, zone, k), {8'h00, 16'(default_tap(2 * half_taps + 1, zone, k))},
                        1'b0, $sformatf("tap %0d of zone %0d after reset", k, zone));
    for (int zone = 0; zone < 4; zone++)
      for (int k = 1; k <= half_taps; k++) begin
        taps[zone][k - 1] = int'(16'(next_random()));
        write_tap(zone, k, taps[zone][k - 1]);
      end
    for (int zone = 0; zone < 4; zone++) begin
      expect_response(tap_command(OP_WRITE_TAP, zone, 0, next_random()), 24'd0, 1'b1, "write tap 0");
      expect_response(tap_command(OP_WRITE_TAP, zone, half_taps + 1 + random_range(0, 14 - half_taps), next_random()),
                      24'd0, 1'b1, "write tap above K");
      expect_response(tap_command(OP_READ_TAP, zone, 0), 24'd0, 1'b1, "read tap 0");
    end
    for (int zone = 0; zone < 4; zone++)
      for (int k = 1; k <= half_taps; k++)
        expect_response(tap_command(OP_READ_TAP, zone, k), {8'h00, 16'(taps[zone][k - 1])}, 1'b0,
                        $sformatf("tap %0d of zone %0d after writes", k, zone));

    // Unassigned opcodes
    expect_response(plain_command(4'h0, 28'(next_random())), 24'd0, 1'b1, "opcode 0");
    expect_response(plain_command(4'hD, 28'(next_random())), 24'd0, 1'b1, "opcode D");
    expect_response(plain_command(4'hE, 28'(next_random())), 24'd0, 1'b1, "opcode E");
    expect_response(plain_command(4'hF, 28'(next_random())), 24'd0, 1'b1, "opcode F");
    expect_live_set(values, "after unassigned opcodes");
    expect_response(plain_command(OP_READ_STEPS), {4'h0, steps}, 1'b0, "step shifts at the end");
    back_pressure = 1'b0;

    // Random coefficients and taps that reach every saturation of the correction
    set_freeze(1'b1);
    load_case("frozen_random");
    apply_case_settings("frozen_random");
    draw_lane_phases();
    check_enabled = 1'b1;
    check_from_edge = 0;
    case_compare = 1'b1;
    start_streams(2);
    wait_locked(0, 400, "frozen_random");
    if (last_lock_frame != 0)
      fail($sformatf("frozen_random aligned on frame %0d, not on the first marker", last_lock_frame));
    cycles(case_word_count + 100);
    if (case_index < case_word_count)
      fail($sformatf("only %0d of %0d case words seen", case_index, case_word_count));
    $display("%0t: %0d words of frozen_random compared, %0d differ", $realtime, case_index, case_mismatches);
    check_active_tap_edge();
  endtask

  // Write h_1 of the active zone under traffic and find the first output word that uses it
  // The tap register loads at edge A + 1 and taps_live at A + 2. With the taps' delay D from
  // deskew_sample and the 10 + L edges on to out_data, the word loaded at edge A + 10 is the first
  // with the new tap at every tap count, so the monitor sees it at edge A + 11.
  task automatic check_active_tap_edge();
    localparam int FIRST_NEW = 11;
    int      zone;
    int      old_tap;
    int      new_tap;
    longint  accepted;
    logic [31:0] response;
    int      words;
    bit      visible [2];
    int      values [COEFFICIENTS];

    // Leave the case's full-range set, which saturates most words
    draw_coefficients(values);
    write_live_set(values);
    cycles(40);

    zone = active_slot % 4;
    old_tap = ref_taps[0];
    new_tap = (old_tap >= 0) ? old_tap - 12000 : old_tap + 12000;
    check_from_edge = NEVER;
    send(tap_command(OP_WRITE_TAP, zone, 1, new_tap));
    accepted = edge_count;
    receive(response);
    if (response !== {OP_WRITE_TAP, 4'h0, 8'h00, 16'(new_tap)})
      fail($sformatf("active tap write: response %h", response));

    // Compare the words around the switch with both taps
    words = 0;
    visible = '{1'b0, 1'b0};
    for (longint m = seen_count - HISTORY + 3; m < seen_count; m++) begin
      int      slot;
      longint  offset;
      bit      old_match;
      bit      new_match;
      bit      differ;

      slot = slot_of(m);
      offset = seen_edge[slot] - accepted;
      if (m < 0 || offset < FIRST_NEW - 4 || offset >= FIRST_NEW + 4)
        continue;
      words++;
      if (!seen_valid[slot] || seen_stream[slot] < 0) begin
        fail($sformatf("active tap write: no aligned output word at edge A + %0d", offset));
        continue;
      end
      fill_window(m, seen_stream[slot]);
      old_match = 1'b1;
      new_match = 1'b1;
      differ = 1'b0;
      for (int channel = 0; channel < 4; channel++) begin
        logic [15:0] with_old;
        logic [15:0] with_new;

        ref_taps[0] = old_tap;
        with_old = 16'(corrected(8 + channel, channel));
        ref_taps[0] = new_tap;
        with_new = 16'(corrected(8 + channel, channel));
        old_match &= seen_data[slot][16 * channel +: 16] === with_old;
        new_match &= seen_data[slot][16 * channel +: 16] === with_new;
        differ |= with_old != with_new;
      end
      if (offset == FIRST_NEW - 1 || offset == FIRST_NEW)
        visible[offset - FIRST_NEW + 1] = differ;
      if (offset < FIRST_NEW && !old_match)
        fail($sformatf("active tap write: word seen at edge A + %0d is %h, expected it corrected with the old tap%s",
                       offset, seen_data[slot], new_match ? ", which the new one gives" : ""));
      if (offset >= FIRST_NEW && !new_match)
        fail($sformatf("active tap write: word seen at edge A + %0d is %h, expected it corrected with the new tap%s",
                       offset, seen_data[slot], old_match ? ", which the old one gives" : ""));
    end
    if (words != 8)
      fail($sformatf("active tap write: %0d of 8 words around edge A + %0d in the monitor", words, FIRST_NEW));
    if (!visible[0] || !visible[1])
      fail("active tap write: the two taps give the same words at the switch, so its edge is not seen");
    $display("%0t: tap 1 of zone %0d written at edge %0d, %0d words around edge A + %0d compared with both taps",
             $realtime, zone, accepted, words, FIRST_NEW);

    // Resume the output check with the new tap
    ref_taps[0] = new_tap;
    check_from_edge = edge_count + 1;
    cycles(100);
  endtask

  // Zone and gain-state swaps

  int zone_taps [4][MAX_HALF_TAPS];
  int saved_sets [8][COEFFICIENTS];
  int live_set [COEFFICIENTS];

  // Sets of the swaps run hold whole 24-bit accumulators
  function automatic void default_set(output int values [COEFFICIENTS]);
    for (int index = 0; index < COEFFICIENTS; index++)
      values[index] = (index % 7 == 1) ? 32'h400000 : 0;
  endfunction

  function automatic void reference_from(input int values [COEFFICIENTS], input int zone);
    for (int index = 0; index < COEFFICIENTS; index++)
      ref_coef[index] = sign16(values[index][23:8]);
    for (int k = 0; k < half_taps; k++)
      ref_taps[k] = sign16(16'(zone_taps[zone][k]));
  endfunction

  // Change the active slot and expect the saved and loaded sets of the interface
  task automatic change_slot(input int slot, input string what);
    logic [23:0] state;
    logic [23:0] expected;
    int old;

    old = active_slot;
    check_from_edge = NEVER;
    expected = {8'h00, slot_valid | 8'(1 << old), 4'h0, frozen, 3'(slot)};
    read_word(state_command(slot), state);
    if (state !== expected)
      fail($sformatf("%s: change to slot %0d answered state %h, expected %h", what, slot, state, expected));
    saved_sets[old] = live_set;
    if (slot_valid[slot])
      live_set = saved_sets[slot];
    else
      default_set(live_set);
    slot_valid[old] = 1'b1;
    active_slot = slot;
    reference_from(live_set, slot % 4);

    // The response means that the output is corrected by the new set and taps
    check_from_edge = response_edge;
  endtask

  task automatic write_live(input int values [COEFFICIENTS]);
    write_live_set(values);
    for (int index = 0; index < COEFFICIENTS; index++)
      live_set[index] = int'({16'(values[index]), 8'h00});
  endtask

  task automatic expect_accumulators(input int values [COEFFICIENTS], input string what);
    for (int index = 0; index < COEFFICIENTS; index++)
      expect_response(coef_command(OP_READ_COEF, index), 24'(values[index]), 1'b0,
                      $sformatf("%s, live coefficient %0d", what, index));
  endtask

  task automatic expect_saved_accumulators(input int slot, input int values [COEFFICIENTS], input string what);
    for (int index = 0; index < COEFFICIENTS; index++)
      expect_response(saved_command(slot, index), 24'(values[index]), 1'b0,
                      $sformatf("%s, slot %0d coefficient %0d", what, slot, index));
  endtask

  function automatic int block_count(input logic [23:0] status);
    return int'(status[23:16]);
  endfunction

  task automatic run_swaps();
    int values [COEFFICIENTS];
    logic [23:0] status;
    int blocks;
    int delays [6] = '{40, 160, 285, 300, 1300, 2440};
    longint released;
    int changed;

    power_up();
    find_half_taps();
    set_freeze(1'b1);
    for (int zone = 0; zone < 4; zone++)
      for (int k = 1; k <= half_taps; k++)
        zone_taps[zone][k - 1] = default_tap(2 * half_taps + 1, zone, k);
    draw_coefficients(values);
    write_live(values);
    draw_lane_phases();
    check_enabled = 1'b1;
    start_streams(1);
    wait_locked(0, 400, "first alignment");

    // Taps of an inactive zone change nothing at the output
    for (int k = 1; k <= half_taps; k++) begin
      zone_taps[1][k - 1] = random_range(-12000, 12000);
      write_tap(1, k, zone_taps[1][k - 1]);
    end
    cycles(100);

    // Swaps while frozen, each checked at the output from its response on
    change_slot(1, "to zone 1");
    draw_coefficients(values);
    write_live(values);
    cycles(100);
    zone_taps[1][0] = random_range(-12000, 12000);
    check_from_edge = NEVER;
    write_tap(1, 1, zone_taps[1][0]);
    ref_taps[0] = sign16(16'(zone_taps[1][0]));
    check_from_edge = response_edge;
    cycles(100);
    change_slot(0, "back to zone 0");
    cycles(100);
    expect_saved_accumulators(1, saved_sets[1], "slot 1 after leaving it");
    change_slot(1, "to zone 1 again");
    cycles(100);
    change_slot(5, "to gain state 1");
    draw_coefficients(values);
    write_live(values);
    cycles(100);
    change_slot(1, "to gain state 0");
    cycles(100);
    expect_accumulators(live_set, "after the frozen swaps");

    // Save and load a random set and its complement, so every stored bit is seen at 0 and at 1
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < COEFFICIENTS; index++)
        values[index] = pass == 0 ? int'(16'(next_random())) : int'(~16'(values[index]));
      write_live(values);
      cycles(50);
      change_slot(5, $sformatf("saving pattern %0d", pass));
      expect_saved_accumulators(1, saved_sets[1], $sformatf("pattern %0d saved", pass));
      change_slot(1, $sformatf("loading pattern %0d", pass));
      expect_accumulators(live_set, $sformatf("pattern %0d loaded", pass));
      cycles(50);
    end

    // Swaps in a running estimator at the start, middle and end of a capture and of a pass
    check_enabled = 1'b0;
    read_status(status);
    blocks = block_count(status);
    change_slot(5, "first swap of the running sequence");
    released = response_edge;
    set_freeze(1'b0);
    for (int swap = 0; swap < 6; swap++) begin
      while (edge_count < released + delays[swap])
        @(posedge core_clk);
      change_slot(swap % 2 == 0 ? 1 : 5, $sformatf("running swap %0d", swap));
      released = response_edge;
    end
    read_status(status);
    if (block_count(status) != blocks)
      fail($sformatf("blocks finished during the swap sequence: %0d before, %0d after", blocks, block_count(status)));
    while (edge_count < released + 2300)
      @(posedge core_clk);
    read_status(status);
    if (block_count(status) != blocks)
      fail($sformatf("a block finished %0d cycles after a swap, sooner than a settle, capture and pass allow",
                     edge_count - released));
    set_freeze(1'b1);
    expect_accumulators(live_set, "after the running swaps");
    expect_saved_accumulators(1, saved_sets[1], "slot 1 after the running swaps");
    expect_saved_accumulators(5, saved_sets[5], "slot 5 after the running swaps");
    $display("%0t: no update reached a set during the running swaps", $realtime);

    // Show that a block of this stimulus does change the set, so the checks above can see a leak
    read_status(status);
    blocks = block_count(status);
    set_freeze(1'b0);
    freeze_at_block(blocks + 1, 3000);
    changed = 0;
    for (int index = 0; index < COEFFICIENTS; index++) begin
      logic [23:0] value;

      read_coefficient(index, value);
      if (value !== 24'(live_set[index]))
        changed++;
      live_set[index] = int'(value);
    end
    if (changed == 0)
      fail("a block after the running swaps changed no coefficient, so the swap checks could not see an update");
    $display("%0t: the next block changed %0d coefficients", $realtime, changed);
    reference_from(live_set, active_slot % 4);
    read_status(status);
    blocks = block_count(status);

    // Freeze across a swap: the swap's end leaves freeze set
    change_slot(4, "swap while frozen");
    released = response_edge;
    check_enabled = 1'b1;
    while (edge_count < released + 2800)
      @(posedge core_clk);
    read_status(status);
    if (block_count(status) == blocks)
      fail("no block finished after the swap while frozen");
    read_state(status);
    if (status[3] !== 1'b1)
      fail($sformatf("freeze cleared by the end of a swap (state %h)", status));
    expect_accumulators(live_set, "frozen blocks after a swap");
  endtask

  // Closed-loop convergence against the model

  int      expected_acc [COEFFICIENTS];
  int      tolerance [COEFFICIENTS];
  logic [23:0] trajectory [0:16*COEFFICIENTS-1];

  task automatic load_expected(input string folder);
    logic [23:0] words [0:COEFFICIENTS-1];

    $readmemh($sformatf("%s/acc%0d.hex", folder, 2 * half_taps + 1), words);
    for (int index = 0; index < COEFFICIENTS; index++)
      expected_acc[index] = int'(signed'(words[index]));
    $readmemh($sformatf("%s/trajectory%0d.hex", folder, 2 * half_taps + 1), trajectory);
    $readmemh($sformatf("%s/tol%0d.hex", folder, 2 * half_taps + 1), words);
    for (int index = 0; index < COEFFICIENTS; index++)
      tolerance[index] = words[index] == 24'hffffff ? -1 : int'(words[index]);
  endtask

  // Wait for a block count, reading the status every 50 cycles
  task automatic wait_block(input int target, input int timeout);
    logic [23:0] status;
    longint start;

    start = edge_count;
    read_status(status);
    while (block_count(status) < target) begin
      if (edge_count - start > timeout) begin
        fail($sformatf("block count %0d after %0d cycles, waiting for %0d", block_count(status), timeout, target));
        return;
      end
      cycles(50);
      read_status(status);
    end
  endtask

  // Wait for a block count, then freeze before the next block applies its steps
  task automatic freeze_at_block(input int target, input int timeout);
    logic [23:0] status;
    longint start;

    start = edge_count;
    read_status(status);
    while (block_count(status) < target) begin
      if (edge_count - start > timeout) begin
        fail($sformatf("block count %0d after %0d cycles, waiting for %0d", block_count(status), timeout, target));
        return;
      end
      cycles(200);
      read_status(status);
    end
    set_freeze(1'b1);
  endtask

  // Compare the accumulators with the model, with a factor on the tolerance
  task automatic compare_accumulators(input int scale, input string what);
    int worst;
    int worst_index;
    int checked;

    worst = 0;
    worst_index = 0;
    checked = 0;
    for (int index = 0; index < COEFFICIENTS; index++) begin
      logic [23:0] value;
      int difference;

      read_coefficient(index, value);
      difference = int'(signed'(value)) - expected_acc[index];
      if (difference < 0)
        difference = -difference;
      if (tolerance[index] < 0)
        continue;
      checked++;
      if (difference > worst) begin
        worst = difference;
        worst_index = index;
      end
      if (difference > scale * tolerance[index])
        fail($sformatf("%s: accumulator %0d is %h, the model gives %h within %0d", what, index, value,
                       24'(expected_acc[index]), scale * tolerance[index]));
    end
    $display("%0t: %s: %0d accumulators compared, largest difference %0d LSB (accumulator %0d)", $realtime, what,
             checked, worst, worst_index);
  endtask

  // Read one value of a case's parameter list, which ends each line with "NAME = value;"
  function automatic int case_value(input string folder, input string name);
    int file;
    string line;
    string key;
    int value;

    file = $fopen({folder, "/case.svh"}, "r");
    if (file == 0) begin
      fail($sformatf("%s/case.svh cannot be read", folder));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      int position;

      position = 0;
      for (int index = 0; index + name.len() <= line.len(); index++)
        if (line.substr(index, index + name.len() - 1) == name && line.substr(index + name.len(), index + name.len() + 2) == " = ")
          position = index + name.len() + 3;
      if (position > 0 && $sscanf(line.substr(position, line.len() - 1), "%d", value) == 1) begin
        $fclose(file);
        return value;
      end
    end
    $fclose(file);
    fail($sformatf("%s not found in %s/case.svh", name, folder));
    return 0;
  endfunction

  task automatic run_convergence(input string level);
    string folder;
    int blocks;
    int steps;

    folder = {"tests/cases/converge_", level};
    blocks = case_value(folder, "BLOCKS");
    steps = case_value(folder, "STEP_SHIFT");
    power_up();
    find_half_taps();
    expect_response(plain_command(OP_WRITE_STEPS, 28'(steps)), 24'(steps), 1'b0, "convergence step shifts");
    load_case({"converge_", level}, 1'b0);
    load_expected(folder);
    draw_lane_phases();
    start_streams(2);
    wait_for_valid(400);

    // The capture instants follow from the release, so every block must match the model exactly
    for (int block = 1; block <= blocks; block++) begin
      int differ;

      if (block < blocks)
        wait_block(block, 4000);
      else
        freeze_at_block(blocks, 4000);
      differ = 0;
      for (int index = 0; index < COEFFICIENTS; index++) begin
        logic [23:0] value;

        read_coefficient(index, value);
        if (value !== trajectory[(block - 1) * COEFFICIENTS + index]) begin
          differ++;
          if (differ == 1)
            fail($sformatf("block %0d: accumulator %0d is %h, the model gives %h", block, index, value,
                           trajectory[(block - 1) * COEFFICIENTS + index]));
        end
      end
      $display("%0t: block %0d, %0d of 28 accumulators differ from the model", $realtime, block, differ);
    end
    compare_accumulators(1, $sformatf("%s level after %0d blocks", level, blocks));

    // A lane reset in mid-run must not teach the estimator from invalid samples
    if (level == "high") begin
      int lane;

      set_freeze(1'b0);
      cycles(random_range(100, 1000));
      lane = random_range(0, 3);
      #(core_phase_ps() * 1ps);
      lane_rst_n[lane] = 1'b0;
      cycles(random_range(20, 60));
      #(core_phase_ps() * 1ps);
      lane_rst_n[lane] = 1'b1;
      freeze_at_block(blocks + 3, 20000);
      compare_accumulators(2, $sformatf("three blocks after a reset of lane %0d", lane));
      check_mean_return();
    end else begin
      check_cubic_bound();
      check_low_power(blocks);
    end
  endtask

  // Hold the cubic coefficients of the low-level run within their bound
  task automatic check_cubic_bound();
    int beyond;
    int largest;
    int largest_index;

    beyond = 0;
    largest = 0;
    largest_index = 4;
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 4; k <= 6; k += 2) begin
        logic [23:0] value;
        int magnitude;

        read_coefficient(7 * channel + k, value);
        magnitude = sign16(value[23:8]);
        if (magnitude < 0)
          magnitude = -magnitude;
        if (magnitude > CUBIC_BOUND)
          beyond++;
        if (magnitude > largest) begin
          largest = magnitude;
          largest_index = 7 * channel + k;
        end
      end
    end
    $display("%0t: cubic coefficients after the low-level blocks: largest %0d LSB (coefficient %0d), bound %0d",
             $realtime, largest, largest_index, CUBIC_BOUND);
    if (beyond != 0)
      fail($sformatf("cubic coefficients: %0d of 8 beyond %0d LSB, the largest is %0d LSB (coefficient %0d)",
                     beyond, CUBIC_BOUND, largest, largest_index));
  endtask

  // A common gain and skew written by the host return to 1.0 and 0 at the next applied block
  // The sum of the four gains may miss 4.0 by the mean return's rounding (2 LSB) and by the sum
  // of the four rounded power-ratio steps (3 LSB), and the sum of the skews may miss 0 by 2 + 2 LSB.
  task automatic check_mean_return();
    logic [23:0] status;
    longint gain_sum;
    longint skew_sum;
    int count;

    // Write gain 1.05 and skew 0.047 to every channel while frozen
    for (int channel = 0; channel < 4; channel++) begin
      write_coefficient(7 * channel + 1, 16'h4333);
      write_coefficient(7 * channel + 2, 16'h0600);
    end

    // Let one frozen block finish, so that the next one samples the accumulators after the writes
    read_status(status);
    count = block_count(status);
    wait_block(count + 1, 4000);
    set_freeze(1'b0);
    freeze_at_block(count + 2, 4000);

    gain_sum = 0;
    skew_sum = 0;
    for (int channel = 0; channel < 4; channel++) begin
      logic [23:0] value;

      read_coefficient(7 * channel + 1, value);
      gain_sum += longint'(signed'(value));
      read_coefficient(7 * channel + 2, value);
      skew_sum += longint'(signed'(value));
    end
    gain_sum -= 4 * 64'h400000;
    $display("%0t: after the common write of gain 1.05 and skew 0x0600, one block left the gain sum %0d LSB from 4.0 and the skew sum at %0d LSB",
             $realtime, gain_sum, skew_sum);
    if (gain_sum > 5 || gain_sum < -5)
      fail($sformatf("mean return: the four gains sum to 4.0 %s %0d LSB after one block, more than 5", gain_sum < 0 ? "-" : "+",
                     gain_sum < 0 ? -gain_sum : gain_sum));
    if (skew_sum > 4 || skew_sum < -4)
      fail($sformatf("mean return: the four skews sum to %0d LSB after one block, more than 4 from 0", skew_sum));
  endtask

  // A quiet block updates offset and gain only, and returns the mean skew
  task automatic check_low_power(input int blocks);
    logic [23:0] status;
    logic [23:0] held_set [COEFFICIENTS];
    longint skew_sum;
    int skew_step;

    // Clear the offsets, which would otherwise carry the quiet block's power, and give the
    // skews a mean for the block to return
    for (int channel = 0; channel < 4; channel++) begin
      write_coefficient(7 * channel, 0);
      write_coefficient(7 * channel + 2, random_range(200, 3000));
    end
    for (int index = 0; index < COEFFICIENTS; index++)
      read_coefficient(index, held_set[index]);

    // The third block to finish is the first one captured wholly from the quiet stream
    start_streams(3);
    freeze_at_block(blocks + 3, 9000);
    read_word(plain_command(OP_READ_ESTIMATOR), status);
    if (status[12] !== 1'b1 || status[5:0] >= 26)
      fail($sformatf("quiet block: estimator status %h shows no low power", status));
    set_freeze(1'b0);
    freeze_at_block(blocks + 4, 3000);
    skew_sum = 0;
    for (int channel = 0; channel < 4; channel++)
      skew_sum += longint'(signed'(held_set[7 * channel + 2]));
    skew_step = -int'((skew_sum + 2 - (skew_sum < 0 ? 1 : 0)) >>> 2);
    for (int channel = 0; channel < 4; channel++) begin
      logic [23:0] value;
      longint expected;

      read_coefficient(7 * channel + 2, value);
      expected = longint'(signed'(held_set[7 * channel + 2])) + skew_step;
      if (expected > 8388607)
        expected = 8388607;
      if (expected < -8388608)
        expected = -8388608;
      if (value !== 24'(expected))
        fail($sformatf("quiet block: skew %0d is %h, expected %h after the mean return", channel, value, 24'(expected)));
      for (int k = 3; k < 7; k++) begin
        read_coefficient(7 * channel + k, value);
        if (value !== held_set[7 * channel + k])
          fail($sformatf("quiet block changed polynomial coefficient %0d from %h to %h", 7 * channel + k,
                         held_set[7 * channel + k], value));
      end
    end
    $display("%0t: quiet block at power %0d kept the polynomial and moved the skews by %0d", $realtime,
             status[5:0], skew_step);
  endtask

  task automatic wait_for_valid(input int timeout);
    int waited;

    waited = 0;
    while (out_valid !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("out_valid does not rise within %0d cycles", timeout));
        return;
      end
    end
  endtask


  // Marker skew at the window's limits and at the tolerance, drift ramps inside the tolerance, and
  // each lane's lag one picosecond inside and outside its limits
  task automatic run_skew();
    logic [23:0] status;
    longint start_valid;
    int runs;
    int ramp_ps;

    power_up();
    find_half_taps();
    set_freeze(1'b1);
    check_enabled = 1'b1;

    // One entry beyond the tolerance, four core cycles: lane 3 two entries late, in phase with lane 0
    lane_skew[3] = 2;
    draw_lane_phases();
    shift_lane_phase(3, lane_phase_ps[0] - lane_phase_ps[3]);
    start_streams(1);
    start_valid = valid_cycles;
    cycles(1500);
    read_status(status);
    if (valid_cycles != start_valid)
      fail($sformatf("skew of 4 core cycles gave %0d valid output cycles", valid_cycles - start_valid));
    if (status[STATUS_RETRY] !== 1'b1 || status[STATUS_ALIGNED] !== 1'b0)
      fail($sformatf("skew of 4 core cycles: status %h shows no alignment retry", status));
    cycles(200);
    read_status(status);
    if (status[STATUS_RETRY] !== 1'b1)
      fail($sformatf("skew of 4 core cycles: retry not set again after the readback (status %h)", status));
    $display("%0t: skew of 4 core cycles refused with alignment retry", $realtime);

    // At the window's limit, three core cycles: lane 3 one entry and one core cycle late
    realign_with_skew(core_period_ps, "skew of 3 core cycles");

    // At the tolerance, one entry: lane 3 one entry late, in phase with the others
    runs = runs_locked;
    realign_with_skew(0, "skew of one entry");

    // Drift the last lane later by one picosecond less than three core cycles and back, then the
    // first lane earlier
    ramp_ps = 3 * core_period_ps - 1;
    ramp_lane(3, ramp_ps);
    ramp_lane(3, -ramp_ps);
    ramp_lane(0, -ramp_ps);
    ramp_lane(0, ramp_ps);
    expect_flags(1'b1, 4'h0, 1'b1, "after the phase ramps");
    if (runs_locked != runs + 1)
      fail("alignment was lost during the phase ramps");
    expect_steady_output(100, "after the phase ramps");
    $display("%0t: drift of %0d ps either way raised no flag", $realtime, ramp_ps);

    // Take the last lane's lag to either side of two core cycles, and the first lane's to either
    // side of twelve
    lag_limit(3, 1'b1);
    lag_limit(0, 1'b0);
  endtask

  // Realign after a core reset with lanes 0 to 2 in phase and lane 3 one entry and extra_ps later
  task automatic realign_with_skew(input int extra_ps, input string what);
    int delta [4];
    int runs;
    int earliest;
    int skew_ps;

    runs = runs_locked;
    #(core_phase_ps() * 1ps);
    drive_core_reset(1'b0);
    lane_skew[3] = 1;
    earliest = lane_phase_ps[1] < lane_phase_ps[2] ? lane_phase_ps[1] : lane_phase_ps[2];
    if (lane_phase_ps[0] < earliest)
      earliest = lane_phase_ps[0];
    for (int lane = 0; lane < 4; lane++)
      delta[lane] = earliest + (lane == 3 ? extra_ps : 0) - lane_phase_ps[lane];
    shift_lanes(delta);
    cycles(4);
    #(core_phase_ps() * 1ps);
    drive_core_reset(1'b1);
    wait_command_ready();
    set_freeze(1'b1);
    wait_locked(runs, 600, what);
    expect_steady_output(500, what);
    expect_flags(1'b1, 4'h0, 1'b1, what);

    // The last lane is read 5 to 6 core cycles after its marker entry's write edge
    skew_ps = lane_period_ps + extra_ps;
    if (lock_lag_ps[3] <= 5 * core_period_ps || lock_lag_ps[3] > 6 * core_period_ps)
      fail($sformatf("%s: last lane's lag at the release %0d ps, not above 5 and at most 6 core cycles", what,
                     lock_lag_ps[3]));
    for (int lane = 0; lane < 3; lane++)
      if (lock_lag_ps[lane] != lock_lag_ps[3] + skew_ps)
        fail($sformatf("%s: lane %0d lag %0d ps, expected the last lane's %0d ps plus the skew of %0d ps", what,
                       lane, lock_lag_ps[lane], lock_lag_ps[3], skew_ps));
    $display("%0t: %s released, lags %0d %0d %0d %0d ps", $realtime, what, lock_lag_ps[0], lock_lag_ps[1],
             lock_lag_ps[2], lock_lag_ps[3]);
  endtask

  // Move a lane's phase in steps of a hundredth of a core cycle
  task automatic ramp_lane(input int lane, input int total_ps);
    int step_ps;
    int remaining;

    remaining = total_ps;
    while (remaining != 0) begin
      step_ps = core_period_ps / 100;
      if (step_ps > (remaining < 0 ? -remaining : remaining))
        step_ps = remaining < 0 ? -remaining : remaining;
      shift_lane_phase(lane, remaining < 0 ? -step_ps : step_ps);
      remaining -= remaining < 0 ? -step_ps : step_ps;
    end
  endtask

  // Lag of a lane's reads now, from its lag at the release and its drift since
  function automatic int lane_lag_ps(input int lane);
    return lock_lag_ps[lane] - (lane_phase_ps[lane] - lock_phase_ps[lane]);
  endfunction

  // Put a lane's lag one picosecond inside a limit, where it must read on without a flag, then one
  // picosecond outside it, where its sticky flag must end alignment, then move it back and realign
  // The limits are a lag above two core cycles against underflow and below twelve against overflow.
  task automatic lag_limit(input int lane, input bit underflow);
    logic [23:0] status;
    logic [7:0] expected;
    int limit_ps;
    int inside_ps;
    int outside_ps;
    int runs;
    string what;

    runs = runs_locked;
    limit_ps = (underflow ? 2 : 12) * core_period_ps;
    what = $sformatf("lane %0d lag against %0d ps", lane, limit_ps);
    inside_ps = lane_lag_ps(lane) - (underflow ? limit_ps + 1 : limit_ps - 1);
    outside_ps = underflow ? 2 : -2;
    shift_lane_phase(lane, inside_ps);
    cycles(100);
    expect_steady_output(200, $sformatf("%s, 1 ps inside", what));
    expect_flags(1'b1, 4'h0, 1'b1, $sformatf("%s, 1 ps inside", what));
    if (runs_locked != runs)
      fail($sformatf("%s, 1 ps inside: alignment was lost", what));

    shift_lane_phase(lane, outside_ps);
    cycles(100);
    if (out_valid !== 1'b0)
      fail($sformatf("%s, 1 ps outside: out_valid still 1", what));
    read_status(status);
    expected = underflow ? 8'(1 << (4 + lane)) : 8'(1 << lane);
    if (status[STATUS_OVERFLOW +: 8] !== expected)
      fail($sformatf("%s, 1 ps outside: status %h, expected the %s flag of that lane alone", what, status,
                     underflow ? "underflow" : "overflow"));
    $display("%0t: %s, 1 ps inside read on, 1 ps outside raised status %h", $realtime, what, status);

    shift_lane_phase(lane, -inside_ps - outside_ps);
    wait_locked(runs, 2000, $sformatf("after lane %0d returned", lane));
    expect_steady_output(200, $sformatf("after lane %0d returned", lane));
    expect_flags(1'b1, 4'h0, 1'b1, $sformatf("after lane %0d returned, the readback cleared the flag", lane));
  endtask

  // Main

  // Take the lane period from its plusarg and hold both periods to whole picoseconds, with the lane
  // period twice the core period
  function automatic void check_periods();
    string problem;

    problem = "";
    core_period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("lane_period_ns=%f", lane_period_ns))
      problem = "no +lane_period_ns plusarg";
    else begin
      lane_period_ps = int'(lane_period_ns * 1000.0);
      if (core_period_ps < 100 || (period_ns * 1000.0 - core_period_ps) ** 2 > 1.0e-6)
        problem = $sformatf("core period %f ns is not a whole number of ps", period_ns);
      else if ((lane_period_ns * 1000.0 - lane_period_ps) ** 2 > 1.0e-6)
        problem = $sformatf("lane period %f ns is not a whole number of ps", lane_period_ns);
      else if (lane_period_ps != 2 * core_period_ps)
        problem = $sformatf("lane period %0d ps is not twice the core period %0d ps", lane_period_ps, core_period_ps);
    end
    if (problem != "")
      fail(problem);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("level=%s", level))
      level = "high";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_half_ps = int'(period_ns * 500.0);
    check_periods();
    random_state = seed * 7919 + 12345;
    for (int lane = 0; lane < 4; lane++)
      lane_half_ps[lane] = lane_period_ps / 2;
    $display("%0t: run %s, seed %0d, core_clk period %0d ps, lane_clk period %0d ps", $realtime, test_name, seed,
             core_period_ps, lane_period_ps);

    // Stop before any clock runs when the periods cannot be taken
    if (errors != 0)
      abandon_run("the clock periods are not usable");

    case (test_name)
      "workload": run_workload();
      "restarts": run_restarts();
      "resets": run_resets();
      "config": run_config();
      "skew": run_skew();
      "swaps": run_swaps();
      "convergence": run_convergence(level);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(4);
    if (lock_failures != 0 || mismatches != 0)
      fail($sformatf("%0d alignment failures and %0d output mismatches", lock_failures, mismatches));
    $display("%0t: %0d output words checked, %0d alignments, %0d errors", $realtime, checked_words, runs_locked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    int limit_us;

    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 300;
    #(limit_us * 1us);
    $display("BENCH FAIL watchdog expired at %0d us", limit_us);
    $fatal(1, "watchdog");
  end

endmodule
