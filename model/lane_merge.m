const
  LANE_COUNT : 2;
  LANE_CREDITS : 3;     -- skid depth
  NODE_DEPTH : 2;
  LINK_CREDITS : 2;     -- also the depth of the top's input FIFO
  KEY_COUNT : 8;
  KEY_TOP : 3;          -- live keys lie in 0..KEY_TOP after each cycle
  HOLD_CYCLES : 2;      -- watermark path hold, 8 in the design
  TOP_MAY_STALL : 1;    -- 0: the top takes a hit every cycle
  PARITY_ERRORS : 1;    -- 0: no event with bad parity

  -- Variants. DESIGN is the specification with the decisions in the model note.
  DESIGN : 0;
  R1_ROOT_GATED_MARKERS : 1;
  R2_MARKER_ONLY_HEAD : 2;
  R2_MARKER_WINS_TIE : 3;
  R6_FREE_MARKERS : 4;          -- lanes may also send while the slice is in reset
  R7_UNQUALIFIED_POP : 5;
  R7_GATED_LINK_CREDITS : 6;
  NODE_KEY_KEPT : 7;
  SPEC_HOLD_ONLY : 8;
  SPEC_NO_OUT_VALID_TERM : 9;
  SPEC_TOP_KEY_FROM_MARKERS : 10;
  R6_MARKER_BIT_CREDITS : 11;
  MARKER_AHEAD_OF_HITS : 12;     -- the sender does not see hits in the stages before it
  VARIANT : DESIGN;

  IDLE : 0;
  FIRST_HIT : 1;        -- 1..4: hit with key 0..3
  FIRST_MARKER : 5;     -- 5..8: marker with key 0..3
  BAD_EVENT : 9;        -- parity error; R6 variants: a hit read as a marker
  BAD_MARKER : 10;      -- R6 variants only: a marker read as a hit

type
  Key : 0..7;
  LaneIndex : 0..LANE_COUNT - 1;
  Action : 0..10;
  Kind : enum { NONE, HIT, MARK };
  Mode : enum { RUN, DRAIN, QUIET };

  Lane : record
    credits : 0..4;         -- held by the lane
    key_valid : boolean;    -- progress key
    key : Key;
    marker_valid : boolean; -- last marker alone, R2 variant
    marker : Key;
    fill : 0..4;
    skid : array [0..2] of Key;
    owed : 0..4;            -- credits due back to the lane
    raised : boolean;       -- drain marker sent
  end;

  State : record
    mode : Mode;
    in_reset : boolean;
    lane : array [LaneIndex] of Lane;

    -- root clock gate
    gate_enable : boolean;
    gate_previous : boolean;

    -- merge node
    node_fill : 0..2;
    node_buffer : array [0..1] of Key;
    node_key_valid : boolean;
    node_key : Key;

    -- watermark path and link sender
    hold : 0..HOLD_CYCLES;
    watermark_valid : boolean;
    watermark_clean : boolean;
    watermark : Key;
    credits : 0..3;
    last_valid : boolean;
    last : Key;
    link_kind : Kind;
    link_key : Key;

    -- top receiver
    fifo_fill : 0..3;
    fifo : array [0..1] of Key;
    top_key_valid : boolean;
    top_key : Key;
    top_owed : 0..3;

    -- checks only
    pending : array [0..3] of 0..11;  -- hits sent by the lanes and not yet taken, per key
    seen_valid : boolean;
    seen : Key;                       -- key of the last event landed at the top
  end;

var
  now : State;

-- KEY ORDER

-- Serial-number order, exactly as at the ports: a is below b when a - b,
-- modulo the key space, is at least half of it.
function below(a : Key; b : Key) : boolean;
begin
  return (a + KEY_COUNT - b) % KEY_COUNT >= KEY_COUNT / 2;
end;

function at_or_below(a : Key; b : Key) : boolean;
begin
  return a = b | below(a, b);
end;

-- LANE HEADS

function head_kind(i : LaneIndex) : Kind;
begin
  if now.lane[i].fill > 0 then
    return HIT;
  end;
  if VARIANT = R2_MARKER_ONLY_HEAD then
    return now.lane[i].marker_valid ? MARK : NONE;
  end;
  return now.lane[i].key_valid ? MARK : NONE;
