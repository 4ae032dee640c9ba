-- SIZES
const
  ROWS: 3;
  VALUES: 3;            -- each segment adds one to its entry, modulo this
  SKID: 2;
  BEATS_MAX: 2;
  PASSES_MAX: 2;
  STALL_LIMIT: 3;       -- edges without progress that a cooperating environment allows

  -- Each switch below can be flipped to see a check catch its fault.
  FORWARD_UPDATE: true;    -- next state being computed in S2
  FORWARD_WRITE: true;     -- write register
  FORWARD_EDGE: true;      -- write that the macro takes at the read's own edge
  HOLDING: true;
  COMMAND_WAITS_FOR_S0: false;

type
  row_t: scalarset(ROWS);
  value_t: 0..VALUES-1;
  pass_t: 1..PASSES_MAX;

  beat_t: record
    row: row_t;
    first: boolean;
    last: boolean;
    passes: pass_t;
  end;

  op_t: enum { OP_INIT, OP_RESYNC, OP_READ };
  command_t: enum { CMD_IDLE, CMD_PENDING, CMD_DATA };

var
  table: array [row_t] of value_t;
  reference: array [row_t] of value_t;  -- segments applied one at a time

  -- ingress source
  in_segment: boolean;
  segment_row: row_t;
  beats_to_come: 0..BEATS_MAX-1;

  -- S0
  skid: array [0..SKID-1] of beat_t;
  skid_count: 0..SKID;

  -- S1
  s1_valid: boolean;
  s1_beat: beat_t;
  s1_read: boolean;               -- table read taken at the last edge
  read_data: value_t;             -- macro output
  match_update: boolean;
  match_write: boolean;
  edge_valid: boolean;
  edge_data: value_t;
  hold_valid: boolean;
  hold_data: value_t;

  -- S2
  s2_valid: boolean;
  s2_beat: beat_t;
  s2_passes: 0..PASSES_MAX-1;
  s2_bypass: boolean;
  state_read: value_t;            -- S1 register
  update: value_t;

  -- table write
  write_valid: boolean;
  write_row: row_t;
  write_data: value_t;

  enable: boolean;                -- registered pipeline enable
  stalled: 0..STALL_LIMIT;

  -- commands
  command: command_t;
  command_op: op_t;
  command_row: row_t;
  command_data: value_t;

function plus(v: value_t): value_t;
begin
  return (v + 1) % VALUES;
end;

-- ONE CLOCK EDGE
-- Every next value is worked out from the state before the edge, then all registers load.
procedure clock(offered: boolean; offer: beat_t; following: 0..BEATS_MAX-1; next_enable: boolean);
var passed: boolean;
    input: value_t;
    result: value_t;
    done: boolean;
    s2_free: boolean;
    move_12: boolean;
    move_01: boolean;
    head: beat_t;
    read: boolean;
    new_update: boolean;
    new_write: boolean;
    new_edge: boolean;
    captured: value_t;
    apply: boolean;
    load_segment: boolean;
    load_row: row_t;
    load_command: boolean;
    command_value: value_t;
    take: boolean;
    busy: boolean;
    progress: boolean;
