# flow from RTL to the final views; make BUILD=DIR keeps a run out of build/
include tools/tools.mk

BUILD ?= build
PYTHON ?= python3
BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= rtl/scppm_pkg.sv $(filter-out rtl/scppm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_THREADS = 6
CELL_AREA ?=

# The released block has one engine and reads no define, so that its netlist stays release 1.0's.
# DERIVATIVE=e2 builds the two-engine derivative with the settings of flow/e2.mk (the top-level Makefile's e2-*
# targets run it in BUILD/e2).
DERIVATIVE ?=
ENGINES = 1
DESIGN_JSON = design.json
OUTLINE_MK = flow/outline.mk
OUTLINE_UTILISATION = 0.56
STAGE_MARGINS = flow/stage_margins.txt
REGION_BUDGET =
REGION_DEF = placed.def
REGION_BUDGET_REFERENCE =
RC_FIT =
LAYOUT_VARIANT_CONFIG =
ifneq ($(DERIVATIVE),)
include flow/$(DERIVATIVE).mk
endif
SYNTH_DEFINES = $(if $(filter-out 1,$(ENGINES)),SCPPM_ENGINES=$(ENGINES))

PLATFORM_DIR = $(BUILD_DIR)/platform
SYNTH_DIR = $(BUILD_DIR)/synth
LAYOUT_DIR = $(BUILD_DIR)/layout
RESULTS_DIR = $(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/base
REPORTS_DIR = $(LAYOUT_DIR)/reports/ihp-sg13g2/scppm_channel/base
LOG_DIR = $(LAYOUT_DIR)/logs/ihp-sg13g2/scppm_channel/base
ECO_RESULTS_DIR = $(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/eco
ECO_REPORTS_DIR = $(LAYOUT_DIR)/reports/ihp-sg13g2/scppm_channel/eco

# the stock flow with the synthesised netlist in place of its own synthesis
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_DIR=$(BUILD_DIR) WORK_HOME=$(LAYOUT_DIR) \
    PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(LAYOUT_ENGINE) NUM_CORES=$(FLOW_THREADS) \
    LAYOUT_VARIANT_CONFIG=$(LAYOUT_VARIANT_CONFIG) STAGE_MARGINS_FILE=$(abspath $(STAGE_MARGINS)) \
    -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

PLACE_STAGES = 2_1_floorplan 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing
STAGES = $(PLACE_STAGES) 4_1_cts 5_1_grt 5_2_route 6_report

.PHONY: outline-from-synthesis platform synth floorplan place cts route finish eco final views clock-report stages check-floorplan early picture path-classes release-platform-list global-route region-area region-budget gap-nets layout-map endpoint-slack

platform: $(PLATFORM_DIR)/config.mk

ifeq ($(PLATFORM_SOURCE),release)
# A derivative reads the platform that release 1.0 hands off: RELEASE_PLATFORM names a hand-off's platform folder
# (make handoff of the released block); without one, the files of the hand-off's list are taken from the platform
# generator. Either way every listed file must equal by content the one that release 1.0 handed off.
# Release 1.0's list leaves out the typical Liberty and the metal fill settings, which no step of its run read but
# the flow's make rules name as prerequisites. The derivative's hand-off delivers them, and they must then equal the
# generator's; where they are missing, as in release 1.0's, the generator's are taken. A derivative's platform
# carries its own stage margins, which RELEASE_PLATFORM_MARGINS names in place of release 1.0's. A derivative with
# a fit of its own (RC_FIT) takes that fit and the setRC.tcl written from it, and DELIVERED=1 checks them in a
# platform that its own hand-off delivered.
RELEASE_PLATFORM ?=
RELEASE_PLATFORM_MARGINS ?=
DELIVERED ?=
comma := ,
RELEASE_PLATFORM_ADDED = lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    fill.json

$(PLATFORM_DIR)/config.mk: platform/make_platform.tcl platform/release_1.0.sha256 $(RC_FIT)
	rm -rf $(PLATFORM_DIR) $(PLATFORM_DIR).generated
	tclsh platform/make_platform.tcl $(PLATFORM_DIR).generated $(RC_FIT)
	if [ -n "$(RELEASE_PLATFORM)" ]; then \
	    cp -r $(RELEASE_PLATFORM) $(PLATFORM_DIR); \
	else \
	    mkdir -p $(PLATFORM_DIR) && \
	    grep -v '^#' platform/release_1.0.sha256 | awk '{print $$2}' | grep -v -x -e rc_fit.tcl -e stage_margins.txt | \
	        (cd $(PLATFORM_DIR).generated && xargs cp --parents -t $(PLATFORM_DIR)) && \
	    cp platform/rc_fit.tcl $(PLATFORM_DIR)/rc_fit.tcl && cp flow/stage_margins.txt $(PLATFORM_DIR)/stage_margins.txt; \
	fi
	cd $(PLATFORM_DIR).generated && for file in $(RELEASE_PLATFORM_ADDED); do \
	    if [ -f $(PLATFORM_DIR)/$$file ]; then \
	        cmp $$file $(PLATFORM_DIR)/$$file && echo "platform: $$file as delivered, equal to the generator's" || exit 1; \
	    else \
	        cp --parents -t $(PLATFORM_DIR) $$file && echo "platform: $$file from the generator"; \
	    fi; \
	done
	$(if $(RC_FIT),cp $(RC_FIT) $(PLATFORM_DIR).generated/rc_fit.tcl && \
	cd $(PLATFORM_DIR).generated && for file in rc_fit.tcl setRC.tcl; do \
	    $(if $(DELIVERED),cmp $$file $(PLATFORM_DIR)/$$file && echo "platform: $$file as delivered$(comma) from $(RC_FIT)" || exit 1; , \
	    cp $$file $(PLATFORM_DIR)/$$file && echo "platform: $$file from $(RC_FIT)";) \
	done)
	rm -rf $(PLATFORM_DIR).generated
	cd $(PLATFORM_DIR) && grep -v '^#' $(CURDIR)/platform/release_1.0.sha256 | \
	    $(if $(RC_FIT),grep -v -e ' rc_fit.tcl$$' -e ' setRC.tcl$$' |) \
	    $(if $(RELEASE_PLATFORM_MARGINS),grep -v ' stage_margins.txt$$' |) sha256sum --check --strict --quiet
	$(if $(RELEASE_PLATFORM_MARGINS),cmp $(PLATFORM_DIR)/stage_margins.txt $(RELEASE_PLATFORM_MARGINS))
	test "$$(cd $(PLATFORM_DIR) && find . -type f | sed 's|^\./||' | sort)" = \
	    "$$( { grep -v '^#' platform/release_1.0.sha256 | awk '{print $$2}'; echo $(RELEASE_PLATFORM_ADDED) | tr ' ' '\n'; } | sort)"
	echo "platform: every file of release 1.0's hand-off, equal by content, and the three files above"
else
$(PLATFORM_DIR)/config.mk: platform/make_platform.tcl
	tclsh platform/make_platform.tcl $(PLATFORM_DIR)
endif

synth: $(SYNTH_DIR)/scppm_channel.v

$(SYNTH_DIR)/scppm_channel.v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(PLATFORM_DIR)/config.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_DEFINES="$(SYNTH_DEFINES)" $(RUN_SYNTHESIS) $(SYNTH_DIR) $(PLATFORM_DIR) constraints/scppm_channel_func.sdc \
	    $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	echo "engines $(ENGINES), defines: $(or $(SYNTH_DEFINES),none)" > $(SYNTH_DIR)/engines.txt
	cat $(SYNTH_DIR)/summary.txt

# the outline was frozen with the RTL, from the synthesised area of the frozen RTL; outline-from-synthesis sizes it anew
$(LAYOUT_DIR)/outline.mk: $(OUTLINE_MK)
	mkdir -p $(LAYOUT_DIR)
	cp $< $@

outline-from-synthesis: $(SYNTH_DIR)/scppm_channel.v flow/outline.tcl
	mkdir -p $(LAYOUT_DIR)
	tclsh flow/outline.tcl $(SYNTH_DIR)/summary.txt $(LAYOUT_DIR)/outline_from_synthesis.mk $(OUTLINE_UTILISATION) \
	    $(CELL_AREA)
	cat $(LAYOUT_DIR)/outline_from_synthesis.mk

$(RESULTS_DIR)/1_2_yosys.v: $(SYNTH_DIR)/scppm_channel.v
	mkdir -p $(RESULTS_DIR)
	cp $< $@

$(RESULTS_DIR)/1_2_yosys.sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(RESULTS_DIR)
	echo "source $(CURDIR)/constraints/scppm_channel_func.sdc" > $@

floorplan: $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(LAYOUT_DIR)/outline.mk
	$(LAYOUT_FLOW) $(RESULTS_DIR)/2_floorplan.odb

place: floorplan
	$(LAYOUT_FLOW) $(RESULTS_DIR)/3_6_place_repair_timing.odb
	cat $(foreach stage,$(PLACE_STAGES),$(REPORTS_DIR)/stage_slack_$(stage).txt) > $(LAYOUT_DIR)/stage_slack.txt
	cp $(RESULTS_DIR)/3_6_place_repair_timing.def $(LAYOUT_DIR)/placed.def
	cat $(LAYOUT_DIR)/stage_slack.txt

# the tree starts from the setup-repaired placement, which the stock flow would skip
cts: place
	test $(RESULTS_DIR)/3_place.odb -nt $(RESULTS_DIR)/3_6_place_repair_timing.odb || \
	    cp $(RESULTS_DIR)/3_6_place_repair_timing.odb $(RESULTS_DIR)/3_place.odb
	$(LAYOUT_FLOW) $(RESULTS_DIR)/4_cts.odb
	$(MAKE) --no-print-directory -f flow.mk stages

global-route: cts
	$(LAYOUT_FLOW) $(RESULTS_DIR)/5_1_grt.odb
	$(MAKE) --no-print-directory -f flow.mk stages

route: cts
	$(LAYOUT_FLOW) $(RESULTS_DIR)/5_route.odb
	$(MAKE) --no-print-directory -f flow.mk stages

finish: route
	$(LAYOUT_FLOW) $(LOG_DIR)/6_report.log $(RESULTS_DIR)/6_1_fill.sdc $(RESULTS_DIR)/6_final.gds
	$(MAKE) --no-print-directory -f flow.mk views FINAL_DIR=$(RESULTS_DIR)
	$(MAKE) --no-print-directory -f flow.mk stages

# final views for sign-off, from the flow or from the ECO
FINAL_DIR ?= $(RESULTS_DIR)

FINAL_STAGE ?= eco

final: $(FINAL_STAGE)

views:
	cp $(FINAL_DIR)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(FINAL_DIR)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(FINAL_DIR)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(FINAL_DIR)/6_1_fill.sdc $(LAYOUT_DIR)/final.sdc
	cp $(FINAL_DIR)/6_final_extracted.spef $(LAYOUT_DIR)/final.spef
	cp $(FINAL_DIR)/6_final_extracted_slow.spef $(LAYOUT_DIR)/final_slow.spef
	cp $(FINAL_DIR)/6_final_extracted_fast.spef $(LAYOUT_DIR)/final_fast.spef

# scripted ECO on the routed database, in a flow variant of its own
# ECO_PARASITICS=DIR takes the SPEF files of a sign-off run in place of the flow's extraction, and
# ECO_SOURCE_DIR=$(ECO_RESULTS_DIR) starts a further round from the last one
ECO_PARASITICS ?=
ECO_SOURCE_DIR ?= $(RESULTS_DIR)
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco ECO_SOURCE=$(ECO_SOURCE_DIR)/6_final.odb ECO_SOURCE_SDC=$(ECO_SOURCE_DIR)/6_1_fill.sdc \
    ECO_PARASITICS=$(ECO_PARASITICS)

eco: finish
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ECO_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory -f flow.mk views FINAL_DIR=$(ECO_RESULTS_DIR)
	$(MAKE) --no-print-directory -f flow.mk stages

stages:
	for file in $(foreach stage,$(STAGES),$(REPORTS_DIR)/stage_slack_$(stage).txt) $(ECO_REPORTS_DIR)/stage_slack_6_eco.txt; do \
	    if [ -f $$file ]; then cat $$file; fi; \
	done > $(LAYOUT_DIR)/stage_slack.txt
	cat $(LAYOUT_DIR)/stage_slack.txt

# the final layout is the ECO round's, in its own flow variant
CLOCK_REPORT_ODB ?= ../eco/6_final.odb
CLOCK_REPORT_SDC ?= ../eco/6_1_fill.sdc

clock-report:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	    CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC) \
	    CLOCK_REPORT_FILE=$(LAYOUT_DIR)/clock_report.txt

# worst paths through a functional ECO's added cells, or the spares that a metal change used (ECO_PATHS_CELLS), on
# its final database and extraction
ECO_PATHS_CELLS ?=
eco-paths:
	cp $(ECO_PATHS_SPEF) $(LAYOUT_DIR)/eco_paths.spef
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/eco_paths.tcl RUN_LOG_NAME_STEM=eco_paths \
	    ECO_PATHS_ODB=$(PATH_CLASSES_ODB) ECO_PATHS_SDC=$(PATH_CLASSES_SDC) ECO_PATHS_SPEF=$(LAYOUT_DIR)/eco_paths.spef \
	    ECO_PATHS_FILE=$(LAYOUT_DIR)/eco_paths.txt ECO_PATHS_CELLS=$(ECO_PATHS_CELLS)
	cat $(LAYOUT_DIR)/eco_paths.txt

# every endpoint's worst setup and hold slack after the tree, on placement estimates, for the hold losses
ENDPOINT_ODB ?= 4_cts.odb
ENDPOINT_SDC ?= 4_cts.sdc

endpoint-slack:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/endpoint_slack_stage.tcl RUN_LOG_NAME_STEM=endpoint_slack \
	    ENDPOINT_ODB=$(ENDPOINT_ODB) ENDPOINT_SDC=$(ENDPOINT_SDC) ENDPOINT_FILE=$(REPORTS_DIR)/endpoint_slack_4_cts.tsv

# worst setup paths by class, and the SRAM read-data nets, of the placed block
PATH_CLASSES_ODB ?= 3_6_place_repair_timing.odb
PATH_CLASSES_SDC ?= 3_place.sdc
READ_NET_LIMIT_UM ?= 150

path-classes:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes \
	    PATH_CLASSES_ODB=$(PATH_CLASSES_ODB) PATH_CLASSES_SDC=$(PATH_CLASSES_SDC) \
	    PATH_CLASSES_FILE=$(LAYOUT_DIR)/path_classes.txt READ_NET_LIMIT_UM=$(READ_NET_LIMIT_UM)
	cat $(LAYOUT_DIR)/path_classes.txt
	! grep -q "^read data " $(LAYOUT_DIR)/path_classes.txt

# placed cell area by unit and region, against a derivative's budget
region-area:
	test -n "$(REGION_BUDGET)"
	$(PYTHON) scripts/region_area.py $(LAYOUT_DIR)/$(REGION_DEF) --platform $(PLATFORM_DIR) --budget $(REGION_BUDGET)

# cell density and global-route demand maps of the block after the tree
layout-map:
	$(PYTHON) scripts/layout_map.py $(RESULTS_DIR)/4_1_cts.def $(RESULTS_DIR)/route.guide --platform $(PLATFORM_DIR) \
	    --png $(LAYOUT_DIR)/map.png

# a derivative's region budget from the final units of an earlier layout and this build's floorplan
region-budget:
	test -n "$(REGION_BUDGET_REFERENCE)"
	$(PYTHON) scripts/region_budget.py $(REGION_BUDGET_REFERENCE) $(RESULTS_DIR)/2_floorplan.def --platform $(PLATFORM_DIR) \
	    --label "$(REGION_BUDGET_LABEL)" --output $(REGION_BUDGET)

# nets through the column gap at global route, and those of the placed netlist that must cross the lower stack
gap-nets:
	$(PYTHON) scripts/gap_nets.py $(RESULTS_DIR)/route.guide $(LAYOUT_DIR)/placed.def --platform $(PLATFORM_DIR)

FLOORPLAN_CHECK_DEF ?= $(LAYOUT_DIR)/placed.def
FLOORPLAN_REFERENCE_DEF ?= $(RESULTS_DIR)/2_floorplan.def

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --floorplan-def $(FLOORPLAN_REFERENCE_DEF) \
	    --platform $(PLATFORM_DIR) --config flow/config.mk --utilisation $(OUTLINE_UTILISATION)

early:
	signoff run signoff/scppm_channel.toml --early $(LAYOUT_DIR)/placed.def

PICTURE_DEF ?= $(LAYOUT_DIR)/placed.def

picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) \
	    PICTURE_PNG=$(basename $(PICTURE_DEF)).png openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# the content list of release 1.0's hand-off platform, which a derivative's platform must equal; written once from
# the platform folder of release 1.0's make handoff: make release-platform-list HANDOFF_PLATFORM=DIR
HANDOFF_PLATFORM ?= $(BUILD_DIR)/handoff/platform

release-platform-list:
	{ echo "# generated by make release-platform-list from the platform folder of release 1.0's make handoff"; \
	  echo "# (commit 0ffedd2, run 18): one line a file, sha256sum's format"; \
	  cd $(HANDOFF_PLATFORM) && find . -type f | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum; \
	} > platform/release_1.0.sha256

# A functional ECO (FINAL_STAGE = functional-eco, flow/e2_dense_eco1.mk): the sources copied and patched with
# ECO_PATCHES, the patched RTL synthesised with the start design's settings, and the layout made by
# FUNCTIONAL_ECO_SCRIPT on the start build's final database, whose DEF must still have its released hash.
ECO_PATCHES ?=
ECO_SOURCE_DIR_PATCHED = $(BUILD_DIR)/source
ECO1_VARIANT = eco1
ECO1_RESULTS_DIR = $(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/$(ECO1_VARIANT)
ECO1_REPORTS_DIR = $(LAYOUT_DIR)/reports/ihp-sg13g2/scppm_channel/$(ECO1_VARIANT)
ECO1_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO1_VARIANT)

.PHONY: eco-source functional-eco functional-eco-start functional-eco-stage

ifneq ($(ECO_PATCHES),)
$(ECO_SOURCE_DIR_PATCHED)/applied: $(ECO_PATCHES) $(shell find $(ECO_SOURCE_TREES) -type f 2>/dev/null)
	rm -rf $(ECO_SOURCE_DIR_PATCHED)
	mkdir -p $(ECO_SOURCE_DIR_PATCHED)
	cp -r $(ECO_SOURCE_TREES) $(ECO_SOURCE_DIR_PATCHED)
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE_DIR_PATCHED) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	    echo "applied $$patch"; \
	done
	touch $@

