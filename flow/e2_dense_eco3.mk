# The metal-only ECO of the spare-cell design, scppm_channel_e2_dense_eco3 (release 1.4): release 1.3's sources with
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
ECO_START_BUILD ?= $(BUILD_DIR)/../e2_dense_eco2
ECO_START_DEF_HASH = 0aeb9d1ab4e8abae
LAYOUT_ECO_SCRIPT = flow/metal_eco.tcl
LAYOUT_ECO_PREREQUISITES = $(SYNTH_DIR)/scppm_channel.v
ECO3_FINAL_DIR = $(BUILD_DIR)/layout/results/ihp-sg13g2/scppm_channel/eco3
ECO3_REPORTS_DIR = $(BUILD_DIR)/layout/reports/ihp-sg13g2/scppm_channel/eco3
LAYOUT_ECO_ARGS = METAL_ECO_PATCH=$(CURDIR)/flow/truncated_flag_patch.tcl

# only the patch's nets are routed, on Metal1 to Metal3, with every other net held
LAYOUT_ECO_HELD = 1
