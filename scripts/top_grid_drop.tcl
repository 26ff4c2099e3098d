# -----------------------------------------------------------------------------
# top_grid_drop.tcl : top-level static drop, partition current on pins
# -----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

source [file join [file dirname [info script]] check_report.tcl]

proc read_text {path} {
  if {![file readable $path]} {
    stop "$path does not exist"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

set input         [setting CHECK_INPUT $root/build/imber_ecr/6_final.odb]
set power_file    [setting POWER_INSTANCES $root/build/signoff/imber_ecr/power/instances.tsv]
set sources_file  [setting POWER_SOURCES $root/signoff/imber_ecr.power.toml]
set limits_file   [setting LIMITS $root/signoff/imber_ecr.limits.toml]
set partition_mw  [setting PARTITION_POWER_MW ""]
set model         [setting CURRENT_MODEL pins]
set nets          [setting NETS {VDD VSS}]
set supply        [setting SUPPLY_V 0.70]
set report_dir    [setting REPORT_DIR $root/build/checks/top_grid]
set hook          [setting GRID_HOOK ""]

if {$partition_mw eq "" || ![string is double $partition_mw] || $partition_mw <= 0} {
  stop "no partition power (PARTITION_POWER_MW '$partition_mw')"
}
if {$model ni {pins node}} {
  stop "CURRENT_MODEL $model is neither pins nor node"
}

# Limit and macro adders of the locked limits
set limits [read_text $limits_file]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  stop "no ir_drop_pct in $limits_file"
}
set limit_mv [expr {$limit_pct / 100.0 * $supply * 1000}]
set macro_adder [dict create]
foreach {- master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_adder $master [expr {$milliwatts / 1000.0}]
}

# Bump feed points
set sources_text [read_text $sources_file]
set sources [dict create]
foreach net_name $nets {
  if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $sources_text -> body]} {
    stop "no sources.$net_name in $sources_file"
  }
  dict set sources $net_name [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
}

