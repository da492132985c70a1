# Power breakdown of both levels

SIGNOFF_REPORTS ?= $(BUILD)/signoff
POWER_RST ?= $(BUILD)/power/power_breakdown.rst

POWER_LEFS = $(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(BUILD)/sll_lane/abstract/sll_lane.lef

.PHONY: power-breakdown

# Read the sign-off reports and final netlists only
# No build file is a prerequisite, so the flow's own rules never rebuild a database for this target.
power-breakdown:
	python3 scripts/power_breakdown.py --out $(POWER_RST) \
	  $(foreach lef,$(POWER_LEFS),--lef $(lef)) \
	  --level $(SIGNOFF_REPORTS)/sll_lane $(BUILD)/sll_lane/6_final.v \
	  --level $(SIGNOFF_REPORTS)/sll_top $(BUILD)/sll_top/6_final.v
