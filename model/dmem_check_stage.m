-- ============================================================================
-- dmem_check_stage.m                   Check stage and credits, cycle model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Left out
-- ----------------------------------------------------------------------------

-- The runs use at most three banks of one or two rows, a store buffer of
-- two or three, a ROB of four (sixteen in the stream run), two byte lanes
-- of one bit and a head age limit of two cycles (eight, as in the RTL, in
-- check_age). The intake queue, issue_stall, DMA, reset, lane select and
-- sign extension are not modelled, and the next packet reaches the check
-- register at the edge at which the last one leaves. Store buffer entries
-- are kept in age order, so the per-lane shadow marks and the staged drain
-- banks stand as a youngest-older select and the bank of each entry.
--
-- With three banks the result pick may start at any bank in every cycle,
-- which includes every order of the 16-step rotation pointer. The exact
-- pointer takes check_returns past five minutes. With one or two banks every
-- waiting head is picked. check_rob uses one result slot, because three
-- slots fill only when a third bank keeps both return lanes busy, which needs
-- a larger ROB. check_forward, which puts two returns and two forwarded
-- loads into the ROB in one cycle, runs without the marked store.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NumBanks:     1;
  RowsPerBank:  2;
  QueueDepth:   1;
  SbSize:       2;
  RobSize:      2;
  ResultSlots:  3;
  Stores:       1;
  Partial:      3;
  Marks:        1;
  StreamOnly:   false;
  AgeLimit:     2;
  WaitCheck:    false;
  WaitSlack:    2;

  NumAddresses: NumBanks * RowsPerBank;
  StoreChoices: Stores + (Partial > 2 ? 2 : Partial);
  PlainChoices: 1 + NumAddresses + Stores + Partial;
  NumChoices:   PlainChoices + Marks * StoreChoices;
  Rotations:    (NumBanks > 2 ? NumBanks : 1);

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Bank:        0..NumBanks-1;
  Row:         0..RowsPerBank-1;
  Lane:        0..1;
  Mask:        array [Lane] of boolean;
  Data:        array [Lane] of 0..1;
  PacketSlot:  0..1;
  GrantLane:   0..3;
  RobIndex:    0..RobSize-1;
  RobCount:    0..RobSize;
  SbIndex:     0..SbSize-1;
  SbCount:     0..SbSize;
  CreditCount: 0..QueueDepth+1;
  QueueIndex:  0..QueueDepth-1;
  QueueCount:  0..QueueDepth;
  SlotIndex:   0..ResultSlots-1;
  SlotCount:   0..ResultSlots;
  Choice:      0..NumChoices-1;
  Sequence:    0..RobSize+1;
  Watermark:   0..SbSize;
  Rotation:    0..Rotations-1;
  HeadAge:     0..AgeLimit;
  HeadWait:    0..AgeLimit+WaitSlack+1;

  OpKind:      enum { NoOp, LoadOp, StoreOp };
  Outcome:     enum { ToBank, Forward, Hold };
  RobState:    enum { RobFree, RobWaiting, RobDone };

  Request: record
    kind: OpKind;
    bank: Bank;
    row:  Row;
    mask: Mask;
    mark: boolean;
    seq:  Sequence;
  end;

  Packet: record
    valid: boolean;
    slot:  array [PacketSlot] of Request;
    done0: boolean;
  end;

  BufferEntry: record
    bank: Bank;
    row:  Row;
    mask: Mask;
    data: Data;
  end;

  BankOp: record
    valid: boolean;
    store: boolean;
    row:   Row;
    rob:   RobIndex;
    mask:  Mask;
    data:  Data;
  end;

  -- results is an in-order FIFO with its head at index 0, and rmw marks the
  -- merge and write cycle of the partial store at the queue head
  BankState: record
    input:        BankOp;
    queue:        array [QueueIndex] of BankOp;
    count:        QueueCount;
    rmw:          boolean;
    readValid:    boolean;
    readRob:      RobIndex;
    results:      array [SlotIndex] of RobIndex;
    resultCount:  SlotCount;
    creditReturn: boolean;
  end;

  -- expect and mask belong to the reference model and are dropped once the
  -- load has read its data
  RobEntry: record
    state:  RobState;
    expect: Data;
    mask:   Mask;
  end;

  Regs: record
    check:        Packet;
    held:         boolean;
    sb:           array [SbIndex] of BufferEntry;
    sbCount:      SbCount;
    credit:       array [Bank] of CreditCount;
    cancelReturn: array [Bank] of boolean;
    broadcast:    array [Bank] of BankOp;
    release:      array [Bank] of boolean;
    bank:         array [Bank] of BankState;
    rob:          array [RobIndex] of RobEntry;
    robCount:     RobCount;
    mem:          array [Bank] of array [Row] of Data;
    watermark:    Watermark;
    headAge:      HeadAge;
    headWait:     HeadWait;
    pmem:         array [Bank] of array [Row] of Data;
    accept:       boolean;
  end;

  -- lanes 0 and 1 are the loads of slots 0 and 1, lanes 2 and 3 the drains
  Comb: record
    pending:    array [PacketSlot] of boolean;
    load:       array [PacketSlot] of boolean;
    store:      array [PacketSlot] of boolean;
    outcome:    array [PacketSlot] of Outcome;
    forward:    array [PacketSlot] of Data;
    storeData:  array [PacketSlot] of Data;
    empty:      boolean;
    drainFirst: boolean;
    request:    array [GrantLane] of boolean;
    bank:       array [GrantLane] of Bank;
    op:         array [GrantLane] of BankOp;
    grant:      array [GrantLane] of boolean;
    cancel:     array [GrantLane] of boolean;
    dispatch:   array [PacketSlot] of boolean;
    drained:    array [PacketSlot] of boolean;
    enter:      array [PacketSlot] of boolean;
    draining:   0..2;
    held:       boolean;
    frees:      boolean;
  end;

