-- Stream context protocol

const
  -- sizes
  SLICES: 2;
  STREAMS: 3;
  ROWS: 1;
  LANES: 2;
  WINDOW: ROWS * LANES;
  RING: 1;
  LONG_ENTRIES: 2;
  BLOCK_BYTES: 2;
  OUT_DEPTH: 1;
  FILL_DEPTH: 2;
  RX_DEPTH: 1;

  -- traffic
  LONG_PACKETS: false;
  ERRORS: false;

  -- model options: DATA tracks which stream's newest byte each cell holds,
  -- QUICK_SPILL spills and acknowledges the outgoing tail within the swap,
  -- and SHORT_FILL holds the incoming stream's writes before they reach a
  -- whole window while its fill is running
  DATA: true;
  QUICK_SPILL: true;
  SHORT_FILL: false;

  -- fill beat masks
  MASK_WHOLE_ROW: 0;
  MASK_DROP_WRITTEN: 1;
  MASK_BELOW_RESUME: 2;
  MASK_UNWRITTEN: 3;

  -- fill orders
  FILL_ANY_TIME: 0;
  FILL_HOLD_BEAT: 1;
  FILL_REQUEST_LATE: 2;

  -- rules under test
  BIND_WHILE_OPEN: true;
  BIND_WHILE_OUTPUT: true;
  WRITE_AFTER_DRAIN: true;
  READ_AFTER_FILL: true;
  FILL_MASK: MASK_UNWRITTEN;
  FILL_ORDER: FILL_REQUEST_LATE;
  FILL_AFTER_SPILL_DONE: true;
  ONE_SWAP_AT_A_TIME: true;
  FRAME_END_AFTER_FILL: true;
  SWAP_WAITS_WHOLE: false;
  HEADER_IN_RING: false;
  OVERSIZE_FROM_HEADER: true;

type
  stream_t: scalarset(STREAMS);
  slice_t: scalarset(SLICES);
  slot_t: 0..WINDOW-1;
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  offset_t: 0..WINDOW;

  -- FULL is a compressed block whose content fills the ring exactly,
  -- STREAMED an LZ4 block longer than the ring, and OVERSIZE a compressed
  -- block whose size field is above the block maximum.
  mode_t: enum {HEADER, NORMAL, FULL, STREAMED, OVERSIZE};

  tail_t: enum {EMPTY, SENT, NEWEST};

  state_t: enum {FREE, ACTIVE, PARKED, SPILLING, FILLING, DRAINING, FAILED};

  entry_t: record
    stream: stream_t;
    mode: mode_t;
    ends: boolean;
    first: boolean;
    last: boolean;
  end;

  input_t: record
    valid: boolean;
    stream: stream_t;
    mode: mode_t;
    ends: boolean;
    sent: 0..LONG_ENTRIES;
  end;

  -- valid: the cell holds the newest byte of holder for its slot.
  -- holder is kept while the byte is unsent, even without DATA.
  cell_t: record
    valid: boolean;
    holder: stream_t;
    unsent: boolean;
  end;

  beat_t: record
    slice: slice_t;
    stream: stream_t;
    slot: slot_t;
    error_beat: boolean;
    last: boolean;
  end;

  slice_state_t: record
    ring: array[0..RING-1] of entry_t;
    ring_count: 0..RING;
    done_bytes: 0..BLOCK_BYTES;
    error_pending: boolean;
    active_valid: boolean;
    active: stream_t;
    window: array[slot_t] of cell_t;
    spill_valid: boolean;
    spill_stream: stream_t;
    spill_rows: array[row_t] of boolean;
    fill_valid: boolean;
    fill_stream: stream_t;
    fill_todo: array[row_t] of boolean;
    fill_wait: array[row_t] of boolean;
    resume: slot_t;
    written: offset_t;
    out: array[0..OUT_DEPTH-1] of beat_t;
    out_count: 0..OUT_DEPTH;
  end;

  directory_t: record
    bound: boolean;
    slice: slice_t;
    queued: 0..RING;
    unsent: 0..OUT_DEPTH+1;
    open: boolean;
    failed: boolean;
    spilling: boolean;
  end;

  context_t: record
    valid: boolean;
    slice: slice_t;
    open: boolean;
    failed: boolean;
    position: slot_t;
    history: offset_t;
  end;

  request_t: record
    slice: slice_t;
    stream: stream_t;
    row: row_t;
  end;

