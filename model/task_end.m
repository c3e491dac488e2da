-- Task ends, tag reuse and connection sweeps

const
  -- Fault switches, 0 for the design as specified. FAULT_GIVE_WAY makes a
  -- transmit exception give way to any request of its tag, stale or not.
  -- FAULT_REUSE lets a tag be allocated while a receive request names it.
  FAULT_GENERATION: 0;
  FAULT_SNAPSHOT: 0;
  FAULT_STREAM: 0;
  FAULT_CANCEL: 0;
  FAULT_DIGEST: 0;
  FAULT_SWEEP: 0;
  FAULT_GIVE_WAY: 0;
  FAULT_REUSE: 0;

  -- Three connections are the fewest on which FAULT_REUSE can give one tag out
  -- twice while placement holds a receive exception of its first task.
  -- GENERATIONS is 2 for the one generation bit of the design.
  CONNS: 3;
  TAGS: 1;
  R2TS: 2;
  GENERATIONS: 2;

  R2T_DEPTH: 2;
  STREAM_DEPTH: 1;
  FREE_DEPTH: 2;

type
  Conn: scalarset(CONNS);
  Tag: scalarset(TAGS);
  Age: 0..2;
  GenDistance: 0..GENERATIONS - 1;
  Kind: enum { READ, WRITE };
  WireOp: enum { R2T, DATA_IN, DATA_IN_STATUS, SCSI_RSP };
  PlaceOp: enum { PLACE_DATA, PLACE_STATUS, PLACE_EXCEPTION };
  JobOp: enum { COMMAND, DATA_OUT };
  BuilderState: enum { BUILDER_IDLE, BUILDER_WORK, BUILDER_REPORT };
  DoneState: enum { DONE_IDLE, DONE_ADD, DONE_RAISE };
  SweepState: enum { SWEEP_IDLE, SWEEP_WAIT, SWEEP_SCAN };

  -- A task as the units carry it. The generation is kept as its distance
  -- from the tag's own generation, since the completion unit only compares
  -- the two. The age is for the checks only. It counts the allocations of the
  -- tag since the item was made, 2 standing for two or more, so an item of age
  -- 0 belongs to the tag's present or last task.
  Ref: record
    tag: Tag;
    gen_distance: GenDistance;
    conn: Conn;
    age: Age;
  end;

  -- The row fields stay as they are when the tag is freed, as in the memory.
  -- The owner and the two flags below it are for the checks only.
  Descriptor: record
    allocated: boolean;
    conn: Conn;
    kind: Kind;
    status_taken: boolean;
    pending: boolean;
    owner: Conn;
    posted: boolean;
    bad_digest: boolean;
  end;

  WirePdu: record
    valid: boolean;
    op: WireOp;
    tag: Tag;
  end;

  TargetTask: record
    live: boolean;
    kind: Kind;
    sent: 0..R2TS;
  end;

  CommandSlot: record
    valid: boolean;
    tag: Tag;
    conn: Conn;
    kind: Kind;
  end;

  Job: record
    valid: boolean;
    op: JobOp;
    ref: Ref;
    cancelled: boolean;
  end;

  R2tSlot: record
    ref: Ref;
    cancelled: boolean;
  end;

  BuilderSlot: record
    state: BuilderState;
    op: JobOp;
    ref: Ref;
    sg_end: boolean;
    cancelled: boolean;
  end;

  DoneSlot: record
    state: DoneState;
    ref: Ref;
    sg_end: boolean;
  end;

  -- A Data-Out waits here for its host read, which is outstanding until data
  -- is set.
  StreamPdu: record
    op: JobOp;
    ref: Ref;
    data: boolean;
  end;

  ParseSlot: record
    valid: boolean;
    op: WireOp;
    failed: boolean;
    ref: Ref;
  end;

  PlaceSlot: record
    valid: boolean;
    op: PlaceOp;
    ref: Ref;
  end;

  Request: record
    valid: boolean;
    exception: boolean;
    ref: Ref;
  end;

