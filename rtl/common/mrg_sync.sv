// Two-flop synchronizer for a level or toggle from another clock domain.
module mrg_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset on either stage, so a reset of this domain alone cannot make
  // the far side's value look changed.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
