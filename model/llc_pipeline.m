const
  REQUEST_SLOTS: 2;
  VICTIM_SLOTS: 2;
  OPS: 4;
  RESPONSE_DEPTH: 2;
  COMMAND_DEPTH: 1;
  STREAK_LIMIT: 3;
  INSERT_VALUE: 2;

  -- true keeps only oldest-eligible-first among requests of one set, which
  -- must make the order check fail
  WEAK_REQUEST_ORDER: false;

  -- true lets a dirty victim be bypassed, as release 1.1 did, which must make
  -- the dirty insert check fail
  WEAK_DIRTY_BYPASS: false;

type
  set_id: scalarset(2);
  way_id: 0..1;
  tag_id: scalarset(3);
  rrpv: 0..3;
  op_count: 0..OPS;
  age_rank: 0..REQUEST_SLOTS+VICTIM_SLOTS+1;
  request_slot: 0..REQUEST_SLOTS-1;
  victim_slot: 0..VICTIM_SLOTS-1;

  opcode: enum {RD_SHARED, RD_UNIQUE, MAKE_INVALID, LOOKUP, VICTIM};

  entry: record
    valid: boolean;
    tag: tag_id;
    bad: boolean;
  end;

  tag_row: array [way_id] of entry;
  repl_word: array [way_id] of rrpv;
  way_mask: array [way_id] of boolean;

  operation: record
    kind: opcode;
    set: set_id;
    tag: tag_id;
    dirty: boolean;
    age: age_rank;
  end;

  request_entry: record
    busy: boolean;
    op: operation;
    victim_wait: array [victim_slot] of boolean;
  end;

  victim_entry: record
    busy: boolean;
    op: operation;
    request_wait: array [request_slot] of boolean;
  end;

  stage: record
    busy: boolean;
    op: operation;
    forward: boolean;
    row: tag_row;
    word: repl_word;
  end;

  update_result: record
    row: tag_row;
    word: repl_word;
    repaired: way_mask;
    command: boolean;
    full_miss: boolean;
    inserted: boolean;
    uses_check: boolean;
    uses_bypass: boolean;
    uses_inject: boolean;
  end;

var
  tag_macro: array [set_id] of tag_row;
  repl_macro: array [set_id] of repl_word;

  request_port: record
    valid: boolean;
    op: operation;
  end;
  victim_port: record
    valid: boolean;
    op: operation;
  end;

  request_queue: array [request_slot] of request_entry;
  victim_queue: array [victim_slot] of victim_entry;

  issue_register: stage;
  read_stage: stage;
  update_stage: stage;

  result_register: record
    word: repl_word;
    repaired: way_mask;
  end;

  response_credits: 0..RESPONSE_DEPTH;
  response_fifo: 0..RESPONSE_DEPTH;
  command_credits: 0..COMMAND_DEPTH;
  command_fifo: 0..COMMAND_DEPTH;

  last_grant_victim: boolean;
  victim_streak: 0..STREAK_LIMIT;

  offered: op_count;
  inject_armed: boolean;

-- op classes

function tag_writer(kind: opcode): boolean;
begin
  return kind = RD_UNIQUE | kind = MAKE_INVALID | kind = VICTIM;
end;

function may_command(kind: opcode): boolean;
begin
  return kind != MAKE_INVALID & kind != LOOKUP;
end;

-- eligibility

function issue_allowed(op: operation): boolean;
begin
  if read_stage.busy then
    return false;
  end;
  if issue_register.busy & issue_register.op.set = op.set & tag_writer(issue_register.op.kind) then
    return false;
  end;
  if response_credits = 0 then
    return false;
  end;
  if may_command(op.kind) & command_credits = 0 then
    return false;
  end;
  return true;
end;

function request_eligible(r: request_slot): boolean;
begin
  if !request_queue[r].busy then
    return false;
  end;
  if exists v: victim_slot do request_queue[r].victim_wait[v] end then
    return false;
  end;
  if !WEAK_REQUEST_ORDER then
    if exists s: request_slot do
         request_queue[s].busy
       & request_queue[s].op.set = request_queue[r].op.set
       & request_queue[s].op.age < request_queue[r].op.age
       end then
      return false;
    end;
  end;
  return issue_allowed(request_queue[r].op);
