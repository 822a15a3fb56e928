# cells of the barred drive strengths (xp and x1p) replaced by the next allowed strength of the same cell
# The repair commands kept to the dont-use list for new cells, but route-3's final database still held 37
# NAND2xp67 and one NOR2x1p5 in SLVT, all original gates that repair after the tree, at global route and in
# the ECO stage had resized. Each stage that repairs calls this before its legaliser, which makes room for
# the wider cell, and stops if a barred cell has no allowed replacement.
proc replace_dont_use {{patterns {*x1p*_ASAP7* *xp*_ASAP7*}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    set barred 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set barred 1
      }
    }
    if {!$barred} {
      continue
    }
    if {![regexp {^(.*?)(xp[0-9]+|x1p[0-9]+)(_ASAP7_75t_.*)$} $master -> base drive suffix]} {
      error "dont_use: no drive strength in $master ([$inst getName])"
    }
    set done 0
    foreach strength {x1 x2 x3 x4 x5 x6} {
      if {[string match x1p* $drive] && $strength eq "x1"} {
        continue
      }
      set candidate $base$strength$suffix
      set replacement [$db findMaster $candidate]
      if {$replacement eq "NULL"} {
        continue
      }
      set allowed 1
      foreach pattern $patterns {
        if {[string match $pattern $candidate]} {
          set allowed 0
        }
      }
      if {$allowed && [$inst swapMaster $replacement]} {
        dict incr swapped "$master -> $candidate"
        set done 1
        break
      }
    }
    if {!$done} {
      error "dont_use: no allowed replacement for $master ([$inst getName])"
    }
  }
  if {[dict size $swapped]} {
    dict for {change count} $swapped {
      puts "dont_use: $count x $change"
    }
  } else {
    puts "dont_use: no barred cell"
  }
}
