-- Line arbiter pipeline

const
  CHANNELS: 2;
  LANES: 2;
  MODULUS: 8;
  HALF: 4;
  WINDOW: 2;
  SENT: 3;
  HEADERS: 2;
  TABLE_ACCESSES: 1;
  RESETS: 1;

type
  Channel: scalarset(CHANNELS);
  Feed: scalarset(LANES);
  Wire: 0..MODULUS-1;
  Sent: 0..SENT-1;
  Slot: 0..WINDOW-1;
  Verdict: enum { PASS, DUPLICATE, LATE, SHADOWED, NONE };
  Kind: enum { LOOKUP, COMMIT, REVOKE, TABLE_READ, TABLE_WRITE };
  Phase: enum { IDLE, WAITING, OPEN };

  Entry: record
    valid: boolean;
    expected: Wire;
    missing: array [Slot] of boolean;
    feed: Feed;
    gap: boolean;
  end;

  Context: record
    open: boolean;
    channel: Channel;
    sequence: Wire;
    provisional: boolean;
  end;

  Contexts: array [Feed] of Context;

  Request: record
    valid: boolean;
    kind: Kind;
    lane: Feed;
    channel: Channel;
    sequence: Wire;
    data: Entry;
  end;

  -- a pipeline register; the expected fields are the reference's results
  Stage: record
    request: Request;
    entry: Entry;
    expectedEntry: Entry;
    expectedVerdict: Verdict;
    expectedGap: boolean;
  end;

  Lane: record
    phase: Phase;
    channel: Channel;
    sequence: Wire;
  end;

var
  table: array [Channel] of Entry;
  context: Contexts;
  read: Stage;
  register: Stage;
  writeback: Stage;
  sweepCycles: 0..CHANNELS;

  laneRequest: array [Feed] of Request;
  softwareRequest: Request;
  lane: array [Feed] of Lane;
  headers: array [Feed] of 0..HEADERS;
  tableAccesses: 0..TABLE_ACCESSES;
  resets: 0..RESETS;

  -- reference state, advanced at issue
  referenceTable: array [Channel] of Entry;
  referenceContext: Contexts;

-- sequence arithmetic
function Increment(sequence: Wire): Wire;
begin
  return (sequence + 1) % MODULUS;
end;

function Ahead(sequence: Wire; reference: Wire): Wire;
begin
  return (sequence - reference + MODULUS) % MODULUS;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.expected = b.expected & a.feed = b.feed & a.gap = b.gap
    & forall i: Slot do a.missing[i] = b.missing[i] end;
end;

