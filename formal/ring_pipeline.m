-- Ring manager, SDRAM arbiter and frame readers, one clk_mem cycle per step

const
  SLOTS: 3;
  DEVICES: 2;
  BLOCKS: 2;
  LATENCY: 2;
  READER_BLOCKS: 2;
  MAX_ATTEMPTS: 2;
  FRAMES: 5;
  FAIL_LIMIT: 4;

type
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  dev_t: 0..DEVICES-1;
  block_t: 0..BLOCKS-1;
  blocks_t: 0..BLOCKS;
  seq_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  attempt_t: 0..MAX_ATTEMPTS;
  fail_t: 0..FAIL_LIMIT;
  credit_t: 0..READER_BLOCKS;
  stage_t: 0..LATENCY-1;

  -- one burst of frame data as it sits in SDRAM
  word_t: record
    seq: seq_t;
    block: block_t;
  end;

  client_t: enum { FRAMER, READER0, READER1 };

  access_t: record
    valid: boolean;
    client: client_t;
    slot: slot_t;
    block: block_t;
    seq: seq_t;
  end;

  return_t: record
    valid: boolean;
    reader: dev_t;
    data: word_t;
  end;

  fifo_out_t: record
    valid: boolean;
    slot: slot_t;
  end;

  framer_t: record
    state: enum { WAITING, POP, FILL };
    slot: slot_t;
    next: blocks_t;
  end;

  reader_t: record
    state: enum { STOPPED, RUN, FLUSH };
    slot: slot_t;
    next: blocks_t;
    outstanding: credit_t;
    count: credit_t;
    fifo: array [0..READER_BLOCKS-1] of word_t;
  end;

  emmc_t: record
    busy: boolean;
    slot: slot_t;
    lba: count_t;
    got: blocks_t;
    good: boolean;
  end;

  done_t: record
    valid: boolean;
    ok: boolean;
  end;

  manager_t: record
    state: enum { IDLE, WAIT, RETRY };
    slot: slot_t;
    lba: count_t;
    attempts: attempt_t;
    dead: boolean;
    failed_lba: count_t;
    pointer: count_t;
    held: boolean;
    held_slot: slot_t;
  end;

  copy_t: record
    seq: seq_t;
    good: boolean;
  end;

  owner_t: enum { FREE_LIST, FRAMER_OWNS, QUEUED, DEVICE, STRANDED };

var
  -- queues, with their registered read port
  free_list: array [fill_t] of slot_t;
  free_count: fill_t;
  free_out: fifo_out_t;
  ready_list: array [fill_t] of slot_t;
  ready_count: fill_t;
  ready_out: fifo_out_t;
  ready_for: dev_t;

  -- SDRAM: granted access, executing access, read return pipe, array
  granted: access_t;
  returning: array [stage_t] of return_t;
  memory: array [slot_t] of array [block_t] of word_t;
  arbiter_last: dev_t;

  framer: framer_t;
  started: count_t;
  next_seq: count_t;

  reader: array [dev_t] of reader_t;
  emmc: array [dev_t] of emmc_t;
  done: array [dev_t] of done_t;
  completion: array [dev_t] of done_t;
  manager: array [dev_t] of manager_t;
  store: array [dev_t] of array [count_t] of copy_t;
  fails: fail_t;

  -- ghost state for the checks
  owner: array [slot_t] of owner_t;
  slot_seq: array [slot_t] of seq_t;
  dropped: array [seq_t] of boolean;
  stranded: array [seq_t] of boolean;
  framer_seq: seq_t;

function other(d: dev_t): dev_t;
begin
  if d = 0 then return 1; else return 0; endif;
end;

function reader_client(d: dev_t): client_t;
begin
  if d = 0 then return READER0; else return READER1; endif;
end;

procedure strand(s: slot_t);
begin
  owner[s] := STRANDED;
  stranded[slot_seq[s]] := true;
end;

procedure clear_manager(d: dev_t);
begin
  manager[d].state := IDLE;
  undefine manager[d].slot;
  undefine manager[d].lba;
  undefine manager[d].attempts;
end;

