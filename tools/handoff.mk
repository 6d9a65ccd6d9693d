# hand-off views of the final layout; include after flow.mk and tools/equiv.mk, whose folders it uses
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DATABASE ?= $(ECO_RESULTS_DIR)/6_final.odb
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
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

# The layout, the sign-off run and the equivalence check all know the design as the RTL top. A derivative hands off
# under its own name (HANDOFF_NAME), so that one library can hold both. Its views are first written under the RTL
# top's name into work/, as the released block's are, and then copied with the name changed where each view names
# the design.
HANDOFF_TOP = scppm_channel
HANDOFF_NAME ?= $(HANDOFF_TOP)
HANDOFF_RENAMED = $(filter-out $(HANDOFF_TOP),$(HANDOFF_NAME))
HANDOFF_PREFIX = $(HANDOFF_DIR)/$(HANDOFF_NAME)
HANDOFF_SOURCE = $(if $(HANDOFF_RENAMED),$(HANDOFF_WORK),$(HANDOFF_DIR))/$(HANDOFF_TOP)
HANDOFF_SPEF_READ = $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_SOURCE))
comma := ,
handoff_renamed = $(if $(HANDOFF_RENAMED),$(comma) $(1) $(HANDOFF_TOP) renamed $(HANDOFF_NAME))
handoff_copy = $(if $(HANDOFF_RENAMED),python3 scripts/handoff_rename.py $(1) $(2) $(3) $(HANDOFF_TOP) $(HANDOFF_NAME) \
    > $(HANDOFF_WORK)/rename_$(1).log,cp $(2) $(3))

# sign-off's record names the layout as its configuration does (build/layout/final.def)
handoff_signoff_file = $(shell sed -n 's/^$(1) *= *"\(.*\)" *$$/\1/p' $(SIGNOFF_CONFIG))

# Platform files that the run reads without naming them in a log: the flow's make include, the extraction rules,
# the GDS merge's technology file and the synthesis script's list of barred cells.
# The typical Liberty and the fill settings are read by no step, but the flow's make rules name them, so a next
# block's flow stops without them. Release 1.0's hand-off left them out, and the released block keeps its list, so
# only a derivative's platform carries them.
HANDOFF_PLATFORM_NAMED = $(if $(DERIVATIVE),lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib fill.json)
HANDOFF_PLATFORM_UNLOGGED = config.mk rcx_patterns.rules sg13g2.lyt cells/dont_use.txt $(HANDOFF_PLATFORM_NAMED)

# a functional ECO's layout is its start database with the ECO stage, so the platform that it delivers holds what
# the start build's flow read as well (HANDOFF_START_LOGS, that build's log folder)
HANDOFF_START_LOGS ?=

# the stage margins that the build was held to, and the fit it read
HANDOFF_STAGE_MARGINS = $(or $(STAGE_MARGINS),flow/stage_margins.txt)
HANDOFF_RC_FIT = $(or $(RC_FIT),platform/rc_fit.tcl)

HANDOFF_SESSION = HANDOFF_DATABASE=$(HANDOFF_DATABASE) $(LAYOUT_ENGINE) -threads $(HANDOFF_THREADS) -exit

