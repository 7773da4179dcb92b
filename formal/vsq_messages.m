-- smallest colliding size: two tags in flight (one index bit and its wrap
-- bit), two stores of two segments and two one-byte fields, a two-entry
-- queue, two open lines of two bytes, pages of two bytes

const
  TAG_COUNT: 4;
  IN_FLIGHT: 2;
  ROB_COUNT: 8;
  ROB_WINDOW: 4;
  SLOT_COUNT: 3;
  SEGMENTS: 2;
  FIELDS: 2;
  ELEMENTS: 4;
  BYTES: 6;
  LINE_BYTES: 2;
  LINE_COUNT: 3;
  QUEUE_SIZE: 2;
  OPEN_LINES: 2;
  GENERATIONS: 3;

type
  tag_t: 0..TAG_COUNT-1;
  rob_t: 0..ROB_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  pc_t: 0..SLOT_COUNT;
  segment_t: 0..SEGMENTS;
  element_t: 0..ELEMENTS-1;
  count_t: 0..ELEMENTS;
  byte_t: 0..BYTES-1;
  line_t: 0..LINE_COUNT-1;
  offset_t: 0..LINE_BYTES-1;
  generation_t: 0..GENERATIONS-1;
  key_t: 0..SLOT_COUNT*GENERATIONS;
  value_t: 0..SLOT_COUNT;
  base_t: 0..1;
  kind_t: enum { STORE, CONFIG, FENCE, INVALIDATE, NOTHING };
  phase_t: enum { NORMAL, RESTART_INVALIDATE, RESTART_STORE };
  page_t: enum { ABSENT, PENDING, MAPPED, FAULTING };
  channel_t: enum { IDLE, RETIRE, FLUSH };

  element_id: record
    slot: slot_t;
    generation: generation_t;
    element: element_t;
  end;

  held_byte: record
    valid: boolean;
    id: element_id;
  end;

  store_entry: record
    valid: boolean;
    kind: kind_t;
    tag: tag_t;
    rob: rob_t;
    slot: slot_t;
    generation: generation_t;
    vstart: segment_t;
    merge: boolean;
    entered: count_t;
    cut: segment_t;
    sequenced: boolean;
    complete: boolean;
    retired: boolean;
    folded: boolean;
    active: array [element_t] of boolean;
    faulted: array [0..SEGMENTS-1] of boolean;
  end;

  queue_entry: record
    tag: tag_t;
    id: element_id;
    mask: boolean;
  end;

  open_line: record
    line: line_t;
    closed: boolean;
    bytes: array [offset_t] of held_byte;
  end;

  rob_entry: record
    rob: rob_t;
    tag: tag_t;
    kind: kind_t;
    slot: slot_t;
    phase: phase_t;
    done: boolean;
    fault: boolean;
    segment: segment_t;
    retired: boolean;
    merge: boolean;
  end;

var
  -- program
  program_kind: array [slot_t] of kind_t;
  program_base: array [slot_t] of base_t;
  program_merge: boolean;

  -- reorder buffer and dispatch side
  pc: pc_t;
  phase: phase_t;
  restart_vstart: segment_t;
  rob_next: rob_t;
  rob_tag_next: tag_t;
  rob_count: 0..IN_FLIGHT;
  rob_list: array [0..IN_FLIGHT-1] of rob_entry;
  rob_merge: boolean;
  generation: array [slot_t] of generation_t;
  mispredicts_left: 0..1;
  faults_left: 0..1;

  -- retire and flush channel
  rt_kind: channel_t;
  rt_rob: rob_t;

  -- completion register
  cmp_valid: boolean;
  cmp_tag: tag_t;
  cmp_rob: rob_t;
  cmp_fault: boolean;
  cmp_segment: segment_t;

  -- store table and sequencer
  table: array [0..IN_FLIGHT-1] of store_entry;
  tag_next: tag_t;
  merge: boolean;
  pages: array [line_t] of page_t;

  -- store queue
  queue_count: 0..QUEUE_SIZE;
  queue: array [0..QUEUE_SIZE-1] of queue_entry;

  -- coalescer and L1 output register
  line_count: 0..OPEN_LINES;
  lines: array [0..OPEN_LINES-1] of open_line;
  out_valid: boolean;
  out_line: line_t;
  out_bytes: array [offset_t] of held_byte;

  -- L1 image and the program image it must reach
  l1_key: array [byte_t] of key_t;
  expected: array [byte_t] of value_t;

