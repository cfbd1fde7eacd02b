-- ============================================================================
-- dmem_messages.m                      Unit messages and domain resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Left out
-- ----------------------------------------------------------------------------

-- The memory part runs one bank of two rows, a store buffer of two, a queue
-- of one, a ROB of two with one result slot and one DMA request at a time.
-- Core partial stores (Partial 1) take it past five minutes, so it runs
-- with full stores only, and the check-stage model covers the hold on
-- partial cover and the core read-modify-write. Its steps are untimed, so
-- the pick of a read still on its way from the SRAM, the arbitration order
-- and the credit timing are left to the check-stage model.
--
-- The register part runs both handshakes and both resets with one-bit
-- counters and two watermark values. A transfer completes at a register
-- clock edge without the csr_ack pulse. core_clk may run as slowly as
-- CoreEdgesPerCsrEdge edges per csr_clk period (8.65 in the design, 9 after
-- the timing ECO). At three edges a counter snapshot can change within one
-- core_clk period of its capture. A held value counts as settled one
-- core_clk period after it changes, which is the max delay of the held-data
-- paths.
--
-- Without EarlyCoreReset no core reset comes before counter_hold is first
-- loaded after power-on. With it (run messages_early_reset) one may, and a
-- counter read must still never return the unloaded counter_hold.
-- counter_loaded is sampled with the snapshot and falls at a core reset, so
-- a capture within one core_clk period of the fall takes either value. The
-- model has two values only, so a snapshot_valid flop that goes metastable
-- on that capture is left out.
--
-- The register domain sees the core reset through a two-flop synchronizer
-- and then answers reads at once, counters as 0. With ParkedCore (run
-- messages_parked_core) the master neither releases the core reset nor
-- resets the register domain while its transfer waits, so a read that
-- waits for the core domain deadlocks.

-- ----------------------------------------------------------------------------
-- Sizes and parts
-- ----------------------------------------------------------------------------

const
  NumBanks:            1;
  RowsPerBank:         2;
  SbSize:              2;
  QueueDepth:          1;
  RobSize:             2;
  CountMax:            1;
  Partial:             0;
  MemoryTraffic:       true;
  RegisterTraffic:     false;
  CoreEdgesPerCsrEdge: 4;
  EarlyCoreReset:      false;
  ParkedCore:          false;

  NumAddresses:        NumBanks * RowsPerBank;
  Credits:             QueueDepth + 1;
  NumChoices:          1 + NumAddresses + 2 + Partial;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Bank:        0..NumBanks-1;
  Row:         0..RowsPerBank-1;
  Address:     0..NumAddresses-1;
  Lane:        0..1;
  Mask:        array [Lane] of boolean;
  Data:        array [Lane] of 0..1;
  PacketSlot:  0..1;
  RobIndex:    0..RobSize-1;
  RobCount:    0..RobSize;
  SbIndex:     0..SbSize-1;
  SbCount:     0..SbSize;
  CreditCount: 0..Credits;
  FifoIndex:   0..Credits-1;
  Choice:      0..NumChoices-1;
  Sequence:    0..RobSize+2;
  Count:       0..CountMax;

  -- watermark values scaled to the model buffer: 0, the reset value 8 of
  -- 16 entries, and the maximum 16
  Watermark:   enum { WatermarkZero, WatermarkReset, WatermarkMax };

  OpKind:      enum { NoOp, LoadOp, StoreOp };
  RobState:    enum { RobFree, RobWaiting, RobDone };
  DmaState:    enum { DmaIdle, DmaPending, DmaMerge, DmaResponse };
  CsrOp:       enum { CsrNone, CsrRead, CsrWrite };
  Capture:     enum { CaptureOther, CaptureLate, CaptureUnloaded };

  Request: record
    kind: OpKind;
    addr: Address;
    mask: Mask;
    data: Data;
    seq:  Sequence;
  end;

  Packet: record
    valid: boolean;
    slot:  array [PacketSlot] of Request;
    done0: boolean;
  end;

  BufferEntry: record
    addr: Address;
    mask: Mask;
    data: Data;
  end;

  BankOp: record
    store: boolean;
    row:   Row;
    rob:   RobIndex;
    mask:  Mask;
    data:  Data;
  end;

  BankState: record
    fifo:       array [FifoIndex] of BankOp;
    count:      CreditCount;
    merge:      boolean;
    mergeDma:   boolean;
    mergeRow:   Row;
    mergeMask:  Mask;
    mergeData:  Data;
    result:     boolean;
    resultRob:  RobIndex;
    picked:     boolean;
    credits:    CreditCount;
  end;

  RobEntry: record
    state:  RobState;
    expect: Data;
    mask:   Mask;
  end;

  Dma: record
    state:  DmaState;
    write:  boolean;
    addr:   Address;
    mask:   Mask;
    data:   Data;
    seen:   array [0..1] of array [0..1] of boolean;
  end;

  -- Register domain, the watermark requester and counter responder. Each
  -- synchronizer is a first stage without reset and a second stage that
  -- holds 1 during reset.
  CsrSide: record
    reset:      boolean;
    resetEdges: 0..2;
    op:         CsrOp;
    watermark:  Watermark;
    reqA:       boolean;
    ackAFirst:  boolean;
    ackASync:   boolean;
    ackB:       boolean;
    reqBFirst:  boolean;
    reqBSync:   boolean;
    armed:      boolean;
    valid:      boolean;
    snapshot:   Count;
    coreFirst:  boolean;
    coreActive: boolean;
  end;

  -- core domain, watermark responder and counter requester
  CoreSide: record
    reset:      boolean;
    resetEdges: 0..2;
    edges:      0..CoreEdgesPerCsrEdge;
    ackA:       boolean;
    reqAFirst:  boolean;
    reqASync:   boolean;
    watermark:  Watermark;
    reqB:       boolean;
    primed:     boolean;
    loaded:     boolean;
    ackBFirst:  boolean;
    ackBSync:   boolean;
    count:      Count;
  end;