# one session a corner, so that no figure of one corner reaches the other's view
define handoff_corner
	sed '/^\*C_UNIT/s/.*/*C_UNIT $(HANDOFF_CAP_SCALE_$(1)) PF/' $(HANDOFF_WORK)/nominal.spef \
	    > $(HANDOFF_SOURCE)_$(1).spef
	$(if $(HANDOFF_RENAMED),python3 scripts/handoff_rename.py spef $(HANDOFF_SOURCE)_$(1).spef $(HANDOFF_PREFIX)_$(1).spef \
	    $(HANDOFF_TOP) $(HANDOFF_NAME) > $(HANDOFF_WORK)/rename_spef_$(1).log)
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_SOURCE)_$(1).spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/timing_model.sdc HANDOFF_LIBRARY=$(HANDOFF_NAME)_$(1) HANDOFF_CELL=$(HANDOFF_NAME) \
	    HANDOFF_MODEL=$(HANDOFF_PREFIX)_$(1).lib $(HANDOFF_SESSION) tools/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$(1).log 2>&1
	for mode in func shift; do \
	    HANDOFF_VIEW=block HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF_SOURCE)_$(1).spef \
	        HANDOFF_SDC=constraints/scppm_channel_$$mode.sdc HANDOFF_NETLIST=$(HANDOFF_PREFIX).v \
	        HANDOFF_OUTPUT=$(HANDOFF_WORK)/ports_block_$${mode}_$(1).tsv HANDOFF_CELL=$(HANDOFF_NAME) \
	        HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$${mode}_$(1).sdc HANDOFF_MODEL_NETLIST=$(HANDOFF_WORK)/model.v \
	        $(HANDOFF_SESSION) tools/handoff_ports.tcl > $(HANDOFF_WORK)/ports_block_$${mode}_$(1).log 2>&1 || exit 1; \
	    HANDOFF_VIEW=model HANDOFF_LIBS="$(word 1,$(HANDOFF_LIBS_$(1)))" HANDOFF_MODEL=$(HANDOFF_PREFIX)_$(1).lib \
	        HANDOFF_OUTPUT=$(HANDOFF_WORK)/ports_model_$${mode}_$(1).tsv HANDOFF_CELL=$(HANDOFF_NAME) \
	        HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_$${mode}_$(1).sdc HANDOFF_MODEL_NETLIST=$(HANDOFF_WORK)/model.v \
	        $(HANDOFF_SESSION) tools/handoff_ports.tcl > $(HANDOFF_WORK)/ports_model_$${mode}_$(1).log 2>&1 || exit 1; \
	done
endef

HANDOFF_TIMING_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,\
    $(mode):$(corner):$(HANDOFF_WORK)/ports_block_$(mode)_$(corner).tsv:$(HANDOFF_WORK)/ports_model_$(mode)_$(corner).tsv:$(HANDOFF_PREFIX)_$(corner).lib))

.PHONY: handoff handoff-check

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

	$(call handoff_copy,gds,$(LAYOUT_DIR)/final.gds,$(HANDOFF_PREFIX).gds)
	$(call handoff_copy,netlist,$(LAYOUT_DIR)/final.v,$(HANDOFF_PREFIX).v)

# The layout engine's own extraction reads up to 2.5 times sign-off's capacitance on single nets, so the
# parasitics come from the open extractor that sign-off runs, on the same DEF and rules.
	PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SRAM=$(HANDOFF_SRAM) HANDOFF_DEF=$(LAYOUT_DIR)/final.def \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/nominal.spef openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit \
	    scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1

	HANDOFF_LEF=$(HANDOFF_SOURCE).lef $(HANDOFF_SESSION) tools/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1
	$(if $(HANDOFF_RENAMED),python3 scripts/handoff_rename.py lef $(HANDOFF_SOURCE).lef $(HANDOFF_PREFIX).lef \
	    $(HANDOFF_TOP) $(HANDOFF_NAME) > $(HANDOFF_WORK)/rename_lef.log)

# The written SDC names the slow library in its set_driving_cell lines, which a session of the fast corner cannot
# read. The model sweeps the slew at every input over its tables, so the lines change nothing in it and all go.
	grep -v '^set_driving_cell' $(LAYOUT_DIR)/final.sdc > $(HANDOFF_WORK)/timing_model.sdc
	$(call handoff_corner,slow)
	$(call handoff_corner,fast)

