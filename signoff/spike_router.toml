include = "signoff/spike_router.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/spike_router.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"
