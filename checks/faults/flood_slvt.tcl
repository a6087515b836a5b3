# deliberate test bug: every lvt cell is swapped for its slvt twin
set database build/rob_top/5_3_place.odb
read_db $database

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    $inst swapMaster [$db findMaster $twin]
  }
}

write_db $database
