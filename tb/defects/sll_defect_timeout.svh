// Reopening after timeouts shorter than the link

localparam int TIMEOUT_TIMEBASE = 99;
localparam int TIMEOUT_NORMAL = 200;
localparam int TIMEOUT_GAP = 1500;
localparam int TIMEOUT_AFTER = 2000;

// Count open bursts over two restored LANE_TIMEOUT periods (20,000 cycles each) in the reported
// case and one in the others. Allow two bursts, for a connection that still ends on one restored
// timeout and reopens once.
localparam int TIMEOUT_QUIET_REPORTED = 40000;
localparam int TIMEOUT_QUIET = 20000;
localparam int TIMEOUT_SETTLE_BURSTS = 2;

localparam int TIMEOUT_SHORT_CASES = 8;
localparam int TIMEOUT_LONG_CASES = 3;
localparam int TIMEOUT_MOST_ROUNDS = 2;

// Timer settings of one case, each round at TIMEBASE 0
typedef struct {
  int delay;
  int rounds;
  int quiet;
  int timeouts [TIMEOUT_MOST_ROUNDS][2];
  int hold [TIMEOUT_MOST_ROUNDS];
  int disabled [TIMEOUT_MOST_ROUNDS];
  int disable_after [TIMEOUT_MOST_ROUNDS];
  int disable_cycles [TIMEOUT_MOST_ROUNDS];
} timeout_plan;

// Response tags: the connection in which the answered frame was sent, -1 where unknown
bit timeout_watch;
int timeout_connection [4];
int timeout_frames_on_link [4][$];
int timeout_frame [4];
int timeout_staged [4][$];
int timeout_answers [4][$];
int timeout_loaded [4][$];
int timeout_responses_on_link [4][$];
int timeout_checked;
int timeout_untagged;
int timeout_foreign;

function automatic void timeout_tags_clear();
  for (int lane = 0; lane < 4; lane++) begin
    timeout_connection[lane] = 0;
    timeout_frames_on_link[lane].delete();
    timeout_frame[lane] = -1;
    timeout_staged[lane].delete();
    timeout_answers[lane].delete();
    timeout_loaded[lane].delete();
    timeout_responses_on_link[lane].delete();
  end
  timeout_checked = 0;
  timeout_untagged = 0;
  timeout_foreign = 0;
endfunction

function automatic int timeout_pop(ref int entries [$]);
  if (entries.size() == 0)
    return -2;
  return entries.pop_front();
endfunction

// Follow one lane's frames and responses for one cycle, from the values that the next edge takes
function automatic void timeout_lane_step(int lane, bit connection_start, bit connected, bit sof_decoded,
                                          bit frame_starts, bit headless, bit respond, bit response_push,
                                          int response_count, bit response_send, bit response_decoded,
                                          bit response_taken);
  int far;
  int tag;
  far = 2 - lane;

  // Tag the SOF and the response that leave the PHY register in this slot
  if (phy_tx_ready[lane] && phy_tx_prim[lane]) begin
    if (phy_tx_dword[lane] == SOF || phy_tx_dword[lane] == SOF_R)
      timeout_frames_on_link[lane].push_back(timeout_connection[lane]);
    if (phy_tx_dword[lane] == ACK || phy_tx_dword[lane] == NAK)
      timeout_responses_on_link[lane].push_back(timeout_pop(timeout_loaded[lane]));
  end

  // Mirror the response queue of the transmit scheduler
  if (response_push) begin
    tag = timeout_pop(timeout_staged[lane]);
    if (connected && response_count != 4)
      timeout_answers[lane].push_back(tag);
  end
  if (!connected)
    timeout_answers[lane].delete();
  else if (response_send && phy_tx_ready[lane])
    timeout_loaded[lane].push_back(timeout_pop(timeout_answers[lane]));

  // Note which frame each received frame's response answers
  if (respond)
    timeout_staged[lane].push_back(timeout_frame[lane]);
  if (sof_decoded) begin
    tag = timeout_pop(timeout_frames_on_link[far]);
    if (frame_starts)
      timeout_frame[lane] = tag;
  end
  else if (headless)
    timeout_frame[lane] = -1;

  // Check that a response taken was sent for a frame of this connection
  if (response_decoded) begin
    tag = timeout_pop(timeout_responses_on_link[far]);
    if (response_taken) begin
      if (tag < 0)
        timeout_untagged++;
      else begin
        timeout_checked++;
        // Show the first such response of a case and count the rest at its end, so that the
        // other checks still show their errors
        if (tag != timeout_connection[lane]) begin
          timeout_foreign++;
          if (timeout_foreign == 1)
            reopen_error($sformatf("lane %0d took a response in its connection %0d that lane %0d sent for a frame of its connection %0d",
                                   lane, timeout_connection[lane], far, tag));
        end
      end
    end
  end

  if (connection_start) begin
    timeout_connection[lane]++;
    if (reopen_trace)
      $display("[%0d] lane %0d connection %0d starts", cycle, lane, timeout_connection[lane]);
  end
endfunction

