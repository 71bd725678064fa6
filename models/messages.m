-- Spine, engine, reorder buffer and APB handshake messages

const
  DISPATCH_DEPTH: 2;
  ROB_DEPTH: 3;
  ENGINE_LATENCY: 1;
  LAT: ENGINE_LATENCY + 8;
  SEQ_MAX: 7;

  -- Candidates and refresh passes between two clk resets, enough to wrap the reorder buffer
  CANDIDATE_BUDGET: 4;
  PASS_BUDGET: 1;

  -- pclk edges that an APB transfer may wait outside a clk reset
  APB_TIMEOUT: 16;

  -- Fewest clk edges between two pclk edges (8.5 in the design)
  CLK_PER_PCLK: 3;

  -- Variant switches, all true for the design as planned
  HEADROOM_FOR_BOTH: true;
  REFRESH_ONLY_IN_FREE_SLOTS: true;
  SETTLE_AFTER_RESET: true;
  LATCH_COMMAND: true;
  HOLD_RESULT_THROUGH_RESET: true;
  BUSY_LEVEL: true;
  STATUS_UNTIL_RESUMED: true;

type
  RobIndex: 0..ROB_DEPTH - 1;
  Seq: 0..SEQ_MAX;
  Stage: 0..ENGINE_LATENCY - 1;
  Slot: 0..DISPATCH_DEPTH - 1;

  -- One south engine, behind a station each way
  Target: enum { TO_ENGINE, MISROUTED };
  OpKind: enum { OP_CANDIDATE, OP_REFRESH, OP_TABLE };
  Command: enum { CMD_CONTROL, CMD_TABLE };
  EntryState: enum { FREE, WAITING, DONE };
  TableState: enum { T_IDLE, T_WAIT, T_SENT, T_ACK };

  Op: record
    valid: boolean;
    kind: OpKind;
    rob: RobIndex;
  end;

  Entry: record
    state: EntryState;
    age: 0..LAT;
    seq: Seq;
    contended: boolean;
  end;

  Queue: record
    count: 0..DISPATCH_DEPTH;
    rob: array [Slot] of RobIndex;
  end;

  CommandWord: record
    valid: boolean;
    command: Command;
    id: 0..1;
  end;

var
  -- clk domain
  clk_reset: boolean;
  engine_asleep: boolean;
  phase: 0..1;
  cand_ready: boolean;
  in_valid: boolean;
  in_target: Target;
  in_seq: Seq;
  budget: 0..CANDIDATE_BUDGET;
  passes: 0..PASS_BUDGET;
  queue: Queue;
  request: Op;
  station_out: Op;
  pipe: array [Stage] of Op;
  station_back: Op;
  response: Op;
  since_candidate: 0..4;
  refresh_pending: boolean;
  restamp: boolean;
  rob: array [RobIndex] of Entry;
  rob_head: RobIndex;
  rob_count: 0..ROB_DEPTH;
  out_count: 0..2;
  out_seq: array [0..1] of Seq;
  next_seq: Seq;
  table_state: TableState;
  table_command: CommandWord;
  ack: boolean;
  ack_error: boolean;
  busy: boolean;
  result: CommandWord;
  req_sync: array [0..1] of boolean;
  clk_settle: 0..2;
  armed: boolean;
  clk_edges: 0..CLK_PER_PCLK;

  -- pclk domain
  pclk_reset: boolean;
  apb_waiting: boolean;
  -- Model-only tag of the raised request, never reset
  apb_id: 0..1;
  apb_raised: boolean;
  apb_crossed: boolean;
  apb_early: boolean;
  apb_executed: boolean;
  apb_status_seen: boolean;
  apb_wait_edges: 0..APB_TIMEOUT;
  preq: boolean;
  command_regs: CommandWord;
  ack_sync: array [0..1] of boolean;
  busy_sync: array [0..1] of boolean;
  status_sync: array [0..1] of boolean;
  pclk_settle: 0..2;

function Holding(): boolean;
begin
  return (table_state = T_WAIT | table_state = T_SENT) & table_command.command = CMD_TABLE;
end;

