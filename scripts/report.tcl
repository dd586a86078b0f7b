proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# REPORT
# Each line goes to the log and to the report, and the exit code gives the
# verdict. The checking script names itself in check_name and the report's
# path in report.
set lines {}
set failures 0
proc result {text} {
  global lines
  puts $text
  lappend lines $text
}
proc fail {text} {
  global failures
  result "FAIL: $text"
  incr failures
}
proc pass {text} {
  result "PASS: $text"
}
proc finish {} {
  global lines failures report check_name
  if {$failures} {
    result "$check_name: $failures failed"
  } else {
    result "$check_name: all passed"
  }
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
  exit [expr {$failures ? 1 : 0}]
}
