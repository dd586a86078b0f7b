set check_name speed_grade
source [file join [file dirname [info script]] report.tcl]

set level [setting SPEED_LEVEL lane]
set period [setting CORE_PERIOD ""]   ;# ps, unset leaves the constraints' own
set sdc [setting SPEED_SDC ""]
set report [setting SPEED_REPORT build/speed/speed_$level.txt]
set sdc_out [setting SPEED_SDC_OUT ""]
set summary_only [setting SPEED_SUMMARY_ONLY 0]
set path_count [setting SPEED_PATHS 10]
set budgets [setting SPEED_BUDGETS ""]   ;# group, port patterns, top's share in ps
set corner SS
set partitions 8
set kit_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}

# INPUTS
# lane and top read a routed DEF with its SPEF, the top with the partition's
# timing view. flat reads both netlists and puts the partition's SPEF on
# every copy, as scripts/flat_timing.tcl does.
if {$level ni {lane top flat}} {
  fail "level $level is none of lane, top and flat"
  finish
}
if {$period ne "" && (![string is double -strict $period] || $period <= 0)} {
  fail "core period $period is not a time in ps"
  finish
}
set files [list constraints $sdc]
switch $level {
  lane {
    lappend files layout [setting SPEED_DEF ""] parasitics [setting SPEED_SPEF ""]
  }
  top {
    lappend files layout [setting SPEED_DEF ""] parasitics [setting SPEED_SPEF ""] \
      "partition LEF" [setting SPEED_BLOCK_LEF ""] "partition view" [setting SPEED_BLOCK_LIB ""]
  }
  flat {
    lappend files "top netlist" [setting SPEED_TOP_NETLIST ""] "top parasitics" [setting SPEED_TOP_SPEF ""] \
      "partition netlist" [setting SPEED_LANE_NETLIST ""] "partition parasitics" [setting SPEED_LANE_SPEF ""]
  }
}
result "speed grade of $level at $corner, core period [expr {$period eq {} ? {from the constraints} : "$period ps"}]"
foreach {role file} $files {
  if {$file eq ""} {
    fail "no $role given"
  } elseif {![file exists $file]} {
    fail "$role $file is missing"
  } elseif {[file size $file] == 0} {
    fail "$role $file is empty"
  } else {
    result "$role: $file"
  }
}
if {$failures} {
  finish
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
  read_lef $platform/lef/$master.lef
}
if {$level eq "top"} {
  read_lef $::env(SPEED_BLOCK_LEF)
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
  read_liberty $::env(SPEED_BLOCK_LIB)
}

# DESIGN AND PARASITICS
set copies {}
if {$level eq "flat"} {
  read_verilog $::env(SPEED_LANE_NETLIST)
  read_verilog $::env(SPEED_TOP_NETLIST)
  if {[catch {link_design -hier shr_top} message]} {
    fail "the design does not link: $message"
    finish
  }
  foreach module_inst [[ord::get_db_block] getModInsts] {
    if {[regexp {^shr_lane(_u_lane_\d+)?$} [[$module_inst getMaster] getName]]} {
      lappend copies [$module_inst getName]
    }
  }
  set copies [lsort -dictionary $copies]
  if {[llength $copies] != $partitions} {
    fail "[llength $copies] partition copies linked, planned $partitions"
    finish
  }
  read_spef $::env(SPEED_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(SPEED_LANE_SPEF)
  }
} else {
  read_def $::env(SPEED_DEF)
  read_spef $::env(SPEED_SPEF)
}
set block [ord::get_db_block]
result "instances: [llength [$block getInsts]]"

# Drivers without loads carry no parasitics in any SPEF, so only drivers
# with loads count as missing.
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
  } elseif {$line ne ""} {
    fail "annotation report, unparsed line: $line"
  }
}
if {![info exists unannotated] || ![info exists partial]} {
  fail "the parasitic annotation report could not be read"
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
  # An open output pin gives the net NULL.
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial > 0} {
  fail "[llength $missing] drivers with loads have no parasitics and $partial have them in part,\
    first [lrange [concat $missing $partly] 0 9]"
  finish
}
result "parasitics: every driver with loads annotated, $unannotated drivers without loads have none"

