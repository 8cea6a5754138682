include = "signoff/wewak_nhr.limits.toml"
design = "design.json"

[files]
synth = "build/wewak_nhr/synth.v"
odb = "build/b0/wewak_nhr/final.odb"
gds = "build/b0/wewak_nhr/final.gds"

# The ECO starts from the A0 final database, and its changes are sizes,
# buffers and the moves that legalizing them takes
[frozen]
start = "build/wewak_nhr/final.odb"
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
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[mode]]
name = "func"
sdc = ["build/b0/constraints/wewak_nhr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/wewak_nhr_shift.sdc"]

# Scan ports carry no function-mode traffic; shift mode holds their budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The partitions are their B0 views, judged by their own B0 runs
[[macro]]
name = "nhr_level"
lef = "build/b0/nhr_level/nhr_level.lef"
gds = "build/b0/nhr_level/final.gds"
lib = { slow = "build/b0/nhr_level/nhr_level_slow.lib", fast = "build/b0/nhr_level/nhr_level_fast.lib", typical = "build/b0/nhr_level/nhr_level_typical.lib" }
report = "build/signoff/nhr_level_b0/report.json"

[[macro]]
name = "nhr_adjacency"
lef = "build/b0/nhr_adjacency/nhr_adjacency.lef"
gds = "build/b0/nhr_adjacency/final.gds"
lib = { slow = "build/b0/nhr_adjacency/nhr_adjacency_slow.lib", fast = "build/b0/nhr_adjacency/nhr_adjacency_fast.lib", typical = "build/b0/nhr_adjacency/nhr_adjacency_typical.lib" }
report = "build/signoff/nhr_adjacency_b0/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_reset_sync.stage"]
stages = 3
reason = "the core reset is asynchronous at the pin and passes a three-stage synchronizer in the clk domain (the specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_reset_control.u_apb_reset_sync.stage"]
stages = 2
reason = "the APB reset is asynchronous at the pin and passes a two-stage synchronizer in the apb_pclk domain (the specification, Resets)"

# Command handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
to = ["u_command_engine.u_request_sync.stage"]
stages = 2
reason = "the request level of the four-phase handshake passes a two-stage synchronizer in the clk domain (the specification, Command crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.go"]
to = ["u_command_engine.u_go_sync.stage"]
stages = 2
reason = "the go level, raised once the APB domain has seen active, passes a two-stage synchronizer in the clk domain (the specification, Command crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_engine.active"]
to = ["u_apb_regs.u_active_sync.stage"]
stages = 2
reason = "the active level passes a two-stage synchronizer in the apb_pclk domain and counts into busy (the specification, Command crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_engine.acknowledge"]
to = ["u_apb_regs.u_acknowledge_sync.stage"]
stages = 2
reason = "the acknowledge level passes a two-stage synchronizer in the apb_pclk domain (the specification, Command crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_engine.core_in_reset"]
to = ["u_apb_regs.u_core_in_reset_sync.stage"]
stages = 2
reason = "the core domain reports that it is in reset through two apb_pclk stages, which STATUS shows as core in reset (the specification, Command crossing and Resets)"

# Held command and read data
# In shift mode the test enable opens the capturing clock gates, so the
# qualification holds in function mode only.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_*"]
to = ["u_command_engine.*"]
gated_by = ["u_command_engine.u_go_sync.stage", "u_command_engine.u_request_sync.stage"]
modes = ["func"]
reason = "the command registers hold from the CMD write until the request falls, and the core domain copies them only once it sees go (the specification, Command crossing)"

[[crossing]]
scheme = "qualified"
from = ["u_command_engine.read_*"]
to = ["u_apb_regs.*"]
gated_by = ["u_apb_regs.u_acknowledge_sync.stage"]
modes = ["func"]
reason = "the read data and its error flags hold while the acknowledge is high, and the APB domain copies them into RDATA and STATUS once it sees the acknowledge (the specification, Command crossing)"

# PPROT is not decoded
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register interface ignores PPROT, so no register reads it (the specification, Registers)"

# The ECO budget: instances added, resized, moved or removed, at most 4% of
# the A0 cells
[[goal]]
figure = "eco_changes_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 4.0
