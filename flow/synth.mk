# Platform copies, synthesis and constraint checks

YOSYS ?= yosys
STA ?= sta
TCLSH ?= tclsh

SYNTH_LANE := $(BUILD)/sll_lane
SYNTH_TOP_DIR := $(BUILD)/sll_top
SYNTH_SCRATCH := $(BUILD)/synth_scratch
PLATFORM_DONE := $(BUILD)/platform/prepared

# Set the mapping for both levels
SYNTH_VTS ?= LVT SLVT
SYNTH_PERIOD ?= 888

# Keep the units as modules
LANE_KEEP := sll_tx_path* sll_rx_path* sll_window* sll_credit* sll_sram*
TOP_KEEP := sll_spine* sll_port_map* sll_lane_ingress* sll_lane_egress* sll_reg_cdc* sll_regfile* sll_bist_ctrl* sll_timebase* sll_reset_sync*

LANE_RTL = $(shell grep -v '^\s*\(#\|$$\)' flow/files_lane.f 2>/dev/null)
TOP_RTL = $(shell grep -v '^\s*\(#\|$$\)' flow/files_top.f 2>/dev/null)

# Input hash, rewritten only when the content of the inputs changes
# Make then redoes a stage on changed content and never on a newer date alone.
define synth_hash
	@mkdir -p $(@D)
	@new=$$( { echo "$(SYNTH_HASH_VARS)"; cat $(filter-out FORCE,$^); } | sha256sum | cut -c1-64 ); \
	if [ "$$new" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$$new" > $@; echo "[synth] inputs of $(notdir $@) changed"; fi
endef

.PHONY: FORCE platform synth-lane synth-top check-case check-case-inverted check-case-top check-case-top-inverted check-sdc-lane check-sdc-top
FORCE:

# Prepare the platform copies
$(BUILD)/platform/inputs.hash: private SYNTH_HASH_VARS = $(FLOW_HOME)
$(BUILD)/platform/inputs.hash: flow/platform.tcl flow/prepare_platform.tcl FORCE
	$(synth_hash)

$(PLATFORM_DONE): $(BUILD)/platform/inputs.hash
	@echo "[synth] platform copies"
	@$(TCLSH) flow/prepare_platform.tcl
	@touch $@

platform: $(PLATFORM_DONE)

# Synthesize the lane
$(SYNTH_LANE)/1_synth.hash: private SYNTH_HASH_VARS = $(LANE_KEEP) $(SYNTH_VTS) $(SYNTH_PERIOD)
$(SYNTH_LANE)/1_synth.hash: flow/files_lane.f $(LANE_RTL) flow/synth.tcl flow/platform.tcl FORCE
	$(synth_hash)

$(SYNTH_LANE)/1_synth.v: $(SYNTH_LANE)/1_synth.hash | $(PLATFORM_DONE)
	@mkdir -p $(@D)/logs
	@echo "[synth] sll_lane, log in $(@D)/logs/1_synth.log"
	@SYNTH_TOP=sll_lane SYNTH_FILES=flow/files_lane.f SYNTH_OUT=$(@D) SYNTH_BLACKBOX= \
	  SYNTH_KEEP="$(LANE_KEEP)" SYNTH_VTS="$(SYNTH_VTS)" CLOCK_PERIOD=$(SYNTH_PERIOD) \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/1_synth.log; echo "[synth] sll_lane failed"; exit 1; }
	@grep '^synth:' $(@D)/logs/1_synth.log

$(SYNTH_LANE)/1_synth_report.hash: $(SYNTH_LANE)/1_synth.v constraints/sll_lane.sdc flow/synth_report.tcl FORCE
	$(synth_hash)

