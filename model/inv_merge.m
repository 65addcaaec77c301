-- Collector merge pipeline

const
  PORT_COUNT: 2;
  ITAG_COUNT: 2;
  TAG_COUNT: 2;
  MAX_COUNT: 2;
  STAMP_RANGE: 4;
  RECOVERY_CYCLES: 40;

type
  Port: 0..PORT_COUNT-1;
  Itag: 0..ITAG_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Count: 0..MAX_COUNT;
  Stamp: 0..STAMP_RANGE-1;
  Mask: 0..(1 << PORT_COUNT) - 1;
  Targets: 1..(1 << PORT_COUNT) - 1;

  ItagState: enum {FREE, BUSY, QUARANTINED};
  Kind: enum {ACK, REPLAY, DROP};
  Outcome: enum {DROPPED, COUNTED, PARKED, ANSWERED, FINISHED, NO_EFFECT};
  Event: enum {NOTHING, ACKNOWLEDGE, LOSE, REQUEST, TIMEOUT_DROP,
               QUARANTINE_END, POSTED_WRITE, DRAIN, BANK_SEND, BANK_MERGE};

  MapWord: record
    tag: Tag;
    expected: Count;
    received: Count;
  end;

  -- cpl_in register
  Input: record
    valid: boolean;
    port: Port;
    itag: Itag;
    stamp: Stamp;
  end;

  -- ITAG map read stage
  Lookup: record
    valid: boolean;
    kind: Kind;
    port: Port;
    itag: Itag;
    tag: Tag;
    stamp: Stamp;
    drained: boolean;
    word: MapWord;
    outcome: Outcome;
  end;

  -- Mask read, merge and write stage
  Merge: record
    valid: boolean;
    tag: Tag;
    port: Port;
    word: Mask;
    outcome: Outcome;
  end;

  BankWrite: record
    valid: boolean;
    tag: Tag;
    word: Mask;
  end;

  CountWrite: record
    valid: boolean;
    port: Port;
    itag: Itag;
    word: MapWord;
  end;

  ParkSet: record
    members: array[Itag] of boolean;
    stamp: Stamp;
  end;

  TagState: enum {IDLE, LIVE};
  TagEntry: record
    state: TagState;
    unsent: Mask;
  end;

  -- Reference state, changed at once when an operation enters the map read
  Reference: record
    state: ItagState;
    tag: Tag;
    expected: Count;
    received: Count;
    parked: boolean;
    stamp: Stamp;
  end;

  Stimulus: record
    event: Event;
    port: Port;
    itag: Itag;
    targets: Targets;
  end;

var
  input: Input;
  lookup: Lookup;
  merge: Merge;
  last_write: BankWrite;
  count_buffer: CountWrite;
  count_written: CountWrite;
  issue_written: CountWrite;
  alloc_buffer: array[Tag] of BankWrite;
  alloc_written: BankWrite;
  drop_request: Lookup;

  itag_map: array[Port] of array[Itag] of MapWord;
  itag_state: array[Port] of array[Itag] of ItagState;
  parked: array[Port] of array[Itag] of boolean;
  open_set: array[Port] of ParkSet;
  closed_set: array[Port] of ParkSet;
  last_drawn: array[Port] of Itag;
  mask_bank: array[Tag] of Mask;
  tags: array[Tag] of TagEntry;

  posted: array[Port] of Stamp;
  pd_moved: array[Port] of boolean;

  reference: array[Port] of array[Itag] of Reference;
  pending: array[Tag] of Mask;
  answers_left: array[Port] of array[Itag] of Count;

-- Port 0 answers with CC 1 and has no posted writes, port 1 answers with CC 2.
function completion_count(p: Port): Count;
begin
  return p + 1;
end;

function has(word: Mask; p: Port): boolean;
begin
  return (word >> p) % 2 = 1;
end;

function without(word: Mask; p: Port): Mask;
begin
  if has(word, p) then
    return word - (1 << p);
  endif;
  return word;
