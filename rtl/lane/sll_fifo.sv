// Small FIFO with gated entries

module sll_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  clear,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      pop_data,
  output logic [DEPTH_LOG2:0]   count,
  output logic                  empty,
  output logic                  full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0]   write_pointer;
  logic [DEPTH_LOG2:0]   read_pointer;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign count = write_pointer - read_pointer;
  assign empty = write_pointer == read_pointer;
  assign full = count[DEPTH_LOG2];
  assign pop_data = entry[read_pointer[DEPTH_LOG2-1:0]];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_enable;
    logic entry_clk;

    assign write_enable = push && !full && (write_pointer[DEPTH_LOG2-1:0] == i);

    sll_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule
