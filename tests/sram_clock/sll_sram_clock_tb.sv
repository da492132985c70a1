// SRAM clock gate testbench

`timescale 1ns/1ps

module sll_sram_clock_tb;

  localparam real CLK_PERIOD = 0.888;
  localparam logic [63:0] CHECKER = 64'h5555_5555_5555_5555;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        bist_sel = 1'b0;
  logic        chip_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [63:0] write_data = 64'd0;
  wire  [63:0] read_data;
  logic        bist_valid = 1'b0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_address = 8'd0;
  logic [1:0]  bist_data = 2'd0;
  logic        bist_clear = 1'b0;
  wire         bist_fail;
  wire  [7:0]  bist_fail_address;

  sll_sram dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bist_sel          (bist_sel),
    .chip_enable       (chip_enable),
    .write_enable      (write_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (read_data),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  int cycle = 0;
  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  // Count rising edges at the macro's clock pin
  int macro_edges = 0;

  always @(posedge dut.u_macro.clk)
    macro_edges++;

  // Reference contents of the macro
  logic [63:0] memory [256];
  logic [255:0] written = '0;

  function automatic logic [63:0] pattern(input logic [1:0] data);
    return {64{data[0]}} ^ (data[1] ? CHECKER : 64'd0);
  endfunction

  // Per-phase counts
  int phase_cycles;
  int phase_accesses;
  int phase_edges;

  // Apply one cycle's inputs, then judge the macro clock and read data after its rising edge
  logic        held_due = 1'b0;
  logic [63:0] held_value;
  logic        compare_due = 1'b0;

  task automatic step(input logic next_rst_n, input logic next_scan_en, input logic next_scan_mode,
                      input logic next_bist_sel, input logic next_chip_enable, input logic next_write_enable,
                      input logic [7:0] next_address, input logic next_bist_valid, input logic next_bist_write,
                      input logic [7:0] next_bist_address, input logic [1:0] next_bist_data);
    logic       access;
    logic       write;
    logic [7:0] target;
    int         expected_edges;

    // Apply the inputs in the low phase
    rst_n = next_rst_n;
    scan_en = next_scan_en;
    scan_mode = next_scan_mode;
    bist_sel = next_bist_sel;
    chip_enable = next_chip_enable;
    write_enable = next_write_enable;
    address = next_address;
    write_data = {$urandom, $urandom};
    bist_valid = next_bist_valid;
    bist_write = next_bist_write;
    bist_address = next_bist_address;
    bist_data = next_bist_data;
    macro_edges = 0;

    // Expect an edge for an access, for the compare after a BIST read command, in shift and in reset
    access = ~scan_mode & (bist_sel ? bist_valid : chip_enable);
    write = bist_sel ? bist_write : write_enable;
    target = bist_sel ? bist_address : address;
    expected_edges = (access | compare_due | scan_en | ~rst_n) ? 1 : 0;

    // Check the chip enable at the macro before the edge
    #(CLK_PERIOD / 4.0);
    if (dut.u_macro.ce_in !== access)
      error($sformatf("chip enable at the macro %b, expected %b", dut.u_macro.ce_in, access));

    // Wait for the rising edge and the next falling edge
    @(negedge clk);
    cycle++;
    phase_cycles++;
    if (access)
      phase_accesses++;
    phase_edges += macro_edges;
    if (macro_edges != expected_edges)
      error($sformatf("%0d rising edges at the macro clock, expected %0d (access %b, compare %b, scan_en %b, rst_n %b)",
                      macro_edges, expected_edges, access, compare_due, scan_en, rst_n));

    // Check the word that the access returned, which is the old one on a write, or that the data held
    if (access && written[target] && read_data !== memory[target])
      error($sformatf("read data %016h at address %0d, expected %016h", read_data, target, memory[target]));
    if (held_due && macro_edges == 0 && read_data !== held_value)
      error($sformatf("read data changed from %016h to %016h without a clock edge", held_value, read_data));

    // Model the write
    if (access && write) begin
      memory[target] = bist_sel ? pattern(bist_data) : write_data;
      written[target] = 1'b1;
    end
    held_due = 1'b1;
    held_value = read_data;
    compare_due = rst_n & bist_sel & bist_valid & ~bist_write;
  endtask

  task automatic phase_start();
    phase_cycles = 0;
    phase_accesses = 0;
    phase_edges = 0;
  endtask

  task automatic phase_end(input string name);
    $display("[%0d] %s: %0d cycles, %0d accesses, %0d macro clock edges", cycle, name, phase_cycles, phase_accesses,
             phase_edges);
  endtask

  // Drive each use of the macro with random inputs, including those that the mode must ignore
  task automatic run_phase(input string name, input int cycles, input logic phase_rst_n, input logic phase_scan_en,
                           input logic phase_scan_mode, input logic phase_bist_sel, input int percent);
    phase_start();
    repeat (cycles) begin
      step(phase_rst_n, phase_scan_en, phase_scan_mode, phase_bist_sel, ($urandom % 100) < percent, $urandom % 2,
           8'($urandom % 16), ($urandom % 100) < percent, $urandom % 2, 8'($urandom % 16), 2'($urandom % 4));
    end
    phase_end(name);
  endtask

  initial begin
    $display("[0] SRAM clock gate bench of sll_sram");
    @(negedge clk);

    run_phase("reset", 8, 1'b0, 1'b0, 1'b0, 1'b0, 50);
    run_phase("functional, sparse", 3000, 1'b1, 1'b0, 1'b0, 1'b0, 20);
    run_phase("functional, dense", 3000, 1'b1, 1'b0, 1'b0, 1'b0, 80);
    run_phase("reset in traffic", 3, 1'b0, 1'b0, 1'b0, 1'b0, 50);
    run_phase("functional after reset", 1000, 1'b1, 1'b0, 1'b0, 1'b0, 50);
    run_phase("BIST", 3000, 1'b1, 1'b0, 1'b0, 1'b1, 50);
    run_phase("scan capture, functional select", 500, 1'b1, 1'b0, 1'b1, 1'b0, 50);
    run_phase("scan capture, BIST select", 500, 1'b1, 1'b0, 1'b1, 1'b1, 50);
    run_phase("scan shift", 500, 1'b1, 1'b1, 1'b1, 1'b0, 50);
    run_phase("scan shift, BIST select", 500, 1'b1, 1'b1, 1'b1, 1'b1, 50);
    run_phase("functional after shift", 1000, 1'b1, 1'b0, 1'b0, 1'b0, 50);

    $display("[%0d] finished with %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("SRAM CLOCK PASS");
      $finish;
    end else begin
      $display("SRAM CLOCK FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
