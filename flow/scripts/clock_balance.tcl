# branches of a built clock tree
# Each sink below a clock port is grouped by the clock gate above it, or "free". Arrivals are in ps at the
# slow corner with the parasitics last estimated.

proc clock_buffer_master {master} {
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# sinks as {branch kind pin}, kind register or sram
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set queue [list [list [[$block findBTerm $port] getNet] free]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[clock_buffer_master $name]} {
        set driven [[$inst findITerm Y] getNet]
        if {$driven ne "NULL"} {
          lappend queue [list $driven $branch]
        }
      } elseif {[string match ICG* $name]} {
        set driven [[$inst findITerm GCLK] getNet]
        if {[[$iterm getMTerm] getName] eq "CLK" && $driven ne "NULL"} {
          lappend queue [list $driven [$inst getName]]
        }
      } elseif {[$master isBlock]} {
        lappend sinks [list $branch sram [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$master isSequential]} {
        lappend sinks [list $branch register [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# register arrivals by branch, and the free registers' mean
proc branch_arrivals {port} {
  set arrivals {}
  foreach sink [clock_sinks $port] {
    lassign $sink branch kind pin
    if {$kind eq "register"} {
      dict lappend arrivals $branch [clock_arrival $pin]
    }
  }
  return $arrivals
}

proc report_branches {port} {
  set arrivals [branch_arrivals $port]
  dict for {branch values} $arrivals {
    puts [format "%-8s %-60s %5d registers, %6.1f to %6.1f ps, mean %6.1f" $port $branch [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values]]
  }
  foreach sink [clock_sinks $port] {
    lassign $sink branch kind pin
    if {$kind eq "sram"} {
      puts [format "%-8s %-60s sram  %6.1f ps" $port $pin [clock_arrival $pin]]
    }
  }
}

# one buffer ahead of a clock pin, at the pin's cell
proc delay_clock_pin {pin master name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
    -buffer_name $name -net_name ${name}_net
}

# the register clock pins on a net, and the count of all its loads
proc leaf_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# one buffer driving the given clock pins alone, at their middle
proc split_clock_pins {pins master name} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set loads {}
  foreach pin $pins {
    lappend loads [get_pins $pin]
  }
  insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]] -buffer_name $name -net_name ${name}_net
}

# register arrivals by the leaf net that drives them
proc leaf_arrivals {port} {
  set block [ord::get_db_block]
  set leaves {}
  foreach sink [clock_sinks $port] {
    lassign $sink branch kind pin
    if {$kind eq "register"} {
      dict lappend leaves [[[$block findITerm $pin] getNet] getName] [clock_arrival $pin]
    }
  }
  return $leaves
}

proc median_of {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# the free registers' median
proc balance_target {port} {
  estimate_parasitics -placement
  return [median_of [dict get [branch_arrivals $port] free]]
}

# Leaf nets whose registers arrive more than half a buffer before the target get buffers ahead of their
# driver (a tree buffer or a clock gate), as many as the last round's delay a buffer asks for.
proc balance_leaves {port master wide_master {tolerance 6.0} {rounds 3}} {
  global balance_index
  if {![info exists balance_index]} {
    set balance_index 0
  }
  set block [ord::get_db_block]
  set step 18.0
  set target [balance_target $port]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_arrivals $port]
    set added 0
    set nets 0
    set moved {}
    dict for {net values} $leaves {
      set deficit [expr {$target - [mean_of $values]}]
      if {$deficit <= max($tolerance, $step / 2)} {
        continue
      }
      set net_object [$block findNet $net]
      if {$net_object eq "NULL"} {
        error "balance_leaves: leaf net $net is gone"
      }
      set driver [$net_object getFirstOutput]
      set pin ""
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      }
      set count [expr {int(round($deficit / $step))}]
      if {$count < 1} {
        continue
      }
      # A net that also feeds tree buffers (or the builder's dummy loads) keeps its driver: a buffer ahead of
      # it would delay every leaf below it as well. In route-7 one early register on a level-5 net put three
      # buffers ahead of that net's driver, and its seven leaves, each given its own buffer in the same round,
      # came about 55 ps after the free registers' median at SS: the compare units' out_owner registers
      # among them, the latest of the port registers. Its registers move behind a buffer of their own instead.
      # a net driven from the port itself has no driver to delay
      set registers [leaf_registers $net_object]
      set split [expr {$driver eq "NULL" || [llength $registers] < [leaf_loads $net_object]}]
      if {$split} {
        set split_master [expr {[llength $registers] > 4 ? $wide_master : $master}]
        split_clock_pins $registers $split_master clkdelay_$balance_index
        # the new buffer, found from its registers, since the resizer may name it otherwise
        set split_buffer [[[[$block findITerm [lindex $registers 0]] getNet] getFirstOutput] getInst]
        set pin [$split_buffer getName]/A
        incr balance_index
        incr added
        incr count -1
      }
      for {set index 0} {$index < $count} {incr index} {
        delay_clock_pin $pin $master clkdelay_$balance_index
        incr balance_index
        incr added
      }
      incr nets
      # the delay a buffer gives is measured on the leaves whose own driver was delayed
      if {!$split && $count > 0} {
        dict set moved $net [list [mean_of $values] $count]
      }
    }
    puts [format "balance %s round %d: target %.1f ps, %d leaves, %d buffers added" $port $round $target \
      $nets $added]
    if {!$added} {
      break
    }

    # delay of one buffer, from the leaves that moved
    estimate_parasitics -placement
    set after [leaf_arrivals $port]
    set gained 0.0
    set buffers 0
    dict for {net entry} $moved {
      lassign $entry mean count
      set gained [expr {$gained + [mean_of [dict get $after $net]] - $mean}]
      incr buffers $count
    }
    if {$buffers} {
      set step [expr {max(4.0, $gained / $buffers)}]
    }
    puts [format "balance %s round %d: %.1f ps a buffer" $port $round $step]
  }
}

