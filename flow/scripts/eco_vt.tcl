# Threshold-voltage swap on the routed database, after the ECO stage's rerouting
# The ECO stage repairs timing on the wires before it routes every signal net again, and the new wires cost
# that repair back (route-5: -27.0 ps before the rerouting, -74.7 ps after it). Here only cells' threshold
# voltages change: an LVT cell and its SLVT twin have the same outline and pins, so no cell moves and no wire
# changes, and the extracted wires of the ECO stage stay valid. The stage stops if a cell was added or
# removed, if any cell's outline or place changed, if a net lost its wires, or if hold fell below zero and got
# worse.
# Steps: the clock gates' late branches, then the hold of the registers that those moved, then three passes
# over the launch registers' clock cells, the failing paths' registers and the failing paths' data cells.
# On route-5's ECO database (the flow's own timing at the slow corner): the data cells alone gave -74.7 to
# -57.1 ps; with the clock and register steps, -0.5 ps (TNS -31,798 to -0.5 ps), hold +1.0 ps in the flow's
# view, 827 cells swapped; sign-off read -0.54 ps and, on four input-to-SI paths, -3.0 ps of hold at FF.
source flow/scripts/corners.tcl
source flow/scripts/spef.tcl
# The stage runs in two sessions. The clock step (eco_clock.tcl) moves the gated branches and writes
# 5_4_clock.odb; the paths step (this script alone) reads that database and the SDC again, since the port
# budgets count from the register nearest the clocks' mean arrival, which the SDC picks when it is read and
# which the clock step moves. The wires don't change, so both read the ECO stage's SPEF.
set vt_step [expr {[info exists ::vt_step] ? $::vt_step : "paths"}]
read_db $out/results/[expr {$vt_step eq "clock" ? "5_3_eco.odb" : "5_4_clock.odb"}]
source flow/scripts/rc.tcl
source flow/scripts/sdc.tcl
read_flow_sdc {read_flat_spef $out/results/5_3_eco.spef {slow fast}}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc report_vt_state {label} {
  puts "== $label"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -scenes slow -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 1 -format end -digits 1
}
# The port budgets count from the register that the SDC picked as nearest its clock's mean arrival, with
# both corners loaded and before any swap here; sign-off reads the SDC at each corner on its own and picks
# the register nearest that corner's mean. On route-5's database after these swaps the picked register was
# 17 ps after the mean at the fast corner, and an input's hold that read +14.3 ps here read -3.0 ps in
# sign-off. Hold from inputs at the fast corner is therefore read here less the picked register's distance
# after that corner's mean (port_offset, ps by corner).
proc port_offset {} {
  set offsets {slow 0.0 fast 0.0}
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set reference $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $pins $reference]} {
      error "eco_vt: no clock arrival at the port budgets' reference [sta::get_full_name $reference]"
    }
    dict for {corner time} [dict get $pins $reference] {
      if {![dict exists $offsets $corner]} {
        error "eco_vt: corner $corner is neither slow nor fast"
      }
      dict set offsets $corner [expr {max([dict get $offsets $corner], [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]])}]
    }
  }
  return $offsets
}
# the D and SI pins that inputs reach at the fast corner with under 5 ps of hold slack beyond the margin and
# the offset, as {pin offset}
proc input_capture_pins {offsets margin} {
  set pins {}
  set offset [dict get $offsets fast]
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -scenes fast \
                  -slack_max [expr {$margin + $offset + 5.0}] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend pins [list $pin $offset]
    }
  }
  return $pins
}
# worst hold slack (seconds), with those pins' worst hold read less the fast corner's offset
proc vt_hold {capture_pins} {
  set worst [sta::worst_slack_cmd min]
  foreach entry $capture_pins {
    lassign $entry pin offset
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, [sta::time_ui_sta [expr {$slack - $offset}]])}]
    }
  }
  return $worst
}
set port_offset [port_offset]
puts "eco_vt: port budgets' reference after the mean (ps): $port_offset"
report_vt_state "ECO database, extracted"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
}
set hold_margin [expr {[info exists ::env(FLOW_VT_HOLD_MARGIN)] ? $::env(FLOW_VT_HOLD_MARGIN) : 3.0}]
set hold_before [sta::worst_slack_cmd min]

# nets of two or more pins without wires, which must stay none
proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
        && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired_nets $block]

