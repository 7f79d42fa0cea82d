// Zero-delay scan flop and clock gate models for the scan shift testbench.
module scan_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module scan_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
