// Replay buffer writer

module sll_tx_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        enable,
  input  logic        write_phase,

  input  logic        txf_valid,
  input  logic [31:0] txf_dword,
  input  logic        txf_sof,
  input  logic        txf_eof,
  output logic        txf_ready,

  input  logic        retire,
  input  logic [8:0]  retire_length,

  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [63:0] write_data,

  input  logic        frame_pop,
  output logic        frame_valid,
  output logic [9:0]  frame_start,
  output logic [8:0]  frame_length,
  output logic        empty
);

  logic [33:0] input_head;
  logic [3:0]  input_count;
  logic        input_empty;
  logic        input_pop;
  logic        input_push;

  logic        in_frame;
  logic        crc_due;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [8:0]  dword_count;
  logic [31:0] low_dword;
  logic [10:0] allocate;
  logic [10:0] tail;
  logic        retire_due;
  logic [7:0]  retire_words;
  logic [10:0] used_words;
  logic        space;
  logic [9:0]  frame_base;
  logic        pending;
  logic        pending_last;
  logic [8:0]  pending_length;
  logic [9:0]  pending_base;
  logic        write_now;
  logic        accept_data;
  logic        accept_crc;
  logic        take;
  logic [31:0] take_dword;
  logic        new_word;
  logic        complete_word;
  logic [3:0]  frame_count;
  logic        frames_full;
  logic        backlog_full;
  logic [3:0]  held_frames;
  logic [9:0]  waiting_end;
  logic [9:0]  waiting_words;
  logic        input_room;
  logic        frames_room;
  logic        backlog_room;
  logic        low_enable;
  logic        low_clk;
  logic        word_enable;
  logic        word_clk;

  // Spine input queue
  assign input_push = txf_valid;

  sll_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (3)
  ) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (flush),
    .push        (input_push),
    .push_data   ({txf_sof, txf_eof, txf_dword}),
    .pop         (input_pop),
    .pop_data    (input_head),
    .count       (input_count),
    .empty       (input_empty),
    .full        ()
  );

  // Count finished frames from their last dword at the input until their start on the link
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_frames <= 4'd0;
    end else begin
      held_frames <= held_frames + {3'b0, txf_valid & txf_eof} - {3'b0, frame_pop};
    end
  end

  // Count the words of the finished frames that wait to be sent. The frame in assembly is left
  // out, so that a frame already started on txf always completes, even on a disabled lane.
  assign waiting_end = (in_frame | crc_due) ? frame_base : allocate[9:0];
  assign waiting_words = frame_valid ? (waiting_end - frame_start) : 10'd0;

  // Offer room only while the input queue, the frame queue and the backlog can each take five
  // more dwords, each possibly a whole frame, because that many can still arrive after the fall:
  // the dword of this cycle and the four after it. The input queue of eight keeps one entry spare.
  assign input_room = input_count <= 4'd2;
  assign frames_room = held_frames <= 4'd3;
  assign backlog_room = waiting_words < 10'd379;

  // Keep taking dwords on a disabled lane up to the physical queues, because its frames no longer
  // drain and the spine must finish every frame that it took before the disable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txf_ready <= 1'b0;
    end else begin
      txf_ready <= input_room & ((frames_room & backlog_room) | ~enable);
    end
  end

  // Room in the replay buffer for one more word
  assign used_words = allocate - tail;
  assign space = used_words < 11'd1024;

  assign write_now = pending & write_phase;
  assign new_word = ~dword_count[0];
  assign complete_word = dword_count[0];

  // Take a payload dword, or append the CRC after the last one
  assign frames_full = (frame_count + {3'b0, pending_last}) >= 4'd8;
  assign accept_crc = crc_due & (space | complete_word) & ~(pending & ~write_now);
  assign accept_data = ~crc_due & ~input_empty
                     & (in_frame ? ((space | complete_word) & ~(complete_word & pending & ~write_now))
                                 : (~input_head[33] | (space & ~frames_full & (~backlog_full | ~enable))));
  assign input_pop = accept_data;
  assign take = accept_crc | (accept_data & (in_frame | input_head[33]));
  assign take_dword = crc_due ? ~crc : input_head[31:0];

  sll_crc32 u_crc (
    .crc_in  (in_frame ? crc : 32'hFFFF_FFFF),
    .data    (input_head[31:0]),
    .crc_out (crc_next)
  );

  // Gate the datapath registers from flops and the queue state
  // Each enable is a superset of its group's load condition, without the space and backlog terms,
  // to keep the gate enables shallow.
  assign low_enable = crc_due | (~dword_count[0] & ~input_empty);
  assign word_enable = crc_due | (dword_count[0] & ~input_empty);

  sll_clock_gate u_low_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (low_enable),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  sll_clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word_enable),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // Frame assembly
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      in_frame <= 1'b0;
      crc_due <= 1'b0;
      dword_count <= 9'd0;
      allocate <= 11'd0;
      frame_base <= 10'd0;
    end else begin
      if (accept_data && (in_frame || input_head[33])) begin
        crc <= crc_next;
        if (!in_frame) begin
          frame_base <= allocate[9:0];
        end
        in_frame <= 1'b1;
        crc_due <= input_head[32];
      end
      if (accept_crc) begin
        crc_due <= 1'b0;
        in_frame <= 1'b0;
      end

      if (take) begin
        dword_count <= accept_crc ? 9'd0 : dword_count + 1'b1;
        if (new_word) begin
          allocate <= allocate + 1'b1;
        end
      end
    end
  end

  // Pack two dwords a word and write it in the next write slot
  always_ff @(posedge low_clk) begin
    if (take && new_word) begin
      low_dword <= take_dword;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
    end else if (take && (complete_word || accept_crc)) begin
      pending <= 1'b1;
      pending_last <= accept_crc;
    end else if (write_now) begin
      pending <= 1'b0;
      pending_last <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    if (take && (complete_word || accept_crc)) begin
      write_address <= frame_base + 10'(dword_count[8:1]);
      write_data <= complete_word ? {take_dword, low_dword} : {32'd0, take_dword};
      pending_length <= dword_count + 1'b1;
      pending_base <= frame_base;
    end
  end

  assign write_request = pending;

  // Frames whole in the buffer and waiting to be sent
  sll_fifo #(
    .WIDTH      (19),
    .DEPTH_LOG2 (3)
  ) u_frames (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (flush),
    .push        (write_now & pending_last),
    .push_data   ({pending_base, pending_length}),
    .pop         (frame_pop),
    .pop_data    ({frame_start, frame_length}),
    .count       (frame_count),
    .empty       (),
    .full        ()
  );

  assign frame_valid = frame_count != 4'd0;

  // Start no new frame while 384 words or more wait to be sent, except on a disabled lane. Up to
  // eight short frames can then queue behind a maximum frame, and the frames taken ahead of the
  // link stay within about four maximum frames. The compare is registered, so one more frame can
  // start past the limit.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      backlog_full <= 1'b0;
    end else begin
      backlog_full <= frame_valid & ((allocate[9:0] - frame_start) >= 10'd384);
    end
  end

  // Free the words of each acknowledged frame one cycle after its ACK
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      retire_due <= 1'b0;
    end else begin
      retire_due <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_words <= 8'((10'(retire_length) + 10'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail <= 11'd0;
    end else if (retire_due) begin
      tail <= tail + 11'(retire_words);
    end
  end

  assign empty = input_empty & ~in_frame & ~pending & (frame_count == 4'd0) & (allocate == tail) & ~retire_due;

  // Check the input queue only once reset has been seen
  // A gate-level run of the top starts every register at a random value, so the queue's count means
  // nothing before reset. Only the assertion reads these two bits, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= rst_n & reset_seen;
  end

  // Check that no gated register loads while its gate is closed, and that the input queue never overflows
  always @(posedge clk) begin
    if (checking) begin
      assert (!(input_push && (input_count == 4'd8)));
    end
    if (rst_n && !low_enable) begin
      assert (!(take && new_word));
    end
    if (rst_n && !word_enable) begin
      assert (!(take && (complete_word || accept_crc)));
    end
  end

endmodule
