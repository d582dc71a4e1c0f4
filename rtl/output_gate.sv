// Output gate

module output_gate (
    input  logic a,
    input  logic enable,
    output logic y
);

    AND2x2_ASAP7_75t_R u_and (
        .A (a),
        .B (enable),
        .Y (y)
    );

endmodule
