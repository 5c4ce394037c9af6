-- Memory ordering pipeline, cycle by cycle

const
  -- scaled geometry
  SYMBOLS: 2;
  RBS: 3;
  WORD_UNITS: 4;
  ROW_WORDS: 3;
  GROUP_BANKS: 2;
  BANK_ROWS: 1;
  QUEUE_DEPTH: 2;

  -- rates, latencies and limits at full size
  SUBCARRIERS: 12;
  COMPRESS_EDGES: 4;
  FORCE_WAIT: 8;
  HOLD_WAIT: 6;
  STALL_LIMIT: 1;

  -- descriptors: RB 0, 1 or 2 alone, or RBs 0 to 2; one more code for none
  DESCRIPTORS: SYMBOLS * 4;

  -- record layouts of a symbol: all 2 units, all 3 units, and 3, 3, 2 units
  LAYOUTS: 3;

  -- attempts at one symbol
  LAST_VERSION: 2;

  -- 0 as the RTL has it: the commit of a word accepted at its symbol's clear edge is dropped.
  -- 1 lets it land one edge later, after the clear has lifted the stale mark.
  CLEAR_EDGE_COMMIT: 0;

  -- deliberately broken variants, all 0 in the checked model
  BROKEN_REUSE: 0;
  BROKEN_NO_COLLISION_HOLD: 0;
  BROKEN_NO_WRITE_GUARD: 0;
  BROKEN_LATE_CLEAR: 0;
  BROKEN_NO_FORCE: 0;
  BROKEN_COMMIT_AT_ENQUEUE: 0;
  BROKEN_SKIP_ON_HOLD: 0;
  BROKEN_FLUSH_COMMIT: 0;
  BROKEN_NO_STALE: 0;
  BROKEN_CLEAR_AT_RB0_ONLY: 0;
  BROKEN_FAULT_AT_ABANDON: 0;

  -- RBs an attempt has completed before its abandon is sent in order; 1 is the fault first found
  IN_ORDER_ABANDON_RECORDS: 2;

  -- ingest choice for RB 0 of symbol 0 without its first subcarrier
  ORPHAN_ACTION: 2 + SYMBOLS * LAYOUTS;

type
  symbol_t: 0..SYMBOLS - 1;
  rb_t: 0..RBS - 1;
  count_t: 0..RBS;
  word_t: 0..ROW_WORDS;
  unit_t: 0..RBS * 3;
  width_t: 2..3;
  version_t: 0..LAST_VERSION;
  group_t: 0..1;
  bank_t: 0..GROUP_BANKS - 1;
  address_t: 0..SYMBOLS * BANK_ROWS - 1;
  position_t: 0..SUBCARRIERS - 1;
  stage_t: 0..COMPRESS_EDGES;
  wait_t: 0..FORCE_WAIT + 1;
  stall_t: 0..STALL_LIMIT + 1;
  slot_t: 0..QUEUE_DEPTH - 1;
  layout_t: 0..LAYOUTS - 1;
  fill_t: 0..QUEUE_DEPTH;

  entry_t: record
    version: version_t;
    offset: unit_t;
    width: width_t;
  end;

  -- record in the compressor, counted from the edge that takes its last subcarrier
  compress_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    layout: layout_t;
    version: version_t;
    stage: stage_t;
  end;

  -- record taken by the packer, and an index entry on its way
  record_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    version: version_t;
    offset: unit_t;
    width: width_t;
  end;

  -- start or fault mark from ingest, in-order clear or abandon from the packer
  mark_t: record
    valid: boolean;
    symbol: symbol_t;
    version: version_t;
  end;

  -- abandon in the compressor, counted like a record from the edge that takes its transfer
  abort_t: record
    valid: boolean;
    symbol: symbol_t;
    version: version_t;
    stage: stage_t;
  end;

  word_reg_t: record
    valid: boolean;
    symbol: symbol_t;
    word: word_t;
    commit: count_t;
    version: version_t;
  end;

  queue_entry_t: record
    symbol: symbol_t;
    word: word_t;
    commit: count_t;
    version: version_t;
    live: boolean;
    abandon: boolean;
  end;

  commit_reg_t: record
    valid: boolean;
    symbol: symbol_t;
    commit: count_t;
    version: version_t;
  end;

  write_reg_t: record
    valid: boolean;
    symbol: symbol_t;
    group: group_t;
    bank: bank_t;
    address: address_t;
    version: version_t;
  end;

  descriptor_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    last: rb_t;
    first: boolean;
  end;

  -- one RB in the gather pipeline
  gather_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    expected: version_t;
    newest: version_t;
    first: boolean;
    last: boolean;
    failed: boolean;
    entry: entry_t;
  end;

  held_t: record
    valid: boolean;
    bank: bank_t;
    address: address_t;
    version: version_t;
  end;

  -- last RB returned while its descriptor is unfinished
  output_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
  end;

  ingest_t: record
    active: boolean;
    symbol: symbol_t;
    rb: rb_t;
    position: position_t;
    layout: layout_t;
    version: version_t;
  end;

