const
  -- Four links bring the four chunks of one transfer, so every op meets the
  -- same bitmap row and table row. Retire, the reset clear, error flags and
  -- completion back-pressure are left out, and only row {id, 0} of the four
  -- cleared bitmap rows holds state.
  LINKS: 4;
  CHUNKS: 4;
  CLEAR_ROWS: 4;
  FINISHED: 2;
  DECISION_BOUND: 5;                      -- cycles after the FIFO output cycle
  CONTENTION_WINDOW: 2;                   -- other requests later than this cannot delay the issue
  CONTENDED_BOUND: 11;                    -- three more issue slots of two cycles
  WAIT_MAX: 15;
  DRAIN_BOUND: 32;                        -- cycles to drain every op once the links go quiet

type
  link_t: 0..LINKS-1;
  chunk_t: 0..CHUNKS-1;
  count_t: 0..CHUNKS;
  clear_row_t: 0..CLEAR_ROWS-1;
  wait_t: 0..WAIT_MAX;

  op_kind_t: enum { OP_HEADER, OP_ABORT, OP_COUNT, OP_CLEAR };
  row_state_t: enum { ROW_IDLE, ROW_OPEN, ROW_DONE };
  phase_t: enum { P_IDLE, P_FRESH, P_REQUEST, P_DECIDING, P_ACCEPTED, P_ABORTING, P_CLOSED };
  side_t: enum { SIDE_NONE, SIDE_ABORT, SIDE_DUPLICATE };

  bitmap_row_t: array [chunk_t] of boolean;

  table_row_t: record
    state: row_state_t;
    counted: count_t;
    last_known: boolean;
    last: chunk_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    link: link_t;
    clear_row: clear_row_t;                -- clear ops only
  end;

  compare_t: record
    op: op_t;
    bitmap_raw: bitmap_row_t;
    table_raw: table_row_t;
    bitmap_hit: boolean;
    table_hit: boolean;
    forward_bitmap: bitmap_row_t;
    forward_table: table_row_t;
  end;

  lane_t: record
    phase: phase_t;
    duplicate: boolean;                   -- the held header is a late resend
    wait: wait_t;
    contended: boolean;
  end;

var
  -- MEMORIES
  bitmap: bitmap_row_t;                   -- row {id, 0}, the only row the chunks map to
  xfer_row: table_row_t;

  -- RX_CHECK PIPELINE
  issue_slot: boolean;
  last_link: link_t;
  link_pick: link_t;
  link_found: boolean;
  capture: op_t;
  capture_bitmap: bitmap_row_t;
  capture_table: table_row_t;
  compare: compare_t;
  write_bitmap_we: boolean;
  write_bitmap_row: clear_row_t;
  write_bitmap_data: bitmap_row_t;
  write_table_we: boolean;
  write_table_data: table_row_t;
  write_clear: boolean;
  dec_valid: array [link_t] of boolean;
  dec_accept: array [link_t] of boolean;

  -- XFER_TRACK
  event_count: 0..CHUNKS;
  finish_count: 0..FINISHED;
  clear_step: 0..CLEAR_ROWS;
  clears_written: 0..CLEAR_ROWS;
  counts_in_flight: 0..FINISHED;

  -- LINKS AND CHECKER STATE
  lane: array [link_t] of lane_t;
  accepted: array [chunk_t] of boolean;
  events_pushed: count_t;
  completion_sent: boolean;
  abort_used: boolean;
  duplicate_used: boolean;
  drain_cycles: 0..DRAIN_BOUND;

-- HELPERS

function op_valid(i: link_t): boolean;
begin
  return lane[i].phase = P_REQUEST | lane[i].phase = P_ABORTING;
end;

function idle_op(): op_t;
var op: op_t;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function header_row(row: table_row_t; chunk: chunk_t): table_row_t;
var next: table_row_t;
begin
  next := row;
  if row.state = ROW_IDLE then
    next.counted := 0;
    next.last_known := false;
  endif;
  next.state := ROW_OPEN;
  if chunk = CHUNKS - 1 then
    next.last_known := true;
    next.last := chunk;
  endif;
  return next;
end;

function whole(row: table_row_t): boolean;
begin
  if row.state = ROW_IDLE then
    return false;
  endif;
  return row.last_known & row.counted = row.last;
end;

