// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic rst_n_async
);

    logic clear_n;
    logic stage1;
    logic stage2;

    // Hold the clear off in test mode so that scan controls the domain
    assign clear_n = rst_n_in | test_mode;

    // Assert at once, release at the second edge
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Drive the domain from the pin in test mode
    // The select is built from kit cells, because synthesis adds a consensus
    // term to a plain mux that keeps the raw reset in the functional cone.
    logic functional_mode;

    INVx1_ASAP7_75t_R u_mode_inverter (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_reset_select (
        .A1 (stage2),
        .A2 (functional_mode),
        .B1 (rst_n_in),
        .B2 (test_mode),
        .Y  (rst_n_out)
    );

    assign rst_n_async = stage2;

endmodule
