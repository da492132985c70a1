# Project checks of the targets that sign-off does not measure

OPENROAD ?= openroad
STA ?= sta

STAGE ?= 6_final
LANE_STAGE ?= $(STAGE)
TOP_STAGE ?= $(STAGE)
CHECK_LANE_DIR ?= $(BUILD)/sll_lane
CHECK_TOP_DIR ?= $(BUILD)/sll_top
CHECK_LANE_DB = $(CHECK_LANE_DIR)/$(LANE_STAGE).odb
CHECK_TOP_DB = $(CHECK_TOP_DIR)/$(TOP_STAGE).odb
CHECK_LANE_SDC ?= constraints/sll_lane.sdc
CHECK_TOP_SDC ?= constraints/sll_top.sdc

# Limit the sessions at once and the time of each, in seconds
CHECK_JOBS ?= 4
CHECK_TIMEOUT ?= 1800

CHECK_TAG := $(if $(filter $(LANE_STAGE),$(TOP_STAGE)),$(LANE_STAGE),$(LANE_STAGE)-$(TOP_STAGE))
CHECK_VIEWS ?= $(BUILD)/checks_scratch/views/$(CHECK_TAG)
CHECK_RESULTS ?= $(BUILD)/checks_scratch/$(CHECK_TAG)

CLOCK_SCOPE ?= flat
CLOCK_MODES ?= func bist shift
CLOCK_CORNERS ?= SS TT FF
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= SS FF
SRAM_MODES ?= func bist
SRAM_CORNERS ?= SS FF

# Classify the stages by what they hold
TREE_STAGES := 4_cts 5_route 6_final
ROUTED_STAGES := 5_route 6_final
lane_tree := $(if $(filter $(LANE_STAGE),$(TREE_STAGES)),1,0)
both_trees := $(if $(and $(filter $(LANE_STAGE),$(TREE_STAGES)),$(filter $(TOP_STAGE),$(TREE_STAGES))),1,0)
lane_routed := $(if $(filter $(LANE_STAGE),$(ROUTED_STAGES)),1,0)
top_routed := $(if $(filter $(TOP_STAGE),$(ROUTED_STAGES)),1,0)

.PHONY: FORCE check-views check-clock flat-timing check-targets check-own
.PHONY: check-clock-bad flat-timing-bad check-targets-bad check-own-bad sram-timing sram-timing-bad
FORCE:

# Write the netlist and parasitics of a level when its database is newer than them
# The database is never a prerequisite, because the flow's own rules would then rebuild it. A failed run
# leaves no .source file behind, so the next check writes the views again.
define write_views
	@mkdir -p $(@D)
	@if [ -f $@ ] && [ -f $(2) ] && [ $@ -nt $(2) ] && [ $@ -nt scripts/check_views.tcl ] \
	  && [ "$$(cat $(@D)/$(1).input 2>/dev/null)" = "$(2)" ]; then \
	  echo "[checks] $(1) netlist and parasitics are newer than $(2)"; \
	else \
	  echo "[checks] $(1) netlist and parasitics from $(2)"; \
	  rm -f $@; echo "$(2)" > $(@D)/$(1).input; \
	  set -o pipefail; VIEW_DB=$(2) VIEW_DIR=$(@D) VIEW_ROUTED=$(3) THREADS=$(CHECK_JOBS) \
	    timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/check_views.tcl 2>&1 | tee $(@D)/$(1).log | grep '^check_views'; \
	fi
endef

$(CHECK_VIEWS)/sll_lane.source: FORCE
	$(call write_views,sll_lane,$(CHECK_LANE_DB),$(lane_routed))

$(CHECK_VIEWS)/sll_top.source: FORCE
	$(call write_views,sll_top,$(CHECK_TOP_DB),$(top_routed))

check-views: $(CHECK_VIEWS)/sll_lane.source $(CHECK_VIEWS)/sll_top.source

