include = "signoff/nhr_adjacency.limits.toml"
design = "designs/nhr_adjacency.json"

[files]
synth = "build/nhr_adjacency/synth.v"
odb = "build/b0/nhr_adjacency/final.odb"
gds = "build/b0/nhr_adjacency/final.gds"

# The ECO starts from the A0 final database, and its changes are sizes,
# buffers and the moves that legalizing them takes
[frozen]
start = "build/nhr_adjacency/final.odb"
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
sdc = ["build/b0/constraints/nhr_adjacency_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/nhr_adjacency_shift.sdc"]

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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# The chain carries the flow signature for the four levels' hash. The
# adjacency reads the entry pointer that the LAG level chose, so the
# signature field (the specification, Chain between partitions) is unread.
[[allow]]
what = "unread_input"
names = ["chain0_in[14]", "chain0_in[15]", "chain0_in[16]",
  "chain0_in[17]", "chain0_in[18]", "chain0_in[19]", "chain0_in[20]",
  "chain0_in[21]", "chain0_in[22]", "chain0_in[23]", "chain0_in[24]",
  "chain0_in[25]", "chain0_in[26]", "chain0_in[27]", "chain0_in[28]",
  "chain0_in[29]", "chain0_in[30]", "chain0_in[31]", "chain0_in[32]",
  "chain0_in[33]", "chain0_in[34]", "chain0_in[35]", "chain0_in[36]",
  "chain0_in[37]", "chain0_in[38]", "chain0_in[39]", "chain0_in[40]",
  "chain0_in[41]", "chain0_in[42]", "chain0_in[43]", "chain0_in[44]",
  "chain0_in[45]", "chain0_in[46]", "chain0_in[47]", "chain0_in[48]",
  "chain0_in[49]", "chain0_in[50]", "chain0_in[51]", "chain0_in[52]",
  "chain0_in[53]", "chain0_in[54]", "chain0_in[55]", "chain0_in[56]",
  "chain0_in[57]", "chain0_in[58]", "chain0_in[59]", "chain0_in[60]",
  "chain0_in[61]", "chain0_in[62]", "chain0_in[63]", "chain0_in[64]",
  "chain0_in[65]", "chain0_in[66]", "chain0_in[67]", "chain0_in[68]",
  "chain0_in[69]", "chain0_in[70]", "chain0_in[71]", "chain0_in[72]",
  "chain0_in[73]", "chain0_in[74]", "chain0_in[75]", "chain0_in[76]",
  "chain0_in[77]", "chain1_in[14]", "chain1_in[15]", "chain1_in[16]",
  "chain1_in[17]", "chain1_in[18]", "chain1_in[19]", "chain1_in[20]",
  "chain1_in[21]", "chain1_in[22]", "chain1_in[23]", "chain1_in[24]",
  "chain1_in[25]", "chain1_in[26]", "chain1_in[27]", "chain1_in[28]",
  "chain1_in[29]", "chain1_in[30]", "chain1_in[31]", "chain1_in[32]",
  "chain1_in[33]", "chain1_in[34]", "chain1_in[35]", "chain1_in[36]",
  "chain1_in[37]", "chain1_in[38]", "chain1_in[39]", "chain1_in[40]",
  "chain1_in[41]", "chain1_in[42]", "chain1_in[43]", "chain1_in[44]",
  "chain1_in[45]", "chain1_in[46]", "chain1_in[47]", "chain1_in[48]",
  "chain1_in[49]", "chain1_in[50]", "chain1_in[51]", "chain1_in[52]",
  "chain1_in[53]", "chain1_in[54]", "chain1_in[55]", "chain1_in[56]",
  "chain1_in[57]", "chain1_in[58]", "chain1_in[59]", "chain1_in[60]",
  "chain1_in[61]", "chain1_in[62]", "chain1_in[63]", "chain1_in[64]",
  "chain1_in[65]", "chain1_in[66]", "chain1_in[67]", "chain1_in[68]",
  "chain1_in[69]", "chain1_in[70]", "chain1_in[71]", "chain1_in[72]",
  "chain1_in[73]", "chain1_in[74]", "chain1_in[75]", "chain1_in[76]",
  "chain1_in[77]"]
reason = "the adjacency reads the pointer that the LAG level chose; the chain's signature field feeds only the levels' hash"

# The ECO budget: instances added, resized, moved or removed, at most 4% of
# the A0 cells
[[goal]]
figure = "eco_changes_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 4.0
