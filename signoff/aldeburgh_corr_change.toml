name = "aldeburgh_corr_change"
include = ["signoff/aldeburgh_corr.limits.toml", "eco/frozen.toml"]
design = "$src/designs/aldeburgh_corr.json"
patience = 3

# The patched copy of the sources (make change-sources)
[vars]
src = "build/change/src"

# The changed top, and the synthesis of the patched RTL that it must equal
[files]
synth = "build/change/synth/results/asap7/aldeburgh_corr/base/1_2_yosys.v"
odb = "build/aldeburgh_corr/results/asap7/aldeburgh_corr/change/6_final.odb"
gds = "build/aldeburgh_corr/results/asap7/aldeburgh_corr/change/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["$src/constraints/aldeburgh_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$src/constraints/aldeburgh_corr_shift.sdc"]

# Scan ports in functional mode
# The scan enable is low, so each scan port takes 45% of its chain's clock
# period either way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Memories
# The kit's models of these macros have the wrong ports or none.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Hardened engine
[[macro]]
name = "corr_engine"
lef = "build/corr_engine/views/corr_engine.lef"
gds = "build/corr_engine/results/asap7/corr_engine/base/6_final.gds"
lib = { slow = "build/corr_engine/views/corr_engine_slow.lib", typical = "build/corr_engine/views/corr_engine_typical.lib", fast = "build/corr_engine/views/corr_engine_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and passes two flops in its own domain before use"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_*.u_write_pointer.*", "u_lane_rx_*.u_read_pointer.*"]
reason = "Gray-coded elastic buffer pointers, taken from their own flops straight into a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_*.u_lane_reset.stage2*", "u_lane_rx_*.lane_open*", "u_lane_rx_*.core_open*"]
reason = "the lane's reset and clear acknowledge go to the core, and the core's open flag to the lane, so both sides of a buffer restart together"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx_*.overflow_toggle*"]
reason = "each lane's dropped-sample toggle reaches the core through a synchronizer, where a change marks one dropped sample"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx_*.entries*"]
reason = "an elastic buffer entry is read only once the synchronized write pointer covers it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config.request*", "u_ring_node.u_config.acknowledge*", "u_ring_node.u_config.cfg_valid*",
        "u_ring_node.u_status.request*", "u_ring_node.u_status.acknowledge*"]
reason = "four-phase request and acknowledge of the configuration and status copies, and the core's shadows-valid flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config.holding*", "u_ring_node.u_status.holding*"]
reason = "holding registers stay still from request to acknowledge and are taken only on the synchronized request"

# The shift SDC times the lane resets as inputs of their own lane clocks, so
# only the core and ring resets still cross in shift mode.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift each reset port drives its domain directly and the tester holds it"

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Mutants
# The kit's clock-gate cell holds its enable in a latch. Read as plain RTL
# the latch opens in the same step as the clock edge, so the gated registers
# would take the new data. It is simulated as the bench simulates it.
[[mutants.keep]]
module = "clock_gate"
reason = "the clock-gate cell's latch must keep the kit cell's timing"

# Size of the change
# Set from the patch's synthesis before the change's first route. Its cones
# and flops come to 490 cells, the new loads on 30 release 1.1 nets get a
# buffer each, and up to 80 delay buffers may go to hold. The gates that go
# are the dead part of the replaced read decode, 257 in the netlist step.
# Every routed net with a changed pin is counted, 721 in the netlist step,
# with room for the hold buffers' nets.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 260

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
