-- SIZES
const
  Channels : 4;       -- four keep a read waiting three cycles
  Stages : 4;
  Modulus : 8;        -- above the words of one channel in flight
  MaxReadWait : 3;    -- write-backs ahead of a word that needs a read

-- FAULT SWITCHES
const
  NoForwarding : false;
  AdjacentOnly : false;
  NoResetSweep : false;
  ReadNotHeld : false;
  StallAll : false;

type
  channel_t : 0..Channels-1;
  choice_t : 0..Channels;       -- Channels means no word
  count_t : 0..Modulus-1;
  stage_t : 1..Stages;
  wait_t : 0..MaxReadWait;
  sweep_t : 0..Channels;        -- Channels means done

  -- A context is reduced to the number of words of its channel that it has seen, once
  -- for the stuffing fields (updated in stage 2) and once for the CRC and length fields
  -- (stage 3). A word must find both equal to its own count.
  word_t : record
    valid : boolean;
    channel : channel_t;
    count : count_t;            -- earlier words of the channel
    stuffing : count_t;         -- undefined until known
    crc : count_t;              -- undefined until known
    read : boolean;             -- needs a context read (stage 1)
    wait : wait_t;              -- edges spent waiting for the read (stage 1)
  end;

  context_t : record
    stuffing : count_t;
    crc : count_t;
  end;

var
  feed : word_t;                          -- head of the feed queue
  stage : array [stage_t] of word_t;
  memory : array [channel_t] of context_t;
  issued : array [channel_t] of count_t;  -- count of the channel's next word
  sweep : sweep_t;

-- HELPERS
function Plus(x : count_t) : count_t;
begin
  return (x + 1) % Modulus;
end;

function Minus(x : count_t) : count_t;
begin
  return (x + Modulus - 1) % Modulus;
end;

