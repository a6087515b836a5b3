source flow/common.tcl

open_netlist
read_constraints
check_constrained

# threshold flavours
set cells 0
set slvt 0
foreach inst [get_cells *] {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "synth: %d cells, %d slvt (%.1f%%)" $cells $slvt [expr {100 * $share}]]
if {$share > $::env(SLVT_SHARE_MAX)} {
  error "slvt cells exceed [expr {100 * $::env(SLVT_SHARE_MAX)}]% of the cells"
}

report_checks -path_delay max -group_path_count 5 -format end > $out/reports/synth_timing.txt
report_tns > $out/reports/synth_tns.txt
report_wns >> $out/reports/synth_tns.txt
