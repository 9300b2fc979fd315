# CHECKS OF THE PLACE-AND-ROUTE REPORT
.PHONY: flow-test

flow-test: $(ECP5_CELLS)
	@tests/flow/run.sh
