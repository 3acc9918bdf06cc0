# Direction testbench: a Verilator build per receive port (0 and 1), then every port case

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_port
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/port_*.txt))
JOBS ?= 2

RTL := $(ROOT)/rtl/cac_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
  $(ROOT)/rtl/parser/parser.sv $(sort $(wildcard $(ROOT)/rtl/port/*.sv)) $(ROOT)/rtl/host/host_stats_bank.sv
PRIMITIVES := $(addprefix $(ROOT)/tb/primitives/,IDDRX1F.v ODDRX1F.v DELAYG.v DP16KD.v)
TB := port_frames.sv tb_port.sv

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --top-module tb_port \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: all build test clean

all: test

build: $(BUILD)/port0/Vtb_port $(BUILD)/port1/Vtb_port

$(BUILD)/port%/Vtb_port: $(RTL) $(PRIMITIVES) $(TB)
	@mkdir -p $(BUILD)/port$*
	verilator $(VERILATOR_FLAGS) -GPORT=$* --Mdir $(BUILD)/port$* -o Vtb_port \
	  $(RTL) $(PRIMITIVES) $(TB) > $(BUILD)/port$*/build.log 2>&1 || \
	  { tail -30 $(BUILD)/port$*/build.log; exit 1; }

# A case that does not print PASS fails, a crash and a missing case included.
test: build
	@test -n "$(CASES)" || { echo "no port cases found"; exit 1; }
	@failed=0; \
	for case in $(CASES); do \
	  name=$$(basename $$case .txt); \
	  port=$$(awk '$$1 == "port" { print $$2 }' $$case); \
	  log=$(BUILD)/$$name.log; \
	  $(BUILD)/port$${port:-0}/Vtb_port +case=$$case > $$log 2>&1; \
	  if grep -q '^PASS' $$log; then echo "pass  $$name"; \
	  else echo "FAIL  $$name (see $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(CASES)) port cases failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