# CONSTRAINTS
# As in sign-off, the port budgets count from the mean clock arrival of the
# routed tree.
if {$period ne ""} {
  set ::core_period_ps $period
}
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set clk [get_clocks -quiet clk]
if {![llength $clk]} {
  fail "the constraints make no clock clk"
  finish
}
set clk_period [get_property $clk period]
if {$period ne "" && abs($clk_period - $period) > 0.01} {
  fail "clk has a period of $clk_period ps, not $period ps: the constraints do not take the period"
  finish
}
foreach clock [all_clocks] {
  result [format "clock %s: period %.1f ps" [get_name $clock] [get_property $clock period]]
}
if {$sdc_out ne ""} {
  file mkdir [file dirname $sdc_out]
  write_sdc -digits 4 $sdc_out
  result "constraints as read: $sdc_out"
}

# SUMMARY
# The figure lines are what two sets of constraints are compared by.
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  dict set total_failing $side $failing
  result [format "figure: worst %s slack %.1f ps, total negative %.1f ps, %d failing endpoints" \
    $kind $worst $total $failing]
}
result "figure: [sta::endpoint_count] timed endpoints"
if {$summary_only} {
  finish
}

# ENDPOINT CLASSES
# Each failing setup end is counted once, by its worst path, in the first
# class that fits: a crossing between clocks, a port of the run's own level,
# a partition port the path crosses, a memory's pin, a clock gate's enable,
# and else the units of its start and end.
set port_groups {
  ing_ ingest egr_ egress xout_ crossbar xin_ crossbar sch_ command sts_ status
  rst_n reset scan_ scan ahb_ AHB-Lite hresetn AHB-Lite
}
set top_units {
  u_west_bay ingest u_east_bay egress u_xbar crossbar u_cmd_bridge command
  u_status_bridge status u_reset_pipe reset
}
proc port_group {name} {
  foreach {prefix group} $::port_groups {
    if {[string match $prefix* $name]} {
      return $group
    }
  }
  return "other"
}
proc copy_of {name} {
  return [expr {[regexp {^(u_lane_\d+)/} $name -> copy] ? $copy : "top"}]
}
proc local_name {name} {
  regsub {^u_lane_\d+/} $name {} name
  return $name
}
proc unit_of {name} {
  set name [local_name $name]
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return "own registers"
}
proc collapse {name} {
  regsub -all {\[\d+\]} [local_name $name] {[*]} name
  return $name
}

set memory_units {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $kit_macros} {
    dict set memory_units [unit_of [$inst getName]] 1
  }
}

proc is_port {object} {
  return [expr {[string first / [get_full_name $object]] < 0}]
}
proc object_master {object} {
  if {[is_port $object]} {
    return ""
  }
  return [get_property [get_cells -of_objects $object] ref_name]
}

proc classify {path_end} {
  global level
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_port [is_port $start]
  set end_port [is_port $end]
  set start_master [object_master $start]
  set end_master [object_master $end]

  if {[llength $start_clock] && [llength $end_clock] && [get_name $start_clock] ne [get_name $end_clock]} {
    return [list crossing "[get_name $start_clock] to [get_name $end_clock]"]
  }
  if {$start_port || $end_port} {
    set port [expr {$start_port ? $start_name : $end_name}]
    set class [expr {$level eq "lane" ? "partition port" : "top port"}]
    return [list $class "[port_group $port] ([expr {$start_port ? {in} : {out}}])"]
  }
  if {$level eq "top"} {
    foreach {object master direction} [list $start $start_master out $end $end_master in] {
      if {$master eq "shr_lane"} {
        set port [lindex [split [get_full_name $object] /] end]
        return [list "partition port" "[port_group $port] ($direction)"]
      }
    }
  }
  if {$level eq "flat" && [copy_of $start_name] ne [copy_of $end_name]} {
    set top_side [expr {[copy_of $start_name] eq "top" ? $start_name : $end_name}]
    set group [expr {[dict exists $::top_units [unit_of $top_side]] ?
      [dict get $::top_units [unit_of $top_side]] : "other"}]
    return [list "partition port" "$group ([expr {[copy_of $start_name] eq "top" ? {in} : {out}}])"]
  }
  if {$start_master in $::kit_macros} {
    return [list memory "from [collapse [file dirname $start_name]]"]
  }
  if {$end_master in $::kit_macros} {
    return [list memory "to [collapse [file dirname $end_name]]"]
  }
  if {[string match ICG* $end_master] || [$path_end is_gated_clock]} {
    set gate [collapse [file dirname $end_name]]
    set kind [expr {[dict exists $::memory_units [unit_of $end_name]] ? "memory gate" : "register gate"}]
    return [list "clock gate" "$kind $gate"]
  }
  return [list unit "[unit_of $start_name] to [unit_of $end_name]"]
}

