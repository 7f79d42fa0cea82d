// Filter that drops a hit overlapping one of the last eight hits passed with the same flow and rule.
module mrg_overlap_filter
  import mrg_pkg::*;
(
  input  logic                   clk,              // top pipeline gate
  input  logic                   window_clk,       // window gate, open with the pipeline and after events land
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   pipeline_enable,  // registered enable of the pipeline gate
  input  logic                   window_restart,   // first cycle after the window gate opened
  input  logic                   overlap_enable,
  input  logic                   hit_valid,        // the root head is a hit
  input  logic [63:0]            hit_event,
  output logic                   hit_pop,
  output logic                   pass_valid,
  output logic [63:0]            pass_event,
  input  logic                   pass_ready,
  input  logic [3:0]             head_valid,       // slice heads at the top
  input  logic [4*KEY_WIDTH-1:0] head_key,
  input  logic                   tree_busy,        // a hit in a top merge node
  output logic                   filter_busy,
  output logic                   drop_counted
);

  localparam int OFFSET_WIDTH = OFFSET_MSB - OFFSET_LSB + 1;
  localparam int SPAN_WIDTH = OFFSET_WIDTH + 1;

  // COMPARE STAGE
  logic                  compare_valid;
  logic [63:0]           compare_event;
  logic [SPAN_WIDTH-1:0] compare_start;    // offset - length + 1, signed
  logic                  compare_advance;
  logic [SPAN_WIDTH-1:0] span_start;

  assign compare_advance = ~pass_valid | pass_ready;
  assign hit_pop = hit_valid & (~compare_valid | compare_advance);
  assign span_start = SPAN_WIDTH'(hit_event[OFFSET_MSB:OFFSET_LSB]) - SPAN_WIDTH'(hit_event[LENGTH_MSB:LENGTH_LSB]) + SPAN_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_event <= '0;
      compare_start <= '0;
    end else begin
      if (hit_pop) begin
        compare_event <= {hit_event[PARITY_BIT], 1'b0, hit_event[61:0]};
        compare_start <= span_start;
      end
      if (hit_pop) begin
        compare_valid <= 1'b1;
      end else if (compare_advance) begin
        compare_valid <= 1'b0;
      end
    end
  end

  // WINDOW ENTRIES
  // Flow, rule and end offset of the last eight hits passed, oldest
  // overwritten first.
  localparam int ENTRY_WIDTH = FLOW_WIDTH + (RULE_MSB - RULE_LSB + 1) + OFFSET_WIDTH;

  logic [ENTRY_WIDTH-1:0] entry [8];
  logic [7:0]             entry_valid;
  logic [7:0]             entry_overlaps;
  logic [7:0]             entry_expired;
  logic [2:0]             write_slot;
  logic                   overlap;
  logic                   pass;
  logic                   drop;

  for (genvar slot = 0; slot < 8; slot++) begin : g_compare
    logic [FLOW_WIDTH-1:0]   entry_flow;
    logic [10:0]             entry_rule;
    logic [OFFSET_WIDTH-1:0] entry_offset;
    logic                    same_match;

    assign entry_flow = entry[slot][ENTRY_WIDTH-1 -: FLOW_WIDTH];
    assign entry_rule = entry[slot][OFFSET_WIDTH +: 11];
    assign entry_offset = entry[slot][OFFSET_WIDTH-1:0];
    assign same_match = entry_flow == compare_event[FLOW_MSB:FLOW_LSB] && entry_rule == compare_event[RULE_MSB:RULE_LSB];
    assign entry_overlaps[slot] = entry_valid[slot] & same_match & ($signed(compare_start) <= $signed({1'b0, entry_offset}));
  end

  assign overlap = |entry_overlaps;
  assign pass = compare_valid & compare_advance & ~(overlap & overlap_enable);
  assign drop = compare_valid & compare_advance & overlap & overlap_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
    end else if (pass) begin
      write_slot <= write_slot + 3'd1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    assign entry_enable = (pass & (write_slot == 3'(slot))) | ~rst_n;

    mrg_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {compare_event[FLOW_MSB:FLOW_LSB], compare_event[RULE_MSB:RULE_LSB], compare_event[OFFSET_MSB:OFFSET_LSB]};
      end
    end

    assign entry[slot] = stored;
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      pass_event <= '0;
      drop_counted <= 1'b0;
    end else begin
      if (pass) begin
        pass_event <= compare_event;
      end
      if (pass) begin
        pass_valid <= 1'b1;
      end else if (pass_ready) begin
        pass_valid <= 1'b0;
      end
      drop_counted <= drop;
    end
  end

  assign filter_busy = compare_valid | pass_valid;

  // EXPIRY
  // The minimum of the four slice heads bounds every hit still to come, but
  // only while no hit sits between the heads and the compare stage, so it is
  // taken only when the merge nodes and the compare stage hold none. Its two
  // registers are stale after the window gate was closed, so window_restart
  // drops them.
  logic                 pair_valid [2];
  logic [KEY_WIDTH-1:0] pair_key [2];
  logic                 minimum_valid;
  logic [FLOW_WIDTH-1:0] minimum_flow;
  logic                 sample;

  assign sample = ~tree_busy & ~compare_valid;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [KEY_WIDTH-1:0] left_key;
    logic [KEY_WIDTH-1:0] right_key;

    assign left_key = head_key[KEY_WIDTH*(2*pair) +: KEY_WIDTH];
    assign right_key = head_key[KEY_WIDTH*(2*pair+1) +: KEY_WIDTH];

    always_ff @(posedge window_clk) begin
      if (!rst_n) begin
        pair_valid[pair] <= 1'b0;
        pair_key[pair] <= '0;
      end else begin
        pair_valid[pair] <= head_valid[2*pair] & head_valid[2*pair+1] & sample;
        pair_key[pair] <= key_below(right_key, left_key) ? right_key : left_key;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      minimum_valid <= 1'b0;
      minimum_flow <= '0;
    end else begin
      minimum_valid <= pair_valid[0] & pair_valid[1] & ~window_restart;
      minimum_flow <= key_below(pair_key[1], pair_key[0]) ? pair_key[1][FLOW_MSB:FLOW_LSB] : pair_key[0][FLOW_MSB:FLOW_LSB];
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_expiry
    assign entry_expired[slot] = minimum_valid & ~window_restart
                               & flow_below(entry[slot][ENTRY_WIDTH-1 -: FLOW_WIDTH], minimum_flow);
  end

  // The valid bits sit on the window gate, so a pass is taken only with the
  // pipeline gate open.
  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (pass && pipeline_enable && write_slot == 3'(slot)) begin
          entry_valid[slot] <= 1'b1;
        end else if (entry_expired[slot]) begin
          entry_valid[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
