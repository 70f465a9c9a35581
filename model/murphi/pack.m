const
  REGIONS   : 2;
  SIZE      : 3;       -- lines per region
  SEGMENT   : 2;       -- lines per segment at most
  MAX_LINES : 3;       -- lines per packet sent by the source
  COUNT_MOD : 4;
  IN_ORDER  : true;    -- false: the second item of a cycle sees the old region latch
  LAST_ITEM : 44;
  SECOND_ITEM : 0;     -- LAST_ITEM to give a cycle two items; in order, two items equal two cycles
  CHECK_LIVE : true;   -- false skips the drain check
  BUFFERED  : 0;       -- region whose lines are kept; the other one has its tables only

type
  region_t  : 0..REGIONS-1;
  index_t   : 0..SIZE-1;
  count_t   : 0..COUNT_MOD-1;
  sent_t    : 0..MAX_LINES;
  channel_t : 0..REGIONS;           -- channel REGIONS has no region
  target_t  : enum { IDLE, DROP, R0, R1 };
  bytes_t   : enum { FULL, PARTIAL, TERMINATOR };
  eops_t    : enum { NO_EOP, EOP, ABORT };
  line_t    : enum { FREE, WRITTEN, COMMITTED };

  -- item 0 is none, 1 a full line, 2 a partial line, 3.. a control word
  item_t    : 0..LAST_ITEM;
  second_t  : 0..SECOND_ITEM;

  -- err and the segment length are checked where they are written, so the tag keeps only the framing
  tag_t : record
    sop    : boolean;
    eop    : boolean;
    bytes  : bytes_t;
    state  : line_t;              -- ghost
  end;

  region_state_t : record
    open       : boolean;
    sticky     : boolean;
    need_sop   : boolean;
    dropping   : boolean;         -- rest of the packet dropped after an overflow
    written    : boolean;         -- the packet has a line in the buffer
    kept       : sent_t;          -- ghost, lines of the packet written
    last       : index_t;         -- last line written for the open packet
    last_done  : boolean;         -- that line is already committed
    seg_start  : index_t;
    seg_len    : 0..SEGMENT;
    wr_index   : index_t;
    wr_count   : count_t;
    commit     : count_t;
  end;

  reader_t : record
    rd_index : index_t;
    rd_count : count_t;
    open     : boolean;           -- ghost
    lines    : sent_t;            -- ghost
  end;

  source_t : record               -- ghost view of what the link carried
    open : boolean;
    bad  : boolean;
    sent : sent_t;
  end;

  env_t : record
    burst   : boolean;            -- a payload burst is in progress
    data    : boolean;            -- it has carried a line
    partial : boolean;            -- its last line was partial
    channel : channel_t;
    sent    : array [region_t] of sent_t;
    open    : array [region_t] of boolean;
  end;

var
  target : target_t;              -- region latched for the current burst
  region : array [region_t] of region_state_t;
  line   : array [region_t] of array [index_t] of tag_t;
  reader : array [region_t] of reader_t;
  source : array [region_t] of source_t;
  env    : env_t;

-- ITEM DECODE

function is_control(i : item_t) : boolean; begin return i >= 3; end;
function ctl_eops(i : item_t) : eops_t;
begin
  switch (i - 3) % 3
  case 0: return NO_EOP;
  case 1: return EOP;
  else return ABORT;
  end;
end;
function ctl_dip_err(i : item_t) : boolean; begin return ((i - 3) / 3) % 2 = 1; end;
function ctl_payload(i : item_t) : boolean; begin return (i - 3) / 6 != 0; end;
function ctl_sop(i : item_t) : boolean; begin return ((i - 3) / 6 - 1) % 2 = 1; end;
function ctl_channel(i : item_t) : channel_t; begin return ((i - 3) / 6 - 1) / 2; end;

function region_of(t : target_t) : region_t;
begin
  if t = R0 then return 0; else return 1; end;
end;

function target_of(c : channel_t) : target_t;
begin
  if c = 0 then return R0; elsif c = 1 then return R1; else return DROP; end;
end;

function is_region(t : target_t) : boolean; begin return t = R0 | t = R1; end;

-- SOURCE CONSTRAINTS

function env_after(e : env_t; i : item_t) : env_t;
var n : env_t;
begin
  n := e;
  if i = 0 then
    return n;
  elsif !is_control(i) then
    n.data := true;
    n.partial := i = 2;
    if n.channel != REGIONS & n.open[n.channel] then
      n.sent[n.channel] := n.sent[n.channel] + 1;
    end;
  else
    if ctl_eops(i) != NO_EOP & n.channel != REGIONS then
      n.open[n.channel] := false;
      n.sent[n.channel] := 0;
    end;
    n.burst := ctl_payload(i);
    n.data := false;
    n.partial := false;
    if ctl_payload(i) then
      n.channel := ctl_channel(i);
      if ctl_sop(i) & n.channel != REGIONS & !n.open[n.channel] then
        n.open[n.channel] := true;
        n.sent[n.channel] := 0;
      end;
    else
      n.channel := REGIONS;
    end;
  end;
  return n;