var
  -- ingest, compressor and packer
  ingest: ingest_t;
  started: array [symbol_t] of version_t;
  start_reg: mark_t;
  fault_reg: mark_t;
  compress: compress_t;
  abort: abort_t;
  abort_staged: mark_t;
  abandon_reg: mark_t;
  staged: record_t;
  clear_reg: mark_t;
  index_write: record_t;
  word_reg: word_reg_t;
  flush: word_reg_t;

  -- index
  index_request: record_t;
  index: array [symbol_t] of array [rb_t] of entry_t;

  -- write stage
  queue: array [slot_t] of queue_entry_t;
  fill: fill_t;
  head_wait: wait_t;
  write_reg: write_reg_t;
  commit_reg: commit_reg_t;
  count: array [symbol_t] of count_t;
  stale: array [symbol_t] of boolean;
  fault: array [symbol_t] of boolean;

  -- data banks
  bank: array [group_t] of array [bank_t] of array [address_t] of version_t;
  held: array [group_t] of held_t;

  -- gather pipeline
  descriptor: descriptor_t;
  index_address: gather_t;
  index_data: gather_t;
  bank_address: gather_t;

  -- ghosts for the checks
  newest: array [symbol_t] of version_t;
  count_owner: array [symbol_t] of version_t;
  finished: array [symbol_t] of boolean;
  stall: stall_t;
  last_out: output_t;

-- Address arithmetic

function word_group(w: word_t): group_t;
begin
  return w % 2;
end;

function word_bank(w: word_t): bank_t;
begin
  return (w / 2) % GROUP_BANKS;
end;

function word_address(s: symbol_t; w: word_t): address_t;
begin
  return BANK_ROWS * s + (w / 2) / GROUP_BANKS;
end;

function first_word(e: entry_t): word_t;
begin
  return e.offset / WORD_UNITS;
end;

function last_word(e: entry_t): word_t;
begin
  if BROKEN_REUSE = 1 then
    return e.offset / WORD_UNITS + 1;
  end;
  return (e.offset + e.width - 1) / WORD_UNITS;
end;

-- Record layout of a symbol

function record_width(l: layout_t; r: rb_t): width_t;
begin
  if l = 0 | (l = 2 & r = RBS - 1) then
    return 2;
  end;
  return 3;
end;

function record_offset(l: layout_t; r: rb_t): unit_t;
var
  sum: unit_t;
begin
  sum := 0;
  for k: rb_t do
    if k < r then
      sum := sum + record_width(l, k);
    end;
  end;
  return sum;
end;

-- Does this gather RB need bank b of group g?

function needs_bank(r: gather_t; g: group_t; b: bank_t): boolean;
begin
  if !r.valid | r.failed then
    return false;
  end;
  for w: word_t do
    if w >= first_word(r.entry) & w <= last_word(r.entry) then
      if word_group(w) = g & word_bank(w) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Write stage signals

function head_live(): boolean;
begin
  return fill > 0 & queue[0].live;
end;

function force_now(): boolean;
begin
  return BROKEN_NO_FORCE = 0 & head_live() & head_wait = FORCE_WAIT;
end;

-- Registered from the head's wait, so it is high for one cycle two edges before a force.
function gather_hold(): boolean;
begin
  return BROKEN_NO_WRITE_GUARD = 0 & BROKEN_NO_FORCE = 0 & head_wait = HOLD_WAIT;
end;

function accept_now(): boolean;
begin
  if !head_live() then
    return false;
  end;
  return force_now() | !needs_bank(index_data, word_group(queue[0].word), word_bank(queue[0].word));
end;

-- Sequencer signals

function head_committed(): boolean;
begin
  return descriptor.valid & descriptor.rb < count[descriptor.symbol];
end;