function work_pending(): boolean;
begin
  for i: link_t do
    if lane[i].phase = P_REQUEST | lane[i].phase = P_DECIDING | lane[i].phase = P_ABORTING then
      return true;
    endif;
  end;
  return capture.valid | compare.op.valid | write_bitmap_we | write_table_we
    | event_count != 0 | finish_count != 0;
end;

-- LINK INPUTS
-- A header reaching the FIFO output is set up between clock edges, lanes in
-- ascending order so that each set of arrivals is reached once.

ruleset i: link_t do
  rule "header reaches the FIFO output"
    lane[i].phase = P_IDLE
    & forall j: link_t do j > i -> lane[j].phase != P_FRESH endforall
  ==>
  begin
    lane[i].phase := P_FRESH;
  end;
end;

-- CLOCK
-- One rule firing is one core_clk cycle. The parameters are the other inputs
-- of the cycle: which accepted chunk gets its last write response (LINKS for
-- none), and at most one more lane event (a head flag inside an accepted chunk,
-- or a late resend of a chunk the lane already closed).

ruleset event_link: 0..LINKS; side: side_t; side_link: link_t do
rule "core clock"
  (event_link < LINKS -> lane[event_link].phase = P_ACCEPTED)
  & (side = SIDE_NONE -> side_link = 0)
  & (side = SIDE_ABORT -> !abort_used & lane[side_link].phase = P_ACCEPTED & side_link != event_link)
  & (side = SIDE_DUPLICATE -> !duplicate_used & lane[side_link].phase = P_CLOSED)
