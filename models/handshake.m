-- APB handshake between pclk and clk

const
  -- Fewest clk edges between two pclk edges (8.5 in the design). At 3 a
  -- presetn can clear TABLE_ADDR before the clk side captures the command.
  CLK_PER_PCLK: 4;

  -- Edges from a table issue to its response at the clk side (south engine)
  TABLE_LATENCY: 12;
  SLOT_PHASE: 0;

  -- Edges for other operations to leave the engine, shortened
  DRAIN: 3;

  -- Reset pulses after power-up, enough for a second clk reset behind the first
  CLK_RESETS: 2;
  PCLK_RESETS: 1;

  -- pclk edges that a transfer may wait, and that a clk reset may stay reported
  APB_BOUND: 20;
  REPORT_BOUND: 12;

  -- Variant switches, all true for the design as built
  ECHO_RESET_FLAG: true;
  WAIT_ONE_CYCLE: true;
  ORPHAN_REQUEST: true;
  NOTE_ABANDONED: true;
  DROP_WAITING_COMMAND: true;
  CAPTURE_ON_ARRIVAL: true;

  -- Parts of the fixed scheme, all false for the scheme as first built. The
  -- request carries the complement of the last answer's sequence bit, and
  -- only an answer with its own bit completes it.
  SEQUENCE_TAG: true;

  -- Raise a request only after it has been low for two pclk edges
  WAIT_BEFORE_RAISE: true;

  -- Ignore a request raised before presetn until it has been seen low
  IGNORE_AFTER_PRESET: true;

  -- Refuse a request not yet seen low since the clk reset
  REFUSE_UNTIL_LOW: true;

  -- Set false to look past the unstable result after a short clk reset
  CHECK_STABLE_RESULT: true;

type
  -- Whose access a register holds
  Tag: enum { CLEARED, OLD, CURRENT };
  Kind: enum { K_CONTROL, K_TABLE_READ, K_TABLE_WRITE };
  MasterState: enum { M_IDLE, M_SETUP, M_ACCESS };
  ClkState: enum { IDLE, TABLE_WAIT, TABLE_BUSY, ANSWER };

  -- A request level with its sequence bit, marked once the clk domain has
  -- been in reset while it was high
  Level: record
    high: boolean;
    crossed: boolean;
    sequence: 0..1;
  end;

  -- An acknowledge level with the number of its rise, modulo 2
  Acknowledge: record
    high: boolean;
    rise: 0..1;
  end;

  -- The sequence bit of the last answer, with the number of that answer
  Answer: record
    sequence: 0..1;
    rise: 0..1;
  end;

var
  -- Pins
  rst_n: boolean;
  presetn: boolean;
  clk_resets: 0..CLK_RESETS;
  pclk_resets: 0..PCLK_RESETS;
  clk_edges: 0..CLK_PER_PCLK;

  -- clk domain
  rst_sync: array [0..1] of boolean;
  clk_reset: boolean;
  open: boolean;
  phase: 0..1;
  drain: 0..DRAIN;
  table_left: 0..TABLE_LATENCY;
  request_sync: array [0..1] of Level;
  request_seen: boolean;
  low_seen: boolean;
  presetn_clk_sync: array [0..1] of boolean;
  preset_settled: boolean;
  answer_sequence: 0..1;
  echo_sync: array [0..1] of boolean;
  reset_flag: boolean;
  state: ClkState;
  ack: boolean;
  ack_rise: 0..1;
  abandoned: boolean;
  response_error: boolean;
  word: Tag;
  result_stable: boolean;
  table_write: boolean;
  table_tag: Tag;
  table_regs: Tag;
  table_crossed: boolean;

  -- pclk domain
  presetn_sync: array [0..1] of boolean;
  master: MasterState;
  kind: Kind;
  active: boolean;
  pready_q: boolean;
  pslverr: boolean;
  prdata: Tag;
  regs: Tag;
  pending: boolean;
  orphan: boolean;
  request: Level;
  request_kind: Kind;
  request_tag: Tag;
  ack_sync: array [0..1] of Acknowledge;
  answer_sync: array [0..1] of Answer;
  request_low: array [0..1] of boolean;
  status_sync: array [0..1] of boolean;

  -- Bookkeeping of the current access, never reset
  executions: 0..1;
  reset_met: boolean;
  abandoned_now: boolean;
  abandoned_before: boolean;
  wait_edges: 0..APB_BOUND;
  report_edges: 0..REPORT_BOUND;

