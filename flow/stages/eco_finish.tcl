# -----------------------------------------------------------------------------
# eco_finish.tcl : markers, extraction and timing of the ECO stage
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage eco_finish]
set dir   [block_dir $block]

set ::clock_tree_built 1
set corners [list $tech(slow_corner) $tech(fast_corner)]
load_stage $block 5_eco $corners
set reports [report_dir $block]
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------------------
# Markers left by the route
# ------------------------------------------------------------------------------

# Markers that the route cannot mend sit where a new cell crowds the pins of
# its neighbours (R30 trial: a hold buffer under a scan flop, whose SE and SI
# wires the router shorted, 12 markers left after 60 passes). The signal nets
# of every standard cell at such a marker lose their wires and are routed
# again. This runs in a session of its own: in the session of the first route
# the router kept all 36 markers through two such rounds (R31), while a new
# session took the same 89 nets to 0 markers.
set drc_report $reports/5_eco_drc.rpt
if {[route_violations $drc_report] > [ndr_spacing_markers $drc_report]} {
  set marker_nets [nets_at_markers $drc_report]
  set_global_route_limits $block
  global_route -start_incremental
  foreach net $marker_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  apply_layer_limits $block
  puts "FLOW marker round: [llength $marker_nets] nets lose their wires"
  route_eco_nets $reports 1
  global_connect
  save_stage $block 5_eco
}

set markers      [route_violations $drc_report]
set ndr_markers  [ndr_spacing_markers $drc_report]
set violations   [expr {$markers - $ndr_markers}]
set antenna_nets [check_antennas -report_file $reports/5_eco_antenna.rpt]
check_supplies
check_macros

# ------------------------------------------------------------------------------
# Timing on the extracted result
# ------------------------------------------------------------------------------

# The database is saved, so the extraction may now rewrite the session's wires
set eco_spef $dir/5_eco.spef
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $eco_spef
set spefs [dict create]
foreach corner $corners {
  read_spef -corner $corner $eco_spef
  dict set spefs $corner $eco_spef
}

# The port budgets take their reference pin at the mean clock arrival when
# the SDC is read, so it is read again on the extracted clock nets. Without
# that the reference came from unwired arrivals, 16 ps later than with the
# SPEF on the top (R31).
read_constraints [constraints_file $block]
dict for {corner path} $spefs {
  read_spef -corner $corner $path
}
report_corners $block 5_eco
report_shift $block 5_eco $spefs
# The electrical reports time the functional mode with scan_en held, so
# the slew of its tree is counted here with the port free
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_scan_en_electrical.rpt
set channel [open $reports/5_eco_scan_en_electrical.rpt]
set limit_pins [regexp -all -line {\(VIOLATED\)$} [read $channel]]
close $channel
set_case_analysis 0 [get_ports scan_en]
if {$limit_pins} {
  puts "FLOW-WARNING $limit_pins pins over the slew or capacitance limit with scan_en free, see $reports/5_eco_scan_en_electrical.rpt"
}
lassign [hold_buffer_figures] hold_count hold_area
append_summary $block 5_eco [list \
  parasitics           "OpenRCX, 5_eco.spef" \
  scan_en_limit_pins    $limit_pins \
  route_violations     $violations \
  ndr_spacing_markers  $ndr_markers \
  antenna_nets         $antenna_nets \
  hold_buffers         $hold_count \
  hold_buffer_area_um2 [format %.1f $hold_area]]

if {$violations} {
  flow_fail "$violations routing violations remain, see $reports/5_eco_drc.rpt"
}
if {$antenna_nets} {
  flow_fail "$antenna_nets nets break the antenna rules"
}
