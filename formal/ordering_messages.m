-- Memory ordering messages

const
  -- scaled geometry, as in the pipeline model
  SYMBOLS: 2;
  RBS: 3;
  WORD_UNITS: 4;
  ROW_WORDS: 3;
  GROUP_BANKS: 2;
  BANK_ROWS: 1;
  QUEUE_DEPTH: 2;
  LAYOUTS: 3;
  LAST_VERSION: 2;

  -- link depths
  WRITE_LINK: 2;
  READ_LINK: 2;

  -- deliberately broken variants, all 0 in the checked model
  BROKEN_LATE_CLEAR: 0;
  BROKEN_NO_DROP_ON_CLEAR: 0;
  BROKEN_COMMIT_AT_ENQUEUE: 0;
  BROKEN_REUSE: 0;
  BROKEN_UNORDERED_READS: 0;
  BROKEN_NO_FLUSH: 0;
  BROKEN_NO_STALE: 0;
  BROKEN_CLEAR_AT_RB0_ONLY: 0;
  BROKEN_WAIT_ON_FAULT: 0;
  BROKEN_FAULT_AT_ABANDON: 0;

  -- records an attempt has taken before its abandon is sent in order; 1 is the fault first found
  IN_ORDER_ABANDON_RECORDS: 2;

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
  layout_t: 0..LAYOUTS - 1;

  entry_t: record
    version: version_t;
    offset: unit_t;
    width: width_t;
  end;

  kind_t: enum { CLEAR_MESSAGE, WORD_MESSAGE, ABANDON_MESSAGE };

  -- packer to write stage, in order
  write_message_t: record
    kind: kind_t;
    symbol: symbol_t;
    word: word_t;
    commit: count_t;
    version: version_t;
  end;

  -- packer to index
  index_message_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    entry: entry_t;
  end;

  -- sequencer to index, and index to bank stage
  read_message_t: record
    symbol: symbol_t;
    rb: rb_t;
    expected: version_t;
    newest: version_t;
    first: boolean;
    last: boolean;
    entry: entry_t;
  end;

  queue_entry_t: record
    abandon: boolean;
    symbol: symbol_t;
    word: word_t;
    commit: count_t;
    version: version_t;
  end;

  descriptor_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
    last: rb_t;
    first: boolean;
  end;

  held_t: record
    valid: boolean;
    bank: bank_t;
    address: address_t;
    version: version_t;
  end;

  output_t: record
    valid: boolean;
    symbol: symbol_t;
    rb: rb_t;
  end;

  -- ingest to write stage
  start_message_t: record
    valid: boolean;
    symbol: symbol_t;
    version: version_t;
  end;

var
  -- ingest and packer
  active: boolean;
  ingest_symbol: symbol_t;
  ingest_layout: layout_t;
  ingest_rb: count_t;
  ingest_version: version_t;
  started: array [symbol_t] of version_t;
  finished: array [symbol_t] of boolean;

  -- links
  start_link: start_message_t;
  write_link: array [0..WRITE_LINK - 1] of write_message_t;
  write_fill: 0..WRITE_LINK;
  index_link: index_message_t;
  read_link: array [0..READ_LINK - 1] of read_message_t;
  read_fill: 0..READ_LINK;
  data_link: array [0..READ_LINK - 1] of read_message_t;
  data_fill: 0..READ_LINK;

  -- write stage
  owner: array [symbol_t] of version_t;
  next_word: array [symbol_t] of word_t;
  queue: array [0..QUEUE_DEPTH - 1] of queue_entry_t;
  fill: 0..QUEUE_DEPTH;
  count: array [symbol_t] of count_t;
  stale: array [symbol_t] of boolean;
  fault: array [symbol_t] of boolean;

  -- ghosts: the latest start applied, and the attempt that the count belongs to
  newest: array [symbol_t] of version_t;
  count_owner: array [symbol_t] of version_t;

  -- index
  index: array [symbol_t] of array [rb_t] of entry_t;
  index_next: array [symbol_t] of count_t;

  -- banks
  bank: array [group_t] of array [bank_t] of array [address_t] of version_t;
  held: array [group_t] of held_t;

  -- sequencer and output
  descriptor: descriptor_t;
  last_out: output_t;

