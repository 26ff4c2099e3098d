# -----------------------------------------------------------------------------
# clock_crossings.tcl : clock sinks split at macro columns
# -----------------------------------------------------------------------------

# Macros of the given masters merged into columns where their x ranges
# overlap and they stand at most gap um apart in y. Each column is
# {x0 y0 x1 y1 crossings}, in um, where crossings are the y of each gap
# between its macros and of a point clearance beyond each end.
proc clock_macro_columns {masters gap clearance} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  set columns {}
  foreach box [lsort -real -index 1 $boxes] {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
      lassign [lindex $columns $index] cx0 cy0 cx1 cy1 crossings
      if {$x0 < $cx1 && $x1 > $cx0 && $y0 - $cy1 <= $gap} {
        lappend crossings [expr {($cy1 + $y0) / 2.0}]
        lset columns $index [list [expr {min($cx0, $x0)}] $cy0 [expr {max($cx1, $x1)}] $y1 $crossings]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend columns [list $x0 $y0 $x1 $y1 {}]
    }
  }

  return [lmap column $columns {
    lassign $column x0 y0 x1 y1 crossings
    list $x0 $y0 $x1 $y1 [list [expr {$y0 - $clearance}] {*}$crossings [expr {$y1 + $clearance}]]
  }]
}

# Sinks of one tap that lie beside a macro column on the side away from
# the hub at hub_x, while others of the tap lie on the hub's side. Returns
# {near far crossing}, where crossing is the point x y (um) beside the
# column on the hub's side, at the gap or end nearest to the far sinks;
# far is empty when the tap does not straddle a column.
proc clock_far_sinks {iterms columns hub_x clearance} {
  foreach column $columns {
    lassign $column x0 y0 x1 y1 crossings
    set near {}
    set far  {}
    foreach iterm $iterms {
      lassign [clock_centre $iterm] x y
      set beyond [expr {$hub_x > $x1 ? $x < $x0 : $x > $x1}]
      if {$beyond && $y > $y0 && $y < $y1} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {![llength $far] || ![llength $near]} {
      continue
    }
    lassign [clock_mean_point $far] - far_y
    set nearest [lindex [lsort -real -index 0 [lmap crossing $crossings {list [expr {abs($crossing - $far_y)}] $crossing}]] 0 1]
    set side [expr {$hub_x > $x1 ? $x1 + $clearance : $x0 - $clearance}]
    return [list $near $far [list $side $nearest]]
  }
  return [list $iterms {} {}]
}
