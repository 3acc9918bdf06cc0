# Four-state reset check of cac_top in Icarus Verilog

ROOT := $(abspath ../..)
BUILD_ORIGIN := $(origin BUILD)
BUILD ?= $(ROOT)/build/fourstate
RTL := $(addprefix $(ROOT)/,$(shell grep -v '^\s*#' $(ROOT)/rtl/files.f))
PRIMITIVES := $(sort $(wildcard $(ROOT)/tb/primitives/*.v))
IVERILOG_FLAGS := -g2012

.PHONY: all build test clean tools netlist build-netlist test-netlist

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

# The same check on the synthesized design, through bring-up and the first frames of every
# port. BUILD given on the command line is used as it is.
NETLIST_BUILD := $(if $(filter undefined,$(BUILD_ORIGIN)),$(ROOT)/build/fourstate_netlist,$(BUILD))
NETLIST_TIMEOUT ?= 1800

tools:
	@for tool in yosys yosys-config iverilog vvp python3 timeout; do \
	  command -v $$tool > /dev/null || { echo "tb/fourstate: $$tool not found" >&2; exit 1; }; done

$(NETLIST_BUILD)/cac_top.v: $(ROOT)/rtl/files.f $(RTL) netlist.tcl $(ROOT)/tb/primitives/DP16KD.v | tools
	@mkdir -p $(NETLIST_BUILD)
	@start=$$(date +%s); \
	cd $(ROOT) && yosys -q -l $(NETLIST_BUILD)/yosys.log -c tb/fourstate/netlist.tcl -- $(NETLIST_BUILD) \
	  || { tail -20 $(NETLIST_BUILD)/yosys.log; exit 1; }; \
	$(ROOT)/scripts/check_synth_log.sh $(NETLIST_BUILD)/yosys.log || exit 1; \
	echo "netlist written in $$(( $$(date +%s) - start )) s" | tee $(NETLIST_BUILD)/netlist.time

$(NETLIST_BUILD)/cac_top_checked.v: $(NETLIST_BUILD)/cac_top.v netlist_checks.py
	python3 netlist_checks.py $< $@ tb_fourstate_netlist

netlist: $(NETLIST_BUILD)/cac_top_checked.v

$(NETLIST_BUILD)/tb_fourstate_netlist.vvp: $(NETLIST_BUILD)/cac_top_checked.v $(PRIMITIVES) tb_fourstate_netlist.sv
	@start=$$(date +%s); \
	iverilog $(IVERILOG_FLAGS) -s tb_fourstate_netlist -o $@ $(PRIMITIVES) $< tb_fourstate_netlist.sv \
	  > $(NETLIST_BUILD)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(NETLIST_BUILD)/build.log | tail -40; exit 1; }; \
	echo "compiled in $$(( $$(date +%s) - start )) s" | tee $(NETLIST_BUILD)/compile.time

build-netlist: $(NETLIST_BUILD)/tb_fourstate_netlist.vvp

# Any exit status but 0, a missing PASS line and a block RAM model that stopped the run fail.
test-netlist: $(NETLIST_BUILD)/tb_fourstate_netlist.vvp
	@cd $(NETLIST_BUILD) && start=$$(date +%s); \
	  timeout $(NETLIST_TIMEOUT) vvp -n tb_fourstate_netlist.vvp > run.log 2>&1; status=$$?; \
	  echo "simulated in $$(( $$(date +%s) - start )) s, exit status $$status" | tee run.time; \
	  grep -E '^(ERROR|PASS|FAIL|domain|core and|ports|frame|[0-9]+ |SDRAM)' run.log | head -60; \
	  test $$status -eq 124 && echo "FAIL fourstate_netlist: no end after $(NETLIST_TIMEOUT) s"; \
	  test $$status -eq 0 && grep -q '^PASS fourstate_netlist' run.log && ! grep -q '^ERROR' run.log

clean:
	rm -rf $(BUILD) $(NETLIST_BUILD)
