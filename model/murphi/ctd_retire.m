-- Capim-TD retirement pipeline model, one rule firing per core clock cycle

-- Scaled sizes: 2 batch slots in 2 banks (slot i in bank i mod 2), 2 clusters and ports
-- with one credit each, so a slot is reused as soon as the credits allow, up to 2
-- retirements per cycle, a 2-record output queue and one record per raster beat. Batch
-- indices are ghosts kept modulo 8. With two rows per bank (4 slots) the safety checks pass
-- over 1.3 million states, but the liveness check then runs past five minutes.
const
  SLOTS: 2;
  BANKS: 2;
  CLUSTERS: 2;
  CREDITS: 1;
  RETIRE_MAX: 2;
  QUEUE: 2;
  BEAT: 1;
  PAYLOAD_SLOTS: 2;
  INDEX_MOD: 8;

  -- false reproduces a space count that leaves out records still being read
  SPACE_COUNTS_READS: true;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  cluster_t: 0..CLUSTERS-1;
  credit_t: 0..CREDITS;
  retire_t: 0..RETIRE_MAX;
  queue_t: 0..QUEUE;
  beat_t: 0..BEAT;
  pslot_t: 0..PAYLOAD_SLOTS-1;
  index_t: 0..INDEX_MOD-1;

  -- offer: SLOTS means no completion this cycle
  offer_t: 0..SLOTS;
  -- dispatch: 0 none, 1 one batch to cluster 0, 2 one batch to cluster 1, 3 two batches
  dispatch_t: 0..3;

  record_t: record
    index: index_t;
    cluster: cluster_t;
    last: boolean;
    pslot: pslot_t;
  end;

  completion_t: record
    valid: boolean;
    slot: slot_t;
    genuine: boolean;
  end;

var
  -- scoreboard
  issued: array [slot_t] of boolean;
  done: array [slot_t] of boolean;
  words: array [slot_t] of record_t;
  grant_pointer: array [bank_t] of cluster_t;

  -- what was dispatched to each slot, and which slots a cluster still has to complete
  issued_record: array [slot_t] of record_t;
  running: array [cluster_t] of array [slot_t] of boolean;

  -- completion input registers
  ports: array [cluster_t] of completion_t;

  -- retirement
  retire_pointer: slot_t;
  reading: array [retire_t] of record_t;
  read_count: retire_t;
  queue: array [queue_t] of record_t;
  queue_count: queue_t;
  space: queue_t;
  beat: array [beat_t] of record_t;
  beat_count: beat_t;
  raster_index: index_t;

  -- credit and payload slot return, registered
  credit_return: array [cluster_t] of retire_t;
  release: array [retire_t] of record_t;
  release_count: retire_t;

  -- dispatch side
  credits: array [cluster_t] of credit_t;
  next_index: index_t;
  in_group: boolean;
  group_pslot: pslot_t;
  pslot_busy: array [pslot_t] of boolean;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANKS;
end;

function row_of(s: slot_t): 0..SLOTS / BANKS - 1;
begin
  return s / BANKS;
end;

function done_run(): 0..SLOTS;
var
  count: 0..SLOTS;
  stop: boolean;
begin
  count := 0;
  stop := false;
  for k: 0..SLOTS-1 do
    if !stop & done[(retire_pointer + k) % SLOTS] then
      count := count + 1;
    else
      stop := true;
    end;
  end;
  return count;
end;

function unreturned(c: cluster_t): 0..CREDITS + 2 * RETIRE_MAX;
var
  count: 0..SLOTS + 2 * RETIRE_MAX;
begin
  count := credit_return[c];
  for s: slot_t do
    if issued[s] & issued_record[s].cluster = c then
      count := count + 1;
    end;
  end;
  for i: retire_t do
    if i < read_count & reading[i].cluster = c then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_pslots(): 0..PAYLOAD_SLOTS;
var
  count: 0..PAYLOAD_SLOTS;
