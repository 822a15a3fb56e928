# usage: IR_DB=routed.odb IR_SOURCES=power_sources.toml IR_BUMPS=bumps.txt IR_OUT=folder [IR_POWER_MW=44.6] \
#        [IR_SPEF=final.spef] [IR_CONNECT=1] openroad -exit -no_init scripts/ir_drop.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(IR_DB)
set out [file normalize $::env(IR_OUT)]
file mkdir $out

proc fail {message} {
  puts "ir drop FAIL: $message"
  exit 1
}

proc read_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
}

# the power of every cell, in a session of its own with the typical Liberty. The grid session reads no
# cell's Liberty, because the grid analysis would add each instance's Liberty power to the power set for it.
if {[info exists ::env(IR_STAGE)] && $::env(IR_STAGE) eq "power"} {
  source $platform/liberty_suppressions.tcl
  foreach flavour {LVT SLVT} {
    foreach library [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
                       OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
                       SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_lefs $platform
  read_db $database
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc flow/yarkergate_mag_func.sdc
  if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    source flow/scripts/spef.tcl
    read_flat_spef $::env(IR_SPEF) {""}
  } else {
    estimate_parasitics -placement
  }

  # one toggle in ten cycles on every net, the clocks at their own rate
  set_power_activity -global -activity 0.1 -duty 0.5
  set scene [sta::cmd_scene]
  set file [open $out/instance_power.txt w]
  foreach inst [get_cells *] {
    if {![string match fake* [get_property $inst ref_name]]} {
      puts $file [list [[sta::sta_to_db_inst $inst] getName] [lindex [sta::instance_power $inst $scene] end]]
    }
  }
  close $file
  exit 0
}

foreach name {IR_DB IR_SOURCES IR_BUMPS} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) does not exist"
  }
}
read_lefs $platform
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# the kit's units come from the Liberty of a flop that the design never uses, so no instance gets a power from it
read_liberty $platform/lib/NLDM/asap7sc7p5t_DFFHQNV2X_LVT_TT_nldm_FAKE.lib
source $platform/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# feed points from the flow's list, each of which must lie on an M9 strap of its own net
set supply 0.7
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
set feeds {}
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $text -> list]} {
    fail "$::env(IR_SOURCES) gives no sources for $net"
  }
  set points [regexp -all -inline {\[\s*"(M\d)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
  if {![llength $points]} {
    fail "$::env(IR_SOURCES) lists no point for $net"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set vsrc [open $out/$net.vsrc w]
  foreach {all layer x y} $points {
    if {$layer ne "M9"} {
      fail "source $x $y of $net is on $layer, not M9"
    }
    set px [expr {round($x * $micron)}]
    set py [expr {round($y * $micron)}]
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      fail "source $x $y of $net lies on no M9 strap of $net"
    }
    puts $vsrc [format "%.3f, %.3f, 0.5, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc
  dict set feeds $net [expr {[llength $points] / 4}]
}

# a cell with a supply pin off its net draws nothing in the analysis. The check fails on it, and with
# IR_CONNECT=1 connects the pins for this run only, so that the drop of the whole design can still be read.
set failures {}
set unconnected [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}])} {
      dict incr unconnected [[$inst getMaster] getName]
      break
    }
  }
}
if {[dict size $unconnected]} {
  set total [tcl::mathop::+ {*}[dict values $unconnected]]
  set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $unconnected] 0 5]
  puts "cells with a supply pin off VDD or VSS: $total, most of them [join [lmap {name count} $largest {string cat $name " " $count}] {, }]"
  if {[info exists ::env(IR_CONNECT)] && $::env(IR_CONNECT) eq "1"} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    lappend failures "$total cells with a supply pin off VDD or VSS (connected for this run)"
  } else {
    lappend failures "$total cells with a supply pin off VDD or VSS, whose power the analysis leaves out"
  }
}

