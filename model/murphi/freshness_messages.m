-- Freshness counter, message model

-- TOP stands for 2^64 - 1. The counter is WIDTH bits wide, so one bit of
-- the model plays the part of one byte of truncated freshness.
const
  TOP : 3;
  WIDTH : 2;
  HALF_TOP : 1;
  QUEUE : 2;

-- A non-zero MUTANT seeds one fault, so that each check is seen to fail
  MUTANT : 0;

type
  count_t : 0..TOP;
  wide_t : 0..2 * TOP + 1;
  bits_t : 0..WIDTH;
  queue_t : 0..QUEUE;
  direction_t : enum { Generate, Verify };

  pdu_t : record
    direction : direction_t;
    sent : count_t;
    forged : boolean;
  end;

  channel_t : enum {
    LookupToMemory, MemoryToLookup, LookupToTag, TagToMemory, MemoryToTag,
    TagToScoreboard, HostToControl, ControlToHost, ControlToMemory, MemoryToControl
  };

  kind_t : enum {
    None,
    CounterRead, CounterData, Freshness, CounterWrite, WriteDone, Retire,
    WriteLow, WriteHigh, ReadLow, ReadHigh, BusAck, BusData,
    ControlRead, ControlWrite
  };

  message_t : record
    kind : kind_t;
    value : wide_t;
    read : count_t;
    pdu : pdu_t;
  end;

  output_t : record
    direction : direction_t;
    errored : boolean;
    pass : boolean;
  end;

  lookup_state_t : enum { LookupIdle, LookupWait };
  tag_state_t : enum { TagIdle, TagWait };
  control_state_t : enum {
    ControlIdle, ControlStaged, ControlWaitWrite, ControlWriting,
    ControlWaitRead, ControlReading, ControlLatched, ControlReadingHigh
  };
  host_state_t : enum { HostIdle, HostWriteLow, HostWriteHigh, HostReadLow, HostReadHigh };

var
  fv_bits : bits_t;
  counter : count_t;
  net : array [channel_t] of message_t;

  ingress : array [0..QUEUE - 1] of pdu_t;
  ingress_count : queue_t;
  egress : array [0..QUEUE - 1] of output_t;
  egress_count : queue_t;
  outstanding : array [0..QUEUE - 1] of direction_t;
  outstanding_count : queue_t;

  busy : boolean;
  hold : boolean;
  lookup_state : lookup_state_t;
  lookup_pdu : pdu_t;
  tag_state : tag_state_t;
  tag_output : output_t;

  control_state : control_state_t;
  control_value : count_t;
  control_latch : 0..HALF_TOP;

  host_state : host_state_t;
  host_value : count_t;
  host_low : 0..1;

  accepted_top : count_t;
  held : array [count_t] of boolean;

-- Message plumbing
procedure clear_channel(channel : channel_t);
begin
  undefine net[channel];
  net[channel].kind := None;
end;

procedure send(channel : channel_t; kind : kind_t; value : wide_t);
begin
  assert net[channel].kind = None "message sent on a full channel";
  undefine net[channel];
  net[channel].kind := kind;
  net[channel].value := value;
end;

procedure unexpected();
begin
  error "message arrived in a state that does not expect it";
end;

-- Freshness formed at lookup, in 65 bits
function rebuild(stored : count_t; pdu : pdu_t) : wide_t;
var
  span : 1..TOP + 1;
  low : count_t;
  received : count_t;
begin
  if pdu.direction = Generate | fv_bits = 0 then
    return stored + 1;
  end;
  if fv_bits = WIDTH then
    return pdu.sent;
  end;
  span := 1;
  for i : 1..WIDTH do
    if i <= fv_bits then span := span * 2; end;
  end;
  low := stored % span;
  received := pdu.sent % span;
  if received > low | (MUTANT = 6 & received = low) then
    return stored - low + received;
  end;
  return stored - low + span + received;
end;

-- Largest freshness a verify can rebuild from this counter
function window_end(stored : count_t) : wide_t;
var
  span : 1..TOP + 1;
