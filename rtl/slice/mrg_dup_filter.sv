// Drops hits equal on bits 56:0 to one of the last DUP_DEPTH hits passed.
module mrg_dup_filter
  import mrg_pkg::*;
#(
  parameter int DUP_DEPTH = 4
) (
  input  logic                  clk,                 // root gate
  input  logic                  window_clk,          // watermark leaf gate
  input  logic                  rst_n,
  input  logic                  root_enable,         // registered enable of the root gate
  input  logic                  drop_enable,
  input  logic                  hit_valid,
  input  logic [63:0]           hit_event,
  output logic                  hit_pop,
  output logic                  pass_valid,
  output logic [63:0]           pass_event,
  input  logic                  pass_ready,
  input  logic                  watermark_valid,
  input  logic [FLOW_WIDTH-1:0] watermark_flow,
  output logic                  filter_busy,
  output logic                  drop_counted
);

  localparam int INDEX_WIDTH = (DUP_DEPTH > 8) ? 4 : (DUP_DEPTH > 4) ? 3 : 2;   // DUP_DEPTH is 4 to 16
  localparam int MATCH_WIDTH = MATCH_MSB + 1;

  // STAGES
  logic        compare_valid;
  logic [63:0] compare_event;
  logic        decide_valid;
  logic [63:0] decide_event;
  logic        decide_duplicate;

  logic decide_drop;
  logic decide_free;
  logic compare_moves;
  logic insert;

  assign decide_drop = decide_valid & decide_duplicate & drop_enable;
  assign pass_valid = decide_valid & ~decide_drop;
  assign pass_event = decide_event;
  assign insert = pass_valid & pass_ready;
  assign decide_free = ~decide_valid | decide_drop | pass_ready;
  assign compare_moves = compare_valid & decide_free;
  assign hit_pop = hit_valid & (~compare_valid | decide_free);

  // WINDOW
  logic [MATCH_WIDTH-1:0] window_entry [DUP_DEPTH];
  logic [DUP_DEPTH-1:0]   window_valid;
  logic [INDEX_WIDTH-1:0] write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      for (int index = 0; index < DUP_DEPTH; index++) begin
        window_entry[index] <= '0;
      end
    end else if (insert) begin
      window_entry[write_index] <= decide_event[MATCH_WIDTH-1:0];
      write_index <= (write_index == INDEX_WIDTH'(DUP_DEPTH - 1)) ? '0 : write_index + 1'b1;
    end
  end

  // COMPARE
  // The entry at write_index is replaced at the same edge when the hit ahead
  // passes, so that entry is left out and the hit ahead is compared instead.
  logic [DUP_DEPTH-1:0] entry_match;
  logic                 ahead_match;
  logic                 compare_duplicate;

  always_comb begin
    for (int index = 0; index < DUP_DEPTH; index++) begin
      entry_match[index] = window_valid[index]
                         & (window_entry[index] == compare_event[MATCH_WIDTH-1:0])
                         & ~(insert & (write_index == INDEX_WIDTH'(index)));
    end
  end

  assign ahead_match = insert & (decide_event[MATCH_WIDTH-1:0] == compare_event[MATCH_WIDTH-1:0]);
  assign compare_duplicate = (|entry_match) | ahead_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_event <= '0;
      decide_valid <= 1'b0;
      decide_event <= '0;
      decide_duplicate <= 1'b0;
    end else begin
      if (hit_pop) begin
        compare_event <= hit_event;
      end
      compare_valid <= hit_pop | (compare_valid & ~compare_moves);
      if (compare_moves) begin
        decide_event <= compare_event;
        decide_duplicate <= compare_duplicate;
      end
      decide_valid <= compare_moves | (decide_valid & ~decide_free);
    end
  end

  // EXPIRY
  // The valid bits run on the watermark gate, so entries also expire while
  // the root gate is closed. Inserts are qualified by the root enable because
  // the stage registers hold still while the root gate is closed.
  logic [DUP_DEPTH-1:0] expire;
  logic                 window_insert;

  assign window_insert = insert & root_enable;

  always_comb begin
    for (int index = 0; index < DUP_DEPTH; index++) begin
      expire[index] = watermark_valid
                    & flow_below(window_entry[index][FLOW_MSB:FLOW_LSB], watermark_flow);
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      for (int index = 0; index < DUP_DEPTH; index++) begin
        window_valid[index] <= (window_insert & (write_index == INDEX_WIDTH'(index)))
                             | (window_valid[index] & ~expire[index]);
      end
    end
  end

  assign filter_busy = compare_valid | decide_valid;
  assign drop_counted = decide_drop & root_enable;

endmodule