var
  s: Regs;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function FullMask(m: Mask): boolean;
begin
  return m[0] & m[1];
end;

function SameDoubleword(a: Request; b: Request): boolean;
begin
  return a.bank = b.bank & a.row = b.row;
end;

function LoadStorePair(a: Request; b: Request): boolean;
begin
  return (a.kind = LoadOp & b.kind = StoreOp) | (a.kind = StoreOp & b.kind = LoadOp);
end;

-- Slot choices: no op, a full load to each address, a full store to the
-- first Stores addresses, the first Partial of store 01, store 10 and
-- load 01 to address 0, then every store again as the marked store. Stores
-- write 0 except the one marked store of a run, which writes 1, so a load
-- that returns data of the wrong store shows a difference on some path.
function ChoiceRequest(c: Choice): Request;
var
  r:    Request;
  k:    0..NumChoices;
  addr: 0..NumAddresses-1;
begin
  undefine r;
  if c = 0 then
    r.kind := NoOp;
    return r;
  end;
  r.mark := c >= PlainChoices;
  k := (r.mark ? c - PlainChoices + NumAddresses : c - 1);
  r.mask[0] := true;
  r.mask[1] := true;
  if k < NumAddresses then
    r.kind := LoadOp;
    addr := k;
  elsif k < NumAddresses + Stores then
    r.kind := StoreOp;
    addr := k - NumAddresses;
  else
    k := k - NumAddresses - Stores;
    addr := 0;
    r.kind := (k = 2 ? LoadOp : StoreOp);
    r.mask[0] := k != 1;
    r.mask[1] := k = 1;
  end;
  r.bank := addr % NumBanks;
  r.row := addr / NumBanks;
  return r;
end;

-- {load bank 0, load bank 1}, both full doublewords
function StreamChoice(c0: Choice; c1: Choice): boolean;
begin
  return c0 = 1 & c1 = 2;
end;

-- Head in the next cycle, from result_valid, result_more and
-- result_incoming. A head released in this cycle leaves at its end.
function HeadNext(b: Bank): boolean;
begin
  alias bk: s.bank[b] do
    return bk.resultCount >= 2 | bk.readValid | (bk.resultCount >= 1 & !s.release[b]);
  end;
end;

-- read issue against free result slots
function SlotFree(b: Bank): boolean;
begin
  alias bk: s.bank[b] do
    return bk.resultCount + (bk.readValid ? 1 : 0)
           - (s.release[b] & bk.resultCount > 0 ? 1 : 0) < ResultSlots;
  end;
end;

function HeadOp(b: Bank): BankOp;
begin
  if s.bank[b].count > 0 then
    return s.bank[b].queue[0];
  end;
  return s.bank[b].input;
end;

function LoadWaits(b: Bank): boolean;
var
  head: BankOp;
begin
  if s.bank[b].rmw | (s.bank[b].count = 0 & !s.bank[b].input.valid) then
    return false;
  end;
  head := HeadOp(b);
  return !head.store & !SlotFree(b);
end;

