# Protocol models and reference vectors

MODEL_BUILD := $(BUILD)/model
MODEL_RUN := python3 model/run_model.py --build $(MODEL_BUILD)
MODEL_CASES := tests/cases

# Two corrupted dwords in one connection, frames in one direction
TWO_CORRUPTIONS := --set CORRUPTIONS=2 --set REVERSE_FRAMES=0 --set BURST=3 \
	--set REPEAT_CHECK=2 --set STRICT_OPENING=0

# One reset, link loss or disable in OPENING of either lane at any time, no corruption, frames in
# one direction, and a channel that holds a whole fill and the RTL's open burst of four
DISTURBED := --set CORRUPTIONS=0 --set DISTURBANCES=1 --set CHANNEL=6 --set BURST=4 \
	--set REVERSE_FRAMES=0 --set STRICT_OPENING=0 --set CREDITLESS_FRAMES=1

# Connection rules without the quiet time
NO_QUIET := --set QUIET_TIME=0

# Timeouts that fire at any time, three in the run, on the channel of the disturbance run with no
# disturbance
EARLY := $(DISTURBED) --set DISTURBANCES=0 --set EARLY_TIMEOUTS=3

# CLOSE_SENT rules from before the early timeouts were checked
OLD_CLOSE_SENT := --set CLOSE_SENT_LATE_OPEN=0 --set CLOSE_TIMEOUT_QUIET=0

# Run rules of the study without a bound, on its channel of 5 and burst of 2, with a reset only
# away from either end's opening
RUN_RULES := --set CORRUPTIONS=0 --set DISTURBANCES=1 --set CHANNEL=5 --set REVERSE_FRAMES=0 \
	--set STRICT_OPENING=0 --set CREDITLESS_FRAMES=1 --set DISABLES=0 --set RESET_IN_RUN=0 \
	--set FRESH_RUN=1 --set ABANDONED_ATTEMPT=1 --set WHOLE_BURST=1 --set QUIET_TIME=0

# Lane 1 as the testbench's far end, OPENING since before lane 0 left reset
BENCH_BRING_UP := --set BRING_UP=1 --set BENCH_FAR_END=1 --set CORRUPTIONS=0 --set CHANNEL=6 \
	--set BURST=4 --set REVERSE_FRAMES=0 --set STRICT_OPENING=0 --set CREDITLESS_FRAMES=1

# Restart cue after a passed run, with more ended connections allowed for the cues
CUE := --set RESTART_CUE=1 --set SETTLE=4

MODEL_CEX := \
	$(MODEL_CASES)/sll_link_cex_open_in_done_sent.txt \
	$(MODEL_CASES)/sll_link_cex_slot_from_sof.txt \
	$(MODEL_CASES)/sll_link_cex_eofless_frame.txt \
	$(MODEL_CASES)/sll_link_cex_phantom_nak.txt \
	$(MODEL_CASES)/sll_link_cex_phantom_lost.txt \
	$(MODEL_CASES)/sll_link_cex_repeat_after_timeout.txt \
	$(MODEL_CASES)/sll_link_cex_two_corruptions_repeat.txt \
	$(MODEL_CASES)/sll_link_cex_ack_in_skip.txt \
	$(MODEL_CASES)/sll_link_cex_reopen_loop.txt \
	$(MODEL_CASES)/sll_link_cex_reopen_stale_ack.txt \
	$(MODEL_CASES)/sll_link_cex_disable_in_opening.txt \
	$(MODEL_CASES)/sll_link_cex_run_not_freed.txt \
	$(MODEL_CASES)/sll_link_cex_burst_cut.txt \
	$(MODEL_CASES)/sll_link_cex_late_open_takes_run.txt \
	$(MODEL_CASES)/sll_link_cex_reset_takes_run.txt \
	$(MODEL_CASES)/sll_link_cex_reset_in_run.txt \
	$(MODEL_CASES)/sll_link_cex_two_link_losses.txt \
	$(MODEL_CASES)/sll_link_cex_far_end_late.txt \
	$(MODEL_CASES)/sll_link_cex_cue_bring_up.txt \
	$(MODEL_CASES)/sll_link_cex_early_cue.txt \
	$(MODEL_CASES)/sll_link_cex_cue_two_link_losses.txt \
	$(MODEL_CASES)/sll_link_cex_reset_stale_start.txt \
	$(MODEL_CASES)/sll_link_cex_early_timeout_stale_ack.txt \
	$(MODEL_CASES)/sll_link_cex_close_sent_open.txt \
	$(MODEL_CASES)/sll_link_cex_close_timeout_reopen.txt \
	$(MODEL_CASES)/sll_link_cex_pipe_unbypassed.txt

