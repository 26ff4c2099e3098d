# -----------------------------------------------------------------------------
# rebuild_partition.func.sdc : partition, functional mode
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Clock
# =============================================================================

create_clock -name core_clk -period 943 [get_ports core_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Hold scan_en low because scan shift is off in functional operation. The
# shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# Beat input from the broadcast registers beside the partition
set beat_inputs [get_ports {in_valid in_data in_line in_last in_tag in_error}]
set_input_delay  {*}$core_clock -max 377 $beat_inputs
set_input_delay  {*}$core_clock -min 0   $beat_inputs

# in_coef comes unregistered from the coefficient SRAM in the west strip and
# spends most of its cycle at the top.
set_input_delay  {*}$core_clock -max 600 [get_ports in_coef]
set_input_delay  {*}$core_clock -min 0   [get_ports in_coef]

# Bank status to the ingress
set_output_delay {*}$core_clock -max 566 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0   [get_ports in_ready]

# Drain output to the egress arbiter
set drain_outputs [get_ports {out_valid out_data out_line out_crc out_tag}]
set_output_delay {*}$core_clock -max 620 $drain_outputs
set_output_delay {*}$core_clock -min 0   $drain_outputs
set_input_delay  {*}$core_clock -max 480 [get_ports out_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports out_ready]

# The reset comes from a register of the top placed below the partition.
set_input_delay  {*}$core_clock -max 620 [get_ports core_rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports core_rst_n]

# Scan is wired straight from the top's south ports. Its budget includes the
# top's own 377 ps and the route up the partition column.
set test_inputs [get_ports {scan_en scan_in}]
set_input_delay  {*}$core_clock -max 720 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 720 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out]
