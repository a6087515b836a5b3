source flow/common.tcl
source flow/corners.tcl

# routing gets more threads than the other stages, since detailed routing is most of the flow's time
set_thread_count $::env(ROUTE_THREADS)

set corners {SS FF}
open_corners 6_cts.odb $corners
set_parasitics
set ::clock_tree_built 1
read_constraints
raise_crossing_hold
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

# electrical repair with a margin, since a net's slew after detailed routing and extraction came out
# up to 1.5 times its global-route estimate (403 ps for 266 ps on a net of 109 loads)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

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

write_db $out/7_1_global.odb