.PHONY: model model-long model-vectors model-cex

model:
	$(MODEL_RUN) model/sll_link.m
	$(MODEL_RUN) model/sll_link.m $(TWO_CORRUPTIONS)
	$(MODEL_RUN) model/sll_link.m $(DISTURBED)
	$(MODEL_RUN) model/sll_link.m $(BENCH_BRING_UP)
	$(MODEL_RUN) model/sll_lane_pipe.m

# Two disturbances, and three early timeouts, which run far past the time limit of make model
model-long:
	$(MODEL_RUN) model/sll_link.m $(DISTURBED) --set DISTURBANCES=2 --threads 4 --limit 3600
	$(MODEL_RUN) model/sll_link.m $(EARLY) --threads 4 --limit 3600

model-vectors:
	python3 model/sll_ref.py --self-test
	python3 model/sll_ref.py --vectors $(MODEL_CASES)

model-cex: $(MODEL_CEX)

# Counterexamples run on one thread so that each trace is the shortest and repeats
$(MODEL_CASES)/sll_link_cex_open_in_done_sent.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set REVERSE_FRAMES=0 --set OPEN_RESIDUE_IGNORED=0 \
		--expect "OPEN received in DONE_SENT" --trace $@

$(MODEL_CASES)/sll_link_cex_slot_from_sof.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set SLOT_FROM_SOF=0 \
		--expect "receive slots not overcommitted" --trace $@

$(MODEL_CASES)/sll_link_cex_eofless_frame.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set EOFLESS_END=0 --set ACK_IN_SKIP=0 \
		--expect "ACK while the skip count is not zero" --trace $@

$(MODEL_CASES)/sll_link_cex_phantom_nak.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set EOFLESS_END=0 --set PHANTOM_ANSWERED=1 \
		--expect "NAK with no frame outstanding" --trace $@

$(MODEL_CASES)/sll_link_cex_phantom_lost.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(TWO_CORRUPTIONS) --set PHANTOM_ANSWERED=0 \
		--expect "frame stored ahead of an earlier one" --trace $@

$(MODEL_CASES)/sll_link_cex_repeat_after_timeout.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set REVERSE_FRAMES=0 --set REPEAT_CHECK=0 \
		--expect "frame stored twice" --trace $@

$(MODEL_CASES)/sll_link_cex_two_corruptions_repeat.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set CORRUPTIONS=2 --set REVERSE_FRAMES=0 --set BURST=3 \
		--set STRICT_OPENING=0 --expect "frame stored twice without a timeout" --trace $@

$(MODEL_CASES)/sll_link_cex_ack_in_skip.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(TWO_CORRUPTIONS) --set ACK_IN_SKIP=0 \
		--expect "ACK while the skip count is not zero" --trace $@

# The reported reopening, with no quiet time on the channel of the adopted rules
$(MODEL_CASES)/sll_link_cex_reopen_loop.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(DISTURBED) $(NO_QUIET) \
		--expect "connections do not settle after the last disturbance" --trace $@

$(MODEL_CASES)/sll_link_cex_reopen_stale_ack.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(DISTURBED) $(NO_QUIET) --set SETTLE=5 \
		--expect "response to a frame copy of an earlier connection" --trace $@

