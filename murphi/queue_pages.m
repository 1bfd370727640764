-- SIZES
const
  Pages : 4;
  PageWords : 2;
  Channels : 2;
  BufferSize : 3;     -- free-page buffer, 8 in the design
  SpillAt : 3;        -- 7 in the design
  RefillAt : 1;       -- 1 in the design
  Modulus : 16;       -- larger than the words one channel can store

-- FAULT SWITCHES
const
  HoldAtInput : false;
  KeepEndedTail : false;
  DeferredLink : false;
  NoSnoop : false;
  EarlyFull : false;
  NoSpill : false;

type
  page_t : scalarset(Pages);
  word_index_t : 0..PageWords-1;
  word_count_t : 0..PageWords;
  channel_t : 0..Channels-1;   -- engine e feeds channel e
  count_t : 0..Modulus-1;
  buffer_count_t : 0..Pages;
  list_index_t : 0..Pages-1;
  list_count_t : 0..Pages;

  owner_kind_t : enum { Buffer, List, Released, Channel };
  owner_t : record
    kind : owner_kind_t;
    channel : channel_t;        -- Channel only
  end;

  stored_word_t : record        -- ghost, compared at the egress
    count : count_t;            -- words of the channel stored before it and not yet sent
    sof : boolean;
    eof : boolean;
  end;

  descriptor_t : record
    next : page_t;
    last : word_index_t;
    end_of_frame : boolean;
    start : boolean;
    written : boolean;          -- ghost
  end;

  record_t : record
    valid : boolean;
    data : boolean;             -- false: end record with no bytes
    sof : boolean;
    eof : boolean;
  end;

  channel_state_t : record
    -- engine
    engine_in_frame : boolean;
    input : record_t;           -- record at the queue manager input
    -- writer
    open : boolean;
    dropping : boolean;
    tail_valid : boolean;
    tail_page : page_t;
    tail_words : word_count_t;
    tail_start : boolean;
    tail_ended : boolean;
    held : boolean;             -- newest stored word not yet eligible
    stored : count_t;           -- ghost
    -- egress
    head_valid : boolean;
    head_page : page_t;
    head_index : word_count_t;
    head_waiting : boolean;     -- descriptor read in flight
    head_copy : descriptor_t;   -- undefined while the head page is the tail
    egress_in_frame : boolean;  -- ghost
  end;

  page_message_t : record
    valid : boolean;
    page : page_t;
    channel : channel_t;
  end;

var
  owner : array [page_t] of owner_t;
  words : array [page_t] of array [word_index_t] of stored_word_t;
  descriptor : array [page_t] of descriptor_t;
  in_buffer : array [page_t] of boolean;
  list : array [list_index_t] of page_t;
  list_read : list_index_t;
  list_write : list_index_t;
  list_count : list_count_t;
  release : page_message_t;         -- egress to buffer
  link : record                     -- writer to port, only with DeferredLink
    valid : boolean;
    page : page_t;
    descriptor : descriptor_t;
  end;
  read_request : page_message_t;    -- egress to port
  channel : array [channel_t] of channel_state_t;

-- HELPERS
function BufferCount() : buffer_count_t;
var n : buffer_count_t;
begin
  n := 0;
  for p : page_t do
    if in_buffer[p] then n := n + 1; end;
  end;
  return n;
end;

function FreeElsewhere() : boolean;
begin
  return !EarlyFull & (list_count > 0 | release.valid);
end;

function Owns(p : page_t; c : channel_t) : boolean;
begin
  return owner[p].kind = Channel & owner[p].channel = c;
end;

function Live(c : channel_t) : boolean;
begin
  return channel[c].tail_valid & channel[c].head_page = channel[c].tail_page;
end;

function HeadWords(c : channel_t) : word_count_t;
begin
  if Live(c) then
    return channel[c].tail_words;
  else
    return channel[c].head_copy.last + 1;
  end;
end;

function Eligible(c : channel_t) : word_count_t;
begin
  if Live(c) & channel[c].held & !(HoldAtInput & channel[c].input.valid) then
    return channel[c].tail_words - 1;
  end;
  return HeadWords(c);
end;

