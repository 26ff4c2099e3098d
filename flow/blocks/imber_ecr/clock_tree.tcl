# -----------------------------------------------------------------------------
# clock_tree.tcl : imber_ecr core_clk trunk and ctrl_clk tree
# -----------------------------------------------------------------------------

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set scene    $tech(slow_corner)

set trunk_cell  [lindex $tech(clock_buffers) end]
set branch_cell [lindex $tech(clock_buffers) end-1]
set delay_cell  [lindex $tech(clock_buffers) 0]

# ------------------------------------------------------------------------------
# Clock loads
# ------------------------------------------------------------------------------

set core_port [$db_block findBTerm core_clk]
set ctrl_port [$db_block findBTerm ctrl_clk]
set core_net  [$core_port getNet]
set ctrl_net  [$ctrl_port getNet]

# Every clock gate drives at most this many clock pins, each copy from the
# centre of its own cluster. The RTL's x1 gate is swapped for a gate strong
# enough to drive its cluster without a tree of its own.
# A cluster is also cut while its pins spread over more than gate_span um
# (half-perimeter). Cut by count alone, 316 of 713 gates in R19 drove pins
# spread over more than 30 um, and a head-gate copy with 15 pins over 322 um
# clocked its far register 160 ps after the mean.
set gate_cluster 16
set gate_span    30.0
set gate_cell    $tech(clock_gate_copy)
set gate_copies  0
foreach net [list $core_net $ctrl_net] {
  incr gate_copies [clock_clone_gates $net $gate_cluster $gate_cell $gate_span]
}
puts "FLOW-CLOCK $gate_copies clock gate copies added, at most $gate_cluster clock pins within $gate_span um below each gate"

set partition_masters [hard_blocks $block]
set partition_pins {}
set core_loads     {}
foreach iterm [clock_loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] in $partition_masters} {
    lappend partition_pins $iterm
  } else {
    lappend core_loads $iterm
  }
}
set ctrl_loads [clock_loads $ctrl_net]
if {[llength $partition_pins] != 4} {
  flow_fail "[llength $partition_pins] partition clock pins on core_clk, 4 expected"
}

# ------------------------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------------------------

# The partition's min and max_clock_tree_path arcs give its own insertion
# delay. Views written before the partition has a tree hold no tree in those
# arcs, so the partition's share stands in for both until views from a stage
# after the tree exist. A figure above the whole budget means a view without
# a tree, and stops the stage.
set partition_share  250.0
set insertion_limit  595.0
set partition_master [lindex $partition_masters 0]
set partition_clock  [[[lindex $partition_pins 0] getMTerm] getName]
set abstract_source  [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : ""}]
if {[regexp {^[4-6]_} $abstract_source]} {
  set view [block_view $partition_master lib $scene]
  set partition_insertion [liberty_clock_tree_path $view $partition_clock]
  set insertion_source "clock tree path of [file tail $view], from $abstract_source"
  if {[lindex $partition_insertion 1] > $insertion_limit} {
    flow_fail "partition insertion delay [lindex $partition_insertion 1] ps in $view is over $insertion_limit ps"
  }
  if {[lindex $partition_insertion 1] > $partition_share} {
    puts "FLOW-WARNING partition insertion delay [lindex $partition_insertion 1] ps is over its $partition_share ps share"
  }
} else {
  set partition_insertion [list $partition_share $partition_share]
  set insertion_source "the partition's share, since the views from '$abstract_source' hold no tree"
  puts "FLOW-WARNING partition insertion delay taken as $insertion_source"
}
puts [format "FLOW-CLOCK partition insertion %.1f to %.1f ps at %s: %s" \
  {*}$partition_insertion $scene $insertion_source]

# ------------------------------------------------------------------------------
# Column geometry
# ------------------------------------------------------------------------------

# Partition boxes and pins from south to north
set column {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lappend column [list {*}[clock_centre $iterm] \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] $iterm]
}
set column [lsort -real -index 1 $column]
set boxes  [lmap entry $column {lindex $entry 2}]

set column_west  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set column_east  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set column_south [lindex $boxes 0 1]
set trunk_x      [lindex [clock_spread [lmap entry $column {lindex $entry 0}]] 0]