function element_segment(e: element_t): segment_t;
begin
  return e % SEGMENTS;
end;

function element_field(e: element_t): 0..FIELDS-1;
begin
  return e / SEGMENTS;
end;

-- unit-stride, one-byte elements: segment i field f at base + 2i + f
function element_byte(s: slot_t; e: element_t): byte_t;
begin
  return program_base[s] + FIELDS * element_segment(e) + element_field(e);
end;

function byte_line(b: byte_t): line_t;
begin
  return b / LINE_BYTES;
end;

function id_key(id: element_id): key_t;
begin
  return id.slot * GENERATIONS + id.generation + 1;
end;

function l1_value(b: byte_t): value_t;
begin
  if l1_key[b] = 0 then return 0; endif;
  return (l1_key[b] - 1) / GENERATIONS + 1;
end;

function slot_of(t: tag_t): 0..IN_FLIGHT-1;
begin
  return t % IN_FLIGHT;
end;

function oldest_tag(): tag_t;
var oldest: tag_t;
begin
  oldest := tag_next;
  for t: tag_t do
    if table[slot_of(t)].valid & table[slot_of(t)].tag = t then
      if (tag_next - t + TAG_COUNT) % TAG_COUNT > (tag_next - oldest + TAG_COUNT) % TAG_COUNT then
        oldest := t;
      endif;
    endif;
  end;
  return oldest;
end;

function age(t: tag_t; oldest: tag_t): tag_t;
begin
  return (t - oldest + TAG_COUNT) % TAG_COUNT;
end;

function older(a: tag_t; b: tag_t): boolean;
var oldest: tag_t;
begin
  oldest := oldest_tag();
  return (a - oldest + TAG_COUNT) % TAG_COUNT < (b - oldest + TAG_COUNT) % TAG_COUNT;
end;

-- rob indices of two live instructions are at most ROB_WINDOW apart
function rob_at_or_after(r: rob_t; f: rob_t): boolean;
begin
  return (r - f + ROB_COUNT) % ROB_COUNT < ROB_WINDOW;
end;

function live_count(): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..IN_FLIGHT-1 do
    if table[i].valid then n := n + 1; endif;
  end;
  return n;
end;

function queue_holds_tag(t: tag_t): boolean;
begin
  return exists i: 0..QUEUE_SIZE-1 do i < queue_count & queue[i].tag = t end;
end;

function older_fence_open(t: tag_t): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do
    table[i].valid & table[i].kind = FENCE & !table[i].complete & older(table[i].tag, t)
  end;
end;

function older_store_live(t: tag_t): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do
    table[i].valid & table[i].kind = STORE & older(table[i].tag, t)
  end;
end;

function older_invalidate_unretired(t: tag_t): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do
    table[i].valid & table[i].kind = INVALIDATE & !table[i].retired & older(table[i].tag, t)
  end;
end;

function tlb_pending(): boolean;
begin
  return exists p: line_t do pages[p] = PENDING end;
end;

function coalescer_idle(): boolean;
begin
  return line_count = 0 & !out_valid;
end;

function lowest_fault(i: 0..IN_FLIGHT-1): segment_t;
begin
  for s := 0 to SEGMENTS-1 do
    if table[i].faulted[s] then return s; endif;
  end;
  return SEGMENTS;
end;

