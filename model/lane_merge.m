const
  TREE_LEVELS : 1;      -- 1 or 2, where 2 adds a node below the root and a third lane
  LANE_CREDITS : 3;     -- skid depth
  NODE_DEPTH : 2;
  LINK_CREDITS : 2;     -- also the depth of the top's input FIFO
  KEY_COUNT : 8;
  KEY_TOP : 3;          -- live keys lie in 0..KEY_TOP after each cycle
  WATERMARK_LEVELS : 3; -- register levels of the watermark path, 1 to 3
  HOLD_CYCLES : 4;      -- watermark path hold, 8 in the design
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
  OLD_EMPTY_SLICE_MARKERS : 13;  -- no root bound, the lane minimum of an empty slice only
  VARIANT : DESIGN;

  -- Node n merges node n-1 (lane 0 for node 0) with lane n+1.
  LANE_COUNT : TREE_LEVELS + 1;
  NODE_COUNT : TREE_LEVELS;
  ROOT : TREE_LEVELS - 1;
  ACTION_TOP : 8 + 2 * PARITY_ERRORS;  -- no rules for events never sent

  IDLE : 0;
  FIRST_HIT : 1;        -- 1..4: hit with key 0..3
  FIRST_MARKER : 5;     -- 5..8: marker with key 0..3
  BAD_EVENT : 9;        -- parity error; R6 variants: a hit read as a marker
  BAD_MARKER : 10;      -- R6 variants only: a marker read as a hit

type
  Key : 0..7;
  LaneIndex : 0..LANE_COUNT - 1;
  NodeIndex : 0..NODE_COUNT - 1;
  Action : 0..10;
  Actions : array [LaneIndex] of Action;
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

  Node : record
    fill : 0..2;
    buffer : array [0..1] of Key;
    key_valid : boolean;
    key : Key;
  end;

  State : record
    mode : Mode;
    in_reset : boolean;
    lane : array [LaneIndex] of Lane;

    -- root clock gate
    gate_enable : boolean;
    gate_previous : boolean;

    node : array [NodeIndex] of Node;

    -- watermark path and link sender
    hold : 0..HOLD_CYCLES;
    level_valid : array [0..1] of boolean;  -- lane minimum before the last level
    level : array [0..1] of Key;
    quiet : 0..WATERMARK_LEVELS;            -- cycles with no hit beyond the skids
    watermark_valid : boolean;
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
    pending : array [0..3] of 0..15;  -- hits sent by the lanes and not yet taken, per key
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

-- TREE HEADS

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

-- The key is hidden in the first cycle after the root gate opens.
function node_kind(n : NodeIndex) : Kind;
begin
  if now.node[n].fill > 0 then
    return HIT;
  end;
  if now.node[n].key_valid
     & (now.gate_previous | !now.gate_enable | VARIANT = NODE_KEY_KEPT) then
    return MARK;
  end;
  return NONE;
end;

function node_key(n : NodeIndex) : Key;
begin
  if now.node[n].fill > 0 then
    return now.node[n].buffer[0];
  end;
  return now.node[n].key;
end;

function left_kind(n : NodeIndex) : Kind;
begin
  if n = 0 then
    return head_kind(0);
  end;
  return node_kind(n - 1);
end;

function left_key(n : NodeIndex) : Key;
begin
  if n = 0 then
    return head_key(0);
  end;
  return node_key(n - 1);
end;

-- The lower head; hits win ties against markers, the left child wins the rest.
function lower_side(kind0 : Kind; key0 : Key; kind1 : Kind; key1 : Key) : 0..1;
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

function tree_empty() : boolean;
begin
  return forall n : NodeIndex do now.node[n].fill = 0 end;
end;

function hits_inside() : boolean;
begin
  return !tree_empty() | exists i : LaneIndex do now.lane[i].fill > 0 end;
end;

-- The lane minimum counts while no hit has been in the tree since the heads
-- were sampled, the root's key otherwise. The model has no duplicate filter or
-- queue, and a hit in the root buffer goes to the sender before any marker.
function watermark_counts() : boolean;
begin
  if !now.watermark_valid then
    return false;
  end;
  if VARIANT = MARKER_AHEAD_OF_HITS then
    return true;
  end;
  if now.quiet = WATERMARK_LEVELS then
    return tree_empty();
  end;
  return true;
end;

function marker_due() : boolean;
begin
  if !watermark_counts() then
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
  return k <= KEY_TOP & (!now.lane[i].key_valid | now.lane[i].key <= k);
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
  -- Parity errors are sent on lane 0 alone, its credit logic stands for all.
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

