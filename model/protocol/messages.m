-- CONSTANTS AND TYPES

const
  WRITES: 3;
  FLUSHES: 1;
  ERRORS: 1;
  TARGETS: 4;
  PACKETS: 5;
  FLUSH_FROM: 3;              -- writes accepted before the first FLUSH may come
  DATA_ERRORS: false;         -- error responses on ID 0

type
  WriteIndex: 1..WRITES;
  WriteCount: 0..WRITES;
  MacValue: 0..WRITES;        -- index of the write whose MAC it is, 0 before any write
  Target: 0..TARGETS-1;
  Domain: 0..2;
  KeyedDomain: 1..2;
  DataLine: 0..2;
  MacLine: 0..2;
  Slot: 0..1;
  Lane: scalarset(2);
  Way: scalarset(2);
  FlushIndex: 1..FLUSHES;
  FlushCount: 0..FLUSHES;
  PacketCount: 0..PACKETS;

  WayState: enum { INVALID, FILL_WAIT, FILL_OUT, PRESENT, FAILED };
  FlushPhase: enum { RETIRE_WAIT, WALK, DRAIN };

  WriteEntry: record
    target: Target;
    lane: Lane;
    data_sent: boolean;
    data_done: boolean;
    data_error: boolean;
    hinted: boolean;
    update_sent: boolean;
    update_done: boolean;
    ticket: 0..WRITES-1;
  end;

  WayEntry: record
    state: WayState;
    tag: MacLine;
    domain: Domain;
    shared: boolean;
    dirty: boolean;
    issued: WriteCount;       -- tickets given to hints
    served: WriteCount;       -- tickets merged or dropped
    data: array [Slot] of MacValue;
  end;

  Writeback: record
    mac_line: MacLine;
    data: array [Slot] of MacValue;
    domain: Domain;
    shared: boolean;
  end;

  FlushEntry: record
    domain: KeyedDomain;
    covered: WriteCount;
    counts: array [Lane] of WriteCount;
    packet: PacketCount;
    phase: FlushPhase;
    drain_to: WriteCount;
  end;

var
  writes: array [WriteIndex] of WriteEntry;
  write_count: WriteCount;
  flushes: array [FlushIndex] of FlushEntry;
  flush_count: FlushCount;
  flush_done: FlushCount;
  ways: array [Way] of WayEntry;

  -- AXI, one queue for each ID
  data_queue: array [0..WRITES-1] of WriteIndex;
  data_length: WriteCount;
  writeback_queue: array [0..WRITES-1] of Writeback;
  writeback_length: WriteCount;
  writeback_issued: WriteCount;
  writeback_acked: WriteCount;
  fill_queue: array [0..1] of Way;
  fill_length: 0..2;

  data_memory: array [DataLine] of MacValue;
  mac_memory: array [MacLine] of array [Slot] of MacValue;
  error_flag: array [Domain] of boolean;

  -- checker state
  errors: 0..ERRORS;
  error_packet: array [Domain] of PacketCount;
  error_reported: array [Domain] of boolean;

-- TARGETS
-- Domain 1 has MAC_BASE 0 and domain 2 one MAC line higher, so MAC line 1 is
-- shared. Data lines 0, 1 and 8 of the design are data lines 0, 1 and 2 here.

function target_domain(t: Target): Domain;
begin
  if t <= 1 then return 1; elsif t <= 3 then return 2; else return 0; endif;
end;

function target_line(t: Target): DataLine;
begin
  if t = 0 | t = 4 then return 0; elsif t = 2 then return 1; else return 2; endif;
end;

function target_mac_line(t: Target): MacLine;
begin
  if t = 0 then return 0; elsif t <= 2 then return 1; else return 2; endif;
end;

function target_slot(t: Target): Slot;
begin
  if t = 2 then return 1; else return 0; endif;
end;

-- WRITE STATE

function keyed(w: WriteIndex): boolean;
begin
  return target_domain(writes[w].target) != 0;
end;

function retired(w: WriteIndex): boolean;
begin
  if !writes[w].data_done then return false; endif;
  if !keyed(w) then return true; endif;
  return writes[w].update_done;
end;

function lane_writes(l: Lane): WriteCount;
var n: WriteCount;
begin
  n := 0;
  for w: WriteIndex do
    if w <= write_count then
      if writes[w].lane = l then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- In-order retire pointer of a lane
function lane_retired(l: Lane): WriteCount;
var n: WriteCount;
begin
  n := 0;
  for w: WriteIndex do
    if w <= write_count then
      if writes[w].lane = l then
        if !retired(w) then return n; endif;
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function next_data(l: Lane): WriteCount;
begin
  for w: WriteIndex do
    if w <= write_count then
      if writes[w].lane = l & !writes[w].data_sent then return w; endif;
    endif;
  end;
  return 0;
