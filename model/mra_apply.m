-- ----------------------------------------------------------------------------
-- mra_apply.m : apply, hazard, tag and commit pipeline by fab_clk cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and design rules
-- ----------------------------------------------------------------------------

const
  SLOTS        : 4;
  SPAN         : 15;
  ADDRS        : 2;
  TAGS         : 3;
  RING         : 2;
  WRITE_CREDITS: 2;

  -- Each rule below is true in the design. Setting one false shows the failure
  -- that it prevents (make model-faults).
  HAZARD_OUTPUT_STAGE : true;
  HAZARD_TAG_TABLE    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  seq_t    : 0..SPAN;
  slot_t   : 0..SLOTS-1;
  addr_t   : 0..ADDRS-1;
  tag_t    : scalarset(TAGS);
  ring_t   : 0..RING-1;
  ring_n   : 0..RING;
  credit_t : 0..WRITE_CREDITS;
  count_t  : 0..TAGS;

  line_t : record
    seq     : seq_t;
    addr    : addr_t;
    barrier : boolean;
  end;

  stage_t : record
    valid : boolean;
    line  : line_t;
  end;

  tag_rec : record
    busy      : boolean;
    completed : boolean;
    seq       : seq_t;
    addr      : addr_t;
    entry     : ring_t;
  end;

  ring_rec : record
    count        : count_t;
    barrier_done : boolean;
    barrier_seq  : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- Sequences count from the oldest line not yet committed. Every commit
-- subtracts the committed lines from each sequence, so states that differ
-- only in their absolute sequence numbers are one state.

var
  -- reorder buffer as seen from fab_clk, entry 0 at the read pointer
  buffer    : array[slot_t] of line_t;
  written   : seq_t;
  ready     : seq_t;

  -- pipeline
  read_pointer : seq_t;
  registered   : stage_t;
  corrected    : stage_t;
  output       : stage_t;

  -- tags, credits and completions
  tag            : array[tag_t] of tag_rec;
  credits        : credit_t;
  fabric_credits : credit_t;
  completion     : stage_t;
  completion_tag : tag_t;

  -- commit
  ring      : array[ring_t] of ring_rec;
  ring_used : ring_n;
  issued    : seq_t;

  -- restart
  restarting : boolean;
  faults_on  : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function newest_entry() : ring_t;
begin
  return ring_used - 1;
end;

function ring_open() : boolean;
begin
  return ring_used > 0 & !ring[newest_entry()].barrier_done;
end;

function free_tag_exists() : boolean;
begin
  return exists t : tag_t do !tag[t].busy end;
end;

function tags_idle() : boolean;
begin
  return forall t : tag_t do !tag[t].busy end;
end;

-- address compare of the corrected stage
function hazard(line : line_t) : boolean;
begin
  if HAZARD_TAG_TABLE then
    if exists t : tag_t do tag[t].busy & tag[t].addr = line.addr end then
      return true;
    end;
  end;
  if HAZARD_OUTPUT_STAGE then
    if output.valid & output.line.addr = line.addr then
      return true;
    end;
  end;
  return false;
end;

-- stage moves of this cycle, from the registers at its start
function will_issue() : boolean;
begin
  return output.valid & !restarting & credits > 0 & free_tag_exists() &
         (ring_open() | ring_used < RING);
end;

function will_move_corrected() : boolean;
begin
  return corrected.valid & !restarting & !hazard(corrected.line) &
         (!output.valid | will_issue());
end;

function will_move_registered() : boolean;
begin
  return registered.valid & !restarting & (!corrected.valid | will_move_corrected());
end;

function will_read() : boolean;
begin
  return !restarting & read_pointer != ready & (!registered.valid | will_move_registered());
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.line;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer side
-- ----------------------------------------------------------------------------

-- An epoch never exceeds the window, so the last free slot takes a barrier.
-- The address of a stored line matters only once it is read, so it is chosen
-- at the read.
ruleset barrier : boolean do
rule "insert stores a line"
  !restarting &
  written - read_pointer < SLOTS &
  (barrier | written - ready < SLOTS - 1)
==>
begin
  buffer[written - read_pointer].seq     := written;
  buffer[written - read_pointer].barrier := barrier;
  written := written + 1;
  if barrier then
    ready := written;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- One fab_clk cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a completion (any outstanding tag not yet completed),
-- a returned write credit, and a restart request.
ruleset complete : boolean; complete_tag : tag_t; credit_in : boolean; restart_in : boolean; read_address : addr_t do
rule "fab_clk cycle"
  (will_read() | read_address = 0) &
  (!complete | (tag[complete_tag].busy & !tag[complete_tag].completed)) &
  (!credit_in | fabric_credits > 0) &
  (!restart_in | (faults_on & !restarting))
==>
var
  issue       : boolean;
  issue_tag   : tag_t;
  move_output : boolean;
  move_corr   : boolean;
  move_reg    : boolean;
  read        : boolean;
  need_entry  : boolean;
  newest      : seq_t;
  popped      : ring_n;
  shift       : seq_t;
  entry       : ring_t;