-- CLK_RESET stays set until the clk side has looked at the handshake after reset
function ClkStatus(): boolean;
begin
  return clk_reset | (!armed & STATUS_UNTIL_RESUMED);
end;

-- A pclk edge would change nothing, so its timing need not be tracked
function PclkQuiet(): boolean;
begin
  return !pclk_reset & !apb_waiting & !preq & pclk_settle = 0
    & ack_sync[0] = ack & ack_sync[1] = ack
    & busy_sync[0] = busy & busy_sync[1] = busy
    & status_sync[0] = ClkStatus() & status_sync[1] = ClkStatus();
end;

function EngineIdle(): boolean;
begin
  return !station_out.valid & !station_back.valid & !response.valid
    & !(exists st: Stage do pipe[st].valid end);
end;

function EngineEmpty(): boolean;
begin
  return !request.valid & EngineIdle();
end;

function RobSlot(offset: 0..ROB_DEPTH): RobIndex;
begin
  return (rob_head + offset) % ROB_DEPTH;
end;

-- Renumber after a result leaves, so that the next expected result is 0
procedure Retire();
begin
  if in_valid then
    in_seq := in_seq - 1;
  end;
  for r: RobIndex do
    if rob[r].state != FREE then
      assert rob[r].seq > 0 "result left twice";
      rob[r].seq := rob[r].seq - 1;
    end;
  end;
  for i := 0 to 1 do
    if i < out_count then
      assert out_seq[i] > 0 "result left twice";
      out_seq[i] := out_seq[i] - 1;
    end;
  end;
  next_seq := next_seq - 1;
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

-- Note that a table command or control write has taken effect
procedure Execute(word: CommandWord);
begin
  assert word.valid "table operation built from registers cleared by presetn";
  if apb_waiting & apb_raised & apb_id = word.id then
    assert !apb_crossed "request raised across a clk reset was executed";
    assert !apb_executed "command executed twice";
    apb_executed := true;
  end;
end;

procedure ClkDomainReset();
begin
  engine_asleep := true;
  cand_ready := false;
  budget := CANDIDATE_BUDGET;
  passes := PASS_BUDGET;
  in_valid := false;
  undefine in_target;
  undefine in_seq;
  undefine queue;
  queue.count := 0;
  ClearOp(request);
  ClearOp(station_out);
  for st: Stage do
    ClearOp(pipe[st]);
  end;
  ClearOp(station_back);
  ClearOp(response);
  since_candidate := 4;
  refresh_pending := false;
  restamp := true;
  for r: RobIndex do
    undefine rob[r];
    rob[r].state := FREE;
  end;
  rob_head := 0;
  rob_count := 0;
  out_count := 0;
  undefine out_seq;
  next_seq := 0;
  table_state := T_IDLE;
  undefine table_command;
  ack := false;
  busy := false;
  if !HOLD_RESULT_THROUGH_RESET then
    ack_error := false;
    undefine result;
    result.valid := false;
  end;
  req_sync[0] := false;
  req_sync[1] := false;
  clk_settle := 0;
  armed := false;
end;

procedure PclkDomainReset();
begin
  apb_waiting := false;
  apb_raised := false;
  apb_crossed := false;
  apb_early := false;
  apb_executed := false;
  apb_status_seen := false;
  undefine apb_wait_edges;
  preq := false;
  undefine command_regs;
  command_regs.valid := false;
  ack_sync[0] := false;
  ack_sync[1] := false;
  busy_sync[0] := false;
  busy_sync[1] := false;
  status_sync[0] := false;
  status_sync[1] := false;
  pclk_settle := 0;
end;

-- One clk edge with the candidate offered, res_ready and a refresh pass start
procedure ClkEdge(offer: boolean; target: Target; res_ready: boolean; start_pass: boolean);
var
  release: boolean;
  present: boolean;
  req_high: boolean;
  accept: boolean;
  load: 0..ROB_DEPTH + 2;
  r: RobIndex;
  stage: Stage;