end;

-- Stamps are held relative to pd_count, so pd_count itself is 0
function drained(stamp: Stamp): boolean;
begin
  return (STAMP_RANGE - stamp) % STAMP_RANGE < STAMP_RANGE / 2;
end;

-- Compare against the registered pd_count, one drain behind when it just moved
function drained_registered(p: Port; stamp: Stamp): boolean;
var lag: 0..1;
begin
  lag := pd_moved[p] ? 1 : 0;
  return (2 * STAMP_RANGE - stamp - lag) % STAMP_RANGE < STAMP_RANGE / 2;
end;

function merging(outcome: Outcome): boolean;
begin
  return outcome = ANSWERED | outcome = FINISHED;
end;

function lowest(word: Mask): Port;
begin
  for p: Port do
    if has(word, p) then
      return p;
    endif;
  end;
  error "empty mask";
end;

-- Port 0 has one ITAG, so it redraws the same ITAG every time
function usable(p: Port; i: Itag): boolean;
begin
  return p = 1 | i = 0;
end;

function has_free(p: Port): boolean;
begin
  return exists i: Itag do usable(p, i) & itag_state[p][i] = FREE end;
end;

function draw(p: Port): Itag;
var i: Itag;
begin
  for k := 1 to ITAG_COUNT do
    i := (last_drawn[p] + k) % ITAG_COUNT;
    if usable(p, i) & itag_state[p][i] = FREE then
      return i;
    endif;
  end;
  error "draw with no free ITAG";
end;

function sending(): boolean;
begin
  return exists t: Tag do tags[t].state = LIVE & tags[t].unsent != 0 end;
end;

function first_free_tag(): Tag;
begin
  for t: Tag do
    if tags[t].state = IDLE then
      return t;
    endif;
  end;
  error "no free tag";
end;

function replay_ready(p: Port): boolean;
begin
  return (exists i: Itag do closed_set[p].members[i] end) &
         drained_registered(p, closed_set[p].stamp);
end;

-- cpl_in is ready unless a replay or a drop takes the map read
function accepts_input(): boolean;
begin
  return !input.valid |
         !(drop_request.valid | exists p: Port do replay_ready(p) end);
end;

-- Answer a target in the reference
procedure refer_answer(p: Port; i: Itag; var op: Lookup);
var t: Tag;
begin
  t := reference[p][i].tag;
  op.tag := t;
  assert has(pending[t], p) "answer to a target that is not pending";
  pending[t] := without(pending[t], p);
  op.outcome := pending[t] = 0 ? FINISHED : ANSWERED;
  undefine reference[p][i];
  reference[p][i].state := FREE;
end;

-- Apply an operation to the reference as it enters the map read
procedure refer(var op: Lookup);
begin
  alias r: reference[op.port][op.itag] do
    switch op.kind
    case ACK:
      if r.state != BUSY | r.parked then
        op.outcome := DROPPED;
      else
        if r.expected = 0 then
          r.expected := completion_count(op.port);
        endif;
        r.received := r.received + 1;
        if r.received < r.expected then
          op.outcome := COUNTED;
        elsif op.drained then
          refer_answer(op.port, op.itag, op);
        else
          r.parked := true;
          r.stamp := op.stamp;
          op.outcome := PARKED;
        endif;
      endif;
    case REPLAY:
      assert r.state = BUSY & r.parked "replay of an ITAG that is not parked";
      assert drained(r.stamp) "replay ahead of the posted writes";
      refer_answer(op.port, op.itag, op);
    case DROP:
      if r.state = BUSY & r.tag = op.tag & !r.parked then
        assert has(pending[op.tag], op.port) "drop of a target that is not pending";
        pending[op.tag] := without(pending[op.tag], op.port);
        op.outcome := pending[op.tag] = 0 ? FINISHED : ANSWERED;
        undefine r;
        r.state := QUARANTINED;
      else
        op.outcome := NO_EFFECT;
      endif;
    end;
  end;
