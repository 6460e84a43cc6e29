-- Lousada-VXU pipeline from IS to RT, one rule firing per clk cycle

const
  THREADS: 2;
  REGS: 2;
  WF_DEPTH: 4;
  VERSIONS: 6;
  CHECK_FAULTS: 1;
  SRAM_FAULTS: 1;

  -- the newest bit is set at the end of the owner's RF cycle
  NEWEST_AT_RF: true;

  -- cycles by which the issue unit may run ahead of the dependent-issue rule
  DEPENDENT_SLACK: 0;

  -- the liveness proof takes most of a run's time, so runs that only look
  -- for a counterexample turn it off
  CHECK_LIVENESS: true;

type
  Thread: scalarset(THREADS);
  Reg: scalarset(REGS);
  Entry: 0..WF_DEPTH-1;
  EntryCount: 0..WF_DEPTH;
  Version: 0..VERSIONS-1;
  Operand: 1..3;
  PermStage: 1..3;
  AddStage: 1..4;

  Class: enum { LOAD, STORE, PERM, ADD };
  Recovery: enum { RUNNING, RECOVERING };
  Repair: enum { NO_REPAIR, REPAIR_READ, REPAIR_WRITE };

  -- Versions count the writes of one register. They are rebased at every
  -- retirement so that the register file holds version 0, which keeps every
  -- value in flight distinct with few bits.
  Value: record
    thread: Thread;
    reg: Reg;
    version: Version;
  end;

  WfEntry: record
    allocated: boolean;
    written: boolean;
    checked: boolean;
    failed: boolean;
    has_dst: boolean;
    thread: Thread;
    reg: Reg;
    newest: boolean;
    repair: boolean;
    repair_reg: Reg;
    result: Version;
    data: Value;
  end;

  Request: record
    cls: Class;
    thread: Thread;
    src: array [Operand] of Reg;
    dst: Reg;
  end;

  RfStage: record
    valid: boolean;
    entry: Entry;
    cls: Class;
    thread: Thread;
    src: array [Operand] of Reg;
  end;

  OsStage: record
    valid: boolean;
    entry: Entry;
    cls: Class;
    thread: Thread;
    src: array [Operand] of Reg;
    hit: array [Operand] of boolean;
    select: array [Operand] of Entry;
    bad: array [Operand] of boolean;
  end;

  PipeStage: record
    valid: boolean;
    entry: Entry;
  end;

var
  wf: array [Entry] of WfEntry;
  head: Entry;
  used: EntryCount;

  rf: RfStage;
  os: OsStage;
  perm: array [PermStage] of PipeStage;
  add: array [AddStage] of PipeStage;

  sram: array [Thread] of array [Reg] of Version;
  sram_bad: array [Thread] of array [Reg] of boolean;

  -- program-order register values, updated at issue and reset on a flush
  shadow: array [Thread] of array [Reg] of Version;

  issue_ready: boolean;
  retry_valid: boolean;
  recovery: Recovery;
  restart_seen: boolean;
  repair: Repair;
  repair_thread: Thread;
  repair_reg: Reg;

  -- issue unit between retry_valid and its issue_restart pulse
  rewinding: boolean;

  check_faults: 0..CHECK_FAULTS;
  sram_faults: 0..SRAM_FAULTS;

  -- operation on the issue port, defined only inside a cycle
  request: Request;

-- Operation classes

function uses(cls: Class; k: Operand): boolean;
begin
  switch cls
  case STORE:
    return k = 1;
  case ADD:
    return k <= 2;
  case PERM:
    return true;
  else
    return false;
  end;
end;

function writes(cls: Class): boolean;
begin
  return cls != STORE;
end;

function add_pipe(cls: Class): boolean;
begin
  return cls = ADD;
end;

function next_version(v: Version): Version;
begin
  return (v + 1) % VERSIONS;
end;

function previous_version(v: Version): Version;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

-- Working-file helpers

