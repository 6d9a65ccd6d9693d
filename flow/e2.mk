# The two-engine derivative scppm_channel_e2: its build settings, read by flow.mk with DERIVATIVE=e2.
# The RTL top stays scppm_channel, which the locked bench instantiates; only the configuration and the build
# folder carry the derivative's name.
ENGINES = 2
OUTLINE_MK = flow/outline_e2.mk
SIGNOFF_CONFIG := signoff/scppm_channel_e2.toml
PLATFORM_SOURCE = release
LAYOUT_VARIANT_CONFIG = $(CURDIR)/flow/e2_layout.mk
HANDOFF_NAME = scppm_channel_e2
DESIGN_JSON = designs/scppm_channel_e2.json
STAGE_MARGINS = flow/e2_stage_margins.txt
REGION_BUDGET = flow/e2_region_budget.tsv

# the project's own checks of the derivative's final layout, run by its make signoff
SIGNOFF_OWN_CHECKS = unit-e2 e2-deadline-bench scan-shift-final reset-xcheck clock-report check-floorplan \
    check-placement path-classes region-area equivalence-final stage-margins rc-correlation