# each mode's constraints, with the reference registers of its budgets named
	for mode in func shift; do \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_SPEF=$(HANDOFF_SOURCE)_slow.spef HANDOFF_SDC=constraints/scppm_channel_$$mode.sdc \
	        HANDOFF_OUTPUT=$(HANDOFF_SOURCE)_$$mode.sdc $(HANDOFF_SESSION) scripts/handoff_sdc.tcl \
	        > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || exit 1; \
	    $(if $(HANDOFF_RENAMED),python3 scripts/handoff_rename.py sdc $(HANDOFF_SOURCE)_$$mode.sdc $(HANDOFF_PREFIX)_$$mode.sdc \
	        $(HANDOFF_TOP) $(HANDOFF_NAME) > $(HANDOFF_WORK)/rename_sdc_$$mode.log || exit 1;) \
	done

# platform, fitted RC and stage margins, as the run read them
	python3 scripts/handoff_platform.py list $(PLATFORM_DIR) $(LAYOUT_DIR)/logs $(HANDOFF_START_LOGS) $(SYNTH_DIR) \
	    --unlogged $(HANDOFF_PLATFORM_UNLOGGED) > $(HANDOFF_WORK)/platform_read.txt
	mkdir -p $(HANDOFF_DIR)/platform
	cut -f1 $(HANDOFF_WORK)/platform_read.txt | (cd $(PLATFORM_DIR) && xargs cp --parents -t $(HANDOFF_DIR)/platform)
	cd $(PLATFORM_DIR) && cp --parents cells/clock.txt cells/delay.txt cells/fill.txt cells/tie.txt cells/antenna.txt $(HANDOFF_DIR)/platform
	cp $(HANDOFF_RC_FIT) $(HANDOFF_DIR)/platform/rc_fit.tcl
	cp $(HANDOFF_STAGE_MARGINS) $(HANDOFF_DIR)/platform/stage_margins.txt

	{ \
	    echo "# file                         source"; \
	    printf '%-30s %s\n' \
	        $(HANDOFF_NAME).gds "$(LAYOUT_DIR)/final.gds$(call handoff_renamed,top cell)" \
	        $(HANDOFF_NAME).lef "write_abstract_lef -bloat_occupied_layers $(HANDOFF_DATABASE)$(call handoff_renamed,macro)" \
	        $(HANDOFF_NAME).v "$(LAYOUT_DIR)/final.v$(call handoff_renamed,module)" \
	        $(HANDOFF_NAME)_func.sdc "constraints/scppm_channel_func.sdc as the routed block reads it$(call handoff_renamed,current_design)" \
	        $(HANDOFF_NAME)_shift.sdc "constraints/scppm_channel_shift.sdc as the routed block reads it$(call handoff_renamed,current_design)" \
	        $(HANDOFF_NAME)_slow.spef "extraction of $(LAYOUT_DIR)/final.def, capacitance times $(HANDOFF_CAP_SCALE_slow)$(call handoff_renamed,*DESIGN)" \
	        $(HANDOFF_NAME)_fast.spef "extraction of $(LAYOUT_DIR)/final.def, capacitance times $(HANDOFF_CAP_SCALE_fast)$(call handoff_renamed,*DESIGN)" \
	        $(HANDOFF_NAME)_slow.lib "write_timing_model at the slow corner, $(HANDOFF_SPEF_READ)_slow.spef, work/timing_model.sdc" \
	        $(HANDOFF_NAME)_fast.lib "write_timing_model at the fast corner, $(HANDOFF_SPEF_READ)_fast.spef, work/timing_model.sdc"; \
	    cut -f1 $(HANDOFF_WORK)/platform_read.txt | sed 's|^|platform/|; s|$$|    $(PLATFORM_DIR), read by the run|'; \
	    echo "platform/cells/clock.txt       $(PLATFORM_DIR), the CLOCK_CELLS of its config.mk"; \
	    echo "platform/cells/delay.txt       $(PLATFORM_DIR), the DELAY_CELLS of its config.mk"; \
	    echo "platform/cells/fill.txt        $(PLATFORM_DIR), the FILL_CELLS of its config.mk"; \
	    echo "platform/cells/tie.txt         $(PLATFORM_DIR), the TIEHI and TIELO cells of its config.mk"; \
	    echo "platform/cells/antenna.txt     $(PLATFORM_DIR), the diode that antenna repair places"; \
	    echo "platform/rc_fit.tcl            $(HANDOFF_RC_FIT)"; \
	    echo "platform/stage_margins.txt     $(HANDOFF_STAGE_MARGINS)"; \
	} > $(HANDOFF_DIR)/manifest.txt

	$(MAKE) --no-print-directory handoff-check

