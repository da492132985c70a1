# Clock tree, routing, fill, GDS and hand-off views of sll_lane and sll_top

LANE_VIEWS := $(PNR_LANE)/views
TOP_VIEWS := $(PNR_TOP)/views
HANDOFF := $(BUILD)/handoff
KLAYOUT ?= klayout

# The top database holds the lane master that it was placed with, and the GDS merge needs that LEF
TOP_LANE_LEF ?= $(PNR_LANE)/abstract/sll_lane.lef

GDS_CELLS := $(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: cts-lane route-lane final-lane views-lane gds-lane cts-top route-top final-top views-top gds-top handoff

# Lane clock tree and post-tree repair
$(PNR_LANE)/hash/4_cts: $(PNR_LANE)/3_2_scan.odb $(LANE_SDC) flow/cts.tcl flow/rules.tcl flow/scan_reorder.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/4_cts.odb: $(PNR_LANE)/hash/4_cts
	$(call run_stage,$(PNR_LANE),flow/cts.tcl,4_cts,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC))

# Lane global route, with repair and antenna repair
$(PNR_LANE)/hash/5_1_grt: $(PNR_LANE)/4_cts.odb $(LANE_SDC) flow/route.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/5_1_grt.odb: $(PNR_LANE)/hash/5_1_grt
	$(call run_stage,$(PNR_LANE),flow/route.tcl,5_1_grt,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) ROUTE_STEP=global)

# Lane detailed route
$(PNR_LANE)/hash/5_route: $(PNR_LANE)/5_1_grt.odb flow/route.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/5_route.odb: $(PNR_LANE)/hash/5_route
	$(call run_stage,$(PNR_LANE),flow/route.tcl,5_route,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) ROUTE_STEP=detail)

# Lane fill, final database, DEF, netlist and SPEF
$(PNR_LANE)/hash/6_final: $(PNR_LANE)/5_route.odb $(LANE_SDC) flow/finish.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/6_final.odb: $(PNR_LANE)/hash/6_final
	$(call run_stage,$(PNR_LANE),flow/finish.tcl,6_final,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC))

$(PNR_LANE)/6_final.def $(PNR_LANE)/6_final.v $(PNR_LANE)/6_final.spef: $(PNR_LANE)/6_final.odb

# Lane GDS and layout picture
$(PNR_LANE)/hash/6_final_gds: private HASH_VARS = $(GDS_CELLS) $(GDS_LEFS)
$(PNR_LANE)/hash/6_final_gds: $(PNR_LANE)/6_final.def flow/gds.py FORCE
	$(hash_inputs)

$(PNR_LANE)/6_final.gds: $(PNR_LANE)/hash/6_final_gds
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "[pnr] sll_lane 6_final_gds"
	@set -o pipefail; $(KLAYOUT) -zz -r flow/gds.py -rd design=sll_lane -rd def_file=$(@D)/6_final.def \
	  -rd out_file=$@ -rd tech_file=$(GDS_TECH) -rd layer_file=$(GDS_LAYERS) \
	  -rd run_tech_file=$(@D)/klayout.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd black_boxes=fakeram_256x64 -rd picture=$(@D)/reports/6_final.png 2>&1 | tee $(@D)/logs/6_final_gds.log \
	  || { echo "[pnr] 6_final_gds failed, see $(@D)/logs/6_final_gds.log"; exit 1; }

# Lane views for the top, one corner a session
# The slow corner's session writes the LEF abstract, the target, so it runs last.
$(PNR_LANE)/hash/views: $(PNR_LANE)/6_final.odb $(PNR_LANE)/6_final.spef $(LANE_SDC) flow/views.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(LANE_VIEWS)/sll_lane.lef: $(PNR_LANE)/hash/views
	$(call run_stage,$(PNR_LANE),flow/views.tcl,views_TT,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) VIEW_CORNER=TT)
	$(call run_stage,$(PNR_LANE),flow/views.tcl,views_FF,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) VIEW_CORNER=FF)
	$(call run_stage,$(PNR_LANE),flow/views.tcl,views_func,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) VIEW_CORNER=SS VIEW_SDC_MODE=func)
	$(call run_stage,$(PNR_LANE),flow/views.tcl,views_bist,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) VIEW_CORNER=SS VIEW_SDC_MODE=bist)
	$(call run_stage,$(PNR_LANE),flow/views.tcl,views_shift,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) VIEW_CORNER=SS VIEW_SDC_MODE=shift)
	$(call run_stage,$(PNR_LANE),flow/views.tcl,views_SS,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC) VIEW_CORNER=SS)

