# Generated documents

OPENROAD ?= openroad
PIN_LANE_DB ?= $(BUILD)/sll_lane/6_final.odb
PIN_TOP_DB ?= $(BUILD)/sll_top/6_final.odb

.PHONY: pin-tables

# Write the pin order of both levels from their final databases
# The databases are not prerequisites, so that the tables never start the flow.
pin-tables:
	@set -o pipefail; PIN_LEVEL=sll_lane PIN_DB=$(PIN_LANE_DB) PIN_DOC=doc/pins_sll_lane.rst \
	  $(OPENROAD) -no_init -exit scripts/pin_tables.tcl 2>&1 | grep -E '^pin_tables|Error|ERROR'
	@set -o pipefail; PIN_LEVEL=sll_top PIN_DB=$(PIN_TOP_DB) PIN_DOC=doc/pins_sll_top.rst \
	  $(OPENROAD) -no_init -exit scripts/pin_tables.tcl 2>&1 | grep -E '^pin_tables|Error|ERROR'