-- An RB that is not committed while its symbol is in fault ends the descriptor in an error beat.
function head_lost(): boolean;
begin
  return descriptor.valid & descriptor.rb >= count[descriptor.symbol] & fault[descriptor.symbol];
end;

-- The three RBs of a symbol share one index word.
function collision(): boolean;
begin
  return BROKEN_NO_COLLISION_HOLD = 0 & index_write.valid & index_write.symbol = descriptor.symbol;
end;

function issue_now(): boolean;
begin
  return (head_committed() & !collision() | head_lost()) & !gather_hold();
end;

function descriptor_frees(): boolean;
begin
  if !descriptor.valid then
    return true;
  end;
  if BROKEN_SKIP_ON_HOLD = 1 & head_committed() & collision() & descriptor.rb = descriptor.last then
    return true;
  end;
  return issue_now() & (descriptor.rb = descriptor.last | head_lost());
end;

-- The commit that a record's word carries, 0 if the record completes no word
function record_commit(l: layout_t; r: rb_t): count_t;
var
  end_unit: unit_t;
  done_word: word_t;
begin
  end_unit := record_offset(l, r) + record_width(l, r);
  done_word := record_offset(l, r) / WORD_UNITS;
  if end_unit = WORD_UNITS * (done_word + 1) then
    return r + 1;
  elsif end_unit > WORD_UNITS * (done_word + 1) then
    return r;
  end;
  return 0;
end;

-- The attempt that owns the count of s is still being ingested, or a record or word of it on its
-- way commits RB r
function owner_can_commit(s: symbol_t; r: rb_t): boolean;
var
  v: version_t;
begin
  v := count_owner[s];
  return (ingest.active & ingest.symbol = s & ingest.version = v)
    | (compress.valid & compress.symbol = s & compress.version = v & record_commit(compress.layout, compress.rb) > r)
    | (staged.valid & staged.symbol = s & staged.version = v & staged.offset + staged.width > WORD_UNITS * (staged.offset / WORD_UNITS + 1))
    | (word_reg.valid & word_reg.symbol = s & word_reg.version = v & word_reg.commit > r)
    | (flush.valid & flush.symbol = s & flush.version = v & flush.commit > r)
    | (exists i: slot_t do
         i < fill & queue[i].live & queue[i].symbol = s & queue[i].version = v & queue[i].commit > r end)
    | (commit_reg.valid & commit_reg.symbol = s & commit_reg.version = v & commit_reg.commit > r);
end;

-- Environment choices

-- Symbol 0 has up to two attempts, in any layout, and may be abandoned. Symbol 1 is ingested
-- once, whole, with records of 3 units, which keeps the state space small.
function attempts(s: symbol_t): version_t;
begin
  if s = 0 then
    return LAST_VERSION;
  end;
  return 1;
end;

-- Ingest choices: 0 next subcarrier or idle, 1 sideband fault, 2 to 7 first subcarrier of a symbol,
-- 8 RB 0 of symbol 0 without its first subcarrier

function ingest_ok(action: 0..ORPHAN_ACTION): boolean;
var
  s: symbol_t;
begin
  if action = ORPHAN_ACTION then
    return !ingest.active & started[0] < attempts(0);
  end;
  -- a fault takes effect between RBs, a new first subcarrier at any subcarrier
  if action = 1 & ingest.active & ingest.position != 0 then
    return false;
  end;
  if action >= 1 & ingest.active & ingest.symbol = 1 then
    return false;
  end;
  if action = 1 then
    return ingest.active;
  end;
  if action >= 2 then
    s := (action - 2) / LAYOUTS;
    if s = 1 & (action - 2) % LAYOUTS != 1 then
      return false;
    end;
    return started[s] < attempts(s);
  end;
  return true;
end;

function descriptor_ok(d: 0..DESCRIPTORS): boolean;
begin
  if d = DESCRIPTORS then
    return true;
  end;
  return descriptor_frees();
end;

