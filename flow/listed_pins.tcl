# Once released, every pin keeps its layer, place and size, because the chip
# routes to them. The pin placer would move them with any change of the
# netlist, so the pins are made from the release's list where the settings
# give one.
proc make_listed_pins {block pin_places} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set input [open $pin_places]
  set made 0
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
      error "pins: $name is no port of the netlist, or is listed twice"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr made
  }
  close $input
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "pins: port [$bterm getName] is not in $pin_places"
    }
  }
  puts "pins: $made pins made from $pin_places"
}
