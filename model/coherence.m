-- ============================================================================
-- coherence.m
-- Message model of snooped unique writes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

-- The make target rewrites the switches below to build the variants. A value
-- of 1 is the rule as the design states it.
const
  NUM_REQ        : 2;
  NUM_ADDR       : 1;
  NUM_LINE       : 2;
  NUM_TRK        : 2;
  NUM_BYTE       : 2;
  NUM_STORE      : 1;
  HOLD_RULE      : 2;   -- refill hold: 0 none, 1 snooped port only, 2 whole line
  DONE_BY_WNUM   : 1;
  W_OWED_ONLY    : 1;
  DRAIN_RESET    : 1;
  IDLE_COUNTS_CD : 1;
  PORT_IDLE_AC   : 1;
  POWER_SCRIPT   : 0;
  POWERUP_DRAIN  : 1;

type
  Req    : 0..NUM_REQ-1;
  ReqCnt : 0..NUM_REQ;
  Addr   : 0..NUM_ADDR-1;
  Line   : scalarset(NUM_LINE);
  LineIdx: 0..NUM_LINE-1;
  LineCnt: 0..NUM_LINE;
  Trk    : scalarset(NUM_TRK);
  TrkIdx : 0..NUM_TRK-1;
  TrkCnt : 0..NUM_TRK;
  Port   : 0..1;
  Byte   : 0..NUM_BYTE-1;
  Token  : 0..NUM_STORE+NUM_REQ;
  Bytes  : array [Byte] of Token;
  Mask   : array [Byte] of boolean;
  Owed   : 0..2;

  Kind   : enum { WU, WLU, BAR };
  Phase  : enum { R_NEW, R_AW, R_ACC, R_DONE };

  Request : record
    phase   : Phase;
    kind    : Kind;
    addr    : Addr;
    mask    : Mask;
    wsent   : boolean;
    applied : boolean;
    dsb     : boolean;
  end;

  TrackerSlot : record
    req   : Req;
    done  : boolean;
    write : boolean;
    line  : Line;
  end;

  LineState  : enum { L_FREE, L_OPEN, L_CMT };
  SnoopState : enum { P_QUEUED, P_AC, P_CR, P_IN };

  LineRec : record
    st    : LineState;
    addr  : Addr;
    req   : Req;
    full  : boolean;
    mask  : Mask;
    data  : Bytes;
    wdone : boolean;
    snp   : array [Port] of SnoopState;
    hs    : array [Port] of boolean;
    owed  : Owed;
    dirty : boolean;
    pline : array [Line] of boolean;
    ptrk  : array [Trk] of boolean;
  end;

  TrkState : enum { T_FREE, T_AW, T_WR, T_APPLIED };

  TrkRec : record
    st     : TrkState;
    addr   : Addr;
    req    : Req;
    line   : Line;
    hs     : array [Port] of boolean;
    data   : Bytes;
    strobe : Mask;
  end;

  -- one snoop on a port, as both ends see it
  Stage : enum { N_AC, N_RESP, N_CD };

  SnoopRec : record
    addr   : Addr;
    full   : boolean;
    stage  : Stage;
    xfer   : boolean;
    dirty  : boolean;
    data   : Bytes;
    tagged : boolean;
    line   : Line;
  end;

  ChanIdx : 0..NUM_REQ-1;
  ChanCnt : 0..NUM_REQ;

  PortRec : record
    queue  : array [LineIdx] of Line;
    queued : LineCnt;
    acv    : boolean;
    acline : Line;
    chan   : array [ChanIdx] of SnoopRec;
    count  : ChanCnt;
  end;

  Copy : enum { I, C, D };

  ClusterRec : record
    power    : boolean;
    coherent : boolean;
    st       : array [Addr] of Copy;
    data     : array [Addr] of Bytes;
  end;

  SwStep : enum { SW_RUN, SW_LEFT, SW_ENOFF, SW_OFF, SW_DRAIN, SW_IDLE,
                  SW_RESET, SW_ENSET, SW_UP, SW_UPDRAIN, SW_UPIDLE, SW_END };

var
  rq      : array [Req] of Request;
  nextreq : ReqCnt;

  wt      : array [Req] of TrackerSlot;
  wtn     : ReqCnt;
  wslice  : boolean;
  wsreq   : Req;

  line    : array [Line] of LineRec;
  trk     : array [Trk] of TrkRec;
  cq      : array [TrkIdx] of Trk;
  cqn     : TrkCnt;

  port    : array [Port] of PortRec;
  cluster : array [Port] of ClusterRec;
  stores  : 0..NUM_STORE;

  mem     : array [Addr] of Bytes;
  golden  : array [Addr] of Bytes;

  drain   : boolean;
  enable  : array [Port] of boolean;
  sw      : SwStep;
  comeback: boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function token_of(r: Req): Token;
begin
  return NUM_STORE + 1 + r;
end;

function line_busy(a: Addr): boolean;
begin
  return exists l: Line do line[l].st != L_FREE & line[l].addr = a endexists
       | exists t: Trk do trk[t].st != T_FREE & trk[t].addr = a endexists;
end;

-- an unfinished bridge write to the line has had its AC handshake
function held(p: Port; a: Addr): boolean;
begin
  if HOLD_RULE = 0 then return false; endif;
  for l: Line do
    if line[l].st != L_FREE & line[l].addr = a then
      if line[l].hs[p] | (HOLD_RULE = 2 & line[l].hs[1-p]) then return true; endif;
    endif;
  endfor;
  for t: Trk do
    if trk[t].st != T_FREE & trk[t].addr = a then
      if trk[t].hs[p] | (HOLD_RULE = 2 & trk[t].hs[1-p]) then return true; endif;
    endif;
  endfor;
  return false;
end;

function port_idle(p: Port): boolean;
begin
  if PORT_IDLE_AC = 1 & port[p].acv then return false; endif;
  for k: ChanIdx do
    if k < port[p].count & port[p].chan[k].tagged then return false; endif;
  endfor;
  return true;
end;

function bridge_idle(): boolean;
begin
  if wtn != 0 | wslice | cqn != 0 then return false; endif;
  for p: Port do
    if port[p].queued != 0 | port[p].acv then return false; endif;
    for k: ChanIdx do
      if k < port[p].count & port[p].chan[k].tagged then
        if IDLE_COUNTS_CD = 1 | port[p].chan[k].stage != N_CD then return false; endif;
      endif;
    endfor;
  endfor;
  return forall l: Line do line[l].st = L_FREE endforall
       & forall t: Trk do trk[t].st = T_FREE endforall;
end;

function cr_head(p: Port): ChanCnt;
begin
  for k: ChanIdx do
    if k < port[p].count then
      if port[p].chan[k].stage != N_CD then return k; endif;
    endif;
  endfor;
  return port[p].count;
end;

function cd_head(p: Port): ChanCnt;
begin
  for k: ChanIdx do
    if k < port[p].count then
      if port[p].chan[k].stage != N_AC then
        if port[p].chan[k].xfer then return k; endif;
      endif;
    endif;
  endfor;
  return port[p].count;
end;

function slot_of(r: Req): ReqCnt;
begin
  for k: Req do
    if k < wtn & wt[k].req = r then return k; endif;
  endfor;
  return NUM_REQ;
end;

procedure clear_line(l: Line);
begin
  undefine line[l];
  line[l].st := L_FREE;
end;

procedure clear_trk(t: Trk);
begin
  undefine trk[t];
  trk[t].st := T_FREE;
end;

procedure drop_snoop(p: Port; k: ChanIdx);
begin
  for j: ChanIdx do
    if j >= k & j + 1 < port[p].count then
      port[p].chan[j] := port[p].chan[j + 1];
    endif;
  endfor;
  port[p].count := port[p].count - 1;
  undefine port[p].chan[port[p].count];
end;

procedure pop_queue(p: Port);
begin
  for j: LineIdx do
    if j + 1 < port[p].queued then port[p].queue[j] := port[p].queue[j + 1]; endif;
  endfor;
  port[p].queued := port[p].queued - 1;
  undefine port[p].queue[port[p].queued];
end;

procedure pop_tracker();
begin
  for j: Req do
    if j + 1 < wtn then wt[j] := wt[j + 1]; endif;
  endfor;
  wtn := wtn - 1;
  undefine wt[wtn];
end;

procedure pop_commit();
begin
  for j: TrkIdx do
    if j + 1 < cqn then cq[j] := cq[j + 1]; endif;
  endfor;
  cqn := cqn - 1;
  undefine cq[cqn];
end;

-- core reset: the bridge forgets everything, the peers keep running
procedure core_reset();
begin
  undefine wt;
  wtn := 0;
  wslice := false;
  undefine wsreq;
  for l: Line do clear_line(l); endfor;
  for t: Trk do clear_trk(t); endfor;
  undefine cq;
  cqn := 0;
  for p: Port do
    undefine port[p].queue;
    port[p].queued := 0;
    port[p].acv := false;
    undefine port[p].acline;
    for k: ChanIdx do
      if k < port[p].count then
        port[p].chan[k].tagged := false;
        undefine port[p].chan[k].line;
      endif;
    endfor;
  endfor;
  drain := (DRAIN_RESET = 1);
  enable[0] := true;
  enable[1] := true;
end;

-- ----------------------------------------------------------------------------
-- I/O master
-- ----------------------------------------------------------------------------

ruleset kind: Kind; a: Addr; m: 1..3 do
  rule "master presents AW"
    nextreq < NUM_REQ
    & (nextreq = 0 | rq[nextreq - 1].phase != R_AW)
    & (kind = WU) = (m != 3)
    & (kind != BAR | (a = 0 & m = 3))
  ==>
  begin
    alias r: rq[nextreq] do
      r.phase := R_AW;
      r.kind := kind;
      r.wsent := false;
      r.applied := false;
      r.dsb := false;
      if kind != BAR then
        r.addr := a;
        r.mask[0] := (m = 1 | m = 3);
        r.mask[1] := (m = 2 | m = 3);
      else
        undefine r.addr;
        undefine r.mask;
        r.applied := true;
        r.dsb := true;
        r.wsent := true;
      endif;
    endalias;
    nextreq := nextreq + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Ingress: AW, W, write tracker
-- ----------------------------------------------------------------------------

ruleset r: Req; l: Line do
  rule "ingress accepts write AW"
    rq[r].phase = R_AW & rq[r].kind != BAR & !drain & line[l].st = L_FREE
  ==>
  begin
    alias n: line[l] do
      n.st := L_OPEN;
      n.addr := rq[r].addr;
      n.req := r;
      n.full := (rq[r].kind = WLU);
      n.mask[0] := false;
      n.mask[1] := false;
      undefine n.data;
      n.wdone := false;
      n.owed := 0;
      n.dirty := false;
      for p: Port do
        n.snp[p] := P_QUEUED;
        n.hs[p] := false;
        port[p].queue[port[p].queued] := l;
        port[p].queued := port[p].queued + 1;
      endfor;
      for j: Line do
        n.pline[j] := (j != l & line[j].st = L_OPEN & line[j].addr = n.addr);
      endfor;
      for t: Trk do
        n.ptrk[t] := (trk[t].st != T_FREE & trk[t].addr = n.addr);
      endfor;
    endalias;
    wt[wtn].req := r;
    wt[wtn].done := false;
    wt[wtn].write := true;
    wt[wtn].line := l;
    wtn := wtn + 1;
    rq[r].phase := R_ACC;
  end;
endruleset;

