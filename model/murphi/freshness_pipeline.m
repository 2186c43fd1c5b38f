-- Freshness counter, pipeline model

-- One rule is one clock edge. The rules "PDU arrives", "MAC known" and
-- "control request" set the inputs seen in the cycle before the next edge.
-- Counter values are tokens. A PDU that writes stores the value it read
-- plus one, so any stale read shows as a wrong value.
const
  CONTEXTS : 2;
  PDUS : 3;
  TOP : 3;

-- At most one PDU per context is past the scoreboard, so the engine needs
-- CONTEXTS entries and not PDUS
  ENGINES : 2;

-- Rules added to the planned pipeline (0 restores the planned rule)
  HOLD_AT_REQUEST : 1;
  TAG_FIRST_ON_PORT_B : 1;

-- A non-zero MUTANT seeds one fault, so that each check is seen to fail
  MUTANT : 0;

type
  context_t : scalarset (CONTEXTS);
  engine_index_t : scalarset (ENGINES);
  value_t : 0..TOP;
  count_t : 0..PDUS;
  operation_t : enum { Read, Write };
  control_state_t : enum { ControlIdle, ControlRequest, ControlWait, ControlPort, ControlAccess, ControlCapture };

  stage_t : record
    valid : boolean;
    context : context_t;
    data : value_t;
  end;

  engine_t : record
    valid : boolean;
    context : context_t;
    data : value_t;
    ready : boolean;
  end;

  write_t : record
    valid : boolean;
    context : context_t;
    enable : boolean;
    value : value_t;
    seen : value_t;
  end;

  control_t : record
    state : control_state_t;
    operation : operation_t;
    context : context_t;
    value : value_t;
  end;

var
  memory : array [context_t] of value_t;
  expected : array [context_t] of value_t;
  busy : array [context_t] of boolean;
  hold : array [context_t] of boolean;

  queue : array [0..PDUS - 1] of context_t;
  queue_count : count_t;
  in_flight : count_t;

  address : stage_t;
  sample : stage_t;
  capture : stage_t;
  formed : stage_t;
  engine : array [engine_index_t] of engine_t;
  write : write_t;
  retiring : stage_t;

  control : control_t;

procedure empty_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  for context : context_t do
    memory[context] := 0;
    expected[context] := 0;
    busy[context] := false;
    hold[context] := false;
  end;
  undefine queue;
  queue_count := 0;
  in_flight := 0;
  empty_stage(address);
  empty_stage(sample);
  empty_stage(capture);
  empty_stage(formed);
  for index : engine_index_t do
    undefine engine[index];
    engine[index].valid := false;
  end;
  undefine write;
  write.valid := false;
  empty_stage(retiring);
  undefine control;
  control.state := ControlIdle;
end;

-- Inputs
ruleset context : context_t do
  rule "PDU arrives"
    in_flight < PDUS
  ==>
  begin
    queue[queue_count] := context;
    queue_count := queue_count + 1;
    in_flight := in_flight + 1;
  end;
end;

ruleset index : engine_index_t do
  rule "MAC known"
    engine[index].valid & !engine[index].ready
  ==>
  begin
    engine[index].ready := true;
  end;
end;

ruleset context : context_t; operation : operation_t; value : value_t do
  rule "control request"
    control.state = ControlIdle & (operation = Write | value = 0)
  ==>
  begin
    control.state := ControlRequest;
    control.operation := operation;
    control.context := context;
    if operation = Write then
      control.value := value;
    end;
  end;
end;

-- One clock edge. The tag unit takes the chosen ready PDU (any of them,
-- so every completion order is covered) and writes the counter when
-- the outcome allows it. A PDU that does not write stands for a failed
-- verify, an errored PDU or a generate at the top.
procedure clock(has_pick : boolean; pick : engine_index_t; outcome_write : boolean);
var
  head : context_t;
  issue : boolean;
  decide : boolean;
  decided : write_t;
  tag_writes : boolean;
  port_a_lookup : boolean;
  port_a_control : boolean;
  port_b_tag : boolean;
  port_b_control : boolean;
  read_data : value_t;
  control_go : boolean;
  next_sample : stage_t;
  placed : boolean;
