-- Lousada-VXU issue, retry and reset protocol

const
  OPS: 4;
  SLICE_DEPTH: 2;
  CHECK_FAULTS: 2;
  SRAM_FAULTS: 1;
  RESETS: 1;
  FIFO_DEPTH: 8;

  -- design switches, each turned off by one failing variant in model.mk
  RESTART_HANDSHAKE: true;
  REGISTER_REPAIR: true;
  RESET_GATING: true;
  RELEASE_AFTER_REWIND: true;

type
  OpId: 0..OPS-1;
  OpCount: 0..OPS;
  QueueIndex: 0..SLICE_DEPTH-1;
  QueueCount: 0..SLICE_DEPTH;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;

  SliceState: enum { RUN, RECOVER, RESET_PENDING, IN_RESET };
  Result: enum { EXECUTING, CLEAN, FAILED };
  MessageKind: enum { COMPLETE, RETRY, RESET_MARK };

  -- Every operation reads the result of the one before it, so the version it
  -- reads must equal its own id.
  Operation: record
    id: OpId;
    read_version: OpCount;
    bad_operand: boolean;
    result: Result;
  end;

  -- the id of a completion is for checking only: the port carries none
  Message: record
    kind: MessageKind;
    id: OpId;
  end;

var
  -- slice
  slice_state: SliceState;
  queue: array [QueueIndex] of Operation;
  queued: QueueCount;
  pipes_busy: boolean;
  repair_pending: boolean;
  restart_seen: boolean;

  -- register file: the version of the chain's register, and one upset copy
  arch_version: OpCount;
  sram_upset: boolean;
  written: array [OpId] of boolean;

  -- completion and retry ports as the core sees them, in order
  fifo: array [FifoIndex] of Message;
  fifo_count: FifoCount;

  -- core
  completed: OpCount;
  next_issue: OpCount;
  rewind_pending: boolean;
  restart_owed: boolean;

  -- fault budget
  check_faults: 0..CHECK_FAULTS;
  sram_faults: 0..SRAM_FAULTS;
  resets: 0..RESETS;

procedure push(kind: MessageKind; id: OpId);
begin
  assert fifo_count < FIFO_DEPTH "port queue overflow";
  fifo[fifo_count].kind := kind;
  if kind = COMPLETE then
    fifo[fifo_count].id := id;
  end;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i: FifoIndex do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure dequeue();
begin
  for i: QueueIndex do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure clear_queue();
begin
  undefine queue;
  queued := 0;
end;

procedure accept();
var version: OpCount;
begin
  if queued > 0 then
    version := queue[queued - 1].id + 1;
  else
    version := arch_version;
  end;
  queue[queued].id := next_issue;
  queue[queued].read_version := version;
  queue[queued].bad_operand := queued = 0 & sram_upset;
  queue[queued].result := EXECUTING;
  queued := queued + 1;
  next_issue := next_issue + 1;
end;

procedure retire();
var id: OpId;
begin
  id := queue[0].id;
  assert !written[id] "operation written twice";
  written[id] := true;
  arch_version := id + 1;
  sram_upset := false;
  dequeue();
end;

function completion_pending(id: OpId): boolean;
begin
  return exists i: FifoIndex do
    i < fifo_count & fifo[i].kind = COMPLETE & fifo[i].id = id
  end;
end;

function rewind_owed(): boolean;
begin
  return rewind_pending |
    exists i: FifoIndex do i < fifo_count & fifo[i].kind != COMPLETE end;
end;

function in_slice(id: OpId): boolean;
begin
  return exists i: QueueIndex do i < queued & queue[i].id = id end;
end;

function issue_ready(): boolean;
begin
  return slice_state = RUN & queued < SLICE_DEPTH;
end;

startstate
begin
  slice_state := RUN;
  undefine queue;
  queued := 0;
  pipes_busy := false;
  repair_pending := false;
  restart_seen := false;
  arch_version := 0;
  sram_upset := false;
  for i: OpId do written[i] := false; end;
  undefine fifo;
  fifo_count := 0;
  completed := 0;
  next_issue := 0;
  rewind_pending := false;
  restart_owed := false;
  check_faults := 0;
  sram_faults := 0;
  resets := 0;
end;

-- Issue port

-- The issue unit presents next_issue whenever it has one. Until it has
-- handled a retry it still presents whatever it held before.
rule "issue transfer"
  next_issue < OPS & issue_ready()
==>
begin
  accept();
end;

-- Pipes and checks

ruleset i: QueueIndex do
  rule "result checked clean"
    i < queued & queue[i].result = EXECUTING & !queue[i].bad_operand
  ==>
  begin
    queue[i].result := CLEAN;
  end;

  rule "result checked failed"
    i < queued & queue[i].result = EXECUTING &
    (queue[i].bad_operand | check_faults < CHECK_FAULTS)
  ==>
  begin
    if !queue[i].bad_operand then
      check_faults := check_faults + 1;
    end;
    queue[i].result := FAILED;
  end;
end;

