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

  assign crc_out = crc_step(crc_in, data);

endmodule