end;

function window_open(p: Port; stamp: Stamp): boolean;
begin
  if stamp + (pd_moved[p] ? 1 : 0) >= STAMP_RANGE / 2 then
    return false;
  endif;
  for i: Itag do
    if reference[p][i].state = BUSY & reference[p][i].parked then
      if (stamp + STAMP_RANGE - reference[p][i].stamp) % STAMP_RANGE >= STAMP_RANGE / 2 then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- Move pd_count on by one, shifting every stamp of the port
procedure drain(p: Port);
begin
  posted[p] := posted[p] - 1;
  if input.valid & input.port = p then
    input.stamp := (input.stamp + STAMP_RANGE - 1) % STAMP_RANGE;
  endif;
  if lookup.valid & lookup.kind = ACK & lookup.port = p & lookup.outcome = PARKED then
    lookup.stamp := (lookup.stamp + STAMP_RANGE - 1) % STAMP_RANGE;
  endif;
  if exists i: Itag do open_set[p].members[i] end then
    open_set[p].stamp := (open_set[p].stamp + STAMP_RANGE - 1) % STAMP_RANGE;
  endif;
  if exists i: Itag do closed_set[p].members[i] end then
    closed_set[p].stamp := (closed_set[p].stamp + STAMP_RANGE - 1) % STAMP_RANGE;
  endif;
  for i: Itag do
    if reference[p][i].state = BUSY & reference[p][i].parked then
      reference[p][i].stamp := (reference[p][i].stamp + STAMP_RANGE - 1) % STAMP_RANGE;
    endif;
  end;
end;

procedure clear_set(var set: ParkSet);
begin
  undefine set;
  for i: Itag do
    set.members[i] := false;
  end;
end;

procedure clear_lookup(var op: Lookup);
begin
  undefine op;
  op.valid := false;
end;

-- One core_clk edge
procedure clock(stimulus: Stimulus);
var
  write: BankWrite;
  step: Merge;
  entry: Lookup;
  count: CountWrite;
  word: MapWord;
  result: Mask;
  decision: Outcome;
  issue_port: Port;
  issue_itag: Itag;
  issue_tag: Tag;
  issuing: boolean;
  replay_port: Port;
  replay_itag: Itag;
  replaying: boolean;
  taken: boolean;
  spare: boolean;
  evict: boolean;
  new_tag: Tag;
  drop_tag: Tag;
