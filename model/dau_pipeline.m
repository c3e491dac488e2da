-- Descriptor access unit pipeline and pending-list protocol, one rule firing per clock edge

const
  -- forwarding from M and W only, without the register of the previous edge's write
  R1_FORWARD_BUG: false;

  -- compare every read with the ghost rows; off to see what a stale read does to the lists
  CHECK_READS: true;

  TAGS: 2;
  CONNS: 2;
  -- CmdSN runs modulo 2. MaxCmdSN only ever sits at the head's CmdSN or one below it, and the
  -- serial compare only has to tell those two apart.
  SN_MOD: 2;
  RETRY_BOUND: 3;

  -- groups
  GD: 0;
  GC: 1;
  GR: 2;
  GS: 3;

  -- clients per group, slice order of the DAU interface
  D_CM: 0;
  D_TX: 1;
  D_RX: 2;
  C_CM: 0;
  C_TX: 1;
  C_RX: 2;
  R_RX: 0;
  R_TX: 1;
  S_CM: 0;
  S_BLD: 1;

  -- descriptor row fields
  F_GEN: 0;
  F_CONN: 1;
  F_LINK: 2;
  F_LV: 3;
  F_XFER: 4;

  -- connection row fields
  F_NSN: 0;
  F_MAX: 1;
  F_HEAD: 2;
  F_TAIL: 3;
  F_COUNT: 4;

  -- R2T and SG row field
  F_TAG: 0;

type
  Tag: 0..TAGS-1;
  Conn: 0..CONNS-1;
  Addr: 0..1;
  Group: 0..3;
  Client: 0..3;
  Field: 0..4;
  Value: 0..3;
  SeqNum: 0..SN_MOD-1;
  Row: array [Field] of Value;
  Mask: array [Field] of boolean;
  Op: enum { OP_READ, OP_WRITE, OP_ADD, OP_MAXSN, OP_APPEND, OP_POP };

  Request: record
    op: Op;
    addr: Addr;
    data: Row;
    mask: Mask;
  end;

  Port: record
    valid: boolean;
    req: Request;
  end;

  Stage: record
    valid: boolean;
    client: Client;
    req: Request;
    old: Row;
    expect: Row;
    result: Row;
    ok: boolean;
  end;

  Written: record
    valid: boolean;
    addr: Addr;
    data: Row;
    mask: Mask;
  end;

  Unit: record
    port: array [Client] of Port;
    last_grant: Client;
    a: Stage;
    r: Stage;
    m: Stage;
    w: Stage;
    prev: Written;
    mem: array [Addr] of Row;
    ghost: array [Addr] of Row;
  end;

  Entry: record
    tag: Tag;
    sn: SeqNum;
  end;

  List: record
    len: 0..TAGS;
    e: array [0..TAGS-1] of Entry;
  end;

  CmState: enum { CM_IDLE, CM_WRITES, CM_APPEND };
  Phase: enum { P_NONE, P_SENT, P_R2T, P_DATA };
  TxState: enum { TX_IDLE, TX_READ_CONN, TX_READ_DESC, TX_POP };

var
  dau: array [Group] of Unit;

  -- command manager
  cm_state: CmState;
  cm_tag: Tag;
  cm_conn: Conn;
  free: array [Tag] of boolean;
  append_pulse: boolean;
  append_conn: Conn;

  -- transmit scheduler
  tx_state: TxState;
  tx_conn: Conn;
  tx_head: Tag;
  tx_link: Tag;
  tx_lv: Value;
  tx_next: Conn;
  tx_retries: 0..RETRY_BOUND;
  work: array [Conn] of boolean;
  blocked: array [Conn] of boolean;

  -- builder job and SG walk
  job_valid: boolean;
  job_tag: Tag;
  bld_busy: boolean;

  -- receive parser, one PDU at a time
  phase: array [Tag] of Phase;
  r2t_head: Addr;
  r2t_tail: Addr;
  r2t_posting: boolean;
  r2t_reading: boolean;
  win_pulse: boolean;
  win_conn: Conn;

  -- ghost state, updated at the grant
  gen: array [Tag] of Value;
  lists: array [Conn] of List;
  next_pop_sn: array [Conn] of SeqNum;
  popped: boolean;
  popped_tag: Tag;
  popped_sn: SeqNum;
  popped_conn: Conn;

