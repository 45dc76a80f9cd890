-- Corner turn: bank ownership, ZBT pipeline, proc_rst and cut dwells, one rule per proc_clk cycle

const
  PULSES : 2;
  GATES  : 2;
  WORDS  : 4;   -- H and V of every pulse, one gate vector
  SLOTS  : PULSES * GATES;   -- gates of one dwell in arrival order
  GAP    : 3;   -- fewest cycles from one gate to the next
  IDS    : 4;   -- dwell numbers, one more than can be in the unit at once
  QUEUE  : 2;   -- write queue, gate pairs
  SETTINGS : 2; -- PRT settings, enough to tell two dwells apart
  ANY_GATE : 1; -- a cut at any gate of a dwell being written, 0 for pulse boundaries only
  PROGRESS : 1; -- the progress property, 0 for the safety checks only

type
  bank_t  : 0..1;
  half_t  : 0..1;
  chan_t  : 0..1;
  pulse_t : 0..PULSES-1;
  gate_t  : 0..GATES-1;
  word_t  : 0..WORDS-1;
  slot_t  : 0..SLOTS;
  id_t    : scalarset(IDS);
  wait_t  : 0..GAP-1;
  depth_t : 0..QUEUE;
  fill_t  : 0..WORDS;
  setting_t : scalarset(SETTINGS);

  -- FILLING is only ever the writer's flag, the reader's stage is FREE then
  bank_state_t : enum { FREE, FILLING, FULL, DRAINING };
  half_state_t : enum { EMPTY, LOADING, READY };

  -- one gate pair waiting to be written
  entry_t : record
    bank  : bank_t;
    gate  : gate_t;
    pulse : pulse_t;
    id    : id_t;
    chan  : chan_t;   -- next channel to write
  end;

  -- One SRAM command on its way through the pipeline. A live command is
  -- still followed by the FPGA, which drives its write data or captures its
  -- read data, and proc_rst takes that away from every command in flight.
  command_t : record
    valid : boolean;
    write : boolean;
    live  : boolean;
    bank  : bank_t;
    chan  : chan_t;
    gate  : gate_t;
    pulse : pulse_t;
    id    : id_t;      -- write data
    half  : half_t;
    value : id_t;      -- read data, stage 4 only
  end;

  half_buffer_t : record
    state   : half_state_t;
    count   : fill_t;
    gate    : gate_t;
    id      : id_t;
    setting : setting_t;
    invalid : boolean;
    written : slot_t;  -- for the checks, gates written before a cut
    last    : boolean;
  end;

var
  -- bank ownership, split as in the RTL into the writer's filling flag and
  -- the reader's stage, with each bank's dwell number, setting and invalid
  -- flag
  bank_filling : array [bank_t] of boolean;
  bank_stage   : array [bank_t] of bank_state_t;
  bank_id      : array [bank_t] of id_t;
  bank_setting : array [bank_t] of setting_t;
  bank_invalid : array [bank_t] of boolean;
  bank_written : array [bank_t] of slot_t;   -- checks only, cut dwells
  older_full   : bank_t;

  -- writer and its queue
  writer_active : boolean;
  writer_bank   : bank_t;
  writer_id     : id_t;
  queue         : array [0..QUEUE-1] of entry_t;
  queue_depth   : depth_t;

  -- reader
  reading     : boolean;
  issued_all  : boolean;
  read_bank   : bank_t;
  read_gate   : gate_t;
  read_word   : word_t;
  fill_half   : half_t;
  out_half    : half_t;
  out_beat    : pulse_t;
  half        : array [half_t] of half_buffer_t;

  -- the half's copy of the radial is written a cycle after its first read
  capture_valid : boolean;
  capture_half  : half_t;
  capture_gate  : gate_t;
  capture_last  : boolean;

  -- pins and SRAM; stage 1 is on the pins, stage 3 is the data phase
  -- and stage 4 holds what the input register captured
  stage       : array [1..4] of command_t;
  late_read   : boolean;   -- the SRAM still drives the read whose data phase just ended
  memory      : array [bank_t] of array [chan_t] of array [gate_t] of array [pulse_t] of id_t;

  -- proc_rst, and whether the environment may still raise it
  in_reset       : boolean;
  reset_edges    : 1..2;
  resets_enabled : boolean;

  -- gate source
  next_pulse  : pulse_t;
  next_gate   : gate_t;
  gap         : wait_t;

  -- order bookkeeping for the checks only
  accepted      : array [0..2] of id_t;
  accepted_setting : array [0..2] of setting_t;
  accepted_cut  : array [0..2] of boolean;
  accepted_n    : 0..3;
  out_busy      : boolean;
  out_id        : id_t;
  out_setting   : setting_t;
  out_cut       : boolean;
  out_gate      : gate_t;

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_half(var h : half_buffer_t);
begin
  undefine h;
  h.state := EMPTY;
