source flow/common.tcl

read_db $out/$::env(EXTRACT_NAME).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_NAME).spef
