include = "signoff/cpr.limits.toml"
design = "design.json"

# About 140,000 placed cells: every tool gets four times its usual time
patience = 4

# The routed block; -D final=4_cts reads the database after the tree instead, while routing runs
[vars]
results = "build/flow/results/asap7/cpr/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/6_final.gds"

# Power and IR drop, with the workload run's activity at TT
# Feed points from scripts/power_sources.tcl: one on each M9 strap at each bump row of the
# chip's grid, 50 um apart (generated; run it again if the grid or the outline changes)
[power]
sources.VDD = [
  ["M9", 267.480, 25.0], ["M9", 267.480, 75.0], ["M9", 267.480, 125.0], ["M9", 245.880, 25.0],
  ["M9", 245.880, 75.0], ["M9", 245.880, 125.0], ["M9", 224.280, 25.0], ["M9", 224.280, 75.0],
  ["M9", 224.280, 125.0], ["M9", 202.680, 25.0], ["M9", 202.680, 75.0], ["M9", 202.680, 125.0],
  ["M9", 181.080, 25.0], ["M9", 181.080, 75.0], ["M9", 181.080, 125.0], ["M9", 159.480, 25.0],
  ["M9", 159.480, 75.0], ["M9", 159.480, 125.0], ["M9", 137.880, 25.0], ["M9", 137.880, 75.0],
  ["M9", 137.880, 125.0], ["M9", 116.280, 25.0], ["M9", 116.280, 75.0], ["M9", 116.280, 125.0],
  ["M9", 94.680, 25.0], ["M9", 94.680, 75.0], ["M9", 94.680, 125.0], ["M9", 73.080, 25.0],
  ["M9", 73.080, 75.0], ["M9", 73.080, 125.0], ["M9", 51.480, 25.0], ["M9", 51.480, 75.0],
  ["M9", 51.480, 125.0], ["M9", 29.880, 25.0], ["M9", 29.880, 75.0], ["M9", 29.880, 125.0],
  ["M9", 8.280, 25.0], ["M9", 8.280, 75.0], ["M9", 8.280, 125.0],
]
sources.VSS = [
  ["M9", 264.280, 25.0], ["M9", 264.280, 75.0], ["M9", 264.280, 125.0], ["M9", 242.680, 25.0],
  ["M9", 242.680, 75.0], ["M9", 242.680, 125.0], ["M9", 221.080, 25.0], ["M9", 221.080, 75.0],
  ["M9", 221.080, 125.0], ["M9", 199.480, 25.0], ["M9", 199.480, 75.0], ["M9", 199.480, 125.0],
  ["M9", 177.880, 25.0], ["M9", 177.880, 75.0], ["M9", 177.880, 125.0], ["M9", 156.280, 25.0],
  ["M9", 156.280, 75.0], ["M9", 156.280, 125.0], ["M9", 134.680, 25.0], ["M9", 134.680, 75.0],
  ["M9", 134.680, 125.0], ["M9", 113.080, 25.0], ["M9", 113.080, 75.0], ["M9", 113.080, 125.0],
  ["M9", 91.480, 25.0], ["M9", 91.480, 75.0], ["M9", 91.480, 125.0], ["M9", 69.880, 25.0],
  ["M9", 69.880, 75.0], ["M9", 69.880, 125.0], ["M9", 48.280, 25.0], ["M9", 48.280, 75.0],
  ["M9", 48.280, 125.0], ["M9", 26.680, 25.0], ["M9", 26.680, 75.0], ["M9", 26.680, 125.0],
  ["M9", 5.080, 25.0], ["M9", 5.080, 75.0], ["M9", 5.080, 125.0],
]

[[mode]]
name = "func"
sdc = ["flow/cpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cpr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram_256x64"

# The parser frames packets and transform blocks by the lengths in their headers
[[allow]]
what = "unread_input"
names = ["pd_last", "lvl_last"]
reason = "the senders mark each packet's and transform block's last beat, but the block frames both by the sizes in the header and does not examine the flags"

# Reset, from the encoder core with the west-edge streams
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports in function, budgeted like the west-edge streams
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan enable changes only between shift and capture
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 200 MHz, every port at a fifth of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