end;

function oldest_victim_busy(v: victim_slot): boolean;
begin
  return victim_queue[v].busy
       & forall u: victim_slot do
           victim_queue[u].busy -> victim_queue[u].op.age >= victim_queue[v].op.age
         end;
end;

function victim_eligible(v: victim_slot): boolean;
begin
  if !oldest_victim_busy(v) then
    return false;
  end;
  if exists r: request_slot do victim_queue[v].request_wait[r] end then
    return false;
  end;
  return issue_allowed(victim_queue[v].op);
end;

function victim_count(): 0..VICTIM_SLOTS;
var count: 0..VICTIM_SLOTS;
begin
  count := 0;
  for v: victim_slot do
    if victim_queue[v].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function older_count(age: age_rank): age_rank;
var count: age_rank;
begin
  count := 0;
  for r: request_slot do
    if request_queue[r].busy & request_queue[r].op.age < age then
      count := count + 1;
    end;
  end;
  for v: victim_slot do
    if victim_queue[v].busy & victim_queue[v].op.age < age then
      count := count + 1;
    end;
  end;
  return count;
end;

-- update stage

function forwarded_row(): tag_row;
var row: tag_row;
begin
  row := update_stage.row;
  if update_stage.forward then
    for w: way_id do
      if result_register.repaired[w] then
        row[w].valid := false;
        undefine row[w].tag;
        row[w].bad := false;
      end;
    end;
  end;
  return row;
end;

function forwarded_word(): repl_word;
begin
  if update_stage.forward then
    return result_register.word;
  end;
  return update_stage.word;
end;

function misses_full_set(): boolean;
var row: tag_row;
begin
  row := forwarded_row();
  return forall w: way_id do
           row[w].valid & !row[w].bad & row[w].tag != update_stage.op.tag
         end;
end;

function update(row: tag_row; word: repl_word;
                check: boolean; bypass: boolean; inject: boolean): update_result;
var
  out: update_result;
  op: operation;
  hit: boolean;
  hit_way: way_id;
  free: boolean;
  free_way: way_id;
  target: way_id;
  writes_target: boolean;
  largest: rrpv;
  found: boolean;
begin
  op := update_stage.op;
  out.row := row;
  out.word := word;
  out.command := false;
  out.full_miss := false;
  out.inserted := false;
  out.uses_check := false;
  out.uses_bypass := false;
  out.uses_inject := false;

  -- parity check and repair
  for w: way_id do
    out.repaired[w] := false;
    if out.row[w].bad then
      out.uses_check := true;
      if check then
        out.row[w].valid := false;
        undefine out.row[w].tag;
        out.row[w].bad := false;
        out.repaired[w] := true;
      end;
    end;
  end;

  -- compare
  hit := false;
  hit_way := 0;
  free := false;
  free_way := 0;
  for w: way_id do
    if out.row[w].valid & out.row[w].tag = op.tag & !hit then
      hit := true;
      hit_way := w;
    end;
    if !out.row[w].valid & !free then
      free := true;
      free_way := w;
    end;
  end;

  writes_target := false;
  target := 0;
  switch op.kind
  case RD_SHARED:
    if hit then
      out.word[hit_way] := 0;
      out.command := true;
    end;
  case RD_UNIQUE, MAKE_INVALID:
    if hit then
      out.row[hit_way].valid := false;
      undefine out.row[hit_way].tag;
      writes_target := true;
      target := hit_way;
      out.command := op.kind = RD_UNIQUE;
    end;
  case LOOKUP:
  case VICTIM:
    if hit then
      out.word[hit_way] := 0;
      writes_target := true;
      target := hit_way;
      out.command := op.dirty;
    else
      -- only a clean victim can be bypassed
      out.full_miss := !free;
      if !free & (!op.dirty | WEAK_DIRTY_BYPASS) then
        out.uses_bypass := true;
      end;
      if out.uses_bypass & bypass then
        out.command := op.dirty;
      else
        if free then
          target := free_way;
        else
          largest := 0;
          for w: way_id do
            if out.word[w] > largest then
              largest := out.word[w];
            end;
          end;
          found := false;
          for w: way_id do
            if out.word[w] = largest & !found then
              target := w;
              found := true;
            end;
          end;
          for w: way_id do
            out.word[w] := out.word[w] + 3 - largest;
          end;
        end;
        out.row[target].valid := true;
        out.row[target].tag := op.tag;
        out.word[target] := INSERT_VALUE;
        writes_target := true;
        out.command := true;
        out.inserted := true;
      end;
    end;
  end;

  -- one-shot parity injection on the op's own target way
  if writes_target & inject_armed then
    out.uses_inject := true;
    if inject then
      out.row[target].bad := true;
    end;
  end;

  return out;
