// SAS scrambler sequence

module sll_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  output logic [31:0] mask
);

  localparam logic [15:0] SEED = 16'hFFFF;
  localparam logic [15:0] FEEDBACK = 16'hA011;
  localparam logic [31:0] FIRST_MASK = 32'hC2D2_768D;

  logic [15:0] state;
  logic [15:0] state_next;
  logic [31:0] mask_next;

  // Step the LFSR once for every bit of a dword
  function automatic logic [15:0] lfsr_state(input logic [15:0] seed);
    logic [15:0] lfsr;
    lfsr = seed;
    for (int i = 0; i < 32; i++) begin
      lfsr = lfsr[15] ? ({lfsr[14:0], 1'b0} ^ FEEDBACK) : {lfsr[14:0], 1'b0};
    end
    return lfsr;
  endfunction

  function automatic logic [31:0] lfsr_mask(input logic [15:0] seed);
    logic [15:0] lfsr;
    logic [31:0] bits;
    lfsr = seed;
    bits = '0;
    for (int i = 0; i < 32; i++) begin
      bits[i] = lfsr[15];
      lfsr = lfsr[15] ? ({lfsr[14:0], 1'b0} ^ FEEDBACK) : {lfsr[14:0], 1'b0};
    end
    return bits;
  endfunction

  // Find the state bits that feed one bit of the next state or mask
  function automatic logic [15:0] state_terms(input logic [3:0] index);
    logic [15:0] row;
    logic [15:0] next;
    for (int j = 0; j < 16; j++) begin
      next = lfsr_state(16'd1 << j);
      row[j] = next[index];
    end
    return row;
  endfunction

  function automatic logic [15:0] mask_terms(input logic [4:0] index);
    logic [15:0] row;
    logic [31:0] next;
    for (int j = 0; j < 16; j++) begin
      next = lfsr_mask(lfsr_state(16'd1 << j));
      row[j] = next[index];
    end
    return row;
  endfunction

  // The LFSR is linear, so each next bit is the XOR of the state bits whose unit vectors set it
  for (genvar i = 0; i < 16; i++) begin : g_state
    localparam logic [15:0] TERMS = state_terms(4'(i));

    assign state_next[i] = ^(state & TERMS);
  end

  for (genvar i = 0; i < 32; i++) begin : g_mask
    localparam logic [15:0] TERMS = mask_terms(5'(i));

    assign mask_next[i] = ^(state & TERMS);
  end

  // Hold the state and the mask of the next dword
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= SEED;
      mask <= FIRST_MASK;
    end else if (advance) begin
      state <= state_next;
      mask <= mask_next;
    end
  end

endmodule