# macros at the specification's power per macro scaled to 1.25 times peak, the logic at the rest of the total
set power_mw [expr {[info exists ::env(IR_POWER_MW)] ? $::env(IR_POWER_MW) : 44.6}]
set peak_scale 1.25
set macro_mw {fakeram_256x128 2.4 fakeram7_256x32 0.9 fakeregfile_128x64 1.2}
set macros_w 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * $peak_scale * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macros_w [expr {$macros_w + $power}]
    incr macros
  }
}
if {$macros != 13} {
  fail "found $macros macros, not 13"
}
set logic_w [expr {$power_mw * 1e-3 - $macros_w}]
if {$logic_w <= 0} {
  fail [format "%.1f mW leaves nothing for the logic beside %.1f mW of SRAM" $power_mw [expr {$macros_w * 1e3}]]
}

set ::env(IR_STAGE) power
if {[catch {exec openroad -exit -no_init -threads 1 scripts/ir_drop.tcl >& $out/instance_power.log}]} {
  fail "the power session failed, see $out/instance_power.log"
}
unset ::env(IR_STAGE)
set file [open $out/instance_power.txt]
set liberty_w 0.0
set powers {}
while {[gets $file line] >= 0} {
  lassign $line name power
  lappend powers $name $power
  set liberty_w [expr {$liberty_w + $power}]
}
close $file
if {$liberty_w <= 0} {
  fail "the power session gave no cell power, see $out/instance_power.log"
}
set scale [expr {$logic_w / $liberty_w}]
set cells 0
set lost_w 0.0
foreach {name power} $powers {
  set vdd [[$block findInst $name] findITerm VDD]
  if {$vdd ne "NULL" && [$vdd getNet] eq "NULL"} {
    set lost_w [expr {$lost_w + $power * $scale}]
  }
  if {$power > 0} {
    if {[catch {set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]} message]} {
      fail "cannot set the power of $name: $message"
    }
    incr cells
  }
}
puts [format "power %.2f mW: SRAM %.2f mW over %d macros, logic %.2f mW over %d cells (Liberty at 10%% activity %.2f mW, scaled by %.3f)" \
  $power_mw [expr {$macros_w * 1e3}] $macros [expr {$logic_w * 1e3}] $cells [expr {$liberty_w * 1e3}] $scale]
if {$lost_w > 0} {
  puts [format "power of cells off the grid, which the analysis leaves out: %.2f mW" [expr {$lost_w * 1e3}]]
}

# static drop of each rail with the feed points as its only sources, worst at the cells' terminals
set results {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  if {[catch {analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
                -error_file $out/$net.errors} message]} {
    fail "grid analysis of $net failed: $message"
  }
  set file [open $out/$net.voltage.csv]
  gets $file
  set worst 0.0
  set where ""
  set terminals 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y ($layer)"
    }
    incr terminals
  }
  close $file
  if {!$terminals} {
    fail "no terminal voltages for $net"
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "%s: %d feed points, %d terminals, worst drop %.2f mV (%.2f%% of %.2f V) at %s" \
    $net [dict get $feeds $net] $terminals [expr {$worst * 1e3}] $pct $supply $where]
  dict set results $net [list $worst $pct]
}

# drop maps of both rails
if {[catch {exec python3 scripts/drop_map.py --out $out --bumps $::env(IR_BUMPS) --supply $supply 2>@1} message]} {
  fail "no drop map: $message"
}
puts $message

# 3% a rail at 1.25 times the peak workload's power
set limit_pct 3.0
foreach net {VDD VSS} {
  lassign [dict get $results $net] worst pct
  if {$pct > $limit_pct} {
    lappend failures [format "%s drops %.2f mV (%.2f%%), over %.1f%%" $net [expr {$worst * 1e3}] $pct $limit_pct]
  }
}
if {[llength $failures]} {
  fail [format "%s, at %.1f mW" [join $failures {; }] $power_mw]
}
puts [format "ir drop PASS: VDD %.2f%%, VSS %.2f%% at %.1f mW, limit %.1f%% a rail" \
  [lindex [dict get $results VDD] 1] [lindex [dict get $results VSS] 1] $power_mw $limit_pct]
