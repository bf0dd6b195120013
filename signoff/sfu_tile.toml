# Huaraz-SFU tile sign-off configuration
include = "signoff/sfu_tile.limits.toml"
design = "designs/sfu_tile.json"

[files]
synth = "build/sfu_tile/1_synth.v"
odb = "build/sfu_tile/6_final.odb"
gds = "build/sfu_tile/6_final.gds"

# The tile has no SRAM, but the top-level bench that tests it where it stands holds the four coefficient SRAMs.
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/sfu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfu_tile.sdc"]

# scan flip-flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and are stitched by location after global placement"

# every port, as at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# dispatch bus and select from the top's dispatch register
[[timing.port]]
name = "disp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.750]

# stall and reset, each straight into its port register
[[timing.port]]
name = "stall"
modes = ["func", "shift"]
input_ns = [0.0, 0.700]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.700]

# free slot, to the top's assignment
[[timing.port]]
name = "slot_free"
modes = ["func", "shift"]
output_ns = [0.0, 0.900]

# result register, to the top's output buffer
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.750]

# Scan ports in functional mode have the dispatch bus's and the results' budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.750]

# In scan shift at 10 ns, half of the period is left outside the tile.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