end;

procedure abandon(var c : command_t);
begin
  if c.valid then
    c.live := false;
  end;
end;

-- word order within a vector: H pulses first, then V
function word_chan(w : word_t) : chan_t;
begin
  return w / PULSES;
end;

function word_pulse(w : word_t) : pulse_t;
begin
  return w % PULSES;
end;

function state_of(b : bank_t) : bank_state_t;
begin
  if bank_filling[b] then
    return FILLING;
  end;
  return bank_stage[b];
end;

-- place of a dwell among those accepted and not yet sent
function age(id : id_t) : 0..3;
begin
  for i : 0..2 do
    if i < accepted_n & accepted[i] = id then
      return i;
    end;
  end;
  return 3;
end;

-- command that the arbiter offers to the pin registers, writes first and
-- one idle cycle at a turn
function offered() : command_t;
var
  c : command_t;
  entry : entry_t;
begin
  undefine c;
  c.valid := false;
  if queue_depth > 0 then
    if !(stage[1].valid & stage[1].live & !stage[1].write) then
      entry := queue[0];
      c.valid := true;
      c.write := true;
      c.live := true;
      c.bank := entry.bank;
      c.chan := entry.chan;
      c.gate := entry.gate;
      c.pulse := entry.pulse;
      c.id := entry.id;
    end;
  elsif reading & !issued_all & (read_word > 0 | half[fill_half].state = EMPTY)
        & !(stage[1].valid & stage[1].live & stage[1].write) then
    c.valid := true;
    c.write := false;
    c.live := true;
    c.bank := read_bank;
    c.chan := word_chan(read_word);
    c.gate := read_gate;
    c.pulse := word_pulse(read_word);
    c.half := fill_half;
  end;
  return c;
end;

function offers() : boolean;
var
  c : command_t;
begin
  c := offered();
  return c.valid;
end;

-- Whether a dwell number appears anywhere in the unit. A new dwell takes
-- one that does not, so stale data can never pass for its own.
function in_use(id : id_t) : boolean;
begin
  for i : 0..2 do
    if i < accepted_n & accepted[i] = id then return true; end;
  end;
  if out_busy & out_id = id then return true; end;
  if writer_active & writer_id = id then return true; end;
  for b : bank_t do
    if !isundefined(bank_id[b]) & bank_id[b] = id then return true; end;
    for c : chan_t do for g : gate_t do for p : pulse_t do
      if !isundefined(memory[b][c][g][p]) & memory[b][c][g][p] = id then return true; end;
    end; end; end;
  end;
  for h : half_t do
    if !isundefined(half[h].id) & half[h].id = id then return true; end;
  end;
  for k : 0..QUEUE-1 do
    if k < queue_depth & queue[k].id = id then return true; end;
  end;
  for i : 1..4 do
    if stage[i].valid & stage[i].write & stage[i].id = id then return true; end;
    if stage[i].valid & !isundefined(stage[i].value) & stage[i].value = id then return true; end;
  end;
  return false;
end;

function have_free() : boolean;
begin
  return state_of(0) = FREE | state_of(1) = FREE;
end;

-- SRAM side of one cycle. The data phase in stage 3 ends, a write stores
-- its dwell number only if the FPGA drove it, and a live read is captured
-- when proc_clk has an edge.
procedure sram_cycle(capture : boolean);
var
  last : command_t;
begin
  last := stage[3];
  if last.valid & last.write then
    if last.live then
      memory[last.bank][last.chan][last.gate][last.pulse] := last.id;
    else
      undefine memory[last.bank][last.chan][last.gate][last.pulse];
    end;
  end;
  late_read := last.valid & !last.write;
  if capture & last.valid & !last.write & last.live then
    stage[4] := last;
    if isundefined(memory[last.bank][last.chan][last.gate][last.pulse]) then
      undefine stage[4].value;
    else
      stage[4].value := memory[last.bank][last.chan][last.gate][last.pulse];
    end;
  else
    clear_command(stage[4]);
  end;
  stage[3] := stage[2];
  stage[2] := stage[1];