function TableKind(k: Kind): boolean;
begin
  return k = K_TABLE_READ | k = K_TABLE_WRITE;
end;

-- A clk reset, or its report through STATUS, is still on its way
function ResetInTransit(): boolean;
begin
  return !rst_n | !rst_sync[0] | !rst_sync[1] | clk_reset | reset_flag
    | status_sync[0] | status_sync[1] | echo_sync[0] | echo_sync[1];
end;

function Age(t: Tag): Tag;
begin
  return t = CURRENT ? OLD : t;
end;

procedure Track();
begin
  if master != M_IDLE & ResetInTransit() then
    reset_met := true;
  end;
end;

-- Mark every raised level while the clk domain is in reset
procedure MarkCrossed();
begin
  if request.high then
    request.crossed := true;
  end;
  for i: 0..1 do
    if request_sync[i].high then
      request_sync[i].crossed := true;
    end;
  end;
end;

-- Note that a command has taken effect in the clk domain
procedure Execute(crossed: boolean; tag: Tag);
begin
  assert !crossed "request raised across a clk reset was executed";
  assert tag = CURRENT | (tag = OLD & abandoned_before) "finished access executed again";
  if tag = CURRENT then
    assert executions = 0 "command executed twice";
    executions := 1;
  end;
end;

procedure ClkEdge(issue_other: boolean; pass_end: boolean);
var
  arrive: boolean;
  refuse: boolean;
  slot: boolean;
  table_request: boolean;
  table_hold: boolean;
  table_issue: boolean;
  table_response: boolean;
  seen: boolean;
  fresh: boolean;
  next_state: ClkState;
  next_ack: boolean;
  written: boolean;
