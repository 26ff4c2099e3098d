# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------

foreach file [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl] {
  source $file
}
set block [start_stage eco]
set dir   [block_dir $block]

# The first pass starts from the routed database. A further pass starts from
# the saved result of the pass before it, whose finish step has extracted it
# (ECO_SOURCE=5_eco); make runs passes while the finish step leaves a
# violation (scripts/eco_open.py).
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
if {$source ni {5_route 5_eco}} {
  flow_fail "ECO_SOURCE is $source, not 5_route or 5_eco"
}
set ::clock_tree_built 1
set corners [list $tech(slow_corner) $tech(fast_corner)]
load_stage $block $source $corners
set reports [report_dir $block]
puts "FLOW ECO pass from $source.odb"

# ------------------------------------------------------------------------------
# Extraction of the routed database
# ------------------------------------------------------------------------------

# Extraction rewrites every wire of the database in its session and drops the
# router's patches (49,906 on the partition of R20), and a detailed route
# started from such wires finds minimum-area and spacing markers on every net.
# make therefore runs this script twice: first with ECO_STEP=extract, which
# only writes the SPEF of the routed database, then for the repair, which
# reads it and saves its route. eco_finish.tcl then extracts the saved
# route in a session of its own.
set route_spef $dir/$source.spef
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  if {$source ne "5_route"} {
    flow_fail "ECO_STEP=extract is for 5_route; eco_finish.tcl extracts 5_eco"
  }
  extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
  write_spef $route_spef.partial
  file rename -force $route_spef.partial $route_spef
  puts "FLOW wrote $route_spef"
  exit
}

if {![file readable $route_spef] || [file mtime $route_spef] < [file mtime $dir/$source.odb]} {
  flow_fail "$route_spef is missing or older than $source.odb (ECO_STEP=extract or eco_finish.tcl writes it)"
}
file delete $reports/5_eco_pre_repair_summary.rpt $reports/5_eco_summary.rpt
# The resizer builds the trees of the nets that it rebuffers from the source
# of its last estimate. Without one in this session it took the global
# route's guides, which the top's routed database does not hold for every
# pin (RSZ-0074 on net _06694_, R26 trial). The placement estimate makes it
# use Steiner trees for changed nets; the SPEF read after it times every
# other net.
estimate_parasitics -placement
set spefs [dict create]
foreach corner $corners {
  read_spef -corner $corner $route_spef
  dict set spefs $corner $route_spef
}
report_corners $block 5_eco_pre_repair
report_shift $block 5_eco_pre_repair $spefs
append_summary $block 5_eco_pre_repair [list parasitics "OpenRCX, $source.spef"]

# The shift report read the SDC again, after which the SPEF must be read again
dict for {corner path} $spefs {
  read_spef -corner $corner $path
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# A block may split the nets whose load pins still read over the slew limit
# on the extracted wires (repair(eco_split_buffer) names the buffer).
# repair_design buffers a net on its Steiner estimate, which can take a
# long routed net for one within the limit: on R32, in_data[1989]_reg/D read 0.334 ns at SS on the
# SPEF of each of three passes, the far end of 121 um of wire from the
# BUFx16f wire16443, already the largest buffer. Each such net gets one
# buffer at the midpoint between its driver and its farthest slow pin, which
# drives every load farther from the driver than that point. In an own
# session on R32's third pass this took the pin to 43 ps on the estimate.
# The report of the pins goes to the reports folder, and a violation line
# that cannot be read fails the stage. Returns the number of buffers.
proc split_slow_wires {report cell} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {[string first (VIOLATED) $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      flow_fail "unread line in $report: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      flow_fail "slew report names no pin: $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [net_driver $net] eq ""} {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  set count 0
  dict for {net_name slow} $nets {
    set net    [[ord::get_db_block] findNet $net_name]
    lassign [clock_centre [net_driver $net]] dx dy
    set far    {}
    set far_d  -1
    foreach iterm $slow {
      lassign [clock_centre $iterm] x y
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $far_d} {
        set far_d $d
        set far [list $x $y]
      }
    }
    set mx [expr {($dx + [lindex $far 0]) / 2.0}]
    set my [expr {($dy + [lindex $far 1]) / 2.0}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [clock_centre $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $far_d / 2.0} {
        lappend loads [sta::find_pin [clock_pin_name $iterm]]
      }
    }
    set driver [sta::find_pin [clock_pin_name [net_driver $net]]]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $driver] -load_pins $loads \
      -location [list $mx $my] -buffer_name slew_split$count
    puts [format "FLOW split %s at %.1f %.1f: %d slow pins, %d loads behind the buffer, %.1f um to the farthest" \
      $net_name $mx $my [llength $slow] [llength $loads] $far_d]
    incr count
  }
  return $count
}

