-- iSCSI exchange between the initiator engine and one target on one connection

const
  UNITS: 3;
  BURST: 2;
  FIRST_BURST: 2;
  UNSOLICITED: UNITS;
  QUEUE: 2;
  PLACE_DEPTH: 2;
  R2T_DEPTH: 2;
  DATA_DEPTH: 2;
  BUILDERS: 2;
  CMDSN_MOD: 8;
  STATSN_MOD: 4;

  -- Fault switches, 0 for the design as specified. FAULT_R7 is 1 for host
  -- reads in any order and 2 for a read port released after each PDU.
  FAULT_R2: 0;
  FAULT_R3: 0;
  FAULT_R7: 0;
  FAULT_R11: 0;
  FAULT_WINDOW: 0;

type
  Tag: scalarset(2);
  Unit: 0..UNITS - 1;
  Count: 0..UNITS;
  Length: 2..UNITS;
  BurstLength: 1..BURST;
  DataSN: 0..BURST - 1;
  Ttt: 0..UNITS;
  CmdSN: 0..CMDSN_MOD - 1;
  StatSN: 0..STATSN_MOD - 1;
  Builder: 0..BUILDERS - 1;
  Kind: enum { READ, WRITE };
  InitOp: enum { SCSI_CMD, DATA_OUT, NOP_OUT };
  TargetOp: enum { DATA_IN, R2T, SCSI_RSP, NOP_IN };

  -- Engine to target. The data fields name the buffer unit that the data came
  -- from, so a PDU carrying another PDU's data can be seen.
  InitPdu: record
    op: InitOp;
    tag: Tag;
    kind: Kind;
    length: Length;
    cmdsn: CmdSN;
    immediate: boolean;
    ttt: Ttt;
    offset: Unit;
    datasn: DataSN;
    final: boolean;
    data_tag: Tag;
    data_unit: Unit;
  end;

  TargetPdu: record
    op: TargetOp;
    tag: Tag;
    offset: Unit;
    length: BurstLength;
    r2tsn: Count;
    status: boolean;
    statsn: StatSN;
    expcmdsn: CmdSN;
    maxcmdsn: CmdSN;
    reply: boolean;
  end;

  Task: record
    live: boolean;
    kind: Kind;
    length: Length;
    received: Count;
    placed: Count;
    sent: Count;
    r2tsn: Count;
    done: boolean;
  end;

  Job: record
    busy: boolean;
    kind: InitOp;
    tag: Tag;
    cmdsn: CmdSN;
    immediate: boolean;
    header: boolean;
    first: Count;
    last: Count;
    read: Count;
    send: Count;
    ttt: Ttt;
    passed: boolean;
  end;

  R2tSlot: record
    tag: Tag;
    offset: Unit;
    length: BurstLength;
    r2tsn: Count;
  end;

  HostData: record
    tag: Tag;
    unit: Unit;
  end;

  PlaceEntry: record
    tag: Tag;
    unit: Unit;
    status: boolean;
  end;

  TargetTask: record
    live: boolean;
    kind: Kind;
    length: Length;
    sent: Count;
    got: array [Unit] of boolean;
    unsolicited_start: Count;
    unsolicited_next: Count;
    unsolicited_end: Count;
    solicit_next: Count;
    r2tsn: Count;
    burst: boolean;
    burst_start: Count;
    burst_next: Count;
    burst_end: Count;
  end;

var
  -- negotiated at login
  initial_r2t: boolean;
  immediate_data: boolean;

  -- engine
  task: array [Tag] of Task;
  pending: array [0..1] of Tag;
  pending_count: 0..2;
  cmdsn_next: CmdSN;
  exp_cmdsn: CmdSN;
  max_cmdsn: CmdSN;
  exp_statsn: StatSN;
  r2t_fifo: array [0..R2T_DEPTH - 1] of R2tSlot;
  r2t_count: 0..R2T_DEPTH;
  nop_pending: boolean;
  builder: array [Builder] of Job;
  assign_ptr: Builder;
  read_ptr: Builder;
  stream_ptr: Builder;
  host_data: array [0..DATA_DEPTH - 1] of HostData;
  host_count: 0..DATA_DEPTH;
  place: array [0..PLACE_DEPTH - 1] of PlaceEntry;
  place_count: 0..PLACE_DEPTH;

  -- TCP connection, in order each way
  to_target: array [0..QUEUE - 1] of InitPdu;
  to_target_count: 0..QUEUE;
  to_init: array [0..QUEUE - 1] of TargetPdu;
  to_init_count: 0..QUEUE;

  -- target
  target: array [Tag] of TargetTask;
  target_exp_cmdsn: CmdSN;
  target_max_cmdsn: CmdSN;
  target_statsn: StatSN;
  ping_out: boolean;

