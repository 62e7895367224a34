-- SIZES
const
  BUCKETS: 2;
  WAYS: 2;
  TAGS: 3;
  SEGMENTS: 2;            -- a location is its segment here
  IN_FLIGHT: 3;           -- requests in S0 to S4 at once

-- CHOICES
  CLEANER_REQUESTS: true;  -- RELOCATE and SET_VICTIM arrive
  PARITY_ERRORS: false;   -- a WRITE may store an entry with bad parity
  STRICT_ORDER: false;    -- also require order for the invalidation of a bad entry
  VICTIM_WRITE_STAGE: 3;  -- SET_VICTIM writes the victim table in S3 or S4
  HAZARD_LAST_STAGE: 3;   -- S0 waits while the update is in S1 to this stage
  WAIT_LIMIT: 4;          -- cycles a request may spend held in S0

type
  Bucket: 0..BUCKETS-1;
  Way: 0..WAYS-1;
  WayOrNone: -1..WAYS-1;
  Tag: scalarset(TAGS);
  Seg: scalarset(SEGMENTS);

  Opcode: enum { LOOKUP, WRITE, INVALIDATE, DESTAGE, RELOCATE, SET_VICTIM };

  Entry: record
    valid: boolean;
    destaged: boolean;
    bad: boolean;          -- parity does not match
    tag: Tag;
    segment: Seg;
  end;

  Bucketful: array [Way] of Entry;

  Request: record
    opcode: Opcode;
    bucket: Bucket;
    tag: Tag;
    segment: Seg;          -- WRITE and DESTAGE location, RELOCATE target, SET_VICTIM victim
    inject: boolean;       -- WRITE stores bad parity
  end;

  Stage: record
    valid: boolean;
    request: Request;
  end;

var
  table: array [Bucket] of Bucketful;
  plru: array [Bucket] of Way;   -- least recently used way
  victim_table: Seg;

  s0: Stage;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  s2_data: Bucketful;            -- words read for the request in S2
  s3_data: Bucketful;
  s4_write: boolean;
  s4_way: Way;
  s4_entry: Entry;
  s4_victim: boolean;            -- SET_VICTIM in S4 still to write the table
  s0_wait: 0..WAIT_LIMIT;        -- cycles the request in S0 has been held

-- HELPERS
function is_update(r: Request): boolean;
begin
  return r.opcode = WRITE | r.opcode = INVALIDATE | r.opcode = DESTAGE | r.opcode = RELOCATE;
end;

-- Bucket 1 shares the bank of bucket 0. Its requests are WRITEs whose only
-- part here is the bank port, so its entries are not kept.
function neighbour(r: Request): boolean;
begin
  return r.opcode != SET_VICTIM & r.bucket = 1;
end;

function reads_sram(r: Request): boolean;
begin
  return r.opcode != SET_VICTIM;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.destaged = b.destaged & a.bad = b.bad & a.tag = b.tag & a.segment = b.segment;
end;

procedure set_invalid(var e: Entry);
begin
  e.valid := false;
  undefine e.destaged;
  undefine e.bad;
  undefine e.tag;
  undefine e.segment;
end;

function hit_way(d: Bucketful; t: Tag): WayOrNone;
begin
  for w: Way do
    if d[w].valid then
      if d[w].tag = t then
        return w;
      end;
    end;
  end;
  return -1;
end;

-- pseudo-LRU walk for two ways: the LRU way if destaged, else the other
function evict_way(d: Bucketful; lru: Way): WayOrNone;
begin
  if d[lru].destaged then
    return lru;
  end;
  if d[1 - lru].destaged then
    return 1 - lru;
  end;
  return -1;
end;

-- what S3 must see: the table with the write in S4 applied
function expected(r: Request; w: Way): Entry;
var e: Entry;
begin
  e := table[r.bucket][w];
  if s4.valid & s4_write then
    if s4.request.bucket = r.bucket & s4_way = w then
      e := s4_entry;
    end;
  end;
  return e;
end;

function victim_seen(): Seg;
begin
  if s4_victim then
    return s4.request.segment;
  end;
  return victim_table;
end;

-- START
startstate "after initialisation"
begin
  for b: Bucket do
    for w: Way do
      set_invalid(table[b][w]);
    end;
    plru[b] := 0;
  end;
  undefine victim_table;
  s0.valid := false;
  undefine s0.request;
  s1 := s0;
  s2 := s0;
  s3 := s0;
  s4 := s0;
  undefine s2_data;
  undefine s3_data;
  s4_write := false;
  undefine s4_way;
  undefine s4_entry;
  s4_victim := false;
  s0_wait := 0;