function age(e: Entry): EntryCount;
begin
  return (e + WF_DEPTH - head) % WF_DEPTH;
end;

function matches(e: Entry; t: Thread; r: Reg): boolean;
begin
  return wf[e].allocated & wf[e].has_dst & wf[e].thread = t & wf[e].reg = r;
end;

function in_flight(e: Entry): boolean;
begin
  return (rf.valid & rf.entry = e) | (os.valid & os.entry = e) |
    (exists k: PermStage do perm[k].valid & perm[k].entry = e end) |
    (exists k: AddStage do add[k].valid & add[k].entry = e end);
end;

-- Cycles until the entry's result is written: 0 means at the end of this
-- cycle. Only for allocated, unwritten entries.
function cycles_to_write(e: Entry): 0..5;
begin
  for k: PermStage do
    if perm[k].valid & perm[k].entry = e then return 3 - k; end;
  end;
  for k: AddStage do
    if add[k].valid & add[k].entry = e then return 4 - k; end;
  end;
  if os.valid & os.entry = e then
    return add_pipe(os.cls) ? 4 : 3;
  end;
  assert rf.valid & rf.entry = e "unwritten entry with no operation";
  return add_pipe(rf.cls) ? 5 : 4;
end;

-- The value that an operand of the operation in OS must see: the shadow, less
-- the writes of the operation itself and of the one issued after it (in RF).
function expected(t: Thread; r: Reg): Version;
var v: Version;
begin
  assert !isundefined(shadow[t][r]) "operand read before its register was written";
  v := shadow[t][r];
  if matches(os.entry, t, r) then
    v := previous_version(v);
  end;
  if rf.valid & matches(rf.entry, t, r) then
    v := previous_version(v);
  end;
  return v;
end;

procedure rebase(t: Thread; r: Reg; base: Version);
begin
  sram[t][r] := (sram[t][r] + VERSIONS - base) % VERSIONS;
  if !isundefined(shadow[t][r]) then
    shadow[t][r] := (shadow[t][r] + VERSIONS - base) % VERSIONS;
  end;
  for e: Entry do
    if matches(e, t, r) then
      wf[e].result := (wf[e].result + VERSIONS - base) % VERSIONS;
    end;
    if !isundefined(wf[e].data.version) then
      if wf[e].data.thread = t & wf[e].data.reg = r then
        wf[e].data.version := (wf[e].data.version + VERSIONS - base) % VERSIONS;
      end;
    end;
  end;
end;

-- Issue contract: the source has been written in program order, and its
-- newest producer's result is in the working file by the cycle after issue
-- (by the OS cycle less the slack).
function source_ready(t: Thread; r: Reg): boolean;
begin
  if isundefined(shadow[t][r]) then
    return false;
  end;
  for e: Entry do
    if matches(e, t, r) & !wf[e].written then
      if cycles_to_write(e) >= DEPENDENT_SLACK then
        return false;
      end;
    end;
  end;
  return true;
end;

function port_open(): boolean;
begin
  return issue_ready & !rewinding & !retry_valid;
end;

function entries_checking(): 0..WF_DEPTH;
var n: 0..WF_DEPTH;
begin
  n := 0;
  for e: Entry do
    if wf[e].allocated then
      if wf[e].written & !wf[e].checked then n := n + 1; end;
    end;
  end;
  return n;
end;

-- One clk cycle

procedure cycle(transfer: boolean; restart: boolean; fault: boolean);
var
  room: boolean;
  retire: boolean;
  flush: boolean;
  tail: Entry;
  lookup: array [Operand] of boolean;
  select: array [Operand] of Entry;
  reference: array [Operand] of boolean;
  reference_select: array [Operand] of Entry;
  older: EntryCount;
  e: Entry;
  failing: boolean;
  pipes_empty: boolean;
  new_os: OsStage;
  value: Value;
  t: Thread;
  r: Reg;