# The setup repair rebuffers a net on its global route, and a routed
# database may hold guides that reach only some of a net's pins: on the top
# with its own layer fit the repair stopped with RSZ-0074 on net9174 ("found
# route to 1 pins, expected 2", R43). Stopped so, it runs again from a fresh
# estimate and the SPEF without rebuffering, so that sizing and the other
# moves still work on the paths.
proc eco_repair_setup {margin spefs} {
  if {![catch {repair_setup $margin} message]} {
    return
  }
  if {![regexp {RSZ-0074|Failed to build tree from global routes} $message]} {
    flow_fail "setup repair: $message"
  }
  puts "FLOW-WARNING the setup repair stopped on RSZ-0074 and runs again without rebuffering: $message"
  estimate_parasitics -placement
  dict for {corner path} $spefs {
    read_spef -corner $corner $path
  }
  set bound {}
  if {[info exists ::repair(setup_iterations)]} {
    set bound [list -max_iterations $::repair(setup_iterations)]
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering {*}$bound -verbose
}

# The incremental global route of the changed nets takes the layers and
# capacities of the first global route. Its router starts before the repair
# so that it sees every change.
set_global_route_limits $block
global_route -start_incremental

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The repair keeps 5 ps of setup and hold, since sign-off extracts again and
# read 7.7 ps better setup than the flow on the reset path of R12. A block
# may keep more setup (repair(eco_setup_margin_ps)).
set eco_margin_ps 5
set eco_setup_margin_ps $eco_margin_ps
if {[info exists repair(eco_setup_margin_ps)]} {
  set eco_setup_margin_ps $repair(eco_setup_margin_ps)
}
# Slew and capacitance are repaired on the extracted wires, with scan_en freed from
# its case analysis so that its tree is repaired too: global-route
# parasitics left scan_en at 0.338 ns on 13 gate-copy pins of the partition
# (R27) and 70 pins of the top over the limit (R26). The buffers that this
# repair adds are sized on Steiner estimates, and a routed scan_en branch of
# R31 read 14% more slew than its estimate (wire5719, 71 SE pins, 328.6 ps
# at FF against 320), so the margin is 25%.
#
# A block may repair setup first (repair(eco_setup_first) 1), while every
# net still has its extracted parasitics. After repair_design the resizer
# estimates the wire of every net whose driver it resizes again from a
# Steiner tree. On the result of R32's second pass it then sized a BUFx2 that
# drives a detoured egress net to a BUFx3, for 61.8 ps on a 7.6 fF estimate
# where the extracted 9.5 fF gave 113 ps, and claimed +12.2 ps on a path that
# read -47.5 ps with the SPEF read again. Run first, the same repair sized it
# to a BUFx12f, and the SPEF read again confirmed its +9.1 ps.
set setup_first [expr {[info exists repair(eco_setup_first)] && $repair(eco_setup_first)}]
if {$setup_first} {
  eco_repair_setup $eco_setup_margin_ps $spefs
  # The setup repair leaves the resizer on global-route trees, from which
  # repair_design then stopped with RSZ-0074 on a slew buffer's net (R32,
  # third pass), so the estimate and the SPEF are loaded as at the start
  estimate_parasitics -placement
  dict for {corner path} $spefs {
    read_spef -corner $corner $path
  }
}
set split_nets 0
if {[info exists repair(eco_split_buffer)]} {
  set split_nets [split_slow_wires $reports/5_eco_split_slew.rpt $repair(eco_split_buffer)]
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
if {!$setup_first} {
  eco_repair_setup $eco_setup_margin_ps $spefs
}
repair_hold $eco_margin_ps
repair_shift_hold $block $eco_margin_ps

# Only the cells that the repair adds or resizes may move in legalization
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Pin access of the legalized cells
# ------------------------------------------------------------------------------

# The ECO route stopped on DRT-1231 at scan pins of flops beside the cells
# that the repair placed (R45, R49), and every stop restarts the whole route.
# The router's pin access therefore runs here first. Every moving cell that
# it names, or that stands in the same row within two sites of a cell that
# it names, is legalized again with two sites of padding on each side, for
# at most two rounds.
set eco_block [ord::get_db_block]
set site_width [[[lindex [$eco_block getRows] 0] getSite] getWidth]
set moving [dict create]
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moving $name $inst
  }
}
for {set round 0} {1} {incr round} {
  set access_log $reports/5_eco_pin_access_$round.log
  tee -file $access_log pin_access
  set channel [open $access_log]
  set access_text [read $channel]
  close $channel
  set named [dict create]
  foreach pattern {
    {No access point for (\S+)/\S+ \(}
    {Valid access pattern not found for inst (\S+)\(}
    {Valid access pattern combination not found for (\S+)}
  } {
    foreach {match name} [regexp -all -inline $pattern $access_text] {
      dict set named $name 1
    }
  }
  puts "FLOW pin access round $round: [dict size $named] cells without access"
  if {![dict size $named] || $round == 2} {
    break
  }
  set again [dict create]
  foreach name [dict keys $named] {
    set inst [$eco_block findInst $name]
    if {$inst eq "NULL"} {
      flow_fail "pin access names $name, which is not in the block"
    }
    if {[dict exists $moving $name]} {
      dict set again $name $inst
    }
    set box [$inst getBBox]
    foreach {other_name other} $moving {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] &&
          [$other_box xMin] <= [$box xMax] + 2 * $site_width &&
          [$other_box xMax] >= [$box xMin] - 2 * $site_width} {
        dict set again $other_name $other
      }
    }
  }
  puts "FLOW pin access round $round: [dict size $again] moving cells placed again with padding"
  if {![dict size $again]} {
    break
  }
  set locked {}
  foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $again [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst [dict values $again] {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst [dict values $again] {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Nets on every new, resized or moved cell lose their wires and are routed
# again. Every other net keeps its wires and its guides. The router keeps
# those wires in its first pass and reroutes only the nets of its markers,
# which may be neighbours of a changed net or clock nets. Cleared guides
# left 3 shorts against untouched macro nets and 22 spacing markers on the
# clock nets' non-default rule that no pass could mend (R23).
set changed_cells 0
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW $changed_cells cells changed, [dict size $touched] nets on them routed again"

global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
if {[info exists route(empty_layer)]} {
  set empty_guides [guides_on_layer $route(empty_layer)]
  if {$empty_guides} {
    flow_fail "$empty_guides global-route guides use $route(empty_layer), which has no capacity"
  }
}
apply_layer_limits $block
global_connect

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------

# The router takes its layers from set_routing_layers, which the block's own
# limits have set again above, so the top's empty layer is never routed.
# The router can stop with DRT-1231 on a pin of an untouched net that it
# reroutes for a marker, since it gave that pin no access point while the
# net kept its wires (R27 trial: scan_en at u_drain.incoming[227]_reg/SE).
# Such a net loses its wires too and the route starts again, at most three
# times (route_eco_nets).
file delete -force $reports/5_eco_drc.rpt
route_eco_nets $reports 0
global_connect
save_stage $block 5_eco
append_summary $block 5_eco [list \
  eco_source           $source \
  eco_cells            $changed_cells \
  eco_split_nets       $split_nets \
  eco_nets             [dict size $touched]]
