# Not yet called by any stage. Run once on the final database of route-3 before its ECO stage, with the
# slow and fast corners and that database's SPEF, for its list of leaves: 13 over 60 ps of clock slew or
# 20 ps of arrival spread at SS, 5 over 75 ps, 2 over 90 ps; the split itself was made there but not routed.
#
# clock leaves split where their wires are long
# A leaf buffer below a clock gate drives 15 to 17 registers; where those lie far apart the far pins' slew
# and arrival follow the wire. Each such leaf gets a copy of its buffer, driven from the same net, placed at
# the centre of its far registers, which move to it. The copy sits at the leaf's own level of the tree.
proc leaf_split_candidates {slew_limit spread_limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set arrival [get_property $pin arrival_max_rise]
    set name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $nets $name]} {
      dict set nets $name [list $slew $arrival $arrival]
    } else {
      lassign [dict get $nets $name] s lo hi
      dict set nets $name [list [expr {max($s, $slew)}] [expr {min($lo, $arrival)}] [expr {max($hi, $arrival)}]]
    }
  }
  set chosen {}
  dict for {name figures} $nets {
    lassign $figures slew lo hi
    if {$slew > $slew_limit || $hi - $lo > $spread_limit} {
      lappend chosen [list $name $slew [expr {$hi - $lo}]]
    }
  }
  return $chosen
}

proc leaf_split {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 4} {
    return 0
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    return 0
  }
  set input NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  # two groups by location, seeded with the sink nearest to the buffer and the one farthest from it
  lassign [$buffer getLocation] bx by
  set points {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend points [list $sink $x $y [expr {abs($x - $bx) + abs($y - $by)}]]
  }
  set points [lsort -integer -index 3 $points]
  set near [lrange [lindex $points 0] 1 2]
  set far [lrange [lindex $points end] 1 2]
  for {set round 0} {$round < 10} {incr round} {
    set groups [dict create near {} far {}]
    foreach point $points {
      lassign $point sink x y
      set dn [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      set df [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
      dict lappend groups [expr {$dn <= $df ? "near" : "far"}] $point
    }
    foreach group {near far} {
      set members [dict get $groups $group]
      if {[llength $members] == 0} {
        return 0
      }
      set sx 0
      set sy 0
      foreach point $members {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      set $group [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
  }
  # the group farther from the buffer moves to the copy
  set dnear [expr {abs([lindex $near 0] - $bx) + abs([lindex $near 1] - $by)}]
  set dfar [expr {abs([lindex $far 0] - $bx) + abs([lindex $far 1] - $by)}]
  set moving [dict get $groups [expr {$dfar >= $dnear ? "far" : "near"}]]
  set centre [expr {$dfar >= $dnear ? $far : $near}]
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split"]
  $copy setLocation {*}$centre
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block "${net_name}_split"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach point $moving {
    set sink [lindex $point 0]
    $sink disconnect
    $sink connect $copy_net
  }
  return [llength $moving]
}