end;

-- What proc_rst clears at once. Registers that the RTL leaves alone are
-- undefined here, as idle ones are, so any use of them before they are
-- written again is an error. The SRAM contents are abandoned.
procedure reset_unit();
begin
  for b : bank_t do
    bank_filling[b] := false;
    bank_stage[b] := FREE;
  end;
  undefine bank_id;
  undefine bank_setting;
  undefine bank_invalid;
  undefine bank_written;
  older_full := 0;
  writer_active := false;
  undefine writer_bank;
  undefine writer_id;
  undefine queue;
  queue_depth := 0;
  reading := false;
  issued_all := false;
  undefine read_bank;
  undefine read_gate;
  undefine read_word;
  fill_half := 0;
  out_half := 0;
  out_beat := 0;
  for h : half_t do clear_half(half[h]); end;
  capture_valid := false;
  undefine capture_half;
  undefine capture_gate;
  undefine capture_last;
  undefine memory;

  -- the source is in reset too, and the radials in the unit are abandoned
  gap := 0;
  undefine accepted;
  undefine accepted_setting;
  undefine accepted_cut;
  accepted_n := 0;
  out_busy := false;
  undefine out_id;
  undefine out_setting;
  undefine out_cut;
  undefine out_gate;
end;

startstate
begin
  for i : 1..4 do clear_command(stage[i]); end;
  late_read := false;
  next_pulse := 0;
  next_gate := 0;
  reset_unit();
  in_reset := false;
  undefine reset_edges;
  resets_enabled := true;
end;

-- One proc_clk edge. The setting and number of a new dwell are read only
-- at an accepted dwell start.
procedure edge(gate_in : boolean; cut : boolean; ready : boolean; loading : boolean;
               var setting : setting_t; var fresh : id_t);
var
  old_state : array [bank_t] of bank_state_t;
  old_bank_stage : array [bank_t] of bank_state_t;
  old_half  : array [half_t] of half_buffer_t;
  old_stage : array [1..4] of command_t;
  old_issued_all : boolean;
  old_older_full : bank_t;
  old_reading : boolean;
  command   : command_t;
  entry     : entry_t;
  done      : array [bank_t] of boolean;
  pop       : boolean;
  pick      : bank_t;
  found     : boolean;
  drain     : boolean;
  release   : boolean;
  in_flight : boolean;
  have_free : boolean;
  free_bank : bank_t;
  gate_pulse : pulse_t;
  gate_gate  : gate_t;
  slot      : slot_t;
