// Clock gate enables in the core reset

`timescale 1ns / 10ps

package gate_check_pkg;

    int unsigned edges [string];
    int unsigned failures [string];
    real first_failure [string];

    // Take a probe's scope below the design, without its own instance name
    // Escaped netlist names keep their dots, so only the escape marks are dropped.
    function automatic string gate_name(string scope);
        string plain = "";
        string prefix = "xprop_tb.dut.";

        for (int index = scope.len() - 1; index > 0; index--) begin
            if (scope[index] == ".") begin
                scope = scope.substr(0, index - 1);
                break;
            end
        end
        foreach (scope[index]) begin
            if (scope[index] != "\\" && scope[index] != " ") begin
                plain = {plain, scope.substr(index, index)};
            end
        end
        if (plain.len() > prefix.len() && plain.substr(0, prefix.len() - 1) == prefix) begin
            plain = plain.substr(prefix.len(), plain.len() - 1);
        end
        return plain;
    endfunction

endpackage

module gate_enable_probe (
    input logic CLK,
    input logic ENA
);

    string name;

    initial begin
        name = gate_check_pkg::gate_name($sformatf("%m"));
        gate_check_pkg::edges[name] = 0;
        gate_check_pkg::failures[name] = 0;
    end

    // Check the enable at each edge of the gate's own clock
    // The enable is sampled before the edge's updates, as the cell's latch sees it.
    always @(posedge CLK) begin
        if (xprop_tb.core_reset_n === 1'b0) begin
            gate_check_pkg::edges[name]++;
            if (ENA !== 1'b1) begin
                gate_check_pkg::failures[name]++;
                if (gate_check_pkg::failures[name] == 1) begin
                    gate_check_pkg::first_failure[name] = $realtime;
                    $display("xprop: FAIL gate %s enable is %b at %0t, reset edge %0d",
                             name, ENA, $realtime, gate_check_pkg::edges[name]);
                end
            end
        end
    end

endmodule
