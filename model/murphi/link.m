const
  DATA       : true;   -- false leaves the pointers at rest for the liveness run
  CHECK_LIVE : false;  -- true checks that both sides can get back online
  LINES      : 2;      -- lines in the one region
  COUNT_MOD  : 4;      -- line counters run mod this power of two
  SEQ_MOD    : 4;      -- ghost sequence numbers
  RX_HOLD    : 3;      -- rx cycles rx_ready_req stays low after entering offline
  SYS_HOLD   : 9;      -- sys cycles of running rx_clk that sys_ready_ack stays low
  LEAD       : 1;      -- edges one clock may run ahead of the other
  FREE_RATE  : false;  -- true drops the rate bound (clocks of any frequency)
  LEVEL_SYNC_RESET : false;  -- level synchronizers cleared by the domain reset
  CLEAR_AT_ENTRY   : false;  -- published pointer clears on entering offline
  TOGGLE_DIV : 2;      -- rx edges per toggle of the clock monitor signal
  MONITOR_LIMIT : 5;   -- sys cycles without a toggle before rx_clk counts as stopped
  SETTLE     : MONITOR_LIMIT + 1;  -- rx edges after a clock start before the monitor must see it

type
  count_t : 0..COUNT_MOD-1;
  index_t : 0..LINES-1;
  seq_t   : 0..SEQ_MOD-1;
  lag_t  : 0..2;
  rx_hold_t  : 0..RX_HOLD;
  sys_hold_t : 0..SYS_HOLD;
  lead_t  : -LEAD..LEAD;
  div_t   : 0..TOGGLE_DIV-1;
  mon_t   : 0..MONITOR_LIMIT;
  age_t   : 0..SETTLE;
  mode_t  : enum { OFF, REQ, ON };
  line_t  : enum { FREE, WRITTEN, COMMITTED };

var
  -- ENVIRONMENT
  rx_rst    : boolean;
  sys_rst   : boolean;
  rx_clk_on : boolean;
  sys_en    : boolean;
  quiet     : boolean;   -- resets released, clock running, enabled, no slips from here on
  lead      : lead_t;
  clock_age : age_t;
  stop_age  : mon_t;     -- sys edges since rx_clk stopped

  -- RECEIVE SIDE (rx_clk)
  rx_mode   : mode_t;
  rx_seen   : boolean;   -- sys_ready_ack seen low since entering offline
  rx_hold   : rx_hold_t;
  ack_s1    : boolean;
  ack_s2    : boolean;
  wr        : count_t;
  wr_index  : index_t;
  commit    : count_t;
  commit_pub : count_t;  -- Gray published, held here as its count
  rd_s1     : count_t;
  rd_s2     : count_t;
  rx_div    : div_t;
  rx_toggle : boolean;

  -- READ SIDE (sys_clk)
  sys_mode  : mode_t;
  sys_seen  : boolean;   -- rx_ready_req seen low since entering offline
  sys_hold  : sys_hold_t;
  req_s1    : boolean;
  req_s2    : boolean;
  rd        : count_t;
  rd_index  : index_t;
  rd_pub    : count_t;
  commit_s1 : count_t;
  commit_s2 : count_t;
  toggle_s1 : boolean;
  toggle_s2 : boolean;
  toggle_last : boolean;
  monitor   : mon_t;

  -- GHOST STATE
  line_state : array [index_t] of line_t;
  line_seq   : array [index_t] of seq_t;
  write_seq  : seq_t;
  read_seq   : seq_t;
  line_age   : array [index_t] of lag_t;  -- receive-side clears since the line was written
  read_lag   : lag_t;   -- receive-side clears since the read side came online

-- HELPERS

function next_count(c : count_t) : count_t;
begin
  return (c + 1) % COUNT_MOD;
end;

function next_index(i : index_t) : index_t;
begin
  return (i + 1) % LINES;
end;

function stopped() : boolean;
begin
  return monitor = MONITOR_LIMIT;
end;

-- A multi-bit step of a published Gray count is only safe while the far side holds its synchronizer clear.
procedure publish_commit(value : count_t);
begin
  if value != commit_pub & value != next_count(commit_pub) then
    assert sys_mode != ON "commit count jumped while the read side samples it";
  end;
  commit_pub := value;
end;

procedure publish_rd(value : count_t);
begin
  if value != rd_pub & value != next_count(rd_pub) then
    assert rx_mode != ON "read count jumped while the receive side samples it";
  end;
  rd_pub := value;
end;

-- RECEIVE SIDE STEPS

procedure rx_clear();
begin
  wr := 0;
  wr_index := 0;
  commit := 0;
  rd_s1 := 0;
  rd_s2 := 0;
  write_seq := 0;
  if sys_mode = ON & read_lag < 2 then
    read_lag := read_lag + 1;
  end;
  for i : index_t do
    if line_state[i] = WRITTEN | (line_state[i] = COMMITTED & sys_mode != ON) then
      line_state[i] := FREE;
      undefine line_seq[i];
      undefine line_age[i];
    elsif line_state[i] = COMMITTED & line_age[i] < 2 then
      line_age[i] := line_age[i] + 1;
    end;
  end;
