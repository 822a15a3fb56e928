# usage: PLAN_DB=placed.odb|placed.def [PLAN_SETTINGS=flow/config.mk] openroad -exit -no_init scripts/check_plan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(PLAN_DB)
set settings [expr {[info exists ::env(PLAN_SETTINGS)] ? $::env(PLAN_SETTINGS) : "flow/config.mk"}]
set failures 0

proc report {status name detail} {
  puts [format "%-4s %-18s %s" $status $name $detail]
  if {$status ne "PASS"} {
    incr ::failures
  }
}

# a check that raises an error has failed
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    report FAIL $name "cannot run: $result"
  } else {
    lassign $result passed detail
    report [expr {$passed ? "PASS" : "FAIL"}] $name $detail
  }
}

# the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::micron}]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

set banks [macros_of fakeram_256x128]
set job_tables [macros_of fakeram7_256x32]
set counts [macros_of fakeregfile_128x64]
set macros [concat $banks $job_tables $counts]

# utilisation of the core by cells (taps included) and macros, for a die sized to 56% at the floorplan
check utilisation {
  if {[$core area] == 0} {
    error "no core area"
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set utilisation [expr {100.0 * $area / [$core area]}]
  list [expr {$utilisation >= 54.0 && $utilisation <= 70.0}] [format "%.1f%% of the core (56%% at the floorplan, 54 to 70%% allowed)" $utilisation]
}

# macro counts, die, manufacturing grid
check macros {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set problems {}
  if {[llength $banks] != 8 || [llength $job_tables] != 1 || [llength $counts] != 4} {
    lappend problems "found [llength $banks] banks, [llength $job_tables] job tables, [llength $counts] count memories"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "[$inst getName] leaves the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "13 macros inside the die, on the grid and fixed"}]
}

# gaps between macros and to the core edge, either none or at least 15 um
# The flow moves each macro by less than one M5 pitch (48 nm) onto the track grids (flow/scripts/macros.tcl),
# so a gap of up to 0.1 um counts as none, and a channel may be up to 0.1 um short of 15 um.
set align [expr {round(0.1 * $micron)}]
check keep-outs {
  set least [expr {round(15.0 * $micron) - $align}]
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
      if {$gap < 0 || ($gap > $align && $gap < $least)} {
        lappend problems [format "%s is %.3f um from the %s core edge" [$inst getName] [um $gap] $edge]
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {$dx < 0 && $dy < 0} {
        lappend problems "[$first getName] overlaps [$second getName]"
        continue
      }
      set gap [expr {max($dx, $dy)}]
      if {$gap > $align && $gap < $least} {
        lappend problems [format "%s and %s are %.3f um apart" [$first getName] [$second getName] [um $gap]]
      }
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "every gap is 0 or at least 15 um, within the 0.1 um of track alignment"}]
}

# bank pairs MY and R0 around a 15 um channel, abutting pairs flush north and east, the job table R0,
# and the count memories as two mirrored pairs flush south
check orientation {
  set problems {}
  set channel [expr {round(15.0 * $micron)}]
  foreach inst $banks expected {MY R0 MY R0 MY R0 MY R0} index {0 1 2 3 4 5 6 7} {
    if {[$inst getOrient] ne $expected} {
      lappend problems "bank [$inst getName] is [$inst getOrient], not $expected"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > $align} {
      lappend problems "bank [$inst getName] is not flush with the north core edge"
    }
    if {$index > 0} {
      set gap [expr {[[$inst getBBox] xMin] - [[[lindex $banks [expr {$index - 1}]] getBBox] xMax]}]
      if {$gap < 0 || abs($gap - ($index % 2 ? $channel : 0)) > $align} {
        lappend problems [format "bank %s is %.3f um from its west neighbour" [$inst getName] [um $gap]]
      }
    }
  }
  if {[llength $banks] && [$core xMax] - [[[lindex $banks end] getBBox] xMax] > $align} {
    lappend problems "the bank row is not flush with the east core edge"
  }
  foreach inst $job_tables {
    if {[$inst getOrient] ne "R0"} {
      lappend problems "job table [$inst getName] is [$inst getOrient], not R0"
    }
  }
  foreach inst $counts expected {MY R0 MY R0} {
    if {[$inst getOrient] ne $expected} {
      lappend problems "count memory [$inst getName] is [$inst getOrient], not $expected"
    }
    if {[[$inst getBBox] yMin] - [$core yMin] > $align} {
      lappend problems "count memory [$inst getName] is not flush with the south core edge"
    }
  }
  if {[llength $banks] != 8 || [llength $counts] != 4 || [llength $job_tables] != 1} {
    lappend problems "macros missing"
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "banks MY/R0 in four pairs, job table R0, counts in two MY/R0 pairs"}]
}

