# -----------------------------------------------------------------------------
# checks.tcl : stage gates on constraints, supplies and macros
# -----------------------------------------------------------------------------

# check_setup prints a warning line for each kind of problem, followed by the
# objects, indented. Before stitching, the open SI pins of scan flops may be
# let through.
proc check_constrained {block stage {open_scan_inputs 0}} {
  set path [report_dir $block]/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks > $path
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set problems {}
  set skipped 0
  set heading ""
  set kept 0
  set dropped 0
  foreach line [concat $lines [list "end"]] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s+(\S+)} $line -> name]} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
      if {$open_scan_inputs && [string match */SI $name] && $inst ne "NULL" &&
          [[$inst findITerm SI] getNet] eq "NULL"} {
        incr dropped
        incr skipped
        continue
      }
      if {!$kept} {
        lappend problems $heading
      }
      lappend problems $line
      incr kept
      continue
    }
    # A heading stands unless every object under it was an open SI pin
    if {$heading ne "" && !$kept && !$dropped} {
      lappend problems $heading
    }
    set heading $line
    set kept 0
    set dropped 0
  }
  if {[llength $problems]} {
    foreach line [lrange $problems 0 19] {
      puts "FLOW-ERROR $line"
    }
    flow_fail "check_setup lists [llength $problems] objects, see $path"
  }
  if {$skipped} {
    puts "FLOW $skipped open SI pins wait for scan stitching"
  }
  puts "FLOW check_setup clean: every endpoint constrained and clocked"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    foreach pin [lrange $open 0 19] {
      puts "FLOW-ERROR unconnected supply pin $pin"
    }
    flow_fail "[llength $open] supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![$net isSpecial]} {
      flow_fail "supply net [$net getName] is not special"
    }
  }
  puts "FLOW every supply pin is connected"
}

# Macros must be fixed, inside the core, on the manufacturing grid, upright
# or mirrored only, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "FLOW-ERROR illegal macro: $fault"
    }
    flow_fail "[llength $faults] macro faults"
  }
  puts "FLOW [expr {[llength $boxes] / 2}] macros fixed, inside the core and clear of each other"
}

# Markers that the detailed router left in its report
proc route_violations {report} {
  if {![file readable $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Spacing markers that only the clock nets' non-default rule makes. The tree's
# root nets carry a rule of double spacing at the default width, which the
# router checks like a deck rule, while the deck asks only the layer's own
# minimum spacing. A marker counts here only if it is a metal spacing marker,
# one of its nets has a non-default rule, and both sides of its box reach the
# layer's minimum spacing, so that the gap between the shapes meets the deck
# whatever the box's orientation. Every other marker stays a violation, and
# sign-off's DRC reads the deck itself on the GDS.
proc ndr_spacing_markers {report} {
  if {![file readable $report]} {
    return 0
  }
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count 0
  set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match type sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $text] {
    if {[string trim $type] ne "Metal Spacing"} {
      continue
    }
    set ndr 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
          set ndr 1
        }
      }
    }
    set layer [$tech findLayer $layer_name]
    if {!$ndr || $layer eq "NULL"} {
      continue
    }
    set spacing [expr {double([$layer getSpacing]) / $dbu}]
    set width   [expr {$x2 - $x1}]
    set height  [expr {$y2 - $y1}]
    if {$width + 1e-6 >= $spacing && $height + 1e-6 >= $spacing} {
      incr count
      puts "FLOW non-default-rule marker on $layer_name at ($x1, $y1): $sources, [format %.3f $width] x [format %.3f $height] um against [format %.3f $spacing]"
    }
  }
  return $count
}

