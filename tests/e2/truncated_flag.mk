# the truncated-flag cases of the metal-only ECO, run in its build folder: make eco3-truncated-flag-bench on the
# patched sources and make eco3-truncated-flag-bench-released on release 1.3's RTL
TRUNCATED_FLAG_CASES = "+test=cut_sent" "+test=cut_dropped" "+test=full_decode" "+test=iterations_write" \
    "+test=sync_loss" "+test=held_behind_placeholder" "+test=config" "+test=resets" "+test=long"
TRUNCATED_FLAG_COUNT = $(words $(TRUNCATED_FLAG_CASES))
RELEASE13_PATCHES = $(sort $(wildcard eco/*.patch))
RELEASE13_SOURCE = $(BUILD)/release13_source

.PHONY: truncated-flag-bench truncated-flag-bench-released truncated-flag-unit truncated-flag-deadline-bench \
    truncated-flag-mutant-catch truncated-flag-mutant-catch-bad

truncated-flag-bench: eco-source
	BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/run_bench.sh $(BUILD)/truncated_flag $(BUILD)/source/rtl \
	    truncated_flag_tb $(TRUNCATED_FLAG_CASES)

# release 1.3's sources: the counter-clear patches alone, applied to a copy
$(RELEASE13_SOURCE)/applied: $(RELEASE13_PATCHES) $(shell find rtl tb tests model -type f 2>/dev/null)
	rm -rf $(RELEASE13_SOURCE)
	mkdir -p $(RELEASE13_SOURCE)
	cp -r rtl tb tests model $(RELEASE13_SOURCE)
	for patch in $(RELEASE13_PATCHES); do \
	    patch -d $(RELEASE13_SOURCE) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# the same cases on release 1.3's RTL, whose bit 12 is always 0 and whose CONFIG has no REVISION: the check passes
# only when every case is built and fails
truncated-flag-bench-released: eco-source $(RELEASE13_SOURCE)/applied
	BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/run_bench.sh $(BUILD)/truncated_flag_released \
	    $(RELEASE13_SOURCE)/rtl truncated_flag_tb $(TRUNCATED_FLAG_CASES) > $(BUILD)/truncated_flag_released.txt; \
	status=$$?; cat $(BUILD)/truncated_flag_released.txt; \
	failed=$$(grep -c '^FAIL truncated_flag_tb +test=' $(BUILD)/truncated_flag_released.txt); \
	passed=$$(grep -c '^PASS' $(BUILD)/truncated_flag_released.txt); \
	echo "on release 1.3's RTL: $$failed of $(TRUNCATED_FLAG_COUNT) cases fail, $$passed pass (bench exit $$status)"; \
	test $$status -eq 1 && test $$failed -eq $(TRUNCATED_FLAG_COUNT) && test $$passed -eq 0

# the unit benches and the deadline bench from the patched sources, whose copies expect CONFIG's REVISION and
# bit 12 on every frame of a cut codeword
truncated-flag-unit: eco-source
	cd $(BUILD_DIR)/source && RTL_DIR=rtl bash $(CURDIR)/scripts/run_unit.sh $(BUILD_DIR)
	cd $(BUILD_DIR)/source && RTL_DIR=rtl UNIT_ENGINES=2 bash $(CURDIR)/scripts/run_unit.sh $(BUILD_DIR)

truncated-flag-deadline-bench: eco-source
	BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/run_bench.sh $(BUILD)/deadline $(BUILD)/source/rtl deadline_tb

# every hand-made mutant of the flag and REVISION, applied to a copy of the patched RTL, must fail its case
truncated-flag-mutant-catch: eco-source
	RTL_DIR=$(BUILD)/source/rtl BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/mutant_catch.sh \
	    tests/cases/mutants_flag/catch.tsv $(BUILD)/flag_mutant_catch

# a table whose patch changes a comment only, so this target must fail
truncated-flag-mutant-catch-bad: eco-source
	RTL_DIR=$(BUILD)/source/rtl BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/mutant_catch.sh \
	    tests/cases/mutants_flag/bad_catch.tsv $(BUILD)/flag_mutant_catch_bad

# The flag register without its reset, which no case can catch, proved to change no output: every status latch of
# a decoded frame comes after a load since the last reset. The bad input sends a lost codeword as a decoded token,
# which the same proof must refute with a trace.
FLAG_PROOF_HARNESS = tests/equivalence/mutants/flag_reset_formal.sv

.PHONY: truncated-flag-reset-proof truncated-flag-reset-proof-bad
truncated-flag-reset-proof: eco-source
	bash tests/equivalence/mutants/formal_proof.sh tests/equivalence/mutants/proofs_eco3.json flag_lost_reset \
	    $(BUILD)/flag_reset_proof $(FLAG_PROOF_HARNESS) golden proof

truncated-flag-reset-proof-bad: eco-source
	PROOF_DEPTH=30 bash tests/equivalence/mutants/formal_proof.sh tests/equivalence/mutants/bad_proofs_eco3.json \
	    lost_token_decoded $(BUILD)/flag_reset_proof_bad $(FLAG_PROOF_HARNESS) mutant counterexample
