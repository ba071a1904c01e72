include = ["signoff/spike_router_eco.limits.toml", "signoff/spike_router_power.toml", "signoff/spike_router_eco_frozen.toml"]
design = "build/eco/design.json"
# The kit's extra rule decks took 38 minutes on this die in run drc-1
patience = 8

[files]
synth = "build/eco/synth/spike_router.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# Power at the typical corner, with the feed points of the base revision,
# whose grid the ECO keeps
[power]
mode = "func"
corner = "typ_1p20V_25C"

# What the ECO keeps from the base revision's routed layout
# The included list names the new flops, which join clock leaves, and the
# gates that the patch leaves without loads and removes.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1"]
reason = "the ECO revision is made on the base revision's routed layout and keeps its ports, pins, outline, clock tree, placed cells and TopMetal1 grid"

# Power on the workload: the 9.06 mW outside the clock tree in signoff-4 and a
# tree of at most 7 mW (doc/plan.rst, clock distribution)
[[goal]]
figure = "power_mw"
max = 16.0

# Cell budget of the ECO
[[goal]]
figure = "cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["age_tick"]
reason = "the global age toggle comes from outside the block at any time"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_file.acknowledge_level"]
reason = "the register port's request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_write_data"]
reason = "held stable from before the request level rises until the acknowledge has returned; copied only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
reason = "loaded before the acknowledge level rises and held until the request falls; taken into clk_reg only after the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_reg_n"]
reason = "each reset pin is synchronized in its own domain, assertion and release; the handshake outputs are gated by the synchronizer's last two stages, so they change only on that domain's clock edges"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_reg_n"]
reason = "test_mode takes the resets straight from the pins, which stay high while chains shift"

# Base runs beyond the twelve of the ECO bench's list
# They run on the patched RTL as well and count for coverage and mutants.
[[extra_bench]]
top = "spike_router_tb"
files = ["build/eco/src/tb/bench_pkg.sv", "build/eco/src/tb/register_master.sv", "build/eco/src/tb/input_driver.sv", "build/eco/src/tb/output_monitor.sv", "build/eco/src/tb/spike_router_tb.sv"]
plusargs = ["+test=routing", "+test=backpressure", "+test=tables", "+test=age", "+test=reg_reset"]