begin
  -- Sample the timeout unit's view before the edge
  if stimulus.event = TIMEOUT_DROP then
    drop_tag := reference[stimulus.port][stimulus.itag].tag;
  endif;

  -- Merge the mask word and detect done
  undefine write;
  write.valid := false;
  if merge.valid then
    if alloc_buffer[merge.tag].valid then
      cover true "initial word bypassed from the allocation buffer";
      result := alloc_buffer[merge.tag].word;
    elsif last_write.valid & last_write.tag = merge.tag then
      cover true "back-to-back merges to one tag";
      result := last_write.word;
    elsif alloc_written.valid & alloc_written.tag = merge.tag then
      cover true "initial word forwarded at its drain edge";
      result := alloc_written.word;
    else
      result := merge.word;
    endif;
    assert has(result, merge.port) "merge of a target that is already clear";
    result := without(result, merge.port);
    assert (result = 0) = (merge.outcome = FINISHED) "done does not match the reference";
    write.valid := true;
    write.tag := merge.tag;
    write.word := result;
  endif;

  -- Decide on the operation at the map read
  undefine step;
  step.valid := false;
  undefine count;
  count.valid := false;
  if lookup.valid then
    word := lookup.word;
    if issue_written.valid & issue_written.port = lookup.port & issue_written.itag = lookup.itag then
      word := issue_written.word;
    endif;
    switch lookup.kind
    case ACK:
      if itag_state[lookup.port][lookup.itag] != BUSY | parked[lookup.port][lookup.itag] then
        decision := DROPPED;
      else
        if count_written.valid & count_written.port = lookup.port & count_written.itag = lookup.itag then
          cover true "count forwarded at its drain edge";
          word := count_written.word;
        endif;
        if count_buffer.valid & count_buffer.port = lookup.port & count_buffer.itag = lookup.itag then
          cover true "count bypassed from the count buffer";
          word := count_buffer.word;
        endif;
        count.port := lookup.port;
        count.itag := lookup.itag;
        count.word := word;
        if word.expected = 0 then
          count.word.expected := completion_count(lookup.port);
        endif;
        count.word.received := word.received + 1;
        if count.word.received < count.word.expected then
          cover !lookup.drained "undrained completion counted";
          decision := COUNTED;
          count.valid := true;
        elsif lookup.drained then
          decision := ANSWERED;
        else
          decision := PARKED;
        endif;
      endif;
    case REPLAY:
      assert itag_state[lookup.port][lookup.itag] = BUSY & parked[lookup.port][lookup.itag]
        "replay of an ITAG that is not parked";
      decision := ANSWERED;
    case DROP:
      if itag_state[lookup.port][lookup.itag] = BUSY & !parked[lookup.port][lookup.itag] &
         word.tag = lookup.tag then
        decision := ANSWERED;
        cover lookup.outcome = FINISHED "request finished by a drop";
      else
        decision := NO_EFFECT;
        cover parked[lookup.port][lookup.itag] "drop of a parked target ignored";
        cover itag_state[lookup.port][lookup.itag] != BUSY "drop after the answer ignored";
      endif;
    end;
    if lookup.kind = ACK & decision = DROPPED then
      cover itag_state[lookup.port][lookup.itag] = QUARANTINED "acknowledgement to a quarantined ITAG dropped";
    endif;
    if decision = ANSWERED then
      assert merging(lookup.outcome) "map read decision does not match the reference";
      step.valid := true;
      step.tag := word.tag;
      step.port := lookup.port;
      step.outcome := lookup.outcome;
      if !isundefined(mask_bank[word.tag]) then
        step.word := mask_bank[word.tag];
      endif;
    else
      assert decision = lookup.outcome "map read decision does not match the reference";
    endif;
  endif;

  -- Give the map bank to the count buffer when a second entry is due
  evict := count.valid & count_buffer.valid &
           !(count_buffer.port = count.port & count_buffer.itag = count.itag);

  -- Issue the lowest unsent target, which waits for a free ITAG
  issuing := false;
  for t: Tag do
    if tags[t].state = LIVE & tags[t].unsent != 0 then
      issue_tag := t;
      issue_port := lowest(tags[t].unsent);
      if has_free(issue_port) & !(evict & issue_port = count_buffer.port) then
        issuing := true;
        issue_itag := draw(issue_port);
      endif;
    endif;
  end;

  -- Pick the next map read: replays first, then drops, then cpl_in
  replaying := false;
  for p: Port do
    for i: Itag do
      if !replaying & replay_ready(p) & closed_set[p].members[i] then
        replaying := true;
        replay_port := p;
        replay_itag := i;
      endif;
    end;
  end;
  taken := false;
  clear_lookup(entry);
  if replaying then
    cover input.valid "replay ahead of a waiting acknowledgement";
    entry.valid := true;
    entry.kind := REPLAY;
    entry.port := replay_port;
    entry.itag := replay_itag;
  elsif drop_request.valid then
    entry := drop_request;
  elsif input.valid then
    entry.valid := true;
    entry.kind := ACK;
    entry.port := input.port;
    entry.itag := input.itag;
    entry.stamp := input.stamp;
    entry.drained := drained_registered(input.port, input.stamp);
    taken := true;
  endif;
  if entry.valid then
    entry.word := itag_map[entry.port][entry.itag];
    refer(entry);
    -- Forget what the decision below cannot use
    if entry.outcome != PARKED then
      undefine entry.stamp;
    endif;
    if entry.kind = ACK & entry.outcome = DROPPED then
      undefine entry.word;
    endif;
  endif;
  if stimulus.event = REQUEST then
    new_tag := first_free_tag();
  endif;

  -- Write the mask bank, or drain the allocation buffer into it
  undefine alloc_written;
  alloc_written.valid := false;
  if write.valid then
    mask_bank[write.tag] := write.word;
    -- Drop an initial word still waiting for the bank, which is now stale
    cover alloc_buffer[write.tag].valid "stale initial word dropped";
    undefine alloc_buffer[write.tag];
    alloc_buffer[write.tag].valid := false;
    if write.word = 0 then
      assert tags[write.tag].state = LIVE "done for a free tag";
      undefine tags[write.tag];
      tags[write.tag].state := IDLE;
      undefine mask_bank[write.tag];
    endif;
  elsif stimulus.event != BANK_MERGE then
    spare := true;
    for t: Tag do
      if spare & alloc_buffer[t].valid then
        mask_bank[t] := alloc_buffer[t].word;
        alloc_written := alloc_buffer[t];
        undefine alloc_buffer[t];
        alloc_buffer[t].valid := false;
        spare := false;
      endif;
    end;
  endif;
  last_write := write;

  -- Update the ITAG flops and the parked sets
  if lookup.valid then
    alias p: lookup.port; i: lookup.itag do
      switch decision
      case ANSWERED:
        if lookup.kind = DROP then
          itag_state[p][i] := QUARANTINED;
        else
          itag_state[p][i] := FREE;
          parked[p][i] := false;
          undefine itag_map[p][i];
        endif;
      case PARKED:
        parked[p][i] := true;
        cover exists j: Itag do closed_set[p].members[j] end "parked while the closed set waits";
        open_set[p].members[i] := true;
        open_set[p].stamp := lookup.stamp;
      else
      end;
    end;
  endif;
  if replaying then
    closed_set[replay_port].members[replay_itag] := false;
  endif;
  for p: Port do
    if !(exists i: Itag do closed_set[p].members[i] end) &
       (exists i: Itag do open_set[p].members[i] end) then
      closed_set[p] := open_set[p];
      clear_set(open_set[p]);
    endif;
  end;

  -- Write the map entry of a new send
  undefine issue_written;
  issue_written.valid := false;
  if issuing then
    itag_state[issue_port][issue_itag] := BUSY;
    last_drawn[issue_port] := issue_itag;
    itag_map[issue_port][issue_itag].tag := issue_tag;
    itag_map[issue_port][issue_itag].expected := 0;
    itag_map[issue_port][issue_itag].received := 0;
    issue_written.valid := true;
    issue_written.port := issue_port;
    issue_written.itag := issue_itag;
    issue_written.word := itag_map[issue_port][issue_itag];
    -- Drop a count of the ITAG's previous owner still waiting for the bank
    if count_buffer.valid & count_buffer.port = issue_port & count_buffer.itag = issue_itag then
      cover true "count of the previous owner dropped at a send";
      undefine count_buffer;
      count_buffer.valid := false;
    endif;
    tags[issue_tag].unsent := without(tags[issue_tag].unsent, issue_port);
    undefine reference[issue_port][issue_itag];
    reference[issue_port][issue_itag].state := BUSY;
    reference[issue_port][issue_itag].tag := issue_tag;
    reference[issue_port][issue_itag].expected := 0;
    reference[issue_port][issue_itag].received := 0;
    reference[issue_port][issue_itag].parked := false;
    answers_left[issue_port][issue_itag] := completion_count(issue_port);
  endif;

  -- Drain the count buffer into a map bank that the issue leaves idle
  undefine count_written;
  count_written.valid := false;
  cover evict & ((issuing & issue_port = count_buffer.port) |
                 (stimulus.event = BANK_SEND & stimulus.port = count_buffer.port))
    "count buffer drained ahead of a send";
  if count_buffer.valid & (evict |
     (!(issuing & issue_port = count_buffer.port) &
      !(stimulus.event = BANK_SEND & stimulus.port = count_buffer.port))) then
    itag_map[count_buffer.port][count_buffer.itag] := count_buffer.word;
    count_written := count_buffer;
    undefine count_buffer;
    count_buffer.valid := false;
  endif;
  if count.valid then
    assert !count_buffer.valid |
           (count_buffer.port = count.port & count_buffer.itag = count.itag)
      "count buffer overflow";
    count_buffer := count;
  endif;

  -- Allocate a tag
  if stimulus.event = REQUEST then
    tags[new_tag].state := LIVE;
    tags[new_tag].unsent := stimulus.targets;
    alloc_buffer[new_tag].valid := true;
    alloc_buffer[new_tag].tag := new_tag;
    alloc_buffer[new_tag].word := stimulus.targets;
    pending[new_tag] := stimulus.targets;
  endif;

  -- Advance the pipeline
  merge := step;
  lookup := entry;
  if entry.valid & entry.kind = DROP then
    clear_lookup(drop_request);
  endif;
  if taken | !input.valid then
    undefine input;
    input.valid := false;
  endif;

  -- Apply the stimulus
  for p: Port do
    pd_moved[p] := false;
  end;
  alias p: stimulus.port; i: stimulus.itag do
    switch stimulus.event
    case ACKNOWLEDGE:
      assert !input.valid "cpl_in taken while not ready";
      input.valid := true;
      input.port := p;
      input.itag := i;
      input.stamp := posted[p];
      answers_left[p][i] := answers_left[p][i] - 1;
    case LOSE:
      answers_left[p][i] := 0;
    case TIMEOUT_DROP:
      drop_request.valid := true;
      drop_request.kind := DROP;
      drop_request.port := p;
      drop_request.itag := i;
      drop_request.tag := drop_tag;
    case QUARANTINE_END:
      itag_state[p][i] := FREE;
      undefine itag_map[p][i];
      undefine reference[p][i];
      reference[p][i].state := FREE;
    case POSTED_WRITE:
      posted[p] := posted[p] + 1;
    case DRAIN:
      drain(p);
      pd_moved[p] := true;
    else
    end;
  end;
