-- Invalidation message protocol

const
  PORT_COUNT: 2;
  ITAG_COUNT: 2;
  TAG_COUNT: 2;
  MAX_COUNT: 2;
  REISSUES: 1;
  STAMP_RANGE: 4;

type
  Port: 0..PORT_COUNT-1;
  Itag: 0..ITAG_COUNT-1;
  Tag: scalarset(TAG_COUNT);
  Count: 0..MAX_COUNT;
  Left: 1..MAX_COUNT;
  Sends: 0..2;
  Steps: 0..REISSUES;
  Stamp: 0..STAMP_RANGE-1;
  Mask: 1..(1 << PORT_COUNT) - 1;

  TargetState: enum {NONE, UNSENT, PENDING, ANSWERED, DROPPED};
  Target: record
    state: TargetState;
    itag: Itag;
    steps: Steps;
    reissued: boolean;
  end;

  TagState: enum {IDLE, SENDING, WAITING};
  TagEntry: record
    state: TagState;
    target: array[Port] of Target;
  end;

  ItagState: enum {FREE, BUSY, QUARANTINED};
  MapEntry: record
    state: ItagState;
    tag: Tag;
    expected: Count;
    received: Count;
    parked: boolean;
    stamp: Stamp;
    complete: boolean;
  end;

  -- Sends of one ITAG still being answered, counted by completions to come
  InFlight: record
    owned: array[Left] of Sends;
    orphaned: array[Left] of Sends;
  end;

var
  tags: array[Tag] of TagEntry;
  itags: array[Port] of array[Itag] of MapEntry;
  last_drawn: array[Port] of Itag;
  quiet: boolean;
  resets: boolean;
  answers: array[Port] of array[Itag] of InFlight;
  posted: array[Port] of Stamp;

-- Port 0 answers with CC 1, port 1 with CC 2.
function completion_count(p: Port): Left;
begin
  return p + 1;
end;

-- Stamps are held relative to the port's pd_count, which is therefore 0
function drained(stamp: Stamp): boolean;
begin
  return (STAMP_RANGE - stamp) % STAMP_RANGE < STAMP_RANGE / 2;
end;

function answering(p: Port; i: Itag): boolean;
begin
  return exists left: Left do answers[p][i].owned[left] > 0 end;
end;

function in_flight(p: Port; i: Itag): boolean;
begin
  return answering(p, i) |
         exists left: Left do answers[p][i].orphaned[left] > 0 end;
end;

function has_free(p: Port): boolean;
begin
  return exists i: Itag do itags[p][i].state = FREE end;
end;

-- Draw round-robin above the last drawn ITAG
function draw(p: Port): Itag;
var i: Itag;
begin
  for k := 1 to ITAG_COUNT do
    i := (last_drawn[p] + k) % ITAG_COUNT;
    if itags[p][i].state = FREE then
      return i;
    endif;
  end;
  error "draw with no free ITAG";
end;

function first_unsent(t: Tag): Port;
begin
  for p: Port do
    if tags[t].target[p].state = UNSENT then
      return p;
    endif;
  end;
  error "no unsent target";
end;

-- Silent or partly counted targets are due at a timeout, parked ones never
function due(t: Tag; p: Port): boolean;
begin
  return tags[t].target[p].state = PENDING &
         !itags[p][tags[t].target[p].itag].parked;
end;

-- TIMEOUT_INTERVAL exceeds the slowest answer, so nothing is left in flight
function settled(t: Tag): boolean;
begin
  return forall p: Port do
    tags[t].target[p].state = PENDING -> !answering(p, tags[t].target[p].itag) end;
end;

function window_open(p: Port; stamp: Stamp): boolean;
begin
  if stamp >= STAMP_RANGE / 2 then
    return false;
  endif;
  for i: Itag do
    if itags[p][i].state = BUSY & itags[p][i].parked then
      if (stamp + STAMP_RANGE - itags[p][i].stamp) % STAMP_RANGE >= STAMP_RANGE / 2 then
        return false;
      endif;
    endif;
  end;
  return true;
end;

procedure start_answer(p: Port; i: Itag);
var left: Left;
begin
  left := completion_count(p);
  answers[p][i].owned[left] := answers[p][i].owned[left] + 1;
end;

-- Send on inv_out with a freshly drawn ITAG
procedure send(t: Tag; p: Port);
var i: Itag;
begin
  i := draw(p);
  last_drawn[p] := i;
  undefine itags[p][i];
  itags[p][i].state := BUSY;
  itags[p][i].tag := t;
  itags[p][i].expected := 0;
  itags[p][i].received := 0;
  itags[p][i].parked := false;
  itags[p][i].complete := false;
  tags[t].target[p].state := PENDING;
  tags[t].target[p].itag := i;
  tags[t].target[p].reissued := false;
  start_answer(p, i);
