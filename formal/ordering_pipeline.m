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

  -- rates and limits of the write path
  SUBCARRIERS: 12;
  FORCE_AGE: 8;
  STALL_LIMIT: 2;

  -- descriptors: RB 0, 1 or 2 alone, or RBs 0 to 2; one more code for none
  DESCRIPTORS: SYMBOLS * 4;

  -- record layouts of a symbol: all 2 units, all 3 units, and 3, 3, 2 units
  LAYOUTS: 3;

  -- slots ingested per symbol
  LAST_VERSION: 2;

  -- deliberately broken variants, all 0 in the checked model
  BROKEN_REUSE: 0;
  BROKEN_NO_COLLISION_HOLD: 0;
  BROKEN_NO_WRITE_GUARD: 0;
  BROKEN_LATE_CLEAR: 0;
  BROKEN_NO_FORCE: 0;
  BROKEN_COMMIT_AT_ENQUEUE: 0;
  BROKEN_SKIP_ON_HOLD: 0;
  BROKEN_FLUSH_COMMIT: 0;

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
  age_t: 0..FORCE_AGE + 1;
  stall_t: 0..STALL_LIMIT + 1;
  slot_t: 0..QUEUE_DEPTH - 1;
  layout_t: 0..LAYOUTS - 1;
  fill_t: 0..QUEUE_DEPTH;

  entry_t: record
    version: version_t;
    offset: unit_t;
    width: width_t;
  end;

  -- record handed from the compressor to the packer
  record_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    version: version_t;
    offset: unit_t;
    width: width_t;
  end;

  clear_t: record
    valid: boolean;
    symbol: symbol_t;
    version: version_t;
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
    age: age_t;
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
    first: boolean;
    last: boolean;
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
    ready: boolean;
    ready_rb: rb_t;
    ready_symbol: symbol_t;
    layout: layout_t;
    ready_layout: layout_t;
  end;

var
  -- ingest and packer
  ingest: ingest_t;
  staged: record_t;
  clear_reg: clear_t;
  index_write: record_t;
  word_reg: word_reg_t;
  flush: word_reg_t;
  pack_version: array [symbol_t] of version_t;

  -- index
  index_request: record_t;
  index: array [symbol_t] of array [rb_t] of entry_t;

  -- write stage
  queue: array [slot_t] of queue_entry_t;
  fill: fill_t;
  write_reg: write_reg_t;
  count: array [symbol_t] of count_t;

  -- data banks
  bank: array [group_t] of array [bank_t] of array [address_t] of version_t;
  held: array [group_t] of held_t;

  -- gather pipeline
  descriptor: descriptor_t;
  index_address: gather_t;
  index_data: gather_t;
  bank_address: gather_t;

  -- ghosts for the checks
  owner: array [symbol_t] of version_t;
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
  if !r.valid then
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

function force_now(): boolean;
begin
  return BROKEN_NO_FORCE = 0 & fill > 0 & queue[0].age >= FORCE_AGE;
end;

-- Registered guard: high two cycles before a word can be forced.
function gather_hold(): boolean;
begin
  if BROKEN_NO_WRITE_GUARD = 1 | BROKEN_NO_FORCE = 1 then
    return false;
  end;
  for i: slot_t do
    if i < fill & queue[i].age = FORCE_AGE - 2 then
      return true;
    end;
  end;
  return false;
end;

function accept_now(): boolean;
var
  head: queue_entry_t;
begin
  if fill = 0 then
    return false;
  end;
  head := queue[0];
  if clear_reg.valid & clear_reg.symbol = head.symbol then
    return false;
  end;
  return force_now() | !needs_bank(index_data, word_group(head.word), word_bank(head.word));
end;

-- Sequencer signals

function head_committed(): boolean;
begin
  return descriptor.valid & descriptor.rb < count[descriptor.symbol];
end;

-- The three RBs of a symbol share one index word.
function collision(): boolean;
begin
  return BROKEN_NO_COLLISION_HOLD = 0 & index_write.valid & index_write.symbol = descriptor.symbol;
end;

function issue_now(): boolean;
begin
  return head_committed() & !collision() & !gather_hold();
end;

function descriptor_frees(): boolean;
begin
  if !descriptor.valid then
    return true;
  end;
  if BROKEN_SKIP_ON_HOLD = 1 & head_committed() & collision() & descriptor.rb = descriptor.last then
    return true;
  end;
  return issue_now() & descriptor.rb = descriptor.last;
end;

-- Environment choices

-- Symbol 0 is ingested by up to two slots, in any layout, and may be abandoned. Symbol 1 is
-- ingested once, whole, with records of 3 units, which keeps the state space small.
function slots(s: symbol_t): version_t;
begin
  if s = 0 then
    return LAST_VERSION;
  end;
  return 1;
