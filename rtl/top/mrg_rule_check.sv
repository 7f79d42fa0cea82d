// Per-rule report limits from the rule table and the count memories.
module mrg_rule_check
  import mrg_pkg::*;
(
  input  logic        clk,                 // top pipeline gate
  input  logic        rst_n,
  input  logic        pipeline_enable,     // registered enable of the pipeline gate
  input  logic        hit_valid,
  input  logic [63:0] hit_event,
  output logic        hit_ready,           // from registered state alone
  input  logic        queue_full,
  output logic        hit_entered,         // a hit takes the C0 slot
  output logic        hit_dropped,         // a hit leaves C3 without passing
  output logic        result_valid,
  output logic [63:0] result_event,
  input  logic        limit_enable,
  input  logic        ecc_test,
  input  logic [6:0]  ecc_test_mask,
  input  logic [31:0] rule_fill,
  input  logic        init_clear_start,
  input  logic        init_fill_start,
  output logic        init_clear_busy,
  output logic        init_fill_busy,
  input  logic        ring_request,        // a RULE or COUNT access is held by the ring node
  input  logic        ring_write,
  input  logic        ring_count,          // 1: COUNT, 0: RULE
  input  logic [10:0] ring_rule,
  input  logic [31:0] ring_write_data,
  output logic        ring_done,
  output logic [31:0] ring_read_data,
  output logic        ecc_corrected_counted,
  output logic        ecc_uncorrectable_counted,
  output logic        limit_drop_counted,
  output logic        check_busy
);

  typedef enum logic [1:0] {
    TOKEN_HIT,
    TOKEN_RULE_READ,
    TOKEN_COUNT_READ,
    TOKEN_COUNT_CLEAR
  } token_t;

  // SLOT ARBITRATION
  // A ring access takes the first cycle in which no hit enters C0. After 16
  // cycles of waiting it holds the overlap filter output for one cycle.
  logic       ring_issued;
  logic       ring_waiting;
  logic [4:0] ring_wait_count;
  logic       ring_forced;
  logic       init_active;
  logic       hold;
  logic       ring_slot;
  logic       ring_rule_write;

  assign init_active = init_clear_busy | init_fill_busy;
  assign ring_waiting = ring_request & ~ring_issued;
  assign ring_forced = ring_waiting & (ring_wait_count == 5'd16);
  assign hold = queue_full | init_active | ring_forced;
  assign hit_ready = ~hold;
  assign hit_entered = hit_valid & ~hold;
  assign ring_slot = ring_waiting & ~init_active & ~hit_entered & pipeline_enable;
  assign ring_rule_write = ring_slot & ~ring_count & ring_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wait_count <= 5'd0;
      ring_issued <= 1'b0;
    end else begin
      if (!ring_waiting || ring_slot) begin
        ring_wait_count <= 5'd0;
      end else if (!ring_forced) begin
        ring_wait_count <= ring_wait_count + 5'd1;
      end
      if (ring_done) begin
        ring_issued <= 1'b0;
      end else if (ring_slot) begin
        ring_issued <= 1'b1;
      end
    end
  end

  // C0: READS ISSUED
  logic        c0_valid;
  token_t      c0_token;
  logic [10:0] c0_rule;

  assign c0_valid = hit_entered | (ring_slot & ~ring_rule_write);
  assign c0_rule = hit_entered ? hit_event[RULE_MSB:RULE_LSB] : ring_rule;

  always_comb begin
    if (hit_entered) begin
      c0_token = TOKEN_HIT;
    end else if (!ring_count) begin
      c0_token = TOKEN_RULE_READ;
    end else if (ring_write) begin
      c0_token = TOKEN_COUNT_CLEAR;
    end else begin
      c0_token = TOKEN_COUNT_READ;
    end
  end

  // INIT SWEEPS
  // A sweep starts once the tokens already past C0 have written their counts,
  // so that every hit before the INIT write is counted before the clear.
  logic        drained;
  logic        clear_write;
  logic        fill_write;
  logic [10:0] sweep_address;

  assign clear_write = init_clear_busy & drained;
  assign fill_write = init_fill_busy & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_clear_busy <= 1'b0;
      init_fill_busy <= 1'b0;
      sweep_address <= 11'd0;
    end else if (init_clear_start || init_fill_start) begin
      init_clear_busy <= init_clear_start;
      init_fill_busy <= init_fill_start;
      sweep_address <= 11'd0;
    end else begin
      if (clear_write || fill_write) begin
        sweep_address <= sweep_address + 11'd1;
      end
      if (clear_write && sweep_address == 11'd127) begin
        init_clear_busy <= 1'b0;
      end
      if (fill_write && sweep_address == 11'd2047) begin
        init_fill_busy <= 1'b0;
      end
    end
  end

  // RULE TABLE
  // Writes are gated by the core reset, so a ring write either takes effect
  // and completes at the same edge, or is refused.
  logic [31:0] table_write_data;
  logic [38:0] table_code;
  logic [38:0] table_stored;
  logic        table_enable;
  logic        table_write;
  logic [10:0] table_address;
  logic [38:0] table_read;

  assign table_write_data = fill_write ? rule_fill : ring_write_data;

  mrg_secded_encode u_encode (
    .data (table_write_data),
    .code (table_code)
  );

  assign table_stored = {table_code[38:32] ^ (ecc_test ? ecc_test_mask : 7'd0), table_code[31:0]};
  assign table_write = (fill_write | ring_rule_write) & rst_n;
  assign table_enable = table_write | (c0_valid & (c0_token == TOKEN_HIT || c0_token == TOKEN_RULE_READ));
  assign table_address = fill_write ? sweep_address : c0_rule;

  mrg_ram_2048x39 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .addr       (table_address),
    .write_data (table_stored),
    .read_data  (table_read)
  );

  // COUNT MEMORIES
  // Counts are banked by rule bit 0, eight to a word by rule[3:1].
  logic        count_read;
  logic        count_write;
  logic [6:0]  count_write_address;
  logic [63:0] count_write_mask;
  logic [63:0] count_write_data;
  logic [10:0] c3_rule;
  logic [7:0]  c3_new_count;
  logic        c3_count_write;
  logic [63:0] count_read_data [2];

  assign count_read = c0_valid & (c0_token == TOKEN_HIT || c0_token == TOKEN_COUNT_READ);
  assign count_write = c3_count_write | clear_write;
  assign count_write_address = clear_write ? sweep_address[6:0] : c3_rule[10:4];
  assign count_write_mask = clear_write ? {64{1'b1}} : 64'hFF << {c3_rule[3:1], 3'b000};
  assign count_write_data = clear_write ? 64'd0 : {8{c3_new_count}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    mrg_rf_128x64 u_counts (
      .clk          (clk),
      .write_enable (count_write & (clear_write | c3_rule[0] == 1'(bank)) & rst_n),
      .write_addr   (count_write_address),
      .write_data   (count_write_data),
      .write_mask   (count_write_mask),
      .read_enable  (count_read & c0_rule[0] == 1'(bank)),
      .read_addr    (c0_rule[10:4]),
      .read_data    (count_read_data[bank])
    );
  end

  // C1: READS IN FLIGHT
  logic        c1_valid;
  token_t      c1_token;
  logic [10:0] c1_rule;
  logic [63:0] c1_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_token <= TOKEN_HIT;
      c1_rule <= '0;
      c1_event <= '0;
    end else begin
      c1_valid <= c0_valid;
      c1_token <= c0_token;
      c1_rule <= c0_rule;
      c1_event <= hit_event;
    end
  end

  // C2: RAW ENTRY AND COUNT WORD
  // Held without reset, because they only ever take the memories' outputs.
  logic        c2_valid;
  token_t      c2_token;
  logic [10:0] c2_rule;
  logic [63:0] c2_event;
  logic [38:0] c2_entry;
  logic [63:0] c2_count_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_token <= TOKEN_HIT;
      c2_rule <= '0;
      c2_event <= '0;
    end else begin
      c2_valid <= c1_valid;
      c2_token <= c1_token;
      c2_rule <= c1_rule;
      c2_event <= c1_event;
    end
  end

  always_ff @(posedge clk) begin
    c2_entry <= table_read;
    c2_count_word <= count_read_data[c1_rule[0]];
  end

  // C2 WORK: CORRECTION AND COUNT FORWARDING
  // A count read misses the writes issued in its C0 cycle and the two after.
  // The two older ones are taken here from the write records, the youngest in
  // C3, and the youngest match wins.
  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;
  logic [7:0]  stored_count;
  logic [7:0]  forwarded_count;

  logic        record_valid [2];       // count writes of the last two cycles, 0 the younger
  logic [10:0] record_rule [2];
  logic [7:0]  record_count [2];

  mrg_secded_decode u_decode (
    .code          (c2_entry),
    .data          (decoded_data),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  assign stored_count = c2_count_word[{c2_rule[3:1], 3'b000} +: 8];

  always_comb begin
    if (record_valid[0] && record_rule[0] == c2_rule) begin
      forwarded_count = record_count[0];
    end else if (record_valid[1] && record_rule[1] == c2_rule) begin
      forwarded_count = record_count[1];
    end else begin
      forwarded_count = stored_count;
    end
  end

  // C3 REGISTERS
  logic        c3_valid;
  token_t      c3_token;
  logic [63:0] c3_event;
  logic [31:0] c3_data;
  logic        c3_corrected;
  logic        c3_uncorrectable;
  logic [7:0]  c3_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_token <= TOKEN_HIT;
      c3_rule <= '0;
      c3_event <= '0;
      c3_data <= '0;
      c3_corrected <= 1'b0;
      c3_uncorrectable <= 1'b0;
      c3_count <= '0;
    end else begin
      c3_valid <= c2_valid;
      c3_token <= c2_token;
      c3_rule <= c2_rule;
      c3_event <= c2_event;
      c3_data <= decoded_data;
      c3_corrected <= decoded_corrected;
      c3_uncorrectable <= decoded_uncorrectable;
      c3_count <= forwarded_count;
    end
  end

  // C3 WORK: LIMIT COMPARE AND COUNT WRITE
  logic [7:0] current_count;
  logic       c3_hit;
  logic       c3_table_read;
  logic       below_limit;
  logic       c3_pass;
  logic       c3_limit_drop;

  assign current_count = (record_valid[0] && record_rule[0] == c3_rule) ? record_count[0] : c3_count;
  assign c3_hit = c3_valid & c3_token == TOKEN_HIT;
  assign c3_table_read = c3_valid & (c3_token == TOKEN_HIT || c3_token == TOKEN_RULE_READ);
  assign below_limit = current_count < c3_data[7:0];
  assign c3_pass = c3_hit & ~c3_uncorrectable & (~limit_enable | below_limit);
  assign c3_limit_drop = c3_hit & ~c3_uncorrectable & limit_enable & ~below_limit;
  assign c3_count_write = (c3_pass & limit_enable) | (c3_valid & c3_token == TOKEN_COUNT_CLEAR);
  assign c3_new_count = (c3_token == TOKEN_COUNT_CLEAR) ? 8'd0 : current_count + 8'd1;
  assign hit_dropped = c3_hit & ~c3_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid[0] <= 1'b0;
      record_valid[1] <= 1'b0;
      record_rule[0] <= '0;
      record_rule[1] <= '0;
      record_count[0] <= '0;
      record_count[1] <= '0;
    end else begin
      record_valid[0] <= c3_count_write;
      record_valid[1] <= record_valid[0];
      record_rule[0] <= c3_rule;
      record_rule[1] <= record_rule[0];
      record_count[0] <= c3_new_count;
      record_count[1] <= record_count[0];
    end
  end

  // RESULT REGISTER AND COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_event <= '0;
      ecc_corrected_counted <= 1'b0;
      ecc_uncorrectable_counted <= 1'b0;
      limit_drop_counted <= 1'b0;
    end else begin
      result_valid <= c3_pass;
      result_event <= c3_event;
      ecc_corrected_counted <= c3_table_read & c3_corrected;
      ecc_uncorrectable_counted <= c3_table_read & c3_uncorrectable;
      limit_drop_counted <= c3_limit_drop;
    end
  end

  // RING ANSWER
  // A RULE write completes in its slot, every other access in C3.
  assign ring_done = ring_rule_write | (c3_valid & c3_token != TOKEN_HIT);
  assign ring_read_data = (c3_token == TOKEN_COUNT_READ) ? {24'd0, current_count} : c3_data;

  assign check_busy = c1_valid | c2_valid | c3_valid | result_valid | init_active | ring_request;

  assign drained = ~c1_valid & ~c2_valid & ~c3_valid;

endmodule
