-- Burnisher-SLL link protocol

const
  FRAMES: 2;
  REVERSE_FRAMES: 2;
  WINDOW: 2;
  SLOTS: 2;
  CHANNEL: 3;
  BURST: 2;
  CORRUPTIONS: 1;
  ANSWERS: 3;
  OUTSTANDING: 4;
  REPLAYS: 2;

  -- An ACK that arrives while the skip count is not zero is ignored and
  -- leaves the count as it is (2). With 1 it is taken as one of the skipped
  -- responses, and with 0 it is an error.
  ACK_IN_SKIP: 2;

  -- OPEN left over from the far end's OPENING can arrive in DONE_SENT, and
  -- is ignored there as in OPEN (1), or taken as an error (0).
  OPEN_RESIDUE_IGNORED: 1;

  -- A frame without EOF ends, errored, at the next SOF, SOF_R, ALIGN, OPEN,
  -- DONE or CLOSE (1). With 0, such a primitive only marks the frame
  -- errored, and only a frame that began without SOF ends at SOF or SOF_R.
  EOFLESS_END: 1;

  -- A run of data that has neither SOF nor EOF gets no response, and puts
  -- the receiver in DISCARD (2). With 0 it is dropped with no other effect,
  -- and with 1 it gets a NAK like any other errored frame.
  PHANTOM_ANSWERED: 2;

  -- The slot that a frame is written into counts as in use from its SOF
  -- (1), so that no RRDY is granted for it. With 0 only stored frames and
  -- granted slots count.
  SLOT_FROM_SOF: 1;

  -- After the far end's DONE the window is still replayed (1). With 0 no
  -- frame is started at all.
  REPLAY_AFTER_DONE: 1;

  -- A frame may be stored twice only after a timeout (1). With 0 every
  -- repeat is an error, and with 2 every repeat is allowed, which is the
  -- check for more than one corruption in a connection.
  REPEAT_CHECK: 1;

  -- Anything but OPEN, ALIGN or a corrupted dword in OPENING is an error
  -- (1). With 0 it is ignored, as it must be once two dwords of one
  -- connection can be corrupted.
  STRICT_OPENING: 1;

  -- Resets, link losses and disables of either lane, at any time,
  -- DISTURBANCES in the whole run. RESETS 1 lets a disturbance be a core
  -- reset (connection, window and receive buffer lost), LINK_LOSSES 1 a fall
  -- of link_up (connection dropped, window and buffer kept), and DISABLES 1
  -- ENABLE cleared while OPENING and set again at any later time. Each way
  -- the lane sends ALIGN before it is OPENING again.
  DISTURBANCES: 0;
  RESETS: 1;
  LINK_LOSSES: 1;
  DISABLES: 1;

  -- A reset may come at any time (1). With 0 it comes only while no OPEN of
  -- the lane is on the link, and no OPEN of a connection that the far end
  -- has opened is on the link or still to be sent.
  RESET_IN_RUN: 1;

  -- Connections that each lane may end on a CLOSE or a late OPEN after the
  -- last disturbance, before the link counts as not settling.
  SETTLE: 2;

  -- A frame that arrives with no credit granted is an error (0), or is
  -- judged at its SOF as the RTL does (1): stored if a slot is free, and
  -- otherwise answered with NAK.
  CREDITLESS_FRAMES: 0;

  -- An OPEN opens a connection only if its run has not opened one (1). A
  -- run is the OPENs received with no valid dword but OPEN between them.
  -- With 0 any OPEN opens in OPENING or CLOSE_SENT, as in the RTL.
  FRESH_RUN: 0;

  -- A link loss frees the run that the attempt opened on if no OPEN of the
  -- attempt was sent. If OPENs were sent but the attempt had not opened, the
  -- lane skips the far end's next run, one for each such attempt (1). With
  -- 0 a link loss changes no run.
  ABANDONED_ATTEMPT: 0;

  -- Once open, the lane sends its whole open burst, and a CLOSE that
  -- answers a late OPEN or a CLOSE follows it (1). With 0 the CLOSE goes
  -- out at once, as in the RTL.
  WHOLE_BURST: 0;

  -- The late OPEN that ends a connection takes its run (1), so that the lane
  -- opens again only on a later run. With 0 the rest of the run opens the
  -- next connection.
  LATE_OPEN_TAKES_RUN: 0;

  -- A reset leaves the lane with its run taken (1), or free (0).
  RESET_TAKES_RUN: 0;

  -- Lane 1 starts disabled and is enabled once, at any time (1), so that
  -- lane 0 can be OPENING while its far end is not ready. With 0 both
  -- lanes start enabled.
  LATE_READY: 0;

  -- A lane that is OPENING and has passed over a run of OPEN, because it
  -- was taken or skipped, may put one ALIGN into its fill, CUES times in an
  -- attempt (1). A far end that opened on the fill then takes the next OPEN
  -- as a far reset and opens again on a run whose start the lane can see.
  -- With LATE_CUE 1 the cue waits until every answer to the lane's earlier
  -- dwords has arrived, which stands for a wait longer than the round trip.
  -- With 0 it may come at any time, as a wait shorter than an unknown round
  -- trip does.
  RESTART_CUE: 0;
  CUES: 1;
  LATE_CUE: 1;

  -- Lane 1 follows the rules of the released testbench's far end (1). It
  -- opens on any OPEN, never cues, and sends its whole burst before a CLOSE.
  BENCH_FAR_END: 0;

  -- The run starts as the testbench's bring-up does (1). Lane 1 has been
  -- OPENING since before lane 0 left reset, so lane 0 sees a fill without
  -- its start, and lane 1 may end no connection before a disturbance.
  BRING_UP: 0;

  -- After a disturbance the lane stays closed until every dword that the far
  -- end sent before it received the lane's ALIGN has arrived, and the rest of
  -- an open burst that it had begun, and then takes any run (1). This stands
  -- for the RTL's count of cycles, which is longer than the round trip at the
  -- bound on the link delay. With 0 the lane is OPENING once it has sent one
  -- ALIGN.
  QUIET_TIME: 1;

  -- Each timeout may also fire at any time while its timer runs, not only
  -- when the link is quiet, EARLY_TIMEOUTS times in the whole run. This
  -- stands for a LANE_TIMEOUT shorter than the round trip. An early timeout
  -- counts as a disturbance for the settle check, and frames stored in a
  -- connection that it ends may be stored again.
  EARLY_TIMEOUTS: 0;

  -- In CLOSE_SENT an OPEN counts as the far end's CLOSE and opens the next
  -- connection only once a valid dword other than OPEN has arrived in the
  -- connection (1). Until then it can only be the far end's fill or burst
  -- for the connection being closed, and it is ignored. With 0 every OPEN
  -- in CLOSE_SENT opens.
  CLOSE_SENT_LATE_OPEN: 1;

  -- A CLOSE_SENT timeout in a connection that has received nothing but
  -- OPEN starts the quiet time, as a link loss does (1). With 0 the lane is
  -- OPENING again at once after every CLOSE_SENT timeout.
  CLOSE_TIMEOUT_QUIET: 1;

