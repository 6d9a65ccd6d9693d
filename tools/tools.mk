# the four tools of the flow; nothing outside tools/ names them
SYNTHESIS_TOOL = gatesyn
LAYOUT_ENGINE = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# synthesis: OUTPUT_DIR PLATFORM_DIR SDC RTL_FILES..
RUN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl
