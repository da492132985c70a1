// Receive buffer reader

module sll_rx_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_phase,
  input  logic        flush,

  input  logic [9:0]  published,
  output logic [9:0]  release_pointer,

  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  input  logic        rxf_ready,
  output logic        rxf_valid,
  output logic [31:0] rxf_dword,
  output logic        rxf_sof,
  output logic        rxf_eof,
  output logic        delivered,
  output logic        busy
);

  logic [9:0]  read_pointer;
  logic        landing;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  word_count;
  logic        started;
  logic        half;
  logic [8:0]  remaining;
  logic [8:0]  count_now;
  logic        emit;
  logic        emit_last;
  logic        pop;
  logic [63:0] head_word;
  logic [63:0] word [4];
  logic        emit_clk;

  assign word_count = write_index - read_index;

  // Fetch every published word in ring order
  assign read_request = read_phase & (read_pointer != published) & ((word_count + {2'b0, landing}) < 3'd4);
  assign read_address = read_pointer[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= 10'd0;
      landing <= 1'b0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      landing <= read_request;
    end
  end

  // Free each word once its last dword has gone to the spine
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      release_pointer <= 10'd0;
    end else if (pop) begin
      release_pointer <= release_pointer + 1'b1;
    end
  end

  // Word queue, written from the bank select mux
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
    end else begin
      if (landing) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic        write_enable;
    logic        word_clk;
    logic [63:0] value;

    assign write_enable = landing & (write_index[1:0] == 2'(i));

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

  assign head_word = word[read_index[1:0]];

  // Take the length from the lower dword of a frame's first word, whose upper dword is the first payload dword
  assign count_now = started ? remaining : head_word[8:0];

  // Send one dword a cycle while the spine takes them
  assign emit = rxf_ready & (word_count != 3'd0);
  assign emit_last = count_now == 9'd1;
  assign pop = emit & (half | emit_last);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      started <= 1'b0;
      half <= 1'b1;
      rxf_valid <= 1'b0;
      rxf_sof <= 1'b0;
      rxf_eof <= 1'b0;
    end else begin
      rxf_valid <= emit;
      rxf_sof <= emit & ~started;
      rxf_eof <= emit & emit_last;
      if (emit) begin
        started <= ~emit_last;
        half <= emit_last | ~half;
      end
    end
  end

  sll_clock_gate u_emit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (emit) begin
      remaining <= count_now - 1'b1;
      rxf_dword <= half ? head_word[63:32] : head_word[31:0];
    end
  end

  assign delivered = emit;
  assign busy = landing | (word_count != 3'd0);

endmodule