var
  -- connections
  enabled: array [Conn] of boolean;
  owes_sweep: array [Conn] of boolean;

  -- command manager and descriptors
  desc: array [Tag] of Descriptor;
  command: CommandSlot;

  -- transmit side
  sched: Job;
  r2t: array [0..R2T_DEPTH - 1] of R2tSlot;
  r2t_count: 0..R2T_DEPTH;
  builder: BuilderSlot;
  done: DoneSlot;
  stream: array [0..STREAM_DEPTH - 1] of StreamPdu;
  stream_count: 0..STREAM_DEPTH;

  -- receive side
  parse: ParseSlot;
  place: PlaceSlot;
  request: Request;

  -- completion unit
  free_queue: array [0..FREE_DEPTH - 1] of Tag;
  free_count: 0..FREE_DEPTH;
  sweep_state: SweepState;
  sweep_conn: Conn;
  sweep_todo: array [Tag] of boolean;

  -- targets, one per connection, and their TCP streams to the engine
  wire: array [Conn] of WirePdu;
  target: array [Conn] of array [Tag] of TargetTask;

-- helpers

function current(tag: Tag): Ref;
var
  ref: Ref;
begin
  ref.tag := tag;
  ref.gen_distance := 0;
  ref.conn := desc[tag].conn;
  ref.age := 0;
  return ref;
end;

-- true once the item's task has had its completion or has been freed
function ended(ref: Ref): boolean;
begin
  if ref.age != 0 | !desc[ref.tag].allocated then
    return true;
  endif;
  return desc[ref.tag].posted;
end;

procedure forget_target(c: Conn);
begin
  undefine wire[c];
  wire[c].valid := false;
  for t: Tag do
    undefine target[c][t];
    target[c][t].live := false;
  endfor;
end;

-- The parser drops every PDU of a disabled connection, so its target and
-- TCP stream are cleared here rather than drained.
procedure disable(c: Conn);
begin
  if enabled[c] then
    enabled[c] := false;
    owes_sweep[c] := true;
    forget_target(c);
  endif;
end;

procedure age(var ref: Ref; tag: Tag);
begin
  if ref.tag = tag then
    ref.gen_distance := (ref.gen_distance + 1) % GENERATIONS;
    if ref.age < 2 then
      ref.age := ref.age + 1;
    endif;
  endif;
end;

procedure age_items(tag: Tag);
begin
  if sched.valid then age(sched.ref, tag); endif;
  for i: 0..R2T_DEPTH - 1 do
    if i < r2t_count then age(r2t[i].ref, tag); endif;
  endfor;
  if builder.state != BUILDER_IDLE then age(builder.ref, tag); endif;
  if done.state != DONE_IDLE then age(done.ref, tag); endif;
  for i: 0..STREAM_DEPTH - 1 do
    if i < stream_count then age(stream[i].ref, tag); endif;
  endfor;
  if parse.valid then age(parse.ref, tag); endif;
  if place.valid then age(place.ref, tag); endif;
  if request.valid then age(request.ref, tag); endif;
end;

-- Every item that names the tag holds the completion. The transmit
-- exception does not wait for a builder that only waits to report.
function listed(tag: Tag; late: boolean): boolean;
begin
  if sched.valid then
    if sched.ref.tag = tag then return true; endif;
  endif;
  if builder.state = BUILDER_WORK | (late & builder.state = BUILDER_REPORT) then
    if builder.ref.tag = tag then return true; endif;
  endif;
  if done.state = DONE_ADD then
    if done.ref.tag = tag then return true; endif;
  endif;
  for i: 0..STREAM_DEPTH - 1 do
    if i < stream_count then
      if stream[i].ref.tag = tag & (FAULT_STREAM = 0 | !stream[i].data) then return true; endif;
    endif;
  endfor;
  return false;
end;

-- A Data-In counts while it waits for its digest, since a bad digest turns
-- it into an exception.
function named_on_receive(tag: Tag): boolean;
begin
  if parse.valid then
    if parse.ref.tag = tag then return true; endif;
  endif;
  if place.valid then
    if place.ref.tag = tag & place.op != PLACE_DATA then return true; endif;
  endif;
  if request.valid then
    if request.ref.tag = tag then return true; endif;
  endif;
  return false;
end;

function queued_for_free(tag: Tag): boolean;
begin
  for i: 0..FREE_DEPTH - 1 do
    if i < free_count then
      if free_queue[i] = tag then return true; endif;
    endif;
  endfor;
  return false;
end;

-- completion requests the unit drops without posting, freeing or cancelling
function stale(ref: Ref): boolean;
begin
  if queued_for_free(ref.tag) then return true; endif;
  if FAULT_GENERATION = 1 then return false; endif;
  return !desc[ref.tag].allocated | ref.gen_distance != 0;
end;

