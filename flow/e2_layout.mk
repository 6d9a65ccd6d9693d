# layout settings of the two-engine derivative, read after flow/config.mk's; every other setting is the released
# block's