proc report_leaves {port} {
  set means {}
  set low inf
  set high -inf
  dict for {net values} [leaf_arrivals $port] {
    lappend means [mean_of $values]
    set low [expr {min($low, [tcl::mathfunc::min {*}$values])}]
    set high [expr {max($high, [tcl::mathfunc::max {*}$values])}]
  }
  set sorted [lsort -real $means]
  set count [llength $sorted]
  puts [format "%s: %d leaves, leaf means %.1f / %.1f / %.1f / %.1f ps (min, 10%%, median, 90%%, max %.1f), registers %.1f to %.1f ps" \
    $port $count [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end] $low $high]
}

# input pins of the buffers in one port's tree outside any clock gate, with their arrivals and places
proc free_clock_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_buffer_master [[$inst getMaster] getName]] || [string match clk*_sram_* [$inst getName]]} {
        continue
      }
      set driven [[$inst findITerm Y] getNet]
      if {$driven eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $net [get_property [get_pins [$inst getName]/A] arrival_max_rise] $x $y]
      lappend queue $driven
    }
  }
  return $pins
}

# the tree buffer input from which a buffer there, driving the wire to the pin, comes nearest the target
# The buffer's own delay (45 ps into an SRAM clock pin at the slow corner, and 13 ps more that the first
# trials showed) and the wire's (19 ohm and 0.2 fF a micron on M5) are estimates, which the balancing after
# it corrects. A wire over 30 um (up to 180) gets a second buffer at the pin, since 90 um left the pin a
# 190 ps slew, and a repeater every 50 um between, since route-7's single wires of 107 to 164 um between
# the two reached 141 to 152 ps of slew at SS once routed (30 ps a repeater in the estimate).
# Each micron weighs as 0.3 ps off target, and where none comes by the target the earliest is taken.
proc sram_feed {candidates x y target micron} {
  set best inf
  set found NULL
  set earliest inf
  set early NULL
  foreach candidate $candidates {
    lassign $candidate net arrival pin_x pin_y
    set length [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / $micron}]
    if {$length <= 30.0} {
      set stages 1
      set estimate [expr {$arrival + 58.0 + 0.019 * $length * (0.1 * $length + 25.0)}]
    } elseif {$length <= 180.0} {
      set segments [expr {int(ceil($length / 50.0))}]
      set stages [expr {$segments + 1}]
      set piece [expr {$length / $segments}]
      set estimate [expr {$arrival + 30.0 * $segments + $segments * 0.019 * $piece * (0.1 * $piece + 2.0) + 58.0}]
    } else {
      continue
    }
    set score [expr {abs($estimate - $target) + 0.3 * $length}]
    set option [list $net $arrival $length $pin_x $pin_y $stages $estimate]
    if {$estimate <= $target + 10.0 && $score < $best} {
      set best $score
      set found $option
    }
    if {$estimate < $earliest} {
      set earliest $estimate
      set early $option
    }
  }
  if {$found eq "NULL"} {
    return $early
  }
  return $found
}

