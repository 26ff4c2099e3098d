# -----------------------------------------------------------------------------
# scan_inputs.tcl : scan_in reaches scan-flop SI pins alone, their SE scan_en
# -----------------------------------------------------------------------------

# The functional SDC of the partition declares the setup paths from scan_in
# false, because scan_en is held at 0 in that mode and a scan flop with SE at
# 0 ignores SI. That holds only if scan_in reaches nothing but SI pins, and
# each such flop's SE comes from scan_en. This check traces both on a
# database or DEF: from each scan_in port forward through repeaters
# (buffers and inverters) to every load, and from each of those flops' SE
# pin back through repeaters to its port.

set root [file normalize [file join [file dirname [info script]] ..]]

source [file join [file dirname [info script]] check_report.tcl]

set level [setting BLOCK rebuild_partition]
set input [setting CHECK_INPUT $root/build/$level/6_final.odb]
if {![file readable $input]} {
  stop "$input does not exist"
}

if {[string match *.def $input]} {
  set tech_file $root/build/tech/tech.tcl
  if {![file readable $tech_file]} {
    stop "no technology set-up at $tech_file"
  }
  source $tech_file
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

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

proc signal_iterms {inst io_type} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# A buffer or inverter: one signal input, one signal output, not a flop or gate
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_scan_flop $inst] || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1}]
}

# ------------------------------------------------------------------------------
# Forward from scan_in, back from SE
# ------------------------------------------------------------------------------

# Loads reached from a net through repeaters, as instance/pin names
proc loads_through_repeaters {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [lindex [signal_iterms $inst OUTPUT] 0]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# The port that drives a net through repeaters, or what stops the trace
proc source_through_repeaters {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName] ([[$inst getMaster] getName])"
    }
    set input [lindex [signal_iterms $inst INPUT] 0]
    if {[$input getNet] eq "NULL"} {
      return "[$inst getName] with no input net"
    }
    set net [$input getNet]
  }
  return "a repeater chain of 100 cells on [$net getName]"
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(\[[0-9]+\])?$} [$bterm getName]]} {
    lappend ports $bterm
  }
}
if {![llength $ports]} {
  stop "$level has no scan_in port"
}

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL"} {
    verdict 0 "scan_inputs $name" "the port has no net"
    continue
  }
  set wrong {}
  set heads {}
  foreach load [loads_through_repeaters [$bterm getNet]] {
    if {[string match "port *" $load]} {
      lappend wrong "output [lindex $load 1]"
      continue
    }
    set inst [$load getInst]
    set pin  [[$load getMTerm] getName]
    if {![is_scan_flop $inst] || $pin ne "SI"} {
      lappend wrong "[$inst getName]/$pin"
      continue
    }
    set se [$inst findITerm SE]
    set se_source [expr {[$se getNet] eq "NULL" ? "no net" : [source_through_repeaters [$se getNet]]}]
    if {$se_source ne "port scan_en"} {
      lappend wrong "[$inst getName]/SE from $se_source"
      continue
    }
    lappend heads [$inst getName]
  }
  if {[llength $wrong]} {
    verdict 0 "scan_inputs $name" "reaches [llength $wrong] pins that are not SI of a flop whose SE is scan_en: [lrange $wrong 0 4]"
  } elseif {![llength $heads]} {
    verdict 0 "scan_inputs $name" "reaches no scan flop"
  } else {
    verdict 1 "scan_inputs $name" "reaches the SI pin of [llength $heads] scan flop(s) alone, SE from scan_en: [lrange $heads 0 2]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
