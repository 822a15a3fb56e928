source flow/scripts/load.tcl
read_db $out/results/2_3_pins.odb

# the banks' address, control and clock pins sit at the north end of their channels. A 0.4 um halo leaves
# the channels 14.09 to 14.15 um wide (261 or 262 sites after the snap to the site grid). At a minimum row
# width of 14 um three of the four bank channels lost their rows, and route-7 left the clock buffers of six
# banks 30 to 86 um south of their pins, which saw up to 169 ps of clock slew at SS through wires up those
# channels, so rows are kept down to 13.5 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.4 -halo_width_y 2 -row_min_width 13.5

# Rows under 15 um, which lie only in the channels between macros, keep their north 5 um and lose the rest
# with their taps. The north end holds the clock buffer and the address drivers beside the pins. Kept whole
# (trial tree-10a), the rows drew the compare units up the channels, spread each outcome gate's registers
# over 100 um and more, and left setup at global route at -116.6 ps for route-7's -23.3 ps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set narrow [expr {round(15.0 * $micron)}]
set strip [expr {round(5.0 * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    dict lappend taps [[$inst getBBox] yMin] $inst
  }
}
set removed_rows 0
set removed_cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $narrow} {
    continue
  }
  # the lower top of the macros beside the piece
  set top inf
  foreach macro $macros {
    if {[$macro yMin] <= [$box yMin] && [$macro yMax] >= [$box yMax] &&
        ([$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax])} {
      set top [expr {min($top, [$macro yMax])}]
    }
  }
  if {$top eq "inf" || [$box yMax] > $top - $strip} {
    continue
  }
  set here [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
  foreach inst $here {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] &&
        [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  odb::dbRow_destroy $row
  incr removed_rows
}
puts "narrow channel rows: $removed_rows rows and $removed_cells tap cells removed below their north 5 um"

write_db $out/results/2_4_taps.odb
