-- ============================================================================
-- pipeline.m    Exchange tracker pipeline, cycle by cycle
-- ============================================================================

const
  BANKS     : 2;
  EXCHANGES : 3;
  ENTRIES   : 1;
  SEQ_CNTS  : 2;

  -- NO_OP, OPEN, CLOSE, ABORT and SCAN of exchange 0, OPEN of exchange 1,
  -- QEXPIRE of each entry
  LANE_CHOICES : 6 + ENTRIES;

  -- 0 as specified; 1 keeps only the same-cycle bank exclusion
  ISSUE_RULE  : 0;

  -- 5 as specified; 6 puts a register between the S4 result and the write pins
  WRITE_STAGE : 5;

type
  exchange_t : 0..EXCHANGES-1;
  bank_t     : 0..BANKS-1;
  entry_t    : 0..ENTRIES-1;
  seq_t      : 0..SEQ_CNTS-1;
  result_t   : 5..6;

  lane_t     : enum { HEADER_LANE, SECOND_LANE };
  recovery_t : enum { NONE, ABORT_DUE, ABORTED };
  kind_t     : enum { NO_OP, OPEN, CLOSE, ABORT, SCAN, QEXPIRE };
  verdict_t  : enum { DELIVER, DROP, HOLD };

  -- state word and bitmap of one exchange, reduced to what ordering needs
  word_t : record
    open     : boolean;
    recovery : recovery_t;
    received : array [seq_t] of boolean;
  end;

  -- header in S2, S3 or S4; data is the bank read in S3 and the merge in S4
  header_op_t : record
    valid     : boolean;
    x         : exchange_t;
    seq       : seq_t;
    hit       : boolean;
    must_drop : boolean;
    loop      : boolean;
    data      : word_t;
  end;

  -- second-lane op in S3 or S4; target is the exchange, or the entry of QEXPIRE
  lane_op_t : record
    kind   : kind_t;
    target : exchange_t;
    loop   : boolean;
    data   : word_t;
  end;

  -- S4 result in S5 or S6
  result_reg_t : record
    valid : boolean;
    x     : exchange_t;
    write : boolean;
    word  : word_t;
  end;

  entry_state_t : record
    valid : boolean;
    x     : exchange_t;
  end;

