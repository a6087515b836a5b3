source flow/common.tcl

open_checkpoint 7_3_eco.odb
set ::clock_tree_built 1
read_constraints

check_placement -verbose
global_connect
check_grid
finish_stage 8_final.odb
write_def $out/8_final.def

# picture without rails and straps
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M9 false} $out/8_final.png
