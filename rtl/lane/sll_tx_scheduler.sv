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

  logic [31:0] stage_dword;
  logic        stage_prim;
  logic        stage_free;
  logic        load;
  logic [31:0] choice_dword;
  logic        choice_prim;
  logic        choice_free;
  logic        start_ok;
  logic        link_active;
  logic        eof_due;
  logic [31:0] mask;
  logic [31:0] done_dword;
  logic [3:0]  response_bits;
  logic [2:0]  response_count;
  logic        response_send;

  // Responses go straight to the PHY register, ahead of the staged dword
  assign response_send = connected & ~send_burst & (response_count != 3'd0);
  assign load = (phy_tx_ready & ~response_send) | stage_free | abort;

  assign start_ok = frames_allowed & candidate_primed & credit_available
                  & (replay_pending | window_free) & ~nak_take;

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

  // Pick the next dword for the stage; a frame start goes ahead of RRDY, which can follow inside the frame
  always_comb begin
    choice_dword = ALIGN;
    choice_prim = 1'b1;
    choice_free = 1'b1;
    start = 1'b0;
    consume = 1'b0;
    eof_sent = 1'b0;
    sent_burst = 1'b0;
    sent_rrdy = 1'b0;
    sent_credit_blocked = 1'b0;
    sent_done = 1'b0;
    sent_close = 1'b0;
    if (abort) begin
      choice_dword = ALIGN;
    end else if (!connected) begin
      choice_dword = fill_open ? OPEN : ALIGN;
    end else if (send_close) begin
      choice_dword = CLOSE;
      choice_free = 1'b0;
      sent_close = load;
    end else if (send_burst) begin
      choice_dword = OPEN;
      choice_free = 1'b0;
      sent_burst = load;
    end else if (!link_active && start_ok) begin
      choice_dword = (replay_pending && replay_first) ? SOF_R : SOF;
      choice_free = 1'b0;
      start = load;
    end else if (send_rrdy) begin
      choice_dword = RRDY;
      choice_free = 1'b0;
      sent_rrdy = load;
    end else if (send_credit_blocked) begin
      choice_dword = CREDIT_BLOCKED;
      choice_free = 1'b0;
      sent_credit_blocked = load;
    end else if (link_active && eof_due) begin
      choice_dword = EOF;
      choice_free = 1'b0;
      eof_sent = load;
    end else if (link_active) begin
      if (data_valid) begin
        choice_dword = data_dword ^ mask;
        choice_prim = 1'b0;
        choice_free = 1'b0;
        consume = load;
      end
    end else if (send_done) begin
      choice_dword = done_dword;
      choice_free = 1'b0;
      sent_done = load;
    end
  end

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

  // Stage behind the PHY register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_dword <= ALIGN;
      stage_prim <= 1'b1;
      stage_free <= 1'b1;
    end else if (load) begin
      stage_dword <= choice_dword;
      stage_prim <= choice_prim;
      stage_free <= choice_free;
    end
  end

  // PHY transmit register, loaded in every slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_dword <= ALIGN;
      phy_tx_prim <= 1'b1;
    end else if (phy_tx_ready) begin
      if (response_send) begin
        phy_tx_dword <= response_bits[0] ? NAK : ACK;
        phy_tx_prim <= 1'b1;
      end else begin
        phy_tx_dword <= stage_dword;
        phy_tx_prim <= stage_prim;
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
