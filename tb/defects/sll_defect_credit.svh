// Runs for the credit rules: RRDY after CREDIT_BLOCKED, and the credit timer at an RRDY that is spent at once

task automatic run_rrdy_after_blocked();
  bench_error("run rrdy_after_blocked is not written yet");
endtask

task automatic run_credit_timer_restart();
  bench_error("run credit_timer_restart is not written yet");
endtask