$(RTL_FILES): $(ECO_SOURCE_DIR_PATCHED)/applied
	@test -f $@

eco-source: $(ECO_SOURCE_DIR_PATCHED)/applied
endif

# the start design's final database, as make rebuilt it, copied in once its DEF hash is checked
functional-eco-start:
	test -n "$(ECO_START_BUILD)" && test -f $(ECO_START_BUILD)/layout/final.def
	hash=$$(sha256sum < $(ECO_START_BUILD)/layout/final.def | cut -c1-16); \
	if [ "$$hash" != "$(ECO_START_DEF_HASH)" ]; then \
	    echo "FAIL start database: final DEF $$hash, not the expected $(ECO_START_DEF_HASH)"; exit 1; \
	fi; \
	echo "start database: final DEF $$hash, the expected one"
	rm -rf $(ECO1_RESULTS_DIR) $(ECO1_REPORTS_DIR) $(LAYOUT_DIR)/start
	mkdir -p $(ECO1_RESULTS_DIR) $(ECO1_REPORTS_DIR) $(LAYOUT_DIR)/start $(RESULTS_DIR)
	cp $(ECO_START_BUILD)/layout/results/ihp-sg13g2/scppm_channel/eco/6_final.odb $(ECO1_RESULTS_DIR)/6_start.odb
	cp $(ECO_START_BUILD)/layout/results/ihp-sg13g2/scppm_channel/eco/6_1_fill.sdc $(ECO1_RESULTS_DIR)/6_start.sdc
	cp $(ECO_START_BUILD)/layout/results/ihp-sg13g2/scppm_channel/base/scan_order.txt $(LAYOUT_DIR)/start/scan_order.txt
	cp $(ECO_START_BUILD)/layout/final.def $(ECO_START_BUILD)/layout/final.v $(ECO_START_BUILD)/layout/stage_slack.txt \
	    $(ECO_START_BUILD)/layout/placed.def $(LAYOUT_DIR)/start/
	cp $(ECO_START_BUILD)/layout/results/ihp-sg13g2/scppm_channel/base/2_floorplan.def $(LAYOUT_DIR)/start/