proc place_clock_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
}

# a place for a cell's lower-left corner at (x, y) in database units, moved out of any macro that it would
# overlap to the nearest side, so that the legaliser need not carry it far
proc outside_macros {x y master} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x + $width <= [$box xMin] || $x >= [$box xMax] || $y + $height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list [list [expr {$x + $width - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
                    [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
                    [list [expr {$y + $height - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
                    [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Each SRAM clock pin gets a buffer of its own beside a tree buffer input, from whose net it drives the wire to
# the pin, or two over a longer wire. A buffer at the pin left the long wire on the tree net, which slowed that net's other leaves and
# gave the buffer a 170 ps input slew, and the banks on the north edge came 40 to 90 ps late. A net's arrival
# differs along its wire, so the candidates are buffer inputs, the balancing buffers' among them, and each net
# feeds one pin. A pin that comes early gets buffers ahead of its own.
proc hang_srams {sram_pins master delay_master advance {tolerance 5.0}} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $master]
  estimate_parasitics -placement

  set hung {}
  set index 0
  foreach entry $sram_pins {
    lassign $entry iterm port
    if {![info exists level($port)]} {
      set level($port) [balance_target $port]
      set candidates($port) [free_clock_pins $port]
    }
    set target [expr {$level($port) - $advance}]
    lassign [$iterm getAvgXY] found x y
    set choice [sram_feed $candidates($port) $x $y $target $micron]
    if {$choice eq "NULL"} {
      error "no clock net of $port lies near enough to [[$iterm getInst] getName]"
    }
    lassign $choice parent parent_arrival length place_x place_y stages estimate
    set remaining {}
    foreach candidate $candidates($port) {
      if {[lindex $candidate 0] ne $parent} {
        lappend remaining $candidate
      }
    }
    set candidates($port) $remaining

    set feed $parent
    set first clkbuf_sram_$index
    if {$stages >= 2} {
      set first clkrep_sram_$index
      place_clock_buffer $buffer_master $first $parent clknet_rep_$index $place_x $place_y
      set feed [$block findNet clknet_rep_$index]
      # repeaters evenly along the straight line to the pin
      for {set repeat 1} {$repeat < $stages - 1} {incr repeat} {
        set share [expr {double($repeat) / ($stages - 1)}]
        lassign [outside_macros [expr {round($place_x + $share * ($x - $place_x))}] \
          [expr {round($place_y + $share * ($y - $place_y))}] $buffer_master] repeat_x repeat_y
        place_clock_buffer $buffer_master clkrep_sram_${index}_$repeat $feed clknet_rep_${index}_$repeat $repeat_x $repeat_y
        set feed [$block findNet clknet_rep_${index}_$repeat]
      }
      lassign [outside_macros $x $y $buffer_master] place_x place_y
    }
    place_clock_buffer $buffer_master clkbuf_sram_$index $feed clknet_sram_$index $place_x $place_y
    $iterm connect [$block findNet clknet_sram_$index]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "%-52s from %-36s (%.1f ps, %.1f um, %d buffers), target %.1f ps, estimate %.1f" $pin \
      [$parent getName] $parent_arrival $length $stages $target $estimate]
    dict set hung $pin [list $first $target]
    incr index
  }

  # early pins delayed up to the target
  set step 18.0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set added 0
    dict for {pin entry} $hung {
      lassign $entry buffer target
      set deficit [expr {$target - [clock_arrival $pin]}]
      if {$deficit > max($tolerance, $step / 2)} {
        set count [expr {int(round($deficit / $step))}]
        for {set n 0} {$n < $count} {incr n} {
          global balance_index
          delay_clock_pin $buffer/A $delay_master clkdelay_$balance_index
          incr balance_index
          incr added
        }
      }
    }
    puts "sram balance round $round: $added buffers added"
    if {!$added} {
      break
    }
  }
  estimate_parasitics -placement
  dict for {pin entry} $hung {
    lassign $entry buffer target
    puts [format "sram clock %-52s %6.1f ps, target %6.1f, slew %5.1f ps" $pin [clock_arrival $pin] $target \
      [get_property [get_pins $pin] slew_max_rise]]
  }
}

# The builder gives each clock gate a three-level tree of BUFx12 (fanout four) below it, about 130 ps,
# and clocks the gate that much before its registers, which the enable paths lose. Each gate's tree is
# replaced by one level of buffers, each beside at most 16 of its registers, and the gate is upsized to
# drive them.
proc flatten_gate_trees {gate_master leaf_master {size 16} {span 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaf [expr {$leaf_master eq "none" ? "NULL" : [$db findMaster $leaf_master]}]
  set gates 0
  set removed 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }

    # registers below the gate, and the buffers and the builder's dummy loads between
    set sinks {}
    set buffers {}
    set queue [list $gclk]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[clock_buffer_master [[$sink getMaster] getName]]} {
          lappend buffers $sink
          set driven [[$sink findITerm Y] getNet]
          if {$driven ne "NULL"} {
            lappend queue $driven
          }
        } elseif {[[$sink getMaster] isSequential]} {
          lappend sinks $iterm
        } else {
          lappend buffers $sink
        }
      }
    }
    if {![llength $buffers]} {
      continue
    }
    foreach sink $sinks {
      $sink disconnect
    }
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      set driven [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      odb::dbInst_destroy $buffer
      if {$driven ne "NULL" && $driven ne $gclk} {
        odb::dbNet_destroy $driven
      }
      incr removed
    }

    # with leaf_master none, the gate drives its registers itself, from their middle
    if {$leaf_master eq "none"} {
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        $sink connect $gclk
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      if {[llength $sinks]} {
        $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
        $inst setPlacementStatus PLACED
      }
      $inst swapMaster [$db findMaster $gate_master]
      incr gates
      continue
    }

    # one buffer a group, at the group's middle
    set index 0
    foreach group [split_sinks $sinks $size $span] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set name [$inst getName]_leaf$index
      place_clock_buffer $leaf $name $gclk ${name}_net [expr {$sum_x / [llength $group]}] \
        [expr {$sum_y / [llength $group]}]
      set net [$block findNet ${name}_net]
      foreach sink $group {
        $sink connect $net
      }
      incr index
      incr added
    }
    $inst swapMaster [$db findMaster $gate_master]
    incr gates
  }
  puts "gate trees: $gates gates, $removed buffers replaced by $added"
}

