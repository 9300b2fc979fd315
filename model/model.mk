MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include
MODEL_HEADERS := model/include/mapmodel.h model/include/sequencer_model.h
MODEL_OBJECTS := $(patsubst model/src/%.cpp,build/model/obj/%.o,$(wildcard model/src/*.cpp))
MODEL_LIB := build/model/libmapmodel.a
MODEL_VECTORS := tests/cases/hash_vectors.txt

.PHONY: model-lib model-smoke model-vectors model-check

model-lib: $(MODEL_LIB)

# LIBRARY
build/model/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(@D)
	$(CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	$(AR) rcs $@ $^

# TOOLS
build/model/model_smoke: model/tools/model_smoke.cpp $(MODEL_LIB)
	$(CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

build/model/gen_hash_vectors: model/tools/gen_hash_vectors.cpp $(MODEL_LIB)
	$(CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

build/model/trie_check: model/tools/trie_check.cpp $(MODEL_LIB)
	$(CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

build/model/hash_vectors_check.vvp: model/tools/hash_vectors_check.sv rtl/engine/engine_pkg.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ rtl/engine/engine_pkg.sv model/tools/hash_vectors_check.sv

# RUNS
model-smoke: build/model/model_smoke
	build/model/model_smoke

model-vectors: build/model/gen_hash_vectors
	build/model/gen_hash_vectors > $(MODEL_VECTORS)

# The committed table must match the generator and the package's own hash.
model-check: model-smoke build/model/trie_check build/model/gen_hash_vectors build/model/hash_vectors_check.vvp
	build/model/trie_check 1 300
	build/model/trie_check 2 300
	build/model/gen_hash_vectors | diff -u $(MODEL_VECTORS) -
	vvp -n build/model/hash_vectors_check.vvp +vectors=$(MODEL_VECTORS)
