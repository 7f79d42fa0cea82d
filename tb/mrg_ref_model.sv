// Transaction-level reference model of the merger, predicting results and register values.
package mrg_ref_model_pkg;

  // SIZES
  localparam int LANES = 32;
  localparam int SLICES = 4;
  localparam int LANES_PER_SLICE = 8;
  localparam int DUP_DEPTH = 4;
  localparam int OVERLAP_DEPTH = 8;
  localparam int RULES = 2048;

  // REGISTER MAP
  localparam logic [31:0] SLICE_ID_VALUE = 32'h4D52_4701;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4D52_4700;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_LANE_HITS = 16'h0010;
  localparam logic [15:0] ADDR_LANE_PARITY_ERRORS = 16'h0018;
  localparam logic [15:0] ADDR_DUP_DROPS = 16'h0020;
  localparam logic [15:0] ADDR_OUT_HITS = 16'h0021;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h0002;
  localparam logic [15:0] ADDR_ECC_UNCORRECTABLE = 16'h0003;
  localparam logic [15:0] ADDR_LIMIT_DROPS = 16'h0004;
  localparam logic [15:0] ADDR_OVERLAP_DROPS = 16'h0005;
  localparam logic [15:0] ADDR_RESULTS = 16'h0006;
  localparam logic [15:0] ADDR_INIT = 16'h0007;
  localparam logic [15:0] ADDR_RULE_FILL = 16'h0008;
  localparam logic [15:0] ADDR_RULE = 16'h0800;
  localparam logic [15:0] ADDR_COUNT = 16'h1000;

  // Top CONTROL bits that the interface defines
  localparam logic [31:0] TOP_CONTROL_MASK = 32'h0000_FF03;

  typedef logic [63:0] event_t;
  typedef logic [35:0] key_t;

  // EVENT FIELDS
  function automatic event_t make_event(logic [19:0] flow, logic [15:0] offset, logic [9:0] length,
                                        logic [10:0] rule, int lane, bit marker);
    event_t value;
    logic [4:0] lane_field;
    lane_field = lane[4:0];
    value = {1'b0, marker, lane_field, rule, length, flow, offset};
    value[63] = ^value[62:0];
    return value;
  endfunction

  function automatic event_t make_marker(key_t key, int lane);
    return make_event(key[35:16], key[15:0], 10'd0, 11'd0, lane, 1'b1);
  endfunction

  function automatic bit parity_good(event_t value);
    return (^value) == 1'b0;
  endfunction

  function automatic key_t event_key(event_t value);
    return value[35:0];
  endfunction

  function automatic int event_lane(event_t value);
    return int'(value[61:57]);
  endfunction

  function automatic int event_rule(event_t value);
    return int'(value[56:46]);
  endfunction

  // KEY ORDER
  function automatic bit flow_below(logic [19:0] a, logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  function automatic bit key_below(key_t a, key_t b);
    if (a[35:16] != b[35:16]) begin
      return flow_below(a[35:16], b[35:16]);
    end
    return a[15:0] < b[15:0];
  endfunction

  function automatic key_t key_min(key_t a, key_t b);
    return key_below(b, a) ? b : a;
  endfunction

  // Distance of a key above an origin flow, so that keys within half the tag
  // space of each other sort as plain numbers.
  function automatic logic [35:0] key_rank(key_t key, logic [19:0] origin);
    logic [19:0] flow_rank;
    flow_rank = key[35:16] - origin;
    return {flow_rank, key[15:0]};
  endfunction

  // OVERLAP TEST
  function automatic bit overlaps(event_t later, logic [15:0] earlier_offset);
    logic signed [16:0] start;
    logic signed [16:0] earlier;
    start = $signed({1'b0, later[15:0]}) - $signed({7'd0, later[45:36]}) + 17'sd1;
    earlier = $signed({1'b0, earlier_offset});
    return start <= earlier;
  endfunction

  // SEC-DED CODE
  localparam logic [31:0] ECC_MASK [6] = '{32'h56AA_AD5B, 32'h9B33_366D, 32'hE3C3_C78E,
                                           32'h03FC_07F0, 32'h03FF_F800, 32'hFC00_0000};

  typedef enum int {ECC_CLEAN = 0, ECC_CORRECTED = 1, ECC_UNCORRECTABLE = 2} ecc_outcome_t;

  // Code position of each data bit: the non-powers of two from 3 upwards.
  localparam int ECC_POSITION [32] = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27,
                                       28, 29, 30, 31, 33, 34, 35, 36, 37, 38};

  // The check masks follow from the bit positions. A mismatch means that the
  // typed-in masks or positions are wrong.
  function automatic bit ecc_masks_consistent();
    logic [31:0] mask;
    bit consistent;
    consistent = 1'b1;
    for (int check = 0; check < 6; check++) begin
      for (int data_bit = 0; data_bit < 32; data_bit++) begin
        mask[data_bit] = ECC_POSITION[data_bit][check];
      end
      consistent &= (mask == ECC_MASK[check]);
    end
    return consistent;
  endfunction

  function automatic logic [5:0] ecc_checks(logic [31:0] data);
    logic [5:0] checks;
    for (int check = 0; check < 6; check++) begin
      checks[check] = ^(data & ECC_MASK[check]);
    end
    return checks;
  endfunction

  function automatic logic [38:0] ecc_encode(logic [31:0] data, logic [6:0] flip);
    logic [38:0] word;
    word[31:0] = data;
    word[37:32] = ecc_checks(data);
    word[38] = ^word[37:0];
    word[38:32] = word[38:32] ^ flip;
    return word;
  endfunction

  function automatic ecc_outcome_t ecc_decode(logic [38:0] word, output logic [31:0] data);
    logic [5:0] syndrome;
    logic parity;
    data = word[31:0];
    syndrome = word[37:32] ^ ecc_checks(word[31:0]);
    parity = ^word;
    if (!parity && syndrome == 6'd0) begin
      return ECC_CLEAN;
    end
    if (!parity) begin
      return ECC_UNCORRECTABLE;
    end
    if (syndrome > 6'd38) begin
      return ECC_UNCORRECTABLE;
    end
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      if (ECC_POSITION[data_bit] == int'(syndrome)) begin
        data[data_bit] = ~data[data_bit];
      end
    end
    return ECC_CORRECTED;
  endfunction

  // PREDICTED RESULT
  typedef struct {
    event_t value;        // first copy sent
    logic [56:0] body;    // bits compared
    logic [31:0] lanes;   // lanes whose copy may be the one reported
    key_t key;
  } expect_t;

  typedef struct {
    logic [56:0] body;
    logic [19:0] flow;
    bit valid;
  } dup_entry_t;

  typedef struct {
    logic [19:0] flow;
    logic [10:0] rule;
    logic [15:0] offset;
    bit valid;
  } overlap_entry_t;

  typedef struct {
    event_t value;
    int lane;
    int position;         // in its lane, then in its slice's output
    logic [35:0] rank;
  } item_t;

  // MODEL
  class mrg_model;

    // registers
    bit dup_enable [SLICES];
    bit overlap_enable;
    bit limit_enable;
    bit ecc_test;
    logic [6:0] ecc_test_mask;
    logic [31:0] rule_fill;
    logic [38:0] rule_word [RULES];
    bit rule_known [RULES];
    int count [RULES];
    bit count_known [RULES];

    // counters
    int unsigned lane_hits [LANES];
    int unsigned lane_parity_errors [LANES];
    int unsigned dup_drops [SLICES];
    int unsigned out_hits [SLICES];
    int unsigned ecc_corrected;
    int unsigned ecc_uncorrectable;
    int unsigned limit_drops;
    int unsigned overlap_drops;
    int unsigned results;

    // filter windows, oldest first
    dup_entry_t dup_window [SLICES][$];
    overlap_entry_t overlap_window [$];

    // lane progress, for window expiry
    key_t lane_progress [LANES];
    bit lane_progress_valid [LANES];

    // events sent since the last prediction
    event_t sent [LANES][$];

    // last prediction
    expect_t expected [$];
    int rule_stage_hits;
    string error;

    function new();
      for (int rule = 0; rule < RULES; rule++) begin
        rule_known[rule] = 1'b0;
        count_known[rule] = 1'b0;
        rule_word[rule] = '0;
        count[rule] = 0;
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int slice = 0; slice < SLICES; slice++) begin
        dup_enable[slice] = 1'b1;
        dup_drops[slice] = 0;
        out_hits[slice] = 0;
        dup_window[slice].delete();
      end
      overlap_enable = 1'b1;
      limit_enable = 1'b1;
      ecc_test = 1'b0;
      ecc_test_mask = '0;
      rule_fill = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hits[lane] = 0;
        lane_parity_errors[lane] = 0;
        lane_progress_valid[lane] = 1'b0;
        lane_progress[lane] = '0;
        sent[lane].delete();
      end
      ecc_corrected = 0;
      ecc_uncorrectable = 0;
      limit_drops = 0;
      overlap_drops = 0;
      results = 0;
      overlap_window.delete();
      expected.delete();
      error = "";
    endfunction

    // Counts touched by hits lost in a reset can no longer be predicted.
    function void forget_counts();
      for (int rule = 0; rule < RULES; rule++) begin
        count_known[rule] = 1'b0;
      end
    endfunction

    // Entries left half-written by a stopped fill.
    function void forget_rules();
      for (int rule = 0; rule < RULES; rule++) begin
        rule_known[rule] = 1'b0;
      end
    endfunction

    function mrg_model clone();
      mrg_model copy;
      copy = new();
      copy.dup_enable = dup_enable;
      copy.overlap_enable = overlap_enable;
      copy.limit_enable = limit_enable;
      copy.ecc_test = ecc_test;
      copy.ecc_test_mask = ecc_test_mask;
      copy.rule_fill = rule_fill;
      copy.rule_word = rule_word;
      copy.rule_known = rule_known;
      copy.count = count;
      copy.count_known = count_known;
      copy.lane_hits = lane_hits;
      copy.lane_parity_errors = lane_parity_errors;
      copy.dup_drops = dup_drops;
      copy.out_hits = out_hits;
      copy.ecc_corrected = ecc_corrected;
      copy.ecc_uncorrectable = ecc_uncorrectable;
      copy.limit_drops = limit_drops;
      copy.overlap_drops = overlap_drops;
      copy.results = results;
      for (int slice = 0; slice < SLICES; slice++) begin
        copy.dup_window[slice] = dup_window[slice];
      end
      copy.overlap_window = overlap_window;
      copy.lane_progress = lane_progress;
      copy.lane_progress_valid = lane_progress_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        copy.sent[lane] = sent[lane];
      end
      copy.error = error;
      return copy;
    endfunction

    // LANE INPUT
    function void lane_send(int lane, event_t value);
      sent[lane].push_back(value);
      if (parity_good(value)) begin
        lane_progress[lane] = event_key(value);
        lane_progress_valid[lane] = 1'b1;
      end
    endfunction

    function int pending_events();
      int total;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += sent[lane].size();
      end
      return total;
    endfunction

    // WINDOW EXPIRY
    // Called when the design has settled: every head is then a progress key.
    function void expire();
      key_t lowest;
      bit all_valid;
      for (int slice = 0; slice < SLICES; slice++) begin
        all_valid = 1'b1;
        lowest = lane_progress[slice * LANES_PER_SLICE];
        for (int lane = slice * LANES_PER_SLICE; lane < (slice + 1) * LANES_PER_SLICE; lane++) begin
          all_valid &= lane_progress_valid[lane];
          lowest = key_min(lowest, lane_progress[lane]);
        end
        if (all_valid) begin
          foreach (dup_window[slice][index]) begin
            if (flow_below(dup_window[slice][index].flow, lowest[35:16])) begin
              dup_window[slice][index].valid = 1'b0;
            end
          end
        end
      end
      all_valid = 1'b1;
      lowest = lane_progress[0];
      for (int lane = 0; lane < LANES; lane++) begin
        all_valid &= lane_progress_valid[lane];
        lowest = key_min(lowest, lane_progress[lane]);
      end
      if (all_valid) begin
        foreach (overlap_window[index]) begin
          if (flow_below(overlap_window[index].flow, lowest[35:16])) begin
            overlap_window[index].valid = 1'b0;
          end
        end
      end
    endfunction

    // PREDICTION
    // Runs every event sent since the last call through the lanes, the
    // duplicate filters, the top merge, the overlap filter and the rule check.
    // Equal keys are taken in lane order, or in reverse lane order when
    // reverse is set. A count clear of clear_rule acts just before the rule
    // stage hit numbered clear_index.
    function void predict(bit reverse, int clear_rule = -1, int clear_index = -1);
      item_t slice_items [SLICES][$];
      item_t slice_passed [SLICES][$];
      item_t merged [$];
      item_t rule_stage [$];
      logic [31:0] copies [logic [56:0]];
      logic [19:0] origin;
      bit have_origin;

      expected.delete();
      have_origin = 1'b0;
      origin = '0;

      // lanes
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (sent[lane][index]) begin
          event_t value;
          item_t item;
          value = sent[lane][index];
          if (!parity_good(value)) begin
            lane_parity_errors[lane]++;
            continue;
          end
          if (value[62]) begin
            continue;
          end
          lane_hits[lane]++;
          if (!have_origin) begin
            origin = value[35:16] - 20'h7FFFF;
            have_origin = 1'b1;
          end
          if (copies.exists(value[56:0])) begin
            copies[value[56:0]] |= 32'd1 << lane;
          end else begin
            copies[value[56:0]] = 32'd1 << lane;
          end
          item.value = value;
          item.lane = lane;
          item.position = index;
          item.rank = key_rank(event_key(value), origin);
          slice_items[lane / LANES_PER_SLICE].push_back(item);
        end
        sent[lane].delete();
      end

      // duplicate filters
      for (int slice = 0; slice < SLICES; slice++) begin
        if (reverse) begin
          slice_items[slice].sort() with ({item.rank, 5'd31 - item.lane[4:0], item.position[22:0]});
        end else begin
          slice_items[slice].sort() with ({item.rank, item.lane[4:0], item.position[22:0]});
        end
        foreach (slice_items[slice][index]) begin
          item_t item;
          bit duplicate;
          dup_entry_t entry;
          item = slice_items[slice][index];
          duplicate = 1'b0;
          foreach (dup_window[slice][position]) begin
            if (dup_window[slice][position].valid && dup_window[slice][position].body == item.value[56:0]) begin
              duplicate = 1'b1;
            end
          end
          if (duplicate && dup_enable[slice]) begin
            dup_drops[slice]++;
            continue;
          end
          out_hits[slice]++;
          entry.body = item.value[56:0];
          entry.flow = item.value[35:16];
          entry.valid = 1'b1;
          dup_window[slice].push_back(entry);
          if (dup_window[slice].size() > DUP_DEPTH) begin
            void'(dup_window[slice].pop_front());
          end
          item.position = slice_passed[slice].size();
          slice_passed[slice].push_back(item);
        end
      end

      // top merge
      for (int slice = 0; slice < SLICES; slice++) begin
        foreach (slice_passed[slice][index]) begin
          merged.push_back(slice_passed[slice][index]);
        end
      end
      if (reverse) begin
        merged.sort() with ({item.rank, 2'd3 - item.lane[4:3], item.position[22:0]});
      end else begin
        merged.sort() with ({item.rank, item.lane[4:3], item.position[22:0]});
      end

      // overlap filter
      foreach (merged[index]) begin
        item_t item;
        bit overlap;
        overlap_entry_t entry;
        item = merged[index];
        overlap = 1'b0;
        foreach (overlap_window[position]) begin
          if (overlap_window[position].valid
              && overlap_window[position].flow == item.value[35:16]
              && overlap_window[position].rule == item.value[56:46]
              && overlaps(item.value, overlap_window[position].offset)) begin
            overlap = 1'b1;
          end
        end
        if (overlap && overlap_enable) begin
          overlap_drops++;
          continue;
        end
        entry.flow = item.value[35:16];
        entry.rule = item.value[56:46];
        entry.offset = item.value[15:0];
        entry.valid = 1'b1;
        overlap_window.push_back(entry);
        if (overlap_window.size() > OVERLAP_DEPTH) begin
          void'(overlap_window.pop_front());
        end
        rule_stage.push_back(item);
      end

      // rule check
      rule_stage_hits = rule_stage.size();
      foreach (rule_stage[index]) begin
        item_t item;
        int rule;
        logic [31:0] entry;
        ecc_outcome_t outcome;
        expect_t result;
        if (index == clear_index && clear_rule >= 0) begin
          count[clear_rule] = 0;
          count_known[clear_rule] = 1'b1;
        end
        item = rule_stage[index];
        rule = event_rule(item.value);
        if (!rule_known[rule]) begin
          error = $sformatf("hit %h reads rule %0d, whose entry the bench never wrote", item.value, rule);
          return;
        end
        outcome = ecc_decode(rule_word[rule], entry);
        if (outcome == ECC_UNCORRECTABLE) begin
          ecc_uncorrectable++;
          continue;
        end
        if (outcome == ECC_CORRECTED) begin
          ecc_corrected++;
        end
        if (limit_enable) begin
          if (!count_known[rule]) begin
            error = $sformatf("hit %h counts on rule %0d, whose count the bench never cleared", item.value, rule);
            return;
          end
          if (count[rule] >= int'(entry[7:0])) begin
            limit_drops++;
            continue;
          end
          count[rule]++;
        end
        result.value = item.value;
        result.body = item.value[56:0];
        result.lanes = copies[item.value[56:0]];
        result.key = event_key(item.value);
        expected.push_back(result);
      end
      if (clear_rule >= 0 && clear_index >= rule_stage.size()) begin
        count[clear_rule] = 0;
        count_known[clear_rule] = 1'b1;
      end
      results += expected.size();
      expire();
    endfunction

    // REGISTER MIRROR
    function void init_sweep(bit clear, bit fill);
      for (int rule = 0; rule < RULES; rule++) begin
        if (clear) begin
          count[rule] = 0;
          count_known[rule] = 1'b1;
        end
        if (fill) begin
          rule_word[rule] = ecc_encode(rule_fill, ecc_test ? ecc_test_mask : 7'd0);
          rule_known[rule] = 1'b1;
        end
      end
    endfunction

    function void write_register(int hop, logic [15:0] address, logic [31:0] data);
      if (hop >= 1 && hop <= SLICES) begin
        int slice;
        slice = hop - 1;
        if (address == ADDR_CONTROL) begin
          dup_enable[slice] = data[0];
        end else if (address >= ADDR_LANE_HITS && address < ADDR_LANE_HITS + 8) begin
          lane_hits[slice * LANES_PER_SLICE + int'(address - ADDR_LANE_HITS)] = 0;
        end else if (address >= ADDR_LANE_PARITY_ERRORS && address < ADDR_LANE_PARITY_ERRORS + 8) begin
          lane_parity_errors[slice * LANES_PER_SLICE + int'(address - ADDR_LANE_PARITY_ERRORS)] = 0;
        end else if (address == ADDR_DUP_DROPS) begin
          dup_drops[slice] = 0;
        end else if (address == ADDR_OUT_HITS) begin
          out_hits[slice] = 0;
        end
        return;
      end
      if (hop != 0) begin
        return;
      end
      case (address)
        ADDR_CONTROL: begin
          overlap_enable = data[0];
          limit_enable = data[1];
          ecc_test_mask = data[14:8];
          ecc_test = data[15];
        end
        ADDR_ECC_CORRECTED: ecc_corrected = 0;
        ADDR_ECC_UNCORRECTABLE: ecc_uncorrectable = 0;
        ADDR_LIMIT_DROPS: limit_drops = 0;
        ADDR_OVERLAP_DROPS: overlap_drops = 0;
        ADDR_RESULTS: results = 0;
        ADDR_INIT: init_sweep(data[0], data[1]);
        ADDR_RULE_FILL: rule_fill = data;
        default: begin
          if (address >= ADDR_RULE && address < ADDR_RULE + RULES) begin
            rule_word[int'(address - ADDR_RULE)] = ecc_encode(data, ecc_test ? ecc_test_mask : 7'd0);
            rule_known[int'(address - ADDR_RULE)] = 1'b1;
          end else if (address >= ADDR_COUNT && address < ADDR_COUNT + RULES) begin
            count[int'(address - ADDR_COUNT)] = 0;
            count_known[int'(address - ADDR_COUNT)] = 1'b1;
          end
        end
      endcase
    endfunction

    // A ring read of a rule entry counts its error like a hit's read.
    function void ring_read(int hop, logic [15:0] address);
      logic [31:0] data;
      int rule;
      if (hop != 0 || address < ADDR_RULE || address >= ADDR_RULE + RULES) begin
        return;
      end
      rule = int'(address - ADDR_RULE);
      if (!rule_known[rule]) begin
        return;
      end
      case (ecc_decode(rule_word[rule], data))
        ECC_CORRECTED: ecc_corrected++;
        ECC_UNCORRECTABLE: ecc_uncorrectable++;
        default: ;
      endcase
    endfunction

    // Returns 0 when the value cannot be predicted. The mask selects the bits
    // that the interface defines.
    function bit read_register(int hop, logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '1;
      if (hop >= 1 && hop <= SLICES) begin
        int slice;
        slice = hop - 1;
        if (address == ADDR_ID) begin
          value = SLICE_ID_VALUE;
        end else if (address == ADDR_CONTROL) begin
          value = {31'd0, dup_enable[slice]};
        end else if (address >= ADDR_LANE_HITS && address < ADDR_LANE_HITS + 8) begin
          value = lane_hits[slice * LANES_PER_SLICE + int'(address - ADDR_LANE_HITS)];
        end else if (address >= ADDR_LANE_PARITY_ERRORS && address < ADDR_LANE_PARITY_ERRORS + 8) begin
          value = lane_parity_errors[slice * LANES_PER_SLICE + int'(address - ADDR_LANE_PARITY_ERRORS)];
        end else if (address == ADDR_DUP_DROPS) begin
          value = dup_drops[slice];
        end else if (address == ADDR_OUT_HITS) begin
          value = out_hits[slice];
        end
        return 1'b1;
      end
      if (hop != 0) begin
        return 1'b0;
      end
      case (address)
        ADDR_ID: value = TOP_ID_VALUE;
        ADDR_CONTROL: begin
          value = {16'd0, ecc_test, ecc_test_mask, 6'd0, limit_enable, overlap_enable};
          mask = TOP_CONTROL_MASK;
        end
        ADDR_ECC_CORRECTED: value = ecc_corrected;
        ADDR_ECC_UNCORRECTABLE: value = ecc_uncorrectable;
        ADDR_LIMIT_DROPS: value = limit_drops;
        ADDR_OVERLAP_DROPS: value = overlap_drops;
        ADDR_RESULTS: value = results;
        ADDR_INIT: value = '0;
        ADDR_RULE_FILL: value = rule_fill;
        default: begin
          if (address >= ADDR_RULE && address < ADDR_RULE + RULES) begin
            int rule;
            logic [31:0] data;
            rule = int'(address - ADDR_RULE);
            if (!rule_known[rule]) begin
              return 1'b0;
            end
            if (ecc_decode(rule_word[rule], data) == ECC_UNCORRECTABLE) begin
              value = rule_word[rule][31:0];
            end else begin
              value = data;
            end
          end else if (address >= ADDR_COUNT && address < ADDR_COUNT + RULES) begin
            int rule;
            rule = int'(address - ADDR_COUNT);
            if (!count_known[rule]) begin
              return 1'b0;
            end
            value = count[rule];
          end
        end
      endcase
      return 1'b1;
    endfunction

  endclass

  // OUTCOME COMPARISON
  // Two predictions of the same traffic in different equal-key orders must
  // agree, or the traffic does not have a single correct outcome.
  function automatic string compare_outcomes(mrg_model a, mrg_model b);
    int tally [logic [56:0]];
    foreach (a.expected[index]) begin
      if (tally.exists(a.expected[index].body)) begin
        tally[a.expected[index].body]++;
      end else begin
        tally[a.expected[index].body] = 1;
      end
    end
    foreach (b.expected[index]) begin
      if (!tally.exists(b.expected[index].body) || tally[b.expected[index].body] == 0) begin
        return $sformatf("hit %h passes in one equal-key order only", b.expected[index].value);
      end
      tally[b.expected[index].body]--;
    end
    if (a.expected.size() != b.expected.size()) begin
      return "the number of results depends on the equal-key order";
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (a.dup_drops[slice] != b.dup_drops[slice]) begin
        return $sformatf("slice %0d duplicate drops depend on the equal-key order", slice);
      end
    end
    if (a.overlap_drops != b.overlap_drops || a.limit_drops != b.limit_drops) begin
      return "overlap or limit drops depend on the equal-key order";
    end
    for (int rule = 0; rule < RULES; rule++) begin
      if (a.count[rule] != b.count[rule]) begin
        return $sformatf("count of rule %0d depends on the equal-key order", rule);
      end
    end
    return "";
  endfunction

  // RESULT CHECK
  // Matches the results taken against the prediction. Order is checked as
  // results arrive. Here each result must match one predicted hit with the
  // same bits 56:0, coming from a lane that sent a copy. With prefix set, the
  // results may stop early (hits lost in a reset), but none may be skipped.
  function automatic string check_results(expect_t expected [$], event_t taken [$], bit prefix);
    int candidates [logic [56:0]][$];
    bit used [];
    key_t last_key;
    used = new[expected.size()];
    foreach (expected[index]) begin
      candidates[expected[index].body].push_back(index);
      used[index] = 1'b0;
    end
    foreach (taken[index]) begin
      event_t value;
      bit found;
      value = taken[index];
      found = 1'b0;
      if (candidates.exists(value[56:0])) begin
        int choices [$];
        choices = candidates[value[56:0]];
        foreach (choices[position]) begin
          int candidate;
          candidate = choices[position];
          if (!found && !used[candidate] && expected[candidate].lanes[event_lane(value)]) begin
            used[candidate] = 1'b1;
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        return $sformatf("result %h was not predicted (result %0d of %0d)", value, index, taken.size());
      end
      last_key = event_key(value);
    end
    foreach (expected[index]) begin
      if (used[index]) begin
        continue;
      end
      if (!prefix || (taken.size() > 0 && key_below(expected[index].key, last_key))) begin
        return $sformatf("predicted result %h is missing (%0d taken, %0d predicted)",
                         expected[index].value, taken.size(), expected.size());
      end
    end
    return "";
  endfunction

endpackage