end;

-- CLOCK
-- One rule is one clock edge.
procedure clock_edge(arrive: boolean; incoming: Request);
var hold_s1: boolean;
    hold_s0: boolean;
    r: Request;
    d: Bucketful;
    w: WayOrNone;
    entry: Entry;
    next_write: boolean;
    next_way: Way;
    next_entry: Entry;
    next_victim: boolean;
begin

  -- S3 WORK
  next_write := false;
  undefine next_way;
  undefine next_entry;
  next_victim := false;
  if s3.valid then
    r := s3.request;
    d := s3_data;
    if reads_sram(r) & !neighbour(r) then
      for v: Way do
        entry := expected(r, v);
        if STRICT_ORDER | !(d[v].valid & !entry.valid) then
          assert same_entry(d[v], entry) "S3 works on a stale entry";
        else
          -- only the invalidation of a bad entry may still be in S4
          assert d[v].bad "S3 works on a stale entry";
        end;
      end;
    end;
    if r.opcode = RELOCATE & s4_victim then
      assert !isundefined(victim_table) "RELOCATE reads the victim table before SET_VICTIM wrote it";
      assert victim_table = victim_seen() "RELOCATE reads the victim table before SET_VICTIM wrote it";
    end;

    if neighbour(r) then
      next_write := true;
      next_way := 0;
    elsif reads_sram(r) then
      w := hit_way(d, r.tag);
    end;
    if !neighbour(r) then
    switch r.opcode
    case LOOKUP:
      if w >= 0 then
        if d[w].bad then
          next_write := true;
          next_way := w;
          set_invalid(next_entry);
        else
          plru[r.bucket] := 1 - w;
        end;
      end;

    case WRITE:
      if w < 0 then
        for v: Way do
          if w < 0 & !d[v].valid then
            w := v;
          end;
        end;
      end;
      if w < 0 then
        w := evict_way(d, plru[r.bucket]);
      end;
      if w >= 0 then
        next_write := true;
        next_way := w;
        if d[w].valid then
          if d[w].bad then
            set_invalid(next_entry);
          end;
        end;
        if isundefined(next_entry.valid) then
          next_entry.valid := true;
          next_entry.destaged := false;
          next_entry.bad := r.inject;
          next_entry.tag := r.tag;
          next_entry.segment := r.segment;
          plru[r.bucket] := 1 - w;
        end;
      end;

    case INVALIDATE:
      if w >= 0 then
        next_write := true;
        next_way := w;
        set_invalid(next_entry);
      end;

    case DESTAGE:
      if w >= 0 then
        if d[w].bad then
          next_write := true;
          next_way := w;
          set_invalid(next_entry);
        elsif d[w].segment = r.segment then
          next_write := true;
          next_way := w;
          next_entry := d[w];
          next_entry.destaged := true;
        end;
      end;

    case RELOCATE:
      if w >= 0 then
        if d[w].bad then
          next_write := true;
          next_way := w;
          set_invalid(next_entry);
        elsif isundefined(victim_table) then
        elsif d[w].segment = victim_table then
          next_write := true;
          next_way := w;
          next_entry := d[w];
          next_entry.segment := r.segment;
        end;
      end;

    case SET_VICTIM:
      if VICTIM_WRITE_STAGE = 3 then
        victim_table := r.segment;
      else
        next_victim := true;
      end;
    end;
    end;
  end;

  -- STALLS
  -- An S4 write takes its bank's port, so an S1 read of that bank waits.
  hold_s1 := false;
  if s1.valid & s4.valid & s4_write then
    if reads_sram(s1.request) then
      hold_s1 := true;
    end;
  end;

  hold_s0 := hold_s1;
  if s0.valid & reads_sram(s0.request) then
    if s1.valid & is_update(s1.request) & s1.request.bucket = s0.request.bucket then
      hold_s0 := true;
    end;
    if HAZARD_LAST_STAGE >= 2 & s2.valid & is_update(s2.request) & s2.request.bucket = s0.request.bucket then
      hold_s0 := true;
    end;
    if HAZARD_LAST_STAGE >= 3 & s3.valid & is_update(s3.request) & s3.request.bucket = s0.request.bucket then
      hold_s0 := true;
    end;
    if HAZARD_LAST_STAGE >= 4 & s4.valid & is_update(s4.request) & s4.request.bucket = s0.request.bucket then
      hold_s0 := true;
    end;
  end;

  -- S4 WRITE AND VICTIM TABLE
  if s4.valid & s4_write & !neighbour(s4.request) then
    table[s4.request.bucket][s4_way] := s4_entry;
  end;
  if s4_victim then
    victim_table := s4.request.segment;
  end;

  -- ADVANCE
  s4 := s3;
  s4_write := next_write;
  if next_write then
    s4_way := next_way;
    if !isundefined(next_entry.valid) then
      s4_entry := next_entry;
    end;
  end;
  s4_victim := next_victim;

  s3 := s2;
  s3_data := s2_data;

  if hold_s1 then
    s2.valid := false;
    undefine s2.request;
    undefine s2_data;
  else
    s2 := s1;
    undefine s2_data;
    if s1.valid then
      if reads_sram(s1.request) & !neighbour(s1.request) then
        s2_data := table[s1.request.bucket];
      end;
    end;
  end;

  if s0.valid & hold_s0 then
    assert s0_wait < WAIT_LIMIT "request held in S0 too long";
    s0_wait := s0_wait + 1;
  else
    s0_wait := 0;
  end;

  if !hold_s1 then
    if hold_s0 then
      s1.valid := false;
      undefine s1.request;
    else
      s1 := s0;
      s0.valid := false;
      undefine s0.request;
    end;
  end;

  if arrive & !s0.valid then
    s0.valid := true;
    s0.request := incoming;
  end;

  -- idle fields
  if !s3.valid then
    undefine s3_data;
  end;
  if !s4_write then
    undefine s4_way;
    undefine s4_entry;
  end;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if s0.valid then n := n + 1; end;
  if s1.valid then n := n + 1; end;
  if s2.valid then n := n + 1; end;
  if s3.valid then n := n + 1; end;
  if s4.valid then n := n + 1; end;
  return n;
