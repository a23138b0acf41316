include = "signoff/stowage_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/stowage_dfe/results/asap7/stowage_dfe/base/1_2_yosys.v"
odb = "build/flow/stowage_dfe/results/asap7/stowage_dfe/base/6_final.odb"
gds = "build/flow/stowage_dfe/results/asap7/stowage_dfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stowage_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stowage_dfe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "processing_tile"
lef = "build/flow/processing_tile/views/processing_tile.lef"
gds = "build/flow/processing_tile/results/asap7/processing_tile/base/6_final.gds"
lib = { slow = "build/flow/processing_tile/views/processing_tile_slow.lib", fast = "build/flow/processing_tile/views/processing_tile_fast.lib", typical = "build/flow/processing_tile/views/processing_tile_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_converter_n", "rst_baseband_n", "rst_ring_n"]
modes = ["func", "shift"]
reason = "each asynchronous reset input feeds only its own domain's reset synchronizer, which has no scan bypass"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# The scan inputs sit still in functional mode, where scan_enable is held at 0. The constraints
# give them half a core period there, as the tile's ports have.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]
