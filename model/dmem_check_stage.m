-- ============================================================================
-- dmem_check_stage.m                   Check stage and credits, cycle model
-- ============================================================================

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

  NumAddresses: NumBanks * RowsPerBank;
  StoreChoices: Stores + (Partial > 2 ? 2 : Partial);
  PlainChoices: 1 + NumAddresses + Stores + Partial;
  NumChoices:   PlainChoices + Marks * StoreChoices;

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
  DrainLane:   0..1;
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

  OpKind:      enum { NoOp, LoadOp, StoreOp };
  Outcome:     enum { ToBank, Forward, Hold };
  DrainSource: enum { DrainNone, DrainBuffer, DrainPacket };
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

  Result: record
    rob:   RobIndex;
    shown: boolean;
  end;

  BankState: record
    input:        BankOp;
    queue:        array [QueueIndex] of BankOp;
    count:        QueueCount;
    merge:        BankOp;
    readValid:    boolean;
    readRob:      RobIndex;
    results:      array [SlotIndex] of Result;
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
    pmem:         array [Bank] of array [Row] of Data;
    accept:       boolean;
  end;

  Drain: record
    source: DrainSource;
    index:  0..1;
    bank:   Bank;
    row:    Row;
    mask:   Mask;
    data:   Data;
  end;

  Comb: record
    candidate:  array [PacketSlot] of boolean;
    outcome:    array [PacketSlot] of Outcome;
    forward:    array [PacketSlot] of Data;
    storeData:  array [PacketSlot] of Data;
    loadGrant:  array [PacketSlot] of boolean;
    drain:      array [DrainLane] of Drain;
    drainGrant: array [DrainLane] of boolean;
    dispatch:   array [PacketSlot] of boolean;
    held:       boolean;
    frees:      boolean;
  end;

var
  s: Regs;

-- ----------------------------------------------------------------------------
-- Helpers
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

-- Presented result of a bank: oldest slot not shown in the previous cycle
function Presented(b: Bank): 0..ResultSlots;
begin
  for i: SlotIndex do
    if i < s.bank[b].resultCount & !s.bank[b].results[i].shown then
      return i;
    end;
  end;
  return ResultSlots;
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
      if OpMarked(s.broadcast[b]) | OpMarked(bk.input) | OpMarked(bk.merge) then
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

procedure Evaluate(var c: Comb);
var
  credit:     array [Bank] of CreditCount;
  taken:      array [Bank] of boolean;
  loadsFirst: boolean;
  order:      0..1;
  k:          0..2;
  slot0After: boolean;
  robNeed:    0..2;
  sbNeed:     0..2;
