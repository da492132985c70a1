// SRAM bank with BIST collar

module sll_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic        clock_enable;
  logic        macro_clock;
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

  // Clock the macro only in its access cycles
  // The gate enable is the chip enable itself, so no SRAM input path gains a stage. Read data now holds
  // between accesses, and both buffer readers take it only in the cycle after a read of this macro.
  // The gate also opens in the cycle after a BIST read, in which the collar compares the word, so the
  // word is still on the port at a macro clock edge. Only the last read of a March pass gains an edge.
  assign clock_enable = macro_ce | compare_valid;

  sll_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_address),
    .we_in   (macro_we),
    .wd_in   (macro_write_data),
    .clk     (macro_clock),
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

  // Check the macro clock against the accesses
  // Out of reset the macro must get a rising edge in exactly the cycles in which its chip enable or
  // scan_en is high or which follow a BIST read. Each side flips a bit at its own edges and the two
  // bits are compared every cycle. Only the assertion reads these bits, so synthesis removes them.
  logic expected_flip;
  logic macro_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_flip <= 1'b0;
    end else begin
      expected_flip <= expected_flip ^ (macro_ce | compare_valid | scan_en);
    end
  end

  // Start the compare one cycle after reset, when both bits have been cleared
  // A simulation that starts every register at a random value (sign-off's gate-level runs of the top,
  // where this wrapper is RTL inside the lane and the lane's reset comes from the spine's synchronizer)
  // must not compare before it has seen reset. These two bits therefore start at 0 by their
  // declarations, which only simulation reads: only the assertion reads them, so synthesis removes them.
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= rst_n & reset_seen;
  end

  always_ff @(posedge macro_clock) begin
    if (!rst_n) begin
      macro_flip <= 1'b0;
    end else begin
      macro_flip <= ~macro_flip;
    end
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (macro_flip == expected_flip);
    end
  end

endmodule