-- the oldest live entry still to pass the sequencer
function sequencer_head(): 0..IN_FLIGHT;
var head: 0..IN_FLIGHT;
begin
  head := IN_FLIGHT;
  for i := 0 to IN_FLIGHT-1 do
    if table[i].valid & !table[i].sequenced then
      if head = IN_FLIGHT then
        head := i;
      elsif older(table[i].tag, table[head].tag) then
        head := i;
      endif;
    endif;
  end;
  return head;
end;

procedure clear_held(var h: held_byte);
begin
  h.valid := false;
  undefine h.id;
end;

procedure clear_entry(i: 0..IN_FLIGHT-1);
begin
  undefine table[i];
  table[i].valid := false;
end;

-- retired and complete: the store joins the program image in retire order
procedure fold(i: 0..IN_FLIGHT-1);
begin
  if table[i].retired & table[i].complete & !table[i].folded then
    table[i].folded := true;
    if table[i].kind = STORE then
      for e: element_t do
        if table[i].active[e] then
          expected[element_byte(table[i].slot, e)] := table[i].slot + 1;
        endif;
      end;
    endif;
    if table[i].kind = CONFIG then
      merge := table[i].merge;
    endif;
  endif;
end;

procedure try_free(i: 0..IN_FLIGHT-1);
begin
  if table[i].valid & table[i].folded & !queue_holds_tag(table[i].tag) then
    if !(cmp_valid & cmp_tag = table[i].tag) then
      clear_entry(i);
    endif;
  endif;
end;

procedure free_all();
begin
  for i: 0..IN_FLIGHT-1 do try_free(i); end;
end;

procedure drop_rob_head();
begin
  for i := 0 to IN_FLIGHT-2 do rob_list[i] := rob_list[i+1]; end;
  undefine rob_list[IN_FLIGHT-1];
  rob_count := rob_count - 1;
end;

procedure drop_queue_head();
begin
  for i := 0 to QUEUE_SIZE-2 do queue[i] := queue[i+1]; end;
  undefine queue[QUEUE_SIZE-1];
  queue_count := queue_count - 1;
end;

procedure drop_line(n: 0..OPEN_LINES-1);
begin
  for i := 0 to OPEN_LINES-2 do
    if i >= n then lines[i] := lines[i+1]; endif;
  end;
  undefine lines[OPEN_LINES-1];
  line_count := line_count - 1;
end;

procedure reset_unit();
begin
  pc := 0;
  phase := NORMAL;
  undefine restart_vstart;
  rob_next := 0;
  rob_tag_next := 0;
  rob_count := 0;
  undefine rob_list;
  rob_merge := true;
  for s: slot_t do generation[s] := 0; end;
  mispredicts_left := 1;
  faults_left := 1;
  rt_kind := IDLE;
  undefine rt_rob;
  cmp_valid := false;
  undefine cmp_tag;
  undefine cmp_rob;
  undefine cmp_fault;
  undefine cmp_segment;
  for i: 0..IN_FLIGHT-1 do clear_entry(i); end;
  tag_next := 0;
  merge := true;
  for p: line_t do pages[p] := ABSENT; end;
  queue_count := 0;
  undefine queue;
  line_count := 0;
  undefine lines;
  out_valid := false;
  undefine out_line;
  for o: offset_t do clear_held(out_bytes[o]); end;
  for b: byte_t do l1_key[b] := 0; expected[b] := 0; end;
end;

-- program choice
ruleset middle: kind_t; base0: base_t; base1: base_t; config_merge: boolean do
  startstate "program"
  begin
    assume middle != NOTHING;
    assume middle = CONFIG | config_merge;
    program_kind[0] := STORE;
    program_base[0] := base0;
    program_kind[1] := middle;
    program_base[1] := base1;
    if middle = STORE then
      program_kind[2] := NOTHING;
      program_base[2] := 0;
    else
      program_kind[2] := STORE;
      program_base[2] := base1;
      program_base[1] := 0;
    endif;
    program_merge := config_merge;
    reset_unit();
  end;
