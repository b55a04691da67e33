-- Read side pipeline and lane merge

const
  LANES: 2;
  ENTRIES: 4;
  POINTERS: 8;
  ENTRY_BLOCKS: 4;
  WINDOW: 4;
  MARKER_PERIOD: 4;
  SKIP: 2;
  COLUMNS: 8;

  -- Entries a lane may hold behind its marker while another lane searches
  MARKER_LIMIT: 2;

  -- Insert only while the window has room, counting the insertion like a read
  INSERT_WITH_ROOM: true;

  -- Keep the last free entry for a read
  INSERT_LEAVES_LAST_ENTRY: true;

type
  lane_t: 0..LANES-1;
  pointer_t: 0..POINTERS-1;
  slot_t: 0..ENTRIES-1;
  kind_t: enum { IDLE, DATA };
  adapt_t: enum { KEEP, DELETE, INSERT };
  column_t: 0..COLUMNS-1;

  -- Flag as written, with the stream column as a ghost. The idle flag is chosen
  -- when the merge takes the block, which the read side cannot tell from a choice at the write.
  flags_t: record
    marker_follows: boolean;
    column: column_t;
  end;

  entry_t: record
    full: boolean;
    flags: flags_t;
  end;

  peek_t: record
    valid: boolean;
    marker_follows: boolean;
  end;

  address_stage_t: record
    valid: boolean;
    address: array [lane_t] of pointer_t;
  end;

  data_stage_t: record
    valid: boolean;
    flags: array [lane_t] of flags_t;
  end;

var
  -- Transmitter and write sides
  next_lane: lane_t;
  column: column_t;
  fault: boolean;
  skip_left: array [lane_t] of 0..SKIP;
  write_pointer: array [lane_t] of pointer_t;
  buffer: array [lane_t] of array [slot_t] of entry_t;

  -- Read side
  read_pointer: array [lane_t] of pointer_t;
  read_published: array [lane_t] of pointer_t;
  aligned: boolean;
  peek: array [lane_t] of peek_t;
  address_stage: address_stage_t;
  macro_stage: data_stage_t;
  group: data_stage_t;

  -- Merge and window
  last_idle: boolean;
  expected_column: column_t;
  inserted_last_cycle: boolean;
  partial_count: 0..ENTRY_BLOCKS-1;
  window_count: 0..WINDOW;
  just_formed: boolean;

  -- Fill held below the low mark from here on
  insertion_held: boolean;

function distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + POINTERS - earlier) % POINTERS;
end;

function has_entry(lane: lane_t): boolean;
begin
  return read_pointer[lane] != write_pointer[lane];
end;

function has_room(lane: lane_t): boolean;
begin
  return distance(write_pointer[lane], read_published[lane]) < ENTRIES;
end;

procedure write_entry(lane: lane_t; marker_follows: boolean);
var slot: slot_t;
begin
  slot := write_pointer[lane] % ENTRIES;
  assert !buffer[lane][slot].full "entry written while the read side owns it";
  buffer[lane][slot].full := true;
  buffer[lane][slot].flags.marker_follows := marker_follows;
  buffer[lane][slot].flags.column := column;
  write_pointer[lane] := (write_pointer[lane] + 1) % POINTERS;
end;

-- Give an entry back to the write side
procedure release(lane: lane_t; pointer: pointer_t);
var slot: slot_t;
begin
  slot := pointer % ENTRIES;
  assert buffer[lane][slot].full "entry released that the read side did not own";
  buffer[lane][slot].full := false;
  undefine buffer[lane][slot].flags;
end;

-- Add one block behind the partial entry
procedure append(var formed: boolean);
begin
  if partial_count = ENTRY_BLOCKS - 1 then
    partial_count := 0;
    assert !formed "two window entries formed in one cycle";
    formed := true;
  else
    partial_count := partial_count + 1;
  end;
end;

procedure forget_peeks();
begin
  for lane: lane_t do
    peek[lane].valid := false;
    undefine peek[lane].marker_follows;
  end;