var
  check:     Packet;
  sb:        array [SbIndex] of BufferEntry;
  sbCount:   SbCount;
  credit:    array [Bank] of CreditCount;
  bank:      array [Bank] of BankState;
  rob:       array [RobIndex] of RobEntry;
  robCount:  RobCount;
  dma:       Dma;
  mem:       array [Bank] of array [Row] of Data;
  csr:       CsrSide;
  core:      CoreSide;

  -- held data of the two handshakes, not reset, and whether it or the
  -- loaded mark changed less than one core_clk period ago
  holdA:          Watermark;
  holdB:          Count;
  settlingA:      boolean;
  settlingB:      boolean;
  settlingLoaded: boolean;

  -- Reference model, not hardware: the current round taken, a responder
  -- reset with no round taken since, a resent counter round, the kind
  -- of counter capture at the last register-domain edge, a snapshot loaded
  -- since the last core reset, and a counter read of 0 returned since then.
  pmem:      array [Bank] of array [Row] of Data;
  takenA:    boolean;
  abortA:    boolean;
  takenB:    boolean;
  abortB:    boolean;
  resentB:   boolean;
  capture:   Capture;
  freshSnap: boolean;
  zeroRead:  boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function BankOf(a: Address): Bank;
begin
  return a % NumBanks;
end;

function RowOf(a: Address): Row;
begin
  return a / NumBanks;
end;

-- Slot choices: no op, a full load to each address, store 01 to address 0,
-- then store 11 to address 0, unmarked and marked. Every store writes 0
-- except the marked store, which writes 1. A run has one marked store alive
-- at a time, so a load that returns data of the wrong store differs on a
-- path.
function Marked(c: Choice): boolean;
begin
  return c = NumChoices - 1;
end;

function ChoiceRequest(c: Choice): Request;
var
  r: Request;
  k: 0..NumChoices;
begin
  undefine r;
  if c = 0 then
    r.kind := NoOp;
    return r;
  end;
  r.mask[0] := true;
  r.mask[1] := true;
  if c <= NumAddresses then
    r.kind := LoadOp;
    r.addr := c - 1;
    return r;
  end;
  k := c - 1 - NumAddresses;
  r.kind := StoreOp;
  r.addr := 0;
  r.mask[1] := k >= Partial;
  for l: Lane do
    if r.mask[l] then
      r.data[l] := (Marked(c) ? 1 : 0);
    end;
  end;
  return r;
end;



function WatermarkReached(): boolean;
begin
  switch core.watermark
    case WatermarkZero:  return true;
    case WatermarkReset: return sbCount >= SbSize / 2;
    case WatermarkMax:   return sbCount >= SbSize;
  end;
end;

procedure Seen(a: Address);
begin
  if dma.state != DmaIdle & !dma.write & dma.addr = a then
    dma.seen[mem[BankOf(a)][RowOf(a)][0]][mem[BankOf(a)][RowOf(a)][1]] := true;
  end;
