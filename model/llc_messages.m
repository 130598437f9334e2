const
  INBOUND_DEPTH: 3;
  RESPONSE_DEPTH: 3;
  COMMAND_DEPTH: 3;

  -- false lets a response leave ahead of an earlier op's memory write,
  -- which must make the data check fail
  RESPONSE_AFTER_WRITES: true;

type
  line_id: scalarset(2);
  buffer_id: scalarset(2);
  inbound_index: 0..INBOUND_DEPTH-1;
  response_index: 0..RESPONSE_DEPTH-1;
  command_index: 0..COMMAND_DEPTH-1;

  llc_state: enum {I, UC, UD, SC, SD};
  l2_state: enum {L2_I, L2_S, L2_U, L2_M};
  opcode: enum {RD_SHARED, RD_UNIQUE, CLEAN_INVALID, MAKE_INVALID, LOOKUP, VICTIM};
  operation_code: enum {READ, FILL, EVICT_FILL, BYPASS, WRITEBACK};

  op_message: record
    kind: opcode;
    line: line_id;
    dirty: boolean;
    shared: boolean;
    buffer: buffer_id;
  end;

  response_message: record
    kind: opcode;
    line: line_id;
    hit: boolean;
    state: llc_state;
    release: boolean;
    buffer: buffer_id;
    writes_ahead: 0..COMMAND_DEPTH;
  end;

  command_message: record
    operation: operation_code;
    line: line_id;
    buffer: buffer_id;
  end;

  l2_line: record
    state: l2_state;
    pending: boolean;
    kind: opcode;
    responded: boolean;
    dirty_grant: boolean;
    data: boolean;
    data_current: boolean;
  end;

var
  tag: record
    state: llc_state;
    line: line_id;
  end;
  data_array: record
    line: line_id;
    current: boolean;
  end;
  memory: array [line_id] of boolean;

  l2: array [line_id] of l2_line;
  buffers: array [buffer_id] of record
    busy: boolean;
    line: line_id;
    current: boolean;
  end;

  inbound: array [inbound_index] of op_message;
  inbound_count: 0..INBOUND_DEPTH;
  responses: array [response_index] of response_message;
  response_count: 0..RESPONSE_DEPTH;
  commands: array [command_index] of command_message;
  command_count: 0..COMMAND_DEPTH;

-- helpers

function dirty(state: llc_state): boolean;
begin
  return state = UD | state = SD;
end;

function line_state(shared: boolean; is_dirty: boolean): llc_state;
begin
  if shared then
    if is_dirty then return SD; else return SC; end;
  else
    if is_dirty then return UD; else return UC; end;
  end;
end;

function holds(line: line_id): boolean;
begin
  return tag.state != I & tag.line = line;
end;

function writes_memory(operation: operation_code): boolean;
begin
  return operation = EVICT_FILL | operation = BYPASS | operation = WRITEBACK;
end;

function queued_writes(): 0..COMMAND_DEPTH;
var count: 0..COMMAND_DEPTH;
begin
  count := 0;
  for i: command_index do
    if i < command_count then
      if writes_memory(commands[i].operation) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function may_command(kind: opcode): boolean;
begin
  return kind != MAKE_INVALID & kind != LOOKUP;
end;

procedure push_op(op: op_message);
begin
  inbound[inbound_count] := op;
  inbound_count := inbound_count + 1;
end;

procedure push_command(operation: operation_code; line: line_id);
begin
  commands[command_count].operation := operation;
  commands[command_count].line := line;
  command_count := command_count + 1;
end;

procedure push_buffer_command(operation: operation_code; line: line_id; buffer: buffer_id);
begin
  push_command(operation, line);
  commands[command_count - 1].buffer := buffer;
end;

procedure invalidate();
begin
  tag.state := I;
  undefine tag.line;
end;

-- a store or a full-line write leaves every other copy of the line stale
procedure newest_at(line: line_id);
begin
  memory[line] := false;
  if !isundefined(data_array.line) then
    if data_array.line = line then
      data_array.current := false;
    end;
  end;
  for b: buffer_id do
    if buffers[b].busy then
      if buffers[b].line = line then
        buffers[b].current := false;
      end;
    end;
  end;
end;

procedure close_request(line: line_id; state: l2_state);
begin
  undefine l2[line];
  l2[line].state := state;
  l2[line].pending := false;
end;

procedure finish_read(line: line_id);
var state: l2_state;
begin
  assert l2[line].data_current "read returned stale data";
  if l2[line].kind = RD_SHARED then
    state := L2_S;
  elsif l2[line].dirty_grant then
    state := L2_M;
  else
    state := L2_U;
  end;
  close_request(line, state);
end;

-- ownership