begin
  if clk_edges < CLK_PER_PCLK then
    clk_edges := clk_edges + 1;
  end;

  -- Decode from the values before the edge
  seen := request_sync[1].high;
  fresh := !SEQUENCE_TAG;
  if SEQUENCE_TAG & seen then
    fresh := request_sync[1].sequence != answer_sequence;
  end;
  arrive := state = IDLE & seen & (request_seen | !WAIT_ONE_CYCLE) & presetn_clk_sync[1]
    & (preset_settled | !IGNORE_AFTER_PRESET) & fresh;
  refuse := reset_flag | echo_sync[1] | (REFUSE_UNTIL_LOW & !low_seen);
  slot := phase = SLOT_PHASE;
  table_request := state = TABLE_WAIT & open;
  table_hold := table_request | state = TABLE_BUSY;
  table_issue := slot & table_request & drain = 0 & table_left = 0;
  table_response := table_left = 1;
  assert !table_response | state = TABLE_BUSY | clk_reset "table response with no command sent";

  -- Execute a control access or send a table operation
  if !clk_reset then
    if arrive & !refuse & request_kind = K_CONTROL then
      Execute(request_sync[1].crossed, request_tag);
    end;
    if table_issue then
      if !CAPTURE_ON_ARRIVAL then
        table_regs := regs;
        table_tag := request_tag;
      end;
      assert table_regs != CLEARED | !table_write "table write built from registers cleared by presetn";
      assert table_regs = CLEARED | table_regs = table_tag "table operation built from registers of another access";
      Execute(table_crossed, table_tag);
    end;
  end;

  -- Capture the operation and its answer
  written := false;
  if arrive then
    table_write := request_kind = K_TABLE_WRITE;
    table_tag := request_tag;
    table_regs := regs;
    table_crossed := request_sync[1].crossed;
    response_error := refuse;
    word := TableKind(request_kind) ? regs : request_tag;
    written := true;
  elsif state = TABLE_BUSY & table_response & !table_write then
    word := table_tag;
    written := true;
  end;

  -- Sequence
  next_state := state;
  next_ack := ack;
  if clk_reset then
    next_state := IDLE;
    next_ack := false;
  else
    switch state
    case IDLE:
      if arrive & !refuse & TableKind(request_kind) then
        next_state := TABLE_WAIT;
      elsif arrive then
        next_state := ANSWER;
        next_ack := true;
      end;
    case TABLE_WAIT:
      if table_issue then
        next_state := TABLE_BUSY;
      elsif !seen & DROP_WAITING_COMMAND then
        next_state := IDLE;
      end;
    case TABLE_BUSY:
      if table_response & ((abandoned & NOTE_ABANDONED) | !seen) then
        next_state := IDLE;
      elsif table_response then
        next_state := ANSWER;
        next_ack := true;
      end;
    case ANSWER:
      if !seen then
        next_state := IDLE;
        next_ack := false;
      end;
    end;
  end;

  -- The result must stay as it was when the acknowledge rose
  if next_ack & !ack then
    result_stable := true;
    ack_rise := 1 - ack_rise;
  elsif written then
    result_stable := false;
  end;

  -- Answer with the request's sequence bit, which only presetn clears
  if SEQUENCE_TAG then
    if !presetn_clk_sync[1] then
      answer_sequence := 0;
    elsif next_ack & !ack then
      answer_sequence := request_sync[1].sequence;
    end;
  end;
  if IGNORE_AFTER_PRESET then
    preset_settled := presetn_clk_sync[1] & (preset_settled | !seen);
  end;

  if clk_reset | state != TABLE_BUSY then
    abandoned := false;
  elsif !seen then
    abandoned := true;
  end;
  state := next_state;
  ack := next_ack;

  -- Reset flag held until pclk echoes it
  if clk_reset then
    reset_flag := true;
  elsif (echo_sync[1] & presetn_clk_sync[1]) | !ECHO_RESET_FLAG then
    reset_flag := false;
  end;

  -- Engine and its other operations
  if clk_reset then
    table_left := 0;
    drain := 0;
  else
    if table_issue then
      table_left := TABLE_LATENCY;
    elsif table_left > 0 then
      table_left := table_left - 1;
    end;
    if issue_other then
      drain := DRAIN;
    elsif drain > 0 then
      drain := drain - 1;
    end;
  end;

  -- Restamp pass and slot phase
  open := !clk_reset & (open | pass_end);
  phase := clk_reset ? 0 : 1 - phase;

  -- Synchronizers
  request_seen := !clk_reset & seen;
  low_seen := !clk_reset & (low_seen | !seen);
  request_sync[1] := request_sync[0];
  request_sync[0] := request;
  echo_sync[1] := echo_sync[0];
  echo_sync[0] := status_sync[1];
  rst_sync[1] := rst_sync[0];
  rst_sync[0] := rst_n;
  presetn_clk_sync[1] := presetn_clk_sync[0];
  presetn_clk_sync[0] := presetn;
  if clk_reset then
    MarkCrossed();
  end;
  clk_reset := !rst_sync[1];
  if clk_reset then
    MarkCrossed();
  end;

  Track();
end;

-- Check what the master sees at the end of its transfer
procedure Complete();
begin
  if pslverr then
    assert reset_met "error without a clk reset";
  else
    assert executions = 1 "completed without error but not executed";
    if kind != K_TABLE_WRITE then
      assert prdata = CURRENT "completed with the result of another access";
    end;
  end;
end;

procedure Start(next: Kind);
begin
  master := M_SETUP;
  kind := next;
  word := Age(word);
  prdata := Age(prdata);
  regs := Age(regs);
  table_tag := Age(table_tag);
  table_regs := Age(table_regs);
  request_tag := Age(request_tag);
  if TableKind(next) then
    regs := CURRENT;
  end;
  executions := 0;
  reset_met := false;
  abandoned_before := abandoned_now;
  abandoned_now := false;
  wait_edges := 0;
end;

