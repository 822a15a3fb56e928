# usage: CELLS_DB=final.odb [CELLS_EDIT=case.tcl] [CELLS_UTILISATION_LIMIT=70] openroad -exit -no_init scripts/check_cells.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
# the core is sized for 56% at the floorplan, and the tree, repair and hold buffers add to that, so the routed
# design is held to the floorplan check's upper bound
set utilisation_limit [expr {[info exists ::env(CELLS_UTILISATION_LIMIT)] ? $::env(CELLS_UTILISATION_LIMIT) : 70.0}]
set slvt_limit 32.0
set failures {}

proc fail {message} {
  puts "cells FAIL: $message"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[catch {read_db $::env(CELLS_DB)} message]} {
  fail "cannot read $::env(CELLS_DB): $message"
}
set block [ord::get_db_block]

# a bad input from tests/cases/cells edits the database here
if {[info exists ::env(CELLS_EDIT)]} {
  source $::env(CELLS_EDIT)
}

# the flow's dont-use list, but for the scan flops and clock gates that the design places itself
# The kit's adder map of synthesis places HAxp5 half adders, which the list bars only from repair.
set file [open flow.mk]
set settings [read $file]
close $file
if {![regexp -line {^flow_dont_use\s*:=\s*(.+)$} $settings -> dont_use]} {
  fail "flow.mk sets no flow_dont_use"
}
set dont_use [lsearch -all -inline -not -regexp $dont_use {^(SDF|ICG)}]
if {![llength $dont_use]} {
  fail "the dont-use list is empty once SDF* and ICG* are taken out"
}

# areas in um2 by kind
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
if {$core_area <= 0} {
  fail "no core area"
}
set area [dict create macro 0.0 physical 0.0 tap 0.0 lvt 0.0 slvt 0.0 other 0.0]
set count [dict create macro 0 physical 0 tap 0 lvt 0 slvt 0 other 0]
set banned [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind physical
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set kind slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set kind lvt
  } else {
    set kind other
  }
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  dict incr count $kind
  # the taps alone as well, which the sign-off's utilisation counts with the cells and macros
  if {[string match TAPCELL* $name]} {
    dict set area tap [expr {[dict get $area tap] + $cell_area}]
    dict incr count tap
  }
  if {$kind in {lvt slvt other} && ![regexp {^HAxp5_ASAP7_75t_} $name]} {
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        dict incr banned $name
        break
      }
    }
  }
}
set cells_area [expr {[dict get $area lvt] + [dict get $area slvt] + [dict get $area other]}]
set cells [expr {[dict get $count lvt] + [dict get $count slvt] + [dict get $count other]}]
if {!$cells} {
  fail "no standard cells"
}

# utilisation of the core
set without [expr {100.0 * ($cells_area + [dict get $area macro]) / $core_area}]
set with [expr {100.0 * ($cells_area + [dict get $area macro] + [dict get $area physical]) / $core_area}]
puts [format "core %.1f um2: standard cells %.1f um2 (%d), macros %.1f um2 (%d), taps and fill %.1f um2 (%d)" \
  $core_area $cells_area $cells [dict get $area macro] [dict get $count macro] [dict get $area physical] [dict get $count physical]]
set with_taps [expr {100.0 * ($cells_area + [dict get $area macro] + [dict get $area tap]) / $core_area}]
puts [format "utilisation %.1f%% of the core with cells and macros, %.1f%% with the %d taps as well (what the sign-off's utilisation counts), %.1f%% with taps and fill, limit %.1f%% on the first (56%% at the floorplan)" \
  $without $with_taps [dict get $count tap] $with $utilisation_limit]
if {$without > $utilisation_limit} {
  lappend failures [format "utilisation %.1f%% over %.1f%%" $without $utilisation_limit]
}

# threshold flavours of the standard cells, held by count, with the area share printed beside it
set slvt_share [expr {100.0 * [dict get $count slvt] / $cells}]
set slvt_area_share [expr {100.0 * [dict get $area slvt] / $cells_area}]
puts [format "SLVT %.1f%% of the standard cells (%d of %d), %.1f%% of their area (%.1f um2), limit %.0f%% of the cells" \
  $slvt_share [dict get $count slvt] $cells $slvt_area_share [dict get $area slvt] $slvt_limit]
if {[dict get $count other]} {
  lappend failures "[dict get $count other] standard cells neither LVT nor SLVT"
}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT %.1f%% of the cells, over %.0f%%" $slvt_share $slvt_limit]
}

# cells that the flow may not use
set listed [lmap {name number} [lsort -stride 2 -index 0 $banned] {string cat $name " " $number}]
puts "dont-use ($dont_use): [expr {[llength $listed] ? [join $listed {, }] : "none"}]"
if {[llength $listed]} {
  lappend failures "dont-use cells [join $listed {, }]"
}

if {[llength $failures]} {
  fail [join $failures {; }]
}
puts [format "cells PASS: utilisation %.1f%%, SLVT %.1f%% of the cells (%.1f%% of the area), no dont-use cell" $without $slvt_share $slvt_area_share]
