# The counter-clear ECO of the compact derivative, scppm_channel_e2_dense_eco1: the compact derivative's settings,
# with its RTL and tests patched in a copy (eco/) and its layout made by the ECO stage on the compact derivative's
# final database, which make rebuilds in the compact derivative's build folder.
include flow/e2_dense.mk

SIGNOFF_CONFIG := signoff/scppm_channel_e2_dense_eco1.toml
DESIGN_JSON = designs/scppm_channel_e2_dense_eco1.json

# sources patched in a copy
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_TREES = rtl tb tests model
RTL_FILES := $(patsubst rtl/%,$(BUILD_DIR)/source/rtl/%,$(RTL_FILES))

# the layout: the functional ECO stage on the compact derivative's final database, checked by the hash of its DEF
FINAL_STAGE = functional-eco
ECO_START_BUILD ?= $(BUILD_DIR)/../e2_dense
ECO_START_DEF_HASH = c651eb237462ed2b
FUNCTIONAL_ECO_SCRIPT = flow/counter_clear_eco.tcl
FUNCTIONAL_ECO_PATCH = scripts/eco_counter_clear.py

# the project's checks of the ECO's final layout, run by its make signoff: each reads the ECO's own files
SIGNOFF_OWN_CHECKS = unit-eco1 eco1-deadline-bench counter-clear-bench counter-clear-bench-released \
    clear-mutant-catch clear-mutant-proofs equivalence-points scan-shift-final reset-xcheck clock-report \
    check-floorplan check-placement path-classes region-area equivalence-final stage-margins rc-correlation
ECO1_FINAL_DIR = $(BUILD_DIR)/layout/results/ihp-sg13g2/scppm_channel/eco1
FINAL_ODB = $(ECO1_FINAL_DIR)/6_final.odb
SCAN_ORDER = $(BUILD_DIR)/layout/scan_order.txt
CLOCK_REPORT_ODB = ../eco1/6_final.odb
CLOCK_REPORT_SDC = ../eco1/6_1_fill.sdc
PATH_CLASSES_ODB = ../eco1/6_final.odb
PATH_CLASSES_SDC = ../eco1/6_1_fill.sdc
ECO_PATHS_SPEF = $(ECO1_FINAL_DIR)/6_final_extracted.spef
FLOORPLAN_CHECK_DEF = $(BUILD_DIR)/layout/final.def
FLOORPLAN_REFERENCE_DEF = $(BUILD_DIR)/layout/start/2_floorplan.def
PLACEMENT_CHECK_DEF = $(BUILD_DIR)/layout/final.def
STAGE_MARGINS = flow/e2_dense_eco1_stage_margins.txt
STAGE_MARGINS_EXTRA = 6_eco1

# the correlation's estimate is the ECO's own incremental global route, written as a database of its own
RC_ESTIMATE_DB = $(ECO1_FINAL_DIR)/6_eco1_grt.odb
RC_ESTIMATE_STAGE = 6_eco1_grt

# the hand-off of the ECO's layout, under the compact derivative's macro name, with the platform files that release
# 1.2's flow read for the start database
HANDOFF_DATABASE = $(ECO1_FINAL_DIR)/6_final.odb
HANDOFF_START_LOGS = $(ECO_START_BUILD)/layout/logs
HANDOFF_BAD_PROVENANCE_DEF = $(BUILD_DIR)/layout/start/final.def
