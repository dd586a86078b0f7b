set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
source flow/$design.vars.tcl

# Hardened blocks are read from their own build folders.
proc block_view {name} {
  set folder [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/$name"}]
  return $folder/$name
}

# One name a line, and a line that starts with '#' is a comment.
proc read_names {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#"} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

proc extend {x0 y0 x1 y1} {
  global bounds
  if {![info exists bounds]} {
    set bounds [list $x0 $y0 $x1 $y1]
    return
  }
  lassign $bounds left bottom right top
  set bounds [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] \
    [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
}

proc draw {} {
  global build kit_macros hard_blocks picture_pixels bounds

  # LAYOUT
  file delete -force $::env(PICTURE)
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $kit_macros {
    read_lef $platform/lef/$master.lef
  }
  foreach block $hard_blocks {
    read_lef [block_view $block].lef
  }
  read_def $build/$::env(PICTURE_DEF).def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # NETS
  # The box takes every routed point of each net and every pin on it.
  set nets [read_names $::env(ECO_NETS)]
  if {![llength $nets]} {
    error "no net names in $::env(ECO_NETS)"
  }
  set missing {}
  set decoder [odb::dbWireDecoder]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
      continue
    }
    gui::highlight_net $name 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      extend [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      extend [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts "eco_picture: net $name has no routing"
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        extend $x $y $x $y
      }
    }
  }

  # SPARES
  set spares {}
  if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set spares [read_names $::env(ECO_CELLS)]
  }
  foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    gui::highlight_inst $name 4
    set box [$inst getBBox]
    extend [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $missing]} {
    error "not in $::env(PICTURE_DEF).def: [join $missing { }]"
  }

  # IMAGE
  set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 5.0}]
  lassign $bounds left bottom right top
  set area [list [expr {double($left) / $dbu - $margin}] [expr {double($bottom) / $dbu - $margin}] \
    [expr {double($right) / $dbu + $margin}] [expr {double($top) / $dbu + $margin}]]
  lassign $area left bottom right top
  set span [expr {max($right - $left, $top - $bottom)}]
  puts "eco_picture: [llength $nets] nets, [llength $spares] spares, area $area um"
  save_image -area $area -resolution [expr {$span / $picture_pixels}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/V0 false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
}

# The image is drawn by the GUI, which waits for commands after an error and
# exits with 0 whatever code it is given. Every error therefore ends the
# program here, and a failed run leaves no image, which the caller tests.
if {[catch draw message]} {
  puts "eco_picture: FAIL: $message"
  exit 1
}
exit 0
