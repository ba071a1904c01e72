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

# Shift-mode budgets of the functional ports, and the scan ports
[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