# the ECO stage, then the flow's final report and GDS merge in the ECO's own flow variant
functional-eco-stage: $(SYNTH_DIR)/scppm_channel.v $(PLATFORM_DIR)/config.mk $(LAYOUT_DIR)/outline.mk
	$(PYTHON) $(FUNCTIONAL_ECO_PATCH) $(LAYOUT_DIR)/start/final.v $(SYNTH_DIR)/scppm_channel.v \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --output $(ECO1_RESULTS_DIR)/patch.tcl \
	    --summary $(ECO1_REPORTS_DIR)/patch_cells.txt
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/$(FUNCTIONAL_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_$(ECO1_VARIANT) \
	    ECO1_START_DIR=$(LAYOUT_DIR)/start ECO1_PATCH_TCL=$(ECO1_RESULTS_DIR)/patch.tcl
	$(ECO1_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory -f flow.mk views FINAL_DIR=$(ECO1_RESULTS_DIR)
	cp $(ECO1_RESULTS_DIR)/scan_order.txt $(LAYOUT_DIR)/scan_order.txt
	cat $(LAYOUT_DIR)/start/stage_slack.txt $(ECO1_REPORTS_DIR)/stage_slack_6_$(ECO1_VARIANT)_grt.txt \
	    $(ECO1_REPORTS_DIR)/stage_slack_6_$(ECO1_VARIANT).txt > $(LAYOUT_DIR)/stage_slack.txt
	cat $(LAYOUT_DIR)/stage_slack.txt

functional-eco: $(SYNTH_DIR)/scppm_channel.v $(PLATFORM_DIR)/config.mk
	$(MAKE) --no-print-directory -f flow.mk functional-eco-start
	$(MAKE) --no-print-directory -f flow.mk functional-eco-stage

# Layout ECOs after release 1.3 (FINAL_STAGE = layout-eco, flow/e2_dense_eco2.mk and flow/e2_dense_eco3.mk):
# LAYOUT_ECO_SCRIPT on the final database of the start build's ECO variant (ECO_START_VARIANT), whose DEF must still
# have ECO_START_DEF_HASH, in a flow variant of its own (LAYOUT_ECO_VARIANT). With LAYOUT_ECO_HELD, the script
# writes the patched DEF and the nets it changed, only those are routed, in a scratch session with every other net
# held, and their wiring is spliced into the patched DEF, which the finishing script reads as the final database.
LAYOUT_ECO_VARIANT ?= eco2
ECO_START_VARIANT ?= eco1
LAYOUT_ECO_PREREQUISITES ?=
LAYOUT_ECO_ARGS ?=
LAYOUT_ECO_PLAN ?=
LAYOUT_ECO_STAGE = 6_$(LAYOUT_ECO_VARIANT)
LAYOUT_ECO_HELD ?=
LAYOUT_ECO_RESULTS_DIR = $(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/$(LAYOUT_ECO_VARIANT)
LAYOUT_ECO_REPORTS_DIR = $(LAYOUT_DIR)/reports/ihp-sg13g2/scppm_channel/$(LAYOUT_ECO_VARIANT)
LAYOUT_ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(LAYOUT_ECO_VARIANT)
ECO_START_RESULTS_DIR = $(ECO_START_BUILD)/layout/results/ihp-sg13g2/scppm_channel/$(ECO_START_VARIANT)

.PHONY: layout-eco layout-eco-start layout-eco-stage

layout-eco-start:
	test -n "$(ECO_START_BUILD)" && test -f $(ECO_START_BUILD)/layout/final.def
	hash=$$(sha256sum < $(ECO_START_BUILD)/layout/final.def | cut -c1-16); \
	if [ "$$hash" != "$(ECO_START_DEF_HASH)" ]; then \
	    echo "FAIL start database: final DEF $$hash, not the expected $(ECO_START_DEF_HASH)"; exit 1; \
	fi; \
	echo "start database: final DEF $$hash, as released"
	rm -rf $(LAYOUT_ECO_RESULTS_DIR) $(LAYOUT_ECO_REPORTS_DIR) $(LAYOUT_DIR)/start
	mkdir -p $(LAYOUT_ECO_RESULTS_DIR) $(LAYOUT_ECO_REPORTS_DIR) $(LAYOUT_DIR)/start $(RESULTS_DIR)
	cp $(ECO_START_RESULTS_DIR)/6_final.odb $(LAYOUT_ECO_RESULTS_DIR)/6_start.odb
	cp $(ECO_START_RESULTS_DIR)/6_1_fill.sdc $(LAYOUT_ECO_RESULTS_DIR)/6_start.sdc
	cp $(ECO_START_BUILD)/layout/final.def $(ECO_START_BUILD)/layout/final.v $(ECO_START_BUILD)/layout/final.gds \
	    $(ECO_START_BUILD)/layout/stage_slack.txt $(ECO_START_BUILD)/layout/scan_order.txt $(LAYOUT_DIR)/start/
	cp $(ECO_START_BUILD)/layout/start/placed.def $(ECO_START_BUILD)/layout/start/2_floorplan.def $(LAYOUT_DIR)/start/

layout-eco-stage: $(PLATFORM_DIR)/config.mk $(LAYOUT_DIR)/outline.mk $(LAYOUT_ECO_PREREQUISITES)
	$(LAYOUT_ECO_PLAN)
	$(LAYOUT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_$(LAYOUT_ECO_VARIANT) \
	    ECO_START_DIR=$(LAYOUT_DIR)/start $(LAYOUT_ECO_ARGS)
ifneq ($(LAYOUT_ECO_HELD),)
	$(LAYOUT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=$(LAYOUT_ECO_STAGE)_route \
	    METAL_ECO_PATCHED_DEF=$(LAYOUT_ECO_RESULTS_DIR)/$(LAYOUT_ECO_STAGE)_patched.def \
	    METAL_ECO_ROUTES=$(LAYOUT_ECO_RESULTS_DIR)/metal_routes.txt \
	    METAL_ECO_ROUTED_DEF=$(LAYOUT_ECO_RESULTS_DIR)/$(LAYOUT_ECO_STAGE)_routed.def \
	    METAL_ECO_DRC=$(LAYOUT_ECO_REPORTS_DIR)/$(LAYOUT_ECO_STAGE)_drc.rpt
	$(PYTHON) scripts/splice_routes.py $(LAYOUT_ECO_RESULTS_DIR)/$(LAYOUT_ECO_STAGE)_patched.def \
	    $(LAYOUT_ECO_RESULTS_DIR)/$(LAYOUT_ECO_STAGE)_routed.def $(LAYOUT_ECO_RESULTS_DIR)/metal_routes.txt \
	    --output $(LAYOUT_ECO_RESULTS_DIR)/$(LAYOUT_ECO_STAGE)_spliced.def
	$(LAYOUT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/layout_eco_finish.tcl RUN_LOG_NAME_STEM=$(LAYOUT_ECO_STAGE)_finish \
	    LAYOUT_ECO_STAGE=$(LAYOUT_ECO_STAGE)
endif
	$(LAYOUT_ECO_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory -f flow.mk views FINAL_DIR=$(LAYOUT_ECO_RESULTS_DIR)
	cp $(LAYOUT_ECO_RESULTS_DIR)/scan_order.txt $(LAYOUT_DIR)/scan_order.txt
	cat $(LAYOUT_DIR)/start/stage_slack.txt $(LAYOUT_ECO_REPORTS_DIR)/stage_slack_6_$(LAYOUT_ECO_VARIANT)_grt.txt \
	    $(LAYOUT_ECO_REPORTS_DIR)/stage_slack_6_$(LAYOUT_ECO_VARIANT).txt > $(LAYOUT_DIR)/stage_slack.txt
	cat $(LAYOUT_ECO_REPORTS_DIR)/6_$(LAYOUT_ECO_VARIANT)_changes.txt

layout-eco: $(PLATFORM_DIR)/config.mk $(LAYOUT_ECO_PREREQUISITES)
	$(MAKE) --no-print-directory -f flow.mk layout-eco-start
	$(MAKE) --no-print-directory -f flow.mk layout-eco-stage