-- serial arithmetic

function cmdsn_add(a: CmdSN; n: 0..CMDSN_MOD): CmdSN;
begin
  return (a + n) % CMDSN_MOD;
end;

function cmdsn_le(a: CmdSN; b: CmdSN): boolean;
begin
  return (b + CMDSN_MOD - a) % CMDSN_MOD < CMDSN_MOD / 2;
end;

function cmdsn_lt(a: CmdSN; b: CmdSN): boolean;
begin
  return a != b & cmdsn_le(a, b);
end;

function head_cmdsn(): CmdSN;
begin
  return (cmdsn_next + CMDSN_MOD - pending_count) % CMDSN_MOD;
end;

function minimum(a: Count; b: Count): Count;
begin
  if a < b then return a; endif;
  return b;
end;

-- queue helpers

procedure send_to_target(pdu: InitPdu);
begin
  to_target[to_target_count] := pdu;
  to_target_count := to_target_count + 1;
end;

procedure send_to_init(var pdu: TargetPdu);
begin
  pdu.expcmdsn := target_exp_cmdsn;
  pdu.maxcmdsn := target_max_cmdsn;
  to_init[to_init_count] := pdu;
  to_init_count := to_init_count + 1;
end;

procedure pop_to_target();
begin
  for i: 0..QUEUE - 2 do
    if i + 1 < to_target_count then
      to_target[i] := to_target[i + 1];
    endif;
  endfor;
  undefine to_target[to_target_count - 1];
  to_target_count := to_target_count - 1;
end;

procedure pop_to_init();
begin
  for i: 0..QUEUE - 2 do
    if i + 1 < to_init_count then
      to_init[i] := to_init[i + 1];
    endif;
  endfor;
  undefine to_init[to_init_count - 1];
  to_init_count := to_init_count - 1;
end;

procedure push_place_data(tag: Tag; unit: Unit);
begin
  place[place_count].tag := tag;
  place[place_count].unit := unit;
  place[place_count].status := false;
  place_count := place_count + 1;
end;

procedure push_place_status(tag: Tag);
begin
  place[place_count].tag := tag;
  place[place_count].status := true;
  place_count := place_count + 1;
end;

-- Sequence numbers are kept relative to the target's ExpCmdSN and StatSN,
-- which therefore stay 0. Only differences matter, and absolute values would
-- multiply the state count by the modulus.

function rebased(a: CmdSN; base: CmdSN): CmdSN;
begin
  return (a + CMDSN_MOD - base) % CMDSN_MOD;
end;

procedure rebase_cmdsn();
var
  base: CmdSN;
begin
  base := target_exp_cmdsn;
  cmdsn_next := rebased(cmdsn_next, base);
  exp_cmdsn := rebased(exp_cmdsn, base);
  max_cmdsn := rebased(max_cmdsn, base);
  target_max_cmdsn := rebased(target_max_cmdsn, base);
  for b: Builder do
    if !isundefined(builder[b].cmdsn) then
      builder[b].cmdsn := rebased(builder[b].cmdsn, base);
    endif;
  endfor;
  for i: 0..QUEUE - 1 do
    if !isundefined(to_target[i].cmdsn) then
      to_target[i].cmdsn := rebased(to_target[i].cmdsn, base);
    endif;
    if !isundefined(to_init[i].expcmdsn) then
      to_init[i].expcmdsn := rebased(to_init[i].expcmdsn, base);
      to_init[i].maxcmdsn := rebased(to_init[i].maxcmdsn, base);
    endif;
  endfor;
  target_exp_cmdsn := 0;
