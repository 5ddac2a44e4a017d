-- CONSTANTS AND TYPES

const
  HINTS: 3;
  UPDATES: 2;
  WALK_LOCKS: true;           -- false seeds the walk that skips the set interlock

type
  SetIndex: 0..1;
  Way: 0..1;
  Line: 0..3;                 -- lines 0 to 2 in set 0, line 3 in set 1
  Slot: 0..1;
  Value: 0..UPDATES;          -- number of the update, 0 before any update
  HintCount: 0..HINTS;
  UpdateCount: 0..UPDATES;
  StageIndex: 0..4;           -- read, register, compare, merge, write
  Kind: enum { HINT, UPDATE, FILL, WALK };
  ReadState: enum { NO_READ, READ_ISSUED, READ_RETURNED };

  LineData: array [Slot] of Value;

  TagWord: record
    tag: array [Way] of Line;
    lru: Way;                 -- way to replace next
  end;

  Operation: record
    kind: Kind;
    set: SetIndex;
    line: Line;
    slot: Slot;
    value: Value;
    way: Way;
    tag_word: TagWord;        -- tag SRAM output register
    data: array [Way] of LineData;   -- data SRAM output register
    hit: boolean;
    victim: boolean;
    selected: array [Way] of boolean;
  end;

  Writeback: record
    line: Line;
    data: LineData;
  end;

var
  -- SRAMs and flops
  tag_sram: array [SetIndex] of TagWord;
  data_sram: array [SetIndex] of array [Way] of LineData;
  valid: array [SetIndex] of array [Way] of boolean;
  filled: array [SetIndex] of array [Way] of boolean;
  dirty: array [SetIndex] of array [Way] of boolean;
  pins: array [SetIndex] of array [Way] of HintCount;
  locked: array [SetIndex] of boolean;

  -- pipeline stage registers
  stage: array [StageIndex] of Operation;
  busy: array [StageIndex] of boolean;

  -- request registers at the arbiter
  hint_valid: boolean;
  hint_line: Line;
  hint_waiting: boolean;      -- no victim, retried after the next merge in its set
  hint_first: boolean;        -- the hint's turn ahead of the update
  update_valid: boolean;
  update_line: Line;
  update_slot: Slot;
  update_value: Value;
  fill_valid: boolean;
  fill_line: Line;
  fill_data: LineData;
  walk_valid: boolean;
  walk_set: SetIndex;
  walk_done: boolean;

  -- AXI
  writeback_queue: array [0..2] of Writeback;
  writeback_length: 0..3;
  read_state: array [Line] of ReadState;
  memory: array [Line] of LineData;

  -- checker state
  hints_sent: HintCount;
  updates_sent: UpdateCount;
  hinted: array [Line] of HintCount;     -- hints allocated, updates not yet sent
  latest: array [Line] of LineData;      -- last merged value of each slot
  owner: array [SetIndex] of array [Way] of Line;
  touched: array [SetIndex] of Way;

-- LINE MAPPING

function set_of(line: Line): SetIndex;
begin
  if line = 3 then return 1; else return 0; endif;
end;

function way_holding(line: Line): 0..2;
begin
  for v: Way do
    if valid[set_of(line)][v] then
      if tag_sram[set_of(line)].tag[v] = line then return v; endif;
    endif;
  end;
  return 2;
end;

function writeback_outstanding(line: Line): boolean;
begin
  for i: 0..2 do
    if i < writeback_length then
      if writeback_queue[i].line = line then return true; endif;
    endif;
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  return forall i: StageIndex do !busy[i] end;
end;

-- ARBITER
-- Fill, then walk, then the update and the hint in turn. A request waits while its set is
-- locked, and none enters the read stage while an operation is in the write
-- stage, because tag and data SRAMs have one port.

function may_issue(set: SetIndex): boolean;
begin
  return !locked[set] & !busy[3];
end;

function issue_choice(): 0..4;
begin
  if fill_valid then
    if may_issue(set_of(fill_line)) then return 0; endif;
  endif;
  if walk_valid then
    if (!WALK_LOCKS & !busy[3]) | may_issue(walk_set) then return 1; endif;
  endif;
  if hint_first & hint_valid & !hint_waiting then
    if may_issue(set_of(hint_line)) then return 3; endif;
  endif;
  if update_valid then
    if may_issue(set_of(update_line)) then return 2; endif;
  endif;
  if hint_valid & !hint_waiting then
    if may_issue(set_of(hint_line)) then return 3; endif;
  endif;
  return 4;
end;

-- STAGE ACTIONS

