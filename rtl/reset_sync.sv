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
    assign rst_n_out = test_mode ? rst_n_in : stage2;
    assign rst_n_async = stage2;

endmodule