procedure CheckData(data: Data; rob: RobIndex);
begin
  for l: Lane do
    if s.rob[rob].mask[l] then
      assert data[l] = s.rob[rob].expect[l] "load reads a value out of program order";
    end;
  end;
end;

function OpMarked(op: BankOp): boolean;
begin
  return op.valid & op.store
         & ((op.mask[0] & op.data[0] = 1) | (op.mask[1] & op.data[1] = 1));
end;

-- the marked store or its data is still somewhere in the pipeline or memory
function MarkAlive(): boolean;
begin
  for b: Bank do
    alias bk: s.bank[b] do
      for r: Row do
        for l: Lane do
          if s.mem[b][r][l] = 1 | s.pmem[b][r][l] = 1 then
            return true;
          end;
        end;
      end;
      if OpMarked(s.broadcast[b]) | OpMarked(bk.input) then
        return true;
      end;
      for q: QueueIndex do
        if q < bk.count & OpMarked(bk.queue[q]) then
          return true;
        end;
      end;
    end;
  end;
  for i: SbIndex do
    if i < s.sbCount then
      for l: Lane do
        if s.sb[i].mask[l] & s.sb[i].data[l] = 1 then
          return true;
        end;
      end;
    end;
  end;
  for i: RobIndex do
    if s.rob[i].state = RobWaiting & !isundefined(s.rob[i].mask[0]) then
      for l: Lane do
        if s.rob[i].mask[l] & s.rob[i].expect[l] = 1 then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Check stage: compare, grants and dispatch from the current registers
-- ----------------------------------------------------------------------------

procedure Compare(r: Request; var outcome: Outcome; var data: Data);
var
  covered: Mask;
  any:     boolean;
  all:     boolean;
begin
  undefine data;
  for l: Lane do
    covered[l] := false;
  end;
  for i: SbIndex do
    if i < s.sbCount then
      alias e: s.sb[i] do
        if e.bank = r.bank & e.row = r.row then
          for l: Lane do
            if e.mask[l] & r.mask[l] then
              covered[l] := true;
              data[l] := e.data[l];
            end;
          end;
        end;
      end;
    end;
  end;
  any := false;
  all := true;
  for l: Lane do
    if r.mask[l] then
      any := any | covered[l];
      all := all & covered[l];
    end;
  end;
  if !any then
    outcome := ToBank;
    undefine data;
  elsif all then
    outcome := Forward;
  else
    outcome := Hold;
    undefine data;
  end;
end;

function Clash(c: Comb; i: GrantLane; j: GrantLane): boolean;
begin
  if c.request[i] & c.request[j] then
    return c.bank[i] = c.bank[j];
  end;
  return false;
end;

procedure StoreLane(var c: Comb; lane: GrantLane; p: PacketSlot);
begin
  alias r: s.check.slot[p] do
    c.bank[lane] := r.bank;
    c.op[lane].valid := true;
    c.op[lane].store := true;
    c.op[lane].row := r.row;
    c.op[lane].mask := r.mask;
    c.op[lane].data := c.storeData[p];
  end;
end;

procedure BufferLane(var c: Comb; lane: GrantLane; i: SbIndex);
begin
  alias e: s.sb[i] do
    c.bank[lane] := e.bank;
    c.op[lane].valid := true;
    c.op[lane].store := true;
    c.op[lane].row := e.row;
    c.op[lane].mask := e.mask;
    c.op[lane].data := e.data;
  end;
end;

procedure Evaluate(var c: Comb);
var
  ok:          array [GrantLane] of boolean;
  any:         array [PacketSlot] of boolean;
  hold:        array [PacketSlot] of boolean;
  split:       boolean;
  robFree1:    boolean;
  robFree2:    boolean;
  bufFree1:    boolean;
  bufFree2:    boolean;
  turn1:       boolean;
  readyLoad0:  boolean;
  readyLoad1:  boolean;
  readyStore0: boolean;
  readyStore1: boolean;
  after1:      boolean;
  after2:      boolean;
  splitDrain:  boolean;
