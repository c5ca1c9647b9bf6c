# Engine top, settings of the own stages

set top_design cse_top
set top_threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

# Build folders, relative to the repository root
set top_build build/top
set top_func_sdc constraints/cse_top_func.sdc

# Tile views: the tile flow's, or the planned outline until those exist
set top_tile_lef [expr {[info exists ::env(TOP_TILE_LEF)] ? $::env(TOP_TILE_LEF) : "build/tile/cse_tile.lef"}]
set top_tile_libs {SS build/tile/cse_tile_ss.lib FF build/tile/cse_tile_ff.lib}

# Library: the tile's choices
set top_vts {LVT SLVT}
set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set top_srams {fakeram7_256x32 fakeram_256x64}

# Floorplan
set top_site asap7sc7p5t
set top_row_pair 0.54
set top_channel 5.0
set top_sram_halo 3.0
set top_sram_side_halo 1.0
set top_spine_channel 12.0
set top_centre_group 40.0
set top_combiner_column 10.0
set top_pin_layer M4
set top_pin_pitch_tracks 6

# Taps
set top_tap_cell TAPCELL_ASAP7_75t_L
set top_tap_distance 25

# Routing: signals on M1 to M7, M8 and M9 for the supply mesh
set top_signal_layers M2-M7
set top_clock_layers M4-M7
set top_max_routing_layer M7

# Placement
set top_place_density 0.65
set top_chain_end_x 30.0

# IR drop: the bump array, and the tiles' power until their own run gives it
set top_bump_pitch 50.0
set top_bump_size 16.0
set top_tile_power_density 1.6

# Views at both corners; the SRAMs have one view for every corner
set top_sram_libs [lmap sram $top_srams {string cat $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib}]
set top_macro_libs [dict create SS [concat $top_sram_libs [dict get $top_tile_libs SS]] \
  FF [concat $top_sram_libs [dict get $top_tile_libs FF]]]

# Clock tree
set top_clock_wire_layer M5
set top_clock_root_buffer BUFx12_ASAP7_75t_L
set top_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set top_clock_cluster_size 20
set top_clock_cluster_diameter 25

# Repair margins (ps)
# Extraction of the routed top took 6.1 ps of hold from the global-route
# estimate (+3.7 to -2.4 ps, run top-13). The ECO now repairs hold on the
# extracted top, so the margin before routing is 8 ps, not 12: at 12 the
# hold cells on the refiner's wide paths cost up to 24 ps of setup at
# global route (run top-18).
set top_setup_margin 5
set top_hold_margin 8

# Global routing
set top_layer_adjustments {M2 0.45 M3 0.35 M4 0.35 M5 0.3 M6 0.3 M7 0.3}

# Hold buffers: the delay cells, freed for hold repair alone
set top_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
