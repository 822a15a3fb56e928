source flow/scripts/load.tcl
read_db $out/results/2_4_taps.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, sparse M5 to M7 straps over the whole core, M8 and M9 over all
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# The pitch leaves the top 8.7 um of the core without M6, so one more M6 pair runs 2 um below the core's
# top edge: without it, the rows at the north end of the bank channels were fed through their rails alone
# (route-3: 3.45% drop at the north-west corner of the channel between banks 2 and 3).
set top_offset [expr {floor(([[$block getCoreArea] dy] / double($micron) - 2.4) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $top_offset -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name bank_pins -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid bank_pins -layers {M4 M5}
pdngen

# a second set of M5 to M7 straps halfway between the first gives the lower band and the north-west
# corner twice the density, and is kept off the bank row, whose M5 to M7 tracks the bank loop's buses need
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getBBox]
  }
}
set halo [expr {round(2.0 * $micron)}]
set row_left [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]] - $halo}]
set row_bottom [expr {[tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]] - $halo}]
set core [$block getCoreArea]
set blockages {}
foreach layer {M5 M6 M7} {
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $row_left $row_bottom [$core xMax] [$core yMax]]
}
pdngen -reset
define_pdn_grid -name first -existing
define_pdn_grid -name lower -voltage_domains CORE
add_pdn_stripe -grid lower -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.7
add_pdn_stripe -grid lower -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.913
add_pdn_stripe -grid lower -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 11.8
add_pdn_connect -grid lower -layers {M2 M5}
add_pdn_connect -grid lower -layers {M5 M6}
add_pdn_connect -grid lower -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lower -layers {M7 M8}

# the job table and the count memories are narrower than the first pitch
define_pdn_grid -name memory_pins -macro -cells {fakeram7_256x32 fakeregfile_128x64} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid memory_pins -layers {M4 M5}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# no shape may float, and terminals are not required because the bumps are not pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# package bumps on a 50 um checkerboard centred on the die, VDD on the centre bump. Each 16 um landing
# pad feeds the M9 straps of its own net beneath it, and those strap points are the grid's sources.
set bump_pitch 50.0
set pad_half 8.0
set bumps [open $out/bumps.txt w]
set sources [dict create VDD {} VSS {}]
set columns [expr {int(floor($die_width / 2 / $bump_pitch))}]
set rows [expr {int(floor($die_height / 2 / $bump_pitch))}]
for {set column -$columns} {$column <= $columns} {incr column} {
  for {set row -$rows} {$row <= $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$die_width / 2 + $column * $bump_pitch}]
    set y [expr {$die_height / 2 + $row * $bump_pitch}]
    puts $bumps [format "%s %.3f %.3f" $net $x $y]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set strap_bottom [expr {[$box yMin] / double($micron)}]
        set strap_top [expr {[$box yMax] / double($micron)}]
        if {abs($strap_x - $x) <= $pad_half && $strap_bottom <= $y && $y <= $strap_top} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
}
close $bumps

set file [open $out/power_sources.toml w]
puts $file {[power]}
dict for {net points} $sources {
  if {![llength $points]} {
    error "no M9 strap of $net lies under its bumps"
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points"
}
close $file

write_db $out/results/2_5_pdn.odb
