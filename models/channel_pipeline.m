-- Channel pipeline model, one rule per core clock

const
  CHANNELS: 2;
  REQUESTS: 2;
  PACKETS: 2;
  CHANNEL_QUEUE: 2;
  LINK_DEPTH: 2;
  RESULT_DEPTH: 2;
  SLOTS: 2;
  DATA_IDS: 5;

  -- false drops the stall of C0 behind C1 on one channel
  C0_HOLD: true;

type
  ChannelIndex: 0..CHANNELS-1;
  PickIndex: 0..CHANNELS;
  ReqIndex: 0..REQUESTS;
  PacketCount: 0..PACKETS;
  InflightCount: 0..CHANNEL_QUEUE;
  SlotIndex: 0..SLOTS-1;
  AckChoice: 0..SLOTS;
  DataId: 0..DATA_IDS-1;

  ChannelState: enum { CH_FREE, CH_ACTIVE };
  Context: record
    state: ChannelState;
    inflight: InflightCount;
    rewind: boolean;
    issue_more: boolean;
    issue_toggle: boolean;
    left: PacketCount;
    toggle: boolean;
    remaining: PacketCount;
  end;

  Code: enum { R_NAK, R_DATA_OK, R_DATA_REPEAT, R_NOT_ISSUED };
  Command: record
    channel: ChannelIndex;
    toggle: boolean;
    chained: boolean;
    slot: SlotIndex;
  end;
  Result: record
    channel: ChannelIndex;
    code: Code;
    data: DataId;
    slot: SlotIndex;
  end;
  ResultStage: record
    valid: boolean;
    result: Result;
    toggle: boolean;
    remaining: PacketCount;
  end;
  IssueStage: record
    valid: boolean;
    channel: ChannelIndex;
    stale: boolean;
    ready: boolean;
    toggle: boolean;
    left: PacketCount;
  end;

  SlotState: enum { S_FREE, S_WAIT, S_HELD };
  LinkAction: enum { L_IDLE, L_NAK, L_GOOD, L_GOOD_HANDSHAKE_LOST };

var
  -- tables
  contexts: array [ChannelIndex] of Context;
  head: array [ChannelIndex] of ReqIndex;
  held: array [ChannelIndex] of boolean;
  offer: array [ChannelIndex] of boolean;
  slots: array [SlotIndex] of SlotState;
  issuable: array [ChannelIndex] of boolean;

  -- issue pipeline: scheduler pick, I1 select, I2 build
  pick_valid: boolean;
  pick_channel: ChannelIndex;
  i1: IssueStage;

  -- result pipeline: C0 result register, C1 context select, write back at the end of C1
  c0_valid: boolean;
  c0: Result;
  c1: ResultStage;

  -- link and its queues
  link_queue: array [0..LINK_DEPTH-1] of Command;
  link_count: 0..LINK_DEPTH;
  link_failed: array [ChannelIndex] of boolean;
  results: array [0..RESULT_DEPTH-1] of Result;
  result_count: 0..RESULT_DEPTH;

  -- devices, one IN endpoint per channel, and the payloads delivered
  device_data: array [ChannelIndex] of DataId;
  device_toggle: array [ChannelIndex] of boolean;
  delivered: array [ChannelIndex] of DataId;

function any_free(): boolean;
begin
  return exists s: SlotIndex do slots[s] = S_FREE end;
end;

function held_for(c: ChannelIndex): 0..LINK_DEPTH+RESULT_DEPTH+2;
var count: 0..LINK_DEPTH+RESULT_DEPTH+2;
begin
  count := 0;
  for i := 0 to LINK_DEPTH-1 do
    if i < link_count then
      if link_queue[i].channel = c then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to RESULT_DEPTH-1 do
    if i < result_count then
      if results[i].channel = c then
        count := count + 1;
      end;
    end;
  end;
  if c0_valid then
    if c0.channel = c then
      count := count + 1;
    end;
  end;
  if c1.valid then
    if c1.result.channel = c then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push_result(channel: ChannelIndex; code: Code; data: DataId; slot: SlotIndex);
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  results[result_count].channel := channel;
  results[result_count].code := code;
  results[result_count].data := data;
  results[result_count].slot := slot;
  if code != R_DATA_OK then
    undefine results[result_count].data;
  end;
  result_count := result_count + 1;
