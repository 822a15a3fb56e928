# Clock step of the threshold-voltage swap stage (eco_vt.tcl): the clock gates' late branches and the hold
# of the registers that they move, written as 5_4_clock.odb
set ::vt_step clock
source flow/scripts/eco_vt.tcl