# Each clock gate whose leaf buffers lie wider apart than span (um of half-perimeter, the gate with them)
# drives them through at most four buffers of its own, one at the middle of each quarter of them.
# In route-7 an ICGx8DC drove its 10 to 16 leaf buffers over 125 to 200 um of half-perimeter: 106 ps of
# slew at the gate and up to 287 ps at the far leaves at SS once routed, and the walk contexts' branches
# came 15 to 22 ps after the free registers, where the placement estimate had them early.
proc buffer_gate_nets {master span} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  set buffer [$db findMaster $master]
  set gates 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set loads {}
    lassign [[$inst findITerm GCLK] getAvgXY] found gx gy
    set xs [list $gx]
    set ys [list $gy]
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 4 || $half_perimeter <= $span * $micron} {
      continue
    }
    set index 0
    foreach group [split_sinks $loads [expr {([llength $loads] + 3) / 4}]] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set name [$inst getName]_mid$index
      foreach load $group {
        $load disconnect
      }
      place_clock_buffer $buffer $name $gclk ${name}_net [expr {$sum_x / [llength $group]}] \
        [expr {$sum_y / [llength $group]}]
      set net [$block findNet ${name}_net]
      foreach load $group {
        $load connect $net
      }
      incr index
      incr added
    }
    incr gates
  }
  puts "gate nets: $gates gates drive their leaves through $added buffers"
}

