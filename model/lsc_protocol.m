-- SIZES
const
  BLOCKS: 2;
  WAYS: 2;
  SEGMENTS: 3;
  SLOTS: 2;              -- a block takes one slot
  RESERVE: 1;
  VICTIM_LIVE_MAX: 1;    -- live slots a victim may hold when taken
  PORT_DEPTH: 2;
  CLEANER_DEPTH: 2;
  COPY_DEPTH: 2;
  SEQ_MAX: 2;

-- PARTS IN THE RUN
  CLEANER: true;
  LOOKUPS: true;
  DESTAGES: true;
  RESETS: true;          -- off for the deadlock check, which a reset would always pass
  FOREIGN_BLOCK: true;   -- off: way 0 is never held by a block outside the model

-- RULE SWITCHES, true is the adopted rule
  HOST_DROPS_DESTAGE: true;
  DESTAGE_AFTER_ANSWERS: true;
  SEAL_AFTER_ANSWERS: true;
  COPY_ENGINE_RESET: true;
  CLEAR_COMPLETION: true;
  NO_SPACE_ANSWER: true;
  SEAL_ONLY_WRITTEN: true;
  FREE_AFTER_BATCH: true;     -- false: a victim is freed once its count is 0, done or not
  HOLD_FENCE_NUMBERS: true;   -- false: a fence takes any number but the last, none held

type
  Block: scalarset(BLOCKS);
  Segment: scalarset(SEGMENTS);
  Slot: 0..SLOTS-1;
  Fill: 0..SLOTS;
  Way: 0..WAYS-1;
  WayOrNone: -1..WAYS-1;
  Number: scalarset(SEQ_MAX);
  PortIndex: 0..PORT_DEPTH-1;
  PortCount: 0..PORT_DEPTH;

  Location: record
    segment: Segment;
    slot: Slot;
  end;

  -- one 64-byte slot of DRAM and its summary entry
  Cell: record
    owner: Block;        -- summary entry
    data: Block;         -- undefined while no block's data is there
    current: boolean;    -- data is the block's latest written version
  end;

  Phase: enum { FREE, HOST_OPEN, HOST_CLOSING, HOST_CLOSED,
                CLEANER_OPEN, CLEANER_CLOSING, SEALED, CLEANING, GRACE };
  SealState: enum { SEAL_NONE, SEAL_SENT, SEAL_ARRIVED };
  FenceState: enum { FENCE_DONE, FENCE_NEEDED, FENCE_ISSUED };

  SegmentEntry: record
    phase: Phase;
    live: Fill;
    next: Fill;           -- slots allocated
    written: boolean;     -- host segment with a successful WRITE
    seal: SealState;
    fence: FenceState;    -- cleaner segment copies and their fence
  end;

  Entry: record
    valid: boolean;
    destaged: boolean;
    block: Block;
    location: Location;
  end;

  Opcode: enum { WRITE, INVALIDATE, DESTAGE, SEAL };
  Commit: record
    opcode: Opcode;
    block: Block;
    location: Location;   -- WRITE once allocated, DESTAGE
    allocated: boolean;
    segment: Segment;     -- SEAL
  end;

  CleanerOpcode: enum { CHECK, RELOCATE };
  CleanerRequest: record
    opcode: CleanerOpcode;
    block: Block;
    slot: Slot;
    target: Location;     -- RELOCATE
  end;

  DescriptorKind: enum { COPY, FENCE };
  Descriptor: record
    kind: DescriptorKind;
    source: Location;
    target: Location;
    sequence: Number;
  end;

  CleanerPhase: enum { IDLE, CHECKING, COPYING, FENCING, RECLAIMING, POLLING, RELOCATING };
  SlotStage: enum { UNCHECKED, CHECK_SENT, DEAD, LIVE, COPIED, RELOCATE_SENT, DONE };

  HostBlock: record
    retry: boolean;              -- a WRITE answered NO_SPACE waits to be sent again
    writing: boolean;            -- WRITE answered, own data write not done
    write_location: Location;
    destage: boolean;            -- flash written, DESTAGE not yet sent
    destage_location: Location;
    flash_current: boolean;      -- flash holds the latest version
  end;

var
  foreign: boolean;              -- way 0 held by a block outside the model, not destaged
  bucket: array [Way] of Entry;
  victim_table: Segment;
  segments: array [Segment] of SegmentEntry;
  cells: array [Segment] of array [Slot] of Cell;

  port: array [PortIndex] of Commit;
  port_count: PortCount;
  port_passed: PortCount;        -- entries that have passed the append engine

  host: array [Block] of HostBlock;
  lookup_valid: boolean;
  lookup_block: Block;
  lookup_location: Location;

  cleaner_phase: CleanerPhase;
  victim: Segment;
  summary: array [Slot] of Block;   -- the victim's summary as read
  summary_length: Fill;
  scan: Fill;
  stage: array [Slot] of SlotStage;
  target: array [Slot] of Location;
  sequence: Number;
  held: array [Number] of boolean;  -- timed-out fences not yet read back
  requests: array [0..CLEANER_DEPTH-1] of CleanerRequest;
  request_count: 0..CLEANER_DEPTH;

  descriptors: array [0..COPY_DEPTH-1] of Descriptor;
  descriptor_count: 0..COPY_DEPTH;
  fence_taken: array [Number] of boolean;  -- fence past the queue, word not yet written
  completion_zero: boolean;      -- completion word in DRAM
  completion: Number;            -- undefined while the word is zero

