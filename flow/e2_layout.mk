# layout settings of the two-engine derivative, read after flow/config.mk's; every other setting is the released
# block's

# channel K holds the bank logic and most of engine 1, channels J and L only their SRAM ports
# (Floorplan, section Two-engine derivative)
export CHANNEL_SHARES = 1.25 5 1

# SRAM read-data registers held at their macros during global placement
export PRE_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))pre_global_place.tcl
export SRAM_READ_REGISTERS = u_cw_buffer.g_half*.lower_symbol* u_cw_buffer.g_half*.upper_symbol* \
    u_decoder.u_ext_store.read_data* u_deinterleaver.g_macro*.word*