var
  input: input_t;
  slices: array[slice_t] of slice_state_t;
  directory: array[stream_t] of directory_t;
  context: array[stream_t] of context_t;
  rx: array[0..RX_DEPTH-1] of beat_t;
  rx_count: 0..RX_DEPTH;
  lock_valid: boolean;
  lock: slice_t;
  host_open: array[stream_t] of boolean;
  tail: array[stream_t] of tail_t;
  fill_queue: array[0..FILL_DEPTH-1] of request_t;
  fill_count: 0..FILL_DEPTH;

-- Window functions

function row_of(j: slot_t): row_t;
begin
  return j / LANES;
end;

function slot_of(r: row_t; l: lane_t): slot_t;
begin
  return r * LANES + l;
end;

function holds_newest(k: slice_t; j: slot_t; s: stream_t): boolean;
begin
  return slices[k].window[j].valid & slices[k].window[j].holder = s;
end;

function in_history(s: stream_t; j: slot_t): boolean;
begin
  return context[s].open
    & (context[s].position + WINDOW - 1 - j) % WINDOW < context[s].history;
end;

function spill_busy(k: slice_t): boolean;
begin
  return exists r: row_t do slices[k].spill_rows[r] end;
end;

function fill_pending(k: slice_t; r: row_t): boolean;
begin
  return slices[k].fill_todo[r] | slices[k].fill_wait[r];
end;

function fill_busy(k: slice_t): boolean;
begin
  return exists r: row_t do fill_pending(k, r) end;
end;

-- Bytes of streams other than s in the row have all been sent
function row_drained_for(k: slice_t; r: row_t; s: stream_t): boolean;
begin
  return forall l: lane_t do
    !slices[k].window[slot_of(r, l)].unsent | slices[k].window[slot_of(r, l)].holder = s
  end;
end;

function written_since_swap(k: slice_t; j: slot_t): boolean;
begin
  return (j + WINDOW - slices[k].resume) % WINDOW < slices[k].written;
end;

-- Packet functions

function packet_entries(mode: mode_t): 1..LONG_ENTRIES;
begin
  switch mode
  case FULL:
    return HEADER_IN_RING ? RING + 1 : RING;
  case STREAMED, OVERSIZE:
    return LONG_ENTRIES;
  else
    return 1;
  end;
end;

function head_whole(k: slice_t): boolean;
begin
  return exists i: 0..RING-1 do
    i < slices[k].ring_count & slices[k].ring[i].last
  end;
end;

function packet_ready(k: slice_t): boolean;
begin
  switch slices[k].ring[0].mode
  case FULL:
    return head_whole(k);
  case STREAMED:
    return !SWAP_WAITS_WHOLE | head_whole(k);
  case OVERSIZE:
    return OVERSIZE_FROM_HEADER | head_whole(k);
  else
    return true;
  end;
end;

function long_busy(): boolean;
begin
  return (input.valid & input.mode != NORMAL & input.mode != HEADER)
    | exists k: slice_t do exists i: 0..RING-1 do
        i < slices[k].ring_count
        & slices[k].ring[i].mode != NORMAL & slices[k].ring[i].mode != HEADER
      end end;
end;

function head_of_active(k: slice_t): boolean;
begin
  return slices[k].ring_count > 0
    & slices[k].active_valid
    & slices[k].active = slices[k].ring[0].stream;
end;

function decoding(k: slice_t): boolean;
begin
  return head_of_active(k)
    & context[slices[k].ring[0].stream].open
    & !context[slices[k].ring[0].stream].failed;
end;

function out_room(k: slice_t): boolean;
begin
  return slices[k].out_count < OUT_DEPTH;
end;

