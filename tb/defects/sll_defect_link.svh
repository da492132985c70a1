// Lanes 0 and 2 back to back, reopening soon after opening

// Bounds of the run
localparam int REOPEN_WINDOW = 32;
localparam int REOPEN_LINK_SETTLE = 8;
localparam int REOPEN_WAITING_LIMIT = 1;
localparam int REOPEN_ROUND_TRIPS = 4;
localparam int REOPEN_QUIET = 848;
localparam int REOPEN_WARM_UP = 600;
localparam int REOPEN_OBSERVE = 1500;
localparam int REOPEN_DRAIN = 3000;
localparam int REOPEN_SHOWN_ERRORS = 6;
localparam int REOPEN_RANDOM_DROPS = 12;
localparam int REOPEN_RANDOM_RESETS = 2;

bit reopen_trace;
int reopen_case_number;
int reopen_case_errors;

// Longest wait for a lane's next open burst, and for the lanes to settle, after a drop
function automatic int reopen_bound(int delay);
  return REOPEN_QUIET + REOPEN_ROUND_TRIPS * 2 * delay;
endfunction

// Delay line, indexed by the receiving lane
int cross_delay = 113;
int cross_now;
int cross_due [4][$];
logic [32:0] cross_word [4][$];
int cross_arm_at;
int cross_waiting_most [4];
int cross_idle_slots [4];