==>
var issue_link: boolean;
var issue_track: boolean;
var issue: op_t;
var clear_wanted: boolean;
var count_wanted: boolean;
var op_grant: array [link_t] of boolean;
var bitmap_now: bitmap_row_t;
var table_now: table_row_t;
var accept: boolean;
var row_valid: boolean;
var row_whole: boolean;
var row_update: table_row_t;
var finish_pop: boolean;
var op_next: array [link_t] of boolean;
var next_pick: link_t;
var next_found: boolean;
var candidate: link_t;
var next_compare: compare_t;
var next_lane: array [link_t] of lane_t;
var seen_valid: array [link_t] of boolean;
var seen_accept: array [link_t] of boolean;
var fresh: boolean;
begin
  fresh := exists i: link_t do lane[i].phase = P_FRESH endexists;
  seen_valid := dec_valid;
  seen_accept := dec_accept;

  -- ISSUE
  clear_wanted := finish_count != 0 & clear_step != CLEAR_ROWS;
  count_wanted := event_count != 0 & finish_count + counts_in_flight < FINISHED;
  issue_link := issue_slot & link_found;
  issue_track := issue_slot & !link_found & (clear_wanted | count_wanted);

  for i: link_t do
    op_grant[i] := issue_link & link_pick = i;
  end;
  if issue_link then
    assert op_valid(link_pick) "link granted without a request";
  endif;

  issue := idle_op();
  if issue_link then
    issue.valid := true;
    issue.link := link_pick;
    if lane[link_pick].phase = P_ABORTING then
      issue.kind := OP_ABORT;
    else
      issue.kind := OP_HEADER;
    endif;
  elsif issue_track then
    issue.valid := true;
    if clear_wanted then
      issue.kind := OP_CLEAR;
      issue.clear_row := clear_step;
    else
      issue.kind := OP_COUNT;
    endif;
  endif;

  if issue.valid then
    assert !write_bitmap_we & !write_table_we "read and write on one memory cycle";
  endif;

  -- COMPARE
  bitmap_now := compare.bitmap_raw;
  table_now := compare.table_raw;
  accept := false;
  row_valid := false;
  row_whole := false;
  if compare.op.valid then
    if compare.bitmap_hit then
      bitmap_now := compare.forward_bitmap;
    endif;
    if compare.table_hit then
      table_now := compare.forward_table;
    endif;

    switch compare.op.kind
    case OP_HEADER:
      cover "header forwarded from the write stage" compare.bitmap_hit;
      accept := table_now.state != ROW_DONE
        & (table_now.state = ROW_IDLE | !bitmap_now[compare.op.link]);
    case OP_COUNT:
      row_valid := true;
      assert table_now.state = ROW_OPEN "count into a row that is not open";
      row_whole := whole(table_now);
      row_update := table_now;
      row_update.counted := table_now.counted + 1;
      if row_whole then
        row_update.state := ROW_DONE;
      endif;
    else
    endswitch;
  endif;

  -- CAPTURE TO COMPARE
  undefine next_compare;
  next_compare.op := capture;
  if capture.valid then
    next_compare.bitmap_raw := capture_bitmap;
    next_compare.bitmap_hit := false;
    next_compare.table_hit := false;
    if capture.kind != OP_CLEAR then
      next_compare.bitmap_hit := write_bitmap_we & write_bitmap_row = 0;
      if write_bitmap_we then
        next_compare.forward_bitmap := write_bitmap_data;
      endif;
    endif;
    if capture.kind = OP_HEADER | capture.kind = OP_COUNT then
      next_compare.table_raw := capture_table;
      next_compare.table_hit := write_table_we;
      if write_table_we then
        next_compare.forward_table := write_table_data;
      endif;
    endif;
  endif;

  -- WRITE
  if write_bitmap_we & write_bitmap_row = 0 then
    bitmap := write_bitmap_data;
  endif;
  if write_table_we then
    xfer_row := write_table_data;
  endif;
  if write_clear then
    clears_written := clears_written + 1;
  endif;

  write_bitmap_we := false;
  write_table_we := false;
  write_clear := false;
  undefine write_bitmap_row;
  undefine write_bitmap_data;
  undefine write_table_data;
  if compare.op.valid then
    switch compare.op.kind
    case OP_HEADER:
      if accept then
        write_bitmap_we := true;
        write_bitmap_row := 0;
        write_bitmap_data := bitmap_now;
        write_bitmap_data[compare.op.link] := true;
        write_table_we := true;
        write_table_data := header_row(table_now, compare.op.link);
      endif;
    case OP_ABORT:
      write_bitmap_we := true;
      write_bitmap_row := 0;
      write_bitmap_data := bitmap_now;
      write_bitmap_data[compare.op.link] := false;
    case OP_COUNT:
      write_table_we := true;
      write_table_data := row_update;
    case OP_CLEAR:
      write_bitmap_we := true;
      write_bitmap_row := compare.op.clear_row;
      for c: chunk_t do
        write_bitmap_data[c] := false;
      end;
      write_clear := true;
    endswitch;
  endif;

  -- DECISION TO THE LANES
  for i: link_t do
    dec_valid[i] := false;
    dec_accept[i] := false;
  end;
  if compare.op.valid & compare.op.kind = OP_HEADER then
    dec_valid[compare.op.link] := true;
    dec_accept[compare.op.link] := accept;
  endif;

  compare := next_compare;

  -- ISSUE TO CAPTURE
  capture := issue;
  undefine capture_bitmap;
  undefine capture_table;
  if issue.valid then
    if issue.kind = OP_HEADER | issue.kind = OP_ABORT then
      capture_bitmap := bitmap;
    endif;
    if issue.kind = OP_HEADER | issue.kind = OP_COUNT then
      capture_table := xfer_row;
    endif;
  endif;

  -- XFER_TRACK QUEUES
  finish_pop := finish_count != 0 & clears_written = CLEAR_ROWS;
  if finish_pop then
    for c: chunk_t do
      assert accepted[c] "completion before every chunk was accepted";
    end;
    assert events_pushed = CHUNKS "completion before every chunk was written";
    assert xfer_row.counted = CHUNKS "completion with a short count";
    assert !completion_sent "second completion";
    completion_sent := true;
  endif;

  if issue_track & !clear_wanted then
    event_count := event_count - 1;
    counts_in_flight := counts_in_flight + 1;
  endif;
  if row_valid then
    counts_in_flight := counts_in_flight - 1;
  endif;
  if row_valid & row_whole then
    assert finish_count < FINISHED "finish queue overflow";
    finish_count := finish_count + 1;
  endif;
  if finish_pop then
    finish_count := finish_count - 1;
    clear_step := 0;
    clears_written := 0;
  elsif issue_track & clear_wanted then
    clear_step := clear_step + 1;
  endif;

  if event_link < LINKS then
    event_count := event_count + 1;
    events_pushed := events_pushed + 1;
  endif;

  -- LANES
  next_lane := lane;
  for i: link_t do
    switch lane[i].phase
    case P_IDLE:
    case P_FRESH:
      next_lane[i].phase := P_REQUEST;
      next_lane[i].duplicate := false;
      next_lane[i].wait := 1;
      next_lane[i].contended := false;
    case P_REQUEST:
      if op_grant[i] then
        next_lane[i].phase := P_DECIDING;
      endif;
    case P_DECIDING:
      if seen_valid[i] then
        if lane[i].duplicate then
          assert !seen_accept[i] "late resend accepted";
          next_lane[i].phase := P_CLOSED;
        else
          assert seen_accept[i] "first copy of a chunk dropped";
          assert !accepted[i] "chunk accepted twice";
          accepted[i] := true;
          next_lane[i].phase := P_ACCEPTED;
        endif;
        assert lane[i].contended | lane[i].wait <= DECISION_BOUND "decision later than the bound";
        assert lane[i].wait <= CONTENDED_BOUND "contended decision later than the bound";
        cover "uncontended decision at the bound" !lane[i].contended & lane[i].wait = DECISION_BOUND;
        cover "contended decision at the bound" lane[i].wait = CONTENDED_BOUND;
        undefine next_lane[i].wait;
        undefine next_lane[i].contended;
      endif;
    case P_ACCEPTED:
      if side = SIDE_ABORT & side_link = i then
        abort_used := true;
        accepted[i] := false;
        next_lane[i].phase := P_ABORTING;
      elsif event_link = i then
        next_lane[i].phase := P_CLOSED;
      endif;
    case P_ABORTING:
      if op_grant[i] then
        next_lane[i].phase := P_IDLE;
      endif;
    case P_CLOSED:
      if side = SIDE_DUPLICATE & side_link = i then
        duplicate_used := true;
        next_lane[i].phase := P_REQUEST;
        next_lane[i].duplicate := true;
        next_lane[i].wait := 1;
        next_lane[i].contended := false;
      endif;
    endswitch;

    if lane[i].phase = P_REQUEST | lane[i].phase = P_DECIDING then
      if !seen_valid[i] then
        if lane[i].wait < WAIT_MAX then
          next_lane[i].wait := lane[i].wait + 1;
        endif;
        if lane[i].wait <= CONTENTION_WINDOW & exists j: link_t do j != i & op_valid(j) endexists then
          next_lane[i].contended := true;
        endif;
      endif;
    endif;
  end;

  -- ARBITER
  -- The pick is registered a cycle ahead from the requests as they will
  -- stand in the next cycle, searching from the link after the last winner.
  for i: link_t do
    op_next[i] := next_lane[i].phase = P_REQUEST | next_lane[i].phase = P_ABORTING;
  end;
  next_pick := last_link;
  next_found := false;
  for offset := 1 to LINKS do
    candidate := (last_link + offset) % LINKS;
    if !next_found & op_next[candidate] then
      next_found := true;
      next_pick := candidate;
    endif;
  end;
  if issue_link then
    last_link := link_pick;
  endif;
  link_pick := next_pick;
  link_found := next_found;

  lane := next_lane;
  issue_slot := !issue_slot;

  -- Inputs are finite, so any stall shows up as pending work that outlives a
  -- quiet stretch of the links.
  if !fresh & event_link = LINKS & side = SIDE_NONE & work_pending() then
    assert drain_cycles < DRAIN_BOUND "work pending with the links quiet";
    drain_cycles := drain_cycles + 1;
  else
    drain_cycles := 0;
  endif;
