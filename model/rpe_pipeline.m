-- Issue pipeline of the page-ordering protocol, one firing of "cycle" per core clock

const
  QUEUES: 2;
  SLOTS: 2;
  PAGE_RECORDS: 2;
  TRACKER_DEPTH: 2;
  LAUNCH_ENTRIES: 2;
  LAUNCH_RECORDS: 3;
  READ_DEPTH: 2;
  B_DONE_DELAY: 2;

  -- checking switches
  TRACKER_COMPARE: true;
  READ_CLOSED_PAGE: false;
  RING_WRITE_WHEN_BUSY: false;
  FABRIC_ORDER: true;

type
  queue_t: 0..QUEUES - 1;
  slot_t: 0..SLOTS - 1;
  entry_t: 0..TRACKER_DEPTH - 1;
  records_t: 0..PAGE_RECORDS;
  launch_records_t: 0..LAUNCH_RECORDS;

  -- record numbers count from the next record of the queue due on the fill port
  sequence_t: -SLOTS * PAGE_RECORDS..SLOTS * PAGE_RECORDS;

  page_t: record
    queue: queue_t;
    slot: slot_t;
  end;

  state_t: enum { FREE, OPEN, CLOSED, WRITING, RESIDENT, READING };

  descriptor_t: record
    state: state_t;
    records: records_t;
    requested: records_t;
    first: sequence_t;
  end;

  ring_t: record
    write_slot: slot_t;
    read_slot: slot_t;
    release_slot: slot_t;
    pages: 0..SLOTS;
    spilled: sequence_t;
  end;

  entry_record_t: record
    page: page_t;
    first: sequence_t;
  end;

  read_t: record
    page: page_t;
    offset: records_t;
    records: records_t;
    last: boolean;
  end;

  launch_t: record
    queue: queue_t;
    records: launch_records_t;
  end;

  memory_t: record
    first: sequence_t;
    torn: boolean;
  end;

var
  -- descriptor manager
  descriptor: array [queue_t] of array [slot_t] of descriptor_t;
  ring: array [queue_t] of ring_t;
  ring_reset: boolean;
  launches: array [0..LAUNCH_ENTRIES - 1] of launch_t;
  launch_count: 0..LAUNCH_ENTRIES;
  prefetch_launch: 0..LAUNCH_ENTRIES;
  prefetch_records: launch_records_t;
  fill_records: launch_records_t;

  -- writeback and tracker
  close_order: array [0..QUEUES * SLOTS - 1] of page_t;
  close_count: 0..QUEUES * SLOTS;
  -- Tracker entries are kept in allocation order with no gaps. Entry numbers (the AXI
  -- IDs) play no part in the ordering, and a compact list keeps the state space small.
  tracker: array [entry_t] of entry_record_t;
  tracker_count: 0..TRACKER_DEPTH;
  -- B handshakes on their way to the descriptor table, oldest first
  b_done_valid: array [1..B_DONE_DELAY] of boolean;
  b_done_page: array [1..B_DONE_DELAY] of page_t;
  -- AW handshake on its way to the descriptor table
  writing_valid: boolean;
  writing_page: page_t;
  read_address_valid: boolean;
  read_address: read_t;

  -- memory fabric
  reads: array [0..READ_DEPTH - 1] of read_t;
  read_count: 0..READ_DEPTH;
  memory: array [queue_t] of array [slot_t] of memory_t;

  -- queue fabric, the beat on the spill port or QUEUES for none
  spill_queue: 0..QUEUES;

-- common functions

function next_slot(slot: slot_t): slot_t;
begin
  return (slot + 1) % SLOTS;
end;

function readable(state: state_t): boolean;
begin
  return state = WRITING | state = RESIDENT | (READ_CLOSED_PAGE & state = CLOSED);
end;

function tracker_hit(queue: queue_t; slot: slot_t): boolean;
begin
  return exists e: entry_t do
    e < tracker_count & tracker[e].page.queue = queue & tracker[e].page.slot = slot
  end;
end;