end;

function next_update(l: Lane): WriteCount;
begin
  for w: WriteIndex do
    if w <= write_count then
      if writes[w].lane = l & keyed(w) then
        if !writes[w].update_sent then return w; endif;
      endif;
    endif;
  end;
  return 0;
end;

-- Head of the lane's update queue in u_mac
function head_update(l: Lane): WriteCount;
begin
  for w: WriteIndex do
    if w <= write_count then
      if writes[w].lane = l & keyed(w) then
        if writes[w].update_sent & !writes[w].update_done then return w; endif;
      endif;
    endif;
  end;
  return 0;
end;

function head_hint(): WriteCount;
begin
  for w: WriteIndex do
    if w <= write_count then
      if keyed(w) then
        if !writes[w].hinted then return w; endif;
      endif;
    endif;
  end;
  return 0;
end;

-- CACHE STATE

function cached(m: MacLine): boolean;
begin
  return exists v: Way do ways[v].state != INVALID & ways[v].tag = m end;
end;

function holds(v: Way; m: MacLine): boolean;
begin
  return ways[v].state != INVALID & ways[v].tag = m;
end;

function writeback_outstanding(m: MacLine): boolean;
begin
  for i: 0..WRITES-1 do
    if i < writeback_length then
      if writeback_queue[i].mac_line = m then return true; endif;
    endif;
  end;
  return false;
end;

procedure clear_way(v: Way);
begin
  undefine ways[v];
  ways[v].state := INVALID;
end;

procedure record_error(d: Domain);
begin
  error_flag[d] := true;
  if isundefined(error_packet[d]) then
    error_packet[d] := write_count + flush_count;
  endif;
end;

procedure issue_writeback(v: Way);
begin
  alias entry: writeback_queue[writeback_length] do
    entry.mac_line := ways[v].tag;
    entry.data := ways[v].data;
    entry.domain := ways[v].domain;
    entry.shared := ways[v].shared;
  end;
  writeback_length := writeback_length + 1;
  writeback_issued := writeback_issued + 1;
end;

-- PACKETS FROM THE TOP

ruleset t: Target; l: Lane do
  rule "accept write"
    write_count < WRITES
  ==>
  begin
    write_count := write_count + 1;
    alias w: writes[write_count] do
      w.target := t;
      w.lane := l;
      w.data_sent := false;
      w.data_done := false;
      w.data_error := false;
      if target_domain(t) != 0 then
        w.hinted := false;
        w.update_sent := false;
        w.update_done := false;
      endif;
    end;
  end;
end;

ruleset d: KeyedDomain do
  rule "accept flush"
    flush_count < FLUSHES & write_count >= FLUSH_FROM
  ==>
  begin
    flush_count := flush_count + 1;
    alias f: flushes[flush_count] do
      f.domain := d;
      f.covered := write_count;
      for l: Lane do f.counts[l] := lane_writes(l); end;
      f.packet := write_count + flush_count - 1;
      f.phase := RETIRE_WAIT;
    end;
  end;
end;

-- LANE OUTPUTS

-- A line of any address may go to any lane. Its ciphertext leaves only after
-- that of every earlier line of its address, whatever their lanes.
function data_order_kept(w: WriteIndex): boolean;
begin
  for v: WriteIndex do
    if v < w then
      if target_line(writes[v].target) = target_line(writes[w].target) & !writes[v].data_sent then
        return false;
      endif;
    endif;
  end;
  return true;
end;

ruleset l: Lane do
  rule "ciphertext to u_mac, data write on ID 0"
    next_data(l) != 0 & data_order_kept(next_data(l))
  ==>
  var w: WriteIndex;
  begin
    w := next_data(l);
    writes[w].data_sent := true;
    data_queue[data_length] := w;
    data_length := data_length + 1;
  end;

  rule "MAC update to u_mac"
    next_update(l) != 0 & writes[next_update(l)].data_sent
  ==>
  begin
    writes[next_update(l)].update_sent := true;
  end;
end;

-- HINT ALLOCATION
-- Each hint takes a ticket of its way, and the way's updates merge in ticket
-- order, which is acceptance order. Tickets issued less tickets served is the
-- count of pending updates that keeps the way from being a victim.

function pending(v: Way): WriteCount;
begin
  return ways[v].issued - ways[v].served;
end;

procedure give_ticket(v: Way; w: WriteIndex);
begin
  writes[w].ticket := ways[v].issued;
  ways[v].issued := ways[v].issued + 1;
  writes[w].hinted := true;
end;