always @(negedge clk)
  if (cross_02 && timeout_watch) begin
    timeout_lane_step(0, dut.u_lane0.connection_start, dut.u_lane0.connected,
                      dut.u_lane0.u_rx.decoded_sof | dut.u_lane0.u_rx.decoded_sof_replay,
                      dut.u_lane0.u_rx.starts, dut.u_lane0.u_rx.headless, dut.u_lane0.u_rx.respond,
                      dut.u_lane0.response_push, int'(dut.u_lane0.u_tx.u_scheduler.response_count),
                      dut.u_lane0.u_tx.u_scheduler.response_send, dut.u_lane0.rx_ack | dut.u_lane0.rx_nak,
                      dut.u_lane0.ack_take | dut.u_lane0.nak_take);
    timeout_lane_step(2, dut.u_lane2.connection_start, dut.u_lane2.connected,
                      dut.u_lane2.u_rx.decoded_sof | dut.u_lane2.u_rx.decoded_sof_replay,
                      dut.u_lane2.u_rx.starts, dut.u_lane2.u_rx.headless, dut.u_lane2.u_rx.respond,
                      dut.u_lane2.response_push, int'(dut.u_lane2.u_tx.u_scheduler.response_count),
                      dut.u_lane2.u_tx.u_scheduler.response_send, dut.u_lane2.rx_ack | dut.u_lane2.rx_nak,
                      dut.u_lane2.ack_take | dut.u_lane2.nak_take);
  end