end;

-- A side that leaves REQ has moved no data, so the low it saw before raising still stands.
procedure rx_enter_off(ack_low : boolean);
begin
  rx_seen := rx_mode = REQ | ack_low;
  rx_mode := OFF;
  rx_hold := 0;
  rx_clear();
  if CLEAR_AT_ENTRY | rx_seen then
    publish_commit(0);
  end;
end;

procedure rx_datapath(write : boolean; close : boolean);
var fill : count_t;
begin
  fill := (wr + COUNT_MOD - rd_s2) % COUNT_MOD;

  if write & fill < LINES then
    assert line_state[wr_index] != COMMITTED "receive side overwrites a committed line";
    line_state[wr_index] := WRITTEN;
    line_seq[wr_index] := write_seq;
    line_age[wr_index] := 0;
    write_seq := (write_seq + 1) % SEQ_MOD;
    wr := next_count(wr);
    wr_index := next_index(wr_index);
  end;

  if commit_pub != commit then
    publish_commit(next_count(commit_pub));
  end;

  if close then
    commit := wr;
    for i : index_t do
      if line_state[i] = WRITTEN then
        line_state[i] := COMMITTED;
      end;
    end;
  end;

  rd_s2 := rd_s1;
  rd_s1 := rd_pub;
end;

ruleset slip : boolean; write : boolean; close : boolean do
rule "rx_clk edge"
  rx_clk_on & (FREE_RATE | lead < LEAD) & (!slip | !quiet) & (DATA | (!write & !close))
==>
var ack_low : boolean;
var local_off : boolean;
begin
  if !FREE_RATE then
    lead := lead + 1;
  end;

  if clock_age < SETTLE then
    clock_age := clock_age + 1;
  end;
  if rx_div = TOGGLE_DIV - 1 then
    rx_div := 0;
    rx_toggle := !rx_toggle;
  else
    rx_div := rx_div + 1;
  end;

  local_off := rx_rst | slip;
  ack_low := !ack_s2;
  if LEVEL_SYNC_RESET & rx_rst then
    ack_s1 := false;
    ack_s2 := false;
  else
    ack_s2 := ack_s1;
    ack_s1 := sys_mode != OFF;
  end;

  switch rx_mode
  case OFF:
    if ack_low then
      rx_seen := true;
      publish_commit(0);
    end;
    if rx_hold < RX_HOLD then
      rx_hold := rx_hold + 1;
    end;
    if rx_seen & rx_hold = RX_HOLD & !local_off then
      rx_mode := REQ;
      rx_hold := 0;
    end;
  -- REQ times out while ack stays low, so that the read side gets a fresh low to see
  case REQ:
    if local_off | (ack_low & rx_hold = RX_HOLD) then
      rx_enter_off(ack_low);
    elsif !ack_low then
      rx_mode := ON;
    elsif rx_hold < RX_HOLD then
      rx_hold := rx_hold + 1;
    end;
  case ON:
    if local_off | ack_low then
      rx_enter_off(ack_low);
    else
      rx_datapath(write, close);
    end;
  end;
end;
end;

-- READ SIDE STEPS

procedure sys_clear();
begin
  rd := 0;
  rd_index := 0;
  commit_s1 := 0;
  commit_s2 := 0;
  read_seq := 0;
  undefine read_lag;
  for i : index_t do
    if line_state[i] = COMMITTED & sys_mode = ON then
      line_state[i] := FREE;
      undefine line_seq[i];
      undefine line_age[i];
    end;
  end;
end;

procedure sys_enter_off(req_low : boolean);
begin
  sys_seen := sys_mode = REQ | req_low;
  sys_clear();
  sys_mode := OFF;
  sys_hold := 0;
  if CLEAR_AT_ENTRY | sys_seen then
    publish_rd(0);
  end;
end;

procedure sys_datapath(read : boolean);
var available : count_t;
begin
  available := (commit_s2 + COUNT_MOD - rd) % COUNT_MOD;

  if read & available != 0 then
    assert line_state[rd_index] = COMMITTED "read side reads a line that is not committed";
    assert line_age[rd_index] = read_lag "read side reads a line of a later receive session";
    assert line_seq[rd_index] = read_seq "read side reads out of order";
    line_state[rd_index] := FREE;
    undefine line_seq[rd_index];
    undefine line_age[rd_index];
    read_seq := (read_seq + 1) % SEQ_MOD;
    rd := next_count(rd);
    rd_index := next_index(rd_index);
  end;

  if rd_pub != rd then
    publish_rd(next_count(rd_pub));
  end;

  commit_s2 := commit_s1;
  commit_s1 := commit_pub;
end;

ruleset read : boolean do
rule "sys_clk edge"
  (FREE_RATE | !rx_clk_on | lead > -LEAD) & (DATA | !read)
