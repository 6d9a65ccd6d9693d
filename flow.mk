# flow from RTL to placement; make BUILD=DIR keeps a run out of build/
include tools/tools.mk

BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= rtl/scppm_pkg.sv $(filter-out rtl/scppm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_THREADS = 6
CELL_AREA ?=

PLATFORM_DIR = $(BUILD_DIR)/platform
SYNTH_DIR = $(BUILD_DIR)/synth
LAYOUT_DIR = $(BUILD_DIR)/layout
RESULTS_DIR = $(LAYOUT_DIR)/results/ihp-sg13g2/scppm_channel/base
REPORTS_DIR = $(LAYOUT_DIR)/reports/ihp-sg13g2/scppm_channel/base

# the stock flow with the synthesised netlist in place of its own synthesis
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk BUILD_DIR=$(BUILD_DIR) WORK_HOME=$(LAYOUT_DIR) \
    PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(LAYOUT_ENGINE) NUM_CORES=$(FLOW_THREADS) \
    -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

PLACE_STAGES = 2_1_floorplan 2_floorplan 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

.PHONY: platform synth floorplan place check-floorplan early picture

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: platform/make_platform.tcl
	tclsh platform/make_platform.tcl $(PLATFORM_DIR)

synth: $(SYNTH_DIR)/scppm_channel.v

$(SYNTH_DIR)/scppm_channel.v: $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(PLATFORM_DIR)/config.mk
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTHESIS) $(SYNTH_DIR) $(PLATFORM_DIR) constraints/scppm_channel_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1
	cat $(SYNTH_DIR)/summary.txt

$(LAYOUT_DIR)/outline.mk: $(SYNTH_DIR)/scppm_channel.v flow/outline.tcl
	mkdir -p $(LAYOUT_DIR)
	tclsh flow/outline.tcl $(SYNTH_DIR)/summary.txt $@ $(CELL_AREA)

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

check-floorplan:
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --floorplan-def $(RESULTS_DIR)/2_floorplan.def \
	    --platform $(PLATFORM_DIR) --config flow/config.mk

early:
	signoff run signoff/scppm_channel.toml --early $(LAYOUT_DIR)/placed.def

PICTURE_DEF ?= $(LAYOUT_DIR)/placed.def

picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) \
	    PICTURE_PNG=$(basename $(PICTURE_DEF)).png openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
