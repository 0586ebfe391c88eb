-- Top pipeline, cycle by cycle

const
  -- sizes
  STREAMS: 3;
  SLICES: 2;
  COLUMNS: 1;
  RING: 1;
  OUT_QUEUE: 2;
  RX_DEPTH: 2;

  -- traffic
  ONE_BLOCK_FRAMES: true;
  EMPTY_BLOCKS: true;

  -- Without OUTPUT_BUS, a finished block leaves on m_axis_ straight from
  -- its slice once the directory has its stat_block_done.
  OUTPUT_BUS: false;

  -- The collector gives a slice exactly EXTRA credits more than the beats
  -- of a block, and the slice drops SLICE_EXTRA after the block's last beat.
  EXTRA: RX_DEPTH;
  SLICE_EXTRA: RX_DEPTH;

  -- rules under test
  DIRECTORY_BYPASS: true;
  ONE_RELEASE_PER_CYCLE: true;
  RECEIVE_BUFFER: true;
  TOP_UP: true;
  DROP_EXTRA: true;

type
  stream_t: scalarset(STREAMS);
  slice_t: 0..SLICES-1;
  column_t: 0..COLUMNS-1;
  pool_t: 0..RX_DEPTH + COLUMNS;
  extra_t: 0..EXTRA + SLICE_EXTRA;
  count_t: 0..RING + OUT_QUEUE + RX_DEPTH + 2 * COLUMNS + 2;

  entry_t: record
    bound: boolean;
    slice: slice_t;
    queued: count_t;
    unsent: count_t;
    open: boolean;
  end;

  packet_t: record
    valid: boolean;
    stream: stream_t;
    ends: boolean;
    output: boolean;
  end;

  bus_beat_t: record
    valid: boolean;
    slice: slice_t;
    stream: stream_t;
    ends: boolean;
    output: boolean;
    first: boolean;
  end;

  stat_t: record
    valid: boolean;
    stream: stream_t;
    open: boolean;
    output: boolean;
  end;

  out_beat_t: record
    valid: boolean;
    slice: slice_t;
    stream: stream_t;
  end;

  release_t: record
    valid: boolean;
    stream: stream_t;
  end;

  slice_state_t: record
    blk_in: bus_beat_t;
    release_in: release_t;
    credit_in: boolean;
    held: array[stream_t] of boolean;
    ring: array[0..RING-1] of packet_t;
    ring_count: 0..RING;
    queue: array[0..OUT_QUEUE-1] of stream_t;
    queue_count: 0..OUT_QUEUE;
    credits: extra_t;
    drop: extra_t;
    out_flop: out_beat_t;
    blk_credit: boolean;
    stat: stat_t;
    pending: boolean;
  end;

  -- Column stages of one slice's control lines. Index c is the register at
  -- column c, and slice k uses columns 0 to column_of(k).
  lines_t: record
    credit_return: array[column_t] of boolean;
    stat: array[column_t] of stat_t;
    pending: array[column_t] of boolean;
    out_credit: array[column_t] of boolean;
    release: array[column_t] of release_t;
  end;

var
  draining: boolean;

  -- parser and dispatcher
  parser: packet_t;
  dispatch: packet_t;
  snapshot: entry_t;
  directory: array[stream_t] of entry_t;
  credit: array[slice_t] of 0..RING;

  -- column stages and slices
  bus: array[column_t] of bus_beat_t;
  out_bus: array[column_t] of out_beat_t;
  lines: array[slice_t] of lines_t;
  slices: array[slice_t] of slice_state_t;

  -- collector
  rx: array[0..RX_DEPTH-1] of out_beat_t;
  rx_count: 0..RX_DEPTH;
  selected_valid: boolean;
  selected: slice_t;
  next_slice: slice_t;
  free: pool_t;
  unused: pool_t;
  top_up: array[slice_t] of extra_t;

-- Functions