$(foreach corner,ss tt ff,$(LANE_VIEWS)/sll_lane_$(corner).lib): $(LANE_VIEWS)/sll_lane.lef

cts-lane: $(PNR_LANE)/4_cts.odb
route-lane: $(PNR_LANE)/5_route.odb
final-lane: $(PNR_LANE)/6_final.odb
gds-lane: $(PNR_LANE)/6_final.gds
views-lane: $(LANE_VIEWS)/sll_lane.lef

# Top clock tree, on the routed lane's views
TOP_STAGE_ENV = FLOW_DESIGN=sll_top SDC_FILE=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS)
TOP_LANE_LIBS = $(foreach corner,ss tt ff,$(LANE_VIEWS)/sll_lane_$(corner).lib)

$(PNR_TOP)/hash/4_cts: $(PNR_TOP)/3_2_scan.odb $(TOP_SDC) $(TOP_LANE_LIBS) flow/cts.tcl flow/rules.tcl flow/scan_reorder.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/4_cts.odb: $(PNR_TOP)/hash/4_cts
	$(call run_stage,$(PNR_TOP),flow/cts.tcl,4_cts,$(TOP_STAGE_ENV))

# Top global route
$(PNR_TOP)/hash/5_1_grt: $(PNR_TOP)/4_cts.odb $(TOP_SDC) $(TOP_LANE_LIBS) flow/route.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/5_1_grt.odb: $(PNR_TOP)/hash/5_1_grt
	$(call run_stage,$(PNR_TOP),flow/route.tcl,5_1_grt,$(TOP_STAGE_ENV) ROUTE_STEP=global)

# Top detailed route
$(PNR_TOP)/hash/5_route: $(PNR_TOP)/5_1_grt.odb flow/route.tcl flow/rules.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/5_route.odb: $(PNR_TOP)/hash/5_route
	$(call run_stage,$(PNR_TOP),flow/route.tcl,5_route,$(TOP_STAGE_ENV) ROUTE_STEP=detail)

# Top fill and final database, from the timing ECO
$(PNR_TOP)/hash/6_final: $(PNR_TOP)/5_3_eco.odb $(TOP_SDC) $(TOP_LANE_LIBS) flow/finish.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/6_final.odb: $(PNR_TOP)/hash/6_final
	$(call run_stage,$(PNR_TOP),flow/finish.tcl,6_final,$(TOP_STAGE_ENV) FINISH_INPUT=$(PNR_TOP)/5_3_eco.odb)

$(PNR_TOP)/6_final.def $(PNR_TOP)/6_final.v $(PNR_TOP)/6_final.spef: $(PNR_TOP)/6_final.odb

# Top GDS with the lane merged
$(PNR_TOP)/hash/6_final_gds: private HASH_VARS = $(GDS_CELLS) $(GDS_LEFS) $(TOP_LANE_LEF)
$(PNR_TOP)/hash/6_final_gds: $(PNR_TOP)/6_final.def $(PNR_LANE)/6_final.gds flow/gds.py FORCE
	$(hash_inputs)

$(PNR_TOP)/6_final.gds: $(PNR_TOP)/hash/6_final_gds
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "[pnr] sll_top 6_final_gds"
	@set -o pipefail; $(KLAYOUT) -zz -r flow/gds.py -rd design=sll_top -rd def_file=$(@D)/6_final.def \
	  -rd out_file=$@ -rd tech_file=$(GDS_TECH) -rd layer_file=$(GDS_LAYERS) \
	  -rd run_tech_file=$(@D)/klayout.lyt -rd lef_files="$(GDS_LEFS) $(TOP_LANE_LEF)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd block_gds=$(PNR_LANE)/6_final.gds -rd black_boxes=fakeram_256x64 \
	  -rd picture=$(@D)/reports/6_final.png 2>&1 | tee $(@D)/logs/6_final_gds.log \
	  || { echo "[pnr] 6_final_gds failed, see $(@D)/logs/6_final_gds.log"; exit 1; }

