source flow/scripts/corners.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/dont_use.tcl
source flow/scripts/sdc.tcl
read_db $out/results/4_2_cts.odb
source flow/scripts/rc.tcl
set_wire_rc -clock -layer M5

# supply pins of the scan flops, repair buffers and clock tree, which the stages after the grid added
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# core_clk trunk at double spacing
# The trunk is the port net and three levels of buffer-only nets below it. The lower levels and the leaf nets keep
# the default rule, which leaves their pin access and the routing room around the registers as they are.
# The trunk keeps the default width: at double width, every one of route-3's 39 remaining detailed-routing
# markers lay on its wires (Rect Only at their vias, spacing and end-of-line beside them), and sign-off's deck
# bars wires of twice the minimum width on M4 to M6. Its ECO stage rerouted the trunk so, and it routed clean.
create_ndr -name clock_trunk_spaced -spacing {*2}
set block [ord::get_db_block]
set trunk [list [[$block findBTerm core_clk] getNet]]
set level $trunk
for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        set driven [$output getNet]
        if {![$output isOutputSignal] || $driven eq "NULL"} {
          continue
        }
        set buffers_only 1
        foreach sink [$driven getITerms] {
          if {[$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
            set buffers_only 0
          }
        }
        if {$buffers_only} {
          lappend next $driven
        }
      }
    }
  }
  lappend trunk {*}$next
  set level $next
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk_spaced -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets at double spacing"

# signals on M2 to M7, M8 and M9 left to the power grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose

read_flow_sdc {estimate_parasitics -global_routing}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# shift paths get hold repair too
# The functional SDC holds scan_en at 0, so the enable is left free here. Its own setup is left out, since
# the shift mode times it at the 10 ns shift clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with the global-route wires
# Placement parasitics miss the long wires at the bank pins, so setup and hold are repaired again here and
# the moved cells routed incrementally.
repair_design
replace_dont_use
global_route -start_incremental
# In the third pass repair_design put two wire buffers where the default search (500 sites, 100 rows)
# found no legal site (DPL-0036); the search reaches 100 um each way, beyond the height of a bank.
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# The last-gasp phase of setup repair ran 500 to 800 iterations in route-2 and the third pass with the
# worst slack unchanged, lowering only the total; it is skipped, and what remains is left to an ECO stage.
# FLOW_GRT_SETUP_MARGIN (ps) has the setup repair aim that far above zero, for the slack that detailed
# routing takes (route-9: 0.0 ps here, -29.5 ps after detailed routing and extraction). The default, 15 ps,
# is about half that loss: in run margin-12a it cut the loss to 25.0 ps and halved the TNS after extraction
# for 188 more VT swaps, and the repair could not reach it anyway, since its worst endpoint, the reset-to-output
# path to vrd_valid, held +1.2 ps; the ECO stage takes the rest on the extracted wires.
set setup_margin [expr {[info exists ::env(FLOW_GRT_SETUP_MARGIN)] ? $::env(FLOW_GRT_SETUP_MARGIN) : 15}]
puts "setup margin $setup_margin ps"
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
replace_dont_use
global_route -start_incremental
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair_timing.rpt
check_placement -verbose
write_db $out/results/5_1_grt.odb

estimate_parasitics -global_routing
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals
report_tns -digits 1
report_wns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/grt_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out/reports/grt_paths.txt
report_design_area
