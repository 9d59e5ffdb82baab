-- ============================================================================
-- bank_pipeline.m
-- Cycle model of one merge bank
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

-- A value of 1 is the rule as the design states it. The make target rewrites
-- them to build the variants.
const
  NUM_W          : 3;
  NUM_ADDR       : 1;
  NUM_ENTRY      : 2;
  NUM_TRK        : 2;
  NUM_ROW        : 2;
  NUM_BYTE       : 2;
  WBUF_DEPTH     : 2;
  CM_CREDITS     : 2;
  READ_GAP       : 3;
  ALLOC_SEES_CM  : 1;
  ALLOC_SEES_DONE: 1;

type
  Wid     : 0..NUM_W-1;
  WidCnt  : 0..NUM_W;
  Addr    : 0..NUM_ADDR-1;
  Entry   : 0..NUM_ENTRY-1;
  Trk     : 0..NUM_TRK-1;
  Row     : 0..NUM_ROW-1;
  Byte    : 0..NUM_BYTE-1;
  Beats   : 0..NUM_ROW;
  BufCnt  : 0..WBUF_DEPTH;
  BufIdx  : 0..WBUF_DEPTH-1;
  Credit  : 0..CM_CREDITS;
  QIdx    : 0..NUM_TRK-1;
  QCnt    : 0..NUM_TRK;
  Source  : enum { NONE, WDATA, SNOOP };
  RowBytes: array [Byte] of boolean;

  EntryState : enum { E_FREE, E_OPEN, E_CMT, E_READ };

  EntryRec : record
    st     : EntryState;
    addr   : Addr;
    wid    : Wid;
    beats  : Beats;
    wcount : Beats;
    mask   : array [Row] of RowBytes;
    snpin  : boolean;
    dirty  : boolean;
    merged : array [Row] of boolean;
    pent   : array [Entry] of boolean;
    ptrk   : array [Trk] of boolean;
    ram    : array [Row] of array [Byte] of Source;
  end;

  TrkRec : record
    busy : boolean;
    addr : Addr;
    wid  : Wid;
  end;

  Beat : record
    entry  : Entry;
    row    : Row;
    strobe : RowBytes;
  end;

  ReadPhase : enum { RD_IDLE, RD_WAIT, RD_STREAM };

  -- ingress side of one allocated entry
  Feed : record
    busy   : boolean;
    wid    : Wid;
    wleft  : Beats;
    snp    : boolean;
    sdleft : Beats;
    dirty  : boolean;
    full   : boolean;
  end;

var
  -- bank input registers
  in_alloc   : boolean;
  in_aentry  : Entry;
  in_aaddr   : Addr;
  in_awid    : Wid;
  in_afull   : boolean;
  in_wd      : boolean;
  in_wbeat   : Beat;
  in_snp     : boolean;
  in_sentry  : Entry;
  in_sdirty  : boolean;
  in_sd      : boolean;
  in_sdentry : Entry;
  in_sdrow   : Row;
  in_cmcredit: boolean;
  in_rdreq   : boolean;
  in_done    : boolean;
  in_dtrk    : Trk;

  -- bank
  entry      : array [Entry] of EntryRec;
  older      : array [Entry] of array [Entry] of boolean;
  trk        : array [Trk] of TrkRec;
  wbuf       : array [BufIdx] of Beat;
  wbufn      : BufCnt;
  credits    : Credit;
  corder     : array [QIdx] of Entry;
  cordern    : QCnt;
  rdpend     : 0..2;
  rdphase    : ReadPhase;
  rdwait     : 0..READ_GAP;
  rdrow      : Row;
  rdentry    : Entry;

  -- ingress
  nextw      : WidCnt;
  ifree      : array [Entry] of boolean;
  feed       : array [Entry] of Feed;
  wcredits   : BufCnt;

  -- top: commit queue, W jobs, downstream
  cmq        : array [QIdx] of Trk;
  cmqn       : QCnt;
  jobs       : array [QIdx] of Trk;
  jobsn      : QCnt;
  jobsreq    : QCnt;
  firstwait  : boolean;
  beatsin    : Beats;
  wfinished  : array [Trk] of boolean;

  -- ghost
  waddr      : array [Wid] of Addr;
  bdone      : array [Wid] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function oldest_feed(kind: 0..2): Entry;
