# Host unit testbench: Verilator build of host with the C++ harness, then every case

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_host
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/host_*.txt))
JOBS ?= 2

RTL := $(addprefix $(ROOT)/,rtl/cac_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/async_fifo.sv rtl/common/gray_decode.sv) $(sort $(wildcard $(ROOT)/rtl/host/*.sv))
BINARY := $(BUILD)/obj/Vhost

# public so that a case can preset a port counter's sum near 2^32
VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) --top-module host --public-flat-rw \
  -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS "-std=c++17 -O1" --Mdir $(BUILD)/obj -o Vhost

.PHONY: all build test coverage clean

all: test

$(BINARY): $(RTL) tb_host.cpp
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(CURDIR)/tb_host.cpp > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }

build: $(BINARY)

# every case runs, and the target fails if any case fails or none is found
test: $(BINARY)
	@test -n "$(CASES)" || { echo "tb/host: no cases in tests/cases" >&2; exit 1; }
	@failed=0; \
	for c in $(CASES); do \
	  name=$$(basename $$c .txt); \
	  if $(BINARY) $$c > $(BUILD)/$$name.log 2>&1; then echo "PASS $$name"; \
	  else echo "FAIL $$name"; grep -m 8 ERROR $(BUILD)/$$name.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(CASES)) host cases failed"; \
	test $$failed -eq 0

# line coverage of the host RTL over every case, a point counts once it is hit
COVERAGE_BINARY := $(BUILD)/coverage/obj/Vhost

$(COVERAGE_BINARY): $(RTL) tb_host.cpp
	@mkdir -p $(BUILD)/coverage
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD)/coverage/obj $(RTL) \
	  $(CURDIR)/tb_host.cpp > $(BUILD)/coverage/build.log 2>&1 \
	  || { tail -40 $(BUILD)/coverage/build.log; exit 1; }

coverage: $(COVERAGE_BINARY)
	@test -n "$(CASES)" || { echo "tb/host: no cases in tests/cases" >&2; exit 1; }
	@cd $(BUILD)/coverage && rm -f *.dat && for c in $(CASES); do \
	  name=$$(basename $$c .txt); \
	  $(COVERAGE_BINARY) $$c > $$name.log 2>&1; \
	  mv coverage.dat $$name.dat || exit 1; \
	done
	@cd $(ROOT) && verilator_coverage --write $(BUILD)/coverage/merged.dat $(BUILD)/coverage/host_*.dat \
	  && verilator_coverage --annotate $(BUILD)/coverage/annotated --annotate-min 1 \
	     $(BUILD)/coverage/merged.dat

clean:
	rm -rf $(BUILD)