function can_bind(k: slice_t; s: stream_t): boolean;
begin
  return (!directory[s].bound | directory[s].slice = k) & slices[k].ring_count < RING;
end;

function can_dispatch(k: slice_t): boolean;
begin
  return input.valid & can_bind(k, input.stream);
end;

function can_swap(k: slice_t): boolean;
begin
  return slices[k].ring_count > 0
    & slices[k].ring[0].first
    & (!slices[k].active_valid | slices[k].active != slices[k].ring[0].stream)
    & !spill_busy(k)
    & (!fill_busy(k)
       | (!ONE_SWAP_AT_A_TIME
          & !(context[slices[k].ring[0].stream].open
              & context[slices[k].ring[0].stream].history > 0)))
    & packet_ready(k);
end;

function can_start_frame(k: slice_t): boolean;
begin
  return head_of_active(k) & slices[k].ring[0].mode = HEADER;
end;

function can_drop(k: slice_t): boolean;
begin
  return head_of_active(k)
    & slices[k].ring[0].mode != HEADER
    & context[slices[k].ring[0].stream].failed
    & (!slices[k].ring[0].last | !slices[k].error_pending | out_room(k));
end;

function can_fail_oversize(k: slice_t): boolean;
begin
  return decoding(k)
    & slices[k].ring[0].mode = OVERSIZE
    & slices[k].ring[0].first
    & OVERSIZE_FROM_HEADER
    & (!FRAME_END_AFTER_FILL | !fill_busy(k));
end;

function context_lost(k: slice_t): boolean;
begin
  return head_of_active(k)
    & slices[k].ring[0].mode != HEADER
    & !context[slices[k].ring[0].stream].open
    & !context[slices[k].ring[0].stream].failed;
end;

function can_request(k: slice_t; r: row_t): boolean;
begin
  return slices[k].fill_todo[r]
    & fill_count < FILL_DEPTH
    & (FILL_ORDER != FILL_REQUEST_LATE
       | (!slices[k].spill_rows[r] & row_drained_for(k, r, slices[k].fill_stream)))
    & (!FILL_AFTER_SPILL_DONE | !directory[slices[k].fill_stream].spilling);
end;

function can_drain(k: slice_t): boolean;
begin
  return slices[k].out_count > 0 & rx_count < RX_DEPTH & (!lock_valid | lock = k);
end;

function can_fill_beat(): boolean;
begin
  return fill_count > 0
    & (FILL_ORDER != FILL_HOLD_BEAT
       | (!slices[fill_queue[0].slice].spill_rows[fill_queue[0].row]
          & row_drained_for(fill_queue[0].slice, fill_queue[0].row, fill_queue[0].stream)));
end;

-- Gates of the copier and the row scoreboard for one byte of the active
-- stream, copied from offset d (0 for a literal).
function write_allowed(k: slice_t; d: offset_t; last: boolean): boolean;
var s: stream_t;
    j: slot_t;
    source: slot_t;
begin
  s := slices[k].active;
  j := context[s].position;

  -- packet ready, and block length
  switch slices[k].ring[0].mode
  case NORMAL:
    if !last & slices[k].done_bytes + 1 = BLOCK_BYTES then
      return false;
    end;
  case FULL:
    if !head_whole(k) | (!last & slices[k].done_bytes + 1 = BLOCK_BYTES) then
      return false;
    end;
  case STREAMED:
    if last != slices[k].ring[0].last then
      return false;
    end;
  else
    return false;
  end;

  -- source byte

  if d > context[s].history then
    return false;
  end;
  if d > 0 then
    source := (j + WINDOW - d) % WINDOW;
    if READ_AFTER_FILL
       & slices[k].fill_valid & slices[k].fill_stream = s
       & fill_pending(k, row_of(source))
       & d > slices[k].written then
      return false;
    end;
  end;

  -- destination byte
  if SHORT_FILL & slices[k].fill_valid & slices[k].written + 1 >= WINDOW then
    return false;
  end;
  if slices[k].spill_rows[row_of(j)] then
    return false;
  end;
  if WRITE_AFTER_DRAIN & !row_drained_for(k, row_of(j), s) then
    return false;
  end;
  if slices[k].window[j].unsent & slices[k].window[j].holder = s then
    return false;
  end;
  if last & slices[k].ring[0].ends & FRAME_END_AFTER_FILL & fill_busy(k) then
    return false;
  end;
  return true;
