// Primitive decoder

module sll_prim_decoder (
  input  logic [31:0] dword,
  output logic        is_align,
  output logic        is_open,
  output logic        is_sof,
  output logic        is_sof_replay,
  output logic        is_eof,
  output logic        is_ack,
  output logic        is_nak,
  output logic        is_rrdy,
  output logic        is_credit_blocked,
  output logic        is_done,
  output logic        is_close,
  output logic        is_invalid
);

  localparam logic [31:0] ALIGN                = 32'h52E6_B4BC;
  localparam logic [31:0] OPEN                 = 32'hF2A7_4DBC;
  localparam logic [31:0] SOF                  = 32'h269E_0DBC;
  localparam logic [31:0] SOF_R                = 32'h6513_27BC;
  localparam logic [31:0] EOF                  = 32'hA6A3_A4BC;
  localparam logic [31:0] ACK                  = 32'h0C5C_7FBC;
  localparam logic [31:0] NAK                  = 32'h128B_2FBC;
  localparam logic [31:0] RRDY                 = 32'h892F_90BC;
  localparam logic [31:0] CREDIT_BLOCKED       = 32'h1818_E8BC;
  localparam logic [31:0] DONE_NORMAL          = 32'h5D9D_C9BC;
  localparam logic [31:0] DONE_ACK_NAK_TIMEOUT = 32'h9531_98BC;
  localparam logic [31:0] DONE_CREDIT_TIMEOUT  = 32'h0ED9_04BC;
  localparam logic [31:0] CLOSE                = 32'h81E7_4EBC;

  // Match every code exactly
  assign is_align = dword == ALIGN;
  assign is_open = dword == OPEN;
  assign is_sof = dword == SOF;
  assign is_sof_replay = dword == SOF_R;
  assign is_eof = dword == EOF;
  assign is_ack = dword == ACK;
  assign is_nak = dword == NAK;
  assign is_rrdy = dword == RRDY;
  assign is_credit_blocked = dword == CREDIT_BLOCKED;
  assign is_close = dword == CLOSE;

  assign is_done = (dword == DONE_NORMAL)
                 | (dword == DONE_ACK_NAK_TIMEOUT)
                 | (dword == DONE_CREDIT_TIMEOUT);

  assign is_invalid = ~(is_align | is_open | is_sof | is_sof_replay | is_eof
                        | is_ack | is_nak | is_rrdy | is_credit_blocked
                        | is_done | is_close);

endmodule