end;

-- TIMEOUT_INTERVAL outlasts every answer, so nothing is left to come
function can_drop(p: Port; i: Itag): boolean;
begin
  return !drop_request.valid & reference[p][i].state = BUSY &
         !reference[p][i].parked & answers_left[p][i] = 0;
end;

-- QUIET_INTERVAL outlasts every answer, including one held in cpl_in
function can_end_quarantine(p: Port; i: Itag): boolean;
begin
  return itag_state[p][i] = QUARANTINED & reference[p][i].state = QUARANTINED &
         answers_left[p][i] = 0 & !(input.valid & input.port = p & input.itag = i);
end;

function idle(): boolean;
begin
  return !input.valid & !lookup.valid & !merge.valid & !drop_request.valid &
         !count_buffer.valid &
         (forall t: Tag do tags[t].state = IDLE & !alloc_buffer[t].valid end) &
         (forall p: Port do forall i: Itag do
            itag_state[p][i] = FREE & answers_left[p][i] = 0 end end);
end;

procedure cycle(event: Event; p: Port; i: Itag; targets: Targets);
var stimulus: Stimulus;
begin
  stimulus.event := event;
  stimulus.port := p;
  stimulus.itag := i;
  stimulus.targets := targets;
  clock(stimulus);
end;

function in_merge(t: Tag): boolean;
begin
  return (lookup.valid & merging(lookup.outcome) & lookup.tag = t) |
         (merge.valid & merge.tag = t);
