# -----------------------------------------------------------------------------
# make_tech.tcl : ASAP7 technology set-up built from the kit
# -----------------------------------------------------------------------------

set platform   $::env(FLOW_HOME)/platforms/asap7
set project    $::env(PROJECT_ROOT)
set out_dir    $project/build/tech
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

file mkdir $out_dir

proc fail {message} {
  puts stderr "make_tech: $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing kit file $path"
  }
  return $path
}

# Cell names of one Liberty file, plain or gzipped
proc liberty_cells {path} {
  if {[string match *.gz $path]} {
    set text [exec gzip -dc $path]
  } else {
    set channel [open $path]
    set text [read $channel]
    close $channel
  }
  return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}

# ------------------------------------------------------------------------------
# Flavours and corners
# ------------------------------------------------------------------------------

# The first flavour gives the flops and tie cells.
set flavours   {LVT RVT SLVT}
set tags       {LVT L RVT R SLVT SL}
set first_tag  [dict get $tags [lindex $flavours 0]]

set corners {
  slow     SS
  typical  TT
  fast     FF
}

set cell_libs [dict create]
foreach {corner kit_corner} $corners {
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files [require_file $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_${date}.lib.gz]
    }
    lappend files [require_file $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib]
  }
  dict set cell_libs $corner $files
}

# Both memories ship a typical view only, so every corner reads it and the SDC derates it.
set macros {fakeregfile_64x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [require_file $lib_dir/$macro.lib]
  lappend macro_lefs [require_file $lef_dir/$macro.lef]
}

set tech_lef [require_file $lef_dir/asap7_tech_1x_201209.lef]
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
  set tag [dict get $tags $flavour]
  lappend cell_lefs [require_file $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef]
  lappend cell_gds [require_file $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds]
}

# ------------------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------------------

set known {}
foreach path [dict get $cell_libs slow] {
  foreach {match name} [liberty_cells $path] {
    lappend known $name
  }
}

proc require_cells {names} {
  foreach name $names {
    if {$name ni $::known} {
      fail "cell $name is not in the slow-corner libraries"
    }
  }
  return $names
}

# Taps and fillers have a LEF view only
set physical {}
foreach path $cell_lefs {
  set channel [open $path]
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]] {
    lappend physical $name
  }
  close $channel
}

proc require_physical {names} {
  foreach name $names {
    if {$name ni $::physical} {
      fail "cell $name is not in the cell LEFs"
    }
  }
  return $names
}

# Platform list first (small drives, scan flops, clock gates). DFFHQx4 and
# DFFLQx4 have no scan twin, and the other flops and latches have no place in
# a rising-edge design without asynchronous resets.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
lappend dont_use DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQNx1_ASAP7*
lappend dont_use DHLx*_ASAP7* DLLx*_ASAP7*

# Clock buffers and inverters are SLVT, the fastest flavour, to keep the
# insertion delay within its share. They are a few hundred cells.
set clock_buffers   [require_cells [lmap drive {4 8 12f 16f} {format BUFx%s_ASAP7_75t_SL $drive}]]
set clock_inverters [require_cells [lmap drive {8 12 16} {format CKINVDCx%s_ASAP7_75t_SL $drive}]]
set clock_gate      [require_cells ICGx1_ASAP7_75t_R]

# The top's tree copies each gate into ICGx4s, strong enough to drive a
# cluster of registers without a tree of their own
set clock_gate_copy [require_cells ICGx4_ASAP7_75t_SL]

# RVT delay for hold fixing, so each buffer buys more delay for its area.
set hold_buffers    [require_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L}]

set tie_high        [require_cells TIEHIx1_ASAP7_75t_$first_tag]
set tie_low         [require_cells TIELOx1_ASAP7_75t_$first_tag]
set small_buffer    [require_cells BUFx2_ASAP7_75t_$first_tag]
set port_buffer     [require_cells BUFx4_ASAP7_75t_$first_tag]
set tap_cell        [require_physical TAPCELL_ASAP7_75t_$first_tag]

set fill_cells {}
foreach flavour $flavours {
  set tag [dict get $tags $flavour]
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [require_physical ${name}_ASAP7_75t_$tag]
  }
}

# Scan twins keep the drive and flavour of the flop they replace.
set scan_twins {}
foreach drive {1 2 3} {
  foreach flavour $flavours {
    set tag [dict get $tags $flavour]
    set flop [require_cells DFFHQNx${drive}_ASAP7_75t_$tag]
    set twin [require_cells SDFHx${drive}_ASAP7_75t_$tag]
    lappend scan_twins $flop $twin
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layers {
  rebuild_partition  {M2 M6}
  imber_ecr          {M2 M7}
}
set clock_layers {
  rebuild_partition  {M4 M6}
  imber_ecr          {M4 M7}
}

# ------------------------------------------------------------------------------
# Estimated parasitics
# ------------------------------------------------------------------------------

# Only set_layer_rc and set_wire_rc lines are taken, and an unknown command
# stops the set-up.
proc read_rc_lines {path} {
  set channel [open [require_file $path]]
  set lines {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^set_(layer|wire)_rc\s} $line]} {
      fail "unexpected line in $path: $line"
    }
    lappend lines $line
  }
  close $channel
  if {[llength $lines] < 10} {
    fail "$path gave [llength $lines] lines"
  }
  return $lines
}