begin
  if clk_edges < CLK_PER_PCLK then
    clk_edges := clk_edges + 1;
  end;
  if PclkQuiet() then
    clk_edges := CLK_PER_PCLK;
  end;

  if clk_reset then
    return;
  end;

  -- Start the restamp pass once the engine has left reset too
  if engine_asleep then
    engine_asleep := false;
    refresh_pending := true;
    req_sync[1] := req_sync[0];
    req_sync[0] := preq;
    if clk_settle > 0 then
      clk_settle := clk_settle - 1;
    end;
    phase := 1 - phase;
    return;
  end;

  -- Result link and output register
  release := rob_count > 0 & out_count <= 1;
  if release then
    release := rob[rob_head].state = DONE & rob[rob_head].age >= LAT - 1;
  end;
  if out_count > 0 & res_ready then
    assert out_seq[0] = 0 "result out of order, lost or duplicated";
    if out_count = 2 then
      out_seq[0] := out_seq[1];
    end;
    out_count := out_count - 1;
    undefine out_seq[out_count];
    Retire();
  end;
  if release then
    out_seq[out_count] := rob[rob_head].seq;
    out_count := out_count + 1;
    undefine rob[rob_head];
    rob[rob_head].state := FREE;
    rob_head := RobSlot(1);
    rob_count := rob_count - 1;
  end;

  -- Responses into the reorder buffer and the table state machine
  if response.valid then
    switch response.kind
    case OP_CANDIDATE:
      assert rob[response.rob].state = WAITING "response for an entry that is not waiting";
      rob[response.rob].state := DONE;
    case OP_REFRESH:
      restamp := false;
    case OP_TABLE:
      assert table_state = T_SENT "table response with no command sent";
      table_state := T_ACK;
      ack := true;
      ack_error := false;
      result := table_command;
    end;
    ClearOp(response);
  end;

  -- Age entries and check the latency of uncontended candidates
  for i := 0 to ROB_DEPTH - 1 do
    if i < rob_count then
      r := RobSlot(i);
      if rob[r].age < LAT then
        rob[r].age := rob[r].age + 1;
      end;
      if rob[r].age = LAT - 1 & !rob[r].contended then
        assert rob[r].state = DONE "uncontended result later than LAT";
      end;
    end;
  end;

  -- Engine pipeline and stations
  response := station_back;
  station_back := pipe[ENGINE_LATENCY - 1];
  stage := ENGINE_LATENCY - 1;
  while stage > 0 do
    pipe[stage] := pipe[stage - 1];
    stage := stage - 1;
  end;
  pipe[0] := station_out;
  ClearOp(station_out);

  -- Present the request register in even cycles
  present := false;
  if request.valid & phase = 0 then
    present := request.kind != OP_CANDIDATE | since_candidate >= 4;
  end;
  if present then
    if request.kind = OP_TABLE then
      assert EngineIdle() "table operation sent to a busy engine";
      Execute(table_command);
      table_state := T_SENT;
    else
      assert table_state != T_SENT "operation sent behind a table operation";
    end;
    if request.kind = OP_CANDIDATE then
      since_candidate := 1;
    elsif since_candidate < 4 then
      since_candidate := since_candidate + 1;
    end;
    station_out := request;
    ClearOp(request);
  elsif since_candidate < 4 then
    since_candidate := since_candidate + 1;
  end;

  -- Without the free-slot rule a refresh takes the request register ahead of the input register
  if !REFRESH_ONLY_IN_FREE_SLOTS & refresh_pending & phase = 1
     & !request.valid & queue.count = 0 & !Holding() then
    request.valid := true;
    request.kind := OP_REFRESH;
    request.rob := 0;
    refresh_pending := false;
  end;

  -- Steer the input register
  if in_valid then
    assert rob_count < ROB_DEPTH "reorder buffer overflow";
    r := RobSlot(rob_count);
    rob_count := rob_count + 1;
    rob[r].age := 2;
    rob[r].seq := in_seq;
    if in_target = MISROUTED then
      rob[r].state := DONE;
      rob[r].contended := false;
    else
      rob[r].state := WAITING;
      rob[r].contended := queue.count > 0 | Holding() | since_candidate < 3
        | (request.valid & request.kind != OP_REFRESH);
      if queue.count = 0 & !request.valid & !Holding() then
        request.valid := true;
        request.kind := OP_CANDIDATE;
        request.rob := r;
      else
        assert queue.count < DISPATCH_DEPTH "dispatch queue overflow";
        queue.rob[queue.count] := r;
        queue.count := queue.count + 1;
      end;
    end;
  end;

  -- Refill the request register: table operation, queued candidate, refresh
  if !request.valid then
    if Holding() then
      if table_state = T_WAIT & !restamp & EngineEmpty() then
        request.valid := true;
        request.kind := OP_TABLE;
        request.rob := 0;
      end;
    elsif queue.count > 0 then
      request.valid := true;
      request.kind := OP_CANDIDATE;
      request.rob := queue.rob[0];
      for st := 1 to DISPATCH_DEPTH - 1 do
        if st < queue.count then
          queue.rob[st - 1] := queue.rob[st];
        end;
      end;
      queue.count := queue.count - 1;
      undefine queue.rob[queue.count];
    elsif refresh_pending & phase = 1 & !(in_valid & in_target = TO_ENGINE) then
      request.valid := true;
      request.kind := OP_REFRESH;
      request.rob := 0;
      refresh_pending := false;
    end;
  end;

  -- Accept a candidate
  accept := offer & cand_ready;
  if accept then
    budget := budget - 1;
    assert next_seq < SEQ_MAX "too many results outstanding";
    in_valid := true;
    in_target := target;
    in_seq := next_seq;
    next_seq := next_seq + 1;
  else
    in_valid := false;
    undefine in_target;
    undefine in_seq;
  end;

  -- Registered cand_ready
  if HEADROOM_FOR_BOTH then
    load := rob_count + (in_valid ? 1 : 0) + (accept ? 1 : 0);
    cand_ready := load <= ROB_DEPTH - 1;
    load := queue.count + (in_valid ? 1 : 0) + (accept ? 1 : 0);
    cand_ready := cand_ready & load <= DISPATCH_DEPTH - 1;
  else
    cand_ready := rob_count < ROB_DEPTH & queue.count < DISPATCH_DEPTH;
  end;
  cand_ready := cand_ready & !restamp;

  -- Refresh pass start
  if start_pass then
    refresh_pending := true;
    passes := passes - 1;
  end;

  -- Clock side of the handshake
  req_high := req_sync[1];
  req_sync[1] := req_sync[0];
  req_sync[0] := preq;
  if clk_settle > 0 then
    clk_settle := clk_settle - 1;
  elsif table_state = T_IDLE & !ack then
    if req_high & !armed then
      ack := true;
      ack_error := true;
      result := command_regs;
      table_state := T_ACK;
    elsif req_high then
      assert command_regs.valid "table operation built from registers cleared by presetn";
      if LATCH_COMMAND then
        table_command := command_regs;
      else
        table_command.valid := true;
        table_command.command := command_regs.command;
        table_command.id := command_regs.id;
      end;
      if command_regs.command = CMD_CONTROL then
        Execute(command_regs);
        ack := true;
        ack_error := false;
        result := command_regs;
        table_state := T_ACK;
      else
        table_state := T_WAIT;
      end;
    else
      armed := true;
    end;
  elsif table_state = T_ACK & !req_high then
    ack := false;
    table_state := T_IDLE;
    undefine table_command;
  end;

  -- Without the latch the command is read again when it is sent
  if !LATCH_COMMAND & table_state = T_WAIT then
    table_command.valid := command_regs.valid;
  end;

  busy := table_state != T_IDLE;
  phase := 1 - phase;