end;

function choices_used(check: boolean; bypass: boolean; inject: boolean): boolean;
var
  out: update_result;
  row: tag_row;
begin
  if !update_stage.busy then
    return !check & !bypass & !inject;
  end;
  if bypass & update_stage.op.kind != VICTIM then
    return false;
  end;
  if inject & !(inject_armed & tag_writer(update_stage.op.kind)) then
    return false;
  end;
  row := forwarded_row();
  if check & !exists w: way_id do row[w].bad end then
    return false;
  end;
  out := update(row, forwarded_word(), check, bypass, inject);
  return (out.uses_check | !check)
       & (out.uses_bypass | !bypass)
       & (out.uses_inject | !inject);
end;

-- environment

ruleset kind: opcode; set: set_id; tag: tag_id do
  rule "request offered"
    kind != VICTIM & !request_port.valid & offered < OPS
  ==>
  begin
    request_port.valid := true;
    request_port.op.kind := kind;
    request_port.op.set := set;
    request_port.op.tag := tag;
    request_port.op.dirty := false;
    offered := offered + 1;
  end;
end;

ruleset set: set_id; tag: tag_id; dirty: boolean do
  rule "victim offered"
    !victim_port.valid & offered < OPS
  ==>
  begin
    victim_port.valid := true;
    victim_port.op.kind := VICTIM;
    victim_port.op.set := set;
    victim_port.op.tag := tag;
    victim_port.op.dirty := dirty;
    offered := offered + 1;
  end;
end;

-- clock edge

