// Clock gate built on the ASAP7 integrated clock gate cell.
module mrg_clock_gate (
  input  logic clk,
  input  logic enable,     // from a register on the free-running clock
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
