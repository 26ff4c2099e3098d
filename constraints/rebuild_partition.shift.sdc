# -----------------------------------------------------------------------------
# rebuild_partition.shift.sdc : partition, scan shift mode
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Clock
# =============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Hold scan_en high for the whole mode, which leaves only the chains live.
# OpenSTA passes no rising edge through ICGx1 with SE at 1 and shows the gated
# registers as unclocked in its own reports. Sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drive, load and derates
# =============================================================================

# Leave out the input drivers while timing views are written. The model would
# otherwise carry the driver's delay into every arc, and the top adds it again.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The accumulator SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# core_clk interfaces
# =============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# Every port alike
set data_inputs [get_ports {
    in_valid in_data in_line in_coef in_last in_tag in_error
    out_ready
    core_rst_n scan_en scan_in
}]
set data_outputs [get_ports {
    in_ready
    out_valid out_data out_line out_crc out_tag
    scan_out
}]
set_input_delay  {*}$core_clock -max 4500 $data_inputs
set_input_delay  {*}$core_clock -min 0    $data_inputs
set_output_delay {*}$core_clock -max 4500 $data_outputs
set_output_delay {*}$core_clock -min 0    $data_outputs
