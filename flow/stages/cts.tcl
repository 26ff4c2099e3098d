# -----------------------------------------------------------------------------
# cts.tcl : post-tree constraints and repair
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage cts]

# The repair runs in a session of its own. In the session that built the
# tree, repair_design stopped with ORD-2018 on a pin of the edited netlist
# once the gate copies kept their own nets (R26 trial), and from the saved
# tree it ran clean.
load_stage $block 4_tree [list $tech(slow_corner) $tech(fast_corner)]
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets are read again against the mean clock arrival of the tree.
set ::clock_tree_built 1
read_constraints [constraints_file $block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate copies and the scan order bring new enable and shift nets. Repair
# skips a net held constant by case analysis, so scan_en, held at 0 in this
# mode, is freed while its tree to the gate copies is built.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
estimate_parasitics -placement

# The port budgets take their reference pin from the arrivals at the time the
# SDC is read. Read on wire-free arrivals, the top's pin stood 8.2 ps from the
# mean, and the setup repair stopped on frag_job paths 9.9 ps worse than it
# saw (R33), so a block may read the SDC again on the estimated wires
# (repair(reference_on_parasitics) 1).
if {[info exists repair(reference_on_parasitics)] && $repair(reference_on_parasitics)} {
  read_constraints [constraints_file $block]
  estimate_parasitics -placement
}

report_corners $block 4_cts_pre_repair

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The tree stage closes with 40 ps of setup slack at the slow corner. Hold
# keeps a margin for the flat timing of the top, where a block reads a few
# ps worse than alone.
set setup_margin_ps 40
set hold_margin_ps  10

# A block may keep the stage's setup margin through hold repair
# (repair(tree_hold_keeps_setup) 1). Hold that only costs setup is then left
# to the repair at global route, on routed parasitics.
set hold_setup_margin_ps 0
if {[info exists repair(tree_hold_keeps_setup)] && $repair(tree_hold_keeps_setup)} {
  set hold_setup_margin_ps $setup_margin_ps
}
repair_setup $setup_margin_ps
repair_hold $hold_margin_ps $hold_setup_margin_ps
detailed_placement

# A stage short of its margin after the hold buffers and their legalization
# gets one more setup pass. On the top of R45 the setup repair closed at
# +40.3 ps and the stage read +38.0 ps on rebuilt_ready to rebuilt_data[1]_reg
# after 159 hold buffers and a legalization that moved one cell 32.3 um; one
# more pass on the same tree database resized two cells and read +40.1 ps,
# with hold at FF unchanged (+9.9 ps).
estimate_parasitics -placement
if {[time_ps [sta::worst_slack_cmd max]] < $setup_margin_ps} {
  repair_setup $setup_margin_ps
  detailed_placement
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks, reports and save
# ------------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
check_supplies
check_macros
check_constrained $block 4_cts
set wns [report_stage $block 4_cts]
report_corners $block 4_cts
set insertion [report_clock_figures $block 4_cts]
lassign [hold_buffer_figures] hold_count hold_area
append_summary $block 4_cts [list \
  hold_buffers $hold_count \
  hold_buffer_area_um2 [format %.1f $hold_area]]

set slow_late [tcl::mathfunc::max {*}[lmap class {flop macro} {
  expr {[dict exists $insertion $tech(slow_corner) $class] ? [dict get $insertion $tech(slow_corner) $class max] : 0}
}]]
append_summary $block 4_cts [list insertion_max_slow_ps [format %.1f $slow_late]]
if {[info exists clock_tree(insertion_share)] && $slow_late > $clock_tree(insertion_share)} {
  puts "FLOW-WARNING insertion delay [format %.1f $slow_late] ps at the slow corner exceeds the block's $clock_tree(insertion_share) ps share"
}

save_stage $block 4_cts

if {$wns < $setup_margin_ps} {
  puts "FLOW-WARNING setup WNS $wns ps is short of the $setup_margin_ps ps margin of the tree stage"
}
