-- Fence message model

const
  ENTRIES: 2;
  TILES: 3;
  COLORS: 2;
  NEED: 2;
  SPANS: 2;
  LOOKAHEAD: 2;
  TREQ_DEPTH: 2;
  AXI_DEPTH: 2;
  FILL_DEPTH: 1;
  TAGS: 2;
  FAULTS: 1;

  -- Review fault to inject (0 is the design as specified)
  --   1 R4: a requested half reads as a miss
  --   2 R8: an abandon leaves the band's entries allocated
  --   3 R8: an abandon frees pending entries at once
  --   4 R8: a fab reset leaves pending states requested
  --   5 R8: the fab side keeps the beats of reads issued before a core reset
  --   6 R2: entries are freed once per band, not per span
  --   7 a fab reset leaves completions in the fill FIFO
  --   8 a release frees an entry taken back with a fill outstanding
  FAULT: 0;

type
  slot_t: scalarset(ENTRIES);
  tile_t: scalarset(TILES);
  half_t: 0..1;
  color_t: 0..COLORS-1;
  tag_t: 0..TAGS-1;
  span_t: 0..SPANS-1;
  need_t: 0..NEED-1;
  state_t: enum { ABSENT, REQUESTED, VALID };

  unit_t: record
    tile: tile_t;
    half: half_t;
  end;

  span_rec_t: record
    band: tag_t;
    index: span_t;
    count: 1..NEED;
    need: array [need_t] of unit_t;
  end;

  entry_t: record
    used: boolean;
    dead: boolean;
    tile: tile_t;
    last_band: tag_t;
    last_span: span_t;
    state: array [half_t] of array [color_t] of state_t;
  end;

  -- Requests and fills carry the tile as the address they were made for
  request_t: record
    slot: slot_t;
    half: half_t;
    color: color_t;
    tile: tile_t;
  end;

var
  entry: array [slot_t] of entry_t;

  -- Spans looked up by the walker and not yet past C7, oldest first
  span: array [0..LOOKAHEAD-1] of span_rec_t;
  span_count: 0..LOOKAHEAD;
  walking: boolean;
  walk_unit: need_t;
  walk_band: tag_t;
  walk_next: span_t;

  treq: array [0..TREQ_DEPTH-1] of request_t;
  treq_count: 0..TREQ_DEPTH;
  axi: array [0..AXI_DEPTH-1] of request_t;
  axi_count: 0..AXI_DEPTH;
  fill: array [0..FILL_DEPTH-1] of request_t;
  fill_count: 0..FILL_DEPTH;
  discard: 0..AXI_DEPTH;

  core_reset: boolean;
  fab_reset: boolean;
  core_sees_fab: boolean;
  fab_sees_core: boolean;

  -- Tile whose data each cache word holds
  cache: array [slot_t] of array [half_t] of array [color_t] of tile_t;

  faults_left: 0..FAULTS;
  doomed: array [tag_t] of boolean;

-- Queue operations

procedure push_treq(slot: slot_t; half: half_t; color: color_t; tile: tile_t);
begin
  assert treq_count < TREQ_DEPTH "treq overflow";
  treq[treq_count].slot := slot;
  treq[treq_count].half := half;
  treq[treq_count].color := color;
  treq[treq_count].tile := tile;
  treq_count := treq_count + 1;
end;

procedure pop_treq();
begin
  for i: 0..TREQ_DEPTH-1 do
    if i + 1 < treq_count then
      treq[i] := treq[i+1];
    end;
  end;
  treq_count := treq_count - 1;
  undefine treq[treq_count];
end;

procedure pop_axi();
begin
  for i: 0..AXI_DEPTH-1 do
    if i + 1 < axi_count then
      axi[i] := axi[i+1];
    end;
  end;
  axi_count := axi_count - 1;
  undefine axi[axi_count];
end;