end;

function effective(t: Tag): Mask;
begin
  return alloc_buffer[t].valid ? alloc_buffer[t].word : mask_bank[t];
end;

-- One cycle of the recovery: drain, lose what is left, drop, end quarantines
procedure recover();
begin
  for p: Port do
    if posted[p] != 0 then
      cycle(DRAIN, p, 0, 1);
      return;
    endif;
  end;
  for p: Port do
    for i: Itag do
      if answers_left[p][i] > 0 then
        cycle(LOSE, p, i, 1);
        return;
      endif;
    end;
  end;
  for p: Port do
    for i: Itag do
      if can_drop(p, i) then
        cycle(TIMEOUT_DROP, p, i, 1);
        return;
      endif;
    end;
  end;
  for p: Port do
    for i: Itag do
      if can_end_quarantine(p, i) then
        cycle(QUARANTINE_END, p, i, 1);
        return;
      endif;
    end;
  end;
  cycle(NOTHING, 0, 0, 1);
end;

startstate
begin
  clear_lookup(lookup);
  clear_lookup(drop_request);
  undefine input;
  input.valid := false;
  undefine merge;
  merge.valid := false;
  undefine last_write;
  last_write.valid := false;
  undefine count_buffer;
  count_buffer.valid := false;
  undefine count_written;
  count_written.valid := false;
  undefine issue_written;
  issue_written.valid := false;
  undefine alloc_written;
  alloc_written.valid := false;
  undefine alloc_buffer;
  undefine mask_bank;
  undefine tags;
  for t: Tag do
    alloc_buffer[t].valid := false;
    tags[t].state := IDLE;
    pending[t] := 0;
  end;
  undefine itag_map;
  undefine reference;
  for p: Port do
    for i: Itag do
      itag_state[p][i] := FREE;
      parked[p][i] := false;
      reference[p][i].state := FREE;
      answers_left[p][i] := 0;
    end;
    clear_set(open_set[p]);
    clear_set(closed_set[p]);
    last_drawn[p] := ITAG_COUNT - 1;
    posted[p] := 0;
    pd_moved[p] := false;
  end;
