set check_name domain_power
source [file join [file dirname [info script]] report.tcl]

set def [setting DOMAIN_DEF ""]
set block_lef [setting DOMAIN_BLOCK_LEF ""]
set block_lib [setting DOMAIN_BLOCK_LIB ""]
set sdc [setting DOMAIN_SDC constraints/shr_top_func.sdc]
set power [setting DOMAIN_POWER ""]   ;# a sign-off run's power/instances.tsv
set report [setting DOMAIN_REPORT build/domain_power.txt]
set clock_name [setting DOMAIN_CLOCK hclk]
set kit_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}

# INPUTS
foreach {role file} [list layout $def "partition LEF" $block_lef "partition view" $block_lib \
    constraints $sdc "instance power" $power] {
  if {$file eq "" || ![file exists $file] || [file size $file] == 0} {
    fail "$role '$file' is missing or empty"
  } else {
    result "$role: $file"
  }
}
if {$failures} {
  finish
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $kit_macros {
  read_lef $platform/lef/$master.lef
}
read_lef $block_lef
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${stamp}.lib*]
  }
}
foreach master $kit_macros {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_liberty $block_lib
read_def $def
set clock_tree_built 1
read_sdc $sdc
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  fail "the constraints make no clock $clock_name"
  finish
}

# DOMAIN
# The clock's registers, the buffers of its tree, and every cell whose data
# starts only at those registers or at inputs timed on that clock. A cell
# that the other clock's data also reaches counts with the other clock.
set domain [dict create]
set registers [all_registers -clock $clock]
foreach cell $registers {
  dict set domain [get_full_name $cell] register
}
# A fanout also names the design's own cell, which has no name.
foreach cell [get_fanout -from [get_property $clock sources] -flat -only_cells] {
  if {[get_full_name $cell] ne "" && ![dict exists $domain [get_full_name $cell]]} {
    dict set domain [get_full_name $cell] tree
  }
}
set inputs {}
foreach port [all_inputs] {
  foreach delay_clock [get_property $port clocks] {
    if {[get_name $delay_clock] eq $clock_name} {
      lappend inputs $port
    }
  }
}
set starts [concat [get_pins -of_objects $registers -filter "direction == output"] $inputs]
# A register's paths start at its clock pin, so registers count by name.
set own_starts [dict create]
foreach object [concat $registers $inputs] {
  dict set own_starts [get_full_name $object] 1
}
foreach cell [get_fanout -from $starts -flat -only_cells] {
  set name [get_full_name $cell]
  if {$name eq "" || [dict exists $domain $name]} continue
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set own 1
  foreach start [get_fanin -to $outputs -flat -startpoints_only] {
    set owner [expr {[string first / [get_full_name $start]] < 0 ? [get_full_name $start] :
      [get_full_name [get_cells -of_objects $start]]}]
    if {![dict exists $own_starts $owner]} {
      set own 0
      break
    }
  }
  if {$own} {
    dict set domain $name logic
  }
}
set kinds [dict create]
dict for {name kind} $domain {
  dict incr kinds $kind
}
result "domain of $clock_name: [dict size $domain] cells ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"

# POWER
set in [open $power]
set header [gets $in]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "instance power header not understood: $header"
  finish
}
set totals [dict create]
set found 0
set domain_left $domain
set number {^-?[0-9.]+(e-?[0-9]+)?$}
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "instance power, unparsed line: $line"
    continue
  }
  lassign $fields name master internal switching leakage total
  if {![regexp $number $internal] || ![regexp $number $switching] || ![regexp $number $leakage]
      || ![regexp $number $total]} {
    fail "instance power, unparsed line: $line"
    continue
  }
  set part [expr {[dict exists $domain $name] ? $clock_name : "rest"}]
  if {$part ne "rest"} {
    incr found
    dict unset domain_left $name
  }
  foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
    set sum [expr {[dict exists $totals $part $key] ? [dict get $totals $part $key] : 0}]
    dict set totals $part $key [expr {$sum + $value}]
  }
}
close $in
if {$found != [dict size $domain]} {
  fail "[expr {[dict size $domain] - $found}] cells of the domain have no power line: [lrange [dict keys $domain_left] 0 9]"
}
foreach part [list $clock_name rest] {
  if {![dict exists $totals $part]} {
    fail "no power line for $part"
    continue
  }
  result [format "power, %s: internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" $part \
    {*}[lmap key {internal switching leakage total} {expr {[dict get $totals $part $key] * 1e3}}]]
}

finish