end;

procedure Compare(r: Request; var covered: Mask; var data: Data);
begin
  undefine data;
  for l: Lane do
    covered[l] := false;
  end;
  for i: SbIndex do
    if i < sbCount & sb[i].addr = r.addr then
      for l: Lane do
        if sb[i].mask[l] & r.mask[l] then
          covered[l] := true;
          data[l] := sb[i].data[l];
        end;
      end;
    end;
  end;
end;

procedure Allocate(r: Request; forward: boolean; data: Data);
var
  idx: RobIndex;
  op:  BankOp;
begin
  idx := robCount;
  assert r.seq = idx "load dispatched out of program order";
  assert rob[idx].state = RobFree "ROB entry allocated twice";
  rob[idx].mask := r.mask;
  rob[idx].expect := pmem[BankOf(r.addr)][RowOf(r.addr)];
  robCount := robCount + 1;
  if forward then
    for l: Lane do
      if r.mask[l] then
        assert data[l] = rob[idx].expect[l] "forwarded value out of program order";
      end;
    end;
    undefine rob[idx].expect;
    undefine rob[idx].mask;
    rob[idx].state := RobDone;
  else
    rob[idx].state := RobWaiting;
    alias bk: bank[BankOf(r.addr)] do
      assert credit[BankOf(r.addr)] > 0 "load sent without a credit";
      assert bk.count < Credits "bank queue overflow";
      credit[BankOf(r.addr)] := credit[BankOf(r.addr)] - 1;
      undefine op;
      op.store := false;
      op.row := RowOf(r.addr);
      op.rob := idx;
      bk.fifo[bk.count] := op;
      bk.count := bk.count + 1;
    end;
  end;
end;

function MarkAlive(): boolean;
begin
  for b: Bank do
    alias bk: bank[b] do
      for r: Row do
        for l: Lane do
          if mem[b][r][l] = 1 | pmem[b][r][l] = 1 then
            return true;
          end;
        end;
      end;
      for f: FifoIndex do
        if f < bk.count & bk.fifo[f].store then
          for l: Lane do
            if bk.fifo[f].mask[l] & bk.fifo[f].data[l] = 1 then
              return true;
            end;
          end;
        end;
      end;
      if bk.merge then
        for l: Lane do
          if bk.mergeMask[l] & bk.mergeData[l] = 1 then
            return true;
          end;
        end;
      end;
    end;
  end;
  for i: SbIndex do
    if i < sbCount then
      for l: Lane do
        if sb[i].mask[l] & sb[i].data[l] = 1 then
          return true;
        end;
      end;
    end;
  end;
  for i: RobIndex do
    if rob[i].state = RobWaiting & !isundefined(rob[i].mask[0]) then
      for l: Lane do
        if rob[i].mask[l] & rob[i].expect[l] = 1 then
          return true;
        end;
      end;
    end;
  end;
  if check.valid then
    for p: PacketSlot do
      if !(p = 0 & check.done0) & check.slot[p].kind = StoreOp then
        for l: Lane do
          if check.slot[p].mask[l] & check.slot[p].data[l] = 1 then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure BankPop(b: Bank);
begin
  alias bk: bank[b] do
    for i: FifoIndex do
      if i + 1 < bk.count then
        bk.fifo[i] := bk.fifo[i + 1];
      end;
    end;
    undefine bk.fifo[bk.count - 1];
    bk.count := bk.count - 1;
    bk.credits := bk.credits + 1;
  end;
end;

function BankIdle(b: Bank): boolean;
begin
  return bank[b].count = 0 & !bank[b].merge;
end;

-- Core edges that would change nothing are not taken, and a settled core
-- counts as having had all of its edges since the last register-domain edge
function CoreSettled(): boolean;
begin
  if settlingA | settlingB | settlingLoaded
     | isundefined(core.reqAFirst) | isundefined(core.ackBFirst) then
    return false;
  end;
  if core.reqAFirst != csr.reqA | core.ackBFirst != csr.ackB then
    return false;
  end;
  if core.reset then
    return core.resetEdges = 2;
  end;
  return core.reqASync = core.reqAFirst & core.ackBSync = core.ackBFirst
         & core.reqB != core.ackBSync & core.reqASync = core.ackA;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

