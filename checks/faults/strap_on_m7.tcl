# deliberate test bug: a VDD strap on the signal layer M7 across the core
set database build/rob_top/5_3_place.odb
read_db $database

set block [ord::get_db_block]
set core [$block getCoreArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $x [$core yMin] [expr {$x + 320}] [$core yMax] STRIPE

write_db $database