end;

function head_key(i : LaneIndex) : Key;
begin
  if now.lane[i].fill > 0 then
    return now.lane[i].skid[0];
  end;
  if VARIANT = R2_MARKER_ONLY_HEAD then
    return now.lane[i].marker;
  end;
  return now.lane[i].key;
end;

-- The lower head; hits win ties against markers, the left child wins the rest.
function lower_lane(kind0 : Kind; key0 : Key; kind1 : Kind; key1 : Key) : LaneIndex;
begin
  if key0 = key1 then
    if kind0 = kind1 then
      return 0;
    end;
    if (kind0 = HIT) != (VARIANT = R2_MARKER_WINS_TIE) then
      return 0;
    end;
    return 1;
  end;
  return below(key0, key1) ? 0 : 1;
end;

function hits_inside() : boolean;
begin
  return now.lane[0].fill > 0 | now.lane[1].fill > 0 | now.node_fill > 0;
end;

function marker_due() : boolean;
begin
  if !now.watermark_valid then
    return false;
  end;
  if !now.watermark_clean & VARIANT != MARKER_AHEAD_OF_HITS then
    return false;
  end;
  return !now.last_valid | below(now.last, now.watermark);
end;

-- LANE BEHAVIOUR

-- Before the R6 fix markers took no credit, and a credit came back only for an
-- event read as a hit.
function free_markers() : boolean;
begin
  return VARIANT = R6_FREE_MARKERS | VARIANT = R6_MARKER_BIT_CREDITS;
end;

function key_allowed(i : LaneIndex; k : Key) : boolean;
begin
  return !now.lane[i].key_valid | now.lane[i].key <= k;
end;

-- While draining, each lane sends one marker at the top of the window as soon
-- as it holds a credit, and nothing else.
function drain_action(i : LaneIndex) : Action;
begin
  if !now.lane[i].raised & now.lane[i].credits > 0 then
    return FIRST_MARKER + KEY_TOP;
  end;
  return IDLE;
end;

function may_send(i : LaneIndex; a : Action) : boolean;
begin
  switch now.mode
  case QUIET:
    return a = IDLE;
  case DRAIN:
    return a = drain_action(i);
  end;
  if a = IDLE then
    return true;
  end;
  if a < FIRST_MARKER then
    return key_allowed(i, a - FIRST_HIT) & now.lane[i].credits > 0;
  end;
  if a < BAD_EVENT then
    return key_allowed(i, a - FIRST_MARKER)
           & (now.lane[i].credits > 0
              | (free_markers() & (VARIANT = R6_FREE_MARKERS | !now.in_reset)));
  end;
  -- Parity errors are sent on lane 0 alone, its credit logic stands for both.
  if a = BAD_EVENT then
    return PARITY_ERRORS = 1 & i = 0 & now.lane[i].credits > 0;
  end;
  return PARITY_ERRORS = 1 & free_markers() & now.lane[i].key_valid;
end;

-- QUEUE HELPERS

procedure skid_pop(var l : Lane);
begin
  if l.fill > 1 then
    l.skid[0] := l.skid[1];
  end;
  if l.fill > 2 then
    l.skid[1] := l.skid[2];
  end;
  undefine l.skid[l.fill - 1];
  l.fill := l.fill - 1;
end;

procedure skid_push(var l : Lane; k : Key);
begin
  assert l.fill < LANE_CREDITS "hit written into a full skid buffer";
  l.skid[l.fill] := k;
  l.fill := l.fill + 1;
end;

-- RESET