# The swaps are made here, not by the resizer: its threshold-voltage move (repair_timing -sequence vt_swap)
# took the wires off 3,099 nets of the swapped cells on route-5's ECO database, through the global router's
# updates, and crashes (signal 11 in GlobalRouter::addDirtyNet) unless the router's incremental mode is
# open. With the mode open and cells swapped one by one, no wire is lost (5 swaps tried on that database);
# closing the mode would take the wires off every net of a swapped cell (15 nets for those 5 swaps).
# Each round takes the worst path to each failing endpoint at the slow corner and swaps every LVT cell on
# its data path, registers and clock gates aside, to its SLVT twin.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set db [ord::get_db]

# Clock step. The gated branches reach their registers later than the free tree: on route-5's ECO database the
# walk contexts' and compare units' gated registers were clocked 45 to 73 ps after the free registers' median
# at the slow corner, which the outcome registers' paths into the miss queue pay for, and which put the walk
# contexts' key registers outside the port-skew limit. A gate whose registers' mean arrival is more than
# FLOW_VT_CLOCK_MARGIN ps (default 20) after that median gets the SLVT twins of its ICG and of the buffers
# below it.
proc gated_sinks {net} {
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lassign [gated_sinks [$output getNet]] more_registers more_buffers
          lappend registers {*}$more_registers
          lappend buffers {*}$more_buffers
        }
      }
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  list $registers $buffers
}
proc clock_arrival {inst} {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "eco_vt: [$inst getName]/CLK has no clock arrival"
  }
  expr {$arrival * 1.0}
}
proc swap_flavour {insts from to} {
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_$from $master]} {
      set twin [string range $master 0 end-[string length $from]]$to
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
    }
  }
}
set clock_swaps 0
if {$vt_step eq "clock"} {
  set clock_margin [expr {[info exists ::env(FLOW_VT_CLOCK_MARGIN)] ? $::env(FLOW_VT_CLOCK_MARGIN) : 20.0}]
  set gates {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [gated_sinks [[$inst findITerm GCLK] getNet]] registers buffers
      if {![llength $registers]} {
        continue
      }
      foreach register $registers {
        dict set gated [$register getName] 1
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {clock_arrival $register}]] / [llength $registers]}]
      lappend gates [list $inst $buffers $mean]
    }
  }
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]
        && ![dict exists $gated [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend free [clock_arrival $inst]
    }
  }
  if {[llength $free] < 100} {
    error "eco_vt: only [llength $free] free registers with a clock arrival"
  }
  set median [lindex [lsort -real $free] [expr {[llength $free] / 2}]]
  puts [format "eco_vt clock: %d gates, free registers' median arrival %.1f ps" [llength $gates] $median]
  foreach gate [lsort -real -decreasing -index 2 $gates] {
    lassign $gate inst buffers mean
    if {$mean - $median <= $clock_margin} {
      continue
    }
    set cells [list $inst {*}$buffers]
    swap_flavour $cells L SL
    incr clock_swaps [llength $cells]
    puts [format "eco_vt clock: %s at %+.1f ps, %d cells to SLVT" [$inst getName] [expr {$mean - $median}] [llength $cells]]
  }
  report_worst_slack -min -digits 1

  # Port registers. Sign-off holds every register on a port path within 5% of the period of its clock's mean
  # latency, midway between early and late. In route-7 two compare-unit registers that launch into outputs sat
  # 58.8 ps after that mean at SS, for 47.15 ps, on a free leaf that the tree builder left late (82 ps after it
  # on the ECO database, before the swaps below), and 44 port registers lay beyond the specification's 30 ps.
  # Each port register more than FLOW_VT_PORT_MARGIN ps (default 25) after the mean at the slow corner gets
  # the SLVT twin of the first LVT buffer on its clock path, from the leaf up, one level a round; a level gave
  # about 4 ps on that database.
  set port_margin [expr {[info exists ::env(FLOW_VT_PORT_MARGIN)] ? $::env(FLOW_VT_PORT_MARGIN) : 25.0}]
  set port_registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -scenes slow] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach start [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set late [dict create]
    foreach clock {core_clk ahb_hclk} {
      lassign [::clock_arrival::measure $clock] name pins means
      set mean [dict get $means slow]
      dict for {pin corners} $pins {
        set cell [get_cells -of_objects $pin]
        set register [get_full_name $cell]
        if {![dict exists $port_registers $register] || ![dict exists $corners slow]} {
          continue
        }
        set offset [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
        if {$offset <= $port_margin} {
          continue
        }
        set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
        while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set driver [[$iterm getNet] getFirstOutput]
          if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
          }
          if {[string match *_ASAP7_75t_L [[[$driver getInst] getMaster] getName]]} {
            dict set late [[$driver getInst] getName] [$driver getInst]
            break
          }
          set iterm [[$driver getInst] findITerm A]
        }
        puts [format "eco_vt clock: port register %s at %+.1f ps from the %s mean" $register $offset $clock]
      }
    }
    if {![dict size $late]} {
      break
    }
    swap_flavour [dict values $late] L SL
    incr clock_swaps [dict size $late]
    puts "eco_vt clock: port round $round, [dict size $late] clock buffers of late port registers to SLVT"
  }
  report_worst_slack -min -digits 1
}
# The scan paths between registers of neighbouring branches have little hold slack, and a branch that comes
# earlier breaks the paths that it launches into a branch that doesn't. Each register whose hold slack at
# either corner is then under FLOW_VT_HOLD_MARGIN ps (default 3) gets the SLVT twin of the clock buffer that
# drives it, which brings it forward too. Paths from inputs are read here as the flow times them, without the
# reference's offset: on route-5's ECO database, reading them with it brought 7 more leaves forward, among
# them miss-queue registers', and setup after the stage was -7.4 ps in the flow's view for -0.5 ps.
set port_offset [port_offset]
puts "eco_vt: port budgets' reference after the mean (ps): $port_offset"
for {set round 0} {$round < 4} {incr round} {
  set leaves [dict create]
  # endpoints first, since a path found for one corner is gone once the next corner's are searched
  set endpoints {}
  dict for {corner offset} {slow 0.0 fast 0.0} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max [expr {$hold_margin + $offset}] \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      if {[get_property [get_property $path startpoint] is_port]} {
        set slack [expr {$slack - $offset}]
      }
      if {![get_property $pin is_port] && $slack < $hold_margin} {
        lappend endpoints $pin
      }
    }
  }
  foreach pin $endpoints {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF*_ASAP7_75t_L [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
  if {![dict size $leaves]} {
    break
  }
  swap_flavour [dict values $leaves] L SL
  incr clock_swaps [dict size $leaves]
  puts "eco_vt clock: hold round $round, [dict size $leaves] leaf buffers of late registers to SLVT"
  report_worst_slack -min -digits 1
}
puts "eco_vt $vt_step: $clock_swaps clock cells swapped"
report_checks -path_delay min -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$vt_step eq "paths"} {
  # Launch clocks. A gated register that launches a failing path can still be clocked after its capture
  # register (route-5's ECO database, after the steps above: bank 2's outcome register at 352.8 ps, the miss
  # queue's head entry at 270.7 ps, at the slow corner), through the buffers that the tree stage put ahead of
  # the gate. Each LVT cell on the clock paths of the failing paths' launch registers, those that the most
  # failing paths share first, is tried as its SLVT twin, and kept if the total negative slack improves and
  # hold stays at or above the margin (or where it was).
  proc clock_drivers {inst} {
    set cells {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      lappend cells $cell
      set iterm [$cell findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$cell findITerm CLK]
      }
    }
    return $cells
  }
  # The launch clocks, the registers and the data paths are taken in turn, three times, since each changes the
  # others' failing paths.
  set passes [expr {[info exists ::env(FLOW_VT_PASSES)] ? $::env(FLOW_VT_PASSES) : 3}]
  set rounds [expr {[info exists ::env(FLOW_VT_ROUNDS)] ? $::env(FLOW_VT_ROUNDS) : 4}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set launch_cells [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
                    -scenes slow] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach cell [clock_drivers $inst] {
        if {[string match *_ASAP7_75t_L [[$cell getMaster] getName]]} {
          dict incr launch_cells [$cell getName]
        }
      }
    }
    set tns_now [sta::total_negative_slack_cmd max]
    set port_offset [port_offset]
    set capture_pins [input_capture_pins $port_offset $hold_margin]
    # hold as the flow times it and with the inputs' offset: neither may fall below the margin or, where it
    # is below already, below where it is
    set margin [sta::time_ui_sta $hold_margin]
    set plain_floor [expr {min([sta::worst_slack_cmd min], $margin)}]
    set hold_floor [expr {min([vt_hold $capture_pins], $margin)}]
    set launch_swaps 0
    foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $launch_cells] {
      set cell [$block findInst $name]
      swap_flavour [list $cell] L SL
      set tns [sta::total_negative_slack_cmd max]
      set hold [vt_hold $capture_pins]
      if {$tns > $tns_now && $hold >= $hold_floor && [sta::worst_slack_cmd min] >= $plain_floor} {
        set tns_now $tns
        incr launch_swaps
        puts [format "eco_vt launch: %s (%d failing paths) to SLVT, TNS %s ps" $name $count [sta::format_time $tns 1]]
      } else {
        swap_flavour [list $cell] SL L
      }
    }
    puts "eco_vt pass $pass launch: $launch_swaps of [dict size $launch_cells] clock cells swapped"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1

    # Registers. The data rounds leave registers alone, since a faster register also shortens every hold path
    # that it launches. The launch and capture registers of the failing paths are tried as their SLVT twins,
    # those on the most failing paths first, and kept as the launch clocks' cells are.
    set register_cells [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
                    -scenes slow] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && [string match SDFH*_ASAP7_75t_L [[$inst getMaster] getName]]} {
          dict incr register_cells [$inst getName]
        }
      }
    }
    # A register's SLVT twin needs more hold time (route-5's ECO database: an input's hold at a swapped
    # register read -3.0 ps in sign-off), so the trials are judged by hold with the inputs' offset.
    set tns_now [sta::total_negative_slack_cmd max]
    set plain_floor [expr {min([sta::worst_slack_cmd min], $margin)}]
    set hold_floor [expr {min([vt_hold $capture_pins], $margin)}]
    set register_swaps 0
    set tried 0
    set register_limit [expr {[info exists ::env(FLOW_VT_REGISTERS)] ? $::env(FLOW_VT_REGISTERS) : 400}]
    foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $register_cells] {
      if {[incr tried] > $register_limit} {
        break
      }
      set cell [$block findInst $name]
      swap_flavour [list $cell] L SL
      set tns [sta::total_negative_slack_cmd max]
      set hold [vt_hold $capture_pins]
      if {$tns > $tns_now && $hold >= $hold_floor && [sta::worst_slack_cmd min] >= $plain_floor} {
        set tns_now $tns
        incr register_swaps
      } else {
        swap_flavour [list $cell] SL L
      }
    }
    puts "eco_vt pass $pass registers: $register_swaps of [dict size $register_cells] registers swapped ([expr {min($tried, [dict size $register_cells])}] tried)"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1

    for {set round 0} {$round < $rounds} {incr round} {
      set chosen [dict create]
      foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1 \
                      -scenes slow] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {$inst eq "NULL"} {
            continue
          }
          set master [[$inst getMaster] getName]
          if {![string match *_ASAP7_75t_L $master] || [$inst getMaster] eq "" || [[$inst getMaster] isSequential]
              || [string match ICG* $master] || [string match DFF* $master] || [string match SDF* $master]} {
            continue
          }
          set twin [string range $master 0 end-1]SL
          if {[$db findMaster $twin] eq "NULL"} {
            continue
          }
          dict set chosen [$inst getName] $twin
        }
      }
      dict for {name twin} $chosen {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
      }
      puts "eco_vt pass $pass round $round: [dict size $chosen] cells swapped"
      report_worst_slack -max -digits 1
      if {[dict size $chosen] == 0} {
        break
      }
    }
  }

  # Signal transition. The ECO stage repairs transitions on the wires before it routes every signal net again,
  # and the new wires can take a net back over the limit: route-8's final layout had two pins at 326.1 ps at
  # SS for 320 ps, on counters/issued_key[4], which an OA222x2 drives to two loads. Each net with a pin
  # within FLOW_VT_SLEW_MARGIN percent (default 5) of its transition limit gets the SLVT twin of its driver,
  # which has the same outline and pins (an OA222x2 driving 25 fF at SS: 158.4 ps of transition as LVT,
  # 137.4 ps as SLVT), kept where hold stays at or above the margin or where it was.
  set slew_margin [expr {[info exists ::env(FLOW_VT_SLEW_MARGIN)] ? $::env(FLOW_VT_SLEW_MARGIN) : 5.0}]
  proc slew_nets {margin} {
    set limit [sta::max_slew_check_limit]
    if {$limit eq "" || $limit <= 0} {
      error "eco_vt slew: no transition limit"
    }
    set nets [dict create]
    set worst 0.0
    set pins 0
    foreach pin [get_pins -of_objects [get_cells *]] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF"} {
        continue
      }
      incr pins
      set worst [expr {max($worst, $slew / $limit)}]
      if {$slew > $limit * (1.0 - $margin / 100.0)} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict lappend nets [[sta::sta_to_db_net $net] getName] [format "%s %.1f" [get_full_name $pin] $slew]
        }
      }
    }
    # the pins' own worst against the timer's worst transition check, so that a unit mismatch between the
    # two can't pass as no net near the limit
    set timer_worst [expr {1.0 - [sta::max_slew_check_slack] / $limit}]
    if {$pins < 1000 || abs($worst - $timer_worst) > 0.01} {
      error [format "eco_vt slew: %d pins read, worst %.3f of the limit against the timer's %.3f" $pins $worst $timer_worst]
    }
    puts [format "eco_vt slew: %d pins read, worst transition %.1f%% of the limit %s, %d nets within %.1f%%" \
            $pins [expr {$worst * 100.0}] $limit [dict size $nets] $margin]
    return $nets
  }
  set slew_swaps 0
  set margin [sta::time_ui_sta $hold_margin]
  dict for {name pins} [slew_nets $slew_margin] {
    set net [$block findNet $name]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      puts "eco_vt slew: $name ($pins) has no driving cell, left"
      continue
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [[$cell getMaster] isSequential] || [string match ICG* $master]
        || [$db findMaster [string range $master 0 end-1]SL] eq "NULL"} {
      puts "eco_vt slew: $name ($pins) driven by $master, no twin to swap to, left"
      continue
    }
    set hold_floor [expr {min([sta::worst_slack_cmd min], $margin)}]
    swap_flavour [list $cell] L SL
    if {[sta::worst_slack_cmd min] < $hold_floor} {
      swap_flavour [list $cell] SL L
      puts "eco_vt slew: $name ($pins) driven by [$cell getName], SLVT twin breaks hold, left"
      continue
    }
    incr slew_swaps
    puts "eco_vt slew: $name ($pins), [$cell getName] $master to SLVT"
  }
  puts "eco_vt slew: $slew_swaps drivers swapped"
  set left [slew_nets 0.0]
  if {[dict size $left]} {
    puts "eco_vt slew: nets over the transition limit left: $left"
  }
}