begin
  -- SRAM ports in the cycle ending at this edge
  port_a_lookup := address.valid;
  port_a_control := control.state = ControlAccess & control.operation = Read;
  port_b_tag := write.valid & write.enable;
  port_b_control := control.state = ControlAccess & control.operation = Write;

  if port_a_lookup then
    assert memory[address.context] = expected[address.context] "lookup read a counter other than the last one written";
  end;
  if port_a_control then
    assert memory[control.context] = expected[control.context] "control read returned a value other than the counter's";
  end;
  assert !(port_a_lookup & port_a_control) "port A driven by a lookup and a control read in one cycle";
  assert !(port_b_tag & port_b_control) "port B driven by the tag unit and a control write in one cycle";
  if port_a_lookup & port_b_tag then
    assert address.context != write.context "port A read and port B write of one address in one cycle";
  end;
  if port_a_lookup & port_b_control then
    assert address.context != control.context "port A read and port B write of one address in one cycle";
  end;
  if port_a_control & port_b_tag then
    assert control.context != write.context "port A read and port B write of one address in one cycle";
  end;

  -- Decisions made in this cycle from registered state
  decide := has_pick;
  undefine decided;
  decided.valid := false;
  tag_writes := false;
  if decide then
    decided.valid := true;
    decided.context := engine[pick].context;
    decided.seen := engine[pick].data;
    decided.enable := outcome_write & engine[pick].data < TOP;
    if decided.enable then
      decided.value := engine[pick].data + 1;
    end;
    tag_writes := decided.enable;
  end;

  issue := false;
  if queue_count > 0 then
    head := queue[0];
    issue := (!busy[head] | MUTANT = 2) & (!hold[head] | MUTANT = 3);
    if MUTANT = 1 & decide & !hold[head] then
      -- Mutant: the scoreboard frees a context in its tag decision cycle
      issue := issue | decided.context = head;
    end;
  end;

  control_go := false;
  if control.state = ControlWait then
    control_go := !busy[control.context] | (MUTANT = 6 & control.operation = Read);
  elsif control.state = ControlPort then
    if control.operation = Read then
      control_go := !issue | MUTANT = 4;
    else
      control_go := !(tag_writes & TAG_FIRST_ON_PORT_B = 1);
    end;
  end;

  -- SRAM edge: reads see the contents before this edge's write
  if port_a_lookup then
    read_data := memory[address.context];
  end;
  if write.valid then
    assert memory[write.context] = write.seen "counter changed while its PDU was in flight";
  end;
  if port_b_tag then
    memory[write.context] := write.value;
  end;
  if port_b_control then
    memory[control.context] := control.value;
  end;

  -- Scoreboard retire, one cycle after the write is clocked
  if retiring.valid then
    busy[retiring.context] := false;
    in_flight := in_flight - 1;
  end;
  if write.valid then
    retiring.valid := true;
    retiring.context := write.context;
  else
    empty_stage(retiring);
  end;

  -- Tag unit register
  write := decided;
  if decided.valid then
    if decided.enable then
      expected[decided.context] := decided.value;
    end;
    undefine engine[pick];
    engine[pick].valid := false;
  end;

  -- Engine takes the formed freshness
  if formed.valid then
    placed := false;
    for index : engine_index_t do
      if !placed & !engine[index].valid then
        engine[index].valid := true;
        engine[index].context := formed.context;
        engine[index].data := formed.data;
        engine[index].ready := false;
        placed := true;
      end;
    end;
    assert placed "engine full";
  end;

  -- Lookup pipeline
  formed := capture;
  capture := sample;
  undefine next_sample;
  next_sample.valid := false;
  if port_a_lookup then
    next_sample.valid := true;
    next_sample.context := address.context;
    next_sample.data := read_data;
  end;
  sample := next_sample;
  if issue then
    address.valid := true;
    address.context := head;
    busy[head] := true;
    for i : 0..PDUS - 2 do
      if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  else
    empty_stage(address);
  end;

  -- Control access
  switch control.state
  case ControlRequest:
    if HOLD_AT_REQUEST = 1 then
      hold[control.context] := true;
    end;
    control.state := ControlWait;
  case ControlWait:
    if control_go then
      hold[control.context] := true;
      control.state := ControlPort;
    end;
  case ControlPort:
    if control_go then
      if control.operation = Write then
        expected[control.context] := control.value;
      end;
      control.state := ControlAccess;
    end;
  case ControlAccess:
    if control.operation = Write then
      hold[control.context] := MUTANT = 5;
      undefine control;
      control.state := ControlIdle;
    else
      control.state := ControlCapture;
    end;
  case ControlCapture:
    hold[control.context] := MUTANT = 5;
    undefine control;
    control.state := ControlIdle;
  end;
end;

rule "clock, tag unit idle"
  forall index : engine_index_t do !(engine[index].valid & engine[index].ready) end
==>
var none : engine_index_t;
begin
  undefine none;
  clock(false, none, false);
end;

ruleset pick : engine_index_t; outcome_write : boolean do
  rule "clock, tag unit decides"
    engine[pick].valid & engine[pick].ready
  ==>
  begin
    clock(true, pick, outcome_write);
  end;
end;

-- Scoreboard exclusion between a control access and PDUs
invariant "control access holds a context that has a PDU in flight"
  (control.state = ControlPort | control.state = ControlAccess | control.state = ControlCapture)
    -> !busy[control.context];

liveness "every PDU retires" in_flight = 0;
liveness "every control access completes" control.state = ControlIdle;
