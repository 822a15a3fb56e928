# functional ECO on release 1.1's final database: the new fan-in cones of the changed registers, placed
# beside their pins with every other cell locked, and only the nets whose pins changed routed again
source flow/scripts/corners.tcl
source flow/scripts/guides.tcl
read_db $::env(ECO_START_DB)
source flow/scripts/rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# the start: cells, nets and scan chains
proc net_signature {net} {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend signature [$bterm getName]
  }
  return [lsort $signature]
}

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]"
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_signature $net]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -start_incremental

# names as the flat netlist writes them; the database escapes brackets below the top
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] $name in the database"
  }
  return $object
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# an input port's net after its input and hold buffers, where the old logic took it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set tie_count 0
proc source_net {kind value} {
  switch $kind {
    net {
      set net [$::block findNet $value]
      if {$net eq "NULL"} {
        set net [find_object Net $value]
      }
      return $net
    }
    port {
      return [port_net $value]
    }
    const {
      set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_errors_tie$::tie_count]
      set net [odb::dbNet_create $::block eco_errors_tie_net$::tie_count]
      incr ::tie_count
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      lappend ::new_cells $tie
      return $net
    }
  }
  error "eco: unknown source $kind"
}

set new_cells {}
set new_registers {}
set old_nets {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master synthesised connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin kind value} $connections {
    [$inst findITerm $pin] connect [source_net $kind $value]
  }
  lappend ::new_cells $inst
}

# new registers are scan flops like every other, joined to the clock and chain of their nearest sibling
proc eco_register {name master connections siblings} {
  set inst [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_L] $name]
  foreach {pin kind value} $connections {
    [$inst findITerm $pin] connect [source_net $kind $value]
  }
  lappend ::new_cells $inst
  lappend ::new_registers [list $inst $siblings]
}

proc eco_endpoint {name pin kind value} {
  set iterm [[find_object Inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets $old
    $iterm disconnect
  }
  $iterm connect [source_net $kind $value]
}

source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers added, [llength $old_nets] endpoints rewired"

# the old cones: every cell that now drives nothing, back from the rewired endpoints
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed_cells 0
set removed_names {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[catch {$net getName}] || [has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fake|TAP|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal] && [has_loads $pin_net]} {
        set live 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {$live} {
      continue
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr removed_cells
    lappend work {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: $removed_cells cells of the old cones removed"

# the cells that the frozen check will find removed, and the registers that join the clock tree
set handle [open $out/reports/frozen_changes.txt w]
foreach name [lsort $removed_names] {
  puts $handle "removed $name"
}
foreach entry $new_registers {
  puts $handle "register [[lindex $entry 0] getName]"
}
close $handle

# first places: the mean of the placed cells that share a net, over nets of up to 40 pins
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [info exists ::place($cell)]} {
        lappend points $::place($cell)
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    set place($inst) [$inst getLocation]
  }
}
foreach inst $new_cells {
  unset -nocomplain place($inst)
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set points [neighbours $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set next($inst) [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
  foreach inst $new_cells {
    if {[info exists next($inst)]} {
      set place($inst) $next($inst)
    }
  }
}
foreach inst $new_cells {
  if {![info exists place($inst)]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}$place($inst)
  $inst setPlacementStatus PLACED
}

# clock, scan enable and chain of each new register from its nearest sibling, ahead of that sibling
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  set seen {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list cell $cell]
      }
      if {[is_buffer $cell] && [lsearch $seen $cell] < 0} {
        lappend seen $cell
        lappend work [[$cell findITerm Y] getNet]
      }
    }
  }
  error "eco: no chain successor of [$inst getName]"
}
proc chain_index {inst} {
  while {1} {
    set next [chain_successor $inst]
    if {[lindex $next 0] eq "port"} {
      regexp {\[(\d+)\]} [lindex $next 1] -> index
      return $index
    }
    set inst [lindex $next 1]
  }
}
set added_to_chain [dict create]
foreach entry $new_registers {
  lassign $entry inst siblings
  lassign [$inst getLocation] x y
  set best ""
  foreach name $siblings {
    set sibling [find_object Inst $name]
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
  }
  set si [$best findITerm SI]
  set chain_net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $chain_net
  $si connect [[$inst findITerm QN] getNet]
  set chain [chain_index $best]
  dict incr added_to_chain $chain
  puts "eco: [$inst getName] on the clock net [[[$best findITerm CLK] getNet] getName], chain $chain ahead of [$best getName]\
        ([expr {$best_distance / 1000.0}] um away)"
}

# the new chain lengths
set handle [open $::env(ECO_CHAINS_IN) r]
set lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(FLOW_OUT)/results/3_3_scan_chains.txt w]
foreach line $lines {
  lassign $line chain clock length
  if {[dict exists $added_to_chain $chain]} {
    incr length [dict get $added_to_chain $chain]
  }
  puts $handle "$chain $clock $length"
}
close $handle