# The renamed netlist is proved equal to sign-off's, register by register, with both clocks counted and no input
# held, so the scan chains are compared too.
define handoff_equivalence
	rm -rf $(2) && mkdir -p $(2)/in $(2)/out && \
	cp $(HANDOFF_SIGNOFF)/layout/final.v $(2)/in/signed_off.v && cp $(1) $(2)/in/handed_off.v && \
	cp $(HANDOFF_LIBS_slow) $(2)/in/ && \
	cd "$$(realpath $(2))" && \
	$(EQUIVALENCE_TOOL) in/signed_off.v in/handed_off.v --top $(HANDOFF_TOP) --top2 $(HANDOFF_NAME) \
	    $(foreach library,$(HANDOFF_LIBS_slow),--lib in/$(notdir $(library))) --paired --clock clk_core --clock clk_ctrl \
	    --report out/report.json --log out/eqcheck.log --threads $(HANDOFF_THREADS) --wall 1200 > out/run.log 2>&1; \
	grep -v '^generated-by' "$$(realpath $(2))/out/run.log" | grep . | sed 's/^ */equivalence: /'; \
	python3 $(CURDIR)/scripts/handoff_rename_check.py equivalence "$$(realpath $(2))/out/report.json" \
	    $(HANDOFF_TOP) $(HANDOFF_NAME)
endef

# the checks through the rename, of every view that names the design
define handoff_rename_checks
	python3 scripts/handoff_rename_check.py gds $(LAYOUT_DIR)/final.gds $(HANDOFF_PREFIX).gds $(HANDOFF_TOP) $(HANDOFF_NAME) \
	    || status=1; \
	python3 scripts/handoff_rename_check.py lef $(HANDOFF_SOURCE).lef $(HANDOFF_PREFIX).lef $(HANDOFF_TOP) $(HANDOFF_NAME) \
	    || status=1; \
	for mode in func shift; do \
	    python3 scripts/handoff_rename_check.py sdc $(HANDOFF_SOURCE)_$$mode.sdc $(HANDOFF_PREFIX)_$$mode.sdc \
	        $(HANDOFF_TOP) $(HANDOFF_NAME) || status=1; \
	done; \
	( $(call handoff_equivalence,$(HANDOFF_PREFIX).v,$(HANDOFF_WORK)/equivalence) ) || status=1; \
	python3 scripts/handoff_rename_check.py names $(HANDOFF_DIR) $(HANDOFF_TOP) $(HANDOFF_NAME) || status=1;
endef

