# hand-off views of the final layout; include after flow.mk and tools/equiv.mk, whose folders it uses
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DATABASE ?= $(ECO_RESULTS_DIR)/6_final.odb
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff/scppm_channel
HANDOFF_THREADS = 3
HANDOFF_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib
HANDOFF_SIGNOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_SIGNOFF_CORNER_fast = fast_1p32V_m40C

# Sign-off times each corner on the kit's nominal extraction with the capacitance scaled through the SPEF's C_UNIT
# line, and the resistance left nominal.
HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_fast = 0.88

# Platform files that the run reads without naming them in a log: the flow's make include, the extraction rules,
# the GDS merge's technology file and the synthesis script's list of barred cells. The typical Liberty and the fill
# settings are read by no step, but the flow's make rules name them, so a next block's flow stops without them.
HANDOFF_PLATFORM_UNLOGGED = config.mk rcx_patterns.rules sg13g2.lyt cells/dont_use.txt \
    lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib fill.json

HANDOFF_SESSION = HANDOFF_DATABASE=$(HANDOFF_DATABASE) $(LAYOUT_ENGINE) -threads $(HANDOFF_THREADS) -exit

# one session a corner, so that no figure of one corner reaches the other's view
define handoff_corner
	sed '/^\*C_UNIT/s/.*/*C_UNIT $(HANDOFF_CAP_SCALE_$(1)) PF/' $(HANDOFF_WORK)/nominal.spef \
	    > $(HANDOFF_DIR)/scppm_channel_$(1).spef
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_DIR)/scppm_channel_$(1).spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/timing_model.sdc HANDOFF_LIBRARY=scppm_channel_$(1) \
	    HANDOFF_MODEL=$(HANDOFF_DIR)/scppm_channel_$(1).lib $(HANDOFF_SESSION) tools/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$(1).log 2>&1
	for mode in func shift; do \
	    HANDOFF_VIEW=block HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_DIR)/scppm_channel_$(1).spef \
	        HANDOFF_SDC=constraints/scppm_channel_$$mode.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/scppm_channel.v \
	        HANDOFF_OUTPUT=$(HANDOFF_WORK)/ports_block_$${mode}_$(1).tsv \
	        HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$${mode}_$(1).sdc HANDOFF_MODEL_NETLIST=$(HANDOFF_WORK)/model.v \
	        $(HANDOFF_SESSION) tools/handoff_ports.tcl > $(HANDOFF_WORK)/ports_block_$${mode}_$(1).log 2>&1 || exit 1; \
	    HANDOFF_VIEW=model HANDOFF_LIBS="$(word 1,$(HANDOFF_LIBS_$(1)))" HANDOFF_MODEL=$(HANDOFF_DIR)/scppm_channel_$(1).lib \
	        HANDOFF_OUTPUT=$(HANDOFF_WORK)/ports_model_$${mode}_$(1).tsv \
	        HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$${mode}_$(1).sdc HANDOFF_MODEL_NETLIST=$(HANDOFF_WORK)/model.v \
	        $(HANDOFF_SESSION) tools/handoff_ports.tcl > $(HANDOFF_WORK)/ports_model_$${mode}_$(1).log 2>&1 || exit 1; \
	done
endef

HANDOFF_TIMING_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,\
    $(mode):$(corner):$(HANDOFF_WORK)/ports_block_$(mode)_$(corner).tsv:$(HANDOFF_WORK)/ports_model_$(mode)_$(corner).tsv:$(HANDOFF_DIR)/scppm_channel_$(corner).lib))

.PHONY: handoff handoff-check

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

	cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/scppm_channel.gds
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/scppm_channel.v

# The layout engine's own extraction reads up to 2.5 times sign-off's capacitance on single nets, so the
# parasitics come from the open extractor that sign-off runs, on the same DEF and rules.
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SRAM=$(HANDOFF_SRAM) HANDOFF_DEF=$(LAYOUT_DIR)/final.def \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/nominal.spef openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit \
	    scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1

	HANDOFF_LEF=$(HANDOFF_DIR)/scppm_channel.lef $(HANDOFF_SESSION) tools/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1

# The written SDC names the slow library in its set_driving_cell lines, which a session of the fast corner cannot
# read. The model sweeps the slew at every input over its tables, so the lines change nothing in it and all go.
	grep -v '^set_driving_cell' $(LAYOUT_DIR)/final.sdc > $(HANDOFF_WORK)/timing_model.sdc
	$(call handoff_corner,slow)
	$(call handoff_corner,fast)

# each mode's constraints, with the reference registers of its budgets named
	for mode in func shift; do \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_SPEF=$(HANDOFF_DIR)/scppm_channel_slow.spef HANDOFF_SDC=constraints/scppm_channel_$$mode.sdc \
	        HANDOFF_OUTPUT=$(HANDOFF_DIR)/scppm_channel_$$mode.sdc $(HANDOFF_SESSION) scripts/handoff_sdc.tcl \
	        > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || exit 1; \
	done