end;

-- Hand the answers still in flight to no target
procedure orphan(p: Port; i: Itag);
begin
  for left: Left do
    answers[p][i].orphaned[left] := answers[p][i].orphaned[left] + answers[p][i].owned[left];
    answers[p][i].owned[left] := 0;
  end;
end;

procedure release(p: Port; i: Itag);
begin
  orphan(p, i);
  undefine itags[p][i];
  itags[p][i].state := FREE;
end;

procedure quarantine(p: Port; i: Itag);
begin
  orphan(p, i);
  undefine itags[p][i];
  itags[p][i].state := QUARANTINED;
end;

-- Send the host completion when no target is open
procedure finish(t: Tag);
begin
  for p: Port do
    switch tags[t].target[p].state
    case UNSENT, PENDING:
      return;
    case NONE, ANSWERED, DROPPED:
    else
      error "unknown target state";
    end;
  end;
  assert tags[t].state = WAITING "host completion before every target was sent";
  cover tags[t].target[0].state != NONE & tags[t].target[1].state != NONE
    "two-port request completed";
  undefine tags[t];
  tags[t].state := IDLE;
end;

procedure answer(p: Port; i: Itag; stamp: Stamp);
var t: Tag;
begin
  t := itags[p][i].tag;
  assert tags[t].target[p].state = PENDING & tags[t].target[p].itag = i
    "answer to a target that is not pending";
  assert itags[p][i].complete "target answered before its send was fully answered";
  assert drained(stamp) "target answered ahead of its posted writes";
  tags[t].target[p].state := ANSWERED;
  if tags[t].target[p].reissued then
    cover true "reissued target answered";
    quarantine(p, i);
  else
    release(p, i);
  endif;
  finish(t);
end;

-- Take one acknowledgement on cpl_in
procedure take(p: Port; i: Itag; orphaned: boolean; stamp: Stamp);
begin
  alias entry: itags[p][i] do
    switch entry.state
    case FREE, QUARANTINED:
      -- dropped and counted
      cover orphaned "answer from before a reset dropped";
    case BUSY:
      if entry.parked then
        -- dropped and counted, the ITAG is held for the replay
      else
        assert !orphaned "acknowledgement taken by a later owner of the ITAG";
        if entry.expected = 0 then
          entry.expected := completion_count(p);
        endif;
        entry.received := entry.received + 1;
        if entry.received = entry.expected then
          if drained(stamp) then
            answer(p, i, stamp);
          else
            cover entry.expected > 1 "answer with CC 2 parked";
            entry.parked := true;
            entry.stamp := stamp;
          endif;
        endif;
      endif;
    else
      error "acknowledgement in an unknown ITAG state";
    end;
  end;
end;

startstate
begin
  undefine tags;
  for t: Tag do
    tags[t].state := IDLE;
  end;
  undefine itags;
  for p: Port do
    for i: Itag do
      itags[p][i].state := FREE;
      for left: Left do
        answers[p][i].owned[left] := 0;
        answers[p][i].orphaned[left] := 0;
      end;
    end;
    last_drawn[p] := ITAG_COUNT - 1;
    posted[p] := 0;
  end;
  quiet := false;
  resets := true;
end;

-- Host request into a free tag
ruleset t: Tag; mask: Mask do
  rule "request"
    tags[t].state = IDLE & !quiet &
    !exists u: Tag do tags[u].state = SENDING end
  ==>
  begin
    for p: Port do
      if (mask >> p) % 2 = 1 then
        tags[t].target[p].state := UNSENT;
        tags[t].target[p].steps := 0;
      else
        tags[t].target[p].state := NONE;
      endif;
    end;
    tags[t].state := SENDING;
  end;
end;

-- Issue the lowest unsent target
ruleset t: Tag do
  rule "send"
    tags[t].state = SENDING & !quiet & has_free(first_unsent(t))
  ==>
  begin
    send(t, first_unsent(t));
    if !exists p: Port do tags[t].target[p].state = UNSENT end then
      tags[t].state := WAITING;
    endif;
  end;
end;

-- Reissue or drop every due target of a tag
ruleset t: Tag do
  rule "timeout"
    tags[t].state = WAITING & settled(t) & exists p: Port do due(t, p) end
  ==>
  var i: Itag;
  begin
    for p: Port do
      if due(t, p) then
        i := tags[t].target[p].itag;
        if tags[t].target[p].steps = REISSUES then
          assert !itags[p][i].parked "target dropped ahead of its posted writes";
          cover itags[p][i].received > 0 "partly counted target dropped";
          cover itags[p][i].received = 0 "silent target dropped";
          tags[t].target[p].state := DROPPED;
          quarantine(p, i);
        else
          tags[t].target[p].steps := tags[t].target[p].steps + 1;
          if itags[p][i].received = 0 then
            tags[t].target[p].reissued := true;
            start_answer(p, i);
          endif;
        endif;
      endif;
    end;
    finish(t);
  end;
