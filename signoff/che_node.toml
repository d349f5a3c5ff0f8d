# Node sign-off
include = ["signoff/che_node.limits.toml", "signoff/che_node_bumps.toml"]
design = "designs/che_node.json"

[files]
synth = "build/che_node/1_synth.v"
odb = "build/che_node/6_final.odb"
gds = "build/che_node/6_final.gds"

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
gds = "build/che_tile/6_final.gds"
lib = { slow = "build/che_tile/views/che_tile_ss.lib", typical = "build/che_tile/views/che_tile_tt.lib", fast = "build/che_tile/views/che_tile_ff.lib" }

# Scan chains stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's flip-flops into the 17 chains after synthesis, and the RTL ties scan_out[16] to 0"

# SRAM power for the drop analysis, from the requirements; the bumps feed the M9 straps
[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram_256x64 = 5.0

# Clock-domain crossings between cfg_clk and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.u_crossing.request", "u_register_block.u_crossing.core_ack"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_config_reset_sync.stage1", "u_front_reset_sync.stage1"]
modes = ["func"]
reason = "configuration reset, released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "static"
from = ["cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the raw configuration reset around its synchronizers, so in the shift mode cfg_rst_n, timed on cfg_clk, reaches registers on clk; the integration notes (section Port budgets) ask for it held high through shift and capture while scan_mode is 1"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.u_crossing.address_pin", "u_register_block.u_crossing.write_pin", "u_register_block.u_crossing.wdata_pin"]
to = ["u_register_block.u_crossing.access_address", "u_register_block.u_crossing.access_write", "u_register_block.u_crossing.access_wdata"]
reason = "request words held by the requester while reg_req is high; the core captures them only after the synchronized request rises"

[[crossing]]
scheme = "other"
from = ["u_register_block.u_crossing.core_rdata"]
to = ["reg_rdata"]
reason = "read data held by the core from before reg_ack rises until reg_req falls; the requester samples it only after it sees reg_ack"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "scan data into each tile's chain head, whose first flip-flop takes it only while scan_en is high; the functional mode holds scan_en low and drops the setup check from scan_in, and the shift mode times the chain on its own clock"

# Register bits that no register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register holds more than 24 bits, and bits that the register map does not list ignore writes (interface specification, section Registers)"