startstate
begin
  undefine ingest;
  ingest.active := false;
  undefine start_reg;
  start_reg.valid := false;
  undefine fault_reg;
  fault_reg.valid := false;
  undefine compress;
  compress.valid := false;
  undefine abort;
  abort.valid := false;
  undefine abort_staged;
  abort_staged.valid := false;
  undefine abandon_reg;
  abandon_reg.valid := false;
  undefine staged;
  staged.valid := false;
  undefine clear_reg;
  clear_reg.valid := false;
  undefine index_write;
  index_write.valid := false;
  undefine word_reg;
  word_reg.valid := false;
  undefine flush;
  flush.valid := false;
  undefine index_request;
  index_request.valid := false;
  undefine queue;
  fill := 0;
  head_wait := 0;
  undefine write_reg;
  write_reg.valid := false;
  undefine commit_reg;
  commit_reg.valid := false;
  undefine held;
  for g: group_t do
    held[g].valid := false;
  end;
  undefine descriptor;
  descriptor.valid := false;
  undefine index_address;
  index_address.valid := false;
  undefine index_data;
  index_data.valid := false;
  undefine bank_address;
  bank_address.valid := false;
  undefine last_out;
  last_out.valid := false;
  stall := 0;

  -- contents before reset carry version 0 and are never committed
  for s: symbol_t do
    count[s] := 0;
    stale[s] := false;
    fault[s] := false;
    started[s] := 0;
    newest[s] := 0;
    count_owner[s] := 0;
    finished[s] := false;
    for r: rb_t do
      index[s][r].version := 0;
      index[s][r].offset := 0;
      index[s][r].width := 2;
    end;
  end;
  for g: group_t do
    for b: bank_t do
      for a: address_t do
        bank[g][b][a] := 0;
      end;
    end;
  end;
end;

ruleset action: 0..ORPHAN_ACTION; d: 0..DESCRIPTORS do
rule "clock edge"
  ingest_ok(action) & descriptor_ok(d)
==>
var
  issue: boolean;
  accept: boolean;
  pop: boolean;
  live: boolean;
  head: queue_entry_t;
  pre_start: mark_t;
  pre_fault: mark_t;
  pre_clear: mark_t;
  pre_abort: abort_t;
  pre_abort_staged: mark_t;
  pre_abandon: mark_t;
  lost: boolean;
  abandon_here: boolean;
  mark_here: boolean;
  pre_compress: compress_t;
  pre_staged: record_t;
  pre_index_write: record_t;
  pre_word: word_reg_t;
  pre_flush: word_reg_t;
  pre_commit: commit_reg_t;
  pre_fill: fill_t;
  pre_ingest: ingest_t;
  start_here: boolean;
  clear_here: boolean;
  new_entry: entry_t;
  issued: gather_t;
  read_version: version_t;
  g: group_t;
  end_unit: unit_t;
  done_word: word_t;
  commit: count_t;
  completes: boolean;