procedure clear_state(mode : Mode);
begin
  undefine now;
  now.mode := mode;
  now.in_reset := true;
  for i : LaneIndex do
    now.lane[i].credits := 0;
    now.lane[i].key_valid := false;
    now.lane[i].marker_valid := false;
    now.lane[i].fill := 0;
    now.lane[i].owed := 0;
    now.lane[i].raised := false;
  end;
  -- The reset term holds the root gate open.
  now.gate_enable := true;
  now.gate_previous := true;
  now.node_fill := 0;
  now.node_key_valid := false;
  now.hold := 0;
  now.watermark_valid := false;
  now.watermark_clean := false;
  now.credits := 0;
  now.last_valid := false;
  now.link_kind := NONE;
  now.fifo_fill := 0;
  now.top_key_valid := false;
  now.top_owed := 0;
  for k : 0..3 do
    now.pending[k] := 0;
  end;
  now.seen_valid := false;
end;

-- KEY ROTATION

-- Keys are kept relative to the lowest live key, so the state space does not
-- repeat for every position of the window. The node key is not live while the
-- root gate is closed, and it moves with the others, which is how a stale key
-- falls behind by more than half the key space.
function shifted(k : Key; base : Key) : Key;
begin
  return (k + KEY_COUNT - base) % KEY_COUNT;
end;

procedure note_live(k : Key; var base : 0..4);
begin
  assert k <= KEY_TOP "live keys span half the key space";
  if k < base then
    base := k;
  end;
end;

procedure rotate();
var base : 0..4;
begin
  base := KEY_TOP + 1;
  for i : LaneIndex do
    if now.lane[i].key_valid then note_live(now.lane[i].key, base); end;
    if now.lane[i].marker_valid then note_live(now.lane[i].marker, base); end;
    for j : 0..2 do
      if j < now.lane[i].fill then note_live(now.lane[i].skid[j], base); end;
    end;
  end;
  for j : 0..1 do
    if j < now.node_fill then note_live(now.node_buffer[j], base); end;
    if j < now.fifo_fill then note_live(now.fifo[j], base); end;
  end;
  if now.watermark_valid then note_live(now.watermark, base); end;
  if now.last_valid then note_live(now.last, base); end;
  if now.link_kind != NONE then note_live(now.link_key, base); end;
  if now.top_key_valid then note_live(now.top_key, base); end;
  if now.seen_valid then note_live(now.seen, base); end;
  for k : 0..3 do
    if now.pending[k] > 0 then note_live(k, base); end;
  end;

  if base = 0 | base > KEY_TOP then
    return;
  end;

  for i : LaneIndex do
    if now.lane[i].key_valid then now.lane[i].key := shifted(now.lane[i].key, base); end;
    if now.lane[i].marker_valid then now.lane[i].marker := shifted(now.lane[i].marker, base); end;
    for j : 0..2 do
      if j < now.lane[i].fill then now.lane[i].skid[j] := shifted(now.lane[i].skid[j], base); end;
    end;
  end;
  for j : 0..1 do
    if j < now.node_fill then now.node_buffer[j] := shifted(now.node_buffer[j], base); end;
    if j < now.fifo_fill then now.fifo[j] := shifted(now.fifo[j], base); end;
  end;
  if now.node_key_valid then now.node_key := shifted(now.node_key, base); end;
  if now.watermark_valid then now.watermark := shifted(now.watermark, base); end;
  if now.last_valid then now.last := shifted(now.last, base); end;
  if now.link_kind != NONE then now.link_key := shifted(now.link_key, base); end;
  if now.top_key_valid then now.top_key := shifted(now.top_key, base); end;
  if now.seen_valid then now.seen := shifted(now.seen, base); end;
  for k : 0..3 do
    if k + base <= 3 then
      now.pending[k] := now.pending[k + base];
    else
      now.pending[k] := 0;
    end;
  end;
end;

-- CHECKS

function hit_count(k : Key) : 0..11;
var count : 0..11;
begin
  count := 0;
  for i : LaneIndex do
    for j : 0..2 do
      if j < now.lane[i].fill then
        if now.lane[i].skid[j] = k then count := count + 1; end;
      end;
    end;
  end;
  for j : 0..1 do
    if j < now.node_fill then
      if now.node_buffer[j] = k then count := count + 1; end;
    end;
    if j < now.fifo_fill then
      if now.fifo[j] = k then count := count + 1; end;
    end;
  end;
  if now.link_kind = HIT then
    if now.link_key = k then count := count + 1; end;
  end;
  return count;
end;