begin
  -- issue_ready for the next cycle counts a transfer at this edge and no
  -- retirement
  room := used + 2 <= WF_DEPTH;

  -- head of the working file
  retire := used > 0 & wf[head].checked & !wf[head].failed;
  flush := used > 0 & wf[head].checked & wf[head].failed;
  tail := (head + used) % WF_DEPTH;

  -- OS: operands from the working file or the register file
  if os.valid then
    for k: Operand do
      if uses(os.cls, k) then
        t := os.thread;
        r := os.src[k];
        if os.hit[k] then
          e := os.select[k];
          assert !wf[e].allocated | wf[e].written "read of an unwritten entry";
          assert !isundefined(wf[e].data.version) "read of a freed entry after its data was lost";
          value := wf[e].data;
        else
          value.thread := t;
          value.reg := r;
          value.version := sram[t][r];
        end;
        assert value.thread = t & value.reg = r & value.version = expected(t, r)
          "operand differs from program order";
        if !os.hit[k] & os.bad[k] & !wf[os.entry].failed then
          wf[os.entry].failed := true;
          wf[os.entry].repair := true;
          wf[os.entry].repair_reg := r;
        end;
      end;
    end;
  end;

  -- RF: lookup by newest bit, checked against the program-order rule
  undefine new_os;
  new_os.valid := rf.valid;
  if rf.valid then
    new_os.entry := rf.entry;
    new_os.cls := rf.cls;
    new_os.thread := rf.thread;
    older := age(rf.entry);
    for k: Operand do
      if uses(rf.cls, k) then
        t := rf.thread;
        r := rf.src[k];
        new_os.src[k] := r;

        lookup[k] := false;
        for x: Entry do
          if x != rf.entry & matches(x, t, r) & wf[x].newest then
            assert !lookup[k] "two entries hit one lookup";
            lookup[k] := true;
            select[k] := x;
          end;
        end;

        reference[k] := false;
        for j := 1 to WF_DEPTH - 1 do
          if !reference[k] & j <= older then
            e := (rf.entry + WF_DEPTH - j) % WF_DEPTH;
            if matches(e, t, r) then
              reference[k] := true;
              reference_select[k] := e;
            end;
          end;
        end;
        assert lookup[k] = reference[k] &
          (!lookup[k] | select[k] = reference_select[k])
          "lookup differs from the newest older producer";

        new_os.hit[k] := lookup[k];
        if lookup[k] then
          new_os.select[k] := select[k];
        else
          assert !isundefined(sram[t][r]) "register-file read of an unwritten register";
          assert !(retire & matches(head, t, r)) "register-file read and write of one address at one edge";
          new_os.bad[k] := sram_bad[t][r];
        end;
      end;
    end;
  end;

  -- flush: everything in flight is discarded at this edge
  if flush then
    if wf[head].repair then
      repair := REPAIR_READ;
      repair_thread := wf[head].thread;
      repair_reg := wf[head].repair_reg;
    end;
    undefine wf;
    for x: Entry do
      wf[x].allocated := false;
    end;
    head := 0;
    used := 0;
    undefine rf;
    rf.valid := false;
    undefine os;
    os.valid := false;
    undefine perm;
    for k: PermStage do perm[k].valid := false; end;
    undefine add;
    for k: AddStage do add[k].valid := false; end;
    shadow := sram;
    retry_valid := true;
    issue_ready := false;
    recovery := RECOVERING;
    restart_seen := false;
    return;
  end;

  -- CK: one cycle after the write, with an injected fault in the oldest
  failing := fault;
  for a := 0 to WF_DEPTH - 1 do
    e := (head + a) % WF_DEPTH;
    if a < used then
      if wf[e].written & !wf[e].checked then
        wf[e].checked := true;
        if failing then
          failing := false;
          wf[e].failed := true;
          wf[e].repair := false;
          check_faults := check_faults + 1;
        end;
      end;
    end;
  end;

  -- write ports: permute at the end of cycle 5, add at the end of cycle 6
  if perm[3].valid & add[4].valid then
    assert perm[3].entry != add[4].entry "both write ports on one entry";
  end;
  if perm[3].valid then
    e := perm[3].entry;
    assert wf[e].allocated & !wf[e].written "permute write to an entry it does not own";
    wf[e].written := true;
    if wf[e].has_dst then
      wf[e].data.thread := wf[e].thread;
      wf[e].data.reg := wf[e].reg;
      wf[e].data.version := wf[e].result;
    end;
  end;
  if add[4].valid then
    e := add[4].entry;
    assert wf[e].allocated & !wf[e].written "add write to an entry it does not own";
    wf[e].written := true;
    wf[e].data.thread := wf[e].thread;
    wf[e].data.reg := wf[e].reg;
    wf[e].data.version := wf[e].result;
  end;

  -- RT: the oldest entry writes all three copies and is freed
  if retire then
    if wf[head].has_dst then
      t := wf[head].thread;
      r := wf[head].reg;
      assert wf[head].data.thread = t & wf[head].data.reg = r "retired data of another register";
      if !isundefined(sram[t][r]) then
        assert wf[head].data.version = next_version(sram[t][r]) "retirement out of program order";
      end;
      sram[t][r] := wf[head].data.version;
      sram_bad[t][r] := false;
      rebase(t, r, sram[t][r]);
    end;
    wf[head].allocated := false;
    undefine wf[head].written;
    undefine wf[head].checked;
    undefine wf[head].failed;
    undefine wf[head].has_dst;
    undefine wf[head].thread;
    undefine wf[head].reg;
    undefine wf[head].newest;
    undefine wf[head].repair;
    undefine wf[head].repair_reg;
    undefine wf[head].result;
    head := (head + 1) % WF_DEPTH;
    used := used - 1;
  end;

  -- end of RF: the owner's entry becomes the newest for its register
  if rf.valid & NEWEST_AT_RF then
    if wf[rf.entry].has_dst then
      for x: Entry do
        if x != rf.entry & matches(x, wf[rf.entry].thread, wf[rf.entry].reg) then
          wf[x].newest := false;
        end;
      end;
      wf[rf.entry].newest := true;
    end;
  end;

  -- pipes advance
  if add[4].valid then
    undefine add[4];
    add[4].valid := false;
  end;
  for k := 4 to 2 by -1 do
    add[k] := add[k - 1];
  end;
  for k := 3 to 2 by -1 do
    perm[k] := perm[k - 1];
  end;
  undefine add[1];
  add[1].valid := false;
  undefine perm[1];
  perm[1].valid := false;
  if os.valid then
    if add_pipe(os.cls) then
      add[1].valid := true;
      add[1].entry := os.entry;
    else
      perm[1].valid := true;
      perm[1].entry := os.entry;
    end;
  end;
  os := new_os;
  undefine rf;
  rf.valid := false;

  -- IS: allocate at the tail and register the fields
  if transfer then
    assert used < WF_DEPTH "transfer into a full working file";
    assert !wf[tail].allocated & !in_flight(tail) "entry allocated with an owner";
    undefine wf[tail];
    wf[tail].allocated := true;
    wf[tail].written := false;
    wf[tail].checked := false;
    wf[tail].failed := false;
    wf[tail].repair := false;
    wf[tail].thread := request.thread;
    wf[tail].has_dst := writes(request.cls);
    if writes(request.cls) then
      t := request.thread;
      r := request.dst;
      wf[tail].reg := r;
      wf[tail].newest := !NEWEST_AT_RF;
      if !NEWEST_AT_RF then
        for x: Entry do
          if x != tail & matches(x, t, r) then
            wf[x].newest := false;
          end;
        end;
      end;
      if isundefined(shadow[t][r]) then
        wf[tail].result := 0;
      else
        wf[tail].result := next_version(shadow[t][r]);
      end;
      shadow[t][r] := wf[tail].result;
    end;
    rf.valid := true;
    rf.entry := tail;
    rf.cls := request.cls;
    rf.thread := request.thread;
    for k: Operand do
      if uses(request.cls, k) then
        rf.src[k] := request.src[k];
      end;
    end;
    used := used + 1;
  end;

  -- a freed or unwritten entry keeps its old data only while OS may read it
  for x: Entry do
    if !(wf[x].allocated & wf[x].written) &
       !(os.valid & exists k: Operand do
           uses(os.cls, k) & os.hit[k] & os.select[k] = x end) then
      undefine wf[x].data;
    end;
  end;

  -- recovery: pipes empty, repair done and issue_restart sampled
  retry_valid := false;
  if recovery = RECOVERING then
    restart_seen := restart_seen | restart;
    switch repair
    case REPAIR_READ:
      repair := REPAIR_WRITE;
    case REPAIR_WRITE:
      sram_bad[repair_thread][repair_reg] := false;
      repair := NO_REPAIR;
      undefine repair_thread;
      undefine repair_reg;
    else
    end;
    pipes_empty := !rf.valid & !os.valid &
      (forall k: PermStage do !perm[k].valid end) &
      (forall k: AddStage do !add[k].valid end);
    if restart_seen & repair = NO_REPAIR & pipes_empty then
      recovery := RUNNING;
      restart_seen := false;
    end;
  end;

  issue_ready := recovery = RUNNING & room;