begin
  -- Decide from the state before the edge
  issue := issue_now();
  lost := head_lost();
  accept := accept_now();
  live := head_live();
  pop := fill > 0 & (!queue[0].live | accept);
  abandon_here := fill > 0 & queue[0].abandon;
  pre_start := start_reg;
  pre_fault := fault_reg;
  pre_clear := clear_reg;
  pre_abort := abort;
  pre_abort_staged := abort_staged;
  pre_abandon := abandon_reg;
  pre_compress := compress;
  pre_staged := staged;
  pre_index_write := index_write;
  pre_word := word_reg;
  pre_flush := flush;
  pre_commit := commit_reg;
  pre_fill := fill;
  pre_ingest := ingest;
  if fill > 0 then
    head := queue[0];
  else
    undefine head;
  end;

  -- Check the write guard at the bank-address registers
  if accept then
    assert !needs_bank(index_data, word_group(head.word), word_bank(head.word))
      "bank conflict: forced write and gather RB load one bank at one edge";
  end;

  -- Check that a word waiting for its bank is forced in time
  if live then
    assert head_wait <= FORCE_WAIT "write queue head waited past the force limit";
  end;

  -- An error beat only for an RB that the attempt owning the count can no longer commit
  if issue & lost then
    assert !owner_can_commit(descriptor.symbol, descriptor.rb)
      "error beat for an RB that its attempt can still commit";
  end;

  -- Count cycles that a committed RB waits
  if head_committed() & !issue then
    assert stall < STALL_LIMIT "committed RB held past the stall limit";
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- Bank macros: write from the write register, read for the RB in the bank-address stage
  if write_reg.valid & bank_address.valid then
    assert !needs_bank(bank_address, write_reg.group, write_reg.bank)
      "bank read and write at one edge";
  end;
  if bank_address.valid & !bank_address.failed then
    -- Check the returned record
    assert bank_address.entry.version = bank_address.expected
      "data: index entry is not the committed record's";
    for wd: word_t do
      if wd >= first_word(bank_address.entry) & wd <= last_word(bank_address.entry) then
        g := word_group(wd);
        if BROKEN_REUSE = 1 & held[g].valid & held[g].bank = word_bank(wd)
           & held[g].address = word_address(bank_address.symbol, wd) then
          read_version := held[g].version;
        else
          read_version := bank[g][word_bank(wd)][word_address(bank_address.symbol, wd)];
          if BROKEN_REUSE = 1 then
            held[g].valid := true;
            held[g].bank := word_bank(wd);
            held[g].address := word_address(bank_address.symbol, wd);
            held[g].version := read_version;
          end;
        end;
        if wd <= (bank_address.entry.offset + bank_address.entry.width - 1) / WORD_UNITS then
          assert read_version = bank_address.expected "data: stale or mixed word in a returned RB";
        end;
      end;
    end;
    assert bank_address.entry.version = bank_address.newest
      "data: RB issued after its symbol's first subcarrier returns an older slot's record";
  end;
  if bank_address.valid then
    -- Check the order of every beat, error beats included
    if bank_address.first then
      assert !last_out.valid "RB out of order: a new descriptor before the last one ended";
    else
      assert last_out.valid & last_out.symbol = bank_address.symbol
        & last_out.rb + 1 = bank_address.rb "RB out of order or missing";
    end;
    undefine last_out;
    last_out.valid := false;
    if !bank_address.last then
      last_out.valid := true;
      last_out.symbol := bank_address.symbol;
      last_out.rb := bank_address.rb;
    end;
  end;
  if write_reg.valid then
    assert write_reg.version >= bank[write_reg.group][write_reg.bank][write_reg.address]
      "older slot's word overwrites a newer slot's word";
    bank[write_reg.group][write_reg.bank][write_reg.address] := write_reg.version;
  end;

  -- Index macro: read for the index-address stage, masked write from the request register
  if index_address.valid & !index_address.failed & index_request.valid then
    assert index_address.symbol != index_request.symbol "index read and write of one word at one edge";
  end;
  if index_address.valid & !index_address.failed then
    new_entry := index[index_address.symbol][index_address.rb];
  end;
  if index_request.valid then
    index[index_request.symbol][index_request.rb].version := index_request.version;
    index[index_request.symbol][index_request.rb].offset := index_request.offset;
    index[index_request.symbol][index_request.rb].width := index_request.width;
  end;

  -- Gather stages advance
  bank_address := index_data;
  index_data := index_address;
  if index_data.valid & !index_data.failed then
    index_data.entry := new_entry;
  end;
  undefine issued;
  issued.valid := false;
  if issue then
    issued.valid := true;
    issued.symbol := descriptor.symbol;
    issued.rb := descriptor.rb;
    issued.expected := count_owner[descriptor.symbol];
    issued.newest := newest[descriptor.symbol];
    issued.first := descriptor.first;
    issued.last := descriptor.rb = descriptor.last | lost;
    issued.failed := lost;
  end;
  index_address := issued;

  -- Sequencer
  if issue then
    if descriptor.rb = descriptor.last | lost then
      undefine descriptor;
      descriptor.valid := false;
    else
      descriptor.rb := descriptor.rb + 1;
      descriptor.first := false;
    end;
  elsif BROKEN_SKIP_ON_HOLD = 1 & head_committed() & collision() then
    if descriptor.rb = descriptor.last then
      undefine descriptor;
      descriptor.valid := false;
    else
      descriptor.rb := descriptor.rb + 1;
      descriptor.first := false;
    end;
  end;
  if d < DESCRIPTORS then
    descriptor.valid := true;
    descriptor.symbol := d / 4;
    descriptor.first := true;
    if d % 4 = 3 then
      descriptor.rb := 0;
      descriptor.last := RBS - 1;
    else
      descriptor.rb := d % 4;
      descriptor.last := d % 4;
    end;
  end;

  -- Write stage: fault marks from ingest or from an abandon leaving the queue, a start clearing them
  for s: symbol_t do
    mark_here := pre_fault.valid & pre_fault.symbol = s;
    if pre_start.valid & pre_start.symbol = s then
      fault[s] := false;
    elsif mark_here | (abandon_here & queue[0].symbol = s & !stale[s]) then
      fault[s] := true;
    end;
    if mark_here then
      if pre_fault.version > newest[s] then
        newest[s] := pre_fault.version;
      end;
      if pre_fault.version > count_owner[s] then
        count_owner[s] := pre_fault.version;
      end;
    end;
  end;

  -- Write stage: commit counts and stale marks, a start, clear or fault mark taking priority
  for s: symbol_t do
    mark_here := pre_fault.valid & pre_fault.symbol = s;
    start_here := pre_start.valid & pre_start.symbol = s & BROKEN_CLEAR_AT_RB0_ONLY = 0;
    clear_here := pre_clear.valid & pre_clear.symbol = s;
    if pre_start.valid & pre_start.symbol = s then
      newest[s] := pre_start.version;
    end;
    if clear_here then
      assert pre_clear.version <= newest[s] "clear of an attempt whose start has not been applied";
    end;
    if start_here | clear_here | mark_here then
      count[s] := 0;
      if start_here & pre_start.version > count_owner[s] then
        count_owner[s] := pre_start.version;
      end;
      if clear_here & pre_clear.version > count_owner[s] then
        count_owner[s] := pre_clear.version;
      end;
    elsif pre_commit.valid & pre_commit.symbol = s & BROKEN_COMMIT_AT_ENQUEUE = 0
          & (!stale[s] | BROKEN_NO_STALE = 1) then
      assert pre_commit.version = count_owner[s] "commit from a slot that does not own the count";
      assert forall r: rb_t do r < pre_commit.commit -> index[s][r].version = pre_commit.version end
        "commit covers an RB whose index entry is not written";
      count[s] := pre_commit.commit;
    end;
    if start_here | mark_here then
      stale[s] := true;
    elsif clear_here then
      stale[s] := false;
    end;
  end;

  -- Write stage: bank controls and commit of the accepted head
  undefine write_reg;
  write_reg.valid := false;
  undefine commit_reg;
  commit_reg.valid := false;
  if accept then
    write_reg.valid := true;
    write_reg.symbol := head.symbol;
    write_reg.group := word_group(head.word);
    write_reg.bank := word_bank(head.word);
    write_reg.address := word_address(head.symbol, head.word);
    write_reg.version := head.version;
  end;
  if accept & (CLEAR_EDGE_COMMIT = 1 | !(pre_clear.valid & pre_clear.symbol = head.symbol)) then
    commit_reg.valid := true;
    commit_reg.symbol := head.symbol;
    commit_reg.commit := head.commit;
    commit_reg.version := head.version;
  end;

  -- Write stage: pop the head, mark words of a cleared symbol, count the new head's wait
  if pop then
    for i: slot_t do
      if i + 1 < fill then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[fill - 1];
    fill := fill - 1;
  end;
  if pre_clear.valid then
    for i: slot_t do
      if i < fill then
        if queue[i].symbol = pre_clear.symbol then
          queue[i].live := false;
          queue[i].abandon := false;
        end;
      end;
    end;
  end;
  if pop | !live then
    head_wait := 0;
  elsif head_wait < FORCE_WAIT + 1 then
    head_wait := head_wait + 1;
  end;

  -- Write stage: take the packer's word, dead if it meets the clear of its symbol
  if pre_word.valid then
    assert pre_fill < QUEUE_DEPTH "write queue overflow";
    queue[fill].symbol := pre_word.symbol;
    queue[fill].word := pre_word.word;
    queue[fill].commit := pre_word.commit;
    queue[fill].version := pre_word.version;
    queue[fill].live := !(pre_clear.valid & pre_clear.symbol = pre_word.symbol);
    queue[fill].abandon := false;
    fill := fill + 1;
    if BROKEN_COMMIT_AT_ENQUEUE = 1 & queue[fill - 1].live & !stale[pre_word.symbol] then
      count[pre_word.symbol] := pre_word.commit;
    end;
  end;

  -- Write stage: take the packer's abandon, dead if it meets the clear of its symbol
  if pre_abandon.valid then
    assert !pre_word.valid "word and abandon at one edge";
    assert pre_fill < QUEUE_DEPTH "write queue overflow";
    queue[fill].symbol := pre_abandon.symbol;
    queue[fill].word := 0;
    queue[fill].commit := 0;
    queue[fill].version := pre_abandon.version;
    queue[fill].live := false;
    queue[fill].abandon := !(pre_clear.valid & pre_clear.symbol = pre_abandon.symbol);
    fill := fill + 1;
  end;

  -- Index request register takes the packer's entry
  index_request := pre_index_write;

  -- Packer, second stage: index entry, full word and flush word
  undefine index_write;
  index_write.valid := false;
  undefine word_reg;
  word_reg.valid := false;
  undefine flush;
  flush.valid := false;
  if pre_flush.valid then
    word_reg := pre_flush;
  end;
  if pre_staged.valid then
    index_write := pre_staged;
    end_unit := pre_staged.offset + pre_staged.width;
    done_word := pre_staged.offset / WORD_UNITS;
    completes := end_unit >= WORD_UNITS * (done_word + 1);
    if end_unit = WORD_UNITS * (done_word + 1) then
      commit := pre_staged.rb + 1;
    else
      commit := pre_staged.rb;
    end;
    if completes then
      assert !word_reg.valid "packer word register taken twice";
      word_reg.valid := true;
      word_reg.symbol := pre_staged.symbol;
      word_reg.word := done_word;
      word_reg.commit := commit;
      word_reg.version := pre_staged.version;
    end;
    if pre_staged.rb = RBS - 1 & end_unit % WORD_UNITS != 0 then
      if completes then
        flush.valid := true;
        flush.symbol := pre_staged.symbol;
        flush.word := done_word + 1;
        flush.commit := RBS;
        flush.version := pre_staged.version;
        if BROKEN_FLUSH_COMMIT = 1 then
          flush.commit := commit;
        end;
      else
        assert !word_reg.valid "packer word register taken twice";
        word_reg.valid := true;
        word_reg.symbol := pre_staged.symbol;
        word_reg.word := done_word;
        word_reg.commit := RBS;
        word_reg.version := pre_staged.version;
        if BROKEN_FLUSH_COMMIT = 1 then
          word_reg.commit := pre_staged.rb;
        end;
      end;
    end;
  end;

  -- Packer: the abandon follows the attempt's last word
  abandon_reg := pre_abort_staged;
  undefine abort_staged;
  abort_staged.valid := false;
  if pre_abort.valid & pre_abort.stage = COMPRESS_EDGES then
    abort_staged.valid := true;
    abort_staged.symbol := pre_abort.symbol;
    abort_staged.version := pre_abort.version;
    undefine abort;
    abort.valid := false;
  elsif pre_abort.valid then
    abort.stage := pre_abort.stage + 1;
  end;

  -- Late clear variant: the clear follows the attempt's first word by one edge
  undefine clear_reg;
  clear_reg.valid := false;
  if BROKEN_LATE_CLEAR = 1 & pre_word.valid & pre_word.word = 0 & pre_word.version = started[pre_word.symbol] then
    clear_reg.valid := true;
    clear_reg.symbol := pre_word.symbol;
    clear_reg.version := pre_word.version;
  end;

  -- Packer, first stage: take the record leaving the compressor
  undefine staged;
  staged.valid := false;
  if pre_compress.valid & pre_compress.stage = COMPRESS_EDGES then
    staged.valid := true;
    staged.symbol := pre_compress.symbol;
    staged.rb := pre_compress.rb;
    staged.version := pre_compress.version;
    staged.width := record_width(pre_compress.layout, pre_compress.rb);
    staged.offset := record_offset(pre_compress.layout, pre_compress.rb);
    if pre_compress.rb = 0 & BROKEN_LATE_CLEAR = 0 then
      clear_reg.valid := true;
      clear_reg.symbol := pre_compress.symbol;
      clear_reg.version := pre_compress.version;
    end;
    if pre_compress.rb = RBS - 1 & pre_compress.version = started[pre_compress.symbol] then
      finished[pre_compress.symbol] := true;
    end;
    undefine compress;
    compress.valid := false;
  elsif pre_compress.valid then
    compress.stage := pre_compress.stage + 1;
  end;

  -- Ingest: subcarrier transfers, a completed RB enters the compressor
  undefine start_reg;
  start_reg.valid := false;
  if action = 0 & ingest.active then
    if ingest.position = SUBCARRIERS - 1 then
      assert !compress.valid "compressor holds two records";
      compress.valid := true;
      compress.symbol := ingest.symbol;
      compress.rb := ingest.rb;
      compress.layout := ingest.layout;
      compress.version := ingest.version;
      compress.stage := 0;
      if ingest.rb = RBS - 1 then
        undefine ingest;
        ingest.active := false;
      else
        ingest.rb := ingest.rb + 1;
        ingest.position := 0;
      end;
    else
      ingest.position := ingest.position + 1;
    end;
  end;

  -- Ingest: a fault or a new first subcarrier abandons the unfinished attempt. One that has
  -- completed two RBs is closed in order behind its words, one with fewer is faulted at once.
  undefine fault_reg;
  fault_reg.valid := false;
  if action >= 1 & action < ORPHAN_ACTION & pre_ingest.active then
    if pre_ingest.rb >= IN_ORDER_ABANDON_RECORDS & BROKEN_FAULT_AT_ABANDON = 0 then
      assert !abort.valid "two abandons in the compressor";
      abort.valid := true;
      abort.symbol := pre_ingest.symbol;
      abort.version := pre_ingest.version;
      abort.stage := 0;
    else
      fault_reg.valid := true;
      fault_reg.symbol := pre_ingest.symbol;
      fault_reg.version := pre_ingest.version;
    end;
  end;
  if action = ORPHAN_ACTION then
    started[0] := started[0] + 1;
    finished[0] := false;
    fault_reg.valid := true;
    fault_reg.symbol := 0;
    fault_reg.version := started[0];
  end;
  if action >= 1 & action < ORPHAN_ACTION then
    undefine ingest;
    ingest.active := false;
  end;
  if action >= 2 & action < ORPHAN_ACTION then
    ingest.active := true;
    ingest.symbol := (action - 2) / LAYOUTS;
    ingest.layout := (action - 2) % LAYOUTS;
    ingest.rb := 0;
    ingest.position := 1;
    started[ingest.symbol] := started[ingest.symbol] + 1;
    ingest.version := started[ingest.symbol];
    finished[ingest.symbol] := false;
    start_reg.valid := true;
    start_reg.symbol := ingest.symbol;
    start_reg.version := ingest.version;
  end;
