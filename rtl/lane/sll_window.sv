// Transmit frame window

module sll_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 tick,
  input  logic [15:0]          cfg_timeout,

  input  logic                 clear,
  input  logic                 restart,
  input  logic                 response_enable,
  input  logic                 rx_ack,
  input  logic                 rx_nak,

  input  logic                 start,
  input  logic [9:0]           new_start,
  input  logic [8:0]           new_length,
  input  logic                 sof_sent,
  input  logic                 eof_sent,

  output logic                 window_free,
  output logic                 replay_pending,
  output logic                 replay_unsent,
  output logic                 replay_first,
  output logic [9:0]           replay_start,
  output logic [8:0]           replay_length,
  output logic [8:0]           retire_length,
  output logic                 ack_take,
  output logic                 nak_take,
  output logic                 protocol_error,
  output logic                 empty,
  output logic [5:0]           frames,
  output logic                 timeout
);

  localparam int INDEX = $clog2(WINDOW_DEPTH);

  logic [INDEX:0]   head;
  logic [INDEX:0]   send;
  logic [INDEX:0]   tail;
  logic [INDEX:0]   unsent;
  logic [INDEX:0]   frame_count;
  logic [INDEX:0]   awaiting;
  logic [INDEX:0]   skip;
  logic             skip_zero;
  logic             awaiting_zero;
  logic             full;
  logic             push;
  logic [INDEX-1:0] link_index;
  logic             link_valid;
  logic             link_unsent;
  logic             taking;
  logic             stop_all;
  logic             timer_due;
  logic [INDEX-1:0] timer_index;
  logic             preload;

  logic [9:0]       entry_start  [WINDOW_DEPTH];
  logic [8:0]       entry_length [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] expired;
  logic [WINDOW_DEPTH-1:0] oldest;
  logic             expired_oldest;
  logic             expired_others;

  // Wrap the pointers at the depth so that any depth from 8 to 32 works
  function automatic logic [INDEX:0] advance(input logic [INDEX:0] pointer);
    if (pointer[INDEX-1:0] == INDEX'(WINDOW_DEPTH - 1)) begin
      advance = {~pointer[INDEX], {INDEX{1'b0}}};
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  function automatic logic [INDEX:0] distance(input logic [INDEX:0] later, input logic [INDEX:0] earlier);
    if (later[INDEX] == earlier[INDEX]) begin
      distance = later - earlier;
    end else begin
      distance = later - earlier - (INDEX+1)'((1 << INDEX) - WINDOW_DEPTH);
    end
  endfunction

  // Entries from unsent to tail hold frames whose SOF has not left the transmit queue. An abort
  // can drop that SOF, and such a frame is then started again as a new frame, never replayed.
  assign frame_count = distance(unsent, head);
  assign awaiting = distance(send, head);
  assign full = (tail[INDEX-1:0] == head[INDEX-1:0]) && (tail[INDEX] != head[INDEX]);
  assign empty = unsent == head;
  assign skip_zero = skip == '0;
  assign awaiting_zero = (send == head) | (unsent == head);

  // Take no response once a timeout is registered, since the credit engine ends the connection on it
  assign taking = response_enable & ~timeout;

  // Take a response for the oldest frame in the same cycle as its decode
  assign ack_take = rx_ack & taking & skip_zero & ~awaiting_zero;
  assign nak_take = rx_nak & taking & skip_zero & ~awaiting_zero;
  assign window_free = ~full | ack_take;

  assign protocol_error = taking
                        & ((rx_ack & (~skip_zero | awaiting_zero))
                           | (rx_nak & skip_zero & awaiting_zero));

  assign replay_pending = send != tail;
  assign replay_unsent = replay_pending & (send == unsent);
  assign replay_start = entry_start[send[INDEX-1:0]];
  assign replay_length = entry_length[send[INDEX-1:0]];
  assign retire_length = entry_length[head[INDEX-1:0]];
  assign push = start & ~replay_pending;

  // Keep the free entry at the tail loaded with the next new frame, so that a frame start
  // only moves the tail pointer
  assign preload = ~full | ack_take;
  assign stop_all = clear | restart | nak_take;

  assign frames = 6'(frame_count);

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      send <= '0;
      tail <= '0;
      unsent <= '0;
      skip <= '0;
      replay_first <= 1'b0;
      link_valid <= 1'b0;
      link_unsent <= 1'b0;
      link_index <= '0;
    end else begin
      if (ack_take) begin
        head <= advance(head);
      end
      if (push) begin
        tail <= advance(tail);
      end

      if (restart) begin
        send <= head;
        skip <= '0;
        replay_first <= 1'b0;
      end else if (nak_take) begin
        send <= head;
        skip <= awaiting - 1'b1;
        replay_first <= 1'b1;
      end else if (start) begin
        send <= advance(send);
        replay_first <= 1'b0;
      end

      if (!restart && rx_nak && taking && !skip_zero) begin
        skip <= skip - 1'b1;
      end

      if (start) begin
        link_index <= send[INDEX-1:0];
        link_valid <= 1'b1;
        link_unsent <= send == unsent;
      end else if (stop_all || eof_sent) begin
        link_valid <= 1'b0;
      end

      // Count the frame as sent once its SOF is in the PHY register
      if (sof_sent && link_unsent) begin
        unsent <= advance(unsent);
      end
    end
  end

  // Start the response timer in the cycle after the EOF to keep the PHY slot off the entries
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      timer_due <= 1'b0;
    end else begin
      timer_due <= eof_sent & link_valid & ~stop_all;
    end
  end

  always_ff @(posedge clk) begin
    if (eof_sent) begin
      timer_index <= link_index;
    end
  end

  // Keep each entry behind its own clock gate
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic        write;
    logic        begin_timer;
    logic        stop_timer;
    logic        count_tick;
    logic        entry_enable;
    logic        entry_clk;
    logic [9:0]  start_address;
    logic [8:0]  length;
    logic [15:0] timer;
    logic        running;

    assign write = preload & (tail[INDEX-1:0] == INDEX'(i));
    assign oldest[i] = head[INDEX-1:0] == INDEX'(i);
    assign begin_timer = timer_due & ~stop_all & (timer_index == INDEX'(i));
    assign stop_timer = stop_all | (ack_take & oldest[i]);
    assign count_tick = tick & running & (timer != 16'hFFFF);
    assign entry_enable = write | begin_timer | stop_timer | count_tick;

    sll_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        running <= 1'b0;
        timer <= 16'd0;
      end else if (write) begin
        start_address <= new_start;
        length <= new_length;
        running <= 1'b0;
        timer <= 16'd0;
      end else if (stop_timer) begin
        running <= 1'b0;
      end else if (begin_timer) begin
        running <= 1'b1;
        timer <= 16'd0;
      end else if (count_tick) begin
        timer <= timer + 1'b1;
      end
    end

    assign entry_start[i] = start_address;
    assign entry_length[i] = length;
    assign expired[i] = running & (timer >= cfg_timeout);
  end

  // Register the OR of the timeout compares, leaving out the oldest frame when its ACK is taken in
  // the same cycle. The ACK is split off last to keep it off the OR tree.
  assign expired_oldest = |(expired & oldest);
  assign expired_others = |(expired & ~oldest);

  always_ff @(posedge clk) begin
    if (!rst_n || stop_all) begin
      timeout <= 1'b0;
    end else begin
      timeout <= expired_others | (expired_oldest & ~ack_take);
    end
  end

endmodule