ruleset v: Way do
  -- A failed fill keeps its way until its dropped updates have arrived, and a
  -- hint for that line waits until then.
  rule "hint hits an allocated line"
    head_hint() != 0 & holds(v, target_mac_line(writes[head_hint()].target))
    & ways[v].state != FAILED
  ==>
  begin
    give_ticket(v, head_hint());
  end;

  rule "hint allocates a way"
    head_hint() != 0 & !cached(target_mac_line(writes[head_hint()].target))
    & (ways[v].state = INVALID | (ways[v].state = PRESENT & pending(v) = 0))
  ==>
  var w: WriteIndex;
  begin
    w := head_hint();
    if ways[v].state = PRESENT & ways[v].dirty then
      issue_writeback(v);
    endif;
    clear_way(v);
    ways[v].state := FILL_WAIT;
    ways[v].tag := target_mac_line(writes[w].target);
    ways[v].domain := target_domain(writes[w].target);
    ways[v].shared := false;
    ways[v].dirty := false;
    ways[v].issued := 0;
    ways[v].served := 0;
    give_ticket(v, w);
  end;

  rule "fill issued on ID 2"
    ways[v].state = FILL_WAIT & !writeback_outstanding(ways[v].tag)
  ==>
  begin
    ways[v].state := FILL_OUT;
    fill_queue[fill_length] := v;
    fill_length := fill_length + 1;
  end;
end;

-- UPDATE MERGE

ruleset l: Lane; v: Way do
  rule "update merges or is dropped"
    head_update(l) != 0
    & writes[head_update(l)].hinted
    & holds(v, target_mac_line(writes[head_update(l)].target))
    & (ways[v].state = PRESENT | ways[v].state = FAILED)
    & ways[v].served = writes[head_update(l)].ticket
  ==>
  var w: WriteIndex; t: Target;
  begin
    w := head_update(l);
    t := writes[w].target;
    ways[v].served := ways[v].served + 1;
    writes[w].update_done := true;
    undefine writes[w].ticket;
    if ways[v].state = PRESENT then
      ways[v].data[target_slot(t)] := w;
      ways[v].dirty := true;
      if ways[v].domain != target_domain(t) then ways[v].shared := true; endif;
    else
      record_error(target_domain(t));
      if pending(v) = 0 then clear_way(v); endif;
    endif;
  end;
end;

ruleset l: Lane do
  rule "update arrives with no line"
    head_update(l) != 0
    & writes[head_update(l)].hinted
    & !cached(target_mac_line(writes[head_update(l)].target))
  ==>
  begin
    error "update for a hinted line that is not in the cache";
  end;
end;

-- AXI RESPONSES

ruleset ok: boolean do
  rule "B on ID 0"
    data_length > 0 & (ok | (DATA_ERRORS & errors < ERRORS))
  ==>
  var w: WriteIndex; line: DataLine;
  begin
    w := data_queue[0];
    line := target_line(writes[w].target);
    for i: 0..WRITES-2 do
      if i + 1 < data_length then data_queue[i] := data_queue[i+1]; endif;
    end;
    data_length := data_length - 1;
    undefine data_queue[data_length];
    writes[w].data_done := true;
    if ok then
      assert data_memory[line] < w "data lines written out of acceptance order";
      data_memory[line] := w;
    else
      errors := errors + 1;
      writes[w].data_error := true;
      record_error(target_domain(writes[w].target));
    endif;
  end;

  rule "B on ID 1"
    writeback_length > 0 & (ok | errors < ERRORS)
  ==>
  begin
    alias entry: writeback_queue[0] do
      if ok then
        for s: Slot do
          assert mac_memory[entry.mac_line][s] <= entry.data[s] "MAC slot overwritten by an older value";
        end;
        mac_memory[entry.mac_line] := entry.data;
      else
        errors := errors + 1;
        if entry.shared then
          for d: Domain do record_error(d); end;
        else
          record_error(entry.domain);
        endif;
      endif;
    end;
    for i: 0..WRITES-2 do
      if i + 1 < writeback_length then writeback_queue[i] := writeback_queue[i+1]; endif;
    end;
    writeback_length := writeback_length - 1;
    undefine writeback_queue[writeback_length];
    writeback_acked := writeback_acked + 1;
  end;

  rule "R on ID 2"
    fill_length > 0 & (ok | errors < ERRORS)
  ==>
  var v: Way;
  begin
    v := fill_queue[0];
    if fill_length = 2 then fill_queue[0] := fill_queue[1]; endif;
    fill_length := fill_length - 1;
    undefine fill_queue[fill_length];
    assert ways[v].state = FILL_OUT "fill response for a way that is not filling";
    if ok then
      ways[v].state := PRESENT;
      ways[v].data := mac_memory[ways[v].tag];
    else
      -- The error is recorded as each waiting update is dropped.
      errors := errors + 1;
      ways[v].state := FAILED;
    endif;
  end;
