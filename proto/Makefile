# Murphi models of the table protocol and the core pipeline, checked with rumur.
# The specified models must pass. Each broken variant must stop at its counterexample,
# which shows that the check can fail.

BUILD ?= $(abspath $(CURDIR)/../build/proto)
RUN := BUILD=$(BUILD) ./run_model.sh

# one thread keeps the search order, and so each counterexample, the same every run
VARIANT_RUN := THREADS=1 $(RUN)

CASES := $(wildcard ../tests/cases/proto_*.txt)

.PHONY: all models variants cases clean

all: models variants cases

models:
	$(RUN) table table.m 0 - pass
	$(RUN) pipeline pipeline.m 0 4 pass

# each variant breaks one rule; the pipeline variants issue two operations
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
	$(VARIANT_RUN) pipeline_stale_unforwarded pipeline.m 5 2 "close of a free way that is not stale"

# the replay must also reject a case with a wrong expectation
cases:
	python3 check_cases.py $(CASES)
	mkdir -p $(BUILD)
	sed 's/^expect verdict 3 drop 5$$/expect verdict 3 forward/' \
	  ../tests/cases/proto_close_before_duplicate_syn.txt > $(BUILD)/wrong_case.txt
	! python3 check_cases.py $(BUILD)/wrong_case.txt

clean:
	rm -rf $(BUILD)