procedure compare(i: StageIndex);
var v: Way;
begin
  alias op: stage[i] do
    op.hit := false;
    if op.kind = HINT | op.kind = UPDATE then
      for u: Way do
        if valid[op.set][u] & op.tag_word.tag[u] = op.line then
          op.hit := true;
          op.way := u;
        endif;
      end;
    endif;
    switch op.kind
    case UPDATE:
      assert op.hit & filled[op.set][op.way] "update found no filled line";
    case HINT:
      if !op.hit then
        -- invalid way first, else the LRU way when it has no pending update
        op.victim := false;
        for u: Way do
          if !op.victim & !valid[op.set][u] then op.victim := true; op.way := u; endif;
        end;
        v := op.tag_word.lru;
        if !op.victim & pins[op.set][v] = 0 then op.victim := true; op.way := v; endif;
        if v = 0 then v := 1; else v := 0; endif;
        if !op.victim & pins[op.set][v] = 0 then op.victim := true; op.way := v; endif;
      endif;
    case WALK:
      for u: Way do op.selected[u] := valid[op.set][u] & dirty[op.set][u]; end;
    else
    endswitch;
  end;
end;

procedure write_back(line: Line; data: LineData);
begin
  writeback_queue[writeback_length].line := line;
  writeback_queue[writeback_length].data := data;
  writeback_length := writeback_length + 1;
end;

procedure touch(set: SetIndex; v: Way; word: TagWord);
begin
  tag_sram[set] := word;
  if v = 0 then tag_sram[set].lru := 1; else tag_sram[set].lru := 0; endif;
  touched[set] := v;
end;

procedure write_stage();
var word: TagWord;
begin
  alias op: stage[4] do
    word := op.tag_word;
    switch op.kind
    case HINT:
      if op.hit then
        pins[op.set][op.way] := pins[op.set][op.way] + 1;
        touch(op.set, op.way, word);
        hinted[op.line] := hinted[op.line] + 1;
        hint_valid := false;
        undefine hint_line;
      elsif op.victim then
        if valid[op.set][op.way] & dirty[op.set][op.way] then
          write_back(word.tag[op.way], op.data[op.way]);
        endif;
        word.tag[op.way] := op.line;
        touch(op.set, op.way, word);
        valid[op.set][op.way] := true;
        filled[op.set][op.way] := false;
        dirty[op.set][op.way] := false;
        pins[op.set][op.way] := 1;
        owner[op.set][op.way] := op.line;
        undefine data_sram[op.set][op.way];
        hinted[op.line] := hinted[op.line] + 1;
        hint_valid := false;
        undefine hint_line;
      else
        hint_waiting := true;
      endif;
    case UPDATE:
      data_sram[op.set][op.way] := op.data[op.way];
      touch(op.set, op.way, word);
      dirty[op.set][op.way] := true;
      pins[op.set][op.way] := pins[op.set][op.way] - 1;
      latest[op.line][op.slot] := op.value;
      if hint_valid then
        if set_of(hint_line) = op.set then hint_waiting := false; endif;
      endif;
    case FILL:
      assert valid[op.set][op.way] & !filled[op.set][op.way] "fill for a way that is not waiting";
      data_sram[op.set][op.way] := op.data[op.way];
      filled[op.set][op.way] := true;
      read_state[op.line] := NO_READ;
    case WALK:
      for u: Way do
        if op.selected[u] then
          write_back(word.tag[u], op.data[u]);
          dirty[op.set][u] := false;
        endif;
      end;
    endswitch;
    if op.kind != WALK | WALK_LOCKS then locked[op.set] := false; endif;
  end;
end;

-- CLOCK

function work_left(): boolean;
begin
  return !pipeline_empty() | issue_choice() != 4;
end;

rule "clock"
  work_left()
==>
var choice: 0..4;
begin
  -- write
  if busy[4] then write_stage(); endif;

  -- merge
  if busy[3] then
    alias op: stage[3] do
      if op.kind = UPDATE then op.data[op.way][op.slot] := op.value; endif;
    end;
  endif;

  -- compare
  if busy[2] then compare(2); endif;

  -- SRAM outputs into the register stage
  if busy[0] then
    stage[0].tag_word := tag_sram[stage[0].set];
    if stage[0].kind != FILL then for u: Way do
      if isundefined(data_sram[stage[0].set][u][0]) then
        undefine stage[0].data[u];
      else
        stage[0].data[u] := data_sram[stage[0].set][u];
      endif;
    end; endif;
  endif;

  -- shift
  for i: StageIndex do
    if i < 4 then
      if busy[4-i-1] then stage[4-i] := stage[4-i-1]; else undefine stage[4-i]; endif;
      busy[4-i] := busy[4-i-1];
    endif;
  end;
  undefine stage[0];
  busy[0] := false;

  -- issue into the read stage
  choice := issue_choice();
  if choice != 4 then
    busy[0] := true;
    alias op: stage[0] do
      switch choice
      case 0:
        op.kind := FILL;
        op.line := fill_line;
        op.set := set_of(fill_line);
        op.way := way_holding(fill_line);
        op.data[op.way] := fill_data;
        fill_valid := false;
        undefine fill_line;
        undefine fill_data;
      case 1:
        op.kind := WALK;
        op.set := walk_set;
        if walk_set = 1 then
          walk_valid := false;
          walk_done := true;
          undefine walk_set;
        else
          walk_set := 1;
        endif;
      case 2:
        op.kind := UPDATE;
        op.line := update_line;
        op.set := set_of(update_line);
        op.slot := update_slot;
        op.value := update_value;
        update_valid := false;
        undefine update_line;
        undefine update_slot;
        undefine update_value;
        hint_first := true;
      case 3:
        op.kind := HINT;
        hint_first := false;
        op.line := hint_line;
        op.set := set_of(hint_line);
      endswitch;
      if op.kind != WALK | WALK_LOCKS then locked[op.set] := true; endif;
    end;
  endif;