end;

-- dispatch, accepted when a tag is free
rule "dispatch"
  pc < SLOT_COUNT & (phase != NORMAL | program_kind[pc] != NOTHING) &
  rt_kind != FLUSH & !table[slot_of(tag_next)].valid & rob_count < IN_FLIGHT
==>
var kind: kind_t; i: 0..IN_FLIGHT-1;
begin
  kind := program_kind[pc];
  if phase = RESTART_INVALIDATE then kind := INVALIDATE; endif;
  if phase = RESTART_STORE then kind := STORE; endif;

  if rob_tag_next != tag_next then error "dispatch tag differs from the unit's next tag"; endif;
  assert rob_count < IN_FLIGHT "rob list overflow";

  rob_list[rob_count].rob := rob_next;
  rob_list[rob_count].tag := rob_tag_next;
  rob_list[rob_count].kind := kind;
  rob_list[rob_count].slot := pc;
  rob_list[rob_count].phase := phase;
  rob_list[rob_count].done := false;
  rob_list[rob_count].fault := false;
  rob_list[rob_count].segment := SEGMENTS;
  rob_list[rob_count].retired := false;
  rob_list[rob_count].merge := program_merge;
  rob_count := rob_count + 1;

  i := slot_of(tag_next);
  table[i].valid := true;
  table[i].kind := kind;
  table[i].tag := tag_next;
  table[i].rob := rob_next;
  table[i].slot := pc;
  table[i].sequenced := kind = CONFIG | kind = FENCE;
  table[i].complete := false;
  table[i].retired := false;
  table[i].folded := false;
  if kind = CONFIG then table[i].merge := program_merge; endif;
  if kind = STORE then
    table[i].generation := generation[pc];
    table[i].vstart := (phase = RESTART_STORE) ? restart_vstart : 0;
    table[i].entered := 0;
    table[i].cut := SEGMENTS;
    for e: element_t do table[i].active[e] := false; end;
    for s := 0 to SEGMENTS-1 do table[i].faulted[s] := false; end;
    if generation[pc] < GENERATIONS-1 then generation[pc] := generation[pc] + 1; else generation[pc] := 0; endif;
  endif;

  rob_next := (rob_next + 1) % ROB_COUNT;
  rob_tag_next := (rob_tag_next + 1) % TAG_COUNT;
  tag_next := (tag_next + 1) % TAG_COUNT;
  if phase = RESTART_INVALIDATE then
    phase := RESTART_STORE;
  else
    phase := NORMAL;
    pc := pc + 1;
  endif;
end;

-- translation request for the next active element
rule "tlb request"
  sequencer_head() < IN_FLIGHT & !tlb_pending()
==>
var i: 0..IN_FLIGHT-1; e: element_t; p: line_t;
begin
  i := sequencer_head();
  if table[i].kind = STORE & table[i].entered < ELEMENTS & !older_invalidate_unretired(table[i].tag) then
    e := table[i].entered;
    if element_segment(e) >= table[i].vstart & element_segment(e) < table[i].cut then
      p := byte_line(element_byte(table[i].slot, e));
      if pages[p] = ABSENT then pages[p] := PENDING; endif;
    endif;
  endif;
end;

ruleset faulting: boolean do
  rule "tlb answer"
    tlb_pending() & (!faulting | faults_left > 0)
  ==>
  begin
    for p: line_t do
      if pages[p] = PENDING then
        if faulting then pages[p] := FAULTING; else pages[p] := MAPPED; endif;
      endif;
    end;
    if faulting then faults_left := 0; endif;
  end;
end;

-- element entry, in element order, field by field
rule "element entry"
  sequencer_head() < IN_FLIGHT & queue_count < QUEUE_SIZE
