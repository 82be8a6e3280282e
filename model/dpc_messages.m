-- SIZES
const
  RING: 7;           -- bank rows, the smallest ring that lets three passes finish
  ROWS: 16;          -- swath rows, so every bank row is reused with both parities
  PASS_MAX: 3;
  STREAM_SLOTS: 4;   -- accesses in flight between sequencer and banks
  ENGINE_JOBS: 3;    -- jobs an engine holds until its write has landed
  ROW_BUFFERS: 2;    -- rows held by the input assembler and by the output streamer
  MATCHED_STREAMS: true;  -- banks take accesses in issue order

type
  entry_t: 0..RING - 1;
  row_t: 0..ROWS - 1;
  job_t: 0..ROWS + 2;
  count_t: 0..ROWS;
  pass_t: 1..PASS_MAX;
  version_t: 0..PASS_MAX;
  parity_t: 0..1;
  slot_t: 0..STREAM_SLOTS - 1;
  fill_t: 0..STREAM_SLOTS;
  buffers_t: 0..ROW_BUFFERS;

  access_t: enum { REFILL, PASS_READ, PASS_WRITE, OUTPUT_READ };

  request_t: record
    access: access_t;
    pass: pass_t;        -- engine accesses only
    row: row_t;
  end;

  score_t: record
    held: boolean;
    parity: parity_t;
    pass: version_t;     -- 0 for the refill
  end;

  bank_row_t: record
    loaded: boolean;
    row: row_t;
    version: version_t;
    consumed: boolean;   -- the one reader of this version has read it
  end;

  engine_t: record
    issued: job_t;       -- next job to issue
    computed: job_t;     -- next job still waiting for its row
    written: job_t;      -- next job whose write is not issued
    landed: job_t;       -- next job whose write has not landed
  end;

var
  passes: pass_t;

  -- SEQUENCER
  score: array [entry_t] of score_t;
  refill_next: count_t;
  output_next: count_t;
  output_credits: buffers_t;

  -- ADDRESS STREAMS
  stream: array [slot_t] of request_t;
  stream_fill: fill_t;

  -- ENGINES
  engine: array [pass_t] of engine_t;

  -- BANKS
  bank: array [entry_t] of bank_row_t;
  bank_read_next: array [pass_t] of count_t;
  bank_write_next: array [pass_t] of count_t;
  bank_output_next: count_t;
  bank_refill_next: count_t;

  -- INPUT ASSEMBLER
  bitmap_rows: count_t;
  assembler_rows: buffers_t;

  -- OUTPUT STREAMER
  streamer_rows: buffers_t;
  rows_sent: count_t;
  buffer_free_messages: buffers_t;

-- FUNCTIONS
function entry_of(row: row_t): entry_t;
begin
  return row % RING;
end;

function parity_of(row: row_t): parity_t;
begin
  return (row / RING) % 2;
end;

function holds(row: row_t; pass: version_t): boolean;
begin
  return score[entry_of(row)].held
       & score[entry_of(row)].parity = parity_of(row)
       & score[entry_of(row)].pass = pass;
end;

procedure send(access: access_t; pass: pass_t; row: row_t);
begin
  assert stream_fill < STREAM_SLOTS "stream overflow";
  stream[stream_fill].access := access;
  if access = PASS_READ | access = PASS_WRITE then
    stream[stream_fill].pass := pass;
  endif;
  stream[stream_fill].row := row;
  stream_fill := stream_fill + 1;
end;

procedure take_stream(slot: slot_t);
begin
  for s: slot_t do
    if s >= slot & s + 1 < stream_fill then
      stream[s] := stream[s + 1];
    endif;
  endfor;
  stream_fill := stream_fill - 1;
  undefine stream[stream_fill];
end;

