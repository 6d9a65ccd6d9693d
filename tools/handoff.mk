# hand-off views of the final layout; include after flow.mk, whose folders it uses
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DATABASE ?= $(ECO_RESULTS_DIR)/6_final.odb
HANDOFF_THREADS = 3
HANDOFF_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

# The flow extracts at nominal RC with the kit's single rules model. The corner views scale its capacitance by the
# factors that sign-off reads the slow and fast corners at, through the SPEF's C_UNIT line. Resistance stays nominal.
HANDOFF_SLOW_CAP_SCALE = 1.12
HANDOFF_FAST_CAP_SCALE = 0.88

HANDOFF_SESSION = HANDOFF_DATABASE=$(HANDOFF_DATABASE) $(LAYOUT_ENGINE) -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/scppm_channel.gds
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/scppm_channel.v
	cp $(LAYOUT_DIR)/final.sdc $(HANDOFF_DIR)/scppm_channel.sdc
	sed '/^\*C_UNIT/s/.*/*C_UNIT $(HANDOFF_SLOW_CAP_SCALE) PF/' $(LAYOUT_DIR)/final.spef > $(HANDOFF_DIR)/scppm_channel_slow.spef
	sed '/^\*C_UNIT/s/.*/*C_UNIT $(HANDOFF_FAST_CAP_SCALE) PF/' $(LAYOUT_DIR)/final.spef > $(HANDOFF_DIR)/scppm_channel_fast.spef

	HANDOFF_LEF=$(HANDOFF_DIR)/scppm_channel.lef $(HANDOFF_SESSION) tools/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1

# The written SDC names the slow library in its set_driving_cell lines, and the model would count that driver
# into every arc, so the models are written from a copy without them, one corner a session.
	grep -v '^set_driving_cell' $(LAYOUT_DIR)/final.sdc > $(HANDOFF_WORK)/timing_model.sdc
	HANDOFF_LIBS="$(HANDOFF_SLOW_LIBS)" HANDOFF_SPEF=$(HANDOFF_DIR)/scppm_channel_slow.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/timing_model.sdc HANDOFF_LIBRARY=scppm_channel_slow \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/scppm_channel_slow.lib $(HANDOFF_SESSION) tools/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_slow.log 2>&1
	HANDOFF_LIBS="$(HANDOFF_FAST_LIBS)" HANDOFF_SPEF=$(HANDOFF_DIR)/scppm_channel_fast.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/timing_model.sdc HANDOFF_LIBRARY=scppm_channel_fast \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/scppm_channel_fast.lib $(HANDOFF_SESSION) tools/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_fast.log 2>&1

# platform and margins
	cp -r $(PLATFORM_DIR) $(HANDOFF_DIR)/platform
	cp platform/rc_fit.tcl $(HANDOFF_DIR)/platform/rc_fit.tcl
	cp flow/stage_margins.txt $(HANDOFF_DIR)/stage_margins.txt

# manifest
	{ \
	    echo "# file                         source"; \
	    echo "scppm_channel.gds              $(LAYOUT_DIR)/final.gds"; \
	    echo "scppm_channel.lef              write_abstract_lef -bloat_occupied_layers on $(HANDOFF_DATABASE)"; \
	    echo "scppm_channel.v                $(LAYOUT_DIR)/final.v"; \
	    echo "scppm_channel.sdc              $(LAYOUT_DIR)/final.sdc"; \
	    echo "scppm_channel_slow.spef        $(LAYOUT_DIR)/final.spef, capacitance times $(HANDOFF_SLOW_CAP_SCALE)"; \
	    echo "scppm_channel_fast.spef        $(LAYOUT_DIR)/final.spef, capacitance times $(HANDOFF_FAST_CAP_SCALE)"; \
	    echo "scppm_channel_slow.lib         write_timing_model at the slow corner, scppm_channel_slow.spef, work/timing_model.sdc"; \
	    echo "scppm_channel_fast.lib         write_timing_model at the fast corner, scppm_channel_fast.spef, work/timing_model.sdc"; \
	    echo "platform/config.mk             $(PLATFORM_DIR), from platform/make_platform.tcl"; \
	    echo "platform/cells/clock.txt       $(PLATFORM_DIR), from platform/make_platform.tcl"; \
	    echo "platform/cells/delay.txt       $(PLATFORM_DIR), from platform/make_platform.tcl"; \
	    echo "platform/cells/dont_use.txt    $(PLATFORM_DIR), from platform/make_platform.tcl"; \
	    echo "platform/setRC.tcl             $(PLATFORM_DIR), from platform/make_platform.tcl and platform/rc_fit.tcl"; \
	    echo "platform/rc_fit.tcl            platform/rc_fit.tcl"; \
	    echo "stage_margins.txt              flow/stage_margins.txt"; \
	} > $(HANDOFF_DIR)/manifest.txt

# checks
	tclsh tools/handoff_check.tcl $(HANDOFF_DIR) $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/scppm_channel.v \
	    > $(HANDOFF_WORK)/check.txt; status=$$?; cat $(HANDOFF_WORK)/check.txt; exit $$status