-- HELPERS
function same(a: Location; b: Location): boolean;
begin
  return a.segment = b.segment & a.slot = b.slot;
end;

function usable(w: Way): boolean;
begin
  return !(foreign & w = 0);
end;

function find(b: Block): WayOrNone;
begin
  for w: Way do
    if usable(w) & bucket[w].valid then
      if bucket[w].block = b then
        return w;
      end;
    end;
  end;
  return -1;
end;

function free_count(): 0..SEGMENTS;
var n: 0..SEGMENTS;
begin
  n := 0;
  for s: Segment do
    if segments[s].phase = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function min(a: 0..SEGMENTS; b: 0..SEGMENTS): 0..SEGMENTS;
begin
  if a < b then return a; else return b; end;
end;

function mapped(s: Segment): Fill;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if usable(w) & bucket[w].valid then
      if bucket[w].location.segment = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function lookup_holds(s: Segment): boolean;
begin
  if lookup_valid then
    return lookup_location.segment = s;
  end;
  return false;
end;

function lookup_holds_cell(l: Location): boolean;
begin
  if lookup_valid then
    return same(lookup_location, l);
  end;
  return false;
end;

function cell_current(l: Location; b: Block): boolean;
begin
  if isundefined(cells[l.segment][l.slot].data) then
    return false;
  end;
  return cells[l.segment][l.slot].data = b & cells[l.segment][l.slot].current;
end;

-- an answered WRITE of the host that still waits for its data write
function data_pending(b: Block; l: Location): boolean;
begin
  if host[b].writing then
    return same(host[b].write_location, l);
  end;
  return false;
end;

function open_segment(p: Phase): boolean;
begin
  return exists s: Segment do segments[s].phase = p endexists;
end;

function writes_allocated_in(s: Segment): boolean;
begin
  return exists i: PortIndex do
    i < port_count & port[i].opcode = WRITE & port[i].allocated
    & port[i].location.segment = s
  endexists;
end;

function commit_in_port(b: Block): boolean;
begin
  return exists i: PortIndex do
    i < port_count & (port[i].opcode = WRITE | port[i].opcode = INVALIDATE) & port[i].block = b
  endexists;
end;

function write_in_port(): boolean;
begin
  return exists i: PortIndex do i < port_count & port[i].opcode = WRITE endexists;
end;

function host_writing_in(s: Segment): boolean;
begin
  return exists b: Block do
    host[b].writing & host[b].write_location.segment = s
  endexists;
end;

function relocations_into(s: Segment): boolean;
begin
  if cleaner_phase = IDLE then
    return false;
  end;
  return exists i: Slot do
    (stage[i] = COPIED | stage[i] = RELOCATE_SENT) & target[i].segment = s
  endexists;
end;

function seal_in_port(s: Segment): boolean;
begin
  return exists i: PortIndex do
    i < port_count & port[i].opcode = SEAL & port[i].segment = s
  endexists;
end;

function all_held(): boolean;
begin
  return forall n: Number do held[n] end;
end;

-- The design steps to the next number past held ones. Any free number is
-- allowed here, and the last one only when every other is held.
function number_free(n: Number): boolean;
begin
  if HOLD_FENCE_NUMBERS & held[n] then
    return false;
  end;
  if isundefined(sequence) then
    return true;
  end;
  if n != sequence then
    return true;
  end;
  return HOLD_FENCE_NUMBERS & forall m: Number do m = n | held[m] end;
end;

procedure write_zero();
begin
  completion_zero := true;
  undefine completion;
end;

procedure write_number(n: Number);
begin
  completion_zero := false;
  completion := n;
end;

function word_is(n: Number): boolean;
begin
  return !completion_zero & completion = n;
end;

function word_held(): boolean;
begin
  if completion_zero then
    return false;
  end;
  return held[completion];
end;

function fences_numbered(n: Number): 0..COPY_DEPTH+1;
var c: 0..COPY_DEPTH+1;
begin
  c := 0;
  for i: 0..COPY_DEPTH-1 do
    if i < descriptor_count then
      if descriptors[i].kind = FENCE & descriptors[i].sequence = n then
        c := c + 1;
      end;
    end;
  end;
  if fence_taken[n] then
    c := c + 1;
  end;
  return c;
end;

procedure clear_segment(s: Segment);
begin
  segments[s].phase := FREE;
  undefine segments[s].live;
  undefine segments[s].next;
  undefine segments[s].written;
  undefine segments[s].seal;
  undefine segments[s].fence;
  for i: Slot do
    undefine cells[s][i];
  end;
