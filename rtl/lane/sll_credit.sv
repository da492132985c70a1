// Credit and connection control

module sll_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        tick,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_timeout,
  input  logic        cfg_flush,
  input  logic        link_up,
  input  logic        bist_sel,

  input  logic        rx_open,
  input  logic        rx_close,
  input  logic        rx_done,
  input  logic        rx_rrdy,
  input  logic        rx_credit_blocked,
  input  logic        rx_other,

  input  logic        window_empty,
  input  logic        window_timeout,
  input  logic        link_busy,
  input  logic        frame_waiting,
  input  logic        start,

  input  logic        sent_burst,
  input  logic        sent_rrdy,
  input  logic        sent_credit_blocked,
  input  logic        sent_done,
  input  logic        sent_close,

  input  logic        rx_reserved,
  input  logic [2:0]  rx_room,
  input  logic        rx_room_now,
  input  logic        rx_frame_begin,
  input  logic        rx_delivered,
  output logic        rx_granted,

  output logic [2:0]  state,
  output logic [1:0]  credit,
  output logic        credit_available,
  output logic        frames_allowed,
  output logic        replay_allowed,
  output logic        response_enable,
  output logic        accept_frames,
  output logic        connected,
  output logic        fill_open,
  output logic        send_burst,
  output logic        send_rrdy,
  output logic        send_credit_blocked,
  output logic        send_done,
  output logic [1:0]  done_code,
  output logic        send_close,
  output logic        connection_start,
  output logic        abort,
  output logic        timeout_event
);

  localparam logic [2:0] CLOSED     = 3'd0;
  localparam logic [2:0] OPENING    = 3'd1;
  localparam logic [2:0] OPEN       = 3'd2;
  localparam logic [2:0] DONE_SENT  = 3'd3;
  localparam logic [2:0] CLOSE_SENT = 3'd4;

  localparam logic [1:0] DONE_NORMAL          = 2'd0;
  localparam logic [1:0] DONE_ACK_NAK_TIMEOUT = 2'd1;
  localparam logic [1:0] DONE_CREDIT_TIMEOUT  = 2'd2;

  // Two link delays of 400 cycles, plus the far end's decode, open burst and transmit pipeline
  localparam logic [9:0] QUIET_CYCLES = 10'd848;

  logic [2:0]  state_next;
  logic [2:0]  burst_left;
  logic        far_done;
  logic        far_blocked;
  logic        timeout_pending;
  logic        timeout_ignore;
  logic        close_pending;
  logic        close_final;
  logic        credit_blocked_sent;
  logic [1:0]  granted;
  logic [7:0]  blocked_cycles;
  logic [15:0] state_timer;
  logic [2:0]  timed_state;
  logic [15:0] credit_timer;
  logic        ready;
  logic        drop;
  logic        in_open;
  logic        in_connection;
  logic        rrdy_take;
  logic        normal_end;
  logic        state_timer_expired;
  logic        state_timer_done;
  logic        credit_timer_done;
  logic        credit_timer_expired;
  logic        credit_waiting;
  logic        timeout_detect;
  logic [2:0]  credit_sum;
  logic [2:0]  outstanding;
  logic        room_for_grant;
  logic        far_active;
  logic        close_received;
  logic        timer_enable;
  logic        timer_clk;
  logic [9:0]  quiet_count;
  logic        quiet_restart;
  logic        quiet_over;
  logic        unsettled_close;

  assign ready = cfg_enable & link_up & ~bist_sel;
  assign drop = ~link_up | bist_sel;
  assign in_open = state == OPEN;
  assign in_connection = (state == OPEN) | (state == DONE_SENT);
  assign connected = in_connection | (state == CLOSE_SENT);
  assign accept_frames = in_connection;

  // Count transmit credit in the cycle of the RRDY decode
  assign response_enable = in_connection & ~timeout_ignore;
  assign rrdy_take = rx_rrdy & response_enable;
  assign credit_available = (credit != 2'd0) | rrdy_take;
  assign credit_sum = {1'b0, credit} + {2'b0, rrdy_take} - {2'b0, start};

  // Decide what the transmitter may start or send
  assign normal_end = ~cfg_enable | far_done | (far_blocked & (credit == 2'd0));
  assign replay_allowed = in_open & (burst_left == 3'd0) & ~close_pending
                        & ~timeout_pending & ~abort;
  assign frames_allowed = replay_allowed & ~normal_end;
  assign send_burst = in_open & (burst_left != 3'd0);

  // Fill with OPEN until the burst is out, because an ALIGN ahead of the burst would let the far
  // end take a later OPEN of the burst as a close
  assign fill_open = (state == OPENING) | send_burst;
  assign send_close = close_pending;
  assign send_done = in_open & (burst_left == 3'd0) & ~close_pending & ~link_busy
                   & (timeout_pending | (normal_end & window_empty));

  // Grant while fewer than three credits are outstanding and the ring holds one more reservation,
  // and not after this connection's CREDIT_BLOCKED
  assign outstanding = {1'b0, granted} + {2'b0, rx_reserved};

  assign room_for_grant = (outstanding == 3'd0) ? rx_room[0]
                        : (outstanding == 3'd1) ? rx_room[1]
                        : (outstanding == 3'd2) & rx_room[2];

  assign rx_granted = granted != 2'd0;
  assign send_rrdy = in_connection & (burst_left == 3'd0) & ~close_pending & ~credit_blocked_sent
                   & room_for_grant;
  assign send_credit_blocked = in_connection & (burst_left == 3'd0) & ~close_pending
                             & ~credit_blocked_sent & (blocked_cycles == 8'hFF);

  // Time a wait only while this cycle has no credit, because an RRDY that is spent in its decode
  // cycle never reaches the registered count. An RRDY in the cycle of a registered expiry still wins.
  assign credit_waiting = frame_waiting & ~credit_available;
  assign credit_timer_expired = credit_timer_done & credit_waiting;

  // Ignore a compare made in the state before
  assign state_timer_expired = state_timer_done & (timed_state == state);
  assign timeout_detect = in_open & ~timeout_pending & ~close_pending
                        & (window_timeout | credit_timer_expired);

  // Take an OPEN as the far end's CLOSE once anything else has arrived in the connection, because
  // its OPENING fill and open burst all come first on an in-order link, however long the link is
  assign close_received = rx_close | (rx_open & far_active);

  assign abort = (drop & (state != CLOSED)) | (close_received & in_connection);

  // Connection state
  always_comb begin
    state_next = state;
    connection_start = 1'b0;
    if (drop) begin
      state_next = CLOSED;
    end else begin
      case (state)
        CLOSED: begin
          if (ready && quiet_over) begin
            state_next = OPENING;
          end
        end
        OPENING: begin
          if (!cfg_enable) begin
            state_next = CLOSED;
          end else if (rx_open) begin
            state_next = OPEN;
            connection_start = 1'b1;
          end
        end
        OPEN: begin
          if (sent_close) begin
            state_next = CLOSED;
          end else if (sent_done) begin
            state_next = DONE_SENT;
          end
        end
        DONE_SENT: begin
          if (sent_close) begin
            state_next = close_final ? CLOSED : CLOSE_SENT;
          end
        end
        CLOSE_SENT: begin
          if (rx_close || state_timer_expired) begin
            state_next = CLOSED;
          end else if (rx_open && far_active) begin
            if (cfg_enable) begin
              state_next = OPEN;
              connection_start = 1'b1;
            end else begin
              state_next = CLOSED;
            end
          end
        end
        default: begin
          state_next = CLOSED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLOSED;
    end else begin
      state <= state_next;
    end
  end

  // Quiet time after a close without a CLOSE exchange
  // Hold the lane closed for two link delays, so that every OPEN which the far end sent for an
  // earlier connection or attempt has arrived before the lane takes OPEN again. A CLOSE_SENT
  // timeout in a connection that has received nothing but OPEN is such a close too, because the
  // far end's OPENING fill and open burst for it can still be on the link.
  assign unsettled_close = (state == CLOSE_SENT) & state_timer_expired & ~rx_close & ~far_active
                         & ~rx_other;
  assign quiet_restart = drop | ((state == OPENING) & ~cfg_enable) | unsettled_close;
  assign quiet_over = quiet_count == QUIET_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n || quiet_restart) begin
      quiet_count <= 10'd0;
    end else if (!quiet_over) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // Per-connection flags
  always_ff @(posedge clk) begin
    if (!rst_n || connection_start || !connected) begin
      burst_left <= connection_start ? 3'd4 : 3'd0;
      far_done <= 1'b0;
      far_blocked <= 1'b0;
      timeout_pending <= 1'b0;
      timeout_ignore <= 1'b0;
      done_code <= DONE_NORMAL;
      close_pending <= 1'b0;
      close_final <= 1'b0;
      credit_blocked_sent <= 1'b0;
    end else begin
      if (sent_burst) begin
        burst_left <= burst_left - 1'b1;
      end
      if (rx_done) begin
        far_done <= 1'b1;
      end
      if (rx_credit_blocked && in_connection) begin
        far_blocked <= 1'b1;
      end
      if (sent_credit_blocked) begin
        credit_blocked_sent <= 1'b1;
      end

      if (timeout_detect) begin
        timeout_pending <= 1'b1;
        timeout_ignore <= 1'b1;
        done_code <= window_timeout ? DONE_ACK_NAK_TIMEOUT : DONE_CREDIT_TIMEOUT;
      end else if (sent_done) begin
        timeout_pending <= 1'b0;
      end

      // Close at once on the far end's CLOSE, or after both DONEs
      if (sent_close) begin
        close_pending <= 1'b0;
      end else if (close_received && in_connection) begin
        close_pending <= 1'b1;
        close_final <= 1'b1;
      end else if (in_open && sent_done && (far_done || rx_done)) begin
        close_pending <= 1'b1;
      end else if (state == DONE_SENT && (rx_done || state_timer_expired)) begin
        close_pending <= 1'b1;
      end
    end
  end

  // Transmit credit
  always_ff @(posedge clk) begin
    if (!rst_n || connection_start || !connected || cfg_flush) begin
      credit <= 2'd0;
    end else if (credit_sum[2]) begin
      credit <= 2'd3;
    end else begin
      credit <= credit_sum[1:0];
    end
  end

  // Receive credit granted and not yet used
  always_ff @(posedge clk) begin
    if (!rst_n || connection_start || !connected) begin
      granted <= 2'd0;
    end else begin
      granted <= granted + {1'b0, sent_rrdy} - {1'b0, rx_frame_begin && (granted != 2'd0)};
    end
  end

  // Count cycles with no credit outstanding, no room for a maximum frame and nothing delivered.
  // The frame in progress counts with the words that it has stored, not with its reservation,
  // because a short frame releases the rest at its EOF and credit can follow.
  always_ff @(posedge clk) begin
    if (!rst_n || connection_start || (granted != 2'd0) || rx_room_now || rx_delivered) begin
      blocked_cycles <= 8'd0;
    end else if (blocked_cycles != 8'hFF) begin
      blocked_cycles <= blocked_cycles + 1'b1;
    end
  end

  // Note the first valid dword other than OPEN in the connection, kept through CLOSE_SENT, where
  // an OPEN starts the next connection only once the far end's fill and open burst have all
  // arrived
  always_ff @(posedge clk) begin
    if (!rst_n || connection_start || !connected) begin
      far_active <= 1'b0;
    end else if (rx_other) begin
      far_active <= 1'b1;
    end
  end

  // DONE and CLOSE timer, restarted in the cycle after each state change
  always_ff @(posedge clk) begin
    timed_state <= state;
  end

  // Clock both timers only on a tick or while one holds a count
  // A timer at zero can only leave zero on a tick, so the gate can stay closed between ticks.
  assign timer_enable = tick | (state_timer != 16'd0) | (credit_timer != 16'd0);

  sll_clock_gate u_timer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (timer_enable),
    .test_enable (test_enable),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n || (timed_state != state) || !(state == DONE_SENT || state == CLOSE_SENT)) begin
      state_timer <= 16'd0;
    end else if (tick && state_timer != 16'hFFFF) begin
      state_timer <= state_timer + 1'b1;
    end
  end

  // Credit timer
  always_ff @(posedge timer_clk) begin
    if (!rst_n || !credit_waiting) begin
      credit_timer <= 16'd0;
    end else if (tick && credit_timer != 16'hFFFF) begin
      credit_timer <= credit_timer + 1'b1;
    end
  end

  // Register the timer compares to keep them out of the state decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_timer_done <= 1'b0;
      credit_timer_done <= 1'b0;
    end else begin
      state_timer_done <= (timed_state == state) & (state_timer >= cfg_timeout)
                           & ((state == DONE_SENT) | (state == CLOSE_SENT));
      credit_timer_done <= credit_waiting & (credit_timer >= cfg_timeout);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_event <= 1'b0;
    end else begin
      timeout_event <= timeout_detect;
    end
  end

  // Check that neither timer needs to change while the gate is closed
  always @(posedge clk) begin
    if (rst_n && !timer_enable) begin
      if ((timed_state != state) || !(state == DONE_SENT || state == CLOSE_SENT)) begin
        assert (state_timer == 16'd0);
      end else begin
        assert (!(tick && state_timer != 16'hFFFF));
      end
      if (!credit_waiting) begin
        assert (credit_timer == 16'd0);
      end else begin
        assert (!(tick && credit_timer != 16'hFFFF));
      end
    end
  end

endmodule
