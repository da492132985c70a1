-- Burnisher-SLL lane transmit pipeline

const
  DEPTH: 2;
  TOTAL: 3;
  CREDITS: 3;
  BUFFERED: 2;
  ANSWERS: 4;
  NAK_LIMIT: 2;
  TIMEOUT_LIMIT: 1;

  -- The skip count is taken from the outstanding count after a frame that
  -- starts in the NAK cycle is added (0). With 1 the start decision uses
  -- the state before the decoded primitive, and the skip count misses that
  -- frame, which is the hazard of an implementation without the bypass.
  UNBYPASSED: 0;

type
  frame_t: 0..TOTAL - 1;
  count_t: 0..TOTAL;
  index_t: 0..DEPTH - 1;
  depth_t: 0..DEPTH;
  credit_t: 0..CREDITS;
  due_t: 0..DEPTH + 2;

  -- dwords toward the PHY
  out_t: enum {O_NONE, O_SOF, O_SOF_R, O_DATA, O_EOF, O_ANSWER};

  -- primitives from the PHY that the window and credit act on
  in_t: enum {I_NONE, I_ACK, I_NAK, I_RRDY};

  out_dword_t: record
    kind: out_t;
    frame: frame_t;
  end;

  in_dword_t: record
    kind: in_t;
    frame: frame_t;
  end;

  entry_t: record
    valid: boolean;
    frame: frame_t;
  end;

  reader_t: enum {READ_IDLE, READ_DATA, READ_EOF};

  far_phase_t: enum {F_IDLE, F_FRAME};

var
  -- receive pipeline
  rx_register: in_dword_t;
  decoded: in_dword_t;

  -- window
  entries: array [index_t] of entry_t;
  head: index_t;
  count: depth_t;
  sent: depth_t;
  skip: due_t;
  outstanding: due_t;
  replay: boolean;

  -- credit and connection
  credit: credit_t;
  timed_out: boolean;

  -- replay buffer and frame reader
  buffered: 0..BUFFERED;
  next_frame: count_t;
  reader: reader_t;
  reader_frame: frame_t;

  -- transmit registers
  staged: out_dword_t;
  tx_register: out_dword_t;

  -- far end
  far_phase: far_phase_t;
  far_frame: frame_t;
  far_replayed: boolean;
  far_bad: boolean;
  far_discard: boolean;
  far_granted: credit_t;
  far_held: credit_t;
  far_count: 0..ANSWERS;
  far_answers: array [0..ANSWERS - 1] of in_dword_t;
  far_expected: count_t;
  far_repeat_below: count_t;

  -- checks
  due: due_t;
  naks: 0..NAK_LIMIT;
  timeouts: 0..TIMEOUT_LIMIT;


function Slot(i: depth_t): index_t;
begin
  return (head + i) % DEPTH;
end;

function Starts(d: out_dword_t): 0..1;
begin
  if d.kind = O_SOF | d.kind = O_SOF_R then
    return 1;
  end;
  return 0;
end;

function Response(d: in_dword_t): 0..1;
begin
  if d.kind = I_ACK | d.kind = I_NAK then
    return 1;
  end;
  return 0;
end;

-- Frames started whose response has not been decoded, counted where they are
function ResponsesDue(): due_t;
var
  n: due_t;
begin
  n := Starts(staged) + Starts(tx_register) + far_count;
  if far_phase = F_FRAME then
    n := n + 1;
  end;
  return n + Response(rx_register) + Response(decoded);
end;


-- Far end

procedure FarAnswer(ack: boolean; f: frame_t);
begin
  assert far_count < ANSWERS "far end answer queue overflow";
  if ack then
    far_answers[far_count].kind := I_ACK;
  else
    far_answers[far_count].kind := I_NAK;
  end;
  far_answers[far_count].frame := f;
  far_count := far_count + 1;
end;

procedure FarStore(f: frame_t);
begin
  if far_held + far_granted = CREDITS then
    error "frame stored without a free slot";
  end;
  far_held := far_held + 1;
  if f = far_expected then
    far_expected := far_expected + 1;
  elsif f > far_expected then
    error "frame stored ahead of an earlier one";
  elsif f >= far_repeat_below then
    error "frame stored twice without a timeout";
  end;
end;

