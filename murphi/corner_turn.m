-- Corner turn: bank ownership and the three-cycle ZBT pipeline, one rule per proc_clk cycle

const
  PULSES : 2;
  GATES  : 2;
  WORDS  : 4;   -- H and V of every pulse, one gate vector
  GAP    : 3;   -- fewest cycles from one gate to the next
  IDS    : 4;   -- dwell numbers are kept modulo this, dropped dwells take none
  QUEUE  : 2;   -- write queue, gate pairs
  SETTINGS : 2; -- PRT settings, enough to tell two dwells apart

type
  bank_t  : 0..1;
  half_t  : 0..1;
  chan_t  : 0..1;
  pulse_t : 0..PULSES-1;
  gate_t  : 0..GATES-1;
  word_t  : 0..WORDS-1;
  id_t    : 0..IDS-1;
  wait_t  : 0..GAP-1;
  depth_t : 0..QUEUE;
  fill_t  : 0..WORDS;
  setting_t : 0..SETTINGS-1;

  bank_state_t : enum { FREE, FILLING, FULL, DRAINING };
  half_state_t : enum { EMPTY, LOADING, READY };
  writer_t     : enum { SKIP, FILL };

  -- one gate pair waiting to be written
  entry_t : record
    bank  : bank_t;
    gate  : gate_t;
    pulse : pulse_t;
    id    : id_t;
    last  : boolean;
    chan  : chan_t;   -- next channel to write
  end;

  -- one SRAM command on its way through the pipeline
  command_t : record
    valid : boolean;
    write : boolean;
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
    last    : boolean;
  end;

var
  -- bank ownership
  bank_state  : array [bank_t] of bank_state_t;
  bank_id     : array [bank_t] of id_t;
  bank_setting : array [bank_t] of setting_t;
  older_full  : bank_t;

  -- writer and its queue
  writer      : writer_t;
  writer_bank : bank_t;
  writer_id   : id_t;
  queue       : array [0..QUEUE-1] of entry_t;
  queue_depth : depth_t;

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
  memory      : array [bank_t] of array [chan_t] of array [gate_t] of array [pulse_t] of id_t;

  -- gate source
  next_pulse  : pulse_t;
  next_gate   : gate_t;
  next_id     : id_t;
  gap         : wait_t;

  -- order bookkeeping for the checks only
  accepted      : array [0..2] of id_t;
  accepted_setting : array [0..2] of setting_t;
  accepted_n    : 0..3;
  out_busy      : boolean;
  out_id        : id_t;
  out_setting   : setting_t;
  out_gate      : gate_t;
  radial_out    : boolean;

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

-- word order within a vector: H pulses first, then V
function word_chan(w : word_t) : chan_t;
begin
  return w / PULSES;
end;

function word_pulse(w : word_t) : pulse_t;
begin
  return w % PULSES;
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

startstate
begin
  undefine bank_id;
  undefine bank_setting;
  older_full := 0;
  undefine memory;
  undefine queue;
  undefine writer_bank;
  undefine writer_id;
  undefine read_bank;
  undefine read_gate;
  undefine read_word;
  out_beat := 0;
  undefine accepted;
  undefine accepted_setting;
  undefine out_id;
  undefine out_setting;
  undefine out_gate;
  for b : bank_t do bank_state[b] := FREE; end;
  writer := SKIP;
  queue_depth := 0;
  reading := false;
  issued_all := false;
  fill_half := 0;
  out_half := 0;
  for h : half_t do clear_half(half[h]); end;
  capture_valid := false;
  undefine capture_half;
  undefine capture_gate;
  undefine capture_last;
  for i : 1..4 do clear_command(stage[i]); end;
  next_pulse := 0;
  next_gate := 0;
  next_id := 0;
  gap := 0;
  accepted_n := 0;
  out_busy := false;
  radial_out := false;
end;

-- The setting is chosen only at a dwell start, so the other cycles do not
-- fire twice.
ruleset gate_in : boolean; ready : boolean; loading : boolean; setting : setting_t do
rule "clock"
  (!gate_in | gap = 0) & (setting = 0 | gate_in & next_pulse = 0 & next_gate = 0)
==>
var
  old_state : array [bank_t] of bank_state_t;
  old_half  : array [half_t] of half_buffer_t;
  old_stage : array [1..4] of command_t;
  old_depth : depth_t;
  old_issued_all : boolean;
  old_older_full : bank_t;
  command   : command_t;
  entry     : entry_t;
  pick      : bank_t;
  found     : boolean;
  new_dwell : boolean;
  in_flight : boolean;
  want_write : boolean;
  want_read  : boolean;