# halves along the longer side until each group is small enough, in count and, where span (um) is given,
# in the half-perimeter of its registers' box
# A group of 15 registers over 90 um reached 123 ps of clock slew at SS once routed (route-3, range-cache
# entry 11), though the placement estimate gave it under 60 ps.
proc split_sinks {sinks size {span 0}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend keyed [list $sink $x $y]
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $sinks] <= $size && ($span <= 0 || $dx + $dy <= $span * $micron)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_sinks [lrange $sorted $half end] $size $span]]
}

# gated branches raised to the free registers' median by buffers at the gate's clock pin, where the delay
# also gives the enable paths their time back
proc balance_gates {port master {rounds 3}} {
  global balance_index
  if {![info exists balance_index]} {
    set balance_index 0
  }
  set step 18.0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals $port]
    set target [median_of [dict get $arrivals free]]
    set added 0
    set moved {}
    dict for {branch values} $arrivals {
      if {$branch eq "free"} {
        continue
      }
      set deficit [expr {$target - [mean_of $values]}]
      if {$deficit <= $step / 2} {
        continue
      }
      set count [expr {int(round($deficit / $step))}]
      for {set index 0} {$index < $count} {incr index} {
        delay_clock_pin $branch/CLK $master clkdelay_$balance_index
        incr balance_index
        incr added
      }
      dict set moved $branch [list [mean_of $values] $count]
    }
    puts [format "gates %s round %d: free median %.1f ps, %d gates, %d buffers added" $port $round $target \
      [dict size $moved] $added]
    if {!$added} {
      break
    }
    estimate_parasitics -placement
    set after [branch_arrivals $port]
    set gained 0.0
    set buffers 0
    dict for {branch entry} $moved {
      lassign $entry mean count
      set gained [expr {$gained + [mean_of [dict get $after $branch]] - $mean}]
      incr buffers $count
    }
    set step [expr {max(4.0, $gained / $buffers)}]
  }
}

# Before the tree is built: each clock gate's registers are split into groups of at most size registers
# within span um of half-perimeter, and each group after the first gets a copy of the gate at its middle,
# on the same clock, enable and test enable. The tree builder then reaches every copy's clock pin.
proc copy_gates_by_location {size span} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach inst $gates {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    set index 0
    foreach group [split_sinks $sinks $size $span] {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        $inst setLocation $x $y
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
        foreach term {CLK ENA SE} {
          set source [[$inst findITerm $term] getNet]
          if {$source ne "NULL"} {
            [$gate findITerm $term] connect $source
          }
        }
        set net [odb::dbNet_create $block [$inst getName]_copy${index}_gclk]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr copies
      }
      incr index
    }
  }
  puts "gate copies: [llength $gates] gates, $copies copies"
}

# A repeater halfway along each wire from a clock gate to one of its quarter buffers that lies more than
# length um (Manhattan, pin to pin) from the gate, and the gate's clock pin moved up to the input net of the
# tree buffer that drove it, so that the repeater's delay comes out of the builder's level above the gate
# rather than late on the gated registers. In route-8 the walk gates sat at the centre of the core with their
# quarter buffers 40 to 98 um away, and those wires reached 148.7 ps of transition at SS once routed, while
# the walk gates' registers came at the free registers' median at the tree stage, with no room for a
# repeater's delay.
proc repeat_gate_spokes {master length {lift 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster $master]
  set micron [$block getDbUnitsPerMicron]
  set gates 0
  set added 0
  set lifted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found gx gy
    set far {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal] || ![string match *_mid* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $gx) + abs($y - $gy) > $length * $micron} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} {
      continue
    }
    foreach entry $far {
      lassign $entry iterm x y
      set name [[$iterm getInst] getName]_rep
      $iterm disconnect
      lassign [outside_macros [expr {($x + $gx) / 2}] [expr {($y + $gy) / 2}] $buffer] px py
      place_clock_buffer $buffer $name $gclk ${name}_net $px $py
      $iterm connect [$block findNet ${name}_net]
      incr added
    }
    incr gates
    # the gate's clock pin one level up the tree, where its driver is a tree buffer
    set clk [$inst findITerm CLK]
    set driver [[$clk getNet] getFirstOutput]
    if {$lift && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper ne "NULL"} {
        $clk disconnect
        $clk connect $upper
        incr lifted
      }
    }
  }
  puts "gate spokes: $gates gates, $added repeaters, $lifted gates lifted a level"
}
