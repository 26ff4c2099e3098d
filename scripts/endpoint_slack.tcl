# -----------------------------------------------------------------------------
# endpoint_slack.tcl : setup slack of every endpoint at the slow corner
# -----------------------------------------------------------------------------

# The flow library finds the project and Python from the environment
if {![info exists ::env(PROJECT_ROOT)]} {
  set ::env(PROJECT_ROOT) [file normalize [file join [file dirname [info script]] ..]]
}
if {![info exists ::env(PYTHON_EXE)]} {
  set ::env(PYTHON_EXE) python3
}
foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}

proc stop {message} {
  puts "FAIL  endpoint slack           could not run: $message"
  exit 1
}

foreach name {BLOCK CHECK_INPUT PARASITICS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set block      $::env(BLOCK)
set input      $::env(CHECK_INPUT)
set parasitics $::env(PARASITICS)
set output     $::env(OUTPUT)
set threads    [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]

if {![file readable $input]} {
  stop "$input does not exist"
}
if {$parasitics ne "global_route" && ![file readable $parasitics]} {
  stop "$parasitics does not exist"
}

# ------------------------------------------------------------------------------
# Design, as the flow loads it
# ------------------------------------------------------------------------------

set_thread_count $threads
source_tech
source_block_setup $block
set corner $tech(slow_corner)
read_tech_libraries $block [list $corner]
if {[catch {read_db $input} message]} {
  stop "read_db $input: $message"
}
apply_tech_settings $block
apply_layer_limits $block
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

# Parasitics before the SDC, whose port budgets follow the mean clock
# arrival, and again after it for the loads that it sets
proc load_parasitics {} {
  if {$::parasitics eq "global_route"} {
    if {![grt::have_routes]} {
      stop "$::input holds no global routes"
    }
    estimate_parasitics -global_routing
  } elseif {[catch {read_spef $::parasitics} message]} {
    stop "read_spef $::parasitics: $message"
  }
}
load_parasitics
if {[catch {read_sdc [constraints_file $block]} message]} {
  stop "read_sdc: $message"
}
load_parasitics

# ------------------------------------------------------------------------------
# Slack list
# ------------------------------------------------------------------------------

set rows {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    lappend rows [list [get_full_name $pin] $slack]
  }
}
if {![llength $rows]} {
  stop "no constrained setup endpoint"
}

file mkdir [file dirname $output]
set channel [open $output.partial w]
if {$parasitics eq "global_route"} {
  set values [expr {[info exists tech(rc,$block)] ? "the layer R and C fitted for $block" : "the platform's layer R and C"}]
  set source "estimated from global routes with $values"
} else {
  set source "extracted by OpenRCX, [file tail $parasitics]"
}
puts $channel "# $block [file tail $input], parasitics $source, $corner corner"
foreach row [lsort -real -index 1 $rows] {
  puts $channel [format "%s %.2f" {*}$row]
}
close $channel
file rename -force $output.partial $output
puts [format "wrote %d endpoints to %s, worst %+.1f ps" [llength $rows] $output [lindex [lsort -real -index 1 $rows] 0 1]]
