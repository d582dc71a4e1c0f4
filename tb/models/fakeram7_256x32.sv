// Filtered-error memory model with its write check

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  int          writes;
  logic [7:0]  previous;

  initial begin
    writes = 0;
    previous = '0;
  end

  // Replace the word on a write
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Return the word held before the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // Check that each write starts a pass at word 255 or goes one word down
  // The first two writes are taken at any word. Before the reset has acted, the power-up values of
  // the write enable and address registers give one write, and the block counter's can start a run
  // in the middle of a block, which then follows the rule.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (writes >= 2) begin
        assert (addr_in === 8'd255 || addr_in === previous - 8'd1)
          else $error("filtered-error memory: word %0d written after word %0d, expected word 255 or %0d",
                      addr_in, previous, 8'(previous - 8'd1));
      end
      if (writes < 2)
        writes++;
      previous = addr_in;
    end
  end

endmodule
