# Node sign-off
include = "signoff/che_node.limits.toml"
design = "designs/che_node.json"

[files]
synth = "build/che_node/1_synth.v"
odb = "build/che_node/3_place.odb"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/che_node_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_node_shift.sdc"]

# Scan ports in the functional mode: held off by scan_en, so only a short budget is kept
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.4069]
output_ns = [0.0, 0.0814]

# Every port in the shift mode, at half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Kit SRAMs with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Hardened tile, signed off at its own level
[[macro]]
name = "che_tile"
lef = "build/che_tile/views/che_tile.lef"
gds = "build/che_tile/views/che_tile.gds"
lib = { slow = "build/che_tile/views/che_tile_ss.lib", typical = "build/che_tile/views/che_tile_tt.lib", fast = "build/che_tile/views/che_tile_ff.lib" }

# Scan chains stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's flip-flops into the 17 chains after synthesis, and the RTL ties scan_out[16] to 0"