end;

-- Directory state as STREAM[s] reports it
function state_of(s: stream_t): state_t;
var k: slice_t;
begin
  if directory[s].failed then
    return FAILED;
  end;
  if !directory[s].bound then
    return FREE;
  end;
  k := directory[s].slice;
  if directory[s].spilling then
    return SPILLING;
  end;
  if slices[k].fill_valid & slices[k].fill_stream = s then
    return FILLING;
  end;
  if !directory[s].open & directory[s].queued = 0 then
    return DRAINING;
  end;
  if slices[k].active_valid & slices[k].active = s then
    return ACTIVE;
  end;
  return PARKED;
end;

-- Queues

procedure ring_pop(k: slice_t; n: 1..LONG_ENTRIES);
begin
  for i := 0 to RING-1 do
    if i + n < RING then
      slices[k].ring[i] := slices[k].ring[i + n];
    else
      undefine slices[k].ring[i];
    end;
  end;
  slices[k].ring_count := slices[k].ring_count - n;
end;

procedure out_push(k: slice_t; s: stream_t; j: slot_t; error_beat: boolean; last: boolean);
begin
  alias b: slices[k].out[slices[k].out_count] do
    b.slice := k;
    b.stream := s;
    if error_beat then
      undefine b.slot;
    else
      b.slot := j;
    end;
    b.error_beat := error_beat;
    b.last := last;
  end;
  slices[k].out_count := slices[k].out_count + 1;
end;

procedure clear_cell(k: slice_t; j: slot_t);
begin
  slices[k].window[j].valid := false;
  if !slices[k].window[j].unsent then
    undefine slices[k].window[j].holder;
  end;
end;

-- Drop bytes that nothing reads or sends any more, so that equal protocol
-- states are stored once.
procedure forget(s: stream_t);
begin
  for k: slice_t do
    for j: slot_t do
      if holds_newest(k, j, s) & !slices[k].window[j].unsent & !in_history(s, j) then
        clear_cell(k, j);
      end;
    end;
  end;
end;

procedure fill_end(k: slice_t);
begin
  if !fill_busy(k) then
    -- the host copy is read again only after the next spill
    if tail[slices[k].fill_stream] = NEWEST then
      tail[slices[k].fill_stream] := EMPTY;
    end;
    slices[k].fill_valid := false;
    undefine slices[k].fill_stream;
    undefine slices[k].resume;
    undefine slices[k].written;
  end;
end;

-- Directory updates

procedure release(s: stream_t);
var k: slice_t;
begin
  k := directory[s].slice;
  directory[s].bound := false;
  undefine directory[s].slice;
  if context[s].valid & context[s].slice = k then
    context[s].valid := false;
    undefine context[s].slice;
    context[s].open := false;
    context[s].failed := false;
    undefine context[s].position;
    undefine context[s].history;
  end;
  if slices[k].active_valid & slices[k].active = s then
    slices[k].active_valid := false;
    undefine slices[k].active;
  end;
end;

procedure try_free(s: stream_t);
begin
  if directory[s].bound
     & directory[s].queued = 0
     & (directory[s].unsent = 0 | !BIND_WHILE_OUTPUT)
     & ((!directory[s].open & !directory[s].failed) | !BIND_WHILE_OPEN) then
    release(s);
  end;
end;

procedure block_done(k: slice_t; s: stream_t; open: boolean; failed: boolean; output: boolean);
begin
  assert directory[s].bound & directory[s].slice = k & directory[s].queued > 0
    "stat_block_done for a stream with no packet in this slice";
  directory[s].queued := directory[s].queued - 1;
  if output then
    directory[s].unsent := directory[s].unsent + 1;
  end;
  directory[s].open := open;
  directory[s].failed := failed;
  try_free(s);
end;

