# MWF weight engine, flat block: sign-off configuration

include = "signoff/mwf_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mwf_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mwf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwf_engine.sdc"]

# scan ports keep their shift budget in func mode, where scan_en and scan_mode cut their paths
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains and their gated outputs are stitched by the layout flow after global placement"