begin
  -- issue from the output stage
  need_entry := !ring_open();
  issue      := will_issue();
  if issue then
    for t : tag_t do
      if !tag[t].busy then
        issue_tag := t;
      end;
    end;
    assert output.line.seq = issued "lines issued out of sequence order";
    assert !exists t : tag_t do tag[t].busy & tag[t].addr = output.line.addr end
      "two outstanding writes to one address";
  end;

  -- pipeline moves, each stage only into a stage that empties
  move_output := issue;
  move_corr   := will_move_corrected();
  move_reg    := will_move_registered();
  read        := will_read();

  -- commit of the leading run, from this cycle's counts
  popped := 0;
  while popped < ring_used & ring[popped].barrier_done & ring[popped].count = 0 do
    newest := ring[popped].barrier_seq;
    assert newest < issued "commit of an epoch not fully issued";
    assert !exists t : tag_t do tag[t].busy & tag[t].seq <= newest end
      "commit while an earlier line is outstanding";
    popped := popped + 1;
  end;

  -- release of last cycle's completion frees its tag
  if completion.valid then
    alias t : tag[completion_tag] do
      ring[t.entry].count := ring[t.entry].count - 1;
      undefine t;
      t.busy := false;
    end;
    clear_stage(completion);
    undefine completion_tag;
  end;

  -- completion register
  if complete then
    tag[complete_tag].completed := true;
    completion.valid := true;
    completion_tag   := complete_tag;
  end;

  -- write issue takes a tag, a credit and a ring entry
  if issue then
    if need_entry then
      entry     := ring_used;
      ring_used := ring_used + 1;
      ring[entry].count        := 0;
      ring[entry].barrier_done := false;
      undefine ring[entry].barrier_seq;
    else
      entry := newest_entry();
    end;
    ring[entry].count := ring[entry].count + 1;
    if output.line.barrier then
      ring[entry].barrier_done := true;
      ring[entry].barrier_seq  := output.line.seq;
    end;
    tag[issue_tag].busy      := true;
    tag[issue_tag].completed := false;
    tag[issue_tag].seq       := output.line.seq;
    tag[issue_tag].addr      := output.line.addr;
    tag[issue_tag].entry     := entry;
    credits        := credits - 1;
    fabric_credits := fabric_credits + 1;
    issued         := issued + 1;
  end;

  -- credit return
  if credit_in then
    credits        := credits + 1;
    fabric_credits := fabric_credits - 1;
  end;

  -- stage registers
  if move_output then
    clear_stage(output);
  end;
  if move_corr then
    output := corrected;
    clear_stage(corrected);
  end;
  if move_reg then
    corrected := registered;
    clear_stage(registered);
  end;
  if read then
    registered.valid := true;
    registered.line      := buffer[0];
    registered.line.addr := read_address;
    assert registered.line.seq = read_pointer "read of a slot holding another line";
    for i := 0 to SLOTS - 2 do
      buffer[i] := buffer[i + 1];
    end;
    undefine buffer[SLOTS - 1];
    read_pointer := read_pointer + 1;
  end;

  -- committed epochs leave the ring and every sequence moves down
  if popped > 0 then
    for i := 0 to RING - 1 do
      if i + popped < RING then
        ring[i] := ring[i + popped];
      else
        undefine ring[i];
      end;
    end;
    ring_used := ring_used - popped;
    shift := newest + 1;
    for t : tag_t do
      if tag[t].busy then
        tag[t].seq   := tag[t].seq - shift;
        tag[t].entry := tag[t].entry - popped;
      end;
    end;
    for i := 0 to RING - 1 do
      if i < ring_used then
        if ring[i].barrier_done then
          ring[i].barrier_seq := ring[i].barrier_seq - shift;
        end;
      end;
    end;
    for i := 0 to SLOTS - 1 do
      if i < written - read_pointer then
        buffer[i].seq := buffer[i].seq - shift;
      end;
    end;
    if registered.valid then
      registered.line.seq := registered.line.seq - shift;
    end;
    if corrected.valid then
      corrected.line.seq := corrected.line.seq - shift;
    end;
    if output.valid then
      output.line.seq := output.line.seq - shift;
    end;
    written      := written - shift;
    ready        := ready - shift;
    read_pointer := read_pointer - shift;
    issued       := issued - shift;
  end;

  -- restart discards every line not yet issued, then waits for the tags
  if restart_in then
    restarting := true;
  end;
  if restarting then
    clear_stage(registered);
    clear_stage(corrected);
    clear_stage(output);
    if tags_idle() & !completion.valid & !complete & !issue then
      restarting   := false;
      undefine buffer;
      undefine ring;
      written      := 0;
      ready        := 0;
      read_pointer := 0;
      ring_used    := 0;
      issued       := 0;
    end;
  end;
end;
end;

rule "faults end"
  faults_on
==>
begin
  faults_on := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "out of reset"
begin
  undefine buffer;
  written      := 0;
  ready        := 0;
  read_pointer := 0;
  clear_stage(registered);
  clear_stage(corrected);
  clear_stage(output);
  undefine tag;
  for t : tag_t do
    tag[t].busy := false;
  end;
  credits        := 0;
  fabric_credits := WRITE_CREDITS;
  clear_stage(completion);
  undefine completion_tag;
  undefine ring;
  ring_used  := 0;
  issued     := 0;
  restarting := false;
  faults_on  := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no two outstanding writes to one address"
  forall t : tag_t do forall u : tag_t do
    (t != u & tag[t].busy & tag[u].busy) -> tag[t].addr != tag[u].addr
  end end;

invariant "a tag is owned by one write"
  forall t : tag_t do forall u : tag_t do
    (t != u & tag[t].busy & tag[u].busy) -> tag[t].seq != tag[u].seq
  end end;

invariant "every write credit is held by one side"
  credits + fabric_credits = WRITE_CREDITS;
