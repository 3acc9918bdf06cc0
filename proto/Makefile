# Murphi models of the table protocol and the core pipeline, checked with rumur.
# The specified models must pass. Each broken variant must stop at its counterexample,
# which shows that the check can fail.

BUILD ?= $(abspath $(CURDIR)/../build/proto)
RUN := BUILD=$(BUILD) ./run_model.sh

# one thread keeps the search order, and so each counterexample, the same every run
VARIANT_RUN := THREADS=1 $(RUN)

CASES := $(wildcard ../tests/cases/proto_*.txt)
COUNTEREXAMPLES := python3 check_cases.py --counterexamples counterexamples.txt --logs $(BUILD)

.PHONY: all models variants cases update-cases clean

all: models variants cases

# The pipeline model issues three operations a run without a host write, and four with a
# quota write (three of the pair) or with a map move's two writes (two of the pair). A
# move needs no hold, so it must pass without it too.
models:
	$(RUN) table table.m 0 - pass
	$(RUN) pipeline pipeline.m 0 3 pass
	$(RUN) pipeline_quota pipeline.m 0 4 pass 1
	$(RUN) pipeline_move pipeline.m 0 4 pass 2
	$(RUN) pipeline_move_no_hold pipeline.m 12 4 pass 2

# each variant breaks one rule; the pipeline variants issue two operations, those of a map
# move three
variants:
	$(VARIANT_RUN) table_reorder table.m 1 - "verify read misses the latest record"
	$(VARIANT_RUN) table_free_not_stale table.m 2 - "verified slot no longer holds the key"
	$(VARIANT_RUN) table_mask_kept table.m 3 - "admission runs while the connection is live"
	$(VARIANT_RUN) table_stale_ignored table.m 4 - "verified slot no longer holds the key"
	$(VARIANT_RUN) table_stale_in_flight table.m 5 - "verified slot no longer holds the key"
	$(VARIANT_RUN) pipeline_no_write_behind pipeline.m 1 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_one_write_behind pipeline.m 2 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_match_product pipeline.m 3 2 "tables differ from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_no_decide_forward pipeline.m 4 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_forward_numbers pipeline.m 5 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_stale_no_compare pipeline.m 6 2 "free of a way that no longer holds its connection"
	$(VARIANT_RUN) pipeline_stale_at_issue pipeline.m 7 2 "free of a way that no longer holds its connection"
	$(VARIANT_RUN) pipeline_no_pair_forward pipeline.m 8 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_pair_write_only pipeline.m 9 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_pair_behind_only pipeline.m 10 2 "outcome differs from one-at-a-time execution"
	$(VARIANT_RUN) pipeline_decrement_by_map pipeline.m 11 2 "pair count equals its counted entries"
	$(VARIANT_RUN) pipeline_quota_no_hold pipeline.m 12 2 "service check against a quota not in force" 1
	$(VARIANT_RUN) pipeline_move_hits_added pipeline.m 13 3 "pair count equals its counted entries" 2
	$(VARIANT_RUN) pipeline_move_clear_first pipeline.m 14 3 \
	  "opener of a configured pair admitted without its count" 2

# Pipeline counterexamples must equal their committed case files, every case must replay,
# and both checks must reject a case that was edited.
cases: variants
	$(COUNTEREXAMPLES)
	python3 check_cases.py $(CASES)
	rm -rf $(BUILD)/edited && mkdir -p $(BUILD)/edited && cp $(CASES) $(BUILD)/edited/
	sed -i 's/^expect 3 .*/expect 3 deny 4/' $(BUILD)/edited/proto_spacing3_no_write_behind.txt
	sed -i 's/^final pair count 1$$/final pair count 2/' \
	  $(BUILD)/edited/proto_service_spacing2_write_only.txt
	! $(COUNTEREXAMPLES) --case-dir $(BUILD)/edited > $(BUILD)/edited.log
	grep -q "^proto_spacing3_no_write_behind.txt: FAIL" $(BUILD)/edited.log
	grep -q "^proto_service_spacing2_write_only.txt: FAIL" $(BUILD)/edited.log
	sed 's/^expect verdict 3 drop 5$$/expect verdict 3 forward/' \
	  ../tests/cases/proto_close_before_duplicate_syn.txt > $(BUILD)/wrong_case.txt
	! python3 check_cases.py $(BUILD)/wrong_case.txt
	sed 's/^expect 1 deny 9$$/expect 1 admitted 1/' \
	  ../tests/cases/proto_service_spacing1_no_forward.txt > $(BUILD)/wrong_service_case.txt
	! python3 check_cases.py $(BUILD)/wrong_service_case.txt
	sed 's/^expect 1 issued 8$$/expect 1 issued 1/' \
	  ../tests/cases/proto_quota_write_hold.txt > $(BUILD)/wrong_hold_case.txt
	! python3 check_cases.py $(BUILD)/wrong_hold_case.txt

# rewrite the pipeline case files from the variant counterexamples
update-cases: variants
	$(COUNTEREXAMPLES) --update

clean:
	rm -rf $(BUILD)
