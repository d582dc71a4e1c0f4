// Lockstep of two releases

module kolding_cal #(
  parameter int DIFFERENTIATOR_TAPS = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [23:0] lane_data0,
  input  logic [23:0] lane_data1,
  input  logic [23:0] lane_data2,
  input  logic [23:0] lane_data3,
  input  logic        lane_marker0,
  input  logic        lane_marker1,
  input  logic        lane_marker2,
  input  logic        lane_marker3,

  input  logic        cfg_in_valid,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [31:0] cfg_out_data,
  input  logic        cfg_out_ready,

  output logic [63:0] out_data,
  output logic        out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_SHOWN = 20;

  // Outputs of both releases
  logic        reference_cfg_in_ready;
  logic        reference_cfg_out_valid;
  logic [31:0] reference_cfg_out_data;
  logic [63:0] reference_out_data;
  logic        reference_out_valid;
  logic [15:0] reference_scan_out;

  r12_kolding_cal #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_reference (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk0     (lane_clk0),
    .lane_clk1     (lane_clk1),
    .lane_clk2     (lane_clk2),
    .lane_clk3     (lane_clk3),
    .lane_rst_n0   (lane_rst_n0),
    .lane_rst_n1   (lane_rst_n1),
    .lane_rst_n2   (lane_rst_n2),
    .lane_rst_n3   (lane_rst_n3),
    .lane_data0    (lane_data0),
    .lane_data1    (lane_data1),
    .lane_data2    (lane_data2),
    .lane_data3    (lane_data3),
    .lane_marker0  (lane_marker0),
    .lane_marker1  (lane_marker1),
    .lane_marker2  (lane_marker2),
    .lane_marker3  (lane_marker3),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (reference_cfg_in_ready),
    .cfg_out_valid (reference_cfg_out_valid),
    .cfg_out_data  (reference_cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .out_data      (reference_out_data),
    .out_valid     (reference_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  lp_kolding_cal #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_candidate (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk0     (lane_clk0),
    .lane_clk1     (lane_clk1),
    .lane_clk2     (lane_clk2),
    .lane_clk3     (lane_clk3),
    .lane_rst_n0   (lane_rst_n0),
    .lane_rst_n1   (lane_rst_n1),
    .lane_rst_n2   (lane_rst_n2),
    .lane_rst_n3   (lane_rst_n3),
    .lane_data0    (lane_data0),
    .lane_data1    (lane_data1),
    .lane_data2    (lane_data2),
    .lane_data3    (lane_data3),
    .lane_marker0  (lane_marker0),
    .lane_marker1  (lane_marker1),
    .lane_marker2  (lane_marker2),
    .lane_marker3  (lane_marker3),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Start comparing after the first core edge that resets both releases
  // The values before that edge come from the power-up state, which differs
  // between the two, so the first edge in reset is not compared either.
  bit      comparing;
  bit      shifted;
  bit      shift_hold;
  bit      transfers_only;
  longint  port_edges;
  longint  macro_edges;
  longint  differences;
  realtime first_difference;
  realtime last_difference;

  initial begin
    comparing = 1'b0;
    shifted = 1'b0;
    shift_hold = $test$plusargs("lockstep_shift_hold");
    transfers_only = $test$plusargs("lockstep_response_transfers");
    port_edges = 0;
    macro_edges = 0;
    differences = 0;
    first_difference = 0.0;
    last_difference = 0.0;
  end

  always @(posedge core_clk) begin
    if (u_reference.core_rst_sync_n === 1'b0 && u_candidate.core_rst_sync_n === 1'b0 && (!comparing || shifted)) begin
      comparing <= 1'b1;
      shifted <= 1'b0;
      $display("LOCKSTEP %0t: core reset edge, comparing from here", $realtime);
    end
  end

  // Stop comparing the function in a scan shift
  // Scan shift opens every clock gate, so a gated bank of the new release loads
  // where release 1.2 holds, and registers without a reset load values that
  // depend on the power-up state. The function is compared again after the next
  // core reset, or as soon as the shift ends with +lockstep_shift_hold.
  always @(scan_en) begin
    if (scan_en === 1'b1 && comparing && !shifted) begin
      shifted <= 1'b1;
      $display("LOCKSTEP %0t: scan shift, comparing scan_out alone", $realtime);
    end else if (scan_en === 1'b0 && shifted && shift_hold) begin
      shifted <= 1'b0;
      $display("LOCKSTEP %0t: scan shift ended, comparing without a reset", $realtime);
    end
  end

  function automatic void report(input string clock, input string signal, input logic [63:0] reference,
                                 input logic [63:0] candidate);
    differences++;
    if (differences == 1)
      first_difference = $realtime;
    last_difference = $realtime;
    if (differences <= MAX_SHOWN)
      $error("LOCKSTEP %0t: %s differs at %s: release 1.2 %h, new release %h", $realtime, signal, clock,
             reference, candidate);
  endfunction

  // Leave out bit 14 of a read-status response, where a release with the output clipped flag
  // differs from one without it
  function automatic logic [31:0] response_mask(input logic [31:0] data);
    return data[31:28] == 4'h6 ? ~(32'h1 << 14) : '1;
  endfunction

  // Compare every output port
  // out_data counts only with out_valid, because the output register has no
  // reset and drains the pipeline's power-up values behind a low out_valid.
  // With +lockstep_response_transfers, cfg_out_data counts only on its transfers,
  // because between two transfers the response register still holds the last
  // response, whose bit 14 may differ.
  task automatic compare_ports(input string clock);
    port_edges++;
    if (reference_scan_out !== scan_out)
      report(clock, "scan_out", 64'(reference_scan_out), 64'(scan_out));
    if (shifted)
      return;
    if (reference_cfg_in_ready !== cfg_in_ready)
      report(clock, "cfg_in_ready", 64'(reference_cfg_in_ready), 64'(cfg_in_ready));
    if (reference_cfg_out_valid !== cfg_out_valid)
      report(clock, "cfg_out_valid", 64'(reference_cfg_out_valid), 64'(cfg_out_valid));
    if (!transfers_only && reference_cfg_out_data !== cfg_out_data)
      report(clock, "cfg_out_data", 64'(reference_cfg_out_data), 64'(cfg_out_data));
    if (transfers_only && clock == "core_clk rise" && cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1
        && (reference_cfg_out_data & response_mask(cfg_out_data)) !== (cfg_out_data & response_mask(cfg_out_data)))
      report(clock, "cfg_out_data", 64'(reference_cfg_out_data), 64'(cfg_out_data));
    if ((reference_out_valid !== 1'b0 || out_valid !== 1'b0) && reference_out_data !== out_data)
      report(clock, "out_data", reference_out_data, out_data);
    if (reference_out_valid !== out_valid)
      report(clock, "out_valid", 64'(reference_out_valid), 64'(out_valid));
  endtask

  always @(posedge core_clk) if (comparing) compare_ports("core_clk rise");
  always @(negedge core_clk) if (comparing) compare_ports("core_clk fall");
  always @(posedge lane_clk0) if (comparing) compare_ports("lane_clk0 rise");
  always @(posedge lane_clk1) if (comparing) compare_ports("lane_clk1 rise");
  always @(posedge lane_clk2) if (comparing) compare_ports("lane_clk2 rise");
  always @(posedge lane_clk3) if (comparing) compare_ports("lane_clk3 rise");

  // Compare the pins of one SRAM macro at a core clock edge
  // Address and write data count only with the chip enable, and the read data
  // only after a read, since the macro holds its output between reads.
  task automatic compare_macro(input string path, input bit read_before,
                               input logic reference_enable, input logic candidate_enable,
                               input logic reference_write, input logic candidate_write,
                               input logic [63:0] reference_address, input logic [63:0] candidate_address,
                               input logic [63:0] reference_data, input logic [63:0] candidate_data,
                               input logic [63:0] reference_read, input logic [63:0] candidate_read);
    if (reference_enable !== candidate_enable)
      report("core_clk rise", {path, ".ce_in"}, 64'(reference_enable), 64'(candidate_enable));
    else if (reference_enable) begin
      if (reference_write !== candidate_write)
        report("core_clk rise", {path, ".we_in"}, 64'(reference_write), 64'(candidate_write));
      if (reference_address !== candidate_address)
        report("core_clk rise", {path, ".addr_in"}, reference_address, candidate_address);
      if (reference_write && reference_data !== candidate_data)
        report("core_clk rise", {path, ".wd_in"}, reference_data, candidate_data);
    end
    if (read_before && reference_read !== candidate_read)
      report("core_clk rise", {path, ".rd_out"}, reference_read, candidate_read);
  endtask

  `include "lockstep_macros.svh"

  // Give the verdict
  // The simulator ends with exit code 0 after $finish whatever the final block
  // reports, so the block leaves with exit code 1 itself on a failure.
  final begin
    if (port_edges == 0 || macro_edges == 0)
      $display("LOCKSTEP FAIL %0d differences, no edge compared (%0d port edges, %0d macro edges)",
               differences, port_edges, macro_edges);
    else if (differences != 0)
      $display("LOCKSTEP FAIL %0d differences from %0t to %0t, at %0d port edges and %0d macro edges of %0d macros",
               differences, first_difference, last_difference, port_edges, macro_edges, MACROS);
    else
      $display("LOCKSTEP PASS %0d port edges and %0d macro edges of %0d macros compared", port_edges,
               macro_edges, MACROS);
`ifdef VERILATOR
    if (port_edges == 0 || macro_edges == 0 || differences != 0)
      $c("std::exit(1);");
`endif
  end

endmodule