procedure post(ref: Ref; status: boolean);
begin
  if ref.age != 0 then
    error "completion posted for a later task of its tag";
  endif;
  alias d: desc[ref.tag] do
    if !d.allocated then error "completion posted for a free tag"; endif;
    if d.posted then error "second completion for one task"; endif;
    if status & d.bad_digest then error "status posted for data that failed its digest"; endif;
    for i: 0..STREAM_DEPTH - 1 do
      if i < stream_count then
        if stream[i].ref.tag = ref.tag & stream[i].ref.age = 0 & stream[i].op = DATA_OUT & !stream[i].data then
          error "completion posted while a host read of the task is outstanding";
        endif;
      endif;
    endfor;
    d.posted := true;
  endalias;
end;

procedure cancel(tag: Tag);
begin
  if FAULT_CANCEL = 0 then
    for i: 0..R2T_DEPTH - 1 do
      if i < r2t_count then
        if r2t[i].ref.tag = tag then r2t[i].cancelled := true; endif;
      endif;
    endfor;
    if sched.valid then
      if sched.ref.tag = tag then sched.cancelled := true; endif;
    endif;
    if builder.state != BUILDER_IDLE then
      if builder.ref.tag = tag then builder.cancelled := true; endif;
    endif;
  endif;
end;

procedure release(tag: Tag);
begin
  alias d: desc[tag] do
    if !d.posted then error "task freed without a completion"; endif;
    d.allocated := false;
    d.pending := false;
    undefine d.kind;
    undefine d.owner;
    undefine d.posted;
    undefine d.bad_digest;
  endalias;
  if FAULT_SNAPSHOT = 0 then
    sweep_todo[tag] := false;
  endif;
end;

procedure take(ref: Ref; status: boolean);
begin
  post(ref, status);
  cancel(ref.tag);
  free_queue[free_count] := ref.tag;
  free_count := free_count + 1;
end;

startstate "connections enabled"
begin
  for c: Conn do
    enabled[c] := true;
    owes_sweep[c] := false;
    wire[c].valid := false;
    for t: Tag do
      target[c][t].live := false;
    endfor;
  endfor;
  for t: Tag do
    desc[t].allocated := false;
    desc[t].status_taken := false;
    desc[t].pending := false;
    sweep_todo[t] := false;
  endfor;
  command.valid := false;
  sched.valid := false;
  r2t_count := 0;
  builder.state := BUILDER_IDLE;
  done.state := DONE_IDLE;
  stream_count := 0;
  parse.valid := false;
  place.valid := false;
  request.valid := false;
  free_count := 0;
  sweep_state := SWEEP_IDLE;
end;

-- software

ruleset c: Conn do
rule "software disables connection"
  enabled[c]
==>
begin
  disable(c);
end;

rule "software sweeps connection"
  !enabled[c] & owes_sweep[c] & sweep_state = SWEEP_IDLE
==>
begin
  sweep_state := SWEEP_WAIT;
  sweep_conn := c;
end;

rule "software enables connection"
  !enabled[c]
  & (FAULT_SWEEP = 1 | !owes_sweep[c])
  & !(sweep_state != SWEEP_IDLE & sweep_conn = c)
==>
begin
  for t: Tag do
    if desc[t].allocated & desc[t].owner = c then
      error "connection enabled while a task of its last login is allocated";
    endif;
  endfor;
  enabled[c] := true;
end;
endruleset;

-- command manager

-- A freed tag waits while a receive request still names it, so the request
-- finds it free and is dropped. Only allocation waits on the receive side.
ruleset c: Conn; t: Tag; kind: Kind do
rule "command manager allocates tag"
  enabled[c]
  & !command.valid
  & !desc[t].allocated
  & (FAULT_REUSE = 1 | !named_on_receive(t))
==>
begin
  age_items(t);
  alias d: desc[t] do
    d.allocated := true;
    d.owner := c;
    d.posted := false;
    d.bad_digest := false;
  endalias;
  command.valid := true;
  command.tag := t;
  command.conn := c;
  command.kind := kind;
end;
endruleset;

-- A command accepted before its connection is disabled is still appended.
rule "command manager writes row and appends"
  command.valid
==>
begin
  alias d: desc[command.tag] do
    d.conn := command.conn;
    d.kind := command.kind;
    d.status_taken := false;
    d.pending := true;
  endalias;
  undefine command;
  command.valid := false;
end;

-- scheduler

ruleset t: Tag do
rule "scheduler pops task"
  desc[t].pending
  & enabled[desc[t].conn]
  & sweep_state != SWEEP_WAIT
  & !sched.valid