$(MODEL_CASES)/sll_link_cex_disable_in_opening.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(DISTURBED) $(NO_QUIET) --set RESETS=0 --set LINK_LOSSES=0 \
		--expect "connections do not settle after the last disturbance" --trace $@

# The run rules
$(MODEL_CASES)/sll_link_cex_run_not_freed.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set ABANDONED_ATTEMPT=0 --set WHOLE_BURST=0 \
		--expect "no wait for ever on OPEN fill" --trace $@

$(MODEL_CASES)/sll_link_cex_burst_cut.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set WHOLE_BURST=0 \
		--expect "no wait for ever on OPEN fill" --trace $@

$(MODEL_CASES)/sll_link_cex_late_open_takes_run.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set LATE_OPEN_TAKES_RUN=1 \
		--expect "no wait for ever on OPEN fill" --trace $@

$(MODEL_CASES)/sll_link_cex_reset_takes_run.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set RESET_TAKES_RUN=1 \
		--expect "no wait for ever on OPEN fill" --trace $@

$(MODEL_CASES)/sll_link_cex_reset_in_run.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set RESET_IN_RUN=1 \
		--expect "response to a frame copy of an earlier connection" --trace $@

$(MODEL_CASES)/sll_link_cex_two_link_losses.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set DISTURBANCES=2 --set RESETS=0 \
		--expect "no wait for ever on OPEN fill" --trace $@

$(MODEL_CASES)/sll_link_cex_far_end_late.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set LATE_READY=1 --set RESETS=0 \
		--expect "no wait for ever on OPEN fill" --trace $@

$(MODEL_CASES)/sll_link_cex_pipe_unbypassed.txt: model/sll_lane_pipe.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 --set UNBYPASSED=1 \
		--expect "NAK for another frame than the oldest" --trace $@

# The restart cue
$(MODEL_CASES)/sll_link_cex_cue_bring_up.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set DISTURBANCES=0 --set BRING_UP=1 \
		--set BENCH_FAR_END=1 --set RESTART_CUE=1 --set RESET_TAKES_RUN=1 \
		--expect "far end ends a connection in bring-up" --trace $@

$(MODEL_CASES)/sll_link_cex_early_cue.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) $(CUE) --set RESETS=0 --set LATE_CUE=0 \
		--expect "response to a frame copy of an earlier connection" --trace $@

$(MODEL_CASES)/sll_link_cex_cue_two_link_losses.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) $(CUE) --set RESETS=0 --set DISTURBANCES=2 \
		--expect "response to a frame copy of an earlier connection" --trace $@

$(MODEL_CASES)/sll_link_cex_reset_stale_start.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(RUN_RULES) --set RESTART_CUE=1 --set RESET_IN_RUN=1 \
		--set RESET_TAKES_RUN=1 --set LINK_LOSSES=0 --set FRAMES=1 --set SLOTS=1 \
		--expect "connections do not settle after the last disturbance" --trace $@

# Early timeouts with the earlier CLOSE_SENT rules, and with each new rule alone
$(MODEL_CASES)/sll_link_cex_early_timeout_stale_ack.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(EARLY) $(OLD_CLOSE_SENT) --set EARLY_TIMEOUTS=2 --set SETTLE=5 \
		--expect "response to a frame copy of an earlier connection" --trace $@

$(MODEL_CASES)/sll_link_cex_close_sent_open.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(EARLY) --set CLOSE_SENT_LATE_OPEN=0 --set EARLY_TIMEOUTS=2 \
		--expect "connections do not settle after the last disturbance" --trace $@

$(MODEL_CASES)/sll_link_cex_close_timeout_reopen.txt: model/sll_link.m model/run_model.py
	$(MODEL_RUN) $< --threads 1 $(EARLY) --set CLOSE_TIMEOUT_QUIET=0 \
		--expect "connections do not settle after the last disturbance" --trace $@
