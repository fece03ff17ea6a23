include = ["signoff/ddc_top.limits.toml", "signoff/ddc_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/ddc_top/synth.v"
odb = "build/ddc_top/final.odb"
gds = "build/ddc_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "ddc_tile"
lef = "build/ddc_tile/ddc_tile.lef"
gds = "build/ddc_tile/final.gds"
# The tile's views with the input transition limit that its timing model
# leaves out (make tile-limits, scripts/tile_limits.py)
lib = { slow = "build/ddc_tile/ddc_tile_slow_limited.lib", typical = "build/ddc_tile/ddc_tile_typical_limited.lib", fast = "build/ddc_tile/ddc_tile_fast_limited.lib" }

# Static IR drop is measured from the bumps that scripts/bump_sources.py
# writes beside this file

# Scan ports and the shift mode, beside the specification's budgets
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/ddc_top/ddc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ddc_top/ddc_top.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after synthesis"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle"]
to     = ["u_apb.u_request_sync.stage1"]
reason = "request toggle of the APB handshake, taken into clk by a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge_toggle"]
to     = ["u_apb.u_acknowledge_sync.stage1"]
reason = "acknowledge toggle of the APB handshake, taken into pclk by a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_valid", "u_apb.held_write", "u_apb.held_address", "u_apb.held_wdata"]
reason = "held in pclk from the request toggle until its acknowledge, and captured in clk only when the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.answer_rdata", "u_apb.answer_error"]
reason = "held in clk until the next request, and captured in pclk only when the synchronised acknowledge toggle changes"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each taken through its own two-stage synchroniser"

# Unread ports
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the bridge ignores the two low address bits"
