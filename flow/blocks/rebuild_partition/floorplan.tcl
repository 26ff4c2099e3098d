# -----------------------------------------------------------------------------
# floorplan.tcl : rebuild_partition outline, macros, pins, taps and grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set db_block   [ord::get_db_block]
set dbu        [$db_block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# A plain flop still in the netlist counts at the size of its scan twin.
set twins [expr {[info exists tech(scan_twins)] ? $tech(scan_twins) : {}}]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The stage adds a buffer at every signal port and a tie cell for every tie
# load right after this script.
set port_master [[ord::get_db] findMaster $tech(port_buffer)]
set tie_master  [[ord::get_db] findMaster [lindex $tech(tie_high) 0]]
set ports 0
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set ties 0
foreach inst [$db_block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr ties [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}
set cell_area [expr {$cell_area + ($ports * [$port_master getWidth] * [$port_master getHeight] +
                     $ties * [$tie_master getWidth] * [$tie_master getHeight]) / double($dbu * $dbu)}]

if {[llength $macros] != 16} {
  flow_fail "rebuild_partition has [llength $macros] macros, 16 expected"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set stack_height [expr {2 * $macro_height + $floorplan(bank_gap)}]

set core_area   [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set core_width  [expr {sqrt($core_area * $floorplan(aspect))}]

# ------------------------------------------------------------------------------
# Columns, west to east
# ------------------------------------------------------------------------------

# Lanes, then four mirrored macro pairs around their pin channels, then drain
set free_width  [expr {$core_width - 8 * $macro_width}]
set share_total [expr {$floorplan(lane_share) + 4 * $floorplan(channel_share) + $floorplan(drain_share)}]
set channel     [expr {$free_width * $floorplan(channel_share) / $share_total}]
set min_channel [expr {$floorplan(min_row) + 2 * $floorplan(halo)}]
if {$channel < $min_channel} {
  set channel $min_channel
}
set channel     [expr {ceil($channel / $site_width) * $site_width}]
set side_width  [expr {$free_width - 4 * $channel}]
set lane_width  [expr {round($side_width * $floorplan(lane_share) / ($floorplan(lane_share) + $floorplan(drain_share)) / $site_width) * $site_width}]
set drain_width [expr {$side_width - $lane_width}]

set core_width  [expr {ceil(($lane_width + 4 * $channel + 8 * $macro_width + $drain_width) / $site_width) * $site_width}]
set drain_width [expr {$core_width - $lane_width - 4 * $channel - 8 * $macro_width}]

set core_height [expr {$core_area / $core_width}]
set min_height  [expr {$stack_height + $floorplan(halo) + $floorplan(min_south)}]
if {$core_height < $min_height} {
  set core_height $min_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# ------------------------------------------------------------------------------
# Die, core and rows
# ------------------------------------------------------------------------------

set margin     $floorplan(margin)
set die_width  [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$margin + $core_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $die_height] \
  -site      $tech(site)

source $tech(platform)/openRoad/make_tracks.tcl

puts [format "FLOORPLAN cells %.1f um2 (scan size), macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width [expr {$die_height - $margin}]]
puts [format "FLOORPLAN lanes %.3f um, pin channels %.3f um, drain %.3f um" \
  $lane_width $channel $drain_width]

# ------------------------------------------------------------------------------
# Accumulator macros
# ------------------------------------------------------------------------------

# Slice j stands in column j, bank 0 above bank 1. Even columns are mirrored so
# that each pair faces its shared pin channel, and the pairs stand back to back.
# The stacks end at the north edge, lowered by less than one M4 pitch so that
# their pins sit on M4 tracks.
set m4_pitch 0.048
set bank0_y  [expr {floor(($die_height - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set bank1_y  [expr {$bank0_y - $macro_height - $floorplan(bank_gap)}]
set placed   {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_slice\\?\[(\d+)\\?\][./]u_slice[./]u_bank([01])} $name -> slice bank]} {
    flow_fail "macro $name is not an accumulator bank"
  }
  if {[dict exists $placed $slice,$bank] || $slice > 7} {
    flow_fail "macro $name repeats or exceeds the eight slices"
  }
  dict set placed $slice,$bank $name

  set pair [expr {$slice / 2}]
  set x [expr {$margin + $lane_width + $pair * (2 * $macro_width + $channel)}]
  if {$slice % 2} {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$bank ? $bank1_y : $bank0_y}]

  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "FLOORPLAN %-44s %-3s %8.3f %8.3f" $name $orientation $x $y]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are cut one halo around every macro, which leaves each pin channel
# its rows of at least the minimum length.
tapcell \
  -distance        $floorplan(tap_distance) \
  -tapcell_master  $tech(tap_cell) \
  -endcap_master   $tech(tap_cell) \
  -halo_width_x    $floorplan(halo) \
  -halo_width_y    $floorplan(halo)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Beat input on the west edge and drain output on the east edge, each bus in
# bit order with its low half at the south and the narrow ports between the
# halves, spread over the full edge.

set west_ports  {}
set east_ports  {}
set south_ports {}
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    in_*    { lappend west_ports $name }
    out_*   { lappend east_ports $name }
    default { lappend south_ports $name }
  }
}

set south_middle [expr {$die_width / 2.0}]
place_pin \
  -pin_name core_clk \
  -layer    $pins(vertical_layer) \
  -location [list $south_middle 0] \
  -force_to_die_boundary

set edge_low  $margin
set edge_high [expr {$die_height - $margin}]
place_edge_pins [edge_order $west_ports in_data]  west $pins(horizontal_layer) $edge_low $edge_high
place_edge_pins [edge_order $east_ports out_data] east $pins(horizontal_layer) $edge_low $edge_high

# Reset and scan flank the clock pin, inputs to the west and outputs to the east.
set south_inputs  {}
set south_outputs {}
foreach port [lsort -dictionary $south_ports] {
  if {$port eq "core_clk"} {
    continue
  }
  if {[[$db_block findBTerm $port] getIoType] eq "OUTPUT"} {
    lappend south_outputs $port
  } else {
    lappend south_inputs $port
  }
}
place_edge_pins $south_inputs  south $pins(vertical_layer) \
  [expr {$south_middle - $pins(south_span)}] [expr {$south_middle - $pins(clock_gap)}]
place_edge_pins $south_outputs south $pins(vertical_layer) \
  [expr {$south_middle + $pins(clock_gap)}] [expr {$south_middle + $pins(south_span)}]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top level meets with its M7 straps.
define_pdn_grid -name partition_grid -voltage_domains CORE -pins $grid(pin_layer)
add_pdn_stripe -grid partition_grid -layer M1 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid partition_grid -layer M2 -width $grid(rail_width) -pitch $grid(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid partition_grid -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
  -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid partition_grid -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
  -pitch $grid(m6_pitch) -offset $grid(m6_offset) -extend_to_boundary
add_pdn_connect -grid partition_grid -layers {M1 M2}
add_pdn_connect -grid partition_grid -layers {M2 M5}
add_pdn_connect -grid partition_grid -layers {M5 M6}

# The macros' supply pins are M4 bars across their width, met by the M5
# straps of both grids.
define_pdn_grid -name accumulator_grid -macro -cells [$macro_master getName] \
  -voltage_domains CORE -halo [lrepeat 4 $floorplan(halo)]
add_pdn_stripe -grid accumulator_grid -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
  -pitch $grid(macro_m5_pitch) -offset $grid(macro_m5_offset)
add_pdn_connect -grid accumulator_grid -layers {M4 M5}
add_pdn_connect -grid accumulator_grid -layers {M5 M6}

pdngen