set worst_ends [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 0] {
  set slack [$path_end slack]
  if {$slack >= 0} continue
  set end [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $worst_ends $end] || $slack < [[dict get $worst_ends $end] slack]} {
    dict set worst_ends $end $path_end
  }
}
if {[dict size $worst_ends] != [dict get $total_failing max]} {
  fail "[dict size $worst_ends] failing ends found by path, [dict get $total_failing max] counted"
}

# How far the failing ends miss, in steps of 10 ps, shows how much of the
# miss a cell swap must recover.
set bins {}
dict for {end path_end} $worst_ends {
  set bin [expr {min(5, int(floor(-[sta::time_sta_ui [$path_end slack]] / 10.0)))}]
  dict incr bins $bin
}
set text "failing setup ends by miss:"
for {set bin 0} {$bin <= 5} {incr bin} {
  set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
  append text [expr {$bin < 5 ? " [expr {$bin * 10}] to [expr {$bin * 10 + 10}] ps $count," : " 50 ps or more $count"}]
}
result $text

set classes [dict create]
dict for {end path_end} $worst_ends {
  lassign [classify $path_end] class group
  set slack [sta::time_sta_ui [$path_end slack]]
  set key [list $class $group]
  dict lappend classes $class $key
  if {![info exists ends($key)]} {
    set ends($key) 0
    set worst_slack_of($key) $slack
    set example_of($key) [list [get_full_name [get_property $path_end startpoint]] $end]
    set copies_of($key) {}
  }
  incr ends($key)
  if {$slack < $worst_slack_of($key)} {
    set worst_slack_of($key) $slack
    set example_of($key) [list [get_full_name [get_property $path_end startpoint]] $end]
  }
  lappend copies_of($key) [copy_of $end]
}
foreach class {crossing "top port" "partition port" memory "clock gate" unit} {
  if {![dict exists $classes $class]} {
    result "class $class: no failing setup end"
    continue
  }
  set keys [lsort -unique [dict get $classes $class]]
  set total 0
  foreach key $keys {
    incr total $ends($key)
  }
  result "class $class: $total failing setup ends"
  foreach key [lsort -command {apply {{a b} {expr {$::ends($b) - $::ends($a)}}}} $keys] {
    set text [format "  %s: %d ends, worst %.1f ps, %s to %s" [lindex $key 1] $ends($key) $worst_slack_of($key) \
      {*}$example_of($key)]
    if {$level eq "flat"} {
      set owners [lsort -unique -dictionary $copies_of($key)]
      if {$owners eq "top"} {
        append text ", in the top"
      } elseif {[llength $owners] == $partitions} {
        append text ", in every copy"
      } else {
        append text ", in [join $owners {, }]"
      }
    }
    result $text
  }
}

# PORTS
# The worst path through each group of ports, failing or not.
proc port_lines {kind label groups} {
  foreach {group patterns} $groups {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst_slack ""
      set failing 0
      foreach path_end [find_timing_paths -path_delay max $side $ports -group_path_count 10000000 \
          -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
        }
        if {$slack < 0} {
          incr failing
        }
      }
      if {$worst_slack eq ""} {
        result "$kind $group ($direction), $label: no path"
      } else {
        result [format "%s %s (%s), %s: worst %.1f ps, %d failing ends" $kind $group $direction $label \
          $worst_slack $failing]
      }
    }
  }
}
if {$level ne "lane"} {
  port_lines "top port" "as constrained" {
    ingest {ing_*} egress {egr_*} AHB-Lite {ahb_* hresetn} scan {scan_in* scan_out*}
  }
}

# BOUNDS
# The crossings and rst_n are bounded by set_max_delay, and are reported
# whether or not they fail.
set bounds [list "hclk to clk" [list -from [get_clocks -quiet hclk] -to $clk] \
  "clk to hclk" [list -from $clk -to [get_clocks -quiet hclk]]]