-- Address arithmetic and layout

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

-- Timing facts of the pipeline, taken here as ordering rules

-- A read of symbol s issued under an older slot is still on its way to the index.
function old_index_read(s: symbol_t; v: version_t): boolean;
begin
  return exists i: 0..READ_LINK - 1 do
    i < read_fill & read_link[i].symbol = s & read_link[i].expected < v
  end;
end;

-- A read of symbol s issued under an older slot has not yet read the banks.
function old_bank_read(s: symbol_t; v: version_t): boolean;
begin
  return old_index_read(s, v) | exists i: 0..READ_LINK - 1 do
    i < data_fill & data_link[i].symbol = s & data_link[i].expected < v
  end;
end;

-- Link procedures

procedure send_write(k: kind_t; s: symbol_t; w: word_t; c: count_t; v: version_t);
begin
  assert write_fill < WRITE_LINK "write link overflow";
  write_link[write_fill].kind := k;
  write_link[write_fill].symbol := s;
  if k = WORD_MESSAGE then
    write_link[write_fill].word := w;
    write_link[write_fill].commit := c;
  end;
  write_link[write_fill].version := v;
  write_fill := write_fill + 1;
end;

procedure pop_write();
begin
  for i: 0..WRITE_LINK - 2 do
    if i + 1 < write_fill then
      write_link[i] := write_link[i + 1];
    end;
  end;
  undefine write_link[write_fill - 1];
  write_fill := write_fill - 1;
end;

procedure pop_read(i: 0..READ_LINK - 1);
begin
  for k: 0..READ_LINK - 2 do
    if k >= i & k + 1 < read_fill then
      read_link[k] := read_link[k + 1];
    end;
  end;
  undefine read_link[read_fill - 1];
  read_fill := read_fill - 1;
end;

procedure pop_data(i: 0..READ_LINK - 1);
begin
  for k: 0..READ_LINK - 2 do
    if k >= i & k + 1 < data_fill then
      data_link[k] := data_link[k + 1];
    end;
  end;
  undefine data_link[data_fill - 1];
  data_fill := data_fill - 1;
end;

function attempts(s: symbol_t): version_t;
begin
  if s = 0 then
    return LAST_VERSION;
  end;
  return 1;
end;

startstate
begin
  active := false;
  undefine ingest_symbol;
  undefine ingest_layout;
  undefine ingest_rb;
  undefine ingest_version;
  undefine start_link;
  start_link.valid := false;
  undefine write_link;
  write_fill := 0;
  undefine index_link;
  index_link.valid := false;
  undefine read_link;
  read_fill := 0;
  undefine data_link;
  data_fill := 0;
  undefine queue;
  fill := 0;
  undefine held;
  for g: group_t do
    held[g].valid := false;
  end;
  undefine descriptor;
  descriptor.valid := false;
  undefine last_out;
  last_out.valid := false;
  for s: symbol_t do
    started[s] := 0;
    finished[s] := false;
    owner[s] := 0;
    next_word[s] := 0;
    count[s] := 0;
    stale[s] := false;
    fault[s] := false;
    newest[s] := 0;
    count_owner[s] := 0;
    index_next[s] := 0;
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

-- Ingest: first subcarrier of a symbol, sent straight to the write stage. Symbol 0 has up to
-- two attempts in any layout, and symbol 1 one, with records of 3 units.
ruleset s: symbol_t; l: layout_t do
rule "ingest starts a symbol"
  !active & !start_link.valid & started[s] < attempts(s) & (s = 0 | l = 1)
==>
begin
  active := true;
  ingest_symbol := s;
  ingest_layout := l;
  ingest_rb := 0;
  started[s] := started[s] + 1;
  ingest_version := started[s];
  finished[s] := false;
  start_link.valid := true;
  start_link.symbol := s;
  start_link.version := started[s];
end;
end;