procedure ClearWord(var w : word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure ShiftWord(var w : word_t; c : channel_t);
begin
  if w.valid & w.channel = c then
    w.count := Minus(w.count);
    if !isundefined(w.stuffing) then w.stuffing := Minus(w.stuffing); end;
    if !isundefined(w.crc) then w.crc := Minus(w.crc); end;
  end;
end;

-- Youngest word older than stage s with the same channel, 0 when there is none.
function Older(s : stage_t; c : channel_t) : 0..Stages;
begin
  for t : stage_t do
    if t > s & stage[t].valid & stage[t].channel = c then
      return t;
    end;
  end;
  return 0;
end;

function Holds(c : channel_t; first : stage_t; last : stage_t) : boolean;
begin
  for s : stage_t do
    if s >= first & s <= last & stage[s].valid & stage[s].channel = c then
      return true;
    end;
  end;
  return false;
end;

function InPipeline(c : channel_t) : boolean;
begin
  return Holds(c, 1, Stages);
end;

-- RESET
procedure Reset(sweeping : boolean);
begin
  ClearWord(feed);
  for s : stage_t do
    ClearWord(stage[s]);
  end;
  for c : channel_t do
    undefine memory[c];
    issued[c] := 0;
  end;
  if sweeping then
    sweep := 0;
  else
    sweep := Channels;
  end;
end;

startstate "release of rst_n"
  Reset(true);
end;

-- ONE CLK_D4 EDGE
procedure Edge(ready : boolean; arrival : choice_t);
var
  next : array [stage_t] of word_t;
  accesses : 0..3;
  head : word_t;
  leaving : word_t;
  write_back : boolean;
  advance : boolean;
  take : boolean;
  moving : boolean;
  source : 0..Stages;
begin
  next := stage;
  head := feed;
  leaving := stage[Stages];
  accesses := 0;
  write_back := false;
  take := false;

  -- sweep
  if sweep < Channels then
    memory[sweep].stuffing := 0;
    memory[sweep].crc := 0;
    sweep := sweep + 1;
    accesses := accesses + 1;
  end;

  -- stage 1 holds a word that needs a read while a write-back is done
  moving := ready & sweep = Channels;
  if moving then
    write_back := leaving.valid;
    if write_back then
      write_back := !Holds(leaving.channel, 1, Stages - 1);
    end;
    advance := !(stage[1].valid & stage[1].read & write_back) | ReadNotHeld;
    if StallAll & !advance then
      assert stage[1].wait < MaxReadWait "deadlock: word waits too long for its read";
      stage[1].wait := stage[1].wait + 1;
      moving := false;
    end;
  end;

  if moving then
    take := head.valid & advance;
    if take & write_back & head.channel = leaving.channel & !NoForwarding then
      write_back := false;
    end;

    -- stage 4 leaves
    if leaving.valid then
      assert leaving.count = 0 "order: a word of the channel left out of order";
      if write_back then
        memory[leaving.channel].stuffing := leaving.stuffing;
        memory[leaving.channel].crc := leaving.crc;
        accesses := accesses + 1;
      end;
    end;

    -- stage 3 to 4, CRC and length
    next[4] := stage[3];
    if stage[3].valid then
      assert !isundefined(stage[3].crc) "data: no CRC state in stage 3";
      assert stage[3].crc = stage[3].count "data: stale CRC state in stage 3";
      next[4].crc := Plus(stage[3].crc);
    end;

    -- stage 2 to 3, stuffing
    next[3] := stage[2];
    if stage[2].valid then
      assert !isundefined(stage[2].stuffing) "data: no stuffing state in stage 2";
      assert stage[2].stuffing = stage[2].count "data: stale stuffing state in stage 2";
      next[3].stuffing := Plus(stage[2].stuffing);
      source := Older(2, stage[2].channel);
      if NoForwarding | (AdjacentOnly & source != 3) then
        source := 0;
      end;
      if source = 3 then
        next[3].crc := Plus(stage[3].crc);
      elsif source = 4 then
        next[3].crc := stage[4].crc;
      end;
    end;

    -- stage 1 to 2, context read or forwarded
    if stage[1].valid & advance then
      next[2] := stage[1];
      next[2].read := false;
      next[2].wait := 0;
      source := Older(1, stage[1].channel);
      if NoForwarding | (AdjacentOnly & source != 2) then
        source := 0;
      end;
      if source = 2 then
        next[2].stuffing := Plus(stage[2].stuffing);
        undefine next[2].crc;
      elsif source = 3 then
        next[2].stuffing := stage[3].stuffing;
        next[2].crc := Plus(stage[3].crc);
      elsif source = 4 then
        next[2].stuffing := stage[4].stuffing;
        next[2].crc := stage[4].crc;
      elsif stage[1].read then
        assert !isundefined(memory[stage[1].channel].stuffing) "data: context read before the sweep wrote it";
        next[2].stuffing := memory[stage[1].channel].stuffing;
        next[2].crc := memory[stage[1].channel].crc;
        accesses := accesses + 1;
      end;
    elsif stage[1].valid then
      ClearWord(next[2]);
      assert stage[1].wait < MaxReadWait "deadlock: word waits too long for its read";
      next[1].wait := stage[1].wait + 1;
    else
      ClearWord(next[2]);
    end;

    -- feed head to stage 1
    if take then
      next[1] := head;
      next[1].wait := 0;
      next[1].read := !InPipeline(head.channel) | NoForwarding;
      if !NoForwarding & !Holds(head.channel, 1, Stages - 1) & leaving.valid & leaving.channel = head.channel then
        next[1].read := false;
        next[1].stuffing := leaving.stuffing;
        next[1].crc := leaving.crc;
      end;
      ClearWord(head);
    elsif stage[1].valid & advance then
      ClearWord(next[1]);
    end;

    stage := next;

    -- Every count of the channel whose word left drops by one, which keeps the
    -- counts small and gives the oldest word in flight count 0.
    if leaving.valid then
      for s : stage_t do
        ShiftWord(stage[s], leaving.channel);
      end;
      ShiftWord(head, leaving.channel);
      issued[leaving.channel] := Minus(issued[leaving.channel]);
      if !isundefined(memory[leaving.channel].stuffing) then
        memory[leaving.channel].stuffing := Minus(memory[leaving.channel].stuffing);
        memory[leaving.channel].crc := Minus(memory[leaving.channel].crc);
      end;
    end;
  end;

  assert accesses <= 1 "port: context memory used twice in one cycle";

  -- next word of the feed queue, none during the sweep
  if !head.valid & arrival < Channels & sweep = Channels then
    head.valid := true;
    head.channel := arrival;
    head.count := issued[arrival];
    undefine head.stuffing;
    undefine head.crc;
    head.read := false;
    head.wait := 0;
    issued[arrival] := Plus(issued[arrival]);
  end;
  feed := head;
end;

-- RULES
ruleset arrival : choice_t do
  rule "edge, record_ready high"
    true
  ==>
  begin
    Edge(true, arrival);
  end;

  rule "edge, record_ready low"
    true
  ==>
  begin
    Edge(false, arrival);
  end;
end;

rule "frame soft reset"
  true
==>
begin
  Reset(!NoResetSweep);
end;

-- PROPERTIES
invariant "order: oldest word in flight has count 0"
  forall c : channel_t do
    forall s : stage_t do
      (stage[s].valid & stage[s].channel = c & Older(s, c) = 0) -> stage[s].count = 0
    end
  end;

invariant "data: an idle channel's context is its word count"
  sweep < Channels | forall c : channel_t do
    (!InPipeline(c) & !(feed.valid & feed.channel = c)) ->
      (!isundefined(memory[c].stuffing) & memory[c].stuffing = 0 & memory[c].crc = 0 & issued[c] = 0)
  end;

liveness "deadlock: the pipeline can always drain"
  sweep = Channels & !feed.valid & forall s : stage_t do !stage[s].valid end;