procedure pop_fill();
begin
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fill[i] := fill[i+1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill[fill_count];
end;

procedure pop_span();
begin
  for i: 0..LOOKAHEAD-1 do
    if i + 1 < span_count then
      span[i] := span[i+1];
    end;
  end;
  span_count := span_count - 1;
  undefine span[span_count];
end;

-- Tag table functions

function pending(s: slot_t): boolean;
begin
  for h: half_t do
    for c: color_t do
      if entry[s].state[h][c] = REQUESTED then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Forget the cache words of a free slot, since no pixel can read them
procedure free_entry(s: slot_t);
begin
  undefine entry[s];
  entry[s].used := false;
  undefine cache[s];
end;

-- Match a tile, for the compare and the walker
function holds(s: slot_t; t: tile_t): boolean;
begin
  return entry[s].used & entry[s].tile = t;
end;

function absent_count(s: slot_t; h: half_t): 0..COLORS;
var n: 0..COLORS;
begin
  n := 0;
  for c: color_t do
    if entry[s].state[h][c] = ABSENT then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure request_absent(s: slot_t; h: half_t);
begin
  for c: color_t do
    if entry[s].state[h][c] = ABSENT then
      entry[s].state[h][c] := REQUESTED;
      push_treq(s, h, c, entry[s].tile);
    end;
  end;
end;

procedure advance_walker();
begin
  walk_unit := 0;
  walking := false;
  if walk_next = SPANS-1 then
    walk_next := 0;
    walk_band := (walk_band + 1) % TAGS;
  else
    walk_next := walk_next + 1;
  end;
end;

procedure finish_unit();
begin
  if walk_unit = span[span_count-1].count - 1 then
    advance_walker();
  else
    walk_unit := walk_unit + 1;
  end;
end;

function band_in_progress(b: tag_t): boolean;
begin
  for i: 0..LOOKAHEAD-1 do
    if i < span_count then
      if span[i].band = b then
        return true;
      end;
    end;
  end;
  return walk_band = b & walk_next != 0;
end;

-- Clear the core domain
procedure reset_core();
begin
  for s: slot_t do
    free_entry(s);
  end;
  undefine span;
  span_count := 0;
  walking := false;
  walk_unit := 0;
  walk_band := 0;
  walk_next := 0;
  undefine treq;
  treq_count := 0;
  undefine fill;
  fill_count := 0;
  for b: tag_t do
    doomed[b] := false;
  end;
end;

procedure reset_fab();
begin
  undefine axi;
  axi_count := 0;
  discard := 0;
end;

ruleset budget: 0..FAULTS do
  startstate "reset"
  begin
    undefine cache;
    reset_core();
    reset_fab();
    core_reset := false;
    fab_reset := false;
    core_sees_fab := true;
    fab_sees_core := true;
    faults_left := budget;
  end;
end;

-- Walker: start a span with one or two half tiles

ruleset t0: tile_t; h0: half_t; t1: tile_t; h1: half_t; two: boolean do
  rule "walker starts span"
    !core_reset & !walking & span_count < LOOKAHEAD
    & (two -> !(t0 = t1 & h0 = h1))
    & (!two -> (t0 = t1 & h0 = h1))
  ==>
  begin
    span[span_count].band := walk_band;
    span[span_count].index := walk_next;
    span[span_count].need[0].tile := t0;
    span[span_count].need[0].half := h0;
    if two then
      span[span_count].count := 2;
      span[span_count].need[1].tile := t1;
      span[span_count].need[1].half := h1;
    else
      span[span_count].count := 1;
    end;
    span_count := span_count + 1;
    walking := true;
    walk_unit := 0;
  end;
end;

-- Walker: look up one half tile of the newest span

function walk_tile(): tile_t;
begin
  return span[span_count-1].need[walk_unit].tile;
end;

function walk_half(): half_t;
begin
  return span[span_count-1].need[walk_unit].half;
end;

-- With FAULT 1 a half whose fill is in flight does not match
function matches(s: slot_t): boolean;
begin
  if !holds(s, walk_tile()) then
    return false;
  end;
  if FAULT = 1 then
    for c: color_t do
      if entry[s].state[walk_half()][c] = REQUESTED then
        return false;
      end;
    end;
  end;
  return true;
end;

function can_request(n: 0..COLORS): boolean;
begin
  return n = 0 | (core_sees_fab & treq_count + n <= TREQ_DEPTH);
end;

procedure mark_use(s: slot_t);
begin
  entry[s].dead := false;
  entry[s].last_band := span[span_count-1].band;
  entry[s].last_span := span[span_count-1].index;
end;

ruleset s: slot_t do
  rule "walker hits"
    !core_reset & walking & matches(s) & can_request(absent_count(s, walk_half()))
  ==>
  begin
    mark_use(s);
    request_absent(s, walk_half());
    finish_unit();
  end;

  rule "walker allocates"
    !core_reset & walking & !entry[s].used
    & (forall r: slot_t do !matches(r) end)
    & can_request(COLORS)
  ==>
  begin
    entry[s].used := true;
    entry[s].tile := walk_tile();
    for h: half_t do
      for c: color_t do
        entry[s].state[h][c] := ABSENT;
      end;
    end;
    mark_use(s);
    request_absent(s, walk_half());
    finish_unit();
  end;
end;

-- Fab side: issue a read, return its beat

rule "fab issues read"
  !fab_reset & fab_sees_core & treq_count > 0 & axi_count < AXI_DEPTH
==>
begin
  axi[axi_count] := treq[0];
  axi_count := axi_count + 1;
  pop_treq();
end;

rule "fab receives beat"
  !fab_reset & axi_count > 0 & (discard > 0 | fill_count < FILL_DEPTH)
==>
begin
  if discard > 0 & FAULT != 5 then
    discard := discard - 1;
  else
    assert fab_sees_core | FAULT = 5 "beat kept while the core is down";
    if entry[axi[0].slot].used then
      cache[axi[0].slot][axi[0].half][axi[0].color] := axi[0].tile;
    end;
    if fill_count < FILL_DEPTH then
      fill[fill_count] := axi[0];
      fill_count := fill_count + 1;
    end;
  end;
  pop_axi();
end;

-- Core side: fill completion lands

rule "fill lands"
  !core_reset & core_sees_fab & fill_count > 0
==>
var f: request_t;
begin
  f := fill[0];
  pop_fill();
  if !entry[f.slot].used then
    error "fill for a free entry";
  end;
  if entry[f.slot].state[f.half][f.color] != REQUESTED then
    error "fill for a half that was not requested";
  end;
  assert entry[f.slot].tile = f.tile "fill lands in a slot that did not request it";
  entry[f.slot].state[f.half][f.color] := VALID;
  if entry[f.slot].dead & !pending(f.slot) then
    free_entry(f.slot);
  end;
end;

-- Pixels: the oldest span passes C7 once every half it needs hits

function span_hits(): boolean;
var n: 0..ENTRIES;
begin
  for k: need_t do
    if k < span[0].count then
      n := 0;
      for s: slot_t do
        if holds(s, span[0].need[k].tile) then
          n := n + 1;
          for c: color_t do
            if entry[s].state[span[0].need[k].half][c] != VALID then
              return false;
            end;
          end;
        end;
      end;
      if n != 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- With FAULT 6 an entry is freed only by the last span of its band
function released(s: slot_t; b: tag_t; i: span_t): boolean;
begin
  if FAULT = 6 then
    return entry[s].last_band = b & i = SPANS-1;
  end;
  return entry[s].last_band = b & entry[s].last_span = i;
end;

rule "span passes C7"
  !core_reset & span_count > 0 & !(walking & span_count = 1) & span_hits()
==>
var b: tag_t;
var i: span_t;
begin
  for k: need_t do
    if k < span[0].count then
      for s: slot_t do
        if holds(s, span[0].need[k].tile) then
          for c: color_t do
            assert cache[s][span[0].need[k].half][c] = span[0].need[k].tile "pixel reads another tile's data";
          end;
        end;
      end;
    end;
  end;
  b := span[0].band;
  i := span[0].index;
  pop_span();
  for s: slot_t do
    if entry[s].used then
      if released(s, b, i) then
        if pending(s) & FAULT != 8 then
          entry[s].dead := true;
        else
          free_entry(s);
        end;
      end;
    end;
  end;
  if i = SPANS-1 then
    doomed[b] := false;
  end;
end;

-- Deadline: the oldest band in progress is abandoned

function oldest_band(): tag_t;
begin
  if span_count > 0 then
    return span[0].band;
  end;
  return walk_band;
end;

rule "band is late"
  !core_reset & band_in_progress(oldest_band())
  & (faults_left > 0 | doomed[oldest_band()])
==>
var b: tag_t;
begin
  b := oldest_band();
  if !doomed[b] then
    faults_left := faults_left - 1;
  end;
  doomed[b] := false;

  -- drop the band's spans and stop the walker if it is on the band
  while span_count > 0 & span[0].band = b do
    pop_span();
  end;
  if walk_band = b then
    walking := false;
    walk_unit := 0;
    walk_next := 0;
    walk_band := (walk_band + 1) % TAGS;
  end;

  -- free the band's entries, a pending one once its fill lands
  if FAULT != 2 then
    for s: slot_t do
      if entry[s].used then
        if entry[s].last_band = b then
          if pending(s) & FAULT != 3 then
            entry[s].dead := true;
          else
            free_entry(s);
          end;
        end;
      end;
    end;
  end;
end;

-- Core reset alone

-- A reset that overlaps the other domain's reset counts as the same fault
rule "core reset asserted"
  !core_reset & (faults_left > 0 | fab_reset)
==>
begin
  if !fab_reset then
    faults_left := faults_left - 1;
  end;
  reset_core();
  core_reset := true;
  core_sees_fab := false;
end;

rule "fab sees core reset"
  core_reset & fab_sees_core & !fab_reset
==>
begin
  fab_sees_core := false;
  undefine treq;
  treq_count := 0;
  undefine fill;
  fill_count := 0;
  discard := axi_count;
end;

rule "core reset released"
  core_reset & !fab_sees_core
==>
begin
  core_reset := false;
end;

rule "fab sees core alive"
  !core_reset & !fab_reset & !fab_sees_core
==>
begin
  fab_sees_core := true;
end;

-- Fab reset alone

rule "fab reset asserted"
  !fab_reset & (faults_left > 0 | core_reset)
==>
begin
  if !core_reset then
    faults_left := faults_left - 1;
  end;
  reset_fab();
  fab_reset := true;
  fab_sees_core := false;
  undefine treq;
  treq_count := 0;
  if FAULT != 7 then
    undefine fill;
    fill_count := 0;
  end;
end;

rule "core sees fab reset"
  fab_reset & core_sees_fab & !core_reset
==>
begin
  core_sees_fab := false;
  undefine treq;
  treq_count := 0;
  undefine fill;
  fill_count := 0;
end;

rule "fab reset released"
  fab_reset & !core_sees_fab
==>
begin
  fab_reset := false;
end;

-- Once fab is alive again, every pending state is freed and the bands that needed them will go black
rule "core sees fab alive"
  !core_reset & !fab_reset & !core_sees_fab
==>
begin
  core_sees_fab := true;
  if FAULT != 4 then
    for s: slot_t do
      if entry[s].used then
        for h: half_t do
          for c: color_t do
            if entry[s].state[h][c] = REQUESTED then
              entry[s].state[h][c] := ABSENT;
            end;
          end;
        end;
        if entry[s].dead then
          free_entry(s);
        end;
      end;
    end;
  end;
  for i: 0..LOOKAHEAD-1 do
    if i < span_count then
      doomed[span[i].band] := true;
    end;
  end;
  if walk_next != 0 | walking then
    doomed[walk_band] := true;
  end;
end;

-- Properties

invariant "a tile holds at most one entry"
  forall s: slot_t do
    forall r: slot_t do
      (s != r & entry[s].used & entry[r].used) -> entry[s].tile != entry[r].tile
    end
  end;

invariant "a free entry has no state"
  forall s: slot_t do
    !entry[s].used -> isundefined(entry[s].tile)
  end;

invariant "every requested state has its read outstanding"
  forall s: slot_t do
    forall h: half_t do
      forall c: color_t do
        (entry[s].used & entry[s].state[h][c] = REQUESTED & core_sees_fab & !fab_reset)
        -> (exists i: 0..TREQ_DEPTH-1 do
              i < treq_count & treq[i].slot = s & treq[i].half = h & treq[i].color = c
            end
            | exists i: 0..AXI_DEPTH-1 do
              i < axi_count & axi[i].slot = s & axi[i].half = h & axi[i].color = c
            end
            | exists i: 0..FILL_DEPTH-1 do
              i < fill_count & fill[i].slot = s & fill[i].half = h & fill[i].color = c
            end)
      end
    end
  end;