procedure frame_start(s: stream_t);
begin
  context[s].open := true;
  context[s].failed := false;
  context[s].position := 0;
  context[s].history := 0;
  if tail[s] = NEWEST then
    tail[s] := EMPTY;
  end;
  forget(s);
end;

procedure frame_end(s: stream_t; failed: boolean);
begin
  context[s].open := false;
  context[s].failed := failed;
  undefine context[s].position;
  undefine context[s].history;
  if tail[s] = NEWEST then
    tail[s] := EMPTY;
  end;
  forget(s);
end;

procedure spill_row(k: slice_t; r: row_t);
var a: stream_t;
    j: slot_t;
begin
  a := slices[k].spill_stream;
  for l: lane_t do
    j := slot_of(r, l);
    if DATA & in_history(a, j) then
      assert holds_newest(k, j, a) "spill reads bytes that are not the stream's newest";
    end;
  end;
  assert state_of(a) = PARKED | state_of(a) = SPILLING
    "spill beat for a stream that is not parked on this slice";
  assert tail[a] != SENT "second spill of a stream before its spill_done";
  directory[a].spilling := true;
  slices[k].spill_rows[r] := false;
  if !spill_busy(k) then
    tail[a] := SENT;
    slices[k].spill_valid := false;
    undefine slices[k].spill_stream;
  end;
end;

procedure spill_done(s: stream_t);
begin
  assert state_of(s) = SPILLING "spill_done for a stream that is not spilling";
  tail[s] := NEWEST;
  directory[s].spilling := false;
end;

startstate
begin
  undefine input;
  input.valid := false;
  for k: slice_t do
    undefine slices[k];
    slices[k].ring_count := 0;
    slices[k].done_bytes := 0;
    slices[k].error_pending := false;
    slices[k].active_valid := false;
    for j: slot_t do
      slices[k].window[j].valid := false;
      slices[k].window[j].unsent := false;
    end;
    slices[k].spill_valid := false;
    slices[k].fill_valid := false;
    for r: row_t do
      slices[k].spill_rows[r] := false;
      slices[k].fill_todo[r] := false;
      slices[k].fill_wait[r] := false;
    end;
    slices[k].out_count := 0;
  end;
  for s: stream_t do
    undefine directory[s].slice;
    directory[s].bound := false;
    directory[s].queued := 0;
    directory[s].unsent := 0;
    directory[s].open := false;
    directory[s].failed := false;
    directory[s].spilling := false;
    undefine context[s];
    context[s].valid := false;
    context[s].open := false;
    context[s].failed := false;
    host_open[s] := false;
    tail[s] := EMPTY;
  end;
  undefine rx;
  rx_count := 0;
  lock_valid := false;
  undefine lock;
  undefine fill_queue;
  fill_count := 0;
end;

-- Dispatcher binds the stream and sends one entry for each ring credit

procedure dispatch(k: slice_t; s: stream_t; mode: mode_t; ends: boolean; sent: 0..LONG_ENTRIES);
begin
  if sent = 0 then
    if !directory[s].bound then
      assert !context[s].valid "stream context still held after release";
      directory[s].bound := true;
      directory[s].slice := k;
      context[s].valid := true;
      context[s].slice := k;
      context[s].open := false;
      context[s].failed := false;
    end;
    directory[s].queued := directory[s].queued + 1;
  end;
  assert context[s].valid & context[s].slice = k
    "packet sent to a slice without the stream's context";

  alias e: slices[k].ring[slices[k].ring_count] do
    e.stream := s;
    e.mode := mode;
    e.ends := ends;
    e.first := sent = 0;
    e.last := sent + 1 = packet_entries(mode);
  end;
  slices[k].ring_count := slices[k].ring_count + 1;
end;

-- Host sends packets, each frame in order. A packet of one entry goes
-- straight to its slice, because a packet held at the input changes
-- nothing that the ring does not already hold back.

