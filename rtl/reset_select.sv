// Test-mode reset select

module reset_select (
    input  logic synchronized_n,
    input  logic direct_n,
    input  logic test_mode,
    output logic rst_n
);

    logic functional_mode;

    // Take the pin in test mode
    // The select is built from kit cells, because synthesis adds a consensus
    // term to a plain mux that keeps the raw reset in the functional cone.
    INVx1_ASAP7_75t_R u_mode_inverter (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1 (synchronized_n),
        .A2 (functional_mode),
        .B1 (direct_n),
        .B2 (test_mode),
        .Y  (rst_n)
    );

endmodule
