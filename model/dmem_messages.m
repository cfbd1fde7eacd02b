-- ============================================================================
-- dmem_messages.m                      Unit messages and domain resets
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and parts
-- ----------------------------------------------------------------------------

-- Core partial stores (Partial 1) take the memory part past five minutes,
-- so it runs with full stores only. The check-stage model covers the hold
-- on partial cover and the core read-modify-write.
const
  NumBanks:        1;
  RowsPerBank:     2;
  SbSize:          2;
  QueueDepth:      1;
  RobSize:         2;
  CountMax:        2;
  Partial:         0;
  MemoryTraffic:   true;
  RegisterTraffic: false;

  NumAddresses:    NumBanks * RowsPerBank;
  Credits:         QueueDepth + 1;
  NumChoices:      1 + NumAddresses + 2 + Partial;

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
  CsrOp:       enum { CsrNone, CsrRead, CsrWriteZero, CsrWriteMax };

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
    collected:  boolean;
    release:    boolean;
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

  -- register domain: watermark requester, counter responder
  CsrSide: record
    reset:     boolean;
    op:        CsrOp;
    watermark: Watermark;
    reqA:      boolean;
    ackASync:  boolean;
    ackB:      boolean;
    reqBSync:  boolean;
    snapshot:  Count;
    fresh:     boolean;
  end;

  -- core domain: watermark responder, counter requester
  CoreSide: record
    reset:     boolean;
    ackA:      boolean;
    reqASync:  boolean;
    watermark: Watermark;
    reqB:      boolean;
    ackBSync:  boolean;
    count:     Count;
  end;

var
  check:    Packet;
  sb:       array [SbIndex] of BufferEntry;
  sbCount:  SbCount;
  credit:   array [Bank] of CreditCount;
  bank:     array [Bank] of BankState;
  rob:      array [RobIndex] of RobEntry;
  robCount: RobCount;
  dma:      Dma;
  mem:      array [Bank] of array [Row] of Data;
  csr:      CsrSide;
  core:     CoreSide;

  -- held data of the two handshakes, not reset
  holdA:    Watermark;
  holdB:    Count;

  -- reference model, not hardware
  pmem:     array [Bank] of array [Row] of Data;
  roundA:   boolean;
  takenA:   boolean;
  roundB:   boolean;
  takenB:   boolean;

-- ----------------------------------------------------------------------------
-- Helpers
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

function BankIdle(b: Bank): boolean;
begin
  return bank[b].count = 0 & !bank[b].merge;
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
    bank[b].release := false;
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

  core.ackA := false;
  core.reqASync := false;
  core.watermark := WatermarkReset;
  core.reqB := false;
  core.ackBSync := true;
  core.count := 0;
end;

procedure ResetCsr();
begin
  csr.reset := true;
  csr.op := CsrNone;
  csr.watermark := WatermarkReset;
  csr.reqA := false;
  csr.ackASync := true;
  csr.ackB := false;
  csr.reqBSync := false;
  undefine csr.snapshot;
  csr.fresh := false;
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
  ResetCsr();
  core.reset := false;
  csr.reset := false;
  undefine holdA;
  undefine holdB;
  roundA := false;
  takenA := false;
  roundB := false;
  takenB := false;
  if !RegisterTraffic then
    core.watermark := w;
  end;
end;
end;

-- A domain leaves reset only after the other domain has seen the reset
-- values of its handshake flags. The register domain meets this through
-- its reset synchronizer (two csr_clk edges are far longer than the core
-- synchronizer). For core_rst_n it is the minimum pulse width that the
-- specification requires.
rule "core reset asserted"
  !core.reset
==>
begin
  cover "core reset with stores and loads in flight"
    !MemoryTraffic | sbCount > 0 & robCount > 0;
  cover "core reset during a counter round" !RegisterTraffic | core.reqB & !csr.ackB;
  ResetCore();
end;

rule "core reset released"
  core.reset
  & (!RegisterTraffic | csr.reset | csr.reqBSync = core.reqB & csr.ackASync = core.ackA)
==>
begin
  core.reset := false;
end;

rule "register reset asserted"
  RegisterTraffic & !csr.reset
==>
begin
  ResetCsr();
end;

rule "register reset released"
  csr.reset & (core.reset | core.reqASync = csr.reqA & core.ackBSync = csr.ackB)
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
-- one doubleword in one packet leave in separate steps.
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
  need:    array [Bank] of 0..2;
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
          if robCount + robs = RobSize then
            stop := true;
          elsif any & all then
            go[p] := true;
            forward[p] := true;
            robs := robs + 1;
          elsif any then
            stop := true;
          elsif credit[b] > need[b]
                & !(sbCount > 0 & BankOf(sb[0].addr) = b & WatermarkReached()) then
            go[p] := true;
            need[b] := need[b] + 1;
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
        bk.collected := false;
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
      end;
      bk.merge := false;
      undefine bk.mergeDma;
      undefine bk.mergeRow;
      undefine bk.mergeMask;
      undefine bk.mergeData;
    end;
  end;

  rule "result collected"
    !core.reset & bank[b].result & !bank[b].collected
  ==>
  begin
    alias bk: bank[b] do
      assert rob[bk.resultRob].state = RobWaiting "result for an entry not waiting";
      rob[bk.resultRob].state := RobDone;
      undefine bk.resultRob;
      bk.collected := true;
      assert !bk.release "release while one is in flight";
      bk.release := true;
    end;
  end;

  rule "release arrives"
    !core.reset & bank[b].release
  ==>
  begin
    alias bk: bank[b] do
      assert bk.result & bk.collected "release without a collected result";
      bk.release := false;
      bk.result := false;
      undefine bk.collected;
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
      if bk.result & !bk.collected then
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