end;

-- One core clock: every stage moves from the registered state of the last cycle
ruleset pick: PickIndex do
ruleset action: LinkAction do
ruleset ack: AckChoice do
  rule "core clock"
    (pick = CHANNELS | issuable[pick])
    & (action = L_IDLE | (link_count > 0 & result_count + link_count <= RESULT_DEPTH))
    & (ack = SLOTS | slots[ack] = S_HELD)
  ==>
  var write: boolean;
  var channel: ChannelIndex;
  var drained: boolean;
  var new_toggle: boolean;
  var new_remaining: PacketCount;
  var finished: array [ChannelIndex] of boolean;
  var c1_take: boolean;
  var c0_take: boolean;
  var i2_go: boolean;
  var i2_channel: ChannelIndex;
  var command: Command;
  var code: Code;
  var data: DataId;
  var kept: 0..LINK_DEPTH;
  var next_issuable: array [ChannelIndex] of boolean;
  var next_offer: array [ChannelIndex] of boolean;
  var old_c1_valid: boolean;
  var old_c1_channel: ChannelIndex;
  var old_i1: IssueStage;
  var old_pick_valid: boolean;
  var old_pick_channel: ChannelIndex;
  var old_link_count: 0..LINK_DEPTH;
  var new_slot: SlotIndex;
  var old_contexts: array [ChannelIndex] of Context;
  var old_slots: array [SlotIndex] of SlotState;
  var free_before: boolean;
  begin
    old_contexts := contexts;
    old_slots := slots;
    free_before := any_free();
    for c: ChannelIndex do
      finished[c] := false;
    end;
    old_c1_valid := c1.valid;
    if c1.valid then
      old_c1_channel := c1.result.channel;
    else
      old_c1_channel := 0;
    end;
    old_i1 := i1;
    old_pick_valid := pick_valid;
    if pick_valid then
      old_pick_channel := pick_channel;
    else
      old_pick_channel := 0;
    end;
    old_link_count := link_count;

    -- registered status for the scheduler, from last cycle's state
    for c: ChannelIndex do
      next_issuable[c] := contexts[c].state = CH_ACTIVE & !contexts[c].rewind & contexts[c].issue_more
        & contexts[c].inflight < CHANNEL_QUEUE
        & !(pick_valid & pick_channel = c) & !(i1.valid & i1.channel = c)
        & !(c0_valid & c0.channel = c) & !(c1.valid & c1.result.channel = c)
        & any_free();
      next_offer[c] := head[c] < REQUESTS & !held[c];
    end;

    -- C1: write the result back into its channel
    write := c1.valid;
    if write then
      channel := c1.result.channel;
      assert c1.toggle = contexts[channel].toggle & c1.remaining = contexts[channel].remaining
        "context read while it was being written";
      drained := contexts[channel].inflight = 1;
      new_toggle := c1.toggle;
      new_remaining := c1.remaining;
      if c1.result.code = R_DATA_OK then
        assert slots[c1.result.slot] = S_WAIT "IN data into a slot not waiting";
        assert c1.result.data = delivered[channel] "IN payload lost, repeated or out of order";
        assert c1.remaining > 0 "IN data beyond the transfer";
        slots[c1.result.slot] := S_HELD;
        delivered[channel] := delivered[channel] + 1;
        new_toggle := !c1.toggle;
        new_remaining := c1.remaining - 1;
      else
        assert slots[c1.result.slot] = S_WAIT "unused IN slot not waiting";
        slots[c1.result.slot] := S_FREE;
      end;
      contexts[channel].toggle := new_toggle;
      contexts[channel].remaining := new_remaining;
      contexts[channel].inflight := contexts[channel].inflight - 1;
      if drained then
        contexts[channel].issue_toggle := new_toggle;
        contexts[channel].left := new_remaining;
      end;
      if new_remaining = 0 then
        assert drained "transfer ended with commands in the link";
        contexts[channel].state := CH_FREE;
        contexts[channel].rewind := false;
        contexts[channel].issue_more := false;
        finished[channel] := true;
      elsif drained then
        contexts[channel].rewind := false;
        contexts[channel].issue_more := true;
      elsif c1.result.code != R_DATA_OK then
        contexts[channel].rewind := true;
      end;
    end;

    -- C0 to C1, stalled behind a result of the same channel
    c1_take := c0_valid & !(C0_HOLD & old_c1_valid & old_c1_channel = c0.channel);
    if c1_take then
      c1.valid := true;
      c1.result := c0;
      -- the select register takes the table as it was before this cycle's write
      c1.toggle := old_contexts[c0.channel].toggle;
      c1.remaining := old_contexts[c0.channel].remaining;
    elsif write then
      undefine c1;
      c1.valid := false;
    end;

    -- I2: build the command, dropped when the context moved since I1
    i2_go := old_i1.valid & !old_i1.stale & old_i1.ready
      & !(write & channel = old_i1.channel)
      & old_link_count < LINK_DEPTH & free_before;
    if i2_go then
      i2_channel := old_i1.channel;
    else
      i2_channel := 0;
    end;

    -- link: run the oldest command
    if action != L_IDLE then
      command := link_queue[0];
      for i := 0 to LINK_DEPTH-2 do
        link_queue[i] := link_queue[i+1];
      end;
      undefine link_queue[LINK_DEPTH-1];
      link_count := link_count - 1;
      data := 0;
      if link_failed[command.channel] & command.chained then
        code := R_NOT_ISSUED;
      elsif action = L_NAK then
        code := R_NAK;
      else
        if command.toggle = device_toggle[command.channel] then
          code := R_DATA_OK;
          data := device_data[command.channel];
        else
          code := R_DATA_REPEAT;
        end;
        if action = L_GOOD then
          device_toggle[command.channel] := !device_toggle[command.channel];
          if device_data[command.channel] < DATA_IDS-1 then
            device_data[command.channel] := device_data[command.channel] + 1;
          end;
        end;
      end;
      push_result(command.channel, code, data, command.slot);
      link_failed[command.channel] := code != R_DATA_OK;
      if code != R_DATA_OK then
        kept := 0;
        for i := 0 to LINK_DEPTH-1 do
          if i < link_count then
            if link_queue[i].channel = command.channel then
              push_result(link_queue[i].channel, R_NOT_ISSUED, 0, link_queue[i].slot);
            else
              link_queue[kept] := link_queue[i];
              kept := kept + 1;
            end;
          end;
        end;
        for i := 0 to LINK_DEPTH-1 do
          if i >= kept then
            undefine link_queue[i];
          end;
        end;
        link_count := kept;
      end;
    end;

    -- C0: take the oldest result
    c0_take := (!c0_valid | c1_take) & result_count > 0;
    if c0_take then
      c0_valid := true;
      c0 := results[0];
      for i := 0 to RESULT_DEPTH-2 do
        results[i] := results[i+1];
      end;
      undefine results[RESULT_DEPTH-1];
      result_count := result_count - 1;
    elsif c1_take then
      c0_valid := false;
      undefine c0;
    end;

    -- I2 pushes into the link and takes an IN slot
    if i2_go then
      new_slot := 0;
      for s: SlotIndex do
        if old_slots[SLOTS-1-s] = S_FREE then
          new_slot := SLOTS-1-s;
        end;
      end;
      assert slots[new_slot] = S_FREE "IN slot taken twice";
      slots[new_slot] := S_WAIT;
      link_queue[link_count].channel := i2_channel;
      link_queue[link_count].toggle := old_i1.toggle;
      link_queue[link_count].chained := contexts[i2_channel].inflight > 0;
      link_queue[link_count].slot := new_slot;
      link_count := link_count + 1;
      contexts[i2_channel].inflight := contexts[i2_channel].inflight + 1;
      contexts[i2_channel].issue_toggle := !old_i1.toggle;
      contexts[i2_channel].left := old_i1.left - 1;
      contexts[i2_channel].issue_more := old_i1.left > 1;
    end;

    -- I1: registered select of the picked channel
    if old_pick_valid then
      i1.valid := true;
      i1.channel := old_pick_channel;
      i1.stale := (write & channel = old_pick_channel) | (i2_go & i2_channel = old_pick_channel);
      i1.ready := old_contexts[old_pick_channel].state = CH_ACTIVE & !old_contexts[old_pick_channel].rewind
        & old_contexts[old_pick_channel].issue_more & old_contexts[old_pick_channel].inflight < CHANNEL_QUEUE;
      i1.toggle := old_contexts[old_pick_channel].issue_toggle;
      i1.left := old_contexts[old_pick_channel].left;
    else
      undefine i1;
      i1.valid := false;
    end;

    -- scheduler pick from the registered status
    if pick < CHANNELS then
      pick_valid := true;
      pick_channel := pick;
    else
      pick_valid := false;
      undefine pick_channel;
    end;

    -- order tracker: release on completion, take from the registered offer
    for c: ChannelIndex do
      if finished[c] then
        head[c] := head[c] + 1;
        held[c] := false;
      elsif offer[c] & contexts[c].state = CH_FREE & !held[c] then
        held[c] := true;
        contexts[c].state := CH_ACTIVE;
        contexts[c].inflight := 0;
        contexts[c].rewind := false;
        contexts[c].issue_more := true;
        contexts[c].issue_toggle := contexts[c].toggle;
        contexts[c].left := PACKETS;
        contexts[c].remaining := PACKETS;
        next_offer[c] := false;
      end;
      offer[c] := next_offer[c];
      issuable[c] := next_issuable[c];
    end;

    -- remote acknowledgement frees a held IN slot
    if ack < SLOTS then
      slots[ack] := S_FREE;
    end;
  end;
