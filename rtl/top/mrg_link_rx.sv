// Receiver of one slice link with a landing register, a register hop and an eight-entry FIFO.
module mrg_link_rx
  import mrg_pkg::*;
(
  input  logic        clk,              // free-running branch
  input  logic        pipeline_clk,     // top pipeline gate
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pipeline_enable,  // registered enable of the pipeline gate
  input  logic        credit_hold,      // startup delay before the first credits
  input  logic        out_valid,
  input  logic [63:0] out_event,
  output logic        out_credit,
  output logic        head_valid,
  output logic [63:0] head_event,
  input  logic        head_pop,
  output logic        event_landed,     // any event in the landing register
  output logic        link_busy         // a hit in the landing register, the hop or the FIFO
);

  // LANDING REGISTER
  // Placed under the slice's south edge, so every slice sees the same load at
  // its pins.
  logic        landing_valid;
  logic [63:0] landing_event;
  logic        landing_enable;
  logic        landing_clk;

  assign landing_enable = out_valid | ~rst_n;

  mrg_clock_gate u_landing_gate (
    .clk       (clk),
    .enable    (landing_enable),
    .scan_en   (scan_en),
    .gated_clk (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    if (!rst_n) begin
      landing_event <= '0;
    end else begin
      landing_event <= out_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= out_valid;
    end
  end

  assign event_landed = landing_valid;

  // HOP REGISTER AND PROGRESS KEY
  // Both sit beside the merge, one long wire from the landing register. Every
  // event overwrites the progress key, which is then a lower bound on all that
  // the slice can still send, the hit in the hop register included.
  logic                 hop_valid;
  logic [63:0]          hop_event;
  logic                 hop_enable;
  logic                 hop_clk;
  logic [KEY_WIDTH-1:0] progress_key;
  logic                 progress_valid;

  assign hop_enable = landing_valid | ~rst_n;

  mrg_clock_gate u_hop_gate (
    .clk       (clk),
    .enable    (hop_enable),
    .scan_en   (scan_en),
    .gated_clk (hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    if (!rst_n) begin
      hop_event <= '0;
      progress_key <= '0;
      progress_valid <= 1'b0;
    end else begin
      hop_event <= landing_event;
      progress_key <= landing_event[KEY_WIDTH-1:0];
      progress_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= landing_valid;
    end
  end

  // FIFO CONTROL
  // The head register and seven stored entries make the eight slots. The
  // marker bit of a stored hit is always 0 and is not kept.
  logic        incoming;
  logic        head_full;
  logic [62:0] head_stored;
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [2:0]  stored_count;
  logic        stored_empty;
  logic        head_from_storage;
  logic        head_from_incoming;
  logic        store;
  logic [62:0] incoming_stored;
  logic [62:0] oldest_stored;

  assign incoming = hop_valid & ~hop_event[MARKER_BIT] & pipeline_enable;
  assign incoming_stored = {hop_event[PARITY_BIT], hop_event[61:0]};
  assign stored_empty = stored_count == 3'd0;
  assign head_from_storage = head_pop & ~stored_empty;
  assign head_from_incoming = incoming & (~head_full | (head_pop & stored_empty));
  assign store = incoming & ~head_from_incoming;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      stored_count <= 3'd0;
      head_full <= 1'b0;
      head_stored <= '0;
    end else begin
      if (store) begin
        write_slot <= (write_slot == 3'd6) ? 3'd0 : write_slot + 3'd1;
      end
      if (head_from_storage) begin
        read_slot <= (read_slot == 3'd6) ? 3'd0 : read_slot + 3'd1;
      end
      case ({store, head_from_storage})
        2'b10: stored_count <= stored_count + 3'd1;
        2'b01: stored_count <= stored_count - 3'd1;
        default: stored_count <= stored_count;
      endcase
      head_full <= head_from_storage | head_from_incoming | (head_full & ~head_pop);
      if (head_from_storage) begin
        head_stored <= oldest_stored;
      end else if (head_from_incoming) begin
        head_stored <= incoming_stored;
      end
    end
  end

  // FIFO ENTRIES
  // Every incoming hit is written to the slot under write_slot, which is free
  // because the credits bound the hits held. When the hit goes to the head
  // instead, write_slot does not move, so the copy is never read. This keeps
  // head_pop out of the gate enables.
  logic [62:0] entry [7];

  for (genvar slot = 0; slot < 7; slot++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [62:0] stored;

    assign entry_enable = (incoming & (write_slot == 3'(slot))) | ~rst_n;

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
        stored <= incoming_stored;
      end
    end

    assign entry[slot] = stored;
  end

  assign oldest_stored = entry[read_slot];

  // HEAD
  assign head_valid = head_full | progress_valid;
  assign head_event = head_full ? {head_stored[62], 1'b0, head_stored[61:0]} : tree_marker(progress_key);

  // CREDIT RETURN
  // A marker's credit and a popped hit's can fall due in one cycle, and only
  // one pulse leaves a cycle, so the rest wait in credit_pending. Reset loads
  // the eight startup credits.
  logic       pop_credit;           // registered beside the merge
  logic       marker_credit;
  logic [3:0] credit_pending;
  logic [3:0] credit_due;
  logic       credit_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_credit <= 1'b0;
    end else begin
      pop_credit <= head_pop & pipeline_enable;
    end
  end

  assign marker_credit = landing_valid & landing_event[MARKER_BIT];
  assign credit_due = credit_pending + 4'(marker_credit) + 4'(pop_credit);
  assign credit_send = (credit_due != 4'd0) & ~credit_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 4'd8;
      out_credit <= 1'b0;
    end else begin
      credit_pending <= credit_due - 4'(credit_send);
      out_credit <= credit_send;
    end
  end

  // GATE REQUEST
  assign link_busy = (landing_valid & ~landing_event[MARKER_BIT]) | (hop_valid & ~hop_event[MARKER_BIT]) | head_full;

endmodule