procedure PclkEdge(start: boolean; next: Kind);
var
  preset: boolean;
  status: boolean;
  acked: boolean;
  psel: boolean;
  setup: boolean;
  complete: boolean;
  immediate: boolean;
  launch: boolean;
  abort: boolean;
  answer: boolean;
  raise: boolean;
  adopt: boolean;
  answered: boolean;
  done: boolean;
  pready: boolean;
begin
  clk_edges := 0;

  -- Decode from the values before the edge
  preset := !presetn_sync[1];
  status := status_sync[1];
  acked := ack_sync[1].high;
  psel := master != M_IDLE;
  setup := psel & !active;
  complete := master = M_ACCESS & pready_q;
  immediate := false;
  launch := false;
  if setup then
    immediate := status;
    launch := !status;
  end;
  answered := acked;
  if SEQUENCE_TAG then
    answered := request.high & answer_sync[1].sequence = request.sequence;
  end;
  abort := pending & status;
  answer := pending & !status & request.high & !orphan & answered;
  raise := pending & !status & !request.high & !orphan & !acked
    & (!WAIT_BEFORE_RAISE | (request_low[0] & request_low[1]));
  adopt := orphan & answered;
  done := abort | answer;
  pready := pready_q & !preset;
  assert !(immediate & done) "answered twice";
  if answer & !preset & CHECK_STABLE_RESULT then
    if SEQUENCE_TAG then
      assert result_stable & answer_sync[1].rise = ack_rise "result registers changed under the acknowledge";
    else
      assert result_stable & ack_sync[1].rise = ack_rise "result registers changed under the acknowledge";
    end;
  end;

  -- Master samples the end of its transfer
  if master = M_ACCESS & pready then
    Complete();
    master := M_IDLE;
    undefine kind;
    undefine wait_edges;
  end;

  -- APB slave
  if preset then
    active := false;
  elsif complete then
    active := false;
  elsif psel then
    active := true;
  end;
  if preset then
    pready_q := false;
    pslverr := false;
  elsif immediate then
    pready_q := true;
    pslverr := true;
    prdata := CLEARED;
  elsif done then
    pready_q := true;
    pslverr := abort | response_error;
    prdata := word;
  elsif complete then
    pready_q := false;
  end;
  if preset then
    regs := CLEARED;
  end;

  -- Handshake
  if launch then
    request_kind := kind;
    request_tag := CURRENT;
  end;
  if preset then
    pending := false;
  elsif launch then
    pending := true;
  elsif done then
    pending := false;
  end;
  if preset then
    orphan := false;
  elsif abort & request.high & !orphan & ORPHAN_REQUEST then
    orphan := true;
  elsif adopt then
    orphan := false;
  end;
  if WAIT_BEFORE_RAISE then
    request_low[1] := request_low[0];
    request_low[0] := !request.high;
  end;
  if preset then
    request.high := false;
  elsif raise then
    request.high := true;
    request.crossed := clk_reset;
    if SEQUENCE_TAG then
      request.sequence := 1 - answer_sync[1].sequence;
    end;
  elsif answer | adopt | (abort & !ORPHAN_REQUEST) then
    request.high := false;
  end;
  if !request.high then
    request.crossed := false;
    undefine request.sequence;
  end;

  -- Synchronizers on the free-running pclk
  ack_sync[1] := ack_sync[0];
  ack_sync[0].high := ack;
  ack_sync[0].rise := ack_rise;
  if !ack | SEQUENCE_TAG then
    ack_sync[0].rise := 0;
  end;
  if SEQUENCE_TAG then
    answer_sync[1] := answer_sync[0];
    answer_sync[0].sequence := answer_sequence;
    answer_sync[0].rise := ack_rise;
  end;
  status_sync[1] := status_sync[0];
  status_sync[0] := reset_flag;
  presetn_sync[1] := presetn_sync[0];
  presetn_sync[0] := presetn;

  -- Count the wait of a transfer, and how long a reset stays reported
  if master != M_IDLE then
    if !(TableKind(kind) & !open) then
      assert wait_edges < APB_BOUND "APB transfer hangs";
      wait_edges := wait_edges + 1;
    end;
  end;
  if rst_n & presetn & ResetInTransit() then
    assert report_edges < REPORT_BOUND "clk reset stays reported";
    report_edges := report_edges + 1;
  else
    report_edges := 0;
  end;

  -- Master moves on
  if master = M_SETUP then
    master := M_ACCESS;
  elsif start then
    Start(next);
  end;

  Track();