function hits_match_pending() : boolean;
var count : array [0..3] of 0..11;
begin
  for k : 0..3 do
    count[k] := 0;
  end;
  for i : LaneIndex do
    for j : 0..2 do
      if j < now.lane[i].fill then
        count[now.lane[i].skid[j]] := count[now.lane[i].skid[j]] + 1;
      end;
    end;
  end;
  for j : 0..1 do
    if j < now.node_fill then
      count[now.node_buffer[j]] := count[now.node_buffer[j]] + 1;
    end;
    if j < now.fifo_fill then
      count[now.fifo[j]] := count[now.fifo[j]] + 1;
    end;
  end;
  if now.link_kind = HIT then
    count[now.link_key] := count[now.link_key] + 1;
  end;
  return count = now.pending;
end;

function lowest_lane_key() : Key;
begin
  if below(now.lane[1].key, now.lane[0].key) then
    return now.lane[1].key;
  end;
  return now.lane[0].key;
end;

-- Every hit up to the lanes' keys has been taken by the top, and the top knows
-- that the slice has passed those keys.
function caught_up() : boolean;
var lowest : Key;
begin
  if !(now.lane[0].key_valid & now.lane[1].key_valid) then
    return true;
  end;
  lowest := lowest_lane_key();
  for k : 0..3 do
    if at_or_below(k, lowest) & hit_count(k) > 0 then
      return false;
    end;
  end;
  return now.top_key_valid & now.top_key = lowest;
end;

function drained() : boolean;
begin
  return now.lane[0].raised & now.lane[1].raised & caught_up();
end;

-- ONE CLOCK CYCLE

-- Every section reads the registers it needs before any section writes them,
-- so the new state is built in place from the state at the start of the cycle.
procedure cycle(first_action : Action; second_action : Action; ready : boolean);
var
  before : State;
  action : array [LaneIndex] of Action;
  kind : array [LaneIndex] of Kind;
  key : array [LaneIndex] of Key;
  owed : array [LaneIndex] of 0..4;
  gate_was_open : boolean;
  first_open : boolean;
  busy : boolean;
  due : boolean;
  node_fill : 0..2;
  credits : 0..3;
  hold : 0..HOLD_CYCLES;
  link_kind : Kind;
  link_key : Key;
  fifo_fill : 0..3;
  top_owed : 0..3;
  winner : LaneIndex;
  popped : boolean;
  written : boolean;
  hit_sent : boolean;
  path_open : boolean;
  k : Key;
