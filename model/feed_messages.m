-- Feed arbitration messages

const
  SEQUENCES: 7;
  MODULUS: 16;
  HALF: 8;
  BASE: 14;
  WINDOW: 3;
  QUEUE_DEPTH: 2;

type
  Feed: 0..1;
  Wire: 0..MODULUS-1;
  Index: 0..SEQUENCES-1;
  Position: 0..SEQUENCES;
  Slot: 0..WINDOW-1;
  Verdict: enum { PASS, DUPLICATE, LATE, SHADOWED };
  Kind: enum { LOOKUP, COMMIT, REVOKE };
  Phase: enum { IDLE, WAITING, OPEN };
  Absence: enum { PRESENT, SKIPPED, REVOKED };

  Entry: record
    valid: boolean;
    expected: Wire;
    missing: array [Slot] of boolean;
    feed: Feed;
    gap: boolean;
  end;

  -- open winning frame of a lane
  Context: record
    open: boolean;
    sequence: Wire;
    provisional: boolean;
    index: Index;
    shadowing: boolean;
  end;

  Message: record
    kind: Kind;
    sequence: Wire;
    index: Index;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of Message;
  end;

  Lane: record
    phase: Phase;
    index: Index;
    corrupt: boolean;
  end;

var
  entry: Entry;
  context: array [Feed] of Context;
  queue: array [Feed] of Queue;
  lane: array [Feed] of Lane;
  next: array [Feed] of Position;
  corruptions: 0..1;

  -- reference history
  started: boolean;
  first: Index;
  highest: Index;
  lastFeed: Feed;
  gapRaised: boolean;
  missing: array [Index] of Absence;
  active: array [Index] of boolean;
  delivered: array [Index] of boolean;

-- sequence arithmetic
function Increment(sequence: Wire): Wire;
begin
  return (sequence + 1) % MODULUS;
end;

function Ahead(sequence: Wire; reference: Wire): Wire;
begin
  return (sequence - reference + MODULUS) % MODULUS;
end;

-- arbiter
function Holds(owner: Feed; sequence: Wire): boolean;
begin
  return context[owner].open & context[owner].sequence = sequence;
end;

procedure Open(owner: Feed; sequence: Wire; provisional: boolean; index: Index);
begin
  context[owner].open := true;
  context[owner].sequence := sequence;
  context[owner].provisional := provisional;
  context[owner].index := index;
  context[owner].shadowing := false;
end;

procedure Close(owner: Feed);
begin
  context[owner].open := false;
  undefine context[owner].sequence;
  undefine context[owner].provisional;
  undefine context[owner].index;
  undefine context[owner].shadowing;
end;

procedure Advance(sequence: Wire; owner: Feed);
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

procedure Lookup(requester: Feed; sequence: Wire; index: Index;
                 var verdict: Verdict; var gap: boolean);
var
  ahead: Wire;
  behind: Wire;
begin
  gap := false;
  if Holds(1 - requester, sequence) then
    verdict := SHADOWED;
    context[1 - requester].shadowing := true;
    return;
  end;

  if !entry.valid then
    verdict := PASS;
    Open(requester, sequence, true, index);
    return;
  end;

  ahead := Ahead(sequence, entry.expected);
  if ahead < HALF then
    verdict := PASS;
    gap := ahead > 0;
    if ahead >= WINDOW then
      Open(requester, sequence, true, index);
    else
      Advance(sequence, requester);
      Open(requester, sequence, false, index);
    end;
    return;
  end;

  behind := MODULUS - ahead;
  if behind > WINDOW then
    verdict := LATE;
  elsif entry.missing[behind - 1] then
    verdict := PASS;
    entry.missing[behind - 1] := false;
    entry.feed := requester;
    Open(requester, sequence, false, index);
  else
    verdict := DUPLICATE;
  end;
end;

procedure Commit(requester: Feed; sequence: Wire);
var
  ahead: Wire;
  behind: Wire;
  partner: Feed;
