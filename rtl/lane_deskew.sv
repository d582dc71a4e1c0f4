// Lane deskew

module lane_deskew (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [3:0]  lane_hold,
    input  logic [95:0] read_entry,
    input  logic [3:0]  read_valid,
    input  logic [3:0]  lane_overflow,
    input  logic [3:0]  lane_underflow,
    input  logic [3:0]  lane_in_reset,
    output logic        align_flush,
    output logic [3:0]  align_release,
    output logic        aligned,
    output logic        deskew_valid,
    output logic [47:0] deskew_sample,
    input  logic        status_clear,
    output logic [3:0]  status_overflow,
    output logic [3:0]  status_underflow,
    output logic [3:0]  status_lane_in_reset,
    output logic        status_align_retry
);

    localparam int LANES = 4;
    localparam logic [1:0] WINDOW_CYCLES = 2'd3;

    typedef enum logic [1:0] {
        FLUSH,
        SEARCH,
        WINDOW,
        ALIGNED
    } align_state_t;

    align_state_t state;
    align_state_t state_next;
    logic [1:0]   window_count;
    logic         all_hold;
    logic         any_hold;
    logic         blocked;
    logic         alignment_lost;
    logic         window_expired;
    logic         release_now;
    logic         release_pulse;
    logic [95:0]  transport_entry;
    logic [3:0]   transport_valid;
    logic         entry_arrived;
    logic         emit_earlier;
    logic         emit_later;
    logic         later_due;

    assign all_hold = &lane_hold;
    assign any_hold = |lane_hold;
    assign blocked = (|lane_in_reset) | (|lane_overflow);
    assign alignment_lost = blocked | (|lane_underflow);
    assign window_expired = (state == WINDOW) & ~blocked & ~all_hold & (window_count == WINDOW_CYCLES);

    // Choose the next alignment state
    always_comb begin
        state_next = state;
        case (state)
            FLUSH: begin
                if (!blocked) begin
                    state_next = SEARCH;
                end
            end
            SEARCH: begin
                if (blocked) begin
                    state_next = FLUSH;
                end else if (all_hold) begin
                    state_next = ALIGNED;
                end else if (any_hold) begin
                    state_next = WINDOW;
                end
            end
            WINDOW: begin
                if (blocked) begin
                    state_next = FLUSH;
                end else if (all_hold) begin
                    state_next = ALIGNED;
                end else if (window_count == WINDOW_CYCLES) begin
                    state_next = FLUSH;
                end
            end
            default: begin
                if (alignment_lost) begin
                    state_next = FLUSH;
                end
            end
        endcase
    end

    assign release_now = (state != ALIGNED) & (state_next == ALIGNED);

    // Step the state and register its outputs to the lanes
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            state <= FLUSH;
            align_flush <= 1'b1;
            aligned <= 1'b0;
            release_pulse <= 1'b0;
        end else begin
            state <= state_next;
            align_flush <= state_next == FLUSH;
            aligned <= state_next == ALIGNED;
            release_pulse <= release_now;
        end
    end

    // Count the cycles since the first lane held
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            window_count <= '0;
        end else if (state == WINDOW) begin
            window_count <= window_count + 2'd1;
        end else begin
            window_count <= 2'd1;
        end
    end

    // Repeat the release in one register beside each lane
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            align_release <= '0;
        end else begin
            align_release <= {LANES{release_pulse}};
        end
    end

    // Keep the status, a set winning over a clear in the same cycle
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            status_overflow <= '0;
            status_underflow <= '0;
            status_align_retry <= 1'b0;
            status_lane_in_reset <= '0;
        end else begin
            status_overflow <= (status_overflow & {LANES{~status_clear}}) | (lane_overflow & {LANES{aligned}});
            status_underflow <= (status_underflow & {LANES{~status_clear}}) | (lane_underflow & {LANES{aligned}});
            status_align_retry <= (status_align_retry & ~status_clear) | window_expired;
            status_lane_in_reset <= lane_in_reset;
        end
    end

    // Carry the read registers across the top
    always_ff @(posedge core_clk) begin
        transport_entry <= read_entry;
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            transport_valid <= '0;
        end else begin
            transport_valid <= read_valid;
        end
    end

    assign entry_arrived = &transport_valid;
    assign emit_earlier = aligned & entry_arrived;
    assign emit_later = aligned & later_due;

    // Send the earlier samples first and the later ones a cycle after
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            later_due <= 1'b0;
            deskew_valid <= 1'b0;
        end else begin
            later_due <= emit_earlier;
            deskew_valid <= emit_earlier | emit_later;
        end
    end

    // Split each entry, with zeros in invalid cycles
    for (genvar lane = 0; lane < LANES; lane++) begin : g_split
        always_ff @(posedge core_clk) begin
            if (emit_earlier) begin
                deskew_sample[12*lane +: 12] <= transport_entry[24*lane +: 12];
            end else if (emit_later) begin
                deskew_sample[12*lane +: 12] <= transport_entry[24*lane+12 +: 12];
            end else begin
                deskew_sample[12*lane +: 12] <= '0;
            end
        end
    end

endmodule