procedure ResetCore();
begin
  core.reset := true;
  undefine check;
  check.valid := false;
  undefine sb;
  sbCount := 0;
  for b: Bank do
    undefine bank[b];
    credit[b] := Credits;
    bank[b].count := 0;
    bank[b].merge := false;
    bank[b].result := false;
    bank[b].picked := false;
    bank[b].credits := 0;
  end;
  undefine rob;
  for i: RobIndex do
    rob[i].state := RobFree;
  end;
  robCount := 0;
  undefine dma;
  dma.state := DmaIdle;
  pmem := mem;
end;

-- register flops of each domain at an edge with its reset asserted
procedure ResetCoreFlops();
begin
  core.ackA := true;
  core.reqASync := true;
  core.watermark := WatermarkReset;
  core.reqB := false;
  core.primed := false;
  core.loaded := false;
  core.ackBSync := true;
  core.count := 0;
end;

procedure ResetCsrFlops();
begin
  csr.op := CsrNone;
  csr.watermark := WatermarkReset;
  csr.reqA := false;
  csr.ackASync := true;
  csr.ackB := true;
  csr.reqBSync := true;
  csr.armed := false;
  csr.valid := false;
  csr.coreActive := true;
end;

ruleset w: Watermark do
startstate "power on"
begin
  for b: Bank do
    for r: Row do
      for l: Lane do
        mem[b][r][l] := 0;
      end;
    end;
  end;
  ResetCore();
  ResetCoreFlops();
  ResetCsrFlops();
  core.reset := true;
  csr.reset := RegisterTraffic;
  core.resetEdges := 0;
  csr.resetEdges := 0;
  core.edges := 0;
  undefine core.reqAFirst;
  undefine core.ackBFirst;
  undefine csr.ackAFirst;
  undefine csr.reqBFirst;
  undefine csr.snapshot;
  undefine csr.coreFirst;
  undefine holdA;
  undefine holdB;
  settlingA := false;
  settlingB := false;
  settlingLoaded := false;
  takenA := false;
  abortA := false;
  takenB := false;
  abortB := false;
  resentB := false;
  capture := CaptureOther;
  freshSnap := false;
  zeroRead := false;
  if !RegisterTraffic then
    core.watermark := w;
  end;
end;
end;

-- A reset asserts at any time, and the register flops of its domain take
-- their reset values from the next edge of that domain's clock. The reset
-- synchronizer holds the reset for at least two edges, and no minimum
-- width is assumed beyond that. A core reset that finds the core settled
-- may come at any point of the csr_clk period. The memory part is emptied
-- at once.
ruleset edges: 0..CoreEdgesPerCsrEdge do
rule "core reset asserted"
  !core.reset
  & (edges = core.edges | RegisterTraffic & edges < core.edges & CoreSettled())
  & (EarlyCoreReset | !(RegisterTraffic & isundefined(holdB)))
==>
begin
  cover "core reset with stores and loads in flight"
    !MemoryTraffic | sbCount > 0 & robCount > 0;
  cover "core reset during a counter round" !RegisterTraffic | core.reqB & !csr.ackB;
  ResetCore();
  core.reset := true;
  core.resetEdges := 0;
  core.edges := edges;
  abortA := true;
  freshSnap := false;
  zeroRead := false;
end;
end;

rule "core reset released"
  core.reset & (!RegisterTraffic | core.resetEdges = 2)
  & (ParkedCore -> csr.op = CsrNone)
==>
begin
  core.reset := false;
end;

rule "register reset asserted"
  RegisterTraffic & !csr.reset & (ParkedCore -> csr.op = CsrNone)
==>
begin
  csr.reset := true;
  csr.resetEdges := 0;
  abortB := true;
end;

rule "register reset released"
  csr.reset & csr.resetEdges = 2
==>
begin
  csr.reset := false;
end;

-- ----------------------------------------------------------------------------
-- Core port and intake
-- ----------------------------------------------------------------------------

ruleset c0: Choice; c1: Choice do
  rule "packet accepted"
    MemoryTraffic & !core.reset & !check.valid & c0 != 0
    & !(Marked(c0) & Marked(c1)) & ((Marked(c0) | Marked(c1)) -> !MarkAlive())
  ==>
  var
    seq: Sequence;
  begin
    check.valid := true;
    check.done0 := false;
    check.slot[0] := ChoiceRequest(c0);
    check.slot[1] := ChoiceRequest(c1);
    seq := robCount;
    for p: PacketSlot do
      if check.slot[p].kind = LoadOp then
        check.slot[p].seq := seq;
        seq := seq + 1;
      end;
    end;
    if RegisterTraffic & core.count < CountMax then
      core.count := core.count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Check stage: compare, forward, hold, grant and store buffer write
