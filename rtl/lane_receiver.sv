// Lane receiver

module lane_receiver (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [23:0] lane_data,
    input  logic        lane_marker,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        align_flush,
    input  logic        align_release,
    input  logic        aligned,
    output logic        lane_hold,
    output logic [23:0] read_entry,
    output logic        read_valid,
    output logic        overflow,
    output logic        underflow,
    output logic        lane_in_reset,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        scan_in_lane,
    output logic        scan_out_lane,
    input  logic        scan_in_core,
    output logic        scan_out_core
);

    localparam int ENTRIES = 8;

    function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
        logic [3:0] binary;
        binary[3] = gray[3];
        binary[2] = binary[3] ^ gray[2];
        binary[1] = binary[2] ^ gray[1];
        binary[0] = binary[1] ^ gray[0];
        return binary;
    endfunction

    function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    logic        lane_rst_sync_n;
    logic        lane_rst_async_n;
    logic [23:0] capture_data;
    logic        capture_marker;
    logic        capture_valid;
    logic        write_enable;
    logic [3:0]  write_binary;
    logic [3:0]  write_gray;
    logic [3:0]  write_next;
    logic [24:0] buffer_entry [ENTRIES];
    logic [3:0]  read_gray_lane;
    logic [3:0]  read_binary_lane;
    logic [3:0]  occupancy;
    logic        aligned_lane;
    logic        overtaken;
    logic [3:0]  write_gray_core;
    logic        lane_reset_core_n;
    logic [3:0]  read_binary;
    logic [3:0]  read_gray;
    logic [3:0]  read_next;
    logic [24:0] head_entry;
    logic        entry_available;
    logic        holding;
    logic        reading;
    logic        read_phase;
    logic        searching;
    logic        marker_found;
    logic        search_step;
    logic        release_load;
    logic        scheduled_read;
    logic        read_load;
    logic        read_advance;

    // Synchronize the lane reset
    reset_sync u_lane_reset (
        .clk         (lane_clk),
        .rst_n_in    (lane_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (lane_rst_sync_n),
        .rst_n_async (lane_rst_async_n)
    );

    // Capture the pins
    always_ff @(posedge lane_clk) begin
        capture_data <= lane_data;
        capture_marker <= lane_marker;
    end

    // Drop samples captured in reset
    always_ff @(posedge lane_clk) begin
        if (!lane_rst_sync_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= 1'b1;
        end
    end

    assign write_enable = capture_valid & lane_rst_sync_n;
    assign write_next = write_binary + 4'd1;

    // Write one entry per lane cycle
    always_ff @(posedge lane_clk) begin
        if (write_enable) begin
            buffer_entry[write_binary[2:0]] <= {capture_marker, capture_data};
        end
    end

    // Advance the write pointer
    always_ff @(posedge lane_clk) begin
        if (!lane_rst_sync_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (write_enable) begin
            write_binary <= write_next;
            write_gray <= binary_to_gray(write_next);
        end
    end

    // Bring the read pointer and the alignment state over
    sync_cell #(.WIDTH(4)) u_read_pointer_sync (
        .clk (lane_clk),
        .d   (read_gray),
        .q   (read_gray_lane)
    );

    sync_cell u_aligned_sync (
        .clk (lane_clk),
        .d   (aligned),
        .q   (aligned_lane)
    );

    assign read_binary_lane = gray_to_binary(read_gray_lane);
    assign occupancy = write_binary - read_binary_lane;

    // Flag a write into an entry not yet seen read, while aligned
    always_ff @(posedge lane_clk) begin
        if (!lane_rst_sync_n) begin
            overtaken <= 1'b0;
        end else if (!aligned_lane) begin
            overtaken <= 1'b0;
        end else if (write_enable && occupancy[3]) begin
            overtaken <= 1'b1;
        end
    end

    // Bring the write pointer and the lane status over
    sync_cell #(.WIDTH(4)) u_write_pointer_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    sync_cell u_overflow_sync (
        .clk (core_clk),
        .d   (overtaken),
        .q   (overflow)
    );

    sync_cell u_lane_reset_sync (
        .clk (core_clk),
        .d   (lane_rst_async_n),
        .q   (lane_reset_core_n)
    );

    assign lane_in_reset = ~lane_reset_core_n;

    // Look at the head entry once the write pointer shows it
    assign entry_available = write_gray_core != read_gray;
    assign head_entry = buffer_entry[read_binary[2:0]];
    assign read_next = read_binary + 4'd1;

    // Decide the step of this cycle
    assign searching = ~align_flush & ~holding & ~reading;
    assign marker_found = searching & entry_available & head_entry[24];
    assign search_step = searching & entry_available & ~head_entry[24];
    assign release_load = ~align_flush & holding & align_release;
    assign scheduled_read = ~align_flush & reading & read_phase;
    assign read_load = release_load | (scheduled_read & entry_available);
    assign read_advance = search_step | read_load;

    // Load the read pointer at a flush, else step it
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (align_flush) begin
            read_binary <= gray_to_binary(write_gray_core);
            read_gray <= write_gray_core;
        end else if (read_advance) begin
            read_binary <= read_next;
            read_gray <= binary_to_gray(read_next);
        end
    end

    // Hold on the marker, then read every second cycle from the release
    always_ff @(posedge core_clk) begin
        if (!core_rst_n || align_flush) begin
            holding <= 1'b0;
            reading <= 1'b0;
            read_phase <= 1'b0;
        end else begin
            holding <= (holding & ~align_release) | marker_found;
            reading <= reading | release_load;
            read_phase <= reading & ~read_phase;
        end
    end

    // Load the read register
    always_ff @(posedge core_clk) begin
        if (read_load) begin
            read_entry <= head_entry[23:0];
        end
    end

    // Report each read and each empty read
    always_ff @(posedge core_clk) begin
        if (!core_rst_n || align_flush) begin
            read_valid <= 1'b0;
            underflow <= 1'b0;
        end else begin
            read_valid <= read_load;
            underflow <= scheduled_read & ~entry_available;
        end
    end

    assign lane_hold = holding;

    // Leave the chains open until they are stitched
    assign scan_out_lane = 1'b0;
    assign scan_out_core = 1'b0;

endmodule
