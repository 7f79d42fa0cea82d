// Two-input node of a merge tree that passes hits on in key order.
module mrg_merge_node
  import mrg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,      // first cycle after the node's clock gate opened
  input  logic        left_valid,
  input  logic [63:0] left_event,
  output logic        left_pop,
  input  logic        right_valid,
  input  logic [63:0] right_event,
  output logic        right_pop,
  output logic        head_valid,
  output logic [63:0] head_event,
  input  logic        head_pop      // parent takes the head, only ever a hit
);

  // OUTPUT BUFFER
  logic [63:0] slot_event [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;               // 2'b10 is the registered full flag
  logic [2:0]  head_select;         // one-hot oldest slot, bit 2 while empty
  logic [1:0]  count_next;
  logic        read_slot_next;

  // PROGRESS KEY
  logic [KEY_WIDTH-1:0] progress_key;
  logic                 progress_valid;

  // COMPARE AND POP
  logic        keys_equal;
  logic        right_lower;
  logic [63:0] lower_event;
  logic        step;
  logic        push;

  // A hit goes below a marker of equal key, and the left child wins between
  // equal hits. The buffer room is the registered full flag alone, so the
  // parent's head_pop never reaches this node's own pops.
  assign keys_equal = right_event[KEY_WIDTH-1:0] == left_event[KEY_WIDTH-1:0];
  assign right_lower = keys_equal ? (left_event[MARKER_BIT] & ~right_event[MARKER_BIT])
                                  : key_below(right_event[KEY_WIDTH-1:0], left_event[KEY_WIDTH-1:0]);
  assign lower_event = right_lower ? right_event : left_event;
  assign step = left_valid & right_valid & ~count[1];
  assign push = step & ~lower_event[MARKER_BIT];
  assign left_pop = push & ~right_lower;
  assign right_pop = push & right_lower;

  // BUFFER WRITE
  // The slot at write_slot is free whenever the buffer is not full, so it
  // takes the lower head in every such cycle and push only moves the pointer.
  // This keeps push off the enables of the 64-bit slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_event[0] <= '0;
      slot_event[1] <= '0;
    end else if (~count[1]) begin
      slot_event[write_slot] <= lower_event;
    end
  end

  always_comb begin
    case ({push, head_pop})
      2'b10: count_next = count + 2'd1;
      2'b01: count_next = count - 2'd1;
      default: count_next = count;
    endcase
  end

  assign read_slot_next = read_slot ^ head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
      head_select <= 3'b100;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot_next;
      count <= count_next;
      head_select[0] <= (count_next != 2'd0) & ~read_slot_next;
      head_select[1] <= (count_next != 2'd0) & read_slot_next;
      head_select[2] <= count_next == 2'd0;
    end
  end

  // The key is stale after the gate was closed, so restart drops it unless a
  // step writes it again in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_key <= '0;
      progress_valid <= 1'b0;
    end else begin
      if (step) begin
        progress_key <= lower_event[KEY_WIDTH-1:0];
      end
      progress_valid <= step | (progress_valid & ~restart);
    end
  end

  // HEAD
  assign head_event = ({64{head_select[0]}} & slot_event[0])
                    | ({64{head_select[1]}} & slot_event[1])
                    | ({64{head_select[2]}} & tree_marker(progress_key));
  assign head_valid = ~head_select[2] | (progress_valid & ~restart);

endmodule