begin
  undefine c;
  c.held := false;
  c.draining := 0;
  c.empty := s.sbCount = 0;
  for p: PacketSlot do
    c.pending[p] := false;
    c.load[p] := false;
    c.store[p] := false;
    c.dispatch[p] := false;
    c.drained[p] := false;
    c.enter[p] := false;
  end;
  for g: GrantLane do
    c.request[g] := false;
    c.grant[g] := false;
    c.cancel[g] := false;
  end;

  -- slots still pending; the buffer drains with or without a packet
  split := false;
  if s.check.valid then
    for p: PacketSlot do
      alias r: s.check.slot[p] do
        c.pending[p] := r.kind != NoOp & !(p = 0 & s.check.done0);
        c.load[p] := c.pending[p] & r.kind = LoadOp;
        c.store[p] := c.pending[p] & r.kind = StoreOp;
      end;
    end;
    alias p0: s.check.slot[0]; p1: s.check.slot[1] do
      split := LoadStorePair(p0, p1) & SameDoubleword(p0, p1);
    end;
  end;

  -- store data and load compare
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      any[p] := false;
      hold[p] := false;
      if c.store[p] then
        for l: Lane do
          if r.mask[l] then
            c.storeData[p][l] := (r.mark ? 1 : 0);
          end;
        end;
      end;
      if c.load[p] then
        Compare(r, c.outcome[p], c.forward[p]);
        any[p] := c.outcome[p] != ToBank;
        hold[p] := c.outcome[p] = Hold;
      end;
    end;
  end;

  -- eligibility from flops
  robFree1 := s.robCount + 1 <= RobSize;
  robFree2 := s.robCount + 2 <= RobSize;
  bufFree1 := s.sbCount + 1 <= SbSize;
  bufFree2 := s.sbCount + 2 <= SbSize;

  readyLoad0 := c.load[0] & robFree1;
  readyStore0 := c.store[0] & bufFree1;
  turn1 := true;
  if c.pending[0] then
    turn1 := !split & (s.check.slot[0].kind != StoreOp | readyStore0);
  end;
  readyLoad1 := c.load[1] & turn1 & (c.load[0] ? robFree2 : robFree1);
  readyStore1 := c.store[1] & turn1 & (c.store[0] ? bufFree2 : bufFree1);

  -- lane requests, own-cycle drains from an empty buffer
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      if c.load[p] then
        c.request[p] := (p = 0 ? readyLoad0 : readyLoad1);
        c.bank[p] := r.bank;
        c.op[p].valid := true;
        c.op[p].store := false;
        c.op[p].row := r.row;
      end;
    end;
  end;
  if c.empty then
    if c.store[0] then
      c.request[2] := readyStore0;
      StoreLane(c, 2, 0);
      c.request[3] := readyStore1;
      if c.store[1] then
        StoreLane(c, 3, 1);
      end;
    elsif c.store[1] then
      c.request[2] := readyStore1;
      StoreLane(c, 2, 1);
    end;
  else
    c.request[2] := true;
    BufferLane(c, 2, 0);
    if s.sbCount >= 2 then
      c.request[3] := true;
      BufferLane(c, 3, 1);
    end;
  end;
  after1 := c.load[0];
  after2 := c.empty & !c.store[0] & c.load[0];
  c.drainFirst := !c.empty & (s.held | s.sbCount >= s.watermark | s.headAge = AgeLimit);

  -- grants from the credit flops, one op per bank
  for g: GrantLane do
    ok[g] := c.request[g];
    if ok[g] then
      ok[g] := s.credit[c.bank[g]] > 0;
    end;
  end;
  if c.drainFirst then
    c.grant[2] := ok[2];
    c.grant[3] := ok[3] & ok[2] & !Clash(c, 2, 3);
    c.grant[0] := ok[0] & !(ok[2] & Clash(c, 0, 2)) & !(c.grant[3] & Clash(c, 0, 3));
    c.grant[1] := ok[1] & (!after1 | c.grant[0]) & !(c.grant[0] & Clash(c, 0, 1))
                  & !(ok[2] & Clash(c, 1, 2)) & !(c.grant[3] & Clash(c, 1, 3));
  else
    c.grant[0] := ok[0];
    c.grant[1] := ok[1] & (!after1 | ok[0]) & !(ok[0] & Clash(c, 0, 1));
    c.grant[2] := ok[2] & (!after2 | ok[0]) & !(ok[0] & Clash(c, 0, 2))
                  & !(c.grant[1] & Clash(c, 1, 2));
    c.grant[3] := ok[3] & c.grant[2] & !Clash(c, 2, 3) & !(ok[0] & Clash(c, 0, 3))
                  & !(c.grant[1] & Clash(c, 1, 3));
  end;

  -- dispatch, the compare only cancels grants
  splitDrain := c.empty & c.store[0] & c.grant[2] & !c.grant[3];
  if c.store[0] then
    c.dispatch[0] := readyStore0;
  else
    c.dispatch[0] := c.pending[0] & c.grant[0] & !hold[0];
  end;
  if c.store[1] then
    c.dispatch[1] := readyStore1 & (!c.load[0] | (c.grant[0] & !hold[0])) & !splitDrain;
  else
    c.dispatch[1] := c.pending[1] & c.grant[1] & !hold[1] & !(c.load[0] & hold[0]);
  end;
  c.cancel[0] := any[0];
  c.cancel[1] := any[1] | (c.load[0] & hold[0]);

  c.drained[0] := c.empty & c.store[0] & c.grant[2];
  c.drained[1] := c.empty & c.store[1] & (c.store[0] ? c.grant[3] : c.grant[2]);
  for p: PacketSlot do
    c.enter[p] := c.store[p] & c.dispatch[p] & !c.drained[p];
  end;
  if !c.empty then
    c.draining := (c.grant[2] ? 1 : 0) + (c.grant[3] ? 1 : 0);
  end;

  c.held := (c.load[0] & hold[0])
            | (c.load[1] & hold[1] & turn1 & (!c.load[0] | (c.grant[0] & !hold[0])));
  c.frees := (!c.pending[0] | c.dispatch[0]) & (!c.pending[1] | c.dispatch[1]);