ruleset s: stream_t; k: slice_t do

  rule "host sends frame header"
    !input.valid & !host_open[s] & can_bind(k, s)
  ==>
  begin
    host_open[s] := true;
    dispatch(k, s, HEADER, false, 0);
  end;

  ruleset ends: boolean do
    rule "host sends block"
      !input.valid & host_open[s] & can_bind(k, s)
    ==>
    begin
      if ends then
        host_open[s] := false;
      end;
      dispatch(k, s, NORMAL, ends, 0);
    end;

    ruleset mode: mode_t do
      rule "host sends long block"
        LONG_PACKETS & mode != HEADER & mode != NORMAL
        & !input.valid & host_open[s] & !long_busy() & can_bind(k, s)
      ==>
      begin
        if ends then
          host_open[s] := false;
        end;
        dispatch(k, s, mode, ends, 0);
        if packet_entries(mode) > 1 then
          input.valid := true;
          input.stream := s;
          input.mode := mode;
          input.ends := ends;
          input.sent := 1;
        end;
      end;
    end;
  end;

end;

ruleset k: slice_t do
  rule "dispatch entry"
    can_dispatch(k)
  ==>
  begin
    dispatch(k, input.stream, input.mode, input.ends, input.sent);
    input.sent := input.sent + 1;
    if input.sent = packet_entries(input.mode) then
      undefine input;
      input.valid := false;
    end;
  end;
end;

-- Slice swaps, decodes, spills, fills and drains

