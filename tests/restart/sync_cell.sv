// Synchronizer with late resolution

module sync_cell #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] held;
  int late_percent;

  initial begin
    stage1 = '0;
    stage2 = '0;
    held = '0;
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 50;
  end

  // Resolve a changing bit to its old value at random, at most once in a row,
  // which delivers that change one clock cycle late
  always @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] != stage1[index] && !held[index] && $urandom_range(99) < late_percent) begin
        held[index] <= 1'b1;
      end else begin
        held[index] <= 1'b0;
        stage1[index] <= d[index];
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