end;

-- FLUSH

function flush_head(): FlushCount;
begin
  if flush_done < flush_count then return flush_done + 1; endif;
  return 0;
end;

rule "flush passes the retire pointers"
  flush_head() != 0 & flushes[flush_head()].phase = RETIRE_WAIT
  & forall l: Lane do lane_retired(l) >= flushes[flush_head()].counts[l] end
==>
begin
  flushes[flush_head()].phase := WALK;
end;

-- The set is locked for its walk, so the walk of the one set is one step.
rule "flush walks the set"
  flush_head() != 0 & flushes[flush_head()].phase = WALK
==>
var d: Domain;
begin
  alias f: flushes[flush_head()] do
    d := f.domain;
    for v: Way do
      if ways[v].state = PRESENT then
        if ways[v].dirty & (ways[v].domain = d | ways[v].shared) then
          issue_writeback(v);
          ways[v].dirty := false;
          ways[v].shared := false;
        endif;
      endif;
    end;
    f.phase := DRAIN;
    f.drain_to := writeback_issued;
  end;
end;

rule "flush completes"
  flush_head() != 0 & flushes[flush_head()].phase = DRAIN
  & writeback_acked >= flushes[flush_head()].drain_to
==>
var d: Domain; status: boolean; lost: boolean; last: WriteCount;
begin
  alias f: flushes[flush_head()] do
    d := f.domain;
    status := error_flag[d];
    error_flag[d] := false;

    -- data lines of every covered write
    for line: DataLine do
      last := 0;
      for w: WriteIndex do
        if w <= f.covered then
          if target_line(writes[w].target) = line then last := w; endif;
        endif;
      end;
      if last != 0 then
        if !writes[last].data_error then
          assert data_memory[line] >= last "covered data write not in memory";
        endif;
      endif;
    end;

    -- MAC slots of the domain
    lost := false;
    for t: Target do
      if target_domain(t) = d then
        last := 0;
        for w: WriteIndex do
          if w <= f.covered then
            if writes[w].target = t then last := w; endif;
          endif;
        end;
        if mac_memory[target_mac_line(t)][target_slot(t)] < last then lost := true; endif;
      endif;
    end;
    assert !lost | status | error_reported[d] "MAC lost and no error reported";

    -- error reporting
    assert !status | errors > 0 "error reported without an error response";
    if !isundefined(error_packet[d]) then
      assert status | error_packet[d] > f.packet "error before the flush not reported";
    endif;
    if status then error_reported[d] := true; endif;
    undefine error_packet[d];

    undefine f;
  end;
  flush_done := flush_done + 1;
end;

-- END OF RUN

function quiescent(): boolean;
begin
  if write_count < WRITES | flush_count < FLUSHES | flush_done < flush_count then return false; endif;
  for w: WriteIndex do
    if !retired(w) then return false; endif;
  end;
  return data_length = 0 & writeback_length = 0 & fill_length = 0;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- START

startstate
begin
  undefine writes;
  undefine flushes;
  write_count := 0;
  flush_count := 0;
  flush_done := 0;
  for v: Way do clear_way(v); end;
  undefine data_queue;
  data_length := 0;
  undefine writeback_queue;
  writeback_length := 0;
  writeback_issued := 0;
  writeback_acked := 0;
  undefine fill_queue;
  fill_length := 0;
  for line: DataLine do data_memory[line] := 0; end;
  for m: MacLine do
    for s: Slot do mac_memory[m][s] := 0; end;
  end;
  for d: Domain do error_flag[d] := false; error_reported[d] := false; end;
  errors := 0;
  undefine error_packet;
end;

-- INVARIANTS

function pinned(m: MacLine): WriteCount;
var n: WriteCount;
begin
  n := 0;
  for w: WriteIndex do
    if w <= write_count then
      if keyed(w) then
        if target_mac_line(writes[w].target) = m & writes[w].hinted & !writes[w].update_done then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

invariant "one copy of a MAC line"
  forall a: Way do forall b: Way do
    a = b | ways[a].state = INVALID | ways[b].state = INVALID | ways[a].tag != ways[b].tag
  end end;

invariant "dirty only when present"
  forall v: Way do
    ways[v].state = INVALID | ways[v].state = PRESENT | !ways[v].dirty
  end;

invariant "pending count equals hinted updates not merged"
  forall v: Way do
    ways[v].state = INVALID | pending(v) = pinned(ways[v].tag)
  end;
