# deliberate test bug: the scan enable pin of one scan flip-flop is left open
set database build/rob_top/5_3_place.odb
read_db $database

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set victim [[ord::get_db_block] findInst [lindex $flops [expr {[llength $flops] / 2}]]]
[$victim findITerm SE] disconnect
puts "scan enable cut at [$victim getName]"

write_db $database
