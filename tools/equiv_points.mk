# the marker correlator proved at its own level, registers paired, on the synthesised netlist; include after flow.mk
EQUIV_POINTS_DIR = $(BUILD_DIR)/equiv_points
EQUIV_POINTS_NETLIST = $(SYNTH_DIR)/scppm_channel.v
EQUIV_POINTS_RUN = SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) bash tools/equiv_points.sh

# the cut's inputs: ports of the block, the registers that drive the correlator, and the core reset's buffer root
EQUIV_POINTS_CUT = --module marker_correlator --instance u_slot_tracker.u_correlator \
    --input clk=clk_core --input test_en=scan_en --input rst_n=@clear \
    --input closed_count=u_slot_tracker.u_nco.closed_count --input closed_flags=u_slot_tracker.u_nco.closed_flags \
    --input threshold=u_slot_tracker.threshold \
    $(foreach define,$(SYNTH_DEFINES),--define $(define))

.PHONY: equivalence-points equivalence-points-bad

equivalence-points: $(EQUIV_POINTS_NETLIST)
	$(EQUIV_POINTS_RUN) $(EQUIV_POINTS_CUT) $(EQUIV_POINTS_DIR)/proof $< $(PLATFORM_DIR) $(RTL_FILES)

# an XOR of the cone of odd_match[0] turned into an XNOR in the cut, which must fail
equivalence-points-bad: $(EQUIV_POINTS_NETLIST)
	$(EQUIV_POINTS_RUN) $(EQUIV_POINTS_CUT) --mutate 'odd_match[0]' $(EQUIV_POINTS_DIR)/bad $< $(PLATFORM_DIR) \
	    $(RTL_FILES)