-- Ingest: sideband fault between RBs; the partial word is dropped. An attempt that has taken two
-- records is closed in order behind its words; its clear has reached the write stage, since the
-- packer takes a record only with the link empty. An attempt with fewer records has no full word
-- and is marked in fault at once.
rule "ingest abandons the symbol"
  active & ingest_symbol = 0 & !start_link.valid
  & (ingest_rb < IN_ORDER_ABANDON_RECORDS | write_fill < WRITE_LINK)
==>
var
  s: symbol_t;
begin
  s := ingest_symbol;
  if ingest_rb >= IN_ORDER_ABANDON_RECORDS & BROKEN_FAULT_AT_ABANDON = 0 then
    send_write(ABANDON_MESSAGE, s, 0, 0, ingest_version);
  else
    count[s] := 0;
    stale[s] := true;
    fault[s] := true;
    if ingest_version > count_owner[s] then
      count_owner[s] := ingest_version;
    end;
  end;
  active := false;
  undefine ingest_symbol;
  undefine ingest_layout;
  undefine ingest_rb;
  undefine ingest_version;
end;

-- Ingest: RB 0 of symbol 0 arrives without its first subcarrier and is discarded. It clears the
-- count and marks the symbol in fault at once, like a start of an attempt that is abandoned at once.
ruleset s: symbol_t do
rule "ingest discards RB 0 for want of its first subcarrier"
  !active & !start_link.valid & s = 0 & started[s] < attempts(s)
==>
begin
  started[s] := started[s] + 1;
  finished[s] := false;
  newest[s] := started[s];
  count_owner[s] := started[s];
  count[s] := 0;
  stale[s] := true;
  fault[s] := true;
end;
end;

-- Write stage takes a start: the count is cleared and its commits are blocked
rule "write stage takes a start"
  start_link.valid
==>
var
  m: start_message_t;
begin
  m := start_link;
  undefine start_link;
  start_link.valid := false;
  newest[m.symbol] := m.version;
  if BROKEN_CLEAR_AT_RB0_ONLY = 0 then
    if m.version <= count_owner[m.symbol] then
      error "write stage: start of an attempt that does not follow the count's owner";
    end;
    count[m.symbol] := 0;
    stale[m.symbol] := true;
    count_owner[m.symbol] := m.version;
  end;
  fault[m.symbol] := false;
end;

-- Packer takes the next record and sends its clear, index entry and words.
-- RB 0 waits for its start to reach the write stage.
rule "packer takes a record"
  active & write_fill = 0 & !index_link.valid & (ingest_rb != 0 | !start_link.valid)
==>
var
  r: rb_t;
  s: symbol_t;
  v: version_t;
  offset: unit_t;
  width: width_t;
  end_unit: unit_t;
  done_word: word_t;
  commit: count_t;
  completes: boolean;
begin
  r := ingest_rb;
  s := ingest_symbol;
  v := ingest_version;
  if r = 0 & BROKEN_LATE_CLEAR = 0 then
    send_write(CLEAR_MESSAGE, s, 0, 0, v);
  end;
  offset := record_offset(ingest_layout, r);
  width := record_width(ingest_layout, r);

  -- index entry
  index_link.valid := true;
  index_link.symbol := s;
  index_link.rb := r;
  index_link.entry.version := v;
  index_link.entry.offset := offset;
  index_link.entry.width := width;

  -- full word and flush word
  end_unit := offset + width;
  done_word := offset / WORD_UNITS;
  completes := end_unit >= WORD_UNITS * (done_word + 1);
  if end_unit = WORD_UNITS * (done_word + 1) then
    commit := r + 1;
  else
    commit := r;
  end;
  if completes then
    send_write(WORD_MESSAGE, s, done_word, commit, v);
  end;
  if BROKEN_LATE_CLEAR = 1 & r = 1 then
    send_write(CLEAR_MESSAGE, s, 0, 0, v);
  end;
  if r = RBS - 1 & end_unit % WORD_UNITS != 0 & BROKEN_NO_FLUSH = 0 then
    if completes then
      send_write(WORD_MESSAGE, s, done_word + 1, RBS, v);
    else
      send_write(WORD_MESSAGE, s, done_word, RBS, v);
    end;
  end;

  if r = RBS - 1 then
    finished[s] := true;
    active := false;
    undefine ingest_symbol;
    undefine ingest_layout;
    undefine ingest_rb;
    undefine ingest_version;
  else
    ingest_rb := r + 1;
  end;