procedure start_write(d: dev_t; s: slot_t; lba: count_t);
begin
  assert !emmc[d].busy "command to a busy controller";
  assert reader[d].state = STOPPED "command while the reader still runs";
  emmc[d].busy := true;
  emmc[d].slot := s;
  emmc[d].lba := lba;
  emmc[d].got := 0;
  emmc[d].good := true;
  reader[d].state := RUN;
  reader[d].slot := s;
  reader[d].next := 0;
  owner[s] := DEVICE;
  manager[d].state := WAIT;
end;

function request(d: dev_t): boolean;
begin
  return reader[d].state = RUN & reader[d].next < BLOCKS
    & reader[d].count + reader[d].outstanding < READER_BLOCKS;
end;

function usable(d: dev_t): boolean;
begin
  return !manager[d].dead & reader[d].state = STOPPED & !emmc[d].busy;
end;

startstate
begin
  for s: slot_t do
    free_list[s] := s;
    owner[s] := FREE_LIST;
    undefine memory[s];
    undefine slot_seq[s];
  endfor;
  undefine free_list[SLOTS];
  free_count := SLOTS;
  free_out.valid := false;
  undefine free_out.slot;
  undefine ready_list;
  ready_count := 0;
  ready_out.valid := false;
  undefine ready_out.slot;
  undefine ready_for;

  granted.valid := false;
  undefine granted.client;
  undefine granted.slot;
  undefine granted.block;
  undefine granted.seq;
  for i: stage_t do
    returning[i].valid := false;
    undefine returning[i].reader;
    undefine returning[i].data;
  endfor;
  arbiter_last := 1;

  framer.state := WAITING;
  undefine framer.slot;
  undefine framer.next;
  undefine framer_seq;
  started := 0;
  next_seq := 0;

  for d: dev_t do
    reader[d].state := STOPPED;
    undefine reader[d].slot;
    undefine reader[d].next;
    reader[d].outstanding := 0;
    reader[d].count := 0;
    undefine reader[d].fifo;
    emmc[d].busy := false;
    undefine emmc[d].slot;
    undefine emmc[d].lba;
    undefine emmc[d].got;
    undefine emmc[d].good;
    done[d].valid := false;
    undefine done[d].ok;
    completion[d].valid := false;
    undefine completion[d].ok;
    clear_manager(d);
    manager[d].dead := false;
    undefine manager[d].failed_lba;
    manager[d].pointer := 0;
    manager[d].held := false;
    undefine manager[d].held_slot;
    undefine store[d];
  endfor;
  fails := 0;

  for q: seq_t do
    dropped[q] := false;
    stranded[q] := false;
  endfor;
end;

-- One clk_mem cycle. The environment chooses whether a new frame's samples
-- start, whether refresh holds the controller, and what each eMMC controller
-- does: 0 nothing, 1 take a burst (or finish), 2 report a failed write.
ruleset start: boolean; refresh: boolean; act0: 0..2; act1: 0..2 do
rule "clock"
  (!start | (framer.state = WAITING & started < FRAMES))
  & (act0 != 2 | (emmc[0].busy & fails < FAIL_LIMIT))
  & (act1 != 2 | (emmc[1].busy & fails < FAIL_LIMIT & (act0 != 2 | fails + 1 < FAIL_LIMIT)))
  & (act0 != 1 | (emmc[0].busy & (reader[0].count > 0 | emmc[0].got = BLOCKS)))
  & (act1 != 1 | (emmc[1].busy & (reader[1].count > 0 | emmc[1].got = BLOCKS)))