ruleset response_pop: boolean; command_pop: boolean;
        check: boolean; bypass: boolean; inject: boolean do
  rule "clock edge"
      (response_pop -> response_fifo > 0)
    & (command_pop -> command_fifo > 0)
    & choices_used(check, bypass, inject)
    & (offered < OPS | request_port.valid | victim_port.valid
       | issue_register.busy | read_stage.busy | update_stage.busy
       | response_fifo > 0 | command_fifo > 0
       | exists r: request_slot do request_queue[r].busy end
       | exists v: victim_slot do victim_queue[v].busy end)
  ==>
  var
    out: update_result;
    expected: update_result;
    forward_next: boolean;
    request_ready: boolean;
    victim_ready: boolean;
    request_free: request_slot;
    victim_free: victim_slot;
    request_pick: request_slot;
    victim_pick: victim_slot;
    request_offers: boolean;
    victim_offers: boolean;
    grant_victim: boolean;
    granted: boolean;
    granted_op: operation;
    issued_request: boolean;
    issued_victim: boolean;
    request_rank: array [request_slot] of age_rank;
    victim_rank: array [victim_slot] of age_rank;
  begin
    -- single-port macros
    assert !(issue_register.busy & update_stage.busy) "bank read and write on one edge";

    -- arbitration on the state before the edge
    request_offers := false;
    request_pick := 0;
    for r: request_slot do
      if request_eligible(r) then
        if !request_offers | request_queue[r].op.age < request_queue[request_pick].op.age then
          request_pick := r;
        end;
        request_offers := true;
      end;
    end;
    victim_offers := false;
    victim_pick := 0;
    for v: victim_slot do
      if victim_eligible(v) then
        victim_offers := true;
        victim_pick := v;
      end;
    end;

    granted := request_offers | victim_offers;
    grant_victim := false;
    if request_offers & victim_offers then
      if victim_streak = STREAK_LIMIT then
        grant_victim := false;
      elsif victim_count() * 4 > VICTIM_SLOTS * 3 then
        grant_victim := true;
      else
        grant_victim := !last_grant_victim;
      end;
    else
      grant_victim := victim_offers;
    end;

    if granted then
      if grant_victim then
        granted_op := victim_queue[victim_pick].op;
        if request_offers then
          victim_streak := victim_streak + 1;
        end;
      else
        granted_op := request_queue[request_pick].op;
        victim_streak := 0;
      end;
      last_grant_victim := grant_victim;

      -- arrival order within one set
      assert !exists r: request_slot do
          request_queue[r].busy & request_queue[r].op.set = granted_op.set
        & request_queue[r].op.age < granted_op.age
        end "request of the set issued out of arrival order";
      assert !exists v: victim_slot do
          victim_queue[v].busy & victim_queue[v].op.set = granted_op.set
        & victim_queue[v].op.age < granted_op.age
        end "victim of the set issued out of arrival order";

      response_credits := response_credits - 1;
      if may_command(granted_op.kind) then
        command_credits := command_credits - 1;
      end;
      forward_next := issue_register.busy & issue_register.op.set = granted_op.set;
    end;
    issued_request := granted & !grant_victim;
    issued_victim := granted & grant_victim;

    -- stage U
    if update_stage.busy then
      assert forwarded_row() = tag_macro[update_stage.op.set] "stale tag row observed";
      assert forwarded_word() = repl_macro[update_stage.op.set] "stale replacement word observed";
      out := update(forwarded_row(), forwarded_word(), check, bypass, inject);
      expected := update(tag_macro[update_stage.op.set], repl_macro[update_stage.op.set],
                         check, bypass, inject);
      assert out.row = expected.row & out.word = expected.word "stale row written back";
      assert !(update_stage.op.dirty & out.full_miss & !out.inserted) "dirty victim bypassed";
      tag_macro[update_stage.op.set] := out.row;
      repl_macro[update_stage.op.set] := out.word;
      if out.uses_inject & inject then
        inject_armed := false;
      end;
      result_register.word := out.word;
      result_register.repaired := out.repaired;
      response_fifo := response_fifo + 1;
      if out.command then
        command_fifo := command_fifo + 1;
      elsif may_command(update_stage.op.kind) then
        command_credits := command_credits + 1;
      end;
    end;

    -- stages R and T
    update_stage := read_stage;
    read_stage := issue_register;
    if issue_register.busy then
      read_stage.row := tag_macro[issue_register.op.set];
      read_stage.word := repl_macro[issue_register.op.set];
    end;
    if !(update_stage.busy & update_stage.forward) then
      undefine result_register;
    end;

    -- stage A
    if granted then
      issue_register.busy := true;
      issue_register.op := granted_op;
      issue_register.forward := forward_next;
      undefine issue_register.row;
      undefine issue_register.word;
    else
      undefine issue_register;
      issue_register.busy := false;
    end;

    if issued_request then
      undefine request_queue[request_pick];
      request_queue[request_pick].busy := false;
      for v: victim_slot do
        if victim_queue[v].busy then
          victim_queue[v].request_wait[request_pick] := false;
        end;
      end;
    end;
    if issued_victim then
      undefine victim_queue[victim_pick];
      victim_queue[victim_pick].busy := false;
      for r: request_slot do
        if request_queue[r].busy then
          request_queue[r].victim_wait[victim_pick] := false;
        end;
      end;
    end;

    -- stage Q
    -- the masks leave out an entry that issues at this edge, or a request
    -- would wait for a freed slot and then for a younger victim in it.
    request_ready := false;
    request_free := 0;
    for r: request_slot do
      if !request_queue[r].busy & !(issued_request & r = request_pick) & !request_ready then
        request_ready := true;
        request_free := r;
      end;
    end;
    victim_ready := false;
    victim_free := 0;
    for v: victim_slot do
      if !victim_queue[v].busy & !(issued_victim & v = victim_pick) & !victim_ready then
        victim_ready := true;
        victim_free := v;
      end;
    end;

    if victim_port.valid & victim_ready then
      victim_queue[victim_free].busy := true;
      victim_queue[victim_free].op := victim_port.op;
      victim_queue[victim_free].op.age := REQUEST_SLOTS + VICTIM_SLOTS;
      for r: request_slot do
        victim_queue[victim_free].request_wait[r] :=
          request_queue[r].busy & request_queue[r].op.set = victim_port.op.set;
      end;
      undefine victim_port;
      victim_port.valid := false;
    end;

    if request_port.valid & request_ready then
      request_queue[request_free].busy := true;
      request_queue[request_free].op := request_port.op;
      request_queue[request_free].op.age := REQUEST_SLOTS + VICTIM_SLOTS + 1;
      for v: victim_slot do
        request_queue[request_free].victim_wait[v] :=
          victim_queue[v].busy & victim_queue[v].op.set = request_port.op.set;
      end;
      undefine request_port;
      request_port.valid := false;
    end;

    -- ages are kept as ranks among queued ops
    for r: request_slot do
      if request_queue[r].busy then
        request_rank[r] := older_count(request_queue[r].op.age);
      end;
    end;
    for v: victim_slot do
      if victim_queue[v].busy then
        victim_rank[v] := older_count(victim_queue[v].op.age);
      end;
    end;
    for r: request_slot do
      if request_queue[r].busy then
        request_queue[r].op.age := request_rank[r];
      end;
    end;
    for v: victim_slot do
      if victim_queue[v].busy then
        victim_queue[v].op.age := victim_rank[v];
      end;
    end;

    -- output ports
    if response_pop then
      response_fifo := response_fifo - 1;
      response_credits := response_credits + 1;
    end;
    if command_pop then
      command_fifo := command_fifo - 1;
      command_credits := command_credits + 1;
    end;
  end;
