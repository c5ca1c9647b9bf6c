# Correlator tile, settings of the own stages

set tile_design cse_tile
set tile_threads 8

# Build folders, relative to the repository root
set tile_build build/tile
set tile_func_sdc constraints/cse_tile_func.sdc

# Library: LVT base, SLVT for repair alone
set tile_vts {LVT SLVT}
set tile_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Floorplan
# The outline is sized from the scan-swapped netlist. Its aspect follows the
# plan's 65 x 105.8 um tile, so four tiles and their channels make the
# die's width.
set tile_utilization 0.62
set tile_aspect [expr {105.8 / 65.0}]
set tile_row_pair 0.54
set tile_row_margin 0.27
set tile_site asap7sc7p5t

# Pins, in one group at the middle of the south edge on every other M5
# track. The group may be 24 um wide, which keeps the middle tiles' pins
# clear of the top's centre column.
set tile_pin_layer M5
set tile_pin_pitch_tracks 2
set tile_pin_length 0.192
set tile_pin_group_width 24.0

# Taps
set tile_tap_cell TAPCELL_ASAP7_75t_L
set tile_tap_distance 25

# Routing: signals on M2 to M5 (M1 inside the cells), M6 for the supply pins
set tile_signal_layers M2-M5
set tile_clock_layers M4-M5
set tile_max_routing_layer M5

# Scan
# Chains are reordered after the tree leaf by leaf. The next leaf is the
# nearest within this window (ps) of the latest early arrival left.
set tile_scan_chains 8
set tile_scan_window 3

# Placement
# A target density near the utilization spreads the lanes' adders evenly.
# At 0.72 the centre of the lane array overflowed M3 at global route and
# routed nets ran up to seven times their length (run tile-09).
set tile_place_density 0.66

# Clock tree
set tile_clock_wire_layer M5
set tile_clock_root_buffer BUFx12_ASAP7_75t_L
set tile_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tile_clock_cluster_size 20
set tile_clock_cluster_diameter 25

# Repair margins (ps)
set tile_setup_margin 5
set tile_hold_margin 6

# Global routing
# Vertical tracks bind, so M3 and M5 keep most of their capacity. M5
# loses about a quarter of its tracks to the supply straps.
set tile_layer_adjustments {M2 0.4 M3 0.2 M4 0.3 M5 0.25}
set tile_macro_libs {}

# Hold buffers
# The delay cells are barred with the other weak cells and freed for hold
# repair alone, where one of them replaces three or four small buffers.
set tile_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