==>
var i: 0..IN_FLIGHT-1; e: element_t; s: segment_t; p: line_t; active: boolean;
begin
  i := sequencer_head();
  if table[i].kind = STORE then
    e := table[i].entered;
    s := element_segment(e);
    p := byte_line(element_byte(table[i].slot, e));
    active := s >= table[i].vstart & s < table[i].cut;
    if !active | pages[p] = MAPPED | pages[p] = FAULTING then
      if active & pages[p] = FAULTING then
        table[i].faulted[s] := true;
        if s < table[i].cut then table[i].cut := s; endif;
        active := false;
      endif;
      table[i].active[e] := active;
      queue[queue_count].tag := table[i].tag;
      queue[queue_count].id.slot := table[i].slot;
      queue[queue_count].id.generation := table[i].generation;
      queue[queue_count].id.element := e;
      queue[queue_count].mask := active;
      queue_count := queue_count + 1;
      table[i].entered := e + 1;
      if e + 1 = ELEMENTS then table[i].sequenced := true; endif;
    endif;
  endif;
end;

-- translation invalidate, in order at the sequencer
rule "invalidate"
  sequencer_head() < IN_FLIGHT & !tlb_pending()
==>
var i: 0..IN_FLIGHT-1;
begin
  i := sequencer_head();
  if table[i].kind = INVALIDATE then
    for p: line_t do pages[p] := ABSENT; end;
    table[i].sequenced := true;
  endif;
end;

-- completion register
rule "completion load"
  !cmp_valid
==>
var chosen: 0..IN_FLIGHT;
begin
  chosen := IN_FLIGHT;
  for i := 0 to IN_FLIGHT-1 do
    if chosen = IN_FLIGHT & table[i].valid & !table[i].complete then
      switch table[i].kind
      case STORE:
        if table[i].sequenced then chosen := i; endif;
      case CONFIG:
        chosen := i;
      case INVALIDATE:
        if table[i].sequenced then chosen := i; endif;
      case FENCE:
        if !older_store_live(table[i].tag) & coalescer_idle() then chosen := i; endif;
      endswitch;
    endif;
  end;
  if chosen < IN_FLIGHT then
    cmp_valid := true;
    cmp_tag := table[chosen].tag;
    cmp_rob := table[chosen].rob;
    cmp_fault := false;
    cmp_segment := SEGMENTS;
    if table[chosen].kind = STORE then
      assert table[chosen].entered = ELEMENTS "store completes before its last field";
      cmp_segment := table[chosen].cut;
      cmp_fault := table[chosen].cut < SEGMENTS;
      assert cmp_segment = lowest_fault(chosen) "reported segment is not the lowest fault";
      for e: element_t do
        if element_segment(e) >= table[chosen].vstart & element_segment(e) < table[chosen].cut then
          assert table[chosen].active[e] "element below the cut is not written";
        endif;
      end;
    endif;
    if table[chosen].kind = FENCE then
      for b: byte_t do
        if l1_value(b) != expected[b] then error "fence completes before an older store is in the L1"; endif;
      end;
    endif;
    table[chosen].complete := true;
  endif;
end;

rule "completion transfer"
  cmp_valid
==>
var found: boolean; i: 0..IN_FLIGHT-1;
begin
  found := false;
  for n := 0 to IN_FLIGHT-1 do
    if n < rob_count & !found then
      if rob_list[n].rob = cmp_rob then found := true; i := n; endif;
    endif;
  end;
  if found then
    if rob_list[i].done then error "second completion"; endif;
    rob_list[i].done := true;
    rob_list[i].fault := cmp_fault;
    rob_list[i].segment := cmp_segment;
  elsif !(rt_kind = FLUSH & rob_at_or_after(cmp_rob, rt_rob)) then
    error "completion for an instruction the reorder buffer does not hold";
  endif;
  cmp_valid := false;
  for n: 0..IN_FLIGHT-1 do
    if table[n].valid & table[n].tag = cmp_tag then fold(n); endif;
  end;
  undefine cmp_tag;
  undefine cmp_rob;
  undefine cmp_fault;
  undefine cmp_segment;
  free_all();
end;

