# expect: SLVT [0-9.]+% of the cells, over 32%
# LVT cells are swapped for their SLVT twins, largest first, until SLVT holds 40% of the standard cells
set block [ord::get_db_block]
set database [ord::get_db]
set lvt {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_L [$master getName]]} {
    lappend lvt [list $inst [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $lvt] {
  lassign $entry inst area
  set twin [$database findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
  if {$swapped > 0.4 * $total} {
    break
  }
}