if {[llength [get_ports -quiet rst_n]] && $level ne "lane"} {
  lappend bounds "rst_n" [list -from [get_ports rst_n]]
}
foreach {label options} $bounds {
  if {[lsearch -exact $options {}] >= 0} continue
  set best {}
  foreach path_end [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} continue
    if {$best eq {} || [$path_end slack] < [$best slack]} {
      set best $path_end
    }
  }
  if {$best eq {}} {
    fail "bound $label: no bounded path"
    continue
  }
  result [format "bound %s: worst %.1f ps, %s to %s" $label [sta::time_sta_ui [$best slack]] \
    [get_full_name [get_property $best startpoint]] [get_full_name [get_property $best endpoint]]]
}

# VIEW'S MINIMUM PERIOD
# As flow/abstract.tcl reports it: the worst clk path from a register to a
# register or a clock gate's enable, taken from the period.
if {$level ne "flat"} {
  set period_ends [concat [all_registers -data_pins] [get_pins -quiet -hierarchical */ENA]]
  set best {}
  foreach path_end [find_timing_paths -path_delay max -from [all_registers -clock clk] -to $period_ends \
      -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_path_delay] || [get_name [get_property $path_end endpoint_clock]] ne "clk"} continue
    if {$best eq {} || [$path_end slack] < [$best slack]} {
      set best $path_end
    }
  }
  if {$best eq {}} {
    fail "no register path on clk for the minimum period"
  } else {
    result [format "minimum clk period of the view: %.1f ps, %s to %s" \
      [expr {$clk_period - [sta::time_sta_ui [$best slack]]}] \
      [get_full_name [get_property $best startpoint]] [get_full_name [get_property $best endpoint]]]
  }
}
if {$level eq "top"} {
  with_output_to_variable text {report_check_types -min_period -violators -digits 1}
  set blocks 0
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^\s+Min\s*$|^Pin\s+Period\s+Period\s+Slack$} $line]} continue
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$} $line -> pin clock_period \
        needed slack]} {
      result [format "minimum period check: %s needs %.1f ps against %.1f ps, slack %.1f ps" $pin $needed \
        $clock_period $slack]
      incr blocks
      continue
    }
    fail "minimum period report, unparsed line: $line"
  }
  if {!$blocks} {
    result "minimum period check: no violator"
  }
}

# WORST PATHS
# In flat timing the copies of one partition path count once. A report
# frees the paths found before it, so what the reports need is kept first. Each stage is
# a wire into a cell and the cell's own arc, and the skew is the capture
# clock's arrival less the launch clock's.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$path_count * 20}] \
    -endpoint_path_count 1 -sort_by_slack] {
  lappend candidates [list [$path_end slack] $path_end]
}
set chosen {}
set seen {}
foreach candidate [lsort -real -index 0 $candidates] {
  set path_end [lindex $candidate 1]
  set key "[local_name [get_full_name [get_property $path_end startpoint]]]\
    [local_name [get_full_name [get_property $path_end endpoint]]]"
  if {$key in $seen} continue
  lappend seen $key
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  lappend chosen [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
    [expr {[llength $launch_clock] ? [get_name $launch_clock] : "none"}] \
    [expr {[llength $capture_clock] ? [get_name $capture_clock] : "none"}]]
  if {[llength $chosen] == $path_count} break
}
if {![llength $chosen]} {
  fail "no setup path found"
}

