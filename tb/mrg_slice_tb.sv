// Self-checking testbench of one merge slice, with lane, link and ring controller models.
module mrg_slice_tb;

  // SPECIFICATION FIGURES
  localparam int LANES = 8;
  localparam int SKID_DEPTH = 3;
  localparam int LINK_CREDITS = 8;
  localparam int DUP_DEPTH = 4;             // specification default
  localparam int GRANT_DELAY = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 12;
  localparam int RING_RESPONSE_LIMIT = 40;
  localparam int WATERMARK_LIMIT = 24;
  localparam int QUEUE_DEPTH = 256;
  localparam int THROUGHPUT_FLOOR = 995;    // hits per 1000 cycles

  // The limit from lane port to bank write is 24 cycles, and the top's own
  // segments take 12 of them, so the slice gets 12 to out_valid.
  localparam int LATENCY_LIMIT = 12;

  // Reset assertion reaches the outputs through the synchronizer and one
  // registered gate enable, so the first cycles of a reset are not judged.
  localparam int CORE_RESET_GRACE = 6;
  localparam int RING_RESET_GRACE = 4;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_LANE_HITS = 16'h0010;
  localparam logic [15:0] ADDR_LANE_PARITY = 16'h0018;
  localparam logic [15:0] ADDR_DUP_DROPS = 16'h0020;
  localparam logic [15:0] ADDR_OUT_HITS = 16'h0021;
  localparam logic [31:0] SLICE_ID = 32'h4D52_4701;

  // LANE MODES
  localparam int MODE_SCRIPT = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_RANDOM = 2;

  // Keys this far apart (64 flows) keep other lanes clear of a test's hits.
  localparam logic [35:0] FAR = 36'h0_0040_0000;

  // CLOCKS, RESETS AND PORTS
  real period_ns = 0.889;
  real ring_period_ns = 4.0;
  real ring_high_ns = 2.0;
  bit ring_align = 1'b0;                   // next ring_clk rise half a clk period after a clk rise
  real ring_phase_ns = 1.3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0] lane_valid_drive = '0;
  wire [7:0] lane_valid = lane_valid_drive & {8{rst_n}};    // lanes sit in the same reset
  logic [511:0] lane_event = '0;
  wire [7:0] lane_credit;
  wire out_valid;
  wire [63:0] out_event;
  logic out_credit = 1'b0;
  logic [9:0] ring_in = '0;
  wire [9:0] ring_out;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  mrg_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lane_valid(lane_valid),
    .lane_event(lane_event),
    .lane_credit(lane_credit),
    .out_valid(out_valid),
    .out_event(out_event),
    .out_credit(out_credit),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "smoke";
  int seed = 1;
  bit trace = 1'b0;                          // +trace prints link and ring traffic
  longint cycle = 0;
  longint ring_cycle = 0;
  event cycle_done;
  event ring_done;
  logic [4:0] lane_base = '0;               // lane number of lane 0 in the cluster

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // FAILURE
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, ring cycle %0d)", reason, test_name, cycle, ring_cycle);
    $fatal(1, "%s", reason);
  endfunction

  // KEYS AND EVENTS
  function automatic bit key_below(logic [35:0] a, logic [35:0] b);
    logic [19:0] difference;
    if (a[35:16] == b[35:16]) begin
      return a[15:0] < b[15:0];
    end
    difference = a[35:16] - b[35:16];
    return difference[19];
  endfunction

  function automatic logic [35:0] key_max(logic [35:0] a, logic [35:0] b);
    return key_below(a, b) ? b : a;
  endfunction

  // True once flow has been passed by mark in serial-number order.
  function automatic bit flow_passed(logic [19:0] flow, logic [19:0] mark);
    logic [19:0] difference;
    difference = flow - mark;
    return difference[19];
  endfunction

  function automatic logic [63:0] with_parity(logic [63:0] bits);
    bits[63] = ^bits[62:0];
    return bits;
  endfunction

  function automatic logic [63:0] make_event(int lane, logic [35:0] key, bit marker);
    logic [63:0] bits;
    bits[35:0] = key;
    bits[45:36] = 10'(random_word());
    bits[56:46] = 11'(random_word());
    bits[61:57] = lane_base + 5'(lane);
    bits[62] = marker;
    bits[63] = 1'b0;
    return with_parity(bits);
  endfunction

  function automatic logic [63:0] relane(logic [63:0] bits, int lane);
    bits[61:57] = lane_base + 5'(lane);
    return with_parity(bits);
  endfunction

  function automatic logic [63:0] with_rule(logic [63:0] bits, int rule);
    bits[56:46] = 11'(rule);
    return with_parity(bits);
  endfunction

  function automatic logic [35:0] random_key();
    logic [35:0] key;
    key[35:16] = 20'(random_word());
    key[15:0] = 16'(random_range(0, 16'h3FFF));
    return key;
  endfunction

  // LANE MODEL
  typedef struct {
    logic [63:0] bits;
    longint not_before;
    int bound;                              // latency limit in cycles, 0 for none
    bit must_pass;
  } lane_item_t;

  lane_item_t lane_queue [LANES][$];
  int lane_mode [LANES];
  int lane_rate [LANES];
  longint lane_hold_until [LANES];
  int lane_credits [LANES];
  logic [35:0] generator_key [LANES];
  logic [35:0] order_key [LANES];
  bit order_valid [LANES];
  longint lane_starved [LANES];
  longint lane_last_send [LANES];
  longint lane_pulses [LANES];
  longint lane_last_pulse [LANES];
  int grant_pulses [LANES];
  longint first_grant [LANES];
  int lane_wait_after_reset = 0;

  int key_step_max = 4;
  int flow_jump_percent = 1;
  int parity_percent = 0;
  int marker_percent = 0;
  int dup_percent = 0;
  bit garbage_inputs = 1'b0;
  logic [63:0] recent_hit = '0;
  bit recent_hit_valid = 1'b0;

  // SCOREBOARD
  typedef struct {
    logic [63:0] bits;
    longint sent;
    int bound;
    bit must_pass;
  } pending_hit_t;

  typedef struct {
    logic [56:0] match;
    bit maybe_expired;
  } window_entry_t;

  pending_hit_t pending [LANES][$];
  logic [35:0] progress_key [LANES];
  bit progress_valid [LANES];
  window_entry_t window [$];               // hits sent since reset, newest last
  bit dup_enable = 1'b1;
  logic [35:0] last_sent_key = '0;
  bit last_sent_valid = 1'b0;

  longint count_lane_hits [LANES];
  longint count_lane_parity [LANES];
  longint count_dup_drops = 0;
  longint count_out_hits = 0;
  longint total_out_hits = 0;
  longint total_out_markers = 0;
  longint out_valid_cycles = 0;
  longint total_dup_drops = 0;
  int worst_latency = 0;
  longint latency_samples = 0;

  bit core_in_reset = 1'b1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = -1000;
  bit grants_checked = 1'b1;

  bit watermark_armed = 1'b0;
  longint watermark_start = 0;
  logic [35:0] watermark_target = '0;
  longint quiet_cycles = 0;

  // LINK MODEL (the top's side)
  int link_credits = 0;
  longint top_fifo [$];
  int credit_schedule [256];
  int credit_backlog = 0;
  bit credit_pulse = 1'b0;
  bit link_hold = 1'b0;
  int hit_credit_delay = 6;
  int marker_credit_delay = 1;
  int pop_percent = 100;

  // RING MODEL
  logic [9:0] ring_transmit [$];
  bit ring_noise = 1'b0;                   // random low bits in idle flits
  longint ring_last_drive = -1;
  bit ring_in_reset = 1'b1;
  longint ring_reset_cycle = 0;
  logic [55:0] ring_received [$];
  longint ring_received_first [$];
  logic [55:0] assembly = '0;
  int assembly_count = 0;
  longint assembly_first = 0;

  function automatic void init_state();
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = MODE_SCRIPT;
      lane_rate[n] = 100;
      lane_hold_until[n] = 0;
      lane_credits[n] = 0;
      generator_key[n] = '0;
      order_key[n] = '0;
      order_valid[n] = 1'b0;
      lane_starved[n] = 0;
      lane_last_send[n] = -1;
      lane_pulses[n] = 0;
      lane_last_pulse[n] = -1;
      grant_pulses[n] = 0;
      first_grant[n] = -1;
      progress_key[n] = '0;
      progress_valid[n] = 1'b0;
      count_lane_hits[n] = 0;
      count_lane_parity[n] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      credit_schedule[i] = 0;
    end
  endfunction

  // LINK CREDITS
  function automatic void schedule_credit(longint at);
    credit_schedule[int'(at % 256)]++;
  endfunction

  function automatic void drive_link_credit();
    int slot;
    credit_pulse = 1'b0;
    out_credit = 1'b0;
    if (core_in_reset) begin
      return;
    end
    if (top_fifo.size() > 0 && !link_hold && cycle >= top_fifo[0] + hit_credit_delay - 1 && chance(pop_percent)) begin
      void'(top_fifo.pop_front());
      schedule_credit(cycle + 1);
    end
    slot = int'(cycle % 256);
    credit_backlog += credit_schedule[slot];
    credit_schedule[slot] = 0;
    if (credit_backlog > 0) begin
      credit_backlog--;
      credit_pulse = 1'b1;
      out_credit = 1'b1;
    end
  endfunction

  // MODEL RESET
  function automatic void model_reset();
    for (int n = 0; n < LANES; n++) begin
      pending[n].delete();
      progress_valid[n] = 1'b0;
      order_valid[n] = 1'b0;
      lane_credits[n] = 0;
      grant_pulses[n] = 0;
      first_grant[n] = -1;
      count_lane_hits[n] = 0;
      count_lane_parity[n] = 0;
    end
    window.delete();
    dup_enable = 1'b1;
    last_sent_valid = 1'b0;
    count_dup_drops = 0;
    count_out_hits = 0;
    link_credits = 0;
    top_fifo.delete();
    for (int i = 0; i < 256; i++) begin
      credit_schedule[i] = 0;
    end
    credit_backlog = 0;
    watermark_armed = 1'b0;
    quiet_cycles = 0;
    recent_hit_valid = 1'b0;
  endfunction

  function automatic void model_release();
    for (int i = 0; i < LINK_CREDITS; i++) begin
      schedule_credit(cycle + GRANT_DELAY);
    end
    for (int n = 0; n < LANES; n++) begin
      lane_hold_until[n] = cycle + random_range(0, lane_wait_after_reset);
    end
    grants_checked = 1'b0;
  endfunction

  // LANE GENERATORS
  function automatic logic [35:0] next_key(int n);
    logic [35:0] key;
    key = generator_key[n];
    if (chance(flow_jump_percent)) begin
      key[35:16] = key[35:16] + 20'd1;
      key[15:0] = 16'(random_range(0, 255));
    end else begin
      key = key + 36'(random_range(0, key_step_max));
    end
    return key;
  endfunction

  function automatic lane_item_t generate_item(int n);
    lane_item_t item;
    logic [35:0] key;
    int draw;
    int flip;
    item.not_before = 0;
    item.bound = 0;
    item.must_pass = 1'b0;
    key = next_key(n);
    draw = random_range(0, 99);
    if (lane_mode[n] == MODE_RANDOM && draw < parity_percent) begin
      item.bits = make_event(n, key, chance(30));
      flip = random_range(0, 63);
      item.bits[flip] ^= 1'b1;
      return item;
    end
    if (lane_mode[n] == MODE_RANDOM && draw < parity_percent + marker_percent) begin
      item.bits = make_event(n, key, 1'b1);
      generator_key[n] = key;
      return item;
    end
    if (lane_mode[n] == MODE_RANDOM && draw < parity_percent + marker_percent + dup_percent
        && recent_hit_valid && !key_below(recent_hit[35:0], generator_key[n])
        && key_below(recent_hit[35:0], generator_key[n] + FAR)) begin
      item.bits = relane(recent_hit, n);
      generator_key[n] = recent_hit[35:0];
      return item;
    end
    item.bits = make_event(n, key, 1'b0);
    generator_key[n] = key;
    recent_hit = item.bits;
    recent_hit_valid = 1'b1;
    return item;
  endfunction

  function automatic bit lane_has_item(int n);
    if (lane_queue[n].size() > 0) begin
      return lane_queue[n][0].not_before <= cycle;
    end
    if (lane_mode[n] == MODE_SCRIPT || !chance(lane_rate[n])) begin
      return 1'b0;
    end
    lane_queue[n].push_back(generate_item(n));
    return 1'b1;
  endfunction

  // LANE ACCEPT
  function automatic void lane_accept(int n, lane_item_t item);
    logic [35:0] key;
    key = item.bits[35:0];
    lane_last_send[n] = cycle;
    if (^item.bits) begin
      count_lane_parity[n]++;
      return;
    end
    if (order_valid[n] && key_below(key, order_key[n])) begin
      fail($sformatf("bench lane %0d sent key %h below its earlier key %h", n, key, order_key[n]));
    end
    order_key[n] = key;
    order_valid[n] = 1'b1;
    progress_key[n] = key;
    progress_valid[n] = 1'b1;
    if (item.bits[62]) begin
      return;
    end
    count_lane_hits[n]++;
    pending[n].push_back('{bits: item.bits, sent: cycle, bound: item.bound, must_pass: item.must_pass});
  endfunction

  function automatic void drive_lanes();
    logic [7:0] valid;
    lane_item_t item;
    valid = '0;
    for (int n = 0; n < LANES; n++) begin
      if (core_in_reset || cycle < lane_hold_until[n] || !lane_has_item(n)) begin
        if (garbage_inputs) begin
          lane_event[64*n +: 64] = {random_word(), random_word()};
        end
        continue;
      end
      if (lane_credits[n] == 0) begin
        lane_starved[n]++;
        continue;
      end
      item = lane_queue[n].pop_front();
      valid[n] = 1'b1;
      lane_event[64*n +: 64] = item.bits;
      lane_credits[n]--;
      lane_accept(n, item);
    end
    lane_valid_drive = valid;
  endfunction

  // DUPLICATE WINDOW
  // The window holds the last DUP_DEPTH hits passed, which are the last hits
  // sent, so a hit that left met exactly the newest DUP_DEPTH entries.
  function automatic bit in_window(logic [56:0] match);
    int first;
    first = window.size() > DUP_DEPTH ? window.size() - DUP_DEPTH : 0;
    for (int i = first; i < window.size(); i++) begin
      if (window[i].match == match && !window[i].maybe_expired) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A dropped hit reached the filter somewhere in the run of sent hits with
  // its own key, so it may have met any of them or the DUP_DEPTH before them.
  function automatic bit droppable(logic [56:0] match);
    int i;
    int older;
    if (!dup_enable) begin
      return 1'b0;
    end
    i = window.size() - 1;
    while (i >= 0 && window[i].match[35:0] == match[35:0]) begin
      if (window[i].match == match) begin
        return 1'b1;
      end
      i--;
    end
    for (older = 0; older < DUP_DEPTH && i >= 0; older++) begin
      if (window[i].match == match) begin
        return 1'b1;
      end
      i--;
    end
    return 1'b0;
  endfunction

  function automatic bit all_progress_valid();
    for (int n = 0; n < LANES; n++) begin
      if (!progress_valid[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [35:0] lowest_progress();
    logic [35:0] lowest;
    lowest = progress_key[0];
    for (int n = 1; n < LANES; n++) begin
      if (key_below(progress_key[n], lowest)) begin
        lowest = progress_key[n];
      end
    end
    return lowest;
  endfunction

  // An entry may have expired once every lane has passed its flow, since the
  // slice watermark never runs ahead of the lowest lane progress key.
  function automatic void refresh_window();
    bit passed;
    if (!all_progress_valid()) begin
      return;
    end
    for (int i = window.size() > DUP_DEPTH ? window.size() - DUP_DEPTH : 0; i < window.size(); i++) begin
      if (!window[i].maybe_expired) begin
        passed = 1'b1;
        for (int n = 0; n < LANES; n++) begin
          passed &= flow_passed(window[i].match[35:16], progress_key[n][35:16]);
        end
        window[i].maybe_expired = passed;
      end
    end
  endfunction

  function automatic void expire_window();
    for (int i = 0; i < window.size(); i++) begin
      window[i].maybe_expired = 1'b1;
    end
  endfunction

  // A pending hit below a key that has left was dropped, legally only as a duplicate.
  function automatic void drop_pending(int n, string reason);
    pending_hit_t entry;
    entry = pending[n].pop_front();
    if (!droppable(entry.bits[56:0])) begin
      fail($sformatf("%s: lane %0d hit %h never left", reason, n, entry.bits));
    end
    if (entry.must_pass) begin
      fail($sformatf("hit %h on lane %0d was dropped as a duplicate but no valid window entry held it", entry.bits, n));
    end
    count_dup_drops++;
    total_dup_drops++;
  endfunction

  function automatic void flush_below(logic [35:0] key, string reason);
    for (int n = 0; n < LANES; n++) begin
      while (pending[n].size() > 0 && key_below(pending[n][0].bits[35:0], key)) begin
        drop_pending(n, reason);
      end
    end
  endfunction

  // OUT LINK MONITOR
  function automatic void take_out_marker(logic [35:0] key);
    total_out_markers++;
    if (last_sent_valid && !key_below(last_sent_key, key)) begin
      fail($sformatf("marker %h is not above the last event sent (%h)", key, last_sent_key));
    end
    flush_below(key, "marker passed a hit");
    last_sent_key = key;
    last_sent_valid = 1'b1;
    schedule_credit(cycle + marker_credit_delay);
    if (watermark_armed && !key_below(key, watermark_target)) begin
      watermark_armed = 1'b0;
    end
  endfunction

  function automatic void take_out_hit(logic [63:0] bits);
    logic [35:0] key;
    int lane;
    int found;
    int latency;
    pending_hit_t entry;
    key = bits[35:0];
    lane = int'(5'(bits[61:57] - lane_base));
    if (lane >= LANES) begin
      fail($sformatf("hit %h carries a lane number of another slice", bits));
    end
    if (last_sent_valid && key_below(key, last_sent_key)) begin
      fail($sformatf("hit %h is below the last event sent (%h)", bits, last_sent_key));
    end
    flush_below(key, "hit left out of key order or was lost");
    found = -1;
    for (int i = 0; i < pending[lane].size() && pending[lane][i].bits[35:0] == key; i++) begin
      if (pending[lane][i].bits == bits) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("hit %h was sent that lane %0d never sent or that was already sent", bits, lane));
    end
    entry = pending[lane][found];
    pending[lane].delete(found);
    latency = int'(cycle - entry.sent);
    if (entry.bound > 0) begin
      latency_samples++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > entry.bound) begin
        fail($sformatf("hit %h took %0d cycles from lane %0d to out_valid, limit %0d", bits, latency, lane, entry.bound));
      end
    end
    if (dup_enable && in_window(bits[56:0])) begin
      fail($sformatf("duplicate hit %h passed the filter", bits));
    end
    window.push_back('{match: bits[56:0], maybe_expired: 1'b0});
    if (window.size() > 1024) begin
      void'(window.pop_front());
    end
    last_sent_key = key;
    last_sent_valid = 1'b1;
    count_out_hits++;
    total_out_hits++;
    top_fifo.push_back(cycle);
    if (top_fifo.size() > LINK_CREDITS) begin
      fail("top input FIFO overrun");
    end
  endfunction

  // WATERMARK DEADLINE
  // With no hit inside and a credit in hand, the slice must send the risen
  // lowest progress key within the limit.
  function automatic void check_watermark();
    logic [35:0] lowest;
    bit any_pending;
    bit all_duplicates;
    any_pending = 1'b0;
    all_duplicates = 1'b1;
    if (!all_progress_valid() || link_credits == 0) begin
      watermark_armed = 1'b0;
      quiet_cycles = 0;
      return;
    end
    lowest = lowest_progress();
    for (int n = 0; n < LANES && all_duplicates; n++) begin
      for (int i = 0; i < pending[n].size(); i++) begin
        any_pending = 1'b1;
        if (key_below(lowest, pending[n][i].bits[35:0]) || !droppable(pending[n][i].bits[56:0])) begin
          all_duplicates = 1'b0;
          break;
        end
      end
    end
    if (any_pending) begin
      watermark_armed = 1'b0;
      // Duplicates that nothing blocks and that have not left in 60 cycles were dropped.
      quiet_cycles = all_duplicates ? quiet_cycles + 1 : 0;
      if (quiet_cycles > 60) begin
        for (int n = 0; n < LANES; n++) begin
          while (pending[n].size() > 0) begin
            drop_pending(n, "stalled hit");
          end
        end
        quiet_cycles = 0;
      end
      return;
    end
    quiet_cycles = 0;
    if (last_sent_valid && !key_below(last_sent_key, lowest)) begin
      watermark_armed = 1'b0;
      return;
    end
    if (!watermark_armed) begin
      watermark_armed = 1'b1;
      watermark_start = cycle;
      watermark_target = lowest;
    end else if (cycle - watermark_start > WATERMARK_LIMIT) begin
      fail($sformatf("watermark %h did not reach the link within %0d cycles", watermark_target, WATERMARK_LIMIT));
    end
  endfunction

  // LANE CREDIT MONITOR
  function automatic void sample_lane_credits();
    for (int n = 0; n < LANES; n++) begin
      if (!lane_credit[n]) begin
        continue;
      end
      if (cycle < core_release_cycle + GRANT_DELAY) begin
        fail($sformatf("lane %0d got a credit %0d cycles after reset, before the grant", n, cycle - core_release_cycle));
      end
      lane_pulses[n]++;
      lane_last_pulse[n] = cycle;
      lane_credits[n]++;
      if (lane_credits[n] > SKID_DEPTH) begin
        fail($sformatf("lane %0d holds %0d credits", n, lane_credits[n]));
      end
      if (grant_pulses[n] < SKID_DEPTH) begin
        if (grant_pulses[n] == 0) begin
          first_grant[n] = cycle;
        end else if (cycle != first_grant[n] + grant_pulses[n]) begin
          fail($sformatf("lane %0d grant pulses are not on consecutive cycles", n));
        end
        grant_pulses[n]++;
      end
    end
    if (!grants_checked && cycle >= core_release_cycle + GRANT_DELAY + 8) begin
      grants_checked = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        if (grant_pulses[n] != SKID_DEPTH) begin
          fail($sformatf("lane %0d got %0d of its %0d credits after reset", n, grant_pulses[n], SKID_DEPTH));
        end
      end
    end
  endfunction

  // CORE CYCLE
  function automatic void core_drive();
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_cycle = cycle;
        model_reset();
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
      model_release();
    end
    drive_link_credit();
    drive_lanes();
  endfunction

  function automatic void core_sample();
    if (core_in_reset) begin
      if (cycle - core_reset_cycle >= CORE_RESET_GRACE) begin
        if (lane_credit != '0) begin
          fail("lane_credit pulsed during the core reset");
        end
        if (out_valid) begin
          fail("out_valid high during the core reset");
        end
      end
      return;
    end
    sample_lane_credits();
    if (trace && (out_valid || lane_valid != '0)) begin
      $display("cycle %0d: lane_valid %b out %0d %h credits %0d", cycle, lane_valid, out_valid, out_event, link_credits);
    end
    if (out_valid) begin
      out_valid_cycles++;
      if (link_credits == 0) begin
        fail("out_valid without a link credit");
      end
      link_credits--;
      if (^out_event) begin
        fail($sformatf("out event %h has bad parity", out_event));
      end
      if (out_event[62]) begin
        take_out_marker(out_event[35:0]);
      end else begin
        take_out_hit(out_event);
      end
    end
    if (credit_pulse) begin
      link_credits++;
    end
    refresh_window();
    check_watermark();
  endfunction

  task automatic core_process();
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.1);
      core_drive();
      #(period_ns * 0.3);
      core_sample();
      -> cycle_done;
    end
  endtask

  // RING CYCLE
  function automatic void ring_sample();
    if (trace && (ring_in[9] || ring_out[9])) begin
      $display("ring %0d: in %h out %h", ring_cycle, ring_in, ring_out);
    end
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_cycle = ring_cycle;
      end
      assembly_count = 0;
      if (ring_cycle - ring_reset_cycle >= RING_RESET_GRACE && ring_out[9]) begin
        fail("ring_out carries a flit during the ring reset");
      end
      return;
    end
    ring_in_reset = 1'b0;
    if (ring_out[9]) begin
      if (ring_out[8]) begin
        if (assembly_count != 0) begin
          fail("ring packet cut short by a new header");
        end
        assembly_first = ring_cycle;
      end else if (assembly_count == 0) begin
        fail("ring flit outside a packet");
      end
      assembly[8*assembly_count +: 8] = ring_out[7:0];
      assembly_count++;
      if (assembly_count == 7) begin
        ring_received.push_back(assembly);
        ring_received_first.push_back(assembly_first);
        assembly_count = 0;
      end
    end else if (assembly_count != 0) begin
      fail("ring packet with a gap");
    end
  endfunction

  task automatic ring_process();
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(ring_period_ns * 0.1);
      if (ring_transmit.size() > 0) begin
        ring_in = ring_transmit.pop_front();
        ring_last_drive = ring_cycle;
      end else begin
        ring_in = ring_noise ? {1'b0, 9'(random_word())} : '0;
      end
      #(ring_period_ns * 0.3);
      ring_sample();
      -> ring_done;
    end
  endtask

  // WAITING
  task automatic tick(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic ring_tick(int cycles);
    repeat (cycles) @(ring_done);
  endtask

  function automatic bit lanes_quiet();
    for (int n = 0; n < LANES; n++) begin
      if (lane_queue[n].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int pending_count();
    int total;
    total = 0;
    for (int n = 0; n < LANES; n++) begin
      total += pending[n].size();
    end
    return total;
  endfunction

  function automatic void show_lanes();
    for (int n = 0; n < LANES; n++) begin
      $display("lane %0d: %0d queued, %0d credits, %0d pending, progress %0d %h, first pending %h", n,
               lane_queue[n].size(), lane_credits[n], pending[n].size(), progress_valid[n], progress_key[n],
               pending[n].size() > 0 ? pending[n][0].bits : 64'd0);
    end
    $display("link credits %0d, top FIFO %0d, last sent %h", link_credits, top_fifo.size(), last_sent_key);
  endfunction

  task automatic wait_lanes_sent(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (!lanes_quiet()) begin
      if (cycle > limit) begin
        show_lanes();
        fail("lanes could not send their events");
      end
      tick(1);
    end
  endtask

  task automatic wait_hits_out(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (!lanes_quiet() || pending_count() > 0) begin
      if (cycle > limit) begin
        show_lanes();
        fail($sformatf("%0d hits did not leave the slice", pending_count()));
      end
      tick(1);
    end
  endtask

  // SCRIPTED EVENTS
  function automatic void push_event(int n, logic [63:0] bits, longint at = 0, int bound = 0, bit must_pass = 1'b0);
    lane_queue[n].push_back('{bits: bits, not_before: at, bound: bound, must_pass: must_pass});
    if (!(^bits)) begin
      generator_key[n] = bits[35:0];
    end
  endfunction

  function automatic logic [63:0] push_hit(int n, logic [35:0] key, longint at = 0, int bound = 0);
    logic [63:0] bits;
    bits = make_event(n, key, 1'b0);
    push_event(n, bits, at, bound);
    return bits;
  endfunction

  function automatic void push_marker(int n, logic [35:0] key, longint at = 0);
    push_event(n, make_event(n, key, 1'b1), at);
  endfunction

  function automatic void markers_all(logic [35:0] key, longint at = 0);
    for (int n = 0; n < LANES; n++) begin
      push_marker(n, key, at);
    end
  endfunction

  function automatic void markers_except(int skip, logic [35:0] key, longint at = 0);
    for (int n = 0; n < LANES; n++) begin
      if (n != skip) begin
        push_marker(n, key, at);
      end
    end
  endfunction

  function automatic void markers_to(logic [7:0] lanes, logic [35:0] key, longint at = 0);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        push_marker(n, key, at);
      end
    end
  endfunction

  function automatic void set_generators(logic [35:0] key);
    for (int n = 0; n < LANES; n++) begin
      generator_key[n] = key;
    end
  endfunction

  function automatic logic [35:0] highest_generator_key();
    logic [35:0] highest;
    highest = generator_key[0];
    for (int n = 1; n < LANES; n++) begin
      highest = key_max(highest, generator_key[n]);
    end
    return highest;
  endfunction

  function automatic void set_modes(int mode, int rate);
    for (int n = 0; n < LANES; n++) begin
      lane_mode[n] = mode;
      lane_rate[n] = rate;
    end
  endfunction

  // Stops the lanes, sends a marker above every key on each lane, and waits
  // until every hit has left and every credit is home.
  task automatic drain(int timeout = 4000);
    logic [35:0] top_key;
    longint limit;
    bit done;
    set_modes(MODE_SCRIPT, 100);
    link_hold = 1'b0;
    pop_percent = 100;
    top_key = highest_generator_key() + 36'd1;
    markers_all(top_key);
    limit = cycle + timeout;
    do begin
      tick(1);
      done = lanes_quiet() && pending_count() == 0 && top_fifo.size() == 0 && credit_backlog == 0
             && link_credits == LINK_CREDITS && last_sent_valid && !key_below(last_sent_key, top_key);
      for (int n = 0; n < LANES; n++) begin
        done &= lane_credits[n] == SKID_DEPTH;
      end
      if (cycle > limit) begin
        show_lanes();
        fail($sformatf("the slice did not drain: %0d hits inside, %0d link credits", pending_count(), link_credits));
      end
    end while (!done);
  endtask

  // RESETS
  task automatic core_reset_pulse(real delay_ns = 0.0);
    #(delay_ns);
    rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real delay_ns = 0.0);
    #(delay_ns);
    ring_rst_n = 1'b0;
    #(ring_period_ns * RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset || cycle < core_release_cycle + GRANT_DELAY + 10) begin
      tick(1);
    end
  endtask

  // Resets at minimum length: 0 core alone, 1 ring alone, 2 both with a random skew.
  task automatic reset_at_random(int kind);
    real skew;
    skew = real'(random_range(0, 30000)) / 1000.0;
    tick(1);
    case (kind)
      0: core_reset_pulse(real'(random_range(0, 888)) / 1000.0);
      1: ring_reset_pulse(real'(random_range(0, 3999)) / 1000.0);
      default: begin
        if (chance(50)) begin
          fork
            core_reset_pulse(0.0);
            ring_reset_pulse(skew);
          join
        end else begin
          fork
            ring_reset_pulse(0.0);
            core_reset_pulse(skew);
          join
        end
      end
    endcase
    ring_tick(3);
    wait_core_ready();
  endtask

  // RING CONTROLLER
  function automatic logic [55:0] request_bytes(bit write, logic [5:0] hop, logic [15:0] address, logic [31:0] data);
    return {data, address, 1'b0, write, hop};
  endfunction

  function automatic void ring_push(logic [55:0] bytes);
    for (int i = 0; i < 7; i++) begin
      ring_transmit.push_back({1'b1, i == 0, bytes[8*i +: 8]});
    end
  endfunction

  // Sends a packet from the next ring cycle on; first is the cycle of its header.
  task automatic ring_send(input logic [55:0] bytes, output longint first);
    while (ring_transmit.size() > 0) begin
      @(ring_done);
    end
    @(ring_done);
    ring_push(bytes);
    first = ring_cycle + 1;
  endtask

  task automatic ring_take(input longint deadline, output bit got, output logic [55:0] bytes, output longint first);
    got = 1'b0;
    bytes = '0;
    first = 0;
    while (ring_received.size() == 0 && ring_cycle < deadline) begin
      @(ring_done);
    end
    if (ring_received.size() > 0) begin
      got = 1'b1;
      bytes = ring_received.pop_front();
      first = ring_received_first.pop_front();
    end
  endtask

  function automatic void check_response(logic [55:0] response, longint first, longint last_request, bit write,
                                         logic [15:0] address, logic [31:0] data, output bit refused,
                                         output logic [31:0] value);
    if (!response[7] || response[6] != write || response[4:0] != 5'd0) begin
      fail($sformatf("bad ring response header %h", response[7:0]));
    end
    if (response[23:8] != address) begin
      fail($sformatf("ring response for address %h, expected %h", response[23:8], address));
    end
    if (first - last_request > RING_RESPONSE_LIMIT) begin
      fail($sformatf("ring response %0d cycles after its request", first - last_request));
    end
    refused = response[5];
    value = response[55:24];
    if (refused && !write && value != '0) begin
      fail($sformatf("refused read returned %h", value));
    end
    if (!refused && write && value != data) begin
      fail($sformatf("write response carries %h, written %h", value, data));
    end
  endfunction

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output bit refused, output logic [31:0] value);
    logic [55:0] response;
    longint first;
    longint response_first;
    bit got;
    ring_send(request_bytes(write, 6'd0, address, data), first);
    ring_take(first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
    if (!got) begin
      fail($sformatf("no ring response for address %h", address));
    end
    check_response(response, response_first, first + 6, write, address, data, refused, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit refused;
    ring_access(1'b0, address, '0, refused, value);
    if (refused) begin
      fail($sformatf("read of %h refused", address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit refused;
    logic [31:0] value;
    ring_access(1'b1, address, data, refused, value);
    if (refused) begin
      fail($sformatf("write of %h refused", address));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic check_counters();
    for (int n = 0; n < LANES; n++) begin
      reg_expect(ADDR_LANE_HITS + 16'(n), 32'(count_lane_hits[n]), $sformatf("LANE_HITS[%0d]", n));
      reg_expect(ADDR_LANE_PARITY + 16'(n), 32'(count_lane_parity[n]), $sformatf("LANE_PARITY_ERRORS[%0d]", n));
    end
    reg_expect(ADDR_DUP_DROPS, 32'(count_dup_drops), "DUP_DROPS");
    reg_expect(ADDR_OUT_HITS, 32'(count_out_hits), "OUT_HITS");
  endtask

  task automatic set_dup_enable(bit enable);
    reg_write(ADDR_CONTROL, {31'd0, enable});
    dup_enable = enable;
    expire_window();
  endtask

  task automatic ring_forward(input logic [55:0] bytes, input logic [55:0] expected);
    logic [55:0] packet;
    longint first;
    longint packet_first;
    bit got;
    ring_send(bytes, first);
    ring_take(first + 10, got, packet, packet_first);
    if (!got || packet_first != first + 1 || packet != expected) begin
      fail($sformatf("packet %h left as %h after %0d cycles", bytes, packet, packet_first - first));
    end
  endtask

  task automatic expect_ring_silent(int cycles);
    ring_tick(cycles);
    if (ring_received.size() > 0 || assembly_count != 0) begin
      fail($sformatf("unexpected packet %h on ring_out", ring_received.size() > 0 ? ring_received[0] : assembly));
    end
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    longint start_hits;
    longint rate;
    set_generators(random_key());
    markers_all(generator_key[0]);
    tick(20);
    hit_credit_delay = 6;
    marker_credit_delay = 2;
    key_step_max = 4;
    flow_jump_percent = 1;
    set_modes(MODE_FULL, 100);
    tick(400);
    start_hits = total_out_hits;
    $display("FIGURE workload_start_ns %0d", $time);
    tick(8000);
    $display("FIGURE workload_end_ns %0d", $time);
    rate = (total_out_hits - start_hits) * 1000 / 8000;
    $display("FIGURE slice_hits_per_kcycle %0d", rate);
    if (rate < THROUGHPUT_FLOOR) begin
      fail($sformatf("%0d hits per 1000 cycles at full rate", rate));
    end
    drain();
    check_counters();
  endtask

  // TEST: LANE CREDIT LOOP AND BACKPRESSURE
  task automatic test_lane_rate();
    logic [35:0] level;
    longint start;
    longint starved;
    longint pulses;
    int held;
    level = random_key();
    set_generators(level);
    markers_all(level);
    tick(30);
    hit_credit_delay = 6;
    marker_credit_delay = 1;

    // one lane alone, popped every cycle
    for (int lane = 0; lane < LANES; lane++) begin
      markers_except(lane, level + FAR);
      tick(30);
      starved = lane_starved[lane];
      for (int i = 0; i < 200; i++) begin
        void'(push_hit(lane, next_key(lane)));
      end
      start = cycle;
      wait_lanes_sent(400);
      if (lane_starved[lane] != starved || cycle - start > 201) begin
        fail($sformatf("lane %0d took %0d cycles to send 200 hits", lane, cycle - start));
      end
      wait_hits_out(40);
      if (cycle - start > 200 + LATENCY_LIMIT + 2) begin
        fail($sformatf("200 hits from lane %0d took %0d cycles to leave", lane, cycle - start));
      end
      level = level + FAR;
    end
    $display("case lane_every_cycle passed");

    // queue full under withheld link credits
    set_generators(level);
    set_modes(MODE_FULL, 100);
    tick(60);
    link_hold = 1'b1;
    tick(800);
    held = pending_count();
    $display("FIGURE slice_held_hits %0d", held);
    if (held < QUEUE_DEPTH) begin
      fail($sformatf("the slice held only %0d hits under backpressure", held));
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_credits[n] != 0) begin
        fail($sformatf("lane %0d still holds a credit with the queue full", n));
      end
    end
    pulses = lane_pulses[0] + lane_pulses[7];
    tick(100);
    if (lane_pulses[0] + lane_pulses[7] != pulses) begin
      fail("lane credits returned with the queue full");
    end
    link_hold = 1'b0;
    tick(400);
    $display("case queue_full passed");

    // random credit withholding
    for (int i = 0; i < 60; i++) begin
      link_hold = chance(40);
      hit_credit_delay = random_range(1, 8);
      marker_credit_delay = random_range(1, 3);
      pop_percent = random_range(30, 100);
      tick(random_range(1, 80));
    end
    hit_credit_delay = 6;
    marker_credit_delay = 1;
    drain();
    check_counters();
    $display("case link_backpressure passed");

    // Every stage fills under backpressure whatever the order of arrival. A
    // batch from one lane first settles in the queue, and the lanes then fill
    // the rest. Batch sizes around the queue depth leave the queue just full
    // with the filter stages empty behind it.
    for (int batch = QUEUE_DEPTH + LINK_CREDITS - 1; batch <= QUEUE_DEPTH + LINK_CREDITS + 4; batch++) begin
      level = highest_generator_key() + FAR;
      markers_except(0, level + FAR);
      generator_key[0] = level;
      tick(30);
      link_hold = 1'b1;
      for (int i = 0; i < batch; i++) begin
        void'(push_hit(0, next_key(0)));
      end
      wait_lanes_sent(2 * batch);
      tick(40);
      set_generators(level + FAR + FAR);
      set_modes(MODE_FULL, 100);
      tick(600);
      if (pending_count() != held) begin
        fail($sformatf("the slice held %0d hits after a batch of %0d, and %0d when filled at full rate",
                       pending_count(), batch, held));
      end
      for (int n = 0; n < LANES; n++) begin
        if (lane_credits[n] != 0) begin
          fail($sformatf("lane %0d still holds a credit after a batch of %0d", n, batch));
        end
      end
      drain();
    end
    check_counters();
    $display("case fill_order passed: %0d hits held after each batch", held);
  endtask

  // TEST: LATENCY OF ISOLATED HITS
  task automatic test_latency();
    logic [63:0] original;
    logic [35:0] base;
    logic [35:0] level;
    logic [35:0] key;
    longint at;
    longint marker_cycle;
    int lane;
    lane = 0;
    hit_credit_delay = 6;
    marker_credit_delay = 1;

    // marker following the last hit: lanes 1..7 at 500, lane 0 hit 100, marker 500
    base = random_key();
    base[15:0] = 16'd0;
    set_generators(base);
    markers_except(0, base + 36'd500);
    tick(30);
    at = cycle + 2;
    void'(push_hit(0, base + 36'd100, at, LATENCY_LIMIT));
    push_marker(0, base + 36'd500, at + 4);
    tick(6);
    marker_cycle = lane_last_send[0];
    while (!(last_sent_valid && !key_below(last_sent_key, base + 36'd500))) begin
      if (cycle - marker_cycle > WATERMARK_LIMIT) begin
        fail("marker 500 after the last hit did not reach the link within 24 cycles");
      end
      tick(1);
    end
    $display("case marker_after_last_hit passed: %0d cycles", cycle - marker_cycle);

    // marker following a hit dropped as a duplicate: the original has left,
    // lane 1 repeats it and then rises, and nothing else moves
    original = push_hit(0, base + 36'd700, cycle + 2, LATENCY_LIMIT);
    markers_except(0, base + 36'd700);
    push_marker(0, base + 36'd900);
    tick(60);
    markers_except(1, base + 36'd900);
    tick(60);
    at = cycle + 2;
    push_event(1, relane(original, 1), at);
    push_marker(1, base + 36'd900, at + 1);
    tick(4);
    marker_cycle = lane_last_send[1];
    while (!(last_sent_valid && !key_below(last_sent_key, base + 36'd900))) begin
      if (cycle - marker_cycle > WATERMARK_LIMIT) begin
        fail("marker 900 after a dropped duplicate did not reach the link within 24 cycles");
      end
      tick(1);
    end
    $display("case marker_after_dropped_duplicate passed: %0d cycles", cycle - marker_cycle);
    level = base + 36'd900;

    // every gap from 1 to 40, five gaps per lane
    for (int block = 0; block < LANES; block++) begin
      lane = block;
      markers_except(lane, level + FAR);
      tick(60);
      key = level + 36'd1;
      at = cycle + 1;
      void'(push_hit(lane, key, at, LATENCY_LIMIT));
      for (int gap = 5 * block + 1; gap <= 5 * block + 5; gap++) begin
        key = key + 36'd3;
        at += gap;
        void'(push_hit(lane, key, at, LATENCY_LIMIT));
      end
      wait_hits_out(300);
      level = level + FAR;
    end
    $display("case isolated_gaps passed");

    // 100 isolated hits, link credits kept by the sender
    for (int i = 0; i < 100; i++) begin
      if (i % 10 == 0) begin
        lane = random_range(0, LANES - 1);
        level = level + FAR;
        markers_except(lane, level);
        generator_key[lane] = level - FAR;
        tick(40);
      end
      void'(push_hit(lane, next_key(lane), cycle + random_range(20, 60), LATENCY_LIMIT));
      wait_hits_out(200);
    end

    // A burst at one hit a cycle needs every one of the eight link credits back.
    tick(40);
    at = cycle + 1;
    for (int i = 0; i < 40; i++) begin
      void'(push_hit(lane, next_key(lane), at));
    end
    wait_hits_out(40 + LATENCY_LIMIT + 2);
    $display("case isolated_hits passed");

    // equal keys on two lanes
    level = level + FAR;
    markers_except(0, level);
    generator_key[0] = level - FAR;
    tick(40);
    key = level + 36'd20;
    markers_to(8'hFC, key + FAR);
    push_marker(1, key);
    tick(30);
    void'(push_hit(0, key, cycle + 1, LATENCY_LIMIT));
    wait_hits_out(60);
    tick(40);
    void'(push_hit(1, key, cycle + 1, LATENCY_LIMIT));
    wait_hits_out(60);
    tick(40);
    key = key + 36'd7;
    at = cycle + 1;
    void'(push_hit(0, key, at, LATENCY_LIMIT + 1));
    void'(push_hit(1, key, at, LATENCY_LIMIT + 1));
    wait_hits_out(60);
    tick(40);
    key = key + 36'd7;
    at = cycle + 1;
    void'(push_hit(1, key, at, LATENCY_LIMIT));
    void'(push_hit(0, key, at + 3, LATENCY_LIMIT));
    wait_hits_out(60);
    $display("case equal_keys passed");

    $display("FIGURE slice_latency_cycles %0d", worst_latency);
    drain();
    check_counters();
  endtask

  // TEST: PARITY ERRORS
  function automatic logic [63:0] corrupt(int lane, int kind, logic [35:0] key);
    logic [63:0] bits;
    bits = make_event(lane, key, kind >= 3);
    case (kind)
      0: bits[5] ^= 1'b1;
      1: bits[62] ^= 1'b1;
      2: bits[63] ^= 1'b1;
      3: bits[20] ^= 1'b1;
      4: bits[62] ^= 1'b1;
      default: bits[50] ^= 1'b1;
    endcase
    return bits;
  endfunction

  task automatic test_parity();
    logic [35:0] level;
    logic [35:0] key;
    longint at;
    longint pulses;
    int lanes [3] = '{0, 3, 7};
    int lane;
    level = random_key();
    set_generators(level);
    markers_all(level);
    tick(30);
    marker_credit_delay = 1;

    foreach (lanes[l]) begin
      lane = lanes[l];
      for (int occupancy = 0; occupancy < SKID_DEPTH; occupancy++) begin
        // Every other lane stays below the lane's hits, whatever the tree's pairing.
        tick(10);
        key = level + 36'd1;
        for (int i = 0; i < occupancy; i++) begin
          void'(push_hit(lane, key));
          key = key + 36'd1;
        end
        tick(8);
        if (lane_credits[lane] != SKID_DEPTH - occupancy) begin
          fail($sformatf("lane %0d holds %0d credits with %0d hits blocked", lane, lane_credits[lane], occupancy));
        end
        for (int kind = 0; kind < 6; kind++) begin
          pulses = lane_pulses[lane];
          at = cycle + 2;
          push_event(lane, corrupt(lane, kind, kind == 5 ? level + FAR + FAR : key), at);
          tick(6);
          if (lane_last_send[lane] != at) begin
            fail("bench could not send the bad event");
          end
          if (lane_pulses[lane] != pulses + 1 || lane_last_pulse[lane] != at + 1) begin
            fail($sformatf("credit of a bad event on lane %0d came back %0d pulses, last in cycle %0d after sending",
                           lane, lane_pulses[lane] - pulses, lane_last_pulse[lane] - at));
          end
          if (lane_credits[lane] != SKID_DEPTH - occupancy) begin
            fail($sformatf("lane %0d holds %0d credits after a bad event", lane, lane_credits[lane]));
          end
        end
        // fill the skid, nothing may come back
        for (int i = occupancy; i < SKID_DEPTH; i++) begin
          void'(push_hit(lane, key));
          key = key + 36'd1;
        end
        tick(6);
        pulses = lane_pulses[lane];
        tick(20);
        if (lane_credits[lane] != 0 || lane_pulses[lane] != pulses) begin
          fail($sformatf("lane %0d got a credit back with its skid full", lane));
        end
        markers_except(lane, level + FAR);
        wait_hits_out(60);
        tick(6);
        if (lane_credits[lane] != SKID_DEPTH) begin
          fail($sformatf("lane %0d holds %0d credits after its hits left", lane, lane_credits[lane]));
        end
        level = level + FAR;
      end
    end
    $display("case parity_skid_full passed");

    // a bad marker far ahead must not move the lane's progress key
    markers_except(2, level + FAR);
    generator_key[2] = level;
    tick(20);
    push_event(2, corrupt(2, 5, level + FAR + FAR), cycle + 1);
    tick(30);
    void'(push_hit(2, level + 36'd5));
    wait_hits_out(60);
    $display("case parity_marker passed");

    // random parity errors with traffic
    set_generators(level + FAR + FAR);
    markers_all(level + FAR + FAR);
    parity_percent = 10;
    marker_percent = 10;
    set_modes(MODE_RANDOM, 70);
    tick(3000);
    drain();
    check_counters();
    $display("case parity_random passed");
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [35:0] base;
    logic [35:0] low;
    logic [63:0] hit;
    logic [19:0] flows [2] = '{20'hA0000, 20'hFFFC0};

    // reset with every gate closed, then the same hit again
    base = random_key();
    set_generators(base);
    markers_all(base);
    tick(20);
    markers_except(3, base + 36'd50);
    hit = push_hit(3, base + 36'd5, cycle + 1, LATENCY_LIMIT);
    wait_hits_out(60);
    tick(200);
    reset_at_random(0);
    markers_all(base);
    push_event(3, hit, 0, 0, 1'b1);
    markers_except(3, base + 36'd50);
    wait_hits_out(100);
    drain();
    check_counters();
    $display("case reset_idle passed");

    // reset in mid-traffic near the tag wrap, lanes restarting at random times
    foreach (flows[f]) begin
      reset_at_random(0);
      base = {flows[f], 16'h0100};
      set_generators(base);
      markers_all(base);
      tick(20);
      key_step_max = 3;
      flow_jump_percent = 8;
      marker_percent = 10;
      dup_percent = 5;
      parity_percent = 2;
      set_modes(MODE_RANDOM, 90);
      pop_percent = 70;
      tick(random_range(300, 800));
      lane_wait_after_reset = 60;
      reset_at_random(0);
      tick(1500);
      lane_wait_after_reset = 0;
      drain();
      check_counters();
    end
    $display("case reset_traffic_wrap passed");

    // minimum resets alone and together from random states
    for (int i = 0; i < 9; i++) begin
      set_modes(MODE_RANDOM, random_range(30, 100));
      pop_percent = random_range(40, 100);
      link_hold = chance(30);
      lane_wait_after_reset = chance(50) ? 20 : 0;
      tick(random_range(100, 600));
      reset_at_random(i % 3);
      link_hold = 1'b0;
      tick(random_range(100, 400));
      drain();
      check_counters();
      reg_expect(ADDR_ID, SLICE_ID, "ID");
    end
    lane_wait_after_reset = 0;
    $display("case reset_minimum passed");

    // One lane sends nothing after the reset while the others send markers.
    // Its first hit is placed below every key that the others have sent, and
    // below flow 0 as well, so a marker sent before it shows up as out of order.
    for (int lane = 0; lane < LANES; lane++) begin
      reset_at_random(0);
      base = {20'(random_range(1, 20'h3FFFF)), 16'h0100};
      set_generators(base);
      markers_except(lane, base);
      tick(40);
      low = {20'hF0000 + 20'(random_range(0, 16'hFFFF)), 16'h0010};
      void'(push_hit(lane, low, cycle + 1, LATENCY_LIMIT));
      push_marker(lane, base);
      wait_hits_out(60);
      drain();
      check_counters();
    end
    $display("case reset_silent_lane passed");
  endtask

  // TEST: RESETS DURING A RING ACCESS
  // kind 0 resets the ring alone, kind 1 the core alone; access 0 writes
  // CONTROL to 0, access 1 reads ID.
  task automatic ring_reset_case(int kind, int access, int offset);
    logic [55:0] request;
    logic [55:0] response;
    logic [31:0] value;
    logic [31:0] control;
    longint first;
    longint reset_ring_cycle;
    longint response_first;
    longint next_first;
    bit got;
    bit refused;
    bit a_done;
    bit a_refused;
    bit a_before_reset;
    request = access == 0 ? request_bytes(1'b1, 6'd0, ADDR_CONTROL, 32'd0) : request_bytes(1'b0, 6'd0, ADDR_ID, '0);
    ring_send(request, first);
    while (ring_cycle < first + offset - 1) begin
      @(ring_done);
    end
    @(posedge ring_clk);
    #(ring_period_ns * 0.05);
    reset_ring_cycle = ring_cycle;
    a_done = 1'b0;
    a_refused = 1'b0;
    a_before_reset = 1'b0;
    if (kind == 0) begin
      ring_rst_n = 1'b0;
      #(ring_period_ns * RING_RESET_CYCLES);
      ring_rst_n = 1'b1;

      // request in the first ring cycle after the reset
      if (ring_transmit.size() != 0) begin
        fail("bench ring transmit queue busy at reset end");
      end
      ring_push(request_bytes(1'b0, 6'd0, ADDR_CONTROL, '0));
      next_first = ring_cycle;
      if (ring_received.size() > 1) begin
        fail("more than one response to one request");
      end
      if (ring_received.size() == 1) begin
        response = ring_received.pop_front();
        response_first = ring_received_first.pop_front();
        check_response(response, response_first, first + 6, access == 0, access == 0 ? ADDR_CONTROL : ADDR_ID,
                       '0, a_refused, value);
        a_done = 1'b1;
        if (a_refused) begin
          fail("access refused with the core running");
        end
      end
    end else begin
      rst_n = 1'b0;
      #(period_ns * CORE_RESET_CYCLES);
      rst_n = 1'b1;

      // request in the first ring cycle after both the reset and the response
      if (ring_received.size() > 0) begin
        response = ring_received.pop_front();
        response_first = ring_received_first.pop_front();
        @(posedge ring_clk);
        #(ring_period_ns * 0.05);
        ring_push(request_bytes(1'b0, 6'd0, ADDR_CONTROL, '0));
        next_first = ring_cycle;
      end else begin
        ring_take(first + 6 + RING_RESPONSE_LIMIT + 16, got, response, response_first);
        if (!got) begin
          fail($sformatf("access lost across a core reset at ring cycle %0d of it", offset));
        end
        ring_push(request_bytes(1'b0, 6'd0, ADDR_CONTROL, '0));
        next_first = ring_cycle + 1;
      end
      check_response(response, response_first, first + 6, access == 0, access == 0 ? ADDR_CONTROL : ADDR_ID,
                     '0, a_refused, value);
      a_done = 1'b1;
      a_before_reset = response_first < reset_ring_cycle;
    end
    if (access == 1 && a_done && !a_refused && value != SLICE_ID) begin
      fail($sformatf("ID read %h across a reset", value));
    end

    // the request after the reset, then CONTROL back to 1
    ring_take(next_first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
    if (!got) begin
      fail($sformatf("no response to the first request after a %s reset at ring cycle %0d of an access",
                     kind == 0 ? "ring" : "core", offset));
    end
    if (response[6] || response[23:8] != ADDR_CONTROL) begin
      fail($sformatf("response %h is not the one to the request after the reset", response));
    end
    check_response(response, response_first, next_first + 6, 1'b0, ADDR_CONTROL, '0, refused, control);
    if (refused) begin
      fail($sformatf("request after a %s reset refused", kind == 0 ? "ring" : "core"));
    end
    if (access == 1 || (kind == 1 && (a_refused || a_before_reset)) || (kind == 0 && !a_done && offset <= 3)) begin
      if (control != 32'd1) begin
        fail($sformatf("CONTROL reads %h after a %s reset at ring cycle %0d of an access", control,
                       kind == 0 ? "ring" : "core", offset));
      end
    end else if (kind == 0 && a_done && control != 32'd0) begin
      fail("a completed write of CONTROL was lost");
    end else if (control > 32'd1) begin
      fail($sformatf("CONTROL reads %h", control));
    end
    if (control != 32'd1) begin
      reg_write(ADDR_CONTROL, 32'd1);
    end
    expect_ring_silent(2);
  endtask

  task automatic test_ring_reset();
    logic [55:0] request;
    logic [55:0] response;
    logic [31:0] value;
    longint first;
    longint response_first;
    int length;
    bit got;
    bit refused;
    set_generators(random_key());
    markers_all(generator_key[0]);
    tick(20);
    marker_percent = 20;
    set_modes(MODE_RANDOM, 5);

    // one access measured undisturbed
    ring_send(request_bytes(1'b1, 6'd0, ADDR_CONTROL, 32'd0), first);
    ring_take(first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
    if (!got) begin
      fail("no response to a write of CONTROL");
    end
    check_response(response, response_first, first + 6, 1'b1, ADDR_CONTROL, 32'd0, refused, value);
    length = int'(response_first + 6 - first);
    $display("ring access takes %0d ring cycles from header to last response flit", length);
    reg_write(ADDR_CONTROL, 32'd1);

    for (int kind = 0; kind < 2; kind++) begin
      for (int access = 0; access < 2; access++) begin
        for (int offset = 0; offset <= length + 2; offset++) begin
          ring_reset_case(kind, access, offset);
        end
      end
      $display("case %s_reset_in_access passed", kind == 0 ? "ring" : "core");
    end

    // a request whose header arrives in each of the first ring cycles after a ring reset
    for (int delay = 0; delay < 8; delay++) begin
      for (int access = 0; access < 2; access++) begin
        @(posedge ring_clk);
        #(ring_period_ns * 0.05);
        ring_rst_n = 1'b0;
        #(ring_period_ns * RING_RESET_CYCLES);
        ring_rst_n = 1'b1;
        repeat (delay) ring_transmit.push_back('0);
        request = access == 0 ? request_bytes(1'b0, 6'd0, ADDR_ID, '0) : request_bytes(1'b1, 6'd0, ADDR_CONTROL, 32'd0);
        ring_push(request);
        first = ring_cycle + delay;
        ring_take(first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
        if (!got) begin
          fail($sformatf("no response to a request %0d ring cycles after a ring reset", delay + 1));
        end
        check_response(response, response_first, first + 6, access == 1, access == 0 ? ADDR_ID : ADDR_CONTROL, '0,
                       refused, value);
        if (refused || (access == 0 && value != SLICE_ID)) begin
          fail($sformatf("request %0d ring cycles after a ring reset answered with %h", delay + 1, response));
        end
        if (access == 1) begin
          reg_expect(ADDR_CONTROL, 32'd0, "CONTROL written after a ring reset");
          reg_write(ADDR_CONTROL, 32'd1);
        end
      end
    end
    expect_ring_silent(2);
    $display("case request_after_ring_reset passed");
    drain();
    check_counters();
  endtask

  // TEST: DUPLICATES, TAG WRAP AND STALE PROGRESS KEYS
  task automatic test_dup_wrap();
    logic [35:0] key;
    logic [63:0] hit;
    logic [63:0] first_hit;
    logic [19:0] flow;
    longint drops;
    int between;
    key = random_key();
    key[15:0] = 16'h0100;
    set_generators(key);
    markers_all(key);
    tick(20);

    // exact duplicate from another lane and from the same lane
    drops = count_dup_drops;
    key = key + 36'd16;
    markers_to(8'hFC, key + 36'd100);
    push_marker(1, key);
    hit = push_hit(0, key);
    wait_hits_out(60);
    push_event(1, relane(hit, 1));
    tick(30);
    hit = push_hit(2, key + 36'd100);
    push_event(2, hit);
    markers_except(2, key + 36'd200);
    tick(40);
    push_marker(2, key + 36'd200);
    tick(30);
    if (count_dup_drops != drops + 2) begin
      fail($sformatf("%0d duplicates dropped, expected 2", count_dup_drops - drops));
    end

    // Duplicates 8 hits apart, then one 9 apart that has left the window. Each
    // trial passes 9 hits, so the older hit lands in every window slot in turn.
    for (int trial = 0; trial <= DUP_DEPTH; trial++) begin
      between = trial < DUP_DEPTH ? DUP_DEPTH - 1 : DUP_DEPTH;
      key = key + 36'd300;
      markers_except(3, key);
      tick(20);
      void'(push_hit(3, key));
      key = key + 36'd16;
      markers_except(3, key);
      first_hit = push_hit(3, key);
      for (int i = 0; i < between; i++) begin
        push_event(3, with_rule(first_hit, int'(first_hit[56:46]) + 1 + i));
      end
      wait_hits_out(80);
      push_event(4, relane(first_hit, 4), 0, 0, between == DUP_DEPTH);
      markers_except(4, key + 36'd1);
      tick(30);
      push_marker(4, key + 36'd1);
      tick(30);
    end
    if (count_dup_drops != drops + 2 + DUP_DEPTH) begin
      fail($sformatf("%0d duplicates dropped in the window cases, expected %0d", count_dup_drops - drops, 2 + DUP_DEPTH));
    end

    // A hit equal to the oldest entry, right behind the hit that replaces that
    // entry, must pass. Each trial passes DUP_DEPTH + 3 hits, so the replaced
    // entry moves through every window slot.
    for (int trial = 0; trial < DUP_DEPTH; trial++) begin
      key = key + 36'd300;
      markers_except(3, key);
      tick(20);
      void'(push_hit(3, key));
      key = key + 36'd16;
      markers_except(3, key);
      first_hit = push_hit(3, key);
      for (int i = 0; i < DUP_DEPTH; i++) begin
        push_event(3, with_rule(first_hit, int'(first_hit[56:46]) + 1 + i));
      end
      push_event(3, first_hit, 0, 0, 1'b1);
      wait_hits_out(80);
    end
    if (count_dup_drops != drops + 2 + DUP_DEPTH) begin
      fail($sformatf("%0d duplicates dropped after the replaced-entry cases", count_dup_drops - drops));
    end

    // duplicates pass with DUP_ENABLE clear
    set_dup_enable(1'b0);
    key = key + 36'd300;
    markers_except(5, key);
    tick(20);
    hit = push_hit(5, key);
    push_event(5, hit, 0, 0, 1'b1);
    push_event(6, relane(hit, 6), 0, 0, 1'b1);
    markers_except(5, key + 36'd1);
    wait_hits_out(80);
    tick(10);
    set_dup_enable(1'b1);
    drain();
    check_counters();
    reg_write(ADDR_DUP_DROPS, 32'hFFFF_FFFF);
    count_dup_drops = 0;
    reg_expect(ADDR_DUP_DROPS, 32'd0, "DUP_DROPS after a write");
    $display("case duplicates passed");

    // the same hit after the tag has come round must pass
    key = highest_generator_key() + FAR;
    key[15:0] = 16'h0010;
    markers_all(key);
    tick(30);
    markers_except(5, key + 36'h200);
    hit = push_hit(5, key + 36'h100);
    wait_hits_out(60);
    for (int step = 1; step <= 8; step++) begin
      markers_all({key[35:16] + 20'(step << 17), 16'h0000});
      tick(64);
    end
    push_event(5, hit, 0, 0, 1'b1);
    markers_except(5, key + 36'h200);
    wait_hits_out(60);
    drain();
    $display("case tag_wrap passed");

    // a lane sends markers only for more than half the tag space
    key = highest_generator_key() + FAR;
    markers_all(key);
    tick(30);
    markers_except(0, key + 36'h100);
    void'(push_hit(0, key + 36'h5));
    wait_hits_out(60);
    flow = key[35:16];
    for (int step = 1; step <= 5; step++) begin
      markers_all({flow + 20'(step << 17), 16'h0000});
      tick(64);
    end
    key = {flow + 20'(5 << 17), 16'h0000};
    markers_to(8'hFC, key + 36'h1000);
    void'(push_hit(0, key + 36'h10));
    void'(push_hit(1, key + 36'h20));
    void'(push_hit(0, key + 36'h30));
    void'(push_hit(1, key + 36'h40));
    push_marker(0, key + 36'h1000);
    wait_hits_out(80);
    drain();

    // the same with hits on other lanes while lanes 0 and 1 send markers only
    key = highest_generator_key();
    flow = key[35:16];
    for (int step = 1; step <= 5; step++) begin
      key = {flow + 20'(step << 17), 16'h0000};
      push_marker(0, key);
      push_marker(1, key);
      for (int n = 2; n < LANES; n++) begin
        push_marker(n, key);
        void'(push_hit(n, key + 36'(n)));
        void'(push_hit(n, key + 36'(n + 8)));
      end
      tick(64);
    end
    markers_to(8'hFC, key + 36'h1000);
    void'(push_hit(0, key + 36'h10));
    void'(push_hit(1, key + 36'h20));
    void'(push_hit(0, key + 36'h30));
    void'(push_hit(1, key + 36'h40));
    push_marker(0, key + 36'h1000);
    wait_hits_out(80);
    drain();
    check_counters();
    $display("case stale_progress passed");
  endtask

  // TEST: REGISTERS AND RING FORWARDING
  task automatic test_registers();
    logic [15:0] unlisted [8] = '{16'h0002, 16'h000F, 16'h0022, 16'h0028, 16'h0101, 16'h1010, 16'h8001, 16'hFFFF};
    logic [55:0] bytes;
    logic [55:0] response;
    logic [31:0] value;
    longint first;
    longint response_first;
    bit got;
    bit refused;
    set_generators(random_key());
    markers_all(generator_key[0]);
    tick(20);

    // identity and control
    reg_expect(ADDR_ID, SLICE_ID, "ID");
    reg_write(ADDR_ID, 32'h0000_0000);
    reg_expect(ADDR_ID, SLICE_ID, "ID after a write");
    reg_expect(ADDR_CONTROL, 32'd1, "CONTROL after reset");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'd1, "CONTROL");
    for (int n = 0; n < LANES; n++) begin
      reg_expect(ADDR_LANE_HITS + 16'(n), 32'd0, "LANE_HITS after reset");
    end

    // counters from traffic with parity errors and duplicates
    parity_percent = 3;
    marker_percent = 10;
    dup_percent = 10;
    set_modes(MODE_RANDOM, 60);
    tick(1500);
    reg_expect(ADDR_ID, SLICE_ID, "ID under traffic");
    drain();
    check_counters();

    // unlisted addresses read 0 and writes to them change nothing
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'h0000_0000);
      reg_expect(unlisted[i], 32'd0, $sformatf("unlisted address %h", unlisted[i]));
    end
    reg_expect(ADDR_CONTROL, 32'd1, "CONTROL after writes to unlisted addresses");
    check_counters();

    // every counter clears on a write
    for (int n = 0; n < LANES; n++) begin
      reg_write(ADDR_LANE_HITS + 16'(n), 32'(random_word()));
      count_lane_hits[n] = 0;
      reg_write(ADDR_LANE_PARITY + 16'(n), 32'(random_word()));
      count_lane_parity[n] = 0;
    end
    reg_write(ADDR_DUP_DROPS, 32'd0);
    count_dup_drops = 0;
    reg_write(ADDR_OUT_HITS, 32'd1);
    count_out_hits = 0;
    check_counters();
    set_modes(MODE_RANDOM, 60);
    tick(800);
    drain();
    check_counters();
    $display("case registers passed");

    // packets for other nodes and responses pass with one cycle of delay
    bytes = request_bytes(1'b1, 6'd1, ADDR_CONTROL, 32'd0);
    ring_forward(bytes, request_bytes(1'b1, 6'd0, ADDR_CONTROL, 32'd0));
    bytes = request_bytes(1'b0, 6'd37, ADDR_ID, 32'h1234_5678);
    ring_forward(bytes, request_bytes(1'b0, 6'd36, ADDR_ID, 32'h1234_5678));
    bytes = {32'hCAFE_F00D, 16'h0021, 8'hE0};
    ring_forward(bytes, bytes);
    reg_expect(ADDR_CONTROL, 32'd1, "CONTROL after a write for another node");

    // a packet reaching a busy node is discarded
    ring_send(request_bytes(1'b0, 6'd0, ADDR_ID, '0), first);
    ring_push(request_bytes(1'b0, 6'd1, ADDR_OUT_HITS, '0));
    ring_take(first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
    if (!got) begin
      fail("no response to a read of ID");
    end
    check_response(response, response_first, first + 6, 1'b0, ADDR_ID, '0, refused, value);
    if (refused || value != SLICE_ID) begin
      fail("read of ID failed beside a discarded packet");
    end
    expect_ring_silent(20);
    $display("case ring_forwarding passed");

    // flits with the valid bit clear carry no packet, whatever their other bits
    bytes = request_bytes(1'b1, 6'd0, ADDR_CONTROL, 32'd0);
    for (int i = 0; i < 7; i++) begin
      ring_transmit.push_back({1'b0, i == 0, bytes[8*i +: 8]});
    end
    for (int hop = 0; hop < 4; hop++) begin
      ring_transmit.push_back({2'b01, 2'b00, 6'(hop)});
      ring_transmit.push_back('0);
    end
    expect_ring_silent(40);
    reg_expect(ADDR_CONTROL, 32'd1, "CONTROL after a packet with its valid bits clear");
    ring_noise = 1'b1;
    for (int i = 0; i < 20; i++) begin
      reg_expect(ADDR_ID, SLICE_ID, "ID between noisy idle flits");
      expect_ring_silent(random_range(1, 20));
    end
    reg_expect(ADDR_CONTROL, 32'd1, "CONTROL after noisy idle flits");
    ring_noise = 1'b0;
    $display("case invalid_flits passed");
    case_clear_race();
  endtask

  // Lanes 0 and 1 send a bad event in every cycle, so both parity counters
  // count in lockstep. A read of lane 1's counter and then a clearing write to
  // lane 0's are sent K ring cycles apart, with ring_clk at exactly five clk
  // periods for the case. Both accesses take the same path into the core, so
  // the clear acts 5K cycles after the read's sample, and lane 0 must then
  // have lost exactly the read value plus 5K + 1 counts.
  task automatic case_clear_race();
    localparam int STREAM = 1200;
    logic [55:0] response;
    logic [31:0] sampled;
    logic [31:0] echoed;
    logic [31:0] final_cleared;
    logic [31:0] final_kept;
    longint read_first;
    longint write_first;
    longint response_first;
    longint stream_start;
    longint lost;
    longint expected;
    bit got;
    bit refused;
    real saved_period_ns;
    drain();
    reg_write(ADDR_LANE_PARITY + 16'd0, 32'd0);
    reg_write(ADDR_LANE_PARITY + 16'd1, 32'd0);
    count_lane_parity[0] = 0;
    count_lane_parity[1] = 0;

    // ring_clk locked to clk, with its edges between clk edges
    saved_period_ns = ring_period_ns;
    ring_period_ns = 5.0 * (real'(int'(period_ns * 1000.0)) / 1000.0);
    ring_high_ns = real'(int'(ring_period_ns * 500.0)) / 1000.0;
    ring_align = 1'b1;
    ring_tick(4);

    // one stream per lane, starting together
    stream_start = cycle + 2;
    for (int i = 0; i < STREAM; i++) begin
      push_event(0, corrupt(0, 3, generator_key[0]), stream_start);
      push_event(1, corrupt(1, 3, generator_key[1]), stream_start);
    end
    tick(20);

    ring_send(request_bytes(1'b0, 6'd0, ADDR_LANE_PARITY + 16'd1, '0), read_first);
    ring_take(read_first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
    if (!got) begin
      fail("registers/clear_race: no response to the read");
    end
    check_response(response, response_first, read_first + 6, 1'b0, ADDR_LANE_PARITY + 16'd1, '0, refused, sampled);
    ring_send(request_bytes(1'b1, 6'd0, ADDR_LANE_PARITY + 16'd0, '0), write_first);
    ring_take(write_first + 6 + RING_RESPONSE_LIMIT + 8, got, response, response_first);
    if (!got) begin
      fail("registers/clear_race: no response to the clearing write");
    end
    check_response(response, response_first, write_first + 6, 1'b1, ADDR_LANE_PARITY + 16'd0, '0, refused, echoed);
    if (refused) begin
      fail("registers/clear_race: an access was refused");
    end
    wait_lanes_sent(2 * STREAM);
    if (lane_last_send[0] != stream_start + STREAM - 1 || lane_last_send[1] != stream_start + STREAM - 1
        || count_lane_parity[0] != STREAM || count_lane_parity[1] != STREAM) begin
      fail("registers/clear_race: bench could not send a bad event in every cycle");
    end
    tick(10);

    ring_period_ns = saved_period_ns;
    ring_high_ns = ring_period_ns / 2.0;
    ring_tick(4);
    reg_read(ADDR_LANE_PARITY + 16'd0, final_cleared);
    reg_read(ADDR_LANE_PARITY + 16'd1, final_kept);
    if (final_kept != STREAM || sampled == 0 || final_cleared == 0) begin
      fail($sformatf("registers/clear_race: read %0d and cleared while idle, counters %0d and %0d", sampled,
                     final_cleared, final_kept));
    end
    lost = longint'(final_kept) - longint'(final_cleared);
    expected = longint'(sampled) + 5 * (write_first - read_first) + 1;
    if (lost != expected) begin
      fail($sformatf("registers/clear_race: the clear %0d ring cycles after a read of %0d took %0d counts, expected %0d",
                     write_first - read_first, sampled, lost, expected));
    end
    count_lane_parity[0] = final_cleared;
    check_counters();
    $display("case registers/clear_race passed: read %0d, clear %0d ring cycles later took %0d counts", sampled,
             write_first - read_first, lost);
  endtask

  // TEST: IDLE, A MARKER EVERY 256 CYCLES PER LANE
  task automatic test_idle();
    logic [35:0] base;
    longint start;
    longint markers_before;
    int phase [LANES];
    base = random_key();
    set_generators(base);
    markers_all(base);
    tick(100);
    start = cycle + 10;
    for (int n = 0; n < LANES; n++) begin
      phase[n] = random_range(0, 255);
    end
    for (int period = 0; period < 40; period++) begin
      for (int n = 0; n < LANES; n++) begin
        push_marker(n, base + 36'(64 * (period + 1)), start + 256 * period + phase[n]);
      end
    end
    tick(10);
    markers_before = total_out_markers;
    $display("FIGURE idle_start_ns %0d", $time);
    tick(40 * 256);
    $display("FIGURE idle_end_ns %0d", $time);
    wait_lanes_sent(300);
    tick(WATERMARK_LIMIT + 2);
    $display("idle run: %0d lane markers, %0d link markers", 40 * LANES, total_out_markers - markers_before);
    if (last_sent_key != base + 36'(64 * 40)) begin
      fail($sformatf("idle slice sent %h as its last marker", last_sent_key));
    end
    drain();
    check_counters();
    case_marker_window_end();
    drain();
    check_counters();
  endtask

  // Eight hits held at the top take every link credit, and a lane marker
  // then raises the watermark with none left. One credit comes back at each
  // delay from 1 to 24 cycles after the marker, across the end of the hold
  // window. The watermark must leave once, as one out_valid cycle.
  task automatic case_marker_window_end();
    logic [35:0] level;
    logic [35:0] raised;
    longint marked;
    longint markers_before;
    longint cycles_before;
    level = highest_generator_key() + FAR;
    markers_all(level);
    tick(40);
    for (int delay = 1; delay <= 24; delay++) begin
      raised = level + 36'd200;
      link_hold = 1'b1;
      markers_except(0, raised);
      for (int i = 1; i <= LINK_CREDITS; i++) begin
        void'(push_hit(0, level + 36'(i)));
      end
      wait_hits_out(80);
      tick(40);
      if (link_credits != 0 || top_fifo.size() != LINK_CREDITS) begin
        fail($sformatf("idle/marker_window_end: %0d link credits left with %0d hits held", link_credits,
                       top_fifo.size()));
      end
      markers_before = total_out_markers;
      cycles_before = out_valid_cycles;
      push_marker(0, raised);
      wait_lanes_sent(20);
      marked = lane_last_send[0];
      if (marked + delay <= cycle) begin
        fail("idle/marker_window_end: bench too late to return the credit");
      end
      void'(top_fifo.pop_front());
      schedule_credit(marked + delay);
      tick(int'(marked + delay - cycle) + 40);
      if (total_out_markers != markers_before + 1 || out_valid_cycles != cycles_before + 1) begin
        fail($sformatf("idle/marker_window_end: credit %0d cycles after the lane marker gave %0d markers in %0d out_valid cycles",
                       delay, total_out_markers - markers_before, out_valid_cycles - cycles_before));
      end
      if (last_sent_key != raised) begin
        fail($sformatf("idle/marker_window_end: last event sent %h, watermark %h", last_sent_key, raised));
      end
      link_hold = 1'b0;
      tick(40);
      level = raised + 36'd100;
    end
    $display("case idle/marker_window_end passed: credit 1 to 24 cycles after the marker, one out_valid cycle each");
  endtask

  // TEST: RANDOM MIX
  task automatic test_random();
    logic [31:0] value;
    set_generators(random_key());
    markers_all(generator_key[0]);
    tick(20);
    garbage_inputs = 1'b1;
    for (int round = 0; round < 24; round++) begin
      key_step_max = random_range(0, 8);
      flow_jump_percent = random_range(0, 5);
      parity_percent = random_range(0, 4);
      marker_percent = random_range(5, 25);
      dup_percent = random_range(0, 12);
      for (int n = 0; n < LANES; n++) begin
        lane_mode[n] = MODE_RANDOM;
        lane_rate[n] = random_range(0, 100);
      end
      hit_credit_delay = random_range(1, 8);
      marker_credit_delay = random_range(1, 3);
      pop_percent = random_range(20, 100);
      link_hold = chance(15);
      tick(random_range(200, 600));
      link_hold = 1'b0;
      case (random_range(0, 9))
        0: reset_at_random(random_range(0, 2));
        1, 2: reg_expect(ADDR_ID, SLICE_ID, "ID under traffic");
        3: begin
          drain();
          check_counters();
        end
        default: reg_read(ADDR_OUT_HITS, value);
      endcase
    end
    garbage_inputs = 1'b0;
    hit_credit_delay = 6;
    marker_credit_delay = 1;
    drain();
    check_counters();
  endtask

  // WATCHDOG
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog after %0d ns", longint'(limit_ns)));
  endtask

  // MAIN
  initial begin
    real high_ns;
    real watchdog_ns;
    init_state();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    repeat (4) void'(random_word());
    lane_base = 5'(8 * random_range(0, 3));
    ring_phase_ns = real'(random_range(0, 3999)) / 1000.0;
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    watchdog_ns = 400000.0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 400000.0;
    end
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.1f ns lane base %0d", test_name, seed, period_ns,
             ring_period_ns, lane_base);

    fork
      forever begin
        #(high_ns);
        clk = 1'b1;
        #(period_ns - high_ns);
        clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          if (ring_align) begin
            @(posedge clk);
            #(period_ns * 0.5);
            ring_align = 1'b0;
          end
          ring_clk = 1'b1;
          #(ring_high_ns);
          ring_clk = 1'b0;
          #(ring_period_ns - ring_high_ns);
        end
      end
      core_process();
      ring_process();
      watchdog(watchdog_ns);
    join_none

    // both resets from power-up at their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns * 0.05);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_period_ns * 0.05);
        ring_rst_n = 1'b1;
      end
    join
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "lane_rate": test_lane_rate();
      "latency": test_latency();
      "parity": test_parity();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "dup_wrap": test_dup_wrap();
      "registers": test_registers();
      "idle": test_idle();
      "random": test_random();
      "smoke": begin
        reg_expect(ADDR_ID, SLICE_ID, "ID");
        set_generators(random_key());
        markers_all(generator_key[0]);
        set_modes(MODE_FULL, 100);
        tick(500);
        drain();
        check_counters();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    expect_ring_silent(2);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
