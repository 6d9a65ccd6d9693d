# The metal-only ECO of the spare-cell design, scppm_channel_e2_dense_eco3 (release 1.4): release 1.3's sources with
# the counter-clear patches and then the metal-only patches of eco/metal_only/, which only this design reads; its
# layout is the spare-cell design's final database with a patch made of spare and existing cells.
include flow/e2_dense_eco1.mk

SIGNOFF_CONFIG := signoff/scppm_channel_e2_dense_eco3.toml
DESIGN_JSON = designs/scppm_channel_e2_dense_eco3.json

# the counter-clear patches first
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/metal_only/*.patch))
