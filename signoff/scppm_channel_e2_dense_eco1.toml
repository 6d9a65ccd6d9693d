# The counter-clear ECO of the compact derivative (release 1.3): CONTROL bit 1 clears the status counters. The
# patched RTL, bench and tests are copies that make writes to build/e2_dense_eco1/source from eco/, the netlist
# of files.synth is that RTL resynthesised with the compact derivative's settings, and the layout is its final
# database with the ECO stage's patch (flow/counter_clear_eco.tcl).
include = "signoff/scppm_channel_e2_dense_eco1.limits.toml"
design = "designs/scppm_channel_e2_dense_eco1.json"
patience = 3

[files]
synth = "build/e2_dense_eco1/synth/scppm_channel.v"
def = "build/e2_dense_eco1/layout/final.def"
gds = "build/e2_dense_eco1/layout/final.gds"

# the compact derivative's final layout, copied in by make once its DEF hash is checked; the ECO adds no
# register, so the clock tree is compared with no exception
[frozen]
start = "build/e2_dense_eco1/layout/start/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]

# the ECO's own figures: no start cell moved or removed, and what was added, resized and rerouted
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/scppm_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scppm_channel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after the floorplan"

# shift mode keeps the functional port budgets; scan ports are timed at a tenth of the shift period
[[timing.port]]
name = "tag_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "frm_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
optional = true

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the clk_ctrl registers to the clk_core registers"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "the register interface answers every access with OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are whole words, so byte address bits 1:0 are ignored, and no register has a writable bit above 27"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "each port reset is sampled by two registers of its own clock before it reaches any register"

[decks]
extra_rules = false

# The counter-clear cases, one run a case, on the patched RTL
[[extra_bench]]
top = "counter_clear_tb"
files = ["build/e2_dense_eco1/source/tests/e2/counter_clear_tb.sv"]
plusargs = ["+test=intervals +counter=tags", "+test=intervals +counter=decoded", "+test=intervals +counter=frames"]

# Frames decoded at one iteration from an erasure channel, compared bit for bit with the model's decisions. One
# iteration leaves decision errors, which move when either engine's window store or its boundary metrics change;
# the locked bench sees only frames that the iterations have corrected.
[[extra_bench]]
top = "exact_frames_tb"
files = ["build/e2_dense_eco1/source/tests/e2/exact_frames_tb.sv"]
plusargs = ["+test=exact"]