# every check runs, and any failure fails the target
handoff-check:
	status=0; \
	tclsh tools/handoff_check.tcl $(HANDOFF_DIR) $(LAYOUT_DIR)/final.def $(HANDOFF_PREFIX).v $(OUTLINE_MK) \
	    $(HANDOFF_PREFIX).lef $(HANDOFF_NAME) > $(HANDOFF_WORK)/check_views.txt || status=1; \
	python3 scripts/handoff_timing_compare.py $(HANDOFF_TIMING_RUNS) > $(HANDOFF_WORK)/check_timing.txt || status=1; \
	for corner in slow fast; do \
	    case $$corner in slow) name=$(HANDOFF_SIGNOFF_CORNER_slow);; fast) name=$(HANDOFF_SIGNOFF_CORNER_fast);; esac; \
	    python3 scripts/handoff_spef_compare.py $(if $(HANDOFF_RENAMED),--design $(HANDOFF_NAME)) \
	        $(HANDOFF_PREFIX)_$$corner.spef $(HANDOFF_SIGNOFF)/parasitics/$$name.spef || status=1; \
	done > $(HANDOFF_WORK)/check_spef.txt; \
	{ python3 scripts/handoff_provenance.py $(HANDOFF_SIGNOFF)/report.json $(EQUIV_DIR)/placed/out/report.json \
	      $(call handoff_signoff_file,def)=$(LAYOUT_DIR)/final.def \
	      $(call handoff_signoff_file,gds)=$(if $(HANDOFF_RENAMED),$(LAYOUT_DIR)/final.gds,$(HANDOFF_PREFIX).gds) || status=1; \
	  python3 scripts/handoff_netlist_compare.py $(if $(HANDOFF_RENAMED),--renamed-from $(HANDOFF_TOP)) \
	      $(HANDOFF_PREFIX).v $(EQUIV_DIR)/6_final.v $(HANDOFF_SIGNOFF)/layout/final.v || status=1; } \
	    > $(HANDOFF_WORK)/check_netlist.txt; \
	python3 scripts/handoff_platform.py check $(HANDOFF_DIR) $(PLATFORM_DIR) $(HANDOFF_WORK)/platform_read.txt \
	    --extra platform/rc_fit.tcl=$(HANDOFF_RC_FIT) platform/stage_margins.txt=$(HANDOFF_STAGE_MARGINS) \
	    > $(HANDOFF_WORK)/check_platform.txt || status=1; \
	$(if $(HANDOFF_RENAMED),{ $(handoff_rename_checks) } > $(HANDOFF_WORK)/check_rename.txt;) \
	cat $(HANDOFF_WORK)/check_views.txt $(HANDOFF_WORK)/check_timing.txt $(HANDOFF_WORK)/check_spef.txt \
	    $(HANDOFF_WORK)/check_netlist.txt $(HANDOFF_WORK)/check_platform.txt $(if $(HANDOFF_RENAMED),$(HANDOFF_WORK)/check_rename.txt); \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL"; \
	else echo "handoff: every view checked$(if $(HANDOFF_RENAMED), under the name $(HANDOFF_NAME))"; fi; \
	exit $$status

# Each target plants one fault in a copy of a delivered view, in work/bad/, and runs that view's check on it, so
# each must fail. The names check (handoff-bad-lib) fails only on a renamed hand-off, where the layout's own name is
# the wrong one.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PLATFORM_FILE = $(or $(firstword $(HANDOFF_PLATFORM_NAMED)),config.mk)

.PHONY: handoff-bad-gds handoff-bad-lef handoff-bad-sdc handoff-bad-netlist handoff-bad-instances handoff-bad-spef \
    handoff-bad-lib handoff-bad-platform handoff-bad-provenance

handoff-bad-gds:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_fault.py gds $(HANDOFF_PREFIX).gds $(HANDOFF_BAD)/$(HANDOFF_NAME).gds
	python3 scripts/handoff_rename_check.py gds $(LAYOUT_DIR)/final.gds $(HANDOFF_BAD)/$(HANDOFF_NAME).gds \
	    $(HANDOFF_TOP) $(HANDOFF_NAME)

handoff-bad-lef:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_fault.py lef $(HANDOFF_PREFIX).lef $(HANDOFF_BAD)/$(HANDOFF_NAME).lef
	python3 scripts/handoff_rename_check.py lef $(HANDOFF_SOURCE).lef $(HANDOFF_BAD)/$(HANDOFF_NAME).lef \
	    $(HANDOFF_TOP) $(HANDOFF_NAME)