end;

-- Write stage takes a message from the packer
rule "write stage takes a message"
  write_fill > 0 & (write_link[0].kind = CLEAR_MESSAGE | fill < QUEUE_DEPTH)
==>
var
  m: write_message_t;
  keep: 0..QUEUE_DEPTH;
begin
  m := write_link[0];
  pop_write();
  if m.kind = CLEAR_MESSAGE then
    if m.version <= owner[m.symbol] then
      error "write stage: clear of a slot that does not follow the owner";
    end;
    count[m.symbol] := 0;
    stale[m.symbol] := false;
    owner[m.symbol] := m.version;
    if m.version > count_owner[m.symbol] then
      count_owner[m.symbol] := m.version;
    end;
    next_word[m.symbol] := 0;
    if BROKEN_NO_DROP_ON_CLEAR = 0 then
      keep := 0;
      for i: 0..QUEUE_DEPTH - 1 do
        if i < fill then
          if queue[i].symbol != m.symbol then
            queue[keep] := queue[i];
            keep := keep + 1;
          end;
        end;
      end;
      for i: 0..QUEUE_DEPTH - 1 do
        if i >= keep then
          undefine queue[i];
        end;
      end;
      fill := keep;
    end;
  elsif m.kind = ABANDON_MESSAGE then
    queue[fill].abandon := true;
    queue[fill].symbol := m.symbol;
    queue[fill].version := m.version;
    fill := fill + 1;
  else
    if m.version != owner[m.symbol] | m.word != next_word[m.symbol] then
      error "write stage: word of a slot or position that it does not expect";
    end;
    next_word[m.symbol] := m.word + 1;
    queue[fill].abandon := false;
    queue[fill].symbol := m.symbol;
    queue[fill].word := m.word;
    queue[fill].commit := m.commit;
    queue[fill].version := m.version;
    fill := fill + 1;
    if BROKEN_COMMIT_AT_ENQUEUE = 1 & !stale[m.symbol] then
      count[m.symbol] := m.commit;
    end;
  end;
end;

-- The index holds every entry that a commit covers.
function entries_written(s: symbol_t; c: count_t; v: version_t): boolean;
begin
  return forall r: rb_t do r < c -> index[s][r].version = v end;
end;

-- Does the head's commit reach the count?
function head_commits(): boolean;
begin
  return BROKEN_COMMIT_AT_ENQUEUE = 0 & (!stale[queue[0].symbol] | BROKEN_NO_STALE = 1);
end;

-- Write stage: an abandon at the head marks its symbol in fault unless a later start made it stale
rule "write stage takes an abandon"
  fill > 0 & queue[0].abandon
==>
begin
  if !stale[queue[0].symbol] then
    fault[queue[0].symbol] := true;
  end;
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < fill then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[fill - 1];
  fill := fill - 1;
end;

-- Write stage: the head takes its bank and, unless its symbol is stale, its commit in one step
rule "write stage writes the head"
  fill > 0 & !queue[0].abandon & !old_bank_read(queue[0].symbol, queue[0].version)
  & (!head_commits() | queue[0].version != count_owner[queue[0].symbol]
     | entries_written(queue[0].symbol, queue[0].commit, queue[0].version))
==>
var
  head: queue_entry_t;
  g: group_t;
  b: bank_t;
  a: address_t;
begin
  head := queue[0];
  g := word_group(head.word);
  b := word_bank(head.word);
  a := word_address(head.symbol, head.word);
  if head.version < bank[g][b][a] then
    error "older slot's word overwrites a newer slot's word";
  end;
  bank[g][b][a] := head.version;
  if head_commits() then
    if head.version != count_owner[head.symbol] then
      error "commit from a slot that does not own the count";
    end;
    if head.commit < count[head.symbol] then
      error "commit count would fall";
    end;
    count[head.symbol] := head.commit;
  end;
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < fill then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[fill - 1];
  fill := fill - 1;
end;

