// Runs for the spine: FLUSH of a lane whose frame is being delivered, and the transmit rate at the transport port

// Port 0 transport for lane 0 that reads tx_lane_ready at the port
// It drives the port on the falling edge, over the values of the bench's own driver, and keeps the bench's books.
bit rate_on;
int rate_frames;
int rate_gap;
int rate_late;
int rate_low;
int rate_taken;
int rate_first;
int rate_last;
int rate_falls;
int rate_late_taken;
bit rate_ready_last;

always @(negedge clk) begin
  bit offer;
  if (rate_on) begin
    rate_low = tp0_tx_lane_ready[0] ? 0 : rate_low + 1;
    offer = (tx_in_frame[0] || rate_frames > 0) && cycle % rate_gap == 0 && rate_low <= rate_late;

    // Open the next frame in the transmit book
    if (offer && !tx_in_frame[0]) begin
      tx_in_frame[0] = 1;
      tx_seq[0] = tx_book[0].next_new();
      tx_len[0] = MAX_PAYLOAD;
      tx_pos[0] = 0;
      rate_frames--;
    end

    if (offer) begin
      tp_tx_valid[0] = 1'b1;
      tp_tx_data[0] = {tx_pos[0] + 1 < tx_len[0] ? tx_book[0].dword(tx_seq[0], tx_pos[0] + 1) : 32'h0,
                       tx_book[0].dword(tx_seq[0], tx_pos[0])};
      tp_tx_lane[0] = 1'b0;
      tp_tx_sof[0] = tx_pos[0] == 0;
      tp_tx_eof[0] = tx_pos[0] + 2 >= tx_len[0];
      tp_tx_last[0] = tx_pos[0] + 1 == tx_len[0];
    end
    else begin
      tp_tx_valid[0] = 1'b0;
      tp_tx_sof[0] = 1'b0;
      tp_tx_eof[0] = 1'b0;
      tp_tx_last[0] = 1'b0;
    end
  end
end

// Record the beats that lane 0 takes and the falls of its ready
always @(posedge clk) begin
  if (rate_on && tp0_tx_valid && tp0_tx_ready && !tp0_tx_lane) begin
    if (rate_taken == 0)
      rate_first = cycle;
    rate_last = cycle;
    rate_taken++;
    if (!tp0_tx_lane_ready[0])
      rate_late_taken++;
  end
  if (rate_on && rate_taken > 0 && rate_ready_last && !tp0_tx_lane_ready[0])
    rate_falls++;
  rate_ready_last = tp0_tx_lane_ready[0];
end

// A maximum frame enters the replay buffer in 263 cycles, a dword a cycle and its CRC
// The measure runs from the first beat taken to the last. A transport that offers every other cycle can lose a whole
// slot of two cycles to the lane's one-cycle pause at a CRC, so one slot is allowed on top.
localparam int FRAME_CYCLES = 263;
localparam int GRID_SLOT = 2;