-- reorder buffer: retire in order, a store may retire before its completion
rule "rob retire"
  rt_kind = IDLE & rob_count > 0
==>
var n: 0..IN_FLIGHT-1; ok: boolean;
begin
  ok := false;
  for i := IN_FLIGHT-1 to 0 by -1 do
    if i < rob_count & !rob_list[i].retired then n := i; ok := true; endif;
  end;
  if ok then
    for i := 0 to IN_FLIGHT-1 do
      if i < n & !rob_list[i].done then ok := false; endif;
    end;
    if rob_list[n].kind != STORE & !rob_list[n].done then ok := false; endif;
    for i := 0 to IN_FLIGHT-1 do
      if i < n & rob_list[i].fault then ok := false; endif;
    end;
  endif;
  if ok then
    rob_list[n].retired := true;
    if rob_list[n].kind = CONFIG then rob_merge := rob_list[n].merge; endif;
    rt_kind := RETIRE;
    rt_rob := rob_list[n].rob;
  endif;
end;

rule "rob release"
  rob_count > 0 & rob_list[0].retired & rob_list[0].done & !rob_list[0].fault
==>
begin
  drop_rob_head();
end;

-- a faulting store is retired first, then the next instruction is flushed
rule "rob fault flush"
  rt_kind = IDLE & rob_count > 0 & rob_list[0].retired & rob_list[0].done & rob_list[0].fault
==>
begin
  rt_kind := FLUSH;
  rt_rob := (rob_list[0].rob + 1) % ROB_COUNT;
  pc := rob_list[0].slot;
  phase := RESTART_INVALIDATE;
  restart_vstart := rob_list[0].segment;
  rob_next := rt_rob;
  rob_tag_next := (rob_list[0].tag + 1) % TAG_COUNT;
  while rob_count > 0 do drop_rob_head(); end;
end;

ruleset n: 0..IN_FLIGHT-1 do
  rule "rob mispredict flush"
    rt_kind = IDLE & mispredicts_left > 0 & n < rob_count &
    !rob_list[n].retired & rob_list[n].phase = NORMAL
  ==>
  begin
    mispredicts_left := 0;
    rt_kind := FLUSH;
    rt_rob := rob_list[n].rob;
    pc := rob_list[n].slot;
    phase := NORMAL;
    rob_next := rob_list[n].rob;
    rob_tag_next := rob_list[n].tag;
    while rob_count > n do
      undefine rob_list[rob_count-1];
      rob_count := rob_count - 1;
    end;
  end;
end;

-- retire and flush at the unit
rule "unit retire"
  rt_kind = RETIRE
==>
var n: 0..IN_FLIGHT; 
begin
  n := IN_FLIGHT;
  for i := 0 to IN_FLIGHT-1 do
    if table[i].valid & !table[i].retired then
      if n = IN_FLIGHT then
        n := i;
      elsif older(table[i].tag, table[n].tag) then
        n := i;
      endif;
    endif;
  end;
  if n = IN_FLIGHT then error "retire with nothing to retire"; endif;
  if table[n].rob != rt_rob then error "retire names another micro-op"; endif;
  table[n].retired := true;
  fold(n);
  rt_kind := IDLE;
  undefine rt_rob;
  free_all();
end;

rule "unit flush"
  rt_kind = FLUSH