-- Index applies an entry write, after the clear of its slot has reached the write stage
rule "index writes an entry"
  index_link.valid
  & (owner[index_link.symbol] >= index_link.entry.version | BROKEN_LATE_CLEAR = 1)
  & !old_index_read(index_link.symbol, index_link.entry.version)
==>
var
  m: index_message_t;
begin
  m := index_link;
  if m.entry.version = index[m.symbol][m.rb].version then
    if m.rb != index_next[m.symbol] then
      error "index: entry of an RB that it does not expect";
    end;
  elsif m.entry.version > index[m.symbol][m.rb].version then
    if m.rb = 0 then
      index_next[m.symbol] := 0;
    elsif m.rb != index_next[m.symbol] then
      error "index: entry of an RB that it does not expect";
    end;
  else
    error "index: entry of an older slot";
  end;
  index[m.symbol][m.rb] := m.entry;
  index_next[m.symbol] := m.rb + 1;
  undefine index_link;
  index_link.valid := false;
end;

-- Descriptor accepted: RB 0, 1 or 2 alone, or RBs 0 to 2
ruleset s: symbol_t; k: 0..3 do
rule "descriptor accepted"
  !descriptor.valid
==>
begin
  descriptor.valid := true;
  descriptor.symbol := s;
  descriptor.first := true;
  if k = 3 then
    descriptor.rb := 0;
    descriptor.last := RBS - 1;
  else
    descriptor.rb := k;
    descriptor.last := k;
  end;
end;
end;

-- Sequencer issues a committed RB
rule "sequencer issues an RB"
  descriptor.valid & descriptor.rb < count[descriptor.symbol] & read_fill < READ_LINK
==>
begin
  read_link[read_fill].symbol := descriptor.symbol;
  read_link[read_fill].rb := descriptor.rb;
  read_link[read_fill].expected := count_owner[descriptor.symbol];
  read_link[read_fill].newest := newest[descriptor.symbol];
  read_link[read_fill].first := descriptor.first;
  read_link[read_fill].last := descriptor.rb = descriptor.last;
  undefine read_link[read_fill].entry;
  read_fill := read_fill + 1;
  if descriptor.rb = descriptor.last then
    undefine descriptor;
    descriptor.valid := false;
  else
    descriptor.rb := descriptor.rb + 1;
    descriptor.first := false;
  end;
end;

-- The attempt that owns the count can still commit: it is being ingested, or a word of it is on its way
function owner_can_commit(s: symbol_t): boolean;
begin
  return (active & ingest_symbol = s & ingest_version = count_owner[s])
       | (exists i: 0..WRITE_LINK - 1 do
            i < write_fill & write_link[i].kind = WORD_MESSAGE & write_link[i].symbol = s
            & write_link[i].version = count_owner[s] end)
       | (exists i: 0..QUEUE_DEPTH - 1 do
            i < fill & !queue[i].abandon & queue[i].symbol = s & queue[i].version = count_owner[s] end);
end;

-- Sequencer ends the descriptor with an error beat at an RB that its faulted symbol will not commit.
-- The beat carries no data and keeps its place behind the RBs before it, so it is taken here once
-- they have left.
rule "sequencer issues an error beat"
  descriptor.valid & descriptor.rb >= count[descriptor.symbol] & fault[descriptor.symbol]
  & read_fill = 0 & data_fill = 0 & BROKEN_WAIT_ON_FAULT = 0
==>
begin
  if owner_can_commit(descriptor.symbol) then
    error "error beat for an RB that its attempt can still commit";
  end;
  if descriptor.first then
    if last_out.valid then
      error "RB out of order: a new descriptor before the last one ended";
    end;
  elsif !(last_out.valid & last_out.symbol = descriptor.symbol & last_out.rb + 1 = descriptor.rb) then
    error "RB out of order or missing";
  end;
  undefine last_out;
  last_out.valid := false;
  undefine descriptor;
  descriptor.valid := false;
end;

-- Index reads the entry for the oldest request
rule "index reads an entry"
  read_fill > 0 & data_fill < READ_LINK
==>
var
  m: read_message_t;
begin
  m := read_link[0];
  pop_read(0);
  m.entry := index[m.symbol][m.rb];
  data_link[data_fill] := m;
  data_fill := data_fill + 1;
