source flow/scripts/load.tcl
read_db $out/results/2_1_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set core_width [expr {$core_right - $core_left}]

# macros of one master inside one unit, in the order of their instance paths
proc macros_of {master unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![string match $unit/* [$inst getName]]} {
        error "[$inst getName] lies outside $unit"
      }
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# The SRAM signal pins are 24 nm squares on M4 at one vertical edge, inside the macro's M1 to M4 obstruction.
# In route-2 the detailed router found no path (DRT-0255) to the pins of the three banks whose pin centres lay
# 6 nm off the M4 tracks and had an M5 track 8, 16 or 24 nm inside the pin edge; the five banks with the same
# M4 offset but the M5 track 0, 32 or 40 nm inside routed, as did the five memories whose pins were centred
# on M4 tracks whatever their M5 offset. Every macro is therefore moved by less than one track pitch, away
# from the core edge it is flush with, so that its pin centres lie on M4 tracks and the first M5 track inside
# its pin edge lies 32 nm in.
proc track_pattern {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$direction eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [list $origin $step]
}

# smallest move in the given direction (+1 or -1) that brings value to origin modulo step
proc snap {value origin step direction} {
  set rest [expr {(($value - $origin) % $step + $step) % $step}]
  if {$rest == 0} {
    return $value
  }
  return [expr {$direction > 0 ? $value + $step - $rest : $value - $rest}]
}

# lower-left corner in um, placed on the manufacturing grid
proc place {name x y orientation} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set left [expr {round($x * $micron)}]
  set bottom [expr {round($y * $micron)}]

  # signal pin centres (y) and the pin edge (x) in the master's own frame
  set centres {}
  set pin_left {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pin_left [$box xMin]
  }
  lassign [track_pattern M4 y] m4_origin m4_step
  set offsets [lsort -unique [lmap centre $centres {expr {$centre % $m4_step}}]]
  if {[llength $offsets] != 1} {
    error "$name: pin centres of [$master getName] lie at several offsets from the M4 pitch: $offsets"
  }
  set down [expr {$bottom + $height >= [$core yMax]}]
  set bottom [expr {[snap [expr {$bottom + $offsets}] $m4_origin $m4_step [expr {$down ? -1 : 1}]] - $offsets}]

  lassign [track_pattern M5 x] m5_origin m5_step
  set west_pins [expr {[tcl::mathfunc::max {*}$pin_left] < $width / 2}]
  if {$orientation ni {R0 MY}} {
    error "$name: only R0 and MY are aligned"
  }
  if {$west_pins == ($orientation eq "R0")} {
    # pins on the west edge of the placed macro: its left edge lies 32 nm west of an M5 track
    set left [snap [expr {$left + 32}] $m5_origin $m5_step -1]
    set left [expr {$left - 32}]
  } else {
    # pins on the east edge: its right edge lies 32 nm east of an M5 track
    set right [snap [expr {$left + $width - 32}] $m5_origin $m5_step 1]
    set left [expr {$right + 32 - $width}]
  }
  if {$left < [$core xMin] || $left + $width > [$core xMax] || $bottom < [$core yMin] || $bottom + $height > [$core yMax]} {
    error "$name leaves the core after alignment"
  }
  set x [expr {$left / double($micron)}]
  set y [expr {$bottom / double($micron)}]
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-48s %-8s %9.3f %9.3f" $name $orientation $x $y]
}

set channel 15.0

# node banks in one row flush with the north and east core edges, each pair's pins facing its own channel
set bank_width 16.72
set bank_height 84.0
set pair_width [expr {2 * $bank_width + $channel}]
set banks [macros_of fakeram_256x128 walk_engine 8]
set row_left [expr {$core_right - 4 * $pair_width}]
set row_bottom [expr {$core_top - $bank_height}]
foreach {west east} $banks pair {0 1 2 3} {
  set x [expr {$row_left + $pair * $pair_width}]
  place $west $x $row_bottom MY
  place $east [expr {$x + $bank_width + $channel}] $row_bottom R0
}

# job table flush south in the west half, its pins facing the request pipeline to the west
set job_table [macros_of fakeram7_256x32 request 1]
place $job_table [expr {$core_left + 0.25 * $core_width}] $core_bottom R0

# count memories in two mirrored pairs flush south, east of centre, beside the completion and event pins
set count_width 8.36
set count_pair_width [expr {2 * $count_width + $channel}]
set counts [macros_of fakeregfile_128x64 counters 4]
set counts_left [expr {$core_left + 0.6 * $core_width}]
foreach {west east} $counts pair {0 1} {
  set x [expr {$counts_left + $pair * $count_pair_width}]
  place $west $x $core_bottom MY
  place $east [expr {$x + $count_width + $channel}] $core_bottom R0
}

# no two macros overlap after alignment
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getName] [$inst getBBox]
  }
}
foreach {name box} $boxes {
  foreach {other other_box} $boxes {
    if {$name ne $other && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps $other"
    }
  }
}

write_db $out/results/2_2_macros.odb
