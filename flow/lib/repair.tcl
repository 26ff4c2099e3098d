# -----------------------------------------------------------------------------
# repair.tcl : setup and hold repair with the set-up's cell lists
# -----------------------------------------------------------------------------

# A block may bound the setup repair by repair(setup_iterations) in its setup.
proc repair_setup {margin} {
  set bound {}
  if {[info exists ::repair(setup_iterations)]} {
    set bound [list -max_iterations $::repair(setup_iterations)]
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$bound -verbose
}

# Hold repair may use only the set-up's hold-fix buffers, so every other
# buffer is barred for the duration and the normal list restored after. No
# hold buffer takes setup slack below setup_margin.
proc repair_hold {margin {setup_margin 0}} {
  global tech
  set buffers [get_lib_cells -quiet */BUF*]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells [lmap cell $tech(hold_buffers) {format */%s $cell}]]
  set failed [catch {repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose} message]
  unset_dont_use $buffers
  set_dont_use [get_lib_cells $tech(dont_use)]
  if {$failed} {
    flow_fail "hold repair: $message"
  }
}

# Hold buffers are counted by the names that the resizer gives them.
proc hold_buffer_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $count $area]
}

# The shift mode is read over the functional one, and scan_en is then held at
# 1 on the scan flops alone. OpenSTA passes no edge through a clock gate whose
# SE is held at 1, so with the port held every gated register would go
# untimed. The returned pins are released by leave_shift_mode.
proc enter_shift_mode {block} {
  global tech
  read_constraints $::env(PROJECT_ROOT)/constraints/$block.shift.sdc
  unset_case_analysis [get_ports scan_en]
  set twins [lmap {flop twin} $tech(scan_twins) {set twin}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      lappend pins [sta::find_pin [$inst getName]/SE]
    }
  }
  set_case_analysis 1 $pins
  return $pins
}

proc leave_shift_mode {block pins} {
  unset_case_analysis $pins
  read_constraints [constraints_file $block]
}

# The shift mode cannot see the functional setup. Every path of a clock has
# the difference of the two modes' core_clk periods more setup slack in
# shift than in the functional mode (the same uncertainty and derates; port
# paths have less difference, as their shift budgets are larger), so the
# repair keeps that much setup slack in shift, and no hold buffer that it
# adds may take a path's functional setup below 0. This is a guard from that
# reasoning. It was added after the partition's global route read -34.4 ps
# at SS on scan_in[3] behind six hold buffers (d10a6dd); the partition run
# with it (c872474) read the same -217.0 ps on out_ready to the skid gate's
# copies as the run without it (093ce07), so that miss came from elsewhere.
proc repair_shift_hold {block margin} {
  set func_period [get_property [get_clocks core_clk] period]
  set pins [enter_shift_mode $block]
  set shift_period [get_property [get_clocks core_clk] period]
  repair_hold $margin [expr {$shift_period - $func_period}]
  leave_shift_mode $block $pins
}
