BENCH_BUILD := build/host
BENCH_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Ihost -Imodel/include -DBENCH_CHECKOUT='"$(CURDIR)"'
BENCH_HEADERS := $(wildcard host/*.h) $(MODEL_HEADERS)
BENCH_SOURCES := $(filter-out host/main.cpp,$(wildcard host/*.cpp))
BENCH_OBJECTS := $(patsubst host/%.cpp,$(BENCH_BUILD)/obj/%.o,$(BENCH_SOURCES))
BENCH_LIBS := $(shell pkg-config --libs libftdi1 2>/dev/null || echo -lftdi1 -lusb-1.0)
BENCH_FTDI_CFLAGS := $(shell pkg-config --cflags libftdi1 2>/dev/null || echo -I/usr/include/libftdi1)

.PHONY: host host-unit host-registers host-prog-test host-planted

host: $(BENCH_BUILD)/mapbench

# PROGRAM
$(BENCH_BUILD)/obj/%.o: host/%.cpp $(BENCH_HEADERS)
	@mkdir -p $(@D)
	$(CXX) $(BENCH_CXXFLAGS) $(BENCH_FTDI_CFLAGS) -c $< -o $@

$(BENCH_BUILD)/mapbench: host/main.cpp $(BENCH_OBJECTS) $(MODEL_LIB)
	$(CXX) $(BENCH_CXXFLAGS) $(BENCH_FTDI_CFLAGS) host/main.cpp $(BENCH_OBJECTS) $(MODEL_LIB) $(BENCH_LIBS) -o $@

# REGISTER TABLES AGAINST THE DOCUMENTS
$(BENCH_BUILD)/register_dump: host/tools/register_dump.cpp host/registers.h
	@mkdir -p $(@D)
	$(CXX) $(BENCH_CXXFLAGS) $< -o $@

host-registers: $(BENCH_BUILD)/register_dump
	$(BENCH_BUILD)/register_dump > $(BENCH_BUILD)/registers.txt
	python3 host/check_registers.py --doc doc/iface $(BENCH_BUILD)/registers.txt

# UNIT TESTS
$(BENCH_BUILD)/unit_tests: host/tests/unit_tests.cpp $(BENCH_OBJECTS) $(MODEL_LIB)
	$(CXX) $(BENCH_CXXFLAGS) $(BENCH_FTDI_CFLAGS) host/tests/unit_tests.cpp $(BENCH_OBJECTS) $(MODEL_LIB) $(BENCH_LIBS) -o $@

host-unit: $(BENCH_BUILD)/unit_tests
	$(BENCH_BUILD)/unit_tests tests/cases/host

host-prog-test: host-registers host-unit host

# PLANTED FAULTS
host-planted: $(MODEL_LIB) host-registers
	host/tests/planted.sh