begin
  for b : bank_t do old_state[b] := state_of(b); end;
  old_bank_stage := bank_stage;
  old_half := half;
  old_stage := stage;
  old_issued_all := issued_all;
  old_older_full := older_full;
  old_reading := reading;

  -- command for the next cycle
  command := offered();
  pop := command.valid & command.write & command.chan = 1;

  -- A bank is full once the writer has let it go and none of its words is
  -- left in the queue. The decision reads registers only, so a bank that
  -- the writer lets go at a dwell start is full a cycle later.
  for b : bank_t do
    done[b] := bank_filling[b] & !(writer_active & writer_bank = b);
  end;
  for k : 0..QUEUE-1 do
    if k < queue_depth & !(k = 0 & pop) then
      done[queue[k].bank] := false;
    end;
  end;

  -- SRAM data phase and pipeline shift
  sram_cycle(true);

  -- radial copy of the half started last cycle
  if capture_valid then
    half[capture_half].gate := capture_gate;
    half[capture_half].last := capture_last;
    half[capture_half].id := bank_id[read_bank];
    half[capture_half].setting := bank_setting[read_bank];
    half[capture_half].invalid := bank_invalid[read_bank];
    if isundefined(bank_written[read_bank]) then
      undefine half[capture_half].written;
    else
      half[capture_half].written := bank_written[read_bank];
    end;
  end;
  capture_valid := false;
  undefine capture_half;
  undefine capture_gate;
  undefine capture_last;

  -- capture into the gate-vector buffer; a cut dwell holds stale words
  -- from its cut onward
  if old_stage[4].valid then
    assert old_half[old_stage[4].half].state = LOADING "word captured into a half not being loaded";
    slot := old_stage[4].pulse * GATES + old_stage[4].gate;
    if isundefined(old_half[old_stage[4].half].written) | slot < old_half[old_stage[4].half].written then
      assert !isundefined(old_stage[4].value) "read of a word not written in its dwell";
      assert old_stage[4].value = old_half[old_stage[4].half].id "read returned a word of another dwell";
    end;
    half[old_stage[4].half].count := old_half[old_stage[4].half].count + 1;
    if old_half[old_stage[4].half].count = WORDS - 1 then
      half[old_stage[4].half].state := READY;
    end;
  end;

  -- vector stream
  if old_half[out_half].state = READY & ready then
    if out_beat = 0 then
      if old_half[out_half].gate = 0 then
        assert !out_busy "new radial before the last one ended";
        assert accepted_n > 0 & accepted[0] = old_half[out_half].id "radial out of dwell order";
        out_setting := accepted_setting[0];
        out_cut := accepted_cut[0];
        for i : 0..1 do
          if i + 1 < accepted_n then
            accepted[i] := accepted[i + 1];
            accepted_setting[i] := accepted_setting[i + 1];
            accepted_cut[i] := accepted_cut[i + 1];
          end;
        end;
        undefine accepted[accepted_n - 1];
        undefine accepted_setting[accepted_n - 1];
        undefine accepted_cut[accepted_n - 1];
        accepted_n := accepted_n - 1;
        out_busy := true;
        out_id := old_half[out_half].id;
      else
        assert out_busy & out_id = old_half[out_half].id & out_gate + 1 = old_half[out_half].gate "gate out of order";
      end;
      out_gate := old_half[out_half].gate;
    end;
    assert old_half[out_half].setting = out_setting "beat sent with another dwell's setting";
    assert old_half[out_half].invalid = out_cut "beat of a cut dwell sent valid, or of a whole dwell sent invalid";
    if out_beat = PULSES - 1 then
      if old_half[out_half].last then
        out_busy := false;
        undefine out_id;
        undefine out_gate;
        undefine out_setting;
        undefine out_cut;
      end;
      clear_half(half[out_half]);
      out_half := 1 - out_half;
      out_beat := 0;
    else
      out_beat := out_beat + 1;
    end;
  end;

  -- issue
  if command.valid & command.write then
    assert old_state[command.bank] = FILLING "write into a bank not being filled";
    if !pop then
      queue[0].chan := 1;
    else
      if queue_depth = 2 then
        queue[0] := queue[1];
        undefine queue[1];
      else
        undefine queue[0];
      end;
      queue_depth := queue_depth - 1;
    end;
  elsif command.valid then
    assert old_state[read_bank] = DRAINING "read of a bank not being drained";
    if read_word = 0 then
      half[fill_half].state := LOADING;
      half[fill_half].count := 0;
      capture_valid := true;
      capture_half := fill_half;
      capture_gate := read_gate;
      capture_last := read_gate = GATES - 1;
    end;
    if read_word = WORDS - 1 then
      read_word := 0;
      fill_half := 1 - fill_half;
      if read_gate = GATES - 1 then
        issued_all := true;
        undefine read_gate;
        undefine read_word;
      else
        read_gate := read_gate + 1;
      end;
    else
      read_word := read_word + 1;
    end;
  end;
  stage[1] := command;

  -- reader start and release; the read captured at this edge is done
  in_flight := false;
  for i : 1..3 do
    if old_stage[i].valid & old_stage[i].live & !old_stage[i].write then
      in_flight := true;
    end;
  end;
  release := old_reading & old_issued_all & !in_flight;
  drain := !old_reading & !loading & (old_bank_stage[0] = FULL | old_bank_stage[1] = FULL);
  if old_bank_stage[0] = FULL & old_bank_stage[1] = FULL then
    pick := old_older_full;
    if drain then
      assert age(bank_id[pick]) < age(bank_id[1 - pick]) "younger of two full banks drained first";
    end;
  else
    pick := (old_bank_stage[1] = FULL) ? 1 : 0;
  end;
  if release then
    reading := false;
    issued_all := false;
    undefine read_bank;
  elsif drain then
    reading := true;
    read_bank := pick;
    read_gate := 0;
    read_word := 0;
  end;

  -- bank stages
  for b : bank_t do
    if old_bank_stage[b] = FREE & done[b] then
      bank_stage[b] := FULL;
      bank_filling[b] := false;
    elsif old_bank_stage[b] = FULL & drain & pick = b then
      bank_stage[b] := DRAINING;
    elsif old_bank_stage[b] = DRAINING & release then
      bank_stage[b] := FREE;
      undefine bank_id[b];
      undefine bank_setting[b];
      undefine bank_invalid[b];
      undefine bank_written[b];
      undefine memory[b];
    end;
  end;
  -- order of two full banks, frozen while both are full
  if !(old_bank_stage[0] = FULL & old_bank_stage[1] = FULL) then
    older_full := (old_bank_stage[1] = FULL) ? 1 : 0;
  end;

  -- writer
  if gate_in then
    if cut then
      gate_pulse := 0;
      gate_gate := 0;
    else
      gate_pulse := next_pulse;
      gate_gate := next_gate;
    end;
    have_free := old_state[0] = FREE | old_state[1] = FREE;
    free_bank := (old_state[0] != FREE) ? 1 : 0;

    -- the dwell being written is closed as it stands and marked invalid
    if cut & writer_active then
      bank_invalid[writer_bank] := true;
      bank_written[writer_bank] := next_pulse * GATES + next_gate;
      assert accepted_n > 0 & accepted[accepted_n - 1] = writer_id "cut dwell is not the latest accepted";
      accepted_cut[accepted_n - 1] := true;
    end;

    found := false;
    if gate_pulse = 0 & gate_gate = 0 then
      if have_free then
        bank_filling[free_bank] := true;
        bank_id[free_bank] := fresh;
        bank_setting[free_bank] := setting;
        bank_invalid[free_bank] := false;
        undefine bank_written[free_bank];
        undefine memory[free_bank];
        writer_active := true;
        writer_bank := free_bank;
        writer_id := fresh;
        assert accepted_n < 3 "more than three radials in flight";
        accepted[accepted_n] := fresh;
        accepted_setting[accepted_n] := setting;
        accepted_cut[accepted_n] := false;
        accepted_n := accepted_n + 1;
        found := true;
      else
        writer_active := false;
        undefine writer_bank;
        undefine writer_id;
      end;
    else
      found := writer_active;
    end;
    if found then
      assert queue_depth < QUEUE "write queue overflow";
      entry.bank := writer_bank;
      entry.gate := gate_gate;
      entry.pulse := gate_pulse;
      entry.id := writer_id;
      entry.chan := 0;
      queue[queue_depth] := entry;
      queue_depth := queue_depth + 1;
    end;
    if gate_pulse = PULSES - 1 & gate_gate = GATES - 1 then
      writer_active := false;
      undefine writer_bank;
      undefine writer_id;
    end;

    if gate_gate = GATES - 1 then
      next_gate := 0;
      next_pulse := (gate_pulse + 1) % PULSES;
    else
      next_gate := gate_gate + 1;
      next_pulse := gate_pulse;
    end;
    gap := GAP - 1;
  elsif gap > 0 then
    gap := gap - 1;
  end;

  -- checks of this edge
  for b : bank_t do
    assert !(loading & old_bank_stage[b] = FULL & bank_stage[b] = DRAINING) "drain started during a table load";
  end;