function owners(line: line_id): 0..8;
var count: 0..8;
begin
  count := 0;
  if l2[line].state = L2_M then
    count := count + 1;
  end;
  if l2[line].pending then
    if l2[line].kind = RD_UNIQUE & l2[line].responded & l2[line].dirty_grant then
      count := count + 1;
    end;
  end;
  if holds(line) & dirty(tag.state) then
    count := count + 1;
  end;
  for i: inbound_index do
    if i < inbound_count then
      if inbound[i].kind = VICTIM & inbound[i].line = line & inbound[i].dirty then
        count := count + 1;
      end;
    end;
  end;
  for i: command_index do
    if i < command_count then
      if commands[i].line = line & writes_memory(commands[i].operation) then
        count := count + 1;
      end;
    end;
  end;
  for i: response_index do
    if i < response_count then
      if responses[i].kind = RD_UNIQUE & responses[i].line = line
       & responses[i].hit & dirty(responses[i].state) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- L2 and mesh requesters

ruleset line: line_id; kind: opcode do
  rule "request"
      kind != VICTIM & !l2[line].pending & inbound_count < INBOUND_DEPTH
    & (kind = RD_SHARED -> l2[line].state = L2_I)
    & (kind = RD_UNIQUE -> (l2[line].state = L2_I | l2[line].state = L2_S))
    & ((kind = CLEAN_INVALID | kind = MAKE_INVALID) -> l2[line].state = L2_I)
  ==>
  var op: op_message;
  begin
    op.kind := kind;
    op.line := line;
    push_op(op);
    l2[line].pending := true;
    l2[line].kind := kind;
    l2[line].responded := false;
    l2[line].data := false;
  end;
end;

ruleset line: line_id; buffer: buffer_id; shared: boolean do
  rule "L2 victim"
      l2[line].state != L2_I & !l2[line].pending & !buffers[buffer].busy
    & inbound_count < INBOUND_DEPTH
  ==>
  var op: op_message;
  begin
    buffers[buffer].busy := true;
    buffers[buffer].line := line;
    buffers[buffer].current := true;
    op.kind := VICTIM;
    op.line := line;
    op.dirty := l2[line].state = L2_M;
    op.shared := shared;
    op.buffer := buffer;
    push_op(op);
    l2[line].state := L2_I;
  end;
end;

ruleset line: line_id do
  rule "L2 drops a clean line"
    (l2[line].state = L2_S | l2[line].state = L2_U) & !l2[line].pending
  ==>
  begin
    l2[line].state := L2_I;
  end;

  rule "L2 store"
    l2[line].state = L2_U & !l2[line].pending
  ==>
  begin
    l2[line].state := L2_M;
    newest_at(line);
  end;
end;

-- the block, one op at a time in arrival order

ruleset bypass: boolean do
  rule "block issues an op"
      inbound_count > 0 & response_count < RESPONSE_DEPTH
    & (may_command(inbound[0].kind) -> command_count < COMMAND_DEPTH)
    & (bypass -> (inbound[0].kind = VICTIM & tag.state != I & !holds(inbound[0].line)))
  ==>
  var
    op: op_message;
    response: response_message;
  begin
    op := inbound[0];
    response.kind := op.kind;
    response.line := op.line;
    response.hit := holds(op.line);
    if response.hit then
      response.state := tag.state;
    else
      response.state := I;
    end;
    response.release := false;
    response.writes_ahead := queued_writes();

    switch op.kind
    case RD_SHARED:
      if response.hit then
        push_command(READ, op.line);
      end;

    case LOOKUP:

    case RD_UNIQUE:
      if response.hit then
        push_command(READ, op.line);
        invalidate();
      end;

    case CLEAN_INVALID:
      if response.hit then
        if dirty(tag.state) then
          push_command(WRITEBACK, op.line);
        end;
        invalidate();
      end;

    case MAKE_INVALID:
      if response.hit then
        invalidate();
      end;

    case VICTIM:
      if response.hit then
        switch tag.state
        case UC, SC:
          tag.state := line_state(op.shared, op.dirty);
        case UD, SD:
          if op.dirty then
            error "dirty victim of a line the cache holds dirty";
          end;
          tag.state := line_state(op.shared, true);
        else
          error "victim hit in an unexpected state";
        end;
        if op.dirty then
          push_buffer_command(FILL, op.line, op.buffer);
        else
          response.release := true;
          response.buffer := op.buffer;
        end;
      elsif tag.state = I then
        tag.state := line_state(op.shared, op.dirty);
        tag.line := op.line;
        push_buffer_command(FILL, op.line, op.buffer);
      elsif bypass then
        if op.dirty then
          push_buffer_command(BYPASS, op.line, op.buffer);
        else
          response.release := true;
          response.buffer := op.buffer;
        end;
      else
        switch tag.state
        case UD, SD:
          push_buffer_command(EVICT_FILL, tag.line, op.buffer);
        case UC, SC:
          push_buffer_command(FILL, op.line, op.buffer);
        else
          error "eviction in an unexpected state";
        end;
        tag.state := line_state(op.shared, op.dirty);
        tag.line := op.line;
      end;
    end;

    for i: inbound_index do
      if i + 1 < inbound_count then
        inbound[i] := inbound[i + 1];
      end;
    end;
    inbound_count := inbound_count - 1;
    undefine inbound[inbound_count];

    responses[response_count] := response;
    response_count := response_count + 1;
  end;