# Top views for chip integration
$(PNR_TOP)/hash/views: $(PNR_TOP)/6_final.odb $(PNR_TOP)/6_final.spef $(TOP_SDC) $(TOP_LANE_LIBS) flow/views.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(TOP_VIEWS)/sll_top.lef: $(PNR_TOP)/hash/views
	$(call run_stage,$(PNR_TOP),flow/views.tcl,views_TT,$(TOP_STAGE_ENV) VIEW_CORNER=TT)
	$(call run_stage,$(PNR_TOP),flow/views.tcl,views_FF,$(TOP_STAGE_ENV) VIEW_CORNER=FF)
	$(call run_stage,$(PNR_TOP),flow/views.tcl,views_func,$(TOP_STAGE_ENV) VIEW_CORNER=SS VIEW_SDC_MODE=func)
	$(call run_stage,$(PNR_TOP),flow/views.tcl,views_bist,$(TOP_STAGE_ENV) VIEW_CORNER=SS VIEW_SDC_MODE=bist)
	$(call run_stage,$(PNR_TOP),flow/views.tcl,views_shift,$(TOP_STAGE_ENV) VIEW_CORNER=SS VIEW_SDC_MODE=shift)
	$(call run_stage,$(PNR_TOP),flow/views.tcl,views_SS,$(TOP_STAGE_ENV) VIEW_CORNER=SS)

cts-top: $(PNR_TOP)/4_cts.odb
route-top: $(PNR_TOP)/5_route.odb
final-top: $(PNR_TOP)/6_final.odb
gds-top: $(PNR_TOP)/6_final.gds
views-top: $(TOP_VIEWS)/sll_top.lef

# Hand-off views of both levels
# The SDC of each mode is written from the final database, so that it stands without the sign-off
# procedures that the source SDC reads. The pin tables are written again from the final databases
# and must equal the committed ones, so that the guide never ships stale.
HANDOFF_DOCS := doc/handoff.rst doc/integration.rst doc/interface.rst doc/scan_chains.rst

handoff: $(PNR_LANE)/6_final.gds $(LANE_VIEWS)/sll_lane.lef $(PNR_TOP)/6_final.gds $(TOP_VIEWS)/sll_top.lef
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for level in sll_lane sll_top; do \
	  dir=$(BUILD)/$$level; \
	  cp $$dir/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $$dir/6_final.v $(HANDOFF)/$$level.v; \
	  cp $$dir/6_final.spef $(HANDOFF)/$$level.spef; \
	  cp $$dir/views/$$level.lef $$dir/views/$${level}_ss.lib $$dir/views/$${level}_tt.lib $$dir/views/$${level}_ff.lib $(HANDOFF)/; \
	  cp $$dir/views/$${level}_func.sdc $$dir/views/$${level}_bist.sdc $$dir/views/$${level}_shift.sdc $(HANDOFF)/; \
	  set -o pipefail; PIN_LEVEL=$$level PIN_DB=$$dir/6_final.odb PIN_DOC=$(HANDOFF)/pins_$$level.rst \
	    $(OPENROAD) -no_init -exit scripts/pin_tables.tcl 2>&1 | grep -E '^pin_tables|Error|ERROR' || exit 1; \
	  cmp -s $(HANDOFF)/pins_$$level.rst doc/pins_$$level.rst \
	    || { echo "[handoff] doc/pins_$$level.rst differs from the final database, run make pin-tables"; exit 1; }; \
	done
	@cp $(HANDOFF_DOCS) $(HANDOFF)/
	@echo "[handoff] views and guides of sll_lane and sll_top in $(HANDOFF)"
	@ls $(HANDOFF)