-- ----------------------------------------------------------------------------

-- The slots that can leave together do so in one step. A load compares
-- against the buffer as it was before the step, so a load and a store to
-- one doubleword in one packet leave in separate steps. Each bank takes one
-- load a step, and a forwarded load also needs its bank's grant, which is
-- cancelled without spending the credit.
rule "packet dispatched"
  !core.reset & check.valid
==>
var
  go:      array [PacketSlot] of boolean;
  forward: array [PacketSlot] of boolean;
  data:    array [PacketSlot] of Data;
  covered: Mask;
  any:     boolean;
  all:     boolean;
  need:    array [Bank] of 0..1;
  robs:    0..2;
  stores:  0..2;
  stop:    boolean;
  b:       Bank;
begin
  undefine data;
  for p: PacketSlot do
    go[p] := false;
    forward[p] := false;
  end;
  for x: Bank do
    need[x] := 0;
  end;
  robs := 0;
  stores := 0;
  stop := false;
  for p: PacketSlot do
    alias r: check.slot[p] do
      if !stop & !(p = 0 & check.done0) & r.kind != NoOp then
        if p = 1 & !check.done0 & r.addr = check.slot[0].addr
           & check.slot[0].kind != r.kind then
          stop := true;
        elsif r.kind = LoadOp then
          Compare(r, covered, data[p]);
          any := false;
          all := true;
          for l: Lane do
            if r.mask[l] then
              any := any | covered[l];
              all := all & covered[l];
            end;
          end;
          b := BankOf(r.addr);
          if robCount + robs = RobSize | any & !all then
            stop := true;
          elsif need[b] = 0 & credit[b] > 0
                & !(sbCount > 0 & BankOf(sb[0].addr) = b & WatermarkReached()) then
            go[p] := true;
            forward[p] := any;
            need[b] := 1;
            robs := robs + 1;
          else
            stop := true;
          end;
        elsif sbCount + stores < SbSize then
          go[p] := true;
          stores := stores + 1;
        else
          stop := true;
        end;
      end;
    end;
  end;
  if !(go[0] | go[1]) then
    return;
  end;

  for p: PacketSlot do
    alias r: check.slot[p] do
      if go[p] then
        if r.kind = LoadOp then
          Allocate(r, forward[p], data[p]);
        else
          sb[sbCount].addr := r.addr;
          sb[sbCount].mask := r.mask;
          sb[sbCount].data := r.data;
          sbCount := sbCount + 1;
          for l: Lane do
            if r.mask[l] then
              pmem[BankOf(r.addr)][RowOf(r.addr)][l] := r.data[l];
            end;
          end;
        end;
      end;
    end;
  end;
  if go[1] | (check.slot[1].kind = NoOp & go[0]) then
    undefine check;
    check.valid := false;
  else
    check.done0 := true;
    undefine check.slot[0];
  end;
end;

-- ----------------------------------------------------------------------------
-- Store buffer drain and credit returns
-- ----------------------------------------------------------------------------

rule "store drained"
  !core.reset & sbCount > 0 & credit[BankOf(sb[0].addr)] > 0
==>
var
  op: BankOp;
begin
  alias e: sb[0]; bk: bank[BankOf(sb[0].addr)] do
    assert bk.count < Credits "bank queue overflow";
    credit[BankOf(e.addr)] := credit[BankOf(e.addr)] - 1;
    undefine op;
    op.store := true;
    op.row := RowOf(e.addr);
    op.mask := e.mask;
    op.data := e.data;
    bk.fifo[bk.count] := op;
    bk.count := bk.count + 1;
  end;
  for i: SbIndex do
    if i + 1 < sbCount then
      sb[i] := sb[i + 1];
    end;
  end;
  undefine sb[sbCount - 1];
  sbCount := sbCount - 1;
end;

ruleset b: Bank do
  rule "credit returned"
    !core.reset & bank[b].credits > 0
  ==>
  begin
    assert credit[b] < Credits "credit returned to a full counter";
    credit[b] := credit[b] + 1;
    bank[b].credits := bank[b].credits - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Banks: queue head to the SRAM, merge, result slot and release
-- ----------------------------------------------------------------------------