# only the new cells move: the others are locked around the legaliser
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set moved 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign $place($inst) px py
  set moved [expr {max($moved, abs($x - $px) + abs($y - $py))}]
}
puts "eco: the legaliser moved new cells by up to [expr {$moved / 1000.0}] um"

# timing of the paths through the new cells on global-route parasitics, for the record
# Nothing is repaired here: on these estimates release 1.1's own paths read up to 20 ps worse in setup and
# 38 ps worse in hold than extracted, so repair would change cells that the change does not touch. The new
# paths are judged on the extracted layout at sign-off.
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
source flow/scripts/sdc.tcl
read_flow_sdc {estimate_parasitics -global_routing}
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
report_checks -path_delay max -scenes slow -through [get_cells $new_names] -format end -digits 1
report_checks -path_delay min -scenes fast -through [get_cells $new_names] -format end -digits 1
report_checks -path_delay min -scenes slow -through [get_cells $new_names] -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  write_db $out/results/eco_placed.odb
  exit
}

# routing of the nets whose pins changed
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_signature $net]} {
    lappend reroute $net
  }
}
proc take_off_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set destroyed 0
foreach net $reroute {
  incr destroyed [take_off_wire $net]
}
puts "eco: [llength $reroute] nets changed, wires of $destroyed taken off"
check_guides $block

# Where the router stops on DRT-1231 (a pin with no access point in its window) on a net that was not
# touched, that cell's nets lose their wires too and routing starts again. Where it ends with violations,
# the nets that they name lose their wires and it routes again: with the other wires kept it cannot move
# them (trial eco-15e stayed at 350 from its fourth iteration to its tenth). If the changed nets still
# cannot be routed clean after that, every signal net is routed again from its global route, as release
# 1.1's ECO stage does.
set own_log [file readlink /proc/self/fd/1]
if {![file isfile $own_log]} {
  puts "eco FAIL: the stage reads its own log for DRT-1231, but its output goes to $own_log"
  exit 1
}
proc violations {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set handle [open $report r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
proc violation_nets {report} {
  set handle [open $report r]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set nets {}
  foreach name $names {
    set net [$::block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
proc route_everything {} {
  set count 0
  foreach net [$::block getNets] {
    incr count [take_off_wire $net]
  }
  puts "eco: wires of every signal net ($count) taken off, routing them again from the global routes"
  set ::reroute_mode all
}
set reroute_mode changed
set freed_rounds 0
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $own_log]
  set route_start [clock seconds]
  file delete $out/reports/eco_drc.rpt
  # a partial route that is not clean in eight iterations does not converge (trial eco-14a: 3,452 left after
  # 20; eco-15e: 350 from the fourth on)
  set iterations [expr {$reroute_mode eq "changed" ? 8 : 20}]
  set failed [catch {detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1} message]
  set seconds [expr {[clock seconds] - $route_start}]
  if {!$failed} {
    set left [violations $out/reports/eco_drc.rpt]
    puts "eco: detailed routing ($reroute_mode nets, attempt $attempt) ended in $seconds s with $left violations"
    if {$left == 0} {
      break
    }
    if {$reroute_mode eq "all"} {
      puts "eco FAIL: $left router violations left after routing every net"
      exit 1
    }
    if {$freed_rounds < 2} {
      incr freed_rounds
      set more 0
      foreach net [violation_nets $out/reports/eco_drc.rpt] {
        incr more [take_off_wire $net]
      }
      puts "eco: wires of $more nets that the violations name taken off, routing again"
      if {$more} {
        continue
      }
    }
    route_everything
    continue
  }
  if {![string match *DRT-1231* $message]} {
    puts "eco FAIL: detailed routing stopped: $message"
    exit 1
  }
  set handle [open $own_log r]
  seek $handle $log_start
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  puts "eco: detailed routing ($reroute_mode nets, attempt $attempt) stopped on DRT-1231 after $seconds s"
  if {$reroute_mode eq "all" || $attempt >= 4 || ![llength $pins]} {
    if {$reroute_mode eq "all"} {
      puts "eco FAIL: DRT-1231 with every net routed again"
      exit 1
    }
    route_everything
    continue
  }
  set more 0
  foreach {line pin} $pins {
    set inst [find_object Inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr more [take_off_wire $net]
      }
    }
    puts "eco: DRT-1231 on $pin, wires of its cell's nets taken off"
  }
  puts "eco: wires of $more more nets taken off, routing again"
}
check_antennas -report_file $out/reports/eco_antennas.rpt

# what changed against the start, for the record
set added 0
set resized 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved_cells
  }
}
puts "eco: cells added $added, removed $removed_cells, resized $resized, moved $moved_cells, nets changed [llength $reroute], routed again: $reroute_mode"
write_db $out/results/5_3_eco.odb
