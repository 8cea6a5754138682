include = "signoff/nhr_level.limits.toml"
design = "designs/nhr_level.json"

[files]
synth = "build/nhr_level/synth.v"
odb = "build/b0/nhr_level/final.odb"
gds = "build/b0/nhr_level/final.gds"

# The ECO starts from the A0 final database, and its changes are sizes,
# buffers and the moves that legalizing them takes
[frozen]
start = "build/nhr_level/final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is a hold and transition ECO on the routed A0 block; its logic, ports, pins, outline and clock tree stay as A0 has them"

# B0 targets: 10 ps of hold uncertainty in every mode, and the 120 ps data
# transition limit, which the patched constraints set
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[mode]]
name = "func"
sdc = ["build/b0/constraints/nhr_level_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/nhr_level_shift.sdc"]

# Port budgets: each partition keeps 35% of the period of a crossing (311 ps)
# and leaves 65% (578 ps) outside; shift mode leaves 6.5 ns of the 10 ns
# period outside, as the specification derives them.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.311]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan ports carry no function-mode traffic; shift mode holds their budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The ECO budget: instances added, resized, moved or removed, at most 4% of
# the A0 cells
[[goal]]
figure = "eco_changes_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 4.0