set details [file rootname $report]_paths.txt
set out [open $details w]
set rank 0
set number {-?\d+\.\d+}
foreach path $chosen {
  incr rank
  lassign $path start end launch_clock capture_clock
  # A register's output pin is no start for report_checks, so the path is
  # named through it.
  set from [expr {[is_port $start] ? "-from" : "-through"}]
  set command [list report_checks -path_delay max $from $start -to $end -fields {input_pin} -digits 1]
  set message [with_output_to_variable text $command]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "path $rank: the path report is empty: $message"
    continue
  }
  puts $out "# path $rank"
  puts $out $text

  set part header
  set clocks {}
  set launch ""
  set capture ""
  set edge 0
  set stages {}
  set previous ""
  set cell_total 0
  set wire_total 0
  set slack ""
  array unset check
  foreach line [split $text \n] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type): } $line]
        || [regexp {^\s+\(.*\)$} $line] || [regexp {^\s*$} $line] || [regexp {^-+$} $line]
        || [regexp {^\s*Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> delay time name]} {
      lappend clocks $name
      set edge $time
      set part [expr {[llength $clocks] == 1 ? "launch" : "capture"}]
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock network delay \\((propagated|ideal)\\)$" $line \
        -> delay time]} {
      if {$part eq "launch"} {
        set launch $delay
      } else {
        set capture $delay
      }
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(\[\\^v\])\\s+input external delay$" $line]} {
      set previous ""
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+) \\((.+)\\)$" $line -> delay time \
        - pin master]} {
      set inst [expr {[string first / $pin] >= 0 ? [file dirname $pin] : $pin}]
      if {$previous eq ""} {
        # The launch clock pin, or an input port with its driving cell.
        if {$master eq "in"} {
          lappend stages [list $pin "port driver" 0.0 $delay]
          set cell_total [expr {$cell_total + $delay}]
        } else {
          lappend stages [list $inst $master 0.0 0.0]
        }
      } elseif {$inst eq $previous} {
        lset stages end 3 $delay
        set cell_total [expr {$cell_total + $delay}]
      } else {
        lappend stages [list $inst $master $delay 0.0]
        set wire_total [expr {$wire_total + $delay}]
      }
      set previous $inst
    } elseif {[regexp "^\\s*($number)\\s+(data arrival time|data required time)$" $line]} {
      set part [expr {$part eq "launch" ? "arrived" : $part}]
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(clock uncertainty|clock reconvergence pessimism|library setup time|clock gating setup time|output external delay|max_delay|min_delay|time borrowed from endpoint|time given to startpoint)$" \
        $line -> delay time what]} {
      set check($what) $delay
    } elseif {[regexp "^\\s*($number)\\s+(\[\\^v\])\\s+(\\S+) \\((.+)\\)$" $line]} {
      continue
    } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
      continue
    } else {
      fail "path $rank, unparsed line: $line"
    }
  }
  if {$slack eq "" || ![llength $stages]} {
    fail "path $rank: no slack or no stage read"
    continue
  }
  if {$launch ne "" && $capture ne ""} {
    set skew [format "launch %.1f, capture %.1f, skew %+.1f ps" $launch $capture [expr {$capture - $launch}]]
  } else {
    set skew "no clock latency (bound without latency)"
  }
  result [format "path %d: slack %.1f ps, %s to %s, clocks %s to %s, %d stages, cells %.1f ps, wires %.1f ps, %s" \
    $rank $slack [get_full_name $start] [get_full_name $end] $launch_clock $capture_clock [llength $stages] \
    $cell_total $wire_total $skew]
  puts $out [format "# path %d stages: instance, master, wire delay, cell delay (ps)" $rank]
  foreach stage $stages {
    puts $out [format "%-60s %-28s %7.1f %7.1f" {*}$stage]
  }
  foreach what [lsort [array names check]] {
    puts $out [format "%s %.1f" $what $check($what)]
  }
  puts $out ""
}
close $out
result "paths: $details"

# HOLD
# Hold does not depend on the period, and is given for completeness.
set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 \
  -sort_by_slack] 0]
if {$path_end ne ""} {
  result [format "worst hold: %.1f ps, %s to %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# PARTITION PORT BUDGETS
# Each group's paths are timed at the constraints' own budget, and then with
# the top's share given again for the new period, against the rest.
if {$level eq "lane" && $budgets ne ""} {
  set groups {}
  foreach {group patterns share} $budgets {
    lappend groups $group $patterns
  }
  port_lines "budget" "top's share as constrained" $groups
  set outside [at_mean_arrival clk]
  foreach {group patterns share} $budgets {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $inputs] && ![llength $outputs]} {
      fail "budget group $group matches no port"
      continue
    }
    if {[llength $inputs]} {
      set_input_delay {*}$outside -max $share $inputs
    }
    if {[llength $outputs]} {
      set_output_delay {*}$outside -max $share $outputs
    }
    result [format "budget %s: top %d ps, partition %.0f ps" $group $share [expr {$clk_period - $share}]]
  }
  port_lines "budget" "top's share given again" $groups
}

finish