end;
end;

-- PROPERTIES

invariant "a done row has every chunk counted"
  xfer_row.state = ROW_DONE -> xfer_row.counted = CHUNKS;

invariant "the completion is sent once everything drains"
  (forall i: link_t do lane[i].phase = P_CLOSED endforall & !work_pending()) -> completion_sent;

-- START

startstate
begin
  for c: chunk_t do
    bitmap[c] := false;
    accepted[c] := false;
  end;
  undefine xfer_row;
  xfer_row.state := ROW_IDLE;

  issue_slot := false;
  last_link := LINKS - 1;
  link_pick := 0;
  link_found := false;
  capture := idle_op();
  undefine capture_bitmap;
  undefine capture_table;
  undefine compare;
  compare.op := idle_op();
  write_bitmap_we := false;
  undefine write_bitmap_row;
  undefine write_bitmap_data;
  write_table_we := false;
  undefine write_table_data;
  write_clear := false;
  for i: link_t do
    dec_valid[i] := false;
    dec_accept[i] := false;
    undefine lane[i];
    lane[i].phase := P_IDLE;
  end;

  event_count := 0;
  finish_count := 0;
  clear_step := 0;
  clears_written := 0;
  counts_in_flight := 0;
  events_pushed := 0;
  completion_sent := false;
  abort_used := false;
  duplicate_used := false;
  drain_cycles := 0;
end;