end;

-- REQUESTS

ruleset line: Line do
  rule "hint arrives"
    !hint_valid & hints_sent < HINTS
  ==>
  begin
    hint_valid := true;
    hint_waiting := false;
    hint_line := line;
    hints_sent := hints_sent + 1;
  end;

  ruleset s: Slot do
    -- An update leaves its lane queue only once its line is filled.
    rule "update arrives"
      !update_valid & updates_sent < UPDATES & hinted[line] > 0 & way_holding(line) != 2
      & filled[set_of(line)][way_holding(line)]
    ==>
    begin
      update_valid := true;
      update_line := line;
      update_slot := s;
      updates_sent := updates_sent + 1;
      update_value := updates_sent;
      hinted[line] := hinted[line] - 1;
    end;
  end;

  rule "read issued on ID 2"
    way_holding(line) != 2 & read_state[line] = NO_READ & !writeback_outstanding(line)
    & !filled[set_of(line)][way_holding(line)]
  ==>
  begin
    read_state[line] := READ_ISSUED;
  end;

  rule "R on ID 2"
    read_state[line] = READ_ISSUED & !fill_valid
  ==>
  begin
    read_state[line] := READ_RETURNED;
    fill_valid := true;
    fill_line := line;
    fill_data := memory[line];
  end;
end;

rule "flush starts the walk"
  !walk_valid & !walk_done
==>
begin
  walk_valid := true;
  walk_set := 0;
end;

rule "B on ID 1"
  writeback_length > 0
==>
begin
  memory[writeback_queue[0].line] := writeback_queue[0].data;
  for i: 0..1 do
    if i + 1 < writeback_length then writeback_queue[i] := writeback_queue[i+1]; endif;
  end;
  writeback_length := writeback_length - 1;
  undefine writeback_queue[writeback_length];
end;

rule "idle"
  !work_left() & !hint_valid & !update_valid & !fill_valid & writeback_length = 0
==>
begin
end;

-- START

startstate
begin
  for set: SetIndex do
    tag_sram[set].lru := 0;
    undefine tag_sram[set].tag;
    for v: Way do
      valid[set][v] := false;
      filled[set][v] := false;
      dirty[set][v] := false;
      pins[set][v] := 0;
    end;
    locked[set] := false;
  end;
  undefine data_sram;
  undefine stage;
  for i: StageIndex do busy[i] := false; end;
  hint_valid := false;
  hint_waiting := false;
  hint_first := false;
  undefine hint_line;
  update_valid := false;
  undefine update_line;
  undefine update_slot;
  undefine update_value;
  fill_valid := false;
  undefine fill_line;
  undefine fill_data;
  walk_valid := false;
  walk_done := false;
  undefine walk_set;
  undefine writeback_queue;
  writeback_length := 0;
  for line: Line do
    read_state[line] := NO_READ;
    hinted[line] := 0;
    for s: Slot do memory[line][s] := 0; latest[line][s] := 0; end;
  end;
  hints_sent := 0;
  updates_sent := 0;
  undefine owner;
  undefine touched;
end;

-- INVARIANTS

function durable(line: Line; slot: Slot): Value;
var value: Value;
begin
  value := memory[line][slot];
  for i: 0..2 do
    if i < writeback_length then
      if writeback_queue[i].line = line then value := writeback_queue[i].data[slot]; endif;
    endif;
  end;
  return value;
end;

invariant "no update lost"
  forall line: Line do forall slot: Slot do
    latest[line][slot] = 0
    | (way_holding(line) != 2 & filled[set_of(line)][way_holding(line)]
       & data_sram[set_of(line)][way_holding(line)][slot] = latest[line][slot]
       & (dirty[set_of(line)][way_holding(line)] | durable(line, slot) = latest[line][slot]))
    | ((way_holding(line) = 2 | !filled[set_of(line)][way_holding(line)])
       & durable(line, slot) = latest[line][slot])
  end end;

invariant "one copy of a line"
  forall set: SetIndex do
    !valid[set][0] | !valid[set][1] | tag_sram[set].tag[0] != tag_sram[set].tag[1]
  end;

invariant "dirty only when valid and filled"
  forall set: SetIndex do forall v: Way do
    !dirty[set][v] | (valid[set][v] & filled[set][v])
  end end;

invariant "pending updates only on valid lines"
  forall set: SetIndex do forall v: Way do
    pins[set][v] = 0 | valid[set][v]
  end end;

invariant "tag word holds the allocated lines"
  forall set: SetIndex do forall v: Way do
    !valid[set][v] | tag_sram[set].tag[v] = owner[set][v]
  end end;

invariant "LRU points away from the way last used"
  forall set: SetIndex do
    isundefined(touched[set]) | tag_sram[set].lru != touched[set]
  end;
