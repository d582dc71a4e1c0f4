// Scan shift through every chain

`timescale 1ns / 10ps

module scan_tb;

    `include "chains.svh"

    localparam int CHAINS = 16;
    localparam int MARGIN = 100;

    logic        clock = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    int longest;
    int shifts;
    int compared [CHAINS];
    int errors;
    bit driven [CHAINS][$];

    // Drive every clock at 100 MHz, as in shift mode
    always #5 clock = ~clock;

    kolding_cal dut (
        .core_clk      (clock),
        .core_rst_n    (1'b1),
        .lane_clk0     (clock),
        .lane_clk1     (clock),
        .lane_clk2     (clock),
        .lane_clk3     (clock),
        .lane_rst_n0   (1'b1),
        .lane_rst_n1   (1'b1),
        .lane_rst_n2   (1'b1),
        .lane_rst_n3   (1'b1),
        .lane_data0    (24'd0),
        .lane_data1    (24'd0),
        .lane_data2    (24'd0),
        .lane_data3    (24'd0),
        .lane_marker0  (1'b0),
        .lane_marker1  (1'b0),
        .lane_marker2  (1'b0),
        .lane_marker3  (1'b0),
        .cfg_in_valid  (1'b0),
        .cfg_in_data   (32'd0),
        .cfg_in_ready  (),
        .cfg_out_valid (),
        .cfg_out_data  (),
        .cfg_out_ready (1'b0),
        .out_data      (),
        .out_valid     (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    initial begin
        longest = 0;
        foreach (CHAIN_LENGTH[chain]) begin
            longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
        end
        $display("scan: %0d chains, longest %0d flops, %0d shifts", CHAINS, longest, longest + MARGIN);

        // Shift random bits in on the falling edge and read the chain ends before the next one
        for (shifts = 0; shifts < longest + MARGIN; shifts++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shifts >= CHAIN_LENGTH[chain]) begin
                    check_bit(chain, driven[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain]);
                end
                driven[chain].push_back(1'($urandom));
                scan_in[chain] = driven[chain][shifts];
            end
            if (shifts % 200 == 0) begin
                $display("scan: %0d shifts, %0d errors", shifts, errors);
            end
        end

        // Require every chain to have been read
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops, %0d bits compared", chain, CHAIN_LENGTH[chain], compared[chain]);
            if (compared[chain] < MARGIN) begin
                $error("scan: chain %0d compared only %0d bits", chain, compared[chain]);
                errors++;
            end
        end
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL with %0d errors", errors);
            $fatal(1, "scan shift failed");
        end
        $finish;
    end

    // Compare one chain end with the bit shifted in its length ago
    task automatic check_bit(int chain, bit expected);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
                $error("scan: chain %0d after %0d shifts reads %b, expected %b", chain, shifts, scan_out[chain], expected);
            end
        end
    endtask

endmodule