begin
  if context[requester].provisional then
    if !entry.valid then
      entry.valid := true;
      entry.expected := Increment(sequence);
      entry.feed := requester;

      -- mark the other lane's open pass behind this one and every sequence between
      partner := 1 - requester;
      behind := 0;
      if context[partner].open & context[partner].provisional then
        behind := Ahead(sequence, context[partner].sequence);
        if behind >= HALF then
          behind := 0;
        end;
      end;
      for i: Slot do
        entry.missing[i] := i >= 1 & i <= behind;
      end;
      entry.gap := behind >= 2;
    else
      ahead := Ahead(sequence, entry.expected);
      if ahead < HALF then
        Advance(sequence, requester);
      else
        behind := MODULUS - ahead;
        if behind <= WINDOW then
          entry.missing[behind - 1] := false;
        end;
        entry.feed := requester;
      end;
    end;
  end;
  Close(requester);
end;

procedure Revoke(requester: Feed; sequence: Wire);
var
  behind: Wire;
begin
  if entry.valid then
    behind := Ahead(entry.expected, sequence);
    if behind >= 1 & behind <= WINDOW then
      entry.missing[behind - 1] := true;
      entry.gap := true;
    elsif !context[requester].provisional then
      entry.gap := true;
    end;
  end;
  Close(requester);
end;

-- reference decisions
function Expected(requester: Feed; index: Index): Verdict;
begin
  if context[1 - requester].open & context[1 - requester].index = index then
    return SHADOWED;
  end;
  if !started then
    return PASS;
  end;
  if index > highest then
    return PASS;
  end;
  if index + WINDOW <= highest then
    return LATE;
  end;
  if active[index] | index < first then
    return DUPLICATE;
  end;
  return PASS;
end;

function ExpectedProvisional(index: Index): boolean;
begin
  return !started | index >= highest + 1 + WINDOW;
end;

procedure Apply(index: Index; owner: Feed);
var
  partner: Feed;
begin
  if !started then
    started := true;
    first := index;
    highest := index;
    gapRaised := false;
    partner := 1 - owner;
    if context[partner].open & context[partner].index < index then
      first := context[partner].index;
      for x: Index do
        if x >= first & x < index then
          missing[x] := SKIPPED;
        end;
      end;
      gapRaised := index > first + 1;
    end;
  elsif index > highest then
    for x: Index do
      if x > highest & x < index then
        missing[x] := SKIPPED;
      end;
    end;
    if index > highest + 1 then
      gapRaised := true;
    end;
    highest := index;
  else
    missing[index] := PRESENT;
  end;
  lastFeed := owner;
end;

-- queues
procedure Push(owner: Feed; kind: Kind; index: Index);
var
  position: 0..QUEUE_DEPTH-1;
begin
  position := queue[owner].count;
  queue[owner].slot[position].kind := kind;
  queue[owner].slot[position].sequence := (BASE + index) % MODULUS;
  queue[owner].slot[position].index := index;
  queue[owner].count := queue[owner].count + 1;
end;

procedure Pop(owner: Feed);
begin
  for position := 1 to QUEUE_DEPTH - 1 do
    queue[owner].slot[position - 1] := queue[owner].slot[position];
  end;
  queue[owner].count := queue[owner].count - 1;
  undefine queue[owner].slot[queue[owner].count];
end;

function Quiet(): boolean;
begin
  return forall f: Feed do
    next[f] = SEQUENCES & lane[f].phase = IDLE & queue[f].count = 0
  end;
end;

startstate
begin
  entry.valid := false;
  undefine entry.expected;
  undefine entry.missing;
  undefine entry.feed;
  undefine entry.gap;
  for f: Feed do
    Close(f);
    queue[f].count := 0;
    undefine queue[f].slot;
    lane[f].phase := IDLE;
    undefine lane[f].index;
    undefine lane[f].corrupt;
    next[f] := 0;
  end;
  corruptions := 1;

  started := false;
  undefine first;
  undefine highest;
  undefine lastFeed;
  gapRaised := false;
  for x: Index do
    missing[x] := PRESENT;
    active[x] := false;
    delivered[x] := false;
  end;
end;

