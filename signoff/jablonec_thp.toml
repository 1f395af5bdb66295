include = "signoff/jablonec_thp.limits.toml"
design = "designs/jablonec_thp.json"

# The layout that a run judges: the top's build folder, or a copy of one run's results (-D layout=...)
[vars]
layout = "build/jablonec_thp"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jablonec_thp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jablonec_thp_shift.sdc"]

[[macro]]
name = "lane_tile"
lef = "$layout/tile_views/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "$layout/tile_views/lane_tile_slow.lib", typical = "$layout/tile_views/lane_tile_typical.lib", fast = "$layout/tile_views/lane_tile_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, asserted asynchronously and released through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.crossing_core.acknowledge", "u_crossing.crossing_core.core_in_reset", "u_crossing.ring_node.request"]
reason = "the four-phase handshake's request and acknowledge and the core-in-reset flag, each through a two-flop synchronizer (specification, Top-level control)"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.ring_node.request_write", "u_crossing.ring_node.request_data", "u_crossing.ring_node.request_address"]
reason = "the command is held in ring-domain registers while the request is high, and the core loads it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.crossing_core.response_refused", "u_crossing.crossing_core.response_data"]
reason = "the response is held in core-domain registers while the acknowledge is high, and the ring side loads it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_lane[*].u_tile.scan_in"]
reason = "scan data: the shift mode's constraints time it against clk, and in the functional mode scan_en holds every scan flop on its functional input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