procedure Invalidate(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.expected;
  undefine entry.missing;
  undefine entry.feed;
  undefine entry.gap;
end;

procedure Empty(var stage: Stage);
begin
  stage.request.valid := false;
  undefine stage.request.kind;
  undefine stage.request.lane;
  undefine stage.request.channel;
  undefine stage.request.sequence;
  undefine stage.request.data;
  undefine stage.entry;
  undefine stage.expectedEntry;
  undefine stage.expectedVerdict;
  undefine stage.expectedGap;
end;

procedure Withdraw(var slot: Request);
begin
  slot.valid := false;
  undefine slot.kind;
  undefine slot.lane;
  undefine slot.channel;
  undefine slot.sequence;
  undefine slot.data;
end;

-- compare-update, shared by the pipeline and the reference
procedure Advance(var entry: Entry; sequence: Wire; owner: Feed);
var
  ahead: Wire;
begin
  ahead := Ahead(sequence, entry.expected);
  for i := WINDOW - 1 to 0 by -1 do
    if i > ahead then
      entry.missing[i] := entry.missing[i - ahead - 1];
    elsif i = 0 then
      entry.missing[i] := false;
    else
      entry.missing[i] := true;
    end;
  end;
  if ahead > 0 then
    entry.gap := true;
  end;
  entry.expected := Increment(sequence);
  entry.feed := owner;
end;

procedure Open(var context: Contexts; owner: Feed; channel: Channel; sequence: Wire;
               provisional: boolean);
begin
  context[owner].open := true;
  context[owner].channel := channel;
  context[owner].sequence := sequence;
  context[owner].provisional := provisional;
end;

procedure Close(var context: Contexts; owner: Feed);
begin
  context[owner].open := false;
  undefine context[owner].channel;
  undefine context[owner].sequence;
  undefine context[owner].provisional;
end;

procedure Step(var entry: Entry; var context: Contexts; work: Request;
               var verdict: Verdict; var gap: boolean);
var
  partner: Feed;
  ahead: Wire;
  behind: Wire;
begin
  verdict := NONE;
  gap := false;

  switch work.kind
  case LOOKUP:
    assert !context[work.lane].open "lookup while the lane's own frame is open";
    for other: Feed do
      if other != work.lane then
        partner := other;
      end;
    end;
    if context[partner].open & context[partner].channel = work.channel
       & context[partner].sequence = work.sequence then
      verdict := SHADOWED;
    elsif !entry.valid then
      verdict := PASS;
      Open(context, work.lane, work.channel, work.sequence, true);
    else
      ahead := Ahead(work.sequence, entry.expected);
      if ahead < HALF then
        verdict := PASS;
        gap := ahead > 0;
        if ahead >= WINDOW then
          Open(context, work.lane, work.channel, work.sequence, true);
        else
          Advance(entry, work.sequence, work.lane);
          Open(context, work.lane, work.channel, work.sequence, false);
        end;
      else
        behind := MODULUS - ahead;
        if behind > WINDOW then
          verdict := LATE;
        elsif entry.missing[behind - 1] then
          verdict := PASS;
          entry.missing[behind - 1] := false;
          entry.feed := work.lane;
          Open(context, work.lane, work.channel, work.sequence, false);
        else
          verdict := DUPLICATE;
        end;
      end;
    end;

  case COMMIT:
    assert context[work.lane].open & context[work.lane].channel = work.channel
      & context[work.lane].sequence = work.sequence "commit without an open winning frame";
    if context[work.lane].provisional then
      if !entry.valid then
        entry.valid := true;
        entry.expected := Increment(work.sequence);
        entry.feed := work.lane;

        -- mark the other lane's open pass behind this one and every sequence between
        for other: Feed do
          if other != work.lane then
            partner := other;
          end;
        end;
        behind := 0;
        if context[partner].open & context[partner].provisional
           & context[partner].channel = work.channel then
          behind := Ahead(work.sequence, context[partner].sequence);
          if behind >= HALF then
            behind := 0;
          end;
        end;
        for i: Slot do
          entry.missing[i] := i >= 1 & i <= behind;
        end;
        entry.gap := behind >= 2;
      else
        ahead := Ahead(work.sequence, entry.expected);
        if ahead < HALF then
          Advance(entry, work.sequence, work.lane);
        else
          behind := MODULUS - ahead;
          if behind <= WINDOW then
            entry.missing[behind - 1] := false;
          end;
          entry.feed := work.lane;
        end;
      end;
    end;
    Close(context, work.lane);

  case REVOKE:
    assert context[work.lane].open & context[work.lane].channel = work.channel
      & context[work.lane].sequence = work.sequence "revoke without an open winning frame";
    if entry.valid then
      behind := Ahead(entry.expected, work.sequence);
      if behind >= 1 & behind <= WINDOW then
        entry.missing[behind - 1] := true;
        entry.gap := true;
      elsif !context[work.lane].provisional then
        entry.gap := true;
      end;
    end;
    Close(context, work.lane);

  case TABLE_READ:

  case TABLE_WRITE:
    entry := work.data;
  end;
end;

-- issue
function Issuable(): boolean;
begin
  return sweepCycles = 0 & !writeback.request.valid
    & (softwareRequest.valid | exists l: Feed do laneRequest[l].valid end);
end;

function Quiet(): boolean;
begin
  return sweepCycles = 0 & !read.request.valid & !register.request.valid
    & !writeback.request.valid & !softwareRequest.valid
    & forall l: Feed do !laneRequest[l].valid & lane[l].phase != WAITING end;
end;

procedure Reset();
begin
  Empty(read);
  Empty(register);
  Empty(writeback);
  undefine table;
  sweepCycles := CHANNELS;
  Withdraw(softwareRequest);
  for l: Feed do
    Withdraw(laneRequest[l]);
    lane[l].phase := IDLE;
    undefine lane[l].channel;
    undefine lane[l].sequence;
    Close(context, l);
    Close(referenceContext, l);
  end;
  for c: Channel do
    Invalidate(referenceTable[c]);
  end;
end;

startstate
begin
  Reset();
  for l: Feed do
    headers[l] := HEADERS;
  end;
  tableAccesses := TABLE_ACCESSES;
  resets := RESETS;
end;

-- one core clock edge
procedure Clock(var issued: Request);
var
  input: Entry;
  verdict: Verdict;
  gap: boolean;
  nextWriteback: Stage;
  nextRegister: Stage;
  nextRead: Stage;
begin
  Empty(nextWriteback);
  Empty(nextRegister);
  Empty(nextRead);

  -- write back, cycle 3
  if writeback.request.valid then
    table[writeback.request.channel] := writeback.entry;
  end;

  -- clear sweep
  -- The sweep writes all entries in its last cycle, because nothing reads the table before it ends.
  if sweepCycles > 0 then
    sweepCycles := sweepCycles - 1;
    if sweepCycles = 0 then
      for c: Channel do
        Invalidate(table[c]);
      end;
    end;
  end;

  -- compare-update, cycle 2, with forwarding from the entry being written back
  if register.request.valid then
    input := register.entry;
    if writeback.request.valid & writeback.request.channel = register.request.channel then
      input := writeback.entry;
    end;
    assert SameEntry(input, register.expectedEntry) "compare-update sees a stale entry";
    Step(input, context, register.request, verdict, gap);
    assert verdict = register.expectedVerdict "verdict differs from the reference";
    assert gap = register.expectedGap "answer gap differs from the reference";

    if register.request.kind = LOOKUP then
      assert lane[register.request.lane].phase = WAITING "answer to a lane that waits for none";
      if verdict = PASS then
        lane[register.request.lane].phase := OPEN;
        lane[register.request.lane].channel := register.request.channel;
        lane[register.request.lane].sequence := register.request.sequence;
      else
        lane[register.request.lane].phase := IDLE;
      end;
    end;

    nextWriteback.request := register.request;
    nextWriteback.entry := input;
  end;

  -- entry register, cycle 1
  if read.request.valid then
    nextRegister.request := read.request;
    nextRegister.entry := read.entry;
    -- load the entry being written back, which the read two cycles ago missed
    if writeback.request.valid & writeback.request.channel = read.request.channel then
      nextRegister.entry := writeback.entry;
    end;
    nextRegister.expectedEntry := read.expectedEntry;
    nextRegister.expectedVerdict := read.expectedVerdict;
    nextRegister.expectedGap := read.expectedGap;
  end;

  -- read, cycle 0, and the reference step in issue order
  if issued.valid then
    nextRead.request := issued;
    Withdraw(issued);
    nextRead.entry := table[nextRead.request.channel];
    nextRead.expectedEntry := referenceTable[nextRead.request.channel];
    Step(referenceTable[nextRead.request.channel], referenceContext, nextRead.request,
         verdict, gap);
    nextRead.expectedVerdict := verdict;
    nextRead.expectedGap := gap;
  end;

  writeback := nextWriteback;
  register := nextRegister;
  read := nextRead;
end;

ruleset l: Feed do
  rule "clock, lane request issued"
    Issuable() & laneRequest[l].valid
  ==>
  begin
    Clock(laneRequest[l]);
  end;
end;

rule "clock, table access issued"
  Issuable() & softwareRequest.valid
==>
begin
  Clock(softwareRequest);
end;

rule "clock, nothing issued"
  !Issuable()
==>
var
  idle: Request;
begin
  Withdraw(idle);
  Clock(idle);
end;


-- lanes
ruleset l: Feed; c: Channel; q: Sent do
  rule "lane sends header"
    sweepCycles = 0 & lane[l].phase = IDLE & !laneRequest[l].valid & headers[l] > 0
  ==>
  begin
    laneRequest[l].valid := true;
    laneRequest[l].kind := LOOKUP;
    laneRequest[l].lane := l;
    laneRequest[l].channel := c;
    laneRequest[l].sequence := q;
    lane[l].phase := WAITING;
    headers[l] := headers[l] - 1;
  end;
end;

ruleset l: Feed; clean: boolean do
  rule "lane ends winning frame"
    lane[l].phase = OPEN & !laneRequest[l].valid
  ==>
  begin
    laneRequest[l].valid := true;
    if clean then
      laneRequest[l].kind := COMMIT;
    else
      laneRequest[l].kind := REVOKE;
    end;
    laneRequest[l].lane := l;
    laneRequest[l].channel := lane[l].channel;
    laneRequest[l].sequence := lane[l].sequence;
    lane[l].phase := IDLE;
    undefine lane[l].channel;
    undefine lane[l].sequence;
  end;
end;

-- software table access
ruleset c: Channel do
  rule "software reads entry"
    !softwareRequest.valid & tableAccesses > 0
  ==>
  begin
    softwareRequest.valid := true;
    softwareRequest.kind := TABLE_READ;
    softwareRequest.channel := c;
    tableAccesses := tableAccesses - 1;
  end;

  rule "software invalidates entry"
    !softwareRequest.valid & tableAccesses > 0
  ==>
  begin
    softwareRequest.valid := true;
    softwareRequest.kind := TABLE_WRITE;
    softwareRequest.channel := c;
    Invalidate(softwareRequest.data);
    tableAccesses := tableAccesses - 1;
  end;
end;

ruleset c: Channel; l: Feed do
  rule "software writes expected sequence"
    !softwareRequest.valid & tableAccesses > 0
  ==>
  begin
    softwareRequest.valid := true;
    softwareRequest.kind := TABLE_WRITE;
    softwareRequest.channel := c;
    softwareRequest.data.valid := true;
    softwareRequest.data.expected := 0;
    for i: Slot do
      softwareRequest.data.missing[i] := false;
    end;
    softwareRequest.data.feed := l;
    softwareRequest.data.gap := false;
    tableAccesses := tableAccesses - 1;
  end;
end;

rule "core reset"
  resets > 0
==>
begin
  Reset();
  resets := resets - 1;
end;

invariant "table matches the reference when nothing is in flight"
  Quiet() -> forall c: Channel do SameEntry(table[c], referenceTable[c]) end;

liveness "every request is answered"
  Quiet();
