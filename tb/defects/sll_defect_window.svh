// Runs for the window: a frame start discarded by an abort, and an ACK in the cycle of its timeout

// Scrambler mask of the first payload dword after SOF or SOF_R
localparam logic [31:0] WIN_FIRST_MASK = 32'hC2D2768D;

// Abort sources and ways to end the connection after the replays
localparam int WIN_FAR_RESET = 0;
localparam int WIN_CLOSE = 1;
localparam int WIN_LINK_LOSS = 2;
localparam int WIN_END_DISABLE = 0;
localparam int WIN_END_DONE = 1;

// Responses that meet a response timeout
localparam int WIN_ACK = 0;
localparam int WIN_NAK = 1;
localparam int WIN_PAIR = 2;

function automatic string win_source_name(int source);
  case (source)
    WIN_FAR_RESET: return "far reset";
    WIN_CLOSE: return "received CLOSE";
    default: return "link loss";
  endcase
endfunction

function automatic string win_pick(bit condition, string yes, string no);
  return condition ? yes : no;
endfunction

function automatic string win_end_name(int end_kind);
  return end_kind == WIN_END_DISABLE ? "the disable" : "the far end's DONE";
endfunction

function automatic string win_response_name(int kind);
  case (kind)
    WIN_ACK: return "ACK";
    WIN_NAK: return "NAK";
    default: return "ACK of the older of two frames";
  endcase
endfunction

// Frames that the watched lane sends at its PHY transmit port, named by their first payload dword.
// From win_block_from until the lane next sends OPEN, a frame that never reached the port before must not start.
int win_lane = 1;
bit win_in_frame;
bit win_first_due;
int win_sof_cycle = -1;
int win_last_sof = -1;
int win_seq;
int win_whole [int];
int win_starts [int];
int win_start_at [int];
bit win_known [int];
int win_orphan_cycle = -1;
int win_block_from = -1;
int win_block_end = -1;
string win_block_what;

// Frame start, abort and enable of lane 1, and the last period of its transmit slots
bit win_armed;
int win_start_cycle = -1;
int win_abort_cycle = -1;
bit win_abort_slot;
logic [2:0] win_abort_state;
int win_enable_cycle = -1;
bit win_slot_ring [15];

// Response decode, timer expiry and ticks of lane 2
bit win_timed;
int win_eof [$];
int win_decode = -1;
bit win_decode_ack;
bit win_decode_taken;
logic [31:0] win_decode_expired;
int win_expire = -1;
int win_tick = -1;

// Every window monitor runs in this one block and counts cycles itself, so that all their cycle numbers agree
int win_now;

