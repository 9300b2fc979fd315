# CHECKS OF THE PLACE-AND-ROUTE REPORT
.PHONY: flow-test build-id-test

flow-test: $(ECP5_CELLS) build-id-test
	@tests/flow/run.sh

# BUILD IDENTIFICATION
# The generator runs on copies of the design files. A planted generator that
# digests the paths and lengths but not the content must fail the cases.
BUILD_ID_TEST := build/build_id_test

build-id-test:
	@mkdir -p $(BUILD_ID_TEST)
	@tests/flow/build_id.sh flow/build_id.py $(BUILD_ID_TEST)/work || { echo "FAIL build-id-test"; exit 1; }
	@sed 's/content = open(os.path.join(root, relative), "rb").read()/content = b""/' flow/build_id.py \
	  > $(BUILD_ID_TEST)/build_id_planted.py
	@! cmp -s flow/build_id.py $(BUILD_ID_TEST)/build_id_planted.py || { echo "FAIL build-id-test: plant"; exit 1; }
	@tests/flow/build_id.sh $(BUILD_ID_TEST)/build_id_planted.py $(BUILD_ID_TEST)/planted \
	  > $(BUILD_ID_TEST)/planted.log 2>&1 \
	  && { cat $(BUILD_ID_TEST)/planted.log; echo "FAIL build-id-test: generator without content passed"; exit 1; } \
	  || { grep "^FAIL" $(BUILD_ID_TEST)/planted.log | sed 's/^/planted: /'; echo "PASS build-id-test"; }
