# deliberate test bug: one bank half is turned so that its pins face away from its bank logic
set database build/rob_top/5_3_place.odb
read_db $database

set inst [[ord::get_db_block] findInst u_bank0.u_half0.u_ram]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

write_db $database
