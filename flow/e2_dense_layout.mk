# layout settings of the compact derivative, read after flow/config.mk's; every other setting is release 1.1's
# derivative's
include $(dir $(DESIGN_CONFIG))e2_layout.mk

# Channel J keeps release 1.1's 86 um of rows. Channel L keeps 58 um, of which the 20 um under the SRAM pins take the
# half B ports and a soft blockage covers the rest, and channel K takes what is left (Floorplan, section Compact
# derivative).
export CHANNEL_SHARES = 166.32 567.00 97.92
export CHANNEL_L_PORT_BAND = 20

# The grid keeps 39.5 um from the SRAMs' north and south edges, half a micron inside the 40 um halo, because the first
# rail above the R2 halo lies 0.14 um clear of it and lost every via stack east of the west column at 40 um.
export SRAM_PDN_HALO = 40 39.5 40 39.5

# the west column and channel K hold their final cells at 0.65, so global placement may fill them to 0.66
export PLACE_DENSITY = 0.66

# Hold repair after the tree keeps each class's largest fall of hold WNS from the tree's estimate to extraction over
# the compact derivative's runs 25a, 25b and 25c (0.027 ns for the registers, 0.055 ns at the SRAM inputs), plus the
# ECO round's own 0.02 ns.
export HOLD_SLACK_MARGIN = 0.05
export SRAM_HOLD_MARGIN = 0.03