rule "upset one register-file copy"
  sram_faults < SRAM_FAULTS & !sram_upset
==>
begin
  sram_faults := sram_faults + 1;
  sram_upset := true;
end;

-- Retirement and flush

rule "retire oldest"
  queued > 0 & queue[0].result = CLEAN & slice_state = RUN
==>
begin
  push(COMPLETE, queue[0].id);
  retire();
end;

rule "flush on failed oldest"
  queued > 0 & queue[0].result = FAILED & slice_state = RUN
==>
begin
  repair_pending := REGISTER_REPAIR & queue[0].bad_operand;
  pipes_busy := true;
  restart_seen := false;
  clear_queue();
  push(RETRY, 0);
  slice_state := RECOVER;
end;

rule "pipes drained"
  slice_state = RECOVER & pipes_busy
==>
begin
  pipes_busy := false;
end;

rule "register repaired"
  slice_state = RECOVER & repair_pending
==>
begin
  sram_upset := false;
  repair_pending := false;
end;

rule "issue_ready returns"
  slice_state = RECOVER & !pipes_busy & !repair_pending &
  (restart_seen | !RESTART_HANDSHAKE)
==>
begin
  slice_state := RUN;
  restart_seen := false;
end;

-- Reset of the clk domain

-- The core knows of its reset when it drives rst_n, so the mark goes into
-- its view at E: only completions of retirements at or before E come before.
rule "reset asserted"
  resets < RESETS & (slice_state = RUN | slice_state = RECOVER)
==>
begin
  resets := resets + 1;
  slice_state := RESET_PENDING;
  push(RESET_MARK, 0);
end;

-- The cycle from E to E + 1. Without gating by the synchronized reset, a
-- transfer can be accepted and a retirement can write the register file in
-- it, and the clear at E + 1 then drops the transfer and complete_valid.
ruleset late: 0..2 do
  rule "reset clears"
    slice_state = RESET_PENDING &
    (late = 0 |
     (late = 1 & !RESET_GATING & queued > 0 & queue[0].result = CLEAN) |
     (late = 2 & !RESET_GATING & next_issue < OPS & queued < SLICE_DEPTH))
  ==>
  begin
    if late = 1 then
      retire();
    elsif late = 2 then
      accept();
    end;
    clear_queue();
    pipes_busy := false;
    repair_pending := false;
    restart_seen := false;
    slice_state := IN_RESET;
  end;
end;

rule "reset released"
  slice_state = IN_RESET & (!RELEASE_AFTER_REWIND | !rewind_owed())
==>
begin
  slice_state := RUN;
end;

-- Recovery unit

rule "core takes completion"
  fifo_count > 0 & fifo[0].kind = COMPLETE
==>
begin
  assert !rewind_pending "completion while the issue unit rewinds";
  assert completed < next_issue "completion with nothing outstanding";
  assert fifo[0].id = completed "completion taken for another operation";
  completed := completed + 1;
  pop();
end;

rule "core takes retry"
  fifo_count > 0 & fifo[0].kind = RETRY
==>
begin
  assert !rewind_pending "second retry before the issue unit rewound";
  assert completed < next_issue "retry with nothing outstanding";
  rewind_pending := true;
  restart_owed := RESTART_HANDSHAKE;
  pop();
end;

-- A reset supersedes a retry that the issue unit has not answered yet.
rule "core takes reset"
  fifo_count > 0 & fifo[0].kind = RESET_MARK
==>
begin
  rewind_pending := true;
  restart_owed := false;
  pop();
end;

-- The issue unit withdraws, rewinds to the oldest operation not completed
-- and, after a retry, pulses issue_restart, all in one step.
rule "issue unit rewinds"
  rewind_pending
==>
begin
  rewind_pending := false;
  next_issue := completed;
  if restart_owed then
    switch slice_state
    case RECOVER:
      restart_seen := true;
    case RUN:
      error "issue_restart while the slice runs";
    else
      -- in reset the pulse is ignored
    end;
  end;
  restart_owed := false;
end;

rule "program done"
  completed = OPS & fifo_count = 0
==>
begin
end;

-- Properties

invariant "operands follow program order"
  forall i: QueueIndex do
    i < queued -> queue[i].read_version = queue[i].id
  end;

invariant "retired operations are completed"
  forall id: OpId do
    written[id] -> (id < completed | completion_pending(id))
  end;

invariant "completed operations are retired"
  forall id: OpId do
    id < completed -> written[id]
  end;

invariant "accepted operations are accounted for"
  forall id: OpId do
    (completed <= id & id < next_issue) ->
      (in_slice(id) | completion_pending(id) | rewind_owed())
  end;

liveness "program completes"
  completed = OPS;

-- Reached at least once, or the run fails

cover "younger operation presented while the slice recovers"
  slice_state = RECOVER & next_issue > completed & !rewind_pending;

cover "reset while the slice recovers"
  slice_state = RESET_PENDING & restart_owed;

cover "retry with a register-file copy upset"
  slice_state = RECOVER & sram_upset;
