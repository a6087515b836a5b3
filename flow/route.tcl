source flow/common.tcl
source flow/corners.tcl

# detailed routing is most of the flow's time, so it gets more threads than the other stages
set_thread_count $::env(ROUTE_THREADS)

set corners {SS FF}
open_corners 6_cts.odb $corners
set_parasitics
set ::clock_tree_built 1
read_constraints
set reports $out/reports
set block [ord::get_db_block]

# global route
set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set summary $reports/route_summary.txt
file delete $summary
report_slack $corners "global route, before repair" $summary
repair_design

# two rounds, because legalizing the repair and routing its nets again costs about 10 ps of setup and
# 20 ps of hold
foreach round {1 2} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

  # hold as after the tree, with scan_en free and the delay cells allowed
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
}
check_placement -verbose

# detailed routing starts only when global route leaves setup and hold nearly met
report_slack $corners "global route, after repair" $summary
puts [exec cat $summary]
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$slack < -$::env(ROUTE_SLACK_GATE)} {
    error "route: worst $side slack at global route is $slack ps"
  }
}

# detailed route, with the global result kept for a second attempt
write_db $out/7_global.odb
detailed_route -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  write_db $out/7_route_drc.odb
  error "route: $violations violations after detailed routing"
}

# fill
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_L [$master getName]]} {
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
