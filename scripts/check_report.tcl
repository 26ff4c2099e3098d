# -----------------------------------------------------------------------------
# check_report.tcl : verdict lines and settings of the own OpenROAD checks
# -----------------------------------------------------------------------------

# Each check prints one PASS or FAIL line per item and a count, and a check
# that cannot run fails.

set passed 0
set failed 0

proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-30s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-30s %s" $name $detail]
  }
}

proc stop {message} {
  verdict 0 "input" "could not run: $message"
  puts "$::passed passed, $::failed failed"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
