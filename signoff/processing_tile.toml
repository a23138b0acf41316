include = "signoff/processing_tile.limits.toml"
design = "designs/processing_tile.json"

[files]
synth = "build/flow/processing_tile/results/asap7/processing_tile/base/1_2_yosys.v"
odb = "build/flow/processing_tile/results/asap7/processing_tile/base/6_final.odb"
gds = "build/flow/processing_tile/results/asap7/processing_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/processing_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/processing_tile_shift.sdc"]

# The tile's port budgets: half the core period on each side of the boundary, since the top's
# switch registers sit beside the tile and every tile port is registered.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