end;

-- Drop the reads in flight after an alignment error
procedure drop_reads();
begin
  if address_stage.valid then
    for lane: lane_t do
      release(lane, address_stage.address[lane]);
    end;
  end;
  address_stage.valid := false;
  undefine address_stage.address;
  macro_stage.valid := false;
  undefine macro_stage.flags;
end;

ruleset skip0: 0..SKIP; skip1: 0..SKIP do
startstate "lanes out of reset"
begin
  next_lane := 0;
  column := 0;
  fault := false;
  skip_left[0] := skip0;
  skip_left[1] := skip1;
  for lane: lane_t do
    write_pointer[lane] := 0;
    read_pointer[lane] := 0;
    read_published[lane] := 0;
    for slot: slot_t do
      buffer[lane][slot].full := false;
      undefine buffer[lane][slot].flags;
    end;
  end;
  forget_peeks();
  aligned := false;
  address_stage.valid := false;
  undefine address_stage.address;
  macro_stage.valid := false;
  undefine macro_stage.flags;
  group.valid := false;
  undefine group.flags;
  last_idle := false;
  undefine expected_column;
  inserted_last_cycle := false;
  partial_count := 0;
  window_count := 0;
  just_formed := false;
  insertion_held := false;
end;
end;

-- Stream blocks go to the lanes in turn; a lane may start late, and one marker may be lost
ruleset lose_marker: boolean do
  rule "lane writes the next stream block"
    (skip_left[next_lane] > 0 | has_room(next_lane))
    & (!lose_marker | (!fault & skip_left[next_lane] = 0 & column % MARKER_PERIOD = 0))
  ==>
  begin
    just_formed := false;
    if skip_left[next_lane] > 0 then
      skip_left[next_lane] := skip_left[next_lane] - 1;
    else
      write_entry(next_lane, column % MARKER_PERIOD = 0 & !lose_marker);
    end;
    if lose_marker then
      fault := true;
    end;
    if next_lane = LANES - 1 then
      next_lane := 0;
      column := (column + 1) % COLUMNS;
    else
      next_lane := next_lane + 1;
    end;
  end;
end;

-- Hold the fill below the low mark for good
-- From then on the fill asks for insertion in every cycle. Without this, a
-- cycle that asks for nothing would always let a read through.
rule "fill held below the low mark"
  !insertion_held
==>
begin
  insertion_held := true;
end;

-- Core clock edge
ruleset ready: boolean; adapt: adapt_t; first_kind: kind_t; second_kind: kind_t do
rule "core clock"
  (group.valid | (first_kind = IDLE & second_kind = IDLE))
  & (!insertion_held | adapt = INSERT)
==>
var
  in_flight: 0..4;
  room: boolean;
  insert_room: boolean;
  arrives: boolean;
  marker_count: 0..LANES;
  kind: kind_t;
  deleted: boolean;
  formed: boolean;
  inserted: boolean;
  start_aligned: boolean;
  next_aligned: boolean;
  searching: boolean;
  slot: slot_t;
