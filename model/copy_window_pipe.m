-- ============================================================================
-- copy_window_pipe.m
-- Host command pipeline and copy window, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  LINES        : 2;      -- lines of the migrating rank
  ENTRIES      : 2;      -- copy window entries
  SLOTS        : 2;      -- copy buffer slots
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
  Line          : 0..LINES-1;
  Phys          : 0..2*LINES-1;      -- old rank lines first, then spare rank
  EntryIndex    : 0..ENTRIES-1;
  SlotIndex     : 0..SLOTS-1;
  OpIndex       : 1..HOST_OPS;
  Value         : 0..HOST_OPS+1;     -- 0 initial, 1..HOST_OPS host data
  BoundaryValue : 0..LINES;
  Depth         : 0..QUEUE_DEPTH;
  Half          : 0..2;

  Word : record
    value  : Value;
    poison : boolean;
  end;

  Stage : record
    valid  : boolean;
    op     : OpIndex;
    line   : Line;
    write  : boolean;
    target : Phys;
  end;

  H1Mode : enum { H1_NEW, H1_FILL, H1_MERGE };

  H1Stage : record
    valid  : boolean;
    op     : OpIndex;
    line   : Line;
    write  : boolean;
    target : Phys;
    mode   : H1Mode;
    halves : Half;
  end;

  Kind : enum { HOST_READ, HOST_WRITE, COPY_READ, SPARE_WRITE, SCRUB_READ, SCRUB_WRITE };

  Command : record
    kind : Kind;
    op   : OpIndex;
    slot : SlotIndex;
  end;

  Queue : record
    count   : Depth;
    entries : array [0..QUEUE_DEPTH-1] of Command;
  end;

  Entry : record
    valid   : boolean;
    line    : Line;
    slot    : SlotIndex;
    granted : boolean;
    landed  : boolean;
    merged  : boolean;
  end;

  Slot : record
    busy : boolean;
    data : Word;
  end;

  NextRead : record
    valid : boolean;
    entry : EntryIndex;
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

  -- H2 grant: 0 none, 1 host, 2 copy read, 3 spare write, 4 scrub
  Grant : 0..4;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory       : array [Phys] of Word;
  migrated     : array [Line] of boolean;
  copied       : array [Line] of boolean;
  reference    : array [Line] of Word;
  expected     : array [OpIndex] of Word;
  outstanding  : array [OpIndex] of boolean;
  next_op      : 1..HOST_OPS+1;

  h0           : Stage;
  h1           : H1Stage;
  h2           : Stage;

  queues       : array [Phys] of Queue;

  boundary     : BoundaryValue;
  next_line    : 0..LINES;
  next_read    : NextRead;
  entries      : array [EntryIndex] of Entry;
  slots        : array [SlotIndex] of Slot;
  copy_return  : array [Line] of ReadReturn;

  scrub        : ScrubState;
  scrub_count  : 0..SCRUB_OPS;
  scrub_target : Phys;
  scrub_fixes  : boolean;
  finished     : boolean;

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