end;

rule "cycle"
begin
  cycle(NOTHING, 0, 0, 1);
end;

ruleset targets: Targets do
  rule "cycle with a request"
    !sending() & exists t: Tag do tags[t].state = IDLE end
  ==>
  begin
    cycle(REQUEST, 0, 0, targets);
  end;
end;

ruleset p: Port; i: Itag do
  rule "cycle with an acknowledgement"
    answers_left[p][i] > 0 & accepts_input()
  ==>
  begin
    cycle(ACKNOWLEDGE, p, i, 1);
  end;

  rule "cycle losing an answer"
    answers_left[p][i] > 0
  ==>
  begin
    cycle(LOSE, p, i, 1);
  end;

  rule "cycle with a timeout drop"
    can_drop(p, i)
  ==>
  begin
    cycle(TIMEOUT_DROP, p, i, 1);
  end;

  rule "cycle ending a quarantine"
    can_end_quarantine(p, i)
  ==>
  begin
    cycle(QUARANTINE_END, p, i, 1);
  end;
end;

ruleset p: Port do
  rule "cycle with a posted write"
    p = 1 & window_open(p, (posted[p] + 1) % STAMP_RANGE)
  ==>
  begin
    cycle(POSTED_WRITE, p, 0, 1);
  end;

  rule "cycle with a drain"
    posted[p] != 0
  ==>
  begin
    cycle(DRAIN, p, 0, 1);
  end;

  -- The issue unit writes the map bank for a port outside the model
  rule "cycle with a send to another port of the bank"
    count_buffer.valid & count_buffer.port = p
  ==>
  begin
    cycle(BANK_SEND, p, 0, 1);
  end;
end;

-- The merge writes the mask bank for a tag outside the model
rule "cycle with a merge of another tag"
  exists t: Tag do alloc_buffer[t].valid end
==>
begin
  cycle(BANK_MERGE, 0, 0, 1);
end;

