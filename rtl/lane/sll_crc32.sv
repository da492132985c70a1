// CRC-32 over one dword

module sll_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Shift the dword in from bit 31
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] dword);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = dword[i] ^ value[31];
      value = {value[30:0], 1'b0};
      if (feedback) begin
        value = value ^ POLYNOMIAL;
      end
    end
    return value;
  endfunction

  // Find which CRC and data bits feed one output bit, from the unit vectors
  function automatic logic [63:0] terms(input logic [4:0] index);
    logic [63:0] row;
    logic [31:0] unit;
    logic [31:0] next;
    for (int j = 0; j < 64; j++) begin
      unit = 32'd1 << (j % 32);
      next = (j < 32) ? crc_step(32'd0, unit) : crc_step(unit, 32'd0);
      row[j] = next[index];
    end
    return row;
  endfunction

  // Build each output bit as one balanced XOR tree
  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [63:0] TERMS = terms(5'(i));

    assign crc_out[i] = ^({crc_in, data} & TERMS);
  end

endmodule