begin
  just_formed := false;
  formed := false;
  inserted := false;
  arrives := false;

  -- Count the reads in flight against the free window entries
  in_flight := 0;
  if address_stage.valid then
    in_flight := in_flight + 1;
  end;
  if macro_stage.valid then
    in_flight := in_flight + 1;
  end;
  if group.valid then
    in_flight := in_flight + 1;
  end;
  room := WINDOW - window_count > in_flight;
  if INSERT_LEAVES_LAST_ENTRY then
    insert_room := WINDOW - window_count > in_flight + 1;
  else
    insert_room := room;
  end;

  -- Publish the read pointer of the last cycle
  for lane: lane_t do
    read_published[lane] := read_pointer[lane];
  end;

  -- Merge the group that arrives in this cycle
  if group.valid then
    marker_count := 0;
    for lane: lane_t do
      if group.flags[lane].marker_follows then
        marker_count := marker_count + 1;
      end;
    end;
    if marker_count != 0 & marker_count != LANES then
      aligned := false;
      forget_peeks();
      drop_reads();
    else
      arrives := true;

      -- Check that the lanes are read in step and no column is lost or repeated
      if !fault then
        for lane: lane_t do
          assert group.flags[lane].column = group.flags[0].column "lanes read out of step";
        end;
        if !isundefined(expected_column) then
          assert group.flags[0].column = expected_column "stream column lost or repeated";
        end;
      end;
      expected_column := (group.flags[0].column + 1) % COLUMNS;

      -- Delete the first idle whose predecessor is idle
      deleted := false;
      for position: lane_t do
        if position = 0 then
          kind := first_kind;
        else
          kind := second_kind;
        end;
        if adapt = DELETE & !deleted & kind = IDLE & last_idle then
          deleted := true;
        else
          append(formed);
        end;
        last_idle := kind = IDLE;
      end;
    end;
  end;

  -- Insert idles up to the next entry boundary when no read arrives
  if adapt = INSERT & !arrives & last_idle & !inserted_last_cycle
     & (insert_room | !INSERT_WITH_ROOM) then
    while !formed do
      append(formed);
    end;
    inserted := true;
  end;
  inserted_last_cycle := inserted;
  if INSERT_WITH_ROOM & inserted then
    room := WINDOW - window_count > in_flight + 1;
  end;

  -- Window and transcoder, bypass when empty
  if formed then
    just_formed := true;
    if !(ready & window_count = 0) then
      assert window_count < WINDOW "window entry overwritten";
      window_count := window_count + 1;
    end;
  elsif ready & window_count > 0 then
    window_count := window_count - 1;
  end;

  -- Read data register
  group := macro_stage;

  -- Macro read and flag selection at the registered address
  macro_stage.valid := address_stage.valid;
  undefine macro_stage.flags;
  if address_stage.valid then
    for lane: lane_t do
      slot := address_stage.address[lane] % ENTRIES;
      assert buffer[lane][slot].full "macro read of an entry the read side does not own";
      macro_stage.flags[lane] := buffer[lane][slot].flags;
      release(lane, address_stage.address[lane]);
    end;
  end;
  address_stage.valid := false;
  undefine address_stage.address;

  -- Alignment, one discard every two cycles per lane; a lane far ahead drops its marker
  start_aligned := aligned;
  if !aligned then
    next_aligned := true;
    searching := exists lane: lane_t do !(peek[lane].valid & peek[lane].marker_follows) end;
    for lane: lane_t do
      if peek[lane].valid then
        if !peek[lane].marker_follows
           | (searching & distance(write_pointer[lane], read_pointer[lane]) > MARKER_LIMIT + 1) then
          release(lane, read_pointer[lane]);
          read_pointer[lane] := (read_pointer[lane] + 1) % POINTERS;
          peek[lane].valid := false;
          undefine peek[lane].marker_follows;
          next_aligned := false;
        end;
      else
        next_aligned := false;
        if has_entry(lane) then
          slot := read_pointer[lane] % ENTRIES;
          assert buffer[lane][slot].full "flag read of an entry the read side does not own";
          peek[lane].valid := true;
          peek[lane].marker_follows := buffer[lane][slot].flags.marker_follows;
        end;
      end;
    end;
    if next_aligned then
      aligned := true;
      last_idle := false;
      undefine expected_column;
      forget_peeks();
    end;
  end;

  -- Lockstep read while the window has room for every read in flight
  if start_aligned & aligned & room
     & forall lane: lane_t do has_entry(lane) end then
    address_stage.valid := true;
    for lane: lane_t do
      address_stage.address[lane] := read_pointer[lane];
      read_pointer[lane] := (read_pointer[lane] + 1) % POINTERS;
    end;
  end;
end;
end;

-- Progress
liveness "entries keep being formed" just_formed;
liveness "reads go on while insertion is held" !insertion_held | address_stage.valid;