end;

procedure open_new(s: Segment; p: Phase);
begin
  segments[s].phase := p;
  segments[s].live := 0;
  segments[s].next := 0;
  if p = HOST_OPEN then
    segments[s].written := false;
    segments[s].seal := SEAL_NONE;
  else
    segments[s].fence := FENCE_DONE;
  end;
end;

procedure close_open(p: Phase; q: Phase);
begin
  for s: Segment do
    if segments[s].phase = p then
      segments[s].phase := q;
    end;
  end;
end;

procedure port_remove(i: PortIndex);
begin
  for j: PortIndex do
    if j >= i & j < port_count - 1 then
      port[j] := port[j + 1];
    end;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

procedure port_push(c: Commit);
begin
  port[port_count] := c;
  port_count := port_count + 1;
end;

procedure request_push(r: CleanerRequest);
begin
  requests[request_count] := r;
  request_count := request_count + 1;
end;

procedure descriptor_push(d: Descriptor);
begin
  descriptors[descriptor_count] := d;
  descriptor_count := descriptor_count + 1;
end;

procedure decrement(s: Segment);
begin
  assert segments[s].phase != FREE "count taken from a free segment";
  assert segments[s].live > 0 "live count below zero";
  segments[s].live := segments[s].live - 1;
end;

procedure increment(s: Segment);
begin
  assert segments[s].phase != FREE "count added to a free segment";
  segments[s].live := segments[s].live + 1;
end;

-- a new version of b now lives at l
procedure new_version(b: Block; l: Location);
begin
  for s: Segment do
    for i: Slot do
      if !isundefined(cells[s][i].data) then
        if cells[s][i].data = b then
          cells[s][i].current := false;
        end;
      end;
    end;
  end;
  cells[l.segment][l.slot].data := b;
  cells[l.segment][l.slot].current := true;
end;

procedure cleaner_idle();
begin
  cleaner_phase := IDLE;
  undefine victim;
  undefine victim_table;
  undefine summary;
  undefine summary_length;
  undefine scan;
  for i: Slot do
    undefine stage[i];
    undefine target[i];
  end;
end;

-- Dead slots forget their contents, so that states differing only in
-- unreachable data are merged. A slot stays defined while anything can
-- still read it.
function referenced(l: Location): boolean;
begin
  if exists w: Way do usable(w) & bucket[w].valid & same(bucket[w].location, l) endexists then
    return true;
  end;
  if lookup_holds_cell(l) then
    return true;
  end;
  if exists b: Block do data_pending(b, l) endexists then
    return true;
  end;
  if exists i: PortIndex do
       i < port_count & port[i].opcode = WRITE & port[i].allocated & same(port[i].location, l)
     endexists then
    return true;
  end;
  if exists i: 0..COPY_DEPTH-1 do
       i < descriptor_count & descriptors[i].kind = COPY
       & (same(descriptors[i].source, l) | same(descriptors[i].target, l))
     endexists then
    return true;
  end;
  if cleaner_phase != IDLE & !isundefined(victim) then
    if l.segment = victim then
      return true;
    end;
    if exists i: Slot do
         (stage[i] = COPIED | stage[i] = RELOCATE_SENT) & same(target[i], l)
       endexists then
      return true;
    end;
  end;
  return false;
end;

procedure tidy();
var l: Location;
begin
  for s: Segment do
    if segments[s].phase != FREE then
      for i: Slot do
        l.segment := s;
        l.slot := i;
        if !referenced(l) then
          undefine cells[s][i];
        end;
      end;
    end;
  end;
end;

-- START
ruleset f: boolean; zero: boolean; word: Number do
  startstate "power up"
  begin
    foreign := f & FOREIGN_BLOCK;
    for w: Way do
      bucket[w].valid := false;
      undefine bucket[w].destaged;
      undefine bucket[w].block;
      undefine bucket[w].location;
    end;
    undefine victim_table;
    for s: Segment do
      clear_segment(s);
    end;
    undefine port;
    port_count := 0;
    port_passed := 0;
    for b: Block do
      host[b].retry := false;
      host[b].writing := false;
      undefine host[b].write_location;
      host[b].destage := false;
      undefine host[b].destage_location;
      host[b].flash_current := true;
    end;
    lookup_valid := false;
    undefine lookup_block;
    undefine lookup_location;
    cleaner_idle();
    undefine sequence;
    for n: Number do
      held[n] := false;
      fence_taken[n] := false;
    end;
    undefine requests;
    request_count := 0;
    undefine descriptors;
    descriptor_count := 0;
    if CLEANER & !zero then
      write_number(word);
    else
      write_zero();
    end;
  end;
end;

