// SRAM bank with BIST collar

module sll_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        bist_sel,

  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_address
);

  localparam logic [63:0] CHECKER = 64'h5555_5555_5555_5555;

  logic [63:0] bist_pattern;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic        compare_valid;
  logic [1:0]  compare_data;
  logic [7:0]  compare_address;
  logic [63:0] expected;
  logic        mismatch;

  // Build the March pattern from its value and background
  assign bist_pattern = {64{bist_data[0]}} ^ (bist_data[1] ? CHECKER : 64'd0);

  // Select the test port
  assign macro_ce = ~scan_mode & (bist_sel ? bist_valid : chip_enable);
  assign macro_we = bist_sel ? bist_write : write_enable;
  assign macro_address = bist_sel ? bist_address : address;
  assign macro_write_data = bist_sel ? bist_pattern : write_data;

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_we),
    .wd_in   (macro_write_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Remember each BIST read for the compare in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_sel & bist_valid & ~bist_write;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= bist_data;
    compare_address <= bist_address;
  end

  assign expected = {64{compare_data[0]}} ^ (compare_data[1] ? CHECKER : 64'd0);
  assign mismatch = |(read_data ^ expected);

  // Keep the first failing address
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_address <= 8'd0;
    end else if (compare_valid && mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_address <= compare_address;
    end
  end

endmodule