ruleset b: Bank do
  rule "bank issues"
    !core.reset & bank[b].count > 0 & !bank[b].merge
    & (bank[b].fifo[0].store | !bank[b].result)
  ==>
  begin
    alias bk: bank[b]; op: bank[b].fifo[0] do
      if !op.store then
        for l: Lane do
          if rob[op.rob].mask[l] then
            assert mem[b][op.row][l] = rob[op.rob].expect[l] "load reads a value out of program order";
          end;
        end;
        undefine rob[op.rob].expect;
        undefine rob[op.rob].mask;
        bk.result := true;
        bk.resultRob := op.rob;
      elsif op.mask[0] & op.mask[1] then
        mem[b][op.row] := op.data;
        Seen(b + NumBanks * op.row);
      else
        bk.merge := true;
        bk.mergeDma := false;
        bk.mergeRow := op.row;
        bk.mergeMask := op.mask;
        bk.mergeData := op.data;
      end;
      if !bk.merge then
        BankPop(b);
      end;
    end;
  end;

  rule "bank merges"
    !core.reset & bank[b].merge
  ==>
  begin
    alias bk: bank[b] do
      for l: Lane do
        if bk.mergeMask[l] then
          mem[b][bk.mergeRow][l] := bk.mergeData[l];
        end;
      end;
      Seen(b + NumBanks * bk.mergeRow);
      if bk.mergeDma then
        dma.state := DmaIdle;
        undefine dma;
        dma.state := DmaIdle;
      else
        BankPop(b);
      end;
      bk.merge := false;
      undefine bk.mergeDma;
      undefine bk.mergeRow;
      undefine bk.mergeMask;
      undefine bk.mergeData;
    end;
  end;

  -- The centre picks a head one cycle ahead, and the registered pick is
  -- the release, so the result is written into the ROB and leaves the bank
  -- in the same cycle. The cycle model covers a pick made for a read still
  -- coming from the SRAM.
  rule "result picked"
    !core.reset & bank[b].result & !bank[b].picked
  ==>
  begin
    bank[b].picked := true;
  end;

  rule "result taken"
    !core.reset & bank[b].picked
  ==>
  begin
    alias bk: bank[b] do
      assert bk.result "release with no result";
      assert rob[bk.resultRob].state = RobWaiting "result for an entry not waiting";
      rob[bk.resultRob].state := RobDone;
      undefine bk.resultRob;
      bk.result := false;
      bk.picked := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer
-- ----------------------------------------------------------------------------

rule "load returned"
  !core.reset & robCount > 0 & rob[0].state = RobDone
==>
begin
  for i: RobIndex do
    if i + 1 < RobSize then
      rob[i] := rob[i + 1];
    end;
  end;
  undefine rob[RobSize - 1];
  rob[RobSize - 1].state := RobFree;
  robCount := robCount - 1;
  for b: Bank do
    alias bk: bank[b] do
      for i: FifoIndex do
        if i < bk.count & !bk.fifo[i].store then
          bk.fifo[i].rob := bk.fifo[i].rob - 1;
        end;
      end;
      if bk.result then
        bk.resultRob := bk.resultRob - 1;
      end;
    end;
  end;
  if check.valid then
    for p: PacketSlot do
      if !(p = 0 & check.done0) & check.slot[p].kind = LoadOp then
        check.slot[p].seq := check.slot[p].seq - 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- DMA port: one request in flight, idle bank cycles only
-- ----------------------------------------------------------------------------

ruleset kind: 0..3 do
  rule "DMA request accepted"
    MemoryTraffic & !core.reset & dma.state = DmaIdle
  ==>
  begin
    undefine dma;
    dma.state := DmaPending;
    dma.write := kind >= 2;
    if dma.write then
      dma.addr := NumAddresses - 1;
      dma.mask[0] := true;
      dma.mask[1] := kind = 2;
      for l: Lane do
        if dma.mask[l] then
          dma.data[l] := 0;
        end;
      end;
    else
      dma.addr := kind;
      for x: 0..1 do
        for y: 0..1 do
          dma.seen[x][y] := false;
        end;
      end;
      Seen(dma.addr);
    end;
  end;
end;

rule "DMA served by its bank"
  !core.reset & dma.state = DmaPending & BankIdle(BankOf(dma.addr))
==>
var
  b: Bank;