function column_of(k: slice_t): column_t;
begin
  return k / 2;
end;

function bit(value: 0..3; k: slice_t): boolean;
begin
  return (k = 0 & value % 2 = 1) | (k = 1 & value >= 2);
end;

function bound_count(k: slice_t): 0..STREAMS;
var n: 0..STREAMS;
begin
  n := 0;
  for s: stream_t do
    if directory[s].bound & directory[s].slice = k then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the slice with the most free slots, the lower number on a tie
function least_bound(): slice_t;
var best: slice_t;
begin
  best := 0;
  for k: slice_t do
    if bound_count(k) < bound_count(best) then
      best := k;
    end;
  end;
  return best;
end;

function stats_in_flight(k: slice_t): 0..COLUMNS + 1;
var n: 0..COLUMNS + 1;
begin
  n := slices[k].stat.valid ? 1 : 0;
  for c: column_t do
    if c <= column_of(k) & lines[k].stat[c].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Finished blocks with output whose stat_block_done is still on its way
function output_stats_in_flight(k: slice_t): 0..COLUMNS + 1;
var n: 0..COLUMNS + 1;
begin
  n := slices[k].stat.valid & slices[k].stat.output ? 1 : 0;
  for c: column_t do
    if c <= column_of(k) & lines[k].stat[c].valid & lines[k].stat[c].output then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle(): boolean;
begin
  return !parser.valid & !dispatch.valid & rx_count = 0
    & (forall c: column_t do !bus[c].valid & !out_bus[c].valid end)
    & (forall k: slice_t do
         !slices[k].blk_in.valid & slices[k].ring_count = 0
         & slices[k].queue_count = 0 & !slices[k].out_flop.valid
         & stats_in_flight(k) = 0
       end);
end;