-- Take the dword that the PHY takes from the transmit register
procedure FarReceive(d: out_dword_t; bad: boolean);
begin
  switch d.kind
  case O_NONE, O_ANSWER:
  case O_SOF, O_SOF_R:
    if far_phase != F_IDLE then
      error "SOF inside a frame";
    end;
    if far_granted = 0 then
      error "frame sent without credit";
    end;
    far_granted := far_granted - 1;
    far_phase := F_FRAME;
    far_frame := d.frame;
    far_replayed := (d.kind = O_SOF_R);
    far_bad := false;
  case O_DATA:
    if far_phase != F_FRAME | far_frame != d.frame then
      error "data outside its frame";
    end;
    far_bad := bad;
  case O_EOF:
    if far_phase != F_FRAME | far_frame != d.frame then
      error "EOF outside its frame";
    end;
    if !far_bad & (!far_discard | far_replayed) then
      FarStore(far_frame);
      far_discard := false;
      FarAnswer(true, far_frame);
    else
      far_discard := true;
      FarAnswer(false, far_frame);
    end;
    far_phase := F_IDLE;
    undefine far_frame;
    undefine far_replayed;
    undefine far_bad;
  end;
end;


-- Window and credit update from the decode flop

procedure Retire(f: frame_t);
begin
  alias e: entries[head] do
    if !e.valid then
      error "window entry retired twice";
    end;
    if sent = 0 then
      error "ACK for an entry that was not sent";
    end;
    if e.frame != f then
      error "ACK retires another frame than the one acknowledged";
    end;
    e.valid := false;
    undefine e.frame;
  end;
  head := (head + 1) % DEPTH;
  count := count - 1;
  sent := sent - 1;
  outstanding := outstanding - 1;
end;

procedure Decode(registered: due_t);
begin
  if decoded.kind = I_NONE | timed_out then
    return;
  end;
  if decoded.kind = I_ACK | decoded.kind = I_NAK then
    due := due - 1;
  end;
  switch decoded.kind
  case I_RRDY:
    if credit = CREDITS then
      error "credit over three";
    end;
    credit := credit + 1;
  case I_ACK:
    if skip > 0 then
      error "ACK while the skip count is not zero";
    end;
    Retire(decoded.frame);
  case I_NAK:
    if skip > 0 then
      skip := skip - 1;
      outstanding := outstanding - 1;
    else
      if entries[head].frame != decoded.frame then
        error "NAK for another frame than the oldest";
      end;
      outstanding := outstanding - 1;
      if UNBYPASSED = 1 then
        skip := registered - 1;
      else
        skip := outstanding;
      end;
      sent := 0;
      replay := true;
    end;
  end;
end;


-- Start decision

function StartPossible(): boolean;
begin
  return !timed_out & reader = READ_IDLE & credit > 0
         & (sent < count | (buffered > 0 & count < DEPTH));
end;

procedure Start();
var
  f: frame_t;
begin
  if sent < count then
    f := entries[Slot(sent)].frame;
    if replay & sent = 0 then
      staged.kind := O_SOF_R;
    else
      staged.kind := O_SOF;
    end;
  else
    alias e: entries[Slot(count)] do
      if e.valid then
        error "new frame written over a valid entry";
      end;
      e.valid := true;
      e.frame := next_frame;
    end;
    f := next_frame;
    next_frame := next_frame + 1;
    buffered := buffered - 1;
    count := count + 1;
    staged.kind := O_SOF;
  end;
  if replay then
    if sent != 0 | f != entries[head].frame then
      error "replay does not begin at the oldest frame";
    end;
  end;
  replay := false;
  staged.frame := f;
  sent := sent + 1;
  outstanding := outstanding + 1;
  due := due + 1;
  credit := credit - 1;
  reader := READ_DATA;
  reader_frame := f;
end;


-- One core clock cycle

procedure Cycle(input: in_t; slot: boolean; answer: boolean; arrive: boolean;
                bad: boolean; deliver: boolean);
var
  free: boolean;
  registered: due_t;
