include = "signoff/twr_slice.limits.toml"
design = "designs/twr_slice.json"

[files]
synth = "build/eco/twr_slice/synth.v"
odb = "build/eco/twr_slice/final.odb"
gds = "build/eco/twr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/twr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twr_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/twr_slice_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# cluster links
[[timing.port]]
name = ["clin_*", "clout_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# return bus, 500 ps outside on each side so that a hop between two slices fits one period
[[timing.port]]
name = ["l2r_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine ports (exchange, tokens, configuration, reset and test) keep 40% of the period inside
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
workload = "test=workload,seed=1"

# the grid ECO adds supply straps and vias only
[frozen]
start = "build/eco/twr_slice/start.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1"]
reason = "the grid ECO adds M5 straps with their V2 to V5 stacks over the hot spots; cells, signal wiring, pins and outline stay as routed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# VDD and VSS, whose supply wiring the ECO extends; no signal net may change
[[goal]]
figure = "nets_rerouted"
max = 2