procedure clear_swath();
begin
  for e: entry_t do
    score[e].held := false;
    undefine score[e].parity;
    undefine score[e].pass;
    bank[e].loaded := false;
    undefine bank[e].row;
    undefine bank[e].version;
    undefine bank[e].consumed;
  endfor;
  refill_next := 0;
  output_next := 0;
  output_credits := ROW_BUFFERS;
  undefine stream;
  stream_fill := 0;
  for p: pass_t do
    engine[p].issued := 0;
    engine[p].computed := 0;
    engine[p].written := 0;
    engine[p].landed := 0;
    bank_read_next[p] := 0;
    bank_write_next[p] := 0;
  endfor;
  bank_output_next := 0;
  bank_refill_next := 0;
  bitmap_rows := 0;
  assembler_rows := 0;
  streamer_rows := 0;
  rows_sent := 0;
  buffer_free_messages := 0;
end;

function swath_done(): boolean;
begin
  return rows_sent = ROWS
       & stream_fill = 0
       & forall p: pass_t do p > passes | engine[p].landed = ROWS + 2 endforall;
end;

ruleset p: pass_t do
  startstate "swath start"
    clear_swath();
    passes := p;
  end;
end;

-- ENVIRONMENT
rule "bitmap row complete"
  bitmap_rows < ROWS & assembler_rows < ROW_BUFFERS
==>
begin
  bitmap_rows := bitmap_rows + 1;
  assembler_rows := assembler_rows + 1;
end;

rule "streamer sends a row"
  streamer_rows > 0
==>
begin
  streamer_rows := streamer_rows - 1;
  rows_sent := rows_sent + 1;
  buffer_free_messages := buffer_free_messages + 1;
end;

-- SEQUENCER ISSUE
rule "issue refill"
  refill_next < ROWS
  & bitmap_rows > refill_next
  & !score[entry_of(refill_next)].held
  & stream_fill < STREAM_SLOTS
==>
var f: row_t;
begin
  f := refill_next;
  send(REFILL, 1, f);
  score[entry_of(f)].held := true;
  score[entry_of(f)].parity := parity_of(f);
  score[entry_of(f)].pass := 0;
  refill_next := refill_next + 1;
end;

ruleset p: pass_t do
  rule "issue pass job"
    p <= passes
    & engine[p].issued <= ROWS + 1
    & engine[p].issued - engine[p].landed < ENGINE_JOBS
    & (engine[p].issued >= ROWS
       | (holds(engine[p].issued, p - 1) & stream_fill < STREAM_SLOTS))
  ==>
  begin
    if engine[p].issued < ROWS then
      send(PASS_READ, p, engine[p].issued);
    endif;
    engine[p].issued := engine[p].issued + 1;
  end;

  -- A job past the swath reads nothing and computes from its line buffer.
  rule "engine job without a row"
    p <= passes
    & engine[p].computed < engine[p].issued
    & engine[p].computed >= ROWS
  ==>
  begin
    engine[p].computed := engine[p].computed + 1;
  end;

  -- Priming jobs write nothing.
  rule "engine job without a write"
    p <= passes
    & engine[p].written < engine[p].computed
    & engine[p].written < 2
  ==>
  begin
    engine[p].written := engine[p].written + 1;
    engine[p].landed := engine[p].landed + 1;
  end;

  rule "issue pass write"
    p <= passes
    & engine[p].written < engine[p].computed
    & engine[p].written >= 2
    & stream_fill < STREAM_SLOTS
  ==>
  var r: row_t;
  begin
    r := engine[p].written - 2;
    send(PASS_WRITE, p, r);
    score[entry_of(r)].pass := p;
    engine[p].written := engine[p].written + 1;
  end;
end;

rule "issue output read"
  output_next < ROWS
  & output_credits > 0
  & holds(output_next, passes)
  & stream_fill < STREAM_SLOTS
==>
var e: entry_t;
begin
  send(OUTPUT_READ, 1, output_next);
  e := entry_of(output_next);
  score[e].held := false;
  undefine score[e].parity;
  undefine score[e].pass;
  output_credits := output_credits - 1;
  output_next := output_next + 1;
end;

rule "buffer free"
  buffer_free_messages > 0