begin
  undefine c;
  c.held := false;
  for p: PacketSlot do
    c.candidate[p] := false;
    c.loadGrant[p] := false;
    c.dispatch[p] := false;
  end;
  for d: DrainLane do
    c.drain[d].source := DrainNone;
    c.drainGrant[d] := false;
  end;

  if !s.check.valid then
    c.frees := true;
    return;
  end;

  -- candidates and the same-doubleword split
  alias p0: s.check.slot[0]; p1: s.check.slot[1] do
    c.candidate[0] := p0.kind != NoOp & !s.check.done0;
    c.candidate[1] := p1.kind != NoOp
                      & !(c.candidate[0] & LoadStorePair(p0, p1) & SameDoubleword(p0, p1));
  end;

  -- store data and load compare
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      if c.candidate[p] & r.kind = StoreOp then
        for l: Lane do
          if r.mask[l] then
            c.storeData[p][l] := (r.mark ? 1 : 0);
          end;
        end;
      end;
      if c.candidate[p] & r.kind = LoadOp then
        Compare(r, c.outcome[p], c.forward[p]);
      end;
    end;
  end;

  -- drain candidates: the buffer head, or with the buffer empty a store of
  -- the packet that has no older op left in the packet
  k := 0;
  for i: SbIndex do
    if i < s.sbCount & k < 2 then
      c.drain[k].source := DrainBuffer;
      c.drain[k].index := i;
      c.drain[k].bank := s.sb[i].bank;
      c.drain[k].row := s.sb[i].row;
      c.drain[k].mask := s.sb[i].mask;
      c.drain[k].data := s.sb[i].data;
      k := k + 1;
    end;
  end;
  if s.sbCount = 0 then
    for p: PacketSlot do
      alias r: s.check.slot[p] do
        if c.candidate[p] & r.kind = StoreOp & k < 2
           & (p = 0 | !c.candidate[0] | s.check.slot[0].kind = StoreOp) then
          c.drain[k].source := DrainPacket;
          c.drain[k].index := p;
          c.drain[k].bank := r.bank;
          c.drain[k].row := r.row;
          c.drain[k].mask := r.mask;
          c.drain[k].data := c.storeData[p];
          k := k + 1;
        end;
      end;
    end;
  end;

  -- grants from the credit flops and the registered hold, one op per bank
  for b: Bank do
    credit[b] := s.credit[b];
    taken[b] := false;
  end;
  loadsFirst := s.sbCount < s.watermark & !s.held;
  for pass: 0..1 do
    order := (loadsFirst ? pass : 1 - pass);
    if order = 0 then
      for p: PacketSlot do
        alias r: s.check.slot[p] do
          if c.candidate[p] & r.kind = LoadOp & !taken[r.bank] & credit[r.bank] > 0 then
            c.loadGrant[p] := true;
            taken[r.bank] := true;
            credit[r.bank] := credit[r.bank] - 1;
          end;
        end;
      end;
    else
      for d: DrainLane do
        alias e: c.drain[d] do
          if e.source != DrainNone & (d = 0 | c.drainGrant[0])
             & !taken[e.bank] & credit[e.bank] > 0 then
            c.drainGrant[d] := true;
            taken[e.bank] := true;
            credit[e.bank] := credit[e.bank] - 1;
          end;
        end;
      end;
    end;
  end;

  -- dispatch in program order; the compare only cancels
  robNeed := 0;
  sbNeed := 0;
  alias p0: s.check.slot[0] do
    if c.candidate[0] then
      if p0.kind = LoadOp then
        if c.outcome[0] = Hold then
          c.held := true;
        elsif (c.outcome[0] = Forward | c.loadGrant[0]) & s.robCount < RobSize then
          c.dispatch[0] := true;
          robNeed := 1;
        end;
      elsif s.sbCount < SbSize then
        c.dispatch[0] := true;
        sbNeed := 1;
      end;
    end;
    slot0After := s.check.done0 | c.dispatch[0];
  end;
  alias p1: s.check.slot[1] do
    if c.candidate[1] & slot0After then
      if p1.kind = LoadOp then
        if c.outcome[1] = Hold then
          c.held := true;
        elsif (c.outcome[1] = Forward | c.loadGrant[1]) & s.robCount + robNeed < RobSize then
          c.dispatch[1] := true;
        end;
      elsif s.sbCount + sbNeed < SbSize then
        c.dispatch[1] := true;
      end;
    end;
    c.frees := slot0After & (p1.kind = NoOp | c.dispatch[1]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank: result slots, merge cycle, arbiter, queue and input register
-- ----------------------------------------------------------------------------

procedure BankEdge(b: Bank; var n: Regs);
var
  head:      BankOp;
  fromQueue: boolean;
  issue:     boolean;
  used:      0..ResultSlots+1;
  shown:     0..ResultSlots;
  presented: 0..ResultSlots;
  results:   array [SlotIndex] of Result;
  count:     SlotCount;
  queued:    QueueCount;
begin
  alias cur: s.bank[b]; nxt: n.bank[b] do

  -- result slots: outcome of the slot shown last cycle, this cycle's
  -- presentation, then the read captured from the SRAM
  shown := ResultSlots;
  for i: SlotIndex do
    if i < cur.resultCount & cur.results[i].shown then
      shown := i;
    end;
  end;
  presented := Presented(b);
  undefine results;
  count := 0;
  for i: SlotIndex do
    if i < cur.resultCount & !(i = shown & s.release[b]) then
      results[count].rob := cur.results[i].rob;
      results[count].shown := i = presented;
      count := count + 1;
    end;
  end;

  -- a read may issue into the slot whose release arrives this cycle
  used := cur.resultCount + (cur.readValid ? 1 : 0) - (s.release[b] ? 1 : 0);

  if cur.readValid then
    assert count < ResultSlots "result slot overwritten";
    results[count].rob := cur.readRob;
    results[count].shown := false;
    count := count + 1;
  end;
  nxt.results := results;
  nxt.resultCount := count;

  -- merge and write cycle of a partial store
  if cur.merge.valid then
    for l: Lane do
      if cur.merge.mask[l] then
        n.mem[b][cur.merge.row][l] := cur.merge.data[l];
      end;
    end;
  end;
  undefine nxt.merge;
  nxt.merge.valid := false;

  -- arbiter: queue head, or the input register when the queue is empty
  undefine head;
  head.valid := false;
  fromQueue := false;
  if cur.count > 0 then
    head := cur.queue[0];
    fromQueue := true;
  elsif cur.input.valid then
    head := cur.input;
  end;
  issue := false;
  undefine nxt.readRob;
  nxt.readValid := false;
  if head.valid & !cur.merge.valid then
    if !head.store then
      if used < ResultSlots then
        issue := true;
        CheckData(s.mem[b][head.row], head.rob);
        undefine n.rob[head.rob].expect;
        undefine n.rob[head.rob].mask;
        nxt.readValid := true;
        nxt.readRob := head.rob;
      end;
    elsif FullMask(head.mask) then
      issue := true;
      n.mem[b][head.row] := head.data;
    else
      issue := true;
      nxt.merge := head;
    end;
  end;
  nxt.creditReturn := issue;

  -- queue and input register
  queued := cur.count;
  nxt.queue := cur.queue;
  if issue & fromQueue then
    for i: QueueIndex do
      if i + 1 < cur.count then
        nxt.queue[i] := cur.queue[i + 1];
      end;
    end;
    undefine nxt.queue[cur.count - 1];
    queued := queued - 1;
  end;
  if cur.input.valid then
    if issue & !fromQueue then
      undefine nxt.input;
      nxt.input.valid := false;
    elsif queued < QueueDepth then
      nxt.queue[queued] := cur.input;
      queued := queued + 1;
      undefine nxt.input;
      nxt.input.valid := false;
    end;
  end;
  nxt.count := queued;
  if s.broadcast[b].valid then
    assert !nxt.input.valid "broadcast into a full input register";
    nxt.input := s.broadcast[b];
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure Edge();
var
  n:         Regs;
  c:         Comb;
  shown:     array [Bank] of 0..ResultSlots;
  select:    array [0..1] of 0..NumBanks;
  best:      0..NumBanks;
  bestAge:   RobCount;
  retired:   0..2;
  idx:       RobIndex;
  allocated: 0..2;
  op:        BankOp;
  popped:    0..2;
  granted:   array [Bank] of boolean;
  cancelled: array [Bank] of boolean;
  writes:    0..4;
  k:         0..NumBanks;
begin
  n := s;
  Evaluate(c);

  -- banks
  for b: Bank do
    BankEdge(b, n);
  end;

  -- return crossbar: two of the presented results, oldest first
  for b: Bank do
    shown[b] := Presented(b);
  end;
  for j: 0..1 do
    best := NumBanks;
    bestAge := RobSize;
    for b: Bank do
      if shown[b] < ResultSlots & (j = 0 | select[0] != b) then
        if s.bank[b].results[shown[b]].rob < bestAge then
          best := b;
          bestAge := s.bank[b].results[shown[b]].rob;
        end;
      end;
    end;
    select[j] := best;
  end;
  writes := 0;
  for b: Bank do
    n.release[b] := false;
  end;
  for j: 0..1 do
    if select[j] < NumBanks then
      idx := s.bank[select[j]].results[shown[select[j]]].rob;
      assert s.rob[idx].state = RobWaiting "ROB entry written twice";
      n.rob[idx].state := RobDone;
      n.release[select[j]] := true;
      writes := writes + 1;
    end;
  end;
  k := 0;
  for b: Bank do
    if shown[b] < ResultSlots then
      k := k + 1;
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

  -- check stage: ROB allocation, forwarding and the load broadcast
  for b: Bank do
    granted[b] := false;
    cancelled[b] := false;
    undefine n.broadcast[b];
    n.broadcast[b].valid := false;
  end;
  allocated := 0;
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      if c.dispatch[p] then
        if r.kind = LoadOp then
          idx := s.robCount + allocated;
          allocated := allocated + 1;
          assert idx = r.seq "load dispatched out of program order";
          assert s.rob[idx].state = RobFree "ROB entry allocated twice";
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
            undefine op;
            op.valid := true;
            op.store := false;
            op.row := r.row;
            op.rob := idx;
            n.broadcast[r.bank] := op;
          end;
        else
          for l: Lane do
            if r.mask[l] then
              n.pmem[r.bank][r.row][l] := c.storeData[p][l];
            end;
          end;
        end;
      end;
      if c.loadGrant[p] then
        granted[r.bank] := true;
        if !(c.dispatch[p] & c.outcome[p] = ToBank) then
          cancelled[r.bank] := true;
        end;
      end;
    end;
  end;
  cover "four ROB writes in one edge" Stores = 0 | RobSize < 4 | writes = 4;

  -- store buffer: granted drains leave the head, dispatched stores enter
  popped := 0;
  for d: DrainLane do
    alias e: c.drain[d] do
      if c.drainGrant[d] then
        granted[e.bank] := true;
        if e.source = DrainPacket & !c.dispatch[e.index] then
          cancelled[e.bank] := true;
        else
          undefine op;
          op.valid := true;
          op.store := true;
          op.row := e.row;
          op.mask := e.mask;
          op.data := e.data;
          n.broadcast[e.bank] := op;
          if e.source = DrainBuffer then
            popped := popped + 1;
          end;
        end;
      end;
    end;
  end;
  undefine n.sb;
  n.sbCount := 0;
  for i: SbIndex do
    if i >= popped & i < s.sbCount then
      n.sb[n.sbCount] := s.sb[i];
      n.sbCount := n.sbCount + 1;
    end;
  end;
  for p: PacketSlot do
    alias r: s.check.slot[p] do
      if c.dispatch[p] & r.kind = StoreOp
         & !(c.drain[0].source = DrainPacket & c.drain[0].index = p & c.drainGrant[0])
         & !(c.drain[1].source = DrainPacket & c.drain[1].index = p & c.drainGrant[1]) then
        assert n.sbCount < SbSize "store buffer overflow";
        n.sb[n.sbCount].bank := r.bank;
        n.sb[n.sbCount].row := r.row;
        n.sb[n.sbCount].mask := r.mask;
        for l: Lane do
          if r.mask[l] then
            n.sb[n.sbCount].data[l] := c.storeData[p][l];
          end;
        end;
        n.sbCount := n.sbCount + 1;
      end;
    end;
  end;

  -- credits: a grant takes one, the bank and a cancelled grant give back
  for b: Bank do
    n.credit[b] := s.credit[b] + (s.bank[b].creditReturn ? 1 : 0)
                   + (s.cancelReturn[b] ? 1 : 0) - (granted[b] ? 1 : 0);
    n.cancelReturn[b] := cancelled[b];
  end;
  n.robCount := s.robCount + allocated - retired;
  n.held := c.held;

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
            bk.results[r].rob := bk.results[r].rob - retired;
          end;
        end;
      end;
    end;
  end;

  -- packet in check; seq counts the older loads still in the ROB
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
        c.dispatch[p] & s.check.slot[p].kind = LoadOp & c.outcome[p] = Forward end;
  cover "granted load cancelled" StreamOnly
    | exists p: PacketSlot do c.loadGrant[p] & !(c.dispatch[p] & c.outcome[p] = ToBank) end;
  cover "packet split on one doubleword" StreamOnly | Stores = 0
    | c.candidate[0] & !c.candidate[1] & s.check.slot[1].kind != NoOp;
  cover "store drained in its check cycle" StreamOnly | Stores = 0
    | c.drainGrant[0] & c.drain[0].source = DrainPacket;
  cover "drain takes a bank from a load" StreamOnly | Stores = 0
    | exists d: DrainLane do exists p: PacketSlot do
        c.drainGrant[d] & c.candidate[p] & s.check.slot[p].kind = LoadOp
        & s.check.slot[p].bank = c.drain[d].bank & !c.loadGrant[p] end end;
  cover "read waits for a result slot" StreamOnly | ResultSlots >= 3 & RobSize < 6
    | exists b: Bank do s.bank[b].count > 0 & !s.bank[b].queue[0].store
        & s.bank[b].resultCount + (s.bank[b].readValid ? 1 : 0) - (s.release[b] ? 1 : 0)
          >= ResultSlots end;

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
      s.bank[b].merge.valid := false;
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
    s.accept := true;
  end;
end;

-- The check register takes the next packet at the edge at which it frees.
-- The model splits that edge in two rules, so that the registers are
-- computed once for all packet choices.
rule "clock edge"
  !s.accept
==>
begin
  Edge();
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

-- every waiting ROB entry has exactly one load in flight; a result whose
-- release is on its way to the bank is already in the ROB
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
        if r < bk.resultCount & bk.results[r].rob = i
           & !(bk.results[r].shown & s.release[b]) then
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

invariant "result slots bounded"
  forall b: Bank do
    s.bank[b].resultCount + (s.bank[b].readValid ? 1 : 0) <= ResultSlots
  end;

function Idle(): boolean;
begin
  return !s.check.valid & s.sbCount = 0 & s.robCount = 0
         & forall b: Bank do
             s.credit[b] = QueueDepth + 1 & !s.bank[b].merge.valid
             & !s.bank[b].readValid & s.bank[b].resultCount = 0
           end;
end;

liveness "pipeline drains" Idle();