end;

-- ----------------------------------------------------------------------------
-- Bank: result slots, arbiter, merge cycle, queue and input register
-- ----------------------------------------------------------------------------

procedure BankEdge(b: Bank; var n: Regs);
var
  head:        BankOp;
  headValid:   boolean;
  fromQueue:   boolean;
  partial:     boolean;
  issue:       boolean;
  pop:         boolean;
  releaseHead: boolean;
  queued:      QueueCount;
  inputHeld:   boolean;
begin
  alias cur: s.bank[b]; nxt: n.bank[b] do

  -- result FIFO, release then SRAM read
  releaseHead := s.release[b] & cur.resultCount > 0;
  assert !s.release[b] | releaseHead "release with no result";
  if releaseHead then
    for i: SlotIndex do
      if i + 1 < cur.resultCount then
        nxt.results[i] := cur.results[i + 1];
      end;
    end;
    undefine nxt.results[cur.resultCount - 1];
    nxt.resultCount := cur.resultCount - 1;
  end;
  if cur.readValid then
    assert nxt.resultCount < ResultSlots "result slot overwritten";
    nxt.results[nxt.resultCount] := cur.readRob;
    nxt.resultCount := nxt.resultCount + 1;
  end;

  -- arbiter, queue head or bypass
  undefine head;
  headValid := cur.count > 0 | cur.input.valid;
  fromQueue := cur.count > 0;
  partial := false;
  if headValid then
    head := HeadOp(b);
    partial := head.store & !FullMask(head.mask);
  end;
  issue := !cur.rmw & headValid;
  if issue & !head.store then
    issue := SlotFree(b);
  end;
  pop := (issue & !partial) | cur.rmw;

  -- SRAM
  undefine nxt.readRob;
  nxt.readValid := false;
  if cur.rmw then
    assert fromQueue & partial "merge cycle without its partial store";
    for l: Lane do
      if head.mask[l] then
        n.mem[b][head.row][l] := head.data[l];
      end;
    end;
  elsif issue then
    if !head.store then
      CheckData(s.mem[b][head.row], head.rob);
      undefine n.rob[head.rob].expect;
      undefine n.rob[head.rob].mask;
      nxt.readValid := true;
      nxt.readRob := head.rob;
    elsif !partial then
      n.mem[b][head.row] := head.data;
    end;
  end;
  nxt.rmw := issue & partial;
  nxt.creditReturn := pop;

  -- queue with bypass, and the input register
  queued := cur.count;
  if pop & fromQueue then
    for i: QueueIndex do
      if i + 1 < cur.count then
        nxt.queue[i] := cur.queue[i + 1];
      end;
    end;
    undefine nxt.queue[cur.count - 1];
    queued := queued - 1;
  end;
  inputHeld := false;
  if cur.input.valid & !(pop & !fromQueue) then
    if queued < QueueDepth then
      nxt.queue[queued] := cur.input;
      queued := queued + 1;
    else
      inputHeld := true;
    end;
  end;
  nxt.count := queued;
  if s.broadcast[b].valid then
    assert !inputHeld "broadcast into a full input register";
    nxt.input := s.broadcast[b];
  elsif !inputHeld then
    undefine nxt.input;
    nxt.input.valid := false;
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure Edge(rotation: Rotation);
var
  n:         Regs;
  c:         Comb;
  available: array [Bank] of boolean;
  picks:     0..2;
  pick:      0..NumBanks;
  retired:   0..2;
  idx:       RobIndex;
  allocated: 0..2;
  op:        BankOp;
  taken:     array [Bank] of boolean;
  kept:      array [Bank] of boolean;
  writes:    0..4;
  k:         0..NumBanks;
