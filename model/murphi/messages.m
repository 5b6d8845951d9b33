-- ============================================================================
-- messages.m    Recovery engine message ordering and replay
-- ============================================================================

const
  EXCHANGES  : 2;
  ENTRIES    : 2;
  SEQ_FRAMES : 3;
  IN_FLIGHT  : 2;
  RA_TOV     : 1;

  -- A reply must arrive within R_A_TOV of the request that caused it.
  -- false counts R_A_TOV from each frame's own transmission instead.
  ROUND_TRIP : true;

type
  exchange_t  : scalarset(EXCHANGES);
  entry_t     : 0..ENTRIES-1;
  seq_t       : 0..SEQ_FRAMES-1;
  age_t       : 0..RA_TOV;
  entry_age_t : 0..RA_TOV+1;
  count_t     : 0..IN_FLIGHT;

  recovery_t     : enum { NONE, ABORT_DUE, ABORTED };
  qualifier_t    : enum { ABTS_SENT, REC_DUE, REC_SENT, QUALIFIED };
  control_kind_t : enum { CONTROL_IDLE, ABTS, BA_ACC, REC, LS_ACC };
  verdict_t      : enum { DELIVER, DROP, HOLD };

  -- state word, fields that ordering needs
  exchange_state_t : record
    open       : boolean;
    recovery   : recovery_t;
    seq_active : boolean;
    base       : seq_t;
    high       : seq_t;
    received   : array [seq_t] of boolean;
    gap        : boolean;
  end;

  entry_state_t : record
    valid    : boolean;
    state    : qualifier_t;
    exchange : exchange_t;
    age      : entry_age_t;
  end;

  -- data frames of one exchange in the fabric, counted by age; late ones
  -- were still in flight, or were sent, after the abort committed
  frames_t : record
    current : count_t;
    late    : count_t;
  end;

  -- BLS or ELS frame of one qualifier entry: ABTS, BA_ACC, REC, LS_ACC
  control_t : record
    kind     : control_kind_t;
    exchange : exchange_t;
    age      : age_t;
  end;