end;

-- gates that do not start a dwell, and cycles without a gate
ruleset gate_in : boolean; ready : boolean; loading : boolean do
rule "clock"
  !in_reset & (!gate_in | gap = 0 & !(next_pulse = 0 & next_gate = 0))
==>
var
  setting : setting_t;
  fresh   : id_t;
begin
  edge(gate_in, false, ready, loading, setting, fresh);
end;
end;

-- A dwell start is the first gate of pulse 0, or a gate of an unfinished
-- dwell that the pulse timer cut short by starting the next one early.
function start_allowed(cut : boolean) : boolean;
begin
  if cut & ANY_GATE = 1 then
    return writer_active & !(next_pulse = 0 & next_gate = 0);
  elsif cut then
    return writer_active & next_pulse != 0 & next_gate = 0;
  end;
  return next_pulse = 0 & next_gate = 0;
end;

ruleset cut : boolean; ready : boolean; loading : boolean; setting : setting_t; fresh : id_t do
rule "dwell start"
  !in_reset & gap = 0 & start_allowed(cut) & have_free() & !in_use(fresh)
==>
var
  dwell_setting : setting_t;
  dwell_id      : id_t;
begin
  dwell_setting := setting;
  dwell_id := fresh;
  edge(true, cut, ready, loading, dwell_setting, dwell_id);
end;
end;

ruleset cut : boolean; ready : boolean; loading : boolean do
rule "dwell dropped"
  !in_reset & gap = 0 & start_allowed(cut) & !have_free()
==>
var
  setting : setting_t;
  fresh   : id_t;
begin
  edge(true, cut, ready, loading, setting, fresh);
end;
end;