end;

function item_allowed(e : env_t; i : item_t) : boolean;
var n : env_t;
begin
  if i = 0 then
    return true;
  elsif !is_control(i) then
    return e.burst & !e.partial &
           (e.channel = REGIONS | !e.open[e.channel] | e.sent[e.channel] < MAX_LINES);
  else
    if e.burst & !e.data then return false; end;
    if !e.burst & ctl_eops(i) != NO_EOP then return false; end;
    if e.partial & ctl_eops(i) = NO_EOP then return false; end;
    if e.burst & e.channel != REGIONS & ctl_eops(i) = NO_EOP then
      if e.open[e.channel] & e.sent[e.channel] = MAX_LINES then return false; end;
    end;
    n := env_after(e, i);
    if n.burst & n.channel != REGIONS then
      if n.open[n.channel] & n.sent[n.channel] = MAX_LINES then return false; end;
    end;
    return true;
  end;
end;

-- WRITE SIDE

function fill(r : region_t) : count_t;
begin
  if r != BUFFERED then
    return 0;
  end;
  return (region[r].wr_count + COUNT_MOD - reader[r].rd_count) % COUNT_MOD;
end;

procedure commit_segment(r : region_t);
var i : index_t;
begin
  if r != BUFFERED then
    region[r].seg_len := 0;
    undefine region[r].seg_start;
    region[r].last_done := true;
    return;
  end;
  i := region[r].seg_start;
  for k : 1..SEGMENT do
    if k <= region[r].seg_len then
      assert line[r][i].state = WRITTEN "segment holds a line that is not written";
      line[r][i].state := COMMITTED;
      i := (i + 1) % SIZE;
    end;
  end;
  region[r].commit := (region[r].commit + region[r].seg_len) % COUNT_MOD;
  region[r].seg_len := 0;
  undefine region[r].seg_start;
  region[r].last_done := true;
end;

procedure write_line(r : region_t; sop : boolean; bytes : bytes_t);
var i : index_t;
begin
  if r != BUFFERED then
    if region[r].seg_len = 0 then
      region[r].seg_start := 0;
    end;
    region[r].seg_len := region[r].seg_len + 1;
    region[r].last := 0;
    region[r].last_done := false;
    region[r].written := true;
    return;
  end;
  i := region[r].wr_index;
  assert line[r][i].state = FREE "line written twice before it was read";
  assert fill(r) < SIZE "region overfilled";
  line[r][i].state := WRITTEN;
  line[r][i].sop := sop;
  line[r][i].eop := false;
  line[r][i].bytes := bytes;
  if region[r].seg_len = 0 then
    region[r].seg_start := i;
  end;
  region[r].seg_len := region[r].seg_len + 1;
  region[r].last := i;
  region[r].last_done := false;
  region[r].written := true;
  region[r].wr_index := (i + 1) % SIZE;
  region[r].wr_count := (region[r].wr_count + 1) % COUNT_MOD;
end;

procedure clear_packet(r : region_t);
begin
  region[r].open := false;
  region[r].sticky := false;
  region[r].need_sop := false;
  region[r].dropping := false;
  region[r].written := false;
  region[r].last_done := false;
  region[r].kept := 0;
  undefine region[r].last;
end;

procedure end_packet(r : region_t; abort : boolean);
var err : boolean;
var i : index_t;
begin
  err := region[r].sticky | abort;
  if region[r].written then
    assert err = (source[r].bad | abort | region[r].kept != source[r].sent)
      "err on the EOP line differs from what the link carried";
  end;

  if !region[r].written then
    -- nothing of the packet reached the buffer
  elsif region[r].dropping | region[r].last_done then
    assert fill(r) < SIZE "no line left for the terminating line";
    write_line(r, false, TERMINATOR);
    if r = BUFFERED then
      line[r][region[r].last].eop := true;
    end;
    commit_segment(r);
  else
    i := region[r].last;
    if r = BUFFERED then
      assert line[r][i].state = WRITTEN "EOP marks a line that is already committed";
      line[r][i].eop := true;
    end;
    commit_segment(r);
  end;
  clear_packet(r);
end;

procedure data_item(partial : boolean);
var r : region_t;
begin
  if env.channel != REGIONS then
    if source[env.channel].open then
      source[env.channel].sent := source[env.channel].sent + 1;
    end;
  end;

  if is_region(target) then
    r := region_of(target);
    if !region[r].dropping then
      if fill(r) < SIZE - 1 then
        if partial then
          write_line(r, region[r].need_sop, PARTIAL);
        else
          write_line(r, region[r].need_sop, FULL);
        end;
        assert region[r].kept < MAX_LINES "region gets more lines than its channel carried";
        region[r].kept := region[r].kept + 1;
        region[r].need_sop := false;
        -- a partial line is complete only at the control word that follows it
        if region[r].seg_len = SEGMENT & !partial then
          commit_segment(r);
        end;
      elsif !region[r].written then
        -- SOP line cannot start: the whole packet is dropped
        clear_packet(r);
        target := DROP;
      else
        region[r].dropping := true;
        region[r].sticky := true;
      end;
    end;
  end;
