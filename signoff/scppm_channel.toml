include = "signoff/scppm_channel.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/scppm_channel.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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