begin
  -- S2 PASS
  passed := enable & s2_valid;
  done := false;
  if passed then
    if s2_passes = 0 & s2_beat.first & !s2_bypass then
      input := state_read;
    else
      input := update;
    end;
    assert input = reference[s2_beat.row] "S2 sees a state that sequential processing would not give";
    if s2_passes = 0 & s2_beat.first then
      result := plus(input);
    else
      result := input;
    end;
    done := s2_passes + 1 = s2_beat.passes;
    cover "second pass" s2_passes = 1;
  end;
  s2_free := !s2_valid | done;

  -- S1 TO S2
  -- A beat that is not its segment's last needs the next beat in S0 for its window.
  move_12 := enable & s1_valid & s2_free & (s1_beat.last | skid_count > 0);
  cover "S1 waits for the look-ahead beat" enable & s1_valid & s2_free & !s1_beat.last & skid_count = 0;

  -- S0 TO S1
  move_01 := false;
  read := false;
  if skid_count > 0 then
    head := skid[0];
    move_01 := enable & (!s1_valid | move_12) & !(head.first & command != CMD_IDLE);
    read := move_01 & head.first;
    cover "first beat waits for a command" enable & (!s1_valid | move_12) & head.first & command != CMD_IDLE;
  end;

  -- FORWARDING COMPARE IN S0
  -- With S1 empty, the beat in S2 is the one just ahead, whether it leaves at this edge or passes again.
  new_update := false;
  new_write := false;
  new_edge := false;
  if read then
    if s1_valid then
      new_update := FORWARD_UPDATE & s1_beat.row = head.row;
      new_write := FORWARD_WRITE & s2_valid & s2_beat.last & s2_beat.row = head.row;
    else
      new_update := FORWARD_UPDATE & s2_valid & s2_beat.row = head.row;
    end;
    new_edge := FORWARD_EDGE & write_valid & write_row = head.row;
    cover "forward from S2" new_update;
    cover "forward from the write register" new_write;
    cover "forward the write at the read's edge" new_edge;
  end;

  -- CAPTURE OF THE READ
  if s1_read then
    if match_write then
      captured := write_data;
    elsif edge_valid then
      captured := edge_data;
    else
      captured := read_data;
    end;
  end;

  -- COMMANDS
  apply := command = CMD_PENDING & !s1_valid & !s2_valid & !write_valid & !hold_valid & !s1_read
           & (skid_count = 0 | !COMMAND_WAITS_FOR_S0);
  load_command := false;
  if command = CMD_DATA then
    assert command_data = reference[command_row] "command reads a state that sequential processing would not give";
    if command_op = OP_RESYNC then
      load_command := true;
      command_value := plus(command_data);
    end;
  elsif apply & command_op = OP_INIT then
    load_command := true;
    command_value := 0;
  end;
  load_segment := done & s2_beat.last;
  if load_segment then
    load_row := s2_beat.row;
  end;

  -- WATCHDOG
  -- Only edges at which the enable is high and the source keeps up with its segment count.
  busy := s1_valid | s2_valid | write_valid | hold_valid | skid_count > 0 | command != CMD_IDLE;
  progress := passed | move_12 | move_01 | s1_read | write_valid | apply | command = CMD_DATA
              | (hold_valid & enable);
  if !busy | progress then
    stalled := 0;
  elsif enable & (offered | !in_segment) then
    assert stalled < STALL_LIMIT "pipeline makes no progress";
    stalled := stalled + 1;
  end;

  -- REFERENCE
  if passed & s2_passes = 0 & s2_beat.first then
    reference[s2_beat.row] := plus(reference[s2_beat.row]);
  end;
  if load_command then
    reference[command_row] := command_value;
  end;

  -- S1 AND HOLDING REGISTERS
  if s1_read then
    if enable | !HOLDING then
      state_read := captured;
    else
      cover "read held" true;
      hold_valid := true;
      hold_data := captured;
    end;
  elsif hold_valid & enable then
    state_read := hold_data;
    hold_valid := false;
    undefine hold_data;
  end;

  -- S2 REGISTERS
  if passed then
    update := result;
  end;
  if move_12 then
    s2_valid := true;
    s2_beat := s1_beat;
    s2_passes := 0;
    s2_bypass := s1_beat.first & match_update;
  elsif done then
    s2_valid := false;
    undefine s2_beat;
    undefine s2_passes;
    s2_bypass := false;
  elsif passed then
    s2_passes := s2_passes + 1;
  end;

  -- S1 BEAT REGISTERS
  -- The bypass select loads with the beat and stays while the beat waits in S1.
  if move_01 then
    s1_valid := true;
    s1_beat := head;
    match_update := new_update;
  elsif move_12 then
    s1_valid := false;
    undefine s1_beat;
    match_update := false;
  end;
  s1_read := read;
  match_write := new_write;
  edge_valid := new_edge;
  if read then
    read_data := table[head.row];
  else
    undefine read_data;
  end;
  if new_edge then
    edge_data := write_data;
  else
    undefine edge_data;
  end;

  -- MACRO WRITE AND WRITE REGISTER
  -- The read above returns the old entry, as the early rclk does.
  if write_valid then
    table[write_row] := write_data;
  end;
  if load_segment then
    write_valid := true;
    write_row := load_row;
    write_data := result;
  elsif load_command then
    write_valid := true;
    write_row := command_row;
    write_data := command_value;
  else
    write_valid := false;
    undefine write_row;
    undefine write_data;
  end;

  -- COMMAND REGISTERS
  if command = CMD_DATA then
    command := CMD_IDLE;
    undefine command_op;
    undefine command_row;
    undefine command_data;
  elsif apply then
    if command_op = OP_INIT then
      command := CMD_IDLE;
      undefine command_op;
      undefine command_row;
    else
      command := CMD_DATA;
      command_data := table[command_row];
    end;
  end;

  -- S0
  take := offered & skid_count < SKID;
  if move_01 then
    for i: 1..SKID-1 do
      if i < skid_count then
        skid[i-1] := skid[i];
      end;
    end;
    undefine skid[skid_count-1];
    skid_count := skid_count - 1;
  end;
  if take then
    skid[skid_count] := offer;
    skid_count := skid_count + 1;
    in_segment := !offer.last;
    if offer.last then
      undefine segment_row;
    else
      segment_row := offer.row;
    end;
    beats_to_come := following;
  end;

  enable := next_enable;
