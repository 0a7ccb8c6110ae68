-- ============================================================================
-- copy_window_msgs.m
-- Copy-window protocol at message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  LINES        : 2;      -- lines of the migrating rank
  HOST_OPS     : 3;      -- host commands taken from the mesh
  SCRUB_OPS    : 1;      -- scrub reads
  QUEUE_DEPTH  : 5;      -- scheduler queue per physical line

  -- A copy read also waits while a host write for its line sits in H1.
  -- False gives the rule as first written, which loses a write.
  COPY_READ_WAITS_FOR_H1_WRITE : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line     : 0..LINES-1;
  Phys     : 0..2*LINES-1;           -- old rank lines first, then spare rank
  OpIndex  : 1..HOST_OPS;
  OpSlot   : 0..HOST_OPS;            -- 0 is empty
  Value    : 0..HOST_OPS+1;          -- 0 initial, 1..HOST_OPS host data
  BoundaryValue : 0..LINES;
  Depth    : 0..QUEUE_DEPTH;

  Word : record
    value  : Value;
    poison : boolean;
  end;

  OpStage : enum { OP_IDLE, OP_H1, OP_FILL, OP_MERGE, OP_H2, OP_SCHED, OP_DONE };

  HostOp : record
    stage    : OpStage;
    line     : Line;
    write    : boolean;
    target   : Phys;
    expected : Word;
  end;

  Kind : enum { HOST_READ, HOST_WRITE, COPY_READ, SPARE_WRITE, SCRUB_READ, SCRUB_WRITE };

  Command : record
    kind : Kind;
    op   : OpIndex;
  end;

  Queue : record
    count   : Depth;
    entries : array [0..QUEUE_DEPTH-1] of Command;
  end;

  CopyStage : enum { COPY_IDLE, COPY_WINDOW, COPY_READ_SENT, COPY_DONE };

  Slot : record
    busy          : boolean;
    landed        : boolean;
    merged        : boolean;
    merge_pending : boolean;
    data          : Word;
  end;

  ReadReturn : record
    valid : boolean;
    data  : Word;
  end;

  ScrubStage : enum { SCRUB_IDLE, SCRUB_READ_SENT, SCRUB_RETURNED, SCRUB_HELD, SCRUB_WRITE_SENT };

  ScrubState : record
    stage  : ScrubStage;
    phys   : Phys;
    cancel : boolean;
    data   : Word;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory      : array [Phys] of Word;
  migrated    : array [Line] of boolean;
  copied      : array [Line] of boolean;
  reference   : array [Line] of Word;

  ops         : array [OpIndex] of HostOp;
  next_op     : 1..HOST_OPS+1;
  h1          : OpSlot;
  h2          : OpSlot;

  queues      : array [Phys] of Queue;

  boundary    : BoundaryValue;
  copy_stage  : array [Line] of CopyStage;
  slots       : array [Line] of Slot;
  copy_return : array [Line] of ReadReturn;

  scrub       : ScrubState;
  scrub_count : 0..SCRUB_OPS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function old_line(l : Line) : Phys;
begin
  return l;
end;

function spare_line(l : Line) : Phys;
begin
  return l + LINES;
end;

function line_of(p : Phys) : Line;
begin
  if p >= LINES then
    return p - LINES;
  end;
  return p;
end;

function in_window(l : Line) : boolean;
begin
  return copy_stage[l] = COPY_WINDOW | copy_stage[l] = COPY_READ_SENT;
end;

function host_write_in_h1_or_h2(l : Line) : boolean;
begin
  if h1 != 0 then
    if ops[h1].write & ops[h1].line = l then
      return true;
    end;
  end;
  if h2 != 0 then
    if ops[h2].write & ops[h2].line = l then
      return true;
    end;
  end;
  return false;
end;

function host_command_in_h2_to(p : Phys) : boolean;
begin
  if h2 != 0 then
    return ops[h2].target = p;
  end;
  return false;
end;

