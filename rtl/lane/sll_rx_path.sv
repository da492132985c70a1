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
  input  logic        credit_granted,

  output logic        rx_ack,
  output logic        rx_nak,
  output logic        rx_rrdy,
  output logic        rx_credit_blocked,
  output logic        rx_open,
  output logic        rx_close,
  output logic        rx_done,
  output logic        rx_other,

  output logic        response_push,
  output logic        response_nak,
  output logic        frame_stored,
  output logic        frame_begin,
  output logic        reserved,
  output logic [2:0]  room,
  output logic        room_now,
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
  logic        has_space;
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

  logic [9:0]  committed;
  logic [9:0]  published;
  logic [9:0]  publish_pointer;
  logic [9:0]  release_pointer;
  logic [9:0]  used_words;
  logic [9:0]  frame_words;
  logic [9:0]  filled_words;
  logic [31:0] first_dword;
  logic [31:0] low_dword;
  logic        pending;
  logic [8:0]  pending_address;
  logic [63:0] pending_data;
  logic        length_pending;
  logic [8:0]  length_address;
  logic [63:0] length_data;
  logic        write_data_now;
  logic        write_length_now;
  logic        write_now;
  logic [8:0]  write_address;
  logic [63:0] write_data;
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
      rx_other <= 1'b0;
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
      rx_other <= input_data | (input_prim & ~is_open & ~is_invalid);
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
  assign frame_good = decoded_eof & ~errored & has_space & (crc == CRC_RESIDUE) & (length >= 9'd2);
  assign commit = frame_end & frame_good & (~discard | replay_frame);

  // A frame with neither SOF nor EOF gets no response, because it can be the remains of a
  // primitive for which the far end counted no frame
  assign respond = frame_end & (decoded_eof | ~headless_frame);
  assign store_dword = accept_frames & in_frame & decoded_data & has_space & (length < MAX_DWORDS);

  always_ff @(posedge clk) begin
    if (!rst_n || flush || !accept_frames || connection_start) begin
      in_frame <= 1'b0;
      discard <= 1'b0;
      errored <= 1'b0;
      replay_frame <= 1'b0;
      has_space <= 1'b0;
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
        has_space <= credit_granted | room[0];
        length <= 9'd0;
        crc <= 32'hFFFF_FFFF;
      end else if (headless) begin
        in_frame <= 1'b1;
        errored <= 1'b1;
        replay_frame <= 1'b0;
        headless_frame <= 1'b1;
        has_space <= 1'b0;
        length <= 9'd1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
        has_space <= 1'b0;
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

  // Each frame starts on a word boundary with its payload length in the lower dword, followed by
  // the payload and the CRC. It takes (length + 1) / 2 words of the 512-word ring, with length
  // counting the CRC, so a maximum frame takes 132 words and each reservation is 132 words.
  // Count a frame without credit as reserved from its SOF, so that an RRDY granted in the same
  // cycle cannot promise its words again. Its space check is left out of this term to keep the
  // grant path short, which at most delays an RRDY by one cycle. A frame with credit is still
  // counted in the granted credit.
  assign reserved = starts ? ~credit_granted : (in_frame & has_space);
  assign frame_words = 10'((length + 1'b1) >> 1);
  assign used_words = committed - release_pointer;

  // Count the words that the frame in progress has stored so far
  assign filled_words = used_words + ((in_frame & has_space) ? frame_words : 10'd0);
  assign room_now = filled_words <= 10'd380;

  // Compare the used words (0 to 512) with 512 less one, two or three reservations
  assign room[0] = used_words <= 10'd380;
  assign room[1] = used_words <= 10'd248;
  assign room[2] = used_words <= 10'd116;

  // Keep the first payload dword for the length word written at commit
  always_ff @(posedge clk) begin
    if (store_dword && length == 9'd0) begin
      first_dword <= decoded_dword;
    end
  end

  always_ff @(posedge clk) begin
    if (store_dword && length[0]) begin
      low_dword <= decoded_dword;
    end
  end

  // Pack two dwords a word for the next write slot
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 1'b0;
    end else if (store_dword && !length[0] && length != 9'd0) begin
      pending <= 1'b1;
    end else if (write_data_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_dword && !length[0] && length != 9'd0) begin
      pending_address <= committed[8:0] + length[8:1];
      pending_data <= {decoded_dword, low_dword};
    end
  end

  // Advance the ring at commit. A discarded frame leaves it in place, which drops its words.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      committed <= 10'd0;
    end else if (commit) begin
      committed <= committed + frame_words;
    end
  end

  // Write the length word last and only then let the reader see the frame
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      length_pending <= 1'b0;
      published <= 10'd0;
    end else begin
      if (commit) begin
        length_pending <= 1'b1;
      end else if (write_length_now) begin
        length_pending <= 1'b0;
      end
      if (write_length_now) begin
        published <= publish_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      length_address <= committed[8:0];
      length_data <= {first_dword, 23'd0, length - 1'b1};
      publish_pointer <= committed + frame_words;
    end
  end

  // Give data words the write slot before the length word. Data words complete at most every
  // third cycle and the next commit is at least six cycles away, so the length word is always
  // written before the next one is due.
  assign write_data_now = pending & ~phase;
  assign write_length_now = length_pending & ~pending & ~phase;
  assign write_now = write_data_now | write_length_now;
  assign write_address = pending ? pending_address : length_address;
  assign write_data = pending ? pending_data : length_data;

  // Receive buffer banks
  logic [1:0]  bank_write;
  logic [1:0]  bank_enable;
  logic [7:0]  bank_address;

  assign bank_address = phase ? read_address[7:0] : write_address[7:0];
  assign bank_write[0] = write_now & ~write_address[8];
  assign bank_write[1] = write_now & write_address[8];
  assign bank_enable[0] = bank_write[0] | (read_request & ~read_address[8]);
  assign bank_enable[1] = bank_write[1] | (read_request & read_address[8]);

  sll_sram u_receive0 (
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

  sll_sram u_receive1 (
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

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bank <= read_address[8];
    end
  end

  assign read_data = bank_data[read_bank];

  // Reader towards the spine
  sll_rx_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .read_phase      (phase),
    .flush           (flush),
    .published       (published),
    .release_pointer (release_pointer),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_data       (read_data),
    .rxf_ready       (rxf_ready),
    .rxf_valid       (rxf_valid),
    .rxf_dword       (rxf_dword),
    .rxf_sof         (rxf_sof),
    .rxf_eof         (rxf_eof),
    .delivered       (delivered),
    .busy            (reader_busy)
  );

  assign empty = (used_words == 10'd0) & ~in_frame & ~pending & ~length_pending & ~reader_busy;

endmodule
