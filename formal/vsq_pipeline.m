-- one rule per clock edge; the rule's parameters are the inputs sampled at
-- that edge.  smallest colliding size: three one-element stores, tags
-- with one index bit and a wrap bit, two queue entries in two banks, two
-- open lines of two columns over two line addresses, a two-line mask
-- buffer and a two-deep L1 history.  dispatch is taken as soon as a tag is
-- free, to keep the run short

const
  TAG_COUNT: 4;
  IN_FLIGHT: 2;
  STORES: 3;
  ELEMENTS: 1;
  QUEUE_SIZE: 2;
  SLOTS: 2;
  LINES: 2;
  COLUMNS: 2;
  BUFFER: 2;

type
  tag_t: 0..TAG_COUNT-1;
  store_t: 0..STORES-1;
  element_t: 0..ELEMENTS-1;
  entry_t: 0..QUEUE_SIZE-1;
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  column_t: 0..COLUMNS-1;
  mask_t: 0..(1 << COLUMNS) - 1;
  target_t: 0..LINES*COLUMNS-1;
  where_t: enum { NOWHERE, BUSY, QUEUED, PIPE, OPEN, OUTPUT, HISTORY1, HISTORY2, SERVED };

  element_record: record
    where: where_t;
    line: line_t;
    column: column_t;
    slot: slot_t;
  end;

  store_record: record
    dispatched: boolean;
    freed: boolean;
    retired: boolean;
    allocated: 0..ELEMENTS;
  end;

  queue_entry: record
    store: store_t;
    element: element_t;
  end;

  pipe_item: record
    valid: boolean;
    store: store_t;
    element: element_t;
    slot: slot_t;
  end;

  line_tag: record
    valid: boolean;
    line: line_t;
  end;

  buffer_entry: record
    valid: boolean;
    slot: slot_t;
    mask: mask_t;
  end;

  allocation: record
    valid: boolean;
    slot: slot_t;
    line: line_t;
  end;

  l1_item: record
    valid: boolean;
    line: line_t;
  end;

var
  stores: array [store_t] of store_record;
  elements: array [store_t] of array [element_t] of element_record;
  busy: array [0..IN_FLIGHT-1] of boolean;

  queue_head: entry_t;
  queue_count: 0..QUEUE_SIZE;
  queue: array [entry_t] of queue_entry;

  pipe: array [0..1] of pipe_item;
  tags: array [slot_t] of line_tag;
  allocated: array [0..1] of allocation;
  buffer: array [0..BUFFER-1] of buffer_entry;
  rows: array [slot_t] of mask_t;
  row_written: array [slot_t] of boolean;

  out_valid: boolean;
  out_line: line_t;
  out_mask: mask_t;
  history: array [1..2] of l1_item;

function store_tag(s: store_t): tag_t;
begin
  return s % TAG_COUNT;
end;

function next_tag(): tag_t;
var n: 0..STORES;
begin
  n := 0;
  for s: store_t do
    if stores[s].dispatched then n := n + 1; endif;
  end;
  return n % TAG_COUNT;
end;

function live(s: store_t): boolean;
begin
  return stores[s].dispatched & !stores[s].freed;
end;

function oldest_tag(): tag_t;
begin
  for s := 0 to STORES-1 do
    if live(s) then return store_tag(s); endif;
  end;
  return next_tag();
end;

function age(t: tag_t; oldest: tag_t): tag_t;
begin
  return (t - oldest + TAG_COUNT) % TAG_COUNT;
end;

function bit(c: column_t): mask_t;
begin
  return 1 << c;
end;

function has_bit(m: mask_t; c: column_t): boolean;
begin
  return (m / (1 << c)) % 2 = 1;
end;

function merge_mask(a: mask_t; b: mask_t): mask_t;
var m: mask_t;
begin
  m := 0;
  for c: column_t do
    if has_bit(a, c) | has_bit(b, c) then m := m + bit(c); endif;
  end;
  return m;
end;

function entry_at(n: 0..QUEUE_SIZE-1): entry_t;
begin
  return (queue_head + n) % QUEUE_SIZE;
end;

function buffer_find(slot: slot_t): 0..BUFFER;
begin
  for b := 0 to BUFFER-1 do
    if buffer[b].valid & buffer[b].slot = slot then return b; endif;
  end;
  return BUFFER;
end;

