// Lane partition

module sll_lane #(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        phy_rx_valid,
  input  logic [31:0] phy_rx_dword,
  input  logic        phy_rx_prim,
  input  logic        phy_tx_ready,
  output logic [31:0] phy_tx_dword,
  output logic        phy_tx_prim,
  input  logic        phy_link_up,

  input  logic        txf_valid,
  input  logic [31:0] txf_dword,
  input  logic        txf_sof,
  input  logic        txf_eof,
  output logic        txf_ready,

  output logic        rxf_valid,
  output logic [31:0] rxf_dword,
  output logic        rxf_sof,
  output logic        rxf_eof,
  input  logic        rxf_ready,

  input  logic        cfg_enable,
  input  logic [15:0] cfg_timeout,
  input  logic        cfg_flush,
  input  logic        tick,

  output logic [2:0]  sts_state,
  output logic        sts_idle,
  output logic        sts_link_up,
  output logic [5:0]  sts_window,
  output logic [1:0]  sts_credit,
  output logic        sts_tx_frame,
  output logic        sts_rx_frame,
  output logic        sts_rx_error,
  output logic        sts_nak,
  output logic        sts_timeout,
  output logic        sts_protocol_error,

  input  logic        bist_sel,
  input  logic        bist_cmd_valid,
  input  logic        bist_cmd_write,
  input  logic [7:0]  bist_cmd_addr,
  input  logic [1:0]  bist_cmd_data,
  input  logic        bist_cmd_clear,
  input  logic [2:0]  bist_res_sel,
  output logic        bist_res_fail,
  output logic [7:0]  bist_res_addr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        reset_n;
  logic        phase;

  logic        rx_valid_q;
  logic [31:0] rx_dword_q;
  logic        rx_prim_q;
  logic        link_up_q;
  logic        txf_valid_q;
  logic [31:0] txf_dword_q;
  logic        txf_sof_q;
  logic        txf_eof_q;
  logic        rxf_ready_q;
  logic        enable_q;
  logic [15:0] timeout_q;
  logic        flush_q;
  logic        tick_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic [1:0]  bist_data_q;
  logic        bist_clear_q;
  logic [2:0]  bist_select_q;
  logic        config_clk;
  logic        command_clk;

  logic        rx_ack;
  logic        rx_nak;
  logic        rx_rrdy;
  logic        rx_credit_blocked;
  logic        rx_open;
  logic        rx_close;
  logic        rx_done;
  logic        rx_other;
  logic        response_push;
  logic        response_nak;
  logic        frame_stored;
  logic        frame_begin;
  logic        rx_reserved;
  logic [2:0]  rx_room;
  logic        rx_room_now;
  logic        rx_granted;
  logic        delivered;
  logic        rx_empty;

  logic        connected;
  logic        fill_open;
  logic        abort;
  logic        send_close;
  logic        send_burst;
  logic        send_rrdy;
  logic        send_credit_blocked;
  logic        send_done;
  logic [1:0]  done_code;
  logic        frames_allowed;
  logic        replay_allowed;
  logic        credit_available;
  logic        response_enable;
  logic        accept_frames;
  logic        connection_start;
  logic        timeout_event;
  logic [2:0]  state;
  logic [1:0]  credit;

  logic        window_free;
  logic        replay_pending;
  logic        replay_unsent;
  logic        window_allowed;
  logic        replay_first;
  logic [9:0]  replay_start;
  logic [8:0]  replay_length;
  logic [8:0]  retire_length;
  logic        ack_take;
  logic        nak_take;
  logic        protocol_error;
  logic        window_empty;
  logic [5:0]  window_frames;
  logic        window_timeout;

  logic        start;
  logic        sof_sent;
  logic        eof_sent;
  logic        sent_burst;
  logic        sent_rrdy;
  logic        sent_credit_blocked;
  logic        sent_done;
  logic        sent_close;
  logic        link_busy;
  logic        frame_waiting;
  logic [9:0]  new_start;
  logic [8:0]  new_length;
  logic        tx_empty;

  logic [5:0]  collar_fail;
  logic [47:0] collar_address;

  // Register the reset once at the lane edge
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the lane inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_valid_q <= 1'b0;
      link_up_q <= 1'b0;
      txf_valid_q <= 1'b0;
      rxf_ready_q <= 1'b0;
      enable_q <= 1'b0;
      flush_q <= 1'b0;
      tick_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      rx_valid_q <= phy_rx_valid;
      link_up_q <= phy_link_up;
      txf_valid_q <= txf_valid;
      rxf_ready_q <= rxf_ready;
      enable_q <= cfg_enable;
      flush_q <= cfg_flush;
      tick_q <= tick;
      bist_valid_q <= bist_cmd_valid;
      bist_clear_q <= bist_cmd_clear;
    end
  end

  always_ff @(posedge clk) begin
    rx_dword_q <= phy_rx_dword;
    rx_prim_q <= phy_rx_prim;
    txf_dword_q <= txf_dword;
    txf_sof_q <= txf_sof;
    txf_eof_q <= txf_eof;
  end

  // Clock the timeout and BIST command registers only when their inputs change
  sll_clock_gate u_config_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (cfg_timeout != timeout_q),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    timeout_q <= cfg_timeout;
  end

  sll_clock_gate u_command_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      ({bist_cmd_write, bist_cmd_addr, bist_cmd_data, bist_res_sel}
                  != {bist_write_q, bist_address_q, bist_data_q, bist_select_q}),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    bist_write_q <= bist_cmd_write;
    bist_address_q <= bist_cmd_addr;
    bist_data_q <= bist_cmd_data;
    bist_select_q <= bist_res_sel;
  end

  // Write and read slot phase for every bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  sll_rx_path u_rx (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .phase             (phase),
    .flush             (flush_q),
    .phy_rx_valid      (rx_valid_q),
    .phy_rx_dword      (rx_dword_q),
    .phy_rx_prim       (rx_prim_q),
    .accept_frames     (accept_frames),
    .connection_start  (connection_start),
    .credit_granted    (rx_granted),
    .rx_ack            (rx_ack),
    .rx_nak            (rx_nak),
    .rx_rrdy           (rx_rrdy),
    .rx_credit_blocked (rx_credit_blocked),
    .rx_open           (rx_open),
    .rx_close          (rx_close),
    .rx_done           (rx_done),
    .rx_other          (rx_other),
    .response_push     (response_push),
    .response_nak      (response_nak),
    .frame_stored      (frame_stored),
    .frame_begin       (frame_begin),
    .reserved          (rx_reserved),
    .room              (rx_room),
    .room_now          (rx_room_now),
    .delivered         (delivered),
    .empty             (rx_empty),
    .rxf_ready         (rxf_ready_q),
    .rxf_valid         (rxf_valid),
    .rxf_dword         (rxf_dword),
    .rxf_sof           (rxf_sof),
    .rxf_eof           (rxf_eof),
    .bist_sel          (bist_sel),
    .bist_valid        (bist_valid_q),
    .bist_write        (bist_write_q),
    .bist_address      (bist_address_q),
    .bist_data         (bist_data_q),
    .bist_clear        (bist_clear_q),
    .bist_fail         (collar_fail[5:4]),
    .bist_fail_address (collar_address[47:32])
  );

  sll_credit u_credit (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (scan_en),
    .tick                (tick_q),
    .cfg_enable          (enable_q),
    .cfg_timeout         (timeout_q),
    .cfg_flush           (flush_q),
    .link_up             (link_up_q),
    .bist_sel            (bist_sel),
    .rx_open             (rx_open),
    .rx_close            (rx_close),
    .rx_done             (rx_done),
    .rx_rrdy             (rx_rrdy),
    .rx_credit_blocked   (rx_credit_blocked),
    .rx_other            (rx_other),
    .window_empty        (window_empty),
    .window_timeout      (window_timeout),
    .link_busy           (link_busy),
    .frame_waiting       (frame_waiting),
    .start               (start),
    .sent_burst          (sent_burst),
    .sent_rrdy           (sent_rrdy),
    .sent_credit_blocked (sent_credit_blocked),
    .sent_done           (sent_done),
    .sent_close          (sent_close),
    .rx_reserved         (rx_reserved),
    .rx_room             (rx_room),
    .rx_room_now         (rx_room_now),
    .rx_frame_begin      (frame_begin),
    .rx_delivered        (delivered),
    .rx_granted          (rx_granted),
    .state               (state),
    .credit              (credit),
    .credit_available    (credit_available),
    .frames_allowed      (frames_allowed),
    .replay_allowed      (replay_allowed),
    .response_enable     (response_enable),
    .accept_frames       (accept_frames),
    .connected           (connected),
    .fill_open           (fill_open),
    .send_burst          (send_burst),
    .send_rrdy           (send_rrdy),
    .send_credit_blocked (send_credit_blocked),
    .send_done           (send_done),
    .done_code           (done_code),
    .send_close          (send_close),
    .connection_start    (connection_start),
    .abort               (abort),
    .timeout_event       (timeout_event)
  );

  sll_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
    .tick            (tick_q),
    .cfg_timeout     (timeout_q),
    .clear           (flush_q),
    .restart         (connection_start),
    .response_enable (response_enable),
    .rx_ack          (rx_ack),
    .rx_nak          (rx_nak),
    .start           (start),
    .new_start       (new_start),
    .new_length      (new_length),
    .sof_sent        (sof_sent),
    .eof_sent        (eof_sent),
    .window_free     (window_free),
    .replay_pending  (replay_pending),
    .replay_unsent   (replay_unsent),
    .replay_first    (replay_first),
    .replay_start    (replay_start),
    .replay_length   (replay_length),
    .retire_length   (retire_length),
    .ack_take        (ack_take),
    .nak_take        (nak_take),
    .protocol_error  (protocol_error),
    .empty           (window_empty),
    .frames          (window_frames),
    .timeout         (window_timeout)
  );

  // Start a frame that an abort kept off the link by the rules for new frames
  assign window_allowed = replay_unsent ? frames_allowed : replay_allowed;

  sll_tx_path u_tx (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .phase               (phase),
    .flush               (flush_q),
    .enable              (enable_q),
    .txf_valid           (txf_valid_q),
    .txf_dword           (txf_dword_q),
    .txf_sof             (txf_sof_q),
    .txf_eof             (txf_eof_q),
    .txf_ready           (txf_ready),
    .phy_tx_ready        (phy_tx_ready),
    .phy_tx_dword        (phy_tx_dword),
    .phy_tx_prim         (phy_tx_prim),
    .connected           (connected),
    .fill_open           (fill_open),
    .abort               (abort),
    .send_close          (send_close),
    .send_burst          (send_burst),
    .send_rrdy           (send_rrdy),
    .send_credit_blocked (send_credit_blocked),
    .send_done           (send_done),
    .done_code           (done_code),
    .frames_allowed      (frames_allowed),
    .replay_allowed      (window_allowed),
    .credit_available    (credit_available),
    .window_free         (window_free),
    .replay_pending      (replay_pending),
    .replay_first        (replay_first),
    .replay_start        (replay_start),
    .replay_length       (replay_length),
    .nak_take            (nak_take),
    .candidate_change    (nak_take | connection_start | flush_q),
    .retire              (ack_take),
    .retire_length       (retire_length),
    .response_push       (response_push),
    .response_nak        (response_nak),
    .start               (start),
    .sof_sent            (sof_sent),
    .eof_sent            (eof_sent),
    .sent_burst          (sent_burst),
    .sent_rrdy           (sent_rrdy),
    .sent_credit_blocked (sent_credit_blocked),
    .sent_done           (sent_done),
    .sent_close          (sent_close),
    .link_busy           (link_busy),
    .frame_waiting       (frame_waiting),
    .new_start           (new_start),
    .new_length          (new_length),
    .empty               (tx_empty),
    .bist_sel            (bist_sel),
    .bist_valid          (bist_valid_q),
    .bist_write          (bist_write_q),
    .bist_address        (bist_address_q),
    .bist_data           (bist_data_q),
    .bist_clear          (bist_clear_q),
    .bist_fail           (collar_fail[3:0]),
    .bist_fail_address   (collar_address[31:0])
  );

  // Status towards the register file
  assign sts_state = state;
  assign sts_credit = credit;
  assign sts_link_up = link_up_q;
  assign sts_timeout = timeout_event;
  assign sts_rx_frame = frame_stored;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b0;
      sts_window <= 6'd0;
      sts_tx_frame <= 1'b0;
      sts_rx_error <= 1'b0;
      sts_nak <= 1'b0;
      sts_protocol_error <= 1'b0;
    end else begin
      sts_idle <= (state == 3'd0) & window_empty & tx_empty & rx_empty;
      sts_window <= window_frames;
      sts_tx_frame <= ack_take;
      sts_rx_error <= response_push & response_nak;
      sts_nak <= nak_take;
      sts_protocol_error <= protocol_error;
    end
  end

  // Return the selected collar's result
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_res_fail <= 1'b0;
      bist_res_addr <= 8'd0;
    end else if (bist_select_q <= 3'd5) begin
      bist_res_fail <= collar_fail[bist_select_q];
      bist_res_addr <= collar_address[8*bist_select_q +: 8];
    end else begin
      bist_res_fail <= 1'b0;
      bist_res_addr <= 8'd0;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
