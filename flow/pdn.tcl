source flow/common.tcl

open_checkpoint 2_floorplan.odb
set_parasitics
read_constraints

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps, joined by via stacks
# the M9 straps are narrow, because every stack down to a rail is as wide as its strap and blocks the
# vertical signal layers beneath it. there is no M8 strap over the rows: one would run along the rails
# and come within the deck's spacing of the stacks of the rails beside it.
set width $::env(PDN_STRAP_WIDTH)
set pitch $::env(PDN_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}

# the stacks space their cuts to 114 nm, because pdngen's default puts the V6 cuts 34 nm apart where
# the deck wants 45, and the M8 to M9 cuts closer than the layout check allows
set cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch

# the SRAMs' supply bars run across the macro on M4 and meet the M9 straps directly
define_pdn_grid -name rams -macro -cells fakeram7_128x64 -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M9} -cut_pitch $cut_pitch

pdngen
check_grid

finish_stage 3_pdn.odb