-- Packets of a stream anywhere between the dispatcher and m_axis_
function packets_at(s: stream_t; k: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: column_t do
    if bus[c].valid & bus[c].slice = k & bus[c].stream = s then
      n := n + 1;
    end;
    if out_bus[c].valid & out_bus[c].slice = k & out_bus[c].stream = s then
      n := n + 1;
    end;
  end;
  if slices[k].blk_in.valid & slices[k].blk_in.stream = s then
    n := n + 1;
  end;
  for i := 0 to RING-1 do
    if i < slices[k].ring_count & slices[k].ring[i].stream = s then
      n := n + 1;
    end;
  end;
  for i := 0 to OUT_QUEUE-1 do
    if i < slices[k].queue_count & slices[k].queue[i] = s then
      n := n + 1;
    end;
  end;
  if slices[k].out_flop.valid & slices[k].out_flop.stream = s then
    n := n + 1;
  end;

  -- a block without output is counted until its stat_block_done is in
  if slices[k].stat.valid & !slices[k].stat.output & slices[k].stat.stream = s then
    n := n + 1;
  end;
  for c: column_t do
    if c <= column_of(k) & lines[k].stat[c].valid & !lines[k].stat[c].output
       & lines[k].stat[c].stream = s then
      n := n + 1;
    end;
  end;
  for i := 0 to RX_DEPTH-1 do
    if i < rx_count & rx[i].slice = k & rx[i].stream = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Ring entries taken, on their way, or on their way back as credits
function ring_credits_out(k: slice_t): 0..RING + 2 * COLUMNS + 2;
var n: 0..RING + 2 * COLUMNS + 2;
begin
  n := slices[k].ring_count;
  if slices[k].blk_in.valid then
    n := n + 1;
  end;
  if slices[k].blk_credit then
    n := n + 1;
  end;
  for c: column_t do
    if bus[c].valid & bus[c].slice = k then
      n := n + 1;
    end;
    if c <= column_of(k) & lines[k].credit_return[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_packet(var p: packet_t);
begin
  p.valid := false;
  undefine p.stream;
  undefine p.ends;
  undefine p.output;
end;

procedure clear_entry(var d: entry_t);
begin
  d.bound := false;
  undefine d.slice;
  d.queued := 0;
  d.unsent := 0;
  d.open := false;
end;

procedure accepted(s: stream_t; k: slice_t);
begin
  assert directory[s].bound & directory[s].slice = k
    "output of a stream not bound to its slice";
  assert directory[s].unsent > 0 "output packet that the directory does not expect";
  directory[s].unsent := directory[s].unsent - 1;
end;

procedure queue_pop(k: slice_t);
begin
  for i := 0 to OUT_QUEUE-1 do
    if i + 1 < slices[k].queue_count then
      slices[k].queue[i] := slices[k].queue[i + 1];
    else
      undefine slices[k].queue[i];
    end;
  end;
  slices[k].queue_count := slices[k].queue_count - 1;
end;

function can_decode(k: slice_t): boolean;
begin
  return slices[k].ring_count > 0 & slices[k].queue_count < OUT_QUEUE;
end;

-- One clock edge. Registers are updated from the far end of each path
-- back, so each one reads the value its source held before the edge.

procedure clock(ready: boolean; done: 0..3);
var s: stream_t;
    k: slice_t;
    view: entry_t;
    target: slice_t;
    sent: boolean;
    taken: boolean;
    released: array[slice_t] of boolean;
    arriving: out_beat_t;
    credit_out: array[slice_t] of boolean;
    credit_before: array[slice_t] of 0..RING;
    merged: out_beat_t;
    c: column_t;
    decode: array[slice_t] of boolean;
begin
  for j: slice_t do
    decode[j] := bit(done, j) & can_decode(j);
  end;

  -- m_axis_ and the collector
  for j: slice_t do
    credit_out[j] := false;
  end;
  if OUTPUT_BUS then
    if ready & rx_count > 0 then
      accepted(rx[0].stream, rx[0].slice);
      for i := 0 to RX_DEPTH-1 do
        if i + 1 < RX_DEPTH then
          rx[i] := rx[i + 1];
        end;
      end;
      undefine rx[RX_DEPTH-1];
      rx[RX_DEPTH-1].valid := false;
      rx_count := rx_count - 1;
      free := free + 1;
    end;

    -- top up the credits of slices already served
    for j: slice_t do
      credit_out[j] := false;
      if top_up[j] > 0 then
        credit_out[j] := true;
        top_up[j] := top_up[j] - 1;
      end;
    end;

    -- At the last beat, the slots credited but not used are free at once,
    -- because the slice will drop those credits.
    arriving := out_bus[0];
    if arriving.valid then
      assert rx_count < RX_DEPTH "beat lost at a full receive buffer";
      assert selected_valid & selected = arriving.slice & unused > 0
        "beat from a slice that the collector is not crediting";
      rx[rx_count] := arriving;
      rx_count := rx_count + 1;
      unused := unused - 1;
      free := free + unused;
      if TOP_UP then
        top_up[arriving.slice] := EXTRA - unused;
      end;
      unused := 0;
      selected_valid := false;
      undefine selected;
    end;

    -- serve a slice with a block pending once its top-up has left
    if !selected_valid then
      for i := 0 to SLICES-1 do
        k := (next_slice + i) % SLICES;
        if !selected_valid & lines[k].pending[0] & top_up[k] = 0 & !credit_out[k] then
          selected_valid := true;
          selected := k;
          next_slice := (k + 1) % SLICES;
        end;
      end;
    end;
    if selected_valid & free > 0 then
      credit_out[selected] := true;
      free := free - 1;
      unused := unused + 1;
    end;
  else
    -- a finished block leaves once its stat_block_done is in
    taken := !ready;
    for i := 0 to SLICES-1 do
      k := (next_slice + i) % SLICES;
      if !taken & slices[k].queue_count > output_stats_in_flight(k) then
        accepted(slices[k].queue[0], k);
        queue_pop(k);
        next_slice := (k + 1) % SLICES;
        taken := true;
      end;
    end;
  end;

  -- directory events from the slices
  for j: slice_t do
    credit_before[j] := credit[j];
    if lines[j].stat[0].valid then
      s := lines[j].stat[0].stream;
      assert directory[s].bound & directory[s].slice = j & directory[s].queued > 0
        "stat_block_done for a stream with no packet in that slice";
      directory[s].queued := directory[s].queued - 1;
      if lines[j].stat[0].output then
        directory[s].unsent := directory[s].unsent + 1;
      end;
      directory[s].open := lines[j].stat[0].open;
    end;
    if lines[j].credit_return[0] then
      credit[j] := credit[j] + 1;
    end;
  end;

  -- dispatch stage binds the stream, takes a credit and sends
  sent := false;
  if dispatch.valid then
    s := dispatch.stream;
    view := DIRECTORY_BYPASS ? directory[s] : snapshot;
    target := view.bound ? view.slice : least_bound();
    if credit_before[target] > 0 then
      sent := true;
      credit[target] := credit[target] - 1;
      if DIRECTORY_BYPASS then
        directory[s].bound := true;
        directory[s].slice := target;
        directory[s].queued := directory[s].queued + 1;
      else
        view.bound := true;
        view.slice := target;
        view.queued := view.queued + 1;
        directory[s] := view;
      end;
    end;
  end;

  -- control lines from the slices move west
  for j: slice_t do
    for c: column_t do
      if c < column_of(j) then
        lines[j].credit_return[c] := lines[j].credit_return[c + 1];
        lines[j].stat[c] := lines[j].stat[c + 1];
        lines[j].pending[c] := lines[j].pending[c + 1];
      elsif c = column_of(j) then
        lines[j].credit_return[c] := slices[j].blk_credit;
        lines[j].stat[c] := slices[j].stat;
        lines[j].pending[c] := slices[j].pending;
      end;
    end;
  end;

  -- output bus merges west; a column stage holds one beat
  if OUTPUT_BUS then
    for c: column_t do
      if c + 1 < COLUMNS then
        merged := out_bus[c + 1];
      else
        undefine merged;
        merged.valid := false;
      end;
      for j: slice_t do
        if column_of(j) = c & slices[j].out_flop.valid then
          assert !merged.valid "two beats meet in one column stage";
          merged := slices[j].out_flop;
        end;
      end;
      out_bus[c] := merged;
    end;
  end;

  -- slices
  for j: slice_t do
    alias sl: slices[j] do

      -- the release, then the packet in the input flop
      if sl.release_in.valid then
        s := sl.release_in.stream;
        assert sl.held[s] "release of a stream the slice does not hold";
        assert !exists i: 0..RING-1 do i < sl.ring_count & sl.ring[i].stream = s end
          "release of a stream with packets in the slice";
        sl.held[s] := false;
      end;
      sl.release_in := lines[j].release[column_of(j)];
      if sl.blk_in.valid then
        s := sl.blk_in.stream;
        if sl.blk_in.first then
          assert !sl.held[s] "new binding reached the slice before the release";
          sl.held[s] := true;
        else
          assert sl.held[s] "packet for a stream the slice does not hold";
        end;
        assert sl.ring_count < RING "packet arrived without a ring credit";
        sl.ring[sl.ring_count].valid := true;
        sl.ring[sl.ring_count].stream := s;
        sl.ring[sl.ring_count].ends := sl.blk_in.ends;
        sl.ring[sl.ring_count].output := sl.blk_in.output;
        sl.ring_count := sl.ring_count + 1;
      end;
      undefine sl.blk_in;
      sl.blk_in.valid := false;
      if bus[column_of(j)].valid & bus[column_of(j)].slice = j then
        sl.blk_in := bus[column_of(j)];
      end;

      -- send one output beat for each credit; a block is one beat
      if OUTPUT_BUS then
        undefine sl.out_flop;
        sl.out_flop.valid := false;
        if sl.credits > 0 & sl.queue_count > 0 then
          sl.out_flop.valid := true;
          sl.out_flop.slice := j;
          sl.out_flop.stream := sl.queue[0];
          queue_pop(j);
          sl.credits := sl.credits - 1;

          -- after the last beat, drop the credits held and those still due
          if DROP_EXTRA then
            assert sl.credits <= SLICE_EXTRA "slice holds more credits than it drops";
            sl.drop := SLICE_EXTRA - sl.credits;
            sl.credits := 0;
          end;
        end;
        if sl.credit_in then
          if sl.drop > 0 then
            sl.drop := sl.drop - 1;
          else
            sl.credits := sl.credits + 1;
          end;
        end;
        sl.credit_in := lines[j].out_credit[column_of(j)];
      end;

      -- decode the oldest packet
      sl.blk_credit := false;
      undefine sl.stat;
      sl.stat.valid := false;
      if decode[j] then
        s := sl.ring[0].stream;
        sl.stat.valid := true;
        sl.stat.stream := s;
        sl.stat.open := !sl.ring[0].ends;
        sl.stat.output := sl.ring[0].output;
        sl.blk_credit := true;
        for i := 0 to RING-1 do
          if i + 1 < RING then
            sl.ring[i] := sl.ring[i + 1];
          end;
        end;
        undefine sl.ring[RING-1];
        sl.ring[RING-1].valid := false;
        sl.ring_count := sl.ring_count - 1;
        if sl.stat.output then
          sl.queue[sl.queue_count] := s;
          sl.queue_count := sl.queue_count + 1;
        end;
      end;
      sl.pending := OUTPUT_BUS & sl.queue_count > 0;
    end;
  end;

  -- control lines to the slices and the dispatch bus move east
  for j: slice_t do
    for i: column_t do
      c := COLUMNS - 1 - i;
      if c > 0 & c <= column_of(j) then
        lines[j].release[c] := lines[j].release[c - 1];
        lines[j].out_credit[c] := lines[j].out_credit[c - 1];
      end;
    end;
    lines[j].out_credit[0] := credit_out[j];
  end;
  for i: column_t do
    c := COLUMNS - 1 - i;
    if c > 0 then
      if bus[c - 1].valid & column_of(bus[c - 1].slice) >= c then
        bus[c] := bus[c - 1];
      else
        undefine bus[c];
        bus[c].valid := false;
      end;
    end;
  end;
  undefine bus[0];
  bus[0].valid := false;
  if sent then
    bus[0].valid := true;
    bus[0].slice := target;
    bus[0].stream := dispatch.stream;
    bus[0].ends := dispatch.ends;
    bus[0].output := dispatch.output;
    bus[0].first := !view.bound | !DIRECTORY_BYPASS & !snapshot.bound;
  end;

  -- free streams and send ctl_release
  for j: slice_t do
    released[j] := false;
    undefine lines[j].release[0];
    lines[j].release[0].valid := false;
  end;
  for t: stream_t do
    if directory[t].bound & !directory[t].open
       & directory[t].queued = 0 & directory[t].unsent = 0 then
      k := directory[t].slice;
      if !(ONE_RELEASE_PER_CYCLE & released[k]) then
        assert !released[k] "two releases for one slice in one cycle";
        released[k] := true;
        lines[k].release[0].valid := true;
        lines[k].release[0].stream := t;
        clear_entry(directory[t]);
      end;
    end;
  end;

  -- parser and directory read
  if !dispatch.valid | sent then
    dispatch := parser;
    if parser.valid & !DIRECTORY_BYPASS then
      snapshot := directory[parser.stream];
    else
      undefine snapshot;
    end;
    clear_packet(parser);
  end;
end;

startstate
begin
  draining := false;
  clear_packet(parser);
  clear_packet(dispatch);
  undefine snapshot;
  for s: stream_t do
    clear_entry(directory[s]);
  end;
  for k: slice_t do
    credit[k] := RING;
    undefine lines[k];
    undefine slices[k];
    for c: column_t do
      lines[k].credit_return[c] := false;
      lines[k].stat[c].valid := false;
      lines[k].pending[c] := false;
      lines[k].out_credit[c] := false;
      lines[k].release[c].valid := false;
    end;
    alias sl: slices[k] do
      sl.blk_in.valid := false;
      sl.release_in.valid := false;
      sl.credit_in := false;
      for s: stream_t do
        sl.held[s] := false;
      end;
      for i := 0 to RING-1 do
        sl.ring[i].valid := false;
      end;
      sl.ring_count := 0;
      sl.queue_count := 0;
      sl.credits := 0;
      sl.drop := 0;
      sl.out_flop.valid := false;
      sl.blk_credit := false;
      sl.stat.valid := false;
      sl.pending := false;
    end;
  end;
  undefine bus;
  undefine out_bus;
  for c: column_t do
    bus[c].valid := false;
    out_bus[c].valid := false;
  end;
  undefine rx;
  for i := 0 to RX_DEPTH-1 do
    rx[i].valid := false;
  end;
  rx_count := 0;
  selected_valid := false;
  undefine selected;
  next_slice := 0;
  free := RECEIVE_BUFFER ? RX_DEPTH : RX_DEPTH + COLUMNS;
  unused := 0;
  for k: slice_t do
    top_up[k] := 0;
  end;
end;

function can_accept(): boolean;
begin
  return OUTPUT_BUS ? rx_count > 0
    : exists k: slice_t do slices[k].queue_count > output_stats_in_flight(k) end;
end;

-- Choices that change nothing are left out: a done bit for a slice with
-- nothing to decode, and m_axis_tready with nothing to send.
function choice_matters(ready: boolean; done: 0..3): boolean;
begin
  return (!ready | can_accept())
    & forall k: slice_t do bit(done, k) -> can_decode(k) end;
end;

-- Each edge, the host offers a packet or not, m_axis_tready is high or
-- low, and each slice finishes its oldest block or not (done, one bit for
-- each slice).

ruleset ready: boolean; done: 0..3 do
  ruleset s: stream_t; ends: boolean; output: boolean do
    rule "clock edge with a packet offered"
      !draining & (ends | !ONE_BLOCK_FRAMES) & (output | EMPTY_BLOCKS)
      & choice_matters(ready, done)
    ==>
    begin
      clock(ready, done);
      if !parser.valid then
        parser.valid := true;
        parser.stream := s;
        parser.ends := ends;
        parser.output := output;
      end;
    end;
  end;

  rule "clock edge"
    !draining & choice_matters(ready, done)
  ==>
  begin
    clock(ready, done);
  end;
end;

-- From any state the host may stop sending, hold m_axis_tready high and
-- let every slice decode. The engine must then come to rest idle: a busy
-- state that a drain edge leaves unchanged is reported as a deadlock.

rule "host stops sending"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "drain edge"
  draining & !idle()
==>
var done: 0..3;
begin
  done := 0;
  for k: slice_t do
    if can_decode(k) then
      done := done + (k = 0 ? 1 : 2);
    end;
  end;
  clock(true, done);
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;

-- Checks

invariant "a stream's packets are only in the slice it is bound to"
  forall s: stream_t do forall k: slice_t do
    packets_at(s, k) > 0 -> (directory[s].bound & directory[s].slice = k)
  end end;

invariant "the directory counts every packet of a stream"
  forall s: stream_t do
    directory[s].bound
    -> directory[s].queued + directory[s].unsent = packets_at(s, directory[s].slice)
  end;

invariant "the dispatcher's credits count every ring entry"
  forall k: slice_t do
    credit[k] + ring_credits_out(k) = RING
  end;
