# -----------------------------------------------------------------------------
# tech.tcl : reads the technology set-up into OpenROAD
# -----------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

proc source_tech {} {
  set path $::env(PROJECT_ROOT)/build/tech/tech.tcl
  if {![file readable $path]} {
    flow_fail "no technology set-up at $path (make tech)"
  }
  uplevel #0 [list source $path]
}

proc design_file {block} {
  set name [expr {$block eq "imber_ecr" ? "design.json" : "designs/$block.json"}]
  return $::env(PROJECT_ROOT)/$name
}

# Hardened blocks placed inside a level, read from the views of their own runs
proc hard_blocks {block} {
  return [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/lib/design_files.py --hard [design_file $block]]
}

proc block_view {block kind {corner ""}} {
  set views $::env(PROJECT_ROOT)/build/$block/views
  if {$kind eq "lef"} {
    set path $views/$block.lef
  } else {
    set path $views/${block}_$corner.lib
  }
  if {![file readable $path]} {
    flow_fail "missing view $path (make abstract BLOCK=$block)"
  }
  return $path
}

proc read_tech_lefs {block} {
  global tech
  read_lef $tech(tech_lef)
  foreach path [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $path
  }
  foreach hard [hard_blocks $block] {
    read_lef [block_view $hard lef]
  }
}

proc read_tech_libraries {block corners} {
  global tech

  # The kit's output-pin timing groups are harmless and fill the log
  suppress_message STA 1212

  define_corners {*}$corners
  foreach corner $corners {
    foreach path $tech(libs,$corner) {
      read_liberty -corner $corner $path
    }
    foreach hard [hard_blocks $block] {
      read_liberty -corner $corner [block_view $hard lib $corner]
    }
  }
}

# Don't-use cells and layer parasitics, once the design is linked. A block
# with fitted values of its own uses them in place of the platform's.
proc apply_tech_settings {block} {
  global tech
  set_dont_use [get_lib_cells $tech(dont_use)]
  set rc [expr {[info exists tech(rc,$block)] ? $tech(rc,$block) : $tech(rc)}]
  foreach command $rc {
    eval $command
  }
}

# Routing limits need the tracks of the floorplan
proc apply_layer_limits {block} {
  global tech
  set_routing_layers \
    -signal [join $tech(layers,$block) -] \
    -clock  [join $tech(clock_layers,$block) -]
}
