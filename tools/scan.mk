# scan and reset checks; include after flow.mk, whose folders they use
PYTHON ?= python3
SIMULATE = tools/simulate.sh
SCAN_DIR = $(BUILD_DIR)/scan
SCAN_DATABASE ?= $(RESULTS_DIR)/3_6_place_repair_timing.odb
SCAN_ORDER ?= $(RESULTS_DIR)/scan_order.txt
SCAN_NETLIST ?= $(SCAN_DIR)/scppm_channel_scan.v
XCHECK_DIR = $(BUILD_DIR)/xcheck

.PHONY: scan-netlist scan-shift scan-shift-cut reset-xcheck reset-xcheck-no-reset

# netlist of the stitched, placed database
$(SCAN_DIR)/scppm_channel_scan.v: $(SCAN_DATABASE) tools/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(LAYOUT_ENGINE) -exit tools/write_netlist.tcl \
	    > $(SCAN_DIR)/write_netlist.log 2>&1

scan-netlist: $(SCAN_NETLIST)

# shift through every chain, then the functional reset check of the same netlist, where scan_out is live
scan-shift: $(SCAN_NETLIST)
	SIMULATE=$(SIMULATE) $(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_DIR)
	SIMULATE=$(SIMULATE) $(PYTHON) scripts/reset_xcheck.py $(SCAN_DIR) --netlist $(SCAN_NETLIST)

# the same shift with chain 1 cut in a copy of the netlist, which must fail
scan-shift-cut: $(SCAN_NETLIST)
	SIMULATE=$(SIMULATE) $(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_DIR) --cut 1

reset-xcheck: $(SYNTH_DIR)/scppm_channel.v
	SIMULATE=$(SIMULATE) $(PYTHON) scripts/reset_xcheck.py $(XCHECK_DIR) --design $(DESIGN_JSON)
	SIMULATE=$(SIMULATE) $(PYTHON) scripts/reset_xcheck.py $(XCHECK_DIR) --netlist $(SYNTH_DIR)/scppm_channel.v

# the register behind frm_tvalid taken off its reset in a copy of the netlist, which must fail
reset-xcheck-no-reset: $(SYNTH_DIR)/scppm_channel.v
	SIMULATE=$(SIMULATE) $(PYTHON) scripts/reset_xcheck.py $(XCHECK_DIR) --netlist $(SYNTH_DIR)/scppm_channel.v \
	    --drop-reset frm_tvalid