begin
  b := BankOf(dma.addr);
  if !dma.write then
    dma.data := mem[b][RowOf(dma.addr)];
    dma.state := DmaResponse;
  elsif dma.mask[0] & dma.mask[1] then
    mem[b][RowOf(dma.addr)] := dma.data;
    undefine dma;
    dma.state := DmaIdle;
  else
    bank[b].merge := true;
    bank[b].mergeDma := true;
    bank[b].mergeRow := RowOf(dma.addr);
    bank[b].mergeMask := dma.mask;
    bank[b].mergeData := dma.data;
    dma.state := DmaMerge;
  end;
end;

rule "DMA response taken"
  !core.reset & dma.state = DmaResponse
==>
begin
  assert dma.seen[dma.data[0]][dma.data[1]] "DMA read returns a value the doubleword never held";
  undefine dma;
  dma.state := DmaIdle;
end;

-- ----------------------------------------------------------------------------
-- Register port: transfers and the two four-phase handshakes
-- ----------------------------------------------------------------------------

ruleset op: CsrOp do
  rule "register request"
    RegisterTraffic & !csr.reset & csr.op = CsrNone & op != CsrNone
  ==>
  begin
    csr.op := op;
  end;
end;

rule "counter event"
  RegisterTraffic & !MemoryTraffic & !core.reset & core.count < CountMax
==>
begin
  core.count := core.count + 1;
end;

-- A register-domain edge comes at least CoreEdgesPerCsrEdge core_clk
-- edges after the one before
rule "core clock edge"
  RegisterTraffic & !CoreSettled()
==>
var
  settledA:     boolean;
  loadedBefore: boolean;
begin
  settledA := !settlingA;
  loadedBefore := core.loaded;
  settlingA := false;
  settlingB := false;
  if core.reset then
    ResetCoreFlops();
    if core.resetEdges < 2 then
      core.resetEdges := core.resetEdges + 1;
    end;
  else
    -- counter snapshot, sending side
    if !core.reqB & !core.ackBSync then
      if core.primed then
        holdB := core.count;
        settlingB := true;
        core.loaded := true;
      end;
      takenB := false;
      resentB := !core.primed;
      core.reqB := true;
      core.primed := true;
    elsif core.reqB & core.ackBSync then
      assert takenB | abortB | resentB "acknowledge of an earlier counter round";
      core.reqB := false;
    end;

    -- watermark, receiving side
    if core.reqASync & !core.ackA then
      assert settledA "watermark changes while the core samples it";
      core.ackA := true;
      core.watermark := holdA;
      takenA := true;
      abortA := false;
    elsif !core.reqASync & core.ackA then
      core.ackA := false;
    end;

    core.reqASync := core.reqAFirst;
    core.ackBSync := core.ackBFirst;
  end;
  settlingLoaded := core.loaded != loadedBefore;
  core.reqAFirst := csr.reqA;
  core.ackBFirst := csr.ackB;
  if CoreSettled() | core.edges = CoreEdgesPerCsrEdge then
    core.edges := CoreEdgesPerCsrEdge;
  else
    core.edges := core.edges + 1;
  end;
end;

-- counter_loaded reaches the register domain without a synchronizer, so a
-- mark that changed less than one core_clk period ago may be captured as
-- either value. A late capture takes the value from before the change.
ruleset late: boolean do
rule "register clock edge"
  RegisterTraffic & core.edges = CoreEdgesPerCsrEdge & (late -> settlingLoaded)
==>
var
  value:  Watermark;
  loaded: boolean;