begin
  action[0] := first_action;
  action[1] := second_action;

  if now.in_reset then
    assert action[0] = IDLE & action[1] = IDLE "event sent into a slice in reset";
    return;
  end;

  if now.mode != RUN then
    before := now;
  end;

  -- state at the start of the cycle
  for i : LaneIndex do
    kind[i] := head_kind(i);
    if kind[i] != NONE then
      key[i] := head_key(i);
    end;
    owed[i] := now.lane[i].owed;
  end;
  busy := hits_inside();
  due := marker_due();
  gate_was_open := now.gate_enable;
  first_open := now.gate_enable & !now.gate_previous;
  node_fill := now.node_fill;
  credits := now.credits;
  hold := now.hold;
  link_kind := now.link_kind;
  if link_kind != NONE then
    link_key := now.link_key;
  end;
  fifo_fill := now.fifo_fill;
  top_owed := now.top_owed;

  -- root gate, enable registered
  now.gate_previous := gate_was_open;
  now.gate_enable := busy;

  -- merge node
  popped := false;
  if gate_was_open & first_open & VARIANT != NODE_KEY_KEPT then
    now.node_key_valid := false;
    undefine now.node_key;
  end;
  if (gate_was_open | VARIANT = R7_UNQUALIFIED_POP)
     & kind[0] != NONE & kind[1] != NONE & node_fill < NODE_DEPTH then
    winner := lower_lane(kind[0], key[0], kind[1], key[1]);
    popped := kind[winner] = HIT;
    if popped then
      skid_pop(now.lane[winner]);
      now.lane[winner].owed := now.lane[winner].owed + 1;
    end;
    -- The R7 variant pops without a gated edge, so the node never sees the hit.
    if gate_was_open then
      now.node_key_valid := true;
      now.node_key := key[winner];
    end;
  end;

  -- link sender and watermark path, on their own leaf gate
  path_open := gate_was_open
               | (VARIANT != SPEC_NO_OUT_VALID_TERM & link_kind != NONE)
               | (VARIANT != R1_ROOT_GATED_MARKERS
                  & (hold > 0 | (VARIANT != SPEC_HOLD_ONLY & due)));
  hit_sent := false;
  if path_open then
    now.link_kind := NONE;
    undefine now.link_key;
    if VARIANT = MARKER_AHEAD_OF_HITS & due & credits > 0 then
      now.link_kind := MARK;
      now.link_key := now.watermark;
      now.credits := now.credits - 1;
      now.last_valid := true;
      now.last := now.watermark;
    elsif node_fill > 0 & credits > 0 & gate_was_open then
      k := now.node_buffer[0];
      now.link_kind := HIT;
      now.link_key := k;
      now.credits := now.credits - 1;
      now.last_valid := true;
      now.last := k;
      if node_fill > 1 then
        now.node_buffer[0] := now.node_buffer[1];
      end;
      undefine now.node_buffer[node_fill - 1];
      now.node_fill := node_fill - 1;
      hit_sent := true;
    elsif node_fill = 0 & due & credits > 0 then
      now.link_kind := MARK;
      now.link_key := now.watermark;
      now.credits := now.credits - 1;
      now.last_valid := true;
      now.last := now.watermark;
    end;

    if kind[0] != NONE & kind[1] != NONE then
      winner := lower_lane(kind[0], key[0], kind[1], key[1]);
      now.watermark_valid := true;
      now.watermark := key[winner];
      now.watermark_clean := node_fill = 0;
    else
      now.watermark_valid := false;
      now.watermark_clean := false;
      undefine now.watermark;
    end;
  end;
  if popped & gate_was_open then
    now.node_buffer[now.node_fill] := key[winner];
    now.node_fill := now.node_fill + 1;
  end;

  -- lane ports
  written := false;
  for i : LaneIndex do
    if action[i] >= FIRST_HIT & action[i] < FIRST_MARKER then
      k := action[i] - FIRST_HIT;
      skid_push(now.lane[i], k);
      now.lane[i].credits := now.lane[i].credits - 1;
      now.lane[i].key_valid := true;
      now.lane[i].key := k;
      now.pending[k] := now.pending[k] + 1;
      written := true;
    elsif action[i] >= FIRST_MARKER & action[i] < BAD_EVENT then
      k := action[i] - FIRST_MARKER;
      now.lane[i].key_valid := true;
      now.lane[i].key := k;
      if VARIANT = R2_MARKER_ONLY_HEAD then
        now.lane[i].marker_valid := true;
        now.lane[i].marker := k;
      end;
      if now.mode = DRAIN then
        now.lane[i].raised := true;
      end;
      if !free_markers() then
        now.lane[i].credits := now.lane[i].credits - 1;
        now.lane[i].owed := now.lane[i].owed + 1;
      end;
      written := true;
    elsif action[i] = BAD_EVENT then
      now.lane[i].credits := now.lane[i].credits - 1;
      -- The R6 variant reads it as a marker, so no credit comes back.
      if !free_markers() then
        now.lane[i].owed := now.lane[i].owed + 1;
      end;
    elsif action[i] = BAD_MARKER then
      -- a marker read as a hit takes a skid slot that it holds no credit for
      skid_push(now.lane[i], now.lane[i].key);
      written := true;
    end;
  end;

  -- lane credit pulses, one a cycle
  for i : LaneIndex do
    if owed[i] > 0 then
      now.lane[i].credits := now.lane[i].credits + 1;
      now.lane[i].owed := now.lane[i].owed - 1;
      assert now.lane[i].credits <= LANE_CREDITS "lane given a fourth credit";
    end;
  end;

  -- watermark path hold
  if written | hit_sent then
    now.hold := HOLD_CYCLES;
  elsif hold > 0 then
    now.hold := hold - 1;
  end;

  -- top: result side takes the oldest hit
  if ready & fifo_fill > 0 then
    k := now.fifo[0];
    assert now.pending[k] > 0 "top delivered a hit that no lane sent";
    now.pending[k] := now.pending[k] - 1;
    if fifo_fill > 1 then
      now.fifo[0] := now.fifo[1];
    end;
    undefine now.fifo[fifo_fill - 1];
    now.fifo_fill := fifo_fill - 1;
    now.top_owed := now.top_owed + 1;
  end;

  -- top: landing
  if link_kind != NONE then
    if now.seen_valid then
      assert at_or_below(now.seen, link_key) "top received a key below an earlier event";
    end;
    now.seen_valid := true;
    now.seen := link_key;
    if link_kind = HIT then
      assert fifo_fill < LINK_CREDITS "hit landed in a full top FIFO";
      now.fifo[now.fifo_fill] := link_key;
      now.fifo_fill := now.fifo_fill + 1;
      if VARIANT != SPEC_TOP_KEY_FROM_MARKERS then
        now.top_key_valid := true;
        now.top_key := link_key;
      end;
    else
      now.top_key_valid := true;
      now.top_key := link_key;
      now.top_owed := now.top_owed + 1;
    end;
  end;

  -- link credit pulses, one a cycle
  if top_owed > 0 then
    now.top_owed := now.top_owed - 1;
    -- In the R7 variant the credit counter sits behind the root gate.
    if VARIANT != R7_GATED_LINK_CREDITS | gate_was_open then
      now.credits := now.credits + 1;
      assert now.credits <= LINK_CREDITS "link credit returned to a full sender";
    end;
  end;

  rotate();

  -- In the drain and quiet modes the model runs to a settled state, which must
  -- have delivered what the lanes allow.
  if now.mode != RUN then
    if now = before then
      if now.mode = DRAIN then
        assert drained() "drained slice settled with a hit inside or the top behind";
      else
        assert caught_up() "quiet slice settled with a hit inside or the top behind";
      end;
    end;
  end;
