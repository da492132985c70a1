# Defect bench: one run for each link-layer defect (tb/defects)

.PHONY: defects
defects:
	bash tb/defects/run_defects.sh $(DEFECT_RUNS)