begin
  n := s;
  Evaluate(c);

  -- banks
  for b: Bank do
    BankEdge(b, n);
  end;

  -- released heads go into the ROB at the end of this cycle
  writes := 0;
  for b: Bank do
    if s.release[b] & s.bank[b].resultCount > 0 then
      idx := s.bank[b].results[0];
      assert s.rob[idx].state = RobWaiting "result for an entry not waiting";
      n.rob[idx].state := RobDone;
      writes := writes + 1;
    end;
  end;

  -- pick for the next cycle, registered as the release
  k := 0;
  for b: Bank do
    available[b] := HeadNext(b);
    n.release[b] := false;
    if available[b] then
      k := k + 1;
    end;
  end;
  picks := 0;
  for j: 0..NumBanks*2-1 do
    if j < NumBanks then
      pick := j;
    else
      pick := j - NumBanks;
    end;
    if (j < NumBanks) = (pick >= rotation) & available[pick] & picks < 2 then
      n.release[pick] := true;
      picks := picks + 1;
    end;
  end;
  cover "three results for two lanes" NumBanks < 3 | k >= 3;

  -- retirement in order from the ROB head
  retired := 0;
  for j: 0..1 do
    if retired = j & j < s.robCount then
      if s.rob[j].state = RobDone then
        undefine n.rob[j];
        n.rob[j].state := RobFree;
        retired := retired + 1;
      end;
    end;
  end;

  -- grants to the broadcast register
  for b: Bank do
    taken[b] := false;
    kept[b] := false;
    undefine n.broadcast[b];
    n.broadcast[b].valid := false;
  end;
  for g: GrantLane do
    if c.grant[g] then
      assert !taken[c.bank[g]] "two grants for one bank";
      taken[c.bank[g]] := true;
      if !c.cancel[g] then
        kept[c.bank[g]] := true;
        n.broadcast[c.bank[g]] := c.op[g];
      end;
    end;
  end;

  -- ROB allocation and forwarding, stores in program order
  allocated := 0;
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      if c.load[p] & c.grant[p] & !c.cancel[p] then
        assert c.dispatch[p] & c.outcome[p] = ToBank "load sent without dispatch";
      end;
      if c.dispatch[p] then
        if r.kind = LoadOp then
          idx := s.robCount + allocated;
          allocated := allocated + 1;
          assert idx = r.seq "load dispatched out of program order";
          assert s.rob[idx].state = RobFree "ROB entry allocated twice";
          assert c.grant[p] "load dispatched without a grant";
          undefine n.rob[idx];
          n.rob[idx].mask := r.mask;
          for l: Lane do
            if r.mask[l] then
              n.rob[idx].expect[l] := n.pmem[r.bank][r.row][l];
            end;
          end;
          if c.outcome[p] = Forward then
            for l: Lane do
              if r.mask[l] then
                assert c.forward[p][l] = n.rob[idx].expect[l] "forwarded value out of program order";
              end;
            end;
            undefine n.rob[idx].expect;
            undefine n.rob[idx].mask;
            n.rob[idx].state := RobDone;
            writes := writes + 1;
          else
            n.rob[idx].state := RobWaiting;
            n.broadcast[r.bank].rob := idx;
          end;
        else
          for l: Lane do
            if r.mask[l] then
              n.pmem[r.bank][r.row][l] := c.storeData[p][l];
            end;
          end;
        end;
      end;
    end;
  end;
  -- Two forwarded loads need grants from two banks ahead of the drains, so
  -- buffered stores to two banks below the watermark, in three entries.
  cover "four ROB writes in one edge"
    NumBanks < 2 | Stores < 2 | SbSize < 3 | RobSize < 4 | writes = 4;

  -- store buffer drains and entries
  if c.empty then
    for p: PacketSlot do
      if c.drained[p] then
        assert c.dispatch[p] "own-cycle drain without its store";
      end;
    end;
  end;
  undefine n.sb;
  n.sbCount := 0;
  for i: SbIndex do
    if i >= c.draining & i < s.sbCount then
      n.sb[n.sbCount] := s.sb[i];
      n.sbCount := n.sbCount + 1;
    end;
  end;
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      if c.enter[p] then
        assert n.sbCount < SbSize "store buffer overflow";
        n.sb[n.sbCount].bank := r.bank;
        n.sb[n.sbCount].row := r.row;
        n.sb[n.sbCount].mask := r.mask;
        n.sb[n.sbCount].data := c.storeData[p];
        n.sbCount := n.sbCount + 1;
      end;
    end;
  end;

  -- credit counters
  for b: Bank do
    assert s.credit[b] + (s.bank[b].creditReturn ? 1 : 0) + (s.cancelReturn[b] ? 1 : 0)
           - (taken[b] ? 1 : 0) <= QueueDepth + 1 "credit returned to a full counter";
    n.credit[b] := s.credit[b] + (s.bank[b].creditReturn ? 1 : 0)
                   + (s.cancelReturn[b] ? 1 : 0) - (taken[b] ? 1 : 0);
    n.cancelReturn[b] := taken[b] & !kept[b];
  end;
  n.robCount := s.robCount + allocated - retired;
  n.held := c.held;

  -- head age, and the observed wait of the head when WaitCheck is set
  if !c.empty & !c.grant[2] then
    n.headAge := (s.headAge = AgeLimit ? AgeLimit : s.headAge + 1);
    if WaitCheck then
      n.headWait := s.headWait + 1;
    end;
  else
    n.headAge := 0;
    n.headWait := 0;
  end;

  -- the model keeps the ROB head at entry 0 and renames every index in
  -- flight when loads retire
  if retired > 0 then
    for i: RobIndex do
      if i + retired < RobSize then
        n.rob[i] := n.rob[i + retired];
      else
        undefine n.rob[i];
        n.rob[i].state := RobFree;
      end;
    end;
    for b: Bank do
      alias bk: n.bank[b] do
        if n.broadcast[b].valid & !n.broadcast[b].store then
          n.broadcast[b].rob := n.broadcast[b].rob - retired;
        end;
        if bk.input.valid & !bk.input.store then
          bk.input.rob := bk.input.rob - retired;
        end;
        for q: QueueIndex do
          if q < bk.count & !bk.queue[q].store then
            bk.queue[q].rob := bk.queue[q].rob - retired;
          end;
        end;
        if bk.readValid then
          bk.readRob := bk.readRob - retired;
        end;
        for r: SlotIndex do
          if r < bk.resultCount then
            bk.results[r] := bk.results[r] - retired;
          end;
        end;
      end;
    end;
  end;

  -- packet in check, seq follows the ROB head
  if c.frees then
    undefine n.check;
    n.check.valid := false;
  elsif c.dispatch[0] then
    n.check.done0 := true;
    undefine n.check.slot[0].seq;
  end;
  if n.check.valid then
    for p: PacketSlot do
      if n.check.slot[p].kind = LoadOp & !(p = 0 & n.check.done0) then
        n.check.slot[p].seq := n.check.slot[p].seq - retired;
      end;
    end;
  end;

  if StreamOnly then
    assert c.frees "stream stalled in the check stage";
  end;

  -- collisions the configuration must reach; a cover that its sizes or
  -- operations rule out holds trivially
  cover "load held on partial cover" StreamOnly | Partial = 0 | c.held;
  cover "load forwarded" StreamOnly | Stores = 0 & Partial < 2
    | exists p: PacketSlot do
        c.dispatch[p] & c.load[p] & c.outcome[p] = Forward end;
  cover "granted load cancelled" StreamOnly
    | exists p: PacketSlot do c.grant[p] & c.cancel[p] end;
  cover "packet split on one doubleword" StreamOnly | Stores = 0
    | c.pending[0] & c.pending[1] & LoadStorePair(s.check.slot[0], s.check.slot[1])
      & SameDoubleword(s.check.slot[0], s.check.slot[1]);
  cover "store drained in its check cycle" StreamOnly | Stores = 0
    | c.empty & c.grant[2];
  cover "drain takes a bank from a load" StreamOnly | Stores = 0
    | exists d: 2..3 do exists p: PacketSlot do
        c.grant[d] & c.load[p] & c.bank[p] = c.bank[d] & !c.grant[p] end end;
  cover "read waits for a result slot" StreamOnly | ResultSlots >= 3 & RobSize < 6
    | exists b: Bank do LoadWaits(b) end;

  n.accept := c.frees;
  s := n;