end;

-- Ingest choices: 0 next subcarrier or idle, 1 sideband fault, 2 to 7 first subcarrier of a symbol

function ingest_ok(action: 0..1 + SYMBOLS * LAYOUTS): boolean;
var
  s: symbol_t;
begin
  -- a symbol is abandoned only between RBs, where its partial word is dropped
  if action >= 1 & ingest.active & ingest.position != 0 then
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
    if ingest.ready & ingest.ready_rb = 0 & ingest.ready_symbol = s then
      return pack_version[s] + 1 < slots(s);
    end;
    return pack_version[s] < slots(s);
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
  ingest.ready := false;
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
  undefine write_reg;
  write_reg.valid := false;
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
    owner[s] := 0;
    pack_version[s] := 0;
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

ruleset action: 0..1 + SYMBOLS * LAYOUTS; d: 0..DESCRIPTORS do
rule "clock edge"
  ingest_ok(action) & descriptor_ok(d)
==>
var
  issue: boolean;
  accept: boolean;
  hold_now: boolean;
  head: queue_entry_t;
  pre_clear: clear_t;
  pre_staged: record_t;
  pre_index_write: record_t;
  pre_word: word_reg_t;
  pre_flush: word_reg_t;
  pre_ingest: ingest_t;
  new_entry: entry_t;
  issued: gather_t;
  read_version: version_t;
  g: group_t;
  end_unit: unit_t;
  done_word: word_t;
  commit: count_t;
  completes: boolean;
  dropped: fill_t;
  keep: fill_t;