end;

procedure PclkEdge();
var
  acked: boolean;
  held: boolean;
  status: boolean;
  status_recent: boolean;
begin
  clk_edges := 0;
  if pclk_reset then
    return;
  end;

  acked := ack_sync[1];
  held := busy_sync[1];
  status := status_sync[1];
  status_recent := status_sync[0];
  ack_sync[1] := ack_sync[0];
  ack_sync[0] := ack;
  busy_sync[1] := busy_sync[0];
  busy_sync[0] := busy;
  status_sync[1] := status_sync[0];
  status_sync[0] := ClkStatus();

  if pclk_settle > 0 then
    pclk_settle := pclk_settle - 1;
    return;
  end;

  if apb_waiting then
    if clk_reset then
      apb_wait_edges := 0;
    else
      assert apb_wait_edges < APB_TIMEOUT "APB transfer hangs";
      apb_wait_edges := apb_wait_edges + 1;
    end;

    if status then
      -- Ended at once with PSLVERR
      apb_waiting := false;
      undefine apb_wait_edges;
      preq := false;
    elsif !preq then
      -- Raise only once both CLK_RESET flops read 0, so that a reset seen late cannot end a request the clk side has taken
      if !acked & (!held | !BUSY_LEVEL) & (!status_recent | !STATUS_UNTIL_RESUMED) then
        preq := true;
        apb_raised := true;
        apb_id := 1 - apb_id;
        command_regs.id := apb_id;
        if clk_reset then
          apb_crossed := true;
        end;

        -- A request that the clk side meets on its first look after reset is refused
        if clk_reset | engine_asleep | clk_settle > 0 | !armed then
          apb_early := true;
        end;
      end;
    elsif acked then
      assert result.valid "completed from result registers cleared by a clk reset";
      assert result.id = apb_id "completed with the result of another request";
      if !ack_error then
        assert apb_executed "completed without error but not executed";
        assert !apb_status_seen "completed without error while CLK_RESET was set";
      else
        assert apb_crossed | apb_early "error without a clk reset";
      end;
      apb_waiting := false;
      undefine apb_wait_edges;
      preq := false;
    end;
  end;
