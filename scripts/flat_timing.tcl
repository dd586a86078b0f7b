set check_name flat_timing
source [file join [file dirname [info script]] report.tcl]

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set top_netlist [setting TOP_NETLIST build/shr_top/9_final.v]
set top_spef [setting TOP_SPEF build/shr_top/9_final_$corner.spef]
set lane_netlist [setting LANE_NETLIST build/shr_lane/9_final.v]
set lane_spef [setting LANE_SPEF build/shr_lane/9_final_$corner.spef]
set sdc [setting TOP_SDC constraints/shr_top_$mode.sdc]
set report [setting FLAT_REPORT build/flat/flat_${mode}_$corner.txt]
set partitions 8
set path_count [setting FLAT_PATHS 5]

# INPUTS
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
  finish
}
result "flat timing of $mode at $corner"
foreach {role file} [list "top netlist" $top_netlist "top parasitics" $top_spef \
    "partition netlist" $lane_netlist "partition parasitics" $lane_spef "constraints" $sdc] {
  if {![file exists $file]} {
    fail "$role $file is missing"
  } else {
    result "$role: $file"
  }
}
if {$failures} {
  finish
}

# LIBRARIES
# One corner a run. The memories have a typical view only, which the
# constraints derate. The partition's own timing view is not read, so that
# every u_lane_N links to the partition netlist.
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
  read_lef $platform/lef/$master.lef
}
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib*]
  }
}
foreach master $kit_macros {
  read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design -hier shr_top} message]} {
  fail "the design does not link: $message"
  finish
}

# LINK CHECKS
set block [ord::get_db_block]
set copies {}
foreach module_inst [$block getModInsts] {
  # The link gives every copy after the first a module of its own name.
  if {[regexp {^shr_lane(_u_lane_\d+)?$} [[$module_inst getMaster] getName]]} {
    lappend copies [$module_inst getName]
  }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != $partitions} {
  fail "[llength $copies] partition copies linked to the netlist, planned $partitions"
}

set masters {}
set lane_cells {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  if {[regexp {^(u_lane_\d+)/} [$inst getName] -> copy]} {
    dict incr lane_cells $copy
  }
}
foreach copy $copies {
  if {![dict exists $lane_cells $copy]} {
    fail "$copy holds no cells"
  }
}
foreach name [dict keys $masters] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "[dict get $masters $name] instances of $name have no library cell"
    continue
  }
  if {[$master isBlock] && $name ni $kit_macros} {
    fail "[dict get $masters $name] instances of $name are linked as a block, not a netlist"
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    fail "[dict get $masters $name] instances of $name have no timing view"
  }
}
result [format "linked: %d instances, %d partition copies of %s cells each" \
  [llength [$block getInsts]] [llength $copies] [join [lsort -unique [dict values $lane_cells]] /]]
if {$failures} {
  finish
}

# PARASITICS
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $lane_spef
}
# Drivers without loads (unused outputs, tie cells with no pin) carry no
# parasitics in any SPEF, so only drivers with loads count as missing. A
# driver annotated in part has a net whose segments in the two levels do not
# meet, which no driver may have.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
    $annotation -> unannotated listed partial partly]} {
  fail "the parasitic annotation report could not be read"
  finish
}
set missing {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "unannotated driver $name is not found in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
set partly [lmap name [split [string trim $partly] \n] {string trim $name}]
if {[llength $missing]} {
  fail "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 9]"
}
if {$partial > 0} {
  fail "$partial drivers have parasitics in part only, first [lrange $partly 0 9]"
}
if {![llength $missing] && $partial == 0} {
  result "parasitics: every driver with loads annotated, $unannotated drivers without loads have none"
}

# CONSTRAINTS
# With the tree flag set the port budgets count from the mean clock arrival,
# which now ranges over the partitions' registers too.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# The top balances each partition's clock pin from the partition's own
# figure, so the flat arrivals show where the partitions' flops really land
# against the top's. Memories and clock gates are left out, and each
# arrival is midway between early and late, as the port budgets count it.
# Functional mode only, where clk is the core clock.
if {$mode eq "func"} {
  set clock_window [setting FLAT_CLOCK_WINDOW 30]
  set flop_arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} continue
    set owner [expr {[regexp {^(u_lane_\d+)/} [$inst getName] -> copy] ? $copy : "top"}]
    dict lappend flop_arrivals $owner [expr {($late + $early) / 2.0}]
  }
  if {![dict exists $flop_arrivals top]} {
    fail "clk: no top register has an arrival"
  } else {
    set top_flops [dict get $flop_arrivals top]
    set top_mean [expr {[tcl::mathop::+ {*}$top_flops] / [llength $top_flops]}]
    result [format "clk: %d top registers, mean arrival %.1f ps" [llength $top_flops] $top_mean]
    foreach copy $copies {
      if {![dict exists $flop_arrivals $copy]} {
        fail "clk: no register of $copy has an arrival"
        continue
      }
      set flops [dict get $flop_arrivals $copy]
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      set text [format "clk: %d registers of %s, mean arrival %.1f ps, %+.1f ps against the top's (bound %.1f)" \
        [llength $flops] $copy $mean [expr {$mean - $top_mean}] $clock_window]
      if {abs($mean - $top_mean) > $clock_window} {
        fail $text
      } else {
        result $text
      }
    }
  }
}

