// Credit link sender from the slice to the top, for queued hits and watermark markers.
module mrg_slice_out
  import mrg_pkg::*;
(
  input  logic                 clk,              // free-running branch
  input  logic                 link_clk,         // watermark leaf gate
  input  logic                 rst_n,
  input  logic                 root_enable,      // registered enable of the root gate
  input  logic                 link_enable,      // registered enable of the watermark gate
  input  logic                 hit_valid,
  input  logic [63:0]          hit_event,
  output logic                 hit_pop,
  input  logic                 watermark_valid,
  input  logic [KEY_WIDTH-1:0] watermark_key,
  output logic                 out_valid,
  output logic [63:0]          out_event,
  input  logic                 out_credit,
  output logic                 credit_empty
);

  // LINK CREDITS
  // The counter and out_valid run on the free-running branch, so returned
  // credits are never lost and out_valid always falls after one cycle.
  logic [3:0] credit_count;           // 0 to 8
  logic       send_hit;
  logic       send_marker;
  logic       send;

  assign credit_empty = credit_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      credit_count <= credit_count + 4'(out_credit) - 4'(send);
      out_valid <= send;
    end
  end

  // SEND CHOICE
  // A marker is sent only when the watermark has risen above the key of the
  // last event sent. The watermark is valid only while the duplicate filter
  // and the queue hold no hit.
  logic [KEY_WIDTH-1:0] last_key;
  logic                 last_valid;
  logic                 watermark_risen;

  assign watermark_risen = ~last_valid | key_below(last_key, watermark_key);
  assign send_hit = hit_valid & ~credit_empty & root_enable & link_enable;
  assign send_marker = watermark_valid & watermark_risen & ~credit_empty & link_enable;
  assign send = send_hit | send_marker;
  assign hit_pop = send_hit;

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      out_event <= '0;
      last_key <= '0;
      last_valid <= 1'b0;
    end else if (send) begin
      out_event <= send_hit ? hit_event : link_marker(watermark_key);
      last_key <= send_hit ? hit_event[KEY_WIDTH-1:0] : watermark_key;
      last_valid <= 1'b1;
    end
  end

endmodule
