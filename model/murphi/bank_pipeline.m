-- Bank update pipeline

-- One bank unit, cycle by cycle. Each rule firing is one core_clk cycle, and
-- the ruleset picks what the lanes, the refill port and the block sequencer
-- send into this bank in that cycle. WORDS SRAM words stand for as many slots.

const
  WORDS : 3;
  LANES4 : false;
  QUAD_XBAR1 : true;
  FORWARDING : true;
  LANE_SPACING : 8;
  PORT_SPACING : 8;
  DRAIN_GAP : 6;
  REFILL_WAIT_MAX : 1;
  DRAIN_WAIT_MAX : 4;

type
  Address : 0..WORDS - 1;
  Generation : 0..1;
  Count : 0..2;
  Age : 0..7;
  LaneGap : 0..LANE_SPACING;
  PortGap : 0..PORT_SPACING;
  DrainAge : 0..DRAIN_GAP;
  Wait : 0..7;

  Word : record
    generation : Generation;
    adds : Count;
  end;

  -- Lane update in a register stage before arbitration
  LaneStage : record
    valid : boolean;
    address : Address;
    age : Age;
  end;

  -- Refill word or drain read before arbitration
  PortStage : record
    valid : boolean;
    address : Address;
    generation : Generation;
    wait : Wait;
  end;

  Kind : enum { LANE_OP, REFILL_OP };

  -- Accumulate and write-back stages
  ResultStage : record
    valid : boolean;
    kind : Kind;
    address : Address;
    age : Age;
    data : Word;
  end;

  Phase : enum { FREE, REFILLED, UPDATED, DRAINING };

  Slot : record
    phase : Phase;
    generation : Generation;
    age : DrainAge;
  end;

var
  memory : array [Address] of Word;
  slot : array [Address] of Slot;

  lane_request : LaneStage;
  lane_crossbar1 : LaneStage;
  lane_crossbar2 : LaneStage;
  lane_arbitrate : LaneStage;
  sibling_request : boolean;
  sibling_crossbar1 : boolean;
  sibling_due : boolean;
  own_due : boolean;
  own_due_address : Address;

  refill_port : PortStage;
  refill_stage1 : PortStage;
  refill_stage2 : PortStage;
  refill_register : PortStage;

  drain_request : PortStage;
  drain_stage1 : PortStage;
  drain_stage2 : PortStage;
  drain_register : PortStage;

  accumulate : ResultStage;
  write_back : ResultStage;

  lane_gap : LaneGap;
  refill_gap : PortGap;
  drain_gap : PortGap;

-- Clear a lane stage
procedure clear_lane(var stage : LaneStage);
begin
  stage.valid := false;
  undefine stage.address;
  undefine stage.age;
end;

-- Clear a refill or drain stage
procedure clear_port(var stage : PortStage);
begin
  stage.valid := false;
  undefine stage.address;
  undefine stage.generation;
  undefine stage.wait;
end;

