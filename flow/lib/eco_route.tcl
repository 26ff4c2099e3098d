# -----------------------------------------------------------------------------
# eco_route.tcl : detailed route of an ECO's changed nets
# -----------------------------------------------------------------------------

proc route_eco_nets {reports round} {
  set attempt 0
  while 1 {
    set route_log $reports/5_eco_route_${round}_$attempt.log
    set route_command [list detailed_route \
      -output_drc           $reports/5_eco_drc.rpt \
      -drc_report_iter_step 1 \
      -verbose 1]
    if {![catch {tee -file $route_log $route_command} error]} {
      return
    }
    set channel [open $route_log]
    set stuck_pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $stuck_pins] || [incr attempt] > 3} {
      flow_fail "detailed route of the ECO stopped: $error"
    }
    foreach {match pin} $stuck_pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      set net  [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin]] getNet]}]
      if {$net eq "NULL"} {
        flow_fail "no net on $pin, which the router found without access point"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "FLOW [$net getName] loses its wires for its pin $pin without access point"
    }
  }
}

# Signal nets at the markers that are not the non-default rule's: the marker's
# own nets and those of every standard cell within 0.6 um across and 0.3 um
# along the rows of its box. Nets with a non-default rule keep their wires.
proc nets_at_markers {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {match type sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $text] {
    set marker_nets {}
    set ndr 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
          set ndr 1
        }
        lappend marker_nets $net
      }
    }
    if {$ndr && [string trim $type] eq "Metal Spacing"} {
      continue
    }
    set left   [expr {round(($x1 - 0.6) * $dbu)}]
    set right  [expr {round(($x2 + 0.6) * $dbu)}]
    set bottom [expr {round(($y1 - 0.3) * $dbu)}]
    set top    [expr {round(($y2 + 0.3) * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$box xMin] >= $right || [$box xMax] <= $left ||
          [$box yMin] >= $top || [$box yMax] <= $bottom} {
        continue
      }
      foreach iterm [$inst getITerms] {
        lappend marker_nets [$iterm getNet]
      }
    }
    foreach net $marker_nets {
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![dict size $nets]} {
    flow_fail "no net found at the markers of $report"
  }
  return [dict values $nets]
}
