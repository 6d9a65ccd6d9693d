# The two-engine derivative scppm_channel_e2: its build settings, read by flow.mk with DERIVATIVE=e2.
# The RTL top stays scppm_channel, which the locked bench instantiates; only the configuration and the build
# folder carry the derivative's name.
ENGINES = 2
OUTLINE_MK = flow/outline_e2.mk
SIGNOFF_CONFIG := signoff/scppm_channel_e2.toml
PLATFORM_SOURCE = release
LAYOUT_VARIANT_CONFIG = $(CURDIR)/flow/e2_layout.mk
