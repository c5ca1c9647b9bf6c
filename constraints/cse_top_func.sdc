# Engine top, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# Scan is off in functional use: every clock gate follows its enable, every
# flop takes its D input, and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port drivers and loads
# The hand-off views are written without drivers, because write_timing_model
# would add the driver's delay to every arc of the engine.
if {![info exists ::top_timing_view] || !$::top_timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [get_ports {smp_ready scan_out[*]}]
set_load 10 [get_ports {res_valid res_data[*] res_last afc_valid afc_data[*]}]

# Port budgets count from the mean clock arrival at our own flops.
source /opt/signoff/sdc.tcl
set fab_outside [at_mean_arrival fab_clk]
set core_outside [at_mean_arrival core_clk]

# Sample link
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$fab_outside -max 800 $sample_inputs
set_input_delay {*}$fab_outside -min 0 $sample_inputs
set_output_delay {*}$fab_outside -max 800 [get_ports smp_ready]
set_output_delay {*}$fab_outside -min 0 [get_ports smp_ready]

# Result link
set_input_delay {*}$fab_outside -max 900 [get_ports res_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports res_ready]
set_output_delay {*}$fab_outside -max 900 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$fab_outside -min 0 [get_ports {res_valid res_data[*] res_last}]

# AFC link
set_input_delay {*}$fab_outside -max 900 [get_ports afc_ready]
set_input_delay {*}$fab_outside -min 0 [get_ports afc_ready]
set_output_delay {*}$fab_outside -max 900 [get_ports {afc_valid afc_data[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {afc_valid afc_data[*]}]

# Tile scan inputs
# scan_en is held at 0 here, so every tile flop takes its D input and no
# tile's scan_in reaches a capture. The tile's equivalence check proves it:
# its routed netlist equals, with scan_en at 0, the synthesized one, which
# leaves scan_in unread. The tile views keep the arcs all the same, and the
# lockup latches ahead of them open on the falling edge, so without this the
# unused paths would be timed in half a cycle. Shift mode times them.
set_false_path -through [get_pins {u_tile*/scan_in[*]}]

# Scan chain ends
# Chains 0 to 15 run on core_clk and chain 16 on fab_clk. In functional use
# they are timed like the tile's ports, at 40% of the period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 377 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 377 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 800 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside -max 800 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[16]}]

# Scan controls
# Case analysis above holds them, and their delays keep the ports
# constrained.
set_input_delay {*}$core_outside -max 377 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# Reset pins
# Both resets are asynchronous and enter through two-flop synchronizers.
# The bound keeps the pin-to-synchronizer wire within one core period, and
# hold has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Crossings from fab_clk to core_clk
# The sample FIFO's write pointer and the result and AFC FIFOs' read
# pointers are Gray coded and captured by synchronizers, as is the fabric
# reset on its way to the core side of each FIFO. The FIFO entries are read
# by the core side only once the synchronized pointer shows them written,
# two core cycles after the write. One core period bounds every such path,
# so that a pointer's bits arrive within one cycle of each other and an
# entry is settled before the pointer that announces it.
set fab_to_core_captures [get_pins {u_link_rx/u_write_pointer_sync/capture*/D
  u_link_tx/u_report_read_sync/capture*/D u_link_tx/u_afc_read_sync/capture*/D u_fab_reset_to_core/capture*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks fab_clk] -to $fab_to_core_captures
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_captures

# Sample FIFO entries, read on the core side behind the write pointer
set sample_entries [get_cells {u_link_rx/g_entry*stored*}]
set_max_delay -ignore_clock_latency 943 -from $sample_entries -to [get_clocks core_clk]
set_false_path -hold -from $sample_entries -to [get_clocks core_clk]

# Crossings from core_clk to fab_clk
# The mirror image: the sample FIFO's read pointer, the result and AFC
# FIFOs' write pointers, the core reset, and the result and AFC entries
# that the fabric senders read.
set core_to_fab_captures [get_pins {u_link_rx/u_read_pointer_sync/capture*/D
  u_link_tx/u_report_write_sync/capture*/D u_link_tx/u_afc_write_sync/capture*/D u_core_reset_to_fab/capture*/D}]
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to $core_to_fab_captures
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_captures

# Result and AFC FIFO entries, read by the fabric senders behind the write
# pointers
set report_entries [get_cells {u_link_tx/g_entry*report_stored* u_link_tx/g_entry*afc_stored*}]
set_max_delay -ignore_clock_latency 943 -from $report_entries -to [get_clocks fab_clk]
set_false_path -hold -from $report_entries -to [get_clocks fab_clk]
