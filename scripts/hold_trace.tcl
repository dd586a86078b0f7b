set check_name hold_trace
source [file join [file dirname [info script]] report.tcl]

set level [setting TRACE_LEVEL top]
set corner [setting TRACE_CORNER FF]
set delay [setting TRACE_DELAY min]   ;# min for hold, max for setup
set kind [expr {$delay eq "max" ? "setup" : "hold"}]
set sdc [setting TRACE_SDC constraints/shr_top_func.sdc]
set report [setting TRACE_REPORT build/hold_trace/${kind}_${level}_$corner.txt]
set starts [setting TRACE_FROM {}]
set ends [setting TRACE_TO {}]
set throughs [setting TRACE_THROUGH {}]
set pairs [setting TRACE_PATHS {}]   ;# {start end} pairs, one path each
set bound [setting TRACE_BELOW ""]   ;# ps, counts the ends under it
set partitions 8

# INPUTS
# lane and top read a routed DEF with its SPEF, the top with the partition's
# timing view. flat reads both netlists and puts the partition's SPEF on
# every copy, as scripts/flat_timing.tcl does.
if {$level ni {lane top flat}} {
  fail "level $level is none of lane, top and flat"
  finish
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
  finish
}
if {$delay ni {min max}} {
  fail "delay $delay is neither min nor max"
  finish
}
set files [list constraints $sdc]
switch $level {
  lane {
    lappend files layout [setting TRACE_DEF ""] parasitics [setting TRACE_SPEF ""]
  }
  top {
    lappend files layout [setting TRACE_DEF ""] parasitics [setting TRACE_SPEF ""] \
      "partition LEF" [setting TRACE_BLOCK_LEF ""] "partition view" [setting TRACE_BLOCK_LIB ""]
  }
  flat {
    lappend files "top netlist" [setting TRACE_TOP_NETLIST ""] "top parasitics" [setting TRACE_TOP_SPEF ""] \
      "partition netlist" [setting TRACE_LANE_NETLIST ""] "partition parasitics" [setting TRACE_LANE_SPEF ""]
  }
}
result "$kind trace of $level at $corner"
foreach {role file} $files {
  if {$file eq ""} {
    fail "no $role given"
  } elseif {![file exists $file]} {
    fail "$role $file is missing"
  } else {
    result "$role: $file"
  }
}
if {$failures} {
  finish
}
foreach pair $pairs {
  if {[llength $pair] != 2} {
    fail "path {$pair} is not a start and an end"
  }
}
if {$failures} {
  finish
}
if {![llength $starts] && ![llength $ends] && ![llength $throughs] && ![llength $pairs]} {
  result "no start or end named, so the worst $kind path alone is traced"
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
  read_lef $platform/lef/$master.lef
}
if {$level eq "top"} {
  read_lef $::env(TRACE_BLOCK_LEF)
}
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib*]
  }
}
foreach master $kit_macros {
  read_liberty $platform/lib/NLDM/$master.lib
}
if {$level eq "top"} {
  read_liberty $::env(TRACE_BLOCK_LIB)
}

# DESIGN AND PARASITICS
if {$level eq "flat"} {
  read_verilog $::env(TRACE_LANE_NETLIST)
  read_verilog $::env(TRACE_TOP_NETLIST)
  if {[catch {link_design -hier shr_top} message]} {
    fail "the design does not link: $message"
    finish
  }
  set copies {}
  foreach module_inst [[ord::get_db_block] getModInsts] {
    if {[regexp {^shr_lane(_u_lane_\d+)?$} [[$module_inst getMaster] getName]]} {
      lappend copies [$module_inst getName]
    }
  }
  if {[llength $copies] != $partitions} {
    fail "[llength $copies] partition copies linked, planned $partitions"
    finish
  }
  read_spef $::env(TRACE_TOP_SPEF)
  foreach copy [lsort -dictionary $copies] {
    read_spef -path $copy $::env(TRACE_LANE_SPEF)
  }
} else {
  read_def $::env(TRACE_DEF)
  read_spef $::env(TRACE_SPEF)
}
result "instances: [llength [[ord::get_db_block] getInsts]]"

