source flow/scripts/corners.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/dont_use.tcl
source flow/scripts/sdc.tcl
read_db $out/results/4_1_cts.odb
source flow/scripts/rc.tcl
set_wire_rc -clock -layer M5

# port budgets move to the mean register arrival once the tree exists
read_flow_sdc {estimate_parasitics -placement}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# shift paths get hold repair too
# The functional SDC holds scan_en at 0, so the enable is left free here. Its own setup is left out, since
# the shift mode times it at the 10 ns shift clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_arrivals
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
# The last-gasp phase of setup repair ran 500 to 800 iterations in route-2 and the third pass with the
# worst slack unchanged, lowering only the total; it is skipped, and the total is left to the next stage.
repair_timing -setup -repair_tns 0 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 5 -verbose
replace_dont_use
detailed_placement
check_placement -verbose
write_db $out/results/4_2_cts.odb

estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals
report_tns -digits 1
report_wns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out/reports/cts_paths.txt
report_design_area
