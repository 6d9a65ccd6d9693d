# layout settings by stage; BUILD_DIR is the build folder, PLATFORM_DIR its generated platform

# design
export DESIGN_NAME = scppm_channel
export DESIGN_NICKNAME = scppm_channel
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/scppm_channel.v
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))/../constraints/scppm_channel_func.sdc)
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIB)
export CORNERS = slow fast
export OR_SEED = 1

# floorplan: the outline comes from the synthesised cell area
include $(BUILD_DIR)/layout/outline.mk
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))pins.tcl
export FASTROUTE_TCL = $(dir $(DESIGN_CONFIG))fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))post_floorplan.tcl

# SRAM rows
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_PLACE_HALO = 40 40
export SRAM_COLUMN_GAP = 40
export SRAM_BACK_GAP = 7.56
export CHANNEL_SHARES = 1 2 1

# power grid
export TAPCELL_TCL = $(dir $(DESIGN_CONFIG))tapcell.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))post_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# SRAM read-data registers and the gates between them and their macro, held at the macro during global placement
export PRE_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))pre_global_place.tcl
export SRAM_READ_REGISTERS = u_cw_buffer.g_half*.lower_symbol* u_cw_buffer.g_half*.upper_symbol* \
    u_decoder.u_ext_store.read_data* u_deinterleaver.g_macro*.word*
# the frame reassembler's registers that capture frm_tready, held beside the port during global placement
export PORT_REGISTER_INPUTS = frm_tready
export PORT_REGISTER_SCOPE = u_frame_reassembler.*
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))post_global_place.tcl
export PRE_RESIZE_TCL = $(dir $(DESIGN_CONFIG))pre_resize.tcl
export POST_RESIZE_TCL = $(dir $(DESIGN_CONFIG))post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))post_detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(dir $(DESIGN_CONFIG))post_repair_timing.tcl

# clock tree
# The tree builder keeps slew and fanout itself; a shorter CTS_BUF_DISTANCE only deepened the tree here
# (151 um: 22 levels and 2.9 ns of insertion; 1,000 um: 13 levels and 2.2 ns at the slow corner).
export CLOCK_FANOUT = 8
export CTS_CLUSTER_SIZE = $(CLOCK_FANOUT)
export CTS_BUF_DISTANCE = 1000
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))pre_cts.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(SDC_FILE)
export SRAM_CLOCK_LEAD = 0.75

# Hold repair after the tree keeps 0.05 ns in hand, and the SRAM inputs 0.06 ns more (flow/sram_hold_margin.tcl):
# in run 9 the other endpoints lost up to 0.08 ns from the tree's estimate to sign-off and the SRAM inputs 0.14 ns.
# Global route mends only misses, and the ECO round, on sign-off's parasitics, repairs what is left.
export HOLD_SLACK_MARGIN = 0.05
export SRAM_HOLD_MARGIN = 0.06
export SDC_HOLD_UNCERTAINTY = 0.05
# repair holds loads and slews this far inside their limits, since sign-off extracts at maximum RC (about 12% over nominal)
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FILL_CELLS comes from the generated platform: fill cells only, because the decap cells break M1.b
export POST_FILLCELL_TCL = $(dir $(DESIGN_CONFIG))post_fill.tcl

# final views
export POST_FINAL_REPORT_TCL = $(dir $(DESIGN_CONFIG))post_final_report.tcl

# parasitics of the routed stages, extracted as sign-off does, with its capacitance scale at each corner
export CAP_SCALE_SLOW = 1.12
export CAP_SCALE_FAST = 0.88

# ECO on the routed database
# The routed stages time on sign-off's parasitics, so the ECO's margins cover only what its own rerouting changes.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.02

# a derivative's own layout settings (flow/e2_layout.mk for the two-engine derivative) follow the released block's
ifneq ($(LAYOUT_VARIANT_CONFIG),)
include $(LAYOUT_VARIANT_CONFIG)
endif