end;

-- The target's StatSN advances by one. Every other StatSN moves down instead.
procedure advance_statsn();
begin
  exp_statsn := (exp_statsn + STATSN_MOD - 1) % STATSN_MOD;
  for i: 0..QUEUE - 1 do
    if !isundefined(to_init[i].statsn) then
      to_init[i].statsn := (to_init[i].statsn + STATSN_MOD - 1) % STATSN_MOD;
    endif;
  endfor;
  target_statsn := 0;
end;

procedure send_status(var pdu: TargetPdu);
begin
  pdu.statsn := target_statsn;
  send_to_init(pdu);
  advance_statsn();
end;

-- completion and tag free

procedure complete(tag: Tag);
begin
  alias t: task[tag] do
    if t.kind = READ & t.placed != t.length then
      error "completion posted before every Data-In unit was placed";
    endif;
    if t.kind = WRITE & t.sent != t.length then
      error "completion posted before every write unit was sent";
    endif;
    undefine t;
    t.live := false;
  endalias;
end;

procedure take_status(tag: Tag; statsn: StatSN);
begin
  if statsn != exp_statsn then
    error "StatSN out of sequence";
  endif;
  exp_statsn := (exp_statsn + 1) % STATSN_MOD;
  task[tag].done := true;
  if FAULT_R2 = 1 then
    complete(tag);
  else
    push_place_status(tag);
  endif;
end;

-- A tag is free for reuse only when nothing of its last task is left anywhere.
function tag_in_flight(tag: Tag): boolean;
begin
  if target[tag].live then return true; endif;
  for i: 0..QUEUE - 1 do
    if i < to_target_count then
      if to_target[i].op != NOP_OUT then
        if to_target[i].tag = tag then return true; endif;
      endif;
    endif;
    if i < to_init_count then
      if to_init[i].op != NOP_IN then
        if to_init[i].tag = tag then return true; endif;
      endif;
    endif;
  endfor;
  for i: 0..PLACE_DEPTH - 1 do
    if i < place_count then
      if place[i].tag = tag then return true; endif;
    endif;
  endfor;
  for i: 0..R2T_DEPTH - 1 do
    if i < r2t_count then
      if r2t_fifo[i].tag = tag then return true; endif;
    endif;
  endfor;
  for i: 0..DATA_DEPTH - 1 do
    if i < host_count then
      if host_data[i].tag = tag then return true; endif;
    endif;
  endfor;
  for b: Builder do
    if builder[b].busy then
      if builder[b].kind != NOP_OUT & (builder[b].header | builder[b].send < builder[b].last) then
        if builder[b].tag = tag then return true; endif;
      endif;
    endif;
  endfor;
  for i: 0..1 do
    if i < pending_count then
      if pending[i] = tag then return true; endif;
    endif;
  endfor;
  return false;
end;

-- window update from every target PDU
procedure update_window(expcmdsn: CmdSN; maxcmdsn: CmdSN);
begin
  if cmdsn_lt(maxcmdsn, cmdsn_add(expcmdsn, CMDSN_MOD - 1)) then
    error "MaxCmdSN below ExpCmdSN - 1";
  endif;
  if cmdsn_lt(exp_cmdsn, expcmdsn) then
    exp_cmdsn := expcmdsn;
  endif;
  if cmdsn_lt(max_cmdsn, maxcmdsn) then
    max_cmdsn := maxcmdsn;
  endif;
end;

-- builder hand-off
procedure retire(b: Builder);
begin
  alias j: builder[b] do
    if j.busy & !j.header & j.send = j.last & j.passed then
      assert b = stream_ptr "a job finished out of stream order";
      undefine j;
      j.busy := false;
      stream_ptr := (stream_ptr + 1) % BUILDERS;
    endif;
  endalias;
end;

procedure start_job(var j: Job; kind: InitOp);
begin
  undefine j;
  j.busy := true;
  j.kind := kind;
  j.header := false;
  j.immediate := false;
  j.passed := false;
  assign_ptr := (assign_ptr + 1) % BUILDERS;