$(SYNTH_LANE)/reports/synth_stat.txt: $(SYNTH_LANE)/1_synth_report.hash
	@echo "[synth] sll_lane counts and timing at SS"
	@SYNTH_TOP=sll_lane SYNTH_OUT=$(SYNTH_LANE) SYNTH_SDC=constraints/sll_lane.sdc SYNTH_EXTRA_LIBS= \
	  $(STA) -no_init -exit flow/synth_report.tcl > $(SYNTH_LANE)/logs/1_synth_report.log 2>&1 \
	  || { tail -n 20 $(SYNTH_LANE)/logs/1_synth_report.log; exit 1; }
	@grep -v '^\(Warning\|OpenSTA\|License\|This \|under \)' $(SYNTH_LANE)/logs/1_synth_report.log | grep -v '^$$'

synth-lane: $(SYNTH_LANE)/reports/synth_stat.txt

# Model the synthesized lane for the top
# A timing model of the synthesized lane lets the top's report time paths into the lanes before a layout exists.
$(SYNTH_SCRATCH)/sll_lane_synth.hash: $(SYNTH_LANE)/1_synth.v constraints/sll_lane.sdc flow/synth_lane_model.tcl FORCE
	$(synth_hash)

$(SYNTH_SCRATCH)/sll_lane_synth.lib: $(SYNTH_SCRATCH)/sll_lane_synth.hash
	@mkdir -p $(@D)
	@echo "[synth] sll_lane model from synthesis"
	@SYNTH_OUT=$(SYNTH_LANE) MODEL=$@ $(STA) -no_init -exit flow/synth_lane_model.tcl > $(SYNTH_SCRATCH)/sll_lane_synth_model.log 2>&1 \
	  || { tail -n 20 $(SYNTH_SCRATCH)/sll_lane_synth_model.log; exit 1; }

# Synthesize the top, with sll_lane as a black box
$(SYNTH_TOP_DIR)/1_synth.hash: private SYNTH_HASH_VARS = $(TOP_KEEP) $(SYNTH_VTS) $(SYNTH_PERIOD)
$(SYNTH_TOP_DIR)/1_synth.hash: flow/files_top.f $(TOP_RTL) flow/synth.tcl flow/platform.tcl FORCE
	$(synth_hash)

$(SYNTH_TOP_DIR)/1_synth.v: $(SYNTH_TOP_DIR)/1_synth.hash | $(PLATFORM_DONE)
	@mkdir -p $(@D)/logs
	@echo "[synth] sll_top, log in $(@D)/logs/1_synth.log"
	@SYNTH_TOP=sll_top SYNTH_FILES=flow/files_top.f SYNTH_OUT=$(@D) SYNTH_BLACKBOX=sll_lane \
	  SYNTH_KEEP="$(TOP_KEEP)" SYNTH_VTS="$(SYNTH_VTS)" CLOCK_PERIOD=$(SYNTH_PERIOD) \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/1_synth.log; echo "[synth] sll_top failed"; exit 1; }
	@grep '^synth:' $(@D)/logs/1_synth.log

$(SYNTH_TOP_DIR)/1_synth_report.hash: $(SYNTH_TOP_DIR)/1_synth.v $(SYNTH_SCRATCH)/sll_lane_synth.lib constraints/sll_top.sdc flow/synth_report.tcl FORCE
	$(synth_hash)

$(SYNTH_TOP_DIR)/reports/synth_stat.txt: $(SYNTH_TOP_DIR)/1_synth_report.hash
	@echo "[synth] sll_top counts and timing at SS"
	@SYNTH_TOP=sll_top SYNTH_OUT=$(SYNTH_TOP_DIR) SYNTH_SDC=constraints/sll_top.sdc SYNTH_EXTRA_LIBS=$(SYNTH_SCRATCH)/sll_lane_synth.lib \
	  $(STA) -no_init -exit flow/synth_report.tcl > $(SYNTH_TOP_DIR)/logs/1_synth_report.log 2>&1 \
	  || { tail -n 20 $(SYNTH_TOP_DIR)/logs/1_synth_report.log; exit 1; }
	@grep -v '^\(Warning\|OpenSTA\|License\|This \|under \)' $(SYNTH_TOP_DIR)/logs/1_synth_report.log | grep -v '^$$'

synth-top: $(SYNTH_TOP_DIR)/reports/synth_stat.txt

