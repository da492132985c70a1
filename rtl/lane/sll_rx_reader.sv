// Receive buffer reader

module sll_rx_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_phase,
  input  logic        flush,

  input  logic [2:0]  slot_valid,
  input  logic [2:0][8:0] slot_length,
  output logic        release_slot,
  output logic [1:0]  release_index,

  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  input  logic        rxf_ready,
  output logic        rxf_valid,
  output logic [31:0] rxf_dword,
  output logic        rxf_sof,
  output logic        rxf_eof,
  output logic        busy
);


  logic [1:0]  fetch_index;
  logic [2:0]  fetched;
  logic        fetch_active;
  logic [8:0]  fetch_address;
  logic [7:0]  fetch_left;
  logic        fetch_first;
  logic        fetch_single;
  logic        begin_fetch;
  logic [8:0]  begin_length;

  logic        landing;
  logic [2:0]  landing_tags;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  word_count;
  logic        half;
  logic        emit;
  logic        emit_last;
  logic        pop;
  logic [66:0] head_word;
  logic [66:0] word [4];

  // Three fixed slots, each of 132 words for the largest frame with its CRC
  function automatic logic [8:0] slot_base(input logic [1:0] index);
    case (index)
      2'd1:    slot_base = 9'd132;
      2'd2:    slot_base = 9'd264;
      default: slot_base = 9'd0;
    endcase
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] index);
    next_slot = (index == 2'd2) ? 2'd0 : index + 1'b1;
  endfunction

  assign word_count = write_pointer - read_pointer;
  assign begin_length = slot_length[fetch_index];
  assign begin_fetch = ~fetch_active & slot_valid[fetch_index] & ~fetched[fetch_index];

  // Fetch each stored frame in slot order
  assign read_request = read_phase & fetch_active & ((word_count + {2'b0, landing}) < 3'd4);
  assign read_address = fetch_address;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetch_index <= 2'd0;
      fetch_active <= 1'b0;
    end else if (begin_fetch) begin
      fetch_index <= next_slot(fetch_index);
      fetch_active <= 1'b1;
      fetch_address <= slot_base(fetch_index);
      fetch_left <= 8'((begin_length + 1'b1) >> 1);
      fetch_first <= 1'b1;
      fetch_single <= begin_length[0];
    end else if (read_request) begin
      fetch_address <= fetch_address + 1'b1;
      fetch_left <= fetch_left - 1'b1;
      fetch_first <= 1'b0;
      if (fetch_left == 8'd1) begin
        fetch_active <= 1'b0;
      end
    end
  end

  // Mark a slot fetched until its frame has been delivered
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fetched <= 3'd0;
    end else begin
      if (begin_fetch) begin
        fetched[fetch_index] <= 1'b1;
      end
      if (release_slot) begin
        fetched[release_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      landing <= 1'b0;
    end else begin
      landing <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      landing_tags <= {fetch_first, fetch_left == 8'd1, fetch_single};
    end
  end

  // Word queue, written from the bank select mux
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (landing) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic        write_enable;
    logic        word_clk;
    logic [66:0] value;

    assign write_enable = landing & (write_pointer[1:0] == 2'(i));

    sll_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= {landing_tags, read_data};
    end

    assign word[i] = value;
  end

  assign head_word = word[read_pointer[1:0]];

  // Send one dword a cycle while the spine takes them
  assign emit = rxf_ready & (word_count != 3'd0);
  assign emit_last = head_word[65] & (half | head_word[64]);
  assign pop = emit & (half | emit_last);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      half <= 1'b0;
      rxf_valid <= 1'b0;
      rxf_sof <= 1'b0;
      rxf_eof <= 1'b0;
      release_index <= 2'd0;
    end else begin
      rxf_valid <= emit;
      rxf_sof <= emit & head_word[66] & ~half;
      rxf_eof <= emit & emit_last;
      if (emit) begin
        half <= ~half & ~emit_last;
      end
      if (release_slot) begin
        release_index <= next_slot(release_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rxf_dword <= half ? head_word[63:32] : head_word[31:0];
    end
  end

  assign release_slot = emit & emit_last;
  assign busy = fetch_active | landing | (word_count != 3'd0);

endmodule