end;

-- ERR_INJECT is one-shot, so one bad entry at a time is enough.
function bad_anywhere(): boolean;
begin
  if exists w: Way do table[0][w].valid & table[0][w].bad endexists then
    return true;
  end;
  if s0.valid & s0.request.opcode = WRITE & !neighbour(s0.request) then
    if s0.request.inject then return true; end;
  end;
  if s1.valid & s1.request.opcode = WRITE & !neighbour(s1.request) then
    if s1.request.inject then return true; end;
  end;
  if s2.valid & s2.request.opcode = WRITE & !neighbour(s2.request) then
    if s2.request.inject then return true; end;
  end;
  if s3.valid & s3.request.opcode = WRITE & !neighbour(s3.request) then
    if s3.request.inject then return true; end;
  end;
  if s4.valid & s4.request.opcode = WRITE & !neighbour(s4.request) then
    if s4.request.inject then return true; end;
  end;
  return false;
end;

rule "clock, no request"
  true
==>
var none: Request;
begin
  undefine none;
  clock_edge(false, none);
end;

-- Only the operands that an opcode uses are chosen.
ruleset opcode: Opcode; bucket: Bucket; tag: Tag; segment: Seg; inject: boolean do
  rule "clock, request arrives"
    in_flight() < IN_FLIGHT
    & (!inject | (PARITY_ERRORS & opcode = WRITE & !bad_anywhere()))
    & (bucket = 0 | opcode = WRITE)
    & (CLEANER_REQUESTS | (opcode != RELOCATE & opcode != SET_VICTIM))
  ==>
  var r: Request;
  begin
    r.opcode := opcode;
    if opcode != SET_VICTIM then
      r.bucket := bucket;
    end;
    if opcode != SET_VICTIM & bucket = 0 then
      r.tag := tag;
    end;
    if opcode != LOOKUP & opcode != INVALIDATE & !neighbour(r) then
      r.segment := segment;
    end;
    if opcode = WRITE & bucket = 0 then
      r.inject := inject;
    end;
    clock_edge(true, r);
  end;
end;

-- COVERAGE
cover "S1 waits for the S4 write"
  s1.valid & s4.valid & s4_write & reads_sram(s1.request);

cover "S0 held by an update to its bucket"
  s0.valid & reads_sram(s0.request) & s2.valid & is_update(s2.request)
  & s2.request.bucket = s0.request.bucket;

cover "back-to-back buckets of one bank"
  s1.valid & s2.valid & reads_sram(s1.request) & reads_sram(s2.request)
  & s1.request.bucket != s2.request.bucket;

cover "bad entry in the table"
  !PARITY_ERRORS | exists b: Bucket do exists w: Way do
    table[b][w].valid & table[b][w].bad endexists endexists;

-- DEADLOCK
-- Deadlock freedom is checked as a bound on the S0 wait, in the clock edge.
