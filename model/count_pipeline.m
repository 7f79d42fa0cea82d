const
  COUNT_TOP : 3;        -- 2-bit counts and limits stand for the 8-bit ones

  -- Variants. DESIGN is the specification with the decisions in the model note.
  DESIGN : 0;
  R8_BACK_TO_BACK_ONLY : 1;
  R8_WHOLE_WORD_WRITES : 2;
  R8_CLEARS_NOT_COMPARED : 3;
  SAME_EDGE_WRITE_MISSED : 4;
  OLDEST_MATCH_WINS : 5;
  R10_WRAPPING_COUNT : 6;
  VARIANT : DESIGN;

  -- Inputs, one slot a cycle
  IDLE : 0;
  FIRST_HIT : 1;        -- 1..3: hit on rule 0..2
  FIRST_CLEAR : 4;      -- 4..6: ring write to COUNT[r]
  INIT_CLEAR : 7;       -- INIT clear, one sweep slot per word

type
  Count : 0..COUNT_TOP;
  RuleId : 0..2;        -- rules 0 and 1 share word 0, rule 2 sits in word 1
  WordIndex : 0..1;
  ByteIndex : 0..1;
  Input : 0..7;
  Word : array [ByteIndex] of Count;
  Operation : enum { EMPTY, HIT, COUNT_CLEAR, SWEEP };

  Stage : record
    operation : Operation;
    rule_id : RuleId;       -- hit and clear
    word : WordIndex;
    limit : Count;          -- rule entry read at C0
    data : Word;            -- count word read at C0
    count : Count;          -- forwarded count, from C2
    expect_pass : boolean;  -- decision of the plain model
    expect_count : Count;   -- count after the hit in the plain model
  end;

  Write : record
    valid : boolean;
    word : WordIndex;
    whole : boolean;        -- every byte, else the byte below
    byte : ByteIndex;
    data : Word;
    from_clear : boolean;
  end;

var
  memory : array [WordIndex] of Word;
  limit : array [RuleId] of Count;
  stage1 : Stage;         -- in C1
  stage2 : Stage;         -- in C2
  stage3 : Stage;         -- in C3
  landed1 : Write;        -- landed on the last edge
  landed2 : Write;        -- landed on the edge before, with the read of the hit now in C2
  sweep_next : boolean;   -- second sweep slot of an INIT clear
  expected : array [RuleId] of Count;  -- plain model: counts updated in slot order

-- ADDRESSING

function word_of(r : RuleId) : WordIndex;
begin
  return r = 2 ? 1 : 0;
end;

function byte_of(r : RuleId) : ByteIndex;
begin
  return r = 1 ? 1 : 0;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.operation := EMPTY;
end;

procedure clear_write(var w : Write);
begin
  undefine w;
  w.valid := false;
end;

function matches(w : Write; word : WordIndex; byte : ByteIndex) : boolean;
begin
  if !w.valid then
    return false;
  end;
  if VARIANT = R8_CLEARS_NOT_COMPARED & w.from_clear then
    return false;
  end;
  return w.word = word & (w.whole | w.byte = byte);
end;

-- ONE CLOCK CYCLE

procedure cycle(input : Input);
var
  written : Write;
  next1 : Stage;
  next2 : Stage;
  next3 : Stage;
  passed : boolean;
  count : Count;
  byte : ByteIndex;
  found : boolean;
  r : RuleId;
