# wire RC fitted to extraction and the stage margins; the correlation target is in tools/rc.mk
RC_DEF ?= $(LAYOUT_DIR)/final.def
RC_RUN ?= the routed block of commit $(shell git rev-parse --short HEAD) (layout/final.def)
RC_WORK = $(BUILD_DIR)/rc
RC_THREADS = 4

.PHONY: rc-fit rc-refit stage-margins

# the platform's setRC.tcl takes the fit where one is committed
$(PLATFORM_DIR)/config.mk: $(wildcard platform/rc_fit.tcl)

rc-fit:
	$(PYTHON) scripts/fit_rc.py --def $(RC_DEF) --platform $(PLATFORM_DIR) --run "$(RC_RUN)" \
	    --work $(RC_WORK)/fit --threads $(RC_THREADS) --output platform/rc_fit.tcl

# a derivative's own fit: release 1.0's fit with the layers that fail the correlation refitted (RC_REFIT_LAYERS)
rc-refit:
	test -n "$(RC_FIT)" && test -n "$(RC_REFIT_LAYERS)"
	$(PYTHON) scripts/fit_rc.py --def $(RC_DEF) --platform $(PLATFORM_DIR) --run "$(RC_RUN)" \
	    --work $(RC_WORK)/fit --threads $(RC_THREADS) --refit $(RC_REFIT_LAYERS) --base platform/rc_fit.tcl --output $(RC_FIT)

STAGE_MARGINS_CHECK ?= $(STAGE_MARGINS)
STAGE_MARGINS_EXTRA ?=

stage-margins:
	$(PYTHON) scripts/check_stage_margins.py --stage-slack $(LAYOUT_DIR)/stage_slack.txt --synth-wns $(SYNTH_DIR)/wns.rpt \
	    --margins $(STAGE_MARGINS_CHECK) $(foreach stage,$(STAGE_MARGINS_EXTRA),--stage $(stage))