-- writes are acknowledged at once, counter reads wait for a fresh snapshot
rule "register acknowledge"
  !csr.reset & csr.op != CsrNone & (csr.op != CsrRead | csr.fresh)
==>
begin
  switch csr.op
    case CsrWriteZero: csr.watermark := WatermarkZero;
    case CsrWriteMax:  csr.watermark := WatermarkMax;
  else
  end;
  csr.op := CsrNone;
end;

rule "counter event"
  RegisterTraffic & !MemoryTraffic & !core.reset & core.count < CountMax
==>
begin
  core.count := core.count + 1;
end;

-- synchronizers: each side samples the other side's flag
rule "core samples reqA"
  RegisterTraffic & !core.reset & core.reqASync != csr.reqA
==>
begin
  core.reqASync := csr.reqA;
end;

rule "core samples ackB"
  RegisterTraffic & !core.reset & core.ackBSync != csr.ackB
==>
begin
  core.ackBSync := csr.ackB;
end;

rule "register samples ackA"
  RegisterTraffic & !csr.reset & csr.ackASync != core.ackA
==>
begin
  csr.ackASync := core.ackA;
end;

rule "register samples reqB"
  RegisterTraffic & !csr.reset & csr.reqBSync != core.reqB
==>
begin
  csr.reqBSync := core.reqB;
end;

-- watermark handshake, register domain to core domain
rule "watermark round starts"
  RegisterTraffic & !csr.reset & !csr.reqA & !csr.ackASync
==>
begin
  assert core.reset | !(core.reqASync & !core.ackA) "watermark changes while the core samples it";
  holdA := csr.watermark;
  roundA := !roundA;
  csr.reqA := true;
end;

rule "watermark round closes"
  RegisterTraffic & !csr.reset & csr.reqA & csr.ackASync
==>
begin
  assert takenA = roundA "acknowledge of an earlier watermark round";
  csr.reqA := false;
end;

rule "core takes watermark"
  RegisterTraffic & !core.reset & core.reqASync & !core.ackA
==>
begin
  core.watermark := holdA;
  takenA := roundA;
  core.ackA := true;
end;

rule "core drops ackA"
  RegisterTraffic & !core.reset & !core.reqASync & core.ackA
==>
begin
  core.ackA := false;
end;

-- counter handshake, core domain to register domain
rule "counter round starts"
  RegisterTraffic & !core.reset & !core.reqB & !core.ackBSync
==>
begin
  assert csr.reset | !(csr.reqBSync & !csr.ackB) "counters change while the register port samples them";
  holdB := core.count;
  roundB := !roundB;
  core.reqB := true;
end;

rule "counter round closes"
  RegisterTraffic & !core.reset & core.reqB & core.ackBSync
==>
begin
  assert takenB = roundB "acknowledge of an earlier counter round";
  core.reqB := false;
end;

rule "register takes counters"
  RegisterTraffic & !csr.reset & csr.reqBSync & !csr.ackB
==>
begin
  csr.snapshot := holdB;
  csr.fresh := true;
  takenB := roundB;
  csr.ackB := true;
end;

rule "register drops ackB"
  RegisterTraffic & !csr.reset & !csr.reqBSync & csr.ackB
==>
begin
  csr.ackB := false;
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
    if bank[b].result & !bank[b].collected & bank[b].resultRob = i then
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
  | exists b: Bank do bank[b].release & bank[b].count > 0 & !bank[b].fifo[0].store end;
cover "load held behind a store of its doubleword"
  !MemoryTraffic | Partial = 0
  | check.valid & !check.done0 & check.slot[0].kind = LoadOp
    & exists i: SbIndex do i < sbCount & sb[i].addr = check.slot[0].addr & !sb[i].mask[1] end;
cover "counter read waits for a fresh round" !RegisterTraffic | csr.op = CsrRead & !csr.fresh;
cover "watermark taken while the register domain is in reset"
  !RegisterTraffic | csr.reset & core.ackA;

invariant "DMA merge owns its bank"
  dma.state = DmaMerge -> bank[BankOf(dma.addr)].merge & bank[BankOf(dma.addr)].mergeDma;

liveness "memory traffic drains"
  !MemoryTraffic
  | !check.valid & sbCount = 0 & robCount = 0 & dma.state = DmaIdle
    & forall b: Bank do BankIdle(b) & !bank[b].result & credit[b] = Credits end;

liveness "watermark copies agree"
  !RegisterTraffic | !core.reset & !csr.reset & core.watermark = csr.watermark;

liveness "counter read sees the count"
  !RegisterTraffic | !core.reset & !csr.reset & csr.fresh & csr.snapshot = core.count;