begin
  if fv_bits = WIDTH then
    return TOP;
  end;
  span := 1;
  for i : 1..WIDTH do
    if i <= fv_bits then span := span * 2; end;
  end;
  return stored + span;
end;

procedure set_counter(value : count_t);
begin
  counter := value;
  if host_state = HostReadLow | host_state = HostReadHigh then
    held[value] := true;
  end;
end;

-- Start states, one per truncated freshness length
ruleset fv : bits_t do
  startstate "reset"
  begin
    fv_bits := fv;
    counter := 0;
    for channel : channel_t do clear_channel(channel); end;
    undefine ingress;
    undefine egress;
    undefine outstanding;
    ingress_count := 0;
    egress_count := 0;
    outstanding_count := 0;
    busy := false;
    hold := false;
    lookup_state := LookupIdle;
    undefine lookup_pdu;
    tag_state := TagIdle;
    undefine tag_output;
    control_state := ControlIdle;
    undefine control_value;
    undefine control_latch;
    host_state := HostIdle;
    undefine host_value;
    undefine host_low;
    accepted_top := 0;
    for value : count_t do held[value] := false; end;
  end;
end;

-- Host sends PDUs
procedure host_send(pdu : pdu_t);
begin
  ingress[ingress_count] := pdu;
  ingress_count := ingress_count + 1;
  outstanding[outstanding_count] := pdu.direction;
  outstanding_count := outstanding_count + 1;
end;

rule "host sends generate"
  outstanding_count < QUEUE
==>
var pdu : pdu_t;
begin
  undefine pdu;
  pdu.direction := Generate;
  pdu.forged := false;
  host_send(pdu);
end;

-- A verify carries the freshness a sending ECU used (any value, so lost,
-- reordered and replayed PDUs are all included)
ruleset sent : count_t do
  rule "host sends verify"
    outstanding_count < QUEUE
  ==>
  var pdu : pdu_t;
  begin
    pdu.direction := Verify;
    pdu.sent := sent;
    pdu.forged := false;
    host_send(pdu);
  end;
end;

-- A forged tag fails whatever its freshness, so one received value is enough
rule "host sends forged verify"
  outstanding_count < QUEUE
==>
var pdu : pdu_t;
begin
  pdu.direction := Verify;
  pdu.sent := TOP;
  pdu.forged := true;
  host_send(pdu);
end;

-- Host control accesses, two 32-bit bus transfers each
ruleset value : count_t do
  rule "host starts counter write"
    host_state = HostIdle
  ==>
  begin
    host_value := value;
    send(HostToControl, WriteLow, value % 2);
    host_state := HostWriteLow;
  end;
end;

rule "host starts counter read"
  host_state = HostIdle
==>
begin
  for value : count_t do held[value] := false; end;
  held[counter] := true;
  send(HostToControl, ReadLow, 0);
  host_state := HostReadLow;
end;

rule "host takes bus response"
  net[ControlToHost].kind != None
==>
var message : message_t;
begin
  message := net[ControlToHost];
  clear_channel(ControlToHost);
  if host_state = HostWriteLow & message.kind = BusAck then
    send(HostToControl, WriteHigh, host_value / 2);
    host_state := HostWriteHigh;
  elsif host_state = HostWriteHigh & message.kind = BusAck then
    undefine host_value;
    host_state := HostIdle;
  elsif host_state = HostReadLow & message.kind = BusData then
    host_low := message.value;
    send(HostToControl, ReadHigh, 0);
    host_state := HostReadHigh;
  elsif host_state = HostReadHigh & message.kind = BusData then
    assert held[message.value * 2 + host_low] "control read returned a value the counter never held";
    for value : count_t do held[value] := false; end;
    undefine host_low;
    host_state := HostIdle;
  else
    unexpected();
  end;
end;

rule "host takes output"
  egress_count > 0