end;

-- START
startstate "idle pipeline"
  for r: row_t do
    table[r] := 0;
    reference[r] := 0;
  end;
  in_segment := false;
  undefine segment_row;
  beats_to_come := 0;
  undefine skid;
  skid_count := 0;
  s1_valid := false;
  undefine s1_beat;
  s1_read := false;
  undefine read_data;
  match_update := false;
  match_write := false;
  edge_valid := false;
  undefine edge_data;
  hold_valid := false;
  undefine hold_data;
  s2_valid := false;
  undefine s2_beat;
  undefine s2_passes;
  s2_bypass := false;
  state_read := 0;
  update := 0;
  write_valid := false;
  undefine write_row;
  undefine write_data;
  enable := true;
  stalled := 0;
  command := CMD_IDLE;
  undefine command_op;
  undefine command_row;
  undefine command_data;
end;

-- CLOCK EDGES
ruleset next_enable: boolean do
  rule "edge, no beat offered"
    true
  ==>
  var none: beat_t;
  begin
    undefine none;
    clock(false, none, 0, next_enable);
  end;

  ruleset r: row_t; beats: 1..BEATS_MAX; p: pass_t do
    rule "edge, first beat of a segment offered"
      !in_segment & command = CMD_IDLE
    ==>
    var b: beat_t;
    begin
      b.row := r;
      b.first := true;
      b.last := beats = 1;
      b.passes := p;
      clock(true, b, beats - 1, next_enable);
    end;
  end;

  ruleset p: pass_t do
    rule "edge, next beat of the segment offered"
      in_segment
    ==>
    var b: beat_t;
    begin
      b.row := segment_row;
      b.first := false;
      b.last := beats_to_come = 1;
      b.passes := p;
      clock(true, b, beats_to_come - 1, next_enable);
    end;
  end;
end;

-- COMMANDS
ruleset r: row_t; op: op_t do
  rule "command written"
    command = CMD_IDLE
  ==>
  begin
    command := CMD_PENDING;
    command_op := op;
    command_row := r;
  end;
end;