end;
end;
end;

startstate
begin
  for c: ChannelIndex do
    contexts[c].state := CH_FREE;
    contexts[c].inflight := 0;
    contexts[c].rewind := false;
    contexts[c].issue_more := false;
    contexts[c].issue_toggle := false;
    contexts[c].left := 0;
    contexts[c].toggle := false;
    contexts[c].remaining := 0;
    head[c] := 0;
    held[c] := false;
    offer[c] := false;
    issuable[c] := false;
    link_failed[c] := false;
    device_data[c] := 0;
    device_toggle[c] := false;
    delivered[c] := 0;
  end;
  for s: SlotIndex do
    slots[s] := S_FREE;
  end;
  pick_valid := false;
  undefine pick_channel;
  undefine i1;
  i1.valid := false;
  c0_valid := false;
  undefine c0;
  undefine c1;
  c1.valid := false;
  undefine link_queue;
  link_count := 0;
  undefine results;
  result_count := 0;
end;

invariant "in-flight count matches the link, the queue and the result stages"
  forall c: ChannelIndex do contexts[c].inflight = held_for(c) end;

invariant "every waiting slot belongs to one command or result"
  forall s: SlotIndex do
    slots[s] = S_WAIT ->
      ((exists i: 0..LINK_DEPTH-1 do i < link_count & link_queue[i].slot = s end)
       | (exists i: 0..RESULT_DEPTH-1 do i < result_count & results[i].slot = s end)
       | (c0_valid & c0.slot = s)
       | (c1.valid & c1.result.slot = s))
  end;

invariant "a free channel has nothing in flight"
  forall c: ChannelIndex do contexts[c].state = CH_FREE -> contexts[c].inflight = 0 end;

liveness "every request completes"
  forall c: ChannelIndex do head[c] = REQUESTS end;