end;

procedure issue_unit(restart: boolean);
begin
  if retry_valid then
    rewinding := true;
  end;
  if restart then
    rewinding := false;
  end;
end;

-- Start

startstate
begin
  undefine wf;
  for e: Entry do wf[e].allocated := false; end;
  head := 0;
  used := 0;
  undefine rf;
  rf.valid := false;
  undefine os;
  os.valid := false;
  undefine perm;
  for k: PermStage do perm[k].valid := false; end;
  undefine add;
  for k: AddStage do add[k].valid := false; end;
  undefine sram;
  for t: Thread do for r: Reg do sram_bad[t][r] := false; end; end;
  undefine shadow;
  issue_ready := true;
  retry_valid := false;
  recovery := RUNNING;
  restart_seen := false;
  repair := NO_REPAIR;
  undefine repair_thread;
  undefine repair_reg;
  rewinding := false;
  check_faults := 0;
  sram_faults := 0;
  undefine request;
end;

-- Cycles

function fault_allowed(fault: boolean): boolean;
begin
  return !fault | (check_faults < CHECK_FAULTS & entries_checking() > 0);
end;

ruleset restart: boolean; fault: boolean do
  rule "cycle without transfer"
    fault_allowed(fault) & (!restart | retry_valid | rewinding)
  ==>
  begin
    issue_unit(restart);
    cycle(false, restart, fault);
  end;
