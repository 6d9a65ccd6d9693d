# build/ is a link to a cache folder, made by hand and never committed
BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/scppm_channel.toml

.PHONY: all test cases check-cases model-check plan-check unit signoff-ci signoff signoff-early scan-shift-final equivalence-final check-placement integration-timing clean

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# the whole sign-off, from a clean checkout to GDS, then the project's own checks of the final layout: the released
# block in BUILD, the two-engine derivative in BUILD/e2 and the compact derivative in BUILD/e2_dense; each design
# also has a target of its own
SIGNOFF_OWN_CHECKS ?= unit scan-shift-final reset-xcheck clock-report check-floorplan equivalence-final stage-margins rc-correlation
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
# SIGNOFF_RUN_ARGS=--release holds every design to the release bars in the same run, so that a release needs one
# sign-off a design
SIGNOFF_RUN_ARGS ?=

.PHONY: signoff-design signoff-scppm_channel signoff-scppm_channel_e2

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-scppm_channel || status=1; \
	$(MAKE) --no-print-directory signoff-scppm_channel_e2 || status=1; \
	$(MAKE) --no-print-directory signoff-scppm_channel_e2_dense || status=1; \
	$(MAKE) --no-print-directory signoff-scppm_channel_e2_dense_eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-scppm_channel_e2_dense_eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-scppm_channel_e2_dense_eco3 || status=1; \
	exit $$status

signoff-scppm_channel:
	$(MAKE) --no-print-directory signoff-design

signoff-scppm_channel_e2:
	$(E2_MAKE) signoff-design

signoff-design: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME) || status=1; \
	CHECKS="$(SIGNOFF_OWN_CHECKS)" NEGATIVE_CHECKS="" CHECK_MAKE_ARGS="$(if $(DERIVATIVE),DERIVATIVE=$(DERIVATIVE))" \
	    BUILD=$(BUILD) bash scripts/run_checks.sh || status=1; \
	echo "$(SIGNOFF_NAME): own checks and sign-off exit $$status"; \
	exit $$status

# constraints, supplies and SRAM placement of the placed block
PLACEMENT_CHECK_DEF ?= $(abspath $(BUILD))/layout/placed.def

check-placement:
	PLATFORM_DIR=$(abspath $(BUILD))/platform PLACED_DEF=$(PLACEMENT_CHECK_DEF) \
	    openroad -exit -no_init scripts/check_placement.tcl

# scan shift and reset checks on the routed netlist, and its equivalence with the RTL
FINAL_ODB ?= $(abspath $(BUILD))/layout/results/ihp-sg13g2/scppm_channel/eco/6_final.odb

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_DATABASE=$(FINAL_ODB) SCAN_DIR=$(abspath $(BUILD))/scan_final

equivalence-final:
	$(MAKE) --no-print-directory equivalence EQUIV_DATABASE=$(FINAL_ODB)

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/placed.def --out $(BUILD)/signoff/early

# setup and hold between the two clocks at each corner, for the integration notes, after make handoff
INTEGRATION_LIBS_slow = sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
INTEGRATION_LIBS_fast = sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

integration-timing:
	for corner in slow fast; do \
	    libs=""; \
	    for library in $$( [ $$corner = slow ] && echo $(INTEGRATION_LIBS_slow) || echo $(INTEGRATION_LIBS_fast) ); do \
	        libs="$$libs $(abspath $(BUILD))/platform/lib/$$library"; \
	    done; \
	    echo "corner $$corner"; \
	    PLATFORM_DIR=$(abspath $(BUILD))/platform INTEGRATION_LIBS="$$libs" \
	        INTEGRATION_DEF=$(abspath $(BUILD))/layout/final.def \
	        INTEGRATION_SPEF=$(abspath $(BUILD))/handoff/$(HANDOFF_NAME)_$$corner.spef \
	        openroad -no_splash -no_init -threads 2 -exit scripts/integration_timing.tcl | grep '^between' || exit 1; \
	done

