# Scan chain stitching, chain list and shift simulation

# Chains by clock: clock name, first and last index of its scan_in and scan_out ports
LANE_SCAN_CHAINS := clk 0 7
TOP_SCAN_CHAINS := clk 32 41 reg_clk 42 42

# Stage whose databases the list and the simulation read
SCAN_STAGE ?= 3_2_scan
SCAN_WORK := $(BUILD)/scan_scratch/$(SCAN_STAGE)
SCAN_LANE_DB := $(PNR_LANE)/$(SCAN_STAGE).odb
SCAN_TOP_DB := $(PNR_TOP)/$(SCAN_STAGE).odb
SCAN_DOC_LEVELS ?= sll_lane sll_top

.PHONY: scan-lane scan-top scan-sim-lane scan-sim-top scan-chains-doc

# Lane chains
$(PNR_LANE)/hash/3_2_scan: private HASH_VARS = $(LANE_SCAN_CHAINS)
$(PNR_LANE)/hash/3_2_scan: $(PNR_LANE)/3_place.odb flow/scan_stitch.tcl FORCE
	$(hash_inputs)

$(PNR_LANE)/3_2_scan.odb: $(PNR_LANE)/hash/3_2_scan
	$(call run_stage,$(PNR_LANE),flow/scan_stitch.tcl,3_2_scan)

$(PNR_LANE)/3_2_scan.odb: private export SCAN_CHAINS = $(LANE_SCAN_CHAINS)

# Spine chains
# The lane chains run straight through the top to the lane ports and are not touched.
$(PNR_TOP)/hash/3_2_scan: private HASH_VARS = $(TOP_SCAN_CHAINS)
$(PNR_TOP)/hash/3_2_scan: $(PNR_TOP)/3_place.odb flow/scan_stitch.tcl FORCE
	$(hash_inputs)

$(PNR_TOP)/3_2_scan.odb: $(PNR_TOP)/hash/3_2_scan
	$(call run_stage,$(PNR_TOP),flow/scan_stitch.tcl,3_2_scan)

$(PNR_TOP)/3_2_scan.odb: private export SCAN_CHAINS = $(TOP_SCAN_CHAINS)

scan-lane: $(PNR_LANE)/3_2_scan.odb
scan-top: $(PNR_TOP)/3_2_scan.odb

# Chain list and netlist of each level, traced from its database
# The top's trace crosses each lane by the lane's own list.
$(SCAN_WORK)/sll_lane/chains.txt: $(SCAN_LANE_DB) scripts/scan_chain_list.tcl
	$(call run_stage,$(@D),scripts/scan_chain_list.tcl,chain_list,SCAN_DB=$< SCAN_LIST=$@ SCAN_NETLIST=$(@D)/sll_lane.v)

$(SCAN_WORK)/sll_top/chains.txt: $(SCAN_TOP_DB) $(SCAN_WORK)/sll_lane/chains.txt scripts/scan_chain_list.tcl
	$(call run_stage,$(@D),scripts/scan_chain_list.tcl,chain_list,SCAN_DB=$< SCAN_LIST=$@ SCAN_NETLIST=$(@D)/sll_top.v SCAN_LANE_LIST=$(SCAN_WORK)/sll_lane/chains.txt)

# Shift simulation on the netlists written from the databases
scan-sim-lane: $(SCAN_WORK)/sll_lane/chains.txt
	scripts/scan_shift_sim.sh $(SCAN_WORK)/sll_lane/sim $< $(SCAN_WORK)/sll_lane/sll_lane.v

scan-sim-top: $(SCAN_WORK)/sll_top/chains.txt
	scripts/scan_shift_sim.sh $(SCAN_WORK)/sll_top/sim $< $(SCAN_WORK)/sll_top/sll_top.v $(SCAN_WORK)/sll_lane/sll_lane.v

# Chain list document
scan-chains-doc: $(foreach level,$(SCAN_DOC_LEVELS),$(SCAN_WORK)/$(level)/chains.txt)
	tclsh scripts/scan_chains_doc.tcl doc/scan_chains.rst $^
