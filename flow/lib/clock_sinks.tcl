# -----------------------------------------------------------------------------
# clock_sinks.tcl : macro clock pins, clock gates and leaf drivers
# -----------------------------------------------------------------------------

# Clock pins of the given macros, as a list of pin and net pairs
proc macro_clock_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm [$iterm getNet]
      }
    }
  }
  return $pins
}

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, so their clock pins are taken off the net until it has run.
proc detach_clock_pins {pins} {
  foreach {iterm net} $pins {
    $iterm disconnect
  }
  puts "FLOW [expr {[llength $pins] / 2}] macro clock pins detached for the tree builder"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers from a clock net back to the clock port, nearest first. Empty when
# the way back meets anything but a buffer, such as a clock gate.
proc clock_buffers_to_port {net} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $chain
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    lappend chain $inst
    set net [$input getNet]
  }
  return {}
}

# The clock gate that a clock net hangs below, through buffers; empty for a
# net that reaches the port through buffers alone
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return $inst
    }
    set net [$input getNet]
  }
  return ""
}

# A buffer is taken out by moving its loads to its input net.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers of the given masters left without a load, removed until none is
# left
proc remove_unloaded_buffers {masters} {
  set removed 0
  while 1 {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni $masters} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || (![llength [net_loads $output]] && ![llength [$output getBTerms]])} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      return $removed
    }
    foreach inst $found {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

# Clock nets that reach the port through buffers only, with the late arrival
# at their driver in the given corner
proc free_clock_nets {masters corner} {
  sta::worst_slack_cmd max
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![llength [clock_buffers_to_port $output]]} {
      continue
    }
    set arrival [clock_pin_arrival [sta::find_pin [$inst getName]/Y]]
    if {[dict exists $arrival $corner max]} {
      lappend nets [list $output [dict get $arrival $corner max] {*}[$inst getLocation]]
    }
  }
  return $nets
}

# Mean late arrival in a corner over clock pins given as instance/pin names
proc mean_arrival {pin_names corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [dict get [clock_pin_arrival [sta::find_pin $name]] $corner max]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Mean late arrival of each branch, from a dict of branch and pin names
proc branch_means {branch_pins corner} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {branch pins} $branch_pins {
    dict set means $branch [mean_arrival $pins $corner]
  }
  return $means
}

# One driver for a group of macro clock pins, placed at x y (DBU) on a new
# net. The driver is fed later, from the tap that suits its arrival.
proc add_leaf_driver {name master_name pins x y} {
  set block [ord::get_db_block]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach {iterm old_net} $pins {
    $iterm connect $net
  }
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  return $driver
}

proc feed_leaf_driver {driver net} {
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------

# Clock pins cut into groups of at most size by place. The longer side of
# their bounding box is cut where each part gets its share of whole groups,
# names breaking ties so that the cut repeats.
proc clock_clusters {iterms size {span 0}} {
  set count [expr {int(ceil([llength $iterms] / double($size)))}]
  if {$count <= 1 && ($span <= 0 || [llength $iterms] < 2)} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list {*}[clock_centre $iterm] [clock_pin_name $iterm] $iterm}]
  lassign [clock_spread [lmap point $points {lindex $point 0}]] - x0 x1
  lassign [clock_spread [lmap point $points {lindex $point 1}]] - y0 y1
  if {$count <= 1} {
    if {$x1 - $x0 + $y1 - $y0 <= $span} {
      return [list $iterms]
    }
    set count 2
  }
  set axis   [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -real -index $axis [lsort -index 2 $points]]
  set cut    [expr {int(round([llength $iterms] * double($count / 2) / $count))}]
  set low    [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 3}]
  set high   [lmap point [lrange $sorted $cut end] {lindex $point 3}]
  return [concat [clock_clusters $low $size $span] [clock_clusters $high $size $span]]
}

# Every clock gate on the net takes the given cell, and one with more than
# size clock pins below it, or with pins spread over more than span um
# (half-perimeter), gets copies, so that each copy drives one cluster of at
# most size pins within span and stands at the cluster's centre. The copies share the gate's clock, enable
# and test enable, and the gated net of copy N takes the name of the gate's
# with _cloneN. Without them the tree builder moves one gate to the root of
# a gated tree that spans a strip, so the gate is clocked by the depth of
# that tree ahead of its registers and its enable crosses the strip. Returns
# the number of copies added.
#
# No two gates stand on one point. On a scratch top placement after R41 the
# copies of job-table entries 49 and 50 had clusters with the same centre and
# stood on one point, and the tree builder covered 284 of the 285 sinks of
# their tap net: entry 50's copy was left without a clock. A gate whose point
# is taken moves east by its own width until it finds a free one, and
# legalization then places it.
proc clock_clone_gates {net size cell {span 0}} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    flow_fail "no clock gate cell $cell"
  }
  set added  0
  set taken  [dict create]
  set moved  0
  foreach iterm [clock_loads $net] {
    set gate [$iterm getInst]
    if {![clock_is_gate $gate]} {
      continue
    }
    set gated [clock_gated_net $gate]
    if {[$gate getMaster] ne $master} {
      $gate swapMaster $master
    }
    set index 0
    foreach cluster [clock_clusters [clock_loads $gated] $size $span] {
      if {$index == 0} {
        set copy $gate
      } else {
        set copy     [odb::dbInst_create $block $master [$gate getName]_clone$index]
        set copy_net [odb::dbNet_create $block [$gated getName]_clone$index]
        $copy_net setSigType CLOCK
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
            continue
          }
          set pin_name [$mterm getName]
          set source   [[$gate findITerm $pin_name] getNet]
          if {$pin_name eq "GCLK"} {
            [$copy findITerm $pin_name] connect $copy_net
          } elseif {$source ne "NULL"} {
            [$copy findITerm $pin_name] connect $source
          }
        }
        clock_move_loads $cluster $copy_net
        incr added
      }
      lassign [clock_mean_point $cluster] x y
      set copy_x [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
      set copy_y [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      if {[dict exists $taken "$copy_x $copy_y"]} {
        incr moved
      }
      while {[dict exists $taken "$copy_x $copy_y"]} {
        incr copy_x [$master getWidth]
      }
      dict set taken "$copy_x $copy_y" 1
      $copy setLocation $copy_x $copy_y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "FLOW-CLOCK [$net getName]: $moved clock gates moved off a point that another gate held"
  return $added
}