==>
begin
  desc[t].pending := false;
  sched.valid := true;
  sched.op := COMMAND;
  sched.ref := current(t);
  sched.cancelled := false;
end;
endruleset;

rule "scheduler takes R2T"
  r2t_count > 0 & !sched.valid
==>
var
  slot: R2tSlot;
begin
  slot := r2t[0];
  for i: 0..R2T_DEPTH - 2 do
    if i + 1 < r2t_count then
      r2t[i] := r2t[i + 1];
    endif;
  endfor;
  undefine r2t[r2t_count - 1];
  r2t_count := r2t_count - 1;

  sched.valid := true;
  sched.op := DATA_OUT;
  sched.ref := slot.ref;
  sched.cancelled := slot.cancelled
                   | desc[slot.ref.tag].conn != slot.ref.conn
                   | desc[slot.ref.tag].status_taken;
end;

rule "scheduler hands out job"
  sched.valid
  & (!enabled[sched.ref.conn] | sched.cancelled | builder.state = BUILDER_IDLE)
==>
begin
  if enabled[sched.ref.conn] & !sched.cancelled then
    if ended(sched.ref) then
      if sched.op = DATA_OUT then
        error "R2T of an ended task served";
      else
        error "command of an ended task built";
      endif;
    endif;
    builder.state := BUILDER_WORK;
    builder.op := sched.op;
    builder.ref := sched.ref;
    builder.sg_end := false;
    builder.cancelled := false;
  endif;
  undefine sched;
  sched.valid := false;
end;

-- builder, one as at RTL freeze

ruleset sg_end: boolean do
rule "builder walks SG list and builds PDU"
  builder.state = BUILDER_WORK
  & (sg_end -> builder.op = DATA_OUT)
  & (sg_end | stream_count < STREAM_DEPTH)
==>
begin
  if ended(builder.ref) then
    error "builder walks the SG list of an ended task";
  endif;
  if sg_end then
    builder.sg_end := true;
  else
    stream[stream_count].op := builder.op;
    stream[stream_count].ref := builder.ref;
    stream[stream_count].data := builder.op = COMMAND;
    stream_count := stream_count + 1;
  endif;
  builder.state := BUILDER_REPORT;
end;
endruleset;

-- A report cancelled while it waited passes the done stage, which may hold
-- the exception that waits for it.
rule "builder reports"
  builder.state = BUILDER_REPORT
  & (builder.cancelled | done.state = DONE_IDLE)
==>
begin
  if builder.cancelled then
    if builder.sg_end then
      disable(builder.ref.conn);
    endif;
  else
    done.state := DONE_ADD;
    done.ref := builder.ref;
    done.sg_end := builder.sg_end;
  endif;
  undefine builder;
  builder.state := BUILDER_IDLE;
end;

rule "done stage updates descriptor"
  done.state = DONE_ADD
==>
begin
  if ended(done.ref) then
    error "descriptor update of an ended task";
  endif;
  if done.sg_end then
    disable(done.ref.conn);
    done.state := DONE_RAISE;
  else
    undefine done;
    done.state := DONE_IDLE;
  endif;
end;

-- host reads and transmit stream

ruleset i: 0..STREAM_DEPTH - 1 do
rule "host returns read data"
  i < stream_count & !stream[i].data
==>
begin
  stream[i].data := true;
end;
endruleset;

rule "stream sends PDU"
  stream_count > 0 & stream[0].data
==>
var
  pdu: StreamPdu;
begin
  pdu := stream[0];
  for i: 0..STREAM_DEPTH - 1 do
    if i + 1 < stream_count then
      stream[i] := stream[i + 1];
    endif;
  endfor;
  undefine stream[stream_count - 1];
  stream_count := stream_count - 1;

  if ended(pdu.ref) then
    if pdu.op = DATA_OUT then
      error "Data-Out of an ended task sent after its completion";
    else
      error "SCSI Command of an ended task sent";
    endif;
  endif;
  if pdu.op = COMMAND & enabled[pdu.ref.conn] then
    alias t: target[pdu.ref.conn][pdu.ref.tag] do
      if t.live then error "tag reused while the target holds its task"; endif;
      t.live := true;
      t.kind := desc[pdu.ref.tag].kind;
      t.sent := 0;
    endalias;
  endif;
end;

-- targets

