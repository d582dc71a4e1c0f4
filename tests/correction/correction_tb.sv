// Correction pipeline frozen cases

module correction_tb #(
  parameter int DIFFERENTIATOR_TAPS = 7
);
  timeunit 1ns;
  timeprecision 1ps;

  `include "tests/cases/frozen_tone/case.svh"
  `include "tests/cases/frozen_random/case.svh"

  localparam int TAP_COUNT = (DIFFERENTIATOR_TAPS - 1) / 2;
  localparam int LOOKAHEAD = (TAP_COUNT + 3) / 4;
  localparam int COEFFICIENTS = 28;
  localparam int FLUSH_CYCLES = 40;

  logic                    core_clk;
  logic                    core_rst_n;
  logic                    deskew_valid;
  logic [47:0]             deskew_sample;
  logic [COEFFICIENTS*16-1:0] coef_live;
  logic [TAP_COUNT*16-1:0] taps_live;
  logic [63:0]             out_data;
  logic                    out_valid_raw;
  logic [63:0]             capture_out;
  logic [63:0]             capture_ref;
  logic                    capture_valid;

  logic [63:0] lane_words [4][$];
  logic [63:0] coefficient_words [$];
  logic [63:0] tap_words [$];
  logic [63:0] expected_out [$];
  logic [63:0] expected_ref [$];

  string case_name;
  bit    checking;
  int    cycle;
  int    errors;
  int    case_errors;
  int    output_count;
  int    first_input_cycle;
  int    first_output_cycle;
  int    latency;

  always #500ps core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle++;

  correction_pipeline #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .deskew_valid  (deskew_valid),
    .deskew_sample (deskew_sample),
    .coef_live     (coef_live),
    .taps_live     (taps_live),
    .out_data      (out_data),
    .out_valid_raw (out_valid_raw),
    .capture_out   (capture_out),
    .capture_ref   (capture_ref),
    .capture_valid (capture_valid)
  );

  // Read one case file, one word a line after the title comment
  task automatic load(input string path, input int expected, ref logic [63:0] words [$]);
    int file;
    string line;
    logic [63:0] value;

    words.delete();
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "correction: FAIL, cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1)
        words.push_back(value);
      else if (line != "\n" && line != "")
        $fatal(1, "correction: FAIL, unparsed line in %s: %s", path, line);
    end
    $fclose(file);
    if (words.size() != expected)
      $fatal(1, "correction: FAIL, %s holds %0d words, expected %0d", path, words.size(), expected);
  endtask

  // Flip one expected bit of the first case on request
  task automatic corrupt(input string plusarg, input string name, ref logic [63:0] words [$]);
    int index;

    if (case_name == "frozen_tone" && $value$plusargs({plusarg, "=%d"}, index)) begin
      if (index < 0 || index >= words.size())
        $fatal(1, "correction: FAIL, +%s=%0d is outside %s", plusarg, index, name);
      words[index][0] = ~words[index][0];
      $display("correction: bit 0 of word %0d of %s flipped", index, name);
    end
  endtask

  // Compare every valid output word with the expected words of its cycle
  always @(negedge core_clk) begin
    if (checking && out_valid_raw !== 1'b0) begin
      if (output_count == 0) begin
        first_output_cycle = cycle;
        if (first_output_cycle - first_input_cycle != latency) begin
          case_errors++;
          $display("correction: %s first output %0d cycles after the first input, expected %0d",
                   case_name, first_output_cycle - first_input_cycle, latency);
        end
      end
      if (output_count < expected_out.size()) begin
        if (out_valid_raw !== 1'b1 || out_data !== expected_out[output_count]) begin
          case_errors++;
          if (case_errors <= 10)
            $display("correction: %s word %0d out_data %016h, expected %016h", case_name, output_count, out_data,
                     expected_out[output_count]);
        end
        if (capture_ref !== expected_ref[output_count]) begin
          case_errors++;
          if (case_errors <= 10)
            $display("correction: %s word %0d capture_ref %016h, expected %016h", case_name, output_count,
                     capture_ref, expected_ref[output_count]);
        end
      end
      output_count++;
    end
  end

  // Run one frozen case from reset
  task automatic run_case(input string name, input int entries, input int words);
    string folder;
    string verdict;

    case_name = name;
    folder = {"tests/cases/", name};

    // Read the stimulus and the expected words
    for (int lane = 0; lane < 4; lane++)
      load($sformatf("%s/lane%0d.hex", folder, lane), entries, lane_words[lane]);
    load({folder, "/coef.hex"}, COEFFICIENTS, coefficient_words);
    load($sformatf("%s/taps%0d.hex", folder, DIFFERENTIATOR_TAPS), TAP_COUNT, tap_words);
    load($sformatf("%s/out%0d.hex", folder, DIFFERENTIATOR_TAPS), words, expected_out);
    load($sformatf("%s/ref%0d.hex", folder, DIFFERENTIATOR_TAPS), words, expected_ref);
    corrupt("corrupt_out", $sformatf("out%0d.hex", DIFFERENTIATOR_TAPS), expected_out);
    corrupt("corrupt_ref", $sformatf("ref%0d.hex", DIFFERENTIATOR_TAPS), expected_ref);

    // Set the coefficients and taps, then reset
    @(negedge core_clk);
    for (int index = 0; index < COEFFICIENTS; index++)
      coef_live[16 * index +: 16] = coefficient_words[index][15:0];
    for (int index = 0; index < TAP_COUNT; index++)
      taps_live[16 * index +: 16] = tap_words[index][15:0];
    deskew_valid = 1'b0;
    deskew_sample = '0;
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge core_clk);
    core_rst_n = 1'b1;

    // Flush the histories with invalid cycles
    repeat (FLUSH_CYCLES)
      @(negedge core_clk);

    case_errors = 0;
    output_count = 0;
    checking = 1'b1;

    // Drive the earlier and the later sample of every entry
    first_input_cycle = cycle;
    for (int entry = 0; entry < entries; entry++) begin
      for (int half = 0; half < 2; half++) begin
        deskew_valid = 1'b1;
        for (int lane = 0; lane < 4; lane++)
          deskew_sample[12 * lane +: 12] = lane_words[lane][entry][12 * half +: 12];
        @(negedge core_clk);
      end
    end
    deskew_valid = 1'b0;
    deskew_sample = '0;

    // Drain the pipeline
    repeat (FLUSH_CYCLES)
      @(negedge core_clk);
    checking = 1'b0;

    if (output_count < words) begin
      case_errors++;
      $display("correction: %s gave %0d valid words, expected at least %0d", name, output_count, words);
    end
    verdict = case_errors == 0 ? "matches" : "MISMATCH";
    $display("correction: %s at %0d taps %s, %0d words compared, latency %0d cycles", name,
             DIFFERENTIATOR_TAPS, verdict, words, first_output_cycle - first_input_cycle);
    errors += case_errors;
  endtask

  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    deskew_valid = 1'b0;
    deskew_sample = '0;
    coef_live = '0;
    taps_live = '0;
    checking = 1'b0;
    cycle = 0;
    errors = 0;
    first_output_cycle = 0;

    // Expect out_data 10 + L cycles after deskew_sample
    if (!$value$plusargs("latency=%d", latency))
      latency = 10 + LOOKAHEAD;

    run_case("frozen_tone", FROZEN_TONE_LANE_ENTRIES, FROZEN_TONE_OUTPUT_WORDS);
    run_case("frozen_random", FROZEN_RANDOM_LANE_ENTRIES, FROZEN_RANDOM_OUTPUT_WORDS);

    if (errors == 0) begin
      $display("correction: PASS at %0d taps, both frozen cases bit for bit", DIFFERENTIATOR_TAPS);
      $finish;
    end else begin
      $fatal(1, "correction: FAIL at %0d taps, %0d mismatches", DIFFERENTIATOR_TAPS, errors);
    end
  end

endmodule
