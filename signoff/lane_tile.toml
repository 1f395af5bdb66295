include = "signoff/lane_tile.limits.toml"
design = "designs/lane_tile.json"

[files]
synth = "build/lane_tile/synth.v"
odb = "build/lane_tile/final.odb"
gds = "build/lane_tile/final.gds"

# The bench runs the whole top around the tile, so its SRAMs need models here too
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"

# The tile's own bench drives the chain ports that the top leaves open at lanes 0 and 15
[[extra_bench]]
top = "lane_tile_tb"
files = ["tb/lane_model_pkg.sv", "tb/lane_tile_tb.sv"]
plusargs = ["+test=chains +seed=1 +lane_id=0", "+test=chains +seed=2 +lane_id=5", "+test=chains +seed=3 +lane_id=10",
            "+test=chains +seed=4 +lane_id=15"]

[[mode]]
name = "func"
sdc = ["constraints/lane_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Tile port budgets, derived from the top's in the specification (Timing budgets)
[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.491]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_enable"
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lane_id*"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.020, 0.420]
output_ns = [-0.020, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