==>
var oldest_flushed: tag_t; any: boolean; kept: 0..QUEUE_SIZE;
begin
  any := false;
  for i: 0..IN_FLIGHT-1 do
    if table[i].valid & !table[i].retired & rob_at_or_after(table[i].rob, rt_rob) then
      if !any then
        oldest_flushed := table[i].tag;
        any := true;
      elsif older(table[i].tag, oldest_flushed) then
        oldest_flushed := table[i].tag;
      endif;
    endif;
  end;

  if any then
    kept := 0;
    for q := 0 to QUEUE_SIZE-1 do
      if q < queue_count then
        if (queue[q].tag - oldest_flushed + TAG_COUNT) % TAG_COUNT <
           (tag_next - oldest_flushed + TAG_COUNT) % TAG_COUNT then
          undefine queue[q];
        else
          queue[kept] := queue[q];
          if kept != q then undefine queue[q]; endif;
          kept := kept + 1;
        endif;
      endif;
    end;
    queue_count := kept;
    if cmp_valid & (cmp_tag - oldest_flushed + TAG_COUNT) % TAG_COUNT <
                   (tag_next - oldest_flushed + TAG_COUNT) % TAG_COUNT then
      cmp_valid := false;
      undefine cmp_tag;
      undefine cmp_rob;
      undefine cmp_fault;
      undefine cmp_segment;
    endif;
    for i: 0..IN_FLIGHT-1 do
      if table[i].valid & !table[i].retired & rob_at_or_after(table[i].rob, rt_rob) then
        clear_entry(i);
      endif;
    end;
    tag_next := oldest_flushed;
  endif;
  rt_kind := IDLE;
  undefine rt_rob;
  free_all();
end;

-- drain: retired entries in order, held behind an older open fence
rule "drain"
  queue_count > 0
==>
var t: tag_t; i: 0..IN_FLIGHT-1; b: byte_t; n: 0..OPEN_LINES; id: element_id;
begin
  t := queue[0].tag;
  i := slot_of(t);
  if !table[i].valid | table[i].tag != t then error "queue entry without a store"; endif;
  if table[i].retired & !older_fence_open(t) then
    id := queue[0].id;
    if !queue[0].mask then
      drop_queue_head();
      free_all();
    else
      b := element_byte(id.slot, id.element);
      n := OPEN_LINES;
      for l := 0 to OPEN_LINES-1 do
        if l < line_count & lines[l].line = byte_line(b) then n := l; endif;
      end;
      if n < OPEN_LINES then
        if !lines[n].closed then
          lines[n].bytes[b % LINE_BYTES].valid := true;
          lines[n].bytes[b % LINE_BYTES].id := id;
          lines[n].closed := !merge;
          drop_queue_head();
          free_all();
        endif;
      elsif line_count < OPEN_LINES then
        lines[line_count].line := byte_line(b);
        lines[line_count].closed := !merge;
        for o: offset_t do clear_held(lines[line_count].bytes[o]); end;
        lines[line_count].bytes[b % LINE_BYTES].valid := true;
        lines[line_count].bytes[b % LINE_BYTES].id := id;
        line_count := line_count + 1;
        drop_queue_head();
        free_all();
      endif;
    endif;
  endif;
end;

-- write-out; the idle timer can expire at any time, so any line may go
ruleset l: 0..OPEN_LINES-1 do
  rule "write out"
    l < line_count & !out_valid
  ==>
  begin
    out_valid := true;
    out_line := lines[l].line;
    out_bytes := lines[l].bytes;
    drop_line(l);
  end;
end;

rule "l1 accept"
  out_valid
==>
var b: byte_t;
begin
  for o: offset_t do
    if out_bytes[o].valid then
      b := out_line * LINE_BYTES + o;
      if id_key(out_bytes[o].id) <= l1_key[b] then error "older store overwrites a younger one in the L1"; endif;
      l1_key[b] := id_key(out_bytes[o].id);
    endif;
  end;
  out_valid := false;
  undefine out_line;
  for o: offset_t do clear_held(out_bytes[o]); end;
  free_all();
end;