function host_write_in_h1(l : Line) : boolean;
begin
  if h1 != 0 then
    return ops[h1].write & ops[h1].line = l;
  end;
  return false;
end;

procedure push(p : Phys; k : Kind; o : OpIndex);
begin
  assert queues[p].count < QUEUE_DEPTH "scheduler queue overflow";
  queues[p].entries[queues[p].count].kind := k;
  queues[p].entries[queues[p].count].op := o;
  queues[p].count := queues[p].count + 1;
end;

procedure pop(p : Phys);
begin
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < queues[p].count then
      queues[p].entries[i] := queues[p].entries[i + 1];
    end;
  end;
  queues[p].count := queues[p].count - 1;
  undefine queues[p].entries[queues[p].count];
end;

-- Any write granted at H2 to the scrubbed line cancels its write-back.
procedure write_granted(p : Phys);
begin
  if scrub.stage != SCRUB_IDLE & scrub.stage != SCRUB_WRITE_SENT then
    if scrub.phys = p then
      scrub.cancel := true;
    end;
  end;
end;

-- A migrated spare line only ever takes data at least as new as its own.
procedure store(p : Phys; w : Word);
begin
  if p >= LINES then
    if migrated[line_of(p)] then
      assert w.value >= memory[p].value "spare line overwritten with older data";
    end;
  end;
  memory[p] := w;
end;

procedure free_slot(l : Line);
begin
  slots[l].busy := false;
  undefine slots[l].landed;
  undefine slots[l].merged;
  undefine slots[l].merge_pending;
  undefine slots[l].data;
end;

function quiescent() : boolean;
begin
  if next_op <= HOST_OPS | h1 != 0 | h2 != 0 then
    return false;
  end;
  if boundary != LINES | scrub.stage != SCRUB_IDLE | scrub_count != SCRUB_OPS then
    return false;
  end;
  for p : Phys do
    if queues[p].count != 0 then
      return false;
    end;
  end;
  for l : Line do
    if slots[l].busy | copy_return[l].valid then
      return false;
    end;
  end;
  for o : OpIndex do
    if ops[o].stage != OP_DONE then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset poisoned : boolean do
startstate "reset"
  for l : Line do
    memory[old_line(l)].value := 0;
    memory[old_line(l)].poison := (l = 0 & poisoned);
    memory[spare_line(l)].value := HOST_OPS + 1;
    memory[spare_line(l)].poison := false;
    reference[l] := memory[old_line(l)];
    migrated[l] := false;
    copied[l] := false;
    copy_stage[l] := COPY_IDLE;
    free_slot(l);
    copy_return[l].valid := false;
    undefine copy_return[l].data;
  end;
  for o : OpIndex do
    ops[o].stage := OP_IDLE;
    undefine ops[o].line;
    undefine ops[o].write;
    undefine ops[o].target;
    undefine ops[o].expected;
  end;
  for p : Phys do
    queues[p].count := 0;
    undefine queues[p].entries;
  end;
  next_op := 1;
  h1 := 0;
  h2 := 0;
  boundary := 0;
  scrub.stage := SCRUB_IDLE;
  undefine scrub.phys;
  undefine scrub.cancel;
  undefine scrub.data;
  scrub_count := 0;
endstartstate;
end;

-- ----------------------------------------------------------------------------
-- Host commands: H0 to H1
-- ----------------------------------------------------------------------------

-- Each write carries its own index as data, so newer data is larger.
ruleset l : Line; w : boolean do
rule "host command accepted"
  next_op <= HOST_OPS & h1 = 0
==>
begin
  ops[next_op].stage := OP_H1;
  ops[next_op].line := l;
  ops[next_op].write := w;
  if w then
    reference[l].value := next_op;
    reference[l].poison := false;
  else
    ops[next_op].expected := reference[l];
  end;
  h1 := next_op;
  next_op := next_op + 1;
endrule;
end;

-- ----------------------------------------------------------------------------
-- Host commands: H1 decision
-- ----------------------------------------------------------------------------