-- row arithmetic

function serial_le(a: Value; b: Value): boolean;
begin
  return (b + SN_MOD - a) % SN_MOD < (SN_MOD + 1) / 2;
end;

function serial_max(a: Value; b: Value): Value;
var
  d: 0..SN_MOD;
begin
  d := (b + SN_MOD - a) % SN_MOD;
  if d >= 1 & d <= SN_MOD / 2 then
    return b;
  endif;
  return a;
end;

function full_mask(): Mask;
var
  x: Mask;
begin
  for f: Field do
    x[f] := true;
  endfor;
  return x;
end;

function merged(old: Row; data: Row; mask: Mask): Row;
var
  x: Row;
begin
  x := old;
  for f: Field do
    if mask[f] then
      x[f] := data[f];
    endif;
  endfor;
  return x;
end;

function pop_ok(old: Row; data: Row): boolean;
begin
  return old[F_COUNT] != 0
       & old[F_HEAD] = data[0]
       & (old[F_COUNT] = 1 | data[2] = 1)
       & serial_le((old[F_NSN] + SN_MOD - old[F_COUNT]) % SN_MOD, old[F_MAX]);
end;

function applied(req: Request; old: Row): Row;
var
  x: Row;
begin
  x := old;
  switch req.op
  case OP_WRITE:
    x := merged(old, req.data, req.mask);
  case OP_ADD:
    for f: Field do
      if req.mask[f] then
        x[f] := (old[f] + req.data[f]) % 4;
      endif;
    endfor;
  case OP_MAXSN:
    x[F_MAX] := serial_max(old[F_MAX], req.data[0]);
  case OP_APPEND:
    x[F_NSN] := (old[F_NSN] + 1) % SN_MOD;
    if old[F_COUNT] = 0 then
      x[F_HEAD] := req.data[0];
    endif;
    x[F_TAIL] := req.data[0];
    x[F_COUNT] := old[F_COUNT] + 1;
  case OP_POP:
    if pop_ok(old, req.data) then
      x[F_HEAD] := req.data[1];
      x[F_COUNT] := old[F_COUNT] - 1;
    endif;
  else
  endswitch;
  return x;
end;

-- a masked WRITE goes to the macro bit mask, every RMW writes the whole row
function write_mask(req: Request): Mask;
begin
  if req.op = OP_WRITE then
    return req.mask;
  endif;
  return full_mask();
end;

function write_data(req: Request; old: Row): Row;
begin
  if req.op = OP_WRITE then
    return req.data;
  endif;
  return applied(req, old);
end;

function zero_row(): Row;
var
  x: Row;
begin
  for f: Field do
    x[f] := 0;
  endfor;
  return x;
end;

function no_mask(): Mask;
var
  x: Mask;
begin
  for f: Field do
    x[f] := false;
  endfor;
  return x;
end;

function request(op: Op; addr: Addr; data: Row; mask: Mask): Port;
var
  p: Port;
begin
  p.valid := true;
  p.req.op := op;
  p.req.addr := addr;
  p.req.data := data;
  p.req.mask := mask;
  return p;
end;

function read_request(addr: Addr): Port;
begin
  return request(OP_READ, addr, zero_row(), no_mask());
end;

