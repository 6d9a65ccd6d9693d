# The spare-cell design, scppm_channel_e2_dense_eco2: the counter-clear ECO's sources, netlist and benches (the
# counter-clear patches alone), and its final database with spare clusters added by the spare stage, which make
# rebuilds in the counter-clear ECO's build folder.
include flow/e2_dense_eco1.mk

SIGNOFF_CONFIG := signoff/scppm_channel_e2_dense_eco2.toml
DESIGN_JSON = designs/scppm_channel_e2_dense_eco2.json

# the layout: the spare stage on the counter-clear ECO's final database, checked by the hash of its DEF
FINAL_STAGE = layout-eco
LAYOUT_ECO_VARIANT = eco2
ECO_START_VARIANT = eco1
ECO_START_BUILD = $(BUILD_DIR)/../e2_dense_eco1
ECO_START_DEF_HASH = 9f58ed29ef14c69b
LAYOUT_ECO_SCRIPT = flow/spare_cells.tcl
LAYOUT_ECO_PREREQUISITES = $(SYNTH_DIR)/scppm_channel.v
LAYOUT_ECO_PLAN = $(PYTHON) scripts/spare_plan.py $(LAYOUT_DIR)/start/final.def --platform $(PLATFORM_DIR) \
    --output $(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/eco2/spare_plan.tcl \
    --summary $(LAYOUT_DIR)/reports/ihp-sg13g2/scppm_channel/eco2/6_eco2_plan.txt
LAYOUT_ECO_ARGS = SPARE_PLAN_TCL=$(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/eco2/spare_plan.tcl

# the project's checks of the final layout: the counter-clear ECO's, with the spares' distance rule
SIGNOFF_OWN_CHECKS = unit-eco1 eco1-deadline-bench counter-clear-bench counter-clear-bench-released \
    clear-mutant-catch clear-mutant-proofs equivalence-points scan-shift-final reset-xcheck clock-report \
    check-floorplan check-placement check-placement-spares-kept path-classes region-area check-spares check-spares-bad \
    scan-shift-untied-spare \
    equivalence-final stage-margins rc-correlation
ECO2_FINAL_DIR = $(BUILD_DIR)/layout/results/ihp-sg13g2/scppm_channel/eco2
FINAL_ODB = $(ECO2_FINAL_DIR)/6_final.odb
CLOCK_REPORT_ODB = ../eco2/6_final.odb
CLOCK_REPORT_SDC = ../eco2/6_1_fill.sdc
PATH_CLASSES_ODB = ../eco2/6_final.odb
PATH_CLASSES_SDC = ../eco2/6_1_fill.sdc
ECO_PATHS_SPEF = $(ECO2_FINAL_DIR)/6_final_extracted.spef
STAGE_MARGINS = flow/e2_dense_eco2_stage_margins.txt
STAGE_MARGINS_EXTRA = 6_eco1 6_eco2

# the correlation's estimate is the spare stage's own incremental global route
RC_ESTIMATE_DB = $(ECO2_FINAL_DIR)/6_eco2_grt.odb
RC_ESTIMATE_STAGE = 6_eco2_grt

# the hand-off under the compact derivative's macro name, with the platform files that the counter-clear ECO and
# the compact derivative's flow read for the start database
HANDOFF_DATABASE = $(ECO2_FINAL_DIR)/6_final.odb
HANDOFF_START_LOGS = $(ECO_START_BUILD)/layout/logs $(abspath $(ECO_START_BUILD)/../e2_dense)/layout/logs
HANDOFF_BAD_PROVENANCE_DEF = $(BUILD_DIR)/layout/start/final.def