begin
  count := 0;
  for p: pslot_t do
    if !pslot_busy[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

function pslot_in_use(p: pslot_t): boolean;
begin
  if in_group & group_pslot = p then
    return true;
  end;
  for s: slot_t do
    if issued[s] & issued_record[s].pslot = p then
      return true;
    end;
  end;
  for i: retire_t do
    if i < read_count & reading[i].pslot = p then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  for s: slot_t do
    issued[s] := false;
    done[s] := false;
  end;
  undefine words;
  undefine issued_record;
  for b: bank_t do
    grant_pointer[b] := 0;
  end;
  for c: cluster_t do
    for s: slot_t do
      running[c][s] := false;
    end;
    ports[c].valid := false;
    undefine ports[c].slot;
    undefine ports[c].genuine;
    credit_return[c] := 0;
    credits[c] := CREDITS;
  end;

  retire_pointer := 0;
  undefine reading;
  read_count := 0;
  undefine queue;
  queue_count := 0;
  space := QUEUE;
  undefine beat;
  beat_count := 0;
  raster_index := 0;

  undefine release;
  release_count := 0;

  next_index := 0;
  in_group := false;
  undefine group_pslot;
  for p: pslot_t do
    pslot_busy[p] := false;
  end;
end;

ruleset ready: boolean; offer0: offer_t; offer1: offer_t; dispatch: dispatch_t;
        last0: boolean; last1: boolean do
  rule "clock"
    -- A cluster offers a completion only into an empty input register, and a copy never
    -- arrives after its slot is issued to another batch. Cluster 0 sends only its own
    -- completions, and cluster 1 also sends copies, strays and early ones.
    (offer0 = SLOTS | !ports[0].valid & running[0][offer0])
    & (offer1 = SLOTS | !ports[1].valid & (!issued[offer1] | done[offer1] | running[1][offer1]))
    & (dispatch > 0 | !last0 & !last1)
    & (dispatch = 3 | !last1)
  ==>
  var
    lanes: 0..2;
    lane_cluster: array [0..1] of cluster_t;
    lane_last: array [0..1] of boolean;
    granted: array [bank_t] of boolean;
    grant: array [bank_t] of cluster_t;
    written: array [bank_t] of boolean;
    write_row: array [bank_t] of 0..SLOTS / BANKS - 1;
    read_bank: array [bank_t] of boolean;
    read_row: array [bank_t] of 0..SLOTS / BANKS - 1;
    run: 0..SLOTS;
    retire_count: retire_t;
    slot: slot_t;
    taken: beat_t;
    occupancy: 0..QUEUE + RETIRE_MAX;
    new_done: array [slot_t] of boolean;
    new_issued: array [slot_t] of boolean;
    new_words: array [slot_t] of record_t;
    new_reading: array [retire_t] of record_t;
    new_credit_return: array [cluster_t] of retire_t;
    ok: boolean;
    needed: 0..2;
  begin
    new_done := done;
    new_issued := issued;
    new_words := words;
    for b: bank_t do
      written[b] := false;
      read_bank[b] := false;
      granted[b] := false;
    end;

    -- raster output register: a taken beat is checked in index order
    if beat_count > 0 & ready then
      for i: beat_t do
        if i < beat_count then
          if beat[i].index != raster_index then
            error "raster record out of index order, lost or repeated";
          end;
          raster_index := (raster_index + 1) % INDEX_MOD;
        end;
      end;
    end;

    -- bank write arbiters, round-robin over the input registers that hold a completion
    for b: bank_t do
      for k: cluster_t do
        if !granted[b] then
          alias c: (grant_pointer[b] + k) % CLUSTERS do
            if ports[c].valid & bank_of(ports[c].slot) = b then
              granted[b] := true;
              grant[b] := c;
            end;
          end;
        end;
      end;
    end;

    -- completion check against issued and done as registered
    for b: bank_t do
      if granted[b] then
        alias c: grant[b] do
          slot := ports[c].slot;
          if issued[slot] & !done[slot] then
            if !ports[c].genuine then
              error "completion accepted for a batch that the cluster has not run";
            end;
            new_done[slot] := true;
            new_words[slot] := issued_record[slot];
            new_words[slot].cluster := c;
            written[b] := true;
            write_row[b] := row_of(slot);
          end;
          ports[c].valid := false;
          undefine ports[c].slot;
          undefine ports[c].genuine;
          grant_pointer[b] := (c + 1) % CLUSTERS;
        end;
      end;
    end;

    -- retirement loop: run of done slots at the pointer, capped at the known space
    run := done_run();
    if run > RETIRE_MAX then
      run := RETIRE_MAX;
    end;
    if run > space then
      run := space;
    end;
    retire_count := run;
    for k: retire_t do
      if k < retire_count then
        slot := (retire_pointer + k) % SLOTS;
        if !issued[slot] then
          error "retired a slot that is not issued";
        end;
        if read_bank[bank_of(slot)] then
          error "two reads of one bank in a cycle";
        end;
        read_bank[bank_of(slot)] := true;
        read_row[bank_of(slot)] := row_of(slot);
        new_reading[k] := words[slot];
        new_done[slot] := false;
        new_issued[slot] := false;
      else
        undefine new_reading[k];
      end;
    end;
    for b: bank_t do
      if read_bank[b] & written[b] & read_row[b] = write_row[b] then
        error "bank row read and written in one cycle";
      end;
    end;

    -- credits and payload slots that were returned in the last cycle
    for c: cluster_t do
      credits[c] := credits[c] + credit_return[c];
    end;
    for i: retire_t do
      if i < release_count then
        alias p: release[i].pslot do
          if !pslot_busy[p] then
            error "payload slot released twice";
          end;
          if pslot_in_use(p) then
            error "payload slot released before its group's last batch retired";
          end;
          pslot_busy[p] := false;
        end;
      end;
    end;
    -- read data of the last cycle: credit and payload slot return, and the output queue
    for c: cluster_t do
      new_credit_return[c] := 0;
    end;
    release_count := 0;
    undefine release;
    for i: retire_t do
      if i < read_count then
        new_credit_return[reading[i].cluster] := new_credit_return[reading[i].cluster] + 1;
        if reading[i].last then
          release[release_count] := reading[i];
          release_count := release_count + 1;
        end;
      end;
    end;

    -- output register loads when empty or taken, straight from the queue
    taken := 0;
    if beat_count = 0 | ready then
      undefine beat;
      beat_count := 0;
      while taken < BEAT & taken < queue_count do
        beat[taken] := queue[taken];
        taken := taken + 1;
      end;
      beat_count := taken;
    end;
    occupancy := queue_count - taken + read_count;
    if occupancy > QUEUE then
      error "output queue overflow";
    end;
    for i: queue_t do
      if i < QUEUE then
        if i + taken < queue_count then
          queue[i] := queue[i + taken];
        elsif i < occupancy then
          queue[i] := reading[i - (queue_count - taken)];
        else
          undefine queue[i];
        end;
      end;
    end;
    undefine queue[QUEUE];
    queue_count := occupancy;
    if SPACE_COUNTS_READS then
      space := QUEUE - occupancy - retire_count;
    else
      space := QUEUE - occupancy;
    end;

    credit_return := new_credit_return;
    read_count := retire_count;
    reading := new_reading;
    retire_pointer := (retire_pointer + retire_count) % SLOTS;

    -- clusters offer completions: their own batches, copies, strays and early ones
    if offer0 < SLOTS then
      ports[0].valid := true;
      ports[0].slot := offer0;
      ports[0].genuine := running[0][offer0] & issued[offer0] & !done[offer0];
      running[0][offer0] := false;
    end;
    if offer1 < SLOTS then
      ports[1].valid := true;
      ports[1].slot := offer1;
      ports[1].genuine := running[1][offer1] & issued[offer1] & !done[offer1];
      running[1][offer1] := false;
    end;

    -- dispatch: lanes take distinct clusters, all of the cycle's batches or none
    lanes := 0;
    if dispatch = 2 then
      lane_cluster[0] := 1;
    else
      lane_cluster[0] := 0;
    end;
    lane_cluster[1] := 1 - lane_cluster[0];
    lane_last[0] := last0;
    lane_last[1] := last1;
    if dispatch = 3 then
      lanes := 2;
    elsif dispatch > 0 then
      lanes := 1;
    end;
    ok := true;
    for l: 0..1 do
      if l < lanes & credits[lane_cluster[l]] = 0 then
        ok := false;
      end;
    end;
    needed := 0;
    if !in_group & lanes > 0 then
      needed := needed + 1;
    end;
    if lanes > 1 & last0 then
      needed := needed + 1;
    end;
    if needed > free_pslots() then
      ok := false;
    end;
    if ok then
      for l: 0..1 do
        if l < lanes then
          if !in_group then
            in_group := true;
            for p: pslot_t do
              if in_group & !pslot_busy[p] & isundefined(group_pslot) then
                group_pslot := p;
              end;
            end;
            if isundefined(group_pslot) then
              error "no payload slot for a new group";
            end;
            pslot_busy[group_pslot] := true;
          end;
          slot := next_index % SLOTS;
          if issued[slot] | new_issued[slot] then
            error "batch slot issued before it retired";
          end;
          new_issued[slot] := true;

          -- A stray or a copy for this slot that is still on its way to the check would
          -- pass it from now on, so the clusters must never send one this close to the issue.
          for c: cluster_t do
            if ports[c].valid & ports[c].slot = slot & !ports[c].genuine then
              ports[c].valid := false;
              undefine ports[c].slot;
              undefine ports[c].genuine;
            end;
          end;
          issued_record[slot].index := next_index;
          issued_record[slot].cluster := lane_cluster[l];
          issued_record[slot].last := lane_last[l];
          issued_record[slot].pslot := group_pslot;
          running[lane_cluster[l]][slot] := true;
          credits[lane_cluster[l]] := credits[lane_cluster[l]] - 1;
          next_index := (next_index + 1) % INDEX_MOD;
          if lane_last[l] then
            in_group := false;
            undefine group_pslot;
          end;
        end;
      end;
    end;

    for s: slot_t do
      if !new_issued[s] then
        undefine issued_record[s];
      end;
      if !new_done[s] then
        undefine new_words[s];
      end;
    end;
    issued := new_issued;
    done := new_done;
    words := new_words;
  end;
end;

invariant "credits within range and exact"
  forall c: cluster_t do
    credits[c] >= 0 & credits[c] <= CREDITS & credits[c] + unreturned(c) = CREDITS
  end;

invariant "done only on issued slots"
  forall s: slot_t do done[s] -> issued[s] end;

invariant "output queue within its size"
  queue_count + read_count <= QUEUE;

liveness "issued batches reach the raster output"
  forall s: slot_t do !issued[s] end & read_count = 0 & queue_count = 0 & beat_count = 0;
