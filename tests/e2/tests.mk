# include after tools/equiv.mk, whose proof runner the mutant proofs use
E2_TESTS = $(BUILD)/e2
E2_BENCH = bash tests/e2/run_bench.sh
E2_MUTANTS = tests/cases/mutants_e2

.PHONY: e2-cases-check e2-engines e2-exact-frames e2-strobe-reset e2-mutant-catch e2-mutant-catch-bad \
    e2-mutant-proofs e2-mutant-proofs-open

# the generated engine and erasure-channel cases against their generators
e2-cases-check:
	$(PYTHON) -m tests.e2.gen_engine_cases --check
	$(PYTHON) -m tests.e2.gen_exact_frames --check

# decoder unit bench: each pass of both engines against the model, and the outputs after a reset in a pass
e2-engines:
	$(E2_BENCH) $(E2_TESTS)/engines rtl engines_tb +test=passes +test=reset

# the extra bench of the derivative's sign-off configuration, alone
e2-exact-frames:
	$(E2_BENCH) $(E2_TESTS)/exact_frames rtl exact_frames_tb +test=exact

# register strobes around a core reset
e2-strobe-reset:
	$(E2_BENCH) $(E2_TESTS)/strobe_reset rtl strobe_reset_tb +test=strobes

# every patch of the table applied to a copy of the RTL must fail its run, which passes on the clean RTL
e2-mutant-catch:
	bash tests/e2/mutant_catch.sh $(E2_MUTANTS)/catch.tsv $(E2_TESTS)/mutant_catch

# a table whose patch changes a comment only, so this target must fail
e2-mutant-catch-bad:
	bash tests/e2/mutant_catch.sh $(E2_MUTANTS)/bad_catch.tsv $(E2_TESTS)/mutant_catch_bad

# survivors of the two-engine draw proved to change no output; the open table ends undecided and must fail
e2-mutant-proofs:
	$(MUTANT_PROOFS_RUN) tests/equivalence/mutants/proofs_e2.json $(E2_TESTS)/mutant_proofs/proved

e2-mutant-proofs-open:
	$(MUTANT_PROOFS_RUN) tests/equivalence/mutants/open_proofs_e2.json $(E2_TESTS)/mutant_proofs/open
