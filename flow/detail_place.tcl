source flow/common.tcl

open_checkpoint 5_2_stitch.odb
set_parasitics
read_constraints
set_routing_layers -signal M2-M7 -clock M2-M7

# port buffers and electrical repair
# the functional constraints hold scan_en at 0, which hides its net from buffering and repair. it is
# freed for these steps, so that it gets a port buffer and a tree, and held again before the checks.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_grid

# reports at the slow corner
set reports $out/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt

# cells and utilization, counted as sign-off counts them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/place_summary.txt a]
puts $summary [format "placed cells %d, of which slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $core_area [expr {100 * $used_area / $core_area}]]

# static drop, with the default activity and each SRAM at its budgeted power
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) / 1000.0}]
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net
  set text [utl::teeStringEnd]
  regexp {Percentage drop\s*:\s*(\S+)} $text -> drop
  puts $summary "static drop on $net $drop %"
}
close $summary
puts [exec cat $reports/place_summary.txt]

finish_stage 5_3_place.odb

# picture without rails and straps
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M9 false} $out/5_3_place.png