end;

startstate
begin
  for s: set_id do
    for w: way_id do
      tag_macro[s][w].valid := false;
      undefine tag_macro[s][w].tag;
      tag_macro[s][w].bad := false;
      repl_macro[s][w] := 3;
    end;
  end;
  undefine request_port;
  request_port.valid := false;
  undefine victim_port;
  victim_port.valid := false;
  for r: request_slot do
    undefine request_queue[r];
    request_queue[r].busy := false;
  end;
  for v: victim_slot do
    undefine victim_queue[v];
    victim_queue[v].busy := false;
  end;
  undefine issue_register;
  issue_register.busy := false;
  undefine read_stage;
  read_stage.busy := false;
  undefine update_stage;
  update_stage.busy := false;
  undefine result_register;
  response_credits := RESPONSE_DEPTH;
  response_fifo := 0;
  command_credits := COMMAND_DEPTH;
  command_fifo := 0;
  -- the request wins the first grant after reset
  last_grant_victim := true;
  victim_streak := 0;
  offered := 0;
  inject_armed := true;
end;

-- with the pipeline and both output FIFOs drained, only the wait masks and
-- the order rule can hold an op back, so some queued op must be eligible
invariant "queued ops can issue once the outputs drain"
    (!issue_register.busy & !read_stage.busy & !update_stage.busy
     & response_credits = RESPONSE_DEPTH & command_credits = COMMAND_DEPTH
     & (exists r: request_slot do request_queue[r].busy end
        | exists v: victim_slot do victim_queue[v].busy end))
  -> (exists r: request_slot do request_eligible(r) end
      | exists v: victim_slot do victim_eligible(v) end);

cover "forwarded after a same-set op" update_stage.busy & update_stage.forward;
cover "repaired way forwarded"
  update_stage.busy & update_stage.forward
  & exists w: way_id do result_register.repaired[w] end;
cover "credit-blocked request with a younger one of another set"
    exists r: request_slot do exists s: request_slot do
        request_queue[r].busy & request_queue[s].busy & r != s
      & request_queue[r].op.age < request_queue[s].op.age
      & may_command(request_queue[r].op.kind) & command_credits = 0
      & !may_command(request_queue[s].op.kind)
      & request_queue[r].op.set != request_queue[s].op.set
    end end;
cover "dirty victim missing a full set"
  update_stage.busy & update_stage.op.kind = VICTIM & update_stage.op.dirty & misses_full_set();
cover "clean victim missing a full set"
  update_stage.busy & update_stage.op.kind = VICTIM & !update_stage.op.dirty & misses_full_set();
cover "victim queue full with a request waiting"
  victim_count() = VICTIM_SLOTS & exists r: request_slot do request_queue[r].busy end;