always @(posedge clk) begin
  logic [31:0] word;
  logic [31:0] payload;
  int lane;
  win_now++;

  // Decode the transmit port of the watched lane
  lane = win_lane;
  if (checking && phy_tx_ready[lane]) begin
    word = phy_tx_dword[lane];
    if (phy_tx_prim[lane]) begin
      if (word == SOF || word == SOF_R) begin
        if (win_in_frame && win_first_due)
          win_orphan_cycle = win_now;
        win_in_frame = 1;
        win_first_due = 1;
        win_sof_cycle = win_now;
        win_last_sof = win_now;
      end
      else if (word == EOF) begin
        if (win_in_frame && !win_first_due) begin
          if (!win_whole.exists(win_seq))
            win_whole[win_seq] = 0;
          win_whole[win_seq]++;
        end
        win_in_frame = 0;
      end
      else if (!(word == ACK || word == NAK || word == RRDY || word == CREDIT_BLOCKED)) begin
        if (win_in_frame && win_first_due)
          win_orphan_cycle = win_now;
        win_in_frame = 0;
        if (word == OPEN && win_block_from >= 0 && win_block_end < 0 && win_now > win_block_from)
          win_block_end = win_now;
      end
    end
    else if (win_in_frame && win_first_due) begin
      payload = word ^ WIN_FIRST_MASK;
      win_first_due = 0;
      win_seq = int'(payload[23:0]);
      if (payload[31:24] != {4'hB, 2'd0, 2'(lane)})
        bench_error($sformatf("lane %0d sent a frame whose first dword is %08h", lane, payload));
      if (!win_starts.exists(win_seq))
        win_starts[win_seq] = 0;
      win_starts[win_seq]++;
      win_start_at[win_seq] = win_sof_cycle;
      if (win_block_from >= 0 && win_sof_cycle >= win_block_from && win_block_end < 0 && !win_known.exists(win_seq))
        bench_error($sformatf("lane %0d started frame %0d in cycle %0d after %s (cycle %0d), and that frame had never reached the PHY port",
                              lane, win_seq, win_sof_cycle, win_block_what, win_block_from));
      win_known[win_seq] = 1;
    end
  end

  // Watch lane 1
  win_slot_ring[win_now % 15] = phy_tx_ready[1];
  if (win_armed) begin
    if (dut.u_lane1.start && win_start_cycle < 0 && win_abort_cycle < 0 && win_enable_cycle < 0)
      win_start_cycle = win_now;
    if (dut.u_lane1.abort && win_abort_cycle < 0) begin
      win_abort_cycle = win_now;
      win_abort_slot = phy_tx_ready[1];
      win_abort_state = dut.u_lane1.state;
    end
    if (!dut.u_lane1.enable_q && win_enable_cycle < 0)
      win_enable_cycle = win_now;
  end

  // Watch lane 2
  if (dut.u_lane2.tick_q)
    win_tick = win_now;
  if (win_timed) begin
    if (dut.u_lane2.eof_sent)
      win_eof.push_back(win_now);
    if (win_decode < 0 && (dut.u_lane2.rx_ack || dut.u_lane2.rx_nak)) begin
      win_decode = win_now;
      win_decode_ack = dut.u_lane2.rx_ack;
      win_decode_taken = dut.u_lane2.ack_take || dut.u_lane2.nak_take;
      win_decode_expired = dut.u_lane2.u_window.expired;
    end
    if (win_expire < 0 && dut.u_lane2.u_window.expired != 0)
      win_expire = win_now;
  end
end

// Cycles of the last falling edges of reg_clk
int win_falls [$];

always @(negedge reg_clk) begin
  win_falls.push_back(win_now);
  if (win_falls.size() > 16)
    void'(win_falls.pop_front());
end

task automatic win_wait_until(input int at);
  while (win_now < at)
    @(posedge clk);
endtask

// Cycles from the offer to the start decision, by the parity of the offer cycle (the replay buffer works in two-cycle
// slots), and from the trigger to the abort, by the trigger cycle within the 15-cycle slot period; learned case by case
localparam int WIN_UNKNOWN = -1000;
int win_ls [2] = '{16, 15};
int win_la [3][15] = '{default: '{default: WIN_UNKNOWN}};
int win_la_last [3] = '{18, 18, 2};

// Set the link delay without the whole-period rule of set_link_latency. The far end still sends only in its slots, so
// the delay line settles at the first whole number of slots that spans the delay.
task automatic win_link(input int cycles);
  for (int lane = 0; lane < 4; lane++) begin
    to_lane_due[lane].delete();
    to_lane_dword[lane].delete();
    from_lane_due[lane].delete();
    from_lane_dword[lane].delete();
  end
  for (int source = 0; source < 2; source++) begin
    win_la_last[source] += cycles - link_latency;
    for (int at = 0; at < 15; at++)
      win_la[source][at] = WIN_UNKNOWN;
  end
  link_latency = cycles;
  phase($sformatf("PHY link delay %0d cycles each way", cycles));
endtask

// Change the link delay while the lane is closed, so that no dword of a connection is lost
task automatic win_relink(input int lane, input int cycles);
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
  wait_state(lane, ST_OPENING, 4000, "connection closed for a new link delay");
  wait_cycles(40);
  win_link(cycles);

  // Let the delay line settle first: until it holds a whole slot period it fills with ALIGN, which the lane would take
  // for a dword of the far end between two OPENs
  wait_cycles(60);
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
  wait_state(lane, ST_OPEN, 4000, "connection open on the new link");
  wait_cycles(100);
endtask

// Send frames of one kind and wait until the far end has received them
task automatic win_send(input int lane, input int kind, input int count);
  int target;
  int start;
  target = fe[lane].frames_ended + count;
  tx_kind[lane] = kind;
  tx_budget[lane] = count;
  tx_traffic[lane] = 1;
  start = cycle;
  while (fe[lane].frames_ended < target && cycle - start < 2000 * count)
    @(posedge clk);
  tx_traffic[lane] = 0;
  tx_budget[lane] = -1;
  check(fe[lane].frames_ended == target, $sformatf("lane %0d sent %0d of %0d frames", lane, count - (target - fe[lane].frames_ended), count));
endtask

// Offer a frame of one dword and then a short one, from the given cycle
task automatic win_offer_pair(input int lane, input int at, input int first);
  int start;
  win_wait_until(at);
  tx_kind[lane] = KIND_SINGLE;
  tx_budget[lane] = 1;
  tx_traffic[lane] = 1;
  start = cycle;
  while (tx_book[lane].length.size() <= first && cycle - start < 200)
    @(posedge clk);
  tx_kind[lane] = KIND_SHORT;
  tx_budget[lane] = 1;
  while ((tx_book[lane].length.size() <= first + 1 || tx_in_frame[lane]) && cycle - start < 400)
    @(posedge clk);
  tx_traffic[lane] = 0;
  tx_budget[lane] = -1;
  check(tx_book[lane].length.size() == first + 2, $sformatf("transport gave lane %0d %0d of 2 frames", lane, tx_book[lane].length.size() - first));
endtask

// Abort the connection from the far end's side, or drop the link for a few cycles or until told
bit win_hold_link;

task automatic win_trigger(input int lane, input int source, input int at);
  win_wait_until(at);
  case (source)
    WIN_FAR_RESET: far_end_set(lane, FAR_END_RESTART);
    WIN_CLOSE: far_end_set(lane, FAR_END_CLOSE);
    default: begin
      // The link model keeps delivering while the link is down, so the far end may see a cut frame
      fe[lane].disturbed = 1;
      phy_link_up[lane] = 1'b0;
      wait_cycles(6);
      while (win_hold_link)
        @(posedge clk);
      phy_link_up[lane] = 1'b1;
    end
  endcase
endtask

int win_case;

// Choose offer and trigger cycles, from the earliest on, that put the abort target cycles after the start decision,
// preferring a trigger cycle whose abort delay is known. For a target of one, the abort must fall in a cycle without
// a transmit slot, or the SOF would leave in it.
function automatic void win_plan(input int source, input int target, input int earliest, output int offer, output int trigger);
  int best;
  int level;
  int start_at;
  int abort_latency;
  bit known;
  best = 0;
  offer = earliest;
  trigger = earliest;
  for (int t = earliest; t < earliest + 60 && best < 2; t++) begin
    known = win_la[source][t % 15] != WIN_UNKNOWN;
    abort_latency = known ? win_la[source][t % 15] : win_la_last[source];
    start_at = t + abort_latency - target;
    if (target == 1 && win_slot_ring[(start_at + 1) % 15])
      continue;
    level = 1 + int'(known);
    for (int x = start_at - 20; x <= start_at - 10; x++)
      if (x >= earliest && x + win_ls[x % 2] == start_at && level > best) begin
        best = level;
        offer = x;
        trigger = t;
      end
  end
endfunction

// The far end has nothing left to send but fill
function automatic bit win_far_quiet(int lane);
  return fe[lane].resp_out.size() == 0 && !fe[lane].frame_active;
endfunction

// One case: three frames with held responses, a frame start decided target cycles before an abort, the
// replays in the next connection, the end of that connection, and the frame delivered in a later one.
// With flush set, the link stays down after the abort and the lane is flushed instead.
task automatic win_abort_case(input int source, input int target, input int prefer_end, input bit flush,
                              output int gap, output bit dropped, output int end_kind);
  int lane;
  int first;
  int lost;
  int offer;
  int trigger;
  int start;
  int connections;
  int end_delay;
  int arrival;
  int done_cycle;
  string fate;
  string slot;

  lane = 1;
  win_case++;
  gap = -1000;
  dropped = 0;
  end_kind = prefer_end;

  // Three frames whose responses the far end holds
  far_end_set(lane, FAR_END_HOLD_RESPONSES);
  first = tx_book[lane].next_new();
  win_send(lane, KIND_SHORT, 2);
  win_send(lane, KIND_MAXIMUM, 1);
  lost = tx_book[lane].next_new();

  // Offer two frames and trigger the abort so that the first start comes target cycles before it
  win_plan(source, target, win_now + 40, offer, trigger);
  win_start_cycle = -1;
  win_abort_cycle = -1;
  win_enable_cycle = -1;
  win_orphan_cycle = -1;
  win_armed = 1;
  win_hold_link = flush;
  connections = fe[lane].connections;
  fork
    win_offer_pair(lane, offer, lost);
    win_trigger(lane, source, trigger);
  join_none
  start = cycle;
  while (win_abort_cycle < 0 && cycle - start < 600)
    @(posedge clk);
  check(win_abort_cycle >= 0, $sformatf("lane %0d did not abort its connection on the %s", lane, win_source_name(source)));
  wait_cycles(24);
  win_armed = 0;
  if (win_abort_cycle >= 0) begin
    win_la[source][trigger % 15] = win_abort_cycle - trigger;
    win_la_last[source] = win_abort_cycle - trigger;
  end
  if (win_start_cycle >= 0) begin
    win_ls[offer % 2] = win_start_cycle - offer;
    gap = win_abort_cycle - win_start_cycle;
    dropped = win_last_sof < win_start_cycle;
  end

  // A start whose SOF reached the port has left the lane, even if the frame was cut after it
  slot = win_abort_slot ? "in a" : "no";
  if (win_start_cycle < 0)
    fate = "no start before the abort";
  else if (dropped)
    fate = "its SOF dropped in the transmit queue";
  else if (win_whole.exists(lost))
    fate = "sent whole before the abort";
  else begin
    fate = "its SOF at the PHY port, the frame cut";
    win_known[lost] = 1;
  end
  $display("[%0d] case %0d, %s, link %0d: frames offered in cycle %0d and abort triggered in cycle %0d; frame %0d start decided in cycle %0d, abort in cycle %0d (%0d later, %s transmit slot), %s",
           cycle, win_case, win_source_name(source), link_latency, offer, trigger, lost, win_start_cycle, win_abort_cycle, gap,
           slot, fate);

  if (flush) begin
    win_flush_after_abort(lane, lost);
    return;
  end

  // The next connection, in which the lane replays the three frames
  start = cycle;
  while (fe[lane].connections == connections && cycle - start < 4000)
    @(posedge clk);
  fe[lane].hold_responses = 0;
  check(fe[lane].connections > connections, $sformatf("lane %0d opened no connection after the %s", lane, win_source_name(source)));
  connections = fe[lane].connections;
  while (!(win_starts.exists(first + 2) && win_starts[first + 2] >= 2) && cycle - start < 6000)
    @(posedge clk);
  check(win_starts.exists(first + 2) && win_starts[first + 2] >= 2, $sformatf("lane %0d did not replay frame %0d", lane, first + 2));

  // End the connection while the third frame is on the link
  if (dropped)
    end_kind = prefer_end;
  else
    end_kind = win_case % 2;
  end_delay = (win_case * 17) % 41;
  arrival = win_start_at[first + 2] + link_latency;
  win_wait_until(arrival + end_delay);
  win_block_end = -1;
  if (end_kind == WIN_END_DISABLE) begin
    reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
    win_block_what = "LANE_CONTROL.ENABLE was cleared";
    win_block_from = win_now;
    start = cycle;
    while (!(fe[lane].state == ST_OPENING && win_far_quiet(lane)) && cycle - start < 4000)
      @(posedge clk);
    check(fe[lane].state == ST_OPENING, $sformatf("lane %0d did not close its connection after the disable", lane));
    wait_cycles(40);
    reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
  end
  else begin
    fe[lane].done_request = 1;
    start = cycle;
    while (fe[lane].state == ST_OPEN && cycle - start < 2000)
      @(posedge clk);
    fe[lane].done_request = 0;
    done_cycle = fe[lane].done_cycle;
    win_block_what = $sformatf("the far end's DONE, sent in cycle %0d, arrived", done_cycle);
    win_block_from = win_now + done_cycle + link_latency + 15 - cycle;
  end
  $display("[%0d] case %0d: connection ended by %s, %0d cycles after the far end received the third SOF", cycle, win_case,
           win_end_name(end_kind), end_delay);

  // The frames are delivered in the connection after that one
  start = cycle;
  while (!(fe[lane].connections > connections && fe[lane].state == ST_OPEN) && cycle - start < 4000)
    @(posedge clk);
  check(fe[lane].connections > connections, $sformatf("lane %0d opened no connection after %s", lane, win_end_name(end_kind)));
  wait_quiet(lane, 4000);
  start = cycle;
  while (fe[lane].resp_out.size() > 0 && cycle - start < 1000)
    @(posedge clk);
  wait_cycles(40);
  win_block_from = -1;

  check(tx_book[lane].next_seq >= lost + 2, $sformatf("lane %0d delivered frames up to %0d, not frames %0d and %0d", lane, tx_book[lane].next_seq - 1, lost, lost + 1));
  if (dropped || win_start_cycle < 0)
    check(win_whole.exists(lost + 1) && win_whole[lost + 1] == 1, $sformatf("lane %0d sent frame %0d whole %0d times, expected once", lane, lost + 1,
          win_whole.exists(lost + 1) ? win_whole[lost + 1] : 0));
  if (!win_whole.exists(lost))
    bench_error($sformatf("lane %0d never sent frame %0d whole", lane, lost));
  else if (dropped || win_start_cycle < 0) begin
    check(win_whole[lost] == 1, $sformatf("lane %0d sent frame %0d whole %0d times, expected once", lane, lost, win_whole[lost]));
    check(win_block_end >= 0 && win_start_at[lost] > win_block_end,
          $sformatf("lane %0d sent frame %0d in cycle %0d, before the connection after %s (from cycle %0d)", lane, lost, win_start_at[lost],
                    win_end_name(end_kind), win_block_end));
    $display("[%0d] case %0d: frame %0d sent whole once, from cycle %0d, in the connection that began in cycle %0d", cycle, win_case, lost,
             win_start_at[lost], win_block_end);
  end
  else
    check(win_whole[lost] <= 2, $sformatf("lane %0d sent frame %0d whole %0d times", lane, lost, win_whole[lost]));
  far_end_set(lane, FAR_END_NORMAL);
endtask

// After a link loss that cut a start: the disabled lane refuses BIST, flushes, reads IDLE, and never sends the two frames
task automatic win_flush_after_abort(input int lane, input int lost);
  logic [31:0] status;
  int starts_lost;
  int starts_next;
  int start;
  int connections;
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
  reg_write(MAP_CONTROL, 32'h1);
  reg_read(MAP_STATUS, status);
  check(status[1] && !status[0], $sformatf("BIST_SELECT taken with lane %0d holding frames (STATUS %08h)", lane, status));
  reg_write(MAP_STATUS, STATUS_BIST_REFUSED);
  reg_read(lane_reg(lane, LANE_STATUS), status);
  $display("[%0d] lane %0d disabled with the link down: LANE_STATUS %08h (WINDOW %0d, IDLE %0d), BIST refused", cycle, lane, status,
           status[13:8], status[4]);
  check(!status[4], $sformatf("lane %0d reads IDLE while it holds frames", lane));

  reg_write(lane_reg(lane, LANE_CONTROL), 32'h2);
  reg_read(MAP_STATUS, status);
  check(!status[3], $sformatf("FLUSH of lane %0d refused (STATUS %08h)", lane, status));
  start = cycle;
  do
    reg_read(lane_reg(lane, LANE_STATUS), status);
  while (!status[4] && cycle - start < 2000);
  check(status[4] && status[13:8] == 0, $sformatf("lane %0d reads LANE_STATUS %08h after FLUSH, expected IDLE and an empty window", lane, status));
  starts_lost = win_starts.exists(lost) ? win_starts[lost] : 0;
  starts_next = win_starts.exists(lost + 1) ? win_starts[lost + 1] : 0;

  // Reconnect and send new frames; the flushed ones must never appear
  connections = fe[lane].connections;
  win_hold_link = 0;
  wait_cycles(20);
  fe[lane].hold_responses = 0;
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
  start = cycle;
  while (!(fe[lane].connections > connections && fe[lane].state == ST_OPEN) && cycle - start < 4000)
    @(posedge clk);
  check(fe[lane].connections > connections, $sformatf("lane %0d opened no connection after the flush", lane));
  wait_cycles(200);
  win_send(lane, KIND_SHORT, 3);
  wait_quiet(lane, 4000);
  check((win_starts.exists(lost) ? win_starts[lost] : 0) == starts_lost && (win_starts.exists(lost + 1) ? win_starts[lost + 1] : 0) == starts_next,
        $sformatf("lane %0d sent frame %0d or %0d after they were flushed", lane, lost, lost + 1));
  $display("[%0d] lane %0d: frames %0d and %0d flushed and never sent, %0d frames delivered after the flush", cycle, lane, lost, lost + 1,
           tx_book[lane].next_seq - lost - 2);
  far_end_set(lane, FAR_END_NORMAL);
endtask

// Sweep one abort source: steer each start to target cycles before the abort and count the cases in which the SOF was dropped
task automatic win_abort_sweep(input int source, input int most, input int least, input bit both_ends);
  int targets [10] = '{1, 0, 1, 2, 1, 1, 3, 1, 1, 1};
  int gap;
  bit dropped;
  int end_kind;
  int prefer;
  int hits [2];
  int cases;
  phase($sformatf("%s with a link of %0d cycles", win_source_name(source), link_latency));
  hits = '{0, 0};
  prefer = WIN_END_DISABLE;
  cases = 0;
  for (int index = 0; index < most; index++) begin
    if (index >= least && hits[0] + hits[1] > 0 && (!both_ends || (hits[0] > 0 && hits[1] > 0)))
      break;
    win_abort_case(source, targets[index], prefer, 0, gap, dropped, end_kind);
    cases++;
    if (dropped && gap == 1) begin
      hits[end_kind]++;
      if (both_ends)
        prefer = hits[WIN_END_DISABLE] <= hits[WIN_END_DONE] ? WIN_END_DISABLE : WIN_END_DONE;
      else
        prefer = 1 - prefer;
    end
  end
  $display("[%0d] %s, link %0d: %0d cases, SOF dropped one cycle after its start decision in %0d ended by the disable and %0d by the far end's DONE",
           cycle, win_source_name(source), link_latency, cases, hits[0], hits[1]);
  check(hits[0] + hits[1] > 0, $sformatf("%s, link %0d: no case dropped a SOF decided one cycle before the abort", win_source_name(source), link_latency));
  if (both_ends)
    check(hits[0] > 0 && hits[1] > 0, $sformatf("%s, link %0d: the dropped SOF was not followed by both a disable and a far DONE",
                                                 win_source_name(source), link_latency));
endtask

// A disable that reaches the lane around a start decision does not abort: the frame is sent whole once
int win_disable_latency = 30;

task automatic win_disable_case(input int target, output int gap);
  int lane;
  int seq;
  int offer;
  int request;
  int start_at;
  int start;
  int dropped_before;
  int dropped_after;
  lane = 1;
  win_case++;
  seq = tx_book[lane].next_new();
  read_counter(lane, DROPPED_BEATS, dropped_before);
  win_start_cycle = -1;
  win_abort_cycle = -1;
  win_enable_cycle = -1;
  win_armed = 1;

  // The request rises on the falling reg_clk edge after the call. Eight reg_clk periods are 45 cycles, so the next
  // edge follows the last one as the edge eight periods back followed its predecessor. Call on an edge whose next
  // edge puts the fall of ENABLE target cycles after a start that an offer can reach.
  forever begin
    @(negedge reg_clk);
    request = win_now + win_falls[win_falls.size() - 8] - win_falls[win_falls.size() - 9];
    start_at = request + win_disable_latency - target;
    offer = start_at - 16;
    if (offer + win_ls[offer % 2] != start_at)
      offer++;
    if (offer + win_ls[offer % 2] == start_at && offer > win_now)
      break;
  end
  fork
    reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
    begin
      @(transfer_started);
      if (win_now != request)
        $display("[%0d] case %0d: register request rose in cycle %0d, predicted %0d", cycle, win_case, win_now, request);
      request = win_now;
    end
    begin
      win_wait_until(offer);
      tx_kind[lane] = KIND_SINGLE;
      tx_budget[lane] = 1;
      tx_traffic[lane] = 1;
    end
  join
  start = cycle;
  while (win_enable_cycle < 0 && cycle - start < 400)
    @(posedge clk);
  wait_cycles(20);
  win_armed = 0;
  tx_traffic[lane] = 0;
  tx_budget[lane] = -1;
  gap = win_start_cycle >= 0 ? win_enable_cycle - win_start_cycle : -1000;
  if (win_enable_cycle >= 0)
    win_disable_latency = win_enable_cycle - request;
  $display("[%0d] case %0d, disable: request in cycle %0d, frame %0d offered in cycle %0d, start decided in cycle %0d, ENABLE low at the lane in cycle %0d (%0d later)",
           cycle, win_case, request, seq, offer, win_start_cycle, win_enable_cycle, gap);

  // A CLOSE that the far end sends after both DONEs may meet the lane in DONE_SENT, which is a normal end
  check(win_abort_cycle < 0 || win_abort_state != 3'd2, $sformatf("lane %0d aborted its open connection on a disable", lane));
  wait_state(lane, ST_OPENING, 4000, "connection closed after the disable");
  wait_cycles(40);
  if (win_start_cycle >= 0)
    check(win_whole.exists(seq) && win_whole[seq] == 1, $sformatf("lane %0d did not finish frame %0d, started before the disable", lane, seq));
  else
    check(!win_starts.exists(seq), $sformatf("lane %0d started frame %0d after the disable", lane, seq));
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
  wait_state(lane, ST_OPEN, 4000, "connection open after the enable");
  wait_quiet(lane, 4000);
  wait_cycles(100);
  read_counter(lane, DROPPED_BEATS, dropped_after);

  // A frame that reached the spine after the disable is dropped there whole, and counted
  if (win_start_cycle < 0 && !win_whole.exists(seq) && dropped_after > dropped_before)
    $display("[%0d] case %0d: frame %0d dropped by the spine after the disable", cycle, win_case, seq);
  else
    check(win_whole.exists(seq) && win_whole[seq] == 1, $sformatf("lane %0d sent frame %0d whole %0d times, expected once", lane, seq,
          win_whole.exists(seq) ? win_whole[seq] : 0));
  if (win_start_cycle >= 0)
    win_ls[offer % 2] = win_start_cycle - offer;
endtask

// Sweep the disable over the start decision; its path through the register port has a jitter of a few cycles
task automatic win_disable_sweep();
  int targets [10] = '{8, 1, 1, 0, 2, 1, 1, 1, 1, 1};
  int gap;
  int last_start;
  int waited;
  last_start = 0;
  waited = 0;
  for (int index = 0; index < 10; index++) begin
    win_disable_case(targets[index], gap);
    if (gap == 1)
      last_start++;
    if (gap == -1000)
      waited++;
    if (index >= 4 && last_start > 0 && waited > 0)
      break;
  end
  $display("[%0d] disable: %0d cases with the start decided in the last cycle before ENABLE fell, %0d with the frame left waiting",
           cycle, last_start, waited);
  check(last_start > 0, "no disable reached the lane one cycle after a start decision");
endtask

task automatic run_abort_lost_sof();
  int gap;
  bit dropped;
  int end_kind;
  watchdog_cycles = 100000;
  win_lane = 1;

  // Fix the slot phases of lane 1. Far reset and CLOSE reach the lane in receive slots, and with some phases every
  // such abort falls in a transmit slot, which takes the SOF out of the queue, so no case could drop it.
  tx_slot_phase[1] = 0;
  rx_slot_phase[1] = 5;
  fe[1].slot_phase = rx_slot_phase[1];
  bring_up(4'b0010);

  // A far reset with both links, each cut start followed once by a disable and once by the far end's DONE
  win_relink(1, 12);
  win_abort_sweep(WIN_FAR_RESET, 8, 4, 1);
  win_abort_sweep(WIN_CLOSE, 5, 2, 0);
  win_abort_sweep(WIN_LINK_LOSS, 5, 2, 0);
  win_relink(1, 2);
  win_abort_sweep(WIN_FAR_RESET, 8, 4, 1);

  phase("link loss with the link held down: BIST refused, FLUSH, and the cut frame never sent");
  for (int attempt = 0; attempt < 3; attempt++) begin
    win_abort_case(WIN_LINK_LOSS, 1, WIN_END_DISABLE, 1, gap, dropped, end_kind);
    if (dropped)
      break;
  end
  check(dropped, "no link loss dropped a SOF before the flush");

  phase("a disable around the start decision");
  win_disable_sweep();

  phase("draining");
  traffic_drain(6000);
  $display("[%0d] lane 1: %0d frames delivered to the far end, %0d repeats allowed after aborts, %0d connections", cycle,
           tx_book[1].delivered, tx_book[1].duplicates, fe[1].connections);
endtask

// Tick period for two frames that expire together. It is prime to the 15-cycle slot period, so that the expiry
// meets every receive slot phase in turn.
localparam int WIN_TICK_PERIOD = 49;

// Expiry of the first frame's timer, predicted from its EOF
int win_expiry_delay = 302;
int win_release_delay = 6;

function automatic int win_predict_expiry(input int kind, input int eof);
  int next;
  if (kind != WIN_PAIR)
    return eof + win_expiry_delay;

  // Six ticks from the first tick two cycles after the EOF; the compare is seen a cycle after the sixth tick
  next = eof + 3 + 5 * WIN_TICK_PERIOD;
  while ((next - win_tick - 1) % WIN_TICK_PERIOD != 0)
    next++;
  return next;
endfunction

// One response released by the far end so that the lane decodes it target cycles after the timer of its frame expires
task automatic win_timeout_case(input int kind, input int target, output int offset, output bit hit);
  int lane;
  int frames;
  int ended_before;
  int sofr_before;
  int done_before;
  int connections;
  int timeouts_before;
  int tx_before;
  int naks_before;
  int timeouts_after;
  int tx_after;
  int naks_after;
  int expiry;
  int release_at;
  int start;
  int sent;
  bit timed_out;
  bit response_wins;
  string predicted;
  string collision;
  lane = 2;
  win_case++;
  frames = kind == WIN_PAIR ? 2 : 1;
  hit = 0;
  offset = 1000;
  read_counter(lane, TIMEOUTS, timeouts_before);
  read_counter(lane, TX_FRAMES, tx_before);
  read_counter(lane, NAKS_RECEIVED, naks_before);
  far_end_set(lane, FAR_END_HOLD_RESPONSES);
  ended_before = fe[lane].frames_ended;
  sofr_before = fe[lane].sofr_seen;
  done_before = fe[lane].done_seen_cycle;
  connections = fe[lane].connections;

  // Send the frames, in a new phase of the slot patterns each time, and just after a tick so that a pair ends
  // between two ticks; a corrupted CRC makes the far end answer with NAK
  wait_cycles(win_case % 15);
  if (kind == WIN_PAIR)
    for (int tick = 0; tick <= win_case % 5; tick++)
      do
        @(posedge clk);
      while (win_now != win_tick + 1);
  win_eof.delete();
  win_decode = -1;
  win_expire = -1;
  win_timed = 1;
  if (kind == WIN_NAK)
    fe[lane].inject_rx = DW_CRC;
  win_send(lane, KIND_SINGLE, frames);
  check(win_eof.size() == frames, $sformatf("lane %0d sent %0d EOFs for %0d frames", lane, win_eof.size(), frames));
  expiry = win_predict_expiry(kind, win_eof[0]);

  // Release the first response
  release_at = expiry + target - win_release_delay;
  win_wait_until(release_at);
  fe[lane].release_responses = 1;
  start = cycle;
  while (win_decode < 0 && cycle - start < 300)
    @(posedge clk);
  check(win_decode >= 0, $sformatf("lane %0d decoded no response after its release", lane));
  win_release_delay = win_decode - release_at;
  win_wait_until(expiry + 40);
  win_wait_until(win_decode + 40);
  win_timed = 0;
  if (win_expire >= 0) begin
    expiry = win_expire;
    if (kind != WIN_PAIR)
      win_expiry_delay = win_expire - win_eof[0];
  end
  offset = win_decode - expiry;
  hit = offset == 0 && (kind == WIN_PAIR ? $countones(win_decode_expired) >= 2 : win_decode_expired != 0);
  response_wins = offset <= 0;

  // Hold the second response past the expiry of its frame, then let every response through and wait for the lane
  // to settle, in a new connection after a timeout
  win_wait_until(expiry + 100);
  fe[lane].hold_responses = 0;
  start = cycle;
  while (!(lane_quiet(lane) && fe[lane].resp_out.size() == 0 && fe[lane].state == ST_OPEN && dut.u_lane2.window_frames == 0)
         && cycle - start < 4000)
    @(posedge clk);
  wait_cycles(60);
  read_counter(lane, TIMEOUTS, timeouts_after);
  read_counter(lane, TX_FRAMES, tx_after);
  read_counter(lane, NAKS_RECEIVED, naks_after);
  timed_out = fe[lane].done_seen_cycle != done_before && fe[lane].last_done_seen == DONE_ACK_NAK_TIMEOUT;
  sent = fe[lane].frames_ended - ended_before;

  predicted = win_expire >= 0 ? "" : " (predicted)";
  collision = hit ? ", COLLISION" : "";
  $display("[%0d] case %0d, %s: EOF in cycle %0d, decoded in cycle %0d, timer expired in cycle %0d%s (offset %0d), expired entries at the decode %08h%s; taken %0d, DONE_ACK_NAK_TIMEOUT %0d, TIMEOUTS +%0d, TX_FRAMES +%0d, NAKS_RECEIVED +%0d, frames sent %0d, SOF_R %0d",
           cycle, win_case, win_response_name(kind), win_eof[frames - 1], win_decode, expiry, predicted, offset, win_decode_expired,
           collision, win_decode_taken, timed_out, timeouts_after - timeouts_before, tx_after - tx_before,
           naks_after - naks_before, sent, fe[lane].sofr_seen - sofr_before);

  // One outcome: a response decoded in the expiry cycle or before is taken, a later one is ignored for the timeout
  case (kind)
    WIN_ACK: begin
      check(win_decode_ack, "the far end sent NAK where ACK was due");
      check(win_decode_taken == response_wins, $sformatf("ACK at offset %0d %s", offset, win_pick(win_decode_taken, "taken", "ignored")));
      check(timed_out == !response_wins, $sformatf("ACK at offset %0d: DONE_ACK_NAK_TIMEOUT %s", offset, win_pick(timed_out, "sent", "not sent")));
      check(timeouts_after - timeouts_before == (response_wins ? 0 : 1), $sformatf("ACK at offset %0d: TIMEOUTS counted %0d", offset, timeouts_after - timeouts_before));
      check(sent == (response_wins ? 1 : 2), $sformatf("ACK at offset %0d: frame sent %0d times", offset, sent));
      check(tx_after - tx_before == 1, $sformatf("ACK at offset %0d: TX_FRAMES counted %0d", offset, tx_after - tx_before));
    end
    WIN_NAK: begin
      check(!win_decode_ack, "the far end sent ACK where NAK was due");
      check(win_decode_taken == response_wins, $sformatf("NAK at offset %0d %s", offset, win_pick(win_decode_taken, "taken", "ignored")));
      check(timed_out == !response_wins, $sformatf("NAK at offset %0d: DONE_ACK_NAK_TIMEOUT %s", offset, win_pick(timed_out, "sent", "not sent")));
      check(timeouts_after - timeouts_before == (response_wins ? 0 : 1), $sformatf("NAK at offset %0d: TIMEOUTS counted %0d", offset, timeouts_after - timeouts_before));
      check(naks_after - naks_before == (response_wins ? 1 : 0), $sformatf("NAK at offset %0d: NAKS_RECEIVED counted %0d", offset, naks_after - naks_before));
      check(fe[lane].sofr_seen - sofr_before == (response_wins ? 1 : 0), $sformatf("NAK at offset %0d: %0d SOF_R", offset, fe[lane].sofr_seen - sofr_before));
      check(sent == 2, $sformatf("NAK at offset %0d: frame sent %0d times", offset, sent));
    end
    default: begin
      check(win_decode_ack, "the far end sent NAK where ACK was due");
      check(win_decode_taken == response_wins, $sformatf("ACK of the older frame at offset %0d %s", offset, win_pick(win_decode_taken, "taken", "ignored")));
      check(timed_out, $sformatf("ACK of the older frame at offset %0d: no DONE_ACK_NAK_TIMEOUT for the younger one", offset));
      check(timeouts_after - timeouts_before == 1, $sformatf("ACK of the older frame at offset %0d: TIMEOUTS counted %0d", offset, timeouts_after - timeouts_before));
      check(sent == (response_wins ? 3 : 4), $sformatf("ACK of the older frame at offset %0d: %0d frames sent, expected %0d", offset, sent, response_wins ? 3 : 4));
      check(tx_after - tx_before == 2, $sformatf("ACK of the older frame at offset %0d: TX_FRAMES counted %0d", offset, tx_after - tx_before));
    end
  endcase
  far_end_set(lane, FAR_END_NORMAL);
endtask

task automatic win_timeout_sweep(input int kind, input int least_hits);
  int targets [12] = '{2, 0, 0, -1, 1, 0, -2, 2, 0, 1, -1, 0};
  int offset;
  bit hit;
  int hits;
  int cases;
  hits = 0;
  cases = 0;
  for (int index = 0; index < 18; index++) begin
    if (index >= 8 && hits >= least_hits)
      break;
    win_timeout_case(kind, index < 12 ? targets[index] : 0, offset, hit);
    cases++;
    if (hit)
      hits++;
  end
  $display("[%0d] %s: %0d cases, decoded in the expiry cycle of its frame in %0d", cycle, win_response_name(kind), cases, hits);
  check(hits >= least_hits, $sformatf("%s: the sweep decoded the response in the expiry cycle %0d times, expected %0d", win_response_name(kind), hits, least_hits));
endtask

task automatic run_ack_at_timeout();
  int errors;
  win_lane = 2;

  // Fix the slot phases of lane 2, so that the expiry cycles that a sweep reaches include receive slots
  tx_slot_phase[2] = 8;
  rx_slot_phase[2] = 12;
  fe[2].slot_phase = rx_slot_phase[2];
  bring_up(4'b0100);

  phase("TIMEBASE 0 and LANE_TIMEOUT 300: ACK around the expiry cycle");
  set_timeouts(0, 300, 40000);
  win_timeout_sweep(WIN_ACK, 2);

  phase("NAK around the expiry cycle");
  win_timeout_sweep(WIN_NAK, 1);

  phase($sformatf("TIMEBASE %0d and LANE_TIMEOUT 6: ACK of the older frame while both expire", WIN_TICK_PERIOD - 1));
  set_timeouts(WIN_TICK_PERIOD - 1, 6, 40000);
  win_timeout_sweep(WIN_PAIR, 1);

  phase("draining");
  traffic_drain(6000);
  read_counter(2, PROTOCOL_ERRORS, errors);
  check(errors == 0, $sformatf("lane 2 PROTOCOL_ERRORS reads %0d", errors));
endtask