-- Full compare of the window, as H1 makes it
function in_window(l : Line) : boolean;
begin
  for e : EntryIndex do
    if entries[e].valid & entries[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function host_write_in_h1(l : Line) : boolean;
begin
  return h1.valid & h1.write & h1.line = l;
end;

function host_write_in_h1_or_h2(l : Line) : boolean;
begin
  return host_write_in_h1(l) | (h2.valid & h2.write & h2.line = l);
end;

function merge_pending(l : Line) : boolean;
begin
  return h1.valid & h1.write & h1.line = l & h1.mode = H1_MERGE;
end;

-- Spare writes go in address order, so the oldest entry is the next write.
function next_write_entry() : 0..ENTRIES;
begin
  for e : EntryIndex do
    if entries[e].valid & entries[e].line = boundary then
      return e;
    end;
  end;
  return ENTRIES;
end;

function copy_read_ready() : boolean;
var l : Line;
begin
  if !next_read.valid then
    return false;
  end;
  l := entries[next_read.entry].line;
  if h2.valid & h2.target = old_line(l) then
    return false;
  end;
  if COPY_READ_WAITS_FOR_H1_WRITE & host_write_in_h1(l) then
    return false;
  end;
  return true;
end;

function spare_write_ready() : boolean;
var e : 0..ENTRIES;
    l : Line;
begin
  e := next_write_entry();
  if e = ENTRIES then
    return false;
  end;
  l := entries[e].line;
  return entries[e].granted & entries[e].landed & !merge_pending(l) & !host_write_in_h1_or_h2(l);
end;

function scrub_ready() : boolean;
begin
  if scrub.stage = SCRUB_HELD then
    return !scrub.cancel;
  end;
  return scrub.stage = SCRUB_IDLE & scrub_count < SCRUB_OPS
         & !h2.valid & !copy_read_ready() & !spare_write_ready();
end;

function grant_ready(g : Grant) : boolean;
begin
  switch g
  case 0: return true;
  case 1: return h2.valid;
  case 2: return copy_read_ready();
  case 3: return spare_write_ready();
  else    return scrub_ready();
  end;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : EntryIndex do
    if !entries[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_slot() : 0..SLOTS;
begin
  for s : SlotIndex do
    if !slots[s].busy then
      return s;
    end;
  end;
  return SLOTS;
end;

procedure push(p : Phys; k : Kind; o : OpIndex; s : SlotIndex);
begin
  assert queues[p].count < QUEUE_DEPTH "scheduler queue overflow";
  queues[p].entries[queues[p].count].kind := k;
  queues[p].entries[queues[p].count].op := o;
  queues[p].entries[queues[p].count].slot := s;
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

procedure write_granted(p : Phys);
begin
  if scrub.stage != SCRUB_IDLE & scrub.stage != SCRUB_WRITE_SENT then
    if scrub.phys = p then
      scrub.cancel := true;
    end;
  end;
end;

procedure store(p : Phys; w : Word);
begin
  if p >= LINES then
    if migrated[line_of(p)] then
      assert w.value >= memory[p].value "spare line overwritten with older data";
    end;
  end;
  memory[p] := w;
end;

procedure clear_stage(var s : Stage);
begin
  s.valid := false;
  undefine s.op;
  undefine s.line;
  undefine s.write;
  undefine s.target;
end;

procedure clear_h1();
begin
  h1.valid := false;
  undefine h1.op;
  undefine h1.line;
  undefine h1.write;
  undefine h1.target;
  undefine h1.mode;
  undefine h1.halves;
end;

procedure clear_scrub();
begin
  scrub.stage := SCRUB_IDLE;
  undefine scrub.phys;
  undefine scrub.cancel;
  undefine scrub.data;
end;

function quiescent() : boolean;
begin
  if next_op <= HOST_OPS | h0.valid | h1.valid | h2.valid then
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
  for s : SlotIndex do
    if slots[s].busy then
      return false;
    end;
  end;
  for o : OpIndex do
    if outstanding[o] then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- The patrol's line and whether it finds a corrected error are fixed per run.
ruleset poisoned : boolean; target : Phys; fixes : boolean do
startstate "reset"
  for l : Line do
    memory[old_line(l)].value := 0;
    memory[old_line(l)].poison := (l = 0 & poisoned);
    memory[spare_line(l)].value := HOST_OPS + 1;
    memory[spare_line(l)].poison := false;
    reference[l] := memory[old_line(l)];
    migrated[l] := false;
    copied[l] := false;
    copy_return[l].valid := false;
    undefine copy_return[l].data;
  end;
  for o : OpIndex do
    outstanding[o] := false;
    undefine expected[o];
  end;
  next_op := 1;
  clear_stage(h0);
  clear_h1();
  clear_stage(h2);
  for p : Phys do
    queues[p].count := 0;
    undefine queues[p].entries;
  end;
  boundary := 0;
  next_line := 0;
  next_read.valid := false;
  undefine next_read.entry;
  for e : EntryIndex do
    entries[e].valid := false;
    undefine entries[e].line;
    undefine entries[e].slot;
    undefine entries[e].granted;
    undefine entries[e].landed;
    undefine entries[e].merged;
  end;
  for s : SlotIndex do
    slots[s].busy := false;
    undefine slots[s].data;
  end;
  clear_scrub();
  scrub_count := 0;
  scrub_target := target;
  scrub_fixes := fixes;
  finished := false;
endstartstate;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- One firing is one clk_core cycle. Every decision reads the registers as
-- they stand before the edge; the choices are the inputs of the cycle.
--   command   : 0 none, 1 + 2*line + write from the mesh
--   grant     : H2 winner, 0 also stands for sch_cmd_ready low
--   fill_stall: the buffer port is taken by a launch or landing
--   land_stall: a copy landing finds the copy buffer port taken

ruleset command : 0..2*LINES; grant : Grant; fill_stall : boolean; land_stall : boolean do
rule "cycle"
  !quiescent()
  & grant_ready(grant)
  & (command = 0 | next_op <= HOST_OPS)
  & (!fill_stall | (h1.valid & h1.write))
  & (!land_stall | exists i : Line do copy_return[i].valid end)
==>
var h1_leaves  : boolean;
    h2_leaves  : boolean;
    h1_to_h2   : boolean;
    landing    : boolean;
    land_line  : Line;
    e          : 0..ENTRIES;
    s          : 0..SLOTS;
    l          : Line;
    window_was : array [Line] of boolean;
    bound_was  : BoundaryValue;
begin
  -- registered view used by H1
  for i : Line do
    window_was[i] := in_window(i);
  end;
  bound_was := boundary;

  -- copy landing, one per cycle, the port's second claim
  landing := false;
  for i : Line do
    if !landing & copy_return[i].valid & !land_stall then
      landing := true;
      land_line := i;
    end;
  end;

  -- copy landing
  if landing then
    e := ENTRIES;
    for i : EntryIndex do
      if entries[i].valid & entries[i].line = land_line then
        e := i;
      end;
    end;
    if e = ENTRIES then
      error "copy data lands with no window entry";
    end;
    if !entries[e].granted | entries[e].landed then
      error "copy data not expected";
    end;
    if !entries[e].merged then
      slots[entries[e].slot].data := copy_return[land_line].data;
    end;
    entries[e].landed := true;
    copy_return[land_line].valid := false;
    undefine copy_return[land_line].data;
  end;

  -- H2 grant
  h2_leaves := false;
  switch grant
  case 1:
    if h2.write then
      push(h2.target, HOST_WRITE, h2.op, 0);
      write_granted(h2.target);
    else
      push(h2.target, HOST_READ, h2.op, 0);
    end;
    h2_leaves := true;
  case 2:
    e := next_read.entry;
    push(old_line(entries[e].line), COPY_READ, 1, entries[e].slot);
    entries[e].granted := true;
    next_read.valid := false;
    undefine next_read.entry;
  case 3:
    e := next_write_entry();
    l := entries[e].line;
    push(spare_line(l), SPARE_WRITE, 1, entries[e].slot);
    write_granted(spare_line(l));
    boundary := boundary + 1;
    entries[e].valid := false;
    undefine entries[e].line;
    undefine entries[e].slot;
    undefine entries[e].granted;
    undefine entries[e].landed;
    undefine entries[e].merged;
  case 4:
    if scrub.stage = SCRUB_HELD then
      push(scrub.phys, SCRUB_WRITE, 1, 0);
      scrub.stage := SCRUB_WRITE_SENT;
    else
      push(scrub_target, SCRUB_READ, 1, 0);
      scrub.stage := SCRUB_READ_SENT;
      scrub.phys := scrub_target;
      scrub.cancel := false;
      scrub_count := scrub_count + 1;
    end;
  end;
  if scrub.stage = SCRUB_HELD & scrub.cancel then
    clear_scrub();
  end;

  -- H1 decision and fill
  h1_leaves := false;
  h1_to_h2 := false;
  if h1.valid then
    l := h1.line;
    if h1.write then
      if h1.mode = H1_NEW then
        if l < bound_was then
          h1.target := spare_line(l);
          h1.mode := H1_FILL;
        elsif window_was[l] then
          h1.mode := H1_MERGE;
          for i : EntryIndex do
            if entries[i].valid & entries[i].line = l then
              entries[i].merged := true;
            end;
          end;
        else
          h1.target := old_line(l);
          h1.mode := H1_FILL;
        end;
      end;
      -- a landing into the copy buffer takes the port ahead of a merge
      if !fill_stall & !(h1.mode = H1_MERGE & landing) & h1.halves < 2 then
        h1.halves := h1.halves + 1;
      end;
      if h1.halves = 2 then
        if h1.mode = H1_MERGE then
          for i : EntryIndex do
            if entries[i].valid & entries[i].line = l then
              slots[entries[i].slot].data.value := h1.op;
              slots[entries[i].slot].data.poison := false;
            end;
          end;
          if !in_window(l) then
            error "merge completed after its line left the window";
          end;
          outstanding[h1.op] := false;
          h1_leaves := true;
        elsif !h2.valid | h2_leaves then
          h1_to_h2 := true;
        end;
      end;
    elsif !window_was[l] & (!h2.valid | h2_leaves) then
      if l < bound_was then
        h1.target := spare_line(l);
      else
        h1.target := old_line(l);
      end;
      h1_to_h2 := true;
    end;
  end;

  -- scrub landing
  if scrub.stage = SCRUB_RETURNED then
    if scrub_fixes & !scrub.data.poison then
      scrub.stage := SCRUB_HELD;
    else
      clear_scrub();
    end;
  end;

  -- next read register: the line enters the window here
  if !next_read.valid & next_line < LINES then
    e := free_entry();
    s := free_slot();
    if e != ENTRIES & s != SLOTS then
      entries[e].valid := true;
      entries[e].line := next_line;
      entries[e].slot := s;
      entries[e].granted := false;
      entries[e].landed := false;
      entries[e].merged := false;
      slots[s].busy := true;
      next_read.valid := true;
      next_read.entry := e;
      next_line := next_line + 1;
    end;
  end;

  -- pipeline moves
  if h2_leaves then
    clear_stage(h2);
  end;
  if h1_to_h2 then
    h2.valid := true;
    h2.op := h1.op;
    h2.line := h1.line;
    h2.write := h1.write;
    h2.target := h1.target;
    h1_leaves := true;
  end;
  if h1_leaves then
    clear_h1();
  end;
  if !h1.valid & h0.valid then
    h1.valid := true;
    h1.op := h0.op;
    h1.line := h0.line;
    h1.write := h0.write;
    h1.mode := H1_NEW;
    h1.halves := 0;
    clear_stage(h0);
  end;

  -- mesh command into H0; data is the command's index
  if command != 0 & !h0.valid then
    h0.valid := true;
    h0.op := next_op;
    h0.line := (command - 1) / 2;
    h0.write := ((command - 1) % 2) = 1;
    outstanding[next_op] := true;
    if h0.write then
      reference[h0.line].value := next_op;
      reference[h0.line].poison := false;
    else
      expected[next_op] := reference[h0.line];
    end;
    next_op := next_op + 1;
  end;
endrule;
end;

-- The end state toggles a flag so that the stuttering check, which finds a
-- state whose every transition leads back to itself, does not report it.
rule "idle"
  quiescent()
==>
begin
  finished := !finished;
endrule;

-- ----------------------------------------------------------------------------
-- Scheduler and memory, between edges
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
    assert outstanding[c.op] "host read not expected";
    assert memory[p] = expected[c.op] "host read returned stale data";
    outstanding[c.op] := false;
    undefine expected[c.op];

  case HOST_WRITE:
    assert outstanding[c.op] "host write not expected";
    assert !(p < LINES & copied[l]) "host write to the old rank after its copy read";
    w.value := c.op;
    w.poison := false;
    store(p, w);
    outstanding[c.op] := false;

  case COPY_READ:
    if copy_return[l].valid then
      error "copy read not expected";
    end;
    copied[l] := true;
    copy_return[l].valid := true;
    copy_return[l].data := memory[p];

  case SPARE_WRITE:
    if !slots[c.slot].busy then
      error "spare write from a free slot";
    end;
    store(p, slots[c.slot].data);
    migrated[l] := true;
    slots[c.slot].busy := false;
    undefine slots[c.slot].data;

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
    clear_scrub();
  end;
endrule;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no write lost"
  quiescent() -> forall l : Line do memory[spare_line(l)] = reference[l] end;

invariant "finished only at the end"
  finished -> quiescent();

invariant "window entries name distinct lines"
  forall i : EntryIndex do forall j : EntryIndex do
    (i != j & entries[i].valid & entries[j].valid) -> entries[i].line != entries[j].line
  end end;
