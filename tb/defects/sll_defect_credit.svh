// Runs for the credit rules: RRDY after CREDIT_BLOCKED, and the credit timer at an RRDY that is spent at once

// Dwords taken at each PHY transmit port, with the CREDIT_BLOCKED and DONE marks cleared at the lane's next OPEN or CLOSE
bit credit_watch;
int credit_blocked_cycle [4] = '{default: -1};
int credit_late_rrdy [4];
int credit_rrdy_sent [4];
int credit_starts [4];
int credit_closes [4];
int credit_close_cycle [4] = '{default: -1};
int credit_timeouts_sent [4];
int credit_timeout_cycle [4] = '{default: -1};
int credit_starts_after_done [4];
int credit_starts_at_timeout [4];
bit credit_done_sent [4];

// Cycle of the last RRDY presented at each PHY receive port
int credit_rrdy_in_cycle [4] = '{default: -1};

always @(posedge clk) begin
  if (credit_watch)
    for (int lane = 0; lane < 4; lane++) begin
      if (phy_tx_ready[lane] && phy_tx_prim[lane]) begin
        case (phy_tx_dword[lane])
          CREDIT_BLOCKED: begin
            if (credit_blocked_cycle[lane] < 0)
              credit_blocked_cycle[lane] = cycle;
          end
          RRDY: begin
            credit_rrdy_sent[lane]++;
            if (credit_blocked_cycle[lane] >= 0) begin
              credit_late_rrdy[lane]++;
              if (credit_late_rrdy[lane] == 1)
                bench_error($sformatf("lane %0d sent RRDY %0d cycles after its CREDIT_BLOCKED, in the same connection",
                                      lane, cycle - credit_blocked_cycle[lane]));
            end
          end
          SOF, SOF_R: begin
            credit_starts[lane]++;
            if (credit_done_sent[lane])
              credit_starts_after_done[lane]++;
          end
          DONE_NORMAL, DONE_ACK_NAK_TIMEOUT: credit_done_sent[lane] = 1;
          DONE_CREDIT_TIMEOUT: begin
            credit_done_sent[lane] = 1;
            credit_timeouts_sent[lane]++;
            credit_timeout_cycle[lane] = cycle;
            credit_starts_at_timeout[lane] = credit_starts[lane];
          end
          OPEN, CLOSE: begin
            if (phy_tx_dword[lane] == CLOSE) begin
              credit_closes[lane]++;
              credit_close_cycle[lane] = cycle;
            end
            credit_blocked_cycle[lane] = -1;
            credit_done_sent[lane] = 0;
          end
          default: begin
          end
        endcase
      end
    end
end

always @(posedge clk)
  for (int lane = 0; lane < 4; lane++)
    if (phy_rx_valid[lane] && phy_rx_prim[lane] && phy_rx_dword[lane] == RRDY)
      credit_rrdy_in_cycle[lane] = cycle;