-- The counts of a channel drop by one at every word it sends, so the next word due
-- always has count 0.
procedure Shift(c : channel_t);
begin
  for p : page_t do
    if Owns(p, c) then
      for i : word_index_t do
        if !isundefined(words[p][i].count) then
          words[p][i].count := (words[p][i].count + Modulus - 1) % Modulus;
        end;
      end;
    end;
  end;
  channel[c].stored := (channel[c].stored + Modulus - 1) % Modulus;
end;

procedure ClearRecord(var r : record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearMessage(var m : page_message_t);
begin
  undefine m;
  m.valid := false;
end;

-- INITIALIZATION SWEEP RESULT
startstate "after the sweep"
var n : 0..Pages;
begin
  undefine words;
  undefine descriptor;
  undefine list;
  n := 0;
  list_write := 0;
  list_read := 0;
  list_count := 0;
  for p : page_t do
    if n < BufferSize then
      in_buffer[p] := true;
      owner[p].kind := Buffer;
    else
      in_buffer[p] := false;
      owner[p].kind := List;
      list[list_write] := p;
      list_write := (list_write + 1) % Pages;
      list_count := list_count + 1;
    end;
    undefine owner[p].channel;
    n := n + 1;
  end;
  ClearMessage(release);
  ClearMessage(read_request);
  undefine link;
  link.valid := false;
  for c : channel_t do
    undefine channel[c];
    channel[c].engine_in_frame := false;
    ClearRecord(channel[c].input);
    channel[c].open := false;
    channel[c].dropping := false;
    channel[c].tail_valid := false;
    channel[c].held := false;
    channel[c].stored := 0;
    channel[c].head_valid := false;
    channel[c].head_waiting := false;
    channel[c].egress_in_frame := false;
  end;
end;

-- ENGINES
ruleset c : channel_t; data : boolean; eof : boolean do
  rule "engine offers a record"
    !channel[c].input.valid & (data | (channel[c].engine_in_frame & eof))
  ==>
  begin
    channel[c].input.valid := true;
    channel[c].input.data := data;
    channel[c].input.sof := !channel[c].engine_in_frame;
    channel[c].input.eof := eof;
    channel[c].engine_in_frame := !eof;
  end;
end;

-- WRITER
procedure EndOnHeldWord(c : channel_t);
begin
  words[channel[c].tail_page][channel[c].tail_words - 1].eof := true;
  channel[c].tail_ended := true;
  channel[c].held := false;
end;

procedure Store(c : channel_t);
var r : record_t;
begin
  r := channel[c].input;
  words[channel[c].tail_page][channel[c].tail_words].count := channel[c].stored;
  words[channel[c].tail_page][channel[c].tail_words].sof := r.sof;
  words[channel[c].tail_page][channel[c].tail_words].eof := r.eof;
  channel[c].stored := (channel[c].stored + 1) % Modulus;
  channel[c].tail_words := channel[c].tail_words + 1;
  channel[c].tail_ended := r.eof;
  channel[c].held := !r.eof;
  channel[c].open := !r.eof;
end;

function NeedsPage(c : channel_t) : boolean;
begin
  return channel[c].input.data & !channel[c].dropping &
         (channel[c].input.sof | channel[c].tail_words = PageWords);
end;

ruleset c : channel_t do
  rule "writer stores a record in the tail page, drops it, or ends the frame"
    channel[c].input.valid & !NeedsPage(c)
  ==>
  var r : record_t;
  begin
    r := channel[c].input;
    if channel[c].dropping then
      channel[c].dropping := !r.eof;
    elsif r.data then
      assert channel[c].open "order: data record outside a frame";
      assert Owns(channel[c].tail_page, c) "ownership: store into a page the channel does not own";
      Store(c);
    else
      assert channel[c].open "order: end record outside a frame";
      EndOnHeldWord(c);
      channel[c].open := false;
    end;
    ClearRecord(channel[c].input);
  end;

  rule "writer finds no free page"
    channel[c].input.valid & NeedsPage(c) & BufferCount() = 0 & !FreeElsewhere()
  ==>
  var r : record_t;
  begin
    r := channel[c].input;
    for p : page_t do
      assert owner[p].kind = Channel "full: frame cut while a page was free";
    end;
    if !r.sof then
      EndOnHeldWord(c);
      channel[c].open := false;
    end;
    channel[c].dropping := !r.eof;
    ClearRecord(channel[c].input);
  end;

  ruleset p : page_t do
    rule "writer allocates a page"
      channel[c].input.valid & NeedsPage(c) & in_buffer[p] & !link.valid
    ==>
    var old : page_t;
        written : descriptor_t;
    begin
      assert owner[p].kind = Buffer "ownership: allocated page not in the buffer";
      in_buffer[p] := false;
      owner[p].kind := Channel;
      owner[p].channel := c;

      -- link the old tail, or start a new chain
      if channel[c].tail_valid then
        old := channel[c].tail_page;
        assert Owns(old, c) "ownership: descriptor written for a page the channel does not own";
        written.next := p;
        written.last := channel[c].tail_words - 1;
        written.end_of_frame := channel[c].tail_ended;
        written.start := channel[c].tail_start;
        written.written := true;
        if DeferredLink then
          link.valid := true;
          link.page := old;
          link.descriptor := written;
        else
          descriptor[old] := written;
        end;
        if channel[c].head_valid & channel[c].head_page = old & !NoSnoop then
          channel[c].head_copy := written;
        end;
      else
        assert !channel[c].head_valid "ownership: head without a tail";
        channel[c].head_valid := true;
        channel[c].head_page := p;
        channel[c].head_index := 0;
        undefine channel[c].head_copy;
      end;

      channel[c].tail_valid := true;
      channel[c].tail_page := p;
      channel[c].tail_words := 0;
      channel[c].tail_start := channel[c].input.sof;
      if channel[c].input.sof & channel[c].open then
        assert false "order: frame started inside a frame";
      end;
      channel[c].open := true;
      Store(c);
      ClearRecord(channel[c].input);
    end;
  end;
end;

-- FREE-PAGE BUFFER AND FREE LIST
ruleset p : page_t do
  rule "port writes a free-list entry"
    !NoSpill & in_buffer[p] & BufferCount() >= SpillAt & list_count < Pages
  ==>
  begin
    in_buffer[p] := false;
    owner[p].kind := List;
    list[list_write] := p;
    list_write := (list_write + 1) % Pages;
    list_count := list_count + 1;
  end;
end;

rule "port reads a free-list entry into the buffer"
  BufferCount() <= RefillAt & list_count > 0
==>
var p : page_t;
begin
  p := list[list_read];
  assert owner[p].kind = List "ownership: free-list entry not owned by the list";
  assert BufferCount() < BufferSize "ownership: free-page buffer overflow";
  undefine list[list_read];
  list_read := (list_read + 1) % Pages;
  list_count := list_count - 1;
  in_buffer[p] := true;
  owner[p].kind := Buffer;
end;

-- A release waits while the buffer is full.
procedure TakeRelease();
begin
  if release.valid & BufferCount() < BufferSize then
    assert owner[release.page].kind = Released "ownership: released page not in flight";
    in_buffer[release.page] := true;
    owner[release.page].kind := Buffer;
    ClearMessage(release);
  end;
end;

rule "buffer takes a waiting released page"
  release.valid & BufferCount() < BufferSize
==>
begin
  TakeRelease();
end;

-- DESCRIPTOR WRITES AND READS
rule "port writes a deferred descriptor"
  link.valid
==>
begin
  assert owner[link.page].kind = Channel "ownership: descriptor written for a free page";
  descriptor[link.page] := link.descriptor;
  undefine link;
  link.valid := false;
end;

rule "port reads a descriptor for the egress"
  read_request.valid
==>
var p : page_t;
    c : channel_t;
begin
  p := read_request.page;
  c := read_request.channel;
  assert Owns(p, c) "ownership: descriptor read for a page the channel does not own";
  assert !isundefined(descriptor[p].written) "data: descriptor read before it was written";
  assert channel[c].head_valid & channel[c].head_waiting & channel[c].head_page = p
    "order: descriptor read that the egress did not expect";
  channel[c].head_copy := descriptor[p];
  channel[c].head_waiting := false;
  ClearMessage(read_request);
end;

-- EGRESS
ruleset c : channel_t do
  rule "egress sends a word"
    channel[c].head_valid & !channel[c].head_waiting &
    channel[c].head_index < Eligible(c)
  ==>
  var p : page_t;
      i : word_index_t;
      sof : boolean;
      eof : boolean;
  begin
    p := channel[c].head_page;
    i := channel[c].head_index;
    assert Owns(p, c) "ownership: egress reads a page the channel does not own";
    assert !isundefined(words[p][i].count) "data: egress reads a word never stored";
    assert words[p][i].count = 0 "data: word lost, repeated or out of order";

    -- start and end from the tail flops or the descriptor copy
    if Live(c) then
      sof := i = 0 & channel[c].tail_start;
      eof := channel[c].tail_ended & i = channel[c].tail_words - 1;
    else
      assert !isundefined(channel[c].head_copy.written) "data: egress has no descriptor for its page";
      sof := i = 0 & channel[c].head_copy.start;
      eof := channel[c].head_copy.end_of_frame & i = channel[c].head_copy.last;
    end;
    assert sof = words[p][i].sof "data: start flag on the wrong word";
    assert eof = words[p][i].eof "data: end flag on the wrong word";
    assert sof = !channel[c].egress_in_frame "order: frame start and end out of step";
    channel[c].egress_in_frame := !eof;

    channel[c].head_index := i + 1;
    Shift(c);
  end;

  rule "egress releases the page it has read"
    channel[c].head_valid & !channel[c].head_waiting & !release.valid & !read_request.valid &
    channel[c].head_index = HeadWords(c) & (!Live(c) | channel[c].tail_ended)
  ==>
  var p : page_t;
  begin
    p := channel[c].head_page;
    assert Owns(p, c) "ownership: release of a page the channel does not own";
    owner[p].kind := Released;
    undefine owner[p].channel;
    undefine words[p];
    undefine descriptor[p];
    release.valid := true;
    release.page := p;
    release.channel := c;
    TakeRelease();

    if Live(c) then
      -- the frame's last page
      channel[c].head_valid := false;
      undefine channel[c].head_page;
      undefine channel[c].head_index;
      if !KeepEndedTail then
        channel[c].tail_valid := false;
        undefine channel[c].tail_page;
        undefine channel[c].tail_words;
      end;
    else
      channel[c].head_page := channel[c].head_copy.next;
      channel[c].head_index := 0;
      undefine channel[c].head_copy;
      if !Live(c) then
        channel[c].head_waiting := true;
        read_request.valid := true;
        read_request.page := channel[c].head_page;
        read_request.channel := c;
      end;
    end;
  end;
end;

function ChainMatches(c : channel_t) : boolean;
var p : page_t;
    n : 0..Pages;
begin
  if !channel[c].head_valid then
    return !channel[c].tail_valid & forall q : page_t do !Owns(q, c) end;
  end;
  if !channel[c].tail_valid then
    return false;
  end;
  p := channel[c].head_page;
  n := 1;
  while p != channel[c].tail_page do
    if !Owns(p, c) | n = Pages then
      return false;
    end;
    if link.valid & link.page = p then
      p := link.descriptor.next;
    elsif isundefined(descriptor[p].written) then
      return false;
    else
      p := descriptor[p].next;
    end;
    n := n + 1;
  end;
  if !Owns(p, c) then
    return false;
  end;
  for q : page_t do
    if Owns(q, c) then
      n := n - 1;
    end;
  end;
  return n = 0;
end;

-- PROPERTIES
invariant "ownership: every page has exactly one owner"
  forall p : page_t do
    (in_buffer[p] = (owner[p].kind = Buffer)) &
    ((release.valid & release.page = p) = (owner[p].kind = Released)) &
    (owner[p].kind = List ->
      exists i : list_index_t do
        (i + Pages - list_read) % Pages < list_count & list[i] = p
      end)
  end;

invariant "ownership: free-list entries are distinct"
  forall i : list_index_t do
    forall j : list_index_t do
      ((i + Pages - list_read) % Pages < list_count &
       (j + Pages - list_read) % Pages < list_count & i != j) -> list[i] != list[j]
    end
  end;

invariant "ownership: a channel's pages are its head-to-tail chain"
  forall c : channel_t do ChainMatches(c) end;

invariant "data: the egress has the descriptor of its page"
  forall c : channel_t do
    (channel[c].head_valid & !channel[c].head_waiting & !Live(c)) ->
      !isundefined(channel[c].head_copy.written)
  end;

liveness "deadlock: every page can return to the free pages"
  forall p : page_t do owner[p].kind = Buffer | owner[p].kind = List end &
  forall c : channel_t do !channel[c].input.valid end;