always @(posedge clk) begin
  cross_now++;
  if (cross_02)
    for (int from = 0; from < 4; from += 2) begin
      int to;
      int waiting;
      logic [32:0] word;
      to = 2 - from;

      // Take the dword of each transmit slot
      if (phy_tx_ready[from]) begin
        cross_due[to].push_back(cross_now + cross_delay);
        cross_word[to].push_back({phy_tx_prim[from], phy_tx_dword[from]});
      end

      // Present the oldest due dword in the next receive slot of the far lane
      if (slot_at(rx_slots[to], rx_slot_phase[to], cross_now)) begin
        word = {1'b1, ALIGN};
        if (cross_due[to].size() > 0 && cross_due[to][0] <= cross_now) begin
          void'(cross_due[to].pop_front());
          word = cross_word[to].pop_front();
        end
        else if (cross_now >= cross_arm_at)
          cross_idle_slots[to]++;
        x_rx_valid[to] <= 1'b1;
        x_rx_prim[to] <= word[32];
        x_rx_dword[to] <= word[31:0];
      end
      else begin
        x_rx_valid[to] <= 1'b0;
        x_rx_prim[to] <= 1'($urandom);
        x_rx_dword[to] <= $urandom;
      end

      // Count the due dwords still waiting for a slot
      waiting = 0;
      while (waiting < cross_due[to].size() && cross_due[to][waiting] <= cross_now)
        waiting++;
      if (cross_now >= cross_arm_at && waiting > cross_waiting_most[to])
        cross_waiting_most[to] = waiting;
    end
end

// Connection events at each transmit port
int cross_link_low_at [4];
bit cross_sent_open [4];
int cross_fills [4];
int cross_opened [4];
int cross_closes [4];
int cross_last_event [4];
int cross_last_start [4];

always @(posedge clk)
  if (cross_02)
    for (int lane = 0; lane < 4; lane += 2) begin
      bit open_dword;
      if (!phy_link_up[lane] || !rst_n)
        cross_link_low_at[lane] = cross_now;
      if (phy_tx_ready[lane]) begin
        open_dword = phy_tx_prim[lane] && phy_tx_dword[lane] == OPEN;

        // A burst has ended once OPEN gives way to anything else on a link that stayed up,
        // because a lane that loses its link also turns from OPEN to ALIGN
        if (cross_sent_open[lane] && !open_dword && cross_now - cross_link_low_at[lane] > REOPEN_LINK_SETTLE) begin
          cross_opened[lane]++;
          cross_last_start[lane] = cross_now;
          cross_last_event[lane] = cross_now;
          if (reopen_trace)
            $display("[%0d] lane %0d open burst sent, connection %0d", cycle, lane, cross_opened[lane]);
        end
        if (phy_tx_prim[lane] && phy_tx_dword[lane] == CLOSE) begin
          cross_closes[lane]++;
          cross_last_event[lane] = cross_now;
          if (reopen_trace)
            $display("[%0d] lane %0d CLOSE sent", cycle, lane);
        end
        if (open_dword && !cross_sent_open[lane])
          cross_fills[lane]++;
        cross_sent_open[lane] = open_dword;
      end
    end

function automatic int cross_events();
  return cross_opened[0] + cross_opened[2] + cross_closes[0] + cross_closes[2];
endfunction

function automatic void reopen_error(string message);
  bench_errors++;
  reopen_case_errors++;
  if (reopen_case_errors <= REOPEN_SHOWN_ERRORS)
    $display("ERROR cycle %0d: case %0d: %s", cycle, reopen_case_number, message);
  else if (reopen_case_errors == REOPEN_SHOWN_ERRORS + 1)
    $display("[%0d] case %0d: further errors are counted but not shown", cycle, reopen_case_number);
endfunction

// Frames delivered to each transport, indexed by the sending lane
int cross_highest [4];
int cross_last [4];
int cross_floor [4];
int cross_repeats [4];
int cross_runs [4];
int cross_frame [4];
int cross_delivered_at [4][$];

// Check each frame in order, a repeat only after a new connection of its sender
function automatic void cross_delivered(int sender, int seq);
  frame_book book;
  int receiver;
  int skipped;
  int missing;
  int first;
  book = tx_book[sender];
  receiver = 2 - sender;
  if (seq >= book.length.size())
    return;
  while (cross_delivered_at[sender].size() <= seq)
    cross_delivered_at[sender].push_back(-1);

  // Skip nothing that had to arrive, and no repeat either
  if (seq > cross_last[sender] + 1) begin
    skipped = -1;
    missing = 0;
    first = -1;
    for (int earlier = cross_last[sender] + 1; earlier < seq; earlier++)
      if (earlier <= cross_highest[sender]) begin
        if (skipped < 0 && cross_delivered_at[sender][earlier] >= 0)
          skipped = earlier;
      end
      else if (book.fate[earlier] == FATE_ARRIVE) begin
        missing++;
        if (first < 0)
          first = earlier;

        // Let the scoreboard go on past the gap, so that the loss is reported once
        book.fate[earlier] = FATE_EITHER;
      end
    if (skipped >= 0)
      reopen_error($sformatf("lane %0d skipped frame %0d of lane %0d, which lane %0d was sending again, and delivered frame %0d after frame %0d",
                             receiver, skipped, sender, sender, seq, cross_last[sender]));
    if (missing > 0)
      reopen_error($sformatf("frame %0d of lane %0d lost: lane %0d delivered frame %0d after frame %0d%s",
                             first, sender, receiver, seq, cross_highest[sender],
                             missing > 1 ? $sformatf(", %0d frames missing", missing) : ""));
  end

  // Go back only to a frame delivered before, from a later connection, within the window and not behind the last repeat
  if (seq <= cross_highest[sender]) begin
    if (cross_delivered_at[sender][seq] < 0)
      reopen_error($sformatf("lane %0d delivered frame %0d of lane %0d after frame %0d, out of order",
                             receiver, seq, sender, cross_highest[sender]));
    else begin
      cross_repeats[sender]++;
      if (reopen_trace)
        $display("[%0d] lane %0d repeat of frame %0d of lane %0d", cycle, receiver, seq, sender);
      if (seq <= cross_last[sender]) begin
        cross_runs[sender]++;
        if (cross_last_start[sender] <= cross_delivered_at[sender][seq] - 2 * cross_delay)
          reopen_error($sformatf("lane %0d delivered frame %0d of lane %0d again, but lane %0d opened no connection after sending it",
                                 receiver, seq, sender, sender));
        if (seq < cross_floor[sender])
          reopen_error($sformatf("lane %0d delivered frame %0d of lane %0d again, after lane %0d had sent frame %0d again",
                                 receiver, seq, sender, sender, cross_floor[sender]));
        if (seq <= cross_highest[sender] - REOPEN_WINDOW)
          reopen_error($sformatf("lane %0d delivered frame %0d of lane %0d again, after frame %0d, beyond the window of %0d frames",
                                 receiver, seq, sender, cross_highest[sender], REOPEN_WINDOW));
        cross_floor[sender] = seq;
      end
    end
  end
  else
    cross_highest[sender] = seq;
  cross_delivered_at[sender][seq] = cross_now;
  cross_last[sender] = seq;
endfunction

// Look at each beat in the half cycle before the scoreboard takes it
always @(negedge clk)
  if (cross_02 && checking)
    for (int port = 0; port < 2; port++) begin
      int sender;
      sender = 2 - 2 * port;

      // Let the scoreboard take any repeat from the window, because the checks above judge repeats
      tx_book[sender].allow_duplicates(tx_book[sender].next_seq - REOPEN_WINDOW);

      if (tp_rx_valid[port] && tp_rx_ready[port] && !tp_rx_lane[port]) begin
        if (tp_rx_sof[port])
          cross_frame[sender] = tp_rx_data[port][31:24] == {4'hB, 2'd0, 2'(sender)} ? int'(tp_rx_data[port][23:0]) : -1;
        if (tp_rx_eof[port] && cross_frame[sender] >= 0) begin
          cross_delivered(sender, cross_frame[sender]);
          cross_frame[sender] = -1;
        end
      end
    end

// Frames that the transports hold may be lost by a core reset
function automatic void cross_reset_may_lose();
  for (int sender = 0; sender < 4; sender += 2)
    for (int seq = cross_highest[sender] + 1; seq < tx_book[sender].length.size(); seq++)
      if (tx_book[sender].fate[seq] == FATE_ARRIVE)
        tx_book[sender].fate[seq] = FATE_EITHER;
endfunction

// Reset the block with lanes 0 and 2 back to back, and start short frames both ways
task automatic cross_bring_up(input int delay);
  checking = 0;
  traffic_stop();
  traffic_forget();
  for (int lane = 0; lane < 4; lane++) begin
    far_end_set(lane, FAR_END_OFF);
    fe[lane].silent = 1;
    phy_link_up[lane] = 1'b1;
  end

  // Start the delay line again
  cross_02 = 1;
  cross_delay = delay;
  cross_arm_at = cross_now + delay + 60;
  for (int lane = 0; lane < 4; lane++) begin
    cross_due[lane].delete();
    cross_word[lane].delete();
    cross_waiting_most[lane] = 0;
    cross_idle_slots[lane] = 0;
    cross_opened[lane] = 0;
    cross_closes[lane] = 0;
    cross_last_event[lane] = 0;
    cross_last_start[lane] = 0;
  end

  // Fresh scoreboards, each checked at the other lane's transport
  tx_book[0] = new("frames of lane 0", 0, 0);
  tx_book[2] = new("frames of lane 2", 0, 2);
  rx_book[2] = tx_book[0];
  rx_book[0] = tx_book[2];
  for (int sender = 0; sender < 4; sender += 2) begin
    cross_highest[sender] = -1;
    cross_last[sender] = -1;
    cross_floor[sender] = 0;
    cross_repeats[sender] = 0;
    cross_runs[sender] = 0;
    cross_frame[sender] = -1;
    cross_delivered_at[sender].delete();
  end

  reg_port_reset_idle();
  fork
    core_reset(CORE_RESET_CYCLES);
    reg_reset(REGISTER_RESET_CYCLES);
  join
  wait_cycles(PORT_READY_CYCLES);
  reg_write(lane_reg(0, LANE_CONTROL), 32'h1);
  reg_write(lane_reg(2, LANE_CONTROL), 32'h1);
  wait_cycles(ENABLE_SETTLE + 4);
  traffic_start(4'b0101, KIND_SHORT);
endtask

task automatic cross_link_down(input logic [3:0] lanes, input int cycles);
  if (reopen_trace)
    $display("[%0d] links of lanes %b down for %0d cycles", cycle, lanes, cycles);
  @(posedge clk);
  for (int lane = 0; lane < 4; lane++)
    if (lanes[lane])
      phy_link_up[lane] <= 1'b0;
  repeat (cycles) @(posedge clk);
  for (int lane = 0; lane < 4; lane++)
    if (lanes[lane])
      phy_link_up[lane] <= 1'b1;
endtask

task automatic cross_wait_open(input int lane, input int count, input int limit, input string when);
  int start;
  start = cycle;
  while (cross_opened[lane] <= count && cycle - start < limit)
    @(posedge clk);
  if (cross_opened[lane] <= count)
    reopen_error($sformatf("lane %0d sent no open burst within %0d cycles %s", lane, limit, when));
endtask

// Reset the whole block, which resets both lanes, and enable them again in the given order
task automatic cross_core_reset(input int first);
  @(negedge clk);
  for (int lane = 0; lane < 4; lane += 2) begin
    tx_traffic[lane] = 0;
    tx_fate[lane] = FATE_LOST;
    if (tx_in_frame[lane] && tx_pos[lane] > 0)
      tx_book[lane].fate[tx_seq[lane]] = FATE_LOST;
    tx_in_frame[lane] = 0;
  end
  cross_reset_may_lose();

  // Ask for the first enable during the reset, so that it takes effect as the reset ends
  fork
    begin
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
    end
    begin
      wait_cycles(8);
      reg_write(lane_reg(first, LANE_CONTROL), 32'h1);
      reg_write(lane_reg(2 - first, LANE_CONTROL), 32'h1);
    end
  join
  // The reset ends any replay in progress, since the sending lane has lost its window
  @(negedge clk);
  for (int lane = 0; lane < 4; lane += 2) begin
    rx_in_frame[lane] = 0;
    cross_frame[lane] = -1;
    cross_last[lane] = cross_highest[lane];
  end
  cross_reset_may_lose();
  wait_cycles(ENABLE_SETTLE + 4);
  tx_traffic[0] = 1;
  tx_traffic[2] = 1;
endtask

// Stop the transports and wait for every frame, then close the scoreboards
task automatic cross_drain();
  int start;
  start = cycle;
  traffic_stop();
  while ((tx_in_frame[0] || tx_in_frame[2] || tx_book[0].outstanding() > 0 || tx_book[2].outstanding() > 0)
         && cycle - start < REOPEN_DRAIN)
    @(posedge clk);
  for (int sender = 0; sender < 4; sender += 2) begin
    int missing;
    int first;
    missing = 0;
    first = -1;
    for (int seq = tx_book[sender].next_seq; seq < tx_book[sender].length.size(); seq++)
      if (tx_book[sender].fate[seq] == FATE_ARRIVE) begin
        missing++;
        if (first < 0)
          first = seq;
        tx_book[sender].fate[seq] = FATE_EITHER;
      end
    if (missing > 0)
      reopen_error($sformatf("frame %0d of lane %0d and %0d more never reached lane %0d's transport within %0d cycles of the end of traffic",
                             first, sender, missing - 1, 2 - sender, REOPEN_DRAIN));
    tx_book[sender].settle();
  end
endtask

// Disturbances of one case, after both links have dropped together
typedef struct {
  int delay;
  bit reset;
  int first;
  int lane;
  int offset;
  int length;
  int second_lane;
  int second_offset;
  int second_length;
} reopen_plan;

function automatic string reopen_text(reopen_plan plan);
  string text;
  text = $sformatf("link %0d cycles, ", plan.delay);
  if (plan.reset)
    return {text, $sformatf("block reset %0d cycles after lane %0d's open burst, lane %0d enabled first",
                            plan.offset, plan.lane, plan.first)};
  text = {text, $sformatf("lane %0d down %0d cycles from %0d cycles after its open burst", plan.lane, plan.length, plan.offset)};
  if (plan.second_length > 0)
    text = {text, $sformatf(", then lane %0d down %0d cycles from %0d cycles after its next one",
                            plan.second_lane, plan.second_length, plan.second_offset)};
  return text;
endfunction

// Wait for the lane's next open burst and drop its link some cycles later
task automatic cross_drop_after_open(input int lane, input int offset, input int length, input string when);
  cross_wait_open(lane, cross_opened[lane], reopen_bound(cross_delay), when);
  wait_cycles(offset);
  cross_link_down(4'b0001 << lane, length);
endtask

// Bring up lanes 0 and 2 over the delay line and drop both links together, so that both lanes
// open on each other's OPEN fill and OPENs from before may still be on the link
task automatic reopen_start(input int number, input string description, input int delay);
  reopen_case_number = number;
  reopen_case_errors = 0;
  phase($sformatf("case %0d: %s", number, description));

  cross_bring_up(delay);
  cross_wait_open(0, 0, 4 * delay + 1000, "after the enable");
  cross_wait_open(2, 0, 4 * delay + 1000, "after the enable");
  wait_cycles(REOPEN_WARM_UP);
  cross_link_down(4'b0101, 4);
endtask

// Reset the block some cycles after the lane's next open burst
task automatic reopen_reset_after_open(input int lane, input int offset, input int first, input string when);
  cross_wait_open(lane, cross_opened[lane], reopen_bound(cross_delay), when);
  wait_cycles(offset);
  cross_core_reset(first);
endtask

// Check that the lanes settle after the last disturbance, then drain and check every frame
task automatic reopen_finish(input int number, input string description, input int last_drop);
  int bound;
  int events_before;
  int events_late;
  int settled;
  int state;

  // The reopening takes the quiet time and two round trips at most, since the far end answers a
  // reopened lane with its own CLOSE and open burst, so allow twice the round trips and watch for
  // connections after it
  bound = reopen_bound(cross_delay);
  while (cross_now < last_drop + bound)
    @(posedge clk);
  events_before = cross_events();
  wait_cycles(REOPEN_OBSERVE);
  events_late = cross_events() - events_before;
  settled = (cross_last_event[0] > cross_last_event[2] ? cross_last_event[0] : cross_last_event[2]) - last_drop;
  if (events_late > 0)
    reopen_error($sformatf("lanes 0 and 2 still reconnecting: %0d CLOSE and open bursts sent from %0d to %0d cycles after the last drop, the last %0d cycles after it",
                           events_late, bound, bound + REOPEN_OBSERVE, settled));

  phase($sformatf("case %0d: draining", number));
  cross_drain();
  for (int side = 0; side < 4; side += 2) begin
    lane_state(side, state);
    if (state != ST_OPEN)
      reopen_error($sformatf("lane %0d LANE_STATUS.STATE reads %0d after the drain, not OPEN", side, state));
    if (cross_waiting_most[side] > REOPEN_WAITING_LIMIT)
      reopen_error($sformatf("delay line held %0d due dwords for lane %0d, more than %0d", cross_waiting_most[side], side, REOPEN_WAITING_LIMIT));
    if (cross_idle_slots[side] > 0)
      reopen_error($sformatf("delay line left %0d receive slots of lane %0d without a dword", cross_idle_slots[side], side));
  end

  // Fold the scoreboards' own errors into the case
  for (int sender = 0; sender < 4; sender += 2) begin
    bench_errors += tx_book[sender].errors;
    reopen_case_errors += tx_book[sender].errors;
    tx_book[sender].errors = 0;
  end

  $display("[%0d] CASE %0d %s: %s; lane 0 to 2: %0d frames, %0d repeats in %0d runs; lane 2 to 0: %0d frames, %0d repeats in %0d runs; connections %0d and %0d, CLOSE %0d and %0d, the last %0d cycles after the last drop (bound %0d); delay line held at most %0d and %0d dwords",
           cycle, number, reopen_case_errors == 0 ? "PASS" : "FAIL", description,
           cross_highest[0] + 1, cross_repeats[0], cross_runs[0], cross_highest[2] + 1, cross_repeats[2], cross_runs[2],
           cross_opened[0], cross_opened[2], cross_closes[0], cross_closes[2], settled, bound,
           cross_waiting_most[2], cross_waiting_most[0]);
endtask

task automatic reopen_case(input int number, input reopen_plan plan);
  string description;
  int last_drop;
  description = reopen_text(plan);
  reopen_start(number, description, plan.delay);

  // Drop one link or reset the block soon after a lane's open burst
  if (plan.reset)
    reopen_reset_after_open(plan.lane, plan.offset, plan.first, "after both links came back");
  else begin
    cross_drop_after_open(plan.lane, plan.offset, plan.length, "after both links came back");
    if (plan.second_length > 0)
      cross_drop_after_open(plan.second_lane, plan.second_offset, plan.second_length, "after the first drop");
  end
  last_drop = cross_now;
  reopen_finish(number, description, last_drop);
endtask

task automatic run_reopen_soon();
  reopen_plan plan;
  int only;
  int failed;
  int cases;
  reopen_trace = $test$plusargs("trace");
  if (!$value$plusargs("reopen_case=%d", only))
    only = 0;
  random_state = 32'h5A17_C3E9;
  failed = 0;
  cases = 0;

  // The case of the report first, then random cases from a fixed seed (+reopen_case=N runs case N alone)
  for (int number = 1; number <= 1 + REOPEN_RANDOM_DROPS + REOPEN_RANDOM_RESETS; number++) begin
    plan.reset = number > 1 + REOPEN_RANDOM_DROPS;
    if (number == 1)
      plan = '{delay: 113, reset: 0, first: 0, lane: 0, offset: 43, length: 4, second_lane: 0, second_offset: 0, second_length: 0};
    else begin
      plan.delay = plan.reset ? random_range(135, 150) : random_range(110, 150);
      plan.first = random_range(0, 1) * 2;
      plan.lane = random_range(0, 1) * 2;
      plan.offset = plan.reset ? random_range(0, 30) : random_range(0, 150);
      plan.length = random_range(1, 60);
      plan.second_lane = random_range(0, 1) * 2;
      plan.second_offset = random_range(0, 150);
      plan.second_length = random_range(1, 60);
    end
    if (only == 0 || only == number) begin
      reopen_case(number, plan);
      cases++;
      failed += reopen_case_errors > 0;
    end
  end
  phase($sformatf("%0d of %0d cases failed", failed, cases));
endtask
