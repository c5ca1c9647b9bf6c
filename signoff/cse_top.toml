# Cell-search engine top with eight hardened tiles
include = ["signoff/cse_top.limits.toml", "signoff/cse_top.cover.toml", "signoff/cse_top.sources.toml"]
design = "designs/cse_top.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cse_tile"
lef = "build/tile/cse_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/cse_tile_ss.lib", typical = "build/tile/cse_tile_tt.lib", fast = "build/tile/cse_tile_ff.lib" }

# Scan chain ends in functional mode: timed like the tile's ports, at 40% of
# the core period, since the locked budgets name only the links.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[allow]]
what = "latch"
names = ["*_scan_lockup_*"]
reason = "lockup latches between tiles on each scan chain, open while the clock is low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are inserted and stitched after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain and carried to the other side of each link FIFO"

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
