# oakham-cac flow: tests, synthesis, packing, out-of-context timing and full-device runs

BUILD ?= build
SEED ?= 1
SEEDS ?= 1 2 3 4
RTL := $(shell cat rtl/files.f)
PRIMITIVES := $(wildcard tb/primitives/*.v)
TESTBENCHES := core parser port sdram host top fourstate flash
STAGE := python3 scripts/stage.py

.PHONY: test lint model-test tb-test $(addprefix tb-,$(TESTBENCHES)) tb-fourstate-netlist synth pack pins \
        mutants model runs ooc ooc-core ooc-parser ooc-port ooc-sdram ooc-host pnr pnr-seeds hold-probe tb-netlist clean \
        crossings crossings-test golden images coverage release plan-check plan-reference hold-margin \
        closure-bars router-figures router2-diagnostic \
        unit-sizes unit-sizes-report unit-sizes-baseline unit-sizes-test

# everything CI runs
test: lint pins plan-check unit-sizes model-test tb-test tb-fourstate-netlist pack hold-probe crossings-test io-budgets-test

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module cac_top -DSYNTHESIS \
	  $(RTL) $(PRIMITIVES) rtl/core/core.vlt > $(BUILD)/lint.log 2>&1; status=$$?; \
	  grep -E '^%(Error|Warning)' $(BUILD)/lint.log | head -40; \
	  test $$status -eq 0 && test -s $(BUILD)/lint.log && ! grep -q '^%Error' $(BUILD)/lint.log

pins:
	python3 scripts/pinplan.py --check
	python3 scripts/pair_masks.py --check rtl/cac_pkg.sv

# pin and clock plan against release 1.0, then the same check on planted changes
PLAN_REFERENCE := tests/cases/release_1.0_plan.txt

plan-check: synth
	python3 scripts/plan_check.py --netlist $(BUILD)/synth/cac_top.json --reference $(PLAN_REFERENCE)
	scripts/plan_check_test.sh $(BUILD)/synth/cac_top.json $(PLAN_REFERENCE) $(BUILD)/plan_check

model-test:
	$(MAKE) -C model test

tb-test: $(addprefix tb-,$(TESTBENCHES))

$(addprefix tb-,$(TESTBENCHES)): tb-%:
	python3 scripts/check_tb.py tb-$* $(MAKE) --no-print-directory -C tb/$* test

# four-state run of the synthesized netlist through the first frames (about 2.5 minutes)
tb-fourstate-netlist:
	python3 scripts/check_tb.py tb-fourstate-netlist $(MAKE) --no-print-directory -C tb/fourstate test-netlist \
	  BUILD=$(abspath $(BUILD))/fourstate_netlist

# nextpnr's hold report on a register pair with a late capture clock, and on its match
hold-probe:
	scripts/hold_probe.sh $(BUILD)/hold_probe

# the crossing check on a routed two-clock probe, passing it and failing on bad inputs
crossings-test:
	scripts/crossings_test.sh $(BUILD)/crossings_test

# top-level line coverage of the RTL against the release bar, outside CI, and the same
# check on the merged file with every count cleared, which it must fail
coverage:
	@rm -f $(BUILD)/tb_top_coverage/*.coverage.dat
	python3 scripts/check_tb.py tb-top $(MAKE) --no-print-directory -C tb/top test COVERAGE=1 \
	  BUILD=$(abspath $(BUILD))/tb_top_coverage
	python3 scripts/top_coverage.py --merged $(BUILD)/tb_top_coverage/merged.dat \
	  --table $(BUILD)/tb_top_coverage/coverage.md $(BUILD)/tb_top_coverage/*.coverage.dat
	sed 's/ [0-9]*$$/ 0/' $(BUILD)/tb_top_coverage/merged.dat > $(BUILD)/tb_top_coverage/unhit.dat
	! python3 scripts/top_coverage.py $(BUILD)/tb_top_coverage/unhit.dat > $(BUILD)/tb_top_coverage/unhit.log
	grep -q '^FAIL RTL line coverage 0.0%' $(BUILD)/tb_top_coverage/unhit.log

# synthesized netlist against the RTL at the pins, outside CI (about 15 minutes after synth)
tb-netlist: synth
	python3 scripts/check_tb.py tb-netlist $(MAKE) --no-print-directory -C tb/netlist test \
	  SYNTH_JSON=$(abspath $(BUILD))/synth/cac_top.json

# whole design: synthesis and pack
synth: $(BUILD)/synth/cac_top.json

$(BUILD)/synth/cac_top.json: FORCE
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) scripts/synth.tcl scripts/check_synth_log.sh tb/primitives/DP16KD.v --outputs $@ -- \
	  sh -c 'yosys -q -l $(BUILD)/synth/synth.log -c scripts/synth.tcl -- $(BUILD)/synth && \
	    scripts/check_synth_log.sh $(BUILD)/synth/synth.log'

pack: synth
	$(STAGE) pack --inputs $(BUILD)/synth/cac_top.json constraints/cac.lpf -- \
	  nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --lpf constraints/cac.lpf \
	    --json $(BUILD)/synth/cac_top.json --pack-only --log $(BUILD)/synth/pack.log

# size of each unit with its hierarchy kept, and the service quota's growth against release 1.0
UNIT_SIZES := $(BUILD)/unit_sizes
UNIT_BASELINE := runs/unit_sizes_1.0.json

unit-sizes: unit-sizes-report unit-sizes-test
	python3 scripts/unit_growth.py $(UNIT_BASELINE) $(UNIT_SIZES)/units.json > $(UNIT_SIZES)/growth.md; \
	  status=$$?; cat $(UNIT_SIZES)/growth.md; exit $$status

unit-sizes-report: $(UNIT_SIZES)/stat.json synth
	python3 scripts/unit_sizes.py report --map scripts/unit_map.txt --modules $(UNIT_SIZES)/modules.txt \
	  --stat $(UNIT_SIZES)/stat.json --flat $(BUILD)/synth/stat.txt \
	  --json $(UNIT_SIZES)/units.json --markdown $(UNIT_SIZES)/units.md

$(UNIT_SIZES)/stat.json: FORCE
	@mkdir -p $(UNIT_SIZES)
	$(STAGE) unit-sizes --inputs $(RTL) scripts/unit_sizes.tcl scripts/unit_sizes.py scripts/unit_map.txt \
	  scripts/check_synth_log.sh tb/primitives/DP16KD.v --outputs $@ $(UNIT_SIZES)/modules.txt -- \
	  sh -c 'yosys -q -l $(UNIT_SIZES)/synth.log -c scripts/unit_sizes.tcl -- $(UNIT_SIZES) && \
	    scripts/check_synth_log.sh $(UNIT_SIZES)/synth.log'

# once, on the release 1.0 tree; the file is committed and never written over
unit-sizes-baseline: unit-sizes-report
	@test ! -e $(UNIT_BASELINE) || { echo "$(UNIT_BASELINE) exists; it holds release 1.0 and is not written over" >&2; exit 1; }
	cp $(UNIT_SIZES)/units.json $(UNIT_BASELINE)

unit-sizes-test:
	scripts/unit_sizes_test.sh $(BUILD)/unit_sizes_test

# planted faults, each of which its check must catch
mutants:
	python3 scripts/mutants.py run --jobs 4

# protocol models, outside CI
model:
	$(MAKE) -C proto

runs:
	$(MAKE) -C model runs

# units alone, a third faster than their clocks
COMMON := rtl/cac_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
  rtl/common/gray_decode.sv

ooc: ooc-core ooc-parser ooc-port ooc-sdram ooc-host

ooc-core:
	scripts/ooc.sh core 100 $(BUILD)/ooc/core 1 -- $(COMMON) $(filter rtl/core/%,$(RTL))

ooc-parser:
	scripts/ooc.sh parser 167 $(BUILD)/ooc/parser 1 -- $(COMMON) rtl/parser/parser.sv

ooc-port:
	scripts/ooc.sh port_direction 167 $(BUILD)/ooc/port 1 -- -DOUT_OF_CONTEXT $(COMMON) \
	  $(filter rtl/parser/% rtl/port/%,$(RTL)) --blackboxed-module DP16KD tb/primitives/DP16KD.v

ooc-sdram:
	scripts/ooc.sh sdram_ctrl 133 $(BUILD)/ooc/sdram 1 -- -DOUT_OF_CONTEXT $(COMMON) $(filter rtl/sdram/%,$(RTL))

ooc-host:
	scripts/ooc.sh host 67 $(BUILD)/ooc/host 1 -- $(COMMON) $(filter rtl/host/%,$(RTL))

# whole device on the committed seed, then on the others side by side
pnr: synth
	$(STAGE) pnr-$(SEED) --inputs $(BUILD)/synth/cac_top.json constraints/cac.lpf scripts/pnr_full.sh scripts/floorplan.py scripts/placed_cells.py \
	  --outputs $(BUILD)/pnr/seed$(SEED)/routed.json -- \
	  scripts/pnr_full.sh $(BUILD)/synth/cac_top.json $(BUILD)/pnr/seed$(SEED) $(SEED)

pnr-seeds: synth
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# smallest same-clock hold margin of each clock on the routed seed, outside CI
hold-margin:
	python3 scripts/hold_margin.py --netlist $(BUILD)/synth/cac_top.json \
	  --routed $(BUILD)/pnr/seed$(SEED)/routed.json --report $(BUILD)/pnr/seed$(SEED)/report.json \
	  --out $(BUILD)/hold_margin/seed$(SEED)

# release bars of the routed seeds (every clock 10% above its target, no hold violation,
# 169 block RAMs), and router1's own figures of each seed
closure-bars:
	python3 scripts/closure_bars.py $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/summary.txt)

router-figures:
	@echo "| Seed | Run time (s) | Placement (s) | Route (s) | Arcs | Iterations | Ripped up | Remaining at 25, 50, 75% | Slowest batch |"
	@echo "|---|---|---|---|---|---|---|---|---|"
	@for seed in $(SEEDS); do \
	  python3 scripts/router_figures.py $(BUILD)/pnr/seed$$seed/pnr.log --summary $(BUILD)/pnr/seed$$seed/summary.txt \
	    --markdown --label "seed $$seed" || exit 1; \
	done

# Diagnostic outside the release flow: the routed seed's placement routed again by router2,
# which reports overuse per iteration and writes congestion heatmaps (router1 gives neither)
router2-diagnostic:
	@mkdir -p $(BUILD)/router2/seed$(SEED)
	ROUTED_JSON=$(BUILD)/pnr/seed$(SEED)/routed.json RELOAD_PLACEMENT_ONLY=1 \
	  nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --threads 2 --json $(BUILD)/synth/cac_top.json \
	    --lpf constraints/cac.lpf --run scripts/routed_reload.py --router router2 \
	    --router2-heatmap $(BUILD)/router2/seed$(SEED)/heat --log $(BUILD)/router2/seed$(SEED)/pnr.log

# crossing list against the netlist and the routed report of a full-device run
crossings:
	python3 scripts/check_crossings.py --list doc/spec_clocks.rst --netlist $(BUILD)/synth/cac_top.json \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json

# interface budgets of a routed seed, from its reload by hold-margin and row 46 of the crossing check,
# outside CI. The crossing check's own verdict belongs to make crossings, so only its row 46 line is
# taken here, and a missing line fails.
.PHONY: io-budgets io-budgets-test
io-budgets:
	python3 scripts/check_crossings.py --list doc/spec_clocks.rst --netlist $(BUILD)/synth/cac_top.json \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json | \
	  python3 scripts/io_budgets.py $(BUILD)/hold_margin/seed$(SEED)/detailed_report.json --crossings -

# budgets from the pin paths stated for 75d80b6 seed 1, then on bad inputs
io-budgets-test:
	scripts/io_budgets_test.sh $(BUILD)/io_budgets_test

# release 1.0 rebuilt from its commit with its own flow and seed, for the golden image
GOLDEN_COMMIT := aaa7967
GOLDEN_SEED := 1

golden:
	scripts/golden.sh $(GOLDEN_COMMIT) $(GOLDEN_SEED) $(BUILD)/golden

# reference of plan-check, from the netlist and constraints of release 1.0's commit
plan-reference:
	scripts/golden.sh $(GOLDEN_COMMIT) $(GOLDEN_SEED) $(BUILD)/golden synth
	python3 scripts/plan_check.py --netlist $(BUILD)/golden/synth/cac_top.json \
	  --lpf $(BUILD)/golden/src/constraints/cac.lpf --commit $$(cat $(BUILD)/golden/commit.txt) \
	  --write $(PLAN_REFERENCE)

# golden image of release 1.0 and update image of this tree, both routed side by side, and
# the flash image that holds them, outside CI
images:
	$(MAKE) -j2 golden pnr
	scripts/images.sh $(BUILD)/golden/pnr/seed$(GOLDEN_SEED)/cac_top.config \
	  $(BUILD)/pnr/seed$(SEED)/cac_top.config $(BUILD)/images

# every run a release needs, from a clean checkout into an empty build folder (hours)
release:
	scripts/release.sh $(BUILD) $(SEED) $(SEEDS)

clean:
	rm -rf $(BUILD)/*

FORCE:
