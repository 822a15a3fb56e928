source flow/scripts/load.tcl
read_db $out/results/2_6_scan.odb
source flow/scripts/rc.tcl
read_sdc $::env(FLOW_SDC)

# LVT throughout, SLVT only where setup repair needs it
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# synthesis buffers go, tie cells are split, every port gets its own buffer
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
remove_buffers

# test_mode is constant in both modes and scan_en in the functional one, but buffer_ports and repair_design
# pass over a net under case analysis, which is lifted while ports are buffered and trees built
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 $test_ports

# signals on M2 to M7, with M8 and M9 left to the power grid
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.6 -timing_driven -routability_driven

estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
report_tns -digits 1
report_wns -digits 1

# Lifting the SLVT bar lifts it for the SLVT *xp* and *x1p* cells too, which then came into route-3 (one
# NAND2xp67 and one NOR2x1p5), so those are barred again.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}
repair_timing -setup -verbose
report_tns -digits 1
report_wns -digits 1

write_db $out/results/3_1_global.odb