# Channel centres, south to north, which also bound the bands of the tiles
set channels {}
for {set index 1} {$index < 4} {incr index} {
  lappend channels [expr {([lindex $boxes [expr {$index - 1}] 3] + [lindex $boxes $index 1]) / 2.0}]
}

# ------------------------------------------------------------------------------
# core_clk trunk
# ------------------------------------------------------------------------------

# The root sits at the port, and one repeater in the lower channel carries the
# trunk to the split in the middle channel, at the middle of the column. Level
# 1 stands one channel above and one below the split, so both halves see the
# same wire, and level 2 drives each partition pin from 3 um below it, clear
# of the halo.
lassign [clock_centre $core_port] port_x port_y
lassign $channels lower_y split_y upper_y

set root     [clock_buffer_at core_clk_root_buffer core_clk_root $trunk_cell $core_net \
  $port_x [expr {$port_y + 2.0}]]
set repeater [clock_buffer_at core_clk_repeater_buffer core_clk_repeater $trunk_cell [clock_output_net $root] \
  $trunk_x [expr {$lower_y - 2.0}]]
set split    [clock_buffer_at core_clk_split_buffer core_clk_split $trunk_cell [clock_output_net $repeater] \
  $trunk_x $split_y]
set south    [clock_buffer_at core_clk_south_buffer core_clk_south $trunk_cell [clock_output_net $split] \
  [expr {$trunk_x + 3.0}] $lower_y]
set north    [clock_buffer_at core_clk_north_buffer core_clk_north $trunk_cell [clock_output_net $split] \
  [expr {$trunk_x + 3.0}] $upper_y]
set trunk    [list $root $repeater $split $south $north]

set partition_leaves {}
foreach entry $column index {3 2 1 0} {
  lassign $entry pin_x pin_y
  set iterm [lindex $entry end]
  set level [expr {$index >= 2 ? $south : $north}]
  set leaf  [clock_buffer_at core_clk_partition${index}_buffer core_clk_partition$index $trunk_cell \
    [clock_output_net $level] $pin_x [expr {$pin_y - 3.0}]]
  clock_move_loads [list $iterm] [clock_output_net $leaf]
  lappend trunk $leaf
  lappend partition_leaves $iterm
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The top's own core_clk sinks hang from a hub beside the split, fed from the
# repeater, and the ctrl_clk sinks from a hub at their centre, fed from the
# ctrl_clk port. Below each hub the registers are cut into tiles by strip and
# partition row, each on a tap of its own. The clock gates, cloned above, are
# cut into the same tiles on taps of their own, which the balance brings
# earlier by the delay of the gate and its gated net. A gate with more than 64
# registers behind it would get a tap of its own. Each SRAM clock pin (25 fF)
# gets its own tap, which the tree builder is never given, so that it puts the
# SRAMs on no macro tree. Wires longer than 120 um get repeaters, and every
# tap but a gate's ends in a buffer at its tap point. The tree builder moves
# the driver of a net that it builds to the tree's root, so a feed that drove
# the net itself would leave its delay chain a strip away.
set strips  [list $column_west $column_east $column_south $trunk_x]

# The gate copies of the south strip, a third of all, are cut in four by x.
# As one tap across the die they reached their gates over 50 ps (R19b).
set south_bounds {}
foreach quarter {1 2 3} {
  lappend south_bounds [expr {$column_west + ($column_east - $column_west) * $quarter / 4.0}]
}
set spacing 120.0
set taps    [dict create]

# A tap whose sinks lie on both sides of the coefficient SRAM column is cut
# there, and the far part gets a tap of its own, fed through the nearest gap
# between the SRAMs or round the nearest end. The router took the tree
# builder's west2 register net round the north end of the column on M4 and
# M5, and the leaves west of it were clocked up to 80 ps after those east
# of it (R26, SS, extracted), where the placement estimate, straight over
# the SRAMs, saw 20 ps.
set sram_masters {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partition_masters} {
    lappend sram_masters [$master getName]
  }
}
set sram_columns [clock_macro_columns [lsort -unique $sram_masters] 5.0 2.0]

lassign [clock_centre $split] split_x split_y
dict set taps core_clk_top [clock_tap core_clk_top "" [clock_output_net $repeater] \
  [list $split_x $split_y] [list $split_x $split_y] $trunk_cell $boxes $spacing 0]

