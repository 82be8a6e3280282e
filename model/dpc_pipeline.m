-- SIZES
const
  FRAME: 24;
  LANES: 4;
  J: (16 + LANES - 1) / LANES;
  W: 6 + J;
  RING: 7;              -- bank rows
  ROWS: 10;             -- swath rows
  PASS_MAX: 3;
  STREAM_DELAY: 3;      -- register stages on both address streams
  OUTPUT_DELAY: 8;      -- bank edge of the second output word to the row in the streamer
  DOSE_BEATS: 24;
  BITMAP_BEATS: 3;
  ROW_BUFFERS: 2;
  COOPERATIVE: false;   -- hold bm_valid and dose_ready high and check for bubbles
  PROGRESS_WINDOW: 2 * FRAME;

type
  offset_t: 0..FRAME - 1;
  entry_t: 0..RING - 1;
  row_t: 0..ROWS - 1;
  job_t: 0..ROWS + 2;
  count_t: 0..ROWS;
  pass_t: 1..PASS_MAX;
  version_t: 0..PASS_MAX;
  parity_t: 0..1;
  word_t: 0..1;
  stage_t: 1..STREAM_DELAY;
  age_t: 0..W + 3;
  flight_t: 0..OUTPUT_DELAY;
  dose_beat_t: 0..DOSE_BEATS - 1;
  bitmap_beat_t: 0..BITMAP_BEATS - 1;
  buffers_t: 0..ROW_BUFFERS;
  cycle_t: 0..FRAME * (ROWS + 16);

  read_kind_t: enum { ENGINE_READ, JOB_ONLY, OUTPUT_READ };
  write_kind_t: enum { ENGINE_WRITE, REFILL };

  read_stage_t: record
    valid: boolean;
    kind: read_kind_t;
    pass: pass_t;        -- engine jobs only
    job: job_t;          -- engine jobs only
    row: row_t;          -- bank reads only
    word: word_t;
  end;

  write_stage_t: record
    valid: boolean;
    kind: write_kind_t;
    pass: pass_t;        -- engine writes only
    row: row_t;
    word: word_t;
  end;

  score_t: record
    held: boolean;
    parity: parity_t;
    pass: version_t;
  end;

  bank_word_t: record
    loaded: boolean;
    row: row_t;
    version: version_t;
    consumed: boolean;   -- the one reader of this version has read it
  end;

  tile_job_t: record
    active: boolean;
    job: job_t;
    age: age_t;          -- cycles since the bank read of word 0
  end;

var
  passes: pass_t;

  -- SEQUENCER
  offset: offset_t;
  score: array [entry_t] of score_t;
  next_job: array [pass_t] of job_t;
  slot_job: array [pass_t] of job_t;     -- job issued in the pass slot, until its write is issued
  refill_next: count_t;
  refill_row: row_t;                     -- between the two refill words
  output_next: count_t;
  output_row: row_t;                     -- between the two output words
  output_credits: buffers_t;
  buffer_freed: boolean;                 -- registered free pulse from the streamer

  -- ADDRESS STREAMS
  read_stream: array [stage_t] of read_stage_t;
  write_stream: array [stage_t] of write_stage_t;

  -- BANKS
  bank: array [entry_t] of array [word_t] of bank_word_t;
  bank_read_next: array [pass_t] of count_t;
  bank_output_next: count_t;

  -- TILES
  tile: array [pass_t] of tile_job_t;
  lanes_busy: 0..J;

  -- INPUT ASSEMBLER
  bitmap_rows: count_t;
  bitmap_beat: bitmap_beat_t;
  assembler_rows: buffers_t;

  -- OUTPUT STREAMER
  output_flight: flight_t;               -- 0 when no output row is on its way
  flight_row: row_t;
  streamer_rows: buffers_t;
  dose_beat: dose_beat_t;
  rows_sent: count_t;

  -- RATE RUN
  cycle: cycle_t;
  first_beat: cycle_t;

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

function read_slot(p: pass_t): offset_t;
begin
  return ((p - 1) * J) % FRAME;
end;

function write_slot(p: pass_t): offset_t;
begin
  return ((p - 1) * J + W + 2) % FRAME;
end;

procedure clear_swath();
begin
  offset := 0;
  for e: entry_t do
    score[e].held := false;
    undefine score[e].parity;
    undefine score[e].pass;
    for w: word_t do
      bank[e][w].loaded := false;
      undefine bank[e][w].row;
      undefine bank[e][w].version;
      undefine bank[e][w].consumed;
    endfor;
  endfor;
  for p: pass_t do
    next_job[p] := 0;
    undefine slot_job[p];
    bank_read_next[p] := 0;
    tile[p].active := false;
    undefine tile[p].job;
    undefine tile[p].age;
  endfor;
  refill_next := 0;
  undefine refill_row;
  output_next := 0;
  undefine output_row;
  output_credits := ROW_BUFFERS;
  buffer_freed := false;
  for s: stage_t do
    undefine read_stream[s];
    read_stream[s].valid := false;
    undefine write_stream[s];
    write_stream[s].valid := false;
  endfor;
  bank_output_next := 0;
  lanes_busy := 0;
  bitmap_rows := 0;
  bitmap_beat := 0;
  assembler_rows := 0;
  output_flight := 0;
  undefine flight_row;
  streamer_rows := 0;
  dose_beat := 0;
  rows_sent := 0;
  cycle := 0;
  undefine first_beat;