# Check the test mux case analysis
check-case: $(SYNTH_LANE)/1_synth.v
	@for mode in func bist; do \
	  SIGNOFF_MODE=$$mode timeout 600 $(STA) -no_init -exit scripts/check_case_analysis.tcl 2>&1 | grep '^check_case_analysis\|^  '; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Show that an inverted BIST select fails the check
check-case-inverted: $(SYNTH_LANE)/1_synth.v
	@SIGNOFF_MODE=func CHECK_CASE_INVERT=1 timeout 600 $(STA) -no_init -exit scripts/check_case_analysis.tcl 2>&1 | grep '^check_case_analysis\|^  '; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "[synth] the inverted case value passed the check"; exit 1; fi; \
	echo "[synth] the inverted case value failed the check, as it must"

# Check the top's case point at the lane pins
CASE_TOP = CHECK_LEVEL=sll_top CHECK_NETLIST=$(SYNTH_TOP_DIR)/1_synth.v CHECK_LANE_MODEL=$(SYNTH_SCRATCH)/sll_lane_synth.lib

check-case-top: $(SYNTH_TOP_DIR)/1_synth.v $(SYNTH_SCRATCH)/sll_lane_synth.lib
	@for mode in func bist shift; do \
	  $(CASE_TOP) SIGNOFF_MODE=$$mode timeout 600 $(STA) -no_init -exit scripts/check_case_analysis.tcl 2>&1 | grep '^check_case_analysis\|^  '; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Show that an inverted select at the top fails the check
# The run must also name every lane's bist_sel, so that a failure for another reason is not taken for the inverted case.
check-case-top-inverted: $(SYNTH_TOP_DIR)/1_synth.v $(SYNTH_SCRATCH)/sll_lane_synth.lib
	@for mode in func bist; do \
	  output=$$($(CASE_TOP) SIGNOFF_MODE=$$mode CHECK_CASE_INVERT=1 timeout 600 $(STA) -no_init -exit scripts/check_case_analysis.tcl 2>&1); \
	  status=$$?; \
	  grep '^check_case_analysis\|^  ' <<< "$$output"; \
	  if [ $$status -eq 0 ]; then echo "[synth] the inverted top case value passed the check in $$mode mode"; exit 1; fi; \
	  for lane in 0 1 2 3; do \
	    grep -q "^  u_lane$$lane/bist_sel at " <<< "$$output" \
	      || { echo "[synth] the inverted top case value did not fail at u_lane$$lane/bist_sel in $$mode mode"; exit 1; }; \
	  done; \
	  echo "[synth] the inverted top case value failed the check at every lane in $$mode mode, as it must"; \
	done

# Check the constraints in every mode
# A name that matches nothing is only a warning in the timer, so the log is searched for it.
define check_sdc
	@mkdir -p $(2)/reports $(2)/logs
	@for mode in func bist shift; do \
	  log=$(2)/logs/1_synth_sdc_$$mode.log; \
	  CHECK_TOP=$(1) CHECK_NETLIST=$(2)/1_synth.v CHECK_EXTRA_LIBS="$(3)" SIGNOFF_MODE=$$mode \
	    CHECK_REPORT=$(2)/reports/synth_sdc_$$mode.txt timeout 600 $(STA) -no_init -exit flow/check_sdc.tcl > $$log 2>&1; \
	  status=$$?; grep '^check_sdc' $$log; \
	  if grep -q 'not found' $$log; then grep 'not found' $$log; echo "[synth] unmatched names in $(1) $$mode"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -n 20 $$log; exit 1; fi; \
	done
endef

check-sdc-lane: $(SYNTH_LANE)/1_synth.v
	$(call check_sdc,sll_lane,$(SYNTH_LANE),)

check-sdc-top: $(SYNTH_TOP_DIR)/1_synth.v $(SYNTH_SCRATCH)/sll_lane_synth.lib
	$(call check_sdc,sll_top,$(SYNTH_TOP_DIR),$(SYNTH_SCRATCH)/sll_lane_synth.lib)
