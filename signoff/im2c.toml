include = "signoff/im2c.limits.toml"
design = "design.json"

# About 32,000 cells and 13 macros in one flat run
patience = 2

# The kit's extra DRC rules ran in full on run 24 and gave no marker, in 2 hours 23 minutes.
# A release of a design this size leaves them out too.
[decks]
extra_rules = false

# Build folder of the flow; another run's folder is given with -D build=FOLDER
[vars]
build = "build/im2c"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/read_select.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/read_select.sdc"]

# Tester budget in scan shift, 40% of the shift period in and out on every clocked pin
[[timing.port]]
name = ["scan_in", "scan_out", "tx*", "rxin*", "agc*", "rxout*", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan pins in operation and BIST, where the tester drives nothing. A tenth of the period, since
# the clk chains start on falling-edge registers.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "mbist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Reference histories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Decimator delay lines and coefficient stores
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Correlation accumulators
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and the 8 chains are stitched by location after global placement. The RTL declares the scan ports and ties scan_out low until then."

# Register port request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_port.req_level"]
reason = "Request level of the four-phase handshake, taken on clk by a two-flop synchronizer."

# Register port acknowledge into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_port.ack_level"]
reason = "Acknowledge level of the four-phase handshake, taken on reg_clk by a two-flop synchronizer."

# Core ready into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.u_port.core_ready"]
reason = "Level set when the core side of the port leaves its settle state after a core reset, taken on reg_clk by a two-flop synchronizer. The port takes no request before it sees the level."

# Holding registers into the core
[[crossing]]
scheme = "qualified"
from = ["u_reg.u_port.hold_we", "u_reg.u_port.hold_addr", "u_reg.u_port.hold_wdata"]
reason = "Loaded only when a request is taken and held until it is acknowledged. The core copies them only after the synchronized request is seen."

# Read data into reg_clk
[[crossing]]
scheme = "qualified"
from = ["u_reg.u_port.core_rdata"]
reason = "Loaded when the core completes a read and held until the next access. The port copies it only after the synchronized acknowledge is seen."

# Resets in operation
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "Both resets are asserted asynchronously and released through a two-flop reset synchronizer in each domain they clear. On reg_clk, rst_n clears only u_reg.u_port.u_core_seen. Its output clears the request level through a reset stage and reaches the register port's logic only through the two-flop synchronizer u_reg.u_port.u_alive_sync, so every port register sees a core reset at one reg_clk edge."

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizers, so the tester drives every reset directly and holds it high through the shift."

# Outline frozen at RTL freeze, 5:1 at 53% starting utilization
[[goal]]
figure = "die_width_um"
min = 4271.3
max = 4271.5

[[goal]]
figure = "die_height_um"
min = 854.2
max = 854.4

# Supply taps
# Five feed points per rail on TopMetal2 at x = (2i + 1) W / 10 of the frozen die (W = 4271.40 um),
# on each rail's strap nearest the centre line (y = 427.14 um): VDD at y 427.68, VSS at y 412.68.
[power]
sources.VDD = [["TopMetal2", 427.14, 427.68], ["TopMetal2", 1281.42, 427.68], ["TopMetal2", 2135.70, 427.68], ["TopMetal2", 2989.98, 427.68], ["TopMetal2", 3844.26, 427.68]]
sources.VSS = [["TopMetal2", 427.14, 412.68], ["TopMetal2", 1281.42, 412.68], ["TopMetal2", 2135.70, 412.68], ["TopMetal2", 2989.98, 412.68], ["TopMetal2", 3844.26, 412.68]]
