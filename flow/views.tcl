source flow/common.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set views $out/views
open_corners 8_final.odb [list $corner]
set ::clock_tree_built 1

# parasitics first, since the constraints pick their reference registers from the clock arrivals. the
# platform has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/$::env(TOP)_$corner.spef
read_spef $views/$::env(TOP)_$corner.spef

# write_timing_model folds the board driver of each input into every arc of the model, so the constraints
# are read here without it. the top level times its own drivers.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_constraints

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