end;

ruleset r2t: boolean; immediate: boolean do
startstate "negotiated"
begin
  initial_r2t := r2t;
  immediate_data := immediate;
  for t: Tag do
    task[t].live := false;
    target[t].live := false;
  endfor;
  pending_count := 0;
  cmdsn_next := 0;
  exp_cmdsn := 0;
  max_cmdsn := CMDSN_MOD - 1;
  exp_statsn := 0;
  r2t_count := 0;
  nop_pending := false;
  for b: Builder do
    builder[b].busy := false;
  endfor;
  assign_ptr := 0;
  read_ptr := 0;
  stream_ptr := 0;
  host_count := 0;
  place_count := 0;
  to_target_count := 0;
  to_init_count := 0;
  target_exp_cmdsn := 0;
  target_max_cmdsn := CMDSN_MOD - 1;
  target_statsn := 0;
  ping_out := false;
end;
endruleset;

-- command manager

ruleset tag: Tag; kind: Kind; length: Length do
rule "host submits command"
  !task[tag].live
==>
begin
  if tag_in_flight(tag) then
    error "task tag reused while a PDU of its last task can still arrive";
  endif;
  alias t: task[tag] do
    t.live := true;
    t.kind := kind;
    t.length := length;
    t.done := false;
    if kind = READ then
      t.received := 0;
      t.placed := 0;
    else
      t.sent := 0;
      t.r2tsn := 0;
    endif;
  endalias;
  pending[pending_count] := tag;
  pending_count := pending_count + 1;
  cmdsn_next := cmdsn_add(cmdsn_next, 1);
end;
endruleset;

-- transmit scheduler

rule "scheduler pops command"
  pending_count > 0
  & !builder[assign_ptr].busy
  & (FAULT_WINDOW = 1 | cmdsn_le(head_cmdsn(), max_cmdsn))
==>
var
  tag: Tag;
begin
  tag := pending[0];
  alias j: builder[assign_ptr] do
    start_job(j, SCSI_CMD);
    j.cmdsn := head_cmdsn();
    j.tag := tag;
    j.header := true;
    j.read := 0;
    j.send := 0;
    if task[tag].kind = READ then
      j.first := 0;
      j.last := 0;
    else
      j.immediate := immediate_data;
      j.first := (immediate_data ? 1 : 0);
      if initial_r2t then
        j.last := j.first;
      else
        j.last := minimum(FIRST_BURST, task[tag].length);
      endif;
    endif;
  endalias;
  if pending_count = 2 then
    pending[0] := pending[1];
  endif;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

rule "scheduler takes R2T"
  r2t_count > 0
  & !builder[assign_ptr].busy
==>
begin
  alias j: builder[assign_ptr] do
    start_job(j, DATA_OUT);
    j.tag := r2t_fifo[0].tag;
    j.first := r2t_fifo[0].offset;
    j.last := r2t_fifo[0].offset + r2t_fifo[0].length;
    j.read := j.first;
    j.send := j.first;
    j.ttt := r2t_fifo[0].r2tsn;
  endalias;
  if r2t_count = 2 then
    r2t_fifo[0] := r2t_fifo[1];
  endif;
  undefine r2t_fifo[r2t_count - 1];
  r2t_count := r2t_count - 1;
end;

-- A NOP-Out answer is an immediate PDU, so it is not held by the CmdSN window.
rule "scheduler takes NOP-Out"
  nop_pending
  & !builder[assign_ptr].busy
==>
begin
  alias j: builder[assign_ptr] do
    start_job(j, NOP_OUT);
    j.cmdsn := head_cmdsn();
    j.header := true;
    j.first := 0;
    j.last := 0;
    j.read := 0;
    j.send := 0;
  endalias;
  nop_pending := false;
end;

-- builders and host reads

ruleset b: Builder do
rule "builder requests host data"
  builder[b].busy
  & builder[b].read < builder[b].last
  & host_count < DATA_DEPTH
  & (FAULT_R7 = 1 | read_ptr = b)
