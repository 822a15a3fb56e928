source flow/scripts/corners.tcl
read_db $out/results/5_1_grt.odb

# The SRAMs are placed with their pin centres on M4 tracks and an M5 track 32 nm inside each pin edge
# (macros.tcl), without which the router found no path to the pins of three banks (route-2, DRT-0255).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/antennas.rpt

write_db $out/results/5_2_route.odb
