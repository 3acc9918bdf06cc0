# Core unit testbench: Verilator, the issue trace and the model

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_core
RTL := $(filter %/cac_pkg.sv rtl/core/%,$(shell cat $(ROOT)/rtl/files.f))
RTL := $(addprefix $(ROOT)/,$(RTL))
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/model_core_*.txt))
PROTO_CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/proto_*.txt))
MODEL_LIB := $(ROOT)/build/model/libcacmodel.a
BINARY := $(BUILD)/obj/Vcore
SOURCES := tb_core.cpp replay.cpp rate.cpp scan.cpp schedule.cpp
# cases run side by side, each in its own simulation
JOBS ?= 8

.PHONY: all test proto selftest collide rate-short rate scan rules clean FORCE

all: $(BINARY)

# case files, protocol model counterexamples and the short rate runs
test: $(BINARY) selftest
	@test -n "$(CASES)" || { echo "tb/core: no cases in tests/cases" >&2; exit 1; }
	@test -n "$(PROTO_CASES)" || { echo "tb/core: no protocol cases in tests/cases" >&2; exit 1; }
	@mkdir -p $(BUILD)/cases
	@rm -f $(BUILD)/cases/*.log $(BUILD)/cases/exits
	@{ for c in $(CASES) $(PROTO_CASES); do echo "$$c"; done; echo rate; } | \
	 xargs -P $(JOBS) -I{} sh -c \
	  'case={}; name=$$(basename $$case .txt); \
	   if [ $$case = rate ]; then set -- --rate link 1000 --rate mixed 20000 8 --rate scan 30000 32 0x030201 \
	     --pairs 2048 --rate mixed 20000 8; \
	   else set -- $$case; fi; \
	   timeout 1500 $(BINARY) "$$@" > $(BUILD)/cases/$$name.log 2>&1 || echo "exit $$? $$name" >> $(BUILD)/cases/exits'; \
	 cat $(BUILD)/cases/*.log; \
	 if [ -s $(BUILD)/cases/exits ]; then cat $(BUILD)/cases/exits; rm -f $(BUILD)/cases/exits; exit 1; fi

# the replay must reject a wrong expected outcome and an operation issued off its slot,
# after_free frames a slot late, and the spacing case a source spacing of 15 at SCAN_GAP 2
selftest: $(BINARY)
	@mkdir -p $(BUILD)/selftest
	sed 's/^expect 3 deny 4$$/expect 3 deny 2/' $(ROOT)/tests/cases/proto_spacing3_last_session.txt \
	  > $(BUILD)/selftest/proto_wrong_denial.txt
	sed 's/^expect verdict 3 drop 5$$/expect verdict 3 forward/' \
	  $(ROOT)/tests/cases/proto_close_before_duplicate_syn.txt > $(BUILD)/selftest/proto_wrong_verdict.txt
	! timeout 60 $(BINARY) $(BUILD)/selftest/proto_wrong_denial.txt > $(BUILD)/selftest/denial.log
	grep -q "the core gave deny 4, the case wants deny 2" $(BUILD)/selftest/denial.log
	! timeout 60 $(BINARY) $(BUILD)/selftest/proto_wrong_verdict.txt > $(BUILD)/selftest/verdict.log
	grep -q "the core gave drop 5, the case wants forward" $(BUILD)/selftest/verdict.log
	! timeout 60 $(BINARY) --skew 1 $(ROOT)/tests/cases/proto_spacing3_no_write_behind.txt > $(BUILD)/selftest/skew.log
	grep -q "issued at slot 4 of the case, not 3" $(BUILD)/selftest/skew.log
	! timeout 60 $(BINARY) --skew 1 $(ROOT)/tests/cases/model_core_source_free.txt > $(BUILD)/selftest/after_free.log
	grep -q "after_free: frames issued at 2 slots after the free" $(BUILD)/selftest/after_free.log
	sed 's/^scan_spacing 25700 8 16$$/scan_spacing 25700 8 15/' $(ROOT)/tests/cases/model_core_scan_spacing.txt \
	  > $(BUILD)/selftest/model_core_scan_spacing.txt
	! timeout 120 $(BINARY) $(BUILD)/selftest/model_core_scan_spacing.txt > $(BUILD)/selftest/spacing.log
	grep -q "16384 steps off their spacing, the first at walk 1 index 0 16 slots after the step before, not 15" \
	  $(BUILD)/selftest/spacing.log

proto: $(BINARY)
	timeout 600 $(BINARY) $(PROTO_CASES)

rate-short: $(BINARY)
	timeout 300 $(BINARY) --rate link 1000 --rate mixed 20000 8 --rate scan 30000 32 0x030201 \
	  --pairs 2048 --rate mixed 20000 8

# full-length rate runs, outside CI
rate: $(BINARY)
	@mkdir -p $(BUILD)
	timeout 7200 $(BINARY) --record $(BUILD)/core_rate.txt --rate link 10000 --rate mixed 60000 32 \
	  --pairs 2048 --rate link 10000 --rate mixed 60000 32

# the scanner at the SCAN_GAP floor under full load, 1.4 s of core time with every state
# ageing at its own divider, then 120 ms at SCAN_GAP 64, where a late step pulls the next
# ones to 33 slots, outside CI
scan: $(BINARY)
	@mkdir -p $(BUILD)
	timeout 7200 $(BINARY) --record $(BUILD)/scan_gap.txt --rate scan 1400000 32 0x030201 \
	  --rate scan 120000 64 0x030201

# the race, new-key, commit-close, source-free, probe and scanner schedule cases on copies of
# the core with one rule taken out (rules.py), each of which must fail, outside CI
rules:
	python3 rules.py --jobs 2

$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model lib

$(BINARY): $(RTL) $(ROOT)/rtl/core/core.vlt $(SOURCES) bench.hpp flows.hpp schedule.hpp $(MODEL_LIB)
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style +define+CAC_ISSUE_TRACE \
	  --top-module core $(RTL) $(ROOT)/rtl/core/core.vlt $(addprefix $(CURDIR)/,$(SOURCES)) \
	  -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include -I$(CURDIR)" -LDFLAGS $(MODEL_LIB) \
	  -Mdir $(BUILD)/obj -o Vcore

# A block RAM word read at the edge that writes its address is undefined in the device. This
# build inverts every such word, and the cases must still pass: the core never uses one.
COLLIDE_BINARY := $(BUILD)/collide/Vcore

# The session memory must see collisions too, counted from the ports of its two block RAMs.
collide: $(COLLIDE_BINARY)
	timeout 2400 $(COLLIDE_BINARY) $(CASES) $(PROTO_CASES) > $(BUILD)/collide.log; status=$$?; \
	  cat $(BUILD)/collide.log; test $$status -eq 0 && grep -Eq '^[1-9][0-9]* block RAM words read' $(BUILD)/collide.log \
	  && grep -Eq '^[1-9][0-9]* session memory words read' $(BUILD)/collide.log

$(COLLIDE_BINARY): $(RTL) $(ROOT)/rtl/core/core.vlt collide.vlt $(SOURCES) bench.hpp flows.hpp schedule.hpp $(MODEL_LIB)
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -Wno-fatal -Wno-lint -Wno-style +define+CAC_ISSUE_TRACE \
	  +define+CORE_RAM_SCRAMBLE_COLLISION \
	  --top-module core $(RTL) $(ROOT)/rtl/core/core.vlt $(CURDIR)/collide.vlt $(addprefix $(CURDIR)/,$(SOURCES)) \
	  -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include -I$(CURDIR) -DTB_RAM_COLLISIONS" -LDFLAGS $(MODEL_LIB) \
	  -Mdir $(BUILD)/collide -o Vcore

clean:
	rm -rf $(BUILD)
