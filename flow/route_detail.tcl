source flow/common.tcl
source flow/corners.tcl

set_thread_count $::env(ROUTE_THREADS)
set corners {SS FF}
open_corners 7_1_global.odb $corners
set_parasitics
set ::clock_tree_built 1
read_constraints
set reports $out/reports
set summary $reports/route_summary.txt
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)

# detailed route, saved before fill so that a later step can restart from it
detailed_route -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out/7_2_detail_drc.odb
  error "route: $violations violations after detailed routing"
}
write_db $out/7_2_detail.odb

# fill
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^FILLER.*_ASAP7_75t_(L|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose

finish_stage 7_route.odb

# reports on extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $out/7_route.spef
}
report_slack $corners "detailed route, extracted" $summary
report_clocks $corners $reports/route_clocks.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
puts [exec cat $summary]