type
  lane_t: 0..1;
  frame_t: 0..FRAMES - 1;
  count_t: 0..FRAMES;
  slot_t: 0..SLOTS;
  answer_t: 0..ANSWERS;
  outstanding_t: 0..OUTSTANDING;

  kind_t: enum {
    ALIGN, OPEN, SOF, SOF_R, PAYLOAD, EOF, ACK, NAK, RRDY, CREDIT_BLOCKED,
    DONE_NORMAL, DONE_ACK_NAK_TIMEOUT, DONE_CREDIT_TIMEOUT, CLOSE,
    INVALID, GARBAGE, FILL
  };

  -- FILL stands for the OPENs that a lane sends while OPENING, a run of one
  -- or more that lasts as long as the lane goes on filling. The receiver
  -- takes one OPEN from it at a time, and the run may end after any of them.
  -- SOF, SOF_R, PAYLOAD and EOF carry the frame and a ghost flag that the
  -- copy belongs to the sender's connection in progress. ACK and NAK carry
  -- the same for the copy that they answer.
  dword_t: record
    kind: kind_t;
    frame: frame_t;
    good: boolean;
    current: boolean;
  end;

  answer_rec: record
    ack: boolean;
    frame: frame_t;
    current: boolean;
  end;

  link_t: record
    count: 0..CHANNEL;
    dwords: array [0..CHANNEL - 1] of dword_t;
  end;

  state_t: enum {S_CLOSED, S_OPENING, S_OPEN, S_DONE_SENT, S_CLOSE_SENT};
  done_t: enum {NO_DONE, DUE_NORMAL, DUE_ACK_NAK_TIMEOUT, DUE_CREDIT_TIMEOUT};
  tx_phase_t: enum {T_IDLE, T_SOF_SENT, T_PAYLOAD_SENT};
  rx_phase_t: enum {R_IDLE, R_STARTED, R_PAYLOAD, R_ERRORED};

  send_t: enum {
    SEND_OPEN, SEND_ALIGN, SEND_FRAME, SEND_ANSWER, SEND_RRDY, SEND_BLOCKED,
    SEND_DONE, SEND_CLOSE, SEND_CUE
  };

  lane_rec: record
    -- connection
    state: state_t;
    enabled: boolean;
    burst: 0..BURST;
    burst_due: 0..BURST;
    far_done: boolean;
    blocked: boolean;
    timed_out: boolean;
    done_due: done_t;
    close_due: boolean;
    align_sent: boolean;
    far_active: boolean;
    down: boolean;
    run_taken: boolean;
    open_sent: boolean;
    opened: boolean;
    skip_runs: 0..DISTURBANCES;
    cues: 0..CUES;
    passed: boolean;
    quiet: 0..CHANNEL + 2 * BURST;
    quiet_known: boolean;
    enable_due: boolean;

    -- transmitter
    base: count_t;
    top: count_t;
    pointer: 0..WINDOW;
    outstanding: outstanding_t;
    skip: outstanding_t;
    replay: boolean;
    credit: slot_t;
    tx_phase: tx_phase_t;
    tx_frame: frame_t;

    -- receiver
    rx_phase: rx_phase_t;
    rx_has_sof: boolean;
    rx_replay: boolean;
    rx_frame: frame_t;
    rx_good: boolean;
    rx_room: boolean;
    rx_copy_frame: frame_t;
    rx_copy_current: boolean;
    discard: boolean;
    held: slot_t;
    granted: slot_t;
    blocked_sent: boolean;
    answer_count: answer_t;
    answers: array [0..ANSWERS - 1] of answer_rec;

    -- checks
    expected: count_t;
    repeat_below: count_t;
    ended: 0..SETTLE;
    repeat_due: boolean;
  end;

var
  lanes: array [lane_t] of lane_rec;
  links: array [lane_t] of link_t;
  corruptions: 0..CORRUPTIONS;
  replays: 0..REPLAYS * CORRUPTIONS;
  timeouts: 0..REPLAYS * CORRUPTIONS + DISTURBANCES + EARLY_TIMEOUTS;
  disturbances: 0..DISTURBANCES;
  early_timeouts: 0..EARLY_TIMEOUTS;
  lost: array [lane_t] of array [frame_t] of boolean;
  readied: boolean;


-- Channel access

procedure Push(l: lane_t; k: kind_t);
begin
  alias c: links[l] do
    assert c.count < CHANNEL "push into a full channel";
    c.dwords[c.count].kind := k;
    undefine c.dwords[c.count].frame;
    undefine c.dwords[c.count].good;
    undefine c.dwords[c.count].current;
    c.count := c.count + 1;
  end;
  lanes[l].align_sent := (k = ALIGN);
end;

-- Push a dword of a frame copy sent in this connection
procedure PushFrame(l: lane_t; k: kind_t; f: frame_t);
begin
  alias c: links[l] do
    assert c.count < CHANNEL "push into a full channel";
    c.dwords[c.count].kind := k;
    c.dwords[c.count].frame := f;
    if k = PAYLOAD then
      c.dwords[c.count].good := true;
    else
      undefine c.dwords[c.count].good;
      if CORRUPTIONS > 0 then
        undefine c.dwords[c.count].frame;
      end;
    end;
    c.dwords[c.count].current := true;
    c.count := c.count + 1;
  end;
  lanes[l].align_sent := false;
end;

procedure PushAnswer(l: lane_t; a: answer_rec);
begin
  alias c: links[l] do
    assert c.count < CHANNEL "push into a full channel";
    if a.ack then
      c.dwords[c.count].kind := ACK;
    else
      c.dwords[c.count].kind := NAK;
    end;
    if isundefined(a.current) then
      undefine c.dwords[c.count].frame;
      undefine c.dwords[c.count].current;
    else
      if !isundefined(a.frame) then
        c.dwords[c.count].frame := a.frame;
      else
        undefine c.dwords[c.count].frame;
      end;
      c.dwords[c.count].current := a.current;
    end;
    undefine c.dwords[c.count].good;
    c.count := c.count + 1;
  end;
  lanes[l].align_sent := false;
end;

