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
# With target latest, the target is the latest branch's mean where that comes after the free registers'
# median, so that a late gated branch has the free registers raised to it.
proc balance_leaves {port master wide_master {tolerance 6.0} {rounds 3} {target_mode median}} {
  global balance_index
  if {![info exists balance_index]} {
    set balance_index 0
  }
  set block [ord::get_db_block]
  set step 18.0
  set target [balance_target $port]
  if {$target_mode eq "latest"} {
    dict for {branch values} [branch_arrivals $port] {
      if {$branch ne "free"} {
        set target [expr {max($target, [mean_of $values])}]
      }
    }
  }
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
# With fill floor, a branch gets only as many buffers as fit whole into its deficit at the step first
# assumed (26 ps) and then measured, so that none overshoots, and the leaf balancing after it takes up the
# rest leaf by leaf. With round, the count is rounded at 18 ps a buffer: in the trials with the far quarters
# re-driven, every walk gate got one or two buffers for a deficit of about 10 to 15 ps, and the walk
# branches came 9 to 21 ps after the free registers.
proc balance_gates {port master {rounds 3} {fill round}} {
  global balance_index
  if {![info exists balance_index]} {
    set balance_index 0
  }
  set step [expr {$fill eq "floor" ? 26.0 : 18.0}]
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
      if {$fill eq "floor"} {
        set count [expr {int(floor($deficit / $step))}]
      } elseif {$deficit <= $step / 2} {
        continue
      } else {
        set count [expr {int(round($deficit / $step))}]
      }
      if {$count < 1} {
        continue
      }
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
    set step [expr {max($fill eq "floor" ? 12.0 : 4.0, $gained / $buffers)}]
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
# With at below 0.5 the repeater stands that share of the way from the gate instead: at 0 each far quarter
# has a driver of its own beside the gate (a star), so that the gate drives only those short nets.
# With at negative, no repeater is added: each far quarter buffer itself moves that share of the way
# towards the gate (-1: beside it), so that it drives the long wire and the gate only short ones, with no
# level added to the branch.
proc repeat_gate_spokes {master length {lift 1} {at 0.5}} {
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
      if {$at < 0} {
        set quarter [$iterm getInst]
        lassign [$quarter getLocation] qx qy
        # the buffer's origin moved as its input pin moves
        lassign [outside_macros [expr {round($qx - $at * ($gx - $x))}] [expr {round($qy - $at * ($gy - $y))}] \
          [$quarter getMaster]] px py
        $quarter setLocation $px $py
        $quarter setPlacementStatus PLACED
        incr added
        continue
      }
      set name [[$iterm getInst] getName]_rep
      $iterm disconnect
      lassign [outside_macros [expr {round($gx + $at * ($x - $gx))}] [expr {round($gy + $at * ($y - $gy))}] \
        $buffer] px py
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

# Before the tree is built: each clock gate whose registers lie wider than span um of half-perimeter gets a
# copy of itself at the middle of each group of its registers within span (halved along the longer side),
# on the same clock, enable and test enable, and the gate itself moves to its first group's middle. The
# tree builder then reaches each copy on the ungated tree, and the enable, a data net, carries the distance.
# Placement leaves a clock gate at the middle of all its registers: the walk gates' registers, which feed
# the compare logic of all eight banks, form four groups 40 to 98 um from that middle, and route-9's wires
# from those gates to their quarter buffers reached 148.7 ps of transition at SS. Not used by default: on
# route-9's flat database (trials tree-12a and tree-12b, 138 and 228 copies at 80 and 60 um) the free registers'
# median after the tree stage rose from 324.3 to 358.6 and 342.7 ps, beyond what the insertion-delay target allows.
proc copy_wide_gates {span} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set split 0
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
    set groups [split_sinks $sinks [llength $sinks] $span]
    if {[llength $groups] < 2} {
      continue
    }
    set index 0
    set places {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      lappend places [format "%d at (%.1f, %.1f)" [llength $group] [expr {double($x) / $micron}] \
        [expr {double($y) / $micron}]]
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
    incr split
    puts "wide gate [$inst getName]: [join $places {, }]"
  }
  puts "wide gates: $split of [llength $gates] gates wider than $span um, $copies copies"
}

# After the gate trees are flattened: each quarter buffer that lies more than length um (Manhattan, pin to
# pin) from its clock gate gets a copy of the gate beside it, which drives it in place of the gate. The copy,
# on the gate's enable and test enable, takes its clock from the input net of a free tree buffer within
# radius um (widened by half up to three times where none is found) whose arrival is the latest not after
# the gate's own, and the gate balancing then raises it to the free registers like any early gate. The wire
# from the gate to that quarter then carries the enable, a data net, and the clock reaches the quarter on the
# free tree. In route-9 the walk gates' wires to quarter buffers 40 to 98 um away reached 148.7 ps of
# transition at SS once routed, for 85 ps; copies made before the tree was built (one at each group of the
# gate's registers within 80 um, 138 copies, trial tree-12a) raised the free registers' median from 324.3 to
# 358.6 ps.
proc hang_gate_copies {port length radius {advance none}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set micron [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set candidates [free_clock_pins $port]
  set median [balance_target $port]
  set uses [dict create]
  set gates 0
  set copies 0
  set unplaced 0
  foreach branch [dict keys [branch_arrivals $port]] {
    if {$branch eq "free"} {
      continue
    }
    set inst [$block findInst $branch]
    set gclk [[$inst findITerm GCLK] getNet]
    # the gate's own clock arrival, or, with advance given, the free registers' median less advance ps, the
    # delay that a copy driving its quarter over short nets is taken to add (gate, quarter and leaf buffer)
    if {$advance eq "none"} {
      set target [get_property [get_pins $branch/CLK] arrival_max_rise]
    } else {
      set target [expr {$median - $advance}]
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
    incr gates
    set index 0
    foreach entry $far {
      lassign $entry iterm x y
      # the latest free tree net within reach that is not later than the gate's clock
      set choice NULL
      set reach $radius
      for {set try 0} {$try < 3 && $choice eq "NULL"} {incr try} {
        set best -inf
        foreach candidate $candidates {
          lassign $candidate net arrival px py
          set distance [expr {(abs($px - $x) + abs($py - $y)) / double($micron)}]
          if {$distance > $reach || $arrival > $target + 2.0 || [dict exists $uses [$net getName]] && \
              [dict get $uses [$net getName]] >= 2} {
            continue
          }
          # each micron weighs as 0.2 ps early
          set score [expr {$arrival - 0.2 * $distance}]
          if {$score > $best} {
            set best $score
            set choice $candidate
          }
        }
        set reach [expr {$reach * 1.5}]
      }
      if {$choice eq "NULL"} {
        puts "gate copy: no free clock net near [[$iterm getInst] getName]"
        incr unplaced
        continue
      }
      lassign $choice net arrival px py
      dict incr uses [$net getName]
      set name ${branch}_copy$index
      set gate [odb::dbInst_create $block [$inst getMaster] $name]
      foreach term {ENA SE} {
        set source [[$inst findITerm $term] getNet]
        if {$source ne "NULL"} {
          [$gate findITerm $term] connect $source
        }
      }
      [$gate findITerm CLK] connect $net
      set driven [odb::dbNet_create $block ${name}_gclk]
      $driven setSigType CLOCK
      [$gate findITerm GCLK] connect $driven
      $iterm disconnect
      $iterm connect $driven
      lassign [outside_macros $x $y [$inst getMaster]] cx cy
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      puts [format "gate copy %-64s for %-40s clock from %-28s %6.1f ps (gate %6.1f), %5.1f um away" $name \
        [[$iterm getInst] getName] [$net getName] $arrival $target \
        [expr {(abs($px - $x) + abs($py - $y)) / double($micron)}]]
      incr index
      incr copies
    }
  }
  puts "gate copies: $copies copies for $gates gates of $port, $unplaced quarters left on their gate"
}

# Each clock gate with a quarter buffer more than length um (Manhattan, pin to pin) away drives each such
# quarter through a chain of BUFx12: one beside the gate and one every step um or less on the straight line to
# the quarter, so that no wire of the gated branch is longer than step, and the gate drives only short nets.
# The chain's delay is taken out ahead of the gate: its clock pin moves to the latest net of the tree within
# reach um of it that arrives at least per_stage ps for each buffer of its longest chain before the gate's own
# clock, and the gate balancing then raises what comes early. The walk gates stand at the middle of the core,
# where the tree's upper levels run, so an early clock lies near them, while their registers' groups lie up to
# about 100 um away (route-9: 148.7 ps of transition at SS once routed on those wires, for 85 ps). A single
# driver beside the gate (trial tree-12d) left 151.9 ps on the farthest quarters at global route.
# With share given (um), a gate within share of a tap already placed joins that tap, up to four gates a tap,
# so that every far gate can find an early clock while the upper nets take no more than two taps each: with
# two taps a net and no sharing (trial tree-12l), 16 of 36 gates found none, and their branches came 15 to
# 24 ps after the free registers at global route.
# With fallback 1, a gate that finds no net early enough takes the earliest within reach instead, where that
# is at least 20 ps before its own clock. With fallback above 1 (um), a gate that finds no net early enough
# within reach takes the latest net within that distance that comes early enough for the tap chain too: the tap
# buffer beside that net and a repeater every step um to the gate, each stage taken at per_stage ps. The nets of
# those chains are candidates for later gates too, up to four chains a net, so that the far gates get a feed of
# their own off the tree's upper levels: the tree's own early nets, at two taps each, served 16 of 36 gates. With
# fallback above 1 no tap is taken from the free registers' trunk but one from the port net (trunk_net).
# free registers and SRAM clock pins below a clock net, through clock buffers but not through clock gates
proc free_sinks_below {net} {
  global free_sinks_memo
  if {[info exists free_sinks_memo([$net getId])]} {
    return $free_sinks_memo([$net getId])
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[clock_buffer_master $name]} {
      set driven [[$inst findITerm Y] getNet]
      if {$driven ne "NULL"} {
        incr count [free_sinks_below $driven]
      }
    } elseif {![string match ICG* $name]} {
      incr count
    }
  }
  set free_sinks_memo([$net getId]) $count
  return $count
}

# No tap is taken from the free registers' trunk, a net with more than 32 free registers below it, whose load
# would delay them all: with taps there (trial tree-13b) the free median rose from 324.3 to 339.3 ps at the
# tree stage. The port's own net is the one exception, with one tap: that tap is the root of the gates' own
# feed, whose tap chains the later gates take, and it adds one buffer input to the port net.
proc trunk_net {net port uses} {
  if {[$net getName] eq $port} {
    return [expr {[dict exists $uses $port] && [dict get $uses $port] >= 1}]
  }
  return [expr {[free_sinks_below $net] > 32}]
}

proc chain_gate_spokes {port master length step reach per_stage {tap_master ""} {share 0} {fallback 0} {tap_stage 0}} {
  # with tap_stage given, the gates' due arrivals and the tap chains' nets are measured (below)
  set measured [expr {$fallback > 1 && $tap_stage > 0}]
  if {$tap_stage <= 0} {
    set tap_stage $per_stage
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster $master]
  set micron [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set candidates [free_clock_pins $port]
  set gates 0
  set added 0
  set moved 0
  set uses [dict create]
  set taps [dict create]
  set feeds [dict create]
  set jobs {}
  foreach branch [dict keys [branch_arrivals $port]] {
    if {$branch eq "free"} {
      continue
    }
    set inst [$block findInst $branch]
    set gclk [[$inst findITerm GCLK] getNet]
    lassign [[$inst findITerm GCLK] getAvgXY] found gx gy
    set far {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal] || ![string match *_mid* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($micron)}]
      if {$distance > $length} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    if {![llength $far]} {
      # with fallback above 1, a gate without far quarters whose clock pin lies over length from its driver
      # takes an early clock too: in trial tree-13f the fabric crossing's capture gate, 117 um from its leaf
      # buffer, saw 207.5 ps of transition on its clock pin at the tree stage
      if {$fallback > 1} {
        set clk [$inst findITerm CLK]
        set driver [[$clk getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lassign [$clk getAvgXY] found cx cy
          lassign [$driver getAvgXY] found dx dy
          set distance [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($micron)}]
          if {$distance > $length} {
            incr gates
            lappend jobs [list $branch 0 0]
            puts [format "gate chain %-56s clock pin %.1f um from its driver" $branch $distance]
          }
        }
      }
      continue
    }
    incr gates
    set longest 0
    foreach entry $far {
      lassign $entry iterm x y distance
      set stages [expr {int(ceil($distance / $step))}]
      set longest [expr {max($longest, $stages)}]
      $iterm disconnect
      set feed $gclk
      set name [[$iterm getInst] getName]_chain
      for {set index 0} {$index < $stages} {incr index} {
        set part [expr {double($index) / $stages}]
        lassign [outside_macros [expr {round($gx + $part * ($x - $gx))}] [expr {round($gy + $part * ($y - $gy))}] \
          $buffer] px py
        place_clock_buffer $buffer ${name}$index $feed ${name}${index}_net $px $py
        set feed [$block findNet ${name}${index}_net]
        incr added
      }
      $iterm connect $feed
    }
    lappend jobs [list $branch $longest [llength $far]]
  }
  # With tap_stage given (and fallback above 1) a gate's clock is due where its registers' mean, measured below
  # the chains just built, meets the free registers' median, and the tap chains' nets are measured as they are
  # built. With the estimates alone (trial tree-13e: 25 ps a stage, where the tap chains took 31 to 47 ps)
  # branches lay 8 ps before to 22 ps after the free mean at the tree stage, and 16.5 ps at most on the
  # global-route estimate; measured (trials tree-13f and tree-13g, 36 ps a tap stage) they lay within -5 to
  # +12 ps at the tree stage, but setup after the tree-stage repair fell to -16.1 and -27.4 ps (tree-13e:
  # -2.9 ps), so the measurement is not the default.
  set due_of [dict create]
  if {$measured} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals $port]
    set free_median [median_of [dict get $arrivals free]]
    foreach job $jobs {
      set branch [lindex $job 0]
      set below [expr {[mean_of [dict get $arrivals $branch]] - [get_property [get_pins $branch/CLK] arrival_max_rise]}]
      dict set due_of $branch [expr {$free_median - $below}]
    }
  }
  # the gates' clocks from earlier nets, and with fallback above 1 a second pass for the gates that found none
  # in the first, once the tap chains of the others are there to take them
  set kept {}
  foreach pass {1 2} {
   if {$pass == 2} {
     if {$fallback <= 1} {
       break
     }
     set jobs $kept
     set kept {}
   }
   foreach job $jobs {
    lassign $job branch longest quarters
    set inst [$block findInst $branch]
    set clk [$inst findITerm CLK]
    lassign [$clk getAvgXY] found cx cy
    set arrival [get_property [get_pins $branch/CLK] arrival_max_rise]
    set due [expr {[dict exists $due_of $branch] ? [dict get $due_of $branch] : $arrival - $per_stage * $longest}]
    # one stage more for the tap buffer that takes the clock off that net
    set limit [expr {$due - $tap_stage}]
    set choice NULL
    set radius $reach
    for {set try 0} {$try < 3 && $choice eq "NULL"} {incr try} {
      set best -inf
      foreach candidate $candidates {
        lassign $candidate net early px py
        if {$fallback > 1 && [trunk_net $net $port $uses]} {
          continue
        }
        set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($micron)}]
        if {$distance > $radius || $early > $limit || [dict exists $uses [$net getName]] && \
            [dict get $uses [$net getName]] >= 2 && ![dict exists $taps [$net getName]]} {
          continue
        }
        # a shared tap is reached only within share and below four gates
        if {[dict exists $taps [$net getName]] && ($distance > $share || [dict get $taps [$net getName]] >= 4)} {
          continue
        }
        set score [expr {$early - 0.2 * $distance}]
        if {$score > $best} {
          set best $score
          set choice $candidate
        }
      }
      set radius [expr {$radius * 1.5}]
    }
    # with fallback set, the earliest net within the widest reach, where it is at least 20 ps before the gate
    if {$choice eq "NULL" && $fallback == 1} {
      set earliest [expr {$arrival - 20.0}]
      foreach candidate $candidates {
        lassign $candidate net early px py
        set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($micron)}]
        if {$distance > $radius / 1.5 || $early > $earliest || [dict exists $taps [$net getName]] || \
            [dict exists $uses [$net getName]] && [dict get $uses [$net getName]] >= 2} {
          continue
        }
        set earliest $early
        set choice $candidate
      }
    }
    # with fallback above 1, a net up to that many um away, reached through a chain of tap buffers every step
    # (each stage taken at per_stage), where the tree holds no early enough net within the reach: the south-west
    # range-cache gates of trial tree-12l found none within 56 um
    set tap_stages 1
    set from_feed 0
    if {$choice eq "NULL" && $fallback > 1} {
      # the tree's buffer inputs with fewer than two taps, and the nets of the tap chains already built, each of
      # which feeds at most four chains
      set pool {}
      foreach candidate $candidates {
        lassign $candidate net
        if {[trunk_net $net $port $uses]} {
          continue
        }
        if {![dict exists $taps [$net getName]] && (![dict exists $uses [$net getName]] || [dict get $uses [$net getName]] < 2)} {
          lappend pool [list 0 {*}$candidate]
        }
      }
      dict for {name node} $feeds {
        lassign $node early px py load
        if {$load < 4} {
          lappend pool [list 1 [$block findNet $name] $early $px $py]
        }
      }
      set best -inf
      foreach entry $pool {
        lassign $entry kind net early px py
        set distance [expr {(abs($px - $cx) + abs($py - $cy)) / double($micron)}]
        set stages [expr {max(1, int(ceil($distance / $step)))}]
        if {$distance > $fallback || $early > $due - $tap_stage * $stages} {
          continue
        }
        # the latest net that still comes early enough, so that the gate balancing adds least
        set score [expr {$early + $tap_stage * $stages}]
        if {$score > $best} {
          set best $score
          set choice [list $net $early $px $py]
          set tap_stages $stages
          set from_feed $kind
        }
      }
    }
    if {$choice eq "NULL"} {
      puts [format "gate chain %-56s %d quarters, longest %d buffers, clock kept at %.1f ps (none by %.1f ps near, pass %d)" \
        $branch $quarters $longest $arrival $limit $pass]
      lappend kept $job
      continue
    }
    # A tap buffer beside the chosen net's buffer input drives the gate's clock pin, so that the upper net
    # takes one buffer input and no wire: with the gates' clock pins on the upper nets themselves (trial
    # tree-12j), the free registers' median rose from 324.3 to 387.4 ps before the gate balancing.
    lassign $choice net early px py
    $clk disconnect
    if {[dict exists $taps [$net getName]]} {
      $clk connect $net
      dict incr taps [$net getName]
      incr moved
    } else {
      if {$from_feed} {
        dict set feeds [$net getName] [lreplace [dict get $feeds [$net getName]] 3 3 \
          [expr {[lindex [dict get $feeds [$net getName]] 3] + 1}]]
      } else {
        dict incr uses [$net getName]
      }
      set tap ${branch}_tap
      place_clock_buffer [expr {$tap_master eq "" ? $buffer : [$db findMaster $tap_master]}] $tap $net ${tap}_net $px $py
      set feed [$block findNet ${tap}_net]
      if {$fallback > 1} {
        dict set feeds ${tap}_net [list [expr {$early + $per_stage}] $px $py 1]
      }
      # repeaters from the tap towards the gate, one every step
      for {set index 1} {$index < $tap_stages} {incr index} {
        set part [expr {double($index) / $tap_stages}]
        lassign [outside_macros [expr {round($px + $part * ($cx - $px))}] [expr {round($py + $part * ($cy - $py))}] \
          $buffer] qx qy
        place_clock_buffer $buffer ${tap}$index $feed ${tap}${index}_net $qx $qy
        set feed [$block findNet ${tap}${index}_net]
        dict set feeds ${tap}${index}_net [list [expr {$early + $per_stage * ($index + 1)}] $qx $qy 1]
        incr added
      }
      $clk connect $feed
      if {$measured} {
        # the tap chains' nets at their measured arrival, the latest of their loads
        estimate_parasitics -placement
        dict for {name node} $feeds {
          set latest -inf
          foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isOutputSignal]} {
              set latest [expr {max($latest, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise])}]
            }
          }
          dict set feeds $name [lreplace $node 0 0 $latest]
        }
      }
      if {$share > 0} {
        # the tap's output as a candidate for later gates, at the tap's input arrival
        lappend candidates [list [$block findNet ${tap}_net] $early $px $py]
        dict set taps ${tap}_net 1
      }
      incr added
      incr moved
    }
    puts [format "gate chain %-56s %d quarters, longest %d buffers, clock from %s at %.1f ps (was %.1f), %.1f um away, %d tap stages" \
      $branch $quarters $longest [$net getName] $early $arrival [expr {(abs($px - $cx) + abs($py - $cy)) / double($micron)}] $tap_stages]
    if {$from_feed} {
      puts "  (from the tap chain net [$net getName])"
    }
   }
  }
  puts "gate chains: $gates gates, $added buffers, $moved gates clocked earlier"
}