# Each level takes the values fitted to OpenRCX extraction of its own routed
# database (make fit-rc RC_BLOCK=...), from flow/tech/layer_rc_<level>.tcl.
# The platform's values stay as tech(rc) for any other block.
set rc_lines     [read_rc_lines $platform/setRC.tcl]
set block_rc     [dict create]
foreach block {rebuild_partition imber_ecr} {
  dict set block_rc $block [read_rc_lines $project/flow/tech/layer_rc_$block.tcl]
}

# ------------------------------------------------------------------------------
# OpenROAD set-up
# ------------------------------------------------------------------------------

proc put_list {channel name values} {
  puts $channel [format "set %-34s {" "tech($name)"]
  foreach value $values {
    puts $channel "  $value"
  }
  puts $channel "}"
}

proc put_value {channel name value} {
  puts $channel [format "set %-34s %s" "tech($name)" [list $value]]
}

set channel [open $out_dir/tech.tcl w]
puts $channel "# -----------------------------------------------------------------------------"
puts $channel "# tech.tcl : ASAP7 set-up written by make_tech.tcl"
puts $channel "# -----------------------------------------------------------------------------"
puts $channel ""
put_value $channel platform        $platform
put_value $channel site            asap7sc7p5t
put_value $channel flavours        $flavours
put_value $channel corners         [dict keys $corners]
put_value $channel slow_corner     slow
put_value $channel fast_corner     fast
put_value $channel typical_corner  typical
puts $channel ""
put_value $channel tech_lef        $tech_lef
put_list  $channel cell_lefs       $cell_lefs
put_list  $channel macro_lefs      $macro_lefs
put_list  $channel cell_gds        $cell_gds
puts $channel ""
foreach corner [dict keys $corners] {
  put_list $channel libs,$corner [concat [dict get $cell_libs $corner] $macro_libs]
}
put_value $channel typical_only    $macros
puts $channel ""
put_list  $channel dont_use        $dont_use
put_value $channel clock_buffers   $clock_buffers
put_value $channel clock_inverters $clock_inverters
put_value $channel clock_gate      $clock_gate
put_value $channel clock_gate_copy $clock_gate_copy
put_value $channel hold_buffers    $hold_buffers
put_value $channel port_buffer     $port_buffer
put_value $channel tie_high        [list $tie_high H]
put_value $channel tie_low         [list $tie_low L]
put_value $channel tap_cell        $tap_cell
put_list  $channel fill_cells      $fill_cells
puts $channel [format "set %-34s {" "tech(scan_twins)"]
foreach {flop twin} $scan_twins {
  puts $channel [format "  %-24s %s" $flop $twin]
}
puts $channel "}"
puts $channel ""
foreach {block range} $layers {
  put_value $channel layers,$block $range
}
foreach {block range} $clock_layers {
  put_value $channel clock_layers,$block $range
}
puts $channel ""
put_list  $channel rc              [lmap line $rc_lines {list $line}]
dict for {block lines} $block_rc {
  put_list $channel rc,$block [lmap line $lines {list $line}]
}
close $channel

# ------------------------------------------------------------------------------
# Yosys set-up
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner. Flops come from the first flavour only.
set flop_lib [lindex [lsearch -all -inline [dict get $cell_libs slow] *SEQ_[lindex $flavours 0]_*] 0]

set channel [open $out_dir/yosys.tcl w]
puts $channel "# -----------------------------------------------------------------------------"
puts $channel "# yosys.tcl : ASAP7 synthesis set-up written by make_tech.tcl"
puts $channel "# -----------------------------------------------------------------------------"
puts $channel ""
puts $channel [format "set %-22s {" "synth(libs)"]
foreach path [dict get $cell_libs slow] {
  puts $channel "  $path"
}
puts $channel "}"
puts $channel [format "set %-22s %s" "synth(flop_lib)" [list $flop_lib]]
puts $channel [format "set %-22s %s" "synth(macro_libs)" [list $macro_libs]]
puts $channel [format "set %-22s %s" "synth(dont_use)" [list $dont_use]]
puts $channel [format "set %-22s %s" "synth(tie_high)" [list [list $tie_high H]]]
puts $channel [format "set %-22s %s" "synth(tie_low)" [list [list $tie_low L]]]
puts $channel [format "set %-22s %s" "synth(buffer)" [list [list $small_buffer A Y]]]
puts $channel [format "set %-22s %s" "synth(driver)" [list $small_buffer]]
puts $channel [format "set %-22s %s" "synth(load_ff)" 3.898]
puts $channel [format "set %-22s %s" "synth(lcu_map)" [list [require_file $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]]]
close $channel

puts "make_tech: wrote $out_dir/tech.tcl and $out_dir/yosys.tcl ([llength $known] slow-corner cells)"
