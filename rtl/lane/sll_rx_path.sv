// Receive path

module sll_rx_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        phase,
  input  logic        flush,

  input  logic        phy_rx_valid,
  input  logic [31:0] phy_rx_dword,
  input  logic        phy_rx_prim,

  input  logic        accept_frames,
  input  logic        connection_start,

  output logic        rx_ack,
  output logic        rx_nak,
  output logic        rx_rrdy,
  output logic        rx_credit_blocked,
  output logic        rx_open,
  output logic        rx_close,
  output logic        rx_done,

  output logic        response_push,
  output logic        response_nak,
  output logic        frame_stored,
  output logic        frame_begin,
  output logic [1:0]  slots_used,
  output logic        slots_full,
  output logic        delivered,
  output logic        empty,

  input  logic        rxf_ready,
  output logic        rxf_valid,
  output logic [31:0] rxf_dword,
  output logic        rxf_sof,
  output logic        rxf_eof,

  input  logic        bist_sel,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,
  output logic [15:0] bist_fail_address
);

  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
  localparam logic [8:0]  MAX_DWORDS = 9'd263;

  logic        is_align;
  logic        is_open;
  logic        is_sof;
  logic        is_sof_replay;
  logic        is_eof;
  logic        is_ack;
  logic        is_nak;
  logic        is_rrdy;
  logic        is_credit_blocked;
  logic        is_done;
  logic        is_close;
  logic        is_invalid;
  logic        input_prim;
  logic        input_data;
  logic [31:0] mask;

  logic        decoded_sof;
  logic        decoded_sof_replay;
  logic        decoded_eof;
  logic        decoded_closing;
  logic        decoded_invalid;
  logic        decoded_data;
  logic [31:0] decoded_dword;

  logic        in_frame;
  logic        errored;
  logic        replay_frame;
  logic        has_slot;
  logic        discard;
  logic [8:0]  length;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        frame_end;
  logic        frame_good;
  logic        commit;
  logic        starts;
  logic        headless;
  logic        headless_frame;
  logic        respond;
  logic        store_dword;

  logic [1:0]  write_slot;
  logic [2:0]  slot_valid;
  logic [2:0][8:0] slot_length;
  logic [1:0]  committed;
  logic        release_slot;
  logic [1:0]  release_index;

  logic [31:0] low_dword;
  logic        pending;
  logic [8:0]  pending_address;
  logic [63:0] pending_data;
  logic        write_now;
  logic        read_request;
  logic [8:0]  read_address;
  logic        read_bank;
  logic [63:0] read_data;
  logic [63:0] bank_data [2];
  logic        reader_busy;

  // Decode the registered PHY dword
  sll_prim_decoder u_decoder (
    .dword             (phy_rx_dword),
    .is_align          (is_align),
    .is_open           (is_open),
    .is_sof            (is_sof),
    .is_sof_replay     (is_sof_replay),
    .is_eof            (is_eof),
    .is_ack            (is_ack),
    .is_nak            (is_nak),
    .is_rrdy           (is_rrdy),
    .is_credit_blocked (is_credit_blocked),
    .is_done           (is_done),
    .is_close          (is_close),
    .is_invalid        (is_invalid)
  );

  assign input_prim = phy_rx_valid & phy_rx_prim;
  assign input_data = phy_rx_valid & ~phy_rx_prim;

  // Descramble, restarting at every SOF or SOF_R
  sll_scrambler u_descrambler (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (input_prim & (is_sof | is_sof_replay)),
    .advance (input_data),
    .mask    (mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack <= 1'b0;
      rx_nak <= 1'b0;
      rx_rrdy <= 1'b0;
      rx_credit_blocked <= 1'b0;
      rx_open <= 1'b0;
      rx_close <= 1'b0;
      rx_done <= 1'b0;
      decoded_sof <= 1'b0;
      decoded_sof_replay <= 1'b0;
      decoded_eof <= 1'b0;
      decoded_closing <= 1'b0;
      decoded_invalid <= 1'b0;
      decoded_data <= 1'b0;
    end else begin
      rx_ack <= input_prim & is_ack;
      rx_nak <= input_prim & is_nak;
      rx_rrdy <= input_prim & is_rrdy;
      rx_credit_blocked <= input_prim & is_credit_blocked;
      rx_open <= input_prim & is_open;
      rx_close <= input_prim & is_close;
      rx_done <= input_prim & is_done;
      decoded_sof <= input_prim & is_sof;
      decoded_sof_replay <= input_prim & is_sof_replay;
      decoded_eof <= input_prim & is_eof;
      decoded_closing <= input_prim & (is_align | is_open | is_done | is_close);
      decoded_invalid <= input_prim & is_invalid;
      decoded_data <= input_data;
    end
  end

  always_ff @(posedge clk) begin
    decoded_dword <= phy_rx_dword ^ mask;
  end

  // Frame boundaries and verdict
  sll_crc32 u_crc (
    .crc_in  (crc),
    .data    (decoded_dword),
    .crc_out (crc_next)
  );

  assign starts = accept_frames & (decoded_sof | decoded_sof_replay);
  assign headless = accept_frames & decoded_data & ~in_frame;
  assign frame_end = accept_frames & in_frame
                   & (decoded_eof | decoded_sof | decoded_sof_replay | decoded_closing);
  assign frame_good = decoded_eof & ~errored & has_slot & (crc == CRC_RESIDUE) & (length >= 9'd2);
  assign commit = frame_end & frame_good & (~discard | replay_frame);

  // A frame with neither SOF nor EOF gets no response, because it can be the remains of a
  // primitive for which the far end counted no frame
  assign respond = frame_end & (decoded_eof | ~headless_frame);
  assign store_dword = accept_frames & in_frame & decoded_data & has_slot & (length < 9'd264);

  always_ff @(posedge clk) begin
    if (!rst_n || !accept_frames || connection_start) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      errored <= 1'b0;
      replay_frame <= 1'b0;
      has_slot <= 1'b0;
      headless_frame <= 1'b0;
      length <= 9'd0;
    end else begin
      if (frame_end) begin
        discard <= ~commit;
      end

      if (starts) begin
        in_frame <= 1'b1;
        errored <= 1'b0;
        replay_frame <= decoded_sof_replay;
        headless_frame <= 1'b0;
        has_slot <= ~slot_valid[write_slot];
        length <= 9'd0;
        crc <= 32'hFFFF_FFFF;
      end else if (headless) begin
        in_frame <= 1'b1;
        errored <= 1'b1;
        replay_frame <= 1'b0;
        headless_frame <= 1'b1;
        has_slot <= 1'b0;
        length <= 9'd1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
        has_slot <= 1'b0;
      end else if (in_frame) begin
        if (decoded_data) begin
          crc <= crc_next;
          if (length != 9'h1FF) begin
            length <= length + 1'b1;
          end
          if (length >= MAX_DWORDS) begin
            errored <= 1'b1;
          end
        end
        if (decoded_invalid) begin
          errored <= 1'b1;
        end
      end
    end
  end

  // Count a receive credit as used at SOF, or at the EOF of a frame that lost its SOF
  assign frame_begin = starts | (frame_end & headless_frame & decoded_eof);

  // One response for every frame, in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_push <= 1'b0;
      response_nak <= 1'b0;
      frame_stored <= 1'b0;
    end else begin
      response_push <= respond;
      response_nak <= ~commit;
      frame_stored <= commit;
    end
  end

  // Receive slots
  function automatic logic [1:0] next_slot(input logic [1:0] index);
    next_slot = (index == 2'd2) ? 2'd0 : index + 1'b1;
  endfunction

  function automatic logic [8:0] slot_base(input logic [1:0] index);
    case (index)
      2'd1:    slot_base = 9'd132;
      2'd2:    slot_base = 9'd264;
      default: slot_base = 9'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot <= 2'd0;
      slot_valid <= 3'd0;
    end else begin
      if (commit) begin
        slot_valid[write_slot] <= 1'b1;
        slot_length[write_slot] <= length - 1'b1;
        write_slot <= next_slot(write_slot);
      end
      if (release_slot) begin
        slot_valid[release_index] <= 1'b0;
      end
    end
  end

  assign committed = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign slots_full = slot_valid == 3'b111;
  assign slots_used = committed + 2'(in_frame & has_slot);
  assign delivered = release_slot;

  // Pack two dwords a word for the next write slot
  assign write_now = pending & ~phase;

  always_ff @(posedge clk) begin
    if (store_dword && !length[0]) begin
      low_dword <= decoded_dword;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 1'b0;
    end else if (store_dword && length[0]) begin
      pending <= 1'b1;
    end else if (write_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_dword && length[0]) begin
      pending_address <= slot_base(write_slot) + 9'(length[8:1]);
      pending_data <= {decoded_dword, low_dword};
    end
  end

  // Receive buffer banks
  logic [1:0]  bank_write;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_address;

  assign bank_address = phase ? read_address[7:0] : pending_address[7:0];
  assign bank_write[0] = write_now & ~pending_address[8];
  assign bank_write[1] = write_now & pending_address[8];
  assign bank_enable[0] = bank_write[0] | (read_request & ~read_address[8]);
  assign bank_enable[1] = bank_write[1] | (read_request & read_address[8]);

  sll_sram u_receive0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (bank_enable[0]),
    .write_enable      (~phase),
    .address           (bank_address),
    .write_data        (pending_data),
    .read_data         (bank_data[0]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0]),
    .bist_fail_address (bist_fail_address[7:0])
  );

  sll_sram u_receive1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (bank_enable[1]),
    .write_enable      (~phase),
    .address           (bank_address),
    .write_data        (pending_data),
    .read_data         (bank_data[1]),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1]),
    .bist_fail_address (bist_fail_address[15:8])
  );

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank <= read_address[8];
    end
  end

  assign read_data = bank_data[read_bank];

  // Reader towards the spine
  sll_rx_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .read_phase    (phase),
    .flush         (flush),
    .slot_valid    (slot_valid),
    .slot_length   (slot_length),
    .release_slot  (release_slot),
    .release_index (release_index),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data),
    .rxf_ready     (rxf_ready),
    .rxf_valid     (rxf_valid),
    .rxf_dword     (rxf_dword),
    .rxf_sof       (rxf_sof),
    .rxf_eof       (rxf_eof),
    .busy          (reader_busy)
  );

  assign empty = (slot_valid == 3'd0) & ~in_frame & ~pending & ~reader_busy;

endmodule
