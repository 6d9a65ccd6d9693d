# The metal-only ECO of the spare-cell design, scppm_channel_e2_dense_eco3: the counter-clear ECO's sources with
# the counter-clear patches and then the metal-only patches of eco/metal_only/, which only this design reads; its
# layout is the spare-cell design's final database with a patch made of spare and existing cells.
include flow/e2_dense_eco1.mk

SIGNOFF_CONFIG := signoff/scppm_channel_e2_dense_eco3.toml
DESIGN_JSON = designs/scppm_channel_e2_dense_eco3.json

# the counter-clear patches first
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal_only/*.patch))

# the layout: the metal patch on the spare-cell design's final database, checked by the hash of its DEF
FINAL_STAGE = layout-eco
LAYOUT_ECO_VARIANT = eco3
ECO_START_VARIANT = eco2
ECO_START_BUILD = $(BUILD_DIR)/../e2_dense_eco2
ECO_START_DEF_HASH = cea04d39715135ea
LAYOUT_ECO_SCRIPT = flow/metal_eco.tcl
LAYOUT_ECO_PREREQUISITES = $(SYNTH_DIR)/scppm_channel.v
ECO3_FINAL_DIR = $(BUILD_DIR)/layout/results/ihp-sg13g2/scppm_channel/eco3
ECO3_REPORTS_DIR = $(BUILD_DIR)/layout/reports/ihp-sg13g2/scppm_channel/eco3
LAYOUT_ECO_ARGS = METAL_ECO_PATCH=$(CURDIR)/flow/truncated_flag_patch.tcl

# only the patch's nets are routed, on Metal1 to Metal3, with every other net held
LAYOUT_ECO_HELD = 1

# the project's checks of the final layout: the counter-clear ECO's, the flag's cases, its hand-made mutants and the proof of
# the one that no case can catch, the shift on the ECO's own chain order (and with the spare-cell design's, which
# must fail), and the masks that changed
SIGNOFF_OWN_CHECKS = truncated-flag-unit truncated-flag-deadline-bench counter-clear-bench counter-clear-bench-released \
    truncated-flag-bench truncated-flag-bench-released truncated-flag-mutant-catch truncated-flag-reset-proof \
    truncated-flag-reset-proof-bad equivalence-points scan-shift-final scan-shift-start-order \
    reset-xcheck clock-report check-floorplan check-placement path-classes region-area mask-compare mask-compare-bad \
    equivalence-final stage-margins rc-correlation
FINAL_ODB = $(ECO3_FINAL_DIR)/6_final.odb
CLOCK_REPORT_ODB = ../eco3/6_final.odb
CLOCK_REPORT_SDC = ../eco3/6_1_fill.sdc
PATH_CLASSES_ODB = ../eco3/6_final.odb
PATH_CLASSES_SDC = ../eco3/6_1_fill.sdc
ECO_PATHS_SPEF = $(ECO3_FINAL_DIR)/6_final_extracted.spef
STAGE_MARGINS = flow/e2_dense_eco3_stage_margins.txt
STAGE_MARGINS_EXTRA = 6_eco1 6_eco2 6_eco3

# the correlation's estimate is the global route of the patched netlist
RC_ESTIMATE_DB = $(ECO3_FINAL_DIR)/6_eco3_grt.odb
RC_ESTIMATE_STAGE = 6_eco3_grt

# the hand-off under the compact derivative's macro name, with the platform files that the earlier stages read
HANDOFF_DATABASE = $(ECO3_FINAL_DIR)/6_final.odb
HANDOFF_START_LOGS = $(ECO_START_BUILD)/layout/logs $(abspath $(ECO_START_BUILD)/../e2_dense_eco1)/layout/logs \
    $(abspath $(ECO_START_BUILD)/../e2_dense)/layout/logs
HANDOFF_BAD_PROVENANCE_DEF = $(BUILD_DIR)/layout/start/final.def
ECO_PATHS_CELLS = $(ECO3_FINAL_DIR)/spares_used.txt