end;

-- ----------------------------------------------------------------------------
-- Reset and inputs
-- ----------------------------------------------------------------------------

ruleset w: 0..1 do
  startstate "reset"
  begin
    undefine s;
    s.check.valid := false;
    s.held := false;
    s.sbCount := 0;
    for b: Bank do
      s.credit[b] := QueueDepth + 1;
      s.cancelReturn[b] := false;
      s.broadcast[b].valid := false;
      s.release[b] := false;
      s.bank[b].input.valid := false;
      s.bank[b].count := 0;
      s.bank[b].rmw := false;
      s.bank[b].readValid := false;
      s.bank[b].resultCount := 0;
      s.bank[b].creditReturn := false;
      for r: Row do
        for l: Lane do
          s.mem[b][r][l] := 0;
          s.pmem[b][r][l] := 0;
        end;
      end;
    end;
    for i: RobIndex do
      s.rob[i].state := RobFree;
    end;
    s.robCount := 0;
    -- watermark 0 or its maximum, the buffer size
    s.watermark := (w = 0 ? 0 : SbSize);
    s.headAge := 0;
    s.headWait := 0;
    s.accept := true;
  end;
end;

-- The check register takes the next packet at the edge at which it frees.
-- The model splits that edge in two rules, so that the registers are
-- computed once for all packet choices.
ruleset rotation: Rotation do
  rule "clock edge"
    !s.accept
  ==>
  begin
    Edge(rotation);
  end;