-- combined mask: buffer bits already hold the row read back on re-entry
function line_mask(slot: slot_t): mask_t;
begin
  if buffer_find(slot) < BUFFER then return buffer[buffer_find(slot)].mask; endif;
  return rows[slot];
end;

-- load search: replay for an older store byte anywhere in the search view
function replay(load_tag: tag_t; line: line_t; column: column_t): boolean;
var oldest: tag_t; e: queue_entry;
begin
  oldest := oldest_tag();
  for n := 0 to QUEUE_SIZE-1 do
    if n < queue_count then
      e := queue[entry_at(n)];
      if elements[e.store][e.element].line = line & elements[e.store][e.element].column = column &
         age(store_tag(e.store), oldest) < age(load_tag, oldest) then
        return true;
      endif;
    endif;
  end;
  for p := 0 to 1 do
    if pipe[p].valid & elements[pipe[p].store][pipe[p].element].line = line then return true; endif;
  end;
  for l: slot_t do
    if tags[l].valid & tags[l].line = line then return true; endif;
  end;
  if out_valid & out_line = line then return true; endif;
  for h := 1 to 2 do
    if history[h].valid & history[h].line = line then return true; endif;
  end;
  return false;
end;

function busy_replay(load_tag: tag_t): boolean;
var oldest: tag_t;
begin
  oldest := oldest_tag();
  for s: store_t do
    if live(s) & busy[store_tag(s) % IN_FLIGHT] & age(store_tag(s), oldest) < age(load_tag, oldest) then
      return true;
    endif;
  end;
  return false;
end;

-- a load sits in program order just before store position, so it carries
-- that store's tag; the ghost order is the program's, not the tag compare
function visible_to(position: 0..STORES): boolean;
var load_tag: tag_t;
begin
  load_tag := position % TAG_COUNT;
  for s: store_t do
    if stores[s].dispatched then
      if s < position then
        for e: element_t do
          switch elements[s][e].where
          case BUSY:
            if !busy_replay(load_tag) then return false; endif;
          case QUEUED, PIPE, OPEN, OUTPUT, HISTORY1, HISTORY2:
            if !replay(load_tag, elements[s][e].line, elements[s][e].column) then return false; endif;
          else
          endswitch;
        end;
      endif;
    endif;
  end;
  return true;
end;

function first_undispatched(): store_t;
begin
  for n := 0 to STORES-1 do
    if !stores[n].dispatched then return n; endif;
  end;
  return STORES - 1;
end;

function can_dispatch(): boolean;
var d: store_t;
begin
  d := first_undispatched();
  if stores[d].dispatched then return false; endif;
  if d >= IN_FLIGHT then return stores[d - IN_FLIGHT].freed; endif;
  return true;
end;

function can_retire(): boolean;
begin
  return exists n: store_t do live(n) & !stores[n].retired end;
end;

function waiting_elements(): 0..STORES*ELEMENTS;
var n: 0..STORES*ELEMENTS;
begin
  n := 0;
  for s: store_t do
    if live(s) then n := n + ELEMENTS - stores[s].allocated; endif;
  end;
  return n;
end;

procedure reset_state();
begin
  for s: store_t do
    stores[s].dispatched := false;
    stores[s].freed := false;
    stores[s].retired := false;
    stores[s].allocated := 0;
    for e: element_t do
      elements[s][e].where := NOWHERE;
      undefine elements[s][e].line;
      undefine elements[s][e].column;
      undefine elements[s][e].slot;
    end;
  end;
  for i: 0..IN_FLIGHT-1 do busy[i] := false; end;
  queue_head := 0;
  queue_count := 0;
  undefine queue;
  for p: 0..1 do
    pipe[p].valid := false;
    undefine pipe[p].store;
    undefine pipe[p].element;
    undefine pipe[p].slot;
    allocated[p].valid := false;
    undefine allocated[p].slot;
    undefine allocated[p].line;
  end;
  for l: slot_t do
    tags[l].valid := false;
    undefine tags[l].line;
    undefine rows[l];
    row_written[l] := false;
  end;
  for b: 0..BUFFER-1 do
    buffer[b].valid := false;
    undefine buffer[b].slot;
    undefine buffer[b].mask;
  end;
  out_valid := false;
  undefine out_line;
  undefine out_mask;
  for h: 1..2 do
    history[h].valid := false;
    undefine history[h].line;
  end;
end;

startstate "reset"
begin
  reset_state();
end;

