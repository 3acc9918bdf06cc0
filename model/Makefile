# Bit-exact core model: static library, unit tests and runs

BUILD ?= ../build/model
RUNS ?= ../runs
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra
CPPFLAGS += -Iinclude

SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
HEADERS := $(wildcard include/cac/*.hpp)
LIBRARY := $(BUILD)/libcacmodel.a

TESTS := $(wildcard tests/*.cpp)
RUN_NAMES := churn_connections churn_sources false_match source_sharing service_place

.PHONY: all lib test runs clean $(RUN_NAMES)

all: lib

lib: $(LIBRARY)

$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

# unit tests
$(BUILD)/unit_tests: $(TESTS) tests/check.hpp tests/bench.hpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) -Itests -DCAC_ROOT='"$(abspath ..)"' $(CXXFLAGS) $(TESTS) $(LIBRARY) -o $@

# The short placement run must pass, and fail when each add's writes go out reversed.
test: $(BUILD)/unit_tests $(BUILD)/run_service_place
	timeout 60 $(BUILD)/unit_tests
	timeout 120 $(BUILD)/run_service_place --short $(BUILD)/service_place_short.md > $(BUILD)/service_place_short.log
	grep -E "^The bar is met" $(BUILD)/service_place_short.md
	! timeout 120 $(BUILD)/run_service_place --short --reverse $(BUILD)/service_place_reverse.md > $(BUILD)/service_place_reverse.log
	grep -q "lost after the write" $(BUILD)/service_place_reverse.log

# runs, each writing its record
$(BUILD)/run_%: runs/%.cpp runs/record.hpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) -Iruns $(CXXFLAGS) $< $(LIBRARY) -o $@

$(RUN_NAMES): %: $(BUILD)/run_%
	timeout 600 $(BUILD)/run_$@ $(RUNS)/model_$@.md

# every run writes its record, and a missed bar fails the target at the end
runs: $(addprefix $(BUILD)/run_,$(RUN_NAMES))
	status=0; for run in $(RUN_NAMES); do \
	  timeout 600 $(BUILD)/run_$$run $(RUNS)/model_$$run.md > $(BUILD)/run_$$run.log || status=1; \
	  grep -E "^(The bar|With the core|The result)" $(RUNS)/model_$$run.md; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