==>
var
  other: Builder;
begin
  alias j: builder[b] do
    host_data[host_count].tag := j.tag;
    host_data[host_count].unit := j.read;
    host_count := host_count + 1;
    j.read := j.read + 1;
  endalias;
  other := (b + 1) % BUILDERS;
  if FAULT_R7 = 2 & builder[other].busy then
    if builder[other].read < builder[other].last then
      read_ptr := other;
    endif;
  endif;
end;
endruleset;

-- A builder keeps its job until it has sent every PDU and passed the read
-- port, also for a job without data. Otherwise the port could reach a later
-- job in a free builder ahead of an older one.
rule "read port passes to the next job"
  builder[read_ptr].busy
  & builder[read_ptr].read = builder[read_ptr].last
  & !builder[read_ptr].passed
==>
var
  owner: Builder;
begin
  owner := read_ptr;
  builder[owner].passed := true;
  read_ptr := (read_ptr + 1) % BUILDERS;
  retire(owner);
end;

-- transmit stream

function stream_ready(): boolean;
begin
  alias j: builder[stream_ptr] do
    if !j.busy then return false; endif;
    if j.header then
      if j.immediate then
        return j.read > j.send & host_count > 0;
      endif;
      return true;
    endif;
    return j.send < j.last & j.read > j.send & host_count > 0;
  endalias;
end;

rule "stream sends PDU"
  to_target_count < QUEUE
  & stream_ready()
==>
var
  pdu: InitPdu;
begin
  alias j: builder[stream_ptr] do
    undefine pdu;
    pdu.op := j.kind;
    if j.header & j.kind = NOP_OUT then
      pdu.cmdsn := j.cmdsn;
      j.header := false;
    elsif j.header then
      pdu.op := SCSI_CMD;
      pdu.tag := j.tag;
      pdu.kind := task[j.tag].kind;
      pdu.length := task[j.tag].length;
      pdu.cmdsn := j.cmdsn;
      pdu.immediate := j.immediate;
      if j.immediate then
        pdu.offset := j.send;
        pdu.data_tag := host_data[0].tag;
        pdu.data_unit := host_data[0].unit;
        task[j.tag].sent := task[j.tag].sent + 1;
        j.send := j.send + 1;
      endif;
      j.header := false;
    else
      pdu.op := DATA_OUT;
      pdu.tag := j.tag;
      pdu.ttt := (j.kind = SCSI_CMD ? UNSOLICITED : j.ttt);
      pdu.offset := j.send;
      pdu.datasn := j.send - j.first;
      pdu.final := j.send = j.last - 1;
      pdu.data_tag := host_data[0].tag;
      pdu.data_unit := host_data[0].unit;
      task[j.tag].sent := task[j.tag].sent + 1;
      j.send := j.send + 1;
    endif;

    if !isundefined(pdu.data_tag) then
      if host_count = 2 then
        host_data[0] := host_data[1];
      endif;
      undefine host_data[host_count - 1];
      host_count := host_count - 1;
    endif;
  endalias;
  send_to_target(pdu);
  retire(stream_ptr);
end;

-- receive parser

function parser_has_room(): boolean;
begin
  alias pdu: to_init[0] do
    switch pdu.op
    case DATA_IN:
      return place_count + (pdu.status ? 2 : 1) <= PLACE_DEPTH;
    case R2T:
      return r2t_count < R2T_DEPTH;
    case SCSI_RSP:
      return place_count < PLACE_DEPTH;
    else
      return true;
    endswitch;
  endalias;
end;

-- Every PDU that the engine does not expect in its present state stops the
-- check here. The engine turns each of them into an exception completion.
rule "parser takes PDU"
  to_init_count > 0
  & parser_has_room()
==>
var
  pdu: TargetPdu;
