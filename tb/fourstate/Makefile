# Four-state reset check of cac_top in Icarus Verilog

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/fourstate
RTL := $(addprefix $(ROOT)/,$(shell grep -v '^\s*#' $(ROOT)/rtl/files.f))
PRIMITIVES := $(sort $(wildcard $(ROOT)/tb/primitives/*.v))
IVERILOG_FLAGS := -g2012

.PHONY: all build test clean

all: test

$(BUILD)/tb_fourstate.vvp: $(ROOT)/rtl/files.f $(RTL) $(PRIMITIVES) tb_fourstate.sv
	@mkdir -p $(BUILD)
	iverilog $(IVERILOG_FLAGS) -s tb_fourstate -o $@ $(PRIMITIVES) $(RTL) tb_fourstate.sv \
	  > $(BUILD)/build.log 2>&1 || { grep -v '^.*sorry: constant selects' $(BUILD)/build.log | tail -40; exit 1; }

build: $(BUILD)/tb_fourstate.vvp

# The PASS line is required as well as the exit status, so that a run cut short fails.
test: $(BUILD)/tb_fourstate.vvp
	cd $(BUILD) && timeout 1200 vvp -n tb_fourstate.vvp > run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|PASS|FAIL|domain|[0-9]+ checks)' $(BUILD)/run.log | head -50; \
	  test $$status -eq 0 && grep -q '^PASS fourstate' $(BUILD)/run.log

clean:
	rm -rf $(BUILD)
