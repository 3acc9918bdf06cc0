# Top-level testbench: Verilator build of cac_top with the C++ harness, then every case

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_top
# top_long_* cases need milliseconds of simulated time and run only under test-long, and
# top_floor_* cases run only on the floor build below
CASES ?= $(sort $(filter-out $(ROOT)/tests/cases/top_long_% $(ROOT)/tests/cases/top_floor_%,\
  $(wildcard $(ROOT)/tests/cases/top_*.txt)))
LONG_CASES := $(sort $(wildcard $(ROOT)/tests/cases/top_long_*.txt))

# Release 1.0 is built from its own commit, and only the cases that compare the two
# images run on it. A coverage build leaves it out, because its lines are not the RTL's.
RELEASE_1_0 := aaa7967
RELEASE_CASES ?= $(if $(filter 1,$(COVERAGE)),,$(addprefix $(ROOT)/tests/cases/,top_service_features.txt top_service_no_pairs.txt))
JOBS ?= 4
# the long cases run up to half an hour each, so test-long runs more of them at once
LONG_JOBS ?= 5
# seconds a case may run; test-long gives its cases longer
CASE_TIMEOUT ?= 900

SDRAM_FILES ?= $(ROOT)/tb/sdram/sdram_model.sv
MDIO_MODEL := $(ROOT)/tb/flash/mdio_phy_model.sv