# PARASITIC ANNOTATION
# Only drivers with loads must carry parasitics. Flat in OpenROAD, the nets
# that cross into a partition keep the top's and the partition's parasitics
# apart, so they read as unannotated or annotated in part. They are allowed
# there only off the traced paths, which are checked below.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set listed {}
set partly {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set section listed
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partly
  } elseif {$line ne "" && $section ne ""} {
    lappend $section $line
  }
}
if {![info exists unannotated] || ![info exists partial]} {
  fail "the parasitic annotation report could not be read: [string range $annotation 0 200]"
  finish
}
set missing {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set split_pins [dict create]
foreach name [concat $missing $partly] {
  dict set split_pins $name 1
}
if {[llength $missing] + $partial > 0} {
  set text "[llength $missing] drivers with loads have no parasitics and $partial have them in part"
  if {$level ne "flat"} {
    fail "$text, first [lrange [concat $missing $partly] 0 9]"
    finish
  }
  result "parasitics: $text, none of them allowed on a traced path"
} else {
  result "parasitics: every driver with loads annotated"
}

# CONSTRAINTS
# As in sign-off, the port budgets count from the mean clock arrival of the
# routed tree. TRACE_INPUT_MARGIN gives the top's inputs the earlier minimum
# delay that its hold repair times them from.
set clock_tree_built 1
set margin [setting TRACE_INPUT_MARGIN ""]
if {$margin ne ""} {
  set input_hold_margin $margin
  result "input hold margin: $margin ps"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# INPUT REFERENCE
# The input delays hang on the register clock pin nearest the mean arrival.
if {[llength [all_inputs]] && $level ne "lane"} {
  set options [at_mean_arrival clk]
  set index [lsearch $options -reference_pin]
  if {$index < 0} {
    fail "the input delays of clk have no reference pin"
  } else {
    set pin [lindex $options [expr {$index + 1}]]
    result [format "input reference: %s, clock arrival %.1f ps early, %.1f ps late, mean over the registers %.1f ps" \
      [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [mean_clock_arrival clk]]
  }
}

# PATHS
proc trace {label options} {
  global delay kind
  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1]
  set path {}
  foreach candidate $paths {
    if {$path eq {} || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq {}} {
    fail "$label: no $kind path"
    return
  }
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[dict exists $::split_pins $name]} {
      fail "$label: the path passes $name, whose net is annotated in part"
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  result [format "%s: %s slack %.1f ps, %s to %s" $label $kind [get_property $path slack] \
    [get_full_name $start] [get_full_name $end]]
  set command [list report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1]
  with_output_to_variable text $command
  if {![string match "*slack*" $text]} {
    fail "$label: the path report is empty"
    return
  }
  foreach line [split [string trimright $text] \n] {
    result $line
  }
}

proc objects {pattern} {
  set found [get_ports -quiet $pattern]
  if {![llength $found]} {
    set found [get_pins -quiet $pattern]
  }
  return $found
}

set requests [list worst {}]
foreach pattern $starts {
  lappend requests "from $pattern" [list -from $pattern]
}
foreach pattern $ends {
  lappend requests "to $pattern" [list -to $pattern]
}
foreach pattern $throughs {
  lappend requests "through $pattern" [list -through $pattern]
}
foreach pair $pairs {
  lassign $pair start end
  lappend requests "from $start to $end" [list -from $start -to $end]
}
foreach {label options} $requests {
  set matched {}
  foreach {side pattern} $options {
    set found [objects $pattern]
    if {![llength $found]} {
      fail "$label: $pattern matches nothing"
      break
    }
    lappend matched $side $found
  }
  if {[llength $matched] != [llength $options]} {
    continue
  }
  if {[catch {trace $label $matched} message]} {
    fail "$label: $message"
  }
}

# ENDS UNDER A BOUND
# The ends that a larger margin would send to repair.
if {$bound ne ""} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $bound] {
    if {[get_property $path slack] < $bound} {
      incr count
    }
  }
  result [format "%s ends under %.1f ps: %d" $kind $bound $count]
}

finish
