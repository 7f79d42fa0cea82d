// Four-state reset check of the slice: no control output is unknown after both resets.
`timescale 1ns/1ps
module mrg_slice_x;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   lane_valid = '0;
  logic [511:0] lane_event = '0;
  logic [7:0]   lane_credit;
  logic         out_valid;
  logic [63:0]  out_event;
  logic         out_credit = 1'b0;
  logic [9:0]   ring_in = '0;
  logic [9:0]   ring_out;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  always #0.4445 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  mrg_slice dut (.*);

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
      if ((^lane_credit) === 1'bx || out_valid === 1'bx || (^ring_out[9:8]) === 1'bx || (^scan_out) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 4) begin
          $display("unknown at %0t ns: lane_credit %b out_valid %b ring_out %b", $time, lane_credit, out_valid, ring_out[9:8]);
        end
      end
    end

    if (unknown == 0) begin
      $display("FOUR STATE PASS mrg_slice");
    end else begin
      $display("FOUR STATE FAIL mrg_slice: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