// Write the timebase and the lane timeouts, leaving a lane at the usual count unwritten
task automatic timeout_write(input int timebase, input int lane0, input int lane2);
  reg_write(REG_TIMEBASE, 32'(timebase));
  if (lane0 != TIMEOUT_NORMAL)
    reg_write(lane_reg(0, LANE_TIMEOUT), 32'(lane0));
  if (lane2 != TIMEOUT_NORMAL)
    reg_write(lane_reg(2, LANE_TIMEOUT), 32'(lane2));
endtask

task automatic timeout_restore();
  reg_write(REG_TIMEBASE, 32'(TIMEOUT_TIMEBASE));
  reg_write(lane_reg(0, LANE_TIMEOUT), 32'(TIMEOUT_NORMAL));
  reg_write(lane_reg(2, LANE_TIMEOUT), 32'(TIMEOUT_NORMAL));
endtask

function automatic string timeout_text(timeout_plan plan);
  string text;
  text = $sformatf("link %0d cycles", plan.delay);
  for (int round = 0; round < plan.rounds; round++) begin
    text = {text, $sformatf(", then TIMEBASE 0 with LANE_TIMEOUT %0d and %0d for %0d cycles",
                            plan.timeouts[round][0], plan.timeouts[round][1], plan.hold[round])};
    if (plan.disabled[round] >= 0)
      text = {text, $sformatf(" (lane %0d disabled %0d cycles after the write, for %0d cycles)",
                              plan.disabled[round], plan.disable_after[round], plan.disable_cycles[round])};
  end
  return text;
endfunction

// Stop the lane's transport, at a frame boundary if one comes within two link delays. A response
// timeout below the round trip retires no frame, so the transport can wait in a frame for ever, and
// the lane must then take that frame whole across the disable.
task automatic timeout_pause_traffic(input int lane, input int delay);
  int start;
  start = cycle;
  tx_traffic[lane] = 0;
  while (tx_in_frame[lane] && cycle - start < 2 * delay)
    @(posedge clk);
  if (reopen_trace && tx_in_frame[lane])
    $display("[%0d] lane %0d disabled inside a transport frame", cycle, lane);
endtask

// Run one round at TIMEBASE 0, with an optional disable of one lane, then restore the timers
task automatic timeout_hold(input int number, input int round, input timeout_plan plan);
  int start;
  int lane;
  phase($sformatf("case %0d: round %0d, TIMEBASE 0, LANE_TIMEOUT %0d and %0d", number, round + 1,
                  plan.timeouts[round][0], plan.timeouts[round][1]));
  timeout_write(0, plan.timeouts[round][0], plan.timeouts[round][1]);
  start = cycle;

  lane = plan.disabled[round];
  if (lane >= 0) begin
    wait_cycles(plan.disable_after[round]);
    if (reopen_trace)
      $display("[%0d] lane %0d disabled for %0d cycles", cycle, lane, plan.disable_cycles[round]);
    timeout_pause_traffic(lane, plan.delay);
    reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
    wait_cycles(plan.disable_cycles[round]);
    reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
    tx_traffic[lane] = 1;
  end

  while (cycle - start < plan.hold[round])
    @(posedge clk);
  timeout_restore();
  phase($sformatf("case %0d: round %0d over, TIMEBASE %0d and LANE_TIMEOUT %0d again", number, round + 1,
                  TIMEOUT_TIMEBASE, TIMEOUT_NORMAL));
endtask

task automatic timeout_case(input int number, input timeout_plan plan);
  string description;
  int settled_at;
  int bursts_before;
  int bursts;
  int state;
  description = timeout_text(plan);
  reopen_case_number = number;
  reopen_case_errors = 0;
  phase($sformatf("case %0d: %s", number, description));

  // Bring both lanes up at the usual timers
  timeout_tags_clear();
  cross_bring_up(plan.delay);
  timeout_watch = 1;
  timeout_restore();
  cross_wait_open(0, 0, 4 * plan.delay + 1000, "after the enable");
  cross_wait_open(2, 0, 4 * plan.delay + 1000, "after the enable");
  wait_cycles(REOPEN_WARM_UP);

  for (int round = 0; round < plan.rounds; round++) begin
    if (round > 0)
      wait_cycles(TIMEOUT_GAP);
    timeout_hold(number, round, plan);
  end
  wait_cycles(TIMEOUT_AFTER);

  // Count open bursts with no traffic once the lanes had time to settle
  phase($sformatf("case %0d: traffic stopped, counting open bursts for %0d cycles", number, plan.quiet));
  traffic_stop();
  wait_cycles(reopen_bound(plan.delay));
  bursts_before = cross_opened[0] + cross_opened[2];
  settled_at = cycle;
  wait_cycles(plan.quiet);
  bursts = cross_opened[0] + cross_opened[2] - bursts_before;
  if (bursts > TIMEOUT_SETTLE_BURSTS)
    reopen_error($sformatf("lanes 0 and 2 still reconnecting: %0d open bursts in %0d cycles with no traffic, from cycle %0d, more than %0d",
                           bursts, plan.quiet, settled_at, TIMEOUT_SETTLE_BURSTS));

  // Check every frame and the lanes' state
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
  for (int sender = 0; sender < 4; sender += 2) begin
    bench_errors += tx_book[sender].errors;
    reopen_case_errors += tx_book[sender].errors;
    tx_book[sender].errors = 0;
  end
  timeout_watch = 0;
  if (timeout_foreign > 1) begin
    bench_errors += timeout_foreign - 1;
    reopen_case_errors += timeout_foreign - 1;
  end

  $display("[%0d] CASE %0d %s: %s; lane 0 to 2: %0d frames, %0d repeats in %0d runs; lane 2 to 0: %0d frames, %0d repeats in %0d runs; connections %0d and %0d, CLOSE %0d and %0d; %0d open bursts in the quiet stretch; %0d responses checked, %0d of them from another connection, %0d untagged",
           cycle, number, reopen_case_errors == 0 ? "PASS" : "FAIL", description,
           cross_highest[0] + 1, cross_repeats[0], cross_runs[0], cross_highest[2] + 1, cross_repeats[2], cross_runs[2],
           cross_opened[0], cross_opened[2], cross_closes[0], cross_closes[2], bursts, timeout_checked, timeout_foreign, timeout_untagged);
endtask

task automatic run_timeout_reopen();
  timeout_plan plan;
  int only;
  int failed;
  int cases;
  int shorter;
  int lanes;
  // Raise the watchdog here, for the quiet stretches
  watchdog_cycles = 2000000;
  reopen_trace = $test$plusargs("trace");
  if (!$value$plusargs("reopen_case=%d", only))
    only = 0;
  random_state = 32'h71E3_0B5D;
  failed = 0;
  cases = 0;

  // The case of the report, then timeouts below one link delay, then between one and two
  for (int number = 1; number <= 1 + TIMEOUT_SHORT_CASES + TIMEOUT_LONG_CASES; number++) begin
    if (number == 1) begin
      plan.delay = 335;
      plan.quiet = TIMEOUT_QUIET_REPORTED;
      plan.rounds = 2;
      plan.timeouts = '{'{TIMEOUT_NORMAL, 0}, '{57, TIMEOUT_NORMAL}};
      plan.hold = '{3000, 4000};
      plan.disabled = '{-1, -1};
      plan.disable_after = '{0, 0};
      plan.disable_cycles = '{0, 0};
    end
    else begin
      shorter = number <= 1 + TIMEOUT_SHORT_CASES;
      plan.delay = random_range(200, REPEATED_DELAY_BOUND);
      plan.quiet = TIMEOUT_QUIET;
      plan.rounds = random_range(1, TIMEOUT_MOST_ROUNDS);
      for (int round = 0; round < TIMEOUT_MOST_ROUNDS; round++) begin
        lanes = random_range(0, 2);
        for (int side = 0; side < 2; side++)
          if (!shorter)
            plan.timeouts[round][side] = random_range(plan.delay, 2 * plan.delay);
          else if (lanes == 2 || lanes == side)
            plan.timeouts[round][side] = random_range(0, plan.delay);
          else
            plan.timeouts[round][side] = TIMEOUT_NORMAL;
        plan.hold[round] = random_range(2000, 4000);
        plan.disabled[round] = random_range(0, 2) == 0 ? random_range(0, 1) * 2 : -1;
        plan.disable_after[round] = random_range(200, plan.hold[round] / 2);
        plan.disable_cycles[round] = random_range(20, plan.delay);
      end
    end
    if (only == 0 || only == number) begin
      timeout_case(number, plan);
      cases++;
      failed += reopen_case_errors > 0;
    end
  end
  phase($sformatf("%0d of %0d cases failed", failed, cases));
endtask