begin
  capture := CaptureOther;
  if csr.reset then
    ResetCsrFlops();
    if csr.resetEdges < 2 then
      csr.resetEdges := csr.resetEdges + 1;
    end;
  else
    -- counter snapshot, receiving side
    if csr.reqBSync & !csr.ackB then
      assert !settlingB "counters change while the register port samples them";
      if isundefined(holdB) then
        undefine csr.snapshot;
      else
        csr.snapshot := holdB;
      end;
      loaded := (late ? !core.loaded : core.loaded);
      if late & loaded then
        capture := CaptureLate;
      elsif !loaded & csr.armed then
        capture := CaptureUnloaded;
      end;
      takenB := true;
      abortB := false;
      freshSnap := core.loaded & !(core.reset & core.resetEdges = 0);
      csr.ackB := true;
      csr.valid := csr.armed & loaded;
      csr.armed := true;
    elsif !csr.reqBSync & csr.ackB then
      csr.ackB := false;
    end;

    -- a core reset seen here makes the snapshot stale
    if !csr.coreActive then
      csr.valid := false;
    end;

    -- watermark, sending side
    value := csr.watermark;
    if !csr.reqA & !csr.ackASync then
      holdA := value;
      settlingA := true;
      takenA := false;
      csr.reqA := true;
    elsif csr.reqA & csr.ackASync then
      assert takenA | abortA "acknowledge of an earlier watermark round";
      csr.reqA := false;
    end;

    -- transfers, a counter read of 0 while the core domain is in reset
    if csr.op = CsrRead & !csr.coreActive then
      zeroRead := true;
      csr.op := CsrNone;
    elsif csr.op = CsrRead & csr.valid then
      assert !isundefined(csr.snapshot) "counter read returns never-written data";
      assert !zeroRead | freshSnap "counter read returns a count from before the reset after a 0";
      csr.op := CsrNone;
    elsif csr.op = CsrWrite then
      csr.watermark := WatermarkMax;
      csr.op := CsrNone;
    end;

    csr.ackASync := csr.ackAFirst;
    csr.reqBSync := csr.reqBFirst;
    csr.coreActive := csr.coreFirst;
  end;
  csr.ackAFirst := core.ackA;
  csr.reqBFirst := core.reqB;
  csr.coreFirst := !core.reset;
  core.edges := (CoreSettled() ? CoreEdgesPerCsrEdge : 0);
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  forall b: Bank do
    credit[b] + bank[b].count + bank[b].credits = Credits
  end;

function Holders(i: RobIndex): 0..8;
var
  k: 0..8;
begin
  k := 0;
  for b: Bank do
    for f: FifoIndex do
      if f < bank[b].count & !bank[b].fifo[f].store & bank[b].fifo[f].rob = i then
        k := k + 1;
      end;
    end;
    if bank[b].result & bank[b].resultRob = i then
      k := k + 1;
    end;
  end;
  return k;
end;

invariant "ROB entry has one owner"
  forall i: RobIndex do
    Holders(i) = (rob[i].state = RobWaiting ? 1 : 0)
    & (rob[i].state = RobFree) = (i >= robCount)
  end;

-- collisions each part must reach; a cover of the other part holds trivially
cover "DMA waits for a busy bank"
  !MemoryTraffic | dma.state = DmaPending & !BankIdle(BankOf(dma.addr));
cover "read waits for a release in flight"
  !MemoryTraffic
  | exists b: Bank do bank[b].picked & bank[b].count > 0 & !bank[b].fifo[0].store end;
cover "load held behind a store of its doubleword"
  !MemoryTraffic | Partial = 0
  | check.valid & !check.done0 & check.slot[0].kind = LoadOp
    & exists i: SbIndex do i < sbCount & sb[i].addr = check.slot[0].addr & !sb[i].mask[1] end;
cover "counter read waits for a fresh round" !RegisterTraffic | csr.op = CsrRead & !csr.valid;
cover "watermark request seen while the register domain is in reset"
  !RegisterTraffic | csr.reset & !core.reset & core.reqASync & !core.ackA;
cover "resent counter round captured"
  !RegisterTraffic | resentB & !csr.reset & csr.reqBSync & !csr.ackB;
cover "loaded mark captured as it falls" !RegisterTraffic | capture = CaptureLate;
cover "unloaded round captured after a snapshot" !RegisterTraffic | capture = CaptureUnloaded;
cover "watermark taken while the register domain is in reset"
  !RegisterTraffic | csr.reset & core.ackA;
cover "counter read while the register domain sees the core reset"
  !RegisterTraffic | csr.op = CsrRead & !csr.coreActive & !csr.reset;

invariant "DMA merge owns its bank"
  dma.state = DmaMerge -> bank[BankOf(dma.addr)].merge & bank[BankOf(dma.addr)].mergeDma;

liveness "memory traffic drains"
  !MemoryTraffic
  | !check.valid & sbCount = 0 & robCount = 0 & dma.state = DmaIdle
    & forall b: Bank do BankIdle(b) & !bank[b].result & credit[b] = Credits end;

liveness "watermark copies agree"
  !RegisterTraffic | !core.reset & !csr.reset & core.watermark = csr.watermark;

liveness "counter read sees the count"
  !RegisterTraffic
  | !core.reset & !csr.reset & csr.valid & !isundefined(csr.snapshot) & csr.snapshot = core.count;

liveness "register transfer completes" !RegisterTraffic | csr.op = CsrNone;
