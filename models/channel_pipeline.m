-- Channel pipeline model

const
  CHANNELS: 2;
  SLOTS: 2;
  ENTRIES: 3;
  LINK_DEPTH: 2;
  CMD_DEPTH: 1;
  RESULT_DEPTH: 2;
  INFLIGHT_LIMIT: 2;

  -- traffic of the two bulk descriptors
  DESC0_IN: true;
  DESC1_IN: false;
  DESC0_REQUESTS: 2;
  DESC1_REQUESTS: 1;
  FIRST_LENGTH: 2;

  -- OUT slot caps scaled from 4 per descriptor and 7 of 8 slots
  OUT_CAP: 1;
  OUT_TOTAL_CAP: 1;

  -- bus events beyond NAK and success, at most this many in a run
  ERRORS: 1;
  SHORTS: 1;
  GUARDS: false;

  -- false drops one rule to show that the checks fail
  C0_HOLD: true;
  CHAINED_RULE: true;
  FINISH_STALL: true;

  MAX_LENGTH: 2;
  MAX_REQUESTS: 2;
  DATA_IDS: 4;
  HELD_TRACK: 4;

type
  Channel: 0..CHANNELS-1;
  Desc: 0..1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Request: 0..MAX_REQUESTS;
  Count: 0..MAX_LENGTH;
  DataId: 0..DATA_IDS-1;
  Inflight: 0..INFLIGHT_LIMIT;
  Rank: 0..SLOTS;

  Code: enum { R_ACK, R_NAK, R_DATA_OK, R_DATA_REPEAT, R_ERROR, R_NOT_ISSUED, R_GUARD };
  ChannelState: enum { CH_FREE, CH_LOAD, CH_ACTIVE, CH_ENDING, CH_WRITEBACK };
  SlotState: enum { S_FREE, S_IN_WAIT, S_IN_HELD, S_OUT_HELD };
  BuilderState: enum { B_IDLE, B_STREAM, B_SHORT, B_COMMIT };
  Outcome: enum { O_NAK, O_GOOD, O_ERROR, O_HANDSHAKE_LOST, O_SHORT, O_GUARD };

  Context: record
    state: ChannelState;
    inflight: Inflight;
    rewind: boolean;
    issue_more: boolean;
    complete_pending: boolean;
    strikes: 0..2;
    entry: Entry;
    desc: Desc;
    req: Request;
    dir_in: boolean;
    toggle: boolean;
    remaining: Count;
    issue_toggle: boolean;
    issue_left: Count;
  end;

  -- what the result pipeline keeps of a command in the link
  LinkEntry: record
    channel: Channel;
    token_in: boolean;
    slot: Slot;
    out_last: boolean;
  end;

  UsbCommand: record
    channel: Channel;
    desc: Desc;
    token_in: boolean;
    toggle: boolean;
    chained: boolean;
    out_req: Request;
    out_pkt: Count;
  end;

  Result: record
    channel: Channel;
    code: Code;
    count: 0..1;
    data: DataId;
  end;

  TableEntry: record
    valid: boolean;
    held: boolean;
    head: boolean;
    tail: boolean;
    next: Entry;
    desc: Desc;
    req: Request;
  end;

  OutSlot: record
    valid: boolean;
    pending: boolean;
    desc: Desc;
    rank: Rank;
    last: boolean;
    req: Request;
    pkt: Count;
  end;

  Finish: record
    keep: boolean;
    slot_valid: boolean;
    slot: Slot;
    desc: Desc;
    req: Request;
    pkt: Count;
    data: DataId;
    last: boolean;
    empty: boolean;
  end;

  Core: record
    -- order tracker: request table, offer, slot pool
    table: array [Entry] of TableEntry;
    pointer: Entry;
    next_entry: Entry;
    offer_valid: boolean;
    offer_entry: Entry;
    offer_desc: Desc;
    offer_req: Request;
    hdr_valid: boolean;
    hdr_desc: Desc;
    hdr_req: Request;
    slots: array [Slot] of SlotState;
    held: array [0..HELD_TRACK-1] of Slot;
    held_count: 0..HELD_TRACK;
    commit_valid: boolean;
    commit_slot: Slot;
    mirror_toggle: array [Desc] of boolean;

    -- scheduler
    take_gap: 0..2;
    take_valid: boolean;
    take_entry: Entry;
    load_valid: boolean;
    load_channel: Channel;
    load_entry: Entry;
    load_desc: Desc;
    load_req: Request;
    issuable: array [Channel] of boolean;
    issue_valid: boolean;
    issue_channel: Channel;
    last_pick: Channel;

    -- channel table, loader and write-back
    ctx: array [Channel] of Context;
    loader_busy: boolean;
    loader_granted: boolean;
    loader_wait: 0..2;
    loader_channel: Channel;
    writeback_busy: boolean;
    writeback_channel: Channel;
    done_valid: boolean;
    done_entry: Entry;

    -- issue stage I1, I2 and the push towards the link
    i1_valid: boolean;
    i1_channel: Channel;
    i1_stale: boolean;
    i1_ready: boolean;
    i1_desc: Desc;
    i1_dir_in: boolean;
    i1_toggle: boolean;
    i1_left: Count;
    i1_inflight: Inflight;
    push_valid: boolean;
    push_cmd: UsbCommand;
    push_entry: LinkEntry;
    copy_busy: boolean;
    copy_cmd_valid: boolean;
    copy_cmd_ready: boolean;
    copy_cmd: UsbCommand;
    copy_entry: LinkEntry;
    queue: array [0..CHANNELS*INFLIGHT_LIMIT-1] of LinkEntry;
    queue_count: 0..CHANNELS*INFLIGHT_LIMIT;

    -- result pipeline C0, C1, C2 and its side effects
    c0_valid: boolean;
    c0_result: Result;
    c0_entry: LinkEntry;
    c1_valid: boolean;
    c1_result: Result;
    c1_entry: LinkEntry;
    c1_ctx: Context;
    finish_valid: boolean;
    finish_loaded: boolean;
    finish: Finish;
    slot_free_in_valid: boolean;
    slot_free_in_slot: Slot;
    consume_valid: boolean;
    consume_slot: Slot;

    -- OUT packets waiting in slots
    out_slots: array [Slot] of OutSlot;
    slot_free_out_valid: boolean;
    slot_free_out_slot: Slot;

    -- completion select and the upstream builder
    complete_valid: boolean;
    complete_channel: Channel;
    builder: BuilderState;
    stream_last: boolean;
    record_desc: Desc;
    record_req: Request;
  end;

