# Parser unit testbench: Verilator, four parsers on one byte stream, case files in tests/cases

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_parser
RTL := $(ROOT)/rtl/cac_pkg.sv $(ROOT)/rtl/parser/parser.sv
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/parser_*.txt))
BINARY := $(BUILD)/obj/Vtb_parser_top

.PHONY: all test clean

all: $(BINARY)

test: $(BINARY)
	@test -n "$(CASES)" || { echo "tb/parser: no cases in tests/cases" >&2; exit 1; }
	timeout 600 $(BINARY) $(CASES)

$(BINARY): $(RTL) tb_parser_top.sv tb_parser.cpp
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_parser_top $(RTL) $(CURDIR)/tb_parser_top.sv $(CURDIR)/tb_parser.cpp \
	  -CFLAGS "-std=c++17 -O1" -Mdir $(BUILD)/obj -o Vtb_parser_top

clean:
	rm -rf $(BUILD)
