# Huaraz-SFU top sign-off configuration
include = "signoff/sfu_top.limits.toml"
design = "designs/sfu_top.json"

# the tile's views, written from its placed or routed database
[vars]
tile = "build/sfu_tile"

[files]
synth = "build/sfu_top/1_synth.v"
odb = "build/sfu_top/6_final.odb"
gds = "build/sfu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_top.sdc"]

# coefficient SRAM, one a lane
[[macro]]
name = "fakeram_256x64"

# hardened tile, eight copies
[[macro]]
name = "sfu_tile"
lef = "$tile/sfu_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/sfu_tile_slow.lib", typical = "$tile/sfu_tile_typical.lib", fast = "$tile/sfu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_cfg_in", "scan_cfg_out"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and are stitched by location after global placement"

# Both reset pins come from outside with no known phase, and each enters a two-flop synchronizer of its own domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by two flip-flops on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift the tester holds both reset pins, and the synchronizer flip-flops shift as part of their chains"

# The functional ports keep their budgets in scan shift.
[[timing.port]]
name = "core*_req_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "core*_res_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Scan ports in functional mode have the request ports' budgets, or the AXI port's on cfg_clk.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_cfg_in"
modes = ["func"]
input_ns = [0.0, 1.100]

[[timing.port]]
name = "scan_cfg_out"
modes = ["func"]
output_ns = [0.0, 1.100]

# In scan shift at 10 ns, a quarter of the period is left outside the block.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# the cfg_clk chain shifts at 20 ns
[[timing.port]]
name = "scan_cfg_in"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_cfg_out"
modes = ["shift"]
output_ns = [0.0, 5.0]
