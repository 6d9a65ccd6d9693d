# layout settings of the two-engine derivative, read after flow/config.mk's; every other setting is the released
# block's

# channel K holds the bank logic and most of engine 1, channels J and L only their SRAM ports
# (Floorplan, section Two-engine derivative)
export CHANNEL_SHARES = 1.25 5 1

# Hold repair after the tree keeps each class's largest fall of hold WNS from the tree's estimate to extraction
# over the derivative's runs 21, 21a and 21b (0.038 ns for the registers, 0.067 ns at the SRAM inputs), plus the
# ECO round's own 0.02 ns, so that the ECO round has few hold misses to mend on the routed block.
export HOLD_SLACK_MARGIN = 0.06
export SRAM_HOLD_MARGIN = 0.03