// Offer maximum frames to lane 0 without credit, then release them and check them at the far end
task automatic rate_case(input string label, input int frames, input int gap, input int late);
  int start;
  int span;
  int frames_before;
  int delivered_before;
  int dropped;
  int connections_before;
  int beats;
  int bound;
  bring_up(4'b0001);

  // Open a new connection without credit, which starts at zero
  far_end_set(0, FAR_END_NO_CREDIT);
  connections_before = fe[0].connections;
  far_end_set(0, FAR_END_CLOSE);
  start = cycle;
  while (!(fe[0].connections > connections_before && fe[0].state == ST_OPEN) && cycle - start < 3000)
    @(posedge clk);
  wait_cycles(100);
  check(fe[0].state == ST_OPEN && fe[0].granted == 0 && fe[0].rrdy_out == 0, "far end 0 has no connection without credit");

  phase(label);
  frames_before = tx_book[0].length.size();
  delivered_before = tx_book[0].delivered;
  beats = frames * MAX_PAYLOAD / 2;
  bound = frames * FRAME_CYCLES + GRID_SLOT;
  rate_frames = frames;
  rate_gap = gap;
  rate_late = late;
  rate_low = 0;
  rate_taken = 0;
  rate_late_taken = 0;
  rate_falls = 0;
  rate_on = 1;
  start = cycle;
  while (rate_taken < beats && cycle - start < 4000)
    @(posedge clk);
  @(posedge clk);
  rate_on = 0;
  span = rate_last - rate_first + 1;
  $display("[%0d] lane 0 took %0d beats over %0d cycles (%0.3f dwords a cycle), ready fell %0d times, %0d beats taken while it was low",
           cycle, rate_taken, span, real'(2 * rate_taken) / real'(span), rate_falls, rate_late_taken);
  check(rate_taken == beats, $sformatf("lane 0 took %0d of the %0d beats", rate_taken, beats));
  check(span <= bound, $sformatf("lane 0 took %0d maximum frames in %0d cycles, expected at most %0d", frames, span, bound));
  if (late == 0)
    check(rate_late_taken == 0, "a beat was offered with the ready low");
  else
    check(rate_late_taken > 0 && rate_late_taken <= late * rate_falls,
          $sformatf("%0d beats taken with the ready low in %0d falls", rate_late_taken, rate_falls));

  // Release the frames and check them at the far end
  far_end_set(0, FAR_END_NORMAL);
  start = cycle;
  while (tx_book[0].next_seq < frames_before + frames && cycle - start < 6000)
    @(posedge clk);
  check(tx_book[0].delivered - delivered_before == frames,
        $sformatf("far end 0 received %0d of the %0d frames", tx_book[0].delivered - delivered_before, frames));
  read_counter(0, DROPPED_BEATS, dropped);
  check(dropped == 0, $sformatf("lane 0 DROPPED_BEATS reads %0d", dropped));
endtask

// Poll LANE_STATUS until the state is reached
task automatic wait_status_state(input int lane, input int state, input int limit, input string when);
  int value;
  int start;
  start = cycle;
  lane_state(lane, value);
  while (value != state && cycle - start < limit)
    lane_state(lane, value);
  check(value == state, $sformatf("lane %0d LANE_STATUS.STATE is %0d %s, expected %0d", lane, value, when, state));
endtask

task automatic expect_flush_taken(input string when);
  logic [31:0] status;
  reg_read(MAP_STATUS, status);
  check(!status[3], $sformatf("FLUSH refused %s", when));
  if (status[3])
    reg_write(MAP_STATUS, STATUS_FLUSH_REFUSED);
endtask

// Send frames of the given lengths to lane 1 into a stalled transport, then disable and close the lane
task automatic store_and_close(input int lengths[$], input string what);
  int acks_before;
  int first;
  int start;
  phase($sformatf("far end sends %s into a stalled transport, then lane 1 is disabled", what));
  rx_lane_stall[1] = 1;
  wait_cycles(20);
  acks_before = fe[1].acks_received;
  first = rx_book[1].length.size();
  fe[1].length_plan = lengths;
  fe[1].traffic = 1;
  start = cycle;
  while (fe[1].length_plan.size() > 0 && cycle - start < 4000)
    @(posedge clk);
  fe[1].traffic = 0;
  while (fe[1].acks_received < acks_before + lengths.size() && cycle - start < 4000)
    @(posedge clk);
  check(fe[1].acks_received == acks_before + lengths.size(),
        $sformatf("lane 1 answered %0d of %0d frames with ACK", fe[1].acks_received - acks_before, lengths.size()));
  check(rx_book[1].length.size() == first + lengths.size(), "far end 1 sent more frames than planned");
  reg_write(lane_reg(1, LANE_CONTROL), 32'h0);
  wait_status_state(1, ST_CLOSED, 3000, "after the disable");
endtask

// Let the transport take the start of the oldest stored frame and stall again
task automatic take_frame_start(output int seq);
  int start;
  int taken;
  rx_lane_stall[1] = 0;
  start = cycle;
  while (!(rx_in_frame[1] && rx_words[1].size() >= 62) && cycle - start < 1000)
    @(posedge clk);
  rx_lane_stall[1] = 1;
  wait_cycles(20);
  taken = rx_words[1].size();
  seq = rx_book[1].next_seq;
  $display("[%0d] transport took %0d dwords of frame %0d", cycle, taken, seq);
  check(rx_in_frame[1] && taken >= 62 && taken < MAX_PAYLOAD, $sformatf("frame %0d not open on the transport (%0d dwords taken)", seq, taken));
endtask

// Resume the transport and expect the open frame to end whole
task automatic finish_open_frame(input int seq);
  int start;
  rx_lane_stall[1] = 0;
  start = cycle;
  while (rx_in_frame[1] && cycle - start < 2000)
    @(posedge clk);
  check(!rx_in_frame[1], $sformatf("frame %0d still open on the transport %0d cycles after it resumed, %0d dwords taken",
                                   seq, cycle - start, rx_words[1].size()));
  check(rx_book[1].next_seq == seq + 1, $sformatf("frame %0d not delivered whole after the FLUSH", seq));
  $display("[%0d] frame %0d ended on the transport %0d cycles after it resumed", cycle, seq, cycle - start);
endtask

// Enable lane 1 and expect later frames to arrive whole
task automatic receive_after_flush(input string when);
  int start;
  int first;
  reg_write(lane_reg(1, LANE_CONTROL), 32'h1);
  wait_state(1, ST_OPEN, 3000, $sformatf("connection %s", when));
  first = rx_book[1].length.size();
  fe[1].length_plan = '{3, MAX_PAYLOAD, 40, 1};
  fe[1].traffic = 1;
  start = cycle;
  while (fe[1].length_plan.size() > 0 && cycle - start < 3000)
    @(posedge clk);
  fe[1].traffic = 0;
  start = cycle;
  while (rx_book[1].next_seq < first + 4 && cycle - start < 4000)
    @(posedge clk);
  check(rx_book[1].next_seq == first + 4, $sformatf("lane 1 delivered up to frame %0d %s, expected %0d", rx_book[1].next_seq - 1, when, first + 3));
endtask

// FLUSH of lane 1 with a received frame open on the transport, alone and with ENABLE, at random points of a
// delivery, and while the transport sends a frame to the lane
task automatic run_flush_open_frame();
  logic [31:0] data;
  int start;
  int seq;
  int lengths[$];
  int first;
  int cut_deliveries;
  int delivered;
  int position_before;
  int position_after;
  int dropped_before;
  int dropped;
  int rest_most;
  int rest_least;
  bring_up(4'b0010);

  store_and_close('{MAX_PAYLOAD, MAX_PAYLOAD}, "two maximum frames");
  take_frame_start(seq);
  phase("FLUSH of lane 1 with its frame open on the transport");
  reg_write(lane_reg(1, LANE_CONTROL), 32'h2);
  expect_flush_taken("with a received frame open");
  wait_cycles(ENABLE_SETTLE);
  rx_book[1].fate[seq] = FATE_ARRIVE;
  rx_book[1].fate[seq + 1] = FATE_LOST;
  finish_open_frame(seq);
  wait_cycles(100);
  reg_read(lane_reg(1, LANE_STATUS), data);
  check(data[2:0] == 3'(ST_CLOSED) && data[4], $sformatf("lane 1 LANE_STATUS %08h after the FLUSH, expected CLOSED and IDLE", data));
  receive_after_flush("after the FLUSH");

  store_and_close('{MAX_PAYLOAD, MAX_PAYLOAD}, "two maximum frames");
  take_frame_start(seq);
  phase("FLUSH and ENABLE in one write with the frame open: the lane stays closed until the frame has ended");
  reg_write(lane_reg(1, LANE_CONTROL), 32'h3);
  expect_flush_taken("with ENABLE and a received frame open");
  wait_cycles(ENABLE_SETTLE);
  rx_book[1].fate[seq] = FATE_ARRIVE;
  rx_book[1].fate[seq + 1] = FATE_LOST;
  wait_cycles(400);
  reg_read(lane_reg(1, LANE_STATUS), data);
  check(data[2:0] == 3'(ST_CLOSED), $sformatf("lane 1 LANE_STATUS %08h while its flush waits, expected CLOSED", data));
  check(fe[1].state == ST_OPENING, "far end 1 opened while the flush of its lane waits");
  finish_open_frame(seq);
  wait_state(1, ST_OPEN, 3000, "connection once the flush has ended");
  reg_write(lane_reg(1, LANE_CONTROL), 32'h0);
  wait_status_state(1, ST_CLOSED, 3000, "after the disable");
  receive_after_flush("after FLUSH and ENABLE");

  phase("FLUSH at random points while short frames are delivered");
  for (int trial = 0; trial < 12; trial++) begin
    lengths.delete();
    for (int index = 0; index < 10; index++)
      lengths.push_back(1 + int'($urandom % 12));
    store_and_close(lengths, "ten short frames");
    first = rx_book[1].length.size() - 10;
    rx_ready_percent[0] = 20;
    rx_lane_stall[1] = 0;
    wait_cycles(int'($urandom % 20));
    reg_write(lane_reg(1, LANE_CONTROL), 32'h2);
    expect_flush_taken("while frames are delivered");
    if (rx_in_frame[1]) begin
      seq = int'(rx_words[1][0][23:0]);
      rx_book[1].fate[seq] = FATE_ARRIVE;
    end
    wait_cycles(300);
    check(!rx_in_frame[1], $sformatf("trial %0d: a frame of lane 1 is still open on the transport after the FLUSH", trial));
    delivered = rx_book[1].next_seq > first ? rx_book[1].next_seq - first : 0;
    if (delivered > 0 && delivered < 10)
      cut_deliveries++;
    $display("[%0d] trial %0d: %0d of the ten frames delivered", cycle, trial, delivered);
    rx_ready_percent[0] = 100;
    reg_write(lane_reg(1, LANE_CONTROL), 32'h1);
    wait_state(1, ST_OPEN, 3000, "connection after the FLUSH");
  end
  $display("[%0d] %0d of 12 flushes landed while the frames were delivered", cycle, cut_deliveries);
  check(cut_deliveries >= 6, "too few flushes landed while the frames were delivered");
  receive_after_flush("after the random flushes");
  traffic_drain(6000);

  phase("FLUSH while the transport sends a frame to the disabled lane");
  tx_kind[1] = KIND_MAXIMUM;
  tx_gap[1] = 8;
  tx_budget[1] = 1;
  tx_traffic[1] = 1;
  start = cycle;
  while (!(tx_in_frame[1] && tx_pos[1] >= 40) && cycle - start < 2000)
    @(posedge clk);
  seq = tx_seq[1];
  reg_write(lane_reg(1, LANE_CONTROL), 32'h0);
  wait_status_state(1, ST_CLOSED, 3000, "after the disable");
  check(tx_in_frame[1], $sformatf("frame %0d for lane 1 ended before the FLUSH", seq));
  read_counter(1, DROPPED_BEATS, dropped_before);
  position_before = tx_pos[1];
  reg_write(lane_reg(1, LANE_CONTROL), 32'h2);
  position_after = tx_pos[1];
  expect_flush_taken("with a transmit frame in progress");
  tx_book[1].fate[seq] = FATE_LOST;
  start = cycle;
  while (tx_in_frame[1] && cycle - start < 2000)
    @(posedge clk);
  read_counter(1, DROPPED_BEATS, dropped);
  dropped -= dropped_before;
  rest_most = (MAX_PAYLOAD - position_before) / 2;
  rest_least = (MAX_PAYLOAD - position_after) / 2;
  $display("[%0d] frame %0d: %0d beats counted in DROPPED_BEATS, %0d to %0d beats offered after the FLUSH", cycle, seq, dropped, rest_least, rest_most);
  check(dropped >= rest_least && dropped <= rest_most,
        $sformatf("lane 1 DROPPED_BEATS counts %0d beats of frame %0d, expected %0d to %0d", dropped, seq, rest_least, rest_most));

  phase("lane 1 enabled again sends later frames, never the flushed one");
  tx_gap[1] = 0;
  tx_budget[1] = 3;
  reg_write(lane_reg(1, LANE_CONTROL), 32'h1);
  wait_state(1, ST_OPEN, 3000, "connection after the FLUSH of a transmit frame");
  start = cycle;
  while (tx_budget[1] > 0 && cycle - start < 3000)
    @(posedge clk);
  traffic_drain(6000);
  tx_budget[1] = -1;
  check(tx_book[1].next_seq == seq + 4, $sformatf("far end 1 received up to frame %0d, expected %0d", tx_book[1].next_seq - 1, seq + 3));
endtask

task automatic run_tx_rate();
  rate_case("two maximum frames for lane 0, a beat every other cycle while its ready is high", 2, 2, 0);
  rate_case("two maximum frames for lane 0, a beat every cycle while its ready is high", 2, 1, 0);
  rate_case("two maximum frames for lane 0, a beat every cycle and in the first two cycles of each fall", 2, 1, 2);
  rate_case("three maximum frames for lane 0, a beat every other cycle while its ready is high", 3, 2, 0);
endtask

// Let the transport give lane 1 short frames and then a maximum frame, until its ready holds a frame back
task automatic give_frames_during_flush(input int shorts, input string when);
  int start;
  int low;
  tx_gap[1] = 0;
  tx_kind[1] = KIND_SHORT;
  tx_budget[1] = shorts;
  tx_traffic[1] = 1;
  low = 0;
  start = cycle;
  while (low < 100 && cycle - start < 1000) begin
    @(posedge clk);
    low = tx_in_frame[1] && !tp0_tx_lane_ready[1] ? low + 1 : 0;
    if (tx_budget[1] == 0 && !tx_in_frame[1] && tx_kind[1] == KIND_SHORT) begin
      tx_kind[1] = KIND_MAXIMUM;
      tx_budget[1] = 1;
    end
  end
  $display("[%0d] transport gave lane 1 %0d frames %s and holds frame %0d at dword %0d, lane ready low for %0d cycles",
           cycle, tx_book[1].length.size(), when, tx_seq[1], tx_pos[1], low);
endtask

// Expect lane 1 closed with nothing dropped while its flush waits
task automatic expect_flush_waiting(input int dropped_before, input string when);
  logic [31:0] data;
  int dropped;
  reg_read(lane_reg(1, LANE_STATUS), data);
  check(data[2:0] == 3'(ST_CLOSED), $sformatf("lane 1 LANE_STATUS %08h %s, expected CLOSED", data, when));
  check(fe[1].state == ST_OPENING, $sformatf("far end 1 opened %s", when));
  read_counter(1, DROPPED_BEATS, dropped);
  check(dropped == dropped_before, $sformatf("lane 1 DROPPED_BEATS went from %0d to %0d %s", dropped_before, dropped, when));
endtask

// Expect every frame from the given one on to reach far end 1 once the lane has opened
task automatic expect_frames_sent(input int first, input int dropped_before, input string when);
  int start;
  int dropped;
  wait_state(1, ST_OPEN, 3000, $sformatf("connection %s", when));
  start = cycle;
  while ((tx_in_frame[1] || tx_book[1].next_seq < tx_book[1].length.size()) && cycle - start < 4000)
    @(posedge clk);
  check(tx_book[1].next_seq == tx_book[1].length.size() && tx_book[1].length.size() > first,
        $sformatf("far end 1 received up to frame %0d %s, expected %0d", tx_book[1].next_seq - 1, when, tx_book[1].length.size() - 1));
  read_counter(1, DROPPED_BEATS, dropped);
  check(dropped == dropped_before, $sformatf("lane 1 DROPPED_BEATS went from %0d to %0d %s", dropped_before, dropped, when));
  $display("[%0d] far end 1 received frames %0d to %0d %s", cycle, first, tx_book[1].next_seq - 1, when);
endtask

// One random round on lane 1: traffic both ways, a disable, a FLUSH that may wait for a received frame, and a
// re-enable in the same write or later, with the transport still giving frames
task automatic flush_wait_round(input int round, inout int waited);
  int start;
  int first;
  int given;
  bit open;
  bit separate;
  string form;
  wait_cycles(100 + int'($urandom % 200));
  rx_lane_stall[1] = 1;
  wait_cycles(150 + int'($urandom % 200));
  reg_write(lane_reg(1, LANE_CONTROL), 32'h0);
  wait_status_state(1, ST_CLOSED, 3000, "after the disable");

  // Open a received frame on the transport
  rx_lane_stall[1] = 0;
  start = cycle;
  while (!(rx_in_frame[1] && rx_words[1].size() >= 8) && cycle - start < 300)
    @(posedge clk);
  rx_lane_stall[1] = 1;
  wait_cycles(4);
  open = rx_in_frame[1];

  // Pause the transport over the writes, because a frame that starts within ENABLE_SETTLE of one may go either way
  tx_traffic[1] = 0;
  separate = $urandom % 2;
  form = "FLUSH and ENABLE";
  if (separate)
    form = "FLUSH, then ENABLE,";
  reg_write(lane_reg(1, LANE_CONTROL), separate ? 32'h2 : 32'h3);
  expect_flush_taken("in a random round");
  if (separate) begin
    wait_cycles(int'($urandom % 200));
    reg_write(lane_reg(1, LANE_CONTROL), 32'h1);
  end
  wait_cycles(ENABLE_SETTLE);
  first = tx_book[1].length.size();
  tx_gap[1] = int'($urandom % 6);
  tx_traffic[1] = 1;
  wait_cycles(int'($urandom % 400));
  given = 0;
  for (int seq = first; seq < tx_book[1].length.size(); seq++)
    if (tx_book[1].fate[seq] == FATE_ARRIVE)
      given++;
  if (open && rx_in_frame[1] && given > 0)
    waited++;
  $display("[%0d] round %0d: %s with a received frame open %0d, %0d frames given with ENABLE set meanwhile",
           cycle, round, form, open, given);
  rx_lane_stall[1] = 0;
  wait_state(1, ST_OPEN, 3000, "connection after the FLUSH");
  wait_cycles(200 + int'($urandom % 300));
endtask

// Frames given to a lane while its FLUSH waits for a received frame, with ENABLE set in the same write or after it
task automatic run_flush_wait_enable();
  int seq;
  int first;
  int dropped_before;
  int waited;
  int seeds[3] = '{11, 23, 37};
  bring_up(4'b0010);

  store_and_close('{MAX_PAYLOAD, MAX_PAYLOAD}, "two maximum frames");
  take_frame_start(seq);
  phase("ENABLE and FLUSH in one write with a received frame open, then frames from the transport");
  read_counter(1, DROPPED_BEATS, dropped_before);
  reg_write(lane_reg(1, LANE_CONTROL), 32'h3);
  expect_flush_taken("with ENABLE and a received frame open");
  wait_cycles(ENABLE_SETTLE);
  rx_book[1].fate[seq] = FATE_ARRIVE;
  rx_book[1].fate[seq + 1] = FATE_LOST;
  first = tx_book[1].length.size();
  give_frames_during_flush(3, "while the flush waits");
  expect_flush_waiting(dropped_before, "while the flush waits");
  finish_open_frame(seq);
  expect_frames_sent(first, dropped_before, "after FLUSH and ENABLE");
  traffic_drain(6000);

  store_and_close('{MAX_PAYLOAD, MAX_PAYLOAD}, "two maximum frames");
  take_frame_start(seq);
  phase("FLUSH and then ENABLE with a received frame open, then frames from the transport");
  read_counter(1, DROPPED_BEATS, dropped_before);
  reg_write(lane_reg(1, LANE_CONTROL), 32'h2);
  expect_flush_taken("with a received frame open");
  reg_write(lane_reg(1, LANE_CONTROL), 32'h1);
  wait_cycles(ENABLE_SETTLE);
  rx_book[1].fate[seq] = FATE_ARRIVE;
  rx_book[1].fate[seq + 1] = FATE_LOST;
  first = tx_book[1].length.size();
  give_frames_during_flush(4, "after FLUSH and then ENABLE");
  expect_flush_waiting(dropped_before, "after FLUSH and then ENABLE");
  finish_open_frame(seq);
  expect_frames_sent(first, dropped_before, "after FLUSH and then ENABLE");
  traffic_drain(6000);

  phase("random rounds of traffic, flushes and re-enables");
  waited = 0;
  foreach (seeds[index]) begin
    void'($urandom(seeds[index]));
    tx_kind[1] = KIND_SHORT;
    tx_gap[1] = int'($urandom % 6);
    tx_budget[1] = -1;
    tx_traffic[1] = 1;
    fe[1].kind = KIND_RANDOM;
    fe[1].traffic = 1;
    for (int round = 0; round < 3; round++)
      flush_wait_round(3 * index + round, waited);
    traffic_drain(6000);
  end
  $display("[%0d] %0d of 9 flushes waited for a received frame while the transport gave frames", cycle, waited);
  check(waited >= 5, "too few flushes waited while the transport gave frames");
endtask