ruleset k: slice_t do

  rule "swap"
    can_swap(k)
  ==>
  var a: stream_t;
      b: stream_t;
      j: slot_t;
  begin
    b := slices[k].ring[0].stream;

    -- mark the outgoing tail
    if slices[k].active_valid then
      a := slices[k].active;
      if context[a].valid & context[a].slice = k & context[a].open & context[a].history > 0 then
        slices[k].spill_valid := true;
        slices[k].spill_stream := a;
        for j: slot_t do
          if in_history(a, j) then
            slices[k].spill_rows[row_of(j)] := true;
          end;
        end;
      end;
    end;

    -- mark the incoming tail
    if context[b].open & context[b].history > 0 then
      slices[k].fill_valid := true;
      slices[k].fill_stream := b;
      slices[k].resume := context[b].position;
      slices[k].written := 0;
      for j: slot_t do
        if in_history(b, j) then
          slices[k].fill_todo[row_of(j)] := true;
        end;
      end;
    end;

    slices[k].active_valid := true;
    slices[k].active := b;

    if QUICK_SPILL & slices[k].spill_valid then
      a := slices[k].spill_stream;
      for r: row_t do
        if slices[k].spill_rows[r] then
          spill_row(k, r);
        end;
      end;
      spill_done(a);
    end;
  end;

  rule "frame header"
    can_start_frame(k)
  ==>
  var s: stream_t;
  begin
    s := slices[k].ring[0].stream;
    frame_start(s);
    ring_pop(k, 1);
    block_done(k, s, true, false, false);
  end;

  rule "drop entry of failed stream"
    can_drop(k)
  ==>
  var s: stream_t;
      last: boolean;
      failing: boolean;
  begin
    s := slices[k].ring[0].stream;
    last := slices[k].ring[0].last;
    failing := slices[k].error_pending;
    ring_pop(k, 1);
    if last then
      if failing then
        out_push(k, s, 0, true, true);
        slices[k].error_pending := false;
      end;
      block_done(k, s, false, true, failing);
    end;
  end;

  rule "oversize block fails from its header"
    can_fail_oversize(k)
  ==>
  begin
    frame_end(slices[k].ring[0].stream, true);
    slices[k].error_pending := true;
  end;

  rule "block fails"
    ERRORS
    & decoding(k)
    & slices[k].ring[0].mode = NORMAL
    & slices[k].done_bytes = 0
    & out_room(k)
    & (!FRAME_END_AFTER_FILL | !fill_busy(k))
  ==>
  var s: stream_t;
  begin
    s := slices[k].ring[0].stream;
    frame_end(s, true);
    out_push(k, s, 0, true, true);
    ring_pop(k, 1);
    block_done(k, s, false, true, true);
  end;

  rule "block with no open frame"
    context_lost(k)
  ==>
  begin
    error "block of an open frame reached a slice without the stream's context";
  end;

  ruleset d: offset_t; last: boolean do
    rule "write byte"
      decoding(k) & out_room(k) & write_allowed(k, d, last)
    ==>
    var s: stream_t;
        j: slot_t;
        mode: mode_t;
        ends: boolean;
    begin
      s := slices[k].ring[0].stream;
      mode := slices[k].ring[0].mode;
      ends := slices[k].ring[0].ends;
      j := context[s].position;

      -- read the source and write the byte
      if DATA & d > 0 then
        assert holds_newest(k, (j + WINDOW - d) % WINDOW, s)
          "stream read a byte that is not its own newest";
      end;
      assert !slices[k].window[j].unsent "write over bytes not yet sent";
      slices[k].window[j].valid := DATA;
      slices[k].window[j].holder := s;
      slices[k].window[j].unsent := true;
      out_push(k, s, j, false, last);

      context[s].position := (j + 1) % WINDOW;
      if context[s].history < WINDOW then
        context[s].history := context[s].history + 1;
      end;
      if slices[k].fill_valid & slices[k].written < WINDOW then
        slices[k].written := slices[k].written + 1;
      end;

      -- retire the packet
      if mode = STREAMED then
        ring_pop(k, 1);
      elsif last then
        ring_pop(k, packet_entries(mode));
      end;
      if last then
        slices[k].done_bytes := 0;
        if ends then
          frame_end(s, false);
        end;
        block_done(k, s, !ends, false, true);
      elsif mode != STREAMED then
        slices[k].done_bytes := slices[k].done_bytes + 1;
      end;
    end;
  end;

  ruleset r: row_t do
    rule "spill row"
      slices[k].spill_rows[r]
    ==>
    begin
      spill_row(k, r);
    end;

    rule "fill request"
      can_request(k, r)
    ==>
    var b: stream_t;
    begin
      b := slices[k].fill_stream;
      assert directory[b].bound & directory[b].slice = k & directory[b].open
        "fill request for a stream not open on this slice";
      fill_queue[fill_count].slice := k;
      fill_queue[fill_count].stream := b;
      fill_queue[fill_count].row := r;
      fill_count := fill_count + 1;
      slices[k].fill_todo[r] := false;
      slices[k].fill_wait[r] := true;
    end;
  end;

  -- The collector credits one slice at a time, from the first beat of a
  -- block to its last.
  rule "drain byte to the receive buffer"
    can_drain(k)
  ==>
  begin
    alias b: slices[k].out[0] do
      if !b.error_beat then
        assert slices[k].window[b.slot].unsent
          & slices[k].window[b.slot].holder = b.stream
          & (holds_newest(k, b.slot, b.stream) | !DATA)
          "output reads bytes that are not the stream's own";
        slices[k].window[b.slot].unsent := false;
        if !slices[k].window[b.slot].valid | !in_history(b.stream, b.slot) then
          clear_cell(k, b.slot);
        end;
      end;
      lock_valid := !b.last;
      if b.last then
        undefine lock;
      else
        lock := k;
      end;
    end;
    rx[rx_count] := slices[k].out[0];
    rx_count := rx_count + 1;
    for i := 0 to OUT_DEPTH-1 do
      if i + 1 < OUT_DEPTH then
        slices[k].out[i] := slices[k].out[i + 1];
      end;
    end;
    undefine slices[k].out[OUT_DEPTH-1];
    slices[k].out_count := slices[k].out_count - 1;
  end;

end;

rule "m_axis_ accepts a beat"
  rx_count > 0
==>
var s: stream_t;
    k: slice_t;
begin
  s := rx[0].stream;
  k := rx[0].slice;
  assert directory[s].bound & directory[s].slice = k
    "output of a stream not bound to its slice";
  if rx[0].last then
    assert directory[s].unsent > 0 "output packet that the directory does not expect";
    directory[s].unsent := directory[s].unsent - 1;
    try_free(s);
  end;
  for i := 0 to RX_DEPTH-1 do
    if i + 1 < RX_DEPTH then
      rx[i] := rx[i + 1];
    end;
  end;
  undefine rx[RX_DEPTH-1];
  rx_count := rx_count - 1;