// Lane 0 receives maximum frames into a stalled transport until it sends CREDIT_BLOCKED, with its far end
// keeping the connection open without DONE. The transport then takes every frame, once with the lane
// still in OPEN and once after the lane has been disabled and has sent its own DONE.
task automatic run_rrdy_after_blocked();
  bring_up(4'b0001);
  credit_watch = 1;
  fe[0].kind = KIND_MAXIMUM;
  credit_blocked_round(0);
  credit_blocked_round(1);
  traffic_drain(6000);
endtask

task automatic credit_blocked_round(input bit lane_done);
  int start;
  int sent_before;
  int delivered_before;
  int rrdy_before;
  int closes_before;
  int connections_before;
  int blocked_cycle;
  string where;
  where = lane_done ? "in DONE_SENT" : "in OPEN";

  // Start a fresh connection with an empty ring and full credit
  fe[0].traffic = 0;
  rx_lane_stall[0] = 0;
  wait_quiet(0, 6000);
  connections_before = fe[0].connections;
  far_end_set(0, FAR_END_CLOSE);
  start = cycle;
  while (!(fe[0].connections > connections_before && fe[0].state == ST_OPEN && fe[0].credit == 3) && cycle - start < 3000)
    @(posedge clk);
  check(fe[0].credit == 3, $sformatf("far end 0 holds %0d credits in a new connection with an empty ring, expected 3", fe[0].credit));

  phase($sformatf("far end 0 sends maximum frames as credit allows, transport holds lane 0 receive ready low (%s)", where));
  rx_lane_stall[0] = 1;
  wait_cycles(20);
  sent_before = rx_book[0].length.size();
  delivered_before = rx_book[0].delivered;
  fe[0].traffic = 1;

  // Ignore responses from the third frame on, so that the far end keeps a frame in its window and sends no DONE
  start = cycle;
  while (rx_book[0].length.size() < sent_before + 3 && cycle - start < 3000)
    @(posedge clk);
  fe[0].ignoring = 1;
  check(rx_book[0].length.size() == sent_before + 3,
        $sformatf("far end 0 started %0d frames, expected three with the credit of an empty ring", rx_book[0].length.size() - sent_before));

  start = cycle;
  while (credit_blocked_cycle[0] < 0 && cycle - start < 3000)
    @(posedge clk);
  blocked_cycle = credit_blocked_cycle[0];
  check(blocked_cycle >= 0, "lane 0 sent no CREDIT_BLOCKED with its ring full and its transport stalled");
  check(rx_book[0].delivered == delivered_before, "lane 0 delivered a frame while its transport was stalled");
  $display("[%0d] lane 0: CREDIT_BLOCKED at cycle %0d, far end %0d frames in its window, %0d RRDY so far",
           cycle, blocked_cycle, fe[0].window.size(), credit_rrdy_sent[0]);

  if (lane_done) begin
    phase("lane 0 disabled, it sends DONE and waits for the far end's");
    reg_write(lane_reg(0, LANE_CONTROL), 32'h0);
    start = cycle;
    while (!credit_done_sent[0] && cycle - start < 1000)
      @(posedge clk);
    check(credit_done_sent[0], "lane 0 sent no DONE after its disable");
  end

  phase($sformatf("transport raises lane 0 receive ready, the far end sends no DONE (%s)", where));
  rrdy_before = credit_rrdy_sent[0];
  closes_before = credit_closes[0];
  rx_lane_stall[0] = 0;
  wait_cycles(3000);
  $display("[%0d] lane 0: %0d frames delivered and %0d RRDY sent in the 3,000 cycles after the transport raised its ready",
           cycle, rx_book[0].delivered - delivered_before, credit_rrdy_sent[0] - rrdy_before);
  check(rx_book[0].delivered == delivered_before + 3,
        $sformatf("lane 0 delivered %0d of the three stored frames", rx_book[0].delivered - delivered_before));
  check(credit_closes[0] == closes_before && fe[0].state == ST_OPEN && fe[0].done_code == 0,
        $sformatf("the connection ended before the check %s, so it shows nothing", where));
  check(credit_late_rrdy[0] == 0, $sformatf("lane 0 sent %0d RRDY after its CREDIT_BLOCKED in the same connection (%s)",
        credit_late_rrdy[0], where));
  credit_late_rrdy[0] = 0;
  if (lane_done)
    reg_write(lane_reg(0, LANE_CONTROL), 32'h1);

  phase("far end 0 closes, and the next connection gets credit again");
  connections_before = fe[0].connections;
  rrdy_before = credit_rrdy_sent[0];
  far_end_set(0, FAR_END_CLOSE);
  start = cycle;
  while (!(fe[0].connections > connections_before && fe[0].state == ST_OPEN && fe[0].credit > 0) && cycle - start < 3000)
    @(posedge clk);
  check(fe[0].connections > connections_before, "lane 0 opened no new connection after the far end's CLOSE");
  check(credit_rrdy_sent[0] > rrdy_before, "lane 0 sent no RRDY in the connection after CREDIT_BLOCKED");
endtask

// Queue frames on every lane whose far end grants one RRDY at a time, with the credit timer at 20 ticks of
// 50 cycles: one RRDY every 600 cycles must keep the connection, and a longer gap must end it in time.
task automatic run_credit_timer_restart();
  localparam int TICK = 50;
  localparam int TICKS = 20;
  localparam int GAP = 600;
  localparam int FRAMES = 12;
  int start;
  int queued;
  int elapsed;
  int counted;
  int granted;
  bit waiting;
  int connections_before [4];
  int ended_before [4];
  int done_before [4];
  int first_done [4];
  int rrdy_cycle [4];
  int ignored_cycle [4];
  bring_up(4'b1111);
  set_timeouts(TICK - 1, TICKS, 40000);
  credit_watch = 1;

  phase("far ends grant no credit of their own, connections opened again without credit");
  for (int lane = 0; lane < 4; lane++) begin
    connections_before[lane] = fe[lane].connections;
    far_end_set(lane, FAR_END_NO_CREDIT);
    far_end_set(lane, FAR_END_CLOSE);
  end
  credit_wait_open(connections_before);
  for (int lane = 0; lane < 4; lane++) begin
    check(fe[lane].granted == 0 && fe[lane].rrdy_out == 0, $sformatf("far end %0d granted credit of its own", lane));
    reg_write(lane_reg(lane, TIMEOUTS), 32'h0);
  end

  phase($sformatf("%0d short frames queued on every lane, one RRDY every %0d cycles", FRAMES, GAP));
  for (int lane = 0; lane < 4; lane++) begin
    ended_before[lane] = fe[lane].frames_ended;
    done_before[lane] = credit_timeouts_sent[lane];
    connections_before[lane] = fe[lane].connections;
    tx_kind[lane] = KIND_SHORT;
    tx_budget[lane] = FRAMES;
    tx_traffic[lane] = 1;
  end
  queued = cycle;
  for (int lane = 0; lane < 4; lane++)
    first_done[lane] = -1;
  granted = 0;
  while (cycle - queued < (FRAMES + 1) * GAP) begin
    @(posedge clk);
    if (granted < FRAMES && cycle - queued >= (granted + 1) * GAP) begin
      granted++;
      for (int lane = 0; lane < 4; lane++)
        fe[lane].grant_extra++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (first_done[lane] < 0 && credit_timeouts_sent[lane] > done_before[lane])
        first_done[lane] = credit_timeout_cycle[lane];
    end
  end
  for (int lane = 0; lane < 4; lane++) begin
    $display("[%0d] lane %0d: %0d frames sent, %0d DONE_CREDIT_TIMEOUT", cycle, lane,
             fe[lane].frames_ended - ended_before[lane], credit_timeouts_sent[lane] - done_before[lane]);
    check(credit_timeouts_sent[lane] == done_before[lane],
          $sformatf("lane %0d sent DONE_CREDIT_TIMEOUT %0d cycles after its frames were queued, with an RRDY every %0d cycles",
                    lane, first_done[lane] - queued, GAP));
    check(fe[lane].frames_ended - ended_before[lane] == FRAMES,
          $sformatf("lane %0d sent %0d of its %0d frames", lane, fe[lane].frames_ended - ended_before[lane], FRAMES));
    check(fe[lane].connections == connections_before[lane] && fe[lane].state == ST_OPEN,
          $sformatf("lane %0d connection ended while an RRDY came every %0d cycles", lane, GAP));
    read_counter(lane, TIMEOUTS, counted);
    check(counted == 0, $sformatf("lane %0d TIMEOUTS reads %0d, expected 0", lane, counted));
  end

  // The credit timeout ends the connection, and an RRDY that follows it is ignored
  phase("three frames queued, one RRDY, then a gap longer than the timeout");
  for (int lane = 0; lane < 4; lane++) begin
    ended_before[lane] = fe[lane].frames_ended;
    done_before[lane] = credit_timeouts_sent[lane];
    connections_before[lane] = fe[lane].connections;
    rrdy_cycle[lane] = -1;
    ignored_cycle[lane] = -1;
    tx_budget[lane] = 3;
  end
  wait_cycles(200);
  for (int lane = 0; lane < 4; lane++)
    fe[lane].grant_extra++;
  start = cycle;
  waiting = 1;
  while (waiting && cycle - start < TICKS * TICK + 400) begin
    @(posedge clk);
    waiting = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rrdy_cycle[lane] < 0 && credit_rrdy_in_cycle[lane] > start)
        rrdy_cycle[lane] = credit_rrdy_in_cycle[lane];
      if (credit_timeouts_sent[lane] == done_before[lane])
        waiting = 1;
      else if (ignored_cycle[lane] < 0 && fe[lane].connections == connections_before[lane] && fe[lane].far_done) begin
        fe[lane].raw_words.push_back(RRDY);
        ignored_cycle[lane] = cycle;
      end
    end
  end
  for (int lane = 0; lane < 4; lane++) begin
    elapsed = credit_timeout_cycle[lane] - rrdy_cycle[lane];
    $display("[%0d] lane %0d: DONE_CREDIT_TIMEOUT %0d cycles after the RRDY, frames sent before it: %0d", cycle, lane,
             elapsed, fe[lane].frames_ended - ended_before[lane]);
    check(credit_timeouts_sent[lane] == done_before[lane] + 1,
          $sformatf("lane %0d sent no DONE_CREDIT_TIMEOUT within %0d cycles of its only RRDY", lane, TICKS * TICK + 400));
    check(elapsed >= (TICKS - 1) * TICK && elapsed <= TICKS * TICK + 30,
          $sformatf("lane %0d credit timeout %0d cycles after the RRDY, expected %0d to %0d", lane, elapsed,
                    (TICKS - 1) * TICK, TICKS * TICK + 30));
    check(fe[lane].frames_ended - ended_before[lane] == 1,
          $sformatf("lane %0d sent %0d frames before its credit timeout, expected the one with credit", lane,
                    fe[lane].frames_ended - ended_before[lane]));
  end

  phase("next connection: the two frames left wait afresh, one RRDY every 600 cycles");
  credit_wait_open(connections_before);
  for (int lane = 0; lane < 4; lane++) begin
    check(ignored_cycle[lane] >= 0 && credit_rrdy_in_cycle[lane] > ignored_cycle[lane] && credit_rrdy_in_cycle[lane] < credit_close_cycle[lane],
          $sformatf("far end %0d sent no RRDY between the lane's credit timeout and its CLOSE", lane));
    check(credit_starts_after_done[lane] == 0, $sformatf("lane %0d started %0d frames after its DONE in the same connection",
          lane, credit_starts_after_done[lane]));
    ended_before[lane] = fe[lane].frames_ended;
    done_before[lane] = credit_timeouts_sent[lane];
  end
  for (int grant = 0; grant < 2; grant++) begin
    wait_cycles(GAP);
    for (int lane = 0; lane < 4; lane++)
      fe[lane].grant_extra++;
  end
  wait_cycles(GAP);
  for (int lane = 0; lane < 4; lane++) begin
    check(credit_timeouts_sent[lane] == done_before[lane], $sformatf("lane %0d credit timeout in the connection after the timeout", lane));
    check(fe[lane].frames_ended - ended_before[lane] == 2,
          $sformatf("lane %0d sent %0d of the two frames left", lane, fe[lane].frames_ended - ended_before[lane]));
    read_counter(lane, TIMEOUTS, counted);
    check(counted == 1, $sformatf("lane %0d TIMEOUTS reads %0d, expected 1", lane, counted));
  end

  // An RRDY decoded in the cycle of the registered expiry must not both start the frame and end the connection
  for (int ticks = 100; ticks <= 101; ticks++) begin
    phase($sformatf("a tick every cycle and LANE_TIMEOUT %0d, one frame and one RRDY swept across the timeout", ticks));
    set_timeouts(0, ticks, 40000);
    fork
      credit_timeout_sweep(0, ticks);
      credit_timeout_sweep(1, ticks);
      credit_timeout_sweep(2, ticks);
      credit_timeout_sweep(3, ticks);
    join
  end
  for (int lane = 0; lane < 4; lane++)
    far_end_set(lane, FAR_END_NORMAL);
  traffic_drain(6000);
endtask

// Find when one frame times out with no RRDY, then move the RRDY through the cycles before it
task automatic credit_timeout_sweep(input int lane, input int ticks);
  int elapsed;
  int latest;
  int taken;
  int timed_out;
  credit_timeout_case(lane, ticks, -1, latest);
  check(latest > 0, $sformatf("lane %0d sent no DONE_CREDIT_TIMEOUT for a frame without credit", lane));
  taken = 0;
  timed_out = 0;
  for (int delay = latest - 24; delay <= latest + 2; delay++) begin
    credit_timeout_case(lane, ticks, delay, elapsed);
    if (elapsed < 0)
      taken++;
    else
      timed_out++;
  end
  $display("[%0d] lane %0d: timeout %0d cycles after the frame was queued, RRDY taken in %0d cases and ignored after the timeout in %0d",
           cycle, lane, latest, taken, timed_out);
  check(taken > 0 && timed_out > 0, $sformatf("lane %0d: the sweep did not cross the credit timeout", lane));
endtask

// Queue one frame and grant its RRDY after the given delay (none when negative). Give the time from the
// queueing to the first DONE_CREDIT_TIMEOUT, or -1 when the frame went without a timeout.
task automatic credit_timeout_case(input int lane, input int ticks, input int delay, output int elapsed);
  int start;
  int queued;
  int frames_before;
  int starts_before;
  int starts_at_done;
  int done_before;
  int connections_before;
  frames_before = tx_book[lane].length.size();
  starts_before = credit_starts[lane];
  done_before = credit_timeouts_sent[lane];
  connections_before = fe[lane].connections;
  tx_kind[lane] = KIND_SINGLE;
  tx_budget[lane] = 1;
  tx_traffic[lane] = 1;
  start = cycle;
  while (tx_book[lane].length.size() == frames_before && cycle - start < 200)
    @(posedge clk);
  queued = cycle;

  // Grant the RRDY at its delay and stop at the first timeout
  elapsed = -1;
  while (elapsed < 0 && cycle - queued < ticks + 200) begin
    if (cycle - queued == delay)
      fe[lane].grant_extra = 1;
    @(posedge clk);
    if (credit_timeouts_sent[lane] > done_before) begin
      elapsed = credit_timeout_cycle[lane] - queued;
      starts_at_done = credit_starts_at_timeout[lane];
    end
  end

  if (elapsed >= 0) begin
    check(starts_at_done == starts_before,
          $sformatf("lane %0d started its frame on the RRDY granted %0d cycles after queueing and still sent DONE_CREDIT_TIMEOUT %0d cycles after queueing",
                    lane, delay, elapsed));

    // Send the frame in the next connection with exactly one RRDY
    fe[lane].grant_extra = 0;
    start = cycle;
    while (!(fe[lane].connections > connections_before && fe[lane].state == ST_OPEN) && cycle - start < 1000)
      @(posedge clk);
    fe[lane].grant_extra = 1;
  end
  else
    check(credit_starts[lane] == starts_before + 1, $sformatf("lane %0d sent no frame and no DONE_CREDIT_TIMEOUT", lane));
  start = cycle;
  while (!(lane_quiet(lane) && fe[lane].state == ST_OPEN && fe[lane].grant_extra == 0) && cycle - start < 1000)
    @(posedge clk);
  wait_cycles(20);
  check(lane_quiet(lane) && fe[lane].state == ST_OPEN && fe[lane].granted == 0 && fe[lane].grant_extra == 0,
        $sformatf("lane %0d not back to an open connection without credit after the case with delay %0d", lane, delay));
  check(credit_timeouts_sent[lane] <= done_before + 1, $sformatf("lane %0d timed out again after the case with delay %0d", lane, delay));
endtask

// Wait until every far end has opened a connection after the given counts and sent its open burst
task automatic credit_wait_open(input int connections_before [4]);
  int start;
  bit waiting;
  start = cycle;
  waiting = 1;
  while (waiting && cycle - start < 4000) begin
    @(posedge clk);
    waiting = 0;
    for (int lane = 0; lane < 4; lane++)
      if (!(fe[lane].connections > connections_before[lane] && fe[lane].state == ST_OPEN && fe[lane].burst == 0))
        waiting = 1;
  end
  for (int lane = 0; lane < 4; lane++)
    check(fe[lane].connections > connections_before[lane] && fe[lane].state == ST_OPEN,
          $sformatf("lane %0d opened no new connection within 4,000 cycles", lane));
  wait_cycles(100);
endtask
