include = ["signoff/mpe.limits.toml", "signoff/mpe.bumps.toml"]
design = "designs/mpe.json"

# the routed tile's views; early runs take those of the placed tile (-D tile_views=build/mpe_tile/early)
[vars]
tile_views = "build/mpe_tile"

[files]
synth = "build/mpe/synth.v"
odb = "build/mpe/final.odb"
gds = "build/mpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpe.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "mpe_tile"
lef = "$tile_views/mpe_tile.lef"
gds = "build/mpe_tile/final.gds"
lib = { slow = "$tile_views/mpe_tile_ss.lib", typical = "$tile_views/mpe_tile_tt.lib", fast = "$tile_views/mpe_tile_ff.lib" }

# Port budgets that the specification adds to the locked ones (doc/specification.rst, Port budgets): the compute
# scan chains sit beside the edge stream, and shift mode is timed at 10 ns with 375 ps outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "mpe_tile/scan_in[0]" = 0, "mpe_tile/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into chains after synthesis, through the tiles' scan inputs. The functional comparison holds scan_en and test_mode low, and the tiles' scan inputs, which no tile flop reads in functional mode, at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release in mpe_reset_sync"

# registers by their names in the final netlist
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.ring_flag_reg", "u_ring_node.compute_flag_seen_reg", "u_ring_node.acknowledge_reg", "u_ring_node.compute_flag_reg", "u_ring_node.ring_flag_seen_reg"]
reason = "request, acknowledge and reset levels of the ring crossing, each through a two-stage mpe_sync"

# synthesis merges the held address into answer_address, which takes the same bits of the frame
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write_reg", "u_ring_node.held_write_data[*]_reg", "u_ring_node.answer_address[*]_reg"]
reason = "the ring command, held from its request until the acknowledge falls, is taken in the compute domain on issue, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_error_reg", "u_ring_node.response_data[*]_reg"]
reason = "the response is written before acknowledge rises and held until the next request, and the ring domain takes it on the synchronized acknowledge"