end;

-- RULES

startstate "reset"
begin
  clear_state(RUN);
end;

ruleset first_action : Action; second_action : Action; ready : boolean do
  rule "cycle"
    may_send(0, first_action) & may_send(1, second_action)
    & (ready | (TOP_MAY_STALL = 1 & now.mode = RUN & now.fifo_fill > 0))
  ==>
  begin
    cycle(first_action, second_action, ready);
  end;
end;

rule "core reset"
  now.mode = RUN & !now.in_reset
==>
begin
  clear_state(RUN);
end;

-- Credits are granted as pulses after reset, three to each lane and all of the
-- link's to the slice.
rule "reset ends"
  now.in_reset
==>
begin
  now.in_reset := false;
  for i : LaneIndex do
    now.lane[i].owed := LANE_CREDITS;
  end;
  now.top_owed := LINK_CREDITS;
end;

rule "lanes drain"
  now.mode = RUN & !now.in_reset
==>
begin
  now.mode := DRAIN;
end;

rule "lanes fall quiet"
  now.mode = RUN & !now.in_reset
==>
begin
  now.mode := QUIET;
end;

invariant "lane credits held, in the skid and owed make three"
  now.in_reset
  | forall i : LaneIndex do
      now.lane[i].credits + now.lane[i].fill + now.lane[i].owed = LANE_CREDITS
    end;

invariant "link credits held, on the link, in the top FIFO and owed make the link's"
  now.in_reset
  | now.credits + (now.link_kind = NONE ? 0 : 1) + now.fifo_fill + now.top_owed
    = LINK_CREDITS;

invariant "every hit sent is inside or taken, exactly once"
  hits_match_pending();

-- The key is hidden from the parent in the first cycle after the root gate opens.
invariant "a node key that a parent can use is at or below both lane heads"
  !(now.gate_enable & now.node_key_valid & now.node_fill = 0
    & (now.gate_previous | VARIANT = NODE_KEY_KEPT))
  | forall i : LaneIndex do
      head_kind(i) = NONE | at_or_below(now.node_key, head_key(i))
    end;