# One unused Liberty file of the kit sets the command units, so that no
# instance of the design gets a second power figure from OpenSTA.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x21.lib
if {![file readable $input]} {
  stop "$input does not exist"
}
if {[catch {read_db $input} message]} {
  stop "read_db $input: $message"
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# Bad-case edits of the grid
if {$hook ne ""} {
  source $hook
}

# ------------------------------------------------------------------------------
# Resistance
# ------------------------------------------------------------------------------

# The kit's values, as the sign-off takes them. The kit gives M8 and M9 none,
# so they get 10 ohm/um at their 0.04 um minimum width (0.4 ohm a square).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set channel [open $power_file]
gets $channel
set top_w 0.0
set missing 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master - - - watts
  if {[dict exists $macro_adder $master]} {
    set watts [expr {$watts + [dict get $macro_adder $master]}]
  }
  if {$watts <= 0 || $master eq "rebuild_partition"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set name [string map {\[ \\\[ \] \\\]} $name]
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set top_w [expr {$top_w + $watts}]
}
close $channel
if {$missing > 0} {
  stop "$missing instances with power in $power_file are not in $input"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rebuild_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  stop "[llength $partitions] partitions in $input, 4 expected"
}
set partition_names {}
foreach inst $partitions {
  lappend partition_names [$inst getName]
}
set partition_w [expr {$partition_mw / 1000.0}]
puts [format "TOP_GRID power %.1f mW: top %.1f mW, four partitions of %.1f mW, current %s" \
  [expr {($top_w + 4 * $partition_w) * 1000}] [expr {$top_w * 1000}] $partition_mw \
  [expr {$model eq "pins" ? "along the M6 supply pins" : "at one node a partition"}]]

# ------------------------------------------------------------------------------
# Partition current
# ------------------------------------------------------------------------------

# The partition draws its current along the full length of its M6 supply
# pins, so each pin is cut into abutting loads of about 5.4 um, the pitch of
# the partition's own straps, which share its power equally. The partition's
# own terminal is disconnected, because the analysis would join all its pin
# shapes at one node and draw the whole current there.
set loads [dict create]
if {$model eq "pins"} {
  set straps [dict create]
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      stop "[$inst getName] is not upright"
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach net_name $nets {
      set iterm [$inst findITerm $net_name]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box xMax] - [$box xMin] > [[$inst getMaster] getWidth] / 2} {
            dict lappend straps $net_name [list [$inst getName] [[$box getTechLayer] getName] \
              [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
          }
        }
      }
      $iterm disconnect
    }
  }

  # The load masters are read as LEF, because a master made in odb is unknown
  # to the timer and the analysis crashes on it
  set lef_path $report_dir/grid_loads.lef
  file mkdir $report_dir
  set channel [open $lef_path w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  set sizes [dict create]
  foreach net_name $nets {
    if {![dict exists $straps $net_name]} {
      stop "the partitions have no $net_name strap"
    }
    lassign [lindex [dict get $straps $net_name] 0] - layer x_low y_low x_high y_high
    set length [expr {$x_high - $x_low}]
    set count  [expr {int(round(double($length) / round(5.4 * $dbu)))}]
    set width  [expr {int(ceil(double($length) / $count))}]
    set height [expr {$y_high - $y_low}]
    dict set sizes $net_name [list $length $count $width]
    set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    puts $channel [format "MACRO grid_load_%s\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE %.4f BY %.4f ;" \
      $net_name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    puts $channel [format "  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n    PORT\n      LAYER %s ;\n        RECT 0 0 %.4f %.4f ;\n    END\n  END %s" \
      $net_name $use $layer [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $net_name]
    puts $channel "END grid_load_$net_name"
  }
  puts $channel "END LIBRARY"
  close $channel
  read_lef $lef_path

  foreach net_name $nets {
    set master [$db findMaster grid_load_$net_name]
    set net [$block findNet $net_name]
    set strap_list [dict get $straps $net_name]
    lassign [dict get $sizes $net_name] length count width
    set load_w [expr {$partition_w / ([llength $strap_list] / [llength $partitions] * $count)}]
    foreach strap $strap_list {
      lassign $strap owner - x_low y_low x_high
      for {set index 0} {$index < $count} {incr index} {
        set x [expr {min($x_low + round($index * double($length) / $count), $x_high - $width)}]
        set load [odb::dbInst_create $block $master "grid_load_[dict size $loads]"]
        $load setLocation $x $y_low
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst [$load getName] -power $load_w
        dict set loads [$load getName] $owner
      }
    }
  }
} else {
  foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
  }
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

file mkdir $report_dir
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name $nets {
  set rail_v [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set source_path $report_dir/$net_name.sources
  set channel [open $source_path w]
  foreach {- x y} [dict get $sources $net_name] {
    puts $channel "$x, $y, 0.1, $rail_v"
  }
  close $channel

  # An open grid fails here, before the analysis stops on it
  if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $report_dir/${net_name}_open.rpt} message]
      || $message == 0} {
    verdict 0 "top_grid $net_name" "grid open, see $report_dir/${net_name}_open.rpt, partition current $model"
    continue
  }

  set voltage_path $report_dir/${net_name}_$model.voltage.csv
  if {[catch {analyze_power_grid -net $net_name -vsrc $source_path -voltage_file $voltage_path} message]} {
    stop "analyze_power_grid $net_name: $message"
  }

  # Worst drop at the partitions and at the top's own cells
  set worst [dict create]
  set channel [open $voltage_path]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name - - x y volts
    if {[dict exists $loads $name]} {
      set group [dict get $loads $name]
    } elseif {$name in $partition_names} {
      set group $name
    } else {
      set group "top cells"
    }
    set drop [expr {abs($volts - $rail_v) * 1000}]
    if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $drop $x $y]
    }
  }
  close $channel

  set rail_worst 0.0
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] drop x y
    puts [format "TOP_GRID %s %-12s %6.2f mV (%.2f%%) at (%.2f, %.2f)" \
      $net_name $group $drop [expr {$drop / $supply / 10}] $x $y]
    set rail_worst [expr {max($rail_worst, $drop)}]
  }
  verdict [expr {$rail_worst <= $limit_mv}] "top_grid $net_name" \
    [format "worst %.2f mV (%.2f%%), partition current %s (limit %.2f mV, %.1f%%)" \
      $rail_worst [expr {$rail_worst / $supply / 10}] $model $limit_mv $limit_pct]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
