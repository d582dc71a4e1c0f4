// Unknown control outputs after reset

`timescale 1ns / 10ps

module xprop_tb;

    localparam int RUN_CYCLES = 600;
    localparam int WARM_CYCLES = 200;
    localparam int MARKER_PERIOD = 16;
    localparam real LANE_PHASE [4] = '{0.0, 0.35, 0.8, 1.25};

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic [3:0]  lane_clk = '0;
    logic [3:0]  lane_rst_n = '0;
    logic [23:0] lane_data [4];
    logic [3:0]  lane_marker = '0;
    logic        cfg_in_valid = 1'b0;
    logic [31:0] cfg_in_data = '0;
    wire         cfg_in_ready;
    wire         cfg_out_valid;
    wire  [31:0] cfg_out_data;
    wire  [63:0] out_data;
    wire         out_valid;
    wire  [15:0] scan_out;

    int cycle;
    int errors;
    int responses;
    int first_valid = -1;
    bit checking;
    bit lanes_settled;

    // Run the core at 1 GHz and each lane at 500 MHz with its own phase
    always #0.5 core_clk = ~core_clk;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        int entry = 0;

        initial begin
            lane_data[lane] = '0;
            #(LANE_PHASE[lane]);
            forever begin
                #1 lane_clk[lane] = ~lane_clk[lane];
            end
        end

        // Change the data half way into the window after each rising edge
        always @(posedge lane_clk[lane]) begin
            #0.5;
            entry++;
            lane_data[lane] <= {12'(2 * entry + 1 + 100 * lane), 12'(2 * entry + 100 * lane)};
            lane_marker[lane] <= entry % MARKER_PERIOD == 0;
        end
    end

`ifdef XPROP_GATE_CHECK
    logic core_reset_n;
    int unsigned reset_edges;
    real first_reset_edge = -1.0;

    // Take the core reset as the block's gates see it
`ifdef XPROP_NETLIST
    assign core_reset_n = dut.\u_core_reset.u_reset_select .Y;
`else
    assign core_reset_n = dut.core_rst_sync_n;