begin
  pdu := to_init[0];
  pop_to_init();
  update_window(pdu.expcmdsn, pdu.maxcmdsn);

  switch pdu.op
  case DATA_IN:
    alias t: task[pdu.tag] do
      if !t.live then error "Data-In for a free tag"; endif;
      if t.kind != READ | t.done then error "Data-In for a task that expects none"; endif;
      if pdu.offset != t.received then error "Data-In offset or DataSN out of sequence"; endif;
      t.received := t.received + 1;
      push_place_data(pdu.tag, pdu.offset);
      if pdu.status & FAULT_R3 = 0 then
        if t.received != t.length then error "status in Data-In before the last unit"; endif;
        take_status(pdu.tag, pdu.statsn);
      endif;
    endalias;

  case R2T:
    alias t: task[pdu.tag] do
      if !t.live then error "R2T for a free tag"; endif;
      if t.kind != WRITE | t.done then error "R2T for a task that expects none"; endif;
      if pdu.r2tsn != t.r2tsn then error "R2TSN out of sequence"; endif;
      if pdu.offset + pdu.length > t.length then error "R2T beyond the expected length"; endif;
      if pdu.statsn != exp_statsn then error "StatSN in R2T out of sequence"; endif;
      t.r2tsn := t.r2tsn + 1;
      r2t_fifo[r2t_count].tag := pdu.tag;
      r2t_fifo[r2t_count].offset := pdu.offset;
      r2t_fifo[r2t_count].length := pdu.length;
      r2t_fifo[r2t_count].r2tsn := pdu.r2tsn;
      r2t_count := r2t_count + 1;
    endalias;

  case SCSI_RSP:
    alias t: task[pdu.tag] do
      if !t.live then error "SCSI Response for a free tag"; endif;
      if t.done then error "second status for one task"; endif;
      if t.kind = READ & t.received != t.length then error "SCSI Response before all Data-In"; endif;
      if t.kind = WRITE & t.sent != t.length then error "SCSI Response before all data was sent"; endif;
      take_status(pdu.tag, pdu.statsn);
    endalias;

  case NOP_IN:
    if pdu.statsn != exp_statsn then error "StatSN in NOP-In out of sequence"; endif;
    if pdu.reply then
      if nop_pending then error "second ping before the first was answered"; endif;
      if FAULT_R11 = 0 then
        nop_pending := true;
      endif;
    endif;
  endswitch;
end;

-- receive placement and completion

rule "placement writes to host"
  place_count > 0
==>
var
  entry: PlaceEntry;
begin
  entry := place[0];
  for i: 0..PLACE_DEPTH - 2 do
    if i + 1 < place_count then
      place[i] := place[i + 1];
    endif;
  endfor;
  undefine place[place_count - 1];
  place_count := place_count - 1;

  if entry.status then
    complete(entry.tag);
  else
    alias t: task[entry.tag] do
      if !t.live then error "Data-In placed for a free tag"; endif;
      if entry.unit != t.placed then error "Data-In placed out of order or twice"; endif;
      t.placed := t.placed + 1;
    endalias;
  endif;
end;

-- target

rule "target takes PDU"
  to_target_count > 0
==>
var
  pdu: InitPdu;