-- HOST
ruleset b: Block do

  rule "host sends WRITE"
    port_count < PORT_DEPTH & !host[b].writing
    & !exists i: PortIndex do i < port_count & port[i].opcode = WRITE & port[i].block = b endexists
  ==>
  var c: Commit;
  begin
    c.opcode := WRITE;
    c.block := b;
    c.allocated := false;
    port_push(c);
    host[b].retry := false;
    if HOST_DROPS_DESTAGE then
      host[b].destage := false;
      undefine host[b].destage_location;
    end;
  end;

  rule "host sends INVALIDATE"
    port_count < PORT_DEPTH & !host[b].retry
  ==>
  var c: Commit;
  begin
    c.opcode := INVALIDATE;
    c.block := b;
    port_push(c);
    if HOST_DROPS_DESTAGE then
      host[b].destage := false;
      undefine host[b].destage_location;
    end;
  end;

  rule "host writes data"
    host[b].writing
  ==>
  var l: Location;
  begin
    l := host[b].write_location;
    assert !lookup_holds_cell(l) "data write over a location a lookup answer still uses";
    new_version(b, l);
    host[b].flash_current := false;
    host[b].writing := false;
    undefine host[b].write_location;
    tidy();
  end;

  rule "host lookup"
    LOOKUPS & !lookup_valid & !host[b].writing
  ==>
  var w: WayOrNone;
  begin
    w := find(b);
    if w >= 0 then
      assert cell_current(bucket[w].location, b) "lookup returns stale data";
      lookup_valid := true;
      lookup_block := b;
      lookup_location := bucket[w].location;
    end;
  end;

  rule "host writes flash for DESTAGE"
    DESTAGES & !host[b].destage & !host[b].writing & find(b) >= 0
    & (!DESTAGE_AFTER_ANSWERS | !commit_in_port(b))
  ==>
  var w: WayOrNone;
  begin
    w := find(b);
    assert cell_current(bucket[w].location, b) "destage reads stale data";
    host[b].flash_current := true;
    host[b].destage := true;
    host[b].destage_location := bucket[w].location;
  end;

  rule "host sends DESTAGE"
    host[b].destage & port_count < PORT_DEPTH
  ==>
  var c: Commit;
  begin
    c.opcode := DESTAGE;
    c.block := b;
    c.location := host[b].destage_location;
    port_push(c);
    host[b].destage := false;
    undefine host[b].destage_location;
  end;

end;

rule "host uses lookup answer"
  lookup_valid
==>
begin
  assert !isundefined(cells[lookup_location.segment][lookup_location.slot].data)
    "lookup answer reads a location with no data";
  assert cells[lookup_location.segment][lookup_location.slot].data = lookup_block
    "lookup answer reads another block";
  lookup_valid := false;
  undefine lookup_block;
  undefine lookup_location;
  tidy();
end;

-- The host seals a segment once it has seen it close and its data writes are done.
ruleset s: Segment do
  rule "host sends SEAL"
    port_count < PORT_DEPTH
    & (segments[s].phase = HOST_OPEN | segments[s].phase = HOST_CLOSING | segments[s].phase = HOST_CLOSED)
    & segments[s].written & segments[s].seal = SEAL_NONE
    & !writes_allocated_in(s) & !host_writing_in(s)
    & !(SEAL_AFTER_ANSWERS & segments[s].phase = HOST_OPEN & write_in_port())
  ==>
  var c: Commit;
  begin
    c.opcode := SEAL;
    c.segment := s;
    port_push(c);
    segments[s].seal := SEAL_SENT;
  end;
end;

-- APPEND ENGINE
rule "append passes INVALIDATE or DESTAGE"
  port_passed < port_count
  & (port[port_passed].opcode = INVALIDATE | port[port_passed].opcode = DESTAGE)
==>
begin
  port_passed := port_passed + 1;
end;

rule "append takes SEAL"
  port_passed < port_count & port[port_passed].opcode = SEAL
  & !(segments[port[port_passed].segment].phase = HOST_OPEN & open_segment(HOST_CLOSING))
==>
var s: Segment;
begin
  s := port[port_passed].segment;
  if !((segments[s].phase = HOST_OPEN | segments[s].phase = HOST_CLOSING | segments[s].phase = HOST_CLOSED)
       & segments[s].seal = SEAL_SENT) then
    error "unexpected SEAL";
  end;
  segments[s].seal := SEAL_ARRIVED;
  if segments[s].phase = HOST_OPEN then
    segments[s].phase := HOST_CLOSING;
  end;
  port_remove(port_passed);
end;

rule "append WRITE in open segment"
  port_passed < port_count & port[port_passed].opcode = WRITE
  & exists s: Segment do segments[s].phase = HOST_OPEN & segments[s].next < SLOTS endexists
==>
begin
  for s: Segment do
    if segments[s].phase = HOST_OPEN then
      port[port_passed].location.segment := s;
      port[port_passed].location.slot := segments[s].next;
      cells[s][segments[s].next].owner := port[port_passed].block;
      segments[s].next := segments[s].next + 1;
    end;
  end;
  port[port_passed].allocated := true;
  port_passed := port_passed + 1;
