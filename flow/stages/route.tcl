# -----------------------------------------------------------------------------
# route.tcl : detailed route to zero violations
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage route]

set ::clock_tree_built 1
load_stage $block 5_grt [list $tech(slow_corner) $tech(fast_corner)]
set reports [report_dir $block]

if {![grt::have_routes]} {
  flow_fail "5_grt.odb holds no global route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc           $reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# ------------------------------------------------------------------------------
# Save, checks and reports
# ------------------------------------------------------------------------------

# The routed database is saved first, since the route is the longest step of
# the flow and the checks below may stop it.
global_connect
save_stage $block 5_route

# The router writes its final markers to the report. Any marker stops here.
set violations [route_violations $reports/5_route_drc.rpt]

set antenna_nets [check_antennas -report_file $reports/5_route_antenna.rpt]

check_supplies
check_macros
estimate_parasitics -global_routing
report_stage $block 5_route
append_summary $block 5_route [list \
  route_violations $violations \
  antenna_nets     $antenna_nets]

if {$violations} {
  flow_fail "$violations routing violations remain, see $reports/5_route_drc.rpt"
}
if {$antenna_nets} {
  flow_fail "$antenna_nets nets break the antenna rules"
}
