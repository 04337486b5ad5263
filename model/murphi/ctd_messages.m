-- Capim-TD message model: results, ring window, payload slots, credits, completions and retirement

-- Sequence numbers are kept as distances from the head, and the state is shifted when the
-- head moves. Every sequence in flight lies within a few entries of the head, so this
-- classifies a header as the 16-bit compare does, and states that differ only by the
-- head's position are counted once.
const
  RING_SIZE: 4;
  DISTANCE: 1;
  LOOKBACK: 1;
  PAYLOAD_SLOTS: 2;
  CLUSTERS: 2;
  CREDITS: 1;
  SCORE_SLOTS: 2;
  MAX_BATCHES: 2;

  -- true lets a copy of a completion arrive after its slot is issued again
  LATE_COPIES: false;
  FAR: RING_SIZE + 1 + DISTANCE;

type
  offset_t: -LOOKBACK..FAR;
  oldest_t: 0..RING_SIZE + 1;
  ring_t: 0..RING_SIZE-1;
  ahead_t: 1..DISTANCE;
  pslot_t: scalarset(PAYLOAD_SLOTS);
  cluster_t: scalarset(CLUSTERS);
  score_t: 0..SCORE_SLOTS-1;
  count_t: 0..MAX_BATCHES;
  credit_t: 0..CREDITS;
  queue_t: 0..CREDITS;

  result_t: record
    valid: boolean;
    repeated: boolean;
    distance: offset_t;
    batches: count_t;
    payload: boolean;
  end;

  group_t: record
    distance: offset_t;
    batches: count_t;
    payload: boolean;
    slot: pslot_t;
  end;

  batch_t: record
    score: score_t;
    slot: pslot_t;
    payload: boolean;
    last: boolean;
    marked: boolean;
  end;

  delivery_t: record
    slot: pslot_t;
  end;

  port_t: record
    batches: array [queue_t] of batch_t;
    batch_count: queue_t;
    deliveries: array [queue_t] of delivery_t;
    delivery_count: queue_t;
    ready_count: queue_t;
  end;

  -- stale marks a copy whose slot has been issued again since
  completion_t: record
    valid: boolean;
    stale: boolean;
    cluster: cluster_t;
    slot: pslot_t;
    last: boolean;
  end;

  word_t: record
    cluster: cluster_t;
    slot: pslot_t;
    last: boolean;
  end;

  issue_t: record
    cluster: cluster_t;
    slot: pslot_t;
  end;

var
  -- export fabric, oldest undelivered result and those sent beyond it
  oldest: oldest_t;
  sent_ahead: array [ahead_t] of boolean;
  link: result_t;

  -- reorder ring, entry k holds the group at distance k from the head
  present: array [ring_t] of boolean;
  ring: array [ring_t] of group_t;

  -- payload slots
  slot_busy: array [pslot_t] of boolean;

  -- allocator
  active: boolean;
  current: group_t;
  left: count_t;
  sent_mask: array [cluster_t] of boolean;
  next_score: score_t;
  credits: array [cluster_t] of credit_t;

  -- ports and clusters
  ports: array [cluster_t] of port_t;
  -- the cluster holds the payload of the slot's present owner
  stored: array [cluster_t] of array [pslot_t] of boolean;

  -- completions in flight, one per batch slot, and one repeated completion
  completions: array [score_t] of completion_t;
  repeat: completion_t;
  repeat_score: score_t;

  -- scoreboard and retirement
  issued: array [score_t] of boolean;
  done: array [score_t] of boolean;
  issued_batch: array [score_t] of issue_t;
  words: array [score_t] of word_t;
  retire_pointer: score_t;

function free_slot_exists(): boolean;
begin
  return exists p: pslot_t do !slot_busy[p] end;
end;

-- The slot that an accepted header would take, or any slot when none is free (then the
-- header waits and the slot is not used).
function free_slot_first(p: pslot_t): boolean;
begin
  return !slot_busy[p] | !free_slot_exists();
end;

function slot_referenced(p: pslot_t): boolean;
begin
  if active & current.slot = p then
    return true;
  end;
  for r: ring_t do
    if present[r] & ring[r].batches > 0 & ring[r].slot = p then
      return true;
    end;
  end;
  for s: score_t do
    if issued[s] & issued_batch[s].slot = p then
      return true;
    end;
  end;
  return false;
end;

function unretired(c: cluster_t): 0..SCORE_SLOTS;
var
  count: 0..SCORE_SLOTS;