end;

-- A full open segment closes only when the closing register is free.
ruleset n: Segment do
  rule "append WRITE opens segment"
    port_passed < port_count & port[port_passed].opcode = WRITE
    & !exists s: Segment do segments[s].phase = HOST_OPEN & segments[s].next < SLOTS endexists
    & !open_segment(HOST_CLOSING)
    & free_count() > RESERVE & segments[n].phase = FREE
  ==>
  begin
    close_open(HOST_OPEN, HOST_CLOSING);
    open_new(n, HOST_OPEN);
    port[port_passed].location.segment := n;
    port[port_passed].location.slot := 0;
    cells[n][0].owner := port[port_passed].block;
    segments[n].next := 1;
    port[port_passed].allocated := true;
    port_passed := port_passed + 1;
  end;
end;

rule "append answers NO_SPACE"
  NO_SPACE_ANSWER
  & port_passed < port_count & port[port_passed].opcode = WRITE
  & !exists s: Segment do segments[s].phase = HOST_OPEN & segments[s].next < SLOTS endexists
  & free_count() <= RESERVE
==>
begin
  cover "WRITE answered NO_SPACE" true;
  host[port[port_passed].block].retry := true;
  port_remove(port_passed);
end;

-- SLICE, HOST COMMITS
rule "slice takes commit"
  port_passed > 0
==>
var c: Commit;
    w: WayOrNone;
    old: Location;
begin
  c := port[0];
  port_remove(0);
  port_passed := port_passed - 1;
  w := find(c.block);

  switch c.opcode
  case WRITE:
    if w < 0 then
      for v: Way do
        if w < 0 & usable(v) & !bucket[v].valid then
          w := v;
        end;
      end;
    end;
    if w < 0 then
      for v: Way do
        if w < 0 & usable(v) & bucket[v].valid then
          if bucket[v].destaged then
            w := v;
          end;
        end;
      end;
    end;
    if w >= 0 then
      if bucket[w].valid then
        assert bucket[w].block = c.block | host[bucket[w].block].flash_current
          "evicted block was not in flash";
        decrement(bucket[w].location.segment);
      end;
      bucket[w].valid := true;
      bucket[w].destaged := false;
      bucket[w].block := c.block;
      bucket[w].location := c.location;
      increment(c.location.segment);
      segments[c.location.segment].written := true;
      host[c.block].writing := true;
      host[c.block].write_location := c.location;
    end;
    cover "WRITE answered FULL" !FOREIGN_BLOCK | w < 0;

  case INVALIDATE:
    if w >= 0 then
      decrement(bucket[w].location.segment);
      bucket[w].valid := false;
      undefine bucket[w].destaged;
      undefine bucket[w].block;
      undefine bucket[w].location;
    end;

  case DESTAGE:
    if w >= 0 then
      if same(bucket[w].location, c.location) then
        bucket[w].destaged := true;
      end;
    end;

  else
    error "unexpected commit at the slice";
  end;
  tidy();
end;

-- SLICE, CLEANER REQUESTS
rule "slice takes cleaner request"
  request_count > 0
==>
var r: CleanerRequest;
    w: WayOrNone;
    hit: boolean;
begin
  r := requests[0];
  for i: 0..CLEANER_DEPTH-1 do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;

  w := find(r.block);
  hit := false;
  if w >= 0 then
    hit := bucket[w].location.segment = victim_table & bucket[w].location.slot = r.slot;
  end;

  if r.opcode = CHECK then
    if cleaner_phase != CHECKING | stage[r.slot] != CHECK_SENT then
      error "unexpected CHECK answer";
    end;
    if hit then
      stage[r.slot] := LIVE;
    else
      stage[r.slot] := DEAD;
    end;
  else
    if cleaner_phase != RELOCATING | stage[r.slot] != RELOCATE_SENT then
      error "unexpected RELOCATE answer";
    end;
    if hit then
      assert cell_current(r.target, r.block) "RELOCATE commits before its copy has landed";
      decrement(victim_table);
      increment(r.target.segment);
      bucket[w].location := r.target;
    end;
    stage[r.slot] := DONE;
  end;
  tidy();
end;

-- CLEANER
ruleset s: Segment do
  rule "cleaner takes victim"
    CLEANER & cleaner_phase = IDLE & segments[s].phase = SEALED
    & segments[s].live > 0 & segments[s].live <= VICTIM_LIVE_MAX
    & 1 <= min(free_count(), RESERVE)
  ==>
  begin
    segments[s].phase := CLEANING;
    victim := s;
    victim_table := s;
    summary_length := segments[s].next;
    for i: Slot do
      if isundefined(cells[s][i].owner) then
        undefine summary[i];
      else
        summary[i] := cells[s][i].owner;
      end;
    end;
    scan := 0;
    for i: Slot do
      stage[i] := UNCHECKED;
    end;
    cleaner_phase := CHECKING;
  end;
end;