==>
var act: array [dev_t] of 0..2;
var next_granted: access_t;
var arrived: return_t;
var pick: dev_t;
var word: word_t;
var free_pop: boolean;
var free_push: boolean;
var pushed: slot_t;
var ready_pop: boolean;
var ready_push: boolean;
var closed: slot_t;
var serve: dev_t;
var serving: boolean;
var e: dev_t;
begin
  act[0] := act0;
  act[1] := act1;
  free_pop := false;
  free_push := false;
  ready_pop := false;
  ready_push := false;
  undefine pushed;
  undefine closed;

  -- controller executes the granted access unless refresh holds it
  arrived := returning[LATENCY - 1];
  for i: stage_t do
    if i > 0 then returning[i] := returning[i - 1]; endif;
  endfor;
  returning[0].valid := false;
  undefine returning[0].reader;
  undefine returning[0].data;
  if granted.valid & !refresh then
    if granted.client = FRAMER then
      assert owner[granted.slot] = FRAMER_OWNS "write to a slot the framer does not own";
      memory[granted.slot][granted.block].seq := granted.seq;
      memory[granted.slot][granted.block].block := granted.block;
      -- the frame is queued once its last burst is written
      if granted.block = BLOCKS - 1 then
        ready_push := true;
        closed := granted.slot;
        owner[granted.slot] := QUEUED;
        slot_seq[granted.slot] := granted.seq;
      endif;
    else
      returning[0].valid := true;
      if granted.client = READER0 then
        returning[0].reader := 0;
      else
        returning[0].reader := 1;
      endif;
      returning[0].data := memory[granted.slot][granted.block];
    endif;
  endif;

  -- arbiter: framer first, then the readers in turn
  next_granted := granted;
  if !granted.valid | !refresh then
    next_granted.valid := false;
    undefine next_granted.client;
    undefine next_granted.slot;
    undefine next_granted.block;
    undefine next_granted.seq;
    if framer.state = FILL & framer.next < BLOCKS then
      next_granted.valid := true;
      next_granted.client := FRAMER;
      next_granted.slot := framer.slot;
      next_granted.block := framer.next;
      next_granted.seq := framer_seq;
      framer.next := framer.next + 1;
      if framer.next = BLOCKS then
        framer.state := WAITING;
        undefine framer.slot;
        undefine framer.next;
      endif;
    else
      pick := other(arbiter_last);
      if !request(pick) then pick := arbiter_last; endif;
      if request(pick) then
        next_granted.valid := true;
        next_granted.client := reader_client(pick);
        next_granted.slot := reader[pick].slot;
        next_granted.block := reader[pick].next;
        reader[pick].next := reader[pick].next + 1;
        reader[pick].outstanding := reader[pick].outstanding + 1;
        arbiter_last := pick;
      endif;
    endif;
  endif;
  granted := next_granted;

  -- read data lands in its reader, or is thrown away after an abort
  if arrived.valid then
    assert reader[arrived.reader].outstanding > 0 "read data nobody asked for";
    reader[arrived.reader].outstanding := reader[arrived.reader].outstanding - 1;
    if reader[arrived.reader].state = RUN then
      reader[arrived.reader].fifo[reader[arrived.reader].count] := arrived.data;
      reader[arrived.reader].count := reader[arrived.reader].count + 1;
    endif;
  endif;

  -- eMMC controllers take data, finish or fail
  for d: dev_t do
    done[d].valid := false;
    undefine done[d].ok;
    if act[d] = 1 & emmc[d].got < BLOCKS then
      word := reader[d].fifo[0];
      assert word.seq = slot_seq[emmc[d].slot] & word.block = emmc[d].got
        "device received data of another frame or burst";
      for i: 0..READER_BLOCKS-1 do
        if i + 1 < reader[d].count then reader[d].fifo[i] := reader[d].fifo[i + 1]; endif;
      endfor;
      reader[d].count := reader[d].count - 1;
      undefine reader[d].fifo[reader[d].count];
      emmc[d].got := emmc[d].got + 1;
    elsif act[d] != 0 then
      store[d][emmc[d].lba].seq := slot_seq[emmc[d].slot];
      store[d][emmc[d].lba].good := act[d] = 1;
      if act[d] = 2 then fails := fails + 1; endif;
      done[d].valid := true;
      done[d].ok := act[d] = 1;
      emmc[d].busy := false;
      undefine emmc[d].slot;
      undefine emmc[d].lba;
      undefine emmc[d].got;
      undefine emmc[d].good;
    endif;
  endfor;

  -- a reader stops on its completion and drains what is still in flight
  for d: dev_t do
    if reader[d].state = FLUSH & reader[d].outstanding = 0 then
      reader[d].state := STOPPED;
      undefine reader[d].slot;
      undefine reader[d].next;
    endif;
  endfor;

  -- ring manager: one completion per cycle, device 0 first
  serving := false;
  undefine serve;
  for d: dev_t do
    if completion[d].valid & !serving then
      serving := true;
      serve := d;
    endif;
  endfor;
  if serving then
    assert manager[serve].state = WAIT "completion not expected";
    e := other(serve);
    if completion[serve].ok then
      assert store[serve][manager[serve].lba].seq = slot_seq[manager[serve].slot]
        "written frame differs from the frame built";
      free_push := true;
      pushed := manager[serve].slot;
      owner[pushed] := FREE_LIST;
      undefine slot_seq[pushed];
      undefine memory[pushed];
      clear_manager(serve);
    else
      manager[serve].attempts := manager[serve].attempts + 1;
      if manager[serve].attempts < MAX_ATTEMPTS then
        manager[serve].state := RETRY;
      else
        manager[serve].dead := true;
        manager[serve].failed_lba := manager[serve].lba;
        if manager[serve].held then
          strand(manager[serve].held_slot);
          manager[serve].held := false;
          undefine manager[serve].held_slot;
        endif;
        if manager[e].dead then
          strand(manager[serve].slot);
        else
          manager[e].held := true;
          manager[e].held_slot := manager[serve].slot;
          owner[manager[serve].slot] := QUEUED;
        endif;
        clear_manager(serve);
      endif;
    endif;
    completion[serve].valid := false;
    undefine completion[serve].ok;
  endif;

  -- completions are captured, and the reader of that device is stopped
  for d: dev_t do
    if done[d].valid then
      assert !completion[d].valid "completion lost";
      completion[d] := done[d];
      reader[d].state := FLUSH;
      reader[d].count := 0;
      undefine reader[d].fifo;
      if reader[d].outstanding = 0 then
        reader[d].state := STOPPED;
        undefine reader[d].slot;
        undefine reader[d].next;
      endif;
    endif;
  endfor;

  -- repeat, hand-over and dispatch, which wait for a stopped reader
  if ready_out.valid then
    manager[ready_for].slot := ready_out.slot;
    manager[ready_for].lba := manager[ready_for].pointer;
    manager[ready_for].pointer := manager[ready_for].pointer + 1;
    manager[ready_for].attempts := 0;
    start_write(ready_for, ready_out.slot, manager[ready_for].lba);
    ready_out.valid := false;
    undefine ready_out.slot;
    undefine ready_for;
  else
    for d: dev_t do
      if !ready_pop & usable(d) & !completion[d].valid then
        if manager[d].state = RETRY then
          start_write(d, manager[d].slot, manager[d].lba);
        elsif manager[d].state = IDLE & manager[d].held then
          manager[d].slot := manager[d].held_slot;
          manager[d].lba := manager[d].pointer;
          manager[d].pointer := manager[d].pointer + 1;
          manager[d].attempts := 0;
          manager[d].held := false;
          undefine manager[d].held_slot;
          start_write(d, manager[d].slot, manager[d].lba);
        elsif manager[d].state = IDLE & ready_count > 0 then
          ready_pop := true;
          ready_for := d;
          manager[d].state := WAIT;
        endif;
      endif;
    endfor;
  endif;

  -- frames left when both devices are out stay in the ring
  if manager[0].dead & manager[1].dead & ready_count > 0 & !ready_pop then
    strand(ready_list[0]);
    for i: fill_t do
      if i + 1 < ready_count then ready_list[i] := ready_list[i + 1]; endif;
    endfor;
    ready_count := ready_count - 1;
    undefine ready_list[ready_count];
  endif;

  -- framer: a slot arrives from the free list, or a new frame starts
  if framer.state = POP then
    assert free_out.valid "free list read lost";
    framer.slot := free_out.slot;
    assert owner[framer.slot] = FREE_LIST "framer took a slot it does not own";
    owner[framer.slot] := FRAMER_OWNS;
    framer.next := 0;
    framer.state := FILL;
    free_out.valid := false;
    undefine free_out.slot;
  endif;
  if start then
    started := started + 1;
    framer_seq := next_seq;
    next_seq := next_seq + 1;
    if free_count > 0 then
      free_pop := true;
      framer.state := POP;
    else
      dropped[framer_seq] := true;
    endif;
  endif;

  -- queue ports: reads present their word on the next cycle
  if free_pop then
    free_out.valid := true;
    free_out.slot := free_list[0];
    for i: fill_t do
      if i + 1 < free_count then free_list[i] := free_list[i + 1]; endif;
    endfor;
    free_count := free_count - 1;
    undefine free_list[free_count];
  endif;
  if free_push then
    free_list[free_count] := pushed;
    free_count := free_count + 1;
  endif;
  if ready_pop then
    ready_out.valid := true;
    ready_out.slot := ready_list[0];
    for i: fill_t do
      if i + 1 < ready_count then ready_list[i] := ready_list[i + 1]; endif;
    endfor;
    ready_count := ready_count - 1;
    undefine ready_list[ready_count];
  endif;
  if ready_push then
    ready_list[ready_count] := closed;
    ready_count := ready_count + 1;
  endif;
