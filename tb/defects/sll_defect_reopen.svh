// Repeated reopening, at the link-delay bound and after a disable

localparam int REPEATED_DELAY_BOUND = 400;
localparam int REPEATED_MIXED = 8;
localparam int REPEATED_AT_BOUND = 3;
localparam int REPEATED_RESETS = 2;
localparam int REPEATED_DISABLES = 3;
localparam int REPEATED_FILL_DROPS = 3;
localparam int REPEATED_MOST_DROPS = 4;

// Stop the lane's transport at a frame boundary, since a disabled lane drops the frames it is given
task automatic cross_pause_traffic(input int lane);
  tx_traffic[lane] = 0;
  while (tx_in_frame[lane])
    @(posedge clk);
endtask

// Wait for the lane's first OPEN after its link came back, then for the far end to open on it
task automatic cross_wait_opening(input int lane, input int limit, input string when);
  int start;
  start = cross_now;
  @(posedge clk);
  while (!(phy_tx_ready[lane] && phy_tx_prim[lane] && phy_tx_dword[lane] == OPEN
           && cross_now - cross_link_low_at[lane] > REOPEN_LINK_SETTLE)
         && cross_now - start < limit)
    @(posedge clk);
  if (cross_now - start >= limit)
    reopen_error($sformatf("lane %0d sent no OPEN within %0d cycles %s", lane, limit, when));
endtask

// Drop a lane's link, and while it is OPENING again clear its ENABLE soon after the far end has
// opened on its fill, then set ENABLE again
task automatic cross_disable_in_opening(input int lane, input int after, input int closed, input string when);
  cross_drop_after_open(lane, 10, 4, when);
  cross_wait_opening(lane, reopen_bound(cross_delay), "after its link came back");
  wait_cycles(cross_delay + after);
  if (reopen_trace)
    $display("[%0d] lane %0d disabled while OPENING, for %0d cycles", cycle, lane, closed);
  cross_pause_traffic(lane);
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
  wait_cycles(closed);
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
  tx_traffic[lane] = 1;
endtask