procedure Pop(l: lane_t);
begin
  if lanes[1 - l].quiet > 0 then
    lanes[1 - l].quiet := lanes[1 - l].quiet - 1;
  end;
  alias c: links[l] do
    for i := 0 to CHANNEL - 2 do
      if i + 1 < c.count then
        c.dwords[i] := c.dwords[i + 1];
      end;
    end;
    c.count := c.count - 1;
    undefine c.dwords[c.count];
  end;
end;


-- Lane conditions

-- The lane opens on any OPEN, as the testbench's far end does
function AnyOpen(l: lane_t): boolean;
begin
  return FRESH_RUN = 0 | (BENCH_FAR_END = 1 & l = 1);
end;

function Connected(l: lane_t): boolean;
begin
  return (lanes[l].state = S_OPEN & lanes[l].burst = 0) | lanes[l].state = S_DONE_SENT;
end;

-- Lane 0 sends FRAMES frames and lane 1 REVERSE_FRAMES
function Frames(l: lane_t): count_t;
begin
  if l = 0 then
    return FRAMES;
  end;
  return REVERSE_FRAMES;
end;

-- A frame that began with SOF holds its slot from the SOF on
function SlotsInUse(l: lane_t; writing: boolean): 0..SLOTS + 1;
begin
  alias L: lanes[l] do
    if L.rx_phase != R_IDLE & writing then
      if L.rx_has_sof & L.rx_room then
        return L.held + L.granted + 1;
      end;
    end;
    return L.held + L.granted;
  end;
end;

function NewFrameAllowed(l: lane_t): boolean;
begin
  alias L: lanes[l] do
    return L.enabled & !L.far_done & !(L.blocked & L.credit = 0)
           & L.top < Frames(l) & L.top - L.base < WINDOW;
  end;
end;

function FrameWaiting(l: lane_t): boolean;
begin
  alias L: lanes[l] do
    return (L.pointer < L.top - L.base & (REPLAY_AFTER_DONE = 1 | !L.far_done))
           | NewFrameAllowed(l);
  end;
end;

function CanStart(l: lane_t): boolean;
begin
  alias L: lanes[l] do
    return L.state = S_OPEN & L.burst = 0 & L.done_due = NO_DONE & !L.timed_out
           & L.tx_phase = T_IDLE & L.credit > 0 & FrameWaiting(l);
  end;
end;

function NormalEnd(l: lane_t): boolean;
begin
  alias L: lanes[l] do
    return L.state = S_OPEN & L.burst = 0 & !L.timed_out & L.done_due = NO_DONE
           & L.tx_phase = T_IDLE & L.top = L.base
           & (!L.enabled | L.far_done | (L.blocked & L.credit = 0));
  end;
end;

-- The lane's OPENING fill is still on the link, at its end
function FillOnLink(l: lane_t): boolean;
begin
  return links[l].count > 0 & links[l].dwords[links[l].count - 1].kind = FILL;
end;

-- An OPEN of any kind is on the link
function OpenOnLink(l: lane_t): boolean;
begin
  return exists i: 0..CHANNEL - 1 do
           i < links[l].count & (links[l].dwords[i].kind = OPEN | links[l].dwords[i].kind = FILL)
         endexists;
end;

-- OPENs of a connection that the lane has opened are on the link toward the
-- far end or still to be sent. The fill of a lane that is still OPENING is
-- not stale.
function StaleRun(l: lane_t): boolean;
begin
  return lanes[l].burst > 0 | lanes[l].burst_due > 0
         | exists i: 0..CHANNEL - 1 do
             i < links[l].count
             & (links[l].dwords[i].kind = OPEN
                | links[l].dwords[i].kind = FILL & lanes[l].state != S_OPENING)
           endexists;
end;

-- Nothing is on the link but OPENING fill
function LinkIdle(l: lane_t): boolean;
begin
  return links[l].count = 0 | (links[l].count = 1 & links[l].dwords[0].kind = FILL);
end;

-- An OPEN received now would change nothing
function FillIgnored(l: lane_t): boolean;
begin
  alias L: lanes[l] do
    switch L.state
    case S_CLOSED:
      return true;
    case S_OPENING, S_CLOSE_SENT:
      return !AnyOpen(l) & L.run_taken;
    else
      return !L.far_active & L.rx_phase = R_IDLE;
    end;
  end;
end;

-- Every answer to the lane's earlier dwords has arrived, because the far end
-- has received nothing but fill that it ignores and has no OPEN or CLOSE on
-- its way
function CueLate(l: lane_t): boolean;
begin
  alias F: lanes[1 - l] do
    return LinkIdle(l) & FillIgnored(1 - l) & !OpenOnLink(1 - l)
           & F.burst = 0 & F.burst_due = 0 & !F.close_due
           & !exists i: 0..CHANNEL - 1 do
                i < links[1 - l].count & links[1 - l].dwords[i].kind = CLOSE
              endexists;
  end;
end;

function CueAllowed(l: lane_t): boolean;
begin
  alias L: lanes[l] do
    return RESTART_CUE = 1 & !(BENCH_FAR_END = 1 & l = 1)
           & L.state = S_OPENING & L.passed & L.open_sent & !L.align_sent
           & L.cues < CUES & (LATE_CUE = 0 | CueLate(l));
  end;
end;

function CanSend(l: lane_t; s: send_t): boolean;
begin
  alias L: lanes[l] do
    if links[l].count = CHANNEL then
      return false;
    end;
    switch s
    case SEND_OPEN:
      return (L.state = S_OPENING & !FillOnLink(l)) | (L.state = S_OPEN & L.burst > 0)
             | L.burst_due > 0;
    case SEND_ALIGN:
      return !L.align_sent & L.tx_phase = T_IDLE & !L.close_due
             & L.state != S_OPENING & !(L.state = S_OPEN & L.burst > 0);
    case SEND_FRAME:
      return L.state = S_OPEN & L.burst = 0 & (L.tx_phase != T_IDLE | CanStart(l));
    case SEND_ANSWER:
      return Connected(l) & L.answer_count > 0;
    case SEND_RRDY:
      return Connected(l) & !L.blocked_sent & SlotsInUse(l, SLOT_FROM_SOF = 1) < SLOTS;
    case SEND_BLOCKED:
      return Connected(l) & !L.blocked_sent & L.held = SLOTS;
    case SEND_DONE:
      return L.state = S_OPEN & L.burst = 0 & L.tx_phase = T_IDLE
             & (L.done_due != NO_DONE | NormalEnd(l));
    case SEND_CLOSE:
      return L.close_due & L.burst_due = 0;
    case SEND_CUE:
      return CueAllowed(l);
    end;
    return false;
  end;