begin
  pdu := to_target[0];
  pop_to_target();

  switch pdu.op
  case SCSI_CMD:
    if pdu.cmdsn != target_exp_cmdsn then error "CmdSN not consecutive"; endif;
    if !cmdsn_le(pdu.cmdsn, target_max_cmdsn) then error "command outside the CmdSN window"; endif;
    if target[pdu.tag].live then error "task tag reused while the target holds the task"; endif;
    target_exp_cmdsn := cmdsn_add(target_exp_cmdsn, 1);
    rebase_cmdsn();
    alias t: target[pdu.tag] do
      t.live := true;
      t.kind := pdu.kind;
      t.length := pdu.length;
      if pdu.kind = READ then
        if pdu.immediate then error "immediate data on a read"; endif;
        t.sent := 0;
      else
        for u: Unit do
          t.got[u] := false;
        endfor;
        if pdu.immediate then
          if !immediate_data then error "immediate data not negotiated"; endif;
          if pdu.data_tag != pdu.tag | pdu.data_unit != 0 then
            error "immediate data taken from the wrong buffer";
          endif;
          t.got[0] := true;
        elsif immediate_data then
          -- The target counts the unsolicited data by the engine's rule, which
          -- always sends immediate data when ImmediateData is Yes.
          error "write without immediate data";
        endif;
        t.unsolicited_start := (immediate_data ? 1 : 0);
        t.unsolicited_next := t.unsolicited_start;
        if initial_r2t then
          t.unsolicited_end := t.unsolicited_start;
        else
          t.unsolicited_end := minimum(FIRST_BURST, t.length);
        endif;
        t.solicit_next := t.unsolicited_end;
        t.r2tsn := 0;
        t.burst := false;
      endif;
    endalias;

  case DATA_OUT:
    alias t: target[pdu.tag] do
      if !t.live then error "Data-Out for a task the target does not hold"; endif;
      if t.kind != WRITE then error "Data-Out for a read"; endif;
      if pdu.data_tag != pdu.tag | pdu.data_unit != pdu.offset then
        error "Data-Out carries data of another PDU";
      endif;
      if t.got[pdu.offset] then error "write data sent twice"; endif;
      if pdu.ttt = UNSOLICITED then
        if pdu.offset != t.unsolicited_next | pdu.offset >= t.unsolicited_end then
          error "unsolicited Data-Out outside the allowance";
        endif;
        if pdu.datasn + t.unsolicited_start != pdu.offset then error "unsolicited DataSN out of sequence"; endif;
        if pdu.final != (pdu.offset = t.unsolicited_end - 1) then error "F bit wrong on unsolicited Data-Out"; endif;
        t.unsolicited_next := t.unsolicited_next + 1;
      else
        if !t.burst then error "Data-Out with a TTT but no R2T outstanding"; endif;
        if pdu.ttt + 1 != t.r2tsn then error "Data-Out TTT names another R2T"; endif;
        if pdu.offset != t.burst_next then error "Data-Out offset out of order"; endif;
        if pdu.datasn + t.burst_start != pdu.offset then error "DataSN out of sequence in the burst"; endif;
        if pdu.final != (pdu.offset = t.burst_end - 1) then error "F bit wrong on solicited Data-Out"; endif;
        t.burst_next := t.burst_next + 1;
        if t.burst_next = t.burst_end then
          t.burst := false;
          undefine t.burst_start;
          undefine t.burst_next;
          undefine t.burst_end;
        endif;
      endif;
      t.got[pdu.offset] := true;
    endalias;

  case NOP_OUT:
    if !ping_out then error "NOP-Out answers no ping"; endif;
    if pdu.cmdsn != target_exp_cmdsn then error "NOP-Out does not carry the next CmdSN"; endif;
    ping_out := false;
  endswitch;
end;

-- one R2T outstanding per task (MaxOutstandingR2T 1)
ruleset tag: Tag; length: BurstLength do
rule "target sends R2T"
  target[tag].live
  & target[tag].kind = WRITE
  & !target[tag].burst
  & target[tag].solicit_next + length <= target[tag].length
  & to_init_count < QUEUE
==>
var
  pdu: TargetPdu;
begin
  alias t: target[tag] do
    undefine pdu;
    pdu.op := R2T;
    pdu.tag := tag;
    pdu.offset := t.solicit_next;
    pdu.length := length;
    pdu.r2tsn := t.r2tsn;
    pdu.statsn := target_statsn;
    t.burst := true;
    t.burst_start := t.solicit_next;
    t.burst_next := t.solicit_next;
    t.burst_end := t.solicit_next + length;
    t.solicit_next := t.solicit_next + length;
    t.r2tsn := t.r2tsn + 1;
  endalias;
  send_to_init(pdu);
end;
endruleset;

procedure close_task(tag: Tag);
begin
  undefine target[tag];
  target[tag].live := false;
end;

ruleset tag: Tag; status: boolean do
rule "target sends Data-In"
  target[tag].live
  & target[tag].kind = READ
  & target[tag].sent < target[tag].length
  & (!status | target[tag].sent = target[tag].length - 1)
  & to_init_count < QUEUE
==>
var
  pdu: TargetPdu;
