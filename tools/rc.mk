# slack correlation takes the flow's own global-route database, which only the layout engine reads
RC_ESTIMATE_DB ?= $(RESULTS_DIR)/5_1_grt.odb
RC_ESTIMATE_STAGE ?= 5_1_grt

.PHONY: rc-correlation

rc-correlation:
	$(PYTHON) scripts/rc_correlation.py --def $(RC_DEF) --platform $(PLATFORM_DIR) \
	    --sdc constraints/scppm_channel_func.sdc --setrc $(PLATFORM_DIR)/setRC.tcl \
	    --estimate-db $(RC_ESTIMATE_DB) --estimator $(LAYOUT_ENGINE) --estimate-script tools/rc_estimate.tcl \
	    --stage-slack $(LAYOUT_DIR)/stage_slack.txt --stage $(RC_ESTIMATE_STAGE) --work $(RC_WORK)/correlation \
	    --threads $(RC_THREADS)

# stage-by-stage comparison of the paths at both ends of the correlation, after rc-correlation
.PHONY: rc-path-breakdown

rc-path-breakdown:
	$(PYTHON) scripts/rc_path_breakdown.py --work $(RC_WORK)/correlation --def $(RC_DEF) --platform $(PLATFORM_DIR) \
	    --sdc constraints/scppm_channel_func.sdc --setrc $(PLATFORM_DIR)/setRC.tcl --estimate-db $(RC_ESTIMATE_DB) \
	    --estimator $(LAYOUT_ENGINE) --estimate-script tools/rc_paths_estimated.tcl --threads $(RC_THREADS) \
	    | tee $(RC_WORK)/correlation/breakdown.txt
