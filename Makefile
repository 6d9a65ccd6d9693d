# build/ is a link to a cache folder, made by hand and never committed
BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/scppm_channel.toml

.PHONY: all test cases check-cases model-check plan-check unit signoff-ci signoff signoff-early clean

all: place

# the checks of every landing
test:
	BUILD=$(BUILD) bash scripts/run_checks.sh

# reference model and test cases
cases:
	$(PYTHON) -m model.gen_cases

check-cases:
	$(PYTHON) -m model.gen_cases --check

model-check:
	$(PYTHON) -m model.run_chain

plan-check:
	$(PYTHON) model/check_plan.py

# unit benches
unit:
	bash scripts/run_unit.sh $(BUILD)

# sign-off groups that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci

# the whole sign-off, from a clean checkout to GDS
signoff: final
	signoff run $(SIGNOFF_CONFIG)

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/placed.def --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*

-include flow.mk
-include tools/tools.mk
-include tools/scan.mk
-include tools/equiv.mk
