// Transmit path

module sll_tx_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        phase,
  input  logic        flush,
  input  logic        enable,

  input  logic        txf_valid,
  input  logic [31:0] txf_dword,
  input  logic        txf_sof,
  input  logic        txf_eof,
  output logic        txf_ready,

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
  input  logic [9:0]  replay_start,
  input  logic [8:0]  replay_length,
  input  logic        nak_take,
  input  logic        candidate_change,
  input  logic        retire,
  input  logic [8:0]  retire_length,

  input  logic        response_push,
  input  logic        response_nak,

  output logic        start,
  output logic        sof_sent,
  output logic        eof_sent,
  output logic        sent_burst,
  output logic        sent_rrdy,
  output logic        sent_credit_blocked,
  output logic        sent_done,
  output logic        sent_close,
  output logic        link_busy,
  output logic        frame_waiting,
  output logic [9:0]  new_start,
  output logic [8:0]  new_length,
  output logic        empty,

  input  logic        bist_sel,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,
  output logic [31:0] bist_fail_address
);

  logic        write_request;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        frame_valid;
  logic        frame_pop;
  logic        writer_empty;

  logic        candidate_valid;
  logic [9:0]  candidate_start;
  logic [8:0]  candidate_length;
  logic        candidate_primed;
  logic        consume;
  logic        data_valid;
  logic [31:0] data_dword;
  logic        data_last;
  logic        read_request;
  logic [9:0]  read_address;
  logic [1:0]  read_bank;
  logic [63:0] read_data;

  logic        write_now;
  logic [7:0]  bank_address;
  logic [3:0]  bank_enable;
  logic [63:0] bank_data [4];

  // Frame writer with CRC generator
  sll_tx_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .flush         (flush),
    .enable        (enable),
    .write_phase   (~phase),
    .txf_valid     (txf_valid),
    .txf_dword     (txf_dword),
    .txf_sof       (txf_sof),
    .txf_eof       (txf_eof),
    .txf_ready     (txf_ready),
    .retire        (retire),
    .retire_length (retire_length),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .frame_pop     (frame_pop),
    .frame_valid   (frame_valid),
    .frame_start   (new_start),
    .frame_length  (new_length),
    .empty         (writer_empty)
  );

  // Next frame to send: the oldest one to replay, else the next new one
  assign candidate_valid = replay_pending | frame_valid;
  assign candidate_start = replay_pending ? replay_start : new_start;
  assign candidate_length = replay_pending ? replay_length : new_length;
  assign frame_pop = start & ~replay_pending;
  assign frame_waiting = replay_pending ? replay_allowed : (frame_valid & frames_allowed);

  sll_tx_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .read_phase       (phase),
    .abort            (abort | flush),
    .candidate_valid  (candidate_valid),
    .candidate_start  (candidate_start),
    .candidate_length (candidate_length),
    .candidate_change (candidate_change),
    .candidate_primed (candidate_primed),
    .start            (start),
    .consume          (consume),
    .data_valid       (data_valid),
    .data_dword       (data_dword),
    .data_last        (data_last),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_data        (read_data)
  );

  sll_tx_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .replay_allowed      (replay_allowed),
    .credit_available    (credit_available),
    .window_free         (window_free),
    .replay_pending      (replay_pending),
    .replay_first        (replay_first),
    .nak_take            (nak_take),
    .candidate_primed    (candidate_primed),
    .data_valid          (data_valid),
    .data_dword          (data_dword),
    .data_last           (data_last),
    .response_push       (response_push),
    .response_nak        (response_nak),
    .start               (start),
    .sof_sent            (sof_sent),
    .consume             (consume),
    .eof_sent            (eof_sent),
    .sent_burst          (sent_burst),
    .sent_rrdy           (sent_rrdy),
    .sent_credit_blocked (sent_credit_blocked),
    .sent_done           (sent_done),
    .sent_close          (sent_close),
    .link_busy           (link_busy)
  );

  // Replay buffer banks, written in even cycles and read in odd ones
  assign write_now = write_request & ~phase;
  assign bank_address = phase ? read_address[7:0] : write_address[7:0];

  for (genvar b = 0; b < 4; b++) begin : g_enable
    assign bank_enable[b] = (write_now & (write_address[9:8] == 2'(b)))
                          | (read_request & (read_address[9:8] == 2'(b)));
  end

  sll_sram u_replay0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (bank_enable[0]),
    .write_enable      (~phase),
    .address           (bank_address),
    .write_data        (write_data),
    .read_data         (bank_data[0]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0]),
    .bist_fail_address (bist_fail_address[7:0])
  );

  sll_sram u_replay1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (bank_enable[1]),
    .write_enable      (~phase),
    .address           (bank_address),
    .write_data        (write_data),
    .read_data         (bank_data[1]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1]),
    .bist_fail_address (bist_fail_address[15:8])
  );

  sll_sram u_replay2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (bank_enable[2]),
    .write_enable      (~phase),
    .address           (bank_address),
    .write_data        (write_data),
    .read_data         (bank_data[2]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[2]),
    .bist_fail_address (bist_fail_address[23:16])
  );

  sll_sram u_replay3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (bank_enable[3]),
    .write_enable      (~phase),
    .address           (bank_address),
    .write_data        (write_data),
    .read_data         (bank_data[3]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3]),
    .bist_fail_address (bist_fail_address[31:24])
  );

  // Bank select for the read in flight
  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank <= read_address[9:8];
    end
  end

  assign read_data = bank_data[read_bank];

  assign empty = writer_empty & ~link_busy;

endmodule
