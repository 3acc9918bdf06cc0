# Core unit testbench: Verilator, the issue trace and the model

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_core
RTL := $(filter %/cac_pkg.sv rtl/core/%,$(shell cat $(ROOT)/rtl/files.f))
RTL := $(addprefix $(ROOT)/,$(RTL))
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/model_core_*.txt))
MODEL_LIB := $(ROOT)/build/model/libcacmodel.a
BINARY := $(BUILD)/obj/Vcore

.PHONY: all test clean FORCE

all: $(BINARY)

test: $(BINARY)
	@test -n "$(CASES)" || { echo "tb/core: no cases in tests/cases" >&2; exit 1; }
	timeout 1200 $(BINARY) $(CASES)

$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model lib

$(BINARY): $(RTL) $(ROOT)/rtl/core/core.vlt tb_core.cpp $(MODEL_LIB)
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style +define+CAC_ISSUE_TRACE \
	  --top-module core $(RTL) $(ROOT)/rtl/core/core.vlt $(CURDIR)/tb_core.cpp \
	  -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include" -LDFLAGS $(MODEL_LIB) \
	  -Mdir $(BUILD)/obj -o Vcore

clean:
	rm -rf $(BUILD)
