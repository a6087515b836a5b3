source flow/common.tcl

open_checkpoint 2_floorplan.odb
set_parasitics
read_constraints

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps, joined by via stacks
# the M9 straps are narrow, because every stack down to a rail is as wide as its strap and blocks the
# vertical signal layers beneath it. M8 runs only over the SRAMs, since over the rows it would cover
# rails of the other net and cut them off from M9.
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

# the bank SRAMs have their supply bars across the macro, so they meet the M9 straps directly. the ring
# SRAMs are turned, so their bars run north to south and reach M9 through M8 straps over the macro.
define_pdn_grid -name bank_rams -macro -cells fakeram7_128x64 -orient {R0 MY R180 MX} -voltage_domains CORE
add_pdn_connect -grid bank_rams -layers {M4 M9} -cut_pitch $cut_pitch
define_pdn_grid -name ring_rams -macro -cells fakeram7_128x64 -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE
add_pdn_stripe -grid ring_rams -layer M8 -width $::env(PDN_RAM_STRAP_WIDTH) \
  -spacing $::env(PDN_RAM_STRAP_SPACING) -pitch $::env(PDN_RAM_STRAP_PITCH)
add_pdn_connect -grid ring_rams -layers {M4 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid ring_rams -layers {M8 M9} -cut_pitch $cut_pitch

pdngen
check_grid

finish_stage 3_pdn.odb
