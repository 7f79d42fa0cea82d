// Merge slice that takes eight matcher lanes and sends their hits to the top in key order.
module mrg_slice
  import mrg_pkg::*;
#(
  parameter int DUP_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   lane_valid,
  input  logic [511:0] lane_event,
  output logic [7:0]   lane_credit,
  output logic         out_valid,
  output logic [63:0]  out_event,
  input  logic         out_credit,
  input  logic [9:0]   ring_in,
  output logic [9:0]   ring_out,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  mrg_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  mrg_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  // STARTUP CREDIT DELAY
  // Lane credits go out from the eighth cycle after the core reset ends, so a
  // lane whose own reset synchronizer releases a cycle later sees them all.
  logic [2:0] startup_count;
  logic       credit_hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      startup_count <= 3'd7;
    end else if (credit_hold) begin
      startup_count <= startup_count - 3'd1;
    end
  end

  assign credit_hold = startup_count != 3'd0;

  // SIGNALS BETWEEN UNITS
  logic                   root_enable;
  logic                   root_clk;
  logic                   link_enable;
  logic                   link_clk;
  logic                   restart;

  logic [7:0]             head_valid;
  logic [8*KEY_WIDTH-1:0] head_key;
  logic [7:0]             skid_busy;
  logic [7:0]             hit_arriving;
  logic [7:0]             lane_hit_counted;
  logic [7:0]             lane_error_counted;

  logic                   tree_valid [15];   // lane heads 0 to 7, node heads 8 to 14
  logic [63:0]            tree_event [15];
  logic                   tree_pop [15];
  logic [6:0]             node_busy;

  logic                   filter_pop;
  logic                   pass_valid;
  logic [63:0]            pass_event;
  logic                   pass_ready;
  logic                   filter_busy;
  logic                   drop_counted;
  logic                   dup_enable;

  logic                   queue_valid;
  logic [63:0]            queue_event;
  logic                   queue_pop;
  logic                   queue_busy;

  logic                   slice_empty;
  logic                   output_empty;
  logic                   root_valid;
  logic                   watermark_valid;
  logic [KEY_WIDTH-1:0]   watermark_key;
  logic                   credit_empty;

  logic                   reg_valid;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_done;
  logic [31:0]            reg_rdata;

  // LANE RECEIVERS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [63:0] lane_head;

    mrg_lane_rx u_lane_rx (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .credit_hold   (credit_hold),
      .lane_valid    (lane_valid[lane]),
      .lane_event    (lane_event[64*lane +: 64]),
      .lane_credit   (lane_credit[lane]),
      .head_valid    (head_valid[lane]),
      .head_event    (lane_head),
      .head_pop      (tree_pop[lane]),
      .skid_busy     (skid_busy[lane]),
      .hit_counted   (lane_hit_counted[lane]),
      .error_counted (lane_error_counted[lane])
    );

    // A lane head is offered to the tree only while the root gate is open for
    // the coming edge, so no hit leaves a skid buffer unseen by the tree.
    assign tree_valid[lane] = head_valid[lane] & root_enable;
    assign tree_event[lane] = lane_head;
    assign head_key[KEY_WIDTH*lane +: KEY_WIDTH] = lane_head[KEY_WIDTH-1:0];
    assign hit_arriving[lane] = lane_valid[lane] & ~lane_event[64*lane + MARKER_BIT];
  end

  // ROOT CLOCK GATE
  // The enable register resets to 1, so the synchronous reset reaches every
  // flop behind the gate. A hit at a lane port opens the gate for the edge
  // after it reaches the skid buffer.
  logic root_enable_next;
  logic root_enable_previous;

  assign root_enable_next = (|skid_busy) | (|hit_arriving) | (|node_busy)
                          | filter_busy | queue_busy | reg_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      root_enable <= 1'b1;
      root_enable_previous <= 1'b1;
    end else begin
      root_enable <= root_enable_next;
      root_enable_previous <= root_enable;
    end
  end

  assign restart = root_enable & ~root_enable_previous;

  mrg_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // WATERMARK CLOCK GATE
  // Opens with the root gate, and for 8 cycles after a lane event, after a hit
  // leaves or is dropped as a duplicate, or after a credit returns to an empty
  // counter. A dropped last hit otherwise closes the slice before its risen
  // watermark is sampled.
  logic [3:0] link_count;
  logic       link_reload;

  assign link_reload = (|lane_valid) | (out_valid & ~out_event[MARKER_BIT]) | (out_credit & credit_empty) | drop_counted;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_count <= 4'd8;
    end else if (link_reload) begin
      link_count <= 4'd8;
    end else if (link_count != 4'd0) begin
      link_count <= link_count - 4'd1;
    end
  end

  assign link_enable = root_enable | (link_count != 4'd0);

  mrg_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (link_enable),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  // MERGE TREE
  // Node k merges tree entries 2k and 2k+1 into entry 8+k, node 6 is the root.
  for (genvar node = 0; node < 7; node++) begin : g_node
    logic        node_pop;

    mrg_merge_node u_node (
      .clk         (root_clk),
      .rst_n       (core_rst_n),
      .restart     (restart),
      .left_valid  (tree_valid[2*node]),
      .left_event  (tree_event[2*node]),
      .left_pop    (tree_pop[2*node]),
      .right_valid (tree_valid[2*node+1]),
      .right_event (tree_event[2*node+1]),
      .right_pop   (tree_pop[2*node+1]),
      .head_valid  (tree_valid[8+node]),
      .head_event  (tree_event[8+node]),
      .head_pop    (node_pop)
    );

    assign node_busy[node] = tree_valid[8+node] & ~tree_event[8+node][MARKER_BIT];

    if (node < 6) begin : g_inner
      assign node_pop = tree_pop[8+node];
    end else begin : g_root
      assign node_pop = filter_pop;
    end
  end

  // DUPLICATE FILTER
  mrg_dup_filter #(
    .DUP_DEPTH (DUP_DEPTH)
  ) u_dup_filter (
    .clk             (root_clk),
    .window_clk      (link_clk),
    .rst_n           (core_rst_n),
    .root_enable     (root_enable),
    .drop_enable     (dup_enable),
    .hit_valid       (node_busy[6]),
    .hit_event       (tree_event[14]),
    .hit_pop         (filter_pop),
    .pass_valid      (pass_valid),
    .pass_event      (pass_event),
    .pass_ready      (pass_ready),
    .watermark_valid (watermark_valid),
    .watermark_flow  (watermark_key[FLOW_MSB:FLOW_LSB]),
    .filter_busy     (filter_busy),
    .drop_counted    (drop_counted)
  );

  // QUEUE
  mrg_slice_queue u_queue (
    .clk        (root_clk),
    .rst_n      (core_rst_n),
    .push       (pass_valid & pass_ready),
    .push_event (pass_event),
    .push_ready (pass_ready),
    .head_valid (queue_valid),
    .head_event (queue_event),
    .head_pop   (queue_pop),
    .queue_busy (queue_busy)
  );

  // WATERMARK AND LINK
  // The root's progress key is live only while the root gate is open.
  assign output_empty = ~(filter_busy | queue_busy);
  assign slice_empty = ~(|node_busy) & output_empty;
  assign root_valid = root_enable & tree_valid[14] & tree_event[14][MARKER_BIT];

  mrg_slice_watermark u_watermark (
    .clk             (link_clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .root_valid      (root_valid),
    .root_key        (tree_event[14][KEY_WIDTH-1:0]),
    .slice_empty     (slice_empty),
    .output_empty    (output_empty),
    .watermark_valid (watermark_valid),
    .watermark_key   (watermark_key)
  );

  mrg_slice_out u_out (
    .clk             (clk),
    .link_clk        (link_clk),
    .rst_n           (core_rst_n),
    .root_enable     (root_enable),
    .link_enable     (link_enable),
    .hit_valid       (queue_valid),
    .hit_event       (queue_event),
    .hit_pop         (queue_pop),
    .watermark_valid (watermark_valid),
    .watermark_key   (watermark_key),
    .out_valid       (out_valid),
    .out_event       (out_event),
    .out_credit      (out_credit),
    .credit_empty    (credit_empty)
  );

  // REGISTERS AND RING
  mrg_slice_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .access_valid       (reg_valid),
    .access_write       (reg_write),
    .access_address     (reg_addr),
    .access_write_data  (reg_wdata),
    .access_done        (reg_done),
    .access_read_data   (reg_rdata),
    .lane_hit_counted   (lane_hit_counted),
    .lane_error_counted (lane_error_counted),
    .drop_counted       (drop_counted),
    .out_hit_counted    (out_valid & ~out_event[MARKER_BIT]),
    .dup_enable         (dup_enable)
  );

  mrg_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_done   (reg_done),
    .reg_rdata  (reg_rdata)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