end;

function swath_done(): boolean;
begin
  return rows_sent = ROWS
       & forall p: pass_t do
           (p > passes | next_job[p] = ROWS + 2) & !tile[p].active
         endforall
       & forall s: stage_t do !read_stream[s].valid & !write_stream[s].valid endforall;
end;

ruleset p: pass_t do
  startstate "swath start"
    clear_swath();
    passes := p;
  end;
end;

-- ONE CYCLE
-- Every register takes its next value from the values of the cycle before,
-- so the sequencer decides on the scoreboard as it stood at the last edge.
procedure step(bm_valid: boolean; dose_ready: boolean);
var
  old_score: array [entry_t] of score_t;
  old_assembler_rows: buffers_t;
  old_credits: buffers_t;
  rd: read_stage_t;
  wr: write_stage_t;
  new_read: read_stage_t;
  new_write: write_stage_t;
  e: entry_t;
  tile_writes: 0..PASS_MAX;
  tile_pass: pass_t;
  tile_row: row_t;
  tile_word: word_t;
  row_arrives: boolean;
  beat_sent: boolean;
  bm_ready: boolean;
begin
  old_score := score;
  old_assembler_rows := assembler_rows;
  old_credits := output_credits;

  -- BANK EDGE
  rd := read_stream[STREAM_DELAY];
  wr := write_stream[STREAM_DELAY];

  if rd.valid & wr.valid & rd.kind != JOB_ONLY
     & entry_of(rd.row) = entry_of(wr.row) & rd.word = wr.word then
    error "read and write of one bank word in one cycle";
  endif;

  if rd.valid & rd.kind = ENGINE_READ then
    e := entry_of(rd.row);
    if !bank[e][rd.word].loaded | bank[e][rd.word].row != rd.row then
      error "pass read of a row that is not in the bank";
    endif;
    if bank[e][rd.word].version != rd.pass - 1 | bank[e][rd.word].consumed then
      error "pass read sees the wrong version";
    endif;
    if rd.row != bank_read_next[rd.pass] then
      error "pass read out of order";
    endif;
    bank[e][rd.word].consumed := true;
    if rd.word = 1 then
      bank_read_next[rd.pass] := bank_read_next[rd.pass] + 1;
    endif;
  endif;

  if rd.valid & rd.kind = OUTPUT_READ then
    e := entry_of(rd.row);
    if !bank[e][rd.word].loaded | bank[e][rd.word].row != rd.row then
      error "output read of a row that is not in the bank";
    endif;
    if bank[e][rd.word].version != passes | bank[e][rd.word].consumed then
      error "output read sees the wrong version";
    endif;
    if rd.row != bank_output_next then
      error "output read out of order";
    endif;
    bank[e][rd.word].consumed := true;
    if rd.word = 1 then
      bank_output_next := bank_output_next + 1;
    endif;
  endif;

  -- TILE
  -- The tile has no stall, so its write words come W + 2 and W + 3 cycles
  -- after the bank read of word 0 whatever the sequencer does.
  if lanes_busy > 0 then
    lanes_busy := lanes_busy - 1;
  endif;
  tile_writes := 0;
  for p: pass_t do
    if tile[p].active then
      tile[p].age := tile[p].age + 1;
      if tile[p].age >= W + 2 then
        tile_writes := tile_writes + 1;
        tile_pass := p;
        tile_row := tile[p].job - 2;
        tile_word := tile[p].age - (W + 2);
      endif;
      if tile[p].age = W + 3 then
        tile[p].active := false;
        undefine tile[p].job;
        undefine tile[p].age;
      endif;
    endif;
  endfor;
  if tile_writes > 1 then
    error "two tile writes in one cycle";
  endif;

  if rd.valid & rd.kind != OUTPUT_READ & rd.word = 0 then
    if lanes_busy > 0 then
      error "job starts while the lanes are busy";
    endif;
    if tile[rd.pass].active then
      error "job starts before the last job of its pass has written";
    endif;
    lanes_busy := J - 1;
    if rd.job >= 2 then
      tile[rd.pass].active := true;
      tile[rd.pass].job := rd.job;
      tile[rd.pass].age := 0;
    endif;
  endif;

  -- BANK WRITE
  if tile_writes = 1 then
    if !wr.valid | wr.kind != ENGINE_WRITE then
      error "tile write word with no write address";
    endif;
    if wr.pass != tile_pass | wr.row != tile_row | wr.word != tile_word then
      error "tile write word meets the address of another write";
    endif;
  elsif wr.valid & wr.kind = ENGINE_WRITE then
    error "engine write address with no tile write word";
  endif;

  if wr.valid then
    e := entry_of(wr.row);
    if wr.kind = ENGINE_WRITE then
      if !bank[e][wr.word].loaded | bank[e][wr.word].row != wr.row then
        error "pass write to a row that is not in the bank";
      endif;
      if bank[e][wr.word].version != wr.pass - 1 | !bank[e][wr.word].consumed then
        error "pass write overwrites a version that is still needed";
      endif;
      bank[e][wr.word].version := wr.pass;
    else
      if bank[e][wr.word].loaded
         & !(bank[e][wr.word].version = passes & bank[e][wr.word].consumed) then
        error "refill overwrites a row that is still needed";
      endif;
      bank[e][wr.word].loaded := true;
      bank[e][wr.word].row := wr.row;
      bank[e][wr.word].version := 0;
    endif;
    bank[e][wr.word].consumed := false;
  endif;

  -- OUTPUT STREAMER
  row_arrives := false;
  if output_flight > 0 then
    output_flight := output_flight - 1;
    if output_flight = 0 then
      row_arrives := true;
      undefine flight_row;
    endif;
  endif;
  if rd.valid & rd.kind = OUTPUT_READ & rd.word = 1 then
    if output_flight > 0 then
      error "two output rows on their way";
    endif;
    output_flight := OUTPUT_DELAY;
    flight_row := rd.row;
  endif;

  beat_sent := false;
  buffer_freed := false;
  if streamer_rows > 0 & dose_ready then
    beat_sent := true;
    if COOPERATIVE & rows_sent = 0 & dose_beat = 0 then
      first_beat := cycle;
    endif;
    if dose_beat = DOSE_BEATS - 1 then
      dose_beat := 0;
      streamer_rows := streamer_rows - 1;
      rows_sent := rows_sent + 1;
      buffer_freed := true;
    else
      dose_beat := dose_beat + 1;
    endif;
  endif;
  if COOPERATIVE & !beat_sent & (rows_sent > 0 | dose_beat > 0) & rows_sent < ROWS then
    error "dose beat bubble with the links never stalled";
  endif;
  if row_arrives then
    if streamer_rows = ROW_BUFFERS then
      error "output row with no free buffer";
    endif;
    streamer_rows := streamer_rows + 1;
  endif;

  -- INPUT ASSEMBLER
  bm_ready := assembler_rows < ROW_BUFFERS & bitmap_rows < ROWS;
  if bm_valid & bm_ready then
    if bitmap_beat = BITMAP_BEATS - 1 then
      bitmap_beat := 0;
      bitmap_rows := bitmap_rows + 1;
      assembler_rows := assembler_rows + 1;
    else
      bitmap_beat := bitmap_beat + 1;
    endif;
  endif;

  -- SEQUENCER
  undefine new_read;
  new_read.valid := false;
  undefine new_write;
  new_write.valid := false;

  -- pass slots
  for p: pass_t do
    if p <= passes then
      if offset = read_slot(p) & next_job[p] <= ROWS + 1 then
        if !isundefined(slot_job[p]) then
          error "pass slot reused before its write";
        endif;
        if next_job[p] >= ROWS then
          new_read.valid := true;
          new_read.kind := JOB_ONLY;
          new_read.pass := p;
          new_read.job := next_job[p];
          new_read.word := 0;
          slot_job[p] := next_job[p];
          next_job[p] := next_job[p] + 1;
        elsif old_score[entry_of(next_job[p])].held
              & old_score[entry_of(next_job[p])].parity = parity_of(next_job[p])
              & old_score[entry_of(next_job[p])].pass = p - 1 then
          new_read.valid := true;
          new_read.kind := ENGINE_READ;
          new_read.pass := p;
          new_read.job := next_job[p];
          new_read.row := next_job[p];
          new_read.word := 0;
          slot_job[p] := next_job[p];
          next_job[p] := next_job[p] + 1;
        endif;
      elsif offset = read_slot(p) + 1 & !isundefined(slot_job[p]) & slot_job[p] < ROWS then
        new_read.valid := true;
        new_read.kind := ENGINE_READ;
        new_read.pass := p;
        new_read.job := slot_job[p];
        new_read.row := slot_job[p];
        new_read.word := 1;
      endif;

      if !isundefined(slot_job[p])
         & (offset = write_slot(p) | offset = (write_slot(p) + 1) % FRAME) then
        if slot_job[p] >= 2 then
          if new_write.valid then
            error "write slot collision";
          endif;
          new_write.valid := true;
          new_write.kind := ENGINE_WRITE;
          new_write.pass := p;
          new_write.row := slot_job[p] - 2;
          new_write.word := (offset = write_slot(p)) ? 0 : 1;
          if new_write.word = 1 then
            e := entry_of(new_write.row);
            score[e].pass := p;
          endif;
        endif;
        if offset != write_slot(p) then
          undefine slot_job[p];
        endif;
      endif;
    endif;
  endfor;

  -- output slot
  if offset = 2 & output_next < ROWS & old_credits > 0
     & old_score[entry_of(output_next)].held
     & old_score[entry_of(output_next)].parity = parity_of(output_next)
     & old_score[entry_of(output_next)].pass = passes then
    if new_read.valid then
      error "read slot collision";
    endif;
    new_read.valid := true;
    new_read.kind := OUTPUT_READ;
    new_read.row := output_next;
    new_read.word := 0;
    output_row := output_next;
    output_next := output_next + 1;
    output_credits := output_credits - 1;
  elsif offset = 3 & !isundefined(output_row) then
    if new_read.valid then
      error "read slot collision";
    endif;
    new_read.valid := true;
    new_read.kind := OUTPUT_READ;
    new_read.row := output_row;
    new_read.word := 1;
    e := entry_of(output_row);
    score[e].held := false;
    undefine score[e].parity;
    undefine score[e].pass;
    undefine output_row;
  endif;
  if buffer_freed then
    output_credits := output_credits + 1;
  endif;

  -- refill slot
  if offset = 4 & refill_next < ROWS & old_assembler_rows > 0
     & !old_score[entry_of(refill_next)].held then
    if new_write.valid then
      error "write slot collision";
    endif;
    new_write.valid := true;
    new_write.kind := REFILL;
    new_write.row := refill_next;
    new_write.word := 0;
    refill_row := refill_next;
    refill_next := refill_next + 1;
  elsif offset = 5 & !isundefined(refill_row) then
    if new_write.valid then
      error "write slot collision";
    endif;
    new_write.valid := true;
    new_write.kind := REFILL;
    new_write.row := refill_row;
    new_write.word := 1;
    e := entry_of(refill_row);
    score[e].held := true;
    score[e].parity := parity_of(refill_row);
    score[e].pass := 0;
    assembler_rows := assembler_rows - 1;
    undefine refill_row;
  endif;

  -- streams advance
  for s: stage_t do
    if s < STREAM_DELAY then
      read_stream[STREAM_DELAY + 1 - s] := read_stream[STREAM_DELAY - s];
      write_stream[STREAM_DELAY + 1 - s] := write_stream[STREAM_DELAY - s];
    endif;
  endfor;
  read_stream[1] := new_read;
  write_stream[1] := new_write;

  offset := (offset + 1) % FRAME;
  if COOPERATIVE then
    cycle := cycle + 1;
  endif;