handoff-bad-sdc:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_fault.py sdc $(HANDOFF_PREFIX)_func.sdc $(HANDOFF_BAD)/$(HANDOFF_NAME)_func.sdc
	python3 scripts/handoff_rename_check.py sdc $(HANDOFF_SOURCE)_func.sdc $(HANDOFF_BAD)/$(HANDOFF_NAME)_func.sdc \
	    $(HANDOFF_TOP) $(HANDOFF_NAME)

handoff-bad-netlist:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_fault.py netlist $(HANDOFF_PREFIX).v $(HANDOFF_BAD)/$(HANDOFF_NAME).v
	$(call handoff_equivalence,$(HANDOFF_BAD)/$(HANDOFF_NAME).v,$(HANDOFF_BAD)/equivalence)

handoff-bad-instances:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_fault.py netlist $(HANDOFF_PREFIX).v $(HANDOFF_BAD)/$(HANDOFF_NAME).v
	python3 scripts/handoff_netlist_compare.py $(if $(HANDOFF_RENAMED),--renamed-from $(HANDOFF_TOP)) \
	    $(HANDOFF_BAD)/$(HANDOFF_NAME).v $(EQUIV_DIR)/6_final.v $(HANDOFF_SIGNOFF)/layout/final.v

handoff-bad-spef:
	mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_fault.py spef $(HANDOFF_PREFIX)_slow.spef $(HANDOFF_BAD)/$(HANDOFF_NAME)_slow.spef
	python3 scripts/handoff_spef_compare.py $(if $(HANDOFF_RENAMED),--design $(HANDOFF_NAME)) \
	    $(HANDOFF_BAD)/$(HANDOFF_NAME)_slow.spef $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_CORNER_slow).spef

# the hand-off folder again, through links, with the slow model's cell under the layout's own name
handoff-bad-lib:
	rm -rf $(HANDOFF_BAD)/views
	mkdir -p $(HANDOFF_BAD)/views
	find $(HANDOFF_DIR) -maxdepth 1 -type f ! -name $(HANDOFF_NAME)_slow.lib -exec ln -s {} $(HANDOFF_BAD)/views/ \;
	python3 scripts/handoff_fault.py lib $(HANDOFF_PREFIX)_slow.lib $(HANDOFF_BAD)/views/$(HANDOFF_NAME)_slow.lib $(HANDOFF_TOP)
	python3 scripts/handoff_rename_check.py names $(HANDOFF_BAD)/views $(HANDOFF_TOP) $(HANDOFF_NAME)

handoff-bad-platform:
	rm -rf $(HANDOFF_BAD)/delivered
	mkdir -p $(HANDOFF_BAD)/delivered
	cp -rs $(HANDOFF_DIR)/platform $(HANDOFF_BAD)/delivered/platform
	rm $(HANDOFF_BAD)/delivered/platform/$(HANDOFF_BAD_PLATFORM_FILE)
	python3 scripts/handoff_fault.py text $(HANDOFF_DIR)/platform/$(HANDOFF_BAD_PLATFORM_FILE) \
	    $(HANDOFF_BAD)/delivered/platform/$(HANDOFF_BAD_PLATFORM_FILE)
	python3 scripts/handoff_platform.py check $(HANDOFF_BAD)/delivered $(PLATFORM_DIR) $(HANDOFF_WORK)/platform_read.txt \
	    --extra platform/rc_fit.tcl=$(HANDOFF_RC_FIT) platform/stage_margins.txt=$(HANDOFF_STAGE_MARGINS)

# a DEF that sign-off did not read, in place of the final one: the placed DEF, or a functional ECO's start DEF
HANDOFF_BAD_PROVENANCE_DEF ?= $(LAYOUT_DIR)/placed.def

handoff-bad-provenance:
	python3 scripts/handoff_provenance.py $(HANDOFF_SIGNOFF)/report.json $(EQUIV_DIR)/placed/out/report.json \
	    $(call handoff_signoff_file,def)=$(HANDOFF_BAD_PROVENANCE_DEF) \
	    $(call handoff_signoff_file,gds)=$(LAYOUT_DIR)/final.gds
