# The compact two-engine derivative: the two-engine channel of release 1.1 (the RTL top scppm_channel built with
# SCPPM_ENGINES=2, the same design description and locked bench) on the smaller outline of its locked limits, in the
# build folder build/e2_dense.
include = "signoff/scppm_channel_e2_dense.limits.toml"
design = "designs/scppm_channel_e2.json"
patience = 3

[files]
synth = "build/e2_dense/synth/scppm_channel.v"
def = "build/e2_dense/layout/final.def"
gds = "build/e2_dense/layout/final.gds"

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

# Frames decoded at one iteration from an erasure channel, compared bit for bit with the model's decisions. One
# iteration leaves decision errors, which move when either engine's window store or its boundary metrics change;
# the locked bench sees only frames that the iterations have corrected.
[[extra_bench]]
top = "exact_frames_tb"
files = ["tests/e2/exact_frames_tb.sv"]
plusargs = ["+test=exact"]
