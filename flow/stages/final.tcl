# -----------------------------------------------------------------------------
# final.tcl : fill, extraction, final timing and hand-off files
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage final]
set dir   [block_dir $block]

# The routed database, or its ECO stage where the block has one
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
set ::clock_tree_built 1
set corners [list $tech(slow_corner) $tech(typical_corner) $tech(fast_corner)]
load_stage $block $routed $corners
set reports [report_dir $block]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $tech(fill_cells)
check_placement -verbose
global_connect
check_supplies
check_macros

# ------------------------------------------------------------------------------
# Files, extraction and timing
# ------------------------------------------------------------------------------

write_final_files $block
set spefs [extract_final $block $corners]

# Port budgets take their reference pin at the mean clock arrival when the
# SDC is read, so it is read again on the extracted clock nets
read_constraints [constraints_file $block]
dict for {corner path} $spefs {
  read_spef -corner $corner $path
}

report_parasitic_annotation -report_unannotated > $reports/6_final_annotation.rpt

set wns [report_stage $block 6_final]
report_corners $block 6_final
report_clock_figures $block 6_final
lassign [hold_buffer_figures] hold_count hold_area
append_summary $block 6_final [list \
  parasitics           "OpenRCX, 6_final.<corner>.spef" \
  hold_buffers         $hold_count \
  hold_buffer_area_um2 [format %.1f $hold_area]]

# The shift mode comes last, since it reads the SDC and parasitics again
report_shift $block 6_final $spefs

if {$wns < 0} {
  puts "FLOW-WARNING setup WNS $wns ps with extracted parasitics"
}
