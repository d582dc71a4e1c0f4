// Correction reload strobes against release 1.2

module reload_tb #(
  parameter int DIFFERENTIATOR_TAPS = 5
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAP_COUNT = (DIFFERENTIATOR_TAPS - 1) / 2;
  localparam int CHANNELS = 4;
  localparam int CHANNEL_WORDS = 7;
  localparam int COEFFICIENTS = CHANNELS * CHANNEL_WORDS;
  localparam int TAPS_TARGET = CHANNELS;
  localparam int FIRST_RESET_CYCLES = 24;
  localparam int DRAIN_CYCLES = 32;
  localparam int MAX_STROBE_DELAY = 4;
  localparam int REPORTED = 10;

  typedef struct packed {
    logic [63:0] out_data;
    logic        out_valid_raw;
    logic [63:0] capture_out;
    logic [63:0] capture_ref;
    logic        capture_valid;
  } outputs_t;

  logic                        core_clk;
  logic                        core_rst_n;
  logic                        deskew_valid;
  logic [47:0]                 deskew_sample;
  logic [COEFFICIENTS*16-1:0]  coef_live;
  logic [TAP_COUNT*16-1:0]     taps_live;
  logic [CHANNELS-1:0]         coef_reload;
  logic                        taps_reload;
  logic [COEFFICIENTS*16-1:0]  coef_announced;
  logic [TAP_COUNT*16-1:0]     taps_announced;

  outputs_t lowpower;
  outputs_t reference;
  outputs_t replay;

  always #500ps core_clk = ~core_clk;

  // Release 1.3 with its strobes
  correction_pipeline #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_lowpower (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .deskew_valid  (deskew_valid),
    .deskew_sample (deskew_sample),
    .coef_live     (coef_live),
    .taps_live     (taps_live),
    .coef_reload   (coef_reload),
    .taps_reload   (taps_reload),
    .out_data      (lowpower.out_data),
    .out_valid_raw (lowpower.out_valid_raw),
    .capture_out   (lowpower.capture_out),
    .capture_ref   (lowpower.capture_ref),
    .capture_valid (lowpower.capture_valid)
  );

  // Release 1.2 on the live values
  r12_correction_pipeline #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_reference (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .deskew_valid  (deskew_valid),
    .deskew_sample (deskew_sample),
    .coef_live     (coef_live),
    .taps_live     (taps_live),
    .out_data      (reference.out_data),
    .out_valid_raw (reference.out_valid_raw),
    .capture_out   (reference.capture_out),
    .capture_ref   (reference.capture_ref),
    .capture_valid (reference.capture_valid)
  );

  // Release 1.2 on the values last announced by a strobe or a reset
  r12_correction_pipeline #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_replay (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .deskew_valid  (deskew_valid),
    .deskew_sample (deskew_sample),
    .coef_live     (coef_announced),
    .taps_live     (taps_announced),
    .out_data      (replay.out_data),
    .out_valid_raw (replay.out_valid_raw),
    .capture_out   (replay.capture_out),
    .capture_ref   (replay.capture_ref),
    .capture_valid (replay.capture_valid)
  );

  int seed;
  logic [63:0] random_state;
  int cycles;
  int strobe_delay;
  int errors;
  int live_mismatches;
  int announced_mismatches;
  int reported;
  int cycle;

  int reference_edges;
  int replay_edges;
  int changes;
  int consecutive_changes;
  int gap_changes;
  int held_changes;
  int short_resets [1:2];
  int hold_windows;
  int seen_windows;

  // Step the bench's own generator, so that every simulator draws the same sequence for a seed
  function automatic int unsigned random_number();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // Draw a coefficient or tap, full scale or small
  function automatic logic [15:0] random_word();
    logic [15:0] word;

    word = 16'(random_number());
    if (random_number() & 1)
      word = 16'(signed'(word[10:0]));
    return word;
  endfunction

  function automatic bit chance(input int one_in);
    return random_number() % one_in == 0;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(random_number() % (high - low + 1));
  endfunction

  // Report one output of one pair
  task automatic compare(input string against, input outputs_t expected, ref int mismatches);
    outputs_t difference;

    difference = expected ^ lowpower;
    if (difference == '0)
      return;
    errors++;
    mismatches++;
    if (reported < REPORTED) begin
      reported++;
      $display("reload: cycle %0d release 1.3 differs from release 1.2 on the %s values", cycle, against);
      if (difference.out_data != '0)
        $display("reload:   out_data %016h, expected %016h", lowpower.out_data, expected.out_data);
      if (difference.out_valid_raw)
        $display("reload:   out_valid_raw %b, expected %b", lowpower.out_valid_raw, expected.out_valid_raw);
      if (difference.capture_out != '0)
        $display("reload:   capture_out %016h, expected %016h", lowpower.capture_out, expected.capture_out);
      if (difference.capture_ref != '0)
        $display("reload:   capture_ref %016h, expected %016h", lowpower.capture_ref, expected.capture_ref);
      if (difference.capture_valid)
        $display("reload:   capture_valid %b, expected %b", lowpower.capture_valid, expected.capture_valid);
    end
  endtask

  task automatic require(input int count, input string what);
    if (count == 0) begin
      errors++;
      $display("reload: no %s in the run", what);
    end
  endtask

  initial begin
    int reset_left;
    bit reset_before;
    int valid_gap;
    int burst_left [TAPS_TARGET+1];
    bit changed_before [TAPS_TARGET+1];
    bit change;
    int last_word;
    int hold_target;
    int hold_left;
    bit hold_fresh;
    int catch_up;
    int drain_left;
    bit window_seen;
    logic [CHANNELS:0] strobe_history [MAX_STROBE_DELAY+1];
    logic [CHANNELS:0] strobe;
    logic [COEFFICIENTS*16-1:0] coef_reset;
    logic [TAP_COUNT*16-1:0] taps_reset;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("strobe_delay=%d", strobe_delay))
      strobe_delay = 0;
    if (strobe_delay < 0 || strobe_delay > MAX_STROBE_DELAY)
      $fatal(1, "reload: FAIL +strobe_delay=%0d is outside 0 to %0d", strobe_delay, MAX_STROBE_DELAY);
    $display("reload: %0d taps, seed %0d, %0d cycles, strobes %0d cycles late", DIFFERENTIATOR_TAPS, seed, cycles,
             strobe_delay);

    // Start in a long reset, which flushes every unreset register of all three pipelines
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    deskew_valid = 1'b0;
    deskew_sample = '0;
    for (int index = 0; index < COEFFICIENTS; index++)
      coef_live[16 * index +: 16] = random_word();
    for (int index = 0; index < TAP_COUNT; index++)
      taps_live[16 * index +: 16] = random_word();
    coef_reset = coef_live;
    taps_reset = taps_live;
    coef_announced = coef_live;
    taps_announced = taps_live;
    coef_reload = '1;
    taps_reload = 1'b1;
    for (int delay = 0; delay <= MAX_STROBE_DELAY; delay++)
      strobe_history[delay] = '1;
    for (int target = 0; target <= TAPS_TARGET; target++) begin
      burst_left[target] = 0;
      changed_before[target] = 1'b0;
    end
    errors = 0;
    reported = 0;
    reset_left = FIRST_RESET_CYCLES;
    valid_gap = 0;
    hold_target = -1;
    hold_left = 0;
    hold_fresh = 1'b0;
    drain_left = 0;
    window_seen = 1'b0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);

      // Compare what the last edge gave, from the first edge after the first reset
      if (cycle > FIRST_RESET_CYCLES) begin
        replay_edges++;
        compare("announced", replay, announced_mismatches);
        if (hold_target < 0 && drain_left == 0) begin
          reference_edges++;
          compare("live", reference, live_mismatches);
        end else if (reference != replay) begin
          window_seen = 1'b1;
        end
      end

      // Close a held window once its catch-up strobe has drained
      if (drain_left > 0) begin
        drain_left--;
        if (drain_left == 0 && window_seen)
          seen_windows++;
      end

      // Start a short reset of one or two edges, with new reset values for the store
      reset_before = !core_rst_n;
      if (reset_left == 0 && !reset_before && hold_target < 0 && drain_left == 0 && cycle > FIRST_RESET_CYCLES
          && chance(400)) begin
        reset_left = pick(1, 2);
        short_resets[reset_left]++;
        for (int index = 0; index < COEFFICIENTS; index++)
          coef_reset[16 * index +: 16] = random_word();
        for (int index = 0; index < TAP_COUNT; index++)
          taps_reset[16 * index +: 16] = random_word();
      end
      core_rst_n = reset_left == 0;
      if (reset_left > 0)
        reset_left--;

      // Drive random samples with valid gaps, none during a reset
      if (valid_gap > 0)
        valid_gap--;
      else if (chance(20))
        valid_gap = pick(1, 12);
      deskew_valid = core_rst_n && valid_gap == 0 && !chance(8);
      for (int lane = 0; lane < 4; lane++)
        deskew_sample[12 * lane +: 12] = 12'(random_number());

      // Start a held window on one channel or on the taps
      if (core_rst_n && !reset_before && hold_target < 0 && drain_left == 0 && cycle > FIRST_RESET_CYCLES
          && chance(150)) begin
        hold_target = pick(0, TAPS_TARGET);
        hold_left = pick(2, 12);
        hold_fresh = 1'b1;
        window_seen = 1'b0;
        hold_windows++;
      end

      // End a held window with its catch-up strobe
      catch_up = -1;
      if (hold_target >= 0 && hold_left == 0) begin
        catch_up = hold_target;
        hold_target = -1;
        drain_left = DRAIN_CYCLES;
      end

      strobe = '0;

      // The store loads its reset values at every reset edge, with its strobes up in the next cycle
      if (reset_before) begin
        coef_live = coef_reset;
        taps_live = taps_reset;
        strobe = '1;
        for (int target = 0; target <= TAPS_TARGET; target++) begin
          burst_left[target] = 0;
          changed_before[target] = 1'b0;
        end
      end else begin

        // Change random channels and taps, with the strobe up in the same cycle as the new value
        for (int target = 0; target <= TAPS_TARGET; target++) begin
          if (burst_left[target] > 0) begin
            burst_left[target]--;
            change = 1'b1;
          end else if (chance(200)) begin
            burst_left[target] = pick(1, 5);
            change = 1'b1;
          end else begin
            change = chance(target == TAPS_TARGET ? 16 : 12);
          end

          // Change the held target in the window's first cycle and at random later, never with a strobe
          if (target == hold_target)
            change = hold_fresh || chance(2);
          if (target == catch_up)
            change = 1'b0;

          if (change) begin
            if (target == TAPS_TARGET) begin
              last_word = pick(0, TAP_COUNT - 1);
              for (int index = 0; index < TAP_COUNT; index++)
                if (chance(2) || index == last_word)
                  taps_live[16 * index +: 16] = random_word();
            end else begin
              last_word = pick(0, CHANNEL_WORDS - 1);
              for (int index = 0; index < CHANNEL_WORDS; index++)
                if (chance(2) || index == last_word)
                  coef_live[16 * (CHANNEL_WORDS * target + index) +: 16] = random_word();
            end
            changes++;
            if (changed_before[target])
              consecutive_changes++;
            if (!deskew_valid)
              gap_changes++;
            if (target == hold_target)
              held_changes++;
            else
              strobe[target] = 1'b1;
          end
          changed_before[target] = change;
        end

        if (catch_up >= 0)
          strobe[catch_up] = 1'b1;
        if (hold_target >= 0) begin
          hold_fresh = 1'b0;
          hold_left--;
        end
      end

      // Delay the strobes when asked, to show that a late strobe is caught
      for (int delay = MAX_STROBE_DELAY; delay > 0; delay--)
        strobe_history[delay] = strobe_history[delay-1];
      strobe_history[0] = strobe;
      coef_reload = strobe_history[strobe_delay][CHANNELS-1:0];
      taps_reload = strobe_history[strobe_delay][TAPS_TARGET];

      // Keep what the gates of release 1.3 would load
      for (int channel = 0; channel < CHANNELS; channel++)
        if (coef_reload[channel] || !core_rst_n)
          coef_announced[CHANNEL_WORDS * 16 * channel +: CHANNEL_WORDS * 16] =
            coef_live[CHANNEL_WORDS * 16 * channel +: CHANNEL_WORDS * 16];
      if (taps_reload || !core_rst_n)
        taps_announced = taps_live;

      if (cycle % 5000 == 4999)
        $display("reload: cycle %0d, %0d edges, %0d changes, %0d held windows, %0d resets, %0d mismatches",
                 cycle + 1, replay_edges, changes, hold_windows, short_resets[1] + short_resets[2], errors);
    end

    // Require every kind of event, so that a quiet run cannot pass
    require(replay_edges, "compared edge");
    require(reference_edges, "edge compared on the live values");
    require(changes, "change");
    require(consecutive_changes, "change in consecutive cycles");
    require(gap_changes, "change during a valid gap");
    require(short_resets[1], "reset of one edge");
    require(short_resets[2], "reset of two edges");
    require(held_changes, "change with the strobe held low");
    require(seen_windows, "held window visible at the outputs");

    $display("reload: %0d edges against the announced values, %0d against the live values", replay_edges,
             reference_edges);
    $display("reload: %0d changes, %0d in consecutive cycles, %0d during valid gaps, %0d with the strobe held low",
             changes, consecutive_changes, gap_changes, held_changes);
    $display("reload: %0d one-edge and %0d two-edge resets, %0d held windows, %0d visible at the outputs",
             short_resets[1], short_resets[2], hold_windows, seen_windows);
    $display("reload: %0d mismatches against the live values, %0d against the announced values", live_mismatches,
             announced_mismatches);
    if (errors == 0) begin
      $display("reload: PASS (%0d edges, %0d changes)", replay_edges, changes);
      $finish;
    end else begin
      $display("reload: FAIL %0d", errors);
      $fatal(1);
    end
  end

endmodule