end;
end;

-- A finished attempt is fully committed once its words have left the packer and the queue
invariant "finished symbol fully committed"
  forall s: symbol_t do
    (finished[s]
      & !(compress.valid & compress.symbol = s)
      & !(staged.valid & staged.symbol = s)
      & !(word_reg.valid & word_reg.symbol = s)
      & !(flush.valid & flush.symbol = s)
      & !(exists i: slot_t do i < fill & queue[i].symbol = s end)
      & !(commit_reg.valid & commit_reg.symbol = s))
    -> count[s] = RBS
  end;

-- Scenarios that the checks must reach
cover "collision hold" head_committed() & collision();
cover "forced write" force_now();
cover "two words queued" fill = 2;
cover "dropped word at the head" fill > 0 & !queue[0].live;
cover "gather of the old slot in flight over a start"
  exists s: symbol_t do
    (index_address.valid & index_address.symbol = s & index_address.expected != newest[s])
    | (index_data.valid & index_data.symbol = s & index_data.expected != newest[s])
    | (bank_address.valid & bank_address.symbol = s & bank_address.expected != newest[s])
  end;
cover "word of an older attempt queued while its symbol is stale"
  exists i: slot_t do
    i < fill & queue[i].live & stale[queue[i].symbol] & queue[i].version < newest[queue[i].symbol]
  end;