-- The decision of a write is taken once, because it names the buffer to fill.
rule "host write decided"
  h1 != 0 & ops[h1].stage = OP_H1 & ops[h1].write
==>
var l : Line;
begin
  l := ops[h1].line;
  if l < boundary then
    ops[h1].target := spare_line(l);
    ops[h1].stage := OP_FILL;
  elsif in_window(l) then
    assert slots[l].busy "merge into a free copy slot";
    ops[h1].target := spare_line(l);
    ops[h1].stage := OP_MERGE;
    slots[l].merge_pending := true;
  else
    ops[h1].target := old_line(l);
    ops[h1].stage := OP_FILL;
  end;
endrule;

rule "host write buffer filled"
  h1 != 0 & ops[h1].stage = OP_FILL & h2 = 0
==>
begin
  ops[h1].stage := OP_H2;
  h2 := h1;
  h1 := 0;
endrule;

rule "host merge filled"
  h1 != 0 & ops[h1].stage = OP_MERGE
==>
var l : Line;
begin
  l := ops[h1].line;
  assert slots[l].busy & slots[l].merge_pending "merge fill without its slot";
  slots[l].data.value := h1;
  slots[l].data.poison := false;
  slots[l].merged := true;
  slots[l].merge_pending := false;
  ops[h1].stage := OP_DONE;
  undefine ops[h1].target;
  h1 := 0;
endrule;

-- A read to a line in the window stays in H1 and is compared again.
rule "host read decided"
  h1 != 0 & ops[h1].stage = OP_H1 & !ops[h1].write & h2 = 0 & !in_window(ops[h1].line)
==>
var l : Line;
begin
  l := ops[h1].line;
  if l < boundary then
    ops[h1].target := spare_line(l);
  else
    ops[h1].target := old_line(l);
  end;
  ops[h1].stage := OP_H2;
  h2 := h1;
  h1 := 0;
endrule;

-- ----------------------------------------------------------------------------
-- H2 grants
-- ----------------------------------------------------------------------------

rule "host command granted"
  h2 != 0
==>
begin
  if ops[h2].write then
    push(ops[h2].target, HOST_WRITE, h2);
    write_granted(ops[h2].target);
  else
    push(ops[h2].target, HOST_READ, h2);
  end;
  ops[h2].stage := OP_SCHED;
  h2 := 0;
endrule;

ruleset l : Line do
rule "line enters window"
  copy_stage[l] = COPY_IDLE & (l = 0 | copy_stage[l - 1] != COPY_IDLE) & !slots[l].busy
==>
begin
  copy_stage[l] := COPY_WINDOW;
  slots[l].busy := true;
  slots[l].landed := false;
  slots[l].merged := false;
  slots[l].merge_pending := false;
endrule;

rule "copy read granted"
  copy_stage[l] = COPY_WINDOW
  & (l = 0 | copy_stage[l - 1] = COPY_READ_SENT | copy_stage[l - 1] = COPY_DONE)
  & !host_command_in_h2_to(old_line(l))
  & !(COPY_READ_WAITS_FOR_H1_WRITE & host_write_in_h1(l))
==>
begin
  push(old_line(l), COPY_READ, 1);
  copy_stage[l] := COPY_READ_SENT;
endrule;

rule "spare write granted"
  copy_stage[l] = COPY_READ_SENT & boundary = l
  & slots[l].landed & !slots[l].merge_pending & !host_write_in_h1_or_h2(l)
==>
begin
  push(spare_line(l), SPARE_WRITE, 1);
  write_granted(spare_line(l));
  copy_stage[l] := COPY_DONE;
  boundary := l + 1;
endrule;
end;

ruleset p : Phys do
rule "scrub read granted"
  scrub.stage = SCRUB_IDLE & scrub_count < SCRUB_OPS
==>
begin
  push(p, SCRUB_READ, 1);
  scrub.stage := SCRUB_READ_SENT;
  scrub.phys := p;
  scrub.cancel := false;
  scrub_count := scrub_count + 1;
endrule;
end;