==>
begin
  if output_credits = ROW_BUFFERS then
    error "buffer free with every buffer free";
  endif;
  output_credits := output_credits + 1;
  buffer_free_messages := buffer_free_messages - 1;
end;

-- BANKS
-- Each access is checked against the owner that the bank row's contents
-- name: the refill for an empty or read-out row, pass v + 1 or the output
-- for version v until it has read it, then the writer of the next version.
ruleset slot: slot_t do
rule "bank access"
  slot < stream_fill & (slot = 0 | !MATCHED_STREAMS)
==>
var
  request: request_t;
  e: entry_t;
  p: pass_t;
begin
  request := stream[slot];
  take_stream(slot);
  e := entry_of(request.row);

  switch request.access
  case REFILL:
    if bank[e].loaded & !(bank[e].version = passes & bank[e].consumed) then
      error "refill overwrites a row that is still needed";
    endif;
    if request.row != bank_refill_next then
      error "refill out of order";
    endif;
    bank[e].loaded := true;
    bank[e].row := request.row;
    bank[e].version := 0;
    bank[e].consumed := false;
    bank_refill_next := bank_refill_next + 1;
    -- write landed
    if assembler_rows = 0 then
      error "refill landed with no assembler row";
    endif;
    assembler_rows := assembler_rows - 1;

  case PASS_READ:
    p := request.pass;
    if !bank[e].loaded | bank[e].row != request.row then
      error "pass read of a row that is not in the bank";
    endif;
    if bank[e].version != p - 1 then
      error "pass read sees the wrong version";
    endif;
    if bank[e].consumed then
      error "pass read of a version already read";
    endif;
    if request.row != bank_read_next[p] then
      error "pass read out of order";
    endif;
    bank[e].consumed := true;
    bank_read_next[p] := bank_read_next[p] + 1;
    -- read data to the engine
    if engine[p].computed >= engine[p].issued | engine[p].computed != request.row then
      error "engine gets a row it did not ask for";
    endif;
    engine[p].computed := engine[p].computed + 1;

  case PASS_WRITE:
    p := request.pass;
    if !bank[e].loaded | bank[e].row != request.row then
      error "pass write to a row that is not in the bank";
    endif;
    if bank[e].version != p - 1 | !bank[e].consumed then
      error "pass write overwrites a version that is still needed";
    endif;
    if request.row != bank_write_next[p] then
      error "pass write out of order";
    endif;
    bank[e].version := p;
    bank[e].consumed := false;
    bank_write_next[p] := bank_write_next[p] + 1;
    -- write landed
    if engine[p].landed >= engine[p].written | engine[p].landed != request.row + 2 then
      error "engine gets a write landed that it did not issue";
    endif;
    engine[p].landed := engine[p].landed + 1;

  case OUTPUT_READ:
    if !bank[e].loaded | bank[e].row != request.row then
      error "output read of a row that is not in the bank";
    endif;
    if bank[e].version != passes | bank[e].consumed then
      error "output read sees the wrong version";
    endif;
    if request.row != bank_output_next then
      error "output read out of order";
    endif;
    bank[e].consumed := true;
    bank_output_next := bank_output_next + 1;
    -- read data to the streamer
    if streamer_rows = ROW_BUFFERS then
      error "output row with no free buffer";
    endif;
    streamer_rows := streamer_rows + 1;
  endswitch;
end;
end;

-- NEXT SWATH
ruleset p: pass_t do
  rule "next swath"
    swath_done()
  ==>
  begin
    clear_swath();
    passes := p;
  end;
end;

-- PROPERTIES
invariant "every entry free at swath end"
  swath_done() -> forall e: entry_t do !score[e].held endforall;

-- With no access in flight the scoreboard names exactly what the banks hold.
invariant "scoreboard matches banks"
  stream_fill = 0 ->
    forall e: entry_t do
      score[e].held =
        (bank[e].loaded & !(bank[e].version = passes & bank[e].consumed))
      & (score[e].held ->
           (score[e].pass = bank[e].version
            & score[e].parity = parity_of(bank[e].row)))
    endforall;

liveness "swath finishes" swath_done();
