# Transaction model unit tests and the testbench's model objects

MODEL_DIR      := model/cpp
MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror

# C++ sources the testbench compiles with its DPI-C imports (include path model/cpp)
MODEL_DPI_SOURCES := $(addprefix $(MODEL_DIR)/,format.cpp bridge_model.cpp checker.cpp fabric_node.cpp \
                       host_model.cpp scenario.cpp bridge_dpi.cpp)
MODEL_HEADERS     := $(sort $(wildcard $(MODEL_DIR)/*.h $(MODEL_DIR)/tests/*.h))
MODEL_OBJECTS     := $(patsubst $(MODEL_DIR)/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_DPI_SOURCES))
MODEL_LIBRARY     := $(MODEL_BUILD)/libbridge_model.a
MODEL_TEST_SOURCES := $(addprefix $(MODEL_DIR)/tests/,emulator.cpp step_trace.cpp model_tests.cpp)

.PHONY: model-test model-library
test: model-test
ci: model-test

model-library: $(MODEL_LIBRARY)

$(MODEL_BUILD)/%.o: $(MODEL_DIR)/%.cpp $(MODEL_HEADERS) mk/model_test.mk
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIBRARY): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/model_tests: $(MODEL_TEST_SOURCES) $(MODEL_LIBRARY) $(MODEL_HEADERS) mk/model_test.mk
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ $(MODEL_TEST_SOURCES) $(MODEL_LIBRARY)

# Run every unit test; the runner reads tests/cases, so it runs from the top of the checkout.
model-test: $(MODEL_BUILD)/model_tests
	$(MODEL_BUILD)/model_tests