clean:
	rm -rf $(BUILD)/*

# each outline written again by flow/outline.tcl from its cell area and utilisation, which must give the same sizes
OUTLINES = flow/outline.mk:0.56 flow/outline_e2.mk:0.56 flow/outline_e2_dense.mk:0.65

.PHONY: outline-check outline-check-bad
outline-check:
	mkdir -p $(BUILD)/checks/outline
	for entry in $(OUTLINES); do \
	    file=$${entry%:*}; utilisation=$${entry#*:}; written=$(BUILD)/checks/outline/$$(basename $$file); \
	    area=$$(sed -n 's/^export OUTLINE_CELL_AREA = //p' $$file); \
	    tclsh flow/outline.tcl - $$written $$utilisation $$area || exit 1; \
	    grep '^export' $$file > $$written.committed; grep '^export' $$written > $$written.sizes; \
	    if cmp -s $$written.committed $$written.sizes; then \
	        echo "PASS $$file: written again at $$utilisation from $$area um2, the same die and core"; \
	    else \
	        echo "FAIL $$file: written again at $$utilisation from $$area um2, sizes differ"; \
	        diff $$written.committed $$written.sizes; exit 1; \
	    fi; \
	done

# the released outline at a utilisation it was not written at, which must fail
outline-check-bad:
	$(MAKE) --no-print-directory outline-check OUTLINES=flow/outline.mk:0.57

# the two-engine derivative, in a build folder of its own: make e2-synth, e2-place, e2-signoff-ci, e2-early ...
E2_BUILD = $(BUILD)/e2
E2_MAKE = $(MAKE) --no-print-directory DERIVATIVE=e2 BUILD=$(E2_BUILD) \
    RELEASE_PLATFORM=$(firstword $(wildcard $(abspath $(BUILD))/handoff/platform))

.PHONY: e2-synth e2-outline e2-place e2-check-placement e2-check-floorplan e2-early e2-signoff-lock e2-deadline-bench \
    unit-e2 check-long-cases e2-path-classes e2-region-area

e2-synth:
	$(E2_MAKE) synth

e2-outline:
	$(E2_MAKE) outline-from-synthesis

e2-place:
	$(E2_MAKE) place

e2-check-placement:
	$(E2_MAKE) check-placement

e2-check-floorplan:
	$(E2_MAKE) check-floorplan

# placed cell area by unit and region, against the derivative's budget
e2-region-area:
	$(PYTHON) scripts/region_area.py $(E2_BUILD)/layout/placed.def --platform $(E2_BUILD)/platform \
	    --budget flow/e2_region_budget.tsv

e2-early:
	$(E2_MAKE) signoff-early

# the decoder unit bench at two engines
unit-e2:
	UNIT_ENGINES=2 bash scripts/run_unit.sh $(BUILD)

# full rate at fifteen iterations over 24 codewords, and the generated cases it reads
e2-deadline-bench:
	bash scripts/run_e2_bench.sh $(BUILD)

check-long-cases:
	$(PYTHON) -m tests.e2.gen_long_channel --check

# worst paths by class and the SRAM read-data nets of the placed derivative
e2-path-classes:
	$(E2_MAKE) path-classes

# lock, design description and the locked bench at two engines
e2-signoff-lock:
	signoff run signoff/scppm_channel_e2.toml --only lock,design,bench --out $(E2_BUILD)/signoff/lock

# a derivative placed again from the platform that its hand-off delivers, which must give the same placed DEF
.PHONY: place-delivered handoff-faults
place-delivered:
	test -n "$(DERIVATIVE)" && test -d $(BUILD)/handoff/platform
	rm -rf $(BUILD)_delivered
	$(MAKE) --no-print-directory DERIVATIVE=$(DERIVATIVE) BUILD=$(BUILD)_delivered \
	    RELEASE_PLATFORM=$(abspath $(BUILD))/handoff/platform RELEASE_PLATFORM_MARGINS=$(STAGE_MARGINS) DELIVERED=1 place
	cmp $(BUILD)_delivered/layout/placed.def $(BUILD)/layout/placed.def
	echo "placed DEF from the delivered platform: equal to the derivative's, $$(sha256sum < $(BUILD)/layout/placed.def | cut -c1-16)"

e2-place-delivered:
	$(E2_MAKE) place-delivered

# the hand-off checks, each on a planted fault, must fail
HANDOFF_FAULTS = gds lef sdc netlist instances spef lib platform provenance

handoff-faults:
	for fault in $(HANDOFF_FAULTS); do \
	    if $(MAKE) --no-print-directory handoff-bad-$$fault > $(BUILD)/handoff/work/bad_$$fault.log 2>&1; then \
	        echo "FAIL handoff-bad-$$fault passed on its planted fault"; exit 1; \
	    elif ! grep -q FAIL $(BUILD)/handoff/work/bad_$$fault.log; then \
	        echo "FAIL handoff-bad-$$fault stopped without naming a fault: $$(tail -1 $(BUILD)/handoff/work/bad_$$fault.log)"; exit 1; \
	    else \
	        echo "PASS handoff-bad-$$fault failed, as it must: $$(grep -m1 FAIL $(BUILD)/handoff/work/bad_$$fault.log)"; \
	    fi; \
	done

.PHONY: e2-handoff-faults
e2-handoff-faults:
	$(E2_MAKE) handoff-faults

# hand-off views under the derivative's own name, after its make signoff
.PHONY: e2-handoff e2-place-delivered e2-integration-timing e2-equivalence-points

# the correlator's compare points of the derivative's synthesised netlist
e2-equivalence-points:
	$(E2_MAKE) equivalence-points

e2-handoff:
	$(E2_MAKE) handoff

e2-integration-timing:
	$(E2_MAKE) integration-timing

# the compact derivative, in a build folder of its own: make dense-TARGET runs a flow or project target there
# (dense-place, dense-global-route, dense-check-floorplan, dense-region-area, dense-early ...)
DENSE_BUILD = $(BUILD)/e2_dense
DENSE_MAKE = $(MAKE) --no-print-directory DERIVATIVE=e2_dense BUILD=$(DENSE_BUILD) \
    RELEASE_PLATFORM=$(firstword $(wildcard $(abspath $(BUILD))/handoff/platform))

.PHONY: signoff-scppm_channel_e2_dense
signoff-scppm_channel_e2_dense:
	$(DENSE_MAKE) signoff-design

dense-%:
	$(DENSE_MAKE) $*

# the counter-clear ECO of the compact derivative, in a build folder of its own, on the compact derivative's final database as
# make dense-final rebuilds it: make eco1-TARGET runs a flow or project target there (eco1-eco-source, eco1-synth,
# eco1-functional-eco ...)
ECO1_BUILD = $(BUILD)/e2_dense_eco1
ECO1_MAKE = $(MAKE) --no-print-directory DERIVATIVE=e2_dense_eco1 BUILD=$(ECO1_BUILD) \
    RELEASE_PLATFORM=$(firstword $(wildcard $(abspath $(BUILD))/handoff/platform)) ECO_START_BUILD=$(abspath $(DENSE_BUILD))

.PHONY: signoff-scppm_channel_e2_dense_eco1
# The compact derivative's final round runs again whenever make final is called, and its GDS merge then writes a
# GDS with a new hash, which its sign-off did not read; so the ECO builds the compact derivative's final database only where
# none is built yet (the ECO stage checks its DEF hash in either case).
signoff-scppm_channel_e2_dense_eco1:
	test -f $(DENSE_BUILD)/layout/final.def || $(DENSE_MAKE) final
	$(ECO1_MAKE) signoff-design

eco1-%:
	$(ECO1_MAKE) $*

# the unit, deadline and counter-clear benches on the ECO's patched sources, run in its build folder
ECO1_CLEAR_COUNTERS = tags markers_found markers_missed lock_losses periods overruns decoded truncated dropped decode_last \
    decode_max frames crc_errors placeholders
.PHONY: unit-eco1 eco1-deadline-bench counter-clear-bench
unit-eco1: eco-source
	RTL_DIR=$(BUILD)/source/rtl bash scripts/run_unit.sh $(BUILD)
	RTL_DIR=$(BUILD)/source/rtl UNIT_ENGINES=2 bash scripts/run_unit.sh $(BUILD)

eco1-deadline-bench: eco-source
	RTL_DIR=$(BUILD)/source/rtl bash scripts/run_e2_bench.sh $(BUILD)

# The survivors of the ECO's mutant draw that the two-engine derivative's tests answer, on the patched RTL in the
# ECO's build (make eco1-clear-mutant-catch, make eco1-clear-mutant-proofs): every
# caught mutant of the two-engine table applied to a copy of the patched RTL must fail its run, and the tag
# counter's gate enable stuck open, on its patched line, is proved to change no output.
.PHONY: clear-mutant-catch clear-mutant-proofs
clear-mutant-catch: eco-source
	RTL_DIR=$(BUILD)/source/rtl bash tests/e2/mutant_catch.sh tests/cases/mutants_e2/catch.tsv $(BUILD)/mutant_catch

clear-mutant-proofs: eco-source
	$(MUTANT_PROOFS_RUN) tests/equivalence/mutants/proofs_eco1.json $(BUILD)/mutant_proofs/proved

# the patch applied to a copy, and the ECO's lock, design description and benches (its design's bench with the
# counter_clear run, and the extra bench's interval runs) on the patched sources, as CI runs them
.PHONY: eco1-signoff-bench
eco1-signoff-bench:
	$(ECO1_MAKE) eco-source
	signoff run signoff/scppm_channel_e2_dense_eco1.toml --only lock,design,bench --out $(ECO1_BUILD)/signoff/bench

# The ECO rebuilt from the platform that its hand-off delivers, on the same start database, must give the same final
# DEF; then its views against the compact derivative's, and a planted change in a copy that the compare must find.
ECO1_EQUAL_VIEWS = lef-size lef-pins lib-pins netlist-ports
.PHONY: eco1-final-delivered eco1-view-compare eco1-view-compare-bad
eco1-final-delivered:
	test -d $(ECO1_BUILD)/handoff/platform
	rm -rf $(ECO1_BUILD)_delivered
	$(MAKE) --no-print-directory DERIVATIVE=e2_dense_eco1 BUILD=$(ECO1_BUILD)_delivered \
	    RELEASE_PLATFORM=$(abspath $(ECO1_BUILD))/handoff/platform \
	    RELEASE_PLATFORM_MARGINS=flow/e2_dense_eco1_stage_margins.txt DELIVERED=1 \
	    ECO_START_BUILD=$(abspath $(DENSE_BUILD)) functional-eco
	cmp $(ECO1_BUILD)_delivered/layout/final.def $(ECO1_BUILD)/layout/final.def
	echo "final DEF from the delivered platform: equal to the ECO's, $$(sha256sum < $(ECO1_BUILD)/layout/final.def | cut -c1-16)"

eco1-view-compare:
	$(PYTHON) scripts/handoff_view_compare.py $(DENSE_BUILD)/handoff $(ECO1_BUILD)/handoff scppm_channel_e2_dense \
	    --equal $(ECO1_EQUAL_VIEWS)

# The planted change widens the abstract's outline in a copy of the compact derivative's views; this target passes only when
# the compare fails and names the outline as changed, so a plant that misses cannot pass for a catch.
eco1-view-compare-bad:
	rm -rf $(ECO1_BUILD)/handoff_bad && mkdir -p $(ECO1_BUILD)/handoff_bad
	cp -r $(DENSE_BUILD)/handoff/. $(ECO1_BUILD)/handoff_bad/
	sed -i '0,/^ *SIZE /s/SIZE \([0-9]\)/SIZE 1\1/' $(ECO1_BUILD)/handoff_bad/scppm_channel_e2_dense.lef
	! $(PYTHON) scripts/handoff_view_compare.py $(DENSE_BUILD)/handoff $(ECO1_BUILD)/handoff_bad scppm_channel_e2_dense \
	    --equal $(ECO1_EQUAL_VIEWS) > $(ECO1_BUILD)/view_compare_bad.txt
	cat $(ECO1_BUILD)/view_compare_bad.txt
	grep -q '^FAIL lef-size: changed' $(ECO1_BUILD)/view_compare_bad.txt

ECO1_CLEAR_CASES = "+test=traffic" "+test=finish" "+test=in_decode" "+test=restart" "+test=read_order" \
    "+test=after_reset" "+test=iterations" \
    $(foreach counter,$(filter-out decode_last decode_max,$(ECO1_CLEAR_COUNTERS)),"+test=meet +counter=$(counter)") \
    $(foreach counter,$(ECO1_CLEAR_COUNTERS),"+test=intervals +counter=$(counter)")
counter-clear-bench: eco-source
	BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/run_bench.sh $(BUILD)/counter_clear $(BUILD)/source/rtl \
	    counter_clear_tb $(ECO1_CLEAR_CASES)

# the same 33 cases on the compact derivative's RTL, which ignores CLEAR: the check passes only when every case is built and
# fails
.PHONY: counter-clear-bench-released
counter-clear-bench-released: eco-source
	BENCH_DIR=$(BUILD)/source/tests/e2 bash tests/e2/run_bench.sh $(BUILD)/counter_clear_released rtl \
	    counter_clear_tb $(ECO1_CLEAR_CASES) > $(BUILD)/counter_clear_released.txt; \
	status=$$?; cat $(BUILD)/counter_clear_released.txt; \
	failed=$$(grep -c '^FAIL counter_clear_tb +test=' $(BUILD)/counter_clear_released.txt); \
	passed=$$(grep -c '^PASS' $(BUILD)/counter_clear_released.txt); \
	echo "on the compact derivative's RTL: $$failed of 33 cases fail, $$passed pass (bench exit $$status)"; \
	test $$status -eq 1 && test $$failed -eq 33 && test $$passed -eq 0

# the spare-cell design and the metal-only ECO, each in a build folder of its own: make eco2-TARGET and eco3-TARGET
ECO2_BUILD = $(BUILD)/e2_dense_eco2
ECO2_MAKE = $(MAKE) --no-print-directory DERIVATIVE=e2_dense_eco2 BUILD=$(ECO2_BUILD) \
    RELEASE_PLATFORM=$(firstword $(wildcard $(abspath $(BUILD))/handoff/platform)) ECO_START_BUILD=$(abspath $(ECO1_BUILD))
ECO3_BUILD = $(BUILD)/e2_dense_eco3
ECO3_MAKE = $(MAKE) --no-print-directory DERIVATIVE=e2_dense_eco3 BUILD=$(ECO3_BUILD) \
    RELEASE_PLATFORM=$(firstword $(wildcard $(abspath $(BUILD))/handoff/platform)) ECO_START_BUILD=$(abspath $(ECO2_BUILD))

.PHONY: signoff-scppm_channel_e2_dense_eco2 check-spares check-spares-bad scan-shift-untied-spare check-placement-spares-kept
signoff-scppm_channel_e2_dense_eco2:
	test -f $(DENSE_BUILD)/layout/final.def || $(DENSE_MAKE) final
	test -f $(ECO1_BUILD)/layout/final.def || $(ECO1_MAKE) final
	$(ECO2_MAKE) signoff-design

eco2-%:
	$(ECO2_MAKE) $*

# the spares' mix, ties and distance rule on the final layout
check-spares:
	$(PYTHON) scripts/check_spares.py $(BUILD)/layout/final.def --platform $(BUILD)/platform

# every spare flop moved to the die's origin in memory: the check must fail on the distance rule
check-spares-bad:
	! $(PYTHON) scripts/check_spares.py $(BUILD)/layout/final.def --platform $(BUILD)/platform --bad-input \
	    > $(BUILD)/check_spares_bad.txt
	tail -1 $(BUILD)/check_spares_bad.txt
	grep -q '^spares: FAIL, [0-9]* registers have no whole cluster' $(BUILD)/check_spares_bad.txt

# the placement check with the spare flops kept among the unclocked pins, which must fail
check-placement-spares-kept:
	! SPARES_LEFT_OUT=0 $(MAKE) --no-print-directory check-placement > $(BUILD)/check_placement_spares_kept.txt 2>&1
	grep -m1 'unclocked register/latch pins' $(BUILD)/check_placement_spares_kept.txt

# the shift's netlist check with one spare flop clocked in a copy, which must fail
scan-shift-untied-spare:
	$(MAKE) --no-print-directory scan-netlist SCAN_DATABASE=$(FINAL_ODB) SCAN_DIR=$(abspath $(BUILD))/scan_final
	! $(PYTHON) scripts/scan_shift_check.py $(abspath $(BUILD))/scan_final/scppm_channel_scan.v $(SCAN_ORDER) \
	    $(abspath $(BUILD))/scan_final --untie-spare-clock > $(BUILD)/scan_untied_spare.txt 2>&1
	cat $(BUILD)/scan_untied_spare.txt
	grep -q 'scan shift: FAIL' $(BUILD)/scan_untied_spare.txt

.PHONY: signoff-scppm_channel_e2_dense_eco3 scan-shift-start-order mask-compare mask-compare-bad
signoff-scppm_channel_e2_dense_eco3:
	test -f $(DENSE_BUILD)/layout/final.def || $(DENSE_MAKE) final
	test -f $(ECO1_BUILD)/layout/final.def || $(ECO1_MAKE) final
	test -f $(ECO2_BUILD)/layout/final.def || $(ECO2_MAKE) final
	$(ECO3_MAKE) signoff-design

eco3-%:
	$(ECO3_MAKE) $*

# both patch sets applied to a copy, and the metal-only design's lock, design description and benches, as CI runs them
.PHONY: eco3-signoff-bench
eco3-signoff-bench:
	$(ECO3_MAKE) eco-source
	signoff run signoff/scppm_channel_e2_dense_eco3.toml --only lock,design,bench --out $(ECO3_BUILD)/signoff/bench

# the metal-only design's netlist shifted with the start design's chain order, which lacks the used spare flop and
# must fail
scan-shift-start-order:
	$(MAKE) --no-print-directory scan-netlist SCAN_DATABASE=$(FINAL_ODB) SCAN_DIR=$(abspath $(BUILD))/scan_final
	! $(PYTHON) scripts/scan_shift_check.py $(abspath $(BUILD))/scan_final/scppm_channel_scan.v \
	    $(BUILD)/layout/start/scan_order.txt $(abspath $(BUILD))/scan_final > $(BUILD)/scan_start_order.txt 2>&1
	cat $(BUILD)/scan_start_order.txt
	grep -q 'scan shift: FAIL' $(BUILD)/scan_start_order.txt

# The masks that changed from the start design's GDS to the final one; only Metal1 to Metal3 with Via1 and Via2 may.
MASKS_ALLOWED = Metal1 Via1 Metal2 Via2 Metal3
MASK_START_GDS ?= $(BUILD)/layout/start/final.gds
MASK_REPORT ?= $(BUILD)/layout/masks.txt
mask-compare:
	$$PYTHON_EXE scripts/mask_compare.py $(MASK_START_GDS) $(BUILD)/layout/final.gds \
	    --report $(MASK_REPORT)
	masks=$$(sed -n 's/^masks changed: [0-9]* (\(.*\))$$/\1/p' $(MASK_REPORT) | tr -d ','); \
	test -n "$$masks"; \
	for mask in $$masks; do \
	    case " $(MASKS_ALLOWED) " in *" $$mask "*) ;; *) echo "FAIL mask $$mask changed"; exit 1;; esac; \
	done; \
	echo "PASS masks changed: $$masks"

# the same compare from the counter-clear ECO's GDS, before the spares, which must fail on the base layers
mask-compare-bad:
	! $(MAKE) --no-print-directory mask-compare BUILD=$(BUILD) \
	    MASK_START_GDS=$(ECO_START_BUILD)/layout/start/final.gds MASK_REPORT=$(BUILD)/masks_bad.txt \
	    > $(BUILD)/mask_compare_bad.txt 2>&1
	grep '^FAIL mask' $(BUILD)/mask_compare_bad.txt

# A layout ECO rebuilt from the platform that its hand-off delivers, on the same start database, must give the same
# final DEF (make eco2-final-delivered, eco3-final-delivered); then its views against those of the design that it
# starts from (make eco2-view-compare, eco3-view-compare), and a planted change that the compare must find.
LAYOUT_ECO_EQUAL_VIEWS = lef-size lef-pins lib-pins netlist-ports
START_HANDOFF = $(ECO_START_BUILD)/handoff
.PHONY: final-delivered view-compare view-compare-bad
final-delivered:
	test -d $(BUILD)/handoff/platform
	rm -rf $(BUILD)_delivered
	$(MAKE) --no-print-directory DERIVATIVE=$(DERIVATIVE) BUILD=$(BUILD)_delivered \
	    RELEASE_PLATFORM=$(abspath $(BUILD))/handoff/platform RELEASE_PLATFORM_MARGINS=$(STAGE_MARGINS) DELIVERED=1 \
	    ECO_START_BUILD=$(ECO_START_BUILD) layout-eco
	cmp $(BUILD)_delivered/layout/final.def $(BUILD)/layout/final.def
	echo "final DEF from the delivered platform: equal to the ECO's, $$(sha256sum < $(BUILD)/layout/final.def | cut -c1-16)"

view-compare:
	$(PYTHON) scripts/handoff_view_compare.py $(START_HANDOFF) $(BUILD)/handoff scppm_channel_e2_dense \
	    --equal $(LAYOUT_ECO_EQUAL_VIEWS)

view-compare-bad:
	rm -rf $(BUILD)/handoff_bad && mkdir -p $(BUILD)/handoff_bad
	cp -r $(START_HANDOFF)/. $(BUILD)/handoff_bad/
	sed -i '0,/^ *SIZE /s/SIZE \([0-9]\)/SIZE 1\1/' $(BUILD)/handoff_bad/scppm_channel_e2_dense.lef
	! $(PYTHON) scripts/handoff_view_compare.py $(START_HANDOFF) $(BUILD)/handoff_bad scppm_channel_e2_dense \
	    --equal $(LAYOUT_ECO_EQUAL_VIEWS) > $(BUILD)/view_compare_bad.txt
	cat $(BUILD)/view_compare_bad.txt
	grep -q '^FAIL lef-size: changed' $(BUILD)/view_compare_bad.txt

-include flow.mk
-include scripts/rc.mk
-include tools/tools.mk
-include tools/rc.mk
-include tools/scan.mk
-include tools/equiv.mk
-include tools/handoff.mk
-include tools/equiv_points.mk
-include tests/e2/tests.mk
-include tests/e2/truncated_flag.mk
