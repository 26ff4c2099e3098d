# -----------------------------------------------------------------------------
# cell_shares.tcl : SLVT and hold-buffer shares of one level
# -----------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

source [file join [file dirname [info script]] check_report.tcl]

# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

set level [setting BLOCK rebuild_partition]
set input [setting CHECK_INPUT $root/build/$level/6_final.odb]
set slvt_limit_pct [setting SLVT_LIMIT_PCT 35]
set hold_limit_pct [setting HOLD_LIMIT_PCT 10]

# The repair names each buffer it inserts for hold hold<N>. An ECO that adds
# hold buffers by hand must name them the same way to be counted.
set hold_pattern {^hold[0-9]+$}

if {![file readable $input]} {
  stop "$input does not exist"
}
set tech_file $root/build/tech/tech.tcl
if {![file readable $tech_file]} {
  stop "no technology set-up at $tech_file"
}
source $tech_file

if {[string match *.def $input]} {
  read_lef $tech(tech_lef)
  foreach path [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $path
  }
  if {[catch {read_def $input} message]} {
    stop "read_def $input: $message"
  }
} elseif {[catch {read_db $input} message]} {
  stop "read_db $input: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Standard cells are every instance but macros, hardened blocks and the
# physical-only cells (taps, fillers and decaps), which have no function.
set physical [concat $tech(fill_cells) [list $tech(tap_cell)]]
set cells 0
set slvt 0
set area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $physical ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp $hold_pattern [lindex [split [$inst getName] /] end]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {!$cells} {
  stop "no standard cells in $input"
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]

puts [format "%s from %s: %d standard cells, %.1f um2" $level [file tail $input] $cells $area]
verdict [expr {$slvt_pct <= $slvt_limit_pct}] "slvt_share $level" \
  [format "%.1f%% (%d of %d cells), limit %.0f%%" $slvt_pct $slvt $cells $slvt_limit_pct]
verdict [expr {$hold_pct < $hold_limit_pct}] "hold_buffer_share $level" \
  [format "%.2f%% of cell area (%d buffers, %.1f um2), limit under %.0f%%" $hold_pct $hold_count $hold_area $hold_limit_pct]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
