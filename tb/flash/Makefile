# Flash controller, reboot and MDIO testbench: one Verilator build of the host unit,
# then every case in its own run

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_flash
RTL_DIR ?= $(ROOT)/rtl
JOBS ?= 2
CASES := program_read erase refused reboot reset_mid_erase timeout mdio model_selftest

RTL := $(ROOT)/rtl/cac_pkg.sv $(addprefix $(ROOT)/rtl/common/,sync_bit.sv reset_sync.sv async_fifo.sv gray_decode.sv) \
  $(addprefix $(RTL_DIR)/host/,host_spi.sv host_log_ring.sv host_mdio.sv host_flash.sv host_stats_bank.sv host.sv)
TB := $(addprefix $(CURDIR)/,flash_model.sv mdio_phy_model.sv tb_flash.sv)
BINARY := $(BUILD)/obj/Vtb_flash

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --top-module tb_flash --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -CFLAGS "-O1" --Mdir $(BUILD)/obj -o Vtb_flash

.PHONY: all build test clean

all: test

$(BINARY): $(RTL) $(TB)
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(TB) > $(BUILD)/build.log 2>&1 \
	  || { tail -40 $(BUILD)/build.log; exit 1; }

build: $(BINARY)

# every case runs, and the target fails if any case fails
test: $(BINARY)
	@failed=0; \
	for c in $(CASES); do \
	  if $(BINARY) +test=$$c > $(BUILD)/$$c.log 2>&1 && grep -q "^PASS $$c" $(BUILD)/$$c.log; then \
	    echo "PASS $$c"; \
	  else echo "FAIL $$c"; grep -m 8 -E "ERROR|FAIL|%Error" $(BUILD)/$$c.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed of $(words $(CASES)) flash cases failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