var
  core: Core;

  -- link: command queue between the domains, link queue, result queue
  cmds: array [0..CMD_DEPTH-1] of UsbCommand;
  cmd_count: 0..CMD_DEPTH;
  link: array [0..LINK_DEPTH-1] of UsbCommand;
  link_count: 0..LINK_DEPTH;
  failed: array [Channel] of boolean;
  results: array [0..RESULT_DEPTH-1] of Result;
  result_count: 0..RESULT_DEPTH;
  errors_left: 0..ERRORS;
  shorts_left: 0..SHORTS;

  -- devices
  device_toggle: array [Desc] of boolean;
  device_data: array [Desc] of DataId;
  device_lost: array [Desc] of boolean;
  device_out_req: array [Desc] of Request;
  device_out_pkt: array [Desc] of Count;

  -- remote root hub
  remote_sent: array [Desc] of Request;
  remote_done: array [Desc] of Request;
  remote_pkt: array [Desc] of Count;
  remote_data: array [Desc] of DataId;
  remote_out_req: array [Desc] of Request;
  remote_out_pkt: array [Desc] of Count;
  remote_inserted: array [Desc] of Request;

function dir_in_of(d: Desc): boolean;
begin
  if d = 0 then return DESC0_IN; else return DESC1_IN; end;
end;

function requests_of(d: Desc): Request;
begin
  if d = 0 then return DESC0_REQUESTS; else return DESC1_REQUESTS; end;
end;

function length_of(r: Request): Count;
begin
  if r = 0 then return FIRST_LENGTH; else return 1; end;
end;

function next_data(x: DataId): DataId;
begin
  assert x < DATA_IDS-1 "payload numbers exhausted";
  return x + 1;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if core.slots[s] = S_FREE then n := n + 1; end;
  end;
  return n;
end;

function out_held(d: Desc): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if core.out_slots[s].valid & core.out_slots[s].desc = d then n := n + 1; end;
  end;
  return n;
end;