end;

-- A timer of the lane runs
function ResponseTimerDue(l: lane_t): boolean;
begin
  return lanes[l].state = S_OPEN & !lanes[l].timed_out & lanes[l].done_due = NO_DONE
         & lanes[l].outstanding > 0;
end;

function CreditTimerDue(l: lane_t): boolean;
begin
  return lanes[l].state = S_OPEN & !lanes[l].timed_out & lanes[l].done_due = NO_DONE
         & lanes[l].burst = 0 & lanes[l].credit = 0 & FrameWaiting(l);
end;

function TimerDue(l: lane_t): boolean;
begin
  return ResponseTimerDue(l) | CreditTimerDue(l)
         | (lanes[l].state = S_DONE_SENT & !lanes[l].close_due)
         | lanes[l].state = S_CLOSE_SENT;
end;

-- Nothing can happen but OPENING fill that the far end ignores
function Quiet(): boolean;
begin
  return forall l: lane_t do
           LinkIdle(l) & lanes[l].held = 0 & !lanes[l].down
           & ((lanes[l].state != S_OPENING & links[l].count = 0) | FillIgnored(1 - l))
           & forall s: send_t do !CanSend(l, s) | s = SEND_OPEN & lanes[l].state = S_OPENING endforall
         endforall;
end;

-- Frames from the far end that are neither stored nor lost by a reset
function Missing(l: lane_t): boolean;
begin
  return exists f: frame_t do
           f >= lanes[l].expected & f < Frames(1 - l) & !lost[1 - l][f]
         endexists;
end;

function AllDone(): boolean;
begin
  return forall l: lane_t do
           lanes[l].base = Frames(l) & !Missing(l)
           & lanes[l].state = S_CLOSED & !lanes[l].enabled & !lanes[l].close_due
           & links[l].count = 0 & lanes[l].held = 0
         endforall;
end;


-- Connection

-- A new attempt begins when the lane is OPENING again
procedure NewAttempt(l: lane_t);
begin
  lanes[l].open_sent := false;
  lanes[l].opened := false;
  lanes[l].cues := 0;
  lanes[l].passed := false;
end;

-- Mark every copy of this lane's frames, and every answer to one, as sent
-- in an earlier connection
procedure StaleCopies(l: lane_t);
begin
  for i := 0 to CHANNEL - 1 do
    if i < links[l].count then
      if links[l].dwords[i].kind != ACK & links[l].dwords[i].kind != NAK
         & !isundefined(links[l].dwords[i].current) then
        links[l].dwords[i].current := false;
      end;
    end;
    if i < links[1 - l].count then
      if links[1 - l].dwords[i].kind = ACK | links[1 - l].dwords[i].kind = NAK then
        if !isundefined(links[1 - l].dwords[i].current) then
          links[1 - l].dwords[i].current := false;
        end;
      end;
    end;
  end;
  alias F: lanes[1 - l] do
    if !isundefined(F.rx_copy_current) then
      F.rx_copy_current := false;
    end;
    for i := 0 to ANSWERS - 1 do
      if i < F.answer_count then
        if !isundefined(F.answers[i].current) then
          F.answers[i].current := false;
        end;
      end;
    end;
  end;
end;

procedure EndConnection(l: lane_t);
begin
  StaleCopies(l);
  alias L: lanes[l] do
    -- Allow a repeat of the frames stored in a connection that an early
    -- timeout ended, because their ACKs can be ignored or never sent
    if L.repeat_due & (L.state = S_OPEN | L.state = S_DONE_SENT | L.state = S_CLOSE_SENT) then
      L.repeat_below := L.expected;
      L.repeat_due := false;
    end;

    L.burst := 0;
    L.burst_due := 0;
    L.far_done := false;
    L.blocked := false;
    L.timed_out := false;
    L.done_due := NO_DONE;
    L.close_due := false;
    L.pointer := 0;
    L.outstanding := 0;
    L.skip := 0;
    L.replay := false;
    L.credit := 0;
    L.tx_phase := T_IDLE;
    undefine L.tx_frame;
    L.far_active := false;
    L.rx_phase := R_IDLE;
    undefine L.rx_has_sof;
    undefine L.rx_room;
    undefine L.rx_replay;
    undefine L.rx_frame;
    undefine L.rx_good;
    undefine L.rx_copy_frame;
    undefine L.rx_copy_current;
    L.discard := false;
    L.granted := 0;
    L.blocked_sent := false;
    L.answer_count := 0;
    undefine L.answers;
  end;
end;

procedure Closed(l: lane_t);
begin
  EndConnection(l);
  if lanes[l].enabled then
    lanes[l].state := S_OPENING;
    NewAttempt(l);
  else
    lanes[l].state := S_CLOSED;
  end;
end;

procedure EnterOpen(l: lane_t);
begin
  alias L: lanes[l] do
    EndConnection(l);
    L.state := S_OPEN;
    L.burst := BURST;
    if FRESH_RUN = 1 then
      L.run_taken := true;
    end;
    L.opened := true;
  end;
end;

-- Close the lane for its quiet time. An ALIGN that is still marked from an
-- earlier quiet time no longer counts, because the count starts again.
procedure StartQuiet(l: lane_t);
begin
  alias L: lanes[l] do
    EndConnection(l);
    L.state := S_CLOSED;
    L.down := true;
    if QUIET_TIME = 1 then
      L.align_sent := false;
      L.quiet_known := false;
      for i := 0 to CHANNEL - 1 do
        if i < links[l].count then
          if links[l].dwords[i].kind = ALIGN then
            undefine links[l].dwords[i].good;
          end;
        end;
      end;
    end;
  end;
end;


-- Count a connection that the far end ended without the DONE exchange. Its
-- frames can then be stored twice, as after a timeout.
procedure EndedAbruptly(l: lane_t);
begin
  alias L: lanes[l] do
    if BRING_UP = 1 & disturbances + early_timeouts = 0 & l = 1 then
      error "far end ends a connection in bring-up";
    end;
    if disturbances + early_timeouts > 0 then
      if L.ended = SETTLE then
        error "connections do not settle after the last disturbance";
      end;
      L.ended := L.ended + 1;
    end;
  end;
  for m: lane_t do
    lanes[m].repeat_below := lanes[m].expected;
  end;
end;

