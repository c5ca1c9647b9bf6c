# Correlator tile, hardened partition
include = ["signoff/cse_tile.limits.toml", "signoff/cse_tile.cover.toml"]
design = "designs/cse_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_tile_shift.sdc"]

# Port budgets of the tile: registered on both sides, at most 40% of the
# core period outside the tile.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["bc_smp_valid", "bc_tap_valid"]
reason = "the lane sequencer counts samples and taps from bc_start and bc_pass; the valid strobes stay on the broadcast for the interface and are not read inside the tile"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
