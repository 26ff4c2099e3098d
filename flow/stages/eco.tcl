# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage eco]
set dir   [block_dir $block]

set ::clock_tree_built 1
set corners [list $tech(slow_corner) $tech(fast_corner)]
load_stage $block 5_route $corners
set reports [report_dir $block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $reports/5_eco.spef
foreach corner $corners {
  read_spef -corner $corner $reports/5_eco.spef
}
report_corners $block 5_eco_pre_repair

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only the cells that the repair adds or resizes may move in legalization,
# so every other cell is locked around it.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The repair keeps 5 ps of setup and hold, since sign-off extracts again and
# read 7.7 ps better setup than the flow on the reset path of R12.
set eco_margin_ps 5
global_route -start_incremental
repair_setup $eco_margin_ps
repair_hold $eco_margin_ps
repair_shift_hold $block $eco_margin_ps

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on every new, resized or moved cell lose their wires and are routed
# again, the rest keep theirs.
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW [dict size $touched] nets on changed cells routed again"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
global_connect

# The detailed router routes every net that has guides, and the routed
# database keeps the guides of its first route. With them, an earlier round
# routed all 32,000 nets again over their own wires and grew to over 400,000
# markers in its first pass (626,019 in a trial of this stage). Only the
# changed nets keep their guides.
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------

if {[dict size $touched]} {
  detailed_route \
    -output_drc           $reports/5_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  global_connect
}
save_stage $block 5_eco

set violations [route_violations $reports/5_eco_drc.rpt]
check_supplies
check_macros
lassign [hold_buffer_figures] hold_count hold_area
append_summary $block 5_eco [list \
  eco_nets             [dict size $touched] \
  route_violations     $violations \
  hold_buffers         $hold_count \
  hold_buffer_area_um2 [format %.1f $hold_area]]

if {$violations} {
  flow_fail "$violations routing violations remain, see $reports/5_eco_drc.rpt"
}