==>
begin
  if outstanding_count = 0 | outstanding[0] != egress[0].direction then
    unexpected();
  end;
  for i : 0..QUEUE - 2 do
    if i + 1 < egress_count then egress[i] := egress[i + 1]; end;
    if i + 1 < outstanding_count then outstanding[i] := outstanding[i + 1]; end;
  end;
  egress_count := egress_count - 1;
  outstanding_count := outstanding_count - 1;
  undefine egress[egress_count];
  undefine outstanding[outstanding_count];
end;

-- Lookup: scoreboard check, counter read on port A
rule "lookup issues"
  lookup_state = LookupIdle & ingress_count > 0 & (!busy | MUTANT = 1 | MUTANT = 9) & !hold
==>
begin
  busy := true;
  lookup_pdu := ingress[0];
  for i : 0..QUEUE - 2 do
    if i + 1 < ingress_count then ingress[i] := ingress[i + 1]; end;
  end;
  ingress_count := ingress_count - 1;
  undefine ingress[ingress_count];
  send(LookupToMemory, CounterRead, 0);
  lookup_state := LookupWait;
end;

-- The lookup stalls while the engine has no room
rule "lookup takes counter"
  net[MemoryToLookup].kind != None & (net[LookupToTag].kind = None | MUTANT = 9)
==>
var message : message_t;
begin
  message := net[MemoryToLookup];
  clear_channel(MemoryToLookup);
  if lookup_state = LookupWait & message.kind = CounterData then
    send(LookupToTag, Freshness, rebuild(message.value, lookup_pdu));
    net[LookupToTag].read := message.value;
    net[LookupToTag].pdu := lookup_pdu;
    undefine lookup_pdu;
    lookup_state := LookupIdle;
  else
    unexpected();
  end;
end;

-- Tag unit: decision, counter write on port B, retire
procedure tag_finish();
begin
  send(TagToScoreboard, Retire, 0);
  egress[egress_count] := tag_output;
  egress_count := egress_count + 1;
  undefine tag_output;
  tag_state := TagIdle;
end;

-- The engine holds a finished PDU until the tag unit is free, and the tag
-- unit holds a retire until the scoreboard took the last one
rule "tag decides"
  net[LookupToTag].kind = Freshness & tag_state = TagIdle & net[TagToScoreboard].kind = None
==>
var
  freshness : wide_t;
  read : count_t;
  pdu : pdu_t;
  errored : boolean;
  pass : boolean;
  write : boolean;
begin
  freshness := net[LookupToTag].value;
  read := net[LookupToTag].read;
  pdu := net[LookupToTag].pdu;
  clear_channel(LookupToTag);

  errored := pdu.direction = Generate & read = TOP;
  if pdu.direction = Generate then
    pass := !errored;
  else
    pass := !pdu.forged & freshness = pdu.sent & (read < freshness | MUTANT = 4) & freshness <= TOP;
  end;
  write := pass;

  if pdu.direction = Generate & !errored then
    assert freshness = counter + 1 "generate freshness is not the counter plus one";
  end;
  if pdu.direction = Verify then
    if pass then
      -- Accepting in rising order proves no value is accepted twice
      assert freshness > accepted_top "freshness accepted twice";
      assert freshness > counter "accepted verify freshness is not above the counter";
      accepted_top := freshness;
    end;
    if !pdu.forged & pdu.sent > read & pdu.sent <= window_end(read) then
      assert pass "authentic PDU within the freshness window rejected";
    end;
  end;

  tag_output.direction := pdu.direction;
  tag_output.errored := errored;
  tag_output.pass := pass;
  if write then
    send(TagToMemory, CounterWrite, freshness);
    if MUTANT = 2 | MUTANT = 8 then
      send(TagToScoreboard, Retire, 0);
    end;
    tag_state := TagWait;
  else
    tag_finish();
  end;
end;

rule "tag takes write acknowledge"
  net[MemoryToTag].kind != None & net[TagToScoreboard].kind = None
==>
var message : message_t;
begin
  message := net[MemoryToTag];
  clear_channel(MemoryToTag);
  if tag_state = TagWait & message.kind = WriteDone then
    if MUTANT = 2 then
      egress[egress_count] := tag_output;
      egress_count := egress_count + 1;
      undefine tag_output;
      tag_state := TagIdle;
    else
      tag_finish();
    end;
  else
    unexpected();
  end;