end;

procedure control_item(i : item_t);
var r : region_t;
begin
  -- DIP-4 error marks every open packet, including the one this word ends
  if ctl_dip_err(i) then
    for q : region_t do
      if region[q].open then
        region[q].sticky := true;
      end;
      if source[q].open then
        source[q].bad := true;
      end;
    end;
  end;

  if ctl_eops(i) != NO_EOP & is_region(target) then
    r := region_of(target);
    end_packet(r, ctl_eops(i) = ABORT);
  end;
  if ctl_eops(i) != NO_EOP & env.channel != REGIONS then
    source[env.channel].open := false;
    source[env.channel].bad := false;
    source[env.channel].sent := 0;
  end;

  if !ctl_payload(i) then
    target := IDLE;
  else
    target := target_of(ctl_channel(i));
    if is_region(target) then
      r := region_of(target);
      if ctl_sop(i) then
        -- after a whole-packet drop the region starts afresh, and so does the reference
        if source[r].open & region[r].open then
          source[r].bad := true;
        else
          source[r].open := true;
          source[r].bad := ctl_dip_err(i);
          source[r].sent := 0;
        end;
        if region[r].open then
          region[r].sticky := true;
        else
          region[r].open := true;
          region[r].sticky := ctl_dip_err(i);
          region[r].need_sop := true;
        end;
      elsif !region[r].open then
        target := DROP;
      end;
    end;
  end;
end;

-- Ring positions matter only relative to each other, so an empty region goes back to 0.
procedure rebase();
begin
  for r : region_t do
    if reader[r].rd_count = region[r].wr_count & region[r].seg_len = 0 then
      region[r].wr_index := 0;
      region[r].wr_count := 0;
      region[r].commit := 0;
      reader[r].rd_index := 0;
      reader[r].rd_count := 0;
    end;
  end;
end;

procedure step(i : item_t);
begin
  if i = 0 then
    return;
  elsif !is_control(i) then
    data_item(i = 2);
  else
    control_item(i);
  end;
  env := env_after(env, i);
end;

ruleset first : item_t; second : second_t do
rule "rx_clk cycle"
  (first != 0 | second = 0) &
  item_allowed(env, first) & item_allowed(env_after(env, first), second)
==>
var registered : target_t;
begin
  registered := target;
  step(first);
  if !IN_ORDER then
    target := registered;
  end;
  step(second);
  rebase();
end;
end;

-- READ SIDE

ruleset r : region_t do
rule "read one line"
  r = BUFFERED & reader[r].rd_count != region[r].commit
==>
var i : index_t;
var t : tag_t;
begin
  i := reader[r].rd_index;
  t := line[r][i];
  assert t.state = COMMITTED "read side reads a line that is not committed";

  if t.sop then
    assert !reader[r].open "SOP inside an open packet";
    reader[r].open := true;
    reader[r].lines := 0;
  else
    assert reader[r].open "line outside a packet";
  end;
  if t.bytes != TERMINATOR then
    assert reader[r].lines < MAX_LINES "packet longer than sent";
    reader[r].lines := reader[r].lines + 1;
  end;
  if t.bytes = PARTIAL then
    assert t.eop "partial line inside a packet";
  end;
  if t.eop then
    reader[r].open := false;
    undefine reader[r].lines;
  end;

  undefine line[r][i];
  line[r][i].state := FREE;
  reader[r].rd_index := (i + 1) % SIZE;
  reader[r].rd_count := (reader[r].rd_count + 1) % COUNT_MOD;
  rebase();
end;
end;

-- RESET

startstate
begin
  target := IDLE;
  for r : region_t do
    undefine region[r];
    clear_packet(r);
    region[r].seg_len := 0;
    region[r].wr_index := 0;
    region[r].wr_count := 0;
    region[r].commit := 0;
    for i : index_t do
      undefine line[r][i];
      line[r][i].state := FREE;
    end;
    reader[r].rd_index := 0;
    reader[r].rd_count := 0;
    reader[r].open := false;
    undefine reader[r].lines;
    source[r].open := false;
    source[r].bad := false;
    source[r].sent := 0;
  end;
  env.burst := false;
  env.data := false;
  env.partial := false;
  env.channel := REGIONS;
  for r : region_t do
    env.sent[r] := 0;
    env.open[r] := false;
  end;
end;

-- PROPERTIES

liveness "every region can drain empty"
  !CHECK_LIVE |
  forall r : region_t do
    !region[r].open & region[r].seg_len = 0 & reader[r].rd_count = region[r].wr_count
  end;