end;

-- Replay a parked answer once its port has drained
ruleset p: Port; i: Itag do
  rule "replay"
    itags[p][i].state = BUSY & itags[p][i].parked & drained(itags[p][i].stamp)
  ==>
  begin
    cover true "parked answer replayed";
    answer(p, i, itags[p][i].stamp);
  end;
end;

-- End a quarantine, which outlasts every answer still in flight
ruleset p: Port; i: Itag do
  rule "end quarantine"
    itags[p][i].state = QUARANTINED & !in_flight(p, i)
  ==>
  begin
    release(p, i);
  end;
end;

-- Device sends one completion of an answer
ruleset p: Port; i: Itag; left: Left do
  rule "completion"
    answers[p][i].owned[left] > 0
  ==>
  begin
    assert itags[p][i].state = BUSY "answer owned without an outstanding ITAG";
    answers[p][i].owned[left] := answers[p][i].owned[left] - 1;
    if left > 1 then
      answers[p][i].owned[left - 1] := answers[p][i].owned[left - 1] + 1;
    else
      itags[p][i].complete := true;
    endif;
    take(p, i, false, posted[p]);
  end;

  rule "lose completion"
    answers[p][i].owned[left] > 0
  ==>
  begin
    answers[p][i].owned[left] := answers[p][i].owned[left] - 1;
  end;

  -- Answer to no pending target, from before a reset
  rule "late completion"
    answers[p][i].orphaned[left] > 0
  ==>
  begin
    answers[p][i].orphaned[left] := answers[p][i].orphaned[left] - 1;
    if left > 1 then
      answers[p][i].orphaned[left - 1] := answers[p][i].orphaned[left - 1] + 1;
    endif;
    take(p, i, true, posted[p]);
  end;

  rule "lose late completion"
    answers[p][i].orphaned[left] > 0
  ==>
  begin
    answers[p][i].orphaned[left] := answers[p][i].orphaned[left] - 1;
  end;
end;

ruleset p: Port do
  rule "posted write"
    window_open(p, (posted[p] + 1) % STAMP_RANGE)
  ==>
  begin
    posted[p] := (posted[p] + 1) % STAMP_RANGE;
  end;

  -- Move pd_count on by one, shifting every stamp of the port
  rule "drain"
    posted[p] != 0
  ==>
  begin
    posted[p] := posted[p] - 1;
    for i: Itag do
      if itags[p][i].state = BUSY & itags[p][i].parked then
        itags[p][i].stamp := (itags[p][i].stamp + STAMP_RANGE - 1) % STAMP_RANGE;
      endif;
    end;
  end;
end;

rule "core reset"
  resets
==>
begin
  undefine tags;
  for t: Tag do
    tags[t].state := IDLE;
  end;
  for p: Port do
    for i: Itag do
      orphan(p, i);
    end;
  end;
  undefine itags;
  for p: Port do
    for i: Itag do
      itags[p][i].state := FREE;
    end;
    last_drawn[p] := ITAG_COUNT - 1;
  end;
  quiet := true;
end;

-- End the quiet wait, which outlasts every answer sent before the reset
rule "end quiet wait"
  quiet & !exists p: Port do exists i: Itag do in_flight(p, i) end end
==>
begin
  quiet := false;
end;

-- Stop resets, so that the liveness check below does not lean on them
rule "no more resets"
  resets
==>
begin
  resets := false;
end;

cover "request waits for a free ITAG"
  exists t: Tag do tags[t].state = SENDING & !has_free(first_unsent(t)) end;

invariant "outstanding ITAG points at its pending target"
  forall p: Port do forall i: Itag do
    itags[p][i].state = BUSY ->
      (tags[itags[p][i].tag].state != IDLE &
       tags[itags[p][i].tag].target[p].state = PENDING &
       tags[itags[p][i].tag].target[p].itag = i)
  end end;

invariant "pending target holds its ITAG"
  forall t: Tag do forall p: Port do
    (tags[t].state != IDLE & tags[t].target[p].state = PENDING) ->
      (itags[p][tags[t].target[p].itag].state = BUSY &
       itags[p][tags[t].target[p].itag].tag = t)
  end end;

invariant "one request is issued at a time"
  forall t: Tag do forall u: Tag do
    (tags[t].state = SENDING & tags[u].state = SENDING) -> t = u
  end end;

liveness "back to idle"
  !resets &
  (forall t: Tag do tags[t].state = IDLE end) &
  (forall p: Port do forall i: Itag do
     itags[p][i].state = FREE & !in_flight(p, i) end end) &
  !quiet;