end;

ruleset bm_valid: boolean; dose_ready: boolean do
  rule "cycle"
    !swath_done() & (!COOPERATIVE | (bm_valid & dose_ready))
  ==>
  begin
    step(bm_valid, dose_ready);
  end;
end;

-- DEADLOCK
-- Two frames with both links open must end the swath or move one of its
-- counters. The state reached is itself checked, so the swath finishes. This
-- replaces a liveness property, which took minutes to prove.
function progress(): 0..FRAME * (ROWS + 16) * 8;
var total: 0..FRAME * (ROWS + 16) * 8;
begin
  total := refill_next + output_next + bank_output_next
         + rows_sent * DOSE_BEATS + dose_beat
         + bitmap_rows * BITMAP_BEATS + bitmap_beat;
  for p: pass_t do
    total := total + next_job[p] + bank_read_next[p];
  endfor;
  return total;
end;

rule "links open"
  !COOPERATIVE & !swath_done()
==>
var
  before: 0..FRAME * (ROWS + 16) * 8;
  left: 0..PROGRESS_WINDOW;
begin
  before := progress();
  left := PROGRESS_WINDOW;
  while !swath_done() & left > 0 do
    step(true, true);
    left := left - 1;
  end;
  if !swath_done() & progress() = before then
    error "no progress in two frames with the links open";
  endif;
end;

-- NEXT SWATH
ruleset p: pass_t do
  rule "next swath"
    swath_done()
  ==>
  begin
    if COOPERATIVE then
      put "passes ";
      put passes;
      put ": first dose beat in cycle ";
      put first_beat;
      put ", swath done in cycle ";
      put cycle;
      put "\n";
    endif;
    clear_swath();
    passes := p;
  end;
end;

-- PROPERTIES
invariant "every entry free at swath end"
  swath_done() -> forall e: entry_t do !score[e].held endforall;
