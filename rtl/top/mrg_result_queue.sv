// Result queue of 1024 entries striped over four single-port banks, with a registered output buffer.
module mrg_result_queue (
  input  logic        clk,             // top pipeline gate
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_event,
  input  logic        hit_entered,     // a hit took the C0 slot and holds an entry
  input  logic        hit_dropped,     // a hit gave its entry back
  output logic        queue_full,
  output logic        result_valid,
  output logic [63:0] result_event,
  input  logic        result_ready,
  output logic        queue_busy
);

  // RESERVATION
  // Every hit that enters the rule check holds an entry until it is dropped or
  // read from its bank, so the rule check never has to stall.
  logic [10:0] reserved;
  logic        read_issue;

  assign queue_full = reserved[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 11'd0;
    end else begin
      reserved <= reserved + 11'(hit_entered) - 11'(hit_dropped) - 11'(read_issue);
    end
  end

  // BANK ACCESS
  // Entry i lives in bank i mod 4 at word i / 4. A read and a write that meet
  // on one bank send the write to the holding register, and it goes to its
  // bank in the next cycle. That bank is never read then, because the read
  // pointer has just moved past it, and an entry in the holding register is
  // never the next one read, because the read was at least four entries
  // behind it.
  logic [10:0] write_index;       // one bit above the address, so that full and empty differ
  logic [10:0] read_index;
  logic        holding_valid;
  logic [9:0]  holding_index;
  logic [63:0] holding_event;
  logic        read_in_flight;
  logic [1:0]  read_bank;
  logic [1:0]  buffer_count;
  logic        conflict;
  logic        direct_write;
  logic [63:0] bank_read_data [4];

  assign read_issue = (write_index != read_index) & (3'(buffer_count) + 3'(read_in_flight) <= 3'd2);
  assign conflict = write_valid & read_issue & (write_index[1:0] == read_index[1:0]);
  assign direct_write = write_valid & ~conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 11'd0;
      read_index <= 11'd0;
      holding_valid <= 1'b0;
      holding_index <= 10'd0;
      read_in_flight <= 1'b0;
      read_bank <= 2'd0;
    end else begin
      if (write_valid) begin
        write_index <= write_index + 11'd1;
      end
      if (read_issue) begin
        read_index <= read_index + 11'd1;
      end
      holding_valid <= conflict;
      if (conflict) begin
        holding_index <= write_index[9:0];
      end
      read_in_flight <= read_issue;
      read_bank <= read_index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (conflict) begin
      holding_event <= write_event;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        bank_read;
    logic        bank_direct;
    logic        bank_held;
    logic [7:0]  bank_address;
    logic [63:0] bank_write_data;

    assign bank_read = read_issue & (read_index[1:0] == 2'(bank));
    assign bank_direct = direct_write & (write_index[1:0] == 2'(bank));
    assign bank_held = holding_valid & (holding_index[1:0] == 2'(bank));

    always_comb begin
      if (bank_held) begin
        bank_address = holding_index[9:2];
        bank_write_data = holding_event;
      end else if (bank_direct) begin
        bank_address = write_index[9:2];
        bank_write_data = write_event;
      end else begin
        bank_address = read_index[9:2];
        bank_write_data = write_event;
      end
    end

    mrg_ram_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_read | bank_direct | bank_held),
      .write      ((bank_direct | bank_held) & rst_n),
      .addr       (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // OUTPUT BUFFER
  // Three entries, so that a read can be issued from the entries held and the
  // read in flight alone and one result still leaves every cycle.
  logic [63:0] slot [3];
  logic        pop;
  logic [1:0]  kept_count;
  logic [63:0] arriving_event;

  assign pop = result_valid & result_ready;
  assign kept_count = buffer_count - 2'(pop);
  assign arriving_event = bank_read_data[read_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      result_valid <= 1'b0;
      for (int index = 0; index < 3; index++) begin
        slot[index] <= '0;
      end
    end else begin
      buffer_count <= kept_count + 2'(read_in_flight);
      result_valid <= (kept_count != 2'd0) | read_in_flight;
      for (int index = 0; index < 3; index++) begin
        if (read_in_flight && kept_count == 2'(index)) begin
          slot[index] <= arriving_event;
        end else if (pop && index < 2) begin
          slot[index] <= slot[index + 1];
        end
      end
    end
  end

  assign result_event = slot[0];

  assign queue_busy = (reserved != 11'd0) | read_in_flight | (buffer_count != 2'd0);

endmodule
