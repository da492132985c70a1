// Clock gate wrapper

module sll_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // Open the gate during reset so that synchronous resets reach the gated flops
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
