# -----------------------------------------------------------------------------
# probe_layer_capacity.tcl : free global-route tracks of one layer over an instance
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage probe]

set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set layer    [expr {[info exists ::env(LAYER)] ? $::env(LAYER) : "M7"}]
set instance [expr {[info exists ::env(INSTANCE)] ? $::env(INSTANCE) : "u_partition2"}]
set empty    [expr {[info exists ::env(EMPTY_LAYER)] ? $::env(EMPTY_LAYER) : ""}]

set ::clock_tree_built 1
load_stage $block $stage [list $tech(slow_corner)]

# One pass without congestion iterations is enough for the capacities
set_global_routing_layer_adjustment [join $tech(layers,$block) -] 0.25
if {$empty ne ""} {
  set_routing_layers \
    -signal [lindex $tech(layers,$block) 0]-$empty \
    -clock  [join $tech(clock_layers,$block) -]
  set_global_routing_layer_adjustment $empty 1.0
}
global_route -congestion_iterations 0 -allow_congestion -verbose

# Capacity less blockage and use in every gcell over the instance
set db_block [ord::get_db_block]
set gcells   [$db_block getGCellGrid]
set tech_layer [[ord::get_db_tech] findLayer $layer]
set inst     [$db_block findInst $instance]
if {$inst eq "NULL"} {
  flow_fail "no instance $instance"
}
set box      [$inst getBBox]
set columns  [$gcells getGridX]
set rows     [$gcells getGridY]
set capacity 0
set taken    0
set cells    0
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
  set x [lindex $columns $column]
  if {$x < [$box xMin] || [lindex $columns [expr {$column + 1}]] > [$box xMax]} {
    continue
  }
  for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set y [lindex $rows $row]
    if {$y < [$box yMin] || [lindex $rows [expr {$row + 1}]] > [$box yMax]} {
      continue
    }
    set capacity [expr {$capacity + [$gcells getCapacity $tech_layer $column $row]}]
    set taken    [expr {$taken + [$gcells getUsage $tech_layer $column $row]}]
    incr cells
  }
}
if {$cells == 0} {
  flow_fail "no gcell lies inside $instance"
}
puts [format "PROBE %s over %s at %s, empty layer '%s': %d gcells, capacity %.0f, blocked or used %.0f, free %.0f" \
  $layer $instance $stage $empty $cells $capacity $taken [expr {$capacity - $taken}]]
