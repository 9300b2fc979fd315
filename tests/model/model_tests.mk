ifndef MODEL_LIB
include model/model.mk
endif

MODEL_TESTS_DIR := build/model_tests

.PHONY: model-test

$(MODEL_TESTS_DIR)/model_tests: tests/model/model_tests.cpp $(MODEL_HEADERS) $(MODEL_LIB)
	@mkdir -p $(@D)
	$(CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@ || { echo "FAIL model-test: build"; exit 1; }

# A run that dies before its summary line is reported, since it names no test.
model-test: $(MODEL_TESTS_DIR)/model_tests
	@$< > $(MODEL_TESTS_DIR)/model_tests.log; status=$$?; cat $(MODEL_TESTS_DIR)/model_tests.log; \
	 tail -n 1 $(MODEL_TESTS_DIR)/model_tests.log | grep -q ' passed, ' || echo "FAIL model-test: no summary line"; \
	 exit $$status