-- one clock edge
ruleset allocate: 0..2; target0: target_t; target1: target_t;
        retire: boolean; l1_ready: boolean; idle_slot: 0..2*SLOTS do
  rule "edge"
    (allocate >= 1 | target0 = 0) & (allocate = 2 | target1 = 0) &
    (!retire | can_retire()) &
    (allocate = 0 | (QUEUE_SIZE - queue_count >= 2 & allocate <= waiting_elements()))
  ==>
  var
    s: store_t;
    d: store_t;
    free_slot: array [slot_t] of boolean;
    take: array [0..1] of boolean;
    item: array [0..1] of queue_entry;
    item_slot: array [0..1] of slot_t;
    item_new: array [0..1] of boolean;
    new_lines: 0..2;
    free_entries: 0..BUFFER;
    evict: 0..BUFFER;
    hit: boolean;
    ok: boolean;
    wo: 0..SLOTS;
    wo_take: boolean;
    accept: boolean;
    accepted_line: line_t;
    next_pipe: array [0..1] of pipe_item;
    next_allocated: array [0..1] of allocation;
    count: 0..2;
    target: target_t;
    position: entry_t;
    found: 0..BUFFER;
    evicted: boolean;
  begin
    d := first_undispatched();

    -- drain stage: head entries of retired stores
    for p := 0 to 1 do
      take[p] := false;
      if p < queue_count then
        item[p] := queue[entry_at(p)];
        take[p] := stores[item[p].store].retired;
      endif;
    end;
    if !take[0] then take[1] := false; endif;

    -- tag search against the tags and last cycle's allocations
    for l: slot_t do
      free_slot[l] := !tags[l].valid;
    end;
    for a := 0 to 1 do
      if allocated[a].valid then free_slot[allocated[a].slot] := false; endif;
    end;
    for p := 0 to 1 do
      if take[p] then
        hit := false;
        for l: slot_t do
          if !hit & tags[l].valid & tags[l].line = elements[item[p].store][item[p].element].line then
            hit := true;
            item_slot[p] := l;
          endif;
        end;
        for a := 0 to 1 do
          if !hit & allocated[a].valid & allocated[a].line = elements[item[p].store][item[p].element].line then
            hit := true;
            item_slot[p] := allocated[a].slot;
          endif;
        end;
        if !hit & p = 1 & elements[item[0].store][item[0].element].line = elements[item[1].store][item[1].element].line then
          hit := true;
          item_slot[1] := item_slot[0];
        endif;
        item_new[p] := !hit;
        if !hit then
          ok := false;
          for l: slot_t do
            if !ok & free_slot[l] then ok := true; item_slot[p] := l; free_slot[l] := false; endif;
          end;
          if !ok then
            take[p] := false;
            if p = 0 then take[1] := false; endif;
          endif;
        endif;
      endif;
    end;

    -- column conflict: one write per column macro unless the same word
    if take[1] then
      if elements[item[0].store][item[0].element].column = elements[item[1].store][item[1].element].column &
         item_slot[0] != item_slot[1] then
        take[1] := false;
      endif;
    endif;

    -- mask buffer: at most one row leaves per cycle
    if take[1] then
      new_lines := 0;
      if buffer_find(item_slot[0]) = BUFFER then new_lines := new_lines + 1; endif;
      if item_slot[1] != item_slot[0] & buffer_find(item_slot[1]) = BUFFER then new_lines := new_lines + 1; endif;
      free_entries := 0;
      evict := 0;
      for b := 0 to BUFFER-1 do
        if !buffer[b].valid then
          free_entries := free_entries + 1;
        elsif buffer[b].slot != item_slot[0] & buffer[b].slot != item_slot[1] & evict = 0 then
          evict := 1;
        endif;
      end;
      if new_lines > free_entries + evict then take[1] := false; endif;
    endif;

    -- write-out choice: full line, or idle or load hit in slot idle_slot
    wo := SLOTS;
    for l: slot_t do
      if wo = SLOTS & tags[l].valid & (line_mask(l) = (1 << COLUMNS) - 1 | l = idle_slot) then
        ok := true;
        for p := 0 to 1 do
          if pipe[p].valid & pipe[p].slot = l then ok := false; endif;
          if take[p] & item_slot[p] = l then ok := false; endif;
        end;
        if ok then wo := l; endif;
      endif;
    end;
    wo_take := wo < SLOTS & (!out_valid | l1_ready);
    accept := out_valid & l1_ready;

    -- L1 accept and history
    if accept then
      accepted_line := out_line;
      for s2: store_t do
        for e: element_t do
          if elements[s2][e].where = OUTPUT then
            if elements[s2][e].line != out_line then error "output register holds a byte of another line"; endif;
            if !has_bit(out_mask, elements[s2][e].column) then error "L1 mask misses a written byte"; endif;
          endif;
        end;
      end;
      for c: column_t do
        if has_bit(out_mask, c) then
          ok := false;
          for s2: store_t do
            for e: element_t do
              if elements[s2][e].where = OUTPUT & elements[s2][e].column = c then ok := true; endif;
            end;
          end;
          if !ok then error "L1 mask sets a byte never written"; endif;
        endif;
      end;
    endif;
    for s2: store_t do
      for e: element_t do
        switch elements[s2][e].where
        case HISTORY2:
          elements[s2][e].where := SERVED;
          undefine elements[s2][e].line;
          undefine elements[s2][e].column;
        case HISTORY1:
          elements[s2][e].where := HISTORY2;
        case OUTPUT:
          if accept then elements[s2][e].where := HISTORY1; endif;
        else
        endswitch;
      end;
    end;
    history[2] := history[1];
    history[1].valid := accept;
    if accept then history[1].line := accepted_line; else undefine history[1].line; endif;

    -- output register
    if accept then
      out_valid := false;
      undefine out_line;
      undefine out_mask;
    endif;
    if wo_take then
      out_valid := true;
      out_line := tags[wo].line;
      out_mask := line_mask(wo);
      for s2: store_t do
        for e: element_t do
          if elements[s2][e].where = OPEN & elements[s2][e].slot = wo then
            elements[s2][e].where := OUTPUT;
            undefine elements[s2][e].slot;
          endif;
        end;
      end;
      tags[wo].valid := false;
      undefine tags[wo].line;
      found := buffer_find(wo);
      if found < BUFFER then
        buffer[found].valid := false;
        undefine buffer[found].slot;
        undefine buffer[found].mask;
      endif;
      undefine rows[wo];
      row_written[wo] := false;
    endif;

    -- pipe register writes the column macros; allocations reach the tags
    for p := 0 to 1 do
      if pipe[p].valid then
        elements[pipe[p].store][pipe[p].element].where := OPEN;
        elements[pipe[p].store][pipe[p].element].slot := pipe[p].slot;
      endif;
    end;
    for a := 0 to 1 do
      if allocated[a].valid then
        tags[allocated[a].slot].valid := true;
        tags[allocated[a].slot].line := allocated[a].line;
      endif;
    end;

    -- drained elements enter the pipe register and the mask buffer
    evicted := false;
    for p := 0 to 1 do
      next_pipe[p].valid := take[p];
      next_allocated[p].valid := false;
      undefine next_allocated[p].slot;
      undefine next_allocated[p].line;
      if take[p] then
        next_pipe[p].store := item[p].store;
        next_pipe[p].element := item[p].element;
        next_pipe[p].slot := item_slot[p];
        elements[item[p].store][item[p].element].where := PIPE;
        if item_new[p] then
          next_allocated[p].valid := true;
          next_allocated[p].slot := item_slot[p];
          next_allocated[p].line := elements[item[p].store][item[p].element].line;
          row_written[item_slot[p]] := false;
          undefine rows[item_slot[p]];
        endif;

        found := buffer_find(item_slot[p]);
        if found = BUFFER then
          evict := BUFFER;
          for b := 0 to BUFFER-1 do
            if evict = BUFFER & !buffer[b].valid then evict := b; endif;
          end;
          if evict = BUFFER then
            for b := 0 to BUFFER-1 do
              if evict = BUFFER & buffer[b].slot != item_slot[0] & (!take[1] | buffer[b].slot != item_slot[1]) then
                evict := b;
              endif;
            end;
            assert evict < BUFFER "mask buffer has no line to release";
            assert !evicted "two mask rows written in one cycle";
            evicted := true;
            rows[buffer[evict].slot] := buffer[evict].mask;
            row_written[buffer[evict].slot] := true;
          endif;
          buffer[evict].valid := true;
          buffer[evict].slot := item_slot[p];
          if row_written[item_slot[p]] then
            buffer[evict].mask := merge_mask(rows[item_slot[p]], bit(elements[item[p].store][item[p].element].column));
          else
            buffer[evict].mask := bit(elements[item[p].store][item[p].element].column);
          endif;
        else
          buffer[found].mask := merge_mask(buffer[found].mask, bit(elements[item[p].store][item[p].element].column));
        endif;
      else
        undefine next_pipe[p].store;
        undefine next_pipe[p].element;
        undefine next_pipe[p].slot;
      endif;
    end;
    pipe := next_pipe;
    allocated := next_allocated;

    -- an idle buffer line may also leave when no other row is written
    if idle_slot >= SLOTS & idle_slot < 2*SLOTS & !evicted then
      found := buffer_find(idle_slot - SLOTS);
      ok := found < BUFFER;
      for p := 0 to 1 do
        if take[p] & item_slot[p] = idle_slot - SLOTS then ok := false; endif;
      end;
      if ok then
        rows[buffer[found].slot] := buffer[found].mask;
        row_written[buffer[found].slot] := true;
        buffer[found].valid := false;
        undefine buffer[found].slot;
        undefine buffer[found].mask;
      endif;
    endif;

    -- drain, one entry from each bank
    if take[0] & take[1] then
      if entry_at(0) % 2 = entry_at(1) % 2 then error "two drains from one bank"; endif;
    endif;
    for p := 0 to 1 do
      if take[p] then
        undefine queue[queue_head];
        queue_head := (queue_head + 1) % QUEUE_SIZE;
        queue_count := queue_count - 1;
      endif;
    end;

    -- allocation, two a cycle in order, into the oldest busy store
    count := 0;
    for n := 0 to STORES-1 do
      if count < allocate & live(n) & stores[n].allocated < ELEMENTS then
        while count < allocate & stores[n].allocated < ELEMENTS & queue_count < QUEUE_SIZE do
          if count = 0 then target := target0; else target := target1; endif;
          position := entry_at(queue_count);
          if count = 1 & position % 2 = entry_at(queue_count - 1) % 2 then error "two allocations in one bank"; endif;
          queue[position].store := n;
          queue[position].element := stores[n].allocated;
          elements[n][stores[n].allocated].where := QUEUED;
          elements[n][stores[n].allocated].line := target / COLUMNS;
          elements[n][stores[n].allocated].column := target % COLUMNS;
          stores[n].allocated := stores[n].allocated + 1;
          queue_count := queue_count + 1;
          count := count + 1;
        end;
        if stores[n].allocated = ELEMENTS then busy[store_tag(n) % IN_FLIGHT] := false; endif;
      endif;
    end;
    assert count = allocate "allocation lost an element";

    -- retire, in order, possibly before the last element is allocated
    if retire then
      ok := false;
      for n := STORES-1 to 0 by -1 do
        if live(n) & !stores[n].retired then s := n; ok := true; endif;
      end;
      stores[s].retired := true;
    endif;

    -- free tags of retired stores that left the queue
    for n: store_t do
      if live(n) & stores[n].retired & stores[n].allocated = ELEMENTS then
        ok := true;
        for i := 0 to QUEUE_SIZE-1 do
          if i < queue_count & queue[entry_at(i)].store = n then ok := false; endif;
        end;
        if ok then stores[n].freed := true; endif;
      endif;
    end;

    -- dispatch as soon as a tag is free, busy from the accepting edge
    if can_dispatch() then
      stores[d].dispatched := true;
      busy[store_tag(d) % IN_FLIGHT] := true;
      for e: element_t do elements[d][e].where := BUSY; end;
    endif;

    -- end of program
    if forall n: store_t do stores[n].freed end &
       forall n: store_t do forall e: element_t do elements[n][e].where = SERVED end end then
      reset_state();
    endif;
  end;
end;

invariant "every older store byte is visible to the load search"
  forall position: 0..STORES do
    ((position < STORES & live(position) & !stores[position].retired) |
     (position = STORES | !stores[position].dispatched) &
       forall n: store_t do n < position -> stores[n].dispatched end)
      -> visible_to(position)
  end;

invariant "one open line per address"
  forall a: slot_t do forall b: slot_t do
    (a < b & tags[a].valid & tags[b].valid) -> tags[a].line != tags[b].line
  end end &
  forall a: 0..1 do forall l: slot_t do
    (allocated[a].valid & tags[l].valid) -> tags[l].line != allocated[a].line
  end end;

invariant "mask buffer holds open lines only"
  forall b: 0..BUFFER-1 do
    buffer[b].valid -> (tags[buffer[b].slot].valid |
      exists a: 0..1 do allocated[a].valid & allocated[a].slot = buffer[b].slot end)
  end;