begin
  old_state := bank_state;
  old_half := half;
  old_stage := stage;
  old_depth := queue_depth;
  old_issued_all := issued_all;
  old_older_full := older_full;

  -- SRAM data phase and pipeline shift
  if old_stage[3].valid & old_stage[3].write then
    memory[old_stage[3].bank][old_stage[3].chan][old_stage[3].gate][old_stage[3].pulse] := old_stage[3].id;
  end;
  if old_stage[3].valid & !old_stage[3].write then
    stage[4] := old_stage[3];
    if isundefined(memory[old_stage[3].bank][old_stage[3].chan][old_stage[3].gate][old_stage[3].pulse]) then
      undefine stage[4].value;
    else
      stage[4].value := memory[old_stage[3].bank][old_stage[3].chan][old_stage[3].gate][old_stage[3].pulse];
    end;
  else
    clear_command(stage[4]);
  end;
  stage[3] := old_stage[2];
  stage[2] := old_stage[1];

  -- radial copy of the half started last cycle
  if capture_valid then
    half[capture_half].gate := capture_gate;
    half[capture_half].last := capture_last;
    half[capture_half].id := bank_id[read_bank];
    half[capture_half].setting := bank_setting[read_bank];
  end;
  capture_valid := false;
  undefine capture_half;
  undefine capture_gate;
  undefine capture_last;

  -- capture into the gate-vector buffer
  if old_stage[4].valid & !old_stage[4].write then
    assert !isundefined(old_stage[4].value) "read of a word never written";
    assert old_stage[4].value = old_half[old_stage[4].half].id "read returned a word of another dwell";
    half[old_stage[4].half].count := old_half[old_stage[4].half].count + 1;
    if old_half[old_stage[4].half].count = WORDS - 1 then
      half[old_stage[4].half].state := READY;
    end;
  end;

  -- vector stream
  radial_out := false;
  if old_half[out_half].state = READY & ready then
    if out_beat = 0 then
      if old_half[out_half].gate = 0 then
        assert !out_busy "new radial before the last one ended";
        assert accepted_n > 0 & accepted[0] = old_half[out_half].id "radial out of dwell order";
        out_setting := accepted_setting[0];
        for i : 0..1 do
          if i + 1 < accepted_n then
            accepted[i] := accepted[i + 1];
            accepted_setting[i] := accepted_setting[i + 1];
          end;
        end;
        undefine accepted[accepted_n - 1];
        undefine accepted_setting[accepted_n - 1];
        accepted_n := accepted_n - 1;
        out_busy := true;
        out_id := old_half[out_half].id;
      else
        assert out_busy & out_id = old_half[out_half].id & out_gate + 1 = old_half[out_half].gate "gate out of order";
      end;
      out_gate := old_half[out_half].gate;
    end;
    assert old_half[out_half].setting = out_setting "beat sent with another dwell's setting";
    if out_beat = PULSES - 1 then
      if old_half[out_half].last then
        radial_out := true;
        out_busy := false;
        undefine out_id;
        undefine out_gate;
        undefine out_setting;
      end;
      clear_half(half[out_half]);
      out_half := 1 - out_half;
      out_beat := 0;
    else
      out_beat := out_beat + 1;
    end;
  end;

  -- command for the next cycle, writes first, one idle cycle at a turn
  want_write := old_depth > 0;
  want_read := reading & !issued_all & (read_word > 0 | old_half[fill_half].state = EMPTY);
  clear_command(command);
  if want_write & !(old_stage[1].valid & !old_stage[1].write) then
    entry := queue[0];
    assert old_state[entry.bank] = FILLING "write into a bank not being filled";
    command.valid := true;
    command.write := true;
    command.bank := entry.bank;
    command.chan := entry.chan;
    command.gate := entry.gate;
    command.pulse := entry.pulse;
    command.id := entry.id;
    if entry.chan = 0 then
      queue[0].chan := 1;
    else
      if entry.last then
        bank_state[entry.bank] := FULL;
      end;
      if old_depth = 2 then
        queue[0] := queue[1];
        undefine queue[1];
      else
        undefine queue[0];
      end;
      queue_depth := queue_depth - 1;
    end;
  elsif !want_write & want_read & !(old_stage[1].valid & old_stage[1].write) then
    assert old_state[read_bank] = DRAINING "read of a bank not being drained";
    command.valid := true;
    command.write := false;
    command.bank := read_bank;
    command.chan := word_chan(read_word);
    command.gate := read_gate;
    command.pulse := word_pulse(read_word);
    command.half := fill_half;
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
    if old_stage[i].valid & !old_stage[i].write then
      in_flight := true;
    end;
  end;
  if reading then
    if old_issued_all & !in_flight then
      bank_state[read_bank] := FREE;
      undefine bank_id[read_bank];
      undefine bank_setting[read_bank];
      reading := false;
      issued_all := false;
      undefine read_bank;
    end;
  elsif !loading then
    found := true;
    if old_state[0] = FULL & old_state[1] = FULL then
      pick := old_older_full;
      assert age(bank_id[pick]) < age(bank_id[1 - pick]) "younger of two full banks drained first";
    elsif old_state[0] = FULL then
      pick := 0;
    elsif old_state[1] = FULL then
      pick := 1;
    else
      found := false;
    end;
    if found then
      bank_state[pick] := DRAINING;
      reading := true;
      read_bank := pick;
      read_gate := 0;
      read_word := 0;
    end;
  end;
  -- order of two full banks, frozen while both are full
  if !(old_state[0] = FULL & old_state[1] = FULL) then
    older_full := (old_state[1] = FULL) ? 1 : 0;
  end;

  -- writer
  if gate_in then
    new_dwell := next_pulse = 0 & next_gate = 0;
    if new_dwell then
      found := true;
      if old_state[0] = FREE then
        pick := 0;
      elsif old_state[1] = FREE then
        pick := 1;
      else
        found := false;
      end;
      if found then
        bank_state[pick] := FILLING;
        bank_id[pick] := next_id;
        bank_setting[pick] := setting;
        undefine memory[pick];
        writer := FILL;
        writer_bank := pick;
        writer_id := next_id;
        assert accepted_n < 3 "more than three radials in flight";
        accepted[accepted_n] := next_id;
        accepted_setting[accepted_n] := setting;
        accepted_n := accepted_n + 1;
        next_id := (next_id + 1) % IDS;
      else
        writer := SKIP;
        undefine writer_bank;
        undefine writer_id;
      end;
    end;
    if writer = FILL then
      assert queue_depth < QUEUE "write queue overflow";
      entry.bank := writer_bank;
      entry.gate := next_gate;
      entry.pulse := next_pulse;
      entry.id := writer_id;
      entry.last := next_pulse = PULSES - 1 & next_gate = GATES - 1;
      entry.chan := 0;
      queue[queue_depth] := entry;
      queue_depth := queue_depth + 1;
      if entry.last then
        writer := SKIP;
        undefine writer_bank;
        undefine writer_id;
      end;
    end;
    if next_gate = GATES - 1 then
      next_gate := 0;
      next_pulse := (next_pulse + 1) % PULSES;
    else
      next_gate := next_gate + 1;
    end;
    gap := GAP - 1;
  elsif gap > 0 then
    gap := gap - 1;
  end;

  -- checks of this edge
  for b : bank_t do
    assert !(loading & old_state[b] = FULL & bank_state[b] = DRAINING) "drain started during a table load";
  end;
