// Transmit primitive scheduler and PHY register

module sll_tx_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phy_tx_ready,
  output logic [31:0] phy_tx_dword,
  output logic        phy_tx_prim,

  input  logic        connected,
  input  logic        fill_open,
  input  logic        abort,
  input  logic        send_close,
  input  logic        send_burst,
  input  logic        send_rrdy,
  input  logic        send_credit_blocked,
  input  logic        send_done,
  input  logic [1:0]  done_code,
  input  logic        frames_allowed,
  input  logic        replay_allowed,
  input  logic        credit_available,

  input  logic        window_free,
  input  logic        replay_pending,
  input  logic        replay_first,
  input  logic        nak_take,

  input  logic        candidate_primed,
  input  logic        data_valid,
  input  logic [31:0] data_dword,
  input  logic        data_last,

  input  logic        response_push,
  input  logic        response_nak,

  output logic        start,
  output logic        sof_sent,
  output logic        consume,
  output logic        eof_sent,
  output logic        sent_burst,
  output logic        sent_rrdy,
  output logic        sent_credit_blocked,
  output logic        sent_done,
  output logic        sent_close,
  output logic        link_busy
);

  localparam logic [31:0] ALIGN                = 32'h52E6_B4BC;
  localparam logic [31:0] OPEN                 = 32'hF2A7_4DBC;
  localparam logic [31:0] SOF                  = 32'h269E_0DBC;
  localparam logic [31:0] SOF_R                = 32'h6513_27BC;
  localparam logic [31:0] EOF                  = 32'hA6A3_A4BC;
  localparam logic [31:0] ACK                  = 32'h0C5C_7FBC;
  localparam logic [31:0] NAK                  = 32'h128B_2FBC;
  localparam logic [31:0] RRDY                 = 32'h892F_90BC;
  localparam logic [31:0] CREDIT_BLOCKED       = 32'h1818_E8BC;
  localparam logic [31:0] DONE_NORMAL          = 32'h5D9D_C9BC;
  localparam logic [31:0] DONE_ACK_NAK_TIMEOUT = 32'h9531_98BC;
  localparam logic [31:0] DONE_CREDIT_TIMEOUT  = 32'h0ED9_04BC;
  localparam logic [31:0] CLOSE                = 32'h81E7_4EBC;

  logic [32:0] slot0;
  logic [32:0] slot1;
  logic        slot0_start;
  logic        slot1_start;
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic [31:0] choice_dword;
  logic        choice_prim;
  logic        choice_valid;
  logic        queue_open;
  logic        start_ok;
  logic        link_active;
  logic        eof_due;
  logic [31:0] mask;
  logic [31:0] done_dword;
  logic [3:0]  response_bits;
  logic [2:0]  response_count;
  logic        response_send;

  // Responses go straight to the PHY register, ahead of the queued dwords
  assign response_send = connected & ~send_burst & (response_count != 3'd0);

  // Queue two dwords ahead of the PHY register. The slot pattern never has three slots in a row,
  // so filling the queue from its registered count keeps phy_tx_ready out of the choice below.
  assign push = choice_valid & queue_open;
  assign pop = phy_tx_ready & ~response_send & (count != 2'd0);

  // Frames in the window are still replayed after the connection starts to end
  assign start_ok = candidate_primed & credit_available & ~nak_take
                  & (replay_pending ? replay_allowed : (frames_allowed & window_free));

  always_comb begin
    case (done_code)
      2'd1:    done_dword = DONE_ACK_NAK_TIMEOUT;
      2'd2:    done_dword = DONE_CREDIT_TIMEOUT;
      default: done_dword = DONE_NORMAL;
    endcase
  end

  sll_scrambler u_scrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (start),
    .advance (consume),
    .mask    (mask)
  );

  // Pick the next dword to queue; a frame start goes ahead of RRDY, which can follow inside the frame
  always_comb begin
    choice_dword = ALIGN;
    choice_prim = 1'b1;
    choice_valid = 1'b0;
    if (connected) begin
      if (send_close) begin
        choice_dword = CLOSE;
        choice_valid = 1'b1;
      end else if (send_burst) begin
        choice_dword = OPEN;
        choice_valid = 1'b1;
      end else if (send_done) begin
        choice_dword = done_dword;
        choice_valid = 1'b1;
      end else if (!link_active && start_ok) begin
        choice_dword = (replay_pending && replay_first) ? SOF_R : SOF;
        choice_valid = 1'b1;
      end else if (send_rrdy) begin
        choice_dword = RRDY;
        choice_valid = 1'b1;
      end else if (send_credit_blocked) begin
        choice_dword = CREDIT_BLOCKED;
        choice_valid = 1'b1;
      end else if (link_active && eof_due) begin
        choice_dword = EOF;
        choice_valid = 1'b1;
      end else if (link_active) begin
        choice_dword = data_dword ^ mask;
        choice_prim = 1'b0;
        choice_valid = data_valid;
      end
    end
  end

  // Decode what is queued from the same priority as the choice, with the queue's room and the
  // abort applied last. This keeps the later requests (RRDY, the frame start) out of the CLOSE and
  // DONE decodes that the connection state machine reads.
  assign queue_open = (count != 2'd2) & ~abort;
  assign sent_close = queue_open & send_close;
  assign sent_burst = queue_open & ~send_close & send_burst;
  assign sent_done = queue_open & ~send_close & ~send_burst & send_done;
  assign start = queue_open & ~send_close & ~send_burst & ~send_done & ~link_active & start_ok;
  assign sent_rrdy = queue_open & ~send_close & ~send_burst & ~send_done & ~(~link_active & start_ok)
                   & send_rrdy;
  assign sent_credit_blocked = queue_open & ~send_close & ~send_burst & ~send_done
                             & ~(~link_active & start_ok) & ~send_rrdy & send_credit_blocked;
  assign eof_sent = queue_open & ~send_close & ~send_burst & ~send_done & link_active & ~send_rrdy
                  & ~send_credit_blocked & eof_due;
  assign consume = queue_open & ~send_close & ~send_burst & ~send_done & link_active & ~send_rrdy
                 & ~send_credit_blocked & ~eof_due & data_valid;

  // Frame on the link
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      link_active <= 1'b0;
      eof_due <= 1'b0;
    end else if (start) begin
      link_active <= 1'b1;
      eof_due <= 1'b0;
    end else if (eof_sent) begin
      link_active <= 1'b0;
      eof_due <= 1'b0;
    end else if (consume && data_last) begin
      eof_due <= 1'b1;
    end
  end

  assign link_busy = link_active;

  // Dword queue
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if ((count == 2'd0 && push) || (pop && (count == 2'd2 || push))) begin
      slot0 <= (count == 2'd2) ? slot1 : {choice_prim, choice_dword};
      slot0_start <= (count == 2'd2) ? slot1_start : start;
    end
  end

  always_ff @(posedge clk) begin
    if (count == 2'd1 && push) begin
      slot1 <= {choice_prim, choice_dword};
      slot1_start <= start;
    end
  end

  // Mark the SOF of a frame start as it enters the PHY register. An abort empties the queue, so a
  // start whose SOF is still queued then never reaches the link.
  assign sof_sent = pop & slot0_start;

  // PHY transmit register, loaded in every slot, with idle fill when nothing is queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_dword <= ALIGN;
      phy_tx_prim <= 1'b1;
    end else if (phy_tx_ready) begin
      if (response_send) begin
        phy_tx_dword <= response_bits[0] ? NAK : ACK;
        phy_tx_prim <= 1'b1;
      end else if (count != 2'd0) begin
        phy_tx_dword <= slot0[31:0];
        phy_tx_prim <= slot0[32];
      end else begin
        phy_tx_dword <= fill_open ? OPEN : ALIGN;
        phy_tx_prim <= 1'b1;
      end
    end
  end

  // Responses in the order of the received frames
  always_ff @(posedge clk) begin
    if (!rst_n || !connected) begin
      response_bits <= 4'd0;
      response_count <= 3'd0;
    end else begin
      case ({response_push && (response_count != 3'd4), phy_tx_ready && response_send})
        2'b10: begin
          response_bits[response_count[1:0]] <= response_nak;
          response_count <= response_count + 1'b1;
        end
        2'b01: begin
          response_bits <= {1'b0, response_bits[3:1]};
          response_count <= response_count - 1'b1;
        end
        2'b11: begin
          response_bits <= {1'b0, response_bits[3:1]};
          response_bits[response_count[1:0] - 1'b1] <= response_nak;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