# each port on the edge of its interface: AHB north and west of the bank row, scan east below it,
# core clock and reset within 10% of the middle of the south edge
check pin-sides {
  set problems {}
  set placed 0
  if {![llength $banks]} {
    error "no bank row"
  }
  set row_left [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
  set row_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$x <= [$die xMin] ? "west" : $x >= [$die xMax] ? "east" : $y <= [$die yMin] ? "south" : $y >= [$die yMax] ? "north" : "inside"}]
    if {[$box xMin] == [$die xMin]} {set edge west}
    if {[$box xMax] == [$die xMax]} {set edge east}
    if {[$box yMin] == [$die yMin]} {set edge south}
    if {[$box yMax] == [$die yMax]} {set edge north}
    switch -glob -- $name {
      req_* - vrd_* {set wanted west; set where 1}
      cpl_* - evt_* {set wanted south; set where 1}
      core_clk - core_rst_n {set wanted south; set where [expr {abs($x - [$die xCenter]) <= 0.1 * [$die dx]}]}
      ahb_* {set wanted north; set where [expr {[$box xMax] < $row_left}]}
      scan_* - test_mode {set wanted east; set where [expr {[$box yMax] < $row_bottom}]}
      default {set wanted none; set where 0}
    }
    if {$edge ne $wanted || !$where} {
      lappend problems "$name is on the $edge edge at [format {%.2f %.2f} [um $x] [um $y]], wanted $wanted"
    }
    incr placed
  }
  if {!$placed} {
    error "no ports"
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "$placed ports on their edges"}]
}

# signals on M2 to M7 only: the flow's settings, its stage scripts and the pins
check routing-layers {
  set problems {}
  set file [open $settings]
  set text [read $file]
  close $file
  set top_layers {}
  foreach {all name layer} [regexp -all -inline -line {^\s*export\s+(\w*ROUTING_LAYER)\s*\??=\s*(\S+)} $text] {
    dict set top_layers $name $layer
  }
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![dict exists $top_layers $name]} {
      lappend problems "$settings does not set $name"
    }
  }
  dict for {name layer} $top_layers {
    if {![regexp {^M([0-9])$} $layer -> number] || $number < 2 || $number > 7} {
      lappend problems "$name is $layer"
    }
  }
  foreach script [glob -nocomplain flow/scripts/*.tcl] {
    set file [open $script]
    foreach {layers top} [regexp -all -inline -- {-(?:signal|clock)\s+M\d-M(\d)} [read $file]] {
      if {$top > 7} {
        lappend problems "[file tail $script] routes on $layers"
      }
    }
    close $file
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] : "MIN_ROUTING_LAYER [dict get $top_layers MIN_ROUTING_LAYER] to MAX_ROUTING_LAYER [dict get $top_layers MAX_ROUTING_LAYER], pins on M7 or below"}]
}

# every flop a scan flop, but for the reset synchroniser's, which stay out of the chains
check scan-flops {
  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan
    } elseif {[string match DFF* $master] && !([string match DFFASRHQN* $master] && [string match reset_sync/* [$inst getName]])} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  if {!$scan} {
    error "no scan flops"
  }
  list [expr {![llength $plain]}] [expr {[llength $plain] ? "[llength $plain] plain flops: [join [lrange $plain 0 4] {, }]" : "$scan scan flops"}]
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures of 7 checks failed"
if {$failures} {
  exit 1
}
