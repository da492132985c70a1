# Place and route of sll_lane and sll_top

PNR_LANE ?= $(BUILD)/sll_lane
PNR_TOP ?= $(BUILD)/sll_top
LANE_NETLIST ?= $(PNR_LANE)/1_synth.v
TOP_NETLIST ?= $(PNR_TOP)/1_synth.v
LANE_SDC ?= constraints/sll_lane.sdc
TOP_SDC ?= constraints/sll_top.sdc

# Outlines fixed at RTL freeze
# The lane's "W H" in um and the spine's width were derived from the frozen netlist at 53% and are kept
# for every later netlist, so the outlines in the limits stay as they are. An empty LANE_OUTLINE or
# TOP_SPINE_WIDTH derives them from the netlist again.
LANE_OUTLINE ?= 140.994 100.710
TOP_SPINE_WIDTH ?= 34.560

OPENROAD ?= openroad

PNR_COMMON := flow/platform.tcl

# Stage runner: level folder, script, log name, extra environment
# The whole output goes to the log, and the progress lines to the terminal. Each script writes its
# checkpoint last, so a failed run leaves no output behind.
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "[pnr] $(notdir $(1)) $(3)"
	@set -o pipefail; LEVEL_DIR=$(1) $(4) $(OPENROAD) -no_init -exit $(2) 2>&1 | tee $(1)/logs/$(3).log \
	  | grep --line-buffered -E '^\[(floorplan|scan|pdn|place|abstract|top|check|cts|route|finish|views)\]|^Error|ERROR' \
	  || { echo "[pnr] $(3) failed, see $(1)/logs/$(3).log"; exit 1; }
endef

# Stage hash: rewritten only when the content of the inputs changes
# Make then redoes a stage on changed content and never on a newer date alone.
# HASH_VARS is always private, because make hands a target's variables down to its prerequisites, and a
# stage reached through another stage would then hash differently and run again.
define hash_inputs
	@mkdir -p $(@D)
	@new=$$( { echo "$(HASH_VARS)"; cat $(filter-out FORCE,$^); } | sha256sum | cut -c1-64 ); \
	if [ "$$new" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "$$new" > $@; echo "[pnr] inputs of $(notdir $@) changed"; fi
endef

.PHONY: FORCE floorplan-lane place-lane abstract-lane floorplan-top place-top ci-flow check-floorplan-lane \
	check-floorplan-top
FORCE:

# Lane floorplan, scan flop swap and power grid
$(PNR_LANE)/hash/2_floorplan: private HASH_VARS = $(LANE_OUTLINE)
$(PNR_LANE)/hash/2_floorplan: $(LANE_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/2_floorplan.odb: $(PNR_LANE)/hash/2_floorplan
	$(call run_stage,$(PNR_LANE),flow/floorplan.tcl,2_floorplan)

$(PNR_LANE)/2_floorplan.odb: export NETLIST = $(LANE_NETLIST)
$(PNR_LANE)/2_floorplan.odb: export LANE_OUTLINE := $(LANE_OUTLINE)

# Lane global placement
$(PNR_LANE)/hash/3_1_gpl: $(PNR_LANE)/2_floorplan.odb $(LANE_SDC) flow/place.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/3_1_gpl.odb: $(PNR_LANE)/hash/3_1_gpl
	$(call run_stage,$(PNR_LANE),flow/place.tcl,3_1_gpl)

$(PNR_LANE)/3_1_gpl.odb: export PLACE_STEP = global
$(PNR_LANE)/3_1_gpl.odb: export SDC_FILE = $(LANE_SDC)

# Lane repair and detailed placement
$(PNR_LANE)/hash/3_place: $(PNR_LANE)/3_1_gpl.odb $(LANE_SDC) flow/place.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/3_place.odb: $(PNR_LANE)/hash/3_place
	$(call run_stage,$(PNR_LANE),flow/place.tcl,3_place)

$(PNR_LANE)/3_place.odb: export PLACE_STEP = detail
$(PNR_LANE)/3_place.odb: export SDC_FILE = $(LANE_SDC)

# Lane abstract: timing views one corner a session, the LEF last with the slow view

$(PNR_LANE)/hash/abstract: $(PNR_LANE)/3_place.odb $(LANE_SDC) flow/abstract.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/abstract/sll_lane.lef: $(PNR_LANE)/hash/abstract
	$(call run_stage,$(PNR_LANE),flow/abstract.tcl,abstract_FF,ABSTRACT_CORNER=FF)
	$(call run_stage,$(PNR_LANE),flow/abstract.tcl,abstract_TT,ABSTRACT_CORNER=TT)
	$(call run_stage,$(PNR_LANE),flow/abstract.tcl,abstract_SS,ABSTRACT_CORNER=SS)

$(PNR_LANE)/abstract/sll_lane.lef: export SDC_FILE = $(LANE_SDC)

# Top floorplan on the lane abstract
$(PNR_TOP)/hash/2_floorplan: private HASH_VARS = $(TOP_SPINE_WIDTH)
$(PNR_TOP)/hash/2_floorplan: $(TOP_NETLIST) $(PNR_LANE)/abstract/sll_lane.lef flow/top_floorplan.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/2_floorplan.odb: $(PNR_TOP)/hash/2_floorplan
	$(call run_stage,$(PNR_TOP),flow/top_floorplan.tcl,2_floorplan)

$(PNR_TOP)/2_floorplan.odb: export NETLIST = $(TOP_NETLIST)
$(PNR_TOP)/2_floorplan.odb: export LANE_DIR = $(PNR_LANE)
$(PNR_TOP)/2_floorplan.odb: export TOP_SPINE_WIDTH := $(TOP_SPINE_WIDTH)

# Top placement of the spine cells
$(PNR_TOP)/hash/3_place: $(PNR_TOP)/2_floorplan.odb $(PNR_LANE)/abstract/sll_lane.lef $(TOP_SDC) flow/place.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/3_place.odb: $(PNR_TOP)/hash/3_place
	$(call run_stage,$(PNR_TOP),flow/place.tcl,3_place)

$(PNR_TOP)/3_place.odb: export PLACE_STEP = top
$(PNR_TOP)/3_place.odb: export SDC_FILE = $(TOP_SDC)
$(PNR_TOP)/3_place.odb: export LANE_DIR = $(PNR_LANE)

# Floorplan and scan targets on the placed levels
check-floorplan-lane: $(PNR_LANE)/3_place.odb
	FLOORPLAN_DB=$< timeout 600 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: $(PNR_TOP)/3_place.odb
	FLOORPLAN_DB=$< timeout 600 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

floorplan-lane: $(PNR_LANE)/2_floorplan.odb
place-lane: $(PNR_LANE)/3_place.odb
abstract-lane: $(PNR_LANE)/abstract/sll_lane.lef
floorplan-top: $(PNR_TOP)/2_floorplan.odb
place-top: $(PNR_TOP)/3_place.odb

# CI: lane from synthesis through global placement, then the floorplan check
ci-flow:
	$(MAKE) synth-lane
	$(MAKE) $(PNR_LANE)/3_1_gpl.odb
	FLOORPLAN_DB=$(PNR_LANE)/3_1_gpl.odb timeout 600 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
