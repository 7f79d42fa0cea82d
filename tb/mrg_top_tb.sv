// Self-checking testbench of mrg_top, scored by the reference model.
module mrg_top_tb;

  import mrg_ref_model_pkg::*;

  // LIMITS
  localparam int LANE_CREDITS = 3;
  localparam int LATENCY_LIMIT = 26;           // 24 to the bank write, 2 to result_event
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 12;
  localparam int RING_RESPONSE_LIMIT = 46;     // 40 in the node, 5 node hops, 1 sampling edge
  localparam int RING_RESET_LATE = 3;          // a node runs late after its ring reset
  localparam int RING_FORWARD_DELAY = 5;       // one ring_clk cycle in each of the five nodes
  localparam int CREDIT_GRANT_EDGE = 10;
  localparam int RESET_OUTPUT_EDGE = 4;        // synchronizer and one register
  localparam int NORMAL_RULES = 1024;          // limit from the fill
  localparam int LIMITED_RULE = 1024;          // eight rules with limits 0 to 7
  localparam int UNIQUE_RULE = 1536;           // rules for equal-key groups
  localparam logic [15:0] LAST_OFFSET = 16'hFFFF;

  // CLOCKS AND RESETS
  real clk_period_ns;
  real ring_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  longint cycle;
  longint ring_cycle;

  // DUT
  logic [31:0] lane_valid;
  logic [2047:0] lane_event;
  logic [31:0] lane_credit;
  logic result_valid;
  logic [63:0] result_event;
  logic result_ready;
  logic [9:0] ring_in;
  logic [9:0] ring_out;
  logic scan_en;
  logic [13:0] scan_in;
  logic [13:0] scan_out;

  mrg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .lane_valid(lane_valid),
    .lane_event(lane_event),
    .lane_credit(lane_credit),
    .result_valid(result_valid),
    .result_event(result_event),
    .result_ready(result_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  mrg_model model;
  string test_name;
  int seed;
  bit judged;                  // outputs are judged once the first reset has acted
  int worst_latency;
  longint epoch_results;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  function automatic void note(string name, string detail);
    $display("CASE %s: %s", name, detail);
  endfunction

  // LANES
  typedef struct {
    event_t value;
    longint not_before;
    bit timed;
  } lane_item_t;

  lane_item_t lane_queue [LANES][$];
  int lane_credits [LANES];
  logic [31:0] lane_valid_q;
  logic [2047:0] lane_event_q;
  logic [31:0] lane_timed_q;
  int lane_grants [LANES];
  longint lane_first_grant [LANES];
  longint lane_last_grant [LANES];
  bit lane_grant_gap [LANES];
  longint lane_hits_sent;
  longint core_release_cycle;
  bit core_in_reset;
  key_t lane_key [LANES];
  bit lane_key_valid [LANES];
  longint timed_sent [event_t];
  bit send_watch;
  longint lane_send_cycles [LANES][$];
  bit credit_watch;
  int credit_watch_edges;

  assign lane_valid = lane_valid_q & {LANES{rst_n}};
  assign lane_event = lane_event_q;

  always @(posedge clk) begin
    event_t value;
    lane_item_t item;
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      core_in_reset = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
    end

    // no credit in reset or before the grant
    credit_watch_edges = (rst_n !== 1'b1) ? credit_watch_edges + 1 : 0;
    if (credit_watch && lane_credit !== '0 && (credit_watch_edges >= RESET_OUTPUT_EDGE
        || (credit_watch_edges == 0 && cycle - core_release_cycle < CREDIT_GRANT_EDGE))) begin
      fail($sformatf("lane_credit %h in core reset or before the grant", lane_credit));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n !== 1'b1) begin
        lane_credits[lane] = 0;
        lane_grants[lane] = 0;
        lane_grant_gap[lane] = 1'b0;
        lane_queue[lane].delete();
        lane_valid_q[lane] <= 1'b0;
        continue;
      end

      // presented at this edge
      if (lane_valid[lane]) begin
        value = lane_event[64 * lane +: 64];
        model.lane_send(lane, value);
        if (lane_timed_q[lane]) begin
          timed_sent[value] = cycle;
        end
        if (parity_good(value) && !value[62]) begin
          lane_hits_sent++;
        end
        if (send_watch) begin
          lane_send_cycles[lane].push_back(cycle);
        end
      end

      // credit returned
      if (lane_credit[lane] === 1'b1) begin
        lane_credits[lane]++;
        lane_grants[lane]++;
        if (lane_grants[lane] == 1) begin
          lane_first_grant[lane] = cycle;
        end else if (lane_grants[lane] <= LANE_CREDITS && lane_last_grant[lane] != cycle - 1) begin
          lane_grant_gap[lane] = 1'b1;
        end
        lane_last_grant[lane] = cycle;
        if (lane_credits[lane] > LANE_CREDITS) begin
          fail($sformatf("lane %0d holds %0d credits", lane, lane_credits[lane]));
        end
      end else if (judged && lane_credit[lane] !== 1'b0) begin
        fail($sformatf("lane_credit[%0d] is unknown", lane));
      end

      // next event
      if (lane_credits[lane] > 0 && lane_queue[lane].size() > 0
          && lane_queue[lane][0].not_before <= cycle + 1) begin
        item = lane_queue[lane].pop_front();
        lane_valid_q[lane] <= 1'b1;
        lane_event_q[64 * lane +: 64] <= item.value;
        lane_timed_q[lane] <= item.timed;
        lane_credits[lane]--;
      end else begin
        lane_valid_q[lane] <= 1'b0;
      end
    end
  end

  // RESULT PORT
  typedef enum int {READY_HIGH, READY_LOW, READY_PATTERN, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode;
  int ready_period;
  logic [7:0] ready_pattern;
  int ready_percent;
  event_t taken [$];
  longint taken_cycle [$];
  key_t last_result_key;
  bit have_last_result;
  int core_reset_edges;
  bit held_valid;
  logic [63:0] held_event;
  bit backlog_check;
  int backlog_target;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: result_ready <= 1'b1;
      READY_LOW: result_ready <= 1'b0;
      READY_PATTERN: result_ready <= ready_pattern[int'((cycle + 1) % ready_period)];
      default: result_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 4) begin
      have_last_result = 1'b0;
    end
    if (judged) begin
      if (core_reset_edges >= 4 && result_valid !== 1'b0) begin
        fail("result_valid is not low in core reset");
      end
      if (core_reset_edges == 0 && result_valid !== 1'b0 && result_valid !== 1'b1) begin
        fail("result_valid is unknown");
      end
      if (core_reset_edges == 0 && held_valid && (result_valid !== 1'b1 || result_event !== held_event)) begin
        fail($sformatf("result %h was not held while result_ready was low", held_event));
      end
      if (backlog_check && result_ready === 1'b1 && taken.size() < backlog_target && result_valid !== 1'b1) begin
        fail($sformatf("result_valid low with result_ready high and %0d results queued", backlog_target - taken.size()));
      end
    end
    held_valid = judged && core_reset_edges == 0 && result_valid === 1'b1 && result_ready === 1'b0;
    held_event = result_event;
    if (judged && result_valid === 1'b1 && result_ready === 1'b1 && core_reset_edges < 4) begin
      take_result(result_event);
    end
  end

  function automatic void take_result(event_t value);
    int latency;
    if (!parity_good(value)) begin
      fail($sformatf("result %h has bad parity", value));
    end
    if (value[62]) begin
      fail($sformatf("marker %h left on the result port", value));
    end
    if (have_last_result && key_below(event_key(value), last_result_key)) begin
      fail($sformatf("result %h is below the previous result key %h", value, last_result_key));
    end
    last_result_key = event_key(value);
    have_last_result = 1'b1;
    if (timed_sent.exists(value)) begin
      latency = int'(cycle - timed_sent[value]);
      timed_sent.delete(value);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("hit %h took %0d cycles from lane to result", value, latency));
      end
    end
    taken.push_back(value);
    taken_cycle.push_back(cycle);
  endfunction

  // RING CONTROLLER
  typedef struct {
    logic [55:0] bytes;
    longint first_cycle;
  } packet_t;

  logic [9:0] ring_in_q;
  logic [9:0] ring_tx [$];
  bit ring_tx_armed;
  packet_t ring_rx [$];
  logic [55:0] rx_bytes;
  int rx_count;
  longint rx_first;
  int ring_reset_edges;
  longint ring_reset_count;
  longint ring_first_flit_cycle;
  longint ring_last_flit_cycle;
  bit ring_sending;
  int ring_last_hop;
  logic [9:0] lone_flits [$];
  bit bound_table_access;
  logic [31:0] idle_noise;

  // Idle flits carry random bits under a low valid bit. They come from a
  // generator of their own, so the traffic of every run stays as it was.
  function automatic logic [9:0] idle_flit();
    idle_noise ^= idle_noise << 13;
    idle_noise ^= idle_noise >> 17;
    idle_noise ^= idle_noise << 5;
    return {1'b0, idle_noise[8:0]};
  endfunction

  assign ring_in = ring_in_q;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges++;
      if (ring_reset_edges == 1) begin
        ring_reset_count++;
      end
      rx_count = 0;
      if (judged && ring_reset_edges >= 4 && ring_out[9] !== 1'b0) begin
        fail("ring_out carries a valid flit in ring reset");
      end
    end else begin
      ring_reset_edges = 0;
    end

    // receive
    if (ring_rst_n === 1'b1 && judged) begin
      if (ring_out[9] === 1'b1) begin
        if (ring_out[8] === 1'b1) begin
          if (rx_count != 0) begin
            fail("ring packet cut short by a new first flit");
          end
          rx_first = ring_cycle;
        end else if (rx_count == 0) begin
          if (lone_flits.size() == 0 || lone_flits[0] !== ring_out) begin
            fail($sformatf("ring flit %h outside a packet", ring_out));
          end
          void'(lone_flits.pop_front());
        end
        if (ring_out[8] === 1'b1 || rx_count != 0) begin
          rx_bytes[8 * rx_count +: 8] = ring_out[7:0];
          rx_count++;
        end
        if (rx_count == 7) begin
          ring_rx.push_back('{rx_bytes, rx_first});
          rx_count = 0;
        end
      end else if (ring_out[9] !== 1'b0) begin
        fail("ring_out valid bit is unknown");
      end else if (rx_count != 0) begin
        fail("gap inside a ring packet");
      end
    end

    // transmit
    if ((ring_rst_n === 1'b1 || ring_tx_armed) && ring_tx.size() > 0) begin
      if (ring_tx[0][9] && ring_tx[0][8]) begin
        ring_first_flit_cycle = ring_cycle + 1;
      end
      ring_in_q <= ring_tx.pop_front();
      if (ring_tx.size() == 0) begin
        ring_last_flit_cycle = ring_cycle + 1;
        ring_tx_armed = 1'b0;
        ring_sending = 1'b0;
      end
    end else begin
      if (ring_rst_n !== 1'b1) begin
        ring_tx.delete();
        ring_sending = 1'b0;
      end
      ring_in_q <= idle_flit();
    end
  end

  function automatic bit table_address(int hop, logic [15:0] address);
    return hop == 0 && address >= ADDR_RULE && address < ADDR_COUNT + RULES;
  endfunction

  // TRAFFIC
  key_t cursor;
  int marker_percent;
  int parity_percent;
  longint lane_delay [LANES];

  typedef struct {
    int lane;
    logic [19:0] flow;
    logic [15:0] offset;
    int rule;
  } recent_t;

  int unique_rule;

  // TEST SEQUENCES
  // Tasks and traffic functions live in a class, so that each is compiled
  // once instead of at every call site.
  class mrg_top_bench;

    function key_t advance_cursor(int step);
      logic [16:0] offset;
      offset = {1'b0, cursor[15:0]} + 17'(step);
      if (offset > 17'h0F000) begin
        cursor = {cursor[35:16] + 20'd1, 16'd16};
      end else begin
        cursor[15:0] = offset[15:0];
      end
      return cursor;
    endfunction

    function key_t jump_flow(int flows = 1);
      cursor = {cursor[35:16] + 20'(flows), 16'd0};
      return cursor;
    endfunction

    function event_t corrupt(event_t value);
      event_t bad;
      int flipped;
      flipped = $urandom_range(63);
      bad = value;
      bad[flipped] = ~bad[flipped];
      return bad;
    endfunction

    function void queue_event(int lane, event_t value, longint not_before = 0, bit timed = 1'b0);
      lane_item_t item;
      if (parity_good(value)) begin
        if (lane_key_valid[lane] && key_below(event_key(value), lane_key[lane])) begin
          fail($sformatf("bench sends %h on lane %0d below its key %h", value, lane, lane_key[lane]));
        end
        lane_key[lane] = event_key(value);
        lane_key_valid[lane] = 1'b1;
      end
      item.value = value;
      item.not_before = not_before + lane_delay[lane];
      item.timed = timed;
      lane_queue[lane].push_back(item);
    endfunction

    // A hit, sometimes after a marker of its own key or a bad copy.
    function void queue_hit(int lane, key_t key, int rule, int length, longint not_before = 0,
                            bit timed = 1'b0);
      event_t value;
      value = make_event(key[35:16], key[15:0], 10'(length), 11'(rule), lane, 1'b0);
      if ($urandom_range(99) < marker_percent) begin
        queue_event(lane, make_marker(key, lane), not_before);
      end
      if ($urandom_range(99) < parity_percent) begin
        queue_event(lane, corrupt($urandom_range(1) ? value : make_marker(key, lane)), not_before);
      end
      queue_event(lane, value, not_before, timed);
    endfunction

    function void queue_marker(int lane, key_t key, longint not_before = 0);
      queue_event(lane, make_marker(key, lane), not_before);
    endfunction

    function void queue_end_markers(key_t key, longint not_before = 0);
      for (int lane = 0; lane < LANES; lane++) begin
        queue_marker(lane, key, not_before);
      end
    endfunction

    // Moves every lane to the end of the current flow, so the last hits of
    // a directed case are not held by another hit lane.
    function void close_flow();
      key_t last;
      last = {cursor[35:16], LAST_OFFSET};
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_key_valid[lane] || key_below(lane_key[lane], last)) begin
          queue_marker(lane, last);
        end
      end
    endfunction

    // Full-rate traffic with no duplicates, overlaps or limit drops: lanes take
    // turns in a fixed order and rules repeat only every 2048 hits.
    function void queue_workload(int hits, int first_rule = 0);
      int order [LANES];
      key_t key;
      for (int lane = 0; lane < LANES; lane++) begin
        order[lane] = lane;
      end
      order.shuffle();
      void'(jump_flow(1));
      for (int index = 0; index < hits; index++) begin
        key = advance_cursor($urandom_range(1, 8));
        queue_hit(order[index % LANES], key, (first_rule + index * 613) % RULES, 1 + index % 16);
      end
      queue_end_markers(advance_cursor(1));
    endfunction

    function int next_unique_rule();
      unique_rule = UNIQUE_RULE + (unique_rule + 1 - UNIQUE_RULE) % (RULES - UNIQUE_RULE);
      return unique_rule;
    endfunction

    function int pick_lane(logic [31:0] active);
      int lane;
      do begin
        lane = $urandom_range(LANES - 1);
      end while (!active[lane]);
      return lane;
    endfunction

    // Random traffic with exact duplicates, overlap pairs near the window edge,
    // equal keys on rules of their own, limited rules and bad events. Equal keys
    // on one rule are left out, since their outcome depends on their order.
    // With a heartbeat, every lane sends a marker at the last key that often.
    function void queue_random_epoch(int hits, int pace_percent, int dup_percent, int overlap_percent,
                                     int equal_percent, logic [31:0] active, int heartbeat = 0);
      recent_t recent [$];
      longint start;
      longint when;
      key_t key;
      int choice;
      int lane;
      int rule;
      int length;
      start = cycle + 2;
      void'(jump_flow(1));
      for (int index = 0; index < hits; index++) begin
        when = start + (longint'(index) * pace_percent) / 100;
        if (heartbeat != 0 && index % heartbeat == heartbeat - 1) begin
          queue_end_markers(cursor, when);
        end
        if ($urandom_range(99) < 4) begin
          key = jump_flow($urandom_range(1, 3));
          key = advance_cursor($urandom_range(0, 40));
        end else begin
          key = advance_cursor($urandom_range(1, 60));
        end
        choice = $urandom_range(99);

        // overlap pair
        if (choice < overlap_percent && recent.size() > 0) begin
          recent_t partner;
          int distance;
          partner = recent[$urandom_range(recent.size() - 1)];
          if (partner.flow == key[35:16]) begin
            distance = int'(key[15:0]) - int'(partner.offset);
            if ($urandom_range(1) && distance + 5 <= 1023) begin
              length = distance + 1 + $urandom_range(4);
            end else begin
              length = $urandom_range(1, distance < 1023 ? distance : 1023);
            end
            queue_hit(pick_lane(active), key, partner.rule, length, when);
            continue;
          end
        end

        // exact duplicates
        if (choice < overlap_percent + dup_percent) begin
          int copies;
          int first_lane;
          rule = $urandom_range(NORMAL_RULES - 1);
          length = $urandom_range(0, 40);
          copies = $urandom_range(2, 3);
          first_lane = pick_lane(active);
          for (int copy = 0; copy < copies; copy++) begin
            if ($urandom_range(1)) begin
              lane = (first_lane & ~7) | $urandom_range(7);
            end else begin
              lane = pick_lane(active);
            end
            queue_hit(lane, key, rule, length, when);
          end
          continue;
        end

        // equal keys, each on a rule of its own
        if (choice < overlap_percent + dup_percent + equal_percent) begin
          int copies;
          copies = $urandom_range(2, 4);
          for (int copy = 0; copy < copies; copy++) begin
            queue_hit(pick_lane(active), key, next_unique_rule(), $urandom_range(0, 40), when);
          end
          continue;
        end

        // single hit
        lane = pick_lane(active);
        rule = ($urandom_range(9) == 0) ? LIMITED_RULE + $urandom_range(7) : $urandom_range(NORMAL_RULES - 1);
        length = $urandom_range(1, 40);
        queue_hit(lane, key, rule, length, when);
        recent.push_back('{lane, key[35:16], key[15:0], rule});
        if (recent.size() > 12) begin
          void'(recent.pop_front());
        end
      end
      queue_end_markers(advance_cursor(1), when);
    endfunction

    // RING ACCESS
    task ring_send(int hop, bit write, logic [15:0] address, logic [31:0] data);
      logic [7:0] bytes [7];
      logic [5:0] hop_field;
      if (ring_rx.size() != 0) begin
        fail($sformatf("ring packet %h arrived with no access outstanding", ring_rx[0].bytes));
      end
      hop_field = hop[5:0];
      bytes[0] = {1'b0, write, hop_field};
      bytes[1] = address[7:0];
      bytes[2] = address[15:8];
      bytes[3] = data[7:0];
      bytes[4] = data[15:8];
      bytes[5] = data[23:16];
      bytes[6] = data[31:24];
      for (int index = 0; index < 7; index++) begin
        ring_tx.push_back({1'b1, index == 0, bytes[index]});
      end
      ring_sending = 1'b1;
      ring_last_hop = hop;
    endtask

    // Waits for the response to the access just sent. A ring reset loses the
    // response, so the wait ends unanswered once a reset has been seen.
    task ring_receive(int hop, bit write, logic [15:0] address, logic [31:0] data, longint resets_before,
                      int limit, int timeout, output logic [31:0] value, output bit refused,
                      output bit answered);
      packet_t packet;
      int waited;
      answered = 1'b0;
      refused = 1'b0;
      value = '0;
      waited = 0;
      while (ring_sending) begin
        @(posedge ring_clk);
      end
      while (ring_rx.size() == 0) begin
        if (ring_reset_count != resets_before) begin
          return;
        end
        @(posedge ring_clk);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("no ring response from hop %0d for address %h", hop, address));
        end
      end
      packet = ring_rx.pop_front();
      answered = 1'b1;
      refused = packet.bytes[5];
      value = packet.bytes[55:24];
      if (packet.bytes[7] !== 1'b1 || packet.bytes[6] !== write || packet.bytes[4:0] !== 5'd0) begin
        fail($sformatf("ring response header %h to a %s of hop %0d", packet.bytes[7:0], write ? "write" : "read", hop));
      end
      if (packet.bytes[23:8] !== address) begin
        fail($sformatf("ring response for address %h to an access of %h", packet.bytes[23:8], address));
      end
      if (write && value !== data) begin
        fail($sformatf("ring write response carries %h, written %h", value, data));
      end
      if (refused && value !== '0 && !write) begin
        fail($sformatf("refused ring read returns %h", value));
      end
      if (limit != 0 && packet.first_cycle - ring_last_flit_cycle > limit) begin
        fail($sformatf("ring response from hop %0d after %0d ring cycles", hop, packet.first_cycle - ring_last_flit_cycle));
      end
    endtask

    task ring_access(int hop, bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value,
                     output bit refused, output bit answered, input bit bounded = 1'b1, input int timeout = 1200);
      longint resets_before;
      resets_before = ring_reset_count;
      ring_send(hop, write, address, data);
      ring_receive(hop, write, address, data, resets_before, bounded ? RING_RESPONSE_LIMIT : 0, timeout, value, refused,
                   answered);
    endtask

    task reg_write(int hop, logic [15:0] address, logic [31:0] data);
      logic [31:0] value;
      bit refused;
      bit answered;
      ring_access(hop, 1'b1, address, data, value, refused, answered, !table_address(hop, address) || bound_table_access);
      if (!answered || refused) begin
        fail($sformatf("ring write of hop %0d address %h refused", hop, address));
      end
      model.write_register(hop, address, data);
    endtask

    task reg_read(int hop, logic [15:0] address, output logic [31:0] value);
      bit refused;
      bit answered;
      ring_access(hop, 1'b0, address, '0, value, refused, answered, !table_address(hop, address) || bound_table_access);
      if (!answered || refused) begin
        fail($sformatf("ring read of hop %0d address %h refused", hop, address));
      end
      model.ring_read(hop, address);
    endtask

    task reg_check(int hop, logic [15:0] address, string name = "");
      logic [31:0] value;
      logic [31:0] predicted;
      logic [31:0] mask;
      bit predictable;
      predictable = model.read_register(hop, address, predicted, mask);
      reg_read(hop, address, value);
      if (predictable && ((value ^ predicted) & mask) != '0) begin
        fail($sformatf("%s: hop %0d register %h reads %h, predicted %h", name, hop, address, value, predicted));
      end
    endtask

    task check_counters(string name, bit lanes = 1'b1);
      for (int hop = 1; hop <= SLICES; hop++) begin
        if (lanes) begin
          for (int lane = 0; lane < LANES_PER_SLICE; lane++) begin
            reg_check(hop, ADDR_LANE_HITS + 16'(lane), name);
            reg_check(hop, ADDR_LANE_PARITY_ERRORS + 16'(lane), name);
          end
        end
        reg_check(hop, ADDR_DUP_DROPS, name);
        reg_check(hop, ADDR_OUT_HITS, name);
        reg_check(hop, ADDR_CONTROL, name);
      end
      reg_check(0, ADDR_ECC_CORRECTED, name);
      reg_check(0, ADDR_ECC_UNCORRECTABLE, name);
      reg_check(0, ADDR_LIMIT_DROPS, name);
      reg_check(0, ADDR_OVERLAP_DROPS, name);
      reg_check(0, ADDR_RESULTS, name);
      reg_check(0, ADDR_CONTROL, name);
    endtask

    // Fill and clear the rule table and counts, and wait for the sweep to end.
    task init_tables(logic [31:0] fill_value, bit clear = 1'b1, bit fill = 1'b1);
      logic [31:0] value;
      int polls;
      reg_write(0, ADDR_RULE_FILL, fill_value);
      reg_write(0, ADDR_INIT, {30'd0, fill, clear});
      polls = 0;
      do begin
        reg_read(0, ADDR_INIT, value);
        if (polls == 0 && fill && !value[1]) begin
          fail("INIT does not show the fill as busy");
        end
        if ((value & ~{30'd0, fill, clear}) != '0) begin
          fail($sformatf("INIT reads %h while busy with %b", value, {fill, clear}));
        end
        polls++;
        if (polls > 60) begin
          fail("INIT sweep does not end");
        end
      end while (value != '0);
    endtask

    // RESETS
    task core_reset_pulse(int length);
      @(posedge clk);
      #(clk_period_ns * $urandom_range(100, 850) / 1000.0);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(clk_period_ns * $urandom_range(100, 850) / 1000.0);
      rst_n = 1'b1;
    endtask

    // Releases the core reset just after a ring edge at which the first flit of
    // a request is driven, so that the flit arrives in the first ring cycle
    // after the reset ends.
    task core_reset_then_access(int length, int hop, logic [15:0] address);
      @(posedge clk);
      #(clk_period_ns * $urandom_range(100, 850) / 1000.0);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      @(negedge ring_clk);
      ring_send(hop, 1'b0, address, '0);
      @(posedge ring_clk);
      #(ring_period_ns * 0.05);
      rst_n = 1'b1;
    endtask

    task ring_reset_pulse(int length, bit armed = 1'b0, int hop = 0, logic [15:0] address = '0);
      @(posedge ring_clk);
      #(ring_period_ns * $urandom_range(100, 850) / 1000.0);
      ring_rst_n = 1'b0;
      repeat (length - 1) @(posedge ring_clk);
      if (armed) begin
        @(negedge ring_clk);
        ring_send(hop, 1'b0, address, '0);
        ring_tx_armed = 1'b1;
      end
      @(posedge ring_clk);
      #(ring_period_ns * (armed ? 0.05 : $urandom_range(100, 850) / 1000.0));
      ring_rst_n = 1'b1;
    endtask

    // Lanes lose their state with the core reset, and so does the model.
    task after_core_reset(bit traffic_lost);
      repeat (6) @(posedge clk);
      model.core_reset();
      if (traffic_lost) begin
        model.forget_counts();
      end
      taken.delete();
      taken_cycle.delete();
      timed_sent.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_key_valid[lane] = 1'b0;
      end
    endtask

    // Every lane gets exactly three credits, sampled at the 10th, 11th and
    // 12th edges after the first edge that samples rst_n high.
    task check_credit_grants(string name);
      repeat (2 * CREDIT_GRANT_EDGE) @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_grants[lane] != LANE_CREDITS || lane_credits[lane] != LANE_CREDITS) begin
          fail($sformatf("%s: lane %0d got %0d credits after reset", name, lane, lane_grants[lane]));
        end
        if (lane_grant_gap[lane]) begin
          fail($sformatf("%s: lane %0d credits after reset are not on consecutive cycles", name, lane));
        end
        if (lane_first_grant[lane] - core_release_cycle != CREDIT_GRANT_EDGE) begin
          fail($sformatf("%s: lane %0d first credit %0d cycles after reset", name, lane,
                         lane_first_grant[lane] - core_release_cycle));
        end
      end
    endtask

    // Every lane but the hit lanes moves its head to the end of the flow, and
    // the hit lanes to its start, so hits in the flow meet no wait.
    task open_flow(logic [31:0] hit_lanes, int settle = 40);
      key_t start;
      start = jump_flow(1);
      for (int lane = 0; lane < LANES; lane++) begin
        queue_marker(lane, hit_lanes[lane] ? start : {start[35:16], LAST_OFFSET}, cycle + 1);
      end
      repeat (settle) @(posedge clk);
    endtask

    // EPOCHS
    task wait_lanes_drained(int timeout = 40000);
      int waited;
      bit busy;
      waited = 0;
      forever begin
        busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_queue[lane].size() != 0 || lane_valid_q[lane]) begin
            busy = 1'b1;
          end
        end
        if (!busy) begin
          break;
        end
        @(posedge clk);
        waited++;
        if (waited > timeout) begin
          fail("lanes still hold events");
        end
      end
      repeat (2) @(posedge clk);
    endtask

    // Predicts the traffic sent so far in both equal-key orders, which must
    // agree, and keeps the forward prediction.
    task predict_epoch(output expect_t expected [$], input bit prefix = 1'b0);
      mrg_model forward;
      mrg_model backward;
      string difference;
      forward = model.clone();
      backward = model.clone();
      forward.predict(1'b0);
      backward.predict(1'b1);
      if (forward.error != "") begin
        fail(forward.error);
      end
      if (!prefix) begin
        difference = compare_outcomes(forward, backward);
        if (difference != "") begin
          fail({"bench traffic has no single outcome: ", difference});
        end
      end
      model = forward;
      expected = forward.expected;
    endtask

    task wait_results(int count, int quiet = 40, int stall_limit = 6000);
      int idle;
      int seen;
      idle = 0;
      seen = taken.size();
      while (taken.size() < count) begin
        @(posedge clk);
        if (taken.size() != seen) begin
          seen = taken.size();
          idle = 0;
        end else begin
          idle++;
        end
        if (idle > stall_limit) begin
          fail($sformatf("%0d of %0d results, none for %0d cycles", taken.size(), count, idle));
        end
      end
      repeat (quiet) @(posedge clk);
    endtask

    task check_taken(string name, expect_t expected [$], bit prefix = 1'b0);
      string error;
      error = check_results(expected, taken, prefix);
      if (error != "") begin
        fail({name, ": ", error});
      end
      epoch_results += taken.size();
      taken.delete();
      taken_cycle.delete();
    endtask

    task finish_epoch(string name, int quiet = 40);
      expect_t expected [$];
      wait_lanes_drained();
      predict_epoch(expected);
      wait_results(expected.size(), quiet);
      check_taken(name, expected);
    endtask

    // A core reset in mid-traffic loses the hits inside. What left before it
    // must be the start of the predicted stream.
    task check_prefix(string name);
      expect_t expected [$];
      int left;
      predict_epoch(expected, 1'b1);
      left = taken.size();
      check_taken(name, expected, 1'b1);
      note(name, $sformatf("%0d of %0d predicted results left before the reset", left, expected.size()));
    endtask

    function void expect_credits(string name, int lane, int credits);
      if (lane_credits[lane] != credits) begin
        fail($sformatf("%s: lane %0d holds %0d credits, expected %0d", name, lane, lane_credits[lane], credits));
      end
    endfunction

    // Limits 0 to 7 for the limited rules.
    task write_limited_rules();
      for (int index = 0; index < 8; index++) begin
        reg_write(0, ADDR_RULE + 16'(LIMITED_RULE + index), {24'($urandom()), 8'(index)});
        reg_write(0, ADDR_COUNT + 16'(LIMITED_RULE + index), '0);
      end
    endtask

    // Even epochs take a ready pattern, of period 1 to 8 in turn.
    task set_ready_for_epoch(int index);
      if (index % 2 == 0) begin
        ready_period = 1 + (index / 2) % 8;
        ready_pattern = 8'($urandom_range(1, (1 << ready_period) - 1));
        ready_mode = READY_PATTERN;
      end else if (index % 4 == 1) begin
        ready_percent = $urandom_range(20, 90);
        ready_mode = READY_RANDOM;
      end else begin
        ready_mode = READY_HIGH;
      end
    endtask

    // TEST: WORKLOAD
    task run_workload();
      int window_count;
      longint window_start;
      longint load_start;
      longint load_end;
      expect_t expected [$];
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      load_start = longint'($realtime);
      queue_workload(6000);
      wait_lanes_drained();
      predict_epoch(expected);
      wait_results(expected.size(), 40);
      load_end = longint'($realtime);
      window_start = taken_cycle[0] + 200;
      window_count = 0;
      foreach (taken_cycle[index]) begin
        if (taken_cycle[index] >= window_start && taken_cycle[index] < window_start + 1000) begin
          window_count++;
        end
      end
      check_taken("workload/sustained", expected);
      note("workload/sustained", $sformatf("%0d results, %0d in the 1000 cycles from cycle %0d", expected.size(),
                                           window_count, window_start));
      $display("FIGURE results_per_kcycle %0d", window_count);
      $display("FIGURE load_start_ns %0d", load_start);
      $display("FIGURE load_end_ns %0d", load_end);
      check_counters("workload/counters", 1'b0);
    endtask

    // TEST: IDLE
    task run_idle();
      longint start;
      longint idle_start;
      int phase;
      key_t base;
      ready_mode = READY_HIGH;
      base = jump_flow(1);
      start = cycle + 8;
      idle_start = longint'($realtime);
      for (int lane = 0; lane < LANES; lane++) begin
        phase = $urandom_range(255);
        for (int step = 0; phase + 256 * step < 4096; step++) begin
          queue_marker(lane, {base[35:16] + 20'(step), 16'd0}, start + phase + 256 * step);
        end
      end
      wait_lanes_drained();
      repeat (64) @(posedge clk);
      if (taken.size() != 0) begin
        fail($sformatf("idle: %0d results with no hits sent", taken.size()));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expect_credits("idle", lane, LANE_CREDITS);
      end
      note("idle/markers", $sformatf("markers every 256 cycles on 32 lanes for 4096 cycles, no result"));
      $display("FIGURE idle_start_ns %0d", idle_start);
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      check_counters("idle/counters", 1'b0);
      case_watermark_credit_stall();
    endtask

    // A slice with every link credit out raises its watermark by a marker
    // alone. A lane of another slice holds the top, so eight hits of the
    // stalled slice fill its input FIFO. Once that lane moves, the hits leave
    // and the credits come back with no further event in the stalled slice,
    // and a hit of a third slice at the raised key must meet the latency limit.
    task case_watermark_credit_stall();
      int stalled_lane;
      int blocking_lane;
      int waiting_lane;
      int lane_class;
      key_t start;
      key_t raised;
      init_tables(32'h0000_00FF);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_key_valid[lane] && key_below(cursor, lane_key[lane])) begin
          cursor = lane_key[lane];
        end
      end
      for (int variant = 0; variant < SLICES; variant++) begin
        stalled_lane = variant * LANES_PER_SLICE + (3 * variant + 1) % LANES_PER_SLICE;
        blocking_lane = ((variant + 1) % SLICES) * LANES_PER_SLICE + (5 * variant) % LANES_PER_SLICE;
        waiting_lane = ((variant + 2) % SLICES) * LANES_PER_SLICE + (7 * variant + 2) % LANES_PER_SLICE;
        start = jump_flow(1);
        raised = {start[35:16], 16'd300};
        for (int lane = 0; lane < LANES; lane++) begin
          lane_class = (lane == stalled_lane || lane == blocking_lane) ? 0 : (lane == waiting_lane) ? 1 : 2;
          queue_marker(lane, {start[35:16], (lane_class == 0) ? 16'd0 : (lane_class == 1) ? 16'd200 : LAST_OFFSET},
                       cycle + 1);
        end
        repeat (40) @(posedge clk);
        for (int index = 0; index < 8; index++) begin
          queue_hit(stalled_lane, {start[35:16], 16'(100 + index)}, next_unique_rule(), 1, cycle + 2);
        end
        repeat (60) @(posedge clk);
        if (taken.size() != 0) begin
          fail("idle/watermark_credit_stall: hits left while a lower slice held the top");
        end
        queue_marker(stalled_lane, raised, cycle + 1);
        repeat (60) @(posedge clk);
        queue_marker(blocking_lane, {start[35:16], LAST_OFFSET}, cycle + 1);
        wait_results(8, 60, 200);
        queue_hit(waiting_lane, raised, next_unique_rule(), 1, cycle + 2, 1'b1);
        repeat (LATENCY_LIMIT + 6) @(posedge clk);
        if (taken.size() != 9) begin
          fail($sformatf("idle/watermark_credit_stall: hit of lane %0d at %h held by slice %0d after its credits came back",
                         waiting_lane, raised, variant));
        end
        close_flow();
        finish_epoch("idle/watermark_credit_stall");
      end
      note("idle/watermark_credit_stall", $sformatf("each slice stalled without link credit, worst %0d cycles",
                                                    worst_latency));
    endtask

    // TEST: LATENCY
    // Two isolated hits at every gap from 1 to 40 cycles, the first into an
    // idle design.
    task case_latency_gaps();
      int lane;
      key_t start;
      for (int gap = 1; gap <= 40; gap++) begin
        lane = (gap * 7) % LANES;
        open_flow(32'd1 << lane, 60);
        start = cursor;
        queue_hit(lane, {start[35:16], 16'd10}, $urandom_range(NORMAL_RULES - 1), 4, cycle + 2, 1'b1);
        queue_hit(lane, {start[35:16], 16'd20}, $urandom_range(NORMAL_RULES - 1), 4, cycle + 2 + gap, 1'b1);
        close_flow();
        finish_epoch("latency/gaps");
      end
      note("latency/gaps", $sformatf("gaps 1 to 40, worst %0d cycles", worst_latency));
    endtask

    // 100 isolated hits, 25 into each slice, far more than the eight link
    // credits.
    task case_isolated_hits();
      int lane;
      longint when;
      key_t start;
      for (int slice = 0; slice < SLICES; slice++) begin
        lane = slice * LANES_PER_SLICE + (slice * 3 + 1) % LANES_PER_SLICE;
        open_flow(32'd1 << lane, 60);
        start = cursor;
        when = cycle + 2;
        for (int index = 0; index < 25; index++) begin
          queue_hit(lane, {start[35:16], 16'(100 + index)}, $urandom_range(NORMAL_RULES - 1), 1, when, 1'b1);
          when += $urandom_range(30, 70);
        end
        close_flow();
        finish_epoch("latency/isolated");
      end
      note("latency/isolated", $sformatf("100 isolated hits, worst %0d cycles", worst_latency));
    endtask

    // Hits in one slice while the other lanes send only markers on the idle
    // schedule. The hit keys lag the markers, so every other head is above them.
    task case_one_slice_hits();
      longint start;
      longint when;
      logic [19:0] base;
      int hit_lanes [2];
      int slice;
      int period;
      slice = 2;
      hit_lanes[0] = slice * LANES_PER_SLICE + 1;
      hit_lanes[1] = slice * LANES_PER_SLICE + 6;
      base = jump_flow(1) >> 16;
      start = cycle + 4;
      period = 96;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == hit_lanes[0] || lane == hit_lanes[1]) begin
          queue_marker(lane, {base, 16'd0}, start);
          continue;
        end
        for (longint time_step = $urandom_range(period - 1); time_step < 2600; time_step += period) begin
          queue_marker(lane, {base + 20'(time_step / 32), 16'd0}, start + time_step);
        end
      end
      // the idle hit lane moves up to each hit first
      when = start + 300;
      for (int index = 0; index < 40; index++) begin
        longint lag;
        key_t key;
        lag = when - start - 200;
        key = {base + 20'(lag / 32), 16'(100 + index)};
        queue_marker(hit_lanes[(index + 1) % 2], key, when - 20);
        queue_hit(hit_lanes[index % 2], key, $urandom_range(NORMAL_RULES - 1), 2, when, 1'b1);
        when += $urandom_range(30, 50);
      end
      wait_lanes_drained();
      queue_end_markers(jump_flow(200));
      finish_epoch("latency/one_slice");
      note("latency/one_slice", $sformatf("40 hits in slice %0d, markers only elsewhere, worst %0d cycles", slice,
                                          worst_latency));
    endtask

    // Equal keys from two lanes, the second after the first has left its lane.
    task case_equal_keys();
      int first;
      int second;
      key_t key;
      for (int variant = 0; variant < 8; variant++) begin
        first = (variant * 5) % LANES;
        second = (variant < 4) ? (first ^ 3) : (first + 8 * (1 + variant % 3)) % LANES;
        open_flow((32'd1 << first) | (32'd1 << second), 50);
        key = {cursor[35:16], 16'd5};
        queue_marker(second, key, cycle + 1);
        repeat (20) @(posedge clk);
        queue_hit(first, key, next_unique_rule(), 3, cycle + 2, 1'b1);
        queue_hit(second, key, next_unique_rule(), 3, cycle + 2 + variant, 1'b1);
        close_flow();
        finish_epoch("latency/equal_keys");
      end
      note("latency/equal_keys", $sformatf("8 pairs, same and other slice, worst %0d cycles", worst_latency));
    endtask

    // A hit on one side of a node and a marker of the same key on the other,
    // at each level of the slice tree and at the top. The marker lane never
    // sends the hit, so the hit must win the tie.
    task case_equal_key_marker();
      int pairs [8][2];
      int hit_lane;
      int marker_lane;
      key_t key;
      pairs = '{'{0, 1}, '{1, 0}, '{2, 0}, '{5, 7}, '{4, 0}, '{3, 6}, '{9, 20}, '{30, 12}};
      foreach (pairs[index]) begin
        hit_lane = pairs[index][0];
        marker_lane = pairs[index][1];
        open_flow((32'd1 << hit_lane) | (32'd1 << marker_lane), 50);
        key = {cursor[35:16], 16'd5};
        queue_marker(marker_lane, key, cycle + 1);
        repeat (30) @(posedge clk);
        queue_hit(hit_lane, key, next_unique_rule(), 3, cycle + 2, 1'b1);
        repeat (LATENCY_LIMIT + 6) @(posedge clk);
        if (taken.size() != 1) begin
          fail($sformatf("latency/equal_key_marker: hit of lane %0d held by a marker of equal key on lane %0d",
                         hit_lane, marker_lane));
        end
        close_flow();
        finish_epoch("latency/equal_key_marker");
      end
      note("latency/equal_key_marker", $sformatf("8 pairs across every tree level and the top, worst %0d cycles",
                                                 worst_latency));
    endtask

    // A slice sends its last hits at key k and its lanes stay there, so no
    // marker follows. A hit at k in another slice must then leave in time.
    // Back-to-back hits keep the slice from sending k as a marker first.
    task case_last_hit_key();
      int first;
      int partner;
      int second;
      int burst;
      int earlier;
      key_t key;
      for (int variant = 0; variant < 8; variant++) begin
        first = (variant * 11 + 2) % LANES;
        partner = (first & ~7) | ((first + 5) % LANES_PER_SLICE);
        second = (first + LANES_PER_SLICE * (1 + variant % 3)) % LANES;
        burst = 1 + variant % 3;
        open_flow((32'd1 << first) | (32'd1 << second) | ((variant >= 4) ? (32'd1 << partner) : 32'd0), 50);
        key = {cursor[35:16], 16'd40};
        queue_marker(second, key, cycle + 1);
        repeat (30) @(posedge clk);
        if (variant >= 4) begin
          queue_hit(partner, key - 36'd3, next_unique_rule(), 1, cycle + 2, 1'b1);
          queue_marker(partner, key, cycle + 2);
        end
        for (int index = burst - 1; index >= 0; index--) begin
          queue_hit(first, key - 36'(index), next_unique_rule(), 1, cycle + 3, 1'b1);
        end
        earlier = burst + ((variant >= 4) ? 1 : 0);
        wait_results(earlier, 60, 200);
        queue_hit(second, key, next_unique_rule(), 1, cycle + 2, 1'b1);
        repeat (LATENCY_LIMIT + 6) @(posedge clk);
        if (taken.size() != earlier + 1) begin
          fail($sformatf("latency/last_hit_key: hit of lane %0d at %h held after the last hit of lane %0d", second, key,
                         first));
        end
        close_flow();
        finish_epoch("latency/last_hit_key");
      end
      note("latency/last_hit_key", $sformatf("8 slice pairs, bursts of 1 to 3 ending at the key, worst %0d cycles",
                                             worst_latency));
    endtask

    // Each lane in turn sends a burst while every other head is above it.
    // Once its hits are being popped, the lane must send in every cycle.
    task case_lane_bursts();
      localparam int BURST = 12;
      localparam int SETTLE = 4;       // the first sends may wait while the slice wakes
      key_t start;
      longint when;
      start = jump_flow(1);
      for (int lane = 0; lane < LANES; lane++) begin
        queue_marker(lane, {start[35:16], 16'(64 * lane)}, cycle + 1);
      end
      repeat (40) @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_send_cycles[lane].delete();
      end
      send_watch = 1'b1;
      when = cycle + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < BURST; index++) begin
          queue_event(lane, make_event(start[35:16], 16'(64 * lane + 1 + index), 10'd1, 11'(next_unique_rule()), lane,
                                       1'b0), when);
        end
        queue_marker(lane, {start[35:16], LAST_OFFSET}, when);
        when += BURST + 30;
      end
      finish_epoch("latency/lane_bursts");
      send_watch = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_send_cycles[lane].size() != BURST + 1) begin
          fail($sformatf("latency/lane_bursts: lane %0d sent %0d events", lane, lane_send_cycles[lane].size()));
        end
        for (int index = SETTLE; index < BURST; index++) begin
          if (lane_send_cycles[lane][index] != lane_send_cycles[lane][index - 1] + 1) begin
            fail($sformatf("latency/lane_bursts: lane %0d waited %0d cycles for a credit before hit %0d", lane,
                           lane_send_cycles[lane][index] - lane_send_cycles[lane][index - 1] - 1, index));
          end
        end
      end
      note("latency/lane_bursts", $sformatf("bursts of %0d hits on every lane, one a cycle from hit %0d on", BURST,
                                            SETTLE));
    endtask

    // A bad event on every lane leaves each progress key as it was, so hits
    // after it still leave within the latency limit.
    task case_bad_events();
      logic [31:0] hit_lanes;
      int lane;
      key_t start;
      hit_lanes = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        hit_lanes[slice * LANES_PER_SLICE + (slice * 3 + 2) % LANES_PER_SLICE] = 1'b1;
      end
      start = jump_flow(1);
      for (lane = 0; lane < LANES; lane++) begin
        queue_marker(lane, {start[35:16], hit_lanes[lane] ? 16'(10 + lane / LANES_PER_SLICE) : LAST_OFFSET}, cycle + 1);
      end
      repeat (40) @(posedge clk);
      for (lane = 0; lane < LANES; lane++) begin
        queue_event(lane, corrupt(make_event(start[35:16], 16'd5, 10'd2, 11'($urandom_range(NORMAL_RULES - 1)), lane,
                                             1'b0)), cycle + 1);
      end
      repeat (40) @(posedge clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        lane = slice * LANES_PER_SLICE + (slice * 3 + 2) % LANES_PER_SLICE;
        queue_hit(lane, {start[35:16], 16'(10 + slice)}, $urandom_range(NORMAL_RULES - 1), 2, cycle + 2 + 40 * slice,
                  1'b1);
        queue_marker(lane, {start[35:16], LAST_OFFSET}, cycle + 2 + 40 * slice);
      end
      finish_epoch("latency/bad_events");
      note("latency/bad_events", $sformatf("a bad event on every lane, then isolated hits, worst %0d cycles",
                                           worst_latency));
    endtask

    // A hit parks in one slice behind a lower marker of a lane of the same
    // slice. A lower hit then enters another slice with every other head at or
    // above it, and must meet the latency limit. The parked slice has to send
    // the quiet lane's key as a marker, since its last one is below the hit.
    task case_parked_hit(int parked_lane, int quiet_lane, int hit_lane, output int latency);
      string name;
      logic [19:0] flow;
      longint first;
      longint presented;
      event_t hit;
      expect_t expected [$];
      name = $sformatf("latency/parked %0d %0d %0d", parked_lane, quiet_lane, hit_lane);
      flow = jump_flow(1) >> 16;
      queue_end_markers({flow, 16'd100}, cycle + 1);
      wait_lanes_drained();
      repeat (60) @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_credits(name, lane, LANE_CREDITS);
        lane_send_cycles[lane].delete();
      end

      // parked hit, quiet marker, hit lane marker and the rest above, in one cycle
      send_watch = 1'b1;
      first = cycle + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == parked_lane) begin
          queue_hit(lane, {flow, 16'd200}, 600, 4, first);
        end else begin
          queue_marker(lane, {flow, (lane == quiet_lane) ? 16'd150 : (lane == hit_lane) ? 16'd110 : 16'd300}, first);
        end
      end
      for (longint when = first + 256; when < first + 1024; when += 256) begin
        queue_marker(quiet_lane, {flow, 16'd150}, when);
      end
      hit = make_event(flow, 16'd120, 10'd3, 11'd601, hit_lane, 1'b0);
      queue_event(hit_lane, hit, first + 300, 1'b1);

      while (lane_send_cycles[hit_lane].size() < 2) begin
        @(posedge clk);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_send_cycles[lane][0] != lane_send_cycles[parked_lane][0]) begin
          fail($sformatf("%s: lane %0d sent in cycle %0d, the parked lane in %0d", name, lane,
                         lane_send_cycles[lane][0], lane_send_cycles[parked_lane][0]));
        end
      end
      if (taken.size() != 0) begin
        fail($sformatf("%s: result %h while the quiet lane was below the parked hit", name, taken[0]));
      end

      // lower hit of another slice
      presented = lane_send_cycles[hit_lane][1];
      repeat (LATENCY_LIMIT + 6) @(posedge clk);
      if (taken.size() != 1 || taken[0] !== hit) begin
        fail($sformatf("%s: hit %h of lane %0d not out %0d cycles after it was presented, %s %0d", name, hit,
                       hit_lane, cycle - presented, "held by the parked hit of lane", parked_lane));
      end
      latency = int'(taken_cycle[0] - presented);

      while (lane_send_cycles[quiet_lane].size() < 4) begin
        @(posedge clk);
      end
      repeat (LATENCY_LIMIT + 6) @(posedge clk);
      if (taken.size() != 1) begin
        fail($sformatf("%s: parked hit left while the quiet lane was below it", name));
      end
      send_watch = 1'b0;

      // release the parked hit
      close_flow();
      wait_lanes_drained();
      predict_epoch(expected);
      if (expected.size() != 2) begin
        fail($sformatf("%s: the model expects %0d results, not 2", name, expected.size()));
      end
      wait_results(expected.size(), 40);
      check_taken(name, expected);
      note(name, $sformatf("hit of lane %0d out %0d cycles after it was presented", hit_lane, latency));
    endtask

    // Parked and quiet lanes under different first-level nodes, then under one.
    task case_parked_hits();
      int lanes [9][3];
      int latency;
      int worst;
      worst = 0;
      lanes = '{'{0, 7, 8}, '{1, 4, 13}, '{2, 6, 31}, '{9, 15, 0}, '{16, 20, 25}, '{27, 24, 3},
                '{0, 1, 8}, '{10, 11, 2}, '{22, 23, 5}};
      foreach (lanes[index]) begin
        case_parked_hit(lanes[index][0], lanes[index][1], lanes[index][2], latency);
        worst = (latency > worst) ? latency : worst;
      end
      note("latency/parked", $sformatf("9 parked hits, lower hit of another slice, worst %0d cycles", worst));
    endtask

    task run_latency();
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      case_latency_gaps();
      case_isolated_hits();
      case_one_slice_hits();
      case_equal_keys();
      case_lane_bursts();
      case_bad_events();
      case_equal_key_marker();
      case_last_hit_key();
      case_parked_hits();
      $display("FIGURE lane_latency_cycles %0d", worst_latency);

      // every lane now has hits and a parity error, so a clear of one lane
      // must leave the others, and a clear of all must reach every lane
      clear_lane_counters(3);
      check_counters("latency/counters");
      clear_lane_counters(-1);
      check_counters("latency/cleared");
    endtask

    // The parked cases alone, which the latency run also takes.
    task run_parked();
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      case_parked_hits();
      check_counters("parked/counters");
    endtask

    // TEST: FLOW
    // Bad events into lanes whose skids hold hits. Every event takes a credit,
    // and a bad one returns it in the next cycle.
    task case_parity_credits();
      int test_lanes [4];
      logic [19:0] flow;
      bit is_test_lane;
      for (int slice = 0; slice < SLICES; slice++) begin
        test_lanes[slice] = slice * LANES_PER_SLICE + (slice * 5 + 3) % LANES_PER_SLICE;
      end
      flow = jump_flow(1) >> 16;

      // hold the test lanes' hits behind their slice-mates
      for (int lane = 0; lane < LANES; lane++) begin
        is_test_lane = 1'b0;
        foreach (test_lanes[index]) begin
          if (lane == test_lanes[index]) begin
            is_test_lane = 1'b1;
          end
        end
        queue_marker(lane, {flow, is_test_lane ? 16'd50 : 16'd10}, cycle + 1);
      end
      repeat (40) @(posedge clk);
      foreach (test_lanes[index]) begin
        expect_credits("flow/parity", test_lanes[index], LANE_CREDITS);
        queue_event(test_lanes[index], make_event(flow, 16'd100, 10'd1, 11'(100 + index), test_lanes[index], 1'b0));
        queue_event(test_lanes[index], make_event(flow, 16'd101, 10'd1, 11'(200 + index), test_lanes[index], 1'b0));
      end
      repeat (30) @(posedge clk);
      foreach (test_lanes[index]) begin
        expect_credits("flow/parity two hits held", test_lanes[index], 1);
      end

      // bad hit, bad marker, hit turned marker, marker with a bad parity bit
      for (int kind = 0; kind < 4; kind++) begin
        foreach (test_lanes[index]) begin
          event_t value;
          case (kind)
            0: value = corrupt(make_event(flow, 16'd101, 10'd3, 11'd7, test_lanes[index], 1'b0));
            1: value = corrupt(make_marker({flow, 16'd101}, test_lanes[index]));
            2: value = make_event(flow, 16'd101, 10'd3, 11'd7, test_lanes[index], 1'b0) ^ 64'h4000_0000_0000_0000;
            default: value = make_marker({flow, 16'd101}, test_lanes[index]) ^ 64'h8000_0000_0000_0000;
          endcase
          queue_event(test_lanes[index], value);
        end
        repeat (12) @(posedge clk);
        foreach (test_lanes[index]) begin
          expect_credits($sformatf("flow/parity bad event %0d", kind), test_lanes[index], 1);
        end
      end

      // good marker, then a third hit that fills the skid
      foreach (test_lanes[index]) begin
        queue_marker(test_lanes[index], {flow, 16'd101});
      end
      repeat (12) @(posedge clk);
      foreach (test_lanes[index]) begin
        expect_credits("flow/parity good marker", test_lanes[index], 1);
        queue_event(test_lanes[index], make_event(flow, 16'd102, 10'd1, 11'(300 + index), test_lanes[index], 1'b0));
      end
      repeat (30) @(posedge clk);
      foreach (test_lanes[index]) begin
        expect_credits("flow/parity skid full", test_lanes[index], 0);
      end
      if (taken.size() != 0) begin
        fail("flow/parity: held hits left before their slice-mates moved");
      end

      // release
      queue_end_markers({flow, LAST_OFFSET});
      finish_epoch("flow/parity");
      repeat (10) @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_credits("flow/parity released", lane, LANE_CREDITS);
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        reg_check(slice + 1, ADDR_LANE_PARITY_ERRORS + 16'(test_lanes[slice] % LANES_PER_SLICE), "flow/parity");
        reg_check(slice + 1, ADDR_LANE_HITS + 16'(test_lanes[slice] % LANES_PER_SLICE), "flow/parity");
      end
      note("flow/parity", "four bad events into held skids in every slice, credits checked after each");
    endtask

    // With result_ready low, the queues fill and every lane runs out of credit.
    task case_backpressure();
      longint hits_before;
      longint absorbed;
      logic [31:0] out_hits [SLICES];
      int stalled;
      int waited;
      longint last_count;
      ready_mode = READY_LOW;
      repeat (4) @(posedge clk);
      hits_before = lane_hits_sent;
      queue_workload(3200);
      // a lane spends a returned credit at the edge that brings it, so the
      // stall is seen as no hit taken in for a while
      stalled = 0;
      waited = 0;
      last_count = lane_hits_sent;
      while (stalled < 300) begin
        @(posedge clk);
        waited++;
        stalled = (lane_hits_sent == last_count) ? stalled + 1 : 0;
        last_count = lane_hits_sent;
        if (waited > 20000) begin
          fail("flow/backpressure: hits still taken in after 20000 cycles with result_ready low");
        end
      end
      absorbed = lane_hits_sent - hits_before;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() == 0 || lane_credits[lane] != 0) begin
          fail($sformatf("flow/backpressure: lane %0d stopped with %0d credits and %0d events queued", lane,
                         lane_credits[lane], lane_queue[lane].size()));
        end
      end
      for (int hop = 1; hop <= SLICES; hop++) begin
        reg_read(hop, ADDR_OUT_HITS, out_hits[hop - 1]);
      end
      note("flow/backpressure", $sformatf("OUT_HITS of the slices read %0d, %0d, %0d and %0d", out_hits[0], out_hits[1],
                                          out_hits[2], out_hits[3]));
      if (taken.size() != 0) begin
        fail("flow/backpressure: results taken with result_ready low");
      end
      if (result_valid !== 1'b1) begin
        fail("flow/backpressure: result_valid low with a full queue");
      end
      if (absorbed < 2048) begin
        fail($sformatf("flow/backpressure: only %0d hits taken in before the lanes stopped", absorbed));
      end
      note("flow/backpressure", $sformatf("every lane out of credit after %0d hits", absorbed));
      ready_mode = READY_HIGH;
      finish_epoch("flow/backpressure");
    endtask

    // A backlog in the result queue leaves one result at every edge with
    // result_ready high, for ready patterns of every period from 1 to 8.
    task case_ready_patterns();
      expect_t expected [$];
      for (int period = 1; period <= 8; period++) begin
        ready_mode = READY_LOW;
        queue_workload(160, period * 100);
        wait_lanes_drained();
        predict_epoch(expected);
        repeat (80) @(posedge clk);
        ready_period = period;
        ready_pattern = (period == 1) ? 8'd1 : 8'($urandom_range(1, (1 << period) - 2));
        backlog_target = expected.size();
        backlog_check = 1'b1;
        ready_mode = READY_PATTERN;
        wait_results(expected.size(), 20);
        backlog_check = 1'b0;
        check_taken($sformatf("flow/ready_period_%0d", period), expected);
      end
      ready_mode = READY_HIGH;
      note("flow/ready_patterns", "periods 1 to 8, a result at every ready edge while the backlog lasted");
    endtask

    // A burst of hits in one slice, followed at once by markers far above
    // them on the same lanes, while a hit of another slice waits at the top
    // between the two keys. A marker that passed a hit would let the waiting
    // hit out first.
    task case_marker_after_hits();
      logic [31:0] hit_lanes;
      int slice;
      int other;
      int lanes;
      int burst;
      int lane;
      longint when;
      logic [19:0] flow;
      for (int variant = 0; variant < 8; variant++) begin
        slice = variant % SLICES;
        other = ((slice + 1 + variant / SLICES) % SLICES) * LANES_PER_SLICE + (variant * 3) % LANES_PER_SLICE;
        lanes = 1 + variant % 3;
        burst = 4 + (variant * 5) % 9;
        hit_lanes = '0;
        for (int index = 0; index < lanes; index++) begin
          hit_lanes[slice * LANES_PER_SLICE + (variant + 3 * index) % LANES_PER_SLICE] = 1'b1;
        end
        open_flow(hit_lanes | (32'd1 << other), 50);
        flow = cursor[35:16];
        queue_hit(other, {flow, 16'd2000}, next_unique_rule(), 1, cycle + 2);
        repeat (40) @(posedge clk);
        when = cycle + 2;
        lane = 0;
        for (int index = 0; index < LANES; index++) begin
          if (!hit_lanes[index]) begin
            continue;
          end
          for (int step = 0; step < burst; step++) begin
            queue_hit(index, {flow, 16'(100 + 16 * step + lane)}, next_unique_rule(), 1, when);
          end
          queue_marker(index, {flow, 16'd4000}, when);
          lane++;
        end
        close_flow();
        finish_epoch("flow/marker_after_hits");
      end
      note("flow/marker_after_hits", "bursts of 4 to 12 hits on 1 to 3 lanes of a slice, each followed by a marker");
    endtask

    task run_flow();
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      case_parity_credits();
      case_ready_patterns();
      case_backpressure();
      case_marker_after_hits();
      check_counters("flow/counters");
    endtask

    // TEST: RANDOM
    task run_random();
      logic [31:0] active;
      int hits;
      init_tables(32'h0000_00FF);
      write_limited_rules();
      for (int epoch = 0; epoch < 16; epoch++) begin
        case (epoch % 5)
          0: active = '1;
          1: active = 32'hFF << (8 * $urandom_range(3));
          2: active = $urandom() | 32'h0000_0101;
          3: active = 32'h8000_0001;
          default: active = '1;
        endcase
        marker_percent = $urandom_range(0, 30);
        parity_percent = (epoch % 3 == 1) ? 5 : 0;
        set_ready_for_epoch(epoch);
        hits = $urandom_range(150, 300);
        queue_random_epoch(hits, $urandom_range(40, 250), 8, 15, 5, active, (epoch % 3 == 2) ? 24 : 0);
        finish_epoch($sformatf("random/epoch_%0d", epoch), 60);
      end
      marker_percent = 0;
      parity_percent = 0;
      ready_mode = READY_HIGH;
      begin
        int unsigned dup_drops;
        int unsigned parity_errors;
        dup_drops = 0;
        parity_errors = 0;
        for (int slice = 0; slice < SLICES; slice++) begin
          dup_drops += model.dup_drops[slice];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          parity_errors += model.lane_parity_errors[lane];
        end
        note("random/epochs", $sformatf("16 epochs, %0d results, %0d duplicate, %0d overlap, %0d limit and %0d parity drops",
                                        epoch_results, dup_drops, model.overlap_drops, model.limit_drops, parity_errors));
      end
      check_counters("random/counters");
      for (int index = 0; index < 8; index++) begin
        reg_check(0, ADDR_COUNT + 16'(LIMITED_RULE + index), "random/limited counts");
      end
      clear_counters();
    endtask

    // Write-clears of every top counter and of the drop and output counters of
    // every slice, each read back at once.
    task clear_counters();
      for (int hop = 1; hop <= SLICES; hop++) begin
        reg_write(hop, ADDR_DUP_DROPS, 32'hFFFF_FFFF);
        reg_check(hop, ADDR_DUP_DROPS, "random/cleared");
        reg_write(hop, ADDR_OUT_HITS, 32'hFFFF_FFFF);
        reg_check(hop, ADDR_OUT_HITS, "random/cleared");
      end
      for (logic [15:0] address = ADDR_ECC_CORRECTED; address <= ADDR_RESULTS; address++) begin
        reg_write(0, address, 32'hFFFF_FFFF);
        reg_check(0, address, "random/cleared");
      end
    endtask

    // Write-clears of the hit and parity error counters of one lane in every
    // slice, or of every lane when lane is negative.
    task clear_lane_counters(int lane);
      for (int hop = 1; hop <= SLICES; hop++) begin
        for (int index = 0; index < LANES_PER_SLICE; index++) begin
          if (lane < 0 || index == lane) begin
            reg_write(hop, ADDR_LANE_HITS + 16'(index), 32'hFFFF_FFFF);
            reg_write(hop, ADDR_LANE_PARITY_ERRORS + 16'(index), 32'hFFFF_FFFF);
          end
        end
      end
    endtask

    // TEST: RULES
    task queue_rule_stream(int lane, int hits, int first_rule, int second_rule, int pattern,
                           int spacing_min, int spacing_max);
      longint when;
      key_t start;
      int rule;
      open_flow(32'd1 << lane, 40);
      start = cursor;
      when = cycle + 2;
      for (int index = 0; index < hits; index++) begin
        rule = ((pattern >> (index % 8)) & 1) ? second_rule : first_rule;
        queue_hit(lane, {start[35:16], 16'(1 + index)}, rule, 1, when);
        when += (spacing_min == spacing_max) ? spacing_min : $urandom_range(spacing_min, spacing_max);
      end
    endtask

    // A rule with limit 10 hit 300 times and one with limit 255 hit 600 times.
    task case_limits();
      int limited;
      int wide;
      limited = 300;
      wide = 301;
      reg_write(0, ADDR_RULE + 16'(limited), 32'h00AB_CD0A);
      reg_write(0, ADDR_RULE + 16'(wide), 32'h0012_34FF);
      reg_write(0, ADDR_COUNT + 16'(limited), '0);
      reg_write(0, ADDR_COUNT + 16'(wide), '0);
      queue_rule_stream(9, 900, limited, wide, 8'b1101_1011, 1, 2);
      close_flow();
      finish_epoch("rules/limits");
      reg_check(0, ADDR_COUNT + 16'(limited), "rules/limits");
      reg_check(0, ADDR_COUNT + 16'(wide), "rules/limits");
      reg_check(0, ADDR_LIMIT_DROPS, "rules/limits");
      note("rules/limits", "limit 10 hit 300 times, limit 255 hit 600 times");
    endtask

    // Hits on one rule and on rules sharing its count word, at distances of 1
    // to 5 cycles.
    task case_count_distances();
      int base;
      int rules [5];
      int limits [5];
      base = 12'h2A0;
      for (int index = 0; index < 5; index++) begin
        rules[index] = base + 2 * index;
        limits[index] = (index == 3) ? 255 : index + 1;
      end
      for (int distance = 1; distance <= 5; distance++) begin
        longint when;
        key_t start;
        int lane;
        for (int index = 0; index < 5; index++) begin
          reg_write(0, ADDR_RULE + 16'(rules[index]), 32'(limits[index]));
          reg_write(0, ADDR_COUNT + 16'(rules[index]), '0);
        end
        lane = distance * 6;
        open_flow(32'd1 << lane, 40);
        start = cursor;
        when = cycle + 2;
        for (int index = 0; index < 24; index++) begin
          int pick;
          pick = (index * 7 + distance) % 9;
          pick = (pick > 4) ? 0 : pick;
          queue_hit(lane, {start[35:16], 16'(1 + index)}, rules[pick], 1, when);
          when += distance;
        end
        close_flow();
        finish_epoch($sformatf("rules/count_distance_%0d", distance));
        for (int index = 0; index < 5; index++) begin
          reg_check(0, ADDR_COUNT + 16'(rules[index]), $sformatf("rules/count_distance_%0d", distance));
        end
        reg_check(0, ADDR_COUNT + 16'(base + 10), "rules/count_distance untouched");
      end
      note("rules/count_distances", "one rule and its word at distances 1 to 5");
    endtask

    // A COUNT clear lands somewhere in a dense stream on its rule and on a
    // neighbour in the same word. Some clear position must explain the results.
    task case_count_clear();
      int limited;
      int neighbour;
      logic [31:0] value;
      bit refused;
      bit answered;
      mrg_model trial;
      int found;
      limited = 12'h3A4;
      neighbour = 12'h3A6;
      for (int round = 0; round < 2; round++) begin
        reg_write(0, ADDR_RULE + 16'(limited), 32'h0000_0001);
        reg_write(0, ADDR_RULE + 16'(neighbour), 32'h0000_00FF);
        reg_write(0, ADDR_COUNT + 16'(limited), '0);
        reg_write(0, ADDR_COUNT + 16'(neighbour), '0);
        queue_rule_stream(17 + round, 240, limited, neighbour, 8'b0110_1101, 1, 5);
        repeat (200 + 100 * round) @(posedge clk);
        ring_access(0, 1'b1, ADDR_COUNT + 16'(limited), 32'h5A5A_5A5A, value, refused, answered, 1'b0);
        if (!answered || refused) begin
          fail("rules/count_clear: COUNT clear refused");
        end
        wait_lanes_drained();
        wait_results(1, 300);
        found = -1;
        for (int position = 0; position <= 240 && found < 0; position++) begin
          trial = model.clone();
          trial.predict(1'b0, limited, position);
          if (check_results(trial.expected, taken, 1'b0) == "") begin
            found = position;
          end
        end
        if (found < 0) begin
          fail("rules/count_clear: no clear position explains the results");
        end
        if (found == 0 || found >= trial.rule_stage_hits) begin
          fail($sformatf("rules/count_clear: the clear fell outside the stream (%0d)", found));
        end
        model = trial;
        check_taken("rules/count_clear", trial.expected);
        reg_check(0, ADDR_COUNT + 16'(limited), "rules/count_clear");
        reg_check(0, ADDR_COUNT + 16'(neighbour), "rules/count_clear");
        note("rules/count_clear", $sformatf("clear acted before rule-stage hit %0d", found));
      end
    endtask

    // Single and double errors written through ECC_TEST.
    task case_secded();
      logic [6:0] flips [12];
      int base;
      longint when;
      key_t start;
      flips = '{7'h01, 7'h40, 7'h43, 7'h03, 7'h38, 7'h41, 7'h00, 7'h60, 7'h67, 7'h45, 7'h26, 7'h7F};
      base = 12'h500;
      for (int index = 0; index < 12; index++) begin
        reg_write(0, ADDR_CONTROL, {16'd0, 1'b1, flips[index], 6'd0, 2'b11});
        reg_write(0, ADDR_RULE + 16'(base + index), {8'(index * 17), 16'h5A00, 8'd5});
        reg_write(0, ADDR_COUNT + 16'(base + index), '0);
      end
      reg_write(0, ADDR_CONTROL, 32'h0000_0003);
      reg_write(0, ADDR_ECC_CORRECTED, '0);
      reg_write(0, ADDR_ECC_UNCORRECTABLE, '0);
      open_flow(32'h0000_0010, 40);
      start = cursor;
      when = cycle + 2;
      for (int index = 0; index < 96; index++) begin
        queue_hit(4, {start[35:16], 16'(1 + index)}, base + index % 12, 1, when);
        when += 1 + index % 3;
      end
      close_flow();
      finish_epoch("rules/secded");
      reg_check(0, ADDR_ECC_CORRECTED, "rules/secded");
      reg_check(0, ADDR_ECC_UNCORRECTABLE, "rules/secded");
      reg_check(0, ADDR_LIMIT_DROPS, "rules/secded");
      for (int index = 0; index < 12; index++) begin
        reg_check(0, ADDR_COUNT + 16'(base + index), "rules/secded counts");
      end

      // A single error whose syndrome names the position of a LIMIT bit flips
      // that bit. The parity bit is flipped too when the syndrome has an even
      // number of ones, so that the overall parity fails.
      for (int data_bit = 0; data_bit < 8; data_bit++) begin
        logic [5:0] syndrome;
        syndrome = 6'(ECC_POSITION[data_bit]);
        reg_write(0, ADDR_CONTROL, {16'd0, 1'b1, ~^syndrome, syndrome, 6'd0, 2'b11});
        reg_write(0, ADDR_RULE + 16'(base + 16 + data_bit), 32'h0000_0003);
        reg_write(0, ADDR_COUNT + 16'(base + 16 + data_bit), '0);
      end
      reg_write(0, ADDR_CONTROL, 32'h0000_0003);
      open_flow(32'h0000_0010, 40);
      start = cursor;
      when = cycle + 2;
      begin
        int offset;
        offset = 1;
        for (int data_bit = 0; data_bit < 8; data_bit++) begin
          for (int index = 0; index < (3 ^ (1 << data_bit)) + 3; index++) begin
            queue_hit(4, {start[35:16], 16'(offset)}, base + 16 + data_bit, 1, when);
            offset++;
            when++;
          end
        end
      end
      close_flow();
      finish_epoch("rules/secded_positions");
      reg_check(0, ADDR_ECC_CORRECTED, "rules/secded_positions");
      for (int data_bit = 0; data_bit < 8; data_bit++) begin
        reg_check(0, ADDR_COUNT + 16'(base + 16 + data_bit), "rules/secded_positions");
      end

      // ring reads return the corrected data and count like hits
      for (int index = 0; index < 12; index++) begin
        reg_check(0, ADDR_RULE + 16'(base + index), "rules/secded ring read");
      end
      for (int data_bit = 0; data_bit < 8; data_bit++) begin
        reg_check(0, ADDR_RULE + 16'(base + 16 + data_bit), "rules/secded ring read");
      end
      reg_check(0, ADDR_ECC_CORRECTED, "rules/secded ring read");
      reg_check(0, ADDR_ECC_UNCORRECTABLE, "rules/secded ring read");

      // a fill with ECC_TEST makes every entry correctable
      reg_write(0, ADDR_CONTROL, {16'd0, 1'b1, 7'h04, 6'd0, 2'b11});
      init_tables(32'h0000_0020, 1'b1, 1'b1);
      reg_write(0, ADDR_CONTROL, 32'h0000_0003);
      open_flow(32'h0000_1000, 40);
      start = cursor;
      for (int index = 0; index < 30; index++) begin
        queue_hit(12, {start[35:16], 16'(1 + index)}, (index * 331) % RULES, 1, cycle + 2 + index);
      end
      close_flow();
      finish_epoch("rules/secded_fill");
      reg_check(0, ADDR_ECC_CORRECTED, "rules/secded_fill");
      init_tables(32'h0000_00FF);
      note("rules/secded", "twelve ECC_TEST masks, the eight LIMIT bit positions, and a fill with a flipped check bit");
    endtask

    // LIMIT_ENABLE, OVERLAP_ENABLE and DUP_ENABLE cleared and set.
    task case_enables();
      int zero_rule;
      int bad_rule;
      key_t start;
      zero_rule = 12'h610;
      bad_rule = 12'h611;
      reg_write(0, ADDR_RULE + 16'(zero_rule), 32'h0000_0000);
      reg_write(0, ADDR_CONTROL, {16'd0, 1'b1, 7'h03, 6'd0, 2'b11});
      reg_write(0, ADDR_RULE + 16'(bad_rule), 32'h0000_00FF);
      reg_write(0, ADDR_CONTROL, 32'h0000_0003);
      reg_write(0, ADDR_COUNT + 16'(zero_rule), '0);
      for (int enable = 0; enable < 2; enable++) begin
        reg_write(0, ADDR_CONTROL, {30'd0, enable[0], 1'b1});
        open_flow(32'h0000_0404, 40);
        start = cursor;
        for (int index = 0; index < 12; index++) begin
          queue_hit((index % 2) ? 2 : 10, {start[35:16], 16'(1 + index)}, (index % 3 == 0) ? bad_rule : zero_rule, 1,
                    cycle + 2 + index);
        end
        close_flow();
        finish_epoch($sformatf("rules/limit_enable_%0d", enable));
        reg_check(0, ADDR_COUNT + 16'(zero_rule), "rules/limit_enable");
      end
      for (int enable = 0; enable < 2; enable++) begin
        reg_write(0, ADDR_CONTROL, {30'd0, 1'b1, enable[0]});
        open_flow(32'h0101_0101, 40);
        start = cursor;
        for (int index = 0; index < 16; index++) begin
          queue_hit(8 * (index % 4), {start[35:16], 16'(100 + 3 * index)}, 12'h620 + index % 2, 8, cycle + 2 + index);
        end
        close_flow();
        finish_epoch($sformatf("rules/overlap_enable_%0d", enable));
        reg_check(0, ADDR_OVERLAP_DROPS, "rules/overlap_enable");
      end

      // Duplicates pass in slice 2 only. Overlaps are off, so that the copies
      // reach the port.
      reg_write(0, ADDR_CONTROL, 32'h0000_0002);
      reg_write(3, ADDR_CONTROL, 32'h0000_0000);
      open_flow(32'h0003_0003, 40);
      start = cursor;
      for (int index = 0; index < 10; index++) begin
        for (int copy = 0; copy < 2; copy++) begin
          queue_hit(copy, {start[35:16], 16'(1 + 4 * index)}, 12'h630 + index, 5, cycle + 2 + 2 * index);
          queue_hit(16 + copy, {start[35:16], 16'(2 + 4 * index)}, 12'h640 + index, 5, cycle + 2 + 2 * index);
        end
      end
      close_flow();
      finish_epoch("rules/dup_enable");
      reg_check(1, ADDR_DUP_DROPS, "rules/dup_enable");
      reg_check(3, ADDR_DUP_DROPS, "rules/dup_enable");
      reg_write(3, ADDR_CONTROL, 32'h0000_0001);
      reg_write(0, ADDR_CONTROL, 32'h0000_0003);
      note("rules/enables", "LIMIT_ENABLE, OVERLAP_ENABLE and DUP_ENABLE each cleared and set");
    endtask

    // Window edges: a copy after 7 or 8 other hits of its key in one lane, and
    // an overlap after 7 or 8 passed hits.
    task case_windows();
      key_t key;
      event_t first;
      for (int between = 7; between <= 8; between++) begin
        open_flow(32'h0000_0020, 40);
        key = {cursor[35:16], 16'd50};
        first = make_event(key[35:16], key[15:0], 10'd4, 11'h650, 5, 1'b0);
        queue_event(5, first, cycle + 2);
        for (int index = 0; index < between; index++) begin
          queue_hit(5, key, next_unique_rule(), 4, cycle + 2);
        end
        queue_event(5, first, cycle + 2);
        close_flow();
        finish_epoch($sformatf("rules/dup_window_%0d", between));
      end
      for (int between = 7; between <= 8; between++) begin
        open_flow(32'h0000_0040, 40);
        key = {cursor[35:16], 16'd50};
        queue_hit(6, key, 12'h660, 4, cycle + 2);
        for (int index = 0; index < between; index++) begin
          queue_hit(6, {key[35:16], 16'(51 + index)}, next_unique_rule(), 1, cycle + 2);
        end
        queue_hit(6, {key[35:16], 16'(60)}, 12'h660, 11, cycle + 2);
        close_flow();
        finish_epoch($sformatf("rules/overlap_window_%0d", between));
      end

      // a span that starts below offset 0
      open_flow(32'h0000_0040, 40);
      queue_hit(6, {cursor[35:16], 16'd3}, 12'h661, 1, cycle + 2);
      queue_hit(6, {cursor[35:16], 16'd5}, 12'h661, 30, cycle + 2);
      queue_hit(6, {cursor[35:16], 16'd900}, 12'h661, 1023, cycle + 2);
      close_flow();
      finish_epoch("rules/overlap_negative_start");
      reg_check(1, ADDR_DUP_DROPS, "rules/windows");
      reg_check(0, ADDR_OVERLAP_DROPS, "rules/windows");
      note("rules/windows", "duplicate and overlap windows at 7 and 8 hits back");
    endtask

    // An overlap pair in one slice while every other lane is already in the
    // next flow. Between the two hits, a marker of the pair's lane lands
    // with every slice head valid and the merge empty, so the minimum of the
    // four heads is taken with this slice's head alone in the pair's flow.
    // The second hit must still meet the first in the window and be dropped.
    task case_overlap_slice_behind();
      logic [19:0] flow;
      int lane;
      int rule;
      expect_t expected [$];
      for (int slice = 0; slice < SLICES; slice++) begin
        lane = slice * LANES_PER_SLICE + (slice + 3) % LANES_PER_SLICE;
        rule = 12'h668 + slice;
        flow = jump_flow(1) >> 16;
        for (int other = 0; other < LANES; other++) begin
          queue_marker(other, {(other == lane) ? flow : flow + 20'd1, 16'd0}, cycle + 1);
        end
        queue_hit(lane, {flow, 16'd50}, rule, 4, cycle + 40);
        queue_marker(lane, {flow, 16'd55}, cycle + 140);
        queue_hit(lane, {flow, 16'd60}, rule, 11, cycle + 240);
        wait_lanes_drained();
        cursor = {flow + 20'd1, 16'd0};
        queue_end_markers(jump_flow(1), cycle + 1);
        wait_lanes_drained();
        predict_epoch(expected);
        if (expected.size() != 1) begin
          fail($sformatf("rules/overlap_slice_behind: the model expects %0d results, not 1", expected.size()));
        end
        wait_results(expected.size(), 40);
        check_taken($sformatf("rules/overlap_slice_behind %0d", slice), expected);
      end
      reg_check(0, ADDR_OVERLAP_DROPS, "rules/overlap_slice_behind");
      note("rules/overlap_slice_behind", "overlap pair in each slice with the other slices a flow ahead");
    endtask

    // INIT clear and fill, with hits held while a fill runs.
    task case_init();
      key_t start;
      logic [31:0] value;
      reg_write(0, ADDR_RULE_FILL, 32'h1234_5602);
      reg_write(0, ADDR_INIT, 32'h0000_0002);
      open_flow(32'h0000_0100, 2);
      start = cursor;
      for (int index = 0; index < 6; index++) begin
        queue_hit(8, {start[35:16], 16'(1 + index)}, 12'h670 + index % 2, 1, cycle + 2 + index);
      end
      reg_check(0, ADDR_RULE + 16'h0005, "rules/init fill");
      reg_check(0, ADDR_RULE + 16'h07FF, "rules/init fill");
      close_flow();
      finish_epoch("rules/init_held");
      reg_write(0, ADDR_INIT, 32'h0000_0001);
      do begin
        reg_read(0, ADDR_INIT, value);
      end while (value != '0);
      for (int index = 0; index < 6; index++) begin
        reg_check(0, ADDR_COUNT + 16'(12'h670 + index), "rules/init clear");
      end
      reg_check(0, ADDR_COUNT + 16'h0000, "rules/init clear");
      init_tables(32'h0000_00FF);
      note("rules/init", "fill with hits held behind it, clear, counts and entries read back");
    endtask

    task case_registers();
      for (int hop = 0; hop <= SLICES; hop++) begin
        reg_check(hop, ADDR_ID, "rules/registers");
        reg_write(hop, ADDR_ID, 32'hFFFF_FFFF);
        reg_check(hop, ADDR_ID, "rules/registers");
        reg_write(hop, 16'h0777, 32'h1234_5678);
        reg_check(hop, 16'h0777, "rules/registers");
      end
      reg_write(2, ADDR_CONTROL, 32'hFFFF_FFFF);
      reg_check(2, ADDR_CONTROL, "rules/registers");
      reg_write(0, 16'h1800, 32'h0000_00FF);
      reg_check(0, 16'h1800, "rules/registers");

      // a request that no node claims comes back with its hop count less five
      ring_send(9, 1'b1, 16'h0001, 32'hDEAD_BEEF);
      repeat (30) @(posedge ring_clk);
      if (ring_rx.size() == 0) begin
        fail("rules/registers: unclaimed request did not come back");
      end
      if (ring_rx[0].bytes !== {32'hDEAD_BEEF, 16'h0001, 8'h44}) begin
        fail($sformatf("rules/registers: unclaimed request came back as %h", ring_rx[0].bytes));
      end
      void'(ring_rx.pop_front());

      // a flit that is not a first flit passes every idle node unchanged
      lone_flits.push_back(10'h2A5);
      ring_tx.push_back(10'h2A5);
      ring_sending = 1'b1;
      repeat (30) @(posedge ring_clk);
      if (lone_flits.size() != 0) begin
        fail("rules/registers: a lone flit did not pass the ring");
      end
      reg_check(0, ADDR_ID, "rules/registers");
      note("rules/registers", "IDs, read-only and unlisted addresses, an unclaimed request, a lone flit");
    endtask

    // Idle flits shaped as request headers for hop 0, a write and a read,
    // are not packets, so no node claims them and nothing comes back.
    task case_idle_headers();
      for (int write = 0; write < 2; write++) begin
        ring_tx.push_back({1'b0, 1'b1, 1'b0, write[0], 6'd0});
        for (int index = 0; index < 6; index++) begin
          ring_tx.push_back({1'b0, 9'($urandom())});
        end
      end
      ring_sending = 1'b1;
      repeat (80) @(posedge ring_clk);
      if (ring_rx.size() != 0) begin
        fail($sformatf("rules/idle_headers: idle flits were answered with %h", ring_rx[0].bytes));
      end
      reg_check(0, ADDR_CONTROL, "rules/idle_headers");
      reg_check(1, ADDR_CONTROL, "rules/idle_headers");
      note("rules/idle_headers", "idle flits with the bits of a hop 0 request header, not claimed");
    endtask

    // Writes to the unlisted addresses one bit away from CONTROL are ignored.
    task case_control_aliases();
      logic [15:0] address;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        address = ADDR_CONTROL ^ (16'd1 << bit_index);
        if (address <= ADDR_RULE_FILL || address >= ADDR_RULE && address < ADDR_COUNT + RULES) begin
          continue;
        end
        reg_write(0, address, 32'h0000_8100);
        reg_write(1 + bit_index % SLICES, address, 32'h0000_0000);
      end
      reg_check(0, ADDR_CONTROL, "rules/control_aliases");
      for (int hop = 1; hop <= SLICES; hop++) begin
        reg_check(hop, ADDR_CONTROL, "rules/control_aliases");
      end
      note("rules/control_aliases", "writes one address bit away from CONTROL left it unchanged");
    endtask

    // Errors on the check and parity bits alone: every one-bit syndrome as a
    // single error (data unchanged) and with the parity bit as a double error
    // (hit dropped), two hits each.
    task case_secded_syndromes();
      int base;
      int entries;
      logic [6:0] flip;
      key_t start;
      base = 12'h540;
      entries = 0;
      for (int check = 0; check < 6; check++) begin
        for (int double_error = 0; double_error < 2; double_error++) begin
          flip = {double_error[0], 6'd1 << check};
          reg_write(0, ADDR_CONTROL, {16'd0, 1'b1, flip, 6'd0, 2'b11});
          reg_write(0, ADDR_RULE + 16'(base + entries), {8'(entries * 29), 16'hC300, 8'd1});
          if (double_error == 0) begin
            reg_write(0, ADDR_COUNT + 16'(base + entries), '0);
          end
          entries++;
        end
      end
      reg_write(0, ADDR_CONTROL, 32'h0000_0003);
      reg_write(0, ADDR_ECC_CORRECTED, '0);
      reg_write(0, ADDR_ECC_UNCORRECTABLE, '0);
      open_flow(32'h0000_0800, 40);
      start = cursor;
      for (int index = 0; index < 2 * entries; index++) begin
        queue_hit(11, {start[35:16], 16'(1 + index)}, base + index % entries, 1, cycle + 2 + index);
      end
      close_flow();
      finish_epoch("rules/secded_syndromes");
      reg_check(0, ADDR_ECC_CORRECTED, "rules/secded_syndromes");
      reg_check(0, ADDR_ECC_UNCORRECTABLE, "rules/secded_syndromes");
      for (int index = 0; index < entries; index++) begin
        reg_check(0, ADDR_RULE + 16'(base + index), "rules/secded_syndromes ring read");
      end
      reg_check(0, ADDR_ECC_CORRECTED, "rules/secded_syndromes ring read");
      reg_check(0, ADDR_ECC_UNCORRECTABLE, "rules/secded_syndromes ring read");
      note("rules/secded_syndromes", "every one-bit syndrome as a single and as a double error");
    endtask

    // Two rules in one count word, in different bytes, hit in turn at
    // distances of 1 to 5 cycles. Each count must move alone and stop at its
    // own limit, and the other bytes of the word must stay at 0.
    task case_count_neighbour_byte();
      int pairs [4][2];
      int limits [4][2];
      int lane;
      int word_base;
      bit checked [int];
      longint when;
      key_t start;
      pairs = '{'{12'h2C0, 12'h2C2}, '{12'h2C4, 12'h2CE}, '{12'h2D1, 12'h2D3}, '{12'h2DA, 12'h2DC}};
      limits = '{'{1, 2}, '{2, 1}, '{3, 3}, '{1, 4}};
      for (int distance = 1; distance <= 5; distance++) begin
        foreach (pairs[pair]) begin
          for (int side = 0; side < 2; side++) begin
            reg_write(0, ADDR_RULE + 16'(pairs[pair][side]), 32'(limits[pair][side]));
            reg_write(0, ADDR_COUNT + 16'(pairs[pair][side]), '0);
          end
        end
        lane = (3 + 7 * distance) % LANES;
        open_flow(32'd1 << lane, 40);
        start = cursor;
        when = cycle + 2;
        foreach (pairs[pair]) begin
          for (int index = 0; index < 12; index++) begin
            queue_hit(lane, {start[35:16], 16'(100 * (pair + 1) + index)}, pairs[pair][index % 2], 1, when);
            when += distance;
          end
          when += 60;
        end
        close_flow();
        finish_epoch($sformatf("rules/count_neighbour_byte_%0d", distance));
        checked.delete();
        foreach (pairs[pair]) begin
          word_base = pairs[pair][0] & ~12'h00E;
          if (checked.exists(word_base)) begin
            continue;
          end
          checked[word_base] = 1'b1;
          for (int slot = 0; slot < 8; slot++) begin
            reg_check(0, ADDR_COUNT + 16'(word_base + 2 * slot), $sformatf("rules/count_neighbour_byte_%0d", distance));
          end
        end
      end
      note("rules/count_neighbour_byte", "four rule pairs sharing a count word, alternating at distances 1 to 5");
    endtask

    task run_rules();
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      case_registers();
      case_limits();
      case_count_distances();
      bound_table_access = 1'b0;
      case_count_clear();
      bound_table_access = 1'b1;
      case_secded();
      case_enables();
      case_windows();
      case_overlap_slice_behind();
      bound_table_access = 1'b0;
      case_init();
      bound_table_access = 1'b1;
      case_idle_headers();
      case_control_aliases();
      case_secded_syndromes();
      case_count_neighbour_byte();
      check_counters("rules/counters");
    endtask

    // TEST: RESETS
    // Lanes in the upper half start late with lower keys, so a merge that takes
    // a missing head for a low key sends hits out of order.
    task queue_staggered_epoch(int hits);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_delay[lane] = (lane >= 16) ? 150 : 0;
      end
      queue_random_epoch(hits, 60, 6, 10, 4, '1);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_delay[lane] = 0;
      end
    endtask

    // A core reset alone in mid-traffic, at a given flow.
    task case_core_reset_in_traffic(string name, logic [19:0] flow);
      move_lanes_to(flow - 20'd8);
      queue_random_epoch(400, 120, 8, 10, 4, '1, 16);
      repeat ($urandom_range(150, 350)) @(posedge clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      check_prefix(name);
      after_core_reset(1'b1);
      check_credit_grants(name);
      init_tables(32'h0000_00FF, 1'b1, 1'b0);
      cursor = {flow - 20'd4, 16'd0};
      queue_staggered_epoch(300);
      finish_epoch({name, " after"});
    endtask

    task case_ring_reset_in_traffic();
      queue_random_epoch(400, 120, 8, 10, 4, '1, 16);
      repeat ($urandom_range(100, 300)) @(posedge clk);
      ring_reset_pulse(RING_RESET_CYCLES, 1'b1, $urandom_range(SLICES), ADDR_ID);
      ring_read_after_reset("resets/ring_in_traffic");
      finish_epoch("resets/ring_in_traffic");
      note("resets/ring_in_traffic", "ring reset alone left the hits untouched");
    endtask

    // The access sent with the reset release must be served normally.
    task ring_read_after_reset(string name);
      logic [31:0] value;
      bit refused;
      bit answered;
      int hop;
      hop = ring_last_hop;
      ring_receive(hop, 1'b0, ADDR_ID, '0, ring_reset_count, RING_RESPONSE_LIMIT + RING_RESET_LATE, 400, value, refused,
                   answered);
      if (!answered || refused || value !== ((hop == 0) ? TOP_ID_VALUE : SLICE_ID_VALUE)) begin
        fail($sformatf("%s: read in the first cycle after reset gave %h (answered %0d, refused %0d)", name, value,
                       answered, refused));
      end
    endtask

    task case_both_resets_in_traffic();
      queue_random_epoch(300, 100, 8, 10, 4, '1, 16);
      repeat ($urandom_range(150, 300)) @(posedge clk);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        begin
          #($urandom_range(0, 8) * 1.0);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      check_prefix("resets/both_in_traffic");
      after_core_reset(1'b1);
      check_credit_grants("resets/both_in_traffic");
      init_tables(32'h0000_00FF, 1'b1, 1'b0);
      queue_staggered_epoch(200);
      finish_epoch("resets/both_in_traffic after");
      check_counters("resets/both_in_traffic");
    endtask

    // Reset while every gate is closed, after traffic that left hits in the
    // windows and registers away from their reset values.
    task case_reset_idle();
      key_t key;
      event_t hit;
      open_flow(32'h0000_0204, 40);
      key = {cursor[35:16], 16'd30};
      hit = make_event(key[35:16], key[15:0], 10'd6, 11'h680, 2, 1'b0);
      queue_event(2, hit, cycle + 2);
      queue_hit(9, key, 12'h680, 6, cycle + 2);
      close_flow();
      finish_epoch("resets/idle before");
      reg_write(0, ADDR_CONTROL, 32'h0000_8502);
      reg_write(2, ADDR_CONTROL, 32'h0000_0000);
      reg_write(0, ADDR_RULE_FILL, 32'h0000_0077);
      repeat (300) @(posedge clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      after_core_reset(1'b0);
      check_credit_grants("resets/idle");
      repeat (200) @(posedge clk);
      if (taken.size() != 0) begin
        fail($sformatf("resets/idle: %0d results after a reset with nothing sent", taken.size()));
      end
      check_counters("resets/idle");
      reg_check(0, ADDR_RULE_FILL, "resets/idle");

      // the same hit again passes, since the reset emptied the windows
      queue_event(2, hit, cycle + 2);
      queue_end_markers({key[35:16], LAST_OFFSET}, cycle + 2);
      finish_epoch("resets/idle after");
      reg_check(0, ADDR_COUNT + 16'h0680, "resets/idle");
      note("resets/idle", "reset with the gates closed, no result from old state, windows and registers cleared");
    endtask

    // Ring accesses during a long core reset are refused and have no effect.
    task case_access_in_core_reset();
      logic [31:0] value;
      bit refused;
      bit answered;
      @(posedge clk);
      #(clk_period_ns * 0.3);
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      ring_access(0, 1'b1, ADDR_RULE + 16'h0690, 32'h0000_0033, value, refused, answered);
      if (!answered || !refused) begin
        fail("resets/access_in_core_reset: write not refused");
      end
      ring_access(0, 1'b0, ADDR_RULE + 16'h0690, '0, value, refused, answered);
      if (!answered || !refused || value !== '0) begin
        fail($sformatf("resets/access_in_core_reset: read gave %h (refused %0d)", value, refused));
      end
      ring_access(3, 1'b0, ADDR_ID, '0, value, refused, answered);
      if (!answered || !refused || value !== '0) begin
        fail($sformatf("resets/access_in_core_reset: slice read gave %h (refused %0d)", value, refused));
      end
      @(posedge clk);
      #(clk_period_ns * 0.6);
      rst_n = 1'b1;
      after_core_reset(1'b0);
      check_credit_grants("resets/access_in_core_reset");
      reg_check(0, ADDR_RULE + 16'h0690, "resets/access_in_core_reset");
      note("resets/access_in_core_reset", "accesses during a core reset refused, without effect");
    endtask

    // A core reset stops an INIT sweep.
    task case_reset_in_init();
      logic [31:0] value;
      reg_write(0, ADDR_RULE_FILL, 32'h0000_0011);
      reg_write(0, ADDR_INIT, 32'h0000_0002);
      repeat (300) @(posedge clk);
      core_reset_pulse(CORE_RESET_CYCLES);
      after_core_reset(1'b0);
      model.forget_rules();
      check_credit_grants("resets/reset_in_init");
      reg_read(0, ADDR_INIT, value);
      if (value != '0) begin
        fail($sformatf("resets/reset_in_init: INIT reads %h after the reset", value));
      end
      init_tables(32'h0000_00FF);
      queue_random_epoch(100, 100, 8, 10, 4, '1);
      finish_epoch("resets/reset_in_init after");
      note("resets/reset_in_init", "core reset in a fill stops it");
    endtask

    // After a core reset one lane of every slice starts late with the lowest
    // keys. Its head is missing until its first event and must hold its
    // slice. The flows lie where a cleared key of 0 would look higher.
    task case_late_lanes();
      logic [19:0] flow;
      for (int position = 0; position < LANES_PER_SLICE; position++) begin
        core_reset_pulse(CORE_RESET_CYCLES);
        after_core_reset(1'b0);
        check_credit_grants("resets/late_lanes");
        flow = 20'h90000 + 20'($urandom_range(20'h60000));
        cursor = {flow, 16'd0};
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane % LANES_PER_SLICE == position) begin
            queue_hit(lane, {flow, 16'(10 + lane / LANES_PER_SLICE)}, $urandom_range(NORMAL_RULES - 1), 3, cycle + 80);
          end else begin
            queue_hit(lane, {flow, 16'(40 + lane)}, $urandom_range(NORMAL_RULES - 1), 3, cycle + 2);
          end
        end
        close_flow();
        finish_epoch("resets/late_lanes");
      end
      note("resets/late_lanes", "each lane position of every slice starting late after a core reset");
    endtask

    // A core reset meets busy lanes. From the fourth edge of the reset to the
    // grant no lane gets a credit, and lanes that queue their events before
    // the grant and send from their first credit on lose nothing. The last
    // round starts from an idle design. Rules 0x480 to 0x4FF are used here
    // only, so their counts survive the hits lost in the reset.
    task case_lanes_in_reset();
      int first_rule;
      bit known [RULES];
      logic [19:0] flow;
      logic [15:0] offset;
      first_rule = 12'h480;
      for (int round = 0; round < 3; round++) begin
        if (round < 2) begin
          queue_random_epoch(300, 80, 8, 10, 4, '1, 16);
          repeat ($urandom_range(120, 300)) @(posedge clk);
        end
        known = model.count_known;
        credit_watch = 1'b1;
        core_reset_pulse(CORE_RESET_CYCLES);
        if (round < 2) begin
          check_prefix("resets/lanes_in_reset");
        end
        after_core_reset(round < 2);
        for (int rule = first_rule; rule < first_rule + 128; rule++) begin
          model.count_known[rule] = known[rule];
        end

        // every lane queues before its first credit
        flow = jump_flow(1) >> 16;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_grants[lane] != 0) begin
            fail($sformatf("resets/lanes_in_reset: lane %0d got a credit %0d cycles after the reset", lane,
                           lane_first_grant[lane] - core_release_cycle));
          end
          for (int step = 0; step < 6; step++) begin
            offset = 16'(16 + 32 * step + lane);
            if ((step + lane + round) % 3 == 0) begin
              queue_marker(lane, {flow, offset});
            end else begin
              queue_hit(lane, {flow, offset}, first_rule + (lane * 6 + step) % 128, 1);
            end
          end
        end
        repeat (2 * CREDIT_GRANT_EDGE) @(posedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_first_grant[lane] - core_release_cycle != CREDIT_GRANT_EDGE) begin
            fail($sformatf("resets/lanes_in_reset: lane %0d first credit %0d cycles after reset", lane,
                           lane_first_grant[lane] - core_release_cycle));
          end
        end
        credit_watch = 1'b0;
        close_flow();
        finish_epoch("resets/lanes_in_reset");
        check_counters("resets/lanes_in_reset");
        init_tables(32'h0000_00FF, 1'b1, 1'b0);
      end
      note("resets/lanes_in_reset", "two resets into busy lanes and one into idle ones, no credit before the grant");
    endtask

    task run_resets();
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      case_core_reset_in_traffic("resets/core_at_wrap", 20'h00002);
      case_core_reset_in_traffic("resets/core_at_a0000", 20'hA0000);
      case_ring_reset_in_traffic();
      case_both_resets_in_traffic();
      case_reset_idle();
      case_access_in_core_reset();
      case_reset_in_init();
      case_late_lanes();
      case_lanes_in_reset();
    endtask

    // TEST: RING
    // A ring reset ends while an unclaimed request arrives, followed by lone
    // flits after short gaps. The nodes run late for a few cycles and must
    // pass every flit in order.
    task case_late_flits();
      int gaps [8][3];
      logic [9:0] lone;
      int hop;
      gaps = '{'{1, 1, 1}, '{2, 1, 1}, '{1, 2, 1}, '{3, 1, 2}, '{0, 1, 1}, '{1, 0, 2}, '{2, 2, 2}, '{0, 0, 1}};
      for (int pattern = 0; pattern < 8; pattern++) begin
        hop = SLICES + 1 + pattern;
        ring_reset_pulse(RING_RESET_CYCLES, 1'b1, hop, ADDR_ID);
        for (int index = 0; index < 3; index++) begin
          repeat (gaps[pattern][index]) begin
            ring_tx.push_back({2'b00, 8'($urandom())});
          end
          lone = {2'b10, 8'($urandom())};
          ring_tx.push_back(lone);
          lone_flits.push_back(lone);
        end
        ring_sending = 1'b1;
        repeat (60) @(posedge ring_clk);
        if (ring_rx.size() != 1 || ring_rx[0].bytes !== {32'd0, ADDR_ID, 2'b00, 6'(hop - SLICES - 1)}) begin
          fail($sformatf("ring/late_flits: pattern %0d, unclaimed request did not come back whole", pattern));
        end
        void'(ring_rx.pop_front());
        if (lone_flits.size() != 0) begin
          fail($sformatf("ring/late_flits: pattern %0d, %0d lone flits lost", pattern, lone_flits.size()));
        end
      end
      note("ring/late_flits", "lone flits after gaps of 0 to 3 cycles behind a request at the end of a ring reset");
    endtask

    // Each node adds one ring_clk cycle, so a request that no node claims
    // leaves ring_out a fixed number of cycles after it entered ring_in,
    // whatever its hop count and content.
    task case_forward_delay();
      logic [31:0] data;
      logic [15:0] address;
      logic [5:0] hop;
      packet_t packet;
      int waited;
      for (int index = 0; index < 6; index++) begin
        hop = 6'(SLICES + 1 + 11 * index);
        address = 16'($urandom());
        data = $urandom();
        ring_send(hop, index[0], address, data);
        waited = 0;
        while (ring_rx.size() == 0) begin
          @(posedge ring_clk);
          waited++;
          if (waited > 40) begin
            fail($sformatf("ring/forward_delay: request with hop count %0d did not come back", hop));
          end
        end
        packet = ring_rx.pop_front();
        if (packet.bytes !== {data, address, 1'b0, index[0], 6'(hop - SLICES - 1)}) begin
          fail($sformatf("ring/forward_delay: request with hop count %0d came back as %h", hop, packet.bytes));
        end
        if (packet.first_cycle - ring_first_flit_cycle != RING_FORWARD_DELAY) begin
          fail($sformatf("ring/forward_delay: request with hop count %0d took %0d ring cycles through the ring, expected %0d",
                         hop, packet.first_cycle - ring_first_flit_cycle, RING_FORWARD_DELAY));
        end
        repeat (4) @(posedge ring_clk);
      end
      note("ring/forward_delay", $sformatf("six unclaimed requests, each %0d ring cycles from ring_in to ring_out",
                                           RING_FORWARD_DELAY));
    endtask

    // Accesses of every hop with a core reset in each ring cycle from the end
    // of the request to the response, twice, so that the request toggle takes
    // either value. The top takes RULE writes, whose effect outlives the
    // reset, and must have it exactly when answered. The slices take reads of
    // ID, which return the register when answered and 0 when refused. Each
    // follows a read of CONTROL without a reset, so that a response that
    // carries the data of the access before it is seen.
    task case_reset_accesses();
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] mask;
      logic [15:0] address;
      bit refused;
      bit answered;
      longint span;
      longint resets_before;
      int answered_count;
      int access_count;
      answered_count = 0;
      access_count = 0;
      for (int hop = 0; hop <= SLICES; hop++) begin
        ring_access(hop, 1'b0, ADDR_ID, '0, value, refused, answered);
        span = ring_cycle - ring_first_flit_cycle;

        // from the last request flit at the node to just after the first
        // response flit leaves it
        for (int delay = 6 + hop; delay <= span - 4 - (SLICES - hop); delay++) begin
          for (int step = 0; step < ((hop == 0) ? 2 : 5); step++) begin
            if (hop != 0 && step != 1 && step != 4) begin
              reg_check(hop, ADDR_CONTROL, "ring/reset_accesses");
              continue;
            end
            address = (hop == 0) ? ADDR_RULE + 16'(12'h7C0 + 2 * delay + step) : ADDR_ID;
            void'(model.read_register(hop, address, old_value, mask));
            new_value = (hop == 0) ? $urandom() : '0;
            resets_before = ring_reset_count;
            fork
              begin
                ring_send(hop, hop == 0, address, new_value);
                ring_receive(hop, hop == 0, address, new_value, resets_before, 0, 400, value, refused, answered);
              end
              begin
                wait (ring_sending);
                repeat (delay) @(posedge ring_clk);
                core_reset_pulse(CORE_RESET_CYCLES);
              end
            join
            if (!answered) begin
              fail($sformatf("ring/reset_accesses: hop %0d delay %0d access lost", hop, delay));
            end
            answered_count += !refused;
            access_count++;
            after_core_reset(1'b0);
            if (hop != 0) begin
              if (!refused && value !== old_value) begin
                fail($sformatf("ring/reset_accesses: hop %0d delay %0d answered read of %h returns %h", hop, delay,
                               address, value));
              end
              continue;
            end
            reg_read(0, address, value);
            if (value !== (refused ? old_value : new_value)) begin
              fail($sformatf("ring/reset_accesses: delay %0d RULE reads %h after a %s write of %h over %h", delay, value,
                             refused ? "refused" : "served", new_value, old_value));
            end
            if (!refused) begin
              model.write_register(0, address, new_value);
            end
          end
        end
      end
      check_credit_grants("ring/reset_accesses");
      note("ring/reset_accesses", $sformatf("%0d accesses of every hop across a core reset, %0d answered", access_count,
                                            answered_count));
    endtask

    // A reset of one domain in each ring cycle of an access, then a read in the
    // first cycle after the reset ends.
    task run_ring();
      logic [31:0] value;
      bit refused;
      bit answered;
      longint span;
      longint resets_before;
      int hop;
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] mask;
      init_tables(32'h00C0_FFEE);
      case_forward_delay();
      ring_access(4, 1'b0, ADDR_ID, '0, value, refused, answered);
      span = ring_cycle - ring_first_flit_cycle;
      note("ring/span", $sformatf("an access to hop 4 spans %0d ring cycles", span));

      // ring reset alone
      for (int delay = 0; delay <= span; delay++) begin
        hop = delay % (SLICES + 1);
        address = (hop == 0) ? ADDR_RULE + 16'(12'h700 + delay) : ADDR_CONTROL;
        void'(model.read_register(hop, address, old_value, mask));
        new_value = (hop == 0) ? $urandom() : {31'd0, ~old_value[0]};
        resets_before = ring_reset_count;
        fork
          begin
            ring_send(hop, 1'b1, address, new_value);
            ring_receive(hop, 1'b1, address, new_value, resets_before, 0, 400, value, refused, answered);
          end
          begin
            wait (ring_sending);
            repeat (delay) @(posedge ring_clk);
            ring_reset_pulse(RING_RESET_CYCLES, 1'b1, (hop + 2) % (SLICES + 1), ADDR_ID);
          end
        join
        ring_read_after_reset("ring/ring_reset");
        reg_read(hop, address, value);
        if (value !== old_value && value !== new_value) begin
          fail($sformatf("ring/ring_reset: delay %0d hop %0d register reads %h, neither %h nor %h", delay, hop, value,
                         old_value, new_value));
        end
        if (answered && !refused && value !== new_value) begin
          fail($sformatf("ring/ring_reset: delay %0d answered write has no effect", delay));
        end
        if (value === new_value) begin
          model.write_register(hop, address, new_value);
        end
      end
      note("ring/ring_reset", $sformatf("ring reset at each of %0d cycles of an access", span + 1));

      // core reset alone
      for (int delay = 0; delay <= span; delay++) begin
        hop = delay % (SLICES + 1);
        address = (hop == 0) ? ADDR_RULE + 16'(12'h740 + delay) : ADDR_CONTROL;
        void'(model.read_register(hop, address, old_value, mask));
        new_value = (hop == 0) ? $urandom() : 32'd0;
        resets_before = ring_reset_count;
        fork
          begin
            ring_send(hop, 1'b1, address, new_value);
            ring_receive(hop, 1'b1, address, new_value, resets_before, 0, 400, value, refused, answered);
          end
          begin
            wait (ring_sending);
            repeat (delay) @(posedge ring_clk);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
        if (!answered) begin
          fail($sformatf("ring/core_reset: delay %0d access lost", delay));
        end
        after_core_reset(1'b0);
        reg_read(hop, address, value);
        if (hop == 0 && value !== (refused ? old_value : new_value)) begin
          fail($sformatf("ring/core_reset: delay %0d RULE reads %h after a %s write of %h over %h", delay, value,
                         refused ? "refused" : "served", new_value, old_value));
        end
        if (hop != 0 && refused && value !== 32'd1) begin
          fail($sformatf("ring/core_reset: delay %0d refused CONTROL write took effect", delay));
        end
        if (value === new_value) begin
          model.write_register(hop, address, new_value);
        end
        core_reset_then_access(CORE_RESET_CYCLES, (hop + 3) % (SLICES + 1), ADDR_ID);
        after_core_reset(1'b0);
        ring_read_after_reset("ring/core_reset");
      end
      check_credit_grants("ring/core_reset");
      note("ring/core_reset", $sformatf("core reset at each of %0d cycles of an access", span + 1));
      case_late_flits();
      case_reset_accesses();
      check_counters("ring/counters", 1'b0);
    endtask

    // TEST: WRAP
    // Results before a move lie more than half the tag space back, so the
    // order check starts again.
    task step_all_lanes(logic [19:0] flow);
      queue_end_markers({flow, 16'd0}, cycle + 1);
      wait_lanes_drained();
      repeat (60) @(posedge clk);
      model.expire();
      have_last_result = 1'b0;
    endtask

    // Flow tags in flight span less than half the tag space, so long moves go
    // in steps of a quarter.
    task move_lanes_to(logic [19:0] target);
      logic [19:0] current;
      logic [19:0] distance;
      current = cursor[35:16];
      while (current != target) begin
        distance = target - current;
        current = current + ((distance > 20'h40000) ? 20'h40000 : distance);
        step_all_lanes(current);
      end
      cursor = {target, 16'd0};
    endtask

    // A hit, all lanes round the tag space in quarter steps, and the same hit
    // must be reported again.
    task case_tag_wrap();
      key_t key;
      event_t hit;
      expect_t expected [$];
      logic [19:0] flow;
      flow = 20'h12345;
      move_lanes_to(flow);
      key = {flow, 16'd100};
      hit = make_event(flow, 16'd100, 10'd20, 11'h123, 3, 1'b0);
      queue_event(3, hit, cycle + 2);
      queue_hit(5, key, 12'h123, 20, cycle + 2);
      queue_hit(21, key, 12'h123, 20, cycle + 2);
      queue_end_markers(key, cycle + 4);
      finish_epoch("wrap/first");

      // a copy without the wrap is still a duplicate
      queue_event(3, hit, cycle + 2);
      finish_epoch("wrap/still_in_window");

      for (int step = 1; step <= 4; step++) begin
        step_all_lanes(flow + 20'(step) * 20'h40000);
      end
      queue_event(3, hit, cycle + 2);
      queue_hit(21, key, 12'h123, 20, cycle + 2);
      queue_end_markers({flow, 16'd200}, cycle + 4);
      wait_lanes_drained();
      predict_epoch(expected);
      if (expected.size() != 1) begin
        fail("wrap: the model does not expect the hit again");
      end
      wait_results(expected.size(), 40);
      check_taken("wrap/again", expected);
      reg_check(0, ADDR_COUNT + 16'h0123, "wrap");
      note("wrap/tag_wrap", "hit reported again after the flow tag came round");
    endtask

    // Markers alone carry every lane more than half the tag space, so progress
    // keys behind stopped gates are stale. Then two hits arrive out of key
    // order and must leave in key order.
    task case_stale_keys(string name, int late_lane, int early_lane);
      logic [19:0] flow;
      flow = cursor[35:16] + 20'd1;
      for (int step = 1; step <= 3; step++) begin
        step_all_lanes(flow + 20'(step) * 20'h30000);
      end
      flow = flow + 20'h90000;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == late_lane) begin
          queue_marker(lane, {flow, 16'd200}, cycle + 1);
        end else if (lane == early_lane) begin
          queue_marker(lane, {flow, 16'd400}, cycle + 1);
        end else begin
          queue_marker(lane, {flow, LAST_OFFSET}, cycle + 1);
        end
      end
      repeat (60) @(posedge clk);
      queue_hit(early_lane, {flow, 16'd500}, 12'h124, 3, cycle + 2);
      queue_hit(late_lane, {flow, 16'd300}, 12'h125, 3, cycle + 4);
      queue_end_markers({flow, LAST_OFFSET}, cycle + 30);
      finish_epoch(name);
      cursor = {flow, LAST_OFFSET};
      note(name, $sformatf("lanes %0d and %0d after %0d flows of markers", early_lane, late_lane, 20'h90000));
    endtask

    // One lane trails every other lane, and a hit of the next slice waits
    // above it. The trailing lane's later hit, still below that one, must
    // leave first, so no slice marker may pass the trailing lane.
    task case_trailing_lanes();
      key_t start;
      int other;
      for (int lane = 0; lane < LANES; lane++) begin
        other = ((lane / LANES_PER_SLICE + 1) % SLICES) * LANES_PER_SLICE + (lane + 3) % LANES_PER_SLICE;
        start = jump_flow(1);
        for (int index = 0; index < LANES; index++) begin
          queue_marker(index, {start[35:16], (index == lane) ? 16'd100 : (index == other) ? 16'd300 : 16'd500},
                       cycle + 1);
        end
        repeat (30) @(posedge clk);
        queue_hit(other, {start[35:16], 16'd300}, next_unique_rule(), 1, cycle + 1);
        repeat (30) @(posedge clk);
        queue_hit(lane, {start[35:16], 16'd200}, next_unique_rule(), 1, cycle + 1);
        close_flow();
        finish_epoch("wrap/trailing_lanes");
      end
      note("wrap/trailing_lanes", "each lane in turn trailing, with a hit of another slice held above it");
    endtask

    task run_wrap();
      init_tables(32'h0000_00FF);
      ready_mode = READY_HIGH;
      case_tag_wrap();
      case_stale_keys("wrap/stale_keys_slice", 3, 0);
      case_stale_keys("wrap/stale_keys_top", 26, 1);
      case_trailing_lanes();
      check_counters("wrap/counters");
    endtask

    // CLOCKS
    task run_core_clock();
      int period_ps;
      real high_ns;
      real low_ns;
      period_ps = int'(clk_period_ns * 1000.0);
      high_ns = (period_ps / 2) / 1000.0;
      low_ns = (period_ps - period_ps / 2) / 1000.0;
      forever begin
        #(low_ns);
        clk = 1'b1;
        #(high_ns);
        clk = 1'b0;
      end
    endtask

    task run_ring_clock();
      int period_ps;
      real high_ns;
      real low_ns;
      period_ps = int'(ring_period_ns * 1000.0);
      high_ns = (period_ps / 2) / 1000.0;
      low_ns = (period_ps - period_ps / 2) / 1000.0;
      #(($urandom_range(0, period_ps - 1)) / 1000.0);
      forever begin
        #(low_ns);
        ring_clk = 1'b1;
        #(high_ns);
        ring_clk = 1'b0;
      end
    endtask

    task watchdog(int limit_us);
      #(limit_us * 1000.0);
      fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    endtask

    task run_test();
      // both resets together, at their minimum lengths, from the power-up state
      fork
        begin
          repeat (4) @(posedge clk);
          judged = 1'b1;
        end
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(clk_period_ns * $urandom_range(100, 850) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #(ring_period_ns * $urandom_range(100, 850) / 1000.0);
          ring_rst_n = 1'b1;
        end
      join
      check_credit_grants("power_up");

      case (test_name)
        "workload": run_workload();
        "idle": run_idle();
        "latency": run_latency();
        "parked": run_parked();
        "flow": run_flow();
        "random": run_random();
        "rules": run_rules();
        "resets": run_resets();
        "ring": run_ring();
        "wrap": run_wrap();
        default: fail({"unknown test ", test_name});
      endcase

      wait_lanes_drained();
      repeat (40) @(posedge clk);
      if (taken.size() != 0) begin
        fail($sformatf("%0d results left over at the end", taken.size()));
      end
      if (ring_rx.size() != 0) begin
        fail("a ring packet arrived with no access outstanding");
      end
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    endtask

  endclass

  // MAIN
  mrg_top_bench bench;

  initial begin : main
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    judged = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_valid_q = '0;
    lane_event_q = '0;
    lane_timed_q = '0;
    ring_in_q = '0;
    idle_noise = 32'h2545_F491;
    ring_tx_armed = 1'b0;
    ring_sending = 1'b0;
    rx_count = 0;
    ring_reset_edges = 0;
    ring_reset_count = 0;
    core_reset_edges = 0;
    core_in_reset = 1'b1;
    core_release_cycle = 0;
    have_last_result = 1'b0;
    held_valid = 1'b0;
    backlog_check = 1'b0;
    bound_table_access = 1'b1;
    ready_mode = READY_HIGH;
    ready_period = 1;
    ready_pattern = 8'd1;
    ready_percent = 100;
    result_ready = 1'b0;
    worst_latency = 0;
    epoch_results = 0;
    lane_hits_sent = 0;
    send_watch = 1'b0;
    credit_watch = 1'b0;
    credit_watch_edges = 0;
    marker_percent = 0;
    parity_percent = 0;
    unique_rule = UNIQUE_RULE;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_credits[lane] = 0;
      lane_grants[lane] = 0;
      lane_grant_gap[lane] = 1'b0;
      lane_key_valid[lane] = 1'b0;
      lane_delay[lane] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.889;
    end
    if (!$value$plusargs("ring_ns=%f", ring_period_ns)) begin
      ring_period_ns = 4.0;
    end
    void'($urandom(seed));
    cursor = {20'($urandom()), 16'd0};
    model = new();
    if (!ecc_masks_consistent()) begin
      fail("the SEC-DED masks do not follow from the bit positions");
    end
    $display("RUN test=%s seed=%0d clk %0.3f ns ring_clk %0.3f ns", test_name, seed, clk_period_ns, ring_period_ns);

    bench = new();
    fork
      bench.run_core_clock();
      bench.run_ring_clock();
      bench.watchdog(400);
    join_none
    bench.run_test();
    $finish;
  end

endmodule
