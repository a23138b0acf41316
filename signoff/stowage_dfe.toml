include = ["signoff/stowage_dfe.limits.toml", "signoff/stowage_dfe.sources.toml"]  # feed points from flow/power_sources.py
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

# The kit's fakeram models OR a write into the old word, so the bench's models stand in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "processing_tile"
lef = "build/flow/processing_tile/views/processing_tile.lef"
gds = "build/flow/processing_tile/views/processing_tile.gds"
lib = { slow = "build/flow/processing_tile/views/processing_tile_slow.lib", fast = "build/flow/processing_tile/views/processing_tile_fast.lib", typical = "build/flow/processing_tile/views/processing_tile_typical.lib" }

# CONVERTER FIFO
# The top bit of a Gray pointer equals the top bit of its count, and synthesis keeps one register
# for both on some sides, so the pointer entries name their synchronisers instead of the bits.
[[crossing]]
scheme = "synchroniser"
from = ["receive.fifo.write_*", "receive.fifo.read_*"]
to = ["receive.fifo.read_pointer_sync[*].stage.first_stage", "receive.fifo.write_pointer_sync[*].stage.first_stage"]
reason = "Gray pointers of the converter FIFO, one sync_2ff per bit on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["receive.fifo.write_request", "receive.fifo.write_acknowledge", "receive.fifo.read_request", "receive.fifo.read_acknowledge"]
reason = "four-phase flush request and acknowledge between the converter and core resets, each level through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["receive.fifo.memory"]
reason = "FIFO words written on clk_converter are read only behind the write pointer as read_pointer_sync gives it, and the word split takes them on fifo_valid"

# BASEBAND FIFO
[[crossing]]
scheme = "synchroniser"
from = ["baseband.fifo.write_*", "baseband.fifo.read_*"]
to = ["baseband.fifo.read_pointer_sync[*].stage.first_stage", "baseband.fifo.write_pointer_sync[*].stage.first_stage"]
reason = "Gray pointers of the baseband FIFO, one sync_2ff per bit on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["baseband.fifo.write_request", "baseband.fifo.write_acknowledge", "baseband.fifo.read_request", "baseband.fifo.read_acknowledge"]
reason = "four-phase flush request and acknowledge between the core and baseband resets, each level through its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["baseband.fifo.memory"]
reason = "beats written on clk_core are read only behind the write pointer as read_pointer_sync gives it, and the skid buffer and output register take them on fifo_valid"

# REGISTER RING
[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "registers.acknowledge"]
reason = "request and acknowledge of the ring access handshake, each through its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_reset"]
reason = "the bridge's copy of the core reset, a level that the ring node synchronises so that it answers an access which the core will never acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring.request_write", "ring.request_address", "ring.request_write_data"]
reason = "the ring node sets the access a cycle before the request rises and holds it until the access ends, and the bridge takes it on the output of request_sync"

[[crossing]]
scheme = "qualified"
from = ["registers.response_status", "registers.response_read_data"]
reason = "the bridge sets the response with the acknowledge and holds it until the request falls, and the ring node takes it on the output of acknowledge_sync"

# TILE READ-BACK
[[crossing]]
scheme = "static"
from = ["tiles[*].processor.config_read_data[16]", "tiles[*].processor.config_read_data[17]",
        "tiles[*].processor.config_read_data[18]", "tiles[*].processor.config_read_data[19]",
        "tiles[*].processor.config_read_data[20]", "tiles[*].processor.config_read_data[21]",
        "tiles[*].processor.config_read_data[22]", "tiles[*].processor.config_read_data[23]",
        "tiles[*].processor.config_read_data[24]", "tiles[*].processor.config_read_data[25]",
        "tiles[*].processor.config_read_data[26]", "tiles[*].processor.config_read_data[27]",
        "tiles[*].processor.config_read_data[28]", "tiles[*].processor.config_read_data[29]",
        "tiles[*].processor.config_read_data[30]", "tiles[*].processor.config_read_data[31]"]
reason = "no tile setting is wider than 16 bits, so the tile ties read-back bits 31 to 16 low and its Liberty gives those pins no clock arc"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_converter_n", "rst_baseband_n", "rst_ring_n"]
modes = ["func", "shift"]
reason = "each asynchronous reset input feeds only its own domain's reset synchronizer, which has no scan bypass"

[[allow]]
what = "constant_output"
names = ["baseband_user[3]"]
reason = "the interface defines user codes {2'b00, stream} for reports and {2'b01, stream} for read-outs, so the top bit of the four-bit field stays low"

[[inserted]]
hold = { scan_enable = 0, "processing_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, also through the tiles' scan_in pins; the RTL tile never reads scan_in and the netlist tile reads it only at scan inputs, which scan_enable = 0 holds off, so the pins are held low"

# The scan ports sit still in functional mode, where scan_enable is held at 0, and take half a
# core period there, as the tile's ports do.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

[power]
workload = "test=workload"
