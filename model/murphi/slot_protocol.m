-- Slot protocol

-- The block sequencer, the lanes, the refill and drain ports and the banks of
-- one slot ring, reduced to SLOTS slots of WORDS words. Bank w holds word w of
-- every slot and takes its messages in the order they were sent, which the
-- bank update pipeline model checks for one bank. Tiles follow each other
-- with a length of 1 to MAX_BLOCKS blocks.

const
  SLOTS : 4;
  WORDS : 2;
  SEQUENCE : 2 * SLOTS;
  MAX_BLOCKS : 9;
  QUEUE : 3;
  RESET_POINTER : true;

type
  SlotIndex : 0..SLOTS - 1;
  WordIndex : 0..WORDS - 1;
  Block : 0..MAX_BLOCKS - 1;
  BlockCount : 0..MAX_BLOCKS;
  Sequence : 0..SEQUENCE - 1;
  Beats : 0..WORDS;
  Parity : 0..1;
  Adds : 0..2;
  QueueCount : 0..QUEUE;

  SlotState : enum { FREE, REFILL, ACTIVE, DRAIN };
  Owner : enum { STALE, REFILLED, UPDATED, DRAINED };
  Kind : enum { REFILL_WORD, LANE_UPDATE, DRAIN_READ };

  Word : record
    owner : Owner;
    tile : Parity;
    block : Block;
    adds : Adds;
  end;

  Message : record
    kind : Kind;
    slot : SlotIndex;
    tile : Parity;
    block : Block;
  end;

  Channel : record
    count : QueueCount;
    entry : array [0..QUEUE - 1] of Message;
  end;

  SlotRecord : record
    state : SlotState;
    block : Block;
    written : Beats;
    taken : Beats;
    free_sent : boolean;
    word : array [WordIndex] of Word;
  end;

var
  slot : array [SlotIndex] of SlotRecord;
  channel : array [WordIndex] of Channel;

  tile_active : boolean;
  tile : Parity;
  blocks : BlockCount;

  refill_block : BlockCount;
  refill_open : boolean;
  refill_seq : Sequence;
  refill_beats : Beats;

  lane_block : BlockCount;
  lane_beat : WordIndex;

  drain_block : BlockCount;
  draining : boolean;
  drain_beat : Beats;

-- Send a message to one bank
procedure send(bank : WordIndex; kind : Kind; target : SlotIndex; block : Block);
var count : QueueCount;
begin
  count := channel[bank].count;
  assert count < QUEUE "bank channel overflows";
  channel[bank].entry[count].kind := kind;
  channel[bank].entry[count].slot := target;
  channel[bank].entry[count].tile := tile;
  channel[bank].entry[count].block := block;
  channel[bank].count := count + 1;
end;

-- Remove the head message of one bank
procedure pop(bank : WordIndex);
var count : QueueCount;
begin
  count := channel[bank].count;
  for i : 0..QUEUE - 2 do
    if i + 1 < count then
      channel[bank].entry[i] := channel[bank].entry[i + 1];
    end;
  end;
  undefine channel[bank].entry[count - 1];
  channel[bank].count := count - 1;
end;

-- Apply the refill pointer rule of the update crossbar
function passed(block : Block; beat : WordIndex) : boolean;
var older : 0..SEQUENCE - 1;
begin
  if block % SEQUENCE = refill_seq then
    return beat < refill_beats;
  end;
  older := (refill_seq + SEQUENCE - block % SEQUENCE) % SEQUENCE;
  return older >= 1 & older <= SLOTS - 1;
end;

-- Release a slot and forget its words
procedure release(target : SlotIndex);
begin
  slot[target].state := FREE;
  undefine slot[target].block;
  undefine slot[target].written;
  undefine slot[target].taken;
  slot[target].free_sent := false;
  for w : WordIndex do
    slot[target].word[w].owner := STALE;
    undefine slot[target].word[w].tile;
    undefine slot[target].word[w].block;
    undefine slot[target].word[w].adds;
  end;
end;

startstate "reset"
begin
  for s : SlotIndex do
    release(s);
  end;
  for w : WordIndex do
    channel[w].count := 0;
    undefine channel[w].entry;
  end;
  tile_active := false;
  tile := 1;
  undefine blocks;
  undefine refill_block;
  refill_open := false;
  refill_seq := 0;
  refill_beats := 0;
  undefine lane_block;
  undefine lane_beat;
  undefine drain_block;
  draining := false;
  undefine drain_beat;
end;

-- Take a placement and start a tile
ruleset length : 1..MAX_BLOCKS do
  rule "start tile"
    !tile_active
  ==>
  begin
    tile_active := true;
    tile := 1 - tile;
    blocks := length;
    refill_block := 0;
    lane_block := 0;
    lane_beat := 0;
    drain_block := 0;
    if RESET_POINTER then
      refill_seq := 0;
      refill_beats := 0;
    end;
  end;
end;

-- Start the refill of the next block once its slot is free
rule "start refill"
  tile_active & !refill_open & refill_block < blocks
  & slot[refill_block % SLOTS].state = FREE