end;

-- data array, in command order

rule "data array takes a command"
  command_count > 0
==>
var
  command: command_message;
begin
  command := commands[0];
  switch command.operation
  case READ:
    assert !isundefined(data_array.line) & data_array.line = command.line
      "READ finds another line in the way";
    assert l2[command.line].pending
         & (l2[command.line].kind = RD_SHARED | l2[command.line].kind = RD_UNIQUE)
         & !l2[command.line].data
      "data for a request that expects none";
    l2[command.line].data := true;
    l2[command.line].data_current := data_array.current;
    if l2[command.line].responded then
      finish_read(command.line);
    end;

  case FILL:
    assert buffers[command.buffer].busy "FILL reads a released L2 buffer";
    data_array.line := buffers[command.buffer].line;
    data_array.current := buffers[command.buffer].current;
    undefine buffers[command.buffer];
    buffers[command.buffer].busy := false;

  case EVICT_FILL:
    assert !isundefined(data_array.line) & data_array.line = command.line
      "EVICT_FILL finds another line in the way";
    memory[command.line] := data_array.current;
    assert buffers[command.buffer].busy "EVICT_FILL reads a released L2 buffer";
    data_array.line := buffers[command.buffer].line;
    data_array.current := buffers[command.buffer].current;
    undefine buffers[command.buffer];
    buffers[command.buffer].busy := false;

  case BYPASS:
    assert buffers[command.buffer].busy "BYPASS reads a released L2 buffer";
    memory[command.line] := buffers[command.buffer].current;
    undefine buffers[command.buffer];
    buffers[command.buffer].busy := false;

  case WRITEBACK:
    assert !isundefined(data_array.line) & data_array.line = command.line
      "WRITEBACK finds another line in the way";
    memory[command.line] := data_array.current;
  end;

  for i: command_index do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];

  if writes_memory(command.operation) then
    for i: response_index do
      if i < response_count then
        if responses[i].writes_ahead > 0 then
          responses[i].writes_ahead := responses[i].writes_ahead - 1;
        end;
      end;
    end;
  end;
end;

-- responses, in issue order

rule "response delivered"
    response_count > 0
  & (RESPONSE_AFTER_WRITES -> responses[0].writes_ahead = 0)
==>
var
  response: response_message;
  line: line_id;
begin
  response := responses[0];
  line := response.line;
  if response.kind = VICTIM then
    if response.release then
      undefine buffers[response.buffer];
      buffers[response.buffer].busy := false;
    end;
  else
    assert l2[line].pending & l2[line].kind = response.kind & !l2[line].responded
      "response to a request that is not outstanding";
    l2[line].responded := true;
    switch response.kind
    case RD_SHARED, RD_UNIQUE:
      if response.hit then
        l2[line].dirty_grant := response.kind = RD_UNIQUE & dirty(response.state);
        if l2[line].data then
          finish_read(line);
        end;
      else
        -- the requester reads memory on a miss
        l2[line].data := true;
        l2[line].data_current := memory[line];
        l2[line].dirty_grant := false;
        finish_read(line);
      end;

    case MAKE_INVALID:
      -- the requester then writes the whole line to memory
      newest_at(line);
      memory[line] := true;
      close_request(line, L2_I);

    case CLEAN_INVALID, LOOKUP:
      close_request(line, l2[line].state);
    end;
  end;

  for i: response_index do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

startstate
begin
  tag.state := I;
  undefine tag.line;
  undefine data_array;
  for l: line_id do
    memory[l] := true;
    undefine l2[l];
    l2[l].state := L2_I;
    l2[l].pending := false;
  end;
  for b: buffer_id do
    undefine buffers[b];
    buffers[b].busy := false;
  end;
  undefine inbound;
  inbound_count := 0;
  undefine responses;
  response_count := 0;
  undefine commands;
  command_count := 0;
end;

invariant "a dirty line has one owner"
  forall l: line_id do owners(l) <= 1 end;

invariant "memory holds the newest data of an unowned line"
  forall l: line_id do
    (owners(l) = 0 & !(l2[l].pending & l2[l].kind = MAKE_INVALID)) -> memory[l]
  end;

invariant "a unique L2 copy is not also in the cache"
  forall l: line_id do
    (l2[l].state = L2_U | l2[l].state = L2_M) -> !holds(l)
  end;

liveness "every message is served"
    inbound_count = 0 & response_count = 0 & command_count = 0
  & forall l: line_id do !l2[l].pending end;

cover "dirty victim bypassed" exists i: command_index do
  i < command_count & commands[i].operation = BYPASS end;
cover "dirty way evicted" exists i: command_index do
  i < command_count & commands[i].operation = EVICT_FILL end;
cover "dirty line passed to a unique reader" exists l: line_id do
  l2[l].pending & l2[l].responded & l2[l].dirty_grant end;
cover "line held SD" tag.state = SD;
cover "line held SC" tag.state = SC;