ruleset r: Req do
  rule "ingress accepts barrier AW"
    rq[r].phase = R_AW & rq[r].kind = BAR & !drain
  ==>
  begin
    wt[wtn].req := r;
    wt[wtn].done := true;
    wt[wtn].write := false;
    undefine wt[wtn].line;
    wtn := wtn + 1;
    rq[r].phase := R_ACC;
  end;

  -- W order follows AW order, and the master may raise W with its AW
  rule "W slice takes a beat"
    (rq[r].phase = R_ACC | (W_OWED_ONLY = 0 & rq[r].phase = R_AW))
    & !wslice & !rq[r].wsent & rq[r].kind != BAR
    & forall k: Req do k < r -> rq[k].wsent endforall
  ==>
  begin
    rq[r].wsent := true;
    wslice := true;
    wsreq := r;
  end;
endruleset;

rule "W path writes the beat"
  wslice & slot_of(wsreq) < NUM_REQ
==>
var l: Line;
begin
  l := wt[slot_of(wsreq)].line;
  alias n: line[l] do
    if n.st != L_OPEN | n.req != wsreq | n.wdone then
      error "W beat for a line that does not expect it";
    endif;
    for b: Byte do
      if rq[wsreq].mask[b] then
        n.mask[b] := true;
        n.data[b] := token_of(wsreq);
      endif;
    endfor;
    n.wdone := true;
  endalias;
  wslice := false;
  undefine wsreq;
end;

rule "ingress answers B"
  wtn > 0 & wt[0].done
==>
var r: Req;
begin
  r := wt[0].req;
  if rq[r].phase != R_ACC then error "B for a request the master does not expect"; endif;
  for k: Req do
    if k < r & rq[k].phase != R_DONE then
      error "B before an earlier request is answered";
    endif;
  endfor;
  if !rq[r].dsb then error "B before the write is complete downstream"; endif;
  rq[r].phase := R_DONE;
  pop_tracker();
end;

-- ----------------------------------------------------------------------------
-- Snoop unit and snoop ports
-- ----------------------------------------------------------------------------