rule "scrub write-back granted"
  scrub.stage = SCRUB_HELD & !scrub.cancel
==>
begin
  push(scrub.phys, SCRUB_WRITE, 1);
  scrub.stage := SCRUB_WRITE_SENT;
endrule;

rule "scrub write-back cancelled"
  scrub.stage = SCRUB_HELD & scrub.cancel
==>
begin
  scrub.stage := SCRUB_IDLE;
  undefine scrub.phys;
  undefine scrub.cancel;
  undefine scrub.data;
endrule;

-- ----------------------------------------------------------------------------
-- Scheduler: any line's oldest command goes to memory
-- ----------------------------------------------------------------------------

ruleset p : Phys do
rule "memory access"
  queues[p].count > 0
==>
var c : Command;
    l : Line;
    w : Word;
begin
  c := queues[p].entries[0];
  l := line_of(p);
  pop(p);

  switch c.kind
  case HOST_READ:
    assert ops[c.op].stage = OP_SCHED "host read not expected";
    assert memory[p] = ops[c.op].expected "host read returned stale data";
    ops[c.op].stage := OP_DONE;
    undefine ops[c.op].target;
    undefine ops[c.op].expected;

  case HOST_WRITE:
    assert ops[c.op].stage = OP_SCHED "host write not expected";
    assert !(p < LINES & copied[l]) "host write to the old rank after its copy read";
    w.value := c.op;
    w.poison := false;
    store(p, w);
    ops[c.op].stage := OP_DONE;
    undefine ops[c.op].target;

  case COPY_READ:
    if copy_stage[l] != COPY_READ_SENT | copy_return[l].valid then
      error "copy read not expected";
    end;
    copied[l] := true;
    copy_return[l].valid := true;
    copy_return[l].data := memory[p];

  case SPARE_WRITE:
    if !slots[l].busy | copy_stage[l] != COPY_DONE then
      error "spare write not expected";
    end;
    store(p, slots[l].data);
    migrated[l] := true;
    free_slot(l);

  case SCRUB_READ:
    if scrub.stage != SCRUB_READ_SENT | scrub.phys != p then
      error "scrub read not expected";
    end;
    scrub.stage := SCRUB_RETURNED;
    scrub.data := memory[p];

  case SCRUB_WRITE:
    if scrub.stage != SCRUB_WRITE_SENT | scrub.phys != p then
      error "scrub write-back not expected";
    end;
    store(p, scrub.data);
    scrub.stage := SCRUB_IDLE;
    undefine scrub.phys;
    undefine scrub.cancel;
    undefine scrub.data;
  end;
endrule;
end;

-- ----------------------------------------------------------------------------
-- Read returns
-- ----------------------------------------------------------------------------

-- Copy data that finds its slot merged is dropped.
ruleset l : Line do
rule "copy data lands"
  copy_return[l].valid
==>
begin
  if !slots[l].busy | slots[l].landed then
    error "copy data for a free or landed slot";
  end;
  if !slots[l].merged then
    slots[l].data := copy_return[l].data;
  end;
  slots[l].landed := true;
  copy_return[l].valid := false;
  undefine copy_return[l].data;
endrule;
end;

-- A clean or uncorrectable scrub line is never written back.
ruleset corrected : boolean do
rule "scrub data lands"
  scrub.stage = SCRUB_RETURNED
==>
begin
  if corrected & !scrub.data.poison then
    scrub.stage := SCRUB_HELD;
  else
    scrub.stage := SCRUB_IDLE;
    undefine scrub.phys;
    undefine scrub.cancel;
    undefine scrub.data;
  end;
endrule;
end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------

rule "idle"
  quiescent()
==>
begin
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no write lost"
  quiescent() -> forall l : Line do memory[spare_line(l)] = reference[l] end;

invariant "host command goes to the line's home"
  h2 = 0 | ops[h2].write |
  (ops[h2].line < boundary -> ops[h2].target = spare_line(ops[h2].line));

liveness "traffic completes"
  quiescent();
