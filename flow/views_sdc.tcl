source flow/common.tcl

# one session a mode, since OpenSTA can't clear the constraints of another
open_checkpoint 8_final.odb
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $out/views/$::env(TOP)_$::env(VIEW_MODE).sdc
