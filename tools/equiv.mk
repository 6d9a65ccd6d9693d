# equivalence of the placed netlist with the RTL; include after flow.mk, whose folders it uses
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_DATABASE ?= $(RESULTS_DIR)/3_6_place_repair_timing.odb
EQUIV_NETLIST = $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_DATABASE))).v
EQUIV_INPUTS = $(PLATFORM_DIR) $(SYNTH_DIR)/stages $(RTL_FILES)
EQUIV_RUN = SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) EQUIV_DEFINES="$(SYNTH_DEFINES)" bash tools/equiv.sh

.PHONY: equivalence equivalence-synth equivalence-swap

# netlist of the stitched, placed database
$(EQUIV_NETLIST): $(EQUIV_DATABASE) tools/write_netlist.tcl
	mkdir -p $(EQUIV_DIR)
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(LAYOUT_ENGINE) -threads 3 -exit tools/write_netlist.tcl \
	    > $(EQUIV_DIR)/write_netlist.log 2>&1

equivalence: $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_DIR)/placed $(EQUIV_NETLIST) $(EQUIV_INPUTS)

equivalence-synth: $(SYNTH_DIR)/scppm_channel.v
	$(EQUIV_RUN) $(EQUIV_DIR)/synth $(SYNTH_DIR)/scppm_channel.v $(EQUIV_INPUTS)

# the same check with the inputs of one gate swapped in a copy of the netlist, which must fail
equivalence-swap: $(EQUIV_NETLIST)
	$(EQUIV_RUN) --swap sg13g2_nor2b_1 A B_N $(EQUIV_DIR)/swap $(EQUIV_NETLIST) $(EQUIV_INPUTS)

# survivors of the mutant check proved to change no output; the open table holds attempts that end undecided,
# and the bad table holds wrong mutations, so those two targets must fail
MUTANT_PROOFS = tests/equivalence/mutants
MUTANT_PROOFS_RUN = SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) bash tools/mutant_proofs.sh

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-bad

mutant-proofs:
	$(MUTANT_PROOFS_RUN) $(MUTANT_PROOFS)/proofs.json $(BUILD_DIR)/mutant_proofs/proved

mutant-proofs-open:
	$(MUTANT_PROOFS_RUN) $(MUTANT_PROOFS)/open_proofs.json $(BUILD_DIR)/mutant_proofs/open

mutant-proofs-bad:
	$(MUTANT_PROOFS_RUN) $(MUTANT_PROOFS)/bad_proofs.json $(BUILD_DIR)/mutant_proofs/bad