end;

-- Host answers fill requests in order and acknowledges spills

rule "fill beat"
  can_fill_beat()
==>
var k: slice_t;
    s: stream_t;
    r: row_t;
    j: slot_t;
    any: boolean;
    write: boolean;
begin
  k := fill_queue[0].slice;
  s := fill_queue[0].stream;
  r := fill_queue[0].row;
  assert slices[k].fill_valid & slices[k].fill_stream = s & slices[k].fill_wait[r]
    "fill beat that the slice does not expect";

  any := exists l: lane_t do written_since_swap(k, slot_of(r, l)) end;
  for l: lane_t do
    j := slot_of(r, l);
    switch FILL_MASK
    case MASK_WHOLE_ROW:
      write := true;
    case MASK_DROP_WRITTEN:
      write := !any;
    case MASK_BELOW_RESUME:
      if row_of(slices[k].resume) = r then
        write := j < slices[k].resume;
      else
        write := !any;
      end;
    else
      write := !written_since_swap(k, j);
    end;

    -- The host returns the tail as last acknowledged. An unsent byte of the
    -- stream's own from before the swap is overwritten with the same value.
    if write then
      assert !slices[k].window[j].unsent
        | (slices[k].window[j].holder = s & tail[s] = NEWEST & !written_since_swap(k, j))
        "fill over bytes not yet sent";
      if DATA & tail[s] = NEWEST & !written_since_swap(k, j) then
        slices[k].window[j].valid := true;
        slices[k].window[j].holder := s;
      else
        clear_cell(k, j);
      end;
    end;
  end;

  slices[k].fill_wait[r] := false;
  fill_end(k);
  for i := 0 to FILL_DEPTH-1 do
    if i + 1 < FILL_DEPTH then
      fill_queue[i] := fill_queue[i + 1];
    end;
  end;
  undefine fill_queue[FILL_DEPTH-1];
  fill_count := fill_count - 1;
end;

ruleset s: stream_t do
  rule "spill_done"
    tail[s] = SENT
  ==>
  begin
    spill_done(s);
  end;
end;

-- Ownership

invariant "a stream's packets and output are only in the slice it is bound to"
  forall k: slice_t do forall s: stream_t do
    ((exists i: 0..RING-1 do i < slices[k].ring_count & slices[k].ring[i].stream = s end)
     | (exists i: 0..OUT_DEPTH-1 do i < slices[k].out_count & slices[k].out[i].stream = s end)
     | (exists i: 0..RX_DEPTH-1 do i < rx_count & rx[i].slice = k & rx[i].stream = s end))
    -> (directory[s].bound & directory[s].slice = k)
  end end;

invariant "a stream's context is in the slice it is bound to"
  forall s: stream_t do
    context[s].valid = directory[s].bound
    & (context[s].valid -> context[s].slice = directory[s].slice)
  end;

-- Deadlock

-- Without new packets from the host, every state must be idle or have a
-- step left. No step can repeat without retiring work, so this also rules
-- out a state from which the engine can never become idle.
invariant "no deadlock"
  (!input.valid
   & fill_count = 0
   & (forall k: slice_t do
        slices[k].ring_count = 0 & slices[k].out_count = 0
        & !spill_busy(k) & !fill_busy(k)
      end)
   & rx_count = 0
   & (forall s: stream_t do tail[s] != SENT end))
  | rx_count > 0
  | can_fill_beat()
  | (exists s: stream_t do tail[s] = SENT end)
  | (exists k: slice_t do
       can_dispatch(k) | can_swap(k) | can_start_frame(k) | can_drop(k) | context_lost(k)
       | can_fail_oversize(k) | can_drain(k)
       | (exists r: row_t do slices[k].spill_rows[r] | can_request(k, r) end)
       | (decoding(k) & out_room(k)
          & exists d: offset_t do exists last: boolean do write_allowed(k, d, last) end end)
     end);