begin
  undefine pdu;
  pdu.op := DATA_IN;
  pdu.tag := tag;
  pdu.offset := target[tag].sent;
  pdu.status := status;
  target[tag].sent := target[tag].sent + 1;
  if status then
    close_task(tag);
    send_status(pdu);
  else
    send_to_init(pdu);
  endif;
end;
endruleset;

function all_received(tag: Tag): boolean;
begin
  for u: Unit do
    if u < target[tag].length & !target[tag].got[u] then return false; endif;
  endfor;
  return true;
end;

ruleset tag: Tag do
rule "target sends SCSI Response"
  target[tag].live
  & (target[tag].kind = READ -> target[tag].sent = target[tag].length)
  & (target[tag].kind = WRITE -> all_received(tag))
  & to_init_count < QUEUE
==>
var
  pdu: TargetPdu;
begin
  undefine pdu;
  pdu.op := SCSI_RSP;
  pdu.tag := tag;
  close_task(tag);
  send_status(pdu);
end;
endruleset;

rule "target opens window"
  (target_max_cmdsn + CMDSN_MOD + 1 - target_exp_cmdsn) % CMDSN_MOD < 2
  & to_init_count < QUEUE
==>
var
  pdu: TargetPdu;
begin
  target_max_cmdsn := cmdsn_add(target_max_cmdsn, 1);
  undefine pdu;
  pdu.op := NOP_IN;
  pdu.reply := false;
  pdu.statsn := target_statsn;
  send_to_init(pdu);
end;

rule "target pings"
  !ping_out
  & to_init_count < QUEUE
==>
var
  pdu: TargetPdu;
begin
  undefine pdu;
  pdu.op := NOP_IN;
  pdu.reply := true;
  pdu.statsn := target_statsn;
  ping_out := true;
  send_to_init(pdu);
end;

-- sequence numbers

function status_in_flight(): StatSN;
var
  n: 0..QUEUE;
begin
  n := 0;
  for i: 0..QUEUE - 1 do
    if i < to_init_count then
      if to_init[i].op = SCSI_RSP then
        n := n + 1;
      elsif to_init[i].op = DATA_IN then
        if to_init[i].status then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function commands_unsent(): 0..4;
var
  n: 0..4;
begin
  n := pending_count;
  for b: Builder do
    if builder[b].busy then
      if builder[b].kind = SCSI_CMD & builder[b].header then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..QUEUE - 1 do
    if i < to_target_count then
      if to_target[i].op = SCSI_CMD then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "ExpStatSN trails StatSN by the status PDUs in flight"
  (target_statsn + STATSN_MOD - exp_statsn) % STATSN_MOD = status_in_flight();

invariant "CmdSN has no gap"
  (cmdsn_next + CMDSN_MOD - target_exp_cmdsn) % CMDSN_MOD = commands_unsent();

invariant "engine window never ahead of the target"
  cmdsn_le(max_cmdsn, target_max_cmdsn) & cmdsn_le(exp_cmdsn, target_exp_cmdsn);

liveness "every task completes and every ping is answered"
  forall t: Tag do !task[t].live & !target[t].live endforall
  & !ping_out;

-- reachability of the colliding cases

cover "window holds a command back"
  pending_count > 0 & !cmdsn_le(head_cmdsn(), max_cmdsn);

cover "two R2Ts queued for the scheduler"
  r2t_count = R2T_DEPTH;

cover "both builders hold data jobs"
  forall b: Builder do builder[b].busy & builder[b].last > builder[b].first endforall;

cover "placement full behind a held host write"
  place_count = PLACE_DEPTH & place[PLACE_DEPTH - 1].status;

cover "status in Data-In on the wire"
  exists i: 0..QUEUE - 1 do
    i < to_init_count & to_init[i].op = DATA_IN & to_init[i].status
  endexists;

cover "unsolicited Data-Out on the wire"
  exists i: 0..QUEUE - 1 do
    i < to_target_count & to_target[i].op = DATA_OUT & to_target[i].ttt = UNSOLICITED
  endexists;

cover "NOP-Out answer on the wire"
  exists i: 0..QUEUE - 1 do
    i < to_target_count & to_target[i].op = NOP_OUT
  endexists;