procedure buffer_pop(var n : Node);
begin
  if n.fill > 1 then
    n.buffer[0] := n.buffer[1];
  end;
  undefine n.buffer[n.fill - 1];
  n.fill := n.fill - 1;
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
  for n : NodeIndex do
    now.node[n].fill := 0;
    now.node[n].key_valid := false;
  end;
  now.hold := 0;
  for j : 0..1 do
    now.level_valid[j] := false;
  end;
  now.quiet := 0;
  now.watermark_valid := false;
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
-- repeat for every position of the window. The node keys are live only while
-- the root gate stays open. While it is closed they move with the others,
-- which is how a stale key falls behind by more than half the key space.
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
  for n : NodeIndex do
    for j : 0..1 do
      if j < now.node[n].fill then note_live(now.node[n].buffer[j], base); end;
    end;
    if now.node[n].key_valid & now.gate_previous & now.gate_enable then
      note_live(now.node[n].key, base);
    end;
  end;
  for j : 0..1 do
    if now.level_valid[j] then note_live(now.level[j], base); end;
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
  for n : NodeIndex do
    for j : 0..1 do
      if j < now.node[n].fill then now.node[n].buffer[j] := shifted(now.node[n].buffer[j], base); end;
    end;
    if now.node[n].key_valid then now.node[n].key := shifted(now.node[n].key, base); end;
  end;
  for j : 0..1 do
    if now.level_valid[j] then now.level[j] := shifted(now.level[j], base); end;
    if j < now.fifo_fill then now.fifo[j] := shifted(now.fifo[j], base); end;
  end;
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

function hit_counts() : array [0..3] of 0..15;
var count : array [0..3] of 0..15;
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
  for n : NodeIndex do
    for j : 0..1 do
      if j < now.node[n].fill then
        count[now.node[n].buffer[j]] := count[now.node[n].buffer[j]] + 1;
      end;
    end;
  end;
  for j : 0..1 do
    if j < now.fifo_fill then
      count[now.fifo[j]] := count[now.fifo[j]] + 1;
    end;
  end;
  if now.link_kind = HIT then
    count[now.link_key] := count[now.link_key] + 1;
  end;
  return count;
end;

function hits_match_pending() : boolean;
begin
  return hit_counts() = now.pending;
end;

function lowest_lane_key() : Key;
var lowest : Key;
begin
  lowest := now.lane[0].key;
  for i : LaneIndex do
    if below(now.lane[i].key, lowest) then
      lowest := now.lane[i].key;
    end;
  end;
  return lowest;
end;

-- Every hit up to the lanes' keys has been taken by the top, and the top knows
-- that the slice has passed those keys.
function caught_up() : boolean;
var
  lowest : Key;
  count : array [0..3] of 0..15;
begin
  if exists i : LaneIndex do !now.lane[i].key_valid end then
    return true;
  end;
  lowest := lowest_lane_key();
  count := hit_counts();
  for k : 0..3 do
    if at_or_below(k, lowest) & count[k] > 0 then
      return false;
    end;
  end;
  return now.top_key_valid & now.top_key = lowest;
end;

function drained() : boolean;
begin
  return (forall i : LaneIndex do now.lane[i].raised end) & caught_up();
end;

-- ONE CLOCK CYCLE

-- Every section reads the registers it needs before any section writes them,
-- so the new state is built in place from the state at the start of the cycle.
procedure cycle(action : Actions; ready : boolean);
var
  before : State;
  kind : array [LaneIndex] of Kind;
  key : array [LaneIndex] of Key;
  owed : array [LaneIndex] of 0..4;
  child_kind : array [NodeIndex] of array [0..1] of Kind;
  child_key : array [NodeIndex] of array [0..1] of Key;
  root_kind : Kind;
  root_key : Key;
  gate_was_open : boolean;
  first_open : boolean;
  busy : boolean;
  empty : boolean;
  due : boolean;
  fill : 0..2;
  credits : 0..3;
  hold : 0..HOLD_CYCLES;
  quiet : 0..WATERMARK_LEVELS;
  level_valid : array [0..1] of boolean;
  level : array [0..1] of Key;
  lanes_valid : boolean;
  lowest : Key;
  link_kind : Kind;
  link_key : Key;
  fifo_fill : 0..3;
  top_owed : 0..3;
  side : 0..1;
  popped : array [NodeIndex] of boolean;
  pushed : array [NodeIndex] of boolean;
  pushed_key : array [NodeIndex] of Key;
  written : boolean;
  hit_sent : boolean;
  path_open : boolean;
  k : Key;
