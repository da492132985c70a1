rtl/common/sll_clock_gate.sv
rtl/common/sll_synchronizer.sv
rtl/lane/sll_crc32.sv
rtl/lane/sll_scrambler.sv
rtl/lane/sll_prim_decoder.sv
rtl/lane/sll_fifo.sv
rtl/lane/sll_sram.sv
rtl/lane/sll_window.sv
rtl/lane/sll_credit.sv
rtl/lane/sll_tx_writer.sv
rtl/lane/sll_tx_reader.sv
rtl/lane/sll_tx_scheduler.sv
rtl/lane/sll_tx_path.sv
rtl/lane/sll_rx_reader.sv
rtl/lane/sll_rx_path.sv
rtl/lane/sll_lane.sv
rtl/spine/sll_pipe.sv
rtl/spine/sll_skid_buffer.sv
rtl/spine/sll_event_counter.sv
rtl/spine/sll_reset_sync.sv
rtl/spine/sll_reg_cdc.sv
rtl/spine/sll_regfile.sv
rtl/spine/sll_bist_ctrl.sv
rtl/spine/sll_timebase.sv
rtl/spine/sll_port_map.sv
rtl/spine/sll_lane_ingress.sv
rtl/spine/sll_lane_egress.sv
rtl/spine/sll_spine.sv
rtl/spine/sll_top.sv
