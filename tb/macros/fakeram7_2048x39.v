// Behavioural model of the 2048x39 single-port SRAM, with the pins of its abstract.
module fakeram7_2048x39 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [10:0]  addr_in,
  input      [38:0] wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] mem [0:2047];

  // A write returns the old word; a cycle without ce_in returns unknown data.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
