# SPEF of the flat block
# The block is one flat module whose names keep their units' prefixes (walk_engine/_7732_), and read_spef
# takes each '/' for a module boundary: on the routed database of the fourth pass it annotated no net of a
# unit (49,414 drivers without parasitics, only the warnings' first 1,000 printed). The SPEF is written with
# '|' as its divider and read with the reader's divider taken from the file.
proc write_flat_spef {path} {
  write_spef $path
  exec sed -i {0,/^\*DIVIDER \/$/s//*DIVIDER |/} $path
}

# reads one SPEF into each corner, and stops when more than max_unannotated drivers have no parasitics
proc read_flat_spef {path corners {max_unannotated 1000}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  foreach corner $corners {
    if {$corner eq ""} {
      read_spef $path
    } else {
      read_spef -corner $corner $path
    }
  }
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "spef: no annotation count for $path"
  }
  if {$unannotated > $max_unannotated} {
    error "spef: $unannotated drivers have no parasitics from $path (at most $max_unannotated)"
  }
  return $unannotated
}