end;

startstate "both domains in reset"
begin
  clk_reset := true;
  ClkDomainReset();
  phase := 0;
  undefine result;
  result.valid := false;
  ack_error := false;
  clk_edges := 0;
  pclk_reset := true;
  PclkDomainReset();
  apb_id := 0;
end;

ruleset offer: boolean; target: Target; res_ready: boolean; start_pass: boolean do
  rule "clk edge"
    (offer | target = TO_ENGINE) & (!offer | (budget > 0 & PclkQuiet())) & (!start_pass | (!clk_reset & !restamp & !refresh_pending & passes > 0))
  ==>
  begin
    ClkEdge(offer, target, res_ready, start_pass);
  end;
end;

rule "pclk edge"
  clk_edges = CLK_PER_PCLK
==>
begin
  PclkEdge();
end;

-- Each reset acts at an edge of its own clock
rule "rst_n asserted"
  !clk_reset
==>
begin
  if clk_edges < CLK_PER_PCLK then
    clk_edges := clk_edges + 1;
  end;
  clk_reset := true;
  ClkDomainReset();
  if apb_waiting & preq then
    apb_crossed := true;
  end;
end;

rule "rst_n released"
  clk_reset
==>
begin
  if clk_edges < CLK_PER_PCLK then
    clk_edges := clk_edges + 1;
  end;
  clk_reset := false;
  if SETTLE_AFTER_RESET then
    clk_settle := 2;
  end;
end;

rule "presetn asserted"
  !pclk_reset & clk_edges = CLK_PER_PCLK
==>
begin
  clk_edges := 0;
  pclk_reset := true;
  PclkDomainReset();
end;

rule "presetn released"
  pclk_reset & clk_edges = CLK_PER_PCLK
==>
begin
  clk_edges := 0;
  pclk_reset := false;
  if SETTLE_AFTER_RESET then
    pclk_settle := 2;
  end;
end;

ruleset command: Command do
  rule "APB access to a clk-domain register"
    !pclk_reset & !apb_waiting
  ==>
  begin
    apb_waiting := true;
    apb_raised := false;
    apb_crossed := false;
    apb_early := false;
    apb_executed := false;
    apb_status_seen := status_sync[1];
    apb_wait_edges := 0;
    command_regs.valid := true;
    command_regs.command := command;
  end;
end;

invariant "a request stays raised only while its transfer waits"
  !preq | apb_waiting;