==>
begin
  slot[refill_block % SLOTS].state := REFILL;
  slot[refill_block % SLOTS].block := refill_block;
  slot[refill_block % SLOTS].written := 0;
  slot[refill_block % SLOTS].taken := 0;
  refill_open := true;
  refill_seq := refill_block % SEQUENCE;
  refill_beats := 0;
end;

-- Accept a refill beat
rule "refill beat"
  refill_open & channel[refill_beats].count < QUEUE
==>
begin
  send(refill_beats, REFILL_WORD, refill_block % SLOTS, refill_block);
  refill_beats := refill_beats + 1;
  if refill_beats = WORDS then
    slot[refill_block % SLOTS].state := ACTIVE;
    refill_open := false;
    refill_block := refill_block + 1;
  end;
end;

-- Issue a lane beat that the refill pointer has passed
rule "lane beat"
  tile_active & lane_block < blocks & passed(lane_block, lane_beat)
  & channel[lane_beat].count < QUEUE
==>
begin
  send(lane_beat, LANE_UPDATE, lane_block % SLOTS, lane_block);
  if lane_beat = WORDS - 1 then
    lane_beat := 0;
    lane_block := lane_block + 1;
  else
    lane_beat := lane_beat + 1;
  end;
end;

-- Start the drain of a block whose updates are all written back
rule "start drain"
  tile_active & !draining & drain_block < blocks
  & slot[drain_block % SLOTS].state = ACTIVE
  & slot[drain_block % SLOTS].written = WORDS
==>
begin
  assert slot[drain_block % SLOTS].block = drain_block "drain starts on a slot of another block";
  slot[drain_block % SLOTS].state := DRAIN;
  draining := true;
  drain_beat := 0;
end;

-- Request a drain read
rule "drain request"
  draining & drain_beat < WORDS & channel[drain_beat].count < QUEUE
==>
begin
  send(drain_beat, DRAIN_READ, drain_block % SLOTS, drain_block);
  drain_beat := drain_beat + 1;
end;

-- Take a drain beat on the port in order
rule "drain beat taken"
  draining
  & slot[drain_block % SLOTS].taken < WORDS
  & slot[drain_block % SLOTS].word[slot[drain_block % SLOTS].taken].owner = DRAINED
==>
var target : SlotIndex;
begin
  target := drain_block % SLOTS;
  slot[target].taken := slot[target].taken + 1;
  if slot[target].taken = WORDS then
    slot[target].free_sent := true;
    draining := false;
    undefine drain_beat;
    drain_block := drain_block + 1;
    if drain_block = blocks then
      tile_active := false;
      undefine blocks;
      undefine refill_block;
      undefine lane_block;
      undefine lane_beat;
      undefine drain_block;
    end;
  end;
end;

-- Deliver the slot free message to the sequencer
ruleset s : SlotIndex do
  rule "slot free"
    slot[s].free_sent
  ==>
  begin
    assert slot[s].state = DRAIN "slot free outside the drain state";
    for w : WordIndex do
      assert slot[s].word[w].owner = DRAINED "slot freed before every word was drained";
    end;
    release(s);
  end;
end;

-- Let a bank take its next message
ruleset bank : WordIndex do
  rule "bank"
    channel[bank].count > 0
  ==>
  var message : Message;
  begin
    message := channel[bank].entry[0];
    alias word : slot[message.slot].word[bank]; this : slot[message.slot] do
      switch message.kind
      case REFILL_WORD:
        assert this.state = REFILL | this.state = ACTIVE "refill word to a slot not in refill or active";
        assert this.block = message.block "refill word to a slot of another block";
        assert word.owner = STALE "refill word overwrites a live word";
        word.owner := REFILLED;
        word.tile := message.tile;
        word.block := message.block;
        word.adds := 0;
      case LANE_UPDATE:
        assert this.state = REFILL | this.state = ACTIVE "lane update to a slot not in refill or active";
        assert word.owner = REFILLED "lane update to a word that is not refilled";
        assert word.tile = message.tile & word.block = message.block "lane update to a word of another block";
        word.owner := UPDATED;
        word.adds := word.adds + 1;
        this.written := this.written + 1;
      case DRAIN_READ:
        assert this.state = DRAIN "drain read of a slot not in drain";
        assert word.owner = UPDATED "drain read of a word without its update";
        assert word.tile = message.tile & word.block = message.block & word.adds = 1
          "drained word is not its refill plus one contribution";
        word.owner := DRAINED;
      end;
    end;
    pop(bank);
  end;
end;

-- Check the ring
invariant "lanes never run ahead of the refill"
  tile_active & lane_block < blocks & refill_block < blocks -> lane_block <= refill_block;

invariant "refill stays within the slot ring"
  tile_active & lane_block < blocks
  -> (refill_open ? refill_block < lane_block + SLOTS : refill_block <= lane_block + SLOTS);

liveness "every tile ends"
  !tile_active;