begin
  -- C3: limit compare and count write, landing on this edge
  clear_write(written);
  if stage3.operation = HIT then
    r := stage3.rule_id;
    passed := stage3.count < stage3.limit;
    assert passed = stage3.expect_pass "pass or drop differs from the plain model";
    if VARIANT = R10_WRAPPING_COUNT then
      count := (stage3.count + 1) % (COUNT_TOP + 1);
    elsif passed then
      count := stage3.count + 1;
    else
      count := stage3.count;
    end;
    -- A dropped hit leaves its count alone and writes nothing.
    if passed | VARIANT = R10_WRAPPING_COUNT then
      if passed then
        assert count = stage3.expect_count "count differs from the plain model";
      end;
      written.valid := true;
      written.word := word_of(r);
      written.byte := byte_of(r);
      written.from_clear := false;
      if VARIANT = R8_WHOLE_WORD_WRITES then
        written.data := stage3.data;
      end;
      written.data[byte_of(r)] := count;
      written.whole := VARIANT = R8_WHOLE_WORD_WRITES;
    end;
  elsif stage3.operation = COUNT_CLEAR then
    r := stage3.rule_id;
    written.valid := true;
    written.word := word_of(r);
    written.byte := byte_of(r);
    written.whole := false;
    written.from_clear := true;
    for b : ByteIndex do
      written.data[b] := 0;
    end;
  elsif stage3.operation = SWEEP then
    written.valid := true;
    written.word := stage3.word;
    written.whole := true;
    written.byte := 0;
    written.from_clear := true;
    for b : ByteIndex do
      written.data[b] := 0;
    end;
  end;

  -- C2: byte select and forwarding, youngest write first
  next3 := stage2;
  if stage2.operation = HIT then
    byte := byte_of(stage2.rule_id);
    count := stage2.data[byte];
    found := false;
    if VARIANT = OLDEST_MATCH_WINS then
      if matches(landed2, stage2.word, byte) then
        count := landed2.data[byte];
        found := true;
      end;
      if !found & matches(landed1, stage2.word, byte) then
        count := landed1.data[byte];
        found := true;
      end;
      if !found & matches(written, stage2.word, byte) then
        count := written.data[byte];
        found := true;
      end;
    else
      if matches(written, stage2.word, byte) then
        count := written.data[byte];
        found := true;
      end;
      if VARIANT != R8_BACK_TO_BACK_ONLY then
        if !found & matches(landed1, stage2.word, byte) then
          count := landed1.data[byte];
          found := true;
        end;
        if !found & VARIANT != SAME_EDGE_WRITE_MISSED
           & matches(landed2, stage2.word, byte) then
          count := landed2.data[byte];
          found := true;
        end;
      end;
    end;
    next3.count := count;
    if VARIANT != R8_WHOLE_WORD_WRITES then
      undefine next3.data;
    end;
  end;

  -- C1: raw word registered
  next2 := stage1;

  -- C0: slot taken by the input; reads see memory before this edge's write
  clear_stage(next1);
  if sweep_next then
    next1.operation := SWEEP;
    next1.word := 1;
    for q : RuleId do
      if word_of(q) = 1 then expected[q] := 0; end;
    end;
    sweep_next := false;
  elsif input >= FIRST_HIT & input < FIRST_CLEAR then
    r := input - FIRST_HIT;
    next1.operation := HIT;
    next1.rule_id := r;
    next1.word := word_of(r);
    next1.limit := limit[r];
    next1.data := memory[word_of(r)];
    -- Only the whole-word variant needs the neighbour's byte.
    if VARIANT != R8_WHOLE_WORD_WRITES then
      undefine next1.data[1 - byte_of(r)];
    end;
    next1.expect_pass := expected[r] < limit[r];
    if next1.expect_pass then
      expected[r] := expected[r] + 1;
      next1.expect_count := expected[r];
    end;
  elsif input >= FIRST_CLEAR & input < INIT_CLEAR then
    r := input - FIRST_CLEAR;
    next1.operation := COUNT_CLEAR;
    next1.rule_id := r;
    next1.word := word_of(r);
    expected[r] := 0;
  elsif input = INIT_CLEAR then
    next1.operation := SWEEP;
    next1.word := 0;
    for q : RuleId do
      if word_of(q) = 0 then expected[q] := 0; end;
    end;
    sweep_next := true;
  end;

  -- count memory write lands
  if written.valid then
    if written.whole then
      memory[written.word] := written.data;
    else
      memory[written.word][written.byte] := written.data[written.byte];
    end;
  end;

  -- pipeline and write history advance
  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
  landed2 := landed1;
  landed1 := written;
end;

-- RULES

ruleset limit0 : Count; limit1 : Count; limit2 : Count do
startstate "counts at zero"
begin
  for w : WordIndex do
    for b : ByteIndex do
      memory[w][b] := 0;
    end;
  end;
  limit[0] := limit0;
  limit[1] := limit1;
  limit[2] := limit2;
  for r : RuleId do
    expected[r] := 0;
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  clear_write(landed1);
  clear_write(landed2);
  sweep_next := false;
end;
end;

ruleset input : Input do
  rule "cycle"
    !sweep_next | input = IDLE
  ==>
  begin
    cycle(input);
  end;
end;

invariant "with the pipeline empty, every count equals the plain model's"
  !(stage1.operation = EMPTY & stage2.operation = EMPTY & stage3.operation = EMPTY)
  | forall r : RuleId do memory[word_of(r)][byte_of(r)] = expected[r] end;