begin
  -- Decide from the state before the edge
  issue := issue_now();
  accept := accept_now();
  hold_now := gather_hold();
  pre_clear := clear_reg;
  pre_staged := staged;
  pre_index_write := index_write;
  pre_word := word_reg;
  pre_flush := flush;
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
  if fill > 0 then
    assert head.age < FORCE_AGE + 1 "write queue head waited past the force limit";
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
  if bank_address.valid then
    -- Check the returned record and its order
    assert bank_address.entry.version = bank_address.expected
      "index entry is not the committed record's";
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
          assert read_version = bank_address.expected "stale or mixed word in a returned RB";
        end;
      end;
    end;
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
    assert write_reg.version = owner[write_reg.symbol] "word written for a slot that no longer owns the row";
    bank[write_reg.group][write_reg.bank][write_reg.address] := write_reg.version;
  end;

  -- Index macro: read for the index-address stage, masked write from the request register
  if index_address.valid & index_request.valid then
    assert index_address.symbol != index_request.symbol "index read and write of one word at one edge";
  end;
  if index_address.valid then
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
  if index_data.valid then
    index_data.entry := new_entry;
  end;
  undefine issued;
  issued.valid := false;
  if issue then
    issued.valid := true;
    issued.symbol := descriptor.symbol;
    issued.rb := descriptor.rb;
    issued.expected := owner[descriptor.symbol];
    issued.first := descriptor.first;
    issued.last := descriptor.rb = descriptor.last;
  end;
  index_address := issued;

  -- Sequencer
  if issue then
    if descriptor.rb = descriptor.last then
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

  -- Write stage: accept the head into its bank's write register
  undefine write_reg;
  write_reg.valid := false;
  if accept then
    write_reg.valid := true;
    write_reg.symbol := head.symbol;
    write_reg.group := word_group(head.word);
    write_reg.bank := word_bank(head.word);
    write_reg.address := word_address(head.symbol, head.word);
    write_reg.version := head.version;
    if BROKEN_COMMIT_AT_ENQUEUE = 0 then
      count[head.symbol] := head.commit;
    end;
    for i: slot_t do
      if i + 1 < fill then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[fill - 1];
    fill := fill - 1;
  end;

  -- Write stage: clear the count and drop queued words of the symbol
  if pre_clear.valid then
    count[pre_clear.symbol] := 0;
    owner[pre_clear.symbol] := pre_clear.version;
    keep := 0;
    for i: slot_t do
      if i < fill then
        if queue[i].symbol != pre_clear.symbol then
          queue[keep] := queue[i];
          keep := keep + 1;
        end;
      end;
    end;
    for i: slot_t do
      if i >= keep then
        undefine queue[i];
      end;
    end;
    fill := keep;
  end;

  -- Write stage: age the queue and take the packer's word
  for i: slot_t do
    if i < fill then
      if queue[i].age < FORCE_AGE + 1 then
        queue[i].age := queue[i].age + 1;
      end;
    end;
  end;
  if pre_word.valid then
    assert fill < QUEUE_DEPTH "write queue overflow";
    queue[fill].symbol := pre_word.symbol;
    queue[fill].word := pre_word.word;
    queue[fill].commit := pre_word.commit;
    queue[fill].version := pre_word.version;
    queue[fill].age := 0;
    fill := fill + 1;
    if BROKEN_COMMIT_AT_ENQUEUE = 1 then
      count[pre_word.symbol] := pre_word.commit;
    end;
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

  -- Late clear variant: the clear follows the symbol's first word by one edge
  undefine clear_reg;
  clear_reg.valid := false;
  if BROKEN_LATE_CLEAR = 1 & pre_word.valid & pre_word.word = 0 & pre_word.version = pack_version[pre_word.symbol] then
    clear_reg.valid := true;
    clear_reg.symbol := pre_word.symbol;
    clear_reg.version := pre_word.version;
  end;

  -- Packer, first stage: take a completed record
  undefine staged;
  staged.valid := false;
  if pre_ingest.ready then
    staged.valid := true;
    staged.symbol := pre_ingest.ready_symbol;
    staged.rb := pre_ingest.ready_rb;
    staged.width := record_width(pre_ingest.ready_layout, pre_ingest.ready_rb);
    staged.offset := record_offset(pre_ingest.ready_layout, pre_ingest.ready_rb);
    if pre_ingest.ready_rb = 0 then
      pack_version[pre_ingest.ready_symbol] := pack_version[pre_ingest.ready_symbol] + 1;
      finished[pre_ingest.ready_symbol] := false;
      if BROKEN_LATE_CLEAR = 0 then
        clear_reg.valid := true;
        clear_reg.symbol := pre_ingest.ready_symbol;
        clear_reg.version := pack_version[pre_ingest.ready_symbol];
      end;
    end;
    staged.version := pack_version[pre_ingest.ready_symbol];
    if pre_ingest.ready_rb = RBS - 1 then
      finished[pre_ingest.ready_symbol] := true;
    end;
    ingest.ready := false;
    undefine ingest.ready_rb;
    undefine ingest.ready_symbol;
    undefine ingest.ready_layout;
  end;

  -- Ingest: subcarrier transfers
  if action = 0 & ingest.active then
    if ingest.position = SUBCARRIERS - 1 then
      ingest.ready := true;
      ingest.ready_rb := ingest.rb;
      ingest.ready_symbol := ingest.symbol;
      ingest.ready_layout := ingest.layout;
      if ingest.rb = RBS - 1 then
        undefine ingest;
        ingest.active := false;
        ingest.ready := true;
        ingest.ready_rb := RBS - 1;
        ingest.ready_symbol := pre_ingest.symbol;
        ingest.ready_layout := pre_ingest.layout;
      else
        ingest.rb := ingest.rb + 1;
        ingest.position := 0;
      end;
    else
      ingest.position := ingest.position + 1;
    end;
  end;

  -- Ingest: a fault or a new first subcarrier abandons the unfinished symbol
  if action >= 1 then
    ingest.active := false;
    undefine ingest.symbol;
    undefine ingest.rb;
    undefine ingest.position;
    undefine ingest.layout;
  end;
  if action >= 2 then
    ingest.active := true;
    ingest.symbol := (action - 2) / LAYOUTS;
    ingest.layout := (action - 2) % LAYOUTS;
    ingest.rb := 0;
    ingest.position := 1;
  end;
end;
end;

-- A finished slot is fully committed once its words have left the packer and the queue
invariant "finished symbol fully committed"
  forall s: symbol_t do
    (finished[s] & owner[s] = pack_version[s]
      & !(staged.valid & staged.symbol = s)
      & !(word_reg.valid & word_reg.symbol = s)
      & !(flush.valid & flush.symbol = s)
      & !(exists i: slot_t do i < fill & queue[i].symbol = s end))
    -> count[s] = RBS
  end;

-- Scenarios that the checks must reach
cover "collision hold" head_committed() & collision();
cover "forced write" fill > 0 & queue[0].age = FORCE_AGE;
cover "two words queued" fill = 2;
cover "gather of the old slot in flight over a clear"
  exists s: symbol_t do
    (index_address.valid & index_address.symbol = s & index_address.expected != owner[s])
    | (index_data.valid & index_data.symbol = s & index_data.expected != owner[s])
    | (bank_address.valid & bank_address.symbol = s & bank_address.expected != owner[s])
  end;
cover "RB of an abandoned slot read"
  bank_address.valid & !finished[bank_address.symbol] & !ingest.active
  & bank_address.expected = pack_version[bank_address.symbol];
cover "record across both groups read"
  bank_address.valid & first_word(bank_address.entry) != last_word(bank_address.entry);
