// Runs for the window: a frame start discarded by an abort, and an ACK in the cycle of its timeout

task automatic run_abort_lost_sof();
  bench_error("run abort_lost_sof is not written yet");
endtask

task automatic run_ack_at_timeout();
  bench_error("run ack_at_timeout is not written yet");
endtask

