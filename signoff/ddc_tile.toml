include = "signoff/ddc_tile.limits.toml"
design = "designs/ddc_tile.json"

[files]
synth = "build/ddc_tile/synth.v"
odb = "build/ddc_tile/final.odb"
gds = "build/ddc_tile/final.gds"

# Budgets against the top registers around the tile, derived in the SDC.
# A feedthrough drives one hop of top wire to the next tile (15 fF in the
# SDC); every other output drives up to 240 um of it (60 fF).
[[timing.port]]
name = "*"
input_ns = [0.03, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

# The scan inputs come straight from the top's ports and the reset from a
# register beside the tile: their least input delay is 0 (SDC).
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_enable"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "pred_*"
load_ff = 60

[[timing.port]]
name = "scan_out*"
load_ff = 60

[[mode]]
name = "func"
sdc = ["flow/ddc_tile/ddc_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ddc_tile/ddc_tile.sdc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after synthesis"