# Measure insertion delay, skew and clock slew, flat or in the lane alone
check-clock: $(CHECK_VIEWS)/sll_lane.source $(if $(filter flat,$(CLOCK_SCOPE)),$(CHECK_VIEWS)/sll_top.source)
	@CHECK_SCOPE=$(CLOCK_SCOPE) CHECK_VIEWS=$(CHECK_VIEWS) CHECK_LANE_SDC=$(CHECK_LANE_SDC) CHECK_TOP_SDC=$(CHECK_TOP_SDC) \
	  CHECK_CLOCK_TREE=$(if $(filter flat,$(CLOCK_SCOPE)),$(both_trees),$(lane_tree)) \
	  CHECK_MODES="$(CLOCK_MODES)" CHECK_CORNERS="$(CLOCK_CORNERS)" CHECK_JOBS=$(CHECK_JOBS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) STA=$(STA) \
	  bash scripts/check_run.sh check_clock scripts/check_clock_tree.tcl $(CHECK_RESULTS)/clock_$(CLOCK_SCOPE)

# Time setup and hold with both levels linked
flat-timing: $(CHECK_VIEWS)/sll_lane.source $(CHECK_VIEWS)/sll_top.source
	@CHECK_SCOPE=flat CHECK_VIEWS=$(CHECK_VIEWS) CHECK_LANE_SDC=$(CHECK_LANE_SDC) CHECK_TOP_SDC=$(CHECK_TOP_SDC) \
	  CHECK_CLOCK_TREE=$(both_trees) CHECK_MODES="$(FLAT_MODES)" CHECK_CORNERS="$(FLAT_CORNERS)" \
	  CHECK_JOBS=$(CHECK_JOBS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) STA=$(STA) \
	  bash scripts/check_run.sh flat_timing scripts/flat_timing.tcl $(CHECK_RESULTS)/flat_timing

# Time the SRAM paths of every lane in the flat design
sram-timing: $(CHECK_VIEWS)/sll_lane.source $(CHECK_VIEWS)/sll_top.source
	@CHECK_SCOPE=flat CHECK_VIEWS=$(CHECK_VIEWS) CHECK_LANE_SDC=$(CHECK_LANE_SDC) CHECK_TOP_SDC=$(CHECK_TOP_SDC) \
	  CHECK_CLOCK_TREE=$(both_trees) CHECK_MODES="$(SRAM_MODES)" CHECK_CORNERS="$(SRAM_CORNERS)" \
	  CHECK_JOBS=$(CHECK_JOBS) CHECK_TIMEOUT=$(CHECK_TIMEOUT) STA=$(STA) \
	  bash scripts/check_run.sh sram_timing scripts/sram_timing.tcl $(CHECK_RESULTS)/sram_timing

# Check utilization, channels, SLVT share, layers and chains, with insertion and skew from check-clock
TARGET_LEVELS ?= sll_lane sll_top
check-targets:
	@mkdir -p $(CHECK_RESULTS)/targets
	@set -o pipefail; TARGET_LEVELS="$(TARGET_LEVELS)" TARGET_LANE_ROUTED=$(lane_routed) TARGET_TOP_ROUTED=$(top_routed) \
	  TARGET_WORK=$(CHECK_RESULTS)/targets \
	  TARGET_LANE_DB=$(CHECK_LANE_DB) TARGET_TOP_DB=$(CHECK_TOP_DB) TARGET_CLOCK_DIR=$(CHECK_RESULTS)/clock_$(if $(filter sll_top,$(TARGET_LEVELS)),flat,lane) \
	  TARGET_CLOCK_MODES="$(CLOCK_MODES)" TARGET_CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit scripts/check_targets.tcl 2>&1 \
	  | tee $(CHECK_RESULTS)/targets/check_targets.log | grep '^check_targets'

