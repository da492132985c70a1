// Runs for the spine: FLUSH of a lane whose frame is being delivered, and the transmit rate at the transport port

task automatic run_flush_open_frame();
  bench_error("run flush_open_frame is not written yet");
endtask

task automatic run_tx_rate();
  bench_error("run tx_rate is not written yet");
endtask