function out_total(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if core.slots[s] = S_OUT_HELD then n := n + 1; end;
  end;
  return n;
end;

procedure clear_context(c: Channel);
begin
  undefine core.ctx[c];
  core.ctx[c].state := CH_FREE;
  core.ctx[c].inflight := 0;
  core.ctx[c].rewind := false;
  core.ctx[c].issue_more := false;
  core.ctx[c].complete_pending := false;
  core.ctx[c].strikes := 0;
end;

procedure clear_table_entry(e: Entry);
begin
  undefine core.table[e];
  core.table[e].valid := false;
  core.table[e].held := false;
  core.table[e].head := false;
  core.table[e].tail := false;
end;

procedure clear_out_slot(s: Slot);
begin
  undefine core.out_slots[s];
  core.out_slots[s].valid := false;
  core.out_slots[s].pending := false;
end;

-- Remote: an IN_DATA frame is committed
procedure remote_in_data(f: Finish);
var d: Desc;
begin
  d := f.desc;
  assert dir_in_of(d) "IN_DATA for an OUT descriptor";
  assert f.req = remote_done[d] "IN_DATA out of request order";
  assert f.pkt = remote_pkt[d] "IN packet out of order";
  if !f.empty then
    assert f.data = remote_data[d] "IN payload lost or repeated";
    remote_data[d] := next_data(remote_data[d]);
  end;
  if f.last then
    assert f.empty | f.pkt + 1 = length_of(f.req) "IN transfer ended early";
    remote_done[d] := remote_done[d] + 1;
    remote_pkt[d] := 0;
  else
    assert f.pkt + 1 < length_of(f.req) "IN transfer not ended by its last packet";
    remote_pkt[d] := remote_pkt[d] + 1;
  end;
end;

-- Remote: a COMPLETE frame is committed
procedure remote_complete(d: Desc; r: Request);
begin
  assert !dir_in_of(d) "COMPLETE for an IN transfer";
  assert r = remote_done[d] "COMPLETE out of request order";
  assert device_out_req[d] = r + 1 & device_out_pkt[d] = 0 "OUT transfer completed before the device had all its data";
  remote_done[d] := remote_done[d] + 1;
end;

-- Core: one clock cycle of every register in the pipeline
ruleset tx_ready: boolean do
rule "core clock"
  tx_ready
  | !(core.builder = B_IDLE & ((core.finish_valid & core.finish.keep) | core.complete_valid))
==>
var p: Core;
var ch: Channel;
var alloc_ok: boolean;
var alloc_slot: Slot;
var lookup_found: boolean;
var lookup_slot: Slot;
var found: boolean;
var pick_valid: boolean;
var pick: Channel;
var above_any: boolean;
var c1_keep: boolean;
var c2_stall: boolean;
var c2_write: boolean;
var c2_channel: Channel;
var c1_take: boolean;
var c0_take: boolean;
var push_leaves: boolean;
var push_take_copy: boolean;
var push_take_i2: boolean;
var push_free: boolean;
var i2_blocked: boolean;
var i2_push_ok: boolean;
var i2_copy_ok: boolean;
var i2_in: boolean;
var alloc_valid: boolean;
var i2_go: boolean;
var i2_to_copy: boolean;
var i2_cmd: UsbCommand;
var i2_entry: LinkEntry;
var left_next: Count;
var active: boolean;
var code: Code;
var n_toggle: boolean;
var n_remaining: Count;
var n_strikes: 0..2;
var n_rewind: boolean;
var n_end: boolean;
var n_complete: boolean;
var keep_data: boolean;
var last_in: boolean;
var remaining_after: Count;
var free_in_slot: boolean;
var consume_out: boolean;
var needs_finish: boolean;
var finish_load: boolean;
var new_finish: Finish;
var in_issue: boolean;
var in_results: boolean;
var resource_ok: boolean;
var issued_here: boolean;
var updated_here: boolean;
var drained: boolean;
var loader_apply: boolean;
var writeback_done: boolean;
var finish_bound: boolean;
var finish_skip: boolean;
var finish_ready: boolean;
var complete_ready: boolean;
var pick_stream: boolean;
var pick_complete: boolean;
var take_bulk: boolean;
var free_any: boolean;
var free_channel: Channel;
var ready: array [Entry] of boolean;
var offer_found: boolean;
var offer_pick: Entry;
var e: Entry;
var tail_found: boolean;
var tail_entry: Entry;
var link_behind: boolean;
var lowest_free: Entry;
var n: 0..CHANNELS*INFLIGHT_LIMIT;
begin
  p := core;

  -- Slot pool: IN takes the lowest free slot
  alloc_ok := false;
  alloc_slot := 0;
  for s: Slot do
    if !alloc_ok & p.slots[s] = S_FREE then
      alloc_ok := true;
      alloc_slot := s;
    end;
  end;

  -- Result pipeline: stalls. Good IN data waits in C2 until the stream has taken its finish.
  c1_keep := p.c1_valid & p.c1_entry.token_in & p.c1_result.code = R_DATA_OK & p.c1_ctx.state = CH_ACTIVE;
  c2_stall := FINISH_STALL & p.c1_valid & p.c1_entry.token_in & (p.finish_valid | (c1_keep & !p.finish_loaded));
  c2_write := p.c1_valid & !c2_stall;
  c2_channel := 0;
  if p.c1_valid then c2_channel := p.c1_entry.channel; end;
  c1_take := p.c0_valid & !c2_stall;
  if C0_HOLD & p.c0_valid & p.c1_valid then
    if p.c1_entry.channel = p.c0_entry.channel then
      c1_take := false;
    end;
  end;
  c0_take := (!p.c0_valid | c1_take) & p.queue_count > 0 & result_count > 0;

  -- Builder and stream decisions
  finish_bound := p.builder = B_STREAM & p.finish_valid;
  finish_skip := p.builder != B_STREAM & p.finish_valid & !p.finish.keep;
  finish_ready := finish_bound | finish_skip;
  complete_ready := p.builder = B_COMMIT;
  pick_stream := p.builder = B_IDLE & tx_ready & p.finish_valid & p.finish.keep
                 & !(p.stream_last & p.complete_valid);
  pick_complete := p.builder = B_IDLE & tx_ready & !pick_stream & p.complete_valid;

  -- Issue stage I2: look up the OUT packet of rank in-flight
  lookup_found := false;
  lookup_slot := 0;
  if p.i1_valid & p.i1_ready then
    if !p.i1_dir_in then
      for s: Slot do
        if p.out_slots[s].valid then
          if p.out_slots[s].desc = p.i1_desc & p.out_slots[s].rank = p.i1_inflight then
            lookup_found := true;
            lookup_slot := s;
          end;
        end;
      end;
    end;
  end;

  push_leaves := p.push_valid & cmd_count < CMD_DEPTH;
  push_free := !p.push_valid | cmd_count < CMD_DEPTH;
  push_take_copy := p.copy_cmd_valid & p.copy_cmd_ready & (!p.push_valid | push_leaves);
  i2_blocked := !p.i1_valid | p.i1_stale | !p.i1_ready | (c2_write & c2_channel = p.i1_channel);
  i2_push_ok := push_free & !push_take_copy;
  i2_copy_ok := !p.copy_busy & !p.copy_cmd_valid;
  i2_in := false;
  if !i2_blocked then i2_in := p.i1_dir_in; end;
  alloc_valid := i2_in & !i2_blocked & i2_push_ok;
  if i2_blocked then
    i2_go := false;
  elsif i2_in then
    i2_go := alloc_valid & alloc_ok;
  else
    i2_go := lookup_found & i2_copy_ok;
  end;
  i2_to_copy := i2_go & !i2_in;
  push_take_i2 := i2_go & i2_in;

  undefine i2_cmd;
  undefine i2_entry;
  left_next := 0;
  if i2_go then
    i2_cmd.channel := p.i1_channel;
    i2_cmd.desc := p.i1_desc;
    i2_cmd.token_in := i2_in;
    i2_cmd.toggle := p.i1_toggle;
    i2_cmd.chained := p.i1_inflight != 0;
    i2_entry.channel := p.i1_channel;
    i2_entry.token_in := i2_in;
    if i2_in then
      i2_entry.slot := alloc_slot;
      i2_entry.out_last := false;
      if p.i1_left > 1 then left_next := p.i1_left - 1; end;
    else
      i2_entry.slot := lookup_slot;
      i2_entry.out_last := p.out_slots[lookup_slot].last;
      i2_cmd.out_req := p.out_slots[lookup_slot].req;
      i2_cmd.out_pkt := p.out_slots[lookup_slot].pkt;
    end;
  end;

  -- Result stage C2: work out the update
  active := false;
  undefine code;
  n_toggle := false;
  n_remaining := 0;
  n_strikes := 0;
  n_rewind := false;
  n_end := false;
  n_complete := false;
  keep_data := false;
  last_in := false;
  free_in_slot := false;
  consume_out := false;
  needs_finish := false;
  undefine new_finish;
  if p.c1_valid then
    code := p.c1_result.code;
    active := p.c1_ctx.state = CH_ACTIVE;
    free_in_slot := p.c1_entry.token_in;
    if active then
      n_toggle := p.c1_ctx.toggle;
      n_remaining := p.c1_ctx.remaining;
      n_strikes := p.c1_ctx.strikes;
      switch code
      case R_ACK:
        assert !p.c1_entry.token_in "ACK for an IN command";
        n_strikes := 0;
        n_toggle := !p.c1_ctx.toggle;
        if n_remaining > 0 then n_remaining := n_remaining - 1; end;
        consume_out := true;
        if p.c1_entry.out_last then
          n_end := true;
          n_complete := true;
        end;
      case R_DATA_OK:
        assert p.c1_entry.token_in "data for an OUT command";
        n_strikes := 0;
        n_toggle := !p.c1_ctx.toggle;
        if p.c1_result.count >= p.c1_ctx.remaining then
          remaining_after := 0;
        else
          remaining_after := p.c1_ctx.remaining - p.c1_result.count;
        end;
        n_remaining := remaining_after;
        keep_data := true;
        free_in_slot := false;
        last_in := p.c1_result.count = 0 | remaining_after = 0;
        if last_in then
          n_end := true;
        end;
      case R_ERROR:
        assert p.c1_ctx.strikes < 2 "three strikes are outside the model";
        n_strikes := p.c1_ctx.strikes + 1;
        n_rewind := true;
      else
        n_rewind := true;
      end;
    end;
    needs_finish := p.c1_entry.token_in
                    & (keep_data | code = R_ERROR | code = R_DATA_REPEAT);
    if needs_finish then
      new_finish.keep := keep_data;
      new_finish.slot_valid := true;
      new_finish.slot := p.c1_entry.slot;
      if keep_data then
        new_finish.desc := p.c1_ctx.desc;
        new_finish.req := p.c1_ctx.req;
        new_finish.pkt := length_of(p.c1_ctx.req) - p.c1_ctx.remaining;
        new_finish.last := last_in;
        new_finish.empty := p.c1_result.count = 0;
        if !new_finish.empty then
          new_finish.data := p.c1_result.data;
        end;
      end;
    end;
    if consume_out then
      assert p.slots[p.c1_entry.slot] = S_OUT_HELD & p.out_slots[p.c1_entry.slot].valid
             "OUT packet acknowledged from a slot not held";
    end;
  end;

  finish_load := needs_finish & !p.finish_valid & !p.finish_loaded;

  loader_apply := p.loader_busy & p.loader_granted & p.loader_wait = 2;
  writeback_done := p.writeback_busy;

  -- Order tracker: slot pool
  if p.slot_free_in_valid then
    assert p.slots[p.slot_free_in_slot] = S_IN_WAIT "IN slot freed while not waiting";
    core.slots[p.slot_free_in_slot] := S_FREE;
  end;
  if p.slot_free_out_valid then
    assert p.slots[p.slot_free_out_slot] = S_OUT_HELD "OUT slot freed while not held";
    core.slots[p.slot_free_out_slot] := S_FREE;
  end;
  if p.commit_valid then
    assert p.slots[p.commit_slot] = S_IN_WAIT "IN data committed from a slot not waiting";
    core.slots[p.commit_slot] := S_IN_HELD;
    core.held[p.held_count] := p.commit_slot;
    core.held_count := p.held_count + 1;
  end;
  if alloc_valid & alloc_ok then
    core.slots[alloc_slot] := S_IN_WAIT;
  end;
  core.commit_valid := finish_bound;
  if finish_bound then
    assert p.finish.keep & p.finish.slot_valid "stream commits a packet it must not keep";
    core.commit_slot := p.finish.slot;
  else
    undefine core.commit_slot;
  end;

  -- Order tracker: request table
  for x: Entry do
    ready[x] := p.table[x].valid & p.table[x].head & !p.table[x].held;
    if p.take_valid & p.take_entry = x then ready[x] := false; end;
    if p.done_valid & p.done_entry = x then ready[x] := false; end;
  end;
  offer_found := false;
  offer_pick := 0;
  for step: Entry do
    e := (p.pointer + step) % ENTRIES;
    if !offer_found & ready[e] then
      offer_found := true;
      offer_pick := e;
    end;
  end;
  core.offer_valid := offer_found;
  if offer_found then
    core.offer_entry := offer_pick;
    core.offer_desc := p.table[offer_pick].desc;
    core.offer_req := p.table[offer_pick].req;
  else
    undefine core.offer_entry;
    undefine core.offer_desc;
    undefine core.offer_req;
  end;
  if p.take_valid & p.offer_valid then
    if p.take_entry = p.offer_entry then
      core.pointer := (p.take_entry + 1) % ENTRIES;
    end;
  end;

  tail_found := false;
  tail_entry := 0;
  lowest_free := 0;
  found := false;
  for x: Entry do
    if p.hdr_valid & p.table[x].valid & p.table[x].tail & p.table[x].desc = p.hdr_desc then
      tail_found := true;
      tail_entry := x;
    end;
    if !found & !p.table[x].valid then
      found := true;
      lowest_free := x;
    end;
  end;
  link_behind := tail_found & !(p.done_valid & p.done_entry = tail_entry);

  if p.table[p.next_entry].valid then
    core.next_entry := lowest_free;
  end;
  if p.take_valid then
    assert p.table[p.take_entry].valid & p.table[p.take_entry].head & !p.table[p.take_entry].held
           "channel takes a request that is not its descriptor's free head";
    core.table[p.take_entry].held := true;
  end;
  if p.done_valid then
    assert p.table[p.done_entry].valid & p.table[p.done_entry].head & p.table[p.done_entry].held
           "request released that is not its descriptor's held head";
    if !p.table[p.done_entry].tail then
      core.table[p.table[p.done_entry].next].head := true;
    end;
    clear_table_entry(p.done_entry);
  end;
  if p.hdr_valid & !p.table[p.next_entry].valid then
    e := p.next_entry;
    core.table[e].valid := true;
    core.table[e].held := false;
    core.table[e].head := !link_behind;
    core.table[e].tail := true;
    core.table[e].desc := p.hdr_desc;
    core.table[e].req := p.hdr_req;
    undefine core.table[e].next;
    if link_behind then
      core.table[tail_entry].tail := false;
      core.table[tail_entry].next := e;
    end;
    remote_inserted[p.hdr_desc] := remote_inserted[p.hdr_desc] + 1;
    core.hdr_valid := false;
    undefine core.hdr_desc;
    undefine core.hdr_req;
  end;

  -- Scheduler: take the offered request into a free channel
  free_any := false;
  free_channel := 0;
  for c: Channel do
    if !free_any & p.ctx[c].state = CH_FREE then
      free_any := true;
      free_channel := c;
    end;
  end;
  take_bulk := p.take_gap = 0 & p.offer_valid & free_any;
  core.take_valid := take_bulk;
  core.load_valid := take_bulk;
  if take_bulk then
    core.take_gap := 2;
    core.take_entry := p.offer_entry;
    core.load_channel := free_channel;
    core.load_entry := p.offer_entry;
    core.load_desc := p.offer_desc;
    core.load_req := p.offer_req;
  else
    if p.take_gap > 0 then core.take_gap := p.take_gap - 1; end;
    undefine core.take_entry;
    undefine core.load_channel;
    undefine core.load_entry;
    undefine core.load_desc;
    undefine core.load_req;
  end;

  -- Scheduler: pick the next channel to issue, round robin
  pick_valid := false;
  pick := 0;
  above_any := false;
  for c: Channel do
    if p.issuable[c] & !(p.issue_valid & p.issue_channel = c) & c > p.last_pick then
      above_any := true;
    end;
  end;
  for c: Channel do
    if !pick_valid & p.issuable[c] & !(p.issue_valid & p.issue_channel = c)
       & (!above_any | c > p.last_pick) then
      pick_valid := true;
      pick := c;
    end;
  end;
  core.issue_valid := pick_valid;
  if pick_valid then
    core.issue_channel := pick;
    core.last_pick := pick;
  else
    undefine core.issue_channel;
  end;

  -- Issue stage I1: registered select of the picked channel
  core.i1_valid := p.issue_valid;
  undefine core.i1_channel;
  core.i1_stale := false;
  core.i1_ready := false;
  undefine core.i1_desc;
  undefine core.i1_dir_in;
  undefine core.i1_toggle;
  undefine core.i1_left;
  undefine core.i1_inflight;
  if p.issue_valid then
    ch := p.issue_channel;
    core.i1_channel := ch;
    core.i1_stale := (c2_write & c2_channel = ch) | (i2_go & p.i1_channel = ch);
    core.i1_inflight := p.ctx[ch].inflight;
    core.i1_ready := p.ctx[ch].state = CH_ACTIVE & !p.ctx[ch].rewind & p.ctx[ch].issue_more
                     & p.ctx[ch].inflight < INFLIGHT_LIMIT;
    if p.ctx[ch].state = CH_ACTIVE then
      core.i1_desc := p.ctx[ch].desc;
      core.i1_dir_in := p.ctx[ch].dir_in;
      core.i1_toggle := p.ctx[ch].issue_toggle;
      core.i1_left := p.ctx[ch].issue_left;
    end;
  end;

  -- Channel status for the scheduler, registered
  for c: Channel do
    in_issue := (p.issue_valid & p.issue_channel = c) | (p.i1_valid & p.i1_channel = c);
    in_results := (p.c0_valid & p.c0_entry.channel = c) | (p.c1_valid & p.c1_entry.channel = c);
    resource_ok := false;
    if p.ctx[c].state = CH_ACTIVE then
      if p.ctx[c].dir_in then
        resource_ok := alloc_ok;
      else
        resource_ok := !p.copy_busy & !p.copy_cmd_valid;
      end;
    end;
    core.issuable[c] := p.ctx[c].state = CH_ACTIVE & !p.ctx[c].rewind & p.ctx[c].issue_more
                        & p.ctx[c].inflight < INFLIGHT_LIMIT & !in_issue & !in_results & resource_ok;
  end;

  -- Push register, OUT copy and the link queue
  if push_take_copy then
    core.push_valid := true;
    core.push_cmd := p.copy_cmd;
    core.push_entry := p.copy_entry;
  elsif push_take_i2 then
    core.push_valid := true;
    core.push_cmd := i2_cmd;
    core.push_entry := i2_entry;
  elsif push_leaves then
    core.push_valid := false;
    undefine core.push_cmd;
    undefine core.push_entry;
  end;
  if i2_to_copy then
    core.copy_cmd_valid := true;
    core.copy_cmd_ready := false;
    core.copy_cmd := i2_cmd;
    core.copy_entry := i2_entry;
  elsif push_take_copy then
    core.copy_cmd_valid := false;
    core.copy_cmd_ready := false;
    undefine core.copy_cmd;
    undefine core.copy_entry;
  elsif p.copy_busy then
    core.copy_cmd_ready := true;
  end;
  core.copy_busy := i2_to_copy;

  n := p.queue_count;
  if c0_take then
    for i := 0 to CHANNELS*INFLIGHT_LIMIT-2 do
      core.queue[i] := p.queue[i+1];
    end;
    undefine core.queue[CHANNELS*INFLIGHT_LIMIT-1];
    n := n - 1;
  end;
  if push_leaves then
    core.queue[n] := p.push_entry;
    n := n + 1;
    cmds[cmd_count] := p.push_cmd;
    cmd_count := cmd_count + 1;
  end;
  core.queue_count := n;

  -- Result stage C0: take the result with its command
  if c0_take then
    assert results[0].channel = p.queue[0].channel "result for another channel's command";
    core.c0_valid := true;
    core.c0_result := results[0];
    core.c0_entry := p.queue[0];
    for i := 0 to RESULT_DEPTH-2 do
      results[i] := results[i+1];
    end;
    undefine results[RESULT_DEPTH-1];
    result_count := result_count - 1;
  elsif c1_take then
    core.c0_valid := false;
    undefine core.c0_result;
    undefine core.c0_entry;
  end;

  -- Result stage C1: registered select of the context
  if c1_take then
    assert !(c2_write & c2_channel = p.c0_entry.channel) "context read while it was being written";
    core.c1_valid := true;
    core.c1_result := p.c0_result;
    core.c1_entry := p.c0_entry;
    core.c1_ctx := p.ctx[p.c0_entry.channel];
  elsif !c2_stall then
    core.c1_valid := false;
    undefine core.c1_result;
    undefine core.c1_entry;
    undefine core.c1_ctx;
  end;

  -- Finish register towards the stream
  if finish_ready then
    core.finish_valid := false;
    undefine core.finish;
  elsif finish_load then
    core.finish_valid := true;
    core.finish := new_finish;
  end;
  if c2_write then
    core.finish_loaded := false;
  elsif finish_load then
    core.finish_loaded := true;
  end;

  -- Registered side effects of C2
  core.slot_free_in_valid := c2_write & free_in_slot;
  core.consume_valid := c2_write & active & consume_out;
  if c2_write then
    core.slot_free_in_slot := p.c1_entry.slot;
    core.consume_slot := p.c1_entry.slot;
  else
    undefine core.slot_free_in_slot;
    undefine core.consume_slot;
  end;
  if !core.slot_free_in_valid then undefine core.slot_free_in_slot; end;
  if !core.consume_valid then undefine core.consume_slot; end;

  -- OUT slot table: consume, ranks and frees one a cycle
  core.slot_free_out_valid := false;
  undefine core.slot_free_out_slot;
  found := false;
  for s: Slot do
    if !found & p.out_slots[s].pending then
      found := true;
      core.slot_free_out_valid := true;
      core.slot_free_out_slot := s;
      clear_out_slot(s);
    end;
  end;
  if p.consume_valid then
    for s: Slot do
      if p.out_slots[s].valid & s != p.consume_slot
         & p.out_slots[s].desc = p.out_slots[p.consume_slot].desc
         & p.out_slots[s].rank > p.out_slots[p.consume_slot].rank then
        core.out_slots[s].rank := p.out_slots[s].rank - 1;
      end;
    end;
    core.out_slots[p.consume_slot].valid := false;
    core.out_slots[p.consume_slot].pending := true;
  end;

  -- Builder: pick a frame and commit it
  switch p.builder
  case B_IDLE:
    if pick_stream then
      core.builder := B_STREAM;
      core.stream_last := true;
    elsif pick_complete then
      core.builder := B_SHORT;
      core.stream_last := false;
      core.record_desc := p.ctx[p.complete_channel].desc;
      core.record_req := p.ctx[p.complete_channel].req;
    end;
  case B_STREAM:
    assert p.finish_valid "stream granted without a packet";
    remote_in_data(p.finish);
    core.builder := B_IDLE;
  case B_SHORT:
    core.builder := B_COMMIT;
  case B_COMMIT:
    remote_complete(p.record_desc, p.record_req);
    core.builder := B_IDLE;
    undefine core.record_desc;
    undefine core.record_req;
  end;

  -- Completion select
  if complete_ready then
    core.complete_valid := false;
    undefine core.complete_channel;
  elsif !p.complete_valid then
    for c: Channel do
      if !core.complete_valid & p.ctx[c].complete_pending then
        core.complete_valid := true;
        core.complete_channel := c;
      end;
    end;
  end;

  -- Loader: read the descriptor of a channel in LOAD
  if !p.loader_busy then
    core.loader_granted := false;
    core.loader_wait := 0;
    for c: Channel do
      if !core.loader_busy & p.ctx[c].state = CH_LOAD then
        core.loader_busy := true;
        core.loader_channel := c;
      end;
    end;
  elsif !p.loader_granted then
    core.loader_granted := true;
  else
    if p.loader_wait < 2 then core.loader_wait := p.loader_wait + 1; end;
    if loader_apply then
      core.loader_busy := false;
      undefine core.loader_channel;
    end;
  end;

  -- Write-back of the toggle, then order release
  core.done_valid := false;
  undefine core.done_entry;
  if writeback_done then
    core.writeback_busy := false;
    undefine core.writeback_channel;
    core.mirror_toggle[p.ctx[p.writeback_channel].desc] := p.ctx[p.writeback_channel].toggle;
    core.done_valid := true;
    core.done_entry := p.ctx[p.writeback_channel].entry;
  else
    for c: Channel do
      if !core.writeback_busy & p.ctx[c].state = CH_WRITEBACK then
        core.writeback_busy := true;
        core.writeback_channel := c;
      end;
    end;
  end;

  -- Channel contexts
  for c: Channel do
    issued_here := i2_go & p.i1_channel = c;
    updated_here := c2_write & c2_channel = c;
    assert !(issued_here & updated_here) "issue and result update one channel in one cycle";
    drained := (p.ctx[c].inflight = 1 & updated_here) | (p.ctx[c].inflight = 0 & !updated_here);
    if issued_here then
      core.ctx[c].inflight := p.ctx[c].inflight + 1;
    elsif updated_here then
      core.ctx[c].inflight := p.ctx[c].inflight - 1;
    end;

    -- take a request
    if p.load_valid & p.load_channel = c then
      assert p.ctx[c].state = CH_FREE "request loaded into a busy channel";
      core.ctx[c].state := CH_LOAD;
      core.ctx[c].rewind := false;
      core.ctx[c].strikes := 0;
      core.ctx[c].entry := p.load_entry;
      core.ctx[c].desc := p.load_desc;
      core.ctx[c].req := p.load_req;
      core.ctx[c].remaining := length_of(p.load_req);
    end;

    -- start once the descriptor is read
    if loader_apply & p.loader_channel = c then
      core.ctx[c].state := CH_ACTIVE;
      core.ctx[c].issue_more := true;
      core.ctx[c].dir_in := dir_in_of(p.ctx[c].desc);
      core.ctx[c].toggle := p.mirror_toggle[p.ctx[c].desc];
      core.ctx[c].issue_toggle := p.mirror_toggle[p.ctx[c].desc];
      core.ctx[c].issue_left := p.ctx[c].remaining;
    end;

    -- record an issued command
    if issued_here then
      if i2_in then
        core.ctx[c].issue_more := left_next != 0;
      else
        core.ctx[c].issue_more := !p.out_slots[lookup_slot].last;
      end;
      core.ctx[c].issue_toggle := !p.i1_toggle;
      core.ctx[c].issue_left := left_next;
    end;

    -- apply a result
    if updated_here & active then
      core.ctx[c].strikes := n_strikes;
      core.ctx[c].toggle := n_toggle;
      core.ctx[c].remaining := n_remaining;
      if p.ctx[c].inflight = 1 then
        core.ctx[c].issue_toggle := n_toggle;
        core.ctx[c].issue_left := n_remaining;
      end;
      if n_end then
        if drained & !n_complete then
          core.ctx[c].state := CH_WRITEBACK;
        else
          core.ctx[c].state := CH_ENDING;
        end;
        core.ctx[c].complete_pending := n_complete;
        core.ctx[c].rewind := false;
      elsif drained then
        core.ctx[c].rewind := false;
        core.ctx[c].issue_more := true;
      elsif n_rewind then
        core.ctx[c].rewind := true;
      end;
    end;

    -- leave the ending state when the link and the builder are done with the channel
    if p.ctx[c].state = CH_ENDING & drained & !p.ctx[c].complete_pending & !(updated_here & active) then
      core.ctx[c].state := CH_WRITEBACK;
    end;
    if complete_ready & p.complete_channel = c then
      core.ctx[c].complete_pending := false;
    end;
    if writeback_done & p.writeback_channel = c then
      clear_context(c);
    end;
  end;
end;
end;

-- Remote: send the next REQUEST of a descriptor
ruleset d: Desc do
  rule "remote sends REQUEST"
    remote_sent[d] < requests_of(d) & !core.hdr_valid
  ==>
  begin
    core.hdr_valid := true;
    core.hdr_desc := d;
    core.hdr_req := remote_sent[d];
    remote_sent[d] := remote_sent[d] + 1;
  end;
end;

-- Remote: an OUT_DATA is accepted into a free slot
ruleset d: Desc do
  rule "OUT_DATA takes a slot"
    !dir_in_of(d) & remote_out_req[d] < remote_inserted[d]
    & free_slots() > 0 & out_held(d) < OUT_CAP & out_total() < OUT_TOTAL_CAP
  ==>
  var target: Slot;
  var found: boolean;
  begin
    found := false;
    for s: Slot do
      if core.slots[s] = S_FREE then
        found := true;
        target := s;
      end;
    end;
    assert !core.out_slots[target].valid & !core.out_slots[target].pending "OUT slot filled before it was freed";
    core.slots[target] := S_OUT_HELD;
    core.out_slots[target].valid := true;
    core.out_slots[target].pending := false;
    core.out_slots[target].desc := d;
    core.out_slots[target].rank := out_held(d) - 1;
    core.out_slots[target].req := remote_out_req[d];
    core.out_slots[target].pkt := remote_out_pkt[d];
    core.out_slots[target].last := remote_out_pkt[d] + 1 = length_of(remote_out_req[d]);
    if remote_out_pkt[d] + 1 = length_of(remote_out_req[d]) then
      remote_out_req[d] := remote_out_req[d] + 1;
      remote_out_pkt[d] := 0;
    else
      remote_out_pkt[d] := remote_out_pkt[d] + 1;
    end;
  end;
end;

-- Remote: acknowledge the oldest IN_DATA frame, which frees its slot
rule "remote acknowledges IN_DATA"
  core.held_count > 0
==>
begin
  assert core.slots[core.held[0]] = S_IN_HELD "acknowledged IN data not held";
  core.slots[core.held[0]] := S_FREE;
  for i := 0 to HELD_TRACK-2 do
    if i + 1 < core.held_count then
      core.held[i] := core.held[i+1];
    end;
  end;
  undefine core.held[core.held_count-1];
  core.held_count := core.held_count - 1;
end;

-- Link: take a command from the queue between the domains
rule "link takes a command"
  cmd_count > 0 & link_count < LINK_DEPTH
==>
begin
  link[link_count] := cmds[0];
  link_count := link_count + 1;
  for i := 0 to CMD_DEPTH-1 do
    if i + 1 < cmd_count then
      cmds[i] := cmds[i+1];
    end;
  end;
  undefine cmds[cmd_count-1];
  cmd_count := cmd_count - 1;
end;

-- Link: answer the oldest command
ruleset outcome: Outcome do
  rule "link answers a command"
    link_count > 0 & result_count < RESULT_DEPTH
    & (outcome != O_ERROR | errors_left > 0)
    & (outcome != O_HANDSHAKE_LOST | errors_left > 0)
    & (outcome != O_SHORT | (shorts_left > 0 & link[0].token_in & link[0].toggle = device_toggle[link[0].desc]))
    & (outcome != O_GUARD | GUARDS)
    & (outcome = O_NAK | !(CHAINED_RULE & link[0].chained & failed[link[0].channel]))
  ==>
  var command: UsbCommand;
  var result: Result;
  var d: Desc;
  var issued: boolean;
  begin
    command := link[0];
    for i := 0 to LINK_DEPTH-2 do
      link[i] := link[i+1];
    end;
    undefine link[LINK_DEPTH-1];
    link_count := link_count - 1;
    d := command.desc;
    undefine result;
    result.channel := command.channel;
    result.count := 0;
    issued := false;

    if CHAINED_RULE & command.chained & failed[command.channel] then
      result.code := R_NOT_ISSUED;
    elsif outcome = O_GUARD then
      result.code := R_GUARD;
    else
      issued := true;
      assert command.toggle = device_toggle[d] | device_lost[d] "data toggle out of step with the device";
      switch outcome
      case O_NAK:
        result.code := R_NAK;
      case O_ERROR:
        result.code := R_ERROR;
        errors_left := errors_left - 1;
      case O_SHORT:
        result.code := R_DATA_OK;
        shorts_left := shorts_left - 1;
        device_toggle[d] := !device_toggle[d];
      case O_GOOD, O_HANDSHAKE_LOST:
        if outcome = O_HANDSHAKE_LOST then
          errors_left := errors_left - 1;
        end;
        if command.token_in then
          if command.toggle = device_toggle[d] then
            result.code := R_DATA_OK;
            result.count := 1;
            result.data := device_data[d];
          else
            result.code := R_DATA_REPEAT;
            result.count := 1;
          end;
          -- the device moves on only when it sees the host's ACK
          if outcome = O_GOOD then
            device_toggle[d] := !device_toggle[d];
            device_data[d] := next_data(device_data[d]);
            device_lost[d] := false;
          else
            device_lost[d] := true;
          end;
        else
          if command.toggle = device_toggle[d] then
            assert command.out_req = device_out_req[d] & command.out_pkt = device_out_pkt[d]
                   "OUT packet lost, repeated or out of order at the device";
            if command.out_pkt + 1 = length_of(command.out_req) then
              device_out_req[d] := command.out_req + 1;
              device_out_pkt[d] := 0;
            else
              device_out_pkt[d] := command.out_pkt + 1;
            end;
            device_toggle[d] := !device_toggle[d];
          end;
          if outcome = O_GOOD then
            result.code := R_ACK;
            device_lost[d] := false;
          else
            result.code := R_ERROR;
            device_lost[d] := true;
          end;
        end;
      end;
    end;

    failed[command.channel] := !(result.code = R_ACK | (result.code = R_DATA_OK & result.count = 1));
    results[result_count] := result;
    result_count := result_count + 1;
  end;
end;

startstate
var empty: Core;
begin
  undefine empty;
  for x: Entry do
    undefine empty.table[x];
    empty.table[x].valid := false;
    empty.table[x].held := false;
    empty.table[x].head := false;
    empty.table[x].tail := false;
  end;
  empty.pointer := 0;
  empty.next_entry := 0;
  empty.offer_valid := false;
  empty.hdr_valid := false;
  for s: Slot do
    empty.slots[s] := S_FREE;
    undefine empty.out_slots[s];
    empty.out_slots[s].valid := false;
    empty.out_slots[s].pending := false;
  end;
  empty.held_count := 0;
  empty.commit_valid := false;
  for x: Desc do
    empty.mirror_toggle[x] := false;
  end;
  empty.take_gap := 0;
  empty.take_valid := false;
  empty.load_valid := false;
  for c: Channel do
    empty.issuable[c] := false;
    undefine empty.ctx[c];
    empty.ctx[c].state := CH_FREE;
    empty.ctx[c].inflight := 0;
    empty.ctx[c].rewind := false;
    empty.ctx[c].issue_more := false;
    empty.ctx[c].complete_pending := false;
    empty.ctx[c].strikes := 0;
  end;
  empty.issue_valid := false;
  empty.last_pick := 0;
  empty.loader_busy := false;
  empty.loader_granted := false;
  empty.loader_wait := 0;
  empty.writeback_busy := false;
  empty.done_valid := false;
  empty.i1_valid := false;
  empty.i1_stale := false;
  empty.i1_ready := false;
  empty.push_valid := false;
  empty.copy_busy := false;
  empty.copy_cmd_valid := false;
  empty.copy_cmd_ready := false;
  empty.queue_count := 0;
  empty.c0_valid := false;
  empty.c1_valid := false;
  empty.finish_valid := false;
  empty.finish_loaded := false;
  empty.slot_free_in_valid := false;
  empty.consume_valid := false;
  empty.slot_free_out_valid := false;
  empty.complete_valid := false;
  empty.builder := B_IDLE;
  empty.stream_last := false;
  core := empty;

  undefine cmds;
  cmd_count := 0;
  undefine link;
  link_count := 0;
  undefine results;
  result_count := 0;
  errors_left := ERRORS;
  shorts_left := SHORTS;
  for c: Channel do
    failed[c] := false;
  end;
  for x: Desc do
    device_toggle[x] := false;
    device_data[x] := 0;
    device_lost[x] := false;
    device_out_req[x] := 0;
    device_out_pkt[x] := 0;
    remote_sent[x] := 0;
    remote_done[x] := 0;
    remote_pkt[x] := 0;
    remote_data[x] := 0;
    remote_out_req[x] := 0;
    remote_out_pkt[x] := 0;
    remote_inserted[x] := 0;
  end;
end;

-- Ownership
invariant "a request is held by one channel and a descriptor runs on one channel"
  forall a: Channel do forall b: Channel do
    (a < b & core.ctx[a].state != CH_FREE & core.ctx[b].state != CH_FREE)
      -> (core.ctx[a].entry != core.ctx[b].entry & core.ctx[a].desc != core.ctx[b].desc)
  end end;

invariant "a running channel holds a valid head request"
  forall c: Channel do
    (core.ctx[c].state != CH_FREE)
      -> (core.table[core.ctx[c].entry].valid & core.table[core.ctx[c].entry].held
          & core.table[core.ctx[c].entry].head & core.table[core.ctx[c].entry].desc = core.ctx[c].desc)
  end;

invariant "one head per descriptor"
  forall a: Entry do forall b: Entry do
    (a < b & core.table[a].valid & core.table[b].valid & core.table[a].desc = core.table[b].desc)
      -> !(core.table[a].head & core.table[b].head)
  end end;

invariant "no two commands in flight share a slot"
  forall i: 0..CHANNELS*INFLIGHT_LIMIT-1 do forall j: 0..CHANNELS*INFLIGHT_LIMIT-1 do
    (i < j & j < core.queue_count) -> core.queue[i].slot != core.queue[j].slot
  end end;

invariant "OUT slot table and slot pool agree"
  forall s: Slot do
    core.out_slots[s].valid -> core.slots[s] = S_OUT_HELD
  end;

invariant "channel in-flight count matches the link"
  forall c: Channel do
    core.ctx[c].inflight =
      (core.push_valid & core.push_entry.channel = c ? 1 : 0)
      + (core.copy_cmd_valid & core.copy_entry.channel = c ? 1 : 0)
      + (core.c0_valid & core.c0_entry.channel = c ? 1 : 0)
      + (core.c1_valid & core.c1_entry.channel = c ? 1 : 0)
      + (core.queue_count > 0 & core.queue[0].channel = c ? 1 : 0)
      + (core.queue_count > 1 & core.queue[1].channel = c ? 1 : 0)
      + (core.queue_count > 2 & core.queue[2].channel = c ? 1 : 0)
      + (core.queue_count > 3 & core.queue[3].channel = c ? 1 : 0)
  end;

-- No deadlock: every request can still complete and every resource return
liveness "every request completes and every slot and channel is free again"
  (forall x: Desc do remote_done[x] = requests_of(x) end)
  & (forall s: Slot do core.slots[s] = S_FREE end)
  & (forall c: Channel do core.ctx[c].state = CH_FREE end);
