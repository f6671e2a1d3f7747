-- ----------------------------------------------------------------------------
-- mra_link.m : link, restart and acknowledge messages of mra
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and design rules
-- ----------------------------------------------------------------------------

const
  SLOTS       : 4;
  SEQ_SPACE   : 8;
  HUB_BUFFER  : 2;
  EPOCH_SPACE : 2;
  EPOCH_LINES : 2;
  TAGS        : 2;
  RING        : 2;
  TABLE       : 2;
  COUNT_SPACE : 4;
  CHANNEL     : 2;
  ADDRS       : 1;
  FAULTS      : 2;

  -- Each rule below is true in the design. Setting one false shows the failure
  -- that it prevents (make model-faults).
  REFUSE_SAME_SLOT : true;
  STOP_BEFORE_UP   : true;
  FRAMING_END      : true;
  DRAIN_TAGS       : true;
  COUNT_DELAY      : true;
  CREDIT_PER_SEQ   : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  seq_t     : 0..SEQ_SPACE-1;
  slot_t    : 0..SLOTS-1;
  epoch_t   : 0..EPOCH_SPACE-1;
  tag_t     : scalarset(TAGS);
  ring_t    : 0..RING-1;
  ring_n    : 0..RING;
  table_t   : 0..TABLE-1;
  count_t   : 0..COUNT_SPACE-1;
  addr_t    : 0..ADDRS-1;
  session_t : 0..1;                -- 0 the current session, 1 any earlier
  header_t  : 0..1;
  fill_t    : 0..CHANNEL;
  lines_t   : 0..EPOCH_LINES-1;
  credit_n  : 0..SLOTS;
  tagcount_t: 0..TAGS;
  fault_n   : 0..FAULTS;

  -- header and data identity of one line as sent; a corrupted line has
  -- intact = false and carries no data identity
  line_t : record
    seq     : seq_t;
    addr    : addr_t;
    epoch   : epoch_t;
    barrier : boolean;
    session : session_t;
    intact  : boolean;
  end;

  flit_t : record
    head   : boolean;
    second : boolean;
    line   : array[header_t] of line_t;
  end;

  slot_rec : record
    valid    : boolean;
    reserved : boolean;
    header   : line_t;
    data     : line_t;
  end;

  pending_rec : record
    active : boolean;
    slot   : slot_t;
    line   : line_t;
  end;

  hub_rec : record
    addr    : addr_t;
    epoch   : epoch_t;
    barrier : boolean;
    done    : boolean;
  end;

  tag_rec : record
    busy    : boolean;
    addr    : addr_t;
    seq     : seq_t;
    session : session_t;
    entry   : ring_t;
  end;

  ring_rec : record
    count        : tagcount_t;
    barrier_done : boolean;
    barrier_seq  : seq_t;
    epoch        : epoch_t;
  end;

  ack_rec : record
    seq   : seq_t;
    epoch : epoch_t;
  end;

  rx_state_t  : enum { RX_UP, RX_RESTART, RX_RELEASE };
  fab_state_t : enum { FAB_RUN, FAB_REQ, FAB_DRAIN, FAB_ACKED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- hub
  hub_session     : session_t;
  hub_base        : seq_t;
  hub_next        : seq_t;
  hub_top         : seq_t;
  hub_line        : array[seq_t] of hub_rec;
  hub_epoch       : epoch_t;
  hub_epoch_lines : lines_t;
  hub_credits     : credit_n;

  -- link
  channel      : array[0..CHANNEL-1] of flit_t;
  channel_fill : fill_t;
  faults_left  : fault_n;

  -- rx_clk side
  rx_state     : rx_state_t;
  rx_restart   : boolean;
  slot         : array[slot_t] of slot_rec;
  pending      : array[header_t] of pending_rec;
  in_order     : seq_t;
  ready        : seq_t;
  published    : seq_t;
  ready_count  : count_t;
  ready_table  : array[table_t] of seq_t;
  credit_limit : seq_t;
  rx_read      : seq_t;
  read_sync    : seq_t;
  read_delay   : seq_t;
  commit_sync  : count_t;
  commit_delay : count_t;
  commit_used  : count_t;
  req_sync     : boolean;
  req_late     : boolean;
  ack_sync     : boolean;
  ack_late     : boolean;

  -- fab_clk side
  fab_state       : fab_state_t;
  fab_restart_req : boolean;
  fab_restart_ack : boolean;
  restart_sync    : boolean;
  restart_late    : boolean;
  ready_sync      : count_t;
  ready_delay     : count_t;
  ready_used      : count_t;
  fab_ready       : seq_t;
  read_pointer    : seq_t;
  tag             : array[tag_t] of tag_rec;
  ring            : array[ring_t] of ring_rec;
  ring_head       : ring_t;
  ring_used       : ring_n;
  commit_count    : count_t;
  ack_table       : array[table_t] of ack_rec;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function distance(origin : seq_t; target : seq_t) : seq_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

-- each loss, corruption, duplicate, reset or header error spends one fault
function faults_on() : boolean;
begin
  return faults_left > 0;
end;

function link_up() : boolean;
begin
  return rx_state = RX_UP;
end;

-- ----------------------------------------------------------------------------
-- Hub
-- ----------------------------------------------------------------------------

-- a choice below NEW_CHOICES is a new line with address choice / 2 and
-- barrier choice % 2, the next SEQ_SPACE resend a sequence, the last is none
const
  NEW_CHOICES  : 2 * ADDRS;
  NO_HEADER    : NEW_CHOICES + SEQ_SPACE;

type
  choice_t  : 0..NO_HEADER;

function below_limit(s : seq_t) : boolean;
begin
  return distance(hub_base, s) < distance(hub_base, credit_limit);
end;

function can_send_new(extra : seq_t) : boolean;
var s : seq_t;
begin
  s := (hub_next + extra) % SEQ_SPACE;
  if distance(hub_base, s) >= HUB_BUFFER then
    return false;
  end;
  if CREDIT_PER_SEQ then
    return below_limit(s);
  end;
  return true;
end;

function sent_unacked(s : seq_t) : boolean;
begin
  return distance(hub_base, s) < distance(hub_base, hub_next);
end;

-- a corrupted header keeps only the sequence that picks its slot
procedure corrupt(var line : line_t);
begin
  undefine line.addr;
  undefine line.epoch;
  undefine line.barrier;
  undefine line.session;
  line.intact := false;
end;

procedure make_line(choice : choice_t; extra : seq_t; var line : line_t; var new_count : seq_t);
var s : seq_t;
begin
  if choice < NEW_CHOICES then
    s := (hub_next + extra) % SEQ_SPACE;
    if distance(hub_base, s) >= distance(hub_base, hub_top) then
      hub_line[s].addr    := choice / 2;
      hub_line[s].barrier := (choice % 2 = 1) | hub_epoch_lines = EPOCH_LINES - 1;
      hub_line[s].epoch   := hub_epoch;
      hub_line[s].done    := false;
      hub_top             := next_seq(s);
      if hub_line[s].barrier then
        hub_epoch       := (hub_epoch + 1) % EPOCH_SPACE;
        hub_epoch_lines := 0;
      else
        hub_epoch_lines := hub_epoch_lines + 1;
      end;
    end;
    new_count := new_count + 1;
  else
    s := choice - NEW_CHOICES;
  end;
  line.seq     := s;
  line.addr    := hub_line[s].addr;
  line.epoch   := hub_line[s].epoch;
  line.barrier := hub_line[s].barrier;
  line.session := hub_session;
  line.intact  := true;
end;

-- not held, not on its way and not yet read or completed
function lost(s : seq_t) : boolean;
begin
  if hub_line[s].done then
    return false;
  end;
  if distance(read_pointer, s) >= distance(read_pointer, hub_next) then
    return false;
  end;
  if slot[s % SLOTS].valid then
    return false;
  end;

  -- a reservation whose data flits are lost ends only with the next header
  -- flit, so the hub's time-out resend is what releases it
  if slot[s % SLOTS].reserved & exists i : 0..CHANNEL-1 do i < channel_fill & !channel[i].head end then
    return false;
  end;
  for i := 0 to CHANNEL - 1 do
    if i < channel_fill then
      if channel[i].head then
        if channel[i].line[0].seq = s & channel[i].line[0].intact then
          return false;
        end;
        if channel[i].second then
          if channel[i].line[1].seq = s & channel[i].line[1].intact then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function choice_ok(choice : choice_t; extra : seq_t) : boolean;
var s : seq_t;
begin
  if choice < NEW_CHOICES then
    if !can_send_new(extra) then
      return false;
    end;
    s := (hub_next + extra) % SEQ_SPACE;
    -- a line already numbered keeps its address and barrier
    if distance(hub_base, s) < distance(hub_base, hub_top) then
      return choice = hub_line[s].addr * 2 + (hub_line[s].barrier ? 1 : 0);
    end;
    if hub_epoch_lines = EPOCH_LINES - 1 & choice % 2 = 0 then
      return false;
    end;
    return true;
  end;
  if choice = NO_HEADER then
    return false;
  end;
  s := choice - NEW_CHOICES;
  if !sent_unacked(s) then
    return false;
  end;
  return CREDIT_PER_SEQ ? below_limit(s) : true;
end;

-- header 1 is absent, a new line (SECOND_NEW + choice), or a corrupted
-- copy that names header 0's sequence
const
  SECOND_NONE : 0;
  SECOND_COPY : 1;
  SECOND_NEW  : 2;

type
  second_t : 0..SECOND_NEW + NEW_CHOICES - 1;

-- a corrupted flit spends one fault, a resend of a line that is not lost
-- another
function send_cost(first : choice_t; bad : boolean) : fault_n;
var cost : fault_n;
begin
  cost := 0;
  if bad then
    cost := cost + 1;
  end;
  if first >= NEW_CHOICES then
    if !lost(first - NEW_CHOICES) then
      cost := cost + 1;
    end;
  end;
  return cost;
end;

ruleset first : choice_t; first_bad : boolean; second : second_t; second_bad : boolean do
rule "hub sends a header flit and its data"
  link_up() &
  channel_fill + 2 <= CHANNEL &
  first != NO_HEADER &
  choice_ok(first, 0) &
  (second < SECOND_NEW | choice_ok(second - SECOND_NEW, (first < NEW_CHOICES ? 1 : 0))) &
  send_cost(first, first_bad | second_bad) <= faults_left &
  (second != SECOND_NONE | !second_bad) &
  (second != SECOND_COPY | second_bad) &
  (CREDIT_PER_SEQ | hub_credits >= (second = SECOND_NONE ? 1 : 2))
==>
var
  flit      : flit_t;
  new_count : seq_t;
begin
  faults_left := faults_left - send_cost(first, first_bad | second_bad);
  undefine flit;
  new_count := 0;
  flit.head := true;
  make_line(first, 0, flit.line[0], new_count);
  if first_bad then
    corrupt(flit.line[0]);
  end;
  flit.second := second != SECOND_NONE;
  if second = SECOND_COPY then
    flit.line[1] := flit.line[0];
    corrupt(flit.line[1]);
  elsif second >= SECOND_NEW then
    make_line(second - SECOND_NEW, new_count, flit.line[1], new_count);
    if second_bad then
      corrupt(flit.line[1]);
    end;
  end;
  hub_next := (hub_next + new_count) % SEQ_SPACE;
  if !CREDIT_PER_SEQ then
    hub_credits := hub_credits - (flit.second ? 2 : 1);
  end;

  channel[channel_fill] := flit;
  undefine channel[channel_fill + 1];
  channel[channel_fill + 1].head := false;
  channel_fill := channel_fill + 2;
end;
end;

-- ----------------------------------------------------------------------------
-- Link faults
-- ----------------------------------------------------------------------------

ruleset i : 0..CHANNEL-1 do
rule "link loses a flit"
  faults_on() & i < channel_fill
==>
begin
  faults_left := faults_left - 1;
  for j := i to CHANNEL - 2 do
    if j + 1 < channel_fill then
      channel[j] := channel[j + 1];
    end;
  end;
  channel_fill := channel_fill - 1;
  undefine channel[channel_fill];
end;
end;

rule "faults end"
  faults_on()
==>
begin
  faults_left := 0;
end;

-- ----------------------------------------------------------------------------
-- Insert (rx_clk)
-- ----------------------------------------------------------------------------

procedure rx_clear();
begin
  -- the macros keep their contents through a reset
  for s : slot_t do
    slot[s].valid    := false;
    slot[s].reserved := false;
  end;
  for h : header_t do
    pending[h].active := false;
    undefine pending[h].slot;
    undefine pending[h].line;
  end;
  in_order     := 0;
  ready        := 0;
  published    := 0;
  ready_count  := 0;
  credit_limit := 0;
  rx_read      := 0;
  read_sync    := 0;
  read_delay   := 0;
  commit_sync  := 0;
  commit_delay := 0;
  commit_used  := 0;
  hub_credits  := 0;
end;

procedure rx_begin_restart();
begin
  rx_clear();
  rx_state   := RX_RESTART;
  rx_restart := true;
end;

procedure pop_channel();
begin
  for j := 0 to CHANNEL - 2 do
    channel[j] := channel[j + 1];
  end;
  channel_fill := channel_fill - 1;
  undefine channel[channel_fill];
end;

procedure end_pending();
begin
  for h : header_t do
    if pending[h].active then
      slot[pending[h].slot].reserved := false;
      undefine slot[pending[h].slot].header;
      undefine slot[pending[h].slot].data;
      pending[h].active := false;
      undefine pending[h].slot;
      undefine pending[h].line;
    end;
  end;
end;

function acceptable(line : line_t) : boolean;
var
  offset : seq_t;
begin
  offset := distance(rx_read, line.seq);
  return offset < SLOTS &
         offset >= distance(rx_read, in_order) &
         !slot[line.seq % SLOTS].valid &
         !slot[line.seq % SLOTS].reserved;
end;

rule "insert takes a header flit"
  channel_fill > 0 & channel[0].head
==>
var
  flit  : flit_t;
  take0 : boolean;
  take1 : boolean;
begin
  flit := channel[0];
  pop_channel();

  if link_up() then
    -- data flits still due: the lines are ended as CRC failures
    if FRAMING_END then
      end_pending();
    end;

    -- both headers are checked against the same valid and reserved bits
    take0 := acceptable(flit.line[0]);
    take1 := flit.second & acceptable(flit.line[1]);
    if REFUSE_SAME_SLOT & flit.second then
      if flit.line[1].seq % SLOTS = flit.line[0].seq % SLOTS then
        take1 := false;
      end;
    end;

    for h : header_t do
      if (h = 0 & take0) | (h = 1 & take1) then
        slot[flit.line[h].seq % SLOTS].reserved := true;
        slot[flit.line[h].seq % SLOTS].header   := flit.line[h];
        pending[h].active := true;
        pending[h].slot   := flit.line[h].seq % SLOTS;
        pending[h].line   := flit.line[h];
      end;
    end;
  end;
end;

procedure advance_in_order();
var
  line : line_t;
  moved : boolean;
begin
  moved := true;
  while moved do
    moved := false;
    if distance(rx_read, in_order) < SLOTS then
      if slot[in_order % SLOTS].valid then
        line     := slot[in_order % SLOTS].header;
        in_order := next_seq(in_order);
        moved    := true;
        if line.barrier then
          ready := in_order;
        end;
      end;
    end;
  end;
end;

-- A table entry is never rewritten before the far side has taken the count
-- that names it. The design holds this by timing (eight entries, one step per
-- cycle), which the model cannot see, so it is a guard here.
function table_room(count : count_t; used : count_t) : boolean;
begin
  return (count + COUNT_SPACE - used) % COUNT_SPACE < TABLE;
end;


rule "insert takes the data flits"
  channel_fill > 0 & !channel[0].head
==>
var other : header_t;
begin
  pop_channel();

  if link_up() then
    for h : header_t do
      if pending[h].active then
        other := 1 - h;
        assert !(pending[other].active & pending[other].slot = pending[h].slot)
          "slot written by two lines at once";

        -- data is written before the CRC is known
        -- a line that fails its CRC is never read, so its slot is left empty
        slot[pending[h].slot].data := pending[h].line;
        if pending[h].line.intact then
          slot[pending[h].slot].valid := true;
        else
          undefine slot[pending[h].slot].header;
          undefine slot[pending[h].slot].data;
        end;
        slot[pending[h].slot].reserved := false;
        pending[h].active := false;
        undefine pending[h].slot;
        undefine pending[h].line;
      end;
    end;
    advance_in_order();
  end;
end;

-- up to three credits a cycle
procedure rx_publish_and_grant();
var granted : 0..3;
begin
  if ready != published & table_room(ready_count, ready_used) then
    published                        := ready;
    ready_table[ready_count % TABLE] := ready;
    ready_count                      := (ready_count + 1) % COUNT_SPACE;
  end;

  granted := 0;
  while granted < 3 & distance(rx_read, credit_limit) < SLOTS & (CREDIT_PER_SEQ | hub_credits < SLOTS) do
    credit_limit := next_seq(credit_limit);
    granted      := granted + 1;
    if !CREDIT_PER_SEQ then
      hub_credits := hub_credits + 1;
    end;
  end;
end;

-- the read pointer crossing frees the slots below it
procedure take_read_pointer(target : seq_t);
begin
  while rx_read != target do
    slot[rx_read % SLOTS].valid := false;
    undefine slot[rx_read % SLOTS].header;
    undefine slot[rx_read % SLOTS].data;
    rx_read := next_seq(rx_read);
  end;
end;

-- ----------------------------------------------------------------------------
-- Rebase
-- ----------------------------------------------------------------------------

-- Every sequence counts from the hub's oldest unacknowledged line. An
-- acknowledge moves every sequence down and turns the slot array with it, so
-- states that differ only in absolute numbers are one state.

procedure shift_seq(var s : seq_t; shift : seq_t);
begin
  if !isundefined(s) then
    s := (s + SEQ_SPACE - shift) % SEQ_SPACE;
  end;
end;

procedure rebase(shift : seq_t);
var
  old_line : array[seq_t] of hub_rec;
  old_slot : array[slot_t] of slot_rec;
begin
  old_line := hub_line;
  for i : seq_t do
    hub_line[i] := old_line[(i + shift) % SEQ_SPACE];
  end;
  shift_seq(hub_base, shift);
  shift_seq(hub_next, shift);
  shift_seq(hub_top, shift);

  for i := 0 to CHANNEL - 1 do
    if i < channel_fill & channel[i].head then
      shift_seq(channel[i].line[0].seq, shift);
      if channel[i].second then
        shift_seq(channel[i].line[1].seq, shift);
      end;
    end;
  end;

  old_slot := slot;
  for i : slot_t do
    slot[i] := old_slot[(i + shift) % SLOTS];
    shift_seq(slot[i].header.seq, shift);
    shift_seq(slot[i].data.seq, shift);
  end;
  for h : header_t do
    if pending[h].active then
      pending[h].slot := (pending[h].slot + SLOTS - shift % SLOTS) % SLOTS;
      shift_seq(pending[h].line.seq, shift);
    end;
  end;
  shift_seq(in_order, shift);
  shift_seq(ready, shift);
  shift_seq(published, shift);
  for i : table_t do
    shift_seq(ready_table[i], shift);
    shift_seq(ack_table[i].seq, shift);
  end;
  shift_seq(credit_limit, shift);
  shift_seq(rx_read, shift);
  shift_seq(read_sync, shift);
  shift_seq(read_delay, shift);

  shift_seq(fab_ready, shift);
  shift_seq(read_pointer, shift);
  for t : tag_t do
    if tag[t].busy then
      shift_seq(tag[t].seq, shift);
    end;
  end;
  for r : ring_t do
    shift_seq(ring[r].barrier_seq, shift);
  end;
end;

procedure hub_takes_ack(entry : ack_rec);
var s : seq_t;
begin
  assert distance(hub_base, entry.seq) < distance(hub_base, hub_next)
    "acknowledge names a line not sent in this session";
  assert hub_line[entry.seq].barrier & hub_line[entry.seq].epoch = entry.epoch
    "acknowledge names a line that is not its epoch's barrier";
  s := hub_base;
  while s != next_seq(entry.seq) do
    assert hub_line[s].done "acknowledge of a line not completed in this session";
    undefine hub_line[s];
    s := next_seq(s);
  end;
  hub_base := next_seq(entry.seq);
  rebase(hub_base);
end;

procedure age_session(var session : session_t);
begin
  if !isundefined(session) then
    session := 1;
  end;
end;

-- the session that ends becomes "earlier", so the current one is always 0
procedure age_sessions();
begin
  for i := 0 to CHANNEL - 1 do
    if i < channel_fill & channel[i].head then
      age_session(channel[i].line[0].session);
      if channel[i].second then
        age_session(channel[i].line[1].session);
      end;
    end;
  end;
  for i : slot_t do
    age_session(slot[i].header.session);
    age_session(slot[i].data.session);
  end;
  for h : header_t do
    if pending[h].active then
      age_session(pending[h].line.session);
    end;
  end;
  for t : tag_t do
    if tag[t].busy then
      age_session(tag[t].session);
    end;
  end;
end;

-- link_up rises only when the hub's stop latency has passed, so no flit of
-- the old session is still on the link
procedure raise_link_up();
var
  count : seq_t;
  moved : array[seq_t] of hub_rec;
begin
  rx_state := RX_UP;

  -- hub renumbers every unacknowledged line from 0
  count := distance(hub_base, hub_top);
  undefine moved;
  for i : seq_t do
    if i < count then
      moved[i]      := hub_line[(hub_base + i) % SEQ_SPACE];
      moved[i].done := false;
    end;
  end;
  hub_line    := moved;
  hub_base    := 0;
  hub_next    := 0;
  hub_top     := count;
  age_sessions();
  hub_credits := 0;
end;

ruleset req_lag : boolean; ack_lag : boolean do
rule "rx_clk edge"
  (!req_lag | (!req_late & req_sync != fab_restart_req)) &
  (!ack_lag | (!ack_late & ack_sync != fab_restart_ack))
==>
var
  read_use   : seq_t;
  commit_use : count_t;
begin
  -- synchronizers
  if req_lag then
    req_late := true;
  else
    req_sync := fab_restart_req;
    req_late := false;
  end;
  if ack_lag then
    ack_late := true;
  else
    ack_sync := fab_restart_ack;
    ack_late := false;
  end;
  read_delay   := read_sync;
  read_sync    := read_pointer;
  commit_delay := commit_sync;
  commit_sync  := commit_count;
  read_use     := COUNT_DELAY ? read_delay : read_sync;
  commit_use   := COUNT_DELAY ? commit_delay : commit_sync;

  -- a restart notice cancels the counts in the same cycle
  if rx_state = RX_UP then
    if req_sync then
      rx_begin_restart();
    else
      take_read_pointer(read_use);
      if commit_use != commit_used then
        assert !isundefined(ack_table[(commit_use + COUNT_SPACE - 1) % TABLE].seq)
          "commit count names a table entry never written";
        commit_used := commit_use;
        hub_takes_ack(ack_table[(commit_use + COUNT_SPACE - 1) % TABLE]);
      end;
      advance_in_order();
      rx_publish_and_grant();
    end;
  elsif rx_state = RX_RESTART then
    if ack_sync then
      rx_restart := false;
      rx_state   := RX_RELEASE;
    end;
  elsif rx_state = RX_RELEASE then
    if !ack_sync & (!STOP_BEFORE_UP | channel_fill = 0) then
      raise_link_up();
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Apply, tags and commit (fab_clk)
-- ----------------------------------------------------------------------------

function tag_free(t : tag_t) : boolean;
begin
  return !tag[t].busy;
end;

function all_tags_free() : boolean;
begin
  for t : tag_t do
    if tag[t].busy then
      return false;
    end;
  end;
  return true;
end;

function newest_entry() : ring_t;
begin
  return (ring_head + ring_used - 1) % RING;
end;

function ring_open() : boolean;
begin
  return ring_used > 0 & !ring[newest_entry()].barrier_done;
end;

procedure fab_clear();
begin
  read_pointer := 0;
  fab_ready    := 0;
  ready_used   := 0;
  ring_head    := 0;
  ring_used    := 0;
  commit_count := 0;
  for r : ring_t do
    undefine ring[r];
  end;
end;

ruleset t : tag_t do
rule "apply issues the next line"
  fab_state = FAB_RUN &
  read_pointer != fab_ready &
  tag_free(t) &
  (ring_open() | ring_used < RING)
==>
var
  stored : slot_rec;
  entry  : ring_t;
  line   : line_t;
begin
  stored := slot[read_pointer % SLOTS];

  -- the line read must be the one the hub sent under this sequence
  assert !isundefined(stored.data.intact) & !isundefined(stored.header.intact)
    "apply reads a slot that holds no line";
  assert stored.data.intact & stored.header.intact "apply reads a corrupted line";
  assert stored.data.session = hub_session & stored.data.seq = read_pointer
    "apply reads data of another line or session";
  assert sent_unacked(read_pointer) "apply reads a line the hub does not hold";
  line := stored.header;
  assert line.addr = hub_line[read_pointer].addr &
         line.barrier = hub_line[read_pointer].barrier &
         line.epoch = hub_line[read_pointer].epoch
    "apply reads a header of another line";

  -- lower tags first never matters, any free tag is taken
  if !ring_open() then
    entry            := (ring_head + ring_used) % RING;
    ring_used        := ring_used + 1;
    ring[entry].count        := 0;
    ring[entry].barrier_done := false;
    ring[entry].epoch        := line.epoch;
    undefine ring[entry].barrier_seq;
  else
    entry := newest_entry();
    assert ring[entry].epoch = line.epoch "line joins an epoch not its own";
  end;
  ring[entry].count := ring[entry].count + 1;
  if line.barrier then
    ring[entry].barrier_done := true;
    ring[entry].barrier_seq  := read_pointer;
  end;

  tag[t].busy    := true;
  tag[t].addr    := line.addr;
  tag[t].seq     := read_pointer;
  tag[t].session := hub_session;
  tag[t].entry   := entry;

  read_pointer := next_seq(read_pointer);
end;
end;

ruleset t : tag_t do
rule "fabric completes a write"
  tag[t].busy
==>
begin
  if tag[t].session = hub_session & sent_unacked(tag[t].seq) then
    hub_line[tag[t].seq].done := true;
  end;

  if !isundefined(ring[tag[t].entry].count) then
    if ring[tag[t].entry].count > 0 then
      ring[tag[t].entry].count := ring[tag[t].entry].count - 1;
    end;
  end;
  undefine tag[t];
  tag[t].busy := false;
end;
end;

procedure commit_leading_run();
var
  newest : ack_rec;
begin
  if ring_used > 0 & table_room(commit_count, commit_used) then
    if ring[ring_head].barrier_done & ring[ring_head].count = 0 then
      while ring_used > 0 & ring[ring_head].barrier_done & ring[ring_head].count = 0 do
        newest.seq   := ring[ring_head].barrier_seq;
        newest.epoch := ring[ring_head].epoch;
        undefine ring[ring_head];
        ring_head := (ring_head + 1) % RING;
        ring_used := ring_used - 1;
      end;
      ack_table[commit_count % TABLE] := newest;
      commit_count := (commit_count + 1) % COUNT_SPACE;
    end;
  end;
end;

procedure fab_empty();
begin
  fab_clear();
  fab_restart_ack := true;
  fab_state       := FAB_ACKED;

  -- no line held before the restart is read again
  for s : slot_t do
    undefine slot[s].header;
    undefine slot[s].data;
  end;
end;

ruleset restart_lag : boolean do
rule "fab_clk edge"
  !restart_lag | (!restart_late & restart_sync != rx_restart)
==>
var ready_use : count_t;
begin
  if restart_lag then
    restart_late := true;
  else
    restart_sync := rx_restart;
    restart_late := false;
  end;
  ready_delay := ready_sync;
  ready_sync  := ready_count;
  ready_use   := COUNT_DELAY ? ready_delay : ready_sync;

  switch fab_state
  case FAB_RUN:
    if restart_sync then
      fab_state := FAB_DRAIN;
    else
      if ready_use != ready_used then
        assert !isundefined(ready_table[(ready_use + COUNT_SPACE - 1) % TABLE])
          "ready count names a table entry never written";
        ready_used := ready_use;
        fab_ready  := ready_table[(ready_use + COUNT_SPACE - 1) % TABLE];
      end;
      commit_leading_run();
    end;
  case FAB_REQ:
    if restart_sync then
      fab_restart_req := false;
      fab_state       := FAB_DRAIN;
    end;
  case FAB_DRAIN:
    if all_tags_free() | !DRAIN_TAGS then
      fab_empty();
    end;
  case FAB_ACKED:
    if !restart_sync then
      fab_restart_ack := false;
      fab_state       := FAB_RUN;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Resets and header error
-- ----------------------------------------------------------------------------

rule "rx_rst_n"
  faults_on()
==>
begin
  faults_left := faults_left - 1;
  rx_begin_restart();
  req_sync     := false;
  req_late     := false;
  ack_sync     := false;
  ack_late     := false;
end;

-- the fabric side of the write port is reset too, so issued writes vanish
rule "fab_rst_n"
  faults_on()
==>
begin
  faults_left := faults_left - 1;
  fab_clear();
  for t : tag_t do
    undefine tag[t];
    tag[t].busy := false;
  end;
  ready_sync      := 0;
  ready_delay     := 0;
  restart_sync    := false;
  restart_late    := false;
  fab_restart_ack := false;
  fab_restart_req := true;
  fab_state       := FAB_REQ;
end;

rule "apply finds an uncorrectable header"
  faults_on() & fab_state = FAB_RUN & read_pointer != fab_ready
==>
begin
  faults_left := faults_left - 1;
  fab_restart_req := true;
  fab_state       := FAB_REQ;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "all domains out of reset, link down"
begin
  undefine hub_line;
  hub_session     := 0;
  hub_base        := 0;
  hub_next        := 0;
  hub_top         := 0;
  hub_epoch       := 0;
  hub_epoch_lines := 0;
  hub_credits     := 0;

  undefine channel;
  channel_fill := 0;
  faults_left  := FAULTS;

  undefine ready_table;
  rx_clear();
  rx_state   := RX_RESTART;
  rx_restart := true;
  req_sync   := false;
  req_late   := false;
  ack_sync   := false;
  ack_late   := false;

  undefine ack_table;
  undefine ring;
  undefine tag;
  for t : tag_t do
    tag[t].busy := false;
  end;
  fab_clear();
  fab_state       := FAB_RUN;
  fab_restart_req := false;
  fab_restart_ack := false;
  restart_sync    := false;
  restart_late    := false;
  ready_sync      := 0;
  ready_delay     := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a tag is owned by one write"
  forall t : tag_t do forall u : tag_t do
    (t != u & tag[t].busy & tag[u].busy) ->
      (tag[t].seq != tag[u].seq | tag[t].session != tag[u].session)
  end end;

invariant "a reserved slot belongs to one line in flight"
  forall i : slot_t do
    slot[i].reserved -> exists h : header_t do pending[h].active & pending[h].slot = i end
  end;

invariant "outstanding writes belong to one session"
  forall t : tag_t do forall u : tag_t do
    (tag[t].busy & tag[u].busy) -> tag[t].session = tag[u].session
  end end;

invariant "the hub sends only within its credit"
  CREDIT_PER_SEQ -> distance(hub_base, hub_next) <= distance(hub_base, credit_limit) | !link_up();