end;
end;

function readable(d: dev_t; lba: count_t): boolean;
begin
  return lba < manager[d].pointer & !(manager[d].dead & lba = manager[d].failed_lba);
end;

function finished(): boolean;
begin
  if started < FRAMES | framer.state != WAITING | granted.valid then return false; endif;
  if ready_count > 0 | ready_out.valid | free_out.valid then return false; endif;
  for i: stage_t do
    if returning[i].valid then return false; endif;
  endfor;
  for d: dev_t do
    if emmc[d].busy | done[d].valid | completion[d].valid then return false; endif;
    if manager[d].state != IDLE | manager[d].held | reader[d].state != STOPPED then
      return false;
    endif;
  endfor;
  return true;
end;

rule "recording finished"
  finished()
==>
var copies: 0..DEVICES * (FRAMES + 1);
begin
  for q: seq_t do
    copies := 0;
    for d: dev_t do
      for l: count_t do
        if readable(d, l) then
          if store[d][l].seq = q then
            assert store[d][l].good "readable copy is a failed write";
            copies := copies + 1;
          endif;
        endif;
      endfor;
    endfor;
    if dropped[q] | stranded[q] then
      assert copies = 0 "dropped or held frame found on a device";
    else
      assert copies = 1 "frame lost or duplicated";
    endif;
  endfor;