-- A write gets up to R2TS R2Ts, which need not wait for their data, and its
-- SCSI Response may come at any time. A read gets one Data-In, with status or
-- followed by a SCSI Response.
function may_send(task: TargetTask; op: WireOp): boolean;
begin
  if task.kind = WRITE then
    return (op = R2T & task.sent < R2TS) | op = SCSI_RSP;
  endif;
  if op = SCSI_RSP then
    return task.sent = 1;
  endif;
  return op != R2T & task.sent = 0;
end;

ruleset c: Conn; t: Tag; op: WireOp do
rule "target sends PDU"
  target[c][t].live
  & !wire[c].valid
  & may_send(target[c][t], op)
==>
begin
  wire[c].valid := true;
  wire[c].op := op;
  wire[c].tag := t;
  if op = R2T | op = DATA_IN then
    target[c][t].sent := target[c][t].sent + 1;
  else
    undefine target[c][t];
    target[c][t].live := false;
  endif;
end;
endruleset;

-- receive parser

function fits(op: WireOp; kind: Kind): boolean;
begin
  switch op
  case R2T:
    return kind = WRITE;
  case DATA_IN, DATA_IN_STATUS:
    return kind = READ;
  else
    return true;
  endswitch;
end;

-- The check stage waits for the data stage, so a digest failure disables the
-- connection before the next PDU is checked. A failed check on an R2T stands
-- for every sequence and field error that ends the task.
ruleset c: Conn; failed: boolean do
rule "parser checks PDU"
  wire[c].valid
  & !parse.valid
  & sweep_state != SWEEP_WAIT
  & (wire[c].op != R2T | r2t_count < R2T_DEPTH)
  & (failed -> wire[c].op = R2T)
==>
var
  pdu: WirePdu;
  live: boolean;
begin
  pdu := wire[c];
  undefine wire[c];
  wire[c].valid := false;

  if enabled[c] then
    alias d: desc[pdu.tag] do
      live := d.allocated & !isundefined(d.conn);
      if live then
        live := d.conn = c & !d.status_taken;
      endif;

      if !live then
        disable(c);
      elsif failed | isundefined(d.kind) | !fits(pdu.op, d.kind) then
        disable(c);
        parse.valid := true;
        parse.op := pdu.op;
        parse.failed := true;
        parse.ref := current(pdu.tag);
      elsif pdu.op = R2T then
        r2t[r2t_count].ref := current(pdu.tag);
        r2t[r2t_count].cancelled := false;
        r2t_count := r2t_count + 1;
      else
        if pdu.op != DATA_IN then
          d.status_taken := true;
        endif;
        parse.valid := true;
        parse.op := pdu.op;
        parse.failed := false;
        parse.ref := current(pdu.tag);
      endif;
    endalias;
  endif;
end;
endruleset;

-- The last placed beat, and with it any status, waits for the data digest.
ruleset bad: boolean do
rule "parser checks data digest"
  parse.valid
  & !place.valid
  & (bad -> !parse.failed & (parse.op = DATA_IN | parse.op = DATA_IN_STATUS))
  & !(FAULT_DIGEST = 1 & parse.op = DATA_IN_STATUS & !parse.failed)
==>
begin
  place.valid := true;
  place.ref := parse.ref;
  if parse.failed then
    place.op := PLACE_EXCEPTION;
  elsif bad then
    if !ended(parse.ref) then
      desc[parse.ref.tag].bad_digest := true;
    elsif parse.ref.age = 0 & desc[parse.ref.tag].allocated then
      error "data digest failed after the task's status was posted";
    endif;
    disable(parse.ref.conn);
    place.op := PLACE_EXCEPTION;
  elsif parse.op = DATA_IN then
    place.op := PLACE_DATA;
  else
    place.op := PLACE_STATUS;
  endif;
  undefine parse;
  parse.valid := false;
end;
endruleset;

-- the earlier plan, which released status once its data had gone to the host
rule "parser releases status ahead of its digest"
  FAULT_DIGEST = 1
  & parse.valid
  & !place.valid
  & parse.op = DATA_IN_STATUS
  & !parse.failed
==>
begin
  place.valid := true;
  place.ref := parse.ref;
  place.op := PLACE_STATUS;
  parse.op := DATA_IN;
end;

-- placement

-- Data and status of a disabled connection are dropped and left to the
-- sweep. An exception is always posted, since it disabled the connection
-- itself.
rule "placement takes entry"
  place.valid
  & (place.op = PLACE_DATA | !request.valid)