-- Count a timeout, which is early if the link was not quiet when it fired
procedure TimeoutSeen(early: boolean);
begin
  if early then
    early_timeouts := early_timeouts + 1;
    for l: lane_t do
      lanes[l].ended := 0;
      lanes[l].repeat_due := true;
    end;
  elsif lanes[0].enabled & lanes[1].enabled then
    if timeouts = REPLAYS * CORRUPTIONS + disturbances + early_timeouts then
      error "more timeouts than the corruptions and disturbances explain";
    end;
    timeouts := timeouts + 1;
  end;
  for l: lane_t do
    lanes[l].repeat_below := lanes[l].expected;
  end;
end;


-- Receiver

procedure UseSlot(l: lane_t);
begin
  alias L: lanes[l] do
    if L.granted > 0 then
      L.granted := L.granted - 1;
      L.rx_room := true;
    elsif CREDITLESS_FRAMES = 0 then
      error "frame received without credit";
    else
      L.rx_room := L.held < SLOTS;
    end;
  end;
end;

procedure Answer(l: lane_t; ack: boolean);
begin
  alias L: lanes[l] do
    if L.answer_count = ANSWERS then
      error "answer queue overflow";
    end;
    L.answers[L.answer_count].ack := ack;
    undefine L.answers[L.answer_count].frame;
    undefine L.answers[L.answer_count].current;
    if !isundefined(L.rx_copy_current) then
      L.answers[L.answer_count].current := L.rx_copy_current;
      if !isundefined(L.rx_copy_frame) then
        L.answers[L.answer_count].frame := L.rx_copy_frame;
      end;
    end;
    L.answer_count := L.answer_count + 1;
  end;
end;

procedure Store(l: lane_t; f: frame_t);
begin
  alias L: lanes[l] do
    if L.held = SLOTS then
      error "frame stored without a free slot";
    end;
    L.held := L.held + 1;
    if f = L.expected then
      L.expected := L.expected + 1;
    elsif f > L.expected then
      if exists g: frame_t do g >= L.expected & g < f & !lost[1 - l][g] endexists then
        error "frame stored ahead of an earlier one";
      end;
      L.expected := f + 1;
    elsif REPEAT_CHECK = 0 | (REPEAT_CHECK = 1 & f >= L.repeat_below) then
      error "frame stored twice without a timeout";
    end;
  end;
end;

procedure BeginFrame(l: lane_t; d: dword_t);
begin
  alias L: lanes[l] do
    UseSlot(l);
    L.rx_phase := R_STARTED;
    L.rx_has_sof := true;
    L.rx_replay := d.kind = SOF_R;
    if isundefined(d.frame) then
      undefine L.rx_copy_frame;
    else
      L.rx_copy_frame := d.frame;
    end;
    L.rx_copy_current := d.current;
  end;
end;

procedure EndFrame(l: lane_t; eof: boolean);
var
  good: boolean;
  respond: boolean;
begin
  alias L: lanes[l] do
    good := false;
    if L.rx_phase = R_PAYLOAD & eof then
      good := L.rx_has_sof & L.rx_good & L.rx_room;
    end;
    respond := L.rx_has_sof | eof | PHANTOM_ANSWERED = 1;
    if !L.rx_has_sof & eof then
      UseSlot(l);
    end;

    -- Answer only a frame that began with SOF or ended with EOF. A run of
    -- data with neither is the remains of a corrupted primitive, for which
    -- the far end counted no frame. It still sets DISCARD, because it can
    -- also be a frame that lost both SOF and EOF.
    if !respond & PHANTOM_ANSWERED = 2 then
      L.discard := true;
    end;
    if respond then
      if good & (!L.discard | L.rx_replay) then
        Store(l, L.rx_frame);
        L.discard := false;
        Answer(l, true);
      else
        L.discard := true;
        Answer(l, false);
      end;
    end;

    L.rx_phase := R_IDLE;
    undefine L.rx_has_sof;
    undefine L.rx_room;
    undefine L.rx_replay;
    undefine L.rx_frame;
    undefine L.rx_good;
    undefine L.rx_copy_frame;
    undefine L.rx_copy_current;
  end;
end;

procedure MarkErrored(l: lane_t);
begin
  alias L: lanes[l] do
    L.rx_phase := R_ERRORED;
    undefine L.rx_frame;
    undefine L.rx_good;
  end;
end;

procedure Interrupt(l: lane_t; starting: boolean);
begin
  alias L: lanes[l] do
    if L.rx_phase != R_IDLE then
      if EOFLESS_END = 1 | (starting & !L.rx_has_sof) then
        EndFrame(l, false);
      else
        MarkErrored(l);
      end;
    end;
  end;
end;

procedure FrameData(l: lane_t; d: dword_t);
begin
  alias L: lanes[l] do
    switch L.rx_phase
    case R_IDLE:
      L.rx_phase := R_ERRORED;
      L.rx_has_sof := false;
      L.rx_room := false;
      undefine L.rx_copy_frame;
      undefine L.rx_copy_current;
    case R_STARTED:
      if d.kind = PAYLOAD then
        L.rx_phase := R_PAYLOAD;
        L.rx_frame := d.frame;
        L.rx_good := d.good;
      else
        L.rx_phase := R_ERRORED;
      end;
    case R_PAYLOAD:
      L.rx_phase := R_ERRORED;
      undefine L.rx_frame;
      undefine L.rx_good;
    case R_ERRORED:
    end;
  end;
end;


-- Transmitter

procedure Retire(l: lane_t);
begin
  alias L: lanes[l] do
    if L.pointer = 0 then
      error "ACK for a window entry that was not sent";
    end;
    if lanes[1 - l].expected <= L.base then
      error "ACK retires a frame that was not stored";
    end;
    L.base := L.base + 1;
    L.pointer := L.pointer - 1;
    L.outstanding := L.outstanding - 1;
  end;
end;

-- An ACK or NAK that the transmitter acts on must answer a copy that it sent
-- in this connection. Until a corruption loses a response, the first one
-- that is not skipped answers the oldest frame.
procedure CheckAnswer(l: lane_t; d: dword_t; oldest: boolean);
begin
  if !isundefined(d.current) then
    if !d.current then
      error "response to a frame copy of an earlier connection";
    end;
    if oldest & CORRUPTIONS = 0 & d.frame != lanes[l].base then
      error "response to another frame than the oldest";
    end;
  end;
end;

procedure Response(l: lane_t; d: dword_t);
var
  k: kind_t;
