// Estimator block cases

module estimator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "tests/cases/estimator_block/case.svh"

  localparam string FOLDER = "tests/cases/estimator_block";
  localparam int BLOCKS = ESTIMATOR_BLOCK_BLOCKS;
  localparam int WORDS = 256;
  localparam int ACCUMULATORS = 28;
  localparam int SETTLE_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 8000;

  logic                          core_clk;
  logic                          core_rst_n;
  logic [63:0]                   capture_out;
  logic [63:0]                   capture_ref;
  logic                          capture_valid;
  logic [19:0]                   step_shift;
  logic                          acc_load;
  logic [ACCUMULATORS*24-1:0]    acc_load_value;
  logic [ACCUMULATORS*24-1:0]    acc_value;
  logic [ACCUMULATORS*16-1:0]    coef_live;
  logic [15:0]                   status_blocks;
  logic [5:0]                    status_power;
  logic [5:0]                    status_shift;
  logic                          status_low_power;
  logic                          status_busy;

  logic [63:0] output_words [$];
  logic [63:0] reference_words [$];
  logic [63:0] before_words [$];
  logic [63:0] after_words [$];
  logic [63:0] shift_words [$];
  logic [63:0] status_words [$];

  int cycle;
  int errors;
  int block_cycles;
  int next_block_cycles;
  int finished;
  int status_cycle;
  int last_status_cycle;
  int first_word_cycle [BLOCKS];

  always #500ps core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle++;

  estimator dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .capture_out      (capture_out),
    .capture_ref      (capture_ref),
    .capture_valid    (capture_valid),
    .aligned          (1'b1),
    .step_shift       (step_shift),
    .freeze           (1'b0),
    .coef_write       (1'b0),
    .coef_write_index (5'd0),
    .coef_write_value (16'h0000),
    .taps_changed     (1'b0),
    .swap_hold        (1'b0),
    .acc_load         (acc_load),
    .acc_load_value   (acc_load_value),
    .acc_value        (acc_value),
    .coef_live        (coef_live),
    .status_blocks    (status_blocks),
    .status_power     (status_power),
    .status_shift     (status_shift),
    .status_low_power (status_low_power),
    .status_busy      (status_busy)
  );

  // Read one case file, one word a line after the title comment
  task automatic load(input string name, input int expected, ref logic [63:0] words [$]);
    int file;
    string line;
    logic [63:0] value;
    string path;

    path = {FOLDER, "/", name};
    words.delete();
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "estimator: FAIL, cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value);
      else if (line != "\n" && line != "")
        $fatal(1, "estimator: FAIL, unparsed line in %s: %s", path, line);
    end
    $fclose(file);
    if (words.size() != expected)
      $fatal(1, "estimator: FAIL, %s holds %0d words, expected %0d", path, words.size(), expected);
  endtask

  // Flip one expected bit on request
  task automatic corrupt(input string plusarg, input string name, ref logic [63:0] words [$]);
    int index;

    if ($value$plusargs({plusarg, "=%d"}, index)) begin
      if (index < 0 || index >= words.size())
        $fatal(1, "estimator: FAIL, +%s=%0d is outside %s", plusarg, index, name);
      words[index][0] = ~words[index][0];
      $display("estimator: bit 0 of word %0d of %s flipped", index, name);
    end
  endtask

  // Load the accumulators and the shifts of one block
  task automatic load_block(input int block);
    @(negedge core_clk);
    step_shift = shift_words[block][19:0];
    for (int index = 0; index < ACCUMULATORS; index++)
      acc_load_value[24 * index +: 24] = before_words[ACCUMULATORS * block + index][23:0];
    acc_load = 1'b1;
    @(negedge core_clk);
    acc_load = 1'b0;
  endtask

  // Settle with full-scale words that must not reach the block
  task automatic settle();
    capture_valid = 1'b1;
    capture_out = {4{16'h8000}};
    capture_ref = {4{16'h8000}};
    repeat (SETTLE_CYCLES)
      @(negedge core_clk);
  endtask

  // Drive the 256 captured words of one block
  task automatic capture_block(input int block);
    capture_valid = 1'b1;
    first_word_cycle[block] = cycle;
    for (int word = 0; word < WORDS; word++) begin
      capture_out = output_words[WORDS * block + word];
      capture_ref = reference_words[WORDS * block + word];
      @(negedge core_clk);
    end
  endtask

  task automatic stop_capture();
    capture_valid = 1'b0;
    capture_out = '0;
    capture_ref = '0;
  endtask

  // Wait for the status of one block
  task automatic wait_block(input int block, input int count, output int status_cycle);
    while (status_blocks !== 16'(count)) begin
      if (cycle - first_word_cycle[block] > WATCHDOG_CYCLES)
        $fatal(1, "estimator: FAIL, block %0d not finished %0d cycles after its first word", block, WATCHDOG_CYCLES);
      @(negedge core_clk);
    end
    status_cycle = cycle;
  endtask

  // Compare the accumulators, the status and its cycle with the expected values
  task automatic check_block(input string run, input int block, input string reference, input int measured,
                             input int expected_cycles);
    int block_errors;
    logic [19:0] status_word;
    string verdict;

    block_errors = 0;

    for (int index = 0; index < ACCUMULATORS; index++) begin
      logic [23:0] expected;

      expected = after_words[ACCUMULATORS * block + index][23:0];
      if (acc_value[24 * index +: 24] !== expected) begin
        block_errors++;
        $display("estimator: %s block %0d accumulator %0d (channel %0d, term %0d) is %06h, expected %06h",
                 run, block, index, index / 7, index % 7, acc_value[24 * index +: 24], expected);
      end
    end

    status_word = status_words[block][19:0];
    if (status_power !== status_word[5:0]) begin
      block_errors++;
      $display("estimator: %s block %0d status_power is %0d, expected %0d", run, block, status_power,
               status_word[5:0]);
    end
    if (status_shift !== status_word[11:6]) begin
      block_errors++;
      $display("estimator: %s block %0d status_shift is %0d, expected %0d", run, block, status_shift,
               status_word[11:6]);
    end
    if (status_low_power !== status_word[12]) begin
      block_errors++;
      $display("estimator: %s block %0d status_low_power is %b, expected %b", run, block, status_low_power,
               status_word[12]);
    end

    if (measured != expected_cycles) begin
      block_errors++;
      $display("estimator: %s block %0d status changed %0d cycles after %s, expected %0d", run, block, measured,
               reference, expected_cycles);
    end

    verdict = block_errors == 0 ? "matches" : "MISMATCH";
    $display("estimator: %s block %0d %s, B %0d, s_t %0d, low power %b, status %0d cycles after %s", run, block,
             verdict, status_power, status_shift, status_low_power, measured, reference);
    errors += block_errors;
  endtask

  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    capture_out = '0;
    capture_ref = '0;
    capture_valid = 1'b0;
    step_shift = '0;
    acc_load = 1'b0;
    acc_load_value = '0;
    cycle = 0;
    errors = 0;

    finished = 0;

    // Expect the status one cycle after t = 2175, with t = 0 three cycles after word 255
    if (!$value$plusargs("block_cycles=%d", block_cycles))
      block_cycles = 2434;

    // Expect a block that waited to start two cycles after t = 2175 of the one before
    if (!$value$plusargs("next_block_cycles=%d", next_block_cycles))
      next_block_cycles = 2177;

    // Read the cases
    load("capture_out.hex", WORDS * BLOCKS, output_words);
    load("capture_ref.hex", WORDS * BLOCKS, reference_words);
    load("acc_before.hex", ACCUMULATORS * BLOCKS, before_words);
    load("acc_after.hex", ACCUMULATORS * BLOCKS, after_words);
    load("step_shift.hex", BLOCKS, shift_words);
    load("status.hex", BLOCKS, status_words);
    corrupt("corrupt_acc", "acc_after.hex", after_words);
    corrupt("corrupt_status", "status.hex", status_words);

    // Reset the core
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);

    // Run each block alone, so that they alternate between the capture pairs
    for (int block = 0; block < BLOCKS; block++) begin
      load_block(block);
      settle();
      capture_block(block);
      stop_capture();
      finished++;
      wait_block(block, finished, status_cycle);
      check_block("separate", block, "word 0", status_cycle - first_word_cycle[block], block_cycles);
    end

    // Capture the first two blocks back to back
    load_block(0);
    settle();
    capture_block(0);
    capture_block(1);
    stop_capture();
    finished++;
    wait_block(0, finished, status_cycle);
    check_block("overlapped", 0, "word 0", status_cycle - first_word_cycle[0], block_cycles);

    // Load each next block while it waits, and capture the one after it during its processing
    for (int block = 1; block < BLOCKS; block++) begin
      last_status_cycle = status_cycle;
      load_block(block);
      if (block + 1 < BLOCKS) begin
        settle();
        capture_block(block + 1);
        stop_capture();
      end
      finished++;
      wait_block(block, finished, status_cycle);
      check_block("overlapped", block, "the last status", status_cycle - last_status_cycle, next_block_cycles);
    end

    if (errors == 0) begin
      $display("estimator: PASS, %0d blocks bit for bit, separate and overlapped", BLOCKS);
      $finish;
    end else begin
      $fatal(1, "estimator: FAIL, %0d mismatches over %0d blocks, separate and overlapped", errors, BLOCKS);
    end
  end

endmodule
