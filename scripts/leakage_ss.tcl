set design $::env(DESIGN)
set run $::env(POWER_RUN)
set tables $::env(POWER_TABLES)
file mkdir $tables

proc need {path} {
  if {![file isfile $path]} {
    error "leakage: missing input $path"
  }
  return $path
}

# LIBRARIES AT SS
# The same files that flow/load.tcl reads at SS (0.63 V, 100 C). The
# memories have a typical view only, which states no leakage.
source [need flow/$design.vars.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "leakage: no single SS library for $group $flavor"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master $kit_macros {
  read_liberty [need $platform/lib/NLDM/$master.lib]
}
foreach block $hard_blocks {
  read_liberty [need build/$block/${block}_SS.lib]
}
read_db [need $run/layout/final.odb]

# TOTAL
# Leakage does not depend on the activity, so none is annotated.
set report $tables/leakage_ss.rpt
with_output_to_variable text {report_power -digits 6}
set file [open $report w]
puts $file $text
close $file
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "leakage: report_power printed no Total line"
}
puts "leakage: total at SS $leakage W"

# EACH INSTANCE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set file [open $tables/leakage_ss.tsv w]
puts $file [join {instance cell area_um2 leakage_w} \t]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set timed [sta::find_instance [$inst getName]]
  if {$timed eq "NULL"} {
    error "leakage: the timer has no instance [$inst getName]"
  }
  set watts [lindex [sta::instance_power $timed $scene] 2]
  puts $file [join [list [string map {\\ {}} [$inst getName]] [$master getName] [format %.6f $area] $watts] \t]
  incr count
}
close $file
puts "leakage: $count instances"
