source flow/scripts/corners.tcl
source flow/scripts/clock_balance.tcl
read_db $::env(FLOW_CTS_INPUT)
source flow/scripts/rc.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the platform's clock wire is 51 ohm/um, the M5 that the tree mostly uses has 19
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs and the clock gates on one macro tree, clocked well apart from the
# registers, so every SRAM clock pin (the count memories' wclk too) leaves the port nets now and is hung on
# the register tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach port {core_clk ahb_hclk} {
  foreach sink [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend sram_pins [list $sink $port]
    }
  }
}
foreach entry $sram_pins {
  [lindex $entry 0] disconnect
}
puts "disconnected [llength $sram_pins] SRAM clock pins"

# clock gates copied by location, where FLOW_GATE_COPY gives a group's size and span (um)
# Each gate's registers are split before the tree is built into groups of at most that many within that
# half-perimeter, each with a copy of the gate at its middle, which the builder then reaches. Not used by
# default: with groups of 12 within 45 um (711 copies, the copy driving its registers itself), setup after the
# repair at global route was no better (-42.2 ps for route-5's -36.3 ps), and with groups of 64 within 90 um
# (126 copies, each driving about four leaf buffers) the tree stage's repair ended at -8.1 ps (TNS -341 ps)
# against -2.4 ps (TNS -33.4 ps) with one ICGx8DC a gate (experiments on route-6's flat database).
set gate_copy [expr {[info exists ::env(FLOW_GATE_COPY)] ? $::env(FLOW_GATE_COPY) : "none"}]
if {$gate_copy ne "none"} {
  copy_gates_by_location {*}$gate_copy
  detailed_placement
}

# clock gates whose registers lie in groups far apart get a copy at each group, where FLOW_WIDE_GATES gives
# the group's span (um of half-perimeter); "none" leaves every gate single
set wide_gates [expr {[info exists ::env(FLOW_WIDE_GATES)] ? $::env(FLOW_WIDE_GATES) : "none"}]
if {$wide_gates ne "none"} {
  copy_wide_gates $wide_gates
  detailed_placement
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_leaves core_clk
report_leaves ahb_hclk
report_branches core_clk
report_branches ahb_hclk

# shallow trees below the clock gates, whose registers are then raised to the free ones at the gate
# Each leaf takes at most 16 registers within 45 um of half-perimeter: route-3's leaves of 15 registers over
# 90 to 110 um reached 114 to 123 ps of clock slew at SS once routed (116.75 ps at TT, for 60 ps).
# Each gate becomes an ICGx8DC: in route-6b an ICGx4 drove bank 2's 11 leaf buffers (56 fF) with a 161 ps
# slew at SS and clocked the compare unit's outcome registers 77 ps after the registers they feed, where the
# library gives the x8 half the x4's output slew at that load.
flatten_gate_trees ICGx8DC_ASAP7_75t_L BUFx12_ASAP7_75t_L 16 45
buffer_gate_nets BUFx12_ASAP7_75t_L 80
set gate_spokes [expr {[info exists ::env(FLOW_GATE_SPOKES)] ? $::env(FLOW_GATE_SPOKES) : "none"}]
if {$gate_spokes ne "none"} {
  repeat_gate_spokes BUFx12_ASAP7_75t_L {*}$gate_spokes
}
# far quarters of a gate on copies of it fed from the free tree, where FLOW_GATE_HANG gives the distance
# from the gate and the reach into the free tree (um); "none" leaves them on their gate
set gate_hang [expr {[info exists ::env(FLOW_GATE_HANG)] ? $::env(FLOW_GATE_HANG) : "none"}]
if {$gate_hang ne "none"} {
  hang_gate_copies core_clk {*}$gate_hang
}
# far quarters of a gate on chains of buffers, with the gate clocked earlier, where FLOW_GATE_CHAIN gives the
# distance from the gate, the longest wire, the reach for the earlier clock (um), the delay taken for
# each buffer (ps), the tap's master, the reach of a shared tap, the fallback and the delay taken for a tap
# stage (chain_gate_spokes); "none" leaves them on their gate. The default gives every far gate, and a gate
# whose clock pin lies over 45 um from its driver, an early clock through a tap on the gates' part of the tree
# or the port net, or through the tap chains built for the gates before it, up to 150 um away (trial tree-13h).
set gate_chain [expr {[info exists ::env(FLOW_GATE_CHAIN)] ? $::env(FLOW_GATE_CHAIN) : "45 50 25 25 {} 0 150"}]
if {$gate_chain ne "none"} {
  chain_gate_spokes core_clk BUFx12_ASAP7_75t_L {*}$gate_chain
}
# whole delay buffers only (floor), so that no branch is raised past the free registers' median
set gate_fill [expr {[info exists ::env(FLOW_GATE_FILL)] ? $::env(FLOW_GATE_FILL) : "floor"}]
balance_gates core_clk BUFx2_ASAP7_75t_L 3 $gate_fill
balance_gates ahb_hclk BUFx2_ASAP7_75t_L 3 $gate_fill

# early leaves
# The builder leaves the leaf nets 295 to 360 ps from the port. Leaves more than half a buffer before the
# free registers' median are delayed to it.
balance_leaves core_clk BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The fabric clock's request gate drives its 48 registers through leaf buffers 16 ps after its free
# registers at the tree stage (route-9: 21.6 ps once routed, for 20 ps), which the gate balancing cannot
# take back, so the free registers are raised to the latest branch instead (FLOW_AHB_LATEST=0 keeps the
# median). The fabric clock has no insertion-delay target, and its ports' budgets follow its mean latency.
set ahb_target [expr {![info exists ::env(FLOW_AHB_LATEST)] || $::env(FLOW_AHB_LATEST) ? "latest" : "median"}]
balance_leaves ahb_hclk BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L 6.0 3 $ahb_target

# SRAMs at the same target
# A BUFx4 took 60 to 90 ps into an SRAM clock pin (25 fF) at the slow corner, with an 84 ps slew, so each
# pin has a BUFx12. At placement the banks' address inputs had 10 to 95 ps of setup slack and their read paths 38 to 112 ps,
# so the banks get no useful skew either way.
hang_srams $sram_pins BUFx12_ASAP7_75t_L BUFx2_ASAP7_75t_L 0.0

# clock buffers legalised, then the tree as built
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_leaves core_clk
report_leaves ahb_hclk
report_branches core_clk
report_branches ahb_hclk
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $out/results/4_1_cts.odb
