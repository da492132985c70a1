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