function in_list(c: Conn; t: Tag): boolean;
begin
  for i: 0..TAGS-1 do
    if i < lists[c].len then
      if lists[c].e[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function pop_pending(c: Conn): 0..1;
begin
  if popped then
    if popped_conn = c then
      return 1;
    endif;
  endif;
  return 0;
end;

function response(g: Group; k: Client): boolean;
begin
  return dau[g].w.valid & dau[g].w.client = k;
end;

function maxsn_allowed(c: Conn): boolean;
begin
  return !dau[GC].port[C_RX].valid
       & dau[GC].ghost[c][F_MAX] != next_pop_sn[c];
end;

-- protocol bookkeeping at the grant

procedure granted(g: Group; req: Request; old: Row);
var
  c: Conn;
begin
  if g = GC then
    c := req.addr;
    if req.op = OP_APPEND then
      lists[c].e[lists[c].len].tag := req.data[0];
      lists[c].e[lists[c].len].sn := old[F_NSN];
      lists[c].len := lists[c].len + 1;
    endif;
    if req.op = OP_POP & pop_ok(old, req.data) then
      assert lists[c].len > 0 "pop from an empty ghost list";
      popped := true;
      popped_tag := lists[c].e[0].tag;
      popped_sn := lists[c].e[0].sn;
      popped_conn := c;
      for i: 0..TAGS-2 do
        lists[c].e[i] := lists[c].e[i + 1];
      endfor;
      lists[c].len := lists[c].len - 1;
      undefine lists[c].e[lists[c].len];
    endif;
  endif;

  if g = GD & req.op = OP_WRITE & req.mask[F_LINK] & !req.mask[F_GEN] then
    assert in_list(old[F_CONN], req.addr) "link written into a task that left its list";
  endif;
end;

-- one clock edge of a group

procedure advance(g: Group);
var
  sample: Row;
  forwarded: Row;
  winner: 0..4;
  k: Client;
  next_w: Stage;
  next_m: Stage;
  next_r: Stage;
  next_a: Stage;
begin
  alias u: dau[g] do

  undefine next_w;
  undefine next_m;
  undefine next_r;
  undefine next_a;
  next_w.valid := false;
  next_m.valid := false;
  next_r.valid := false;
  next_a.valid := false;

  if g = GS then
    -- single port, read and whole-row write both in A
    if u.a.valid then
      next_r := u.a;
      if u.a.req.op = OP_WRITE then
        u.mem[u.a.req.addr] := u.a.req.data;
        undefine next_r.old;
      else
        next_r.old := u.mem[u.a.req.addr];
        assert !CHECK_READS | next_r.old = u.a.expect "SG read misses a granted write";
      endif;
      undefine next_r.expect;
    endif;
    if u.m.valid then
      next_w := u.m;
      next_w.ok := true;
    endif;
    next_m := u.r;
  else
    -- macro read at the end of A, old data on a same-edge write
    if u.a.valid then
      sample := u.mem[u.a.req.addr];
      next_r := u.a;
      next_r.old := sample;
    endif;

    -- forwarding into the M register, oldest source first
    if u.r.valid then
      forwarded := u.r.old;
      if !R1_FORWARD_BUG & u.prev.valid & u.prev.addr = u.r.req.addr then
        forwarded := merged(forwarded, u.prev.data, u.prev.mask);
      endif;
      if u.w.valid & u.w.req.op != OP_READ & u.w.req.addr = u.r.req.addr then
        forwarded := merged(forwarded, u.w.result, write_mask(u.w.req));
      endif;
      if u.m.valid & u.m.req.op != OP_READ & u.m.req.addr = u.r.req.addr then
        forwarded := merged(forwarded, write_data(u.m.req, u.m.old), write_mask(u.m.req));
      endif;
      assert !CHECK_READS | forwarded = u.r.expect "read misses a granted write";
      next_m := u.r;
      next_m.old := forwarded;
      undefine next_m.expect;
    endif;

    -- operation in M
    if u.m.valid then
      next_w := u.m;
      if u.m.req.op != OP_READ then
        next_w.result := write_data(u.m.req, u.m.old);
      endif;
      next_w.ok := u.m.req.op != OP_POP | pop_ok(u.m.old, u.m.req.data);
    endif;

    -- macro write at the end of W, kept one more cycle for forwarding
    undefine u.prev;
    u.prev.valid := false;
    if u.w.valid & u.w.req.op != OP_READ then
      u.mem[u.w.req.addr] := merged(u.mem[u.w.req.addr], u.w.result, write_mask(u.w.req));
      u.prev.valid := true;
      u.prev.addr := u.w.req.addr;
      u.prev.data := u.w.result;
      u.prev.mask := write_mask(u.w.req);
    endif;
  endif;

  -- round-robin grant from the port registers
  winner := 4;
  for i: 1..4 do
    k := (u.last_grant + i) % 4;
    if winner = 4 & u.port[k].valid then
      winner := k;
    endif;
  endfor;
  if winner != 4 then
    next_a.valid := true;
    next_a.client := winner;
    next_a.req := u.port[winner].req;
    if next_a.req.op != OP_WRITE | g != GS then
      next_a.expect := u.ghost[next_a.req.addr];
    endif;
    granted(g, next_a.req, u.ghost[next_a.req.addr]);
    u.ghost[next_a.req.addr] := applied(next_a.req, u.ghost[next_a.req.addr]);
    u.last_grant := winner;
    undefine u.port[winner];
    u.port[winner].valid := false;
  endif;

  u.w := next_w;
  u.m := next_m;
  u.r := next_r;
  u.a := next_a;

  endalias;
end;

-- command manager, transmit scheduler, builder, receive parser and completion

ruleset start_conn: 0..CONNS; maxsn_conn: 0..CONNS do
rule "clock edge"
  (start_conn = CONNS | (cm_state = CM_IDLE & !dau[GD].port[D_CM].valid & !dau[GS].port[S_CM].valid & (free[0] | free[1])))
  & (maxsn_conn = CONNS | maxsn_allowed(maxsn_conn))
==>
var
  issue: array [Group] of array [Client] of Port;
  old: Row;
  data: Row;
  mask: Mask;
  t: Tag;
  c: Conn;
  found: boolean;
  r2t_empty: boolean;
begin
  for g: Group do
    for k: Client do
      undefine issue[g][k];
      issue[g][k].valid := false;
    endfor;
  endfor;

  -- builder: SG read of the job's tag
  if response(GS, S_BLD) then
    t := dau[GS].w.req.addr;
    assert dau[GS].w.old[F_TAG] = gen[t] "builder read a stale SG entry";
    phase[t] := P_SENT;
    bld_busy := false;
    job_valid := false;
    undefine job_tag;
  endif;
  if job_valid & !bld_busy & !dau[GS].port[S_BLD].valid then
    issue[GS][S_BLD] := read_request(job_tag);
    bld_busy := true;
  endif;

  -- scheduler: pulses from the command manager and the receive parser
  if append_pulse then
    work[append_conn] := true;
  endif;
  if win_pulse then
    blocked[win_conn] := false;
  endif;

  -- scheduler: responses
  if response(GC, C_TX) & tx_state = TX_READ_CONN then
    old := dau[GC].w.old;
    if old[F_COUNT] = 0 then
      tx_state := TX_IDLE;
      undefine tx_conn;
    else
      tx_head := old[F_HEAD];
      issue[GD][D_TX] := read_request(tx_head);
      tx_state := TX_READ_DESC;
    endif;
  elsif response(GD, D_TX) then
    old := dau[GD].w.old;
    assert old[F_GEN] = gen[tx_head] & old[F_CONN] = tx_conn & old[F_XFER] = 0 "head descriptor read before its write";
    tx_link := old[F_LINK];
    tx_lv := old[F_LV];
    data := zero_row();
    data[0] := tx_head;
    data[1] := tx_link;
    data[2] := tx_lv;
    issue[GC][C_TX] := request(OP_POP, tx_conn, data, no_mask());
    tx_state := TX_POP;
  elsif response(GC, C_TX) & tx_state = TX_POP then
    old := dau[GC].w.old;
    assert dau[GC].w.ok = popped "POP result differs from the ghost lists";
    if dau[GC].w.ok then
      assert popped_tag = tx_head "popped task out of append order";
      assert popped_sn = (old[F_NSN] + SN_MOD - old[F_COUNT]) % SN_MOD "popped CmdSN differs from the appended one";
      assert popped_sn = next_pop_sn[tx_conn] "CmdSN not consecutive";
      next_pop_sn[tx_conn] := (next_pop_sn[tx_conn] + 1) % SN_MOD;
      popped := false;
      undefine popped_tag;
      undefine popped_sn;
      undefine popped_conn;
      job_valid := true;
      job_tag := tx_head;
      if old[F_COUNT] >= 2 then
        work[tx_conn] := true;
      endif;
      tx_retries := 0;
      tx_state := TX_IDLE;
    elsif old[F_COUNT] = 0 | old[F_HEAD] != tx_head then
      work[tx_conn] := true;
      tx_retries := 0;
      tx_state := TX_IDLE;
    elsif !serial_le((old[F_NSN] + SN_MOD - old[F_COUNT]) % SN_MOD, old[F_MAX]) then
      -- a MaxCmdSN update granted after this POP answers later, so its pulse is still to come
      work[tx_conn] := true;
      blocked[tx_conn] := true;
      tx_retries := 0;
      tx_state := TX_IDLE;
    else
      -- link not yet written: read the head descriptor again
      assert tx_retries < RETRY_BOUND "pop retried past the bound";
      tx_retries := tx_retries + 1;
      issue[GD][D_TX] := read_request(tx_head);
      tx_state := TX_READ_DESC;
    endif;
    if tx_state = TX_IDLE then
      undefine tx_conn;
      undefine tx_head;
      undefine tx_link;
      undefine tx_lv;
    endif;
  endif;

  -- scheduler: next connection, round robin
  if tx_state = TX_IDLE & !job_valid & !dau[GC].port[C_TX].valid then
    found := false;
    for i: 0..CONNS-1 do
      c := (tx_next + i) % CONNS;
      if !found & work[c] & !blocked[c] then
        found := true;
        tx_conn := c;
      endif;
    endfor;
    if found then
      work[tx_conn] := false;
      tx_next := (tx_conn + 1) % CONNS;
      issue[GC][C_TX] := read_request(tx_conn);
      tx_state := TX_READ_CONN;
    endif;
  endif;

  -- R2T FIFO: the scheduler takes the head slot
  if response(GR, R_TX) then
    r2t_head := 1 - r2t_head;
    r2t_reading := false;
  endif;
  if r2t_head != r2t_tail & !r2t_reading & !dau[GR].port[R_TX].valid then
    issue[GR][R_TX] := read_request(r2t_head);
    r2t_reading := true;
  endif;

  -- command manager: append response, then the old tail's link
  append_pulse := false;
  undefine append_conn;
  if response(GC, C_CM) then
    old := dau[GC].w.old;
    if old[F_COUNT] != 0 then
      data := zero_row();
      data[F_LINK] := cm_tag;
      data[F_LV] := 1;
      mask := no_mask();
      mask[F_LINK] := true;
      mask[F_LV] := true;
      issue[GD][D_CM] := request(OP_WRITE, old[F_TAIL], data, mask);
    endif;
    append_pulse := true;
    append_conn := cm_conn;
    cm_state := CM_IDLE;
    undefine cm_tag;
    undefine cm_conn;
  endif;

  -- command manager: append once descriptor and SG writes were granted
  if cm_state = CM_WRITES & !dau[GD].port[D_CM].valid & !dau[GS].port[S_CM].valid then
    data := zero_row();
    data[0] := cm_tag;
    issue[GC][C_CM] := request(OP_APPEND, cm_conn, data, no_mask());
    cm_state := CM_APPEND;
  endif;

  -- command manager: new command, lowest free tag
  if start_conn != CONNS then
    if free[0] then
      t := 0;
    else
      t := 1;
    endif;
    free[t] := false;
    gen[t] := 1 - gen[t];
    cm_tag := t;
    cm_conn := start_conn;
    data := zero_row();
    data[F_GEN] := gen[t];
    data[F_CONN] := start_conn;
    issue[GD][D_CM] := request(OP_WRITE, t, data, full_mask());
    data := zero_row();
    data[F_TAG] := gen[t];
    issue[GS][S_CM] := request(OP_WRITE, t, data, full_mask());
    cm_state := CM_WRITES;
  endif;

  -- receive parser: MaxCmdSN update and its pulse after the response
  win_pulse := false;
  undefine win_conn;
  if response(GC, C_RX) then
    win_pulse := true;
    win_conn := dau[GC].w.req.addr;
  endif;
  if maxsn_conn != CONNS then
    data := zero_row();
    data[0] := (dau[GC].ghost[maxsn_conn][F_MAX] + 1) % SN_MOD;
    issue[GC][C_RX] := request(OP_MAXSN, maxsn_conn, data, no_mask());
  endif;

  -- receive parser: R2T, Data-In update and status of a sent task, in turn
  -- Only one R2T is outstanding at a time, which keeps the state space small. The slot pointers
  -- then need no wrap bit.
  r2t_empty := r2t_head = r2t_tail & !r2t_posting & !r2t_reading & !dau[GR].port[R_RX].valid;
  if r2t_posting & !dau[GR].port[R_RX].valid then
    r2t_tail := 1 - r2t_tail;
    r2t_posting := false;
  endif;
  -- The tag is freed only after the Data-In update left its port register, so a new descriptor
  -- write to the tag is always granted after that update.
  for u: Tag do
    if phase[u] = P_DATA & !dau[GD].port[D_RX].valid then
      free[u] := true;
      phase[u] := P_NONE;
    endif;
  endfor;
  for u: Tag do
    if phase[u] = P_R2T & r2t_empty & !dau[GD].port[D_RX].valid & !issue[GD][D_RX].valid then
      data := zero_row();
      data[F_XFER] := 1;
      mask := no_mask();
      mask[F_XFER] := true;
      issue[GD][D_RX] := request(OP_ADD, u, data, mask);
      phase[u] := P_DATA;
    endif;
  endfor;
  for u: Tag do
    if phase[u] = P_SENT & r2t_empty & !issue[GR][R_RX].valid then
      -- the slot's content toggles on every write, so a stale read shows
      data := zero_row();
      data[F_TAG] := 1 - dau[GR].ghost[r2t_tail][F_TAG];
      issue[GR][R_RX] := request(OP_WRITE, r2t_tail, data, full_mask());
      r2t_posting := true;
      phase[u] := P_R2T;
    endif;
  endfor;

  -- pipelines, then the requests taken at this edge
  for g: Group do
    advance(g);
  endfor;
  for g: Group do
    for k: Client do
      if issue[g][k].valid then
        assert !dau[g].port[k].valid "request into a busy port register";
        dau[g].port[k] := issue[g][k];
      endif;
    endfor;
  endfor;
end;
end;

startstate "reset"
begin
  for g: Group do
    for k: Client do
      undefine dau[g].port[k];
      dau[g].port[k].valid := false;
    endfor;
    dau[g].last_grant := 0;
    undefine dau[g].a;
    undefine dau[g].r;
    undefine dau[g].m;
    undefine dau[g].w;
    undefine dau[g].prev;
    dau[g].a.valid := false;
    dau[g].r.valid := false;
    dau[g].m.valid := false;
    dau[g].w.valid := false;
    dau[g].prev.valid := false;
    for a: Addr do
      dau[g].mem[a] := zero_row();
    endfor;
  endfor;

  -- descriptor rows left from before reset, with a valid link that allocation must clear
  for t: Tag do
    dau[GD].mem[t][F_LINK] := 1 - t;
    dau[GD].mem[t][F_LV] := 1;
  endfor;
  for g: Group do
    dau[g].ghost := dau[g].mem;
  endfor;

  cm_state := CM_IDLE;
  undefine cm_tag;
  undefine cm_conn;
  append_pulse := false;
  undefine append_conn;

  tx_state := TX_IDLE;
  undefine tx_conn;
  undefine tx_head;
  undefine tx_link;
  undefine tx_lv;
  tx_next := 0;
  tx_retries := 0;

  job_valid := false;
  undefine job_tag;
  bld_busy := false;

  r2t_head := 0;
  r2t_tail := 0;
  r2t_posting := false;
  r2t_reading := false;
  win_pulse := false;
  undefine win_conn;

  for t: Tag do
    free[t] := true;
    phase[t] := P_NONE;
    gen[t] := 0;
  endfor;
  for c: Conn do
    work[c] := false;
    blocked[c] := false;
    next_pop_sn[c] := 0;
    undefine lists[c];
    lists[c].len := 0;
  endfor;
  popped := false;
  undefine popped_tag;
  undefine popped_sn;
  undefine popped_conn;
end;

-- ownership: a tag is on at most one list, and only while allocated
invariant "tag owned by at most one list"
  forall t: Tag do
    (in_list(0, t) -> !in_list(1, t) & !free[t])
    & (in_list(1, t) -> !free[t])
  end;

-- no task lost: every allocated tag is being appended, listed, popped, built or completed
invariant "no task lost"
  forall t: Tag do
    !free[t] ->
      ((cm_state != CM_IDLE & cm_tag = t)
       | in_list(0, t) | in_list(1, t)
       | (popped & popped_tag = t)
       | (job_valid & job_tag = t)
       | phase[t] != P_NONE)
  end;

-- the rows, in grant order, hold exactly the ghost lists
invariant "list rows match append order"
  forall c: Conn do
    dau[GC].ghost[c][F_COUNT] = lists[c].len
    & dau[GC].ghost[c][F_NSN] = (next_pop_sn[c] + pop_pending(c) + lists[c].len) % SN_MOD
    & forall i: 0..TAGS-1 do
        i < lists[c].len ->
          (lists[c].e[i].sn = (next_pop_sn[c] + pop_pending(c) + i) % SN_MOD
           & dau[GD].ghost[lists[c].e[i].tag][F_CONN] = c
           & dau[GD].ghost[lists[c].e[i].tag][F_GEN] = gen[lists[c].e[i].tag]
           & (i = 0 -> dau[GC].ghost[c][F_HEAD] = lists[c].e[i].tag)
           & (i + 1 = lists[c].len -> dau[GC].ghost[c][F_TAIL] = lists[c].e[i].tag
                                       & dau[GD].ghost[lists[c].e[i].tag][F_LV] = 0)
           & (i + 1 < lists[c].len & dau[GD].ghost[lists[c].e[i].tag][F_LV] = 1
              -> dau[GD].ghost[lists[c].e[i].tag][F_LINK] = lists[c].e[i + 1].tag))
      end
  end;

-- no lost wake-up: a listed task always has the scheduler's attention or a notice on its way
invariant "listed task is noticed"
  forall c: Conn do
    lists[c].len > 0 ->
      (work[c]
       | (tx_state != TX_IDLE & tx_conn = c)
       | (append_pulse & append_conn = c)
       | (cm_state = CM_APPEND & cm_conn = c))
  end;

-- a parked connection has its window closed or a MaxCmdSN update on the way
invariant "parked connection is woken"
  forall c: Conn do
    blocked[c] ->
      (lists[c].len > 0 & dau[GC].ghost[c][F_MAX] != (next_pop_sn[c] + pop_pending(c)) % SN_MOD)
      | (dau[GC].port[C_RX].valid & dau[GC].port[C_RX].req.addr = c)
      | (dau[GC].a.valid & dau[GC].a.client = C_RX & dau[GC].a.req.addr = c)
      | (dau[GC].r.valid & dau[GC].r.client = C_RX & dau[GC].r.req.addr = c)
      | (dau[GC].m.valid & dau[GC].m.client = C_RX & dau[GC].m.req.addr = c)
      | (dau[GC].w.valid & dau[GC].w.client = C_RX & dau[GC].w.req.addr = c)
      | (win_pulse & win_conn = c)
  end;