begin
  k := d.kind;
  alias L: lanes[l] do
    if k = CREDIT_BLOCKED then
      L.blocked := true;
      return;
    end;
    if L.timed_out then
      return;
    end;
    if k = ACK | k = NAK then
      if L.skip = 0 & L.outstanding > 0 then
        CheckAnswer(l, d, true);
      elsif !(k = ACK & L.skip > 0 & ACK_IN_SKIP != 1) then
        CheckAnswer(l, d, false);
      end;
    end;
    switch k
    case RRDY:
      if L.credit = SLOTS then
        error "RRDY beyond the receive slots";
      end;
      L.credit := L.credit + 1;
    case ACK:
      if L.skip > 0 then
        if ACK_IN_SKIP = 0 then
          error "ACK while the skip count is not zero";
        elsif ACK_IN_SKIP = 1 then
          L.skip := L.skip - 1;
          L.outstanding := L.outstanding - 1;
        end;
      elsif L.outstanding = 0 then
        error "ACK with no frame outstanding";
      else
        Retire(l);
      end;
    case NAK:
      if L.skip > 0 then
        L.skip := L.skip - 1;
        L.outstanding := L.outstanding - 1;
      elsif L.outstanding = 0 then
        error "NAK with no frame outstanding";
      else
        if replays = REPLAYS * CORRUPTIONS then
          error "more replays than the corruptions explain";
        end;
        replays := replays + 1;
        L.outstanding := L.outstanding - 1;
        L.skip := L.outstanding;
        L.pointer := 0;
        L.replay := true;
      end;
    end;
  end;
end;

procedure StartFrame(l: lane_t);
begin
  alias L: lanes[l] do
    if L.pointer < L.top - L.base then
      L.tx_frame := L.base + L.pointer;
      if L.replay & L.pointer = 0 then
        PushFrame(l, SOF_R, L.tx_frame);
      else
        PushFrame(l, SOF, L.tx_frame);
      end;
    else
      L.tx_frame := L.top;
      L.top := L.top + 1;
      PushFrame(l, SOF, L.tx_frame);
    end;
    if L.pointer = 0 then
      L.replay := false;
    end;
    if L.outstanding = OUTSTANDING then
      error "more frames outstanding than the model holds";
    end;
    L.pointer := L.pointer + 1;
    L.outstanding := L.outstanding + 1;
    L.credit := L.credit - 1;
    L.tx_phase := T_SOF_SENT;
  end;
end;

procedure Send(l: lane_t; s: send_t);
begin
  alias L: lanes[l] do
    switch s
    case SEND_OPEN:
      if L.burst_due > 0 then
        Push(l, OPEN);
        L.burst_due := L.burst_due - 1;
      elsif L.state = S_OPEN then
        Push(l, OPEN);
        L.burst := L.burst - 1;
      else
        Push(l, FILL);
      end;
      L.open_sent := true;
    case SEND_ALIGN:
      Push(l, ALIGN);

      -- Mark the ALIGN that a disturbed lane waits behind
      if QUIET_TIME = 1 & L.down then
        links[l].dwords[links[l].count - 1].good := true;
      end;
    case SEND_CUE:
      Push(l, ALIGN);
      L.cues := L.cues + 1;
    case SEND_FRAME:
      switch L.tx_phase
      case T_IDLE:
        StartFrame(l);
      case T_SOF_SENT:
        PushFrame(l, PAYLOAD, L.tx_frame);
        L.tx_phase := T_PAYLOAD_SENT;
      case T_PAYLOAD_SENT:
        PushFrame(l, EOF, L.tx_frame);
        L.tx_phase := T_IDLE;
        undefine L.tx_frame;
      end;
    case SEND_ANSWER:
      PushAnswer(l, L.answers[0]);
      for i := 0 to ANSWERS - 2 do
        if i + 1 < L.answer_count then
          L.answers[i] := L.answers[i + 1];
        end;
      end;
      L.answer_count := L.answer_count - 1;
      undefine L.answers[L.answer_count];
    case SEND_RRDY:
      Push(l, RRDY);
      L.granted := L.granted + 1;
    case SEND_BLOCKED:
      Push(l, CREDIT_BLOCKED);
      L.blocked_sent := true;
    case SEND_DONE:
      switch L.done_due
      case DUE_ACK_NAK_TIMEOUT:
        Push(l, DONE_ACK_NAK_TIMEOUT);
      case DUE_CREDIT_TIMEOUT:
        Push(l, DONE_CREDIT_TIMEOUT);
      else
        Push(l, DONE_NORMAL);
      end;
      L.done_due := NO_DONE;
      L.state := S_DONE_SENT;
      L.close_due := L.far_done;
    case SEND_CLOSE:
      Push(l, CLOSE);
      L.close_due := false;
      if L.state = S_DONE_SENT then
        L.state := S_CLOSE_SENT;
      elsif L.enabled then
        L.state := S_OPENING;
        NewAttempt(l);
      end;
    end;
  end;
end;


-- Reception

-- End the connection at once on the far end's CLOSE or late OPEN. Only a
-- CLOSE after the far end's DONE is part of the normal end.
procedure EndOnFarClose(l: lane_t; answer: boolean; normal: boolean);
var
  due: 0..BURST;
begin
  alias L: lanes[l] do
    if !normal then
      EndedAbruptly(l);
    end;
    due := L.burst;
    EndConnection(l);
    if (WHOLE_BURST = 1 | (BENCH_FAR_END = 1 & l = 1)) & L.state = S_OPEN then
      L.burst_due := due;
    end;
    L.state := S_CLOSED;
    L.close_due := answer;
    if !answer & L.enabled then
      L.state := S_OPENING;
      NewAttempt(l);
    end;
  end;
end;

procedure ReceiveConnected(l: lane_t; d: dword_t);
begin
  alias L: lanes[l] do
    switch d.kind
    case ACK, NAK, RRDY, CREDIT_BLOCKED:
      Response(l, d);
    case SOF, SOF_R:
      Interrupt(l, true);
      if L.rx_phase = R_IDLE then
        BeginFrame(l, d);
      end;
    case PAYLOAD, GARBAGE:
      FrameData(l, d);
    case EOF:
      if L.rx_phase = R_IDLE then
        error "EOF outside a frame";
      end;
      if !L.rx_has_sof then
        if isundefined(d.current) then
          undefine L.rx_copy_frame;
          undefine L.rx_copy_current;
        else
          if isundefined(d.frame) then
            undefine L.rx_copy_frame;
          else
            L.rx_copy_frame := d.frame;
          end;
          L.rx_copy_current := d.current;
        end;
      end;
      EndFrame(l, true);
    case INVALID:
      if L.rx_phase != R_IDLE then
        MarkErrored(l);
      end;
    case ALIGN:
      Interrupt(l, false);
    case OPEN:
      Interrupt(l, false);
      if L.far_active then
        -- The far end has closed or been reset without a CLOSE
        EndOnFarClose(l, true, false);
        if LATE_OPEN_TAKES_RUN = 1 then
          L.run_taken := true;
        end;
        return;
      end;
      if L.state = S_DONE_SENT & OPEN_RESIDUE_IGNORED = 0 then
        error "OPEN received in DONE_SENT";
      end;
    case DONE_NORMAL, DONE_ACK_NAK_TIMEOUT, DONE_CREDIT_TIMEOUT:
      Interrupt(l, false);
      if L.far_done then
        error "second DONE in one connection";
      end;
      L.far_done := true;
      if L.state = S_DONE_SENT then
        L.close_due := true;
      end;
    case CLOSE:
      EndOnFarClose(l, true, L.far_done);
      return;
    end;
    if d.kind != INVALID & d.kind != OPEN then
      L.far_active := true;
    end;
  end;