end;

-- Bank stage reads the words of a record and returns it
ruleset i: 0..READ_LINK - 1 do
rule "bank stage returns an RB"
  i < data_fill & (i = 0 | BROKEN_UNORDERED_READS = 1)
==>
var
  m: read_message_t;
  g: group_t;
  version: version_t;
  last_needed: word_t;
begin
  m := data_link[i];
  pop_data(i);
  if m.entry.version != m.expected then
    error "data: index entry is not the committed record's";
  end;
  last_needed := (m.entry.offset + m.entry.width - 1) / WORD_UNITS;
  for w: word_t do
    if w >= m.entry.offset / WORD_UNITS & (w <= last_needed | (BROKEN_REUSE = 1 & w = m.entry.offset / WORD_UNITS + 1)) then
      g := word_group(w);
      if BROKEN_REUSE = 1 & held[g].valid & held[g].bank = word_bank(w) & held[g].address = word_address(m.symbol, w) then
        version := held[g].version;
      else
        version := bank[g][word_bank(w)][word_address(m.symbol, w)];
        if BROKEN_REUSE = 1 then
          held[g].valid := true;
          held[g].bank := word_bank(w);
          held[g].address := word_address(m.symbol, w);
          held[g].version := version;
        end;
      end;
      if w <= last_needed & version != m.expected then
        error "data: stale or mixed word in a returned RB";
      end;
    end;
  end;
  if m.entry.version != m.newest then
    error "data: RB issued after its symbol's first subcarrier returns an older slot's record";
  end;
  if m.first then
    if last_out.valid then
      error "RB out of order: a new descriptor before the last one ended";
    end;
  elsif !(last_out.valid & last_out.symbol = m.symbol & last_out.rb + 1 = m.rb) then
    error "RB out of order or missing";
  end;
  undefine last_out;
  last_out.valid := false;
  if !m.last then
    last_out.valid := true;
    last_out.symbol := m.symbol;
    last_out.rb := m.rb;
  end;
end;
end;

-- No rule is needed for a quiet end: a waiting RB is always committed or ended by an error beat,
-- so a state in which a descriptor waits and nothing else can happen is a deadlock.

-- A finished attempt is fully committed once its words have left the link and the queue
invariant "finished symbol fully committed"
  forall s: symbol_t do
    (finished[s]
      & !(exists i: 0..WRITE_LINK - 1 do i < write_fill & write_link[i].symbol = s end)
      & !(exists i: 0..QUEUE_DEPTH - 1 do i < fill & queue[i].symbol = s end))
    -> count[s] = RBS
  end;

cover "word queued for a symbol that is cleared"
  write_fill > 0 & write_link[0].kind = CLEAR_MESSAGE
  & exists i: 0..QUEUE_DEPTH - 1 do i < fill & queue[i].symbol = write_link[0].symbol end;
cover "word of an older attempt queued while its symbol is stale"
  exists i: 0..QUEUE_DEPTH - 1 do
    i < fill & stale[queue[i].symbol] & queue[i].version < count_owner[queue[i].symbol]
  end;
cover "clear of an attempt after the start of the next"
  write_fill > 0 & write_link[0].kind = CLEAR_MESSAGE
  & write_link[0].version < count_owner[write_link[0].symbol];
cover "read of the old slot in flight over a start"
  exists i: 0..READ_LINK - 1 do
    (i < read_fill & read_link[i].expected < count_owner[read_link[i].symbol])
    | (i < data_fill & data_link[i].expected < count_owner[data_link[i].symbol])
  end;
cover "two words queued" fill = 2;
cover "abandon queued behind a word of its attempt"
  fill = 2 & !queue[0].abandon & queue[1].abandon & queue[0].symbol = queue[1].symbol;
cover "abandon overtaken by a later start"
  fill > 0 & queue[0].abandon & stale[queue[0].symbol];
cover "error beat due at an RB of a committed prefix"
  descriptor.valid & fault[descriptor.symbol] & descriptor.rb >= count[descriptor.symbol] & count[descriptor.symbol] > 0;
