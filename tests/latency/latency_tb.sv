// Read-to-output latency probe

module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ALIGNMENTS = 4;
  localparam int ENTRIES_PER_ALIGNMENT = 300;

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
  logic [63:0] out_data;
  logic        out_valid;
  logic [15:0] scan_out;

  int lane_stretch_ps [4];
  int lane_stretch_request [4];
  int lane_mode [4];
  int lane_entries [4];
  realtime lane_first_edge [4];
  int limit;
  int errors;
  int worst_later;
  int worst_earlier;
  int measured;
  real period_ns;
  int core_half_ps;

  initial begin
    core_clk = 1'b0;
    core_rst_n = 1'b1;
    lane_rst_n = 4'hf;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    errors = 0;
    worst_later = 0;
    worst_earlier = 0;
    measured = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_stretch_ps[lane] = 0;
      lane_stretch_request[lane] = 0;
      lane_mode[lane] = 0;
    end
    if (!$value$plusargs("limit=%d", limit))
      limit = 16;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_half_ps = int'(period_ns * 500.0);
    $display("latency: core_clk period %0d ps", 2 * core_half_ps);
  end

  // Run the core clock at the period given, and each lane clock at half its rate
  initial begin
    wait (core_half_ps > 0);
    forever #(core_half_ps * 1ps) core_clk = ~core_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_gen
    lane_source #(.LANE(lane)) source (
      .half_ps(2 * core_half_ps),
      .stretch_ps(lane_stretch_ps[lane]),
      .stretch_request(lane_stretch_request[lane]),
      .mode(lane_mode[lane]),
      .skew_entries(0),
      .launch_ps(300 + 150 * lane),
      .marker_period(16),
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
    .cfg_out_ready(1'b1),
    .out_data(out_data),
    .out_valid(out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Probe of the four read registers
  logic [3:0]  probe_valid;
  logic [23:0] probe_entry [4];

  assign probe_valid = {dut.u_lane3.read_valid, dut.u_lane2.read_valid, dut.u_lane1.read_valid,
                        dut.u_lane0.read_valid};
  assign probe_entry[0] = dut.u_lane0.read_entry;
  assign probe_entry[1] = dut.u_lane1.read_entry;
  assign probe_entry[2] = dut.u_lane2.read_entry;
  assign probe_entry[3] = dut.u_lane3.read_entry;

  // Stage registers along the path, each with the valid bit of the sample it holds
  localparam int STAGES = 10;

  logic [31:0] stage_value [STAGES][4];
  logic        stage_valid [STAGES];

  for (genvar lane = 0; lane < 4; lane++) begin : stage_gen
    assign stage_value[2][lane] = 32'(dut.u_deskew.deskew_sample[12 * lane +: 12]);
    assign stage_value[3][lane] = 32'(dut.u_correction.u_offset_gain.g_channel[lane].shifted);
    assign stage_value[4][lane] = 32'(dut.u_correction.u_offset_gain.y[16 * lane +: 16]);
    assign stage_value[5][lane] = 32'(dut.u_correction.y_history[1][16 * lane +: 16]);
    assign stage_value[6][lane] = 32'(dut.u_correction.y_history[5][16 * lane +: 16]);
    assign stage_value[7][lane] = 32'(dut.u_correction.g_channel[lane].aligned[1]);
    assign stage_value[8][lane] = 32'(dut.u_correction.corrected[16 * lane +: 16]);
    assign stage_value[9][lane] = 32'(out_data[16 * lane +: 16]);
  end

  assign stage_valid[0] = 1'b0;
  assign stage_valid[1] = 1'b0;
  assign stage_valid[2] = dut.u_deskew.deskew_valid;
  assign stage_valid[3] = dut.u_correction.u_offset_gain.offset_valid;
  assign stage_valid[4] = dut.u_correction.u_offset_gain.y_valid;
  assign stage_valid[5] = dut.u_correction.valid_delay[1];
  assign stage_valid[6] = dut.u_correction.valid_delay[5];
  assign stage_valid[7] = dut.u_correction.valid_delay[6];
  assign stage_valid[8] = dut.u_correction.valid_delay[6 + dut.u_correction.LOOKAHEAD];
  assign stage_valid[9] = out_valid;

  function automatic string stage_register(input int stage);
    case (stage)
      0: return "u_laneN.read_entry";
      1: return "u_deskew.transport_entry";
      2: return "u_deskew.deskew_sample";
      3: return "u_correction.u_offset_gain.g_channel[N].shifted";
      4: return "u_correction.u_offset_gain.y";
      5: return "u_correction.y_history[1]";
      6: return "u_correction.y_history[5]";
      7: return "u_correction.g_channel[N].aligned[1]";
      8: return "u_correction.corrected";
      default: return "out_data";
    endcase
  endfunction

  // Value that a stage holds for a sample, with the coefficients at their reset values
  function automatic logic [31:0] stage_expected(input int stage, input logic [11:0] sample);
    logic signed [15:0] scaled;

    scaled = signed'({sample, 4'h0});
    case (stage)
      0, 1, 2: return 32'(sample);
      3: return 32'(17'(scaled));
      7: return 32'(23'((23'(scaled) <<< 4) + 23'sd8));
      default: return {16'h0000, scaled};
    endcase
  endfunction

  function automatic longint stage_key(input int stage, input int lane, input logic [31:0] value);
    return (longint'(stage) << 40) | (longint'(lane) << 32) | longint'(value);
  endfunction

  // Last edge at which each stage was loaded with each value, and the spread of every stage's edge
  longint stage_edge [longint];
  int stage_lowest [STAGES][4][2];
  int stage_highest [STAGES][4][2];
  int stage_count [4][2];

  initial begin
    for (int stage = 0; stage < STAGES; stage++)
      for (int lane = 0; lane < 4; lane++)
        for (int later = 0; later < 2; later++) begin
          stage_lowest[stage][lane][later] = 1000;
          stage_highest[stage][lane][later] = -1;
        end
    for (int lane = 0; lane < 4; lane++)
      for (int later = 0; later < 2; later++)
        stage_count[lane][later] = 0;
  end

  // Follow each lane's sample through the stages to its output word
  task automatic trace_stages(input logic [95:0] entries, input bit later, input longint load);
    for (int lane = 0; lane < 4; lane++) begin
      logic [11:0] sample;
      int previous;

      sample = later ? entries[24 * lane + 12 +: 12] : entries[24 * lane +: 12];
      previous = -1;
      for (int stage = 0; stage < STAGES; stage++) begin
        longint key;
        int edge_offset;

        key = stage_key(stage, lane, stage_expected(stage, sample));
        if (!stage_edge.exists(key)) begin
          errors++;
          $display("FAIL %0t: lane %0d sample %h never reached %s", $realtime, lane, sample, stage_register(stage));
          return;
        end
        edge_offset = int'(stage_edge[key] - load);
        if (stage == 0 ? edge_offset != 0 : edge_offset <= previous || edge_offset > 40) begin
          errors++;
          $display("FAIL %0t: lane %0d sample %h reached %s at edge %0d, after edge %0d at the stage before",
                   $realtime, lane, sample, stage_register(stage), edge_offset, previous);
          return;
        end
        previous = edge_offset;
        if (edge_offset < stage_lowest[stage][lane][later])
          stage_lowest[stage][lane][later] = edge_offset;
        if (edge_offset > stage_highest[stage][lane][later])
          stage_highest[stage][lane][later] = edge_offset;
      end
      stage_count[lane][later]++;
    end
  endtask

  longint edge_count;
  longint load_edge [$];
  logic [95:0] load_entry [$];
  int pending_later;

  initial begin
    edge_count = 0;
    pending_later = 0;
  end

  function automatic logic [63:0] samples(input logic [95:0] entries, input bit later);
    logic [63:0] word;

    for (int lane = 0; lane < 4; lane++)
      word[16 * lane +: 16] = {later ? entries[24 * lane + 12 +: 12] : entries[24 * lane +: 12], 4'h0};
    return word;
  endfunction

  // Pair each read register load with the output words of its two samples
  always @(posedge core_clk) begin
    edge_count++;

    // Note the edge at which every stage took its value
    for (int lane = 0; lane < 4; lane++) begin
      if (probe_valid[lane] === 1'b1) begin
        stage_edge[stage_key(0, lane, 32'(probe_entry[lane][11:0]))] = edge_count - 1;
        stage_edge[stage_key(0, lane, 32'(probe_entry[lane][23:12]))] = edge_count - 1;
      end
      if (dut.u_deskew.transport_valid[lane] === 1'b1) begin
        stage_edge[stage_key(1, lane, 32'(dut.u_deskew.transport_entry[24 * lane +: 12]))] = edge_count - 1;
        stage_edge[stage_key(1, lane, 32'(dut.u_deskew.transport_entry[24 * lane + 12 +: 12]))] = edge_count - 1;
      end
      for (int stage = 2; stage < STAGES; stage++)
        if (stage_valid[stage] === 1'b1)
          stage_edge[stage_key(stage, lane, stage_value[stage][lane])] = edge_count - 1;
    end

    if (core_rst_n === 1'b0) begin
      load_edge.delete();
      load_entry.delete();
      pending_later = 0;
    end else begin
      if (probe_valid !== 4'h0 && probe_valid !== 4'hf) begin
        errors++;
        $display("FAIL %0t: read registers loaded apart (%b)", $realtime, probe_valid);
      end
      if (probe_valid === 4'hf) begin
        load_edge.push_back(edge_count - 1);
        load_entry.push_back({probe_entry[3], probe_entry[2], probe_entry[1], probe_entry[0]});
      end
      // Forget loads that a loss of alignment kept from the output
      while (load_edge.size() > 0 && out_valid === 1'b1 && pending_later == 0 && edge_count - load_edge[0] > 40) begin
        load_edge.pop_front();
        load_entry.pop_front();
      end
      if (out_valid === 1'b1) begin
        int latency;

        if (load_edge.size() == 0) begin
          errors++;
          $display("FAIL %0t: output word %h without a read register load", $realtime, out_data);
        end else begin
          latency = int'(edge_count - 1 - load_edge[0]);
          trace_stages(load_entry[0], pending_later == 1, load_edge[0]);
          if (out_data !== samples(load_entry[0], pending_later == 1)) begin
            errors++;
            $display("FAIL %0t: output word %h does not carry the %s samples of entry %h", $realtime, out_data,
                     pending_later == 1 ? "later" : "earlier", load_entry[0]);
          end
          if (pending_later == 1) begin
            if (latency > worst_later)
              worst_later = latency;
            measured++;
            load_edge.pop_front();
            load_entry.pop_front();
            pending_later = 0;
          end else begin
            if (latency > worst_earlier)
              worst_earlier = latency;
            pending_later = 1;
          end
        end
      end else if (pending_later == 1) begin
        pending_later = 0;
        load_edge.pop_front();
        load_entry.pop_front();
      end
    end
  end

  // Set freeze so that the coefficients stay at their reset values and the output is x times 16
  task automatic freeze();
    @(posedge core_clk);
    while (cfg_in_ready !== 1'b1)
      @(posedge core_clk);
    #100ps;
    cfg_in_data = 32'h3000_0001;
    cfg_in_valid = 1'b1;
    @(posedge core_clk);
    while (cfg_in_ready !== 1'b1)
      @(posedge core_clk);
    #100ps;
    cfg_in_valid = 1'b0;
  endtask

  initial begin
    $display("latency: elastic-buffer read to out_data, limit %0d cycles", limit);
    #2ns;
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    repeat (8) @(posedge core_clk);
    lane_rst_n = 4'hf;
    repeat (4) @(posedge core_clk);
    #337ps;
    core_rst_n = 1'b1;
    freeze();
    for (int lane = 0; lane < 4; lane++)
      lane_mode[lane] = 1;

    for (int alignment = 0; alignment < ALIGNMENTS; alignment++) begin
      int start;

      start = measured;
      while (measured < start + ENTRIES_PER_ALIGNMENT)
        @(posedge core_clk);
      $display("latency: alignment %0d, %0d entries, largest %0d cycles on the later sample, %0d on the earlier",
               alignment, measured - start, worst_later, worst_earlier);

      // Realign with new lane phases through a reset of every lane
      #173ps;
      lane_rst_n = 4'h0;
      for (int lane = 0; lane < 4; lane++) begin
        lane_stretch_ps[lane] = 137 * (alignment + 1) * (lane + 1) % 700;
        lane_stretch_request[lane]++;
      end
      repeat (20) @(posedge core_clk);
      lane_rst_n = 4'hf;
    end

    $display("FIGURE read_to_output_cycles %0d", worst_later);

    // Give every lane's stages for the measurement report
    for (int lane = 0; lane < 4; lane++)
      for (int later = 0; later < 2; later++) begin
        string sample_name;

        sample_name = later ? "later" : "earlier";
        if (stage_count[lane][later] == 0) begin
          errors++;
          $display("FAIL: no %s sample of lane %0d was traced", sample_name, lane);
        end
        for (int stage = 0; stage < STAGES; stage++)
          $display("LATENCY_STAGE %0d %s %0d %s %0d %0d %0d", lane, sample_name, stage,
                   stage_register(stage), stage_lowest[stage][lane][later], stage_highest[stage][lane][later],
                   stage_count[lane][later]);
      end
    if (measured == 0)
      errors++;
    if (worst_later > limit) begin
      errors++;
      $display("FAIL: the later sample took %0d cycles, above the limit of %0d", worst_later, limit);
    end
    if (errors == 0)
      $display("latency: PASS, %0d entries measured", measured);
    else
      $display("latency: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("latency: FAIL, watchdog");
    $finish;
  end

endmodule