==>
var req_low : boolean;
var local_loss : boolean;
begin
  if !FREE_RATE & rx_clk_on then
    lead := lead - 1;
  end;
  if !rx_clk_on & stop_age < MONITOR_LIMIT then
    stop_age := stop_age + 1;
  end;

  -- rx_clk monitor
  if toggle_s2 = toggle_last then
    if monitor < MONITOR_LIMIT then
      monitor := monitor + 1;
      assert monitor < MONITOR_LIMIT | !rx_clk_on | clock_age < SETTLE | FREE_RATE
        "rx_clk monitor fires on a running clock";
    end;
  else
    monitor := 0;
  end;
  toggle_last := toggle_s2;
  toggle_s2 := toggle_s1;
  toggle_s1 := rx_toggle;

  -- the monitor leaves reset reporting a stopped clock until it sees a toggle
  if sys_rst then
    monitor := MONITOR_LIMIT;
  end;
  local_loss := sys_rst | !sys_en | stopped();
  req_low := !req_s2;
  if LEVEL_SYNC_RESET & sys_rst then
    req_s1 := false;
    req_s2 := false;
  else
    req_s2 := req_s1;
    req_s1 := rx_mode != OFF;
  end;

  switch sys_mode
  case OFF:
    if req_low then
      sys_seen := true;
      publish_rd(0);
    end;
    if stopped() then
      sys_hold := 0;
    elsif sys_hold < SYS_HOLD then
      sys_hold := sys_hold + 1;
    end;
    if sys_seen & sys_hold = SYS_HOLD & !local_loss then
      sys_mode := REQ;
      sys_hold := 0;
    end;
  case REQ:
    if local_loss | (req_low & sys_hold = SYS_HOLD) then
      sys_enter_off(req_low);
    elsif !req_low then
      sys_mode := ON;
      read_lag := 0;
    elsif sys_hold < SYS_HOLD then
      sys_hold := sys_hold + 1;
    end;
  case ON:
    if local_loss | req_low then
      sys_enter_off(req_low);
    else
      sys_datapath(read);
    end;
  end;
end;
end;

-- ENVIRONMENT

rule "toggle rx reset"
  !quiet
==>
begin
  rx_rst := !rx_rst;
end;

rule "toggle sys reset"
  !quiet
==>
begin
  sys_rst := !sys_rst;
end;

rule "toggle ENABLE"
  !quiet
==>
begin
  sys_en := !sys_en;
end;

rule "stop rx_clk"
  !quiet & rx_clk_on
==>
begin
  rx_clk_on := false;
  stop_age := 0;
end;

-- Stops shorter than the monitor window are not modelled; the rate bound stands in for them.
rule "restart rx_clk"
  !rx_clk_on & stop_age = MONITOR_LIMIT
==>
begin
  rx_clk_on := true;
  clock_age := 0;
  stop_age := 0;
end;

rule "release everything"
  !quiet & rx_clk_on
==>
begin
  quiet := true;
  rx_rst := false;
  sys_rst := false;
  sys_en := true;
end;

-- POWER-UP

startstate
begin
  rx_rst := true;
  sys_rst := true;
  rx_clk_on := true;
  sys_en := true;
  quiet := false;
  lead := 0;
  clock_age := 0;
  stop_age := 0;

  rx_mode := OFF;
  rx_seen := false;
  rx_hold := 0;
  ack_s1 := false;
  ack_s2 := false;
  wr := 0;
  wr_index := 0;
  commit := 0;
  commit_pub := 0;
  rd_s1 := 0;
  rd_s2 := 0;
  rx_div := 0;
  rx_toggle := false;

  sys_mode := OFF;
  sys_seen := false;
  sys_hold := 0;
  req_s1 := false;
  req_s2 := false;
  rd := 0;
  rd_index := 0;
  rd_pub := 0;
  commit_s1 := 0;
  commit_s2 := 0;
  toggle_s1 := false;
  toggle_s2 := false;
  toggle_last := false;
  monitor := MONITOR_LIMIT;

  for i : index_t do
    line_state[i] := FREE;
    undefine line_seq[i];
    undefine line_age[i];
  end;
  write_seq := 0;
  read_seq := 0;
  undefine read_lag;
end;

-- PROPERTIES

function rx_may_write(i : index_t) : boolean;
var fill : count_t;
begin
  fill := (wr + COUNT_MOD - rd_s2) % COUNT_MOD;
  return rx_mode = ON & fill < LINES & (i + LINES - wr_index) % LINES < LINES - fill;
end;

function sys_may_read(i : index_t) : boolean;
begin
  return sys_mode = ON & (i + LINES - rd_index) % LINES < (commit_s2 + COUNT_MOD - rd) % COUNT_MOD;
end;

invariant "a line is never writable by one side and readable by the other"
  forall i : index_t do !(rx_may_write(i) & sys_may_read(i)) end;

invariant "the read side never sees more committed lines than the region holds"
  sys_mode != ON | (commit_s2 + COUNT_MOD - rd) % COUNT_MOD <= LINES;

liveness "both sides get back online once released"
  !CHECK_LIVE | (quiet & rx_mode = ON & sys_mode = ON);