begin
  if now.in_reset then
    assert forall i : LaneIndex do action[i] = IDLE end "event sent into a slice in reset";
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
  for n : NodeIndex do
    child_kind[n][0] := left_kind(n);
    if child_kind[n][0] != NONE then
      child_key[n][0] := left_key(n);
    end;
    child_kind[n][1] := kind[n + 1];
    if kind[n + 1] != NONE then
      child_key[n][1] := key[n + 1];
    end;
    popped[n] := false;
    pushed[n] := false;
  end;
  root_kind := node_kind(ROOT);
  if root_kind != NONE then
    root_key := node_key(ROOT);
  end;
  busy := hits_inside();
  empty := tree_empty();
  due := marker_due();
  gate_was_open := now.gate_enable;
  first_open := now.gate_enable & !now.gate_previous;
  fill := now.node[ROOT].fill;
  credits := now.credits;
  hold := now.hold;
  quiet := now.quiet;
  level_valid := now.level_valid;
  level := now.level;
  link_kind := now.link_kind;
  if link_kind != NONE then
    link_key := now.link_key;
  end;
  fifo_fill := now.fifo_fill;
  top_owed := now.top_owed;

  -- root clock gate, enable registered
  now.gate_previous := gate_was_open;
  now.gate_enable := busy;

  -- merge nodes
  for n : NodeIndex do
    if gate_was_open & first_open & VARIANT != NODE_KEY_KEPT then
      now.node[n].key_valid := false;
      undefine now.node[n].key;
    end;
    if (gate_was_open | VARIANT = R7_UNQUALIFIED_POP)
       & child_kind[n][0] != NONE & child_kind[n][1] != NONE
       & now.node[n].fill < NODE_DEPTH then
      side := lower_side(child_kind[n][0], child_key[n][0], child_kind[n][1], child_key[n][1]);
      if child_kind[n][side] = HIT then
        if side = 1 then
          skid_pop(now.lane[n + 1]);
          now.lane[n + 1].owed := now.lane[n + 1].owed + 1;
        elsif n = 0 then
          skid_pop(now.lane[0]);
          now.lane[0].owed := now.lane[0].owed + 1;
        else
          popped[n - 1] := true;
        end;
        -- The R7 variant pops without a gated edge, so the node never sees the hit.
        if gate_was_open then
          pushed[n] := true;
          pushed_key[n] := child_key[n][side];
        end;
      end;
      if gate_was_open then
        now.node[n].key_valid := true;
        now.node[n].key := child_key[n][side];
      end;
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
    elsif fill > 0 & credits > 0 & gate_was_open then
      k := now.node[ROOT].buffer[0];
      now.link_kind := HIT;
      now.link_key := k;
      now.credits := now.credits - 1;
      now.last_valid := true;
      now.last := k;
      popped[ROOT] := true;
      hit_sent := true;
    elsif fill = 0 & due & credits > 0 then
      now.link_kind := MARK;
      now.link_key := now.watermark;
      now.credits := now.credits - 1;
      now.last_valid := true;
      now.last := now.watermark;
    end;

    -- lane minimum
    lanes_valid := forall i : LaneIndex do kind[i] != NONE end;
    if lanes_valid then
      lowest := key[0];
      for i : LaneIndex do
        if below(key[i], lowest) then
          lowest := key[i];
        end;
      end;
    end;
    if WATERMARK_LEVELS > 1 then
      now.level_valid[0] := lanes_valid;
      if lanes_valid then
        now.level[0] := lowest;
      else
        undefine now.level[0];
      end;
    end;
    if WATERMARK_LEVELS > 2 then
      now.level_valid[1] := level_valid[0];
      if level_valid[0] then
        now.level[1] := level[0];
      else
        undefine now.level[1];
      end;
    end;
    if WATERMARK_LEVELS > 1 then
      lanes_valid := level_valid[WATERMARK_LEVELS - 2];
      if lanes_valid then
        lowest := level[WATERMARK_LEVELS - 2];
      end;
    end;

    -- last level, from the lane minimum or the root's key
    if empty then
      if quiet < WATERMARK_LEVELS then
        now.quiet := quiet + 1;
      end;
    else
      now.quiet := 0;
    end;
    now.watermark_valid := false;
    undefine now.watermark;
    if now.quiet = WATERMARK_LEVELS | VARIANT = MARKER_AHEAD_OF_HITS then
      if lanes_valid then
        now.watermark_valid := true;
        now.watermark := lowest;
      end;
    elsif VARIANT != OLD_EMPTY_SLICE_MARKERS & gate_was_open & root_kind = MARK then
      now.watermark_valid := true;
      now.watermark := root_key;
    end;
  end;

  -- node buffers
  for n : NodeIndex do
    if popped[n] then
      buffer_pop(now.node[n]);
    end;
    if pushed[n] then
      now.node[n].buffer[now.node[n].fill] := pushed_key[n];
      now.node[n].fill := now.node[n].fill + 1;
    end;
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

-- Lanes past the second exist only in the deeper tree.
ruleset first_action : 0..ACTION_TOP; second_action : 0..ACTION_TOP;
        third_action : 0..(LANE_COUNT - 2) * ACTION_TOP; ready : boolean do
  rule "cycle"
    may_send(0, first_action) & may_send(1, second_action)
    & (LANE_COUNT = 2 | may_send(LANE_COUNT - 1, third_action))
    & (ready | (TOP_MAY_STALL = 1 & now.mode = RUN & now.fifo_fill > 0))
  ==>
  var action : Actions;
  begin
    action[0] := first_action;
    action[1] := second_action;
    if LANE_COUNT > 2 then
      action[LANE_COUNT - 1] := third_action;
    end;
    cycle(action, ready);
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

-- The key is hidden from the parent in the first cycle after the root gate
-- opens. The watermark path is the root's parent.
invariant "a node key that a parent can use is at or below both child heads"
  forall n : NodeIndex do
    !(now.gate_enable & now.node[n].fill = 0 & node_kind(n) = MARK)
    | ((left_kind(n) = NONE | at_or_below(now.node[n].key, left_key(n)))
       & (head_kind(n + 1) = NONE | at_or_below(now.node[n].key, head_key(n + 1))))
  end;