var best: Entry;
var found: boolean;
begin
  found := false;
  best := 0;
  for e: Entry do
    if feed[e].busy then
      if (kind = 0 & feed[e].wleft > 0) | (kind = 1 & !feed[e].snp) then
        if !found | feed[e].wid < feed[best].wid then
          best := e;
          found := true;
        endif;
      endif;
    endif;
  endfor;
  return best;
end;

function feed_wants(kind: 0..2): boolean;
begin
  return exists e: Entry do
    feed[e].busy & ((kind = 0 & feed[e].wleft > 0) | (kind = 1 & !feed[e].snp))
  endexists;
end;

function first_free(): Entry;
begin
  for e: Entry do
    if ifree[e] then return e; endif;
  endfor;
  return 0;
end;

procedure free_entry(e: Entry);
begin
  undefine entry[e];
  entry[e].st := E_FREE;
  for j: Entry do
    older[e][j] := false;
    older[j][e] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the next cycle are chosen by the rule parameters: alloc, W beat,
-- snoop update, snoop data (sdentry), AW issue, rd_req and a downstream B.
ruleset doalloc: boolean; afull: boolean; aaddr: Addr; adirty: boolean;
        dowd: boolean; dosnp: boolean; sdpick: 0..NUM_ENTRY; doaw: boolean;
        dord: boolean; bpick: 0..NUM_TRK do
rule "cycle"
  (doalloc -> (nextw < NUM_W & exists e: Entry do ifree[e] endexists))
  & (!doalloc -> (!afull & aaddr = 0 & !adirty))
  & (dowd -> (feed_wants(0) & wcredits > 0))
  & (dosnp -> feed_wants(1))
  & (sdpick < NUM_ENTRY -> (feed[sdpick].busy & feed[sdpick].sdleft > 0))
  & (doaw -> cmqn > 0)
  & (dord -> (jobsn > jobsreq & !firstwait))
  & (bpick < NUM_TRK -> wfinished[bpick])