end;

procedure Receive(l: lane_t; d: dword_t);
var
  fresh: boolean;
begin
  -- Count what is still on its way to a disturbed far end
  if QUIET_TIME = 1 & d.kind = ALIGN & !isundefined(d.good) then
    if lanes[1 - l].down & !lanes[1 - l].quiet_known then
      lanes[1 - l].quiet := links[l].count + lanes[l].burst + lanes[l].burst_due;
      lanes[1 - l].quiet_known := true;
    end;
  end;

  alias L: lanes[l] do
    -- Track the runs of OPENs in every state
    fresh := AnyOpen(l) | !L.run_taken;
    if FRESH_RUN = 1 & d.kind != OPEN & d.kind != INVALID then
      L.run_taken := false;
    end;
    if d.kind = OPEN & fresh & L.skip_runs > 0 then
      L.skip_runs := L.skip_runs - 1;
      L.run_taken := true;
      fresh := false;
    end;

    switch L.state
    case S_CLOSED:
    case S_OPENING:
      switch d.kind
      case OPEN:
        if fresh then
          EnterOpen(l);
        elsif RESTART_CUE = 1 then
          L.passed := true;
        end;
      case ALIGN, INVALID, GARBAGE:
      else
        if STRICT_OPENING = 1 then
          error "unexpected dword in OPENING";
        end;
      end;
    case S_OPEN, S_DONE_SENT:
      ReceiveConnected(l, d);
    case S_CLOSE_SENT:
      switch d.kind
      case CLOSE:
        Closed(l);
      case OPEN:
        if fresh & (CLOSE_SENT_LATE_OPEN = 0 | L.far_active) then
          Closed(l);
          if L.enabled then
            EnterOpen(l);
          end;
        end;
      case INVALID:
      else
        if CLOSE_SENT_LATE_OPEN = 1 | CLOSE_TIMEOUT_QUIET = 1 then
          L.far_active := true;
        end;
      end;
    end;
  end;
end;


-- Start

startstate
begin
  for l: lane_t do
    alias L: lanes[l] do
      L.enabled := LATE_READY = 0 | l = 0;
      if L.enabled then
        L.state := S_OPENING;
      else
        L.state := S_CLOSED;
      end;
      NewAttempt(l);
      L.align_sent := false;
      L.down := false;
      L.run_taken := false;
      L.skip_runs := 0;
      L.quiet := 0;
      L.quiet_known := false;
      L.enable_due := false;
      L.base := 0;
      L.top := 0;
      L.held := 0;
      L.expected := 0;
      L.repeat_below := 0;
      L.ended := 0;
      L.repeat_due := false;
      L.answer_count := 0;
    end;
    links[l].count := 0;
    undefine links[l].dwords;
    for f: frame_t do
      lost[l][f] := false;
    end;
  end;
  for l: lane_t do
    EndConnection(l);
  end;

  -- Start lane 1's fill before lane 0 leaves reset
  if BRING_UP = 1 then
    links[1].count := 1;
    links[1].dwords[0].kind := FILL;
    lanes[1].open_sent := true;
    lanes[0].run_taken := FRESH_RUN = 1 & RESET_TAKES_RUN = 1;

    -- Hold lane 0 in its quiet time after the reset
    if QUIET_TIME = 1 then
      lanes[0].state := S_CLOSED;
      lanes[0].down := true;
    end;
  end;
  corruptions := 0;
  replays := 0;
  timeouts := 0;
  disturbances := 0;
  early_timeouts := 0;
  readied := LATE_READY = 0;
end;


-- Rules

ruleset l: lane_t; s: send_t do
  rule "send"
    CanSend(l, s)
  ==>
  begin
    Send(l, s);
  end;
end;

ruleset l: lane_t do
  rule "receive"
    links[1 - l].count > 0
  ==>
  var
    d: dword_t;
  begin
    d := links[1 - l].dwords[0];
    Pop(1 - l);
    if d.kind = FILL then
      d.kind := OPEN;
    end;
    Receive(l, d);
  end;

  rule "receive OPEN of a fill"
    links[1 - l].count > 0 & links[1 - l].dwords[0].kind = FILL
  ==>
  var
    d: dword_t;
  begin
    d := links[1 - l].dwords[0];
    d.kind := OPEN;
    Receive(l, d);
  end;

  -- Corrupt a dword just before it is received, which covers a corruption
  -- anywhere in the channel because the channel only delays.
  rule "receive corrupted"
    links[1 - l].count > 0 & corruptions < CORRUPTIONS
    & links[1 - l].dwords[0].kind != INVALID & links[1 - l].dwords[0].kind != GARBAGE
  ==>
  var
    d: dword_t;
  begin
    d := links[1 - l].dwords[0];
    Pop(1 - l);
    corruptions := corruptions + 1;
    if d.kind = PAYLOAD then
      d.good := false;
    else
      d.kind := INVALID;
      undefine d.frame;
      undefine d.current;
    end;
    Receive(l, d);
  end;

  -- An OPEN turned into data would end its run and make the next OPEN a
  -- late one. The interface's link keeps the primitive flag, so an OPEN is
  -- corrupted only into an invalid primitive.
  rule "receive primitive corrupted into data"
    links[1 - l].count > 0 & corruptions < CORRUPTIONS
    & links[1 - l].dwords[0].kind != INVALID & links[1 - l].dwords[0].kind != GARBAGE
    & links[1 - l].dwords[0].kind != PAYLOAD & links[1 - l].dwords[0].kind != OPEN
    & links[1 - l].dwords[0].kind != FILL
  ==>
  var
    d: dword_t;
  begin
    Pop(1 - l);
    corruptions := corruptions + 1;
    d.kind := GARBAGE;
    undefine d.frame;
    undefine d.good;
    undefine d.current;
    Receive(l, d);
  end;

  rule "deliver to transport"
    lanes[l].held > 0
  ==>
  begin
    lanes[l].held := lanes[l].held - 1;
  end;

  rule "disable at end of traffic"
    lanes[l].enabled & readied & lanes[0].base = Frames(0) & lanes[1].base = Frames(1)
  ==>
  begin
    lanes[l].enabled := false;
    if lanes[l].state = S_OPENING then
      lanes[l].state := S_CLOSED;
    end;
  end;

  -- Timeouts fire when nothing else can happen, because 1 ms is far longer
  -- than any round trip on the link, and early ones at any time.
  rule "response timeout"
    ResponseTimerDue(l) & (Quiet() | early_timeouts < EARLY_TIMEOUTS)
  ==>
  var
    early: boolean;
  begin
    early := !Quiet();
    lanes[l].timed_out := true;
    lanes[l].done_due := DUE_ACK_NAK_TIMEOUT;
    TimeoutSeen(early);
  end;

  rule "credit timeout"
    CreditTimerDue(l) & (Quiet() | early_timeouts < EARLY_TIMEOUTS)
  ==>
  var
    early: boolean;
  begin
    early := !Quiet();
    lanes[l].timed_out := true;
    lanes[l].done_due := DUE_CREDIT_TIMEOUT;
    TimeoutSeen(early);
  end;

  rule "DONE timeout"
    lanes[l].state = S_DONE_SENT & !lanes[l].close_due
    & (Quiet() | early_timeouts < EARLY_TIMEOUTS)
  ==>
  var
    early: boolean;
  begin
    early := !Quiet();
    lanes[l].close_due := true;
    TimeoutSeen(early);
  end;

  -- A lane that has received nothing but OPEN in the connection can still
  -- have the far end's fill and open burst for it on the link
  rule "CLOSE timeout"
    lanes[l].state = S_CLOSE_SENT & (Quiet() | early_timeouts < EARLY_TIMEOUTS)
  ==>
  var
    early: boolean;
  begin
    early := !Quiet();
    TimeoutSeen(early);
    if CLOSE_TIMEOUT_QUIET = 1 & !lanes[l].far_active then
      StartQuiet(l);
    else
      Closed(l);
    end;
  end;