-- Clear a result stage
procedure clear_result(var stage : ResultStage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.address;
  undefine stage.age;
  undefine stage.data;
end;

-- Age a lane stage by one cycle
function advance_lane(stage : LaneStage) : LaneStage;
var moved : LaneStage;
begin
  moved := stage;
  if moved.valid then
    moved.age := moved.age + 1;
  end;
  return moved;
end;

-- Start a lane update of this bank
procedure issue_lane(address : Address);
begin
  assert slot[address].phase = REFILLED "lane update before its refill was accepted";
  lane_request.valid := true;
  lane_request.address := address;
  lane_request.age := 0;
  slot[address].phase := UPDATED;
  slot[address].age := 0;
  lane_gap := 0;
end;

-- Advance the bank by one cycle
procedure clock(lane_choice : 0..2 * WORDS; refill_choice : 0..WORDS; drain_choice : 0..WORDS);
var
  quad_crossbar1 : boolean;
  grant_lane : boolean;
  grant_refill : boolean;
  grant_drain : boolean;
  port_users : 0..3;
  base : Word;
  result : Word;
  next_accumulate : ResultStage;
  next_write_back : ResultStage;
  next_refill : PortStage;
  next_drain : PortStage;
begin
  -- Arbitrate
  quad_crossbar1 := lane_crossbar1.valid | (QUAD_XBAR1 & sibling_crossbar1);
  grant_lane := lane_arbitrate.valid;
  grant_refill := refill_register.valid & !lane_arbitrate.valid & !quad_crossbar1;
  grant_drain := drain_register.valid & !grant_lane & !grant_refill & !write_back.valid;

  -- Check the single SRAM port
  port_users := 0;
  if grant_lane then port_users := port_users + 1; end;
  if grant_drain then port_users := port_users + 1; end;
  if write_back.valid then port_users := port_users + 1; end;
  assert port_users <= 1 "two operations use the SRAM port in one cycle";

  -- Accumulate with forwarding from write-back
  clear_result(next_write_back);
  if accumulate.valid then
    if accumulate.kind = LANE_OP then
      base := accumulate.data;
      if FORWARDING & write_back.valid then
        if write_back.address = accumulate.address then
          base := write_back.data;
        end;
      end;
      result.generation := base.generation;
      result.adds := (base.adds = 2) ? 2 : base.adds + 1;
      next_write_back.age := accumulate.age + 1;
    else
      result := accumulate.data;
    end;
    next_write_back.valid := true;
    next_write_back.kind := accumulate.kind;
    next_write_back.address := accumulate.address;
    next_write_back.data := result;
  end;

  -- Check the lane write-back cycle
  if write_back.valid then
    if write_back.kind = LANE_OP then
      assert write_back.age = 5 "lane update writes back other than 6 cycles after request";
    end;
  end;

  -- Issue the granted operation
  clear_result(next_accumulate);
  if grant_lane then
    next_accumulate.valid := true;
    next_accumulate.kind := LANE_OP;
    next_accumulate.address := lane_arbitrate.address;
    next_accumulate.age := lane_arbitrate.age + 1;
    next_accumulate.data := memory[lane_arbitrate.address];
  elsif grant_refill then
    next_accumulate.valid := true;
    next_accumulate.kind := REFILL_OP;
    next_accumulate.address := refill_register.address;
    next_accumulate.data.generation := refill_register.generation;
    next_accumulate.data.adds := 0;
  end;

  -- Read and check the drained word
  if grant_drain then
    assert memory[drain_register.address].generation = drain_register.generation
      "drain read sees a stale refill";
    assert memory[drain_register.address].adds = 1
      "drain read does not see exactly one update";
    slot[drain_register.address].phase := FREE;
    slot[drain_register.address].generation := 1 - slot[drain_register.address].generation;
    undefine slot[drain_register.address].age;
  end;

  -- Write the SRAM
  if write_back.valid then
    memory[write_back.address] := write_back.data;
  end;
  accumulate := next_accumulate;
  write_back := next_write_back;

  -- Hold or load the refill register
  next_refill := refill_register;
  if grant_refill then
    clear_port(next_refill);
  end;
  if next_refill.valid then
    assert next_refill.wait < REFILL_WAIT_MAX "refill word waits too long";
    next_refill.wait := next_refill.wait + 1;
    assert !refill_stage2.valid "refill register would hold two words";
  elsif refill_stage2.valid then
    next_refill := refill_stage2;
    next_refill.wait := 0;
  end;
  refill_register := next_refill;

  -- Hold or load the drain register
  next_drain := drain_register;
  if grant_drain then
    clear_port(next_drain);
  end;
  if next_drain.valid then
    assert next_drain.wait < DRAIN_WAIT_MAX "drain read waits too long";
    next_drain.wait := next_drain.wait + 1;
    assert !drain_stage2.valid "drain register would hold two words";
  elsif drain_stage2.valid then
    next_drain := drain_stage2;
    next_drain.wait := 0;
  end;
  drain_register := next_drain;

  -- Shift the crossbar stages
  lane_arbitrate := advance_lane(lane_crossbar2);
  lane_crossbar2 := advance_lane(lane_crossbar1);
  lane_crossbar1 := advance_lane(lane_request);
  sibling_crossbar1 := sibling_request;
  refill_stage2 := refill_stage1;
  refill_stage1 := refill_port;
  drain_stage2 := drain_stage1;
  drain_stage1 := drain_request;

  -- Age the slots and the spacing counters
  for a : Address do
    if slot[a].phase = UPDATED then
      if slot[a].age < DRAIN_GAP then
        slot[a].age := slot[a].age + 1;
      end;
    end;
  end;
  if lane_gap < LANE_SPACING then lane_gap := lane_gap + 1; end;
  if refill_gap < PORT_SPACING then refill_gap := refill_gap + 1; end;
  if drain_gap < PORT_SPACING then drain_gap := drain_gap + 1; end;

  -- Take the new lane request
  clear_lane(lane_request);
  sibling_request := false;
  if own_due then
    issue_lane(own_due_address);
    own_due := false;
    undefine own_due_address;
  elsif sibling_due then
    sibling_request := true;
    sibling_due := false;
  elsif lane_choice >= 1 & lane_choice <= WORDS then
    issue_lane(lane_choice - 1);
    sibling_due := LANES4;
  elsif lane_choice > WORDS then
    sibling_request := true;
    own_due := true;
    own_due_address := lane_choice - WORDS - 1;
    lane_gap := 0;
  end;

  -- Take the new refill word
  clear_port(refill_port);
  if refill_choice > 0 then
    refill_port.valid := true;
    refill_port.address := refill_choice - 1;
    refill_port.generation := slot[refill_choice - 1].generation;
    slot[refill_choice - 1].phase := REFILLED;
    refill_gap := 0;
  end;

  -- Take the new drain request
  clear_port(drain_request);
  if drain_choice > 0 then
    drain_request.valid := true;
    drain_request.address := drain_choice - 1;
    drain_request.generation := slot[drain_choice - 1].generation;
    slot[drain_choice - 1].phase := DRAINING;
    undefine slot[drain_choice - 1].age;
    drain_gap := 0;
  end;
end;

-- Decide which requests the environment may send this cycle
function lane_allowed(choice : 0..2 * WORDS) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  if own_due | sibling_due | lane_gap < LANE_SPACING then
    return false;
  end;
  if choice <= WORDS then
    return slot[choice - 1].phase = REFILLED;
  end;
  return LANES4 & slot[choice - WORDS - 1].phase = REFILLED;
end;

function refill_allowed(choice : 0..WORDS) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  return refill_gap = PORT_SPACING & slot[choice - 1].phase = FREE;
end;

function drain_allowed(choice : 0..WORDS) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  if drain_gap < PORT_SPACING | slot[choice - 1].phase != UPDATED then
    return false;
  end;
  return slot[choice - 1].age >= DRAIN_GAP;
end;

startstate "reset"
begin
  for a : Address do
    memory[a].generation := 1;
    memory[a].adds := 0;
    slot[a].phase := FREE;
    slot[a].generation := 0;
    undefine slot[a].age;
  end;
  clear_lane(lane_request);
  clear_lane(lane_crossbar1);
  clear_lane(lane_crossbar2);
  clear_lane(lane_arbitrate);
  sibling_request := false;
  sibling_crossbar1 := false;
  sibling_due := false;
  own_due := false;
  undefine own_due_address;
  clear_port(refill_port);
  clear_port(refill_stage1);
  clear_port(refill_stage2);
  clear_port(refill_register);
  clear_port(drain_request);
  clear_port(drain_stage1);
  clear_port(drain_stage2);
  clear_port(drain_register);
  clear_result(accumulate);
  clear_result(write_back);
  lane_gap := LANE_SPACING;
  refill_gap := PORT_SPACING;
  drain_gap := PORT_SPACING;
end;

ruleset lane_choice : 0..2 * WORDS; refill_choice : 0..WORDS; drain_choice : 0..WORDS do
  rule "cycle"
    lane_allowed(lane_choice) & refill_allowed(refill_choice) & drain_allowed(drain_choice)
  ==>
  begin
    clock(lane_choice, refill_choice, drain_choice);
  end;
end;
