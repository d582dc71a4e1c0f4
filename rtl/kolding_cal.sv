// Kolding-CAL top level

module kolding_cal #(
  parameter int DIFFERENTIATOR_TAPS = 5,
  localparam int TAP_COUNT = (DIFFERENTIATOR_TAPS - 1) / 2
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

  // Core reset synchronizer
  logic core_rst_sync_n;
  logic core_rst_stage_n;
  logic core_rst_async_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_sync_n),
    .rst_n_async (core_rst_stage_n)
  );

  // Port gate enable
  // In test mode the synchronizer's clear is held off, so its asynchronous output
  // stays high through a reset. The pin gates the ports there instead.
  reset_select u_port_reset_select (
    .synchronized_n (core_rst_stage_n),
    .direct_n       (core_rst_n),
    .test_mode      (test_mode),
    .rst_n          (core_rst_async_n)
  );

  // Lane partitions
  logic        align_flush;
  logic [3:0]  align_release;
  logic        aligned;
  logic [3:0]  lane_hold;
  logic [95:0] read_entry;
  logic [3:0]  read_valid;
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_underflow;
  logic [3:0]  lane_in_reset;

  lane_receiver u_lane0 (
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .lane_data     (lane_data0),
    .lane_marker   (lane_marker0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .align_flush   (align_flush),
    .align_release (align_release[0]),
    .aligned       (aligned),
    .lane_hold     (lane_hold[0]),
    .read_entry    (read_entry[23:0]),
    .read_valid    (read_valid[0]),
    .overflow      (lane_overflow[0]),
    .underflow     (lane_underflow[0]),
    .lane_in_reset (lane_in_reset[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in_lane  (scan_in[0]),
    .scan_out_lane (scan_out[0]),
    .scan_in_core  (scan_in[4]),
    .scan_out_core ()
  );

  lane_receiver u_lane1 (
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .lane_data     (lane_data1),
    .lane_marker   (lane_marker1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .align_flush   (align_flush),
    .align_release (align_release[1]),
    .aligned       (aligned),
    .lane_hold     (lane_hold[1]),
    .read_entry    (read_entry[47:24]),
    .read_valid    (read_valid[1]),
    .overflow      (lane_overflow[1]),
    .underflow     (lane_underflow[1]),
    .lane_in_reset (lane_in_reset[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in_lane  (scan_in[1]),
    .scan_out_lane (scan_out[1]),
    .scan_in_core  (scan_in[5]),
    .scan_out_core ()
  );

  lane_receiver u_lane2 (
    .lane_clk      (lane_clk2),
    .lane_rst_n    (lane_rst_n2),
    .lane_data     (lane_data2),
    .lane_marker   (lane_marker2),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .align_flush   (align_flush),
    .align_release (align_release[2]),
    .aligned       (aligned),
    .lane_hold     (lane_hold[2]),
    .read_entry    (read_entry[71:48]),
    .read_valid    (read_valid[2]),
    .overflow      (lane_overflow[2]),
    .underflow     (lane_underflow[2]),
    .lane_in_reset (lane_in_reset[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in_lane  (scan_in[2]),
    .scan_out_lane (scan_out[2]),
    .scan_in_core  (scan_in[6]),
    .scan_out_core ()
  );

  lane_receiver u_lane3 (
    .lane_clk      (lane_clk3),
    .lane_rst_n    (lane_rst_n3),
    .lane_data     (lane_data3),
    .lane_marker   (lane_marker3),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .align_flush   (align_flush),
    .align_release (align_release[3]),
    .aligned       (aligned),
    .lane_hold     (lane_hold[3]),
    .read_entry    (read_entry[95:72]),
    .read_valid    (read_valid[3]),
    .overflow      (lane_overflow[3]),
    .underflow     (lane_underflow[3]),
    .lane_in_reset (lane_in_reset[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in_lane  (scan_in[3]),
    .scan_out_lane (scan_out[3]),
    .scan_in_core  (scan_in[7]),
    .scan_out_core ()
  );

  // Core-domain chains are stitched after placement
  assign scan_out[15:4] = '0;

  // Deskew and alignment
  logic        deskew_valid;
  logic [47:0] deskew_sample;
  logic        status_clear;
  logic [3:0]  status_overflow;
  logic [3:0]  status_underflow;
  logic [3:0]  status_lane_in_reset;
  logic        status_align_retry;

  lane_deskew u_deskew (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .lane_hold            (lane_hold),
    .read_entry           (read_entry),
    .read_valid           (read_valid),
    .lane_overflow        (lane_overflow),
    .lane_underflow       (lane_underflow),
    .lane_in_reset        (lane_in_reset),
    .align_flush          (align_flush),
    .align_release        (align_release),
    .aligned              (aligned),
    .deskew_valid         (deskew_valid),
    .deskew_sample        (deskew_sample),
    .status_clear         (status_clear),
    .status_overflow      (status_overflow),
    .status_underflow     (status_underflow),
    .status_lane_in_reset (status_lane_in_reset),
    .status_align_retry   (status_align_retry)
  );

  // Correction pipeline
  logic [28*16-1:0]        coef_live;
  logic [TAP_COUNT*16-1:0] taps_live;
  logic                    out_valid_raw;
  logic [63:0]             capture_out;
  logic [63:0]             capture_ref;
  logic                    capture_valid;

  correction_pipeline #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_correction (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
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

  // Drop the output valid in the cycle the core reset is asserted
  output_gate u_out_valid_gate (
    .a      (out_valid_raw),
    .enable (core_rst_async_n),
    .y      (out_valid)
  );

  // Estimator and accumulators
  logic [19:0]      step_shift;
  logic             freeze;
  logic             coef_write;
  logic [4:0]       coef_write_index;
  logic [15:0]      coef_write_value;
  logic             taps_changed;
  logic             swap_hold;
  logic             acc_load;
  logic [28*24-1:0] acc_load_value;
  logic [28*24-1:0] acc_value;
  logic [15:0]      status_blocks;
  logic [5:0]       status_power;
  logic [5:0]       status_shift;
  logic             status_low_power;
  logic             status_busy;

  estimator u_estimator (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .capture_out      (capture_out),
    .capture_ref      (capture_ref),
    .capture_valid    (capture_valid),
    .aligned          (aligned),
    .step_shift       (step_shift),
    .freeze           (freeze),
    .coef_write       (coef_write),
    .coef_write_index (coef_write_index),
    .coef_write_value (coef_write_value),
    .taps_changed     (taps_changed),
    .swap_hold        (swap_hold),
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

  // Coefficient store and taps
  logic        swap_request;
  logic        tap_write;
  logic        tap_read;
  logic        live_read;
  logic        saved_read;
  logic [2:0]  request_slot;
  logic [4:0]  request_index;
  logic [15:0] request_value;
  logic        store_busy;
  logic [23:0] store_data;
  logic [2:0]  active_slot;
  logic [7:0]  saved_valid;

  coefficient_store #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_coefficient_store (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .swap_request   (swap_request),
    .tap_write      (tap_write),
    .tap_read       (tap_read),
    .live_read      (live_read),
    .saved_read     (saved_read),
    .request_slot   (request_slot),
    .request_index  (request_index),
    .request_value  (request_value),
    .store_busy     (store_busy),
    .store_data     (store_data),
    .active_slot    (active_slot),
    .saved_valid    (saved_valid),
    .acc_value      (acc_value),
    .swap_hold      (swap_hold),
    .acc_load       (acc_load),
    .acc_load_value (acc_load_value),
    .taps_live      (taps_live),
    .taps_changed   (taps_changed)
  );

  // Packet handler
  packet_handler #(
    .DIFFERENTIATOR_TAPS (DIFFERENTIATOR_TAPS)
  ) u_packet_handler (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .core_rst_async_n   (core_rst_async_n),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_ready      (cfg_out_ready),
    .step_shift         (step_shift),
    .freeze             (freeze),
    .coef_write         (coef_write),
    .coef_write_index   (coef_write_index),
    .coef_write_value   (coef_write_value),
    .block_count        (status_blocks[7:0]),
    .block_power        (status_power),
    .block_shift        (status_shift),
    .block_low_power    (status_low_power),
    .block_busy         (status_busy),
    .aligned            (aligned),
    .overflow_sticky    (status_overflow),
    .underflow_sticky   (status_underflow),
    .lane_in_reset      (status_lane_in_reset),
    .align_retry_sticky (status_align_retry),
    .status_clear       (status_clear),
    .swap_request       (swap_request),
    .tap_write          (tap_write),
    .tap_read           (tap_read),
    .live_read          (live_read),
    .saved_read         (saved_read),
    .request_slot       (request_slot),
    .request_index      (request_index),
    .request_value      (request_value),
    .store_busy         (store_busy),
    .store_data         (store_data),
    .active_slot        (active_slot),
    .saved_valid        (saved_valid)
  );

endmodule
