# Engine top, scan shift mode (ps, fF)

# Clocks
# Both clocks come from the tester at 200 MHz in shift.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 60 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fab_clk -period 5000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# Shift holds scan_en high, which opens every clock gate and selects the
# scan input of every flop. Test mode passes the reset pins straight to the
# flops, so the tester drives them like any other input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Port budgets
# Every port has 2000 ps outside, counted from the mean clock arrival at our
# own flops of its domain.
source /opt/signoff/sdc.tcl
set fab_outside [at_mean_arrival fab_clk]
set core_outside [at_mean_arrival core_clk]

# Fabric domain: the three links, the fabric chain and the fabric reset
set fab_inputs [get_ports {smp_valid smp_data[*] smp_last res_ready afc_ready scan_in[16] fab_rst_n}]
set fab_outputs [get_ports {smp_ready res_valid res_data[*] res_last afc_valid afc_data[*] scan_out[16]}]
set_input_delay {*}$fab_outside -max 2000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 2000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Core domain: chains 0 to 15, the core reset and the scan controls
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  core_rst_n scan_en scan_mode}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Crossings from fab_clk to core_clk
# The two clocks stay asynchronous in shift, so the crossings keep the
# bounds of the functional mode. The sample FIFO's write pointer and the
# result and AFC FIFOs' read pointers are Gray coded and captured by
# synchronizers, as is the fabric reset on its way to the core side of each
# FIFO. The FIFO entries are read by the core side only once the
# synchronized pointer shows them written, two core cycles after the write.
# One core period bounds every such path, so that a pointer's bits arrive
# within one cycle of each other and an entry is settled before the pointer
# that announces it.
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

# Fabric reset pin at the core-side synchronizer
# In shift the reset pin is an ordinary input, 2000 ps outside, so its path
# to the core side's synchronizer keeps one core period beyond that. Without
# this, the bound above from fab_clk would count the whole input delay
# against one core period.
set_max_delay -ignore_clock_latency 2943 -from [get_ports fab_rst_n] -to [get_pins u_fab_reset_to_core/capture*/D]

# Reset pins at the D pins of their synchronizers and the core's reset register
# All are scan flops, which take SI while scan_en is 1 in this mode, so the
# pins' paths to these D pins capture nothing here; their hold check is cut.
# The functional mode keeps the pins' bound.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}] \
  -to [get_pins {u_core_reset_sync/capture*/D rst_n*/D u_fab_reset_sync/capture*/D}]

# With its hold cut, the core reset pin keeps a bound like the fabric
# reset's: 2000 ps outside and one core period inside.
set_max_delay -ignore_clock_latency 2943 -from [get_ports core_rst_n] \
  -to [get_pins {u_core_reset_sync/capture*/D rst_n*/D}]

