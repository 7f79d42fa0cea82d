// First-in first-out queue of 256 hits in two register files, with a bypass and a prefetch buffer.
module mrg_slice_queue (
  input  logic        clk,            // root gate
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_event,
  output logic        push_ready,
  output logic        head_valid,
  output logic [63:0] head_event,
  input  logic        head_pop,
  output logic        queue_busy
);

  // STORAGE STATE
  logic [8:0] stored_count;           // hits in the register files, 0 to 256
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       read_pending;           // read data arrives this cycle
  logic       read_bank;

  // PREFETCH STATE
  logic [63:0] prefetch_entry [2];
  logic [1:0]  prefetch_count;
  logic        prefetch_write_slot;
  logic        prefetch_read_slot;

  // CONTROL
  // Reads are issued against the prefetch room left after this cycle's pop,
  // counting a read already in flight, so one hit can leave every cycle.
  logic [1:0] prefetch_claimed;
  logic       prefetch_room;
  logic       storage_empty;
  logic       bypass;
  logic       store;
  logic       read_issue;
  logic       prefetch_fill;

  assign prefetch_claimed = prefetch_count + 2'(read_pending) - 2'(head_pop);
  assign prefetch_room = prefetch_claimed != 2'd2;
  assign storage_empty = stored_count == 9'd0;
  assign bypass = push & storage_empty & ~read_pending & prefetch_room;
  assign store = push & ~bypass;
  assign read_issue = ~storage_empty & prefetch_room;
  assign prefetch_fill = bypass | read_pending;
  assign push_ready = ~stored_count[8];

  // REGISTER FILES
  // Entries alternate between the two banks by pointer bit 0.
  logic [63:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mrg_rf_128x64 u_rf (
      .clk          (clk),
      .write_enable (store & (write_pointer[0] == 1'(bank))),
      .write_addr   (write_pointer[7:1]),
      .write_data   (push_event),
      .write_mask   ({64{1'b1}}),
      .read_enable  (read_issue & (read_pointer[0] == 1'(bank))),
      .read_addr    (read_pointer[7:1]),
      .read_data    (read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_count <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      case ({store, read_issue})
        2'b10: stored_count <= stored_count + 9'd1;
        2'b01: stored_count <= stored_count - 9'd1;
        default: stored_count <= stored_count;
      endcase
      read_pending <= read_issue;
      read_bank <= read_pointer[0];
    end
  end

  // PREFETCH BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_entry[0] <= '0;
      prefetch_entry[1] <= '0;
      prefetch_count <= 2'd0;
      prefetch_write_slot <= 1'b0;
      prefetch_read_slot <= 1'b0;
    end else begin
      if (prefetch_fill) begin
        prefetch_entry[prefetch_write_slot] <= read_pending ? read_data[read_bank] : push_event;
        prefetch_write_slot <= ~prefetch_write_slot;
      end
      if (head_pop) begin
        prefetch_read_slot <= ~prefetch_read_slot;
      end
      case ({prefetch_fill, head_pop})
        2'b10: prefetch_count <= prefetch_count + 2'd1;
        2'b01: prefetch_count <= prefetch_count - 2'd1;
        default: prefetch_count <= prefetch_count;
      endcase
    end
  end

  assign head_valid = prefetch_count != 2'd0;
  assign head_event = prefetch_entry[prefetch_read_slot];
  assign queue_busy = ~storage_empty | read_pending | head_valid;

endmodule