# platform, fitted RC and stage margins, as the run read them
	python3 scripts/handoff_platform.py list $(PLATFORM_DIR) $(LAYOUT_DIR)/logs $(SYNTH_DIR) \
	    --unlogged $(HANDOFF_PLATFORM_UNLOGGED) > $(HANDOFF_WORK)/platform_read.txt
	mkdir -p $(HANDOFF_DIR)/platform
	cut -f1 $(HANDOFF_WORK)/platform_read.txt | (cd $(PLATFORM_DIR) && xargs cp --parents -t $(HANDOFF_DIR)/platform)
	cd $(PLATFORM_DIR) && cp --parents cells/clock.txt cells/delay.txt cells/fill.txt cells/tie.txt cells/antenna.txt $(HANDOFF_DIR)/platform
	cp platform/rc_fit.tcl $(HANDOFF_DIR)/platform/rc_fit.tcl
	cp flow/stage_margins.txt $(HANDOFF_DIR)/platform/stage_margins.txt

	{ \
	    echo "# file                         source"; \
	    echo "scppm_channel.gds              $(LAYOUT_DIR)/final.gds"; \
	    echo "scppm_channel.lef              write_abstract_lef -bloat_occupied_layers $(HANDOFF_DATABASE)"; \
	    echo "scppm_channel.v                $(LAYOUT_DIR)/final.v"; \
	    echo "scppm_channel_func.sdc         constraints/scppm_channel_func.sdc as the routed block reads it"; \
	    echo "scppm_channel_shift.sdc        constraints/scppm_channel_shift.sdc as the routed block reads it"; \
	    echo "scppm_channel_slow.spef        extraction of $(LAYOUT_DIR)/final.def, capacitance times $(HANDOFF_CAP_SCALE_slow)"; \
	    echo "scppm_channel_fast.spef        extraction of $(LAYOUT_DIR)/final.def, capacitance times $(HANDOFF_CAP_SCALE_fast)"; \
	    echo "scppm_channel_slow.lib         write_timing_model at the slow corner, scppm_channel_slow.spef, work/timing_model.sdc"; \
	    echo "scppm_channel_fast.lib         write_timing_model at the fast corner, scppm_channel_fast.spef, work/timing_model.sdc"; \
	    cut -f1 $(HANDOFF_WORK)/platform_read.txt | sed 's|^|platform/|; s|$$|    $(PLATFORM_DIR), read by the run|'; \
	    echo "platform/cells/clock.txt       $(PLATFORM_DIR), the CLOCK_CELLS of its config.mk"; \
	    echo "platform/cells/delay.txt       $(PLATFORM_DIR), the DELAY_CELLS of its config.mk"; \
	    echo "platform/cells/fill.txt        $(PLATFORM_DIR), the FILL_CELLS of its config.mk"; \
	    echo "platform/cells/tie.txt         $(PLATFORM_DIR), the TIEHI and TIELO cells of its config.mk"; \
	    echo "platform/cells/antenna.txt     $(PLATFORM_DIR), the diode that antenna repair places"; \
	    echo "platform/rc_fit.tcl            platform/rc_fit.tcl"; \
	    echo "platform/stage_margins.txt     flow/stage_margins.txt"; \
	} > $(HANDOFF_DIR)/manifest.txt

	$(MAKE) --no-print-directory handoff-check

# every check runs, and any failure fails the target
handoff-check:
	status=0; \
	tclsh tools/handoff_check.tcl $(HANDOFF_DIR) $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/scppm_channel.v flow/outline.mk \
	    > $(HANDOFF_WORK)/check_views.txt || status=1; \
	python3 scripts/handoff_timing_compare.py $(HANDOFF_TIMING_RUNS) > $(HANDOFF_WORK)/check_timing.txt || status=1; \
	for corner in slow fast; do \
	    case $$corner in slow) name=$(HANDOFF_SIGNOFF_CORNER_slow);; fast) name=$(HANDOFF_SIGNOFF_CORNER_fast);; esac; \
	    python3 scripts/handoff_spef_compare.py $(HANDOFF_DIR)/scppm_channel_$$corner.spef \
	        $(HANDOFF_SIGNOFF)/parasitics/$$name.spef || status=1; \
	done > $(HANDOFF_WORK)/check_spef.txt; \
	{ python3 scripts/handoff_provenance.py $(HANDOFF_SIGNOFF)/report.json $(EQUIV_DIR)/placed/out/report.json \
	      build/layout/final.def=$(LAYOUT_DIR)/final.def build/layout/final.gds=$(HANDOFF_DIR)/scppm_channel.gds || status=1; \
	  python3 scripts/handoff_netlist_compare.py $(HANDOFF_DIR)/scppm_channel.v $(EQUIV_DIR)/6_final.v \
	      $(HANDOFF_SIGNOFF)/layout/final.v || status=1; } > $(HANDOFF_WORK)/check_netlist.txt; \
	python3 scripts/handoff_platform.py check $(HANDOFF_DIR) $(PLATFORM_DIR) $(HANDOFF_WORK)/platform_read.txt \
	    --extra platform/rc_fit.tcl=platform/rc_fit.tcl platform/stage_margins.txt=flow/stage_margins.txt \
	    > $(HANDOFF_WORK)/check_platform.txt || status=1; \
	cat $(HANDOFF_WORK)/check_views.txt $(HANDOFF_WORK)/check_timing.txt $(HANDOFF_WORK)/check_spef.txt \
	    $(HANDOFF_WORK)/check_netlist.txt $(HANDOFF_WORK)/check_platform.txt; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL"; else echo "handoff: every view checked"; fi; \
	exit $$status