end;

ruleset fault: boolean; t: Thread; d: Reg do
  rule "LOAD"
    port_open() & fault_allowed(fault)
  ==>
  begin
    request.cls := LOAD; request.thread := t; request.dst := d;
    cycle(true, false, fault);
    undefine request;
  end;
end;

ruleset fault: boolean; t: Thread; a: Reg do
  rule "STORE"
    port_open() & fault_allowed(fault) & source_ready(t, a)
  ==>
  begin
    request.cls := STORE; request.thread := t; request.src[1] := a;
    cycle(true, false, fault);
    undefine request;
  end;
end;

ruleset fault: boolean; t: Thread; a: Reg; b: Reg; d: Reg do
  rule "ADD"
    port_open() & fault_allowed(fault) & source_ready(t, a) & source_ready(t, b)
  ==>
  begin
    request.cls := ADD; request.thread := t;
    request.src[1] := a; request.src[2] := b; request.dst := d;
    cycle(true, false, fault);
    undefine request;
  end;
end;

ruleset fault: boolean; t: Thread; a: Reg; b: Reg; c: Reg; d: Reg do
  rule "PERM"
    port_open() & fault_allowed(fault) &
    source_ready(t, a) & source_ready(t, b) & source_ready(t, c)
  ==>
  begin
    request.cls := PERM; request.thread := t;
    request.src[1] := a; request.src[2] := b; request.src[3] := c; request.dst := d;
    cycle(true, false, fault);
    undefine request;
  end;