# SLACK
proc slack_line {label side} {
  global total_failing
  set slack [sta::worst_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  dict set total_failing $side $failing
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set text [format "%s: worst %s slack %.1f ps, %d failing endpoints" $label $kind $slack $failing]
  if {$slack < 0 || $failing > 0} {
    fail $text
  } else {
    result $text
  }
}
slack_line "whole design" max
slack_line "whole design" min

# PATH GROUPS
# Registers, memories and clock gates are sorted by the copy that holds them.
# Clock gates are not registers, but their enables end paths.
set starts [dict create top [all_inputs]]
set ends [dict create top [all_outputs]]
foreach copy $copies {
  dict set starts $copy {}
  dict set ends $copy {}
}
proc owner {cell} {
  return [expr {[regexp {^(u_lane_\d+)/} [get_full_name $cell] -> copy] ? $copy : "top"}]
}
foreach cell [all_registers] {
  dict lappend starts [owner $cell] $cell
  dict lappend ends [owner $cell] $cell
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      dict lappend ends [owner $cell] $pin
    }
  }
}
set lane_starts [concat {*}[lmap copy $copies {dict get $starts $copy}]]
set lane_ends [concat {*}[lmap copy $copies {dict get $ends $copy}]]

set groups {}
foreach copy $copies {
  lappend groups [list "within $copy" [dict get $starts $copy] [dict get $ends $copy]]
}
lappend groups [list "within the top" [dict get $starts top] [dict get $ends top]]
lappend groups [list "top into partitions" [dict get $starts top] $lane_ends]
lappend groups [list "partitions to top" $lane_starts [dict get $ends top]]

set group_failing {max 0 min 0}
set details [file rootname $report]_paths.txt
file mkdir [file dirname $details]
file delete $details
foreach group $groups {
  lassign $group label from to
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$label: no $kind path found"
      continue
    }
    # One path comes back for each path group, so the worst is picked here.
    set path [lindex $paths 0]
    foreach other $paths {
      if {[$other slack] < [$path slack]} {
        set path $other
      }
    }
    set slack [sta::time_sta_ui [$path slack]]
    set failing 0
    if {$slack < 0} {
      foreach late [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        if {[$late slack] < 0} {
          incr failing
        }
      }
    }
    dict incr group_failing $side $failing
    set text [format "%s: worst %s slack %.1f ps, %d failing endpoints, %s to %s" $label $kind $slack \
      $failing [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    if {$slack < 0} {
      fail $text
    } else {
      result $text
    }
    with_output_to_variable ends_text {report_checks -path_delay $side -from $from -to $to \
      -group_path_count $path_count -endpoint_path_count 1 -format end -digits 1}
    with_output_to_variable paths_text {report_checks -path_delay $side -from $from -to $to \
      -fields {fanout capacitance slew} -digits 1}
    set out [open $details a]
    puts $out "# $label, $kind"
    puts $out $ends_text
    puts $out $paths_text
    close $out
  }
}
# CLOCKS AND THE AHB PORTS
# The worst path into the registers of each clock, and through the AHB-Lite
# ports, for the run records. They are judged with the groups above.
set views {}
foreach clock [get_clocks -quiet {clk hclk}] {
  lappend views [list "into [get_name $clock] registers" {} [all_registers -clock $clock -edge_triggered]]
}
set ahb_inputs [get_ports -quiet ahb_* -filter "direction == input"]
set ahb_outputs [get_ports -quiet ahb_* -filter "direction == output"]
if {[llength $ahb_inputs]} {
  lappend views [list "from the AHB inputs" $ahb_inputs {}]
  lappend views [list "to the AHB outputs" {} $ahb_outputs]
}
foreach view $views {
  lassign $view label from to
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} {
      lappend options -from $from
    }
    if {[llength $to]} {
      lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
      result "$label: no $kind path"
      continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[$other slack] < [$path slack]} {
        set path $other
      }
    }
    result [format "%s: worst %s slack %.1f ps, %s to %s" $label $kind [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# An end may fail in two groups, but every failing end must lie in one.
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  if {[dict get $group_failing $side] < [dict get $total_failing $side]} {
    fail "[dict get $total_failing $side] ends fail $kind, but the groups hold only [dict get $group_failing $side]"
  }
}

# PORTS
# The worst path through each port of the partition, over all copies, checks
# the port budgets, and the worst through each port of the top checks the
# chip's budgets. A port that no path crosses is listed as such.
proc port_line {label through} {
  set text "$label:"
  set missed 0
  foreach side {max min} {
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 \
      -endpoint_path_count 1]
    set path {}
    foreach candidate $paths {
      if {$path eq {} || [$candidate slack] < [$path slack]} {
        set path $candidate
      }
    }
    if {$path eq {} || [sta::time_sta_ui [$path slack]] > 1e6} {
      append text " no $kind path,"
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    append text [format " %s %.1f ps %s to %s," $kind $slack [get_full_name [$path startpoint]] \
      [get_full_name [$path endpoint]]]
    if {$slack < 0} {
      set missed 1
    }
  }
  if {$missed} {
    fail [string trimright $text ,]
  } else {
    result [string trimright $text ,]
  }
}

set ports [dict create]
set directions [dict create]
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $copy/] end] ""]
    dict lappend ports $name $pin
    dict set directions $name [get_property $pin direction]
  }
}
foreach name [lsort [dict keys $ports]] {
  set direction [dict get $directions $name]
  if {$direction in {input output} && $name ne "clk"} {
    port_line "port $name ($direction)" [dict get $ports $name]
  }
}

set ports [dict create]
set directions [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [regsub {\[\d+\]$} [get_full_name $port] ""]
  dict lappend ports $name $port
  dict set directions $name [get_property $port direction]
}
foreach name [lsort [dict keys $ports]] {
  if {$name ni {clk hclk}} {
    port_line "top port $name ([dict get $directions $name])" [dict get $ports $name]
  }
}

result "paths: $details"
finish