end;


ruleset c0: Choice; c1: Choice do
  rule "packet on the port"
    s.accept
    & ((c0 = 0 & c1 = 0)
       | (c0 != 0 & (!StreamOnly | StreamChoice(c0, c1))
          & ((c0 < PlainChoices & c1 < PlainChoices)
             | ((c0 < PlainChoices | c1 < PlainChoices) & !MarkAlive()))))
  ==>
  var
    seq: 0..RobSize+2;
  begin
    s.accept := false;
    if c0 != 0 then
      s.check.valid := true;
      s.check.done0 := false;
      s.check.slot[0] := ChoiceRequest(c0);
      s.check.slot[1] := ChoiceRequest(c1);
      seq := s.robCount;
      for p: PacketSlot do
        if s.check.slot[p].kind = LoadOp then
          s.check.slot[p].seq := seq;
          seq := seq + 1;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- every credit is in exactly one place
invariant "credits conserved"
  forall b: Bank do
    s.credit[b] + (s.broadcast[b].valid ? 1 : 0) + (s.bank[b].input.valid ? 1 : 0)
    + s.bank[b].count + (s.bank[b].creditReturn ? 1 : 0) + (s.cancelReturn[b] ? 1 : 0)
    = QueueDepth + 1
  end;

-- Every waiting ROB entry has exactly one load in flight. A head released
-- in this cycle is written into the ROB at its end.
function Holders(i: RobIndex): 0..16;
var
  k: 0..16;
begin
  k := 0;
  for b: Bank do
    alias bk: s.bank[b] do
      if s.broadcast[b].valid & !s.broadcast[b].store & s.broadcast[b].rob = i then
        k := k + 1;
      end;
      if bk.input.valid & !bk.input.store & bk.input.rob = i then
        k := k + 1;
      end;
      for q: QueueIndex do
        if q < bk.count & !bk.queue[q].store & bk.queue[q].rob = i then
          k := k + 1;
        end;
      end;
      if bk.readValid & bk.readRob = i then
        k := k + 1;
      end;
      for r: SlotIndex do
        if r < bk.resultCount & bk.results[r] = i then
          k := k + 1;
        end;
      end;
    end;
  end;
  return k;
end;

invariant "ROB entry has one owner"
  forall i: RobIndex do
    Holders(i) = (s.rob[i].state = RobWaiting ? 1 : 0)
  end;

invariant "ROB entries in use match the count"
  forall i: RobIndex do
    (s.rob[i].state = RobFree) = (i >= s.robCount)
  end;

-- With WaitCheck set, the store at the buffer head is granted within
-- AgeLimit + WaitSlack + 1 cycles of reaching the head.
invariant "head store waits within its bound"
  s.headWait <= AgeLimit + WaitSlack;

invariant "result slots bounded"
  forall b: Bank do
    s.bank[b].resultCount + (s.bank[b].readValid ? 1 : 0) <= ResultSlots
  end;

function Idle(): boolean;
begin
  return !s.check.valid & s.sbCount = 0 & s.robCount = 0
         & forall b: Bank do
             s.credit[b] = QueueDepth + 1 & !s.bank[b].rmw
             & !s.bank[b].readValid & s.bank[b].resultCount = 0
           end;
end;

liveness "pipeline drains" Idle();
