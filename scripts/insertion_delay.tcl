# -----------------------------------------------------------------------------
# insertion_delay.tcl : clock latency and skew to every sink
# -----------------------------------------------------------------------------

set env(MODE) func
set env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] timing_session.tcl]

# The partition alone is timed as the top drives it. Its core_clk pin hangs
# from a BUFx16f_ASAP7_75t_SL of the top's trunk, 3 um below the pin (the
# top's clock-tree script), where its SDC drives every input, the clock
# included, from a BUFx4_ASAP7_75t_R. With the SDC's driver the routed
# partition of R41 read 253.2 ps at SS, with the trunk's cell 230.0 ps.
set partition_clock_driver BUFx16f_ASAP7_75t_SL
if {$level eq "partition"} {
  set_driving_cell -lib_cell $partition_clock_driver -pin Y [get_ports core_clk]
  puts "insertion_delay partition: core_clk driven by $partition_clock_driver, the top's trunk cell"
}

set report_dir [file normalize [setting REPORT_DIR $root/build/checks/insertion_delay]]
file mkdir $report_dir

# Limits by level: the whole tree, the partition's own share, and the top's
# share from the port to the partition clock pins
set latency_limit_ps [setting LATENCY_LIMIT_PS [dict get {flat 595 partition 250 top 300} $level]]
set skew_limit_ps    [setting SKEW_LIMIT_PS 100]
set share_limit_ps   [setting PARTITION_SHARE_PS 250]

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock full_name]
  }
  return [lsort -unique $names]
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Flop clock pins and the clock pins of the memories. Clock gates pass the
# clock on and are no sinks. At the top, the partition clock pins stand for
# everything inside the partitions.
set sinks {}
if {$level eq "top"} {
  foreach copy $copies {
    lappend sinks [get_pins $copy/core_clk]
  }
} else {
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || ![get_property $inst is_memory]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
}

# Latency of the rising edge at each sink, late and early. Skew is taken
# between the midpoints, so that the derates on the clock path count once in
# the insertion delay and not in the skew.
set rows {}
set unclocked {}
foreach pin $sinks {
  set clocks [clock_of $pin]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend unclocked "[get_full_name $pin] (no arrival)"
    continue
  }
  lappend rows [list [lindex $clocks 0] [get_full_name $pin] $late $early [expr {($late + $early) / 2.0}]]
}
if {[llength $unclocked]} {
  stop "insertion_delay $level $corner" "[llength $unclocked] sinks without one clock: [join [lrange $unclocked 0 2] {, }]"
}
if {![llength $rows]} {
  stop "insertion_delay $level $corner" "no clock sinks found"
}

# ------------------------------------------------------------------------------
# Figures per clock
# ------------------------------------------------------------------------------

set path [file join $report_dir ${level}_$corner.rpt]
set channel [open $path w]
puts $channel [format "%-10s %9s %9s %9s  %s" clock late_ps early_ps mid_ps sink]

foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set own [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 $rows $clock]]
  foreach row $own {
    lassign $row name pin late early middle
    puts $channel [format "%-10s %9.1f %9.1f %9.1f  %s" $name $late $early $middle $pin]
  }

  set latest  [lindex $own 0]
  set middles [lsort -real -index 4 $own]
  set skew    [expr {[lindex $middles end 4] - [lindex $middles 0 4]}]

  puts "$clock at $corner, [llength $own] sinks, latest first (late, early ps):"
  foreach row [lrange $own 0 9] {
    puts [format "  %7.1f %7.1f  %s" [lindex $row 2] [lindex $row 3] [lindex $row 1]]
  }
  puts "  earliest:"
  foreach row [lrange [lsort -real -index 3 $own] 0 4] {
    puts [format "  %7.1f %7.1f  %s" [lindex $row 2] [lindex $row 3] [lindex $row 1]]
  }

  # Each level's share of the spread, for the flat tree
  if {$level eq "flat"} {
    foreach {part pattern} {partitions u_partition* top *} {
      set group [lsearch -all -inline -glob -index 1 $own $pattern]
      if {$part eq "top"} {
        set group [lsearch -all -inline -not -glob -index 1 $own u_partition*]
      }
      if {[llength $group]} {
        set late_values [lmap row $group {lindex $row 2}]
        puts [format "  %-10s %6d sinks, late latency %.1f to %.1f ps" $part [llength $group] \
          [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values]]
      }
    }
  }

  # The partition's share in the flat tree: from each copy's clock pin, as
  # the top drives it, to the copy's latest sink. The partition level below
  # times the partition alone, its clock port driven by the SDC's BUFx4
  # input driver, where the top drives each pin from a BUFx16f 3 um away.
  if {$level eq "flat" && $clock eq "core_clk"} {
    foreach copy $copies {
      # A hierarchical pin holds no arrival, so the top's driver of the pin
      # stands for it, which counts the 3 um wire to the pin in the share
      set drivers {}
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $copy/core_clk]] \
        -filter "direction == output"] {
        if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
          lappend drivers $pin
        }
      }
      if {[llength $drivers] != 1} {
        stop "insertion_delay partition_in_flat $corner" "[llength $drivers] drivers of $copy/core_clk"
      }
      set pin_late [get_property $drivers arrival_max_rise]
      if {![string is double -strict $pin_late] || abs($pin_late) > 1e6} {
        stop "insertion_delay partition_in_flat $corner" "no arrival at [get_full_name $drivers]"
      }
      set group [lsearch -all -inline -glob -index 1 $own $copy/*]
      if {![llength $group]} {
        stop "insertion_delay partition_in_flat $corner" "no sinks in $copy"
      }
      set last [lindex $group 0]
      set share [expr {[lindex $last 2] - $pin_late}]
      verdict [expr {$share <= $share_limit_ps}] "insertion_delay partition_in_flat $copy $corner" \
        [format "%.1f ps from %s (%.1f ps) to %s (limit %.0f ps)" $share [get_full_name $drivers] $pin_late [lindex $last 1] \
        $share_limit_ps]
    }
  }

  verdict [expr {[lindex $latest 2] <= $latency_limit_ps}] "insertion_delay $level $clock $corner" \
    [format "%.1f ps at %s (limit %.0f ps)" [lindex $latest 2] [lindex $latest 1] $latency_limit_ps]
  if {$level eq "flat"} {
    verdict [expr {$skew <= $skew_limit_ps}] "clock_skew $clock $corner" \
      [format "%.1f ps between %s and %s (limit %.0f ps)" $skew [lindex $middles end 1] [lindex $middles 0 1] $skew_limit_ps]
  }
}
close $channel
puts "sinks in $path"

finish