end;

-- Disturbances

procedure Disturb();
begin
  disturbances := disturbances + 1;
  for m: lane_t do
    lanes[m].ended := 0;
    lanes[m].repeat_below := lanes[m].expected;
  end;
end;

-- Drop the connection and stay closed, keeping the window and the receive
-- buffer
procedure Drop(l: lane_t);
begin
  Disturb();
  alias L: lanes[l] do
    -- The far end can open on an OPEN of this attempt, and its run then
    -- belongs to this attempt. If the lane has not opened, that run is
    -- still to come, so skip it.
    if !AnyOpen(l) & ABANDONED_ATTEMPT = 1 & L.state != S_CLOSED then
      if L.opened & !L.open_sent then
        L.run_taken := false;
      elsif !L.opened & L.open_sent & L.skip_runs < DISTURBANCES then
        L.skip_runs := L.skip_runs + 1;
      end;
    end;

    StartQuiet(l);
  end;
end;

ruleset l: lane_t do
  rule "link loss"
    LINK_LOSSES = 1 & disturbances < DISTURBANCES & lanes[l].enabled & !lanes[l].down
  ==>
  begin
    Drop(l);
  end;

  rule "disable in OPENING"
    DISABLES = 1 & disturbances < DISTURBANCES & lanes[l].enabled
    & lanes[l].state = S_OPENING
  ==>
  begin
    Drop(l);
    lanes[l].enabled := false;
    lanes[l].enable_due := true;
  end;

  rule "enable again"
    lanes[l].enable_due
  ==>
  begin
    lanes[l].enabled := true;
    lanes[l].enable_due := false;
    if lanes[l].state = S_CLOSED & !lanes[l].down then
      lanes[l].state := S_OPENING;
      NewAttempt(l);
    end;
  end;

  -- The reset loses the frames in the window and in the receive buffer
  rule "reset"
    RESETS = 1 & disturbances < DISTURBANCES & lanes[l].enabled
    & (RESET_IN_RUN = 1 | !OpenOnLink(l) & !StaleRun(1 - l))
  ==>
  begin
    Disturb();
    alias L: lanes[l] do
      for f: frame_t do
        if f >= L.base & f < L.top then
          lost[l][f] := true;
        end;
      end;
      L.base := L.top;
      StartQuiet(l);
      L.held := 0;
      L.align_sent := false;
      L.run_taken := FRESH_RUN = 1 & RESET_TAKES_RUN = 1;
      L.skip_runs := 0;
      L.quiet_known := false;
      NewAttempt(l);
    end;
  end;

  -- The link is up, the lane is out of reset, and the quiet time is over
  rule "ready again"
    lanes[l].down & lanes[l].align_sent
    & (QUIET_TIME = 0 | lanes[l].quiet_known & lanes[l].quiet = 0)
  ==>
  begin
    lanes[l].down := false;
    if QUIET_TIME = 1 then
      lanes[l].quiet_known := false;
      lanes[l].run_taken := false;
      lanes[l].skip_runs := 0;
    end;
    if lanes[l].enabled then
      lanes[l].state := S_OPENING;
      NewAttempt(l);
    end;
  end;
end;

rule "far end ready"
  !readied
==>
begin
  readied := true;
  lanes[1].enabled := true;
  if lanes[1].state = S_CLOSED & !lanes[1].down then
    lanes[1].state := S_OPENING;
    NewAttempt(1);
  end;
end;

rule "finished"
  AllDone()
==>
begin
end;


-- Properties

invariant "every retired frame was stored"
  forall l: lane_t do
    !exists f: frame_t do
       f < lanes[l].base & f >= lanes[1 - l].expected & !lost[l][f]
     endexists
  endforall;

invariant "window within its depth"
  forall l: lane_t do
    lanes[l].base <= lanes[l].top & lanes[l].top - lanes[l].base <= WINDOW
    & lanes[l].pointer <= lanes[l].top - lanes[l].base
  endforall;

invariant "receive slots not overcommitted"
  forall l: lane_t do SlotsInUse(l, true) <= SLOTS endforall;

invariant "skip count within the responses due"
  forall l: lane_t do lanes[l].skip <= lanes[l].outstanding endforall;

-- A lane that sends OPEN fill for ever keeps every state changing, so the
-- deadlock check cannot see this wait
invariant "no wait for ever on OPEN fill"
  AllDone() | !Quiet() | !readied
  | exists l: lane_t do
      TimerDue(l) | lanes[l].enable_due
      | (lanes[l].enabled & lanes[0].base = Frames(0) & lanes[1].base = Frames(1))
    endexists;