# every cell in its place, with its outline; count the swaps
set swapped 0
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: new cell $name"
  }
  lassign [dict get $before $name] master width height location orient
  set now [$inst getMaster]
  if {[$now getWidth] != $width || [$now getHeight] != $height || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "eco_vt: $name changed outline or place ($master to [$now getName])"
  }
  if {[$now getName] ne $master} {
    # a barred drive strength, which the swap may give, goes back to the cell it was
    foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
      if {[string match $pattern [$now getName]] && ![string match $pattern $master]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr undone
      }
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr swapped
    }
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco_vt: cell count changed"
}
puts "eco_vt: $swapped cells swapped to another threshold voltage, $undone swaps to a barred cell undone"
set unwired_after [unwired_nets $block]
if {$unwired_after > $unwired_before} {
  error "eco_vt: $unwired_after nets without wires, $unwired_before before the swap"
}
puts "eco_vt: $unwired_after nets without wires, as before"
report_vt_state "after the threshold-voltage swap"
set port_offset [port_offset]
puts "eco_vt: hold [sta::format_time [vt_hold [input_capture_pins $port_offset $hold_margin]] 1] ps with inputs' paths read\
  earlier by the reference's offset, $port_offset"
# the stop below reads hold as the flow times it, as the stage's steps do but for the register trials
set hold_after [sta::worst_slack_cmd min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "eco_vt: hold fell below zero"
}
if {$vt_step eq "clock"} {
  write_db $out/results/5_4_clock.odb
  exit
}
# written before extraction, which drops the router's patches from the database in memory
write_db $out/results/5_4_vt.odb

# the same wires extracted again, so that the figures don't rest on annotations the swaps may have kept
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_flat_spef $out/results/5_4_vt.spef
read_flat_spef $out/results/5_4_vt.spef {slow fast}
report_vt_state "after the threshold-voltage swap, extracted"