begin
  count := 0;
  for s: score_t do
    if issued[s] & issued_batch[s].cluster = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function issued_count(): 0..SCORE_SLOTS;
var
  count: 0..SCORE_SLOTS;
begin
  count := 0;
  for s: score_t do
    if issued[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure shift_ahead();
begin
  for k: ahead_t do
    if k < DISTANCE then
      sent_ahead[k] := sent_ahead[k + 1];
    else
      sent_ahead[k] := false;
    end;
  end;
end;

procedure advance_oldest();
begin
  oldest := oldest + 1;
  while sent_ahead[1] do
    shift_ahead();
    oldest := oldest + 1;
  end;
  shift_ahead();
end;

-- head moves on by one group
procedure advance_head();
begin
  for r: ring_t do
    if r < RING_SIZE - 1 then
      present[r] := present[r + 1];
      ring[r] := ring[r + 1];
      if present[r] then
        ring[r].distance := ring[r].distance - 1;
      end;
    else
      present[r] := false;
      undefine ring[r];
    end;
  end;
  oldest := oldest - 1;
  if link.valid then
    if link.distance = -LOOKBACK then
      error "repeated result fell out of the modelled range";
    end;
    link.distance := link.distance - 1;
  end;
  if active then
    current.distance := current.distance - 1;
  end;
end;

procedure finish_group();
begin
  active := false;
  undefine current;
  undefine left;
  undefine sent_mask;
end;

procedure take_group(group: group_t);
begin
  if group.distance != 0 then
    error "allocator took a group that is not at the head";
  end;
  if group.batches > 0 then
    active := true;
    current := group;
    left := group.batches;
    for c: cluster_t do
      sent_mask[c] := false;
    end;
  end;
  advance_head();
end;

procedure clear_link();
begin
  link.valid := false;
  undefine link.repeated;
  undefine link.distance;
  undefine link.batches;
  undefine link.payload;
end;

procedure drop_completion(var completion: completion_t);
begin
  completion.valid := false;
  undefine completion.stale;
  undefine completion.cluster;
  undefine completion.slot;
  undefine completion.last;
end;

-- Header classification. A header beyond the window, or one that needs a payload slot
-- while none is free, stays on the link.
procedure classify(p: pslot_t);
var
  group: group_t;
begin
  if link.distance < 0 then
    clear_link();
  elsif link.distance < RING_SIZE & present[link.distance] then
    if ring[link.distance].distance != link.distance then
      error "ring entry holds another sequence inside the window";
    end;
    clear_link();
  elsif link.distance < RING_SIZE & (link.batches = 0 | !slot_busy[p]) then
    if link.repeated then
      error "repeated result accepted as a new group";
    end;
    group.distance := link.distance;
    group.batches := link.batches;
    group.payload := link.payload;
    if link.batches > 0 then
      if slot_busy[p] then
        error "busy payload slot given out";
      end;
      if slot_referenced(p) then
        error "payload slot given out while a batch still refers to it";
      end;
      slot_busy[p] := true;
      group.slot := p;
    else
      undefine group.slot;
    end;
    clear_link();

    -- idle bypass: the head group goes straight to the allocator and never sets present
    if group.distance = 0 & !active then
      take_group(group);
    else
      present[group.distance] := true;
      ring[group.distance] := group;
    end;
  end;
end;

startstate
begin
  oldest := 0;
  for k: ahead_t do
    sent_ahead[k] := false;
  end;
  clear_link();

  for r: ring_t do
    present[r] := false;
  end;
  undefine ring;

  for p: pslot_t do
    slot_busy[p] := false;
  end;

  finish_group();
  next_score := 0;
  for c: cluster_t do
    credits[c] := CREDITS;
    ports[c].batch_count := 0;
    ports[c].delivery_count := 0;
    ports[c].ready_count := 0;
    undefine ports[c].batches;
    undefine ports[c].deliveries;
  end;
  for c: cluster_t do
    for p: pslot_t do
      stored[c][p] := false;
    end;
  end;

  for s: score_t do
    drop_completion(completions[s]);
    issued[s] := false;
    done[s] := false;
  end;
  drop_completion(repeat);
  undefine repeat_score;
  undefine issued_batch;
  undefine words;
  retire_pointer := 0;
end;

-- Export fabric

-- The fabric's send and the header's classification are one step. Only a header that
-- must wait stays on the link, and the intake rules take it from there.

procedure deliver(distance: offset_t; batches: count_t; payload: boolean; p: pslot_t);
begin
  link.valid := true;
  link.repeated := false;
  link.distance := distance;
  link.batches := batches;
  link.payload := payload;
  classify(p);
end;

-- k is the distance beyond the oldest undelivered result
ruleset k: 0..DISTANCE; batches: count_t; payload: boolean; p: pslot_t do
  rule "fabric sends a new result"
    !link.valid & (k = 0 | !sent_ahead[k])
    & (batches > 0 | !payload) & (batches < 2 | payload)
    & (batches = 0 | free_slot_first(p))
  ==>
  var
    distance: offset_t;
  begin
    distance := oldest + k;
    if k = 0 then
      advance_oldest();
    else
      sent_ahead[k] := true;
    end;
    deliver(distance, batches, payload, p);
  end;
end;

-- A repeated result carries one batch and a payload, the content that would do most harm
-- if it were taken.
ruleset j: 1..LOOKBACK + DISTANCE; p: pslot_t do
  rule "fabric repeats a delivered result"
    !link.valid
    & (j <= LOOKBACK & oldest - j >= -LOOKBACK | j > LOOKBACK & sent_ahead[j - LOOKBACK])
    & free_slot_first(p)
  ==>
  begin
    if j <= LOOKBACK then
      link.distance := oldest - j;
    else
      link.distance := oldest + j - LOOKBACK;
    end;
    link.valid := true;
    link.repeated := true;
    link.batches := 1;
    link.payload := true;
    classify(p);
  end;
end;

-- Intake and ring

ruleset p: pslot_t do
  rule "intake retries a waiting header"
    link.valid & (link.batches = 0 | free_slot_first(p))
  ==>
  begin
    classify(p);
  end;
end;

rule "allocator takes the head group"
  !active & present[0]
==>
var
  group: group_t;
begin
  group := ring[0];
  present[0] := false;
  undefine ring[0];
  take_group(group);
end;

-- Dispatch

ruleset c: cluster_t do
  rule "allocator dispatches a batch"
    active & credits[c] > 0
  ==>
  var
    batch: batch_t;
    s: score_t;
  begin
    s := next_score;
    if issued[s] then
      error "batch slot issued again before it retired";
    end;
    if ports[c].batch_count = CREDITS then
      error "port queue over its credits";
    end;

    -- A copy of a completion still in flight when its slot is issued again cannot be told
    -- from the new batch's completion, so the clusters must never deliver one that late.
    if LATE_COPIES then
      if completions[s].valid then
        completions[s].stale := true;
      end;
      if repeat.valid & repeat_score = s then
        repeat.stale := true;
      end;
    else
      drop_completion(completions[s]);
      if repeat.valid & repeat_score = s then
        drop_completion(repeat);
        undefine repeat_score;
      end;
    end;

    batch.score := s;
    batch.slot := current.slot;
    batch.payload := current.payload;
    batch.last := left = 1;
    batch.marked := current.payload & !sent_mask[c];
    sent_mask[c] := true;

    if batch.marked then
      ports[c].deliveries[ports[c].delivery_count].slot := current.slot;
      ports[c].delivery_count := ports[c].delivery_count + 1;
    end;
    ports[c].batches[ports[c].batch_count] := batch;
    ports[c].batch_count := ports[c].batch_count + 1;

    credits[c] := credits[c] - 1;
    issued[s] := true;
    issued_batch[s].cluster := c;
    issued_batch[s].slot := current.slot;
    next_score := (next_score + 1) % SCORE_SLOTS;

    left := left - 1;
    if left = 0 then
      finish_group();
    end;
  end;
end;

-- Ports and clusters

ruleset c: cluster_t do
  rule "port sends a payload delivery"
    ports[c].delivery_count > 0
  ==>
  begin
    stored[c][ports[c].deliveries[0].slot] := true;
    for i: queue_t do
      if i + 1 < ports[c].delivery_count then
        ports[c].deliveries[i] := ports[c].deliveries[i + 1];
      end;
    end;
    ports[c].delivery_count := ports[c].delivery_count - 1;
    undefine ports[c].deliveries[ports[c].delivery_count];
    ports[c].ready_count := ports[c].ready_count + 1;
  end;

  rule "port sends a batch"
    ports[c].batch_count > 0
    & (!ports[c].batches[0].marked | ports[c].ready_count > 0)
  ==>
  var
    batch: batch_t;
  begin
    batch := ports[c].batches[0];
    if batch.marked then
      ports[c].ready_count := ports[c].ready_count - 1;
    end;
    for i: queue_t do
      if i + 1 < ports[c].batch_count then
        ports[c].batches[i] := ports[c].batches[i + 1];
      end;
    end;
    ports[c].batch_count := ports[c].batch_count - 1;
    undefine ports[c].batches[ports[c].batch_count];

    -- cluster runs the batch with the payload it holds for the slot
    if batch.payload & !stored[c][batch.slot] then
      error "cluster runs a batch without its own group's payload";
    end;

    if completions[batch.score].valid then
      error "second completion in flight for one batch slot";
    end;
    completions[batch.score].valid := true;
    completions[batch.score].stale := false;
    completions[batch.score].cluster := c;
    completions[batch.score].slot := batch.slot;
    completions[batch.score].last := batch.last;
  end;
end;

ruleset s: score_t do
  rule "cluster repeats a completion"
    completions[s].valid & !repeat.valid
  ==>
  begin
    repeat := completions[s];
    repeat_score := s;
  end;
end;

-- Scoreboard

procedure complete(s: score_t; completion: completion_t);
begin
  if issued[s] & !done[s] then
    if completion.stale then
      error "completion of an older batch accepted for a reissued slot";
    end;
    done[s] := true;
    words[s].cluster := completion.cluster;
    words[s].slot := completion.slot;
    words[s].last := completion.last;
  end;
end;

ruleset s: score_t do
  rule "scoreboard takes a completion"
    completions[s].valid
  ==>
  begin
    complete(s, completions[s]);
    drop_completion(completions[s]);
  end;


  -- stray or early completion: the slot is not issued when it arrives
  rule "scoreboard drops a stray completion"
    !issued[s]
  ==>
  begin
    if done[s] then
      error "done set on a slot that is not issued";
    end;
  end;
end;

rule "scoreboard takes the repeated completion"
  repeat.valid
==>
begin
  complete(repeat_score, repeat);
  drop_completion(repeat);
  undefine repeat_score;
end;

-- Retirement

rule "retire the batch at the pointer"
  done[retire_pointer]
==>
var
  word: word_t;
begin
  word := words[retire_pointer];
  if !issued[retire_pointer] then
    error "retired a slot that was not issued";
  end;
  if word.cluster != issued_batch[retire_pointer].cluster
     | word.slot != issued_batch[retire_pointer].slot then
    error "retired record differs from the batch that was issued";
  end;
  if credits[word.cluster] = CREDITS then
    error "credit returned above the maximum";
  end;
  credits[word.cluster] := credits[word.cluster] + 1;

  issued[retire_pointer] := false;
  done[retire_pointer] := false;
  undefine words[retire_pointer];
  undefine issued_batch[retire_pointer];
  retire_pointer := (retire_pointer + 1) % SCORE_SLOTS;

  if word.last then
    if !slot_busy[word.slot] then
      error "payload slot released twice";
    end;
    if slot_referenced(word.slot) then
      error "payload slot released while a batch of its group is unretired";
    end;
    for c: cluster_t do
      for i: queue_t do
        if i < ports[c].delivery_count & ports[c].deliveries[i].slot = word.slot then
          error "payload slot released with a delivery still in flight";
        end;
      end;
      stored[c][word.slot] := false;
    end;
    slot_busy[word.slot] := false;
  end;
end;

-- Properties

invariant "credits within range and exact"
  forall c: cluster_t do
    credits[c] >= 0 & credits[c] <= CREDITS & credits[c] + unretired(c) = CREDITS
  end;

invariant "batches retire in index order"
  next_score = (retire_pointer + issued_count()) % SCORE_SLOTS
  & forall s: score_t do
      issued[s] = ((s + SCORE_SLOTS - retire_pointer) % SCORE_SLOTS < issued_count())
    end;

invariant "ring holds only the window"
  forall r: ring_t do
    present[r] -> ring[r].distance = r
  end;

invariant "payload slot held exactly while its group is live"
  forall p: pslot_t do
    slot_busy[p] = slot_referenced(p)
  end;

liveness "every delivered group retires"
  !link.valid & oldest = 0 & !active
  & (forall k: ahead_t do !sent_ahead[k] end)
  & (forall s: score_t do !issued[s] end);