rule "cleaner sends CHECK"
  cleaner_phase = CHECKING & scan < summary_length & request_count < CLEANER_DEPTH
==>
var r: CleanerRequest;
begin
  if isundefined(summary[scan]) then
    stage[scan] := DEAD;
  else
    r.opcode := CHECK;
    r.block := summary[scan];
    r.slot := scan;
    request_push(r);
    stage[scan] := CHECK_SENT;
  end;
  scan := scan + 1;
end;

rule "cleaner has every CHECK answer"
  cleaner_phase = CHECKING & scan = summary_length
  & !exists i: Slot do stage[i] = CHECK_SENT endexists
==>
begin
  cleaner_phase := COPYING;
  scan := 0;
end;

rule "cleaner skips dead entry"
  cleaner_phase = COPYING & scan < summary_length & stage[scan] != LIVE
==>
begin
  scan := scan + 1;
end;

rule "cleaner copies into open segment"
  cleaner_phase = COPYING & scan < summary_length & stage[scan] = LIVE
  & descriptor_count < COPY_DEPTH
  & exists s: Segment do segments[s].phase = CLEANER_OPEN & segments[s].next < SLOTS endexists
==>
var d: Descriptor;
begin
  for s: Segment do
    if segments[s].phase = CLEANER_OPEN then
      target[scan].segment := s;
      target[scan].slot := segments[s].next;
      cells[s][segments[s].next].owner := summary[scan];
      segments[s].next := segments[s].next + 1;
      segments[s].fence := FENCE_NEEDED;
    end;
  end;
  d.kind := COPY;
  d.source.segment := victim;
  d.source.slot := scan;
  d.target := target[scan];
  descriptor_push(d);
  stage[scan] := COPIED;
  scan := scan + 1;
end;

-- The batch would end with a fence here if the closing register were busy.
-- With one live block a victim that case cannot arise, so the copy waits.
ruleset n: Segment do
  rule "cleaner copy opens segment"
    cleaner_phase = COPYING & scan < summary_length & stage[scan] = LIVE
    & descriptor_count < COPY_DEPTH
    & !exists s: Segment do segments[s].phase = CLEANER_OPEN & segments[s].next < SLOTS endexists
    & !open_segment(CLEANER_CLOSING)
    & segments[n].phase = FREE
  ==>
  var d: Descriptor;
  begin
    close_open(CLEANER_OPEN, CLEANER_CLOSING);
    open_new(n, CLEANER_OPEN);
    target[scan].segment := n;
    target[scan].slot := 0;
    cells[n][0].owner := summary[scan];
    segments[n].next := 1;
    segments[n].fence := FENCE_NEEDED;
    d.kind := COPY;
    d.source.segment := victim;
    d.source.slot := scan;
    d.target := target[scan];
    descriptor_push(d);
    stage[scan] := COPIED;
    scan := scan + 1;
  end;
end;

rule "cleaner ends batch"
  cleaner_phase = COPYING & scan = summary_length
==>
begin
  if exists i: Slot do stage[i] = COPIED endexists then
    cleaner_phase := FENCING;
  else
    if segments[victim].phase = CLEANING then
      assert segments[victim].live = 0 "victim not empty after its CHECKs";
      segments[victim].phase := GRACE;
    end;
    cleaner_idle();
    tidy();
  end;
end;

-- A closing cleaner segment left unfenced by a timed-out batch gets a fence of its own.
rule "cleaner fences closing segment"
  cleaner_phase = IDLE
  & exists s: Segment do segments[s].phase = CLEANER_CLOSING & segments[s].fence = FENCE_NEEDED endexists
==>
begin
  cleaner_phase := FENCING;
end;

-- The zero write and the fence are one step, so no poll answer falls between them.
ruleset n: Number do
  rule "cleaner sends fence"
    cleaner_phase = FENCING & descriptor_count < COPY_DEPTH & number_free(n)
  ==>
  var d: Descriptor;
  begin
    if CLEAR_COMPLETION then
      write_zero();
    end;
    sequence := n;
    d.kind := FENCE;
    d.sequence := n;
    descriptor_push(d);
    for s: Segment do
      if (segments[s].phase = CLEANER_OPEN | segments[s].phase = CLEANER_CLOSING)
         & segments[s].fence = FENCE_NEEDED then
        segments[s].fence := FENCE_ISSUED;
      end;
    end;
    cleaner_phase := POLLING;
  end;
end;

-- With every number held no fence can go out. The cleaner polls, with no
-- timeout, until a late fence writes one of them, and writes zero after that.
rule "cleaner finds every number held"
  cleaner_phase = FENCING & HOLD_FENCE_NUMBERS & all_held()
==>
begin
  cleaner_phase := RECLAIMING;
end;

rule "cleaner reads back held number"
  HOLD_FENCE_NUMBERS & (cleaner_phase = POLLING | cleaner_phase = RECLAIMING) & word_held()