begin
  -- Act on the decoded primitive, then decide in the same cycle
  registered := outstanding;
  if UNBYPASSED = 0 then
    Decode(registered);
  end;

  -- Move the transmit registers on a PHY slot
  if slot then
    FarReceive(tx_register, bad);
    tx_register := staged;
    staged.kind := O_NONE;
    undefine staged.frame;
  end;
  free := staged.kind = O_NONE;

  -- Fill the staging register, response first
  if free & answer then
    staged.kind := O_ANSWER;
    undefine staged.frame;
  elsif free & reader = READ_DATA then
    staged.kind := O_DATA;
    staged.frame := reader_frame;
    reader := READ_EOF;
  elsif free & reader = READ_EOF then
    staged.kind := O_EOF;
    staged.frame := reader_frame;
    reader := READ_IDLE;
    undefine reader_frame;
  elsif free & StartPossible() then
    Start();
  end;
  if UNBYPASSED = 1 then
    Decode(registered);
  end;

  -- Advance the receive pipeline
  decoded := rx_register;
  switch input
  case I_NONE:
    rx_register.kind := I_NONE;
    undefine rx_register.frame;
  case I_RRDY:
    far_granted := far_granted + 1;
    rx_register.kind := I_RRDY;
    undefine rx_register.frame;
  case I_ACK, I_NAK:
    rx_register := far_answers[0];
    for i := 0 to ANSWERS - 2 do
      if i + 1 < far_count then
        far_answers[i] := far_answers[i + 1];
      end;
    end;
    far_count := far_count - 1;
    undefine far_answers[far_count];
  end;
  if decoded.kind = I_NONE then
    undefine decoded.frame;
  end;

  -- Fill the replay buffer and drain the far end
  if arrive then
    buffered := buffered + 1;
  end;
  if deliver then
    far_held := far_held - 1;
  end;
  if bad then
    naks := naks + 1;
  end;
end;

function InputAllowed(input: in_t; slot: boolean; arrive: boolean; bad: boolean;
                      deliver: boolean): boolean;
begin
  if arrive & (buffered = BUFFERED | next_frame + buffered = TOTAL) then
    return false;
  end;
  if deliver & far_held = 0 then
    return false;
  end;
  if bad then
    if !slot | naks = NAK_LIMIT | tx_register.kind != O_DATA then
      return false;
    end;
  end;
  switch input
  case I_RRDY:
    return far_held + far_granted + (far_phase = F_FRAME ? 1 : 0) < CREDITS;
  case I_ACK:
    return far_count > 0 & far_answers[0].kind = I_ACK;
  case I_NAK:
    return far_count > 0 & far_answers[0].kind = I_NAK;
  end;
  return true;
end;


startstate
begin
  rx_register.kind := I_NONE;
  decoded.kind := I_NONE;
  for i: index_t do
    entries[i].valid := false;
  end;
  head := 0;
  count := 0;
  sent := 0;
  skip := 0;
  outstanding := 0;
  replay := false;
  credit := 0;
  timed_out := false;
  buffered := 0;
  next_frame := 0;
  reader := READ_IDLE;
  staged.kind := O_NONE;
  tx_register.kind := O_NONE;
  far_phase := F_IDLE;
  far_discard := false;
  far_granted := 0;
  far_held := 0;
  far_count := 0;
  far_expected := 0;
  far_repeat_below := 0;
  due := 0;
  naks := 0;
  timeouts := 0;
end;


ruleset input: in_t; slot: boolean; answer: boolean; arrive: boolean;
        bad: boolean; deliver: boolean do
  rule "cycle"
    InputAllowed(input, slot, arrive, bad, deliver)
  ==>
  begin
    Cycle(input, slot, answer, arrive, bad, deliver);
  end;
end;

-- A response that the link loses ends the connection by its timeout. The
-- lane then ignores responses and credit, lets the frame in progress end,
-- and opens again with every window entry to be sent with SOF.
rule "response timeout"
  !timed_out & outstanding > 0 & timeouts < TIMEOUT_LIMIT
==>
begin
  timed_out := true;
  timeouts := timeouts + 1;
end;

rule "open again"
  timed_out & reader = READ_IDLE & staged.kind = O_NONE & tx_register.kind = O_NONE
==>
begin
  timed_out := false;
  credit := 0;
  skip := 0;
  outstanding := 0;
  sent := 0;
  replay := false;
  due := 0;
  rx_register.kind := I_NONE;
  undefine rx_register.frame;
  decoded.kind := I_NONE;
  undefine decoded.frame;
  far_phase := F_IDLE;
  undefine far_frame;
  undefine far_replayed;
  undefine far_bad;
  far_discard := false;
  far_granted := 0;
  far_count := 0;
  undefine far_answers;
  far_repeat_below := far_expected;
end;


invariant "credit within zero to three"
  credit >= 0 & credit <= CREDITS;

invariant "credit never above the far end's grant"
  credit <= far_granted;

invariant "window entries valid exactly from the oldest"
  forall i: index_t do
    entries[Slot(i)].valid = (i < count)
  endforall;

invariant "sent entries within the window"
  sent <= count;

invariant "frames in flight match the responses due"
  timed_out | (outstanding = due & due = ResponsesDue());

invariant "skip count within the responses due"
  skip <= outstanding;

liveness "every frame retired"
  next_frame = TOTAL & count = 0;
