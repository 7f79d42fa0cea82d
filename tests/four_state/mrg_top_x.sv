// Four-state reset check of the top: no control output is unknown after both resets.
`timescale 1ns/1ps
module mrg_top_x;

  logic          clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [31:0]   lane_valid = '0;
  logic [2047:0] lane_event = '0;
  logic [31:0]   lane_credit;
  logic          result_valid;
  logic [63:0]   result_event;
  logic          result_ready = 1'b1;
  logic [9:0]    ring_in = '0;
  logic [9:0]    ring_out;
  logic          scan_en = 1'b0;
  logic [13:0]   scan_in = '0;
  logic [13:0]   scan_out;

  always #0.4445 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  mrg_top dut (.*);

  // RESETS AT MINIMUM LENGTH
  // +no_core_reset leaves rst_n high from the start, the bad input that the
  // check must fail on.
  integer unknown = 0;

  initial begin
    if ($test$plusargs("no_core_reset")) begin
      rst_n = 1'b1;
    end
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (300) begin
      @(posedge clk);
      if ((^lane_credit) === 1'bx || result_valid === 1'bx || (^ring_out[9:8]) === 1'bx || (^scan_out) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 4) begin
          $display("unknown at %0t ns: lane_credit %b result_valid %b ring_out %b", $time, lane_credit, result_valid, ring_out[9:8]);
        end
      end
    end

    if (unknown == 0) begin
      $display("FOUR STATE PASS mrg_top");
    end else begin
      $display("FOUR STATE FAIL mrg_top: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