-- Only an abandoned attempt can still have word 0 queued when the next one starts.
cover "word of an abandoned attempt queued at a new first subcarrier"
  start_reg.valid & exists i: slot_t do
    i < fill & queue[i].live & queue[i].symbol = start_reg.symbol
    & queue[i].version < start_reg.version & queue[i].word = 0
  end;
cover "word accepted at the edge of its symbol's clear"
  accept_now() & clear_reg.valid & clear_reg.symbol = queue[0].symbol;
cover "commit held back by a stale mark"
  commit_reg.valid & stale[commit_reg.symbol];
cover "start and clear of one symbol at one edge"
  start_reg.valid & clear_reg.valid & start_reg.symbol = clear_reg.symbol;
cover "clear of an attempt after the start of the next"
  clear_reg.valid & clear_reg.version < started[clear_reg.symbol] & start_reg.valid = false
  & ingest.active & ingest.symbol = clear_reg.symbol;
cover "RB of an abandoned slot read"
  bank_address.valid & !finished[bank_address.symbol] & !ingest.active
  & bank_address.expected = started[bank_address.symbol];
cover "abandon leaves the queue behind a word of its attempt"
  fill = 2 & queue[0].live & queue[1].abandon & queue[0].symbol = queue[1].symbol;
cover "abandon overtaken by a later start" fill > 0 & queue[0].abandon & stale[queue[0].symbol];
cover "error beat after committed RBs of its descriptor"
  bank_address.valid & bank_address.failed & !bank_address.first;
cover "record across both groups read"
  bank_address.valid & !bank_address.failed & first_word(bank_address.entry) != last_word(bank_address.entry);