function pages_in_use(queue: queue_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if descriptor[queue][s].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure close_page(queue: queue_t);
var slot: slot_t;
begin
  slot := ring[queue].write_slot;
  descriptor[queue][slot].state := CLOSED;
  close_order[close_count].queue := queue;
  close_order[close_count].slot := slot;
  close_count := close_count + 1;
  ring[queue].write_slot := next_slot(slot);
end;

procedure release_page(queue: queue_t; slot: slot_t);
begin
  assert slot = ring[queue].release_slot "slot released out of ring order";
  undefine descriptor[queue][slot];
  descriptor[queue][slot].state := FREE;

  -- A released slot's contents count as stale, so a later read of them is an error.
  undefine memory[queue][slot];
  ring[queue].release_slot := next_slot(slot);
  ring[queue].pages := ring[queue].pages - 1;
end;

-- Every record number of the queue moves down by one when a record leaves, so the
-- model holds no absolute count and the state space stays finite.
procedure renumber(queue: queue_t);
begin
  ring[queue].spilled := ring[queue].spilled - 1;
  for s: slot_t do
    if descriptor[queue][s].state != FREE then
      descriptor[queue][s].first := descriptor[queue][s].first - 1;
    end;
    if !isundefined(memory[queue][s].first) then
      memory[queue][s].first := memory[queue][s].first - 1;
    end;
  end;
  for e: entry_t do
    if e < tracker_count then
      if tracker[e].page.queue = queue then
        tracker[e].first := tracker[e].first - 1;
      end;
    end;
  end;
end;

procedure complete_write(valid: boolean; page: page_t);
begin
  if valid then
    alias entry: descriptor[page.queue][page.slot] do
      cover entry.state = READING "B completion for a page already being read";
      if entry.state = WRITING then
        entry.state := RESIDENT;
      elsif entry.state != READING then
        error "B completion for a page that is not being written";
      end;
    end;
  end;
end;

procedure pop_launch();
begin
  for i := 0 to LAUNCH_ENTRIES - 2 do
    launches[i] := launches[i + 1];
  end;
  undefine launches[LAUNCH_ENTRIES - 1];
  launch_count := launch_count - 1;
  assert prefetch_launch > 0 "launch delivered before all of it was read";
  prefetch_launch := prefetch_launch - 1;
  fill_records := 0;
end;

-- queue fabric bookkeeping, derived from the engine's state

function launch_left(index: 0..LAUNCH_ENTRIES - 1): launch_records_t;
begin
  if index = 0 then
    return launches[0].records - fill_records;
  end;
  return launches[index].records;
end;

function first_waiting_queue(): 0..QUEUES;
var taken: array [queue_t] of sequence_t;
begin
  for q: queue_t do
    taken[q] := ring[q].spilled;
  end;
  for i := 0 to LAUNCH_ENTRIES - 1 do
    if i < launch_count then
      alias queue: launches[i].queue do
        if launch_left(i) > taken[queue] then
          return queue;
        end;
        taken[queue] := taken[queue] - launch_left(i);
      end;
    end;
  end;
  return QUEUES;
end;

function unnamed_records(queue: queue_t): sequence_t;
var count: sequence_t;
begin
  count := ring[queue].spilled;
  for i := 0 to LAUNCH_ENTRIES - 1 do
    if i < launch_count & count > 0 then
      if launches[i].queue = queue then
        if launch_left(i) >= count then
          count := 0;
        else
          count := count - launch_left(i);
        end;
      end;
    end;
  end;
  return count;
end;

-- AXI inputs that cannot change anything are not offered, which keeps the rule count down.
function inputs_allowed(write_ready: boolean; b_entry: 0..TRACKER_DEPTH; r_valid: boolean): boolean;
begin
  if r_valid & read_count = 0 then
    return false;
  end;
  if b_entry != TRACKER_DEPTH & b_entry >= tracker_count then
    return false;
  end;
  return !write_ready | (close_count > 0 & tracker_count < TRACKER_DEPTH);
end;

-- reset

startstate "reset"
begin
  for q: queue_t do
    for s: slot_t do
      undefine descriptor[q][s];
      descriptor[q][s].state := FREE;
      undefine memory[q][s];
    end;
    ring[q].write_slot := 0;
    ring[q].read_slot := 0;
    ring[q].release_slot := 0;
    ring[q].pages := 0;
    ring[q].spilled := 0;
  end;
  ring_reset := false;
  undefine launches;
  launch_count := 0;
  prefetch_launch := 0;
  prefetch_records := 0;
  fill_records := 0;

  undefine close_order;
  close_count := 0;
  undefine tracker;
  tracker_count := 0;
  for i := 1 to B_DONE_DELAY do
    b_done_valid[i] := false;
  end;
  undefine b_done_page;
  writing_valid := false;
  undefine writing_page;
  read_address_valid := false;
  undefine read_address;

  undefine reads;
  read_count := 0;
  spill_queue := QUEUES;
end;

-- queue fabric

-- The fabric offers its inputs between clock edges. A beat stays on the port until it
-- is taken, and a launch is taken at once while the table has room.
ruleset q: queue_t do
  rule "spill beat"
    spill_queue = QUEUES
    & (!FABRIC_ORDER | first_waiting_queue() = QUEUES | first_waiting_queue() = q)
  ==>
  begin
    spill_queue := q;
  end;
end;

ruleset q: queue_t; records: 1..LAUNCH_RECORDS do
  rule "launch intent"
    launch_count < LAUNCH_ENTRIES
    & (!FABRIC_ORDER | spill_queue = QUEUES | spill_queue = q | records <= unnamed_records(q))
  ==>
  begin
    launches[launch_count].queue := q;
    launches[launch_count].records := records;
    launch_count := launch_count + 1;
  end;
end;

-- APB ring size write

-- The write reaches the core as a one-cycle ring reset request, taken only while
-- queue 0 has no page. Queue 1 is the same by symmetry and is left out.
rule "ring size write"
  !ring_reset & (RING_WRITE_WHEN_BUSY | ring[0].pages = 0)
==>
begin
  ring_reset := true;
end;

-- core clock cycle

ruleset write_ready: boolean; b_entry: 0..TRACKER_DEPTH; r_valid: boolean do
rule "cycle"
  inputs_allowed(write_ready, b_entry, r_valid)
==>
var
  close_request: array [queue_t] of boolean;
  issue: boolean;
  issue_read: read_t;
  entry: entry_record_t;
  spill_accept: boolean;
  ar_accept: boolean;
  queue: queue_t;
  slot: slot_t;
  need: launch_records_t;
  sequence: sequence_t;
  head: read_t;
  completed: boolean;
  completed_page: page_t;
begin
  -- AR handshake, taken while the memory fabric has room
  -- AXI orders nothing between IDs, so an AR that meets a write still waiting for its
  -- B reads undefined data, even when that B comes in the same cycle.
  ar_accept := read_address_valid & read_count < READ_DEPTH;
  if ar_accept then
    alias content: memory[read_address.page.queue][read_address.page.slot] do
      assert isundefined(content.torn) | !content.torn "read overlapped the write of its slot";
    end;
  end;

  -- prefetch
  for q: queue_t do
    close_request[q] := false;
  end;
  issue := false;
  undefine issue_read;
  if prefetch_launch < launch_count then
    queue := launches[prefetch_launch].queue;
    need := launches[prefetch_launch].records - prefetch_records;
    slot := ring[queue].read_slot;
    alias page: descriptor[queue][slot] do
      cover page.state = CLOSED & writing_valid & writing_page.queue = queue & writing_page.slot = slot
        "read due in the cycle between AW and WRITING";
      if page.state = OPEN then
        close_request[queue] := page.records >= need;
        cover page.records >= need "launch forces an open page closed";
      elsif readable(page.state) & page.requested < page.records & (!read_address_valid | ar_accept) then
        if TRACKER_COMPARE & tracker_hit(queue, slot) then
          cover b_entry != TRACKER_DEPTH & tracker[b_entry].page.queue = queue & tracker[b_entry].page.slot = slot
            "read compared in the cycle its entry takes B";
        else
          issue := true;
          issue_read.page.queue := queue;
          issue_read.page.slot := slot;
          issue_read.offset := page.requested;
          if need < page.records - page.requested then
            issue_read.records := need;
          else
            issue_read.records := page.records - page.requested;
          end;
          issue_read.last := page.requested + issue_read.records = page.records;
          cover page.state = WRITING "read of a page whose B has not reached its descriptor";
        end;
      end;
    end;
  end;

  -- spill_ready
  -- A beat of queue 0 is held in the cycle its ring pointers reset. Taking it would
  -- open a page at the old write slot just as the pointers move to slot 0.
  spill_accept := false;
  if spill_queue != QUEUES & !(ring_reset & spill_queue = 0) then
    alias ring_state: ring[spill_queue] do
      spill_accept := descriptor[spill_queue][ring_state.write_slot].state = OPEN | ring_state.pages < SLOTS;
    end;
  end;

  -- B handshake
  completed := b_done_valid[B_DONE_DELAY];
  completed_page := b_done_page[B_DONE_DELAY];
  for i := B_DONE_DELAY to 2 by -1 do
    b_done_valid[i] := b_done_valid[i - 1];
    b_done_page[i] := b_done_page[i - 1];
  end;
  b_done_valid[1] := false;
  undefine b_done_page[1];
  if b_entry != TRACKER_DEPTH then
    entry := tracker[b_entry];
    memory[entry.page.queue][entry.page.slot].first := entry.first;
    memory[entry.page.queue][entry.page.slot].torn := false;
    b_done_valid[1] := true;
    b_done_page[1] := entry.page;
    for e: entry_t do
      if e >= b_entry & e < TRACKER_DEPTH - 1 then
        tracker[e] := tracker[e + 1];
      end;
    end;
    undefine tracker[TRACKER_DEPTH - 1];
    tracker_count := tracker_count - 1;
  end;

  -- R beat, one record
  if r_valid then
    head := reads[0];
    queue := head.page.queue;
    slot := head.page.slot;
    alias content: memory[queue][slot] do
      assert !isundefined(content.torn) "read returned a slot's stale contents";
      assert !content.torn "read overlapped the write of its slot";
      assert content.first = descriptor[queue][slot].first "read returned another page than the slot's newest";
      sequence := content.first + head.offset;
    end;
    assert descriptor[queue][slot].state = READING "R data for a page that is not being read";
    assert sequence = 0 "records left out of spill order";
    assert launch_count > 0 & launches[0].queue = queue "record delivered to another queue's launch";
    renumber(queue);
    fill_records := fill_records + 1;

    if head.records = 1 then
      for i := 0 to READ_DEPTH - 1 do
        if i < READ_DEPTH - 1 then
          reads[i] := reads[i + 1];
        end;
      end;
      undefine reads[READ_DEPTH - 1];
      read_count := read_count - 1;
      if head.last then
        release_page(queue, slot);
      else
        descriptor[queue][slot].state := RESIDENT;
      end;
    else
      reads[0].offset := head.offset + 1;
      reads[0].records := head.records - 1;
    end;
  end;

  -- AR handshake
  if ar_accept then
    reads[read_count] := read_address;
    read_count := read_count + 1;
    read_address_valid := false;
    undefine read_address;
  end;

  -- B completion
  -- The tracker entry is free a cycle after the B, before the completion reaches the
  -- descriptor, so the page's read may already be out. A READING page stays READING.
  complete_write(completed, completed_page);

  -- registered AW event
  if writing_valid then
    alias page: descriptor[writing_page.queue][writing_page.slot] do
      assert page.state = CLOSED "WRITING for a page that is not closed";
      page.state := WRITING;
    end;
    writing_valid := false;
    undefine writing_page;
  end;

  -- read issue
  if issue then
    read_address_valid := true;
    read_address := issue_read;
    alias page: descriptor[issue_read.page.queue][issue_read.page.slot] do
      page.state := READING;
      page.requested := page.requested + issue_read.records;
    end;
    if issue_read.last then
      ring[issue_read.page.queue].read_slot := next_slot(issue_read.page.slot);
    end;
    prefetch_records := prefetch_records + issue_read.records;
    if prefetch_records = launches[prefetch_launch].records then
      prefetch_launch := prefetch_launch + 1;
      prefetch_records := 0;
    end;
  end;

  -- launch delivered
  if r_valid then
    if fill_records = launches[0].records then
      pop_launch();
    end;
  end;

  -- AW and W
  -- The W beats of a page go with its AW. The slot's contents are undefined from
  -- the AW until the B, and the data check relies on that. The tracker entry is
  -- taken now, but the page stays CLOSED until the next cycle.
  cover close_count > 0 & tracker_count = TRACKER_DEPTH "AW waits for a tracker entry";
  if write_ready then
    queue := close_order[0].queue;
    slot := close_order[0].slot;
    for i := 0 to QUEUES * SLOTS - 2 do
      close_order[i] := close_order[i + 1];
    end;
    undefine close_order[QUEUES * SLOTS - 1];
    close_count := close_count - 1;

    assert !(read_address_valid & read_address.page.queue = queue & read_address.page.slot = slot)
      "write to a slot with a read in flight";
    for i := 0 to READ_DEPTH - 1 do
      if i < read_count then
        assert !(reads[i].page.queue = queue & reads[i].page.slot = slot) "write to a slot with a read in flight";
      end;
    end;

    alias page: descriptor[queue][slot] do
      assert page.state = CLOSED "AW for a page that is not closed";
      writing_valid := true;
      writing_page.queue := queue;
      writing_page.slot := slot;
      tracker[tracker_count].page.queue := queue;
      tracker[tracker_count].page.slot := slot;
      tracker[tracker_count].first := page.first;
      tracker_count := tracker_count + 1;
    end;
    memory[queue][slot].torn := true;
  end;

  -- spill beat
  if spill_accept then
    queue := spill_queue;
    slot := ring[queue].write_slot;
    alias page: descriptor[queue][slot] do
      if page.state = OPEN then
        page.records := page.records + 1;
      else
        assert page.state = FREE "page opened on a slot that still holds a page";
        page.state := OPEN;
        page.records := 1;
        page.requested := 0;
        page.first := ring[queue].spilled;
        ring[queue].pages := ring[queue].pages + 1;
      end;
      ring[queue].spilled := ring[queue].spilled + 1;
      if page.records = PAGE_RECORDS then
        close_page(queue);
      end;
    end;
    spill_queue := QUEUES;
  elsif spill_queue != QUEUES then
    cover ring[spill_queue].pages = SLOTS "beat held on a full ring";
  end;

  -- forced close
  for q: queue_t do
    if close_request[q] & descriptor[q][ring[q].write_slot].state = OPEN then
      close_page(q);
    end;
  end;

  -- ring pointer reset
  if ring_reset then
    cover spill_queue = 0 "beat held in the cycle of a ring reset";
    ring[0].write_slot := 0;
    ring[0].read_slot := 0;
    ring[0].release_slot := 0;
    ring_reset := false;
  end;
end;
end;

-- structure

invariant "pages in use match the descriptors"
  forall q: queue_t do
    ring[q].pages = pages_in_use(q)
  end;

invariant "at most one open page per queue"
  forall q: queue_t do
    forall s: slot_t do
      forall t: slot_t do
        s = t | descriptor[q][s].state != OPEN | descriptor[q][t].state != OPEN
      end
    end
  end;

invariant "one tracker entry per page"
  forall e: entry_t do
    forall f: entry_t do
      e >= f | f >= tracker_count | tracker[e].page != tracker[f].page
    end
  end;

-- deadlock

liveness "every launch completes"
  launch_count = 0;

liveness "every spill beat is taken"
  spill_queue = QUEUES;