ruleset p: Port do
  rule "snoop unit issues AC"
    port[p].queued > 0 & !port[p].acv
  ==>
  var l: Line;
  begin
    l := port[p].queue[0];
    pop_queue(p);
    if enable[p] then
      port[p].acv := true;
      port[p].acline := l;
      line[l].snp[p] := P_AC;
    else
      line[l].snp[p] := P_IN;
    endif;
  end;

  rule "AC handshake"
    port[p].acv & cluster[p].power
  ==>
  var l: Line;
  begin
    l := port[p].acline;
    alias s: port[p].chan[port[p].count] do
      s.addr := line[l].addr;
      s.full := line[l].full;
      s.stage := N_AC;
      undefine s.xfer;
      undefine s.dirty;
      undefine s.data;
      s.tagged := true;
      s.line := l;
    endalias;
    port[p].count := port[p].count + 1;
    line[l].snp[p] := P_CR;
    line[l].hs[p] := true;
    port[p].acv := false;
    undefine port[p].acline;
  end;

  -- the cluster answers its oldest snoop; a D copy may drop its data on MakeInvalid
  ruleset xfer: boolean do
    rule "cluster answers snoop"
      exists k: ChanIdx do k < port[p].count & port[p].chan[k].stage = N_AC endexists
    ==>
    var k: ChanIdx;
    var a: Addr;
    begin
      k := 0;
      while port[p].chan[k].stage != N_AC do k := k + 1; endwhile;
      a := port[p].chan[k].addr;
      alias s: port[p].chan[k] do
        s.stage := N_RESP;
        switch cluster[p].st[a]
        case I:
          s.xfer := false;
          s.dirty := false;
        case C:
          s.xfer := xfer;
          s.dirty := false;
          if xfer then s.data := cluster[p].data[a]; endif;
        case D:
          s.xfer := xfer | !s.full;
          s.dirty := s.xfer;
          if s.xfer then s.data := cluster[p].data[a]; endif;
        endswitch;
      endalias;
      cluster[p].st[a] := I;
      undefine cluster[p].data[a];
    end;
  endruleset;

  -- CR comes back in AC order, and never waits for CD
  rule "ingress takes CR"
    cr_head(p) < port[p].count & port[p].chan[cr_head(p)].stage = N_RESP
  ==>
  var k: ChanIdx;
  var l: Line;
  begin
    k := cr_head(p);
    if !port[p].chan[k].tagged then error "CR with no snoop outstanding"; endif;
    l := port[p].chan[k].line;
    if line[l].st != L_OPEN | line[l].snp[p] != P_CR then
      error "CR for a line that does not wait for it";
    endif;
    line[l].snp[p] := P_IN;
    if port[p].chan[k].dirty then
      if line[l].dirty then error "second dirty response for one write"; endif;
      line[l].owed := line[l].owed + 1;
      line[l].dirty := true;
    endif;
    if port[p].chan[k].xfer then
      port[p].chan[k].stage := N_CD;
    else
      drop_snoop(p, k);
    endif;
  end;

  -- CD of the oldest snoop with data, taken only after its CR
  rule "router takes CD"
    cd_head(p) < port[p].count
    & (port[p].chan[cd_head(p)].stage = N_CD | !port[p].chan[cd_head(p)].tagged)
  ==>
  var k: ChanIdx;
  var l: Line;
  begin
    k := cd_head(p);
    if !port[p].chan[k].tagged then error "CD with no snoop outstanding"; endif;
    if port[p].chan[k].dirty then
      l := port[p].chan[k].line;
      alias n: line[l] do
        if n.st = L_FREE | n.owed = 0 then error "dirty CD for a line that expects none"; endif;
        for b: Byte do
          if !n.mask[b] then n.data[b] := port[p].chan[k].data[b]; endif;
        endfor;
        n.owed := n.owed - 1;
      endalias;
    endif;
    drop_snoop(p, k);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Bank: commit, commit read, completion trackers
-- ----------------------------------------------------------------------------

ruleset l: Line; t: Trk do
  rule "bank commits line"
    line[l].st = L_OPEN & line[l].wdone
    & line[l].snp[0] = P_IN & line[l].snp[1] = P_IN
    & forall j: Line do !line[l].pline[j] endforall
    & forall u: Trk do !line[l].ptrk[u] endforall
    & trk[t].st = T_FREE
  ==>
  begin
    trk[t].st := T_AW;
    trk[t].addr := line[l].addr;
    trk[t].req := line[l].req;
    trk[t].line := l;
    trk[t].hs := line[l].hs;
    undefine trk[t].data;
    undefine trk[t].strobe;
    cq[cqn] := t;
    cqn := cqn + 1;
    line[l].st := L_CMT;

    -- successors now wait on the tracker, because the line slot can be reused
    for j: Line do
      if line[j].st = L_OPEN then
        if line[j].pline[l] then
          line[j].pline[l] := false;
          line[j].ptrk[t] := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

rule "commit reader reads line"
  cqn > 0 & line[trk[cq[0]].line].owed = 0
==>
var t: Trk;
var l: Line;
begin
  t := cq[0];
  l := trk[t].line;
  if line[l].st != L_CMT then error "commit read of a line that is not committed"; endif;
  for b: Byte do
    trk[t].strobe[b] := line[l].mask[b] | line[l].dirty;
    if trk[t].strobe[b] then trk[t].data[b] := line[l].data[b]; endif;
  endfor;
  trk[t].st := T_WR;
  pop_commit();
  clear_line(l);
end;

-- ----------------------------------------------------------------------------
-- System cache: writes and B in any order across IDs
-- ----------------------------------------------------------------------------