end;

rule "scoreboard retires"
  net[TagToScoreboard].kind != None
==>
var message : message_t;
begin
  message := net[TagToScoreboard];
  clear_channel(TagToScoreboard);
  if busy & message.kind = Retire then
    busy := false;
  else
    unexpected();
  end;
end;

-- Control unit: staging, scoreboard hold, 64-bit counter access
rule "control takes bus request"
  net[HostToControl].kind != None
==>
var message : message_t;
begin
  message := net[HostToControl];
  clear_channel(HostToControl);
  if control_state = ControlIdle & message.kind = WriteLow then
    control_value := message.value;
    send(ControlToHost, BusAck, 0);
    control_state := ControlStaged;
  elsif control_state = ControlStaged & message.kind = WriteHigh then
    control_value := message.value * 2 + control_value;
    control_state := ControlWaitWrite;
  elsif control_state = ControlIdle & message.kind = ReadLow then
    control_state := ControlWaitRead;
  elsif control_state = ControlLatched & message.kind = ReadHigh then
    if MUTANT = 3 then
      send(ControlToMemory, ControlRead, 0);
      control_state := ControlReadingHigh;
    else
      send(ControlToHost, BusData, control_latch);
      undefine control_latch;
      control_state := ControlIdle;
    end;
  else
    unexpected();
  end;
end;

rule "control takes the context for a write"
  control_state = ControlWaitWrite & (!busy | MUTANT = 5) & !hold
==>
begin
  hold := true;
  send(ControlToMemory, ControlWrite, control_value);
  control_state := ControlWriting;
end;

rule "control takes the context for a read"
  control_state = ControlWaitRead & (!busy | MUTANT = 5) & !hold
==>
begin
  hold := true;
  send(ControlToMemory, ControlRead, 0);
  control_state := ControlReading;
end;

rule "control takes memory response"
  net[MemoryToControl].kind != None
==>
var message : message_t;
begin
  message := net[MemoryToControl];
  clear_channel(MemoryToControl);
  if control_state = ControlWriting & message.kind = WriteDone then
    hold := false;
    undefine control_value;
    send(ControlToHost, BusAck, 0);
    control_state := ControlIdle;
  elsif control_state = ControlReading & message.kind = CounterData then
    hold := MUTANT = 7;
    control_latch := message.value / 2;
    send(ControlToHost, BusData, message.value % 2);
    control_state := ControlLatched;
  elsif control_state = ControlReadingHigh & message.kind = CounterData then
    send(ControlToHost, BusData, message.value / 2);
    control_state := ControlIdle;
  else
    unexpected();
  end;
end;

-- Counter memory
rule "memory serves port A lookup"
  net[LookupToMemory].kind != None
==>
begin
  if net[LookupToMemory].kind = CounterRead then
    clear_channel(LookupToMemory);
    send(MemoryToLookup, CounterData, counter);
  else
    unexpected();
  end;
end;

rule "memory serves port B write"
  net[TagToMemory].kind != None
==>
var value : wide_t;
begin
  value := net[TagToMemory].value;
  if net[TagToMemory].kind = CounterWrite then
    clear_channel(TagToMemory);
    assert value > counter "PDU write does not raise the counter";
    set_counter(value);
    send(MemoryToTag, WriteDone, 0);
  else
    unexpected();
  end;
end;

rule "memory serves control access"
  net[ControlToMemory].kind != None
==>
var message : message_t;
begin
  message := net[ControlToMemory];
  clear_channel(ControlToMemory);
  if message.kind = ControlRead then
    send(MemoryToControl, CounterData, counter);
  elsif message.kind = ControlWrite then
    -- Freshness above the new value may be accepted again
    if accepted_top > message.value then
      accepted_top := message.value;
    end;
    set_counter(message.value);
    send(MemoryToControl, WriteDone, 0);
  else
    unexpected();
  end;
end;

-- Progress
liveness "every PDU retires" outstanding_count = 0;
liveness "every control access completes" host_state = HostIdle;
