// Lanes 0 and 2 as each other's link partner, and the run for a lane that reopens soon after opening

task automatic run_reopen_soon();
  bench_error("run reopen_soon is not written yet");
endtask