==>
begin
  held[completion] := false;
  if cleaner_phase = RECLAIMING then
    cleaner_phase := FENCING;
  end;
end;

rule "cleaner reads completion word"
  cleaner_phase = POLLING & word_is(sequence)
==>
begin
  for s: Segment do
    if (segments[s].phase = CLEANER_OPEN | segments[s].phase = CLEANER_CLOSING)
       & segments[s].fence = FENCE_ISSUED then
      segments[s].fence := FENCE_DONE;
    end;
  end;
  if isundefined(victim) then
    cleaner_idle();
  else
    cleaner_phase := RELOCATING;
    scan := 0;
  end;
end;

rule "cleaner fence timeout"
  cleaner_phase = POLLING
==>
begin
  if HOLD_FENCE_NUMBERS then
    held[sequence] := true;
  end;
  for s: Segment do
    if (segments[s].phase = CLEANER_OPEN | segments[s].phase = CLEANER_CLOSING)
       & segments[s].fence = FENCE_ISSUED then
      segments[s].fence := FENCE_NEEDED;
    end;
  end;
  if !isundefined(victim) then
    if segments[victim].phase = CLEANING then
      segments[victim].phase := SEALED;
    end;
  end;
  cleaner_idle();
  tidy();
end;

rule "cleaner sends RELOCATE"
  cleaner_phase = RELOCATING & scan < summary_length & request_count < CLEANER_DEPTH
==>
var r: CleanerRequest;
begin
  if stage[scan] = COPIED then
    r.opcode := RELOCATE;
    r.block := summary[scan];
    r.slot := scan;
    r.target := target[scan];
    request_push(r);
    stage[scan] := RELOCATE_SENT;
  end;
  scan := scan + 1;
end;

rule "cleaner finishes victim"
  cleaner_phase = RELOCATING & scan = summary_length
  & !exists i: Slot do stage[i] = RELOCATE_SENT endexists
==>
begin
  if segments[victim].phase = CLEANING then
    assert segments[victim].live = 0 "victim not empty after its relocations";
    segments[victim].phase := GRACE;
  end;
  cleaner_idle();
  tidy();
end;

-- COPY ENGINE
-- Copies land in queue order. A fence that the cleaner still polls for is
-- written as it leaves the queue. An abandoned one is set aside and written
-- at any later step, after later zero writes and fences if need be.
function polled_for(i: 0..COPY_DEPTH-1): boolean;
begin
  if cleaner_phase != POLLING | descriptors[i].sequence != sequence then
    return false;
  end;
  return !exists j: 0..COPY_DEPTH-1 do
    j > i & j < descriptor_count & descriptors[j].kind = FENCE
  endexists;
end;

rule "copy engine"
  descriptor_count > 0
==>
var d: Descriptor;
    polled: boolean;
begin
  polled := false;
  if descriptors[0].kind = FENCE then
    polled := polled_for(0);
  end;
  d := descriptors[0];
  for i: 0..COPY_DEPTH-1 do
    if i < descriptor_count - 1 then
      descriptors[i] := descriptors[i + 1];
    end;
  end;
  undefine descriptors[descriptor_count - 1];
  descriptor_count := descriptor_count - 1;

  if d.kind = COPY then
    assert !lookup_holds_cell(d.target) "copy over a location a lookup answer still uses";
    if isundefined(cells[d.source.segment][d.source.slot].data) then
      undefine cells[d.target.segment][d.target.slot].data;
      undefine cells[d.target.segment][d.target.slot].current;
    else
      cells[d.target.segment][d.target.slot].data := cells[d.source.segment][d.source.slot].data;
      cells[d.target.segment][d.target.slot].current := cells[d.source.segment][d.source.slot].current;
    end;
  elsif polled then
    write_number(d.sequence);
  else
    fence_taken[d.sequence] := true;
  end;
  tidy();
end;

ruleset n: Number do
  rule "copy engine writes completion word"
    fence_taken[n]
  ==>
  begin
    write_number(n);
    fence_taken[n] := false;
  end;
end;

-- SEGMENT LIFE
ruleset s: Segment do

  -- count to the live table and summary written, one step
  rule "host segment summary written"
    segments[s].phase = HOST_CLOSING & !writes_allocated_in(s)
  ==>
  begin
    if segments[s].seal = SEAL_ARRIVED | (SEAL_ONLY_WRITTEN & !segments[s].written) then
      segments[s].phase := SEALED;
      undefine segments[s].written;
      undefine segments[s].seal;
    else
      segments[s].phase := HOST_CLOSED;
    end;
  end;

  rule "host segment sealed"
    segments[s].phase = HOST_CLOSED & segments[s].seal = SEAL_ARRIVED
  ==>
  begin
    segments[s].phase := SEALED;
    undefine segments[s].written;
    undefine segments[s].seal;
  end;

  rule "cleaner segment sealed"
    segments[s].phase = CLEANER_CLOSING & segments[s].fence = FENCE_DONE & !relocations_into(s)
  ==>
  begin
    segments[s].phase := SEALED;
    undefine segments[s].fence;
  end;

  -- A victim becomes FREE once it is done and at least GRACE cycles after its
  -- count reached 0. At count 0 no lookup can answer a location in it, so the
  -- grace period has passed once no answer into it is still in use.
  rule "segment freed"
    (segments[s].phase = GRACE
     | ((segments[s].phase = SEALED | (!FREE_AFTER_BATCH & segments[s].phase = CLEANING))
        & segments[s].live = 0))
    & !lookup_holds(s)
  ==>
  begin
    clear_segment(s);
  end;