end;
end;

-- the FPGA drives in the data phase of a write, the SRAM in the data phase
-- of a read and, because its clock edge comes late, into the next cycle too
invariant "bus contention"
  !(stage[3].valid & stage[3].write & stage[4].valid & !stage[4].write);

-- Both banks are full only while a table load holds the drain, and the
-- one filled first must go first to keep radials in dwell order.
invariant "older full bank"
  !(bank_state[0] = FULL & bank_state[1] = FULL)
  | age(bank_id[older_full]) < age(bank_id[1 - older_full]);

invariant "turnaround"
  !(stage[1].valid & stage[2].valid & stage[1].write != stage[2].write);

-- progress
liveness "radial leaves"
  radial_out;

liveness "banks drain"
  bank_state[0] = FREE & bank_state[1] = FREE & !reading & queue_depth = 0;

cover "dwell started with no free bank"
  next_pulse = 0 & next_gate = 1 & writer = SKIP & bank_state[0] != FREE & bank_state[1] != FREE;

cover "both banks full"
  bank_state[0] = FULL & bank_state[1] = FULL;

cover "both banks full and a dwell dropped"
  next_pulse = 0 & next_gate = 1 & writer = SKIP & bank_state[0] = FULL & bank_state[1] = FULL;

cover "settings differ in the two banks"
  bank_state[0] != FREE & bank_state[1] != FREE & bank_setting[0] != bank_setting[1];

cover "read, idle, write"
  stage[1].valid & stage[1].write & !stage[2].valid & stage[3].valid & !stage[3].write;

cover "write, idle, read"
  stage[1].valid & !stage[1].write & !stage[2].valid & stage[3].valid & stage[3].write;

cover "both halves loaded"
  half[0].state = READY & half[1].state = READY;
