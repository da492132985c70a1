// Burnisher-SLL defect testbench: runs that each reproduce one link-layer defect, on the top.
// It shares the released bench's link model, traffic, register and run tasks (tb/*.svh) and adds
// its own runs (tb/defects/*.svh). Lanes 0 and 2 can be wired to each other, PHY port to PHY port,
// through a delay line (cross_02).

`timescale 1ns/1ps

module sll_defect_tb;

  `include "sll_tb_link.svh"

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 0.888;
  real reg_period_ns = 5.0;
  real reg_phase_ns = 0.0;
  real reg_clk_stretch_ns = 0.0;

  // Register port, with the write strobe named reg_write_pin because reg_write is the access task
  logic reg_req = 1'b0;
  logic reg_write_pin = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Transport port 0
  logic tp0_tx_valid;
  logic tp0_tx_ready;
  logic [63:0] tp0_tx_data;
  logic tp0_tx_lane;
  logic tp0_tx_sof;
  logic tp0_tx_eof;
  logic tp0_tx_last;
  logic [1:0] tp0_tx_lane_ready;
  logic tp0_rx_valid;
  logic tp0_rx_ready;
  logic [63:0] tp0_rx_data;
  logic tp0_rx_lane;
  logic tp0_rx_sof;
  logic tp0_rx_eof;
  logic tp0_rx_last;
  logic [1:0] tp0_rx_lane_ready;

  // Transport port 1
  logic tp1_tx_valid;
  logic tp1_tx_ready;
  logic [63:0] tp1_tx_data;
  logic tp1_tx_lane;
  logic tp1_tx_sof;
  logic tp1_tx_eof;
  logic tp1_tx_last;
  logic [1:0] tp1_tx_lane_ready;
  logic tp1_rx_valid;
  logic tp1_rx_ready;
  logic [63:0] tp1_rx_data;
  logic tp1_rx_lane;
  logic tp1_rx_sof;
  logic tp1_rx_eof;
  logic tp1_rx_last;
  logic [1:0] tp1_rx_lane_ready;

  // PHY lane 0
  logic phy0_rx_valid;
  logic [31:0] phy0_rx_dword;
  logic phy0_rx_prim;
  logic phy0_tx_ready;
  logic [31:0] phy0_tx_dword;
  logic phy0_tx_prim;
  logic phy0_link_up;

  // PHY lane 1
  logic phy1_rx_valid;
  logic [31:0] phy1_rx_dword;
  logic phy1_rx_prim;
  logic phy1_tx_ready;
  logic [31:0] phy1_tx_dword;
  logic phy1_tx_prim;
  logic phy1_link_up;

  // PHY lane 2
  logic phy2_rx_valid;
  logic [31:0] phy2_rx_dword;
  logic phy2_rx_prim;
  logic phy2_tx_ready;
  logic [31:0] phy2_tx_dword;
  logic phy2_tx_prim;
  logic phy2_link_up;

  // PHY lane 3
  logic phy3_rx_valid;
  logic [31:0] phy3_rx_dword;
  logic phy3_rx_prim;
  logic phy3_tx_ready;
  logic [31:0] phy3_tx_dword;
  logic phy3_tx_prim;
  logic phy3_link_up;

  // Scan, held off but for scan_mode in one BIST phase
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [42:0] scan_in = '0;
  logic [42:0] scan_out;

  sll_top dut (
    .reg_write(reg_write_pin),
    .*
  );

  // Lanes 0 and 2 wired to each other when cross_02 is set (see tb/defects/sll_defect_link.svh)
  bit cross_02 = 1'b0;
  logic x_rx_valid [4];
  logic [31:0] x_rx_dword [4];
  logic x_rx_prim [4];

  // Lane views of the PHY ports
  logic phy_rx_valid [4];
  logic [31:0] phy_rx_dword [4];
  logic phy_rx_prim [4];
  logic phy_tx_ready [4];
  logic phy_link_up [4];
  logic [31:0] phy_tx_dword [4];
  logic phy_tx_prim [4];

  assign phy0_rx_valid = cross_02 ? x_rx_valid[0] : phy_rx_valid[0];
  assign phy0_rx_dword = cross_02 ? x_rx_dword[0] : phy_rx_dword[0];
  assign phy0_rx_prim = cross_02 ? x_rx_prim[0] : phy_rx_prim[0];
  assign phy0_tx_ready = phy_tx_ready[0];
  assign phy0_link_up = phy_link_up[0];
  assign phy1_rx_valid = phy_rx_valid[1];
  assign phy1_rx_dword = phy_rx_dword[1];
  assign phy1_rx_prim = phy_rx_prim[1];
  assign phy1_tx_ready = phy_tx_ready[1];
  assign phy1_link_up = phy_link_up[1];
  assign phy2_rx_valid = cross_02 ? x_rx_valid[2] : phy_rx_valid[2];
  assign phy2_rx_dword = cross_02 ? x_rx_dword[2] : phy_rx_dword[2];
  assign phy2_rx_prim = cross_02 ? x_rx_prim[2] : phy_rx_prim[2];
  assign phy2_tx_ready = phy_tx_ready[2];
  assign phy2_link_up = phy_link_up[2];
  assign phy3_rx_valid = phy_rx_valid[3];
  assign phy3_rx_dword = phy_rx_dword[3];
  assign phy3_rx_prim = phy_rx_prim[3];
  assign phy3_tx_ready = phy_tx_ready[3];
  assign phy3_link_up = phy_link_up[3];

  assign phy_tx_dword[0] = phy0_tx_dword;
  assign phy_tx_dword[1] = phy1_tx_dword;
  assign phy_tx_dword[2] = phy2_tx_dword;
  assign phy_tx_dword[3] = phy3_tx_dword;
  assign phy_tx_prim[0] = phy0_tx_prim;
  assign phy_tx_prim[1] = phy1_tx_prim;
  assign phy_tx_prim[2] = phy2_tx_prim;
  assign phy_tx_prim[3] = phy3_tx_prim;

  // Port views of the transport streams
  logic tp_tx_valid [2];
  logic [63:0] tp_tx_data [2];
  logic tp_tx_lane [2];
  logic tp_tx_sof [2];
  logic tp_tx_eof [2];
  logic tp_tx_last [2];
  logic tp_rx_ready [2];
  logic [1:0] tp_rx_lane_ready [2];
  logic tp_tx_ready [2];
  logic [1:0] tp_tx_lane_ready [2];
  logic tp_rx_valid [2];
  logic [63:0] tp_rx_data [2];
  logic tp_rx_lane [2];
  logic tp_rx_sof [2];
  logic tp_rx_eof [2];
  logic tp_rx_last [2];

  assign tp0_tx_valid = tp_tx_valid[0];
  assign tp0_tx_data = tp_tx_data[0];
  assign tp0_tx_lane = tp_tx_lane[0];
  assign tp0_tx_sof = tp_tx_sof[0];
  assign tp0_tx_eof = tp_tx_eof[0];
  assign tp0_tx_last = tp_tx_last[0];
  assign tp0_rx_ready = tp_rx_ready[0];
  assign tp0_rx_lane_ready = tp_rx_lane_ready[0];
  assign tp1_tx_valid = tp_tx_valid[1];
  assign tp1_tx_data = tp_tx_data[1];
  assign tp1_tx_lane = tp_tx_lane[1];
  assign tp1_tx_sof = tp_tx_sof[1];
  assign tp1_tx_eof = tp_tx_eof[1];
  assign tp1_tx_last = tp_tx_last[1];
  assign tp1_rx_ready = tp_rx_ready[1];
  assign tp1_rx_lane_ready = tp_rx_lane_ready[1];

  assign tp_tx_ready[0] = tp0_tx_ready;
  assign tp_tx_ready[1] = tp1_tx_ready;
  assign tp_tx_lane_ready[0] = tp0_tx_lane_ready;
  assign tp_tx_lane_ready[1] = tp1_tx_lane_ready;
  assign tp_rx_valid[0] = tp0_rx_valid;
  assign tp_rx_valid[1] = tp1_rx_valid;
  assign tp_rx_data[0] = tp0_rx_data;
  assign tp_rx_data[1] = tp1_rx_data;
  assign tp_rx_lane[0] = tp0_rx_lane;
  assign tp_rx_lane[1] = tp1_rx_lane;
  assign tp_rx_sof[0] = tp0_rx_sof;
  assign tp_rx_sof[1] = tp1_rx_sof;
  assign tp_rx_eof[0] = tp0_rx_eof;
  assign tp_rx_eof[1] = tp1_rx_eof;
  assign tp_rx_last[0] = tp0_rx_last;
  assign tp_rx_last[1] = tp1_rx_last;

  // Run state
  string test_name;
  int seed;
  int cycle;
  int watchdog_cycles;
  int bench_errors;
  bit checking;
  bit setup_done;

  function void bench_error(string message);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function void phase(string message);
    $display("[%0d] PHASE %s: %s", cycle, test_name, message);
  endfunction

  function void check(bit condition, string message);
    if (!condition)
      bench_error(message);
  endfunction

  `include "sll_tb_traffic.svh"
  `include "sll_tb_vectors.svh"
  `include "sll_tb_runs.svh"
  `include "sll_tb_regs.svh"
  `include "sll_defect_link.svh"
  `include "sll_defect_reopen.svh"
  `include "sll_defect_timeout.svh"
  `include "sll_defect_spine.svh"
  `include "sll_defect_credit.svh"
  `include "sll_defect_window.svh"

  // Core clock
  initial begin
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Register clock, with a phase offset and an optional one-time stretch
  initial begin
    wait (setup_done);
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0 + reg_clk_stretch_ns);
      reg_clk_stretch_ns = 0.0;
      reg_clk = ~reg_clk;
    end
  end

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    lanes_reset_begin(cycles);
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    lanes_reset_end();
    checking = 1;
  endtask

  task automatic reg_reset(input int cycles);
    @(posedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (cycles) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  endtask

  // Watchdog on cycles and on simulated time
  initial begin
    forever begin
      #1000;
      if (cycle > watchdog_cycles || $realtime > watchdog_cycles * period_ns * 1.5 + 1000.0) begin
        bench_error($sformatf("watchdog: run still going after %0d cycles", cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Seed, phases and run dispatch
  initial begin
    int total;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed * 7919 + test_name.len() * 104729 + test_name.getc(0)));
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      reg_phase_ns = real'($urandom % 5000) / 1000.0;
    case (test_name)
      "reopen_soon": watchdog_cycles = 200000;
      "reopen_repeated": watchdog_cycles = 400000;
      default: watchdog_cycles = 60000;
    endcase
    bench_setup();
    setup_done = 1;
    $display("[0] RUN %s seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, period_ns, reg_phase_ns);
    print_slot_patterns();
    check_reference_vectors();

    case (test_name)
      "reopen_soon": run_reopen_soon();
      "reopen_repeated": run_reopen_repeated();
      "timeout_reopen": run_timeout_reopen();
      "flush_open_frame": run_flush_open_frame();
      "flush_wait_enable": run_flush_wait_enable();
      "tx_rate": run_tx_rate();
      "rrdy_after_blocked": run_rrdy_after_blocked();
      "credit_timer_restart": run_credit_timer_restart();
      "abort_lost_sof": run_abort_lost_sof();
      "ack_at_timeout": run_ack_at_timeout();
      default: bench_error($sformatf("unknown run '%s'", test_name));
    endcase

    total = bench_errors + traffic_errors() + register_errors;
    $display("[%0d] RUN %s finished after %0d cycles with %0d errors", cycle, test_name, cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
