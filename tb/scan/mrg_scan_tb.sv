// Scan shift testbench of a gate-level netlist of either level, on every chain at once.
`timescale 1ns/1ps
module mrg_scan_tb;

  // PORTS
`ifdef MRG_TOP
  localparam string LEVEL = "mrg_top";
  localparam int LANES = 32;
  localparam int PORT_CHAINS = 14;
  logic                    result_ready = 1'b0;
  logic                    result_valid;
  logic [63:0]             result_event;
`else
  localparam string LEVEL = "mrg_slice";
  localparam int LANES = 8;
  localparam int PORT_CHAINS = 9;
  logic                    out_credit = 1'b0;
  logic                    out_valid;
  logic [63:0]             out_event;
`endif
  logic                    clk = 1'b1;
  logic                    ring_clk = 1'b1;
  logic                    rst_n = 1'b1;
  logic                    ring_rst_n = 1'b1;
  logic [LANES-1:0]        lane_valid = '0;
  logic [64*LANES-1:0]     lane_event = '0;
  logic [LANES-1:0]        lane_credit;
  logic [9:0]              ring_in = '0;
  logic [9:0]              ring_out;
  logic                    scan_en = 1'b1;
  logic [PORT_CHAINS-1:0]  scan_in = '0;
  logic [PORT_CHAINS-1:0]  scan_out;

`ifdef MRG_TOP
  mrg_top dut (.*);
`else
  mrg_slice dut (.*);
`endif

  // CHAINS FROM THE NETLIST
  `include "chains.svh"

  // SHIFT CLOCKS
  // Both clocks run at 10 ns in phase, as in the shift constraints.
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // PATTERN
  // A PRBS31 sequence for each chain from its own seed, with a stretch of
  // zeros and one of ones early on. The first LOAD bits fill every chain and
  // the rest push them out.
  localparam int LEAD = 32;
  localparam int STRETCH = 64;
  localparam int LOAD = LONGEST + LEAD + 2 * STRETCH;
  localparam int CYCLES = LOAD + LONGEST;

  bit pattern [CHAINS * CYCLES];

  initial begin
    bit [30:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h5a5a_0001 + 31'(chain) * 31'h0001_3579;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        if (cycle >= LEAD && cycle < LEAD + STRETCH) begin
          pattern[chain * CYCLES + cycle] = 1'b0;
        end else if (cycle >= LEAD + STRETCH && cycle < LEAD + 2 * STRETCH) begin
          pattern[chain * CYCLES + cycle] = 1'b1;
        end else begin
          pattern[chain * CYCLES + cycle] = lfsr[0];
        end
      end
    end
  end

  // SHIFT AND CHECK
  // Sample s is taken in the low phase after edge s-1, just before scan_in
  // takes bit s. A chain of length L gives bit s-L back at sample s, and a
  // flop at position k holds bit s-k. The resets are released while the
  // chains load and asserted while they unload, since in shift mode neither
  // may disturb a chain.
  int out_errors [CHAINS];
  int state_errors [CHAINS];
  int reported = 0;
  int failed = 0;
  logic expected;

  initial begin
    if (PORT_CHAINS != CHAINS) begin
      $display("SCAN SHIFT FAIL %s: the netlist has %0d chains and the ports %0d", LEVEL, CHAINS, PORT_CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_errors[chain] = 0;
      state_errors[chain] = 0;
    end

    for (int sample = 0; sample <= CYCLES; sample++) begin
      @(negedge clk);

      if (sample == LOAD) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          expected = pattern[flop_chain[flop] * CYCLES + sample - flop_position[flop]] ^ flop_polarity[flop];
          if (flop_state[flop] !== expected) begin
            state_errors[flop_chain[flop]]++;
            if (reported < 10) begin
              $display("chain %0d position %0d holds %b, expected %b", flop_chain[flop], flop_position[flop],
                flop_state[flop], expected);
              reported++;
            end
          end
        end
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sample >= chain_length[chain]) begin
          expected = pattern[chain * CYCLES + sample - chain_length[chain]] ^ out_polarity[chain];
          if (scan_out[chain] !== expected) begin
            out_errors[chain]++;
            if (reported < 10) begin
              $display("chain %0d sample %0d: scan_out %b, expected %b", chain, sample, scan_out[chain], expected);
              reported++;
            end
          end
        end
        if (sample < CYCLES) begin
          scan_in[chain] = pattern[chain * CYCLES + sample];
        end
      end
    end

    // RESULT
    begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, scan_out %s scan_in %0d cycles later, %0d output and %0d state mismatches",
          chain, chain_length[chain], out_polarity[chain] ? "inverts" : "repeats", chain_length[chain],
          out_errors[chain], state_errors[chain]);
        if (out_errors[chain] != 0 || state_errors[chain] != 0) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN SHIFT PASS %s: %0d chains, %0d flops, %0d shift cycles", LEVEL, CHAINS, FLOPS, CYCLES);
      end else begin
        $display("SCAN SHIFT FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
      end
    end
    $finish;
  end

endmodule