var
  -- pipeline registers
  s1_valid : boolean;
  s1_x     : exchange_t;
  header   : array [2..4] of header_op_t;
  lane     : array [3..4] of lane_op_t;
  result   : array [lane_t] of array [result_t] of result_reg_t;

  -- state banks and qualifier table
  bank  : array [exchange_t] of word_t;
  table : array [entry_t] of entry_state_t;

  -- serial reference, one op at a time in S2 order
  serial : array [exchange_t] of word_t;

  -- abort committed and exchange not closed or opened since
  abort_live : array [exchange_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(x : exchange_t) : bank_t;
begin
  return x % BANKS;
end;

function bank_op(kind : kind_t) : boolean;
begin
  return kind = OPEN | kind = CLOSE | kind = ABORT | kind = SCAN;
end;

function same_word(var a : word_t; var b : word_t) : boolean;
begin
  if a.open != b.open then
    return false;
  endif;
  if !a.open then
    return true;
  endif;
  return a.recovery = b.recovery
         & forall k : seq_t do a.received[k] = b.received[k] endforall;
end;

function held(x : exchange_t) : boolean;
begin
  return exists i : entry_t do table[i].valid & table[i].x = x endexists;
end;

function has_free() : boolean;
begin
  return exists i : entry_t do !table[i].valid endexists;
end;

procedure allocate(x : exchange_t);
var chosen : 0..ENTRIES;
begin
  chosen := ENTRIES;
  for i : entry_t do
    if chosen = ENTRIES & !table[i].valid then
      chosen := i;
    endif;
  endfor;
  assert chosen < ENTRIES "abort committed without a free qualifier entry";
  table[chosen].valid := true;
  table[chosen].x := x;
end;

procedure release(i : entry_t);
begin
  table[i].valid := false;
  undefine table[i].x;
end;

procedure close_word(var w : word_t);
begin
  undefine w;
  w.open := false;
end;

procedure clear_header(s : 2..4);
begin
  undefine header[s];
  header[s].valid := false;
end;

procedure clear_lane(s : 3..4);
begin
  undefine lane[s];
  lane[s].kind := NO_OP;
end;

procedure clear_result(l : lane_t; d : result_t);
begin
  undefine result[l][d];
  result[l][d].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Op semantics, shared by the pipeline and the serial reference
-- ----------------------------------------------------------------------------

-- qualifier match, not tracked, aborted, duplicate, or a new SEQ_CNT
procedure judge_header(var w : word_t; hit : boolean; c : seq_t;
                       var write : boolean; var verdict : verdict_t);
begin
  write := false;
  if hit then
    verdict := DROP;
  elsif !w.open then
    verdict := DELIVER;
  elsif w.recovery = ABORTED then
    verdict := DROP;
  elsif w.received[c] then
    verdict := DROP;
  else
    if c = 0 | w.received[0] then
      verdict := DELIVER;
    else
      verdict := HOLD;
    endif;
    w.received[c] := true;
    write := true;
  endif;
end;

-- bank op of the second lane; free tells whether a qualifier entry is free
procedure run_command(var w : word_t; kind : kind_t; free : boolean;
                      var write : boolean; var commit : boolean);
begin
  write := false;
  commit := false;
  switch kind
  case OPEN:
    w.open := true;
    w.recovery := NONE;
    for k : seq_t do
      w.received[k] := false;
    endfor;
    write := true;
  case CLOSE:
    if w.open then
      close_word(w);
      write := true;
    endif;
  case ABORT:
    if w.open & w.recovery = NONE then
      w.recovery := ABORT_DUE;
      write := true;
    endif;
  case SCAN:
    -- ABORT_DUE, or E_D_TOV expired, which every scan is taken to find
    if w.open & w.recovery != ABORTED then
      if free then
        w.recovery := ABORTED;
        write := true;
        commit := true;
      elsif w.recovery = NONE then
        w.recovery := ABORT_DUE;
        write := true;
      endif;
    endif;
  else
    error "not a bank op";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Second-lane issue rule
-- ----------------------------------------------------------------------------

function may_issue(kind : kind_t; target : exchange_t) : boolean;
begin
  switch kind
  case NO_OP:
    return true;
  case QEXPIRE:
    -- entry masked while its QEXPIRE is in flight
    return table[target].valid
           & !(exists s : 3..4 do lane[s].kind = QEXPIRE & lane[s].target = target endexists);
  else
    -- not the header's bank in this cycle
    if header[2].valid & bank_of(header[2].x) = bank_of(target) then
      return false;
    endif;
    -- not the header's exchange in the cycles before and after
    if ISSUE_RULE = 0 then
      if s1_valid & s1_x = target then
        return false;
      endif;
      if header[3].valid & header[3].x = target then
        return false;
      endif;
    endif;
    return true;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- new_header is the exchange of the header sampled in this cycle (EXCHANGES
-- for none), c the SEQ_CNT of the header entering S2, kind and target the
-- second-lane op in S2.
procedure cycle(new_header : 0..EXCHANGES; c : seq_t; kind : kind_t; target : exchange_t);
var reads          : array [bank_t] of 0..2;
    writes         : array [bank_t] of 0..2;
    s4             : array [lane_t] of result_reg_t;
    w              : word_t;
    write          : boolean;
    commit         : boolean;
    verdict        : verdict_t;
    serial_write   : boolean;
    serial_verdict : verdict_t;
    found          : boolean;
    committed      : 0..EXCHANGES;
    reopened       : 0..EXCHANGES;
begin
  -- port use
  for b : bank_t do
    reads[b] := 0;
    writes[b] := 0;
  endfor;
  if header[2].valid then
    reads[bank_of(header[2].x)] := reads[bank_of(header[2].x)] + 1;
  endif;
  if bank_op(kind) then
    reads[bank_of(target)] := reads[bank_of(target)] + 1;
  endif;
  for l : lane_t do
    if result[l][WRITE_STAGE].valid & result[l][WRITE_STAGE].write then
      writes[bank_of(result[l][WRITE_STAGE].x)] := writes[bank_of(result[l][WRITE_STAGE].x)] + 1;
    endif;
  endfor;
  for b : bank_t do
    assert reads[b] <= 1 "two reads of one bank in a cycle";
    assert writes[b] <= 1 "two writes of one bank in a cycle";
  endfor;

  -- S4, header lane
  undefine s4;
  s4[HEADER_LANE].valid := false;
  s4[SECOND_LANE].valid := false;
  if header[4].valid then
    if header[4].loop then
      w := result[HEADER_LANE][5].word;
    else
      w := header[4].data;
    endif;
    assert same_word(w, serial[header[4].x]) "header S4 state differs from the serial order";
    judge_header(w, header[4].hit, header[4].seq, write, verdict);
    judge_header(serial[header[4].x], header[4].hit, header[4].seq, serial_write, serial_verdict);
    assert verdict = serial_verdict "header verdict differs from the serial order";
    assert !header[4].must_drop | verdict = DROP "header after the commit cycle not dropped";
    s4[HEADER_LANE].valid := true;
    s4[HEADER_LANE].x := header[4].x;
    s4[HEADER_LANE].write := write;
    s4[HEADER_LANE].word := w;
  endif;

  -- S4, second lane; the qualifier table changes at the end of this cycle
  committed := EXCHANGES;
  reopened := EXCHANGES;
  if lane[4].kind = QEXPIRE then
    assert table[lane[4].target].valid "QEXPIRE of a free entry";
    release(lane[4].target);
  elsif lane[4].kind != NO_OP then
    if lane[4].loop then
      w := result[SECOND_LANE][5].word;
    else
      w := lane[4].data;
    endif;
    assert same_word(w, serial[lane[4].target]) "second-lane S4 state differs from the serial order";
    run_command(serial[lane[4].target], lane[4].kind, has_free(), serial_write, commit);
    run_command(w, lane[4].kind, has_free(), write, commit);
    if commit then
      allocate(lane[4].target);
      committed := lane[4].target;
    endif;
    if lane[4].kind = OPEN | lane[4].kind = CLOSE then
      reopened := lane[4].target;
    endif;
    s4[SECOND_LANE].valid := true;
    s4[SECOND_LANE].x := lane[4].target;
    s4[SECOND_LANE].write := write;
    s4[SECOND_LANE].word := w;
  endif;

  -- S3, header lane: merge the 2- and 3-cycle-old writes of both lanes, youngest first
  if header[3].valid then
    found := false;
    for d := 5 to 6 do
      for m : lane_t do
        if !found & result[m][d].valid & result[m][d].write & result[m][d].x = header[3].x then
          header[3].data := result[m][d].word;
          found := true;
        endif;
      endfor;
    endfor;
    header[3].loop := header[4].valid & header[4].x = header[3].x;
    if header[3].loop then
      undefine header[3].data;
    endif;
    header[3].must_drop := abort_live[header[3].x];
  endif;

  -- S3, second lane
  if bank_op(lane[3].kind) then
    found := false;
    for d := 5 to 6 do
      for m : lane_t do
        if !found & result[m][d].valid & result[m][d].write & result[m][d].x = lane[3].target then
          lane[3].data := result[m][d].word;
          found := true;
        endif;
      endfor;
    endfor;
    lane[3].loop := bank_op(lane[4].kind) & lane[4].target = lane[3].target;
    if lane[3].loop then
      undefine lane[3].data;
    endif;
  endif;

  -- S2: read addresses sampled at the end of the cycle, before the writes.
  -- The S3 qualifier match is taken here, on the table that S3 will see.
  if header[2].valid then
    header[2].data := bank[header[2].x];
    header[2].hit := held(header[2].x);
  endif;

  -- bank writes on the clock edge
  for l : lane_t do
    if result[l][WRITE_STAGE].valid & result[l][WRITE_STAGE].write then
      bank[result[l][WRITE_STAGE].x] := result[l][WRITE_STAGE].word;
    endif;
  endfor;

  -- shift
  for l : lane_t do
    result[l][6] := result[l][5];
    result[l][5] := s4[l];
  endfor;
  header[4] := header[3];
  header[3] := header[2];
  clear_header(2);
  if s1_valid then
    header[2].valid := true;
    header[2].x := s1_x;
    header[2].seq := c;
  endif;
  if new_header < EXCHANGES then
    s1_valid := true;
    s1_x := new_header;
  else
    s1_valid := false;
    undefine s1_x;
  endif;
  lane[4] := lane[3];
  clear_lane(3);
  if kind != NO_OP then
    lane[3].kind := kind;
    lane[3].target := target;
    if bank_op(kind) then
      lane[3].data := bank[target];
    endif;
  endif;

  -- abort_live follows the S4 order, which is the S2 order
  if committed < EXCHANGES then
    abort_live[committed] := true;
  endif;
  if reopened < EXCHANGES then
    abort_live[reopened] := false;
  endif;

  -- Idle registers are undefined so that they add no states: bank data that
  -- a forward will replace, results that neither write nor feed a loop or a
  -- merge, and S6 copies that no S3 op will read.
  for d := 5 to 6 do
    for m : lane_t do
      if result[m][d].valid & result[m][d].write then
        if header[3].valid & header[3].x = result[m][d].x then
          undefine header[3].data;
        endif;
        if bank_op(lane[3].kind) & lane[3].target = result[m][d].x then
          undefine lane[3].data;
        endif;
      endif;
    endfor;
  endfor;
  if result[HEADER_LANE][5].valid & !result[HEADER_LANE][5].write
     & !(header[4].valid & header[4].loop) then
    clear_result(HEADER_LANE, 5);
  endif;
  if result[SECOND_LANE][5].valid & !result[SECOND_LANE][5].write
     & !(bank_op(lane[4].kind) & lane[4].loop) then
    clear_result(SECOND_LANE, 5);
  endif;
  for m : lane_t do
    if result[m][6].valid
       & !(result[m][6].write & WRITE_STAGE = 6)
       & !(result[m][6].write
           & (header[3].valid & header[3].x = result[m][6].x
              | bank_op(lane[3].kind) & lane[3].target = result[m][6].x)) then
      clear_result(m, 6);
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start: banks cleared by the reset sweep
-- ----------------------------------------------------------------------------

startstate "after the reset sweep and an OPEN of exchange 2"
begin
  s1_valid := false;
  undefine s1_x;
  for s := 2 to 4 do
    clear_header(s);
  endfor;
  for s := 3 to 4 do
    clear_lane(s);
  endfor;
  for l : lane_t do
    for d : result_t do
      clear_result(l, d);
    endfor;
  endfor;
  for x : exchange_t do
    close_word(bank[x]);
    close_word(serial[x]);
    abort_live[x] := false;
  endfor;
  bank[2].open := true;
  bank[2].recovery := NONE;
  for k : seq_t do
    bank[2].received[k] := false;
  endfor;
  serial[2] := bank[2];
  for i : entry_t do
    release(i);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Cycle: a header or none, and a second-lane op or none
-- ----------------------------------------------------------------------------

-- Headers go to the two exchanges of bank 0, and SEQ_CNT 1 to exchange 0
-- only. Exchange 0 takes every second-lane op, exchange 1 OPEN only, and
-- exchange 2 is open from the start.
function choice_header(h : 0..2) : 0..EXCHANGES;
begin
  switch h
  case 0: return 0;
  case 1: return 2;
  else    return EXCHANGES;
  endswitch;
end;

function choice_kind(i : 0..LANE_CHOICES-1) : kind_t;
begin
  switch i
  case 0:    return NO_OP;
  case 1, 5: return OPEN;
  case 2:    return CLOSE;
  case 3:    return ABORT;
  case 4:    return SCAN;
  else       return QEXPIRE;
  endswitch;
end;

function choice_target(i : 0..LANE_CHOICES-1) : exchange_t;
begin
  switch i
  case 5: return 1;
  else
    if i >= 6 then
      return i - 6;
    endif;
    return 0;
  endswitch;
end;

ruleset header_choice : 0..2 do
  ruleset c : seq_t do
    ruleset choice : 0..LANE_CHOICES-1 do
      rule "cycle"
        (c = 0 | s1_valid & s1_x = 0)
        & may_issue(choice_kind(choice), choice_target(choice))
      ==>
      begin
        cycle(choice_header(header_choice), c, choice_kind(choice), choice_target(choice));
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "bank holds the serial state when no write is pending"
  forall x : exchange_t do
    (!exists l : lane_t do
        exists d : result_t do
          d <= WRITE_STAGE & result[l][d].valid & result[l][d].write & result[l][d].x = x
        endexists
      endexists)
    -> same_word(bank[x], serial[x])
  endforall;

cover "header lane S4 loop taken"
  header[4].valid & header[4].loop;

cover "second lane S4 loop taken"
  bank_op(lane[4].kind) & lane[4].loop;

cover "second-lane write forwarded to a header"
  header[3].valid
  & exists d : result_t do
      result[SECOND_LANE][d].valid & result[SECOND_LANE][d].write
      & result[SECOND_LANE][d].x = header[3].x
    endexists;

cover "header write forwarded to the second lane"
  bank_op(lane[3].kind)
  & exists d : result_t do
      result[HEADER_LANE][d].valid & result[HEADER_LANE][d].write
      & result[HEADER_LANE][d].x = lane[3].target
    endexists;

cover "write of another exchange of the bank in flight at a header S3"
  header[3].valid
  & exists d : result_t do
      exists m : lane_t do
        result[m][d].valid & result[m][d].write & result[m][d].x != header[3].x
        & bank_of(result[m][d].x) = bank_of(header[3].x)
      endexists
    endexists;

cover "header after the commit cycle"
  header[4].valid & header[4].must_drop;

cover "abort stays due with the table full"
  bank[0].open & bank[0].recovery = ABORT_DUE & !has_free();