==>
begin
  if place.op = PLACE_EXCEPTION then
    request.valid := true;
    request.exception := true;
    request.ref := place.ref;
  elsif enabled[place.ref.conn] then
    if place.op = PLACE_DATA then
      if ended(place.ref) then error "Data-In placed for an ended task"; endif;
    else
      request.valid := true;
      request.exception := false;
      request.ref := place.ref;
    endif;
  endif;
  undefine place;
  place.valid := false;
end;

-- completion unit

rule "completion unit takes placement's request"
  request.valid
  & sweep_state != SWEEP_SCAN
  & (stale(request.ref) | (free_count < FREE_DEPTH & !listed(request.ref.tag, true)))
==>
begin
  if !stale(request.ref) then
    take(request.ref, !request.exception);
  endif;
  undefine request;
  request.valid := false;
end;

-- A transmit exception gives way to a receive completion of its task.
function gives_way(): boolean;
begin
  if !request.valid then return false; endif;
  if request.ref.tag != done.ref.tag then return false; endif;
  return FAULT_GIVE_WAY = 1 | !stale(request.ref);
end;

rule "completion unit takes transmit exception"
  done.state = DONE_RAISE
  & sweep_state != SWEEP_SCAN
  & (stale(done.ref) | gives_way() | (free_count < FREE_DEPTH & !listed(done.ref.tag, false)))
==>
begin
  if stale(done.ref) then
  elsif gives_way() then
    if stale(request.ref) | request.ref.age != done.ref.age then
      error "transmit exception dropped for a request of another task";
    endif;
  else
    take(done.ref, false);
  endif;
  undefine done;
  done.state := DONE_IDLE;
end;

rule "completion unit frees task"
  free_count > 0 & !listed(free_queue[0], true)
==>
var
  tag: Tag;
begin
  tag := free_queue[0];
  for i: 0..FREE_DEPTH - 2 do
    if i + 1 < free_count then
      free_queue[i] := free_queue[i + 1];
    endif;
  endfor;
  undefine free_queue[free_count - 1];
  free_count := free_count - 1;
  release(tag);
end;

-- sweep

function paths_idle(): boolean;
begin
  return !command.valid
       & !sched.valid & r2t_count = 0 & builder.state = BUILDER_IDLE
       & done.state = DONE_IDLE & stream_count = 0
       & !parse.valid & !place.valid & !request.valid
       & free_count = 0;
end;

rule "sweep wait ends"
  sweep_state = SWEEP_WAIT & paths_idle()
==>
begin
  sweep_state := SWEEP_SCAN;
  for t: Tag do
    sweep_todo[t] := FAULT_SNAPSHOT = 1 | desc[t].allocated;
  endfor;
end;

-- The scan order is left free.
ruleset t: Tag do
rule "sweep scans tag"
  sweep_state = SWEEP_SCAN & sweep_todo[t]
==>
begin
  sweep_todo[t] := false;
  if desc[t].allocated & !isundefined(desc[t].conn) then
    if desc[t].conn = sweep_conn then
      if desc[t].owner != sweep_conn then
        error "sweep ends a task of another connection";
      endif;
      post(current(t), false);
      release(t);
    endif;
  endif;
end;
endruleset;

rule "sweep ends"
  sweep_state = SWEEP_SCAN
  & forall t: Tag do !sweep_todo[t] endforall
==>
begin
  owes_sweep[sweep_conn] := false;
  undefine sweep_conn;
  sweep_state := SWEEP_IDLE;
end;

-- properties

liveness "every task can end and every sweep can finish"
  forall t: Tag do !desc[t].allocated endforall
  & sweep_state = SWEEP_IDLE;

cover "R2T cancelled in the table"
  exists i: 0..R2T_DEPTH - 1 do i < r2t_count & r2t[i].cancelled endexists;

cover "late receive request dropped"
  request.valid & stale(request.ref);

cover "tag allocated again while an item of its last task is in flight"
  (sched.valid & sched.ref.age > 0)
  | exists i: 0..R2T_DEPTH - 1 do i < r2t_count & r2t[i].ref.age > 0 endexists;

cover "sweep scans while another connection allocates"
  sweep_state = SWEEP_SCAN & command.valid;

cover "transmit exception waits for a listed tag"
  done.state = DONE_RAISE & listed(done.ref.tag, false);

cover "free tag held for a receive request"
  exists t: Tag do !desc[t].allocated & named_on_receive(t) endexists;

cover "status waits for its digest"
  parse.valid & parse.op = DATA_IN_STATUS & !parse.failed;