end;

startstate "both domains in reset"
begin
  rst_n := false;
  presetn := false;
  clk_resets := CLK_RESETS;
  pclk_resets := PCLK_RESETS;
  clk_edges := 0;

  rst_sync[0] := false;
  rst_sync[1] := false;
  clk_reset := true;
  open := false;
  phase := 0;
  drain := 0;
  table_left := 0;
  for i: 0..1 do
    request_sync[i].high := false;
    request_sync[i].crossed := false;
    undefine request_sync[i].sequence;
    echo_sync[i] := true;
    presetn_clk_sync[i] := false;
  end;
  request_seen := false;
  low_seen := false;
  preset_settled := false;
  answer_sequence := 0;
  reset_flag := true;
  state := IDLE;
  ack := false;
  ack_rise := 0;
  abandoned := false;
  response_error := false;
  word := CLEARED;
  result_stable := false;
  table_write := false;
  table_tag := CLEARED;
  table_regs := CLEARED;
  table_crossed := false;

  presetn_sync[0] := false;
  presetn_sync[1] := false;
  master := M_IDLE;
  undefine kind;
  active := false;
  pready_q := false;
  pslverr := false;
  prdata := CLEARED;
  regs := CLEARED;
  pending := false;
  orphan := false;
  request.high := false;
  request.crossed := false;
  undefine request.sequence;
  request_kind := K_CONTROL;
  request_tag := CLEARED;
  for i: 0..1 do
    ack_sync[i].high := false;
    ack_sync[i].rise := 0;
    answer_sync[i].sequence := 0;
    answer_sync[i].rise := 0;
    request_low[i] := false;
    status_sync[i] := true;
  end;

  executions := 0;
  reset_met := false;
  abandoned_now := false;
  abandoned_before := false;
  undefine wait_edges;
  report_edges := 0;
end;

ruleset issue_other: boolean; pass_end: boolean do
  rule "clk edge"
    (!issue_other | (!clk_reset & phase = SLOT_PHASE
      & ((state = IDLE & request_sync[1].high) | (state = TABLE_WAIT & !open))))
    & (!pass_end | (!clk_reset & !open))
  ==>
  begin
    ClkEdge(issue_other, pass_end);
  end;
end;

ruleset start: boolean; next: Kind do
  rule "pclk edge"
    clk_edges = CLK_PER_PCLK
    & (!start | (presetn & (master = M_IDLE | (master = M_ACCESS & pready_q & presetn_sync[1]))))
    & (!start | !TableKind(next) | (presetn_sync[0] & presetn_sync[1]))
    & (start | next = K_CONTROL)
  ==>
  begin
    PclkEdge(start, next);
  end;
end;

-- Each reset pin may change at any time, and a low pulse covers at least one edge
rule "rst_n asserted"
  rst_n & clk_resets > 0
==>
begin
  rst_n := false;
  clk_resets := clk_resets - 1;
  report_edges := 0;
  Track();
end;

rule "rst_n released"
  !rst_n & !rst_sync[0]
==>
begin
  rst_n := true;
end;

-- The APB master is reset with the bus and drops its transfer
rule "presetn asserted"
  presetn & pclk_resets > 0
==>
begin
  presetn := false;
  pclk_resets := pclk_resets - 1;
  if master != M_IDLE then
    abandoned_now := true;
    master := M_IDLE;
    undefine kind;
    undefine wait_edges;
  end;
end;

rule "presetn released"
  !presetn & !presetn_sync[0]
==>
begin
  presetn := true;
end;

invariant "orphan only with its request raised"
  !orphan | request.high;