var
  -- engine
  tracker   : array [exchange_t] of exchange_state_t;
  qualifier : array [entry_t] of entry_state_t;

  -- fabric
  data : array [exchange_t] of array [age_t] of frames_t;
  control : array [entry_t] of control_t;

  -- remote port
  remote_active : array [exchange_t] of boolean;
  remote_sent   : array [exchange_t] of 0..SEQ_FRAMES;

  -- firmware knowledge and checker state
  committed      : array [exchange_t] of boolean;
  remote_stopped : array [exchange_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held(x : exchange_t) : boolean;
begin
  return exists i : entry_t do qualifier[i].valid & qualifier[i].exchange = x endexists;
end;

function in_flight(x : exchange_t) : 0..IN_FLIGHT*(RA_TOV+1)*2;
var total : 0..IN_FLIGHT*(RA_TOV+1)*2;
begin
  total := 0;
  for a : age_t do
    total := total + data[x][a].current + data[x][a].late;
  endfor;
  return total;
end;

function current_frames(x : exchange_t) : boolean;
begin
  return exists a : age_t do data[x][a].current > 0 endexists;
end;

procedure clear_frames(x : exchange_t);
begin
  for a : age_t do
    data[x][a].current := 0;
    data[x][a].late := 0;
  endfor;
end;

procedure clear_control(i : entry_t);
begin
  control[i].kind := CONTROL_IDLE;
  undefine control[i].exchange;
  undefine control[i].age;
end;

procedure free_entry(i : entry_t);
begin
  qualifier[i].valid := false;
  undefine qualifier[i].state;
  undefine qualifier[i].exchange;
  undefine qualifier[i].age;
end;

procedure close_exchange(x : exchange_t);
begin
  undefine tracker[x];
  tracker[x].open := false;
  remote_active[x] := false;
  undefine remote_sent[x];
  undefine committed[x];
  undefine remote_stopped[x];
end;

-- ----------------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------------

-- Window tracking as the verdict rules give it, with the window wider than
-- the sequence so that count-only fallback never starts.
procedure track(x : exchange_t; c : seq_t; var verdict : verdict_t);
var offset     : seq_t;
    first_zero : 0..SEQ_FRAMES;
begin
  if !tracker[x].seq_active then
    tracker[x].seq_active := true;
    tracker[x].base := c;
    tracker[x].high := c;
    for k : seq_t do
      tracker[x].received[k] := (k = 0);
    endfor;
    tracker[x].gap := false;
    verdict := DELIVER;
    return;
  endif;

  -- before the base: taken as a duplicate
  if c < tracker[x].base then
    cover c < tracker[x].base "earlier SEQ_CNT after the base";
    verdict := DROP;
    return;
  endif;

  offset := c - tracker[x].base;
  if tracker[x].received[offset] then
    verdict := DROP;
    return;
  endif;

  first_zero := SEQ_FRAMES;
  for k : seq_t do
    if first_zero = SEQ_FRAMES & !tracker[x].received[k] then
      first_zero := k;
    endif;
  endfor;
  if offset = first_zero then
    verdict := DELIVER;
  else
    verdict := HOLD;
  endif;

  tracker[x].received[offset] := true;
  if c > tracker[x].high then
    tracker[x].high := c;
  endif;
  tracker[x].gap := exists k : seq_t do
                      k < tracker[x].high - tracker[x].base & !tracker[x].received[k]
                    endexists;
end;

procedure judge_frame(x : exchange_t; c : seq_t; late : boolean);
var verdict : verdict_t;
begin
  if held(x) then
    verdict := DROP;
  elsif !tracker[x].open then
    verdict := DELIVER;
  elsif tracker[x].recovery = ABORTED then
    verdict := DROP;
  else
    track(x, c, verdict);
  endif;
  assert !late | verdict = DROP "frame delivered after its abort was committed";
end;

procedure commit_abort(x : exchange_t);
var chosen : 0..ENTRIES;
begin
  chosen := ENTRIES;
  for i : entry_t do
    if chosen = ENTRIES & !qualifier[i].valid then
      chosen := i;
    endif;
  endfor;
  assert chosen < ENTRIES "abort committed without a free qualifier entry";
  assert control[chosen].kind = CONTROL_IDLE "reserved ELS ID reused while a reply to it can arrive";

  qualifier[chosen].valid := true;
  qualifier[chosen].state := ABTS_SENT;
  qualifier[chosen].exchange := x;
  qualifier[chosen].age := 0;
  tracker[x].recovery := ABORTED;
  control[chosen].kind := ABTS;
  control[chosen].exchange := x;
  control[chosen].age := 0;

  -- frames already in the fabric now arrive after the commit
  committed[x] := true;
  for a : age_t do
    data[x][a].late := data[x][a].late + data[x][a].current;
    data[x][a].current := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "all exchanges closed"
begin
  for x : exchange_t do
    close_exchange(x);
    clear_frames(x);
  endfor;
  for i : entry_t do
    free_entry(i);
    clear_control(i);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Firmware commands
-- ----------------------------------------------------------------------------

ruleset x : exchange_t do

  -- A local ID is reused only after RECOVERY_DONE and after the frames of its
  -- last normal use are gone.
  rule "OPEN"
    !tracker[x].open & !held(x) & !current_frames(x)
  ==>
  begin
    tracker[x].open := true;
    tracker[x].recovery := NONE;
    tracker[x].seq_active := false;
    remote_active[x] := true;
    remote_sent[x] := 0;
    committed[x] := false;
    remote_stopped[x] := false;
  end;

  -- An aborted exchange is closed only once the remote is known to have
  -- stopped (BA_ACC_RECEIVED, or link recovery). An exchange with an abort
  -- due is not closed, so that the due abort has to commit.
  rule "CLOSE"
    tracker[x].open & tracker[x].recovery != ABORT_DUE
    & (!committed[x] | remote_stopped[x])
  ==>
  begin
    close_exchange(x);
  end;

  rule "ABORT"
    tracker[x].open & tracker[x].recovery = NONE
  ==>
  begin
    tracker[x].recovery := ABORT_DUE;
  end;

  -- Link recovery after RECOVERY_DONE without a BA_ACC. It stops the remote,
  -- and frames of the old login are discarded ahead of the engine.
  rule "link recovery"
    tracker[x].open & committed[x] & !remote_stopped[x] & !held(x)
  ==>
  begin
    remote_active[x] := false;
    clear_frames(x);
    remote_stopped[x] := true;
  end;

  -- The LS_ACC of a firmware RRQ carries a firmware ELS ID, which is not
  -- reserved, so the header is not tracked and nothing changes.
  rule "LS_ACC of firmware RRQ arrives"
    tracker[x].open & committed[x] & remote_stopped[x]
  ==>
  begin
  end;

end;

-- ----------------------------------------------------------------------------
-- Timeout scanner and qualifier ops
-- ----------------------------------------------------------------------------

ruleset x : exchange_t do

  -- ABORT_DUE, or E_D_TOV expired on a sequence with a gap
  rule "scan commits abort"
    tracker[x].open
    & (tracker[x].recovery = ABORT_DUE
       | (tracker[x].recovery = NONE & tracker[x].seq_active & tracker[x].gap))
  ==>
  begin
    if exists i : entry_t do !qualifier[i].valid endexists then
      commit_abort(x);
    else
      tracker[x].recovery := ABORT_DUE;
    endif;
  end;

end;

ruleset i : entry_t do

  rule "QSEND pushes REC"
    qualifier[i].valid & qualifier[i].state = REC_DUE
  ==>
  begin
    assert control[i].kind = CONTROL_IDLE "REC sent while the reserved ELS ID is busy";
    control[i].kind := REC;
    control[i].exchange := qualifier[i].exchange;
    control[i].age := 0;
    qualifier[i].state := REC_SENT;
    qualifier[i].age := 0;
  end;

  rule "QEXPIRE frees entry"
    qualifier[i].valid & qualifier[i].age = RA_TOV + 1
  ==>
  begin
    free_entry(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Remote port and fabric
-- ----------------------------------------------------------------------------

ruleset x : exchange_t do

  rule "remote sends data frame"
    remote_active[x] & in_flight(x) < IN_FLIGHT
  ==>
  var age : age_t;
  begin
    -- sent before the ABTS reached the remote
    age := 0;
    if ROUND_TRIP then
      for i : entry_t do
        if control[i].kind = ABTS & control[i].exchange = x then
          age := control[i].age;
        endif;
      endfor;
    endif;

    if committed[x] then
      data[x][age].late := data[x][age].late + 1;
    else
      data[x][age].current := data[x][age].current + 1;
    endif;

    remote_sent[x] := remote_sent[x] + 1;
    if remote_sent[x] = SEQ_FRAMES then
      remote_active[x] := false;
    endif;
  end;

  ruleset a : age_t do

    rule "fabric duplicates data frame"
      data[x][a].current + data[x][a].late > 0 & in_flight(x) < IN_FLIGHT
    ==>
    begin
      if data[x][a].current > 0 then
        data[x][a].current := data[x][a].current + 1;
      else
        data[x][a].late := data[x][a].late + 1;
      endif;
    end;

    rule "fabric loses data frame"
      data[x][a].current > 0
    ==>
    begin
      data[x][a].current := data[x][a].current - 1;
    end;

    -- any SEQ_CNT already sent: in order, out of order or duplicate
    ruleset c : seq_t do

      rule "data frame arrives"
        data[x][a].current > 0 & (tracker[x].open & c < remote_sent[x] | !tracker[x].open & c = 0)
      ==>
      begin
        data[x][a].current := data[x][a].current - 1;
        judge_frame(x, c, false);
      end;

      rule "late data frame arrives"
        data[x][a].late > 0 & (tracker[x].open | c = 0)
      ==>
      begin
        data[x][a].late := data[x][a].late - 1;
        judge_frame(x, c, true);
      end;

    end;

  end;

end;

ruleset i : entry_t do

  rule "remote answers ABTS"
    control[i].kind = ABTS
  ==>
  begin
    remote_active[control[i].exchange] := false;
    control[i].kind := BA_ACC;
    if !ROUND_TRIP then
      control[i].age := 0;
    endif;
  end;

  rule "remote answers REC"
    control[i].kind = REC
  ==>
  begin
    control[i].kind := LS_ACC;
    if !ROUND_TRIP then
      control[i].age := 0;
    endif;
  end;

  rule "fabric loses BLS or ELS frame"
    control[i].kind != CONTROL_IDLE
  ==>
  begin
    clear_control(i);
  end;

  -- matched by the aborted exchange's local ID
  rule "BA_ACC arrives"
    control[i].kind = BA_ACC
  ==>
  var x : exchange_t;
  begin
    x := control[i].exchange;
    clear_control(i);
    assert held(x) "BA_ACC arrived after its qualifier entry was freed";
    assert qualifier[i].valid & qualifier[i].exchange = x "BA_ACC matched another qualifier entry";
    if qualifier[i].state = ABTS_SENT then
      qualifier[i].state := REC_DUE;
      if tracker[x].open then
        remote_stopped[x] := true;
      endif;
    endif;
  end;

  -- matched by the entry's reserved ELS ID
  rule "LS_ACC arrives"
    control[i].kind = LS_ACC
  ==>
  var x : exchange_t;
  begin
    x := control[i].exchange;
    clear_control(i);
    assert qualifier[i].valid "LS_ACC arrived after its qualifier entry was freed";
    assert qualifier[i].exchange = x "LS_ACC answers an earlier use of the reserved ELS ID";
    if qualifier[i].state = REC_SENT then
      qualifier[i].state := QUALIFIED;
    endif;
  end;

end;

-- ----------------------------------------------------------------------------
-- Time
-- ----------------------------------------------------------------------------

-- A frame still in the fabric at its R_A_TOV is lost at the tick.
rule "tick"
begin
  for x : exchange_t do
    for a := RA_TOV to 1 by -1 do
      data[x][a] := data[x][a - 1];
    endfor;
    data[x][0].current := 0;
    data[x][0].late := 0;
  endfor;

  for i : entry_t do
    if control[i].kind != CONTROL_IDLE then
      if control[i].age = RA_TOV then
        clear_control(i);
      else
        control[i].age := control[i].age + 1;
      endif;
    endif;
    if qualifier[i].valid & qualifier[i].age <= RA_TOV then
      qualifier[i].age := qualifier[i].age + 1;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "aborted exchange took a qualifier entry"
  forall x : exchange_t do
    tracker[x].open & tracker[x].recovery = ABORTED -> committed[x]
  endforall;

invariant "qualifier entry outlives its BLS and ELS frames"
  forall i : entry_t do
    control[i].kind != CONTROL_IDLE -> qualifier[i].valid & qualifier[i].exchange = control[i].exchange
  endforall;

-- reachable only with fewer entries than exchanges
cover "abort stays due with the table full"
  ENTRIES >= EXCHANGES
  | exists x : exchange_t do
      tracker[x].open & tracker[x].recovery = ABORT_DUE
      & forall i : entry_t do qualifier[i].valid endforall
    endexists;

liveness "qualifier entry 0 is freed"
  !qualifier[0].valid;

liveness "last qualifier entry is freed"
  !qualifier[ENTRIES-1].valid;

liveness "due abort commits"
  forall x : exchange_t do
    !(tracker[x].open & tracker[x].recovery = ABORT_DUE)
  endforall;
