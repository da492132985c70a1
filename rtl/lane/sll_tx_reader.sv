// Replay buffer reader

module sll_tx_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_phase,
  input  logic        abort,

  input  logic        candidate_valid,
  input  logic [9:0]  candidate_start,
  input  logic [8:0]  candidate_length,
  input  logic        candidate_change,
  output logic        candidate_primed,

  input  logic        start,
  input  logic        consume,
  output logic        data_valid,
  output logic [31:0] data_dword,
  output logic        data_last,

  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic [63:0] read_data
);

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  word_count;
  logic [2:0]  next_words;
  logic [2:0]  link_words;
  logic        half;
  logic [8:0]  link_left;

  logic        fetch_active;
  logic        fetch_next;
  logic [9:0]  fetch_address;
  logic [7:0]  fetch_left;
  logic        candidate_fetched;

  logic        landing;
  logic        landing_next;
  logic        landing_drop;
  logic        land;
  logic        flush_next;
  logic        begin_fetch;
  logic        pop;

  logic [63:0] head_word;
  logic [63:0] word [4];

  assign word_count = write_pointer - read_pointer;
  assign link_words = word_count - next_words;
  assign flush_next = candidate_change & candidate_fetched;

  // Issue one read a read slot while the queue has room
  assign read_request = read_phase & fetch_active & ((word_count + {2'b0, landing}) < 3'd4);
  assign read_address = fetch_address;
  assign begin_fetch = ~fetch_active & candidate_valid & ~candidate_fetched & ~candidate_change & ~abort;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fetch_active <= 1'b0;
      fetch_next <= 1'b0;
      candidate_fetched <= 1'b0;
    end else if (begin_fetch) begin
      fetch_active <= 1'b1;
      fetch_next <= 1'b1;
      candidate_fetched <= 1'b1;
      fetch_address <= candidate_start;
      fetch_left <= 8'((candidate_length + 1'b1) >> 1);
    end else begin
      if (read_request) begin
        fetch_address <= fetch_address + 1'b1;
        fetch_left <= fetch_left - 1'b1;
        if (fetch_left == 8'd1) begin
          fetch_active <= 1'b0;
        end
      end

      // Drop the fetch of a frame that will not be sent next
      if (flush_next) begin
        candidate_fetched <= 1'b0;
        if (fetch_next) begin
          fetch_active <= 1'b0;
          fetch_next <= 1'b0;
        end
      end else if (start) begin
        fetch_next <= 1'b0;
        candidate_fetched <= 1'b0;
      end
    end
  end

  // Track the read in flight and whether it belongs to the next frame
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      landing <= 1'b0;
      landing_next <= 1'b0;
      landing_drop <= 1'b0;
    end else begin
      landing <= read_request;
      landing_next <= fetch_next & ~start;
      landing_drop <= flush_next & fetch_next;
    end
  end

  assign land = landing & ~landing_drop & ~(flush_next & landing_next) & ~abort;

  // Prefetch queue, written from the bank select mux
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      next_words <= 3'd0;
    end else begin
      if (flush_next) begin
        write_pointer <= write_pointer - next_words + {2'b0, land};
        next_words <= 3'd0;
      end else begin
        if (land) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (start) begin
          next_words <= 3'd0;
        end else if (land && landing_next) begin
          next_words <= next_words + 1'b1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic        write_enable;
    logic        word_clk;
    logic [63:0] value;

    assign write_enable = land & (write_pointer[1:0] == 2'(i));

    sll_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= read_data;
    end

    assign word[i] = value;
  end

  assign head_word = word[read_pointer[1:0]];

  // Hand out the dwords of the frame on the link
  assign data_valid = (link_left != 9'd0) & (link_words != 3'd0);
  assign data_dword = half ? head_word[63:32] : head_word[31:0];
  assign data_last = link_left == 9'd1;
  assign pop = consume & (half | data_last);
  assign candidate_primed = candidate_fetched & (next_words != 3'd0) & ~candidate_change;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      link_left <= 9'd0;
      half <= 1'b0;
    end else if (start) begin
      link_left <= candidate_length;
      half <= 1'b0;
    end else if (consume) begin
      link_left <= link_left - 1'b1;
      half <= ~half & ~data_last;
    end
  end

endmodule
