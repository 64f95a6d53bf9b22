include = "signoff/corr_engine.limits.toml"
design = "designs/corr_engine.json"

[files]
synth = "build/corr_engine/results/asap7/corr_engine/base/1_2_yosys.v"
odb = "build/corr_engine/results/asap7/corr_engine/base/6_final.odb"
gds = "build/corr_engine/results/asap7/corr_engine/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/corr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_engine_shift.sdc"]

# Port budgets
# Every engine port is registered inside, so the engine takes a little over
# half of each core cycle and the top level keeps the rest for its wires.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
ports = ["scan_in", "scan_out"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chain after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no clock gate or reset synchronizer, so test_mode has no load inside it"
