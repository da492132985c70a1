{
  "top": "sll_lane",
  "files": [
    "rtl/common/sll_clock_gate.sv",
    "rtl/common/sll_synchronizer.sv",
    "rtl/lane/sll_crc32.sv",
    "rtl/lane/sll_scrambler.sv",
    "rtl/lane/sll_prim_decoder.sv",
    "rtl/lane/sll_fifo.sv",
    "rtl/lane/sll_sram.sv",
    "rtl/lane/sll_window.sv",
    "rtl/lane/sll_credit.sv",
    "rtl/lane/sll_tx_writer.sv",
    "rtl/lane/sll_tx_reader.sv",
    "rtl/lane/sll_tx_scheduler.sv",
    "rtl/lane/sll_tx_path.sv",
    "rtl/lane/sll_rx_reader.sv",
    "rtl/lane/sll_rx_path.sv",
    "rtl/lane/sll_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sll_tb",
    "files": [
      "rtl/spine/sll_pipe.sv",
      "rtl/spine/sll_skid_buffer.sv",
      "rtl/spine/sll_event_counter.sv",
      "rtl/spine/sll_reset_sync.sv",
      "rtl/spine/sll_reg_cdc.sv",
      "rtl/spine/sll_regfile.sv",
      "rtl/spine/sll_bist_ctrl.sv",
      "rtl/spine/sll_timebase.sv",
      "rtl/spine/sll_port_map.sv",
      "rtl/spine/sll_lane_ingress.sv",
      "rtl/spine/sll_lane_egress.sv",
      "rtl/spine/sll_spine.sv",
      "rtl/spine/sll_top.sv",
      "tb/sll_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=rx_stall",
      "+test=errors",
      "+test=timeouts",
      "+test=connection",
      "+test=latency",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault +sram_fault=2,u_replay1,90,17",
      "+test=resets +seed=1",
      "+test=reset_cycles +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sll_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "constraints/sll_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mdps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