end;

invariant "ownership"
  forall s: slot_t do
    (owner[s] = FREE_LIST) =
      ((exists i: fill_t do i < free_count & free_list[i] = s endexists)
       | (free_out.valid & free_out.slot = s))
    & (owner[s] = FRAMER_OWNS) =
      ((framer.state = FILL & framer.slot = s)
       | (granted.valid & granted.client = FRAMER & granted.slot = s
          & granted.block = BLOCKS - 1))
    & (owner[s] = DEVICE) =
      (exists d: dev_t do
         manager[d].state != IDLE & !isundefined(manager[d].slot) & manager[d].slot = s
       endexists)
    & (owner[s] = QUEUED) =
      ((exists i: fill_t do i < ready_count & ready_list[i] = s endexists)
       | (ready_out.valid & ready_out.slot = s)
       | (exists d: dev_t do manager[d].held & manager[d].held_slot = s endexists))
  endforall;

invariant "order"
  forall d: dev_t do
    forall a: count_t do
      forall b: count_t do
        (a < b & b < manager[d].pointer
         & !isundefined(store[d][a].seq) & !isundefined(store[d][b].seq))
        -> store[d][a].seq < store[d][b].seq
           | (manager[other(d)].dead & (exists l: count_t do
                l = manager[other(d)].failed_lba & !isundefined(store[other(d)][l].seq)
                & (store[other(d)][l].seq = store[d][a].seq
                   | store[other(d)][l].seq = store[d][b].seq) endexists))
      endforall
    endforall
  endforall;

cover "aborted read still in flight"
  exists d: dev_t do reader[d].state = FLUSH endexists;
cover "frame moved to the other device"
  exists d: dev_t do manager[d].held endexists;
cover "both devices out"
  manager[0].dead & manager[1].dead;
cover "frame dropped"
  exists q: seq_t do dropped[q] endexists;
cover "both completions in one cycle"
  completion[0].valid & completion[1].valid;
cover "finished with every frame on a device"
  finished() & !(exists q: seq_t do dropped[q] | stranded[q] endexists);

-- from every state the recording can still finish
liveness "deadlock freedom"
  finished();