-- load query: a load placed just before an unretired micro-op, or after all
-- of them, reads the L1 in the cycle its clear answer is formed
function load_safe(a: byte_t; place: 0..IN_FLIGHT): boolean;
var load_tag: tag_t; oldest: tag_t; replay: boolean; image: value_t;
begin
  if place < IN_FLIGHT then
    if !table[place].valid | table[place].retired then return true; endif;
    load_tag := table[place].tag;
  else
    load_tag := tag_next;
  endif;
  oldest := oldest_tag();

  replay := false;
  for q := 0 to QUEUE_SIZE-1 do
    if q < queue_count then
      if queue[q].mask & element_byte(queue[q].id.slot, queue[q].id.element) = a &
         age(queue[q].tag, oldest) < age(load_tag, oldest) then
        replay := true;
      endif;
    endif;
  end;
  for i: 0..IN_FLIGHT-1 do
    if table[i].valid & table[i].kind = STORE & !table[i].sequenced & age(table[i].tag, oldest) < age(load_tag, oldest) then
      replay := true;
    endif;
  end;
  for l := 0 to OPEN_LINES-1 do
    if l < line_count & lines[l].line = byte_line(a) then replay := true; endif;
  end;
  if out_valid & out_line = byte_line(a) then replay := true; endif;
  if replay then return true; endif;

  image := expected[a];
  for step := 0 to IN_FLIGHT-1 do
    for i: 0..IN_FLIGHT-1 do
      if table[i].valid & !table[i].folded & table[i].kind = STORE &
         age(table[i].tag, oldest) = step & step < age(load_tag, oldest) then
        for e: element_t do
          if table[i].active[e] & element_byte(table[i].slot, e) = a then image := table[i].slot + 1; endif;
        end;
      endif;
    end;
  end;
  return l1_value(a) = image;
end;

invariant "load answered clear only with no older byte pending"
  forall a: byte_t do forall place: 0..IN_FLIGHT do load_safe(a, place) end end;

-- end of program: check the image, then run it again
rule "program end"
  (pc = SLOT_COUNT | (phase = NORMAL & program_kind[pc] = NOTHING)) &
  rob_count = 0 & rt_kind = IDLE & !cmp_valid & live_count() = 0 & queue_count = 0 & coalescer_idle()
==>
begin
  for b: byte_t do
    if l1_value(b) != expected[b] then error "L1 image differs from the program image"; endif;
  end;
  if merge != rob_merge then error "configuration in force is not the last retired one"; endif;
  reset_unit();
end;

-- ownership: no element is held in two places at once
function id_number(id: element_id): 0..SLOT_COUNT*GENERATIONS*ELEMENTS-1;
begin
  return (id.slot * GENERATIONS + id.generation) * ELEMENTS + id.element;
end;

function holder_id(h: 0..7): 0..SLOT_COUNT*GENERATIONS*ELEMENTS-1;
begin
  if h < 2 then return id_number(queue[h].id); endif;
  if h < 6 then return id_number(lines[(h - 2) / 2].bytes[h % 2].id); endif;
  return id_number(out_bytes[h - 6].id);
end;

function holds(h: 0..7): boolean;
begin
  if h < 2 then return h < queue_count; endif;
  if h < 6 then return (h - 2) / 2 < line_count & lines[(h - 2) / 2].bytes[h % 2].valid; endif;
  return out_valid & out_bytes[h - 6].valid;
end;

invariant "ownership"
  forall h: 0..7 do forall k: 0..7 do
    (h < k & holds(h) & holds(k)) -> holder_id(h) != holder_id(k)
  end end;

invariant "unretired entries stay in the queue"
  forall i: 0..IN_FLIGHT-1 do
    (table[i].valid & table[i].kind = STORE & !table[i].retired) ->
      forall e: element_t do
        (e < table[i].entered) =
          exists q: 0..QUEUE_SIZE-1 do q < queue_count & queue[q].tag = table[i].tag & queue[q].id.element = e end
      end
  end;

invariant "one open line per address"
  forall l: 0..OPEN_LINES-1 do forall m: 0..OPEN_LINES-1 do
    (l < m & m < line_count) -> lines[l].line != lines[m].line
  end end;

invariant "queue in tag order"
  forall q: 0..QUEUE_SIZE-1 do
    (q + 1 < queue_count) -> !older(queue[q+1].tag, queue[q].tag)
  end;
