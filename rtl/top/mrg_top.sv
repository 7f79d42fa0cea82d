// Top of the merger: four slices, their links, the final merge, the overlap filter, the rule limits and the result queue.
module mrg_top
  import mrg_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [31:0]   lane_valid,
  input  logic [2047:0] lane_event,
  output logic [31:0]   lane_credit,
  output logic          result_valid,
  output logic [63:0]   result_event,
  input  logic          result_ready,
  input  logic [9:0]    ring_in,
  output logic [9:0]    ring_out,
  input  logic          scan_en,
  input  logic [13:0]   scan_in,
  output logic [13:0]   scan_out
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
  // Link credits go out from the eighth cycle after the core reset ends, so a
  // slice whose own reset synchronizer releases a cycle later sees them all.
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
  logic                   pipeline_enable;
  logic                   pipeline_clk;
  logic                   restart;
  logic                   window_clk;
  logic                   window_restart;

  logic [3:0]             out_valid;
  logic [63:0]            out_event [4];
  logic [3:0]             out_credit;
  logic [3:0]             event_landed;
  logic [3:0]             link_busy;

  logic                   tree_valid [7];    // slice heads 0 to 3, node heads 4 to 6
  logic [63:0]            tree_event [7];
  logic                   tree_pop [7];
  logic [2:0]             node_busy;
  logic [4*KEY_WIDTH-1:0] head_key;
  logic [3:0]             head_valid;

  logic                   filter_pop;
  logic                   pass_valid;
  logic [63:0]            pass_event;
  logic                   pass_ready;
  logic                   filter_busy;
  logic                   overlap_drop_counted;

  logic                   queue_full;
  logic                   hit_entered;
  logic                   hit_dropped;
  logic                   checked_valid;
  logic [63:0]            checked_event;
  logic                   check_busy;
  logic                   queue_busy;

  logic                   overlap_enable;
  logic                   limit_enable;
  logic                   ecc_test;
  logic [6:0]             ecc_test_mask;
  logic [31:0]            rule_fill;
  logic                   init_clear_start;
  logic                   init_fill_start;
  logic                   init_clear_busy;
  logic                   init_fill_busy;
  logic                   ring_request;
  logic                   ring_write;
  logic                   ring_count;
  logic [10:0]            ring_rule;
  logic [31:0]            ring_write_data;
  logic                   ring_done;
  logic [31:0]            ring_read_data;
  logic                   ecc_corrected_counted;
  logic                   ecc_uncorrectable_counted;
  logic                   limit_drop_counted;

  logic                   reg_valid;
  logic                   reg_write;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_done;
  logic [31:0]            reg_rdata;

  // PIPELINE CLOCK GATE
  // The enable register resets to 1, so the synchronous reset reaches every
  // flop behind the gate. A hit in a landing register opens the gate for the
  // edge that writes it into its FIFO.
  logic pipeline_enable_next;
  logic pipeline_enable_previous;

  assign pipeline_enable_next = (|link_busy) | (|node_busy) | filter_busy | check_busy | queue_busy | reg_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pipeline_enable <= 1'b1;
      pipeline_enable_previous <= 1'b1;
    end else begin
      pipeline_enable <= pipeline_enable_next;
      pipeline_enable_previous <= pipeline_enable;
    end
  end

  assign restart = pipeline_enable & ~pipeline_enable_previous;

  mrg_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // WINDOW CLOCK GATE
  // Opens with the pipeline gate, and for 4 cycles after any event lands, so
  // that markers keep expiring overlap window entries while the pipeline is
  // stopped.
  logic [2:0] window_count;
  logic       window_enable;
  logic       window_enable_previous;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_count <= 3'd4;
      window_enable_previous <= 1'b1;
    end else begin
      if (|event_landed) begin
        window_count <= 3'd4;
      end else if (window_count != 3'd0) begin
        window_count <= window_count - 3'd1;
      end
      window_enable_previous <= window_enable;
    end
  end

  assign window_enable = pipeline_enable | (window_count != 3'd0);
  assign window_restart = window_enable & ~window_enable_previous;

  mrg_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // SLICES
  // The ring runs from ring_in through the top's own node (hop 0) and the
  // four slices to ring_out. Scan chain k runs through chain k of every slice.
  logic [9:0] ring_chain [1:4];
  logic [8:0] scan_chain [1:3];

  mrg_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .lane_valid  (lane_valid[7:0]),
    .lane_event  (lane_event[511:0]),
    .lane_credit (lane_credit[7:0]),
    .out_valid   (out_valid[0]),
    .out_event   (out_event[0]),
    .out_credit  (out_credit[0]),
    .ring_in     (ring_chain[1]),
    .ring_out    (ring_chain[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8:0]),
    .scan_out    (scan_chain[1])
  );

  mrg_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .lane_valid  (lane_valid[15:8]),
    .lane_event  (lane_event[1023:512]),
    .lane_credit (lane_credit[15:8]),
    .out_valid   (out_valid[1]),
    .out_event   (out_event[1]),
    .out_credit  (out_credit[1]),
    .ring_in     (ring_chain[2]),
    .ring_out    (ring_chain[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  mrg_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .lane_valid  (lane_valid[23:16]),
    .lane_event  (lane_event[1535:1024]),
    .lane_credit (lane_credit[23:16]),
    .out_valid   (out_valid[2]),
    .out_event   (out_event[2]),
    .out_credit  (out_credit[2]),
    .ring_in     (ring_chain[3]),
    .ring_out    (ring_chain[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  mrg_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .lane_valid  (lane_valid[31:24]),
    .lane_event  (lane_event[2047:1536]),
    .lane_credit (lane_credit[31:24]),
    .out_valid   (out_valid[3]),
    .out_event   (out_event[3]),
    .out_credit  (out_credit[3]),
    .ring_in     (ring_chain[4]),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_out[8:0])
  );

  assign scan_out[13:9] = '0;

  // LINK RECEIVERS
  for (genvar slice = 0; slice < 4; slice++) begin : g_link
    mrg_link_rx u_link_rx (
      .clk             (clk),
      .pipeline_clk    (pipeline_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .pipeline_enable (pipeline_enable),
      .credit_hold     (credit_hold),
      .out_valid       (out_valid[slice]),
      .out_event       (out_event[slice]),
      .out_credit      (out_credit[slice]),
      .head_valid      (tree_valid[slice]),
      .head_event      (tree_event[slice]),
      .head_pop        (tree_pop[slice]),
      .event_landed    (event_landed[slice]),
      .link_busy       (link_busy[slice])
    );

    assign head_valid[slice] = tree_valid[slice];
    assign head_key[KEY_WIDTH*slice +: KEY_WIDTH] = tree_event[slice][KEY_WIDTH-1:0];
  end

  // MERGE
  // Node k merges tree entries 2k and 2k+1 into entry 4+k, node 2 is the root.
  for (genvar node = 0; node < 3; node++) begin : g_node
    logic node_pop;

    mrg_merge_node u_node (
      .clk         (pipeline_clk),
      .rst_n       (core_rst_n),
      .restart     (restart),
      .left_valid  (tree_valid[2*node]),
      .left_event  (tree_event[2*node]),
      .left_pop    (tree_pop[2*node]),
      .right_valid (tree_valid[2*node+1]),
      .right_event (tree_event[2*node+1]),
      .right_pop   (tree_pop[2*node+1]),
      .head_valid  (tree_valid[4+node]),
      .head_event  (tree_event[4+node]),
      .head_pop    (node_pop)
    );

    assign node_busy[node] = tree_valid[4+node] & ~tree_event[4+node][MARKER_BIT];

    if (node < 2) begin : g_inner
      assign node_pop = tree_pop[4+node];
    end else begin : g_root
      assign node_pop = filter_pop;
    end
  end

  // OVERLAP FILTER
  mrg_overlap_filter u_overlap_filter (
    .clk             (pipeline_clk),
    .window_clk      (window_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pipeline_enable (pipeline_enable),
    .window_restart  (window_restart),
    .overlap_enable  (overlap_enable),
    .hit_valid       (node_busy[2]),
    .hit_event       (tree_event[6]),
    .hit_pop         (filter_pop),
    .pass_valid      (pass_valid),
    .pass_event      (pass_event),
    .pass_ready      (pass_ready),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .tree_busy       (|node_busy),
    .filter_busy     (filter_busy),
    .drop_counted    (overlap_drop_counted)
  );

  // RULE CHECK
  mrg_rule_check u_rule_check (
    .clk                       (pipeline_clk),
    .rst_n                     (core_rst_n),
    .pipeline_enable           (pipeline_enable),
    .hit_valid                 (pass_valid),
    .hit_event                 (pass_event),
    .hit_ready                 (pass_ready),
    .queue_full                (queue_full),
    .hit_entered               (hit_entered),
    .hit_dropped               (hit_dropped),
    .result_valid              (checked_valid),
    .result_event              (checked_event),
    .limit_enable              (limit_enable),
    .ecc_test                  (ecc_test),
    .ecc_test_mask             (ecc_test_mask),
    .rule_fill                 (rule_fill),
    .init_clear_start          (init_clear_start),
    .init_fill_start           (init_fill_start),
    .init_clear_busy           (init_clear_busy),
    .init_fill_busy            (init_fill_busy),
    .ring_request              (ring_request),
    .ring_write                (ring_write),
    .ring_count                (ring_count),
    .ring_rule                 (ring_rule),
    .ring_write_data           (ring_write_data),
    .ring_done                 (ring_done),
    .ring_read_data            (ring_read_data),
    .ecc_corrected_counted     (ecc_corrected_counted),
    .ecc_uncorrectable_counted (ecc_uncorrectable_counted),
    .limit_drop_counted        (limit_drop_counted),
    .check_busy                (check_busy)
  );

  // RESULT QUEUE
  mrg_result_queue u_result_queue (
    .clk          (pipeline_clk),
    .rst_n        (core_rst_n),
    .write_valid  (checked_valid),
    .write_event  (checked_event),
    .hit_entered  (hit_entered),
    .hit_dropped  (hit_dropped),
    .queue_full   (queue_full),
    .result_valid (result_valid),
    .result_event (result_event),
    .result_ready (result_ready),
    .queue_busy   (queue_busy)
  );

  // REGISTERS AND RING
  mrg_top_regs u_regs (
    .clk                       (pipeline_clk),
    .rst_n                     (core_rst_n),
    .pipeline_enable           (pipeline_enable),
    .access_valid              (reg_valid),
    .access_write              (reg_write),
    .access_address            (reg_addr),
    .access_write_data         (reg_wdata),
    .access_done               (reg_done),
    .access_read_data          (reg_rdata),
    .ring_request              (ring_request),
    .ring_write                (ring_write),
    .ring_count                (ring_count),
    .ring_rule                 (ring_rule),
    .ring_write_data           (ring_write_data),
    .ring_done                 (ring_done),
    .ring_read_data            (ring_read_data),
    .init_clear_start          (init_clear_start),
    .init_fill_start           (init_fill_start),
    .init_clear_busy           (init_clear_busy),
    .init_fill_busy            (init_fill_busy),
    .overlap_enable            (overlap_enable),
    .limit_enable              (limit_enable),
    .ecc_test                  (ecc_test),
    .ecc_test_mask             (ecc_test_mask),
    .rule_fill                 (rule_fill),
    .ecc_corrected_counted     (ecc_corrected_counted),
    .ecc_uncorrectable_counted (ecc_uncorrectable_counted),
    .limit_drop_counted        (limit_drop_counted),
    .overlap_drop_counted      (overlap_drop_counted),
    .result_taken              (result_valid & result_ready)
  );

  mrg_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_chain[1]),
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

endmodule