ruleset f: Feed do

  -- lose the next packet on this feed
  rule "feed loses packet"
    lane[f].phase = IDLE & next[f] < SEQUENCES
  ==>
  begin
    next[f] := next[f] + 1;
  end;

  -- send the header lookup
  rule "feed sends header"
    lane[f].phase = IDLE & next[f] < SEQUENCES & queue[f].count < QUEUE_DEPTH
  ==>
  begin
    Push(f, LOOKUP, next[f]);
    lane[f].phase := WAITING;
    lane[f].index := next[f];
    lane[f].corrupt := false;
    next[f] := next[f] + 1;
  end;

  -- send a header whose sequence field is corrupt, caught at tlast
  ruleset claimed: Index do
    rule "feed sends corrupt header"
      lane[f].phase = IDLE & next[f] < SEQUENCES & queue[f].count < QUEUE_DEPTH
      & corruptions > 0 & claimed != next[f]
    ==>
    begin
      Push(f, LOOKUP, claimed);
      lane[f].phase := WAITING;
      lane[f].index := claimed;
      lane[f].corrupt := true;
      next[f] := next[f] + 1;
      corruptions := corruptions - 1;
    end;
  end;

  -- end a winning frame
  ruleset clean: boolean do
    rule "frame ends"
      lane[f].phase = OPEN & queue[f].count < QUEUE_DEPTH
      & (clean -> !lane[f].corrupt)
    ==>
    begin
      if clean then
        Push(f, COMMIT, lane[f].index);
      else
        Push(f, REVOKE, lane[f].index);
      end;
      lane[f].phase := IDLE;
      undefine lane[f].index;
      undefine lane[f].corrupt;
    end;
  end;

  -- serve the oldest request of this lane
  rule "arbiter serves lane"
    queue[f].count > 0
  ==>
  var
    message: Message;
    verdict: Verdict;
    reference: Verdict;
    gap: boolean;
    provisional: boolean;
    index: Index;
  begin
    message := queue[f].slot[0];
    Pop(f);
    index := message.index;

    switch message.kind
    case LOOKUP:
      assert lane[f].phase = WAITING "lookup from a lane that waits for nothing";
      assert !context[f].open "lookup while the lane's own frame is open";
      reference := Expected(f, index);
      provisional := ExpectedProvisional(index);
      Lookup(f, message.sequence, index, verdict, gap);
      assert verdict = reference "verdict differs from the reference";

      if verdict = PASS then
        assert gap = (started & index > highest + 1) "answer gap differs from the reference";
        assert context[f].provisional = provisional "provisional pass differs from the reference";
        assert !active[index] "second live pass of a sequence";
        cover "revoked sequence passes again" missing[index] = REVOKED & started & index <= highest;
        active[index] := true;
        if !provisional then
          Apply(index, f);
        end;
        lane[f].phase := OPEN;
      else
        cover "late copy" verdict = LATE;
        lane[f].phase := IDLE;
        undefine lane[f].index;
        undefine lane[f].corrupt;
      end;

    case COMMIT:
      assert context[f].open & context[f].sequence = message.sequence "commit without an open winning frame";
      assert !delivered[index] "second clean copy of a sequence";
      provisional := context[f].provisional;
      cover "far jump committed" provisional & started & index > highest + 1;
      cover "first commit marks the other lane's open pass"
        provisional & !started & context[1 - f].open & context[1 - f].index < index;
      Commit(f, message.sequence);
      delivered[index] := true;
      if provisional then
        Apply(index, f);
      end;

    case REVOKE:
      assert context[f].open & context[f].sequence = message.sequence "revoke without an open winning frame";
      provisional := context[f].provisional;
      cover "winner revoked after the other copy was shadowed" context[f].shadowing;
      cover "far jump revoked" provisional & started;
      Revoke(f, message.sequence);
      active[index] := false;
      if !provisional | (started & index >= first & index <= highest & index + WINDOW > highest) then
        missing[index] := REVOKED;
        gapRaised := true;
      end;
    end;
  end;

end;

rule "all feeds finished"
  Quiet()
==>
begin
end;

-- data
invariant "entry valid once a pass is applied"
  entry.valid = started;

invariant "expected sequence"
  started -> entry.expected = (BASE + highest + 1) % MODULUS;

invariant "missing window"
  started ->
  forall i: Slot do
    (highest - i >= first -> entry.missing[i] = (missing[highest - i] != PRESENT))
    & (highest - i < first -> !entry.missing[i])
  end;

invariant "gap flag"
  started -> entry.gap = gapRaised;

invariant "winning feed"
  started -> entry.feed = lastFeed;

invariant "every undelivered sequence raised the gap"
  Quiet() & started ->
  forall x: Index do
    (x <= highest & !delivered[x] & exists y: Index do y < x & delivered[y] end)
    -> (missing[x] != PRESENT & entry.gap & (highest - x < WINDOW -> entry.missing[highest - x]))
  end;

-- deadlock
liveness "feeds can always finish"
  Quiet();
