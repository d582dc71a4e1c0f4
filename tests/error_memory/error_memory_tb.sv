// Filtered-error memory check

module error_memory_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  localparam int WORDS = 256;
  localparam int READ_WORDS = 244;
  localparam int WRITE_TO_READ = 56;

  longint cycle;
  int     idle_cycles;
  bit     started;
  int     run_words;
  longint last_write;
  bit     reading;
  longint next_read;
  int     next_read_word;
  int     runs;
  int     dropped_runs;
  int     read_passes;

  initial begin
    cycle = 0;
    idle_cycles = 0;
    started = 1'b0;
    run_words = 0;
    last_write = 0;
    reading = 1'b0;
    next_read = 0;
    next_read_word = 0;
    runs = 0;
    dropped_runs = 0;
    read_passes = 0;
  end

  function automatic void violation(input string message);
    $display("BENCH FAIL %0t: error memory: %s", $realtime, message);
    $error("error memory: %s", message);
  endfunction

  // Check every access against the block's schedule
  // Pass 1 writes words 255 down to 0, one every fourth cycle (t = 13 + 4n), and pass 2 reads
  // words 0 to 243 from 56 cycles after the last write (t = 1089 + 4n). A swap hold or a core
  // reset may cut either sequence short, after which the next write must start a new run.
  always @(posedge clk) begin
    bit writing;
    bit reading_now;

    cycle++;
    writing = ce_in === 1'b1 && we_in === 1'b1;
    reading_now = ce_in === 1'b1 && we_in !== 1'b1;

    // Start once the memory has been idle for 16 cycles, which the power-up reset ensures,
    // because the state before that reset is random
    if (!started) begin
      idle_cycles = (ce_in === 1'b0) ? idle_cycles + 1 : 0;
      started = idle_cycles >= 16;
    end else begin

      // End a read pass that a drop cut short
      if (reading && cycle > next_read) begin
        reading = 1'b0;
        if (next_read_word < READ_WORDS)
          dropped_runs++;
      end

      // Follow the writes of pass 1
      if (writing) begin
        if (run_words > 0 && run_words < WORDS && cycle == last_write + 4) begin
          if (addr_in !== 8'(WORDS - 1 - run_words))
            violation($sformatf("write %0d of the run went to word %0d, expected word %0d",
                                run_words + 1, addr_in, WORDS - 1 - run_words));
          run_words++;
        end else begin
          if (run_words > 0 && run_words < WORDS && cycle < last_write + 4)
            violation($sformatf("word %0d written %0d cycles after word %0d, expected 4",
                                addr_in, cycle - last_write, WORDS - run_words));
          else if (run_words > 0 && run_words < WORDS)
            dropped_runs++;
          if (addr_in !== 8'(WORDS - 1))
            violation($sformatf("word %0d written outside a run, which must start at word 255", addr_in));
          if (reading)
            violation($sformatf("word %0d written while pass 2 reads", addr_in));
          run_words = 1;
          runs++;
          reading = 1'b0;
        end
        last_write = cycle;
        if (run_words == WORDS) begin
          reading = 1'b1;
          next_read = cycle + WRITE_TO_READ;
          next_read_word = 0;
          $display("%0t: error memory: run %0d wrote words 255 to 0, %0d runs dropped so far",
                   $realtime, runs, dropped_runs);
        end
      end

      // Follow the reads of pass 2
      if (reading_now) begin
        if (!reading || cycle != next_read)
          violation($sformatf("word %0d read outside pass 2's schedule", addr_in));
        else if (addr_in !== 8'(next_read_word))
          violation($sformatf("pass 2 read word %0d, expected word %0d", addr_in, next_read_word));
        next_read += 4;
        next_read_word++;
        if (next_read_word == READ_WORDS) begin
          reading = 1'b0;
          read_passes++;
        end
      end
    end
  end

  // Fail a run that never exercised the rule, after the bench's own verdict
  final begin
    if (read_passes == 0)
      $display("BENCH FAIL error memory: no block completed both passes, %0d runs of writes seen", runs);
  end

endmodule

// Top-level bench with the check on the error memory's macro
module error_memory_tb;
  kolding_cal_tb bench ();
endmodule

bind fakeram7_256x32 error_memory_check check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