lassign [clock_centre $ctrl_port] port_x port_y
dict set taps ctrl_clk_top [clock_tap ctrl_clk_top "" $ctrl_net \
  [list $port_x [expr {$port_y + 2.0}]] [clock_mean_point $ctrl_loads] $trunk_cell $boxes $spacing 1]

foreach clock {core_clk ctrl_clk} loads [list $core_loads $ctrl_loads] {
  set hub       ${clock}_top
  set hub_net   [clock_tap_net [dict get $taps $hub]]
  set hub_point [dict get $taps $hub to]

  set groups      [dict create]
  set gate_count  0
  set macro_count 0
  set registers   {}
  set gates       {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set groups ${clock}_macro[incr macro_count] [list $iterm]
    } elseif {![clock_is_gate $inst]} {
      lappend registers $iterm
    } elseif {[llength [clock_leaves [clock_gated_net $inst]]] > 64} {
      dict set groups ${clock}_gate[incr gate_count] [list $iterm]
    } else {
      lappend gates $iterm
    }
  }
  dict for {tile iterms} [clock_tiles $registers $strips $channels] {
    dict set groups ${clock}_${tile}_registers $iterms
  }
  dict for {tile iterms} [clock_tiles $gates $strips $channels $south_bounds] {
    dict set groups ${clock}_${tile}_gates $iterms
  }

  dict for {name iterms} $groups {
    set at_end [expr {![string match *_gate\[0-9\]* $name]}]
    lassign [clock_far_sinks $iterms $sram_columns [lindex $hub_point 0] 2.0] iterms far crossing
    if {[llength $far]} {
      regsub {_(registers|gates)$} $name {_outer_\1} far_name
      dict set taps ${far_name}_crossing [clock_tap ${far_name}_crossing $hub $hub_net $hub_point $crossing \
        $branch_cell $boxes $spacing 1]
      dict set taps $far_name [clock_tap $far_name ${far_name}_crossing \
        [clock_tap_net [dict get $taps ${far_name}_crossing]] $crossing [clock_mean_point $far] \
        $branch_cell $boxes $spacing $at_end]
      clock_move_loads $far [clock_tap_net [dict get $taps $far_name]]
      puts [format "FLOW-CLOCK %s: %d sinks beyond the SRAM column, crossing at %.1f %.1f" \
        $name [llength $far] {*}$crossing]
    }
    dict set taps $name [clock_tap $name $hub $hub_net $hub_point [clock_mean_point $iterms] \
      $branch_cell $boxes $spacing $at_end]
    clock_move_loads $iterms [clock_tap_net [dict get $taps $name]]
  }
}

# ------------------------------------------------------------------------------
# Subtrees
# ------------------------------------------------------------------------------

# Only the tap nets are built, so the trunk and the taps stay as placed. A
# gate copy drives its own pins, at most gate_cluster within gate_span um, so
# its gated net gets no tree. Given to the tree builder, every gated net with
# two or more pins took two buffer levels (52 ps from gate to register at SS,
# against 19 ps on a single pin, R19b), and the two kinds spread the
# registers of one tap by 33 ps.
set tree_nets {}
dict for {name tap} $taps {
  set net [clock_tap_net $tap]
  if {[string match *_top $name] || [string match *_macro* $name]} {
    continue
  }
  if {[llength [clock_loads $net]] > 1} {
    lappend tree_nets [$net getName]
  }
  foreach inst [clock_cells $net] {
    if {[clock_is_gate $inst] && [llength [clock_loads [clock_gated_net $inst]]] > $gate_cluster} {
      lappend tree_nets [[clock_gated_net $inst] getName]
    }
  }
}

# Sink clustering is left off. On the gated nets that run the height of a
# strip it spread the arrivals over 50 to 90 ps, against 12 to 30 without.
# Dummy loads are left off too: the taps are balanced below with delay
# cells, and in R15 a CKINVDCx10 dummy load stood at the worst VDD drop.
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -buf_list $tech(clock_buffers) \
  -root_buf $branch_cell \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Leaf drivers beside their registers
# ------------------------------------------------------------------------------

# A register leaf of the west strip whose buffer stood 25 um above its 18
# registers reached 110 ps of clock-pin slew at TT when routed (R19b), and a
# leaf of 11 gate copies over 83 um of the east strip 82 ps at SS, and one of
# 27 gate copies 72 ps (R26 trials)
lassign [clock_fix_wide_leaves 30.0 16 $tech(clock_buffers) leaf_split] leaf_moved leaf_copies
puts "FLOW-CLOCK $leaf_moved leaf buffers moved to their registers, $leaf_copies copies added for wide leaves"