end;

-- An upset of one register-file copy, between two edges.
ruleset t: Thread; r: Reg do
  rule "upset register-file copy"
    sram_faults < SRAM_FAULTS & !isundefined(sram[t][r]) & !sram_bad[t][r]
  ==>
  begin
    sram_faults := sram_faults + 1;
    sram_bad[t][r] := true;
  end;
end;

-- Properties

invariant "working file is contiguous from the head"
  forall e: Entry do
    wf[e].allocated = (age(e) < used)
  end;

invariant "one owner per entry"
  forall e: Entry do
    (rf.valid & rf.entry = e ->
       wf[e].allocated & !wf[e].written &
       !(os.valid & os.entry = e)) &
    (os.valid & os.entry = e -> wf[e].allocated & !wf[e].written) &
    (forall k: PermStage do
       perm[k].valid & perm[k].entry = e ->
         wf[e].allocated & !wf[e].written & !(rf.valid & rf.entry = e) &
         !(os.valid & os.entry = e) &
         (forall j: AddStage do !(add[j].valid & add[j].entry = e) end) &
         (forall j: PermStage do j = k | !(perm[j].valid & perm[j].entry = e) end)
     end) &
    (forall k: AddStage do
       add[k].valid & add[k].entry = e ->
         wf[e].allocated & !wf[e].written & !(rf.valid & rf.entry = e) &
         !(os.valid & os.entry = e) &
         (forall j: AddStage do j = k | !(add[j].valid & add[j].entry = e) end)
     end)
  end;

invariant "unwritten entries are in flight"
  forall e: Entry do
    (wf[e].allocated & !wf[e].written) -> in_flight(e)
  end;

invariant "at most one newest entry per register"
  forall t: Thread do forall r: Reg do forall x: Entry do forall y: Entry do
    (x != y & matches(x, t, r) & matches(y, t, r)) -> !(wf[x].newest & wf[y].newest)
  end end end end;

invariant "shadow follows the working file"
  forall t: Thread do forall r: Reg do
    (exists e: Entry do matches(e, t, r) end) |
    (isundefined(shadow[t][r]) & isundefined(sram[t][r])) |
    (!isundefined(shadow[t][r]) & !isundefined(sram[t][r]) & shadow[t][r] = sram[t][r])
  end end;

invariant "issue_ready only with room"
  issue_ready -> (used < WF_DEPTH & recovery = RUNNING);

liveness "working file drains and issue_ready returns"
  !CHECK_LIVENESS | (used = 0 & issue_ready);

-- Reached at least once, or the run fails

cover "both write ports in one cycle"
  perm[3].valid & add[4].valid;

cover "lookup hits the entry retiring at the same edge"
  rf.valid & used > 0 & wf[head].checked & !wf[head].failed &
  exists k: Operand do
    uses(rf.cls, k) & matches(head, rf.thread, rf.src[k]) & wf[head].newest
  end;

cover "operand read from an entry freed at the last edge"
  os.valid &
  exists k: Operand do
    uses(os.cls, k) & os.hit[k] & !wf[os.select[k]].allocated
  end;

cover "reader writes the register of its producer"
  rf.valid & writes(rf.cls) & wf[rf.entry].has_dst &
  exists k: Operand do
    uses(rf.cls, k) & rf.src[k] = wf[rf.entry].reg &
    exists e: Entry do e != rf.entry & matches(e, rf.thread, rf.src[k]) end
  end;

cover "working file full"
  used = WF_DEPTH;

cover "retry with register repair"
  retry_valid & repair != NO_REPAIR;

cover "retry without register repair"
  retry_valid & repair = NO_REPAIR;
