# Timing ECO between routing and finishing, sll_lane and sll_top

.PHONY: eco-lane eco-top

# Lane ECO
$(PNR_LANE)/hash/5_3_eco: $(PNR_LANE)/5_route.odb $(LANE_SDC) flow/eco.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_LANE)/5_3_eco.odb: $(PNR_LANE)/hash/5_3_eco
	$(call run_stage,$(PNR_LANE),flow/eco.tcl,5_3_eco,FLOW_DESIGN=sll_lane SDC_FILE=$(LANE_SDC))

# Top ECO, on the routed lane's views
# The top's finishing reads this database. The margin of 20 ps covers the flat timing of the lanes'
# chain ends at the top's scan outputs, which reads about 13 ps below the top's own timing on the
# lanes' Liberty views (run F3: +16.0 ps at the top, +2.6 ps flat).
TOP_ECO_SETUP_MARGIN = 20

$(PNR_TOP)/hash/5_3_eco: private HASH_VARS = $(TOP_ECO_SETUP_MARGIN)
$(PNR_TOP)/hash/5_3_eco: $(PNR_TOP)/5_route.odb $(TOP_SDC) $(TOP_LANE_LIBS) flow/eco.tcl $(PNR_COMMON) FORCE
	$(hash_inputs)

$(PNR_TOP)/5_3_eco.odb: $(PNR_TOP)/hash/5_3_eco
	$(call run_stage,$(PNR_TOP),flow/eco.tcl,5_3_eco,$(TOP_STAGE_ENV) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN))

eco-lane: $(PNR_LANE)/5_3_eco.odb
eco-top: $(PNR_TOP)/5_3_eco.odb
