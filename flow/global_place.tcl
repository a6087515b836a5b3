source flow/common.tcl

open_checkpoint 4_scan.odb
set_parasitics
read_constraints

set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

finish_stage 5_1_global.odb 1