invariant "mask word equals the unanswered targets"
  forall t: Tag do
    (tags[t].state = LIVE & !in_merge(t)) -> effective(t) = pending[t]
  end;

invariant "a tag is free once its targets are answered"
  forall t: Tag do
    (tags[t].state = IDLE -> pending[t] = 0) &
    ((tags[t].state = LIVE & pending[t] = 0) -> in_merge(t))
  end;

invariant "parked flops match the reference"
  forall p: Port do forall i: Itag do
    (parked[p][i] ->
       ((reference[p][i].state = BUSY & reference[p][i].parked) |
        (lookup.valid & lookup.kind = REPLAY & lookup.port = p & lookup.itag = i))) &
    ((reference[p][i].state = BUSY & reference[p][i].parked) ->
       (parked[p][i] | (lookup.valid & lookup.kind = ACK & lookup.port = p & lookup.itag = i)))
  end end;

-- Run a fixed recovery from this state, check that it reaches idle, then undo it
rule "recovery"
var
  saved_input: Input;
  saved_lookup: Lookup;
  saved_merge: Merge;
  saved_last_write: BankWrite;
  saved_count_buffer: CountWrite;
  saved_count_written: CountWrite;
  saved_issue_written: CountWrite;
  saved_alloc_buffer: array[Tag] of BankWrite;
  saved_alloc_written: BankWrite;
  saved_drop_request: Lookup;
  saved_itag_map: array[Port] of array[Itag] of MapWord;
  saved_itag_state: array[Port] of array[Itag] of ItagState;
  saved_parked: array[Port] of array[Itag] of boolean;
  saved_open_set: array[Port] of ParkSet;
  saved_closed_set: array[Port] of ParkSet;
  saved_last_drawn: array[Port] of Itag;
  saved_mask_bank: array[Tag] of Mask;
  saved_tags: array[Tag] of TagEntry;
  saved_posted: array[Port] of Stamp;
  saved_pd_moved: array[Port] of boolean;
  saved_reference: array[Port] of array[Itag] of Reference;
  saved_pending: array[Tag] of Mask;
  saved_answers_left: array[Port] of array[Itag] of Count;
begin
  saved_input := input;
  saved_lookup := lookup;
  saved_merge := merge;
  saved_last_write := last_write;
  saved_count_buffer := count_buffer;
  saved_count_written := count_written;
  saved_issue_written := issue_written;
  saved_alloc_buffer := alloc_buffer;
  saved_alloc_written := alloc_written;
  saved_drop_request := drop_request;
  saved_itag_map := itag_map;
  saved_itag_state := itag_state;
  saved_parked := parked;
  saved_open_set := open_set;
  saved_closed_set := closed_set;
  saved_last_drawn := last_drawn;
  saved_mask_bank := mask_bank;
  saved_tags := tags;
  saved_posted := posted;
  saved_pd_moved := pd_moved;
  saved_reference := reference;
  saved_pending := pending;
  saved_answers_left := answers_left;

  for step := 1 to RECOVERY_CYCLES do
    if !idle() then
      recover();
    endif;
  end;
  assert idle() "no way back to idle";

  input := saved_input;
  lookup := saved_lookup;
  merge := saved_merge;
  last_write := saved_last_write;
  count_buffer := saved_count_buffer;
  count_written := saved_count_written;
  issue_written := saved_issue_written;
  alloc_buffer := saved_alloc_buffer;
  alloc_written := saved_alloc_written;
  drop_request := saved_drop_request;
  itag_map := saved_itag_map;
  itag_state := saved_itag_state;
  parked := saved_parked;
  open_set := saved_open_set;
  closed_set := saved_closed_set;
  last_drawn := saved_last_drawn;
  mask_bank := saved_mask_bank;
  tags := saved_tags;
  posted := saved_posted;
  pd_moved := saved_pd_moved;
  reference := saved_reference;
  pending := saved_pending;
  answers_left := saved_answers_left;
end;