ruleset t: Trk do
  rule "system cache applies write"
    trk[t].st = T_WR
  ==>
  var r: Req;
  var a: Addr;
  begin
    r := trk[t].req;
    a := trk[t].addr;
    for k: Req do
      if k < r & rq[k].kind != BAR & rq[k].addr = a & !rq[k].applied then
        error "same-line writes applied out of acceptance order";
      endif;
    endfor;
    for b: Byte do
      if rq[r].mask[b] then
        if !trk[t].strobe[b] | trk[t].data[b] != token_of(r) then
          error "I/O byte lost";
        endif;
        golden[a][b] := token_of(r);
      elsif trk[t].strobe[b] then
        if trk[t].data[b] != golden[a][b] then error "stale snoop data written"; endif;
      endif;
      if trk[t].strobe[b] then mem[a][b] := trk[t].data[b]; endif;
    endfor;
    rq[r].applied := true;
    trk[t].st := T_APPLIED;
    undefine trk[t].data;
    undefine trk[t].strobe;
  end;

  rule "system cache returns B"
    trk[t].st = T_APPLIED
  ==>
  var r: Req;
  var k: ReqCnt;
  begin
    r := trk[t].req;
    rq[r].dsb := true;
    if DONE_BY_WNUM = 1 then
      k := slot_of(r);
    else
      k := NUM_REQ;
      for j: Req do
        if j < wtn & wt[j].write then
          if wt[j].line = trk[t].line then k := j; endif;
        endif;
      endfor;
    endif;
    if k = NUM_REQ then error "completion for no outstanding write"; endif;
    wt[k].done := true;
    for j: Line do
      if line[j].st = L_OPEN then line[j].ptrk[t] := false; endif;
    endfor;
    clear_trk(t);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Clusters
-- ----------------------------------------------------------------------------

ruleset p: Port; a: Addr do
  rule "cluster refills line"
    cluster[p].power & cluster[p].coherent & cluster[p].st[a] = I
    & cluster[1-p].st[a] != D & !held(p, a)
  ==>
  begin
    cluster[p].st[a] := C;
    cluster[p].data[a] := mem[a];
  end;

  ruleset b: Byte do
    rule "cluster stores"
      stores < NUM_STORE & cluster[p].power & cluster[p].coherent
      & (cluster[p].st[a] = D
         | (cluster[p].st[a] = C & cluster[1-p].st[a] = I)
         | !held(p, a))
    ==>
    begin
      if cluster[p].st[a] = I | (cluster[p].st[a] = C & cluster[1-p].st[a] != I) then
        if cluster[1-p].st[a] = D then
          cluster[p].data[a] := cluster[1-p].data[a];
        elsif cluster[p].st[a] = I then
          cluster[p].data[a] := mem[a];
        endif;
        cluster[1-p].st[a] := I;
        undefine cluster[1-p].data[a];
      endif;
      stores := stores + 1;
      cluster[p].st[a] := D;
      cluster[p].data[a][b] := stores;
      golden[a][b] := stores;
    end;
  endruleset;

  rule "cluster evicts"
    cluster[p].st[a] != I
  ==>
  begin
    if cluster[p].st[a] = D then mem[a] := cluster[p].data[a]; endif;
    cluster[p].st[a] := I;
    undefine cluster[p].data[a];
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Software: port 1 power-down, drain, core reset, power-up
-- ----------------------------------------------------------------------------

rule "cluster 1 leaves coherency"
  POWER_SCRIPT = 1 & sw = SW_RUN & forall a: Addr do cluster[1].st[a] = I endforall
==>
begin
  cluster[1].coherent := false;
  sw := SW_LEFT;
end;

rule "software clears port 1 enable"
  sw = SW_LEFT
==>
begin
  enable[1] := false;
  sw := SW_ENOFF;
end;

rule "port 1 idle, cluster 1 powered down"
  sw = SW_ENOFF & port_idle(1)
==>
begin
  cluster[1].power := false;
  sw := SW_OFF;
end;

rule "software sets drain"
  sw = SW_OFF
