# Bit-exact C++ model: library, tools and unit tests
MODEL_BUILD := $(BUILD)/model
MODEL_CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -fPIC -pthread -MMD -MP \
                  -Imodel/include -Imodel/src

MODEL_SRC := $(sort $(wildcard model/src/*.cc))
MODEL_OBJ := $(patsubst model/src/%.cc,$(MODEL_BUILD)/obj/%.o,$(MODEL_SRC))
MODEL_LIB := $(MODEL_BUILD)/libadamello_model.a
MODEL_SO  := $(MODEL_BUILD)/libadamello_model.so

MODEL_TOOLS := $(patsubst model/tools/%.cc,$(MODEL_BUILD)/%,$(sort $(wildcard model/tools/*.cc)))
MODEL_TEST_SRC := $(sort $(wildcard model/tests/*.cc))
MODEL_TEST_OBJ := $(patsubst model/tests/%.cc,$(MODEL_BUILD)/test_obj/%.o,$(MODEL_TEST_SRC))
MODEL_TEST_BIN := $(MODEL_BUILD)/model_tests

.PHONY: model-build model-test model-dpi

model-build: $(MODEL_LIB) $(MODEL_SO) $(MODEL_TOOLS) $(MODEL_TEST_BIN)

$(MODEL_BUILD)/obj/%.o: model/src/%.cc
	@mkdir -p $(@D)
	g++ $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/test_obj/%.o: model/tests/%.cc
	@mkdir -p $(@D)
	g++ $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJ)
	@mkdir -p $(@D)
	rm -f $@
	ar rcs $@ $^

$(MODEL_SO): $(MODEL_OBJ)
	g++ -shared -pthread -o $@ $^

$(MODEL_BUILD)/%: model/tools/%.cc $(MODEL_LIB)
	@mkdir -p $(@D)
	g++ $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_TEST_BIN): $(MODEL_TEST_OBJ) $(MODEL_LIB)
	g++ -pthread $(MODEL_TEST_OBJ) $(MODEL_LIB) -o $@

# Every test must pass, and every test must fail when fed its wrong input.
model-test: model-build model-dpi
	$(MODEL_TEST_BIN)
	$(MODEL_TEST_BIN) --wrong

# The C interface as Verilator imports it, on the right and on a wrong input
MODEL_DPI_BIN := $(MODEL_BUILD)/dpi/Vdpi_check
$(MODEL_DPI_BIN): model/tests/dpi/dpi_check.sv $(MODEL_LIB)
	verilator --binary -Wall -Wno-DECLFILENAME --top-module dpi_check --Mdir $(MODEL_BUILD)/dpi \
	  model/tests/dpi/dpi_check.sv $(abspath $(MODEL_LIB)) -LDFLAGS -pthread

model-dpi: $(MODEL_DPI_BIN)
	$(MODEL_DPI_BIN)
	! $(MODEL_DPI_BIN) +wrong

-include $(MODEL_OBJ:.o=.d) $(MODEL_TEST_OBJ:.o=.d)