`endif

    always @(posedge core_clk) begin
        if (core_reset_n === 1'b0) begin
            reset_edges++;
            if (first_reset_edge < 0.0) begin
                first_reset_edge = $realtime;
            end
        end
    end
`endif

    kolding_cal dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .lane_clk0     (lane_clk[0]),
        .lane_clk1     (lane_clk[1]),
        .lane_clk2     (lane_clk[2]),
        .lane_clk3     (lane_clk[3]),
        .lane_rst_n0   (lane_rst_n[0]),
        .lane_rst_n1   (lane_rst_n[1]),
        .lane_rst_n2   (lane_rst_n[2]),
        .lane_rst_n3   (lane_rst_n[3]),
        .lane_data0    (lane_data[0]),
        .lane_data1    (lane_data[1]),
        .lane_data2    (lane_data[2]),
        .lane_data3    (lane_data[3]),
        .lane_marker0  (lane_marker[0]),
        .lane_marker1  (lane_marker[1]),
        .lane_marker2  (lane_marker[2]),
        .lane_marker3  (lane_marker[3]),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_ready (1'b1),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Check the control outputs in the middle of every core cycle
    always @(negedge core_clk) begin
        if (checking) begin
            check_known("cfg_in_ready", cfg_in_ready);
            check_known("cfg_out_valid", cfg_out_valid);
            check_known("out_valid", out_valid);
            if (lanes_settled) begin
                for (int chain = 0; chain < 4; chain++) begin
                    check_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
                end
            end
            if (out_valid === 1'b1 && first_valid < 0) begin
                first_valid = cycle;
                $display("xprop: out_valid first high %0d cycles after the core reset", cycle);
            end
            if (cfg_out_valid === 1'b1) begin
                responses++;
                check_known("cfg_out_data[14]", cfg_out_data[14]);
                check_known("cfg_out_data[15]", cfg_out_data[15]);
            end
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 0);

        // Assert both resets with every clock running
        // +skip_core_reset leaves the core reset out, which must fail.
        #2.2;
        core_rst_n = $test$plusargs("skip_core_reset");
        checking = 1'b1;
        $display("xprop: core reset %s at %0t", core_rst_n ? "left out" : "asserted", $realtime);
        repeat (10) @(posedge core_clk);
        lane_rst_n = '1;
        repeat (10) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        $display("xprop: resets released at %0t", $realtime);

        // Send a few commands while the lanes align
        for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
            @(posedge core_clk);
            if (cycle == WARM_CYCLES) begin
                lanes_settled = 1'b1;
                $display("xprop: %0d cycles after the reset, scan outputs of the lane chains checked from here", cycle);
            end
            if (cfg_in_valid && cfg_in_ready === 1'b1) begin
                cfg_in_valid <= 1'b0;
            end else if (!cfg_in_valid && cycle % 100 == 50) begin
                cfg_in_valid <= 1'b1;
                cfg_in_data <= cycle % 200 == 50 ? 32'h6000_0000 : 32'h5000_0000;
            end
            if (cycle % 100 == 0) begin
                $display("xprop: cycle %0d, %0d responses, %0d errors", cycle, responses, errors);
            end
        end

        // Give the verdict
        if (first_valid < 0) begin
            $display("xprop: NOTE out_valid never rose, so no aligned output was seen");
        end
        if (responses == 0) begin
            $error("xprop: no response came back");
            errors++;
        end
`ifdef XPROP_GATE_CHECK
        check_gates();
`endif
        if (errors == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL with %0d errors", errors);
            $fatal(1, "unknown control outputs");
        end
        $finish;
    end

`ifdef XPROP_GATE_CHECK
    // Hold every gate's checks to the reset edges of the core clock
    // A gate checked at fewer edges has another clock or a stopped one, and counts as failed.
    task automatic check_gates();
        int unsigned gates = 0;
        int unsigned failed = 0;
        real first_time = -1.0;
        string first_gate;

        foreach (gate_check_pkg::edges[name]) begin
            gates++;
            $display("xprop: gate %s", name);
            if (gate_check_pkg::failures[name] > 0) begin
                failed++;
                if (first_time < 0.0 || gate_check_pkg::first_failure[name] < first_time) begin
                    first_time = gate_check_pkg::first_failure[name];
                    first_gate = name;
                end
            end else if (gate_check_pkg::edges[name] != reset_edges) begin
                failed++;
                $display("xprop: FAIL gate %s checked at %0d of %0d reset edges",
                         name, gate_check_pkg::edges[name], reset_edges);
            end
        end
        $display("xprop: gate check, %0d gates, %0d core clock edges in the core reset, %0d gates failed",
                 gates, reset_edges, failed);
        if (reset_edges > 0) begin
            $display("xprop: first core clock edge in the core reset at %0t", first_reset_edge);
        end
        if (first_time >= 0.0) begin
            $display("xprop: first enable not 1 at %0t (gate %s)", first_time, first_gate);
        end
        if (gates == 0) begin
            $display("xprop: FAIL no clock gate found");
            errors++;
        end
`ifdef XPROP_GATE_LIST
        check_gate_list();
`endif
        if (reset_edges == 0) begin
            $display("xprop: FAIL no core clock edge seen in the core reset");
            errors++;
        end
        errors += failed;
    endtask

`ifdef XPROP_GATE_LIST
    // Find each clock gate of the RTL among the probed netlist cells
    // A gate counts once, whatever cell synthesis mapped it to, so a gate without a probe fails.
    task automatic check_gate_list();
        int unsigned found_gates = 0;

        foreach (gate_list_pkg::expected[index]) begin
            string gate = gate_list_pkg::expected[index];
            string prefix = {gate, "."};
            int unsigned probes = 0;

            foreach (gate_check_pkg::edges[name]) begin
                if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix) begin
                    probes++;
                end
            end
            if (probes == 1) begin
                found_gates++;
            end else begin
                $display("xprop: FAIL clock gate %s of the RTL has %0d probed cells in the netlist", gate, probes);
                errors++;
            end
        end
        $display("xprop: gate list, %0d of %0d clock gates of the RTL found as probed cells",
                 found_gates, gate_list_pkg::expected.size());
    endtask
`endif
`endif

    // Report an output that is unknown
    task automatic check_known(string name, logic value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 20) begin
                $error("xprop: %s is %b at %0t", name, value, $realtime);
            end
        end
    endtask

endmodule