# ------------------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------------------

# The level-2 buffers of the trunk stand in the channel between the two
# partitions of a pair, so one leaf of each pair is a partition's height
# further from its level-2 buffer than the other. After the tree the far
# pins read 212 ps at SS and the near ones 196.7 ps (R33), and routed the
# pins spread from 191.9 to 218.3 ps (R32, check-insertion). That spread
# adds to the partitions' own 90.3 ps between their earliest and latest
# sinks, and the flat skew was 115.3 ps against 100. Each pin more than
# trim_within ps before the latest gets one or two delay buffers ahead of
# its leaf buffer, the last of them a trim cell, whichever brings it
# nearest the latest pin.
set trim_cells   {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set trim_within  2.0

# Delay buffers ahead of a tap's feed, all of the delay cell but the last
proc trim_chain {name tap count cell delay_cell} {
  set tap [clock_tap_delays $name $tap $count $delay_cell]
  set delays [dict get $tap delays]
  foreach delay $delays {
    $delay swapMaster [[ord::get_db] findMaster $delay_cell]
  }
  if {[llength $delays]} {
    [lindex $delays end] swapMaster [[ord::get_db] findMaster $cell]
  }
  return $tap
}

set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement
set pin_leaves  [lrange $trunk end-3 end]
set pin_latest  [tcl::mathfunc::max {*}[clock_arrivals $partition_leaves $scene]]
foreach iterm $partition_leaves leaf $pin_leaves {
  set name    [[$iterm getInst] getName]_pin
  set tap     [dict create wire [list $leaf] delays {} from [clock_centre $leaf]]
  set before  [lindex [clock_arrivals [list $iterm] $scene] 0]
  if {$pin_latest - $before <= $trim_within} {
    puts [format "FLOW-CLOCK %-28s %6.1f ps at the pin, within %.1f ps of the latest" \
      [[$iterm getInst] getName] $before $trim_within]
    continue
  }
  set choices [list [list [expr {$pin_latest - $before}] 0 $delay_cell]]
  foreach trial {1 2} {
    foreach cell $trim_cells {
      set tap [trim_chain $name $tap $trial $cell $delay_cell]
      estimate_parasitics -placement
      set arrival [lindex [clock_arrivals [list $iterm] $scene] 0]
      lappend choices [list [expr {abs($pin_latest - $arrival)}] $trial $cell]
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] error trial cell
  set tap [trim_chain $name $tap $trial $cell $delay_cell]
  lappend trunk {*}[dict get $tap delays]
  estimate_parasitics -placement
  puts [format "FLOW-CLOCK %-28s %6.1f ps at the pin, %d delays, last %s, %+.1f ps from the latest %.1f ps" \
    [[$iterm getInst] getName] $before $trial $cell \
    [expr {[lindex [clock_arrivals [list $iterm] $scene] 0] - $pin_latest}] $pin_latest]
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Every tap is brought to the mean clock arrival inside the partitions
set_propagated_clock [all_clocks]
global_connect
set target [list clock_block_target $partition_leaves $partition_insertion $scene]
set taps   [clock_balance $taps $target $scene $delay_cell 6]

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

# Whole delay buffers of about 23 ps leave a tap up to 0.6 of a step off the
# target. In R32 the port registers' taps stood from -10.9 to +8.7 ps off
# it, and each ps counts against the port budgets. Every tap without
# children tries one delay buffer more and one fewer, and each trim cell as
# the last buffer of its chain, and keeps what brings the arrival at its
# feed nearest to where its leaves meet the target. Only the chain moves,
# so the delay from the feed to the leaves is taken as fixed.
# The trials run on the parasitics of the balance, and legalization then
# moves the new buffers off the crowded hub, which left the taps 3 to 12 ps
# late (R33). A second pass on fresh parasitics trims any tap still more
# than 2 ps off, but where the last buffer is an x6f already it can take
# little delay out, and in R33 it changed 3 taps.

# Useful skew: the gate taps of the egress are trimmed 10 ps after the
# target. Their registers capture rebuilt_ready on its 470 ps budget and the
# partitions' out_* pins, and every path that they launch had at least 152 ps
# of setup slack at SS, their captured hold at least 17.1 ps at FF (R33
# first trial). Their port registers stay within 25 ps of the mean.
set skew_taps    {core_clk_east0_gates core_clk_east1_gates core_clk_east2_gates core_clk_east3_gates core_clk_south3_gates}
set skew_ps      10.0
set parents      [lsort -unique [lmap {name tap} $taps {dict get $tap parent}]]

foreach trim_pass {0 1} {
  set target_ps  [{*}$target]
  set trim_moves 0
  dict for {name tap} $taps {
    if {$name in $parents} {
      continue
    }
    set leaves [clock_leaves [clock_tap_net $tap]]
    set feed_pin [clock_pin_name [clock_input [lindex [dict get $tap wire] 0]]]
    set aim [expr {$name in $skew_taps ? $target_ps + $skew_ps : $target_ps}]
    lassign [clock_spread [clock_arrivals $leaves $scene]] before
    if {$trim_pass && abs($before - $aim) <= $trim_within} {
      continue
    }
    set below  [expr {$before - [clock_midpoint [clock_arrival_ps $feed_pin $scene]]}]
    set wanted [expr {$aim - $below}]

    set count   [llength [dict get $tap delays]]
    set last    [expr {$count ? [[[lindex [dict get $tap delays] end] getMaster] getName] : $delay_cell}]
    set choices {}
    foreach trial [list [expr {$count - 1}] $count [expr {$count + 1}]] {
      if {$trial < 0} {
        continue
      }
      foreach cell [expr {$trial ? $trim_cells : [list $delay_cell]}] {
        set tap [trim_chain $name $tap $trial $cell $delay_cell]
        sta::find_timing
        set feed [clock_midpoint [clock_arrival_ps $feed_pin $scene]]
        lappend choices [list [expr {abs($feed - $wanted)}] $trial $cell]
      }
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] error trial cell
    set tap [trim_chain $name $tap $trial $cell $delay_cell]
    dict set taps $name $tap
    if {$trial != $count || $cell ne $last} {
      incr trim_moves
    }
    puts [format "FLOW-CLOCK trim pass %d %-36s %+6.1f ps before, %d delays, last %s" $trim_pass $name \
      [expr {$before - $aim}] $trial $cell]
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "FLOW-CLOCK trim pass %d: %d taps changed, target %.1f ps" $trim_pass $trim_moves $target_ps]
}
global_connect

# ------------------------------------------------------------------------------
# Trunk wiring
# ------------------------------------------------------------------------------

# Double spacing at the default width on the trunk and on the wires from the
# hubs, which cross partitions on M7 or run the length of a strip. The deck
# takes no even multiple of the default width (M4.W.3 to M7.W.3) and no bend
# in a double-width M5 wire (M5.AUX.3), so the width stays as it is.
set trunk_layers [join $tech(clock_layers,$block) :]
create_ndr -name clock_trunk -spacing [list $trunk_layers *2]
set wide_nets [lmap inst $trunk {clock_output_net $inst}]
dict for {name tap} $taps {
  lappend wide_nets {*}[lmap inst [dict get $tap wire] {clock_output_net $inst}]
}
foreach net $wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

reorder_scan_chains

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set pin_arrivals [clock_arrivals $partition_leaves $scene]
foreach iterm $partition_leaves arrival $pin_arrivals {
  puts [format "FLOW-CLOCK %-28s %6.1f ps at the pin" [[$iterm getInst] getName] $arrival]
}
puts [format "FLOW-CLOCK target %.1f ps at %s" [{*}$target] $scene]
set delay_count 0
set wire_count  0
dict for {name tap} $taps {
  incr delay_count [llength [dict get $tap delays]]
  incr wire_count  [llength [dict get $tap wire]]
  set leaves [clock_leaves [clock_tap_net $tap]]
  lassign [clock_spread [clock_arrivals $leaves $scene]] mean least greatest
  puts [format "FLOW-CLOCK %-36s %5d sinks %3d delays %6.1f ps mean, %6.1f to %6.1f" $name \
    [llength $leaves] [llength [dict get $tap delays]] $mean $least $greatest]
}
puts [format "FLOW-CLOCK %d trunk, %d feed and repeater and %d delay buffers placed by hand" \
  [llength $trunk] $wire_count $delay_count]
