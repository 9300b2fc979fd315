# CHECKS OF THE PLACE-AND-ROUTE REPORT
.PHONY: flow-test

flow-test:
	@tests/flow/run.sh
