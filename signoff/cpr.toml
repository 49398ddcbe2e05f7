include = "signoff/cpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/cpr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/cpr/base/6_final.odb"
gds = "build/flow/results/asap7/cpr/base/6_final.gds"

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
