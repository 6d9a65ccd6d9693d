# The compact two-engine derivative scppm_channel_e2_dense: release 1.1's derivative on the outline at 65%, read by
# flow.mk with DERIVATIVE=e2_dense. Function, RTL, engines and design description are those of flow/e2.mk.
include flow/e2.mk

OUTLINE_MK = flow/outline_e2_dense.mk
OUTLINE_UTILISATION = 0.65
SIGNOFF_CONFIG := signoff/scppm_channel_e2_dense.toml
LAYOUT_VARIANT_CONFIG = $(CURDIR)/flow/e2_dense_layout.mk
HANDOFF_NAME = scppm_channel_e2_dense
STAGE_MARGINS = flow/e2_dense_stage_margins.txt
REGION_BUDGET = flow/e2_dense_region_budget.tsv
REGION_DEF = final.def
REGION_BUDGET_REFERENCE = flow/e2_final_units.tsv
REGION_BUDGET_LABEL = run 23's final units (flow/e2_final_units.tsv) and the compact floorplan (make dense-region-budget)

# release 1.0's fit with Metal5's capacitance refitted on run 26 (chapter "Wire RC and stage margins", section
# Compact derivative)
RC_FIT = flow/e2_dense_rc_fit.tcl