// Close the lane by a disable and let the far end wait in OPENING. Then enable the lane and drop
// its link some cycles after its first OPEN, so that the far end opens on that OPEN and its burst
// arrives two link delays after it.
task automatic cross_drop_in_fill(input int lane, input int offset, input int length);
  int start;
  int state;
  int fills;
  cross_wait_open(0, 1, reopen_bound(cross_delay), "after both links came back");
  cross_wait_open(2, 1, reopen_bound(cross_delay), "after both links came back");
  wait_cycles(REOPEN_WARM_UP);

  cross_pause_traffic(lane);
  reg_write(lane_reg(lane, LANE_CONTROL), 32'h0);
  start = cycle;
  do begin
    wait_cycles(50);
    lane_state(lane, state);
  end while (state != ST_CLOSED && cycle - start < reopen_bound(cross_delay));
  if (state != ST_CLOSED)
    reopen_error($sformatf("lane %0d not CLOSED within %0d cycles of its disable", lane, reopen_bound(cross_delay)));
  wait_cycles(3 * cross_delay);

  // Watch for the first OPEN while the enable is written
  fills = cross_fills[lane];
  fork
    reg_write(lane_reg(lane, LANE_CONTROL), 32'h1);
    begin
      start = cycle;
      while (cross_fills[lane] == fills && cycle - start < reopen_bound(cross_delay))
        @(posedge clk);
      if (cross_fills[lane] == fills)
        reopen_error($sformatf("lane %0d sent no OPEN within %0d cycles of its enable", lane, reopen_bound(cross_delay)));
      wait_cycles(offset);
      cross_link_down(4'b0001 << lane, length);
    end
  join
  tx_traffic[lane] = 1;
endtask

task automatic run_reopen_repeated();
  int only;
  int failed;
  int cases;
  int number;
  int delay;
  int drops;
  int lanes [REPEATED_MOST_DROPS];
  int offsets [REPEATED_MOST_DROPS];
  int lengths [REPEATED_MOST_DROPS];
  int lane;
  int offset;
  int first;
  int after;
  int closed;
  string description;
  reopen_trace = $test$plusargs("trace");
  if (!$value$plusargs("reopen_case=%d", only))
    only = 0;
  random_state = 32'h3C61_92D4;
  failed = 0;
  cases = 0;
  number = 0;

  // Drops of either link soon after that lane's open burst: the reported case, mixed links, then links at the bound
  for (int index = 0; index < 1 + REPEATED_MIXED + REPEATED_AT_BOUND; index++) begin
    number++;
    if (index == 0) begin
      delay = 113;
      drops = 4;
      lanes = '{0, 2, 2, 0};
      offsets = '{60, 90, 30, 18};
      lengths = '{20, 5, 35, 50};
    end
    else begin
      delay = index <= REPEATED_MIXED ? random_range(110, 150) : REPEATED_DELAY_BOUND;
      drops = random_range(2, REPEATED_MOST_DROPS);
      for (int drop = 0; drop < REPEATED_MOST_DROPS; drop++) begin
        lanes[drop] = random_range(0, 1) * 2;
        offsets[drop] = random_range(0, delay);
        lengths[drop] = random_range(1, 60);
      end
    end
    description = $sformatf("link %0d cycles, %0d drops", delay, drops);
    for (int drop = 0; drop < drops; drop++)
      description = {description, $sformatf(", lane %0d down %0d cycles from %0d cycles after its open burst",
                                            lanes[drop], lengths[drop], offsets[drop])};
    if (only == 0 || only == number) begin
      reopen_start(number, description, delay);
      for (int drop = 0; drop < drops; drop++)
        cross_drop_after_open(lanes[drop], offsets[drop], lengths[drop], $sformatf("before drop %0d", drop + 1));
      reopen_finish(number, description, cross_now);
      cases++;
      failed += reopen_case_errors > 0;
    end
  end

  // Block resets soon after a lane's open burst, on links at the bound
  for (int index = 0; index < REPEATED_RESETS; index++) begin
    number++;
    lane = random_range(0, 1) * 2;
    offset = random_range(0, 2 * REPEATED_DELAY_BOUND);
    first = random_range(0, 1) * 2;
    description = $sformatf("link %0d cycles, block reset %0d cycles after lane %0d's open burst, lane %0d enabled first",
                            REPEATED_DELAY_BOUND, offset, lane, first);
    if (only == 0 || only == number) begin
      reopen_start(number, description, REPEATED_DELAY_BOUND);
      reopen_reset_after_open(lane, offset, first, "after both links came back");
      reopen_finish(number, description, cross_now);
      cases++;
      failed += reopen_case_errors > 0;
    end
  end

  // ENABLE cleared while OPENING, after the far end has opened on the lane's fill
  for (int index = 0; index < REPEATED_DISABLES; index++) begin
    number++;
    delay = index == 0 ? 113 : random_range(110, REPEATED_DELAY_BOUND);
    lane = random_range(0, 1) * 2;
    after = random_range(10, delay / 2);
    closed = random_range(20, delay);
    description = $sformatf("link %0d cycles, lane %0d disabled %0d cycles after its OPENs reached the far end, for %0d cycles",
                            delay, lane, after, closed);
    if (only == 0 || only == number) begin
      reopen_start(number, description, delay);
      cross_disable_in_opening(lane, after, closed, "after both links came back");
      reopen_finish(number, description, cross_now);
      cases++;
      failed += reopen_case_errors > 0;
    end
  end
  // A link drop in the lane's OPEN fill, after the far end has opened on its first OPEN
  for (int index = 0; index < REPEATED_FILL_DROPS; index++) begin
    number++;
    lane = random_range(0, 1) * 2;
    offset = random_range(0, 8);
    closed = random_range(1, 4);
    description = $sformatf("link %0d cycles, lane %0d down %0d cycles from %0d cycles after its first OPEN, with the far end OPENING",
                            REPEATED_DELAY_BOUND, lane, closed, offset);
    if (only == 0 || only == number) begin
      reopen_start(number, description, REPEATED_DELAY_BOUND);
      cross_drop_in_fill(lane, offset, closed);
      reopen_finish(number, description, cross_now);
      cases++;
      failed += reopen_case_errors > 0;
    end
  end
  phase($sformatf("%0d of %0d cases failed", failed, cases));
endtask