end;

-- CORE RESET
rule "core reset"
  RESETS
==>
begin
  for w: Way do
    bucket[w].valid := false;
    undefine bucket[w].destaged;
    undefine bucket[w].block;
    undefine bucket[w].location;
  end;
  undefine victim_table;
  for s: Segment do
    clear_segment(s);
  end;
  undefine port;
  port_count := 0;
  port_passed := 0;

  -- the host drains its data writes and forgets its locations
  for b: Block do
    host[b].writing := false;
    undefine host[b].write_location;
    host[b].destage := false;
    undefine host[b].destage_location;
  end;
  lookup_valid := false;
  undefine lookup_block;
  undefine lookup_location;

  cleaner_idle();
  undefine sequence;
  for n: Number do
    held[n] := false;
  end;
  undefine requests;
  request_count := 0;
  if COPY_ENGINE_RESET then
    undefine descriptors;
    descriptor_count := 0;
    for n: Number do
      fence_taken[n] := false;
    end;
  end;
end;

-- OWNERSHIP
invariant "a location holds at most one block"
  forall v: Way do forall w: Way do
    (v != w & usable(v) & usable(w) & bucket[v].valid & bucket[w].valid)
    -> !same(bucket[v].location, bucket[w].location)
  end end;

invariant "no mapping into a free segment"
  forall w: Way do
    (usable(w) & bucket[w].valid) -> segments[bucket[w].location.segment].phase != FREE
  end;

invariant "summary lists every mapping"
  forall w: Way do
    (usable(w) & bucket[w].valid)
    -> (!isundefined(cells[bucket[w].location.segment][bucket[w].location.slot].owner)
        & cells[bucket[w].location.segment][bucket[w].location.slot].owner = bucket[w].block)
  end;

invariant "live count equals mappings"
  forall s: Segment do
    segments[s].phase != FREE -> segments[s].live = mapped(s)
  end;

-- DATA
invariant "mapping points at latest data"
  forall w: Way do
    (usable(w) & bucket[w].valid)
    -> (data_pending(bucket[w].block, bucket[w].location)
        | cell_current(bucket[w].location, bucket[w].block))
  end;

invariant "destaged block is in flash"
  forall w: Way do
    (usable(w) & bucket[w].valid & bucket[w].destaged) -> host[bucket[w].block].flash_current
  end;

-- REGISTERS
invariant "one segment a register"
  forall s: Segment do forall t: Segment do
    (s != t & segments[s].phase = segments[t].phase)
    -> (segments[s].phase = FREE | segments[s].phase = SEALED | segments[s].phase = CLEANING
        | segments[s].phase = GRACE | segments[s].phase = HOST_CLOSED)
  end end;

-- FENCE NUMBERS
invariant "a fence number is in flight at most once"
  !HOLD_FENCE_NUMBERS | forall n: Number do fences_numbered(n) <= 1 end;

-- COVERAGE
cover "block relocated"
  !CLEANER | exists w: Way do
    usable(w) & bucket[w].valid
    & (segments[bucket[w].location.segment].phase = CLEANER_OPEN
       | segments[bucket[w].location.segment].phase = CLEANER_CLOSING)
  endexists;

cover "victim waits for grace period"
  !CLEANER | exists s: Segment do segments[s].phase = GRACE endexists;

cover "lookup answer held into a victim"
  !(CLEANER & LOOKUPS) | (lookup_valid & segments[lookup_location.segment].phase = CLEANING);

cover "abandoned fence pending in a later batch"
  !CLEANER | (cleaner_phase = POLLING & exists n: Number do fence_taken[n] & n != sequence endexists);

cover "cleaner waits with every number held"
  !(CLEANER & HOLD_FENCE_NUMBERS) | cleaner_phase = RECLAIMING;

cover "destaged mapping"
  !DESTAGES | exists w: Way do usable(w) & bucket[w].valid & bucket[w].destaged endexists;

cover "segment closed without a successful WRITE"
  !FOREIGN_BLOCK | exists s: Segment do segments[s].phase = HOST_CLOSING & !segments[s].written endexists;

-- DEADLOCK
-- A liveness property asks only that such a state stays reachable, so the
-- copy engine is taken to write every fence in the end.
liveness "host commits complete"
  port_count = 0 & forall b: Block do !host[b].retry end;

liveness "cleaner returns to idle"
  cleaner_phase = IDLE;
