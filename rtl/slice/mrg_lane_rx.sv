// Lane link receiver with a three-entry skid buffer and the lane's progress key.
module mrg_lane_rx
  import mrg_pkg::*;
(
  input  logic        clk,            // free-running branch
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        credit_hold,    // startup delay before the first credits
  input  logic        lane_valid,
  input  logic [63:0] lane_event,
  output logic        lane_credit,
  output logic        head_valid,
  output logic [63:0] head_event,
  input  logic        head_pop,
  output logic        skid_busy,      // a hit is waiting in the skid buffer
  output logic        hit_counted,    // one cycle after a good hit
  output logic        error_counted   // one cycle after an event with bad parity
);

  // EVENT CHECK
  logic event_good;
  logic event_marker;

  assign event_good = ~(^lane_event);
  assign event_marker = lane_event[MARKER_BIT];

  // SKID AND CREDIT STATE
  typedef struct packed {
    logic [1:0] write_slot;
    logic [1:0] read_slot;
    logic [1:0] skid_count;
    logic [3:0] head_select;          // one-hot oldest slot, bit 3 while empty
    logic [1:0] credit_pending;
    logic       credit;
  } lane_state_t;

  // Empty skid buffer, head from the progress key, three startup credits owed
  localparam lane_state_t RESET_STATE = {2'd0, 2'd0, 2'd0, 4'b1000, 2'd3, 1'b0};

  // A marker or bad event and a popped hit can fall due in one cycle. Only
  // one credit pulse leaves a cycle, so the rest wait in credit_pending.
  function automatic lane_state_t lane_next(
    input lane_state_t state,
    input logic        accept,        // a good hit enters the skid buffer
    input logic        due,           // a good marker or a bad event
    input logic        pop,
    input logic        hold
  );
    lane_state_t next;
    logic [2:0]  owed;
    next = state;
    if (accept) begin
      next.write_slot = (state.write_slot == 2'd2) ? 2'd0 : state.write_slot + 2'd1;
    end
    if (pop) begin
      next.read_slot = (state.read_slot == 2'd2) ? 2'd0 : state.read_slot + 2'd1;
    end
    next.skid_count = state.skid_count + 2'(accept) - 2'(pop);
    next.head_select = {next.skid_count == 2'd0,
                        (next.skid_count != 2'd0) & (next.read_slot == 2'd2),
                        (next.skid_count != 2'd0) & (next.read_slot == 2'd1),
                        (next.skid_count != 2'd0) & (next.read_slot == 2'd0)};
    owed = 3'(state.credit_pending) + 3'(due) + 3'(pop);
    next.credit = (owed != 3'd0) & ~hold;
    next.credit_pending = 2'(owed - 3'(next.credit));
    return next;
  endfunction

  // The parity check and the leaf node's pop both arrive late in the cycle,
  // so the next state is prepared for each of their outcomes and they only
  // select.
  lane_state_t state;
  lane_state_t good_pop;
  lane_state_t good_idle;
  lane_state_t bad_pop;
  lane_state_t bad_idle;

  assign good_pop = lane_next(state, lane_valid & ~event_marker, lane_valid & event_marker, 1'b1, credit_hold);
  assign good_idle = lane_next(state, lane_valid & ~event_marker, lane_valid & event_marker, 1'b0, credit_hold);
  assign bad_pop = lane_next(state, 1'b0, lane_valid, 1'b1, credit_hold);
  assign bad_idle = lane_next(state, 1'b0, lane_valid, 1'b0, credit_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_STATE;
    end else if (event_good) begin
      state <= head_pop ? good_pop : good_idle;
    end else begin
      state <= head_pop ? bad_pop : bad_idle;
    end
  end

  assign lane_credit = state.credit;
  assign skid_busy = ~state.head_select[3];

  // SKID ENTRIES
  // Each entry has its own leaf gate, which opens for any event in its write
  // slot. A marker or bad event then lands in a free slot, which the write
  // pointer never counts, so the entries need no hold multiplexer.
  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] entry;

    assign entry_enable = (lane_valid & (state.write_slot == 2'(slot))) | ~rst_n;

    mrg_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= lane_event;
      end
    end
  end

  // PROGRESS KEY
  logic                 progress_enable;
  logic                 progress_clk;
  logic [KEY_WIDTH-1:0] progress_key;
  logic                 progress_valid;

  assign progress_enable = lane_valid | ~rst_n;

  mrg_clock_gate u_progress_gate (
    .clk       (clk),
    .enable    (progress_enable),
    .scan_en   (scan_en),
    .gated_clk (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (!rst_n) begin
      progress_key <= '0;
      progress_valid <= 1'b0;
    end else if (event_good) begin
      progress_key <= lane_event[KEY_WIDTH-1:0];
      progress_valid <= 1'b1;
    end
  end

  // HEAD
  // The head select is registered and one-hot, so the head is a single
  // AND-OR level ahead of the leaf node's compare.
  assign head_event = ({64{state.head_select[0]}} & g_entry[0].entry)
                    | ({64{state.head_select[1]}} & g_entry[1].entry)
                    | ({64{state.head_select[2]}} & g_entry[2].entry)
                    | ({64{state.head_select[3]}} & tree_marker(progress_key));
  assign head_valid = skid_busy | progress_valid;

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_counted <= 1'b0;
      error_counted <= 1'b0;
    end else begin
      hit_counted <= lane_valid & event_good & ~event_marker;
      error_counted <= lane_valid & ~event_good;
    end
  end

endmodule