-- proc_rst rises during a cycle. The registers with an asynchronous reset
-- clear at once, and the pin registers, which reset synchronously, go idle
-- at the next edge. When the reset meets that edge inside the setup window
-- (late), the pins take the command that the arbiter offered instead, and
-- the FPGA follows it no further.
ruleset late : boolean do
rule "reset"
  !in_reset & resets_enabled & (!late | offers())
==>
var
  command : command_t;
begin
  command := offered();
  abandon(command);
  sram_cycle(false);
  abandon(stage[2]);
  abandon(stage[3]);
  if late then
    stage[1] := command;
  else
    clear_command(stage[1]);
  end;
  reset_unit();
  in_reset := true;
  reset_edges := 1;
end;
end;

-- proc_rst is held for at least two edges and released after any later one
ruleset release : boolean do
rule "reset edge"
  in_reset
==>
begin
  sram_cycle(false);
  clear_command(stage[1]);
  reset_edges := 2;
  if release then
    in_reset := false;
    undefine reset_edges;
  end;
end;
end;

-- At a clock fault the gate passes at least two edges under proc_rst and
-- then stops proc_clk, while sram_clk runs on and the SRAM samples the
-- pins every cycle.
rule "clock stopped"
  in_reset & reset_edges = 2
==>
begin
  assert !stage[1].valid "command on the pins while proc_clk is stopped";
  sram_cycle(false);
end;

-- From here on the environment raises no more resets, so that the
-- progress property cannot be met by a reset alone.
rule "no further resets"
  resets_enabled & PROGRESS = 1
==>
begin
  resets_enabled := false;
end;

-- the FPGA drives in the data phase of a live write, the SRAM in the data
-- phase of a read and, because its clock edge comes late, into the next
-- cycle too
invariant "bus contention"
  !(stage[3].valid & stage[3].write & stage[3].live & late_read);

-- Both banks are full only while a table load holds the drain, and the
-- one filled first must go first to keep radials in dwell order.
invariant "older full bank"
  !(bank_stage[0] = FULL & bank_stage[1] = FULL)
  | age(bank_id[older_full]) < age(bank_id[1 - older_full]);

invariant "a dwell number free for the next dwell"
  exists id : id_t do !in_use(id) endexists;

invariant "turnaround"
  !(stage[1].valid & stage[2].valid & stage[1].write != stage[2].write);

-- Once no more resets come, the unit can always empty, so every radial
-- in it leaves.
liveness "unit empties"
  PROGRESS = 0 | resets_enabled
  | bank_stage[0] = FREE & bank_stage[1] = FREE & !bank_filling[0] & !bank_filling[1]
    & !reading & queue_depth = 0 & half[0].state = EMPTY & half[1].state = EMPTY
    & accepted_n = 0 & !out_busy;

cover "dwell started with no free bank"
  next_pulse = 0 & next_gate = 1 & !writer_active & state_of(0) != FREE & state_of(1) != FREE;

cover "both banks full"
  bank_stage[0] = FULL & bank_stage[1] = FULL;

cover "both banks full and a dwell dropped"
  next_pulse = 0 & next_gate = 1 & !writer_active & bank_stage[0] = FULL & bank_stage[1] = FULL;

cover "settings differ in the two banks"
  state_of(0) != FREE & state_of(1) != FREE & bank_setting[0] != bank_setting[1];

cover "read, idle, write"
  stage[1].valid & stage[1].write & !stage[2].valid & stage[3].valid & !stage[3].write;

cover "write, idle, read"
  stage[1].valid & !stage[1].write & !stage[2].valid & stage[3].valid & stage[3].write;

cover "both halves loaded"
  half[0].state = READY & half[1].state = READY;

cover "cut dwell drains while the next one fills"
  exists b : bank_t do
    bank_stage[b] = DRAINING & bank_invalid[b] & bank_filling[1 - b]
  endexists;

cover "dwell cut and the next one dropped"
  !writer_active & next_pulse = 0 & next_gate = 1
  & exists b : bank_t do bank_filling[b] & bank_invalid[b] endexists;

cover "cut dwell sent"
  out_busy & out_cut;

cover "undriven write in its data phase under proc_rst"
  in_reset & stage[3].valid & stage[3].write & !stage[3].live;

cover "command taken late by the pins at proc_rst"
  in_reset & stage[1].valid;

cover "gate taken in the first cycle after proc_rst"
  !in_reset & queue_depth > 0 & stage[3].valid & !stage[3].live;