RTL := $(addprefix $(ROOT)/,$(shell grep -v '^\s*#' $(ROOT)/rtl/files.f))
PRIMITIVES := $(sort $(wildcard $(ROOT)/tb/primitives/*.v))
TB := tb_top.sv flash_model.sv vxlan_probe.sv
HARNESS := harness.cpp packet.cpp scenarios.cpp service.cpp resets.cpp scan.cpp ports.cpp
# The reset cases probe the core through a module bound into cac_top, in this build only.
# HEADS=0 leaves ARB's heads out of it, for a core without them (use a BUILD of its own).
PROBE := resets_probe.sv
HEADS ?= 1
PROBE_DEFINES := $(if $(filter 0,$(HEADS)),+define+RESETS_NO_HEADS,)
HEADERS := harness.hpp packet.hpp scenario.hpp $(ROOT)/tb/flash/update_image.hpp
# the model library is built inside BUILD, so that a build folder never links a stale one
MODEL := $(ROOT)/model
MODEL_BUILD := $(BUILD)/model
MODEL_LIB := $(MODEL_BUILD)/libcacmodel.a
# COVERAGE=1 builds apart with line coverage and writes one coverage file per case
COVERAGE ?= 0
COVERAGE_FLAGS := $(if $(filter 1,$(COVERAGE)),--coverage-line,)
OBJ := $(BUILD)/obj$(if $(filter 1,$(COVERAGE)),_coverage,)
BINARY := $(OBJ)/Vtb_top

VERILATOR_FLAGS = --cc --exe --build --timing -j $(JOBS) --top-module tb_top \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  +define+CAC_ISSUE_TRACE \
  -CFLAGS "-std=c++17 -O1 -I$(MODEL)/include -I$(CURDIR) $(1)" \
  -LDFLAGS "$(MODEL_LIB)"

.PHONY: all build test test-long model clean

all: test

model:
	$(MAKE) -C $(MODEL) lib BUILD=$(MODEL_BUILD)

$(BINARY): $(RTL) $(PRIMITIVES) $(SDRAM_FILES) $(MDIO_MODEL) $(TB) $(PROBE) $(HARNESS) $(HEADERS) | model
	@test -f "$(SDRAM_FILES)" || { echo "tb/top: no SDRAM model at $(SDRAM_FILES)" >&2; exit 1; }
	@mkdir -p $(BUILD)
	verilator $(call VERILATOR_FLAGS,) $(COVERAGE_FLAGS) $(PROBE_DEFINES) --Mdir $(OBJ) -o Vtb_top \
	  $(PRIMITIVES) $(RTL) $(SDRAM_FILES) $(MDIO_MODEL) $(addprefix $(CURDIR)/,$(TB) $(PROBE)) \
	  $(addprefix $(CURDIR)/,$(HARNESS)) > $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }

# release 1.0: its RTL and primitives from the commit, the testbench of this tree
RELEASE_BUILD := $(BUILD)/release_1.0
RELEASE_SOURCE := $(RELEASE_BUILD)/source
RELEASE_BINARY := $(RELEASE_BUILD)/obj/Vtb_top

$(RELEASE_SOURCE)/rtl/files.f:
	@git -C $(ROOT) cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || \
	  { echo "tb/top: release 1.0 ($(RELEASE_1_0)) is not in the repository at $(ROOT); fetch the full history" >&2; exit 1; }
	@rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE)
	git -C $(ROOT) archive $(RELEASE_1_0) rtl tb/primitives | tar -x -C $(RELEASE_SOURCE)

$(RELEASE_BINARY): $(RELEASE_SOURCE)/rtl/files.f $(SDRAM_FILES) $(MDIO_MODEL) $(TB) $(HARNESS) $(HEADERS) | model
	@mkdir -p $(RELEASE_BUILD)
	verilator $(call VERILATOR_FLAGS,-DTB_RELEASE_1_0) --Mdir $(RELEASE_BUILD)/obj -o Vtb_top \
	  $(sort $(wildcard $(RELEASE_SOURCE)/tb/primitives/*.v)) \
	  $(addprefix $(RELEASE_SOURCE)/,$(shell grep -v '^\s*#' $(RELEASE_SOURCE)/rtl/files.f 2>/dev/null)) \
	  $(SDRAM_FILES) $(MDIO_MODEL) $(addprefix $(CURDIR)/,$(TB)) \
	  $(addprefix $(CURDIR)/,$(HARNESS)) > $(RELEASE_BUILD)/build.log 2>&1 || { tail -40 $(RELEASE_BUILD)/build.log; exit 1; }

# The device's own SCAN_GAP floor of 32, where the other builds take 2. A coverage build
# leaves it out, as it does release 1.0.
FLOOR_CASES ?= $(if $(filter 1,$(COVERAGE)),,$(sort $(wildcard $(ROOT)/tests/cases/top_floor_*.txt)))
FLOOR_BUILD := $(BUILD)/floor
FLOOR_BINARY := $(FLOOR_BUILD)/obj/Vtb_top

$(FLOOR_BINARY): $(RTL) $(PRIMITIVES) $(SDRAM_FILES) $(MDIO_MODEL) $(TB) $(HARNESS) $(HEADERS) | model
	@mkdir -p $(FLOOR_BUILD)
	verilator $(call VERILATOR_FLAGS,) +define+TB_SCAN_GAP_LOW=32 --Mdir $(FLOOR_BUILD)/obj -o Vtb_top \
	  $(PRIMITIVES) $(RTL) $(SDRAM_FILES) $(MDIO_MODEL) $(addprefix $(CURDIR)/,$(TB)) \
	  $(addprefix $(CURDIR)/,$(HARNESS)) > $(FLOOR_BUILD)/build.log 2>&1 || { tail -40 $(FLOOR_BUILD)/build.log; exit 1; }

build: $(BINARY) $(if $(RELEASE_CASES),$(RELEASE_BINARY)) $(if $(FLOOR_CASES),$(FLOOR_BINARY))

# Every case runs even after a failure, JOBS at a time, and the summary line counts them.
# A case run on the release 1.0 build is named with the suffix _release_1_0.
test: $(BINARY) $(if $(RELEASE_CASES),$(RELEASE_BINARY)) $(if $(FLOOR_CASES),$(FLOOR_BINARY))
	@test -n "$(CASES)" || { echo "tb/top: no test cases" >&2; exit 1; }
	@{ for c in $(CASES); do echo "$(BINARY) $$c $$(basename $$c .txt)"; done; \
	   for c in $(RELEASE_CASES); do echo "$(RELEASE_BINARY) $$c $$(basename $$c .txt)_release_1_0"; done; \
	   for c in $(FLOOR_CASES); do echo "$(FLOOR_BINARY) $$c $$(basename $$c .txt)"; done; } | \
	 xargs -P $(JOBS) -L 1 sh -c \
	  'binary=$$0 case=$$1 name=$$2; \
	   if TB_COVERAGE_FILE=$(BUILD)/$$name.coverage.dat timeout $(CASE_TIMEOUT) $$binary $$case > $(BUILD)/$$name.log 2>&1; \
	   then echo "PASS $$name"; \
	   else echo "FAIL $$name"; fi' > $(BUILD)/results; \
	sort -k2 $(BUILD)/results; \
	pass=$$(grep -c '^PASS' $(BUILD)/results); fail=$$(grep -c '^FAIL' $(BUILD)/results); \
	for name in $$(grep '^FAIL' $(BUILD)/results | cut -d' ' -f2 | sort); do \
	  echo "--- $$name"; grep -m 3 ERROR $(BUILD)/$$name.log; sed -n '/^errors by kind/,/^top_/p' $(BUILD)/$$name.log; \
	done; \
	echo "top: $$pass passed, $$fail failed"; \
	test $$fail -eq 0 -a $$pass -gt 0

test-long:
	$(MAKE) test CASES="$(LONG_CASES)" RELEASE_CASES= FLOOR_CASES= JOBS=$(LONG_JOBS) CASE_TIMEOUT=3600

clean:
	rm -rf $(BUILD)