==>
var cm        : boolean;
var cment     : Entry;
var cmtrk     : Trk;
var ready     : array [Entry] of boolean;
var found     : boolean;
var rdbeat    : boolean;
var rdlast    : boolean;
var freed     : boolean;
var freedent  : Entry;
var credit    : boolean;
var e         : Entry;
var wid       : Wid;
var fe        : Entry;
var dtrkaddr  : Addr;
begin

  -- snoop update, seen by the select in its own cycle
  if in_snp then
    if entry[in_sentry].st != E_OPEN | entry[in_sentry].snpin then
      error "snoop update for an entry that does not expect it";
    endif;
    entry[in_sentry].snpin := true;
    entry[in_sentry].dirty := in_sdirty;
  endif;

  -- commit select: oldest ready entry, against a credit and a free tracker
  cm := false;
  for i: Entry do
    ready[i] := entry[i].st = E_OPEN & entry[i].snpin
                & entry[i].wcount = entry[i].beats
                & forall j: Entry do !entry[i].pent[j] endforall
                & forall t: Trk do !entry[i].ptrk[t] endforall;
  endfor;
  if credits > 0 & exists t: Trk do !trk[t].busy endexists then
    for i: Entry do
      if ready[i] & forall j: Entry do !(ready[j] & older[j][i]) endforall then
        cm := true;
        cment := i;
      endif;
    endfor;
  endif;
  if cm then
    found := false;
    for t: Trk do
      if !trk[t].busy & !found then
        cmtrk := t;
        found := true;
      endif;
    endfor;
    wid := entry[cment].wid;
    for w: Wid do
      if w < wid & waddr[w] = entry[cment].addr & !bdone[w] then
        error "line commits before its predecessor's B";
      endif;
    endfor;
  endif;

  -- commit reader: waits out the read latency and every merge, then streams
  rdbeat := false;
  rdlast := false;
  freed := false;
  switch rdphase
  case RD_WAIT:
    if rdwait > 0 then rdwait := rdwait - 1; endif;
    if rdwait = 0 & forall r: Row do !entry[rdentry].dirty | entry[rdentry].merged[r] endforall then
      rdphase := RD_STREAM;
      rdrow := 0;
    endif;
  case RD_STREAM:
    alias n: entry[rdentry] do
      if n.dirty & !n.merged[rdrow] then error "reader read an unmerged row"; endif;
      for b: Byte do
        if n.mask[rdrow][b] & n.ram[rdrow][b] != WDATA then error "W byte lost"; endif;
        if !n.mask[rdrow][b] & n.dirty & n.ram[rdrow][b] != SNOOP then error "dirty byte lost"; endif;
      endfor;
    endalias;
    rdbeat := true;
    if rdrow = NUM_ROW - 1 then
      rdlast := true;
      freed := true;
      freedent := rdentry;
      free_entry(rdentry);
      rdphase := RD_IDLE;
      undefine rdrow;
      undefine rdentry;
    else
      rdrow := rdrow + 1;
    endif;
  else
  endswitch;
  if in_rdreq then rdpend := rdpend + 1; endif;
  if rdphase = RD_IDLE & rdpend > 0 & !rdlast then
    if cordern = 0 then error "rd_req with no committed line"; endif;
    rdentry := corder[0];
    for k: QIdx do
      if k + 1 < cordern then corder[k] := corder[k + 1]; endif;
    endfor;
    cordern := cordern - 1;
    undefine corder[cordern];
    rdpend := rdpend - 1;
    entry[rdentry].st := E_READ;
    rdphase := RD_WAIT;
    rdwait := READ_GAP - 1;
  endif;

  -- write port: snoop data first, then the oldest buffered W beat
  if in_sd then
    alias n: entry[in_sdentry] do
      if n.st = E_FREE then error "snoop data for a free entry"; endif;
      for b: Byte do
        if !n.mask[in_sdrow][b] then
          if n.ram[in_sdrow][b] = WDATA then error "snoop data over W data"; endif;
          n.ram[in_sdrow][b] := SNOOP;
        endif;
      endfor;
      n.merged[in_sdrow] := true;
    endalias;
  endif;
  credit := false;
  if !in_sd & wbufn > 0 then
    alias n: entry[wbuf[0].entry] do
      if n.st != E_OPEN then error "W beat for an entry that is not open"; endif;
      for b: Byte do
        if wbuf[0].strobe[b] then
          n.mask[wbuf[0].row][b] := true;
          n.ram[wbuf[0].row][b] := WDATA;
        endif;
      endfor;
      n.wcount := n.wcount + 1;
    endalias;
    for k: BufIdx do
      if k + 1 < wbufn then wbuf[k] := wbuf[k + 1]; endif;
    endfor;
    wbufn := wbufn - 1;
    undefine wbuf[wbufn];
    credit := true;
  endif;
  if in_wd then
    if wbufn = WBUF_DEPTH then error "W buffer overflow"; endif;
    wbuf[wbufn] := in_wbeat;
    wbufn := wbufn + 1;
  endif;

  -- downstream B frees its tracker
  if in_done then
    if !trk[in_dtrk].busy then error "B for a free tracker"; endif;
    bdone[trk[in_dtrk].wid] := true;
    dtrkaddr := trk[in_dtrk].addr;
    undefine trk[in_dtrk];
    trk[in_dtrk].busy := false;
    for i: Entry do
      if entry[i].st = E_OPEN then entry[i].ptrk[in_dtrk] := false; endif;
    endfor;
  endif;

  -- commit: tracker, commit order, predecessor bits move to the tracker
  if cm then
    trk[cmtrk].busy := true;
    trk[cmtrk].addr := entry[cment].addr;
    trk[cmtrk].wid := entry[cment].wid;
    entry[cment].st := E_CMT;
    corder[cordern] := cment;
    cordern := cordern + 1;
    credits := credits - 1;
    for i: Entry do
      if entry[i].st = E_OPEN & entry[i].pent[cment] then
        entry[i].pent[cment] := false;
        entry[i].ptrk[cmtrk] := true;
      endif;
    endfor;
  endif;
  if in_cmcredit then
    if credits = CM_CREDITS then error "commit credit overflow"; endif;
    credits := credits + 1;
  endif;

  -- allocation, with the commit and the B of this cycle already applied
  if in_alloc then
    e := in_aentry;
    if entry[e].st != E_FREE then error "alloc of a busy entry"; endif;
    entry[e].st := E_OPEN;
    entry[e].addr := in_aaddr;
    entry[e].wid := in_awid;
    entry[e].beats := (in_afull ? NUM_ROW : 1);
    entry[e].wcount := 0;
    entry[e].snpin := false;
    entry[e].dirty := false;
    for r: Row do
      entry[e].merged[r] := false;
      for b: Byte do
        entry[e].mask[r][b] := false;
        entry[e].ram[r][b] := NONE;
      endfor;
    endfor;
    for j: Entry do
      entry[e].pent[j] := j != e
                          & (entry[j].st = E_OPEN
                             | (ALLOC_SEES_CM = 0 & cm & j = cment))
                          & entry[j].addr = in_aaddr;
      older[j][e] := j != e & entry[j].st != E_FREE;
      older[e][j] := false;
    endfor;
    for t: Trk do
      entry[e].ptrk[t] := trk[t].busy
                          & (ALLOC_SEES_CM = 1 | !(cm & t = cmtrk))
                          & trk[t].addr = in_aaddr;
      if ALLOC_SEES_DONE = 0 & in_done & t = in_dtrk & dtrkaddr = in_aaddr then
        entry[e].ptrk[t] := true;
      endif;
    endfor;
  endif;

  -- ------------------------------------------------------------------------
  -- Environment: top and ingress react to this cycle's outputs
  -- ------------------------------------------------------------------------

  -- top: commit queue, AW issue, read requests, beats, B
  if doaw then
    jobs[jobsn] := cmq[0];
    jobsn := jobsn + 1;
    for k: QIdx do
      if k + 1 < cmqn then cmq[k] := cmq[k + 1]; endif;
    endfor;
    cmqn := cmqn - 1;
    undefine cmq[cmqn];
  endif;
  if cm then
    if cmqn = NUM_TRK then error "commit queue overflow"; endif;
    cmq[cmqn] := cmtrk;
    cmqn := cmqn + 1;
  endif;
  in_cmcredit := doaw;

  if rdbeat then
    if jobsn = 0 then error "read beat with no W job"; endif;
    firstwait := false;
    beatsin := beatsin + 1;
    if rdlast then
      if beatsin != NUM_ROW then error "short line"; endif;
      wfinished[jobs[0]] := true;
      for k: QIdx do
        if k + 1 < jobsn then jobs[k] := jobs[k + 1]; endif;
      endfor;
      jobsn := jobsn - 1;
      undefine jobs[jobsn];
      jobsreq := jobsreq - 1;
      beatsin := 0;
    endif;
  endif;
  in_rdreq := dord;
  if dord then
    firstwait := true;
    jobsreq := jobsreq + 1;
  endif;

  in_done := bpick < NUM_TRK;
  if bpick < NUM_TRK then
    in_dtrk := bpick;
    wfinished[bpick] := false;
  else
    undefine in_dtrk;
  endif;

  -- ingress: free list, credits, alloc, W beats, snoop updates, snoop data
  if freed then ifree[freedent] := true; endif;
  if credit then
    if wcredits = WBUF_DEPTH then error "W credit overflow"; endif;
    wcredits := wcredits + 1;
  endif;

  in_alloc := doalloc;
  if doalloc then
    fe := first_free();
    ifree[fe] := false;
    in_aentry := fe;
    in_aaddr := aaddr;
    in_awid := nextw;
    in_afull := afull;
    waddr[nextw] := aaddr;
    feed[fe].busy := true;
    feed[fe].wid := nextw;
    feed[fe].wleft := (afull ? NUM_ROW : 1);
    feed[fe].snp := false;
    feed[fe].sdleft := (adirty ? NUM_ROW : 0);
    feed[fe].dirty := adirty;
    feed[fe].full := afull;
    nextw := nextw + 1;
  else
    undefine in_aentry;
    undefine in_aaddr;
    undefine in_awid;
    undefine in_afull;
  endif;

  in_wd := dowd;
  if dowd then
    fe := oldest_feed(0);
    in_wbeat.entry := fe;
    in_wbeat.row := (feed[fe].full ? NUM_ROW - feed[fe].wleft : 0);
    for b: Byte do
      in_wbeat.strobe[b] := feed[fe].full | b = 0;
    endfor;
    feed[fe].wleft := feed[fe].wleft - 1;
    wcredits := wcredits - 1;
  else
    undefine in_wbeat;
  endif;

  in_snp := dosnp;
  if dosnp then
    fe := oldest_feed(1);
    in_sentry := fe;
    in_sdirty := feed[fe].dirty;
    feed[fe].snp := true;
  else
    undefine in_sentry;
    undefine in_sdirty;
  endif;

  in_sd := sdpick < NUM_ENTRY;
  if sdpick < NUM_ENTRY then
    in_sdentry := sdpick;
    in_sdrow := NUM_ROW - feed[sdpick].sdleft;
    feed[sdpick].sdleft := feed[sdpick].sdleft - 1;
  else
    undefine in_sdentry;
    undefine in_sdrow;
  endif;

  for f: Entry do
    if feed[f].busy then
      if feed[f].wleft = 0 & feed[f].snp & feed[f].sdleft = 0 then
        undefine feed[f];
        feed[f].busy := false;
      endif;
    endif;
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  in_alloc := false;
  in_wd := false;
  in_snp := false;
  in_sd := false;
  in_cmcredit := false;
  in_rdreq := false;
  in_done := false;
  for e: Entry do free_entry(e); endfor;
  for t: Trk do
    undefine trk[t];
    trk[t].busy := false;
    wfinished[t] := false;
  endfor;
  wbufn := 0;
  credits := CM_CREDITS;
  cordern := 0;
  rdpend := 0;
  rdphase := RD_IDLE;
  rdwait := 0;
  nextw := 0;
  for e: Entry do
    ifree[e] := true;
    undefine feed[e];
    feed[e].busy := false;
  endfor;
  wcredits := WBUF_DEPTH;
  cmqn := 0;
  jobsn := 0;
  jobsreq := 0;
  firstwait := false;
  beatsin := 0;
  for w: Wid do
    bdone[w] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits in range"
  wcredits + wbufn + (in_wd ? 1 : 0) <= WBUF_DEPTH
  & credits + cmqn + (in_cmcredit ? 1 : 0) <= CM_CREDITS;

-- every set predecessor bit names an older live line of the same address
invariant "predecessor bits are live"
  forall i: Entry do
    entry[i].st = E_OPEN ->
      (forall j: Entry do
         entry[i].pent[j] -> (entry[j].st = E_OPEN & entry[j].addr = entry[i].addr
                              & entry[j].wid < entry[i].wid)
       endforall
       & forall t: Trk do
         entry[i].ptrk[t] -> (trk[t].busy & trk[t].addr = entry[i].addr
                              & trk[t].wid < entry[i].wid)
       endforall)
  endforall;

invariant "every read request is held"
  rdpend + (rdphase != RD_IDLE ? 1 : 0) + (in_rdreq ? 1 : 0) = jobsreq;

liveness "every write completes"
  nextw = NUM_W & forall w: Wid do bdone[w] endforall;
