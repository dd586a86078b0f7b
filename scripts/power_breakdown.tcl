set run $::env(POWER_RUN)
set tables $::env(POWER_TABLES)
file mkdir $tables

proc need {path} {
  if {![file isfile $path]} {
    error "power breakdown: missing input $path"
  }
  return $path
}

proc write_table {path header rows} {
  set file [open $path w]
  puts $file [join $header \t]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

# SESSION OF THE SIGN-OFF POWER RUN
# The libraries, layout, parasitics and activity are taken from the script
# that the sign-off run wrote, so that the figures below are those of its
# own session. Its macro views have the clocked arcs made combinational.
set session [need $run/power/power.tcl]
set file [open $session]
set text [read $file]
close $file
foreach key {libs odb spef annotate} {
  if {![regexp -line "^set ::so::$key (.*)\$" $text -> value]} {
    error "power breakdown: $session sets no ::so::$key"
  }
  set ::so_$key $value
}
if {![regexp {^\[list (.*)\]$} $so_libs -> libs]} {
  error "power breakdown: $session has an unexpected library list"
}
set so_odb [lindex $so_odb 0]
set so_spef [lindex $so_spef 0]
set so_annotate [lindex $so_annotate 0]

foreach lib $libs {
  read_liberty [need $lib]
}
read_db [need $so_odb]
set spef [need $so_spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need $run/power/ports.sdc]

# The activity file sets ::so::activity and then applies it to every pin.
# Setting a pin after power has been computed costs about half a second,
# so the clock-only view changes the values before they are applied, in a
# session of its own.
set file [open [need $so_annotate]]
set text [read $file]
close $file
set start [string first "\nforeach \{objects setter\}" $text]
if {$start < 0} {
  error "power breakdown: $so_annotate has no step that applies the activity"
}
namespace eval ::so {}
eval [string range $text 0 $start]
set apply [string range $text $start end]
set clock_only [expr {[info exists ::env(POWER_CLOCK_ONLY)] && $::env(POWER_CLOCK_ONLY)}]

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]

# CLOCK PATH OF EVERY REGISTER, GATE AND MACRO PIN
# A clock pin is followed back through buffers and inverters to the first
# cell that is neither, which is a clock gate, a port or some other driver.
set clock_pins {CLK clk wclk rclk}
proc clock_source {iterm} {
  set net [$iterm getNet]
  set hops 0
  while {$net ne "NULL" && $hops < 64} {
    incr hops
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [list port [expr {[llength $ports] ? [[lindex $ports 0] getName] : "-"}] $hops]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        return [list other [$driver getName] $hops]
      }
      set net [$input getNet]
      continue
    }
    if {[string match ICG* $master]} {
      return [list gate [$driver getName] $hops]
    }
    return [list other [$driver getName] $hops]
  }
  return [list none - $hops]
}

set rows {}
set clocked {}
set clocked_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set macro [$master isBlock]
  if {!$macro && ![regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $name]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $clock_pins || [$iterm getNet] eq "NULL"} continue
    lassign [clock_source $iterm] kind source hops
    lappend rows [list [string map {\\ {}} [$inst getName]] $name $pin $kind [string map {\\ {}} $source] $hops]
    dict lappend clocked [string map {\\ {}} [$inst getName]] $pin
    dict set clocked_insts [string map {\\ {}} [$inst getName]] $inst
  }
}
if {!$clock_only} {
  write_table $tables/clock_paths.tsv {instance cell pin source_kind source hops} $rows
}
puts "power breakdown: [llength $rows] clock pins traced"

# CLOCK-ONLY VIEW
# Every pin of the registers, clock gates and macros but the clock pins is
# given a toggle rate of zero, keeping its duty, so that the internal power
# left at them is what the clock edges alone charge: the power of a cycle in
# which nothing else at them changes.
if {$clock_only} {
  set zeroed 0
  dict for {name clocks} $clocked {
    foreach iterm [[dict get $clocked_insts $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in $clocks || ![info exists ::so::activity($name.$pin)]} continue
      set ::so::activity($name.$pin) [list 0 [lindex $::so::activity($name.$pin) 1]]
      incr zeroed
    }
  }
  puts "power breakdown: $zeroed pins held still"
}
eval $apply

# INSTANCE POWER
set rows {}
foreach inst [sta::network_leaf_instances] {
  lappend rows [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
}
write_table $tables/[expr {$clock_only ? "clock_only.tsv" : "instances.tsv"}] {instance cell internal_w switching_w leakage_w total_w} $rows
puts "power breakdown: [llength $rows] instances"

