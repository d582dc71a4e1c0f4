// Lane clock and stream source

module lane_source #(
  parameter int LANE = 0
) (
  input  int          half_ps,
  input  int          stretch_ps,
  input  int          stretch_request,
  input  int          mode,
  input  int          skew_entries,
  input  int          launch_ps,
  input  int          marker_period,
  output logic        lane_clk,
  output logic [23:0] lane_data,
  output logic        lane_marker,
  output int          entry_count,
  output realtime     first_edge
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM_ENTRIES = 8192;
  localparam int FRAME_SLOTS = 64;

  // Case file entries, {marker, later, earlier}
  logic [24:0] stream [0:STREAM_ENTRIES-1];
  int          stream_length;

  // Launch edge of each frame's marker entry, by frame modulo FRAME_SLOTS
  realtime     marker_edge [0:FRAME_SLOTS-1];
  int          stretch_done;

  initial begin
    lane_clk = 1'b0;
    lane_data = '0;
    lane_marker = 1'b0;
    entry_count = 0;
    first_edge = 0.0;
    stream_length = 0;
    stretch_done = 0;
    for (int slot = 0; slot < FRAME_SLOTS; slot++)
      marker_edge[slot] = 0.0;
    for (int index = 0; index < STREAM_ENTRIES; index++)
      stream[index] = '0;
  end

  // Load a case file stream
  task automatic load(input string path, input int length);
    $readmemh(path, stream, 0, length - 1);
    stream_length = length;
  endtask

  // Small sample of stream index n, -8 to 7, far below the estimator's minimum power
  function automatic logic [11:0] quiet(input longint n);
    logic [31:0] mixed;

    mixed = 32'(n) * 32'h9e3779b1;
    return {{8{mixed[31]}}, mixed[31:28]};
  endfunction

  // Entry for content index c in mode 1 (ramp), 2 (case file, repeated) or 3 (quiet)
  function automatic logic [24:0] entry(input int c);
    logic [24:0] word;
    longint base;

    word = '0;
    base = 8 * longint'(c);
    if (c < 0)
      return word;
    if (mode == 1) begin
      word[11:0] = 12'(base + LANE);
      word[23:12] = 12'(base + 4 + LANE);
      word[24] = (c % marker_period) == 0;
    end else if (mode == 3) begin
      word[11:0] = quiet(base + LANE);
      word[23:12] = quiet(base + 4 + LANE);
      word[24] = (c % marker_period) == 0;
    end else if (mode == 2 && stream_length > 0) begin
      word = stream[c % stream_length];
    end
    return word;
  endfunction

  // Run the lane clock
  // A new stretch request changes one low phase by stretch_ps, which moves the
  // lane's phase without a glitch; a negative value shortens it.
  initial begin
    #1ps;
    forever begin
      int low_ps;

      lane_clk = 1'b1;
      #(half_ps * 1ps);
      lane_clk = 1'b0;
      low_ps = half_ps;
      if (stretch_request != stretch_done) begin
        stretch_done = stretch_request;
        low_ps = half_ps + stretch_ps;
      end
      #(low_ps * 1ps);
    end
  end

  // Launch one entry per lane clock, inside the lane's input window
  always @(posedge lane_clk) begin
    logic [24:0] word;
    int content;

    content = entry_count - skew_entries;
    if (mode != 0 && entry_count == 0)
      first_edge = $realtime;
    word = (mode == 0) ? 25'd0 : entry(content);
    if (mode != 0 && word[24])
      marker_edge[(content / marker_period) % FRAME_SLOTS] = $realtime;
    entry_count <= (mode == 0) ? 0 : entry_count + 1;
    #(launch_ps * 1ps);
    lane_data <= word[23:0];
    lane_marker <= word[24];
  end

endmodule
