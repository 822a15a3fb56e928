# ECO on the routed database: timing repair on the extracted wires, global routing of the nets whose cells
# changed, and detailed routing of every signal net again from the global routes (FLOW_ECO_REROUTE below).
source flow/scripts/corners.tcl
source flow/scripts/spef.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/dont_use.tcl
source flow/scripts/sdc.tcl
# how much is routed again after the repair (below)
set reroute_mode [expr {[info exists ::env(FLOW_ECO_REROUTE)] ? $::env(FLOW_ECO_REROUTE) : "all"}]
if {$reroute_mode ni {all changed}} {
  puts "eco FAIL: FLOW_ECO_REROUTE is '$reroute_mode', not all or changed"
  exit 1
}
read_db $out/results/5_2_route.odb
source flow/scripts/rc.tcl
# The kit has one set of extraction rules, so both corners read the same SPEF, from eco_extract.tcl's session.
read_flow_sdc {read_flat_spef $out/results/5_2_route.spef {slow fast}}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# shift paths get hold repair too, as at the earlier stages
# The functional SDC holds scan_en at 0, so the enable is left free here. Its own setup is left out, since
# the shift mode times it at the 10 ns shift clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set repair_timing [expr {[info exists ::env(FLOW_ECO_TIMING)] ? $::env(FLOW_ECO_TIMING) : 1}]

proc report_state {label} {
  puts "== $label"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "routed database, extracted"

# each net's pins, with their cells' masters, places and orientations, before the repair
proc net_signature {net} {
  set sig {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend sig "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend sig [$bterm getName]
  }
  return [lsort $sig]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}
set cell_before [dict create]
foreach inst [$block getInsts] {
  dict set cell_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -start_incremental

if {$repair_timing} {
  repair_design
  repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
}

replace_dont_use

# only new and resized cells move: the others are locked around the legaliser
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cell_before $name]
      && [dict get $cell_before $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the supply pins of new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# nets whose pins changed, moved or are new
set reroute [dict create]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    dict set reroute $name changed
    incr changed
  }
}

puts "eco: $changed nets changed by repair"

# the clock trunk at default width
# Every marker of the fourth pass's detailed routing lay on the trunk nets routed at double width and spacing
# (33 Rect Only at their vias on M4 and M5, 5 spacing and one end-of-line keep-out beside them): the wide
# wires and the vias' enclosures form shapes that are not rectangles. The trunk keeps double spacing at the
# default width, and is routed again. The global-route stage now gives the trunk that rule itself, and then
# no net is rerouted for it here.
if {[$block findNonDefaultRule clock_trunk_spaced] eq "NULL"} {
  create_ndr -name clock_trunk_spaced -spacing {*2}
}
set trunk_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spaced -net [$net getName]
    if {![dict exists $reroute [$net getName]]} {
      dict set reroute [$net getName] trunk
    }
    incr trunk_nets
  }
}
puts "eco: $trunk_nets trunk nets at default width and double spacing"

# Global routing of the changed nets, with the others' routes kept as they are.
# Congestion is reported and left to the router: the repair's cells go where the legaliser found room.
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_eco.rpt

# FLOW_ECO_REROUTE (read at the top) = all, the default: every signal net's wires are taken off, and the router lays them again
# from the global routes.
# Route-4 rerouted only the changed nets and the trunk, with every other wire kept: its detailed routing
# went 5,117 and 356 violations over two iterations in about 45 minutes and stopped in the third with
# DRT-1231 on the scan-enable pin of a range-cache register, which the router reports where none of a
# pin's access points lies in the window that it is routing. Route-4's full
# detailed routing from global routes took 71 minutes to 0 violations, about as long, on the same kind of
# database. The special (supply) nets keep their wires.
# FLOW_ECO_REROUTE = changed (a trial option): only the changed nets and the trunk lose their wires. Where the
# router stops on DRT-1231, the wires of every net on the named pin's cell are taken off too and the routing
# starts again, up to FLOW_ECO_RETRIES times; the pins are read from this stage's own log.
proc take_off_wire {net} {
  if {[$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
set destroyed 0
foreach net [$block getNets] {
  if {$reroute_mode eq "all" || [dict exists $reroute [$net getName]]} {
    incr destroyed [take_off_wire $net]
  }
}
puts "eco: wires of $destroyed signal nets taken off for detailed routing ($reroute_mode)"
# The router routes from the global routes that the database holds: a net of two or more pins without
# any would stay open, so the stage stops on one (guides.tcl).
source flow/scripts/guides.tcl
check_guides $block

set end_iter [expr {[info exists ::env(FLOW_ECO_END_ITER)] ? $::env(FLOW_ECO_END_ITER) : 20}]
set retries [expr {[info exists ::env(FLOW_ECO_RETRIES)] ? $::env(FLOW_ECO_RETRIES) : 3}]
if {$reroute_mode eq "changed"} {
  set own_log [file readlink /proc/self/fd/1]
  if {![file isfile $own_log]} {
    puts "eco FAIL: FLOW_ECO_REROUTE = changed reads the stage's log, but its output goes to $own_log"
    exit 1
  }
}
for {set attempt 0} {1} {incr attempt} {
  if {$reroute_mode eq "changed"} {
    set log_start [file size $own_log]
  }
  set route_start [clock seconds]
  if {![catch {detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1} message]} {
    puts "eco: detailed routing ended in [expr {[clock seconds] - $route_start}] s (attempt [expr {$attempt + 1}])"
    break
  }
  if {$reroute_mode ne "changed" || ![string match *DRT-1231* $message] || $attempt >= $retries} {
    puts "eco FAIL: detailed routing stopped: $message"
    exit 1
  }
  set handle [open $own_log r]
  seek $handle $log_start
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    puts "eco FAIL: detailed routing stopped on DRT-1231, and no pin name was read from $own_log"
    exit 1
  }
  set more 0
  foreach {line pin} $pins {
    # the router prints the database's name, brackets escaped as they stand there
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      puts "eco FAIL: DRT-1231 names pin $pin, whose cell is not in the block"
      exit 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr more [take_off_wire $net]
      }
    }
    puts "eco: DRT-1231 on $pin after [expr {[clock seconds] - $route_start}] s"
  }
  puts "eco: wires of $more more nets taken off, routing again"
}
check_antennas -report_file $out/reports/eco_antennas.rpt
# written before extraction, which drops the router's patches from the database in memory
write_db $out/results/5_3_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_flat_spef $out/results/5_3_eco.spef
read_flat_spef $out/results/5_3_eco.spef {slow fast}
report_state "after the ECO, extracted"
report_design_area
