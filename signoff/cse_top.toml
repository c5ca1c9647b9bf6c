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
lib = { slow = "build/tile/cse_tile_ss.lib", typical = "build/tile/cse_tile_tt.lib", fast = "build/tile/cse_tile_ff_hold.lib" }

# Scan chain ends in functional mode: timed like the tile's ports, at 40% of
# the core period, since the locked budgets name only the links.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[allow]]
what = "latch"
names = ["*u_scan_lockup*"]
reason = "scan lockup latches after each tile on every core chain, open while the clock is low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's own flops stitched into the chains after synthesis; the RTL carries the tiles' chains, their lockup latches and the chain end registers, and ties scan_out[16] low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain and carried to the other side of each link FIFO"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_fab_reset_sync.settled"]
modes = ["func"]
reason = "each side's synchronized reset, carried to the other side of the links through a two-stage synchronizer (u_core_reset_to_fab, u_fab_reset_to_core)"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.read_gray", "u_link_rx.read_pointer[3]", "u_link_rx.write_gray", "u_link_rx.write_pointer[3]",
        "u_link_tx.afc_read_gray[0]", "u_link_tx.afc_read_pointer[1]", "u_link_tx.afc_write_gray[0]", "u_link_tx.afc_write_pointer[1]",
        "u_link_tx.report_read_gray[0]", "u_link_tx.report_read_pointer[1]", "u_link_tx.report_write_gray[0]", "u_link_tx.report_write_pointer[1]"]
reason = "Gray-coded pointers of the three link FIFOs, each bit through a two-stage synchronizer; a Gray code's top bit is the pointer's top bit, which synthesis shares"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.g_entry[*].stored", "u_link_tx.g_entry[*].report_stored", "u_link_tx.g_entry[*].afc_stored"]
reason = "link FIFO words, written before the write pointer moves and read only where the synchronized write pointer shows them"

[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