# Run every check in order, each one even when an earlier one fails
check-own:
	@failed=""; \
	for check in check-clock flat-timing check-targets; do \
	  echo "[checks] make $$check STAGE=$(STAGE)"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "[checks] check-own FAIL:$$failed"; exit 1; fi; \
	echo "[checks] check-own PASS"

# Show each check failing on a bad input
# The clock SDC slows every cell, cuts the clock at one gate of lane 2 and sets a clock slew limit that no
# tree meets. The flat SDC takes most of the period away for setup, adds a hold margin no path has and cuts
# the same gate. The target edits and the chain list break each sub-check once. A run passes when its check
# fails with every line that the bad input must cause, and the timing lines ask for slack far below the
# real misses of the design.
CHECK_BAD_RESULTS ?= $(BUILD)/checks_scratch/bad/$(CHECK_TAG)

define expect_failure
	@mkdir -p $(CHECK_BAD_RESULTS)
	@set -o pipefail; \
	if $(MAKE) --no-print-directory $(1) CHECK_RESULTS=$(CHECK_BAD_RESULTS) $(2) 2>&1 | tee $(CHECK_BAD_RESULTS)/$(1).log; then \
	  echo "[checks] $(1) passed on a bad input"; exit 1; fi; \
	for pattern in $(3); do \
	  grep -q "$$pattern" $(CHECK_BAD_RESULTS)/$(1).log || { echo "[checks] $(1) failed, but without a line like '$$pattern'"; exit 1; }; \
	done; \
	echo "[checks] $(1) failed on the bad input, as it must"
endef

check-clock-bad:
	$(call expect_failure,check-clock,CHECK_LANE_SDC=tests/cases/bad_clock.sdc CHECK_TOP_SDC=tests/cases/bad_clock.sdc,\
	  'insertion \([7-9][0-9][0-9]\|[0-9][0-9][0-9][0-9]\)\.[0-9] ps.* (limit 595 ps) FAIL' 'clock slew clk .* (limit 20 ps) FAIL' \
	  'flops reached by no clock .*u_lane2 [0-9].* FAIL')

flat-timing-bad:
	$(call expect_failure,flat-timing,CHECK_TOP_SDC=tests/cases/bad_flat_timing.sdc,\
	  'setup worst slack -\([5-9][0-9][0-9]\|[0-9][0-9][0-9][0-9]\)\..* FAIL' \
	  'hold worst slack -\([3-9][0-9][0-9]\|[0-9][0-9][0-9][0-9]\)\..* FAIL' 'unconstrained endpoints .*u_lane2 [0-9].* FAIL')

check-targets-bad:
	$(call expect_failure,check-targets,TARGET_EDIT=tests/cases/bad_targets.tcl TARGET_LANE_CHAINS=tests/cases/bad_scan_chains.txt,\
	  'utilization sll_lane .* FAIL' 'channel_width sll_top .* FAIL' 'slvt_share sll_lane .* FAIL' 'slvt_share design .* FAIL' \
	  'routing_layers sll_lane .* FAIL' 'routing_layers sll_top .*no VSS stripe on M9.* FAIL' 'scan_chains sll_lane longest 640 .* FAIL')

sram-timing-bad:
	$(call expect_failure,sram-timing,CHECK_TOP_SDC=tests/cases/bad_flat_timing.sdc SRAM_MODES=func,\
	  'setup into SRAM inputs worst -\([5-9][0-9][0-9]\|[0-9][0-9][0-9][0-9]\)\..* FAIL' \
	  'hold SRAM read to functional registers worst -[0-9]*\..* FAIL')

check-own-bad: check-clock-bad flat-timing-bad check-targets-bad

# SRAM clock gate of one wrapper, and its broken copies, which must all be caught
.PHONY: sram-clock sram-clock-bad
sram-clock:
	bash tests/sram_clock/sram_clock.sh $(BUILD)/sram_clock/good

sram-clock-bad:
	bash tests/sram_clock/sram_clock.sh $(BUILD)/sram_clock/bad bad