==>
begin
  drain := true;
  sw := SW_DRAIN;
end;

rule "software sees bridge idle"
  sw = SW_DRAIN & bridge_idle()
==>
begin
  sw := SW_IDLE;
end;

rule "core reset"
  sw = SW_IDLE
==>
begin
  core_reset();
  sw := SW_RESET;
end;

rule "software writes enables"
  sw = SW_RESET
==>
begin
  enable[0] := true;
  enable[1] := false;
  sw := SW_ENSET;
end;

rule "software clears drain"
  sw = SW_ENSET
==>
begin
  drain := false;
  sw := SW_UP;
end;

-- powering up with a drain keeps the new cluster away from writes whose
-- port 1 snoop was skipped while the port was disabled
rule "cluster 1 stays down"
  sw = SW_UP & !comeback
==>
begin
  sw := SW_END;
end;

rule "cluster 1 powered up, port 1 enabled"
  sw = SW_UP & comeback
==>
begin
  cluster[1].power := true;
  enable[1] := true;
  if POWERUP_DRAIN = 1 then
    drain := true;
    sw := SW_UPDRAIN;
  else
    cluster[1].coherent := true;
    sw := SW_END;
  endif;
end;

rule "power-up drain done"
  sw = SW_UPDRAIN & bridge_idle()
==>
begin
  drain := false;
  sw := SW_UPIDLE;
end;

rule "cluster 1 joins coherency"
  sw = SW_UPIDLE
==>
begin
  cluster[1].coherent := true;
  sw := SW_END;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset back: boolean do
startstate
begin
  comeback := back | POWER_SCRIPT = 0;
  undefine rq;
  for r: Req do rq[r].phase := R_NEW; endfor;
  nextreq := 0;
  undefine wt;
  wtn := 0;
  wslice := false;
  undefine wsreq;
  for l: Line do clear_line(l); endfor;
  for t: Trk do clear_trk(t); endfor;
  undefine cq;
  cqn := 0;
  undefine port;
  for p: Port do
    port[p].queued := 0;
    port[p].acv := false;
    port[p].count := 0;
    cluster[p].power := true;
    cluster[p].coherent := true;
    for a: Addr do
      cluster[p].st[a] := I;
      undefine cluster[p].data[a];
    endfor;
    enable[p] := true;
  endfor;
  stores := 0;
  for a: Addr do
    for b: Byte do
      mem[a][b] := 0;
      golden[a][b] := 0;
    endfor;
  endfor;
  drain := false;
  if POWER_SCRIPT = 1 then sw := SW_RUN; else sw := SW_END; endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- a snooped cluster stays invalid until the write is complete downstream
invariant "ownership"
  forall p: Port do forall a: Addr do
    cluster[p].st[a] != I ->
      (forall l: Line do
         !(line[l].st != L_FREE & line[l].addr = a & line[l].hs[p] & line[l].snp[p] = P_IN)
       endforall
       & forall t: Trk do !(trk[t].st != T_FREE & trk[t].addr = a & trk[t].hs[p]) endforall)
  endforall endforall;

invariant "every valid copy is current"
  forall p: Port do forall a: Addr do
    cluster[p].st[a] != I -> cluster[p].data[a] = golden[a]
  endforall endforall;

invariant "memory is current when nothing is in flight"
  forall a: Addr do
    (!line_busy(a) & cluster[0].st[a] != D & cluster[1].st[a] != D) -> mem[a] = golden[a]
  endforall;

invariant "barrier after earlier writes"
  forall r: Req do
    (rq[r].phase = R_DONE & rq[r].kind = BAR) ->
      forall k: Req do k < r -> rq[k].phase = R_DONE & rq[k].dsb endforall
  endforall;

invariant "W slice holds a sent beat"
  wslice -> rq[wsreq].wsent;

liveness "every request answered"
  nextreq = NUM_REQ & sw = SW_END
  & forall r: Req do rq[r].phase = R_DONE endforall;
