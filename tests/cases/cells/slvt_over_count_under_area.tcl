# expect: SLVT [0-9.]+% of the cells, over 32%
# LVT cells are swapped for their SLVT twins, smallest first, until SLVT holds 35% of the standard cells,
# which leaves SLVT under 32% of the standard-cell area
set block [ord::get_db_block]
set database [ord::get_db]
set lvt {}
set total 0
set total_area 0.0
set slvt_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  incr total
  set total_area [expr {$total_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    set slvt_area [expr {$slvt_area + $area}]
    incr slvt
  } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
    lappend lvt [list $inst $area]
  }
}
set swapped 0
foreach entry [lsort -real -increasing -index 1 $lvt] {
  lassign $entry inst area
  set twin [$database findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
  incr slvt
  set slvt_area [expr {$slvt_area + $area}]
  if {$slvt > 0.35 * $total} {
    break
  }
}

# the case is void unless the area stays under the limit
set area_share [expr {100.0 * $slvt_area / $total_area}]
puts [format "case: %d cells swapped, SLVT area %.1f%%" $swapped $area_share]
if {$area_share >= 32.0} {
  error [format "case void: SLVT area %.1f%% is not under 32%%" $area_share]
}
